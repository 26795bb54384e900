`default_nettype none
`include "mfib_defs.vh"

module mfib_punt (
    input  wire         clk,
    input  wire         rst,
    input  wire         cell_valid,
    input  wire [255:0] cell_data,
    input  wire         cell_sof,
    input  wire         cell_eof,
    input  wire [5:0]   cell_bytes,
    input  wire [10:0]  cell_len,
    input  wire [2:0]   cell_port,
    input  wire [4:0]   cell_reason,
    output wire         cell_ready,
    input  wire [10:0]  head_len,
    output wire         htx_valid,
    output wire [255:0] htx_data,
    output wire         htx_sof,
    output wire         htx_eof,
    output wire [10:0]  htx_len,
    output wire [7:0]   htx_mask,
    input  wire         htx_ready,
    input  wire [15:0]  cfg_punt_rate,
    input  wire [23:0]  cfg_punt_burst,
    output wire [31:0]  punt_status,
    output wire [31:0]  punt_data,
    input  wire         punt_data_rd,
    input  wire         punt_pop,
    input  wire         htx_data_wr,
    input  wire [31:0]  htx_wdata,
    input  wire         htx_ctrl_wr,
    input  wire [31:0]  htx_ctrl,
    output wire         htx_busy,
    output wire         cnt_punt_rate_drop,
    output wire         cnt_punt_frame,
    output wire         cnt_host_tx
);

    localparam [12:0] MEM_WORDS = 13'd2048;
    localparam [10:0] HOST_MAX  = 11'd1514;

    // cell input, registered where it arrives
    reg          in_valid, in_sof, in_eof;
    reg  [5:0]   in_bytes;
    reg  [10:0]  in_len;
    reg  [2:0]   in_port;
    reg  [4:0]   in_reason;
    reg  [255:0] in_data;

    always @(posedge clk) begin
        in_sof    <= cell_sof;
        in_eof    <= cell_eof;
        in_bytes  <= cell_bytes;
        in_len    <= cell_len;
        in_port   <= cell_port;
        in_reason <= cell_reason;
        in_data   <= cell_data;
    end

    always @(posedge clk or posedge rst) begin
        if (rst)
            in_valid <= 1'b0;
        else
            in_valid <= cell_valid;
    end

    // token bucket
    // The refill is formed in the cycle where tick reads 126 and lands at
    // the end of tick 127. A charge due in the forming cycle waits and lands
    // with the refill, so no charge is lost and every update of tokens is
    // one carry chain from registers.
    reg  [6:0]  tick;
    reg         refill_form, refill_land;
    reg  [23:0] tokens;
    reg         bucket_fill;
    reg  [15:0] rate_q;
    reg  [23:0] burst_q;
    reg  [24:0] headroom_q;
    reg  [23:0] refill_sum;
    reg         refill_over;
    reg         charge_pending;
    reg  [10:0] charge_len;

    wire        in_start      = in_valid & in_sof;
    wire        in_fits       = ({13'd0, in_len} <= tokens);
    wire        charge_now   = charge_pending & ~refill_form;
    wire [23:0] refill_value = refill_over ? burst_q : refill_sum;
    wire [23:0] token_base   = refill_land ? refill_value : tokens;
    wire [24:0] token_next   = {1'b0, token_base} - {14'd0, charge_now ? charge_len : 11'd0};

    // the configuration is registered here, all three from the same cycle
    always @(posedge clk) begin
        rate_q     <= cfg_punt_rate;
        burst_q    <= cfg_punt_burst;
        headroom_q <= {1'b0, cfg_punt_burst} - {9'd0, cfg_punt_rate};
    end

    always @(posedge clk) begin
        if (refill_form) begin
            refill_sum  <= tokens + {8'd0, rate_q};
            refill_over <= headroom_q[24] | ({1'b0, tokens} > headroom_q);
        end
    end

    // the bucket starts full after reset, and a charge larger than the
    // bucket, possible only after PUNT_BURST was lowered, empties it
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            tick        <= 7'd0;
            refill_form <= 1'b0;
            refill_land <= 1'b0;
            tokens      <= 24'd0;
            bucket_fill <= 1'b1;
        end else begin
            tick        <= tick + 7'd1;
            refill_form <= (tick == 7'd125);
            refill_land <= refill_form;
            bucket_fill <= 1'b0;
            if (bucket_fill)
                tokens <= burst_q;
            else
                tokens <= token_next[24] ? 24'd0 : token_next[23:0];
        end
    end

    // decision, registered with the cell
    reg          next_valid, next_sof, next_eof, next_fits;
    reg  [3:0]   next_words;
    reg  [10:0]  next_len;
    reg  [9:0]   next_len_words;
    reg  [2:0]   next_port;
    reg  [4:0]   next_reason;

    always @(posedge clk) begin
        next_sof       <= in_sof;
        next_eof       <= in_eof;
        next_fits      <= in_fits;
        next_words     <= in_eof ? (in_bytes[5:2] + {3'd0, |in_bytes[1:0]}) : 4'd8;
        next_len       <= in_len;
        next_len_words <= in_len[10:2] + {8'd0, |in_len[1:0]};
        next_port      <= in_port;
        next_reason    <= in_reason;
    end

    // punt memory, frames stored one after another in 32-bit words. The
    // host reads only words of frames whose descriptor is queued, so a read
    // that meets a write needs no defined result.
    (* no_rw_check *)
    reg  [31:0] punt_mem [0:2047];
    reg  [11:0] free_ptr;
    reg  [11:0] alloc_end;
    reg  [11:0] write_ptr;
    reg         frame_keep;
    reg  [11:0] frame_end;
    reg  [10:0] frame_len;
    reg  [2:0]  frame_port;
    reg  [4:0]  frame_reason;

    wire        next_start = next_valid & next_sof;
    wire        next_take  = next_valid & (next_sof ? next_fits : frame_keep);

    // cell unpacking, one word per cycle. The cell register loads on every
    // cell, kept or not, so its clock enable is a local flop and not the
    // bucket decision.
    reg  [255:0] unpack_data;
    reg  [3:0]   unpack_left;
    reg  [2:0]   unpack_word;
    reg          unpack_last;
    wire [31:0]  unpack_lane  = unpack_data[32*unpack_word +: 32];
    wire [31:0]  unpack_out   = {unpack_lane[7:0], unpack_lane[15:8], unpack_lane[23:16], unpack_lane[31:24]};
    wire         unpack_write = (unpack_left != 4'd0);

    always @(posedge clk) begin
        if (in_valid)
            unpack_data <= in_data;
    end

    always @(posedge clk) begin
        if (unpack_write)
            punt_mem[write_ptr[10:0]] <= unpack_out;
    end

    // frame descriptors: end pointer, length, port, reason. They are kept
    // in distributed RAM, because a block output is too slow to steer the
    // next memory address in the same cycle.
    (* ram_style = "distributed" *)
    reg  [30:0] desc_mem [0:127];
    reg  [7:0]  desc_wr, desc_rd;
    wire        desc_push = unpack_write & unpack_last & (unpack_left == 4'd1);

    always @(posedge clk) begin
        if (desc_push)
            desc_mem[desc_wr[6:0]] <= {frame_end, frame_len, frame_port, frame_reason};
    end

    reg         rate_drop_q, frame_q;
    reg  [2:0]  ready_hold;
    reg  [11:0] used_q;
    reg  [7:0]  desc_count_q;
    reg  [7:0]  desc_taken;
    reg  [10:0] head_len_q;
    reg  [8:0]  head_words_q;
    reg         room_q, desc_room_q, ready_q;
    wire [12:0] need_words = {1'b0, used_q} + {4'd0, head_words_q};
    wire [7:0]  desc_held  = desc_taken - desc_rd;

    // length of the frame at the head of the punt queue, registered where
    // it arrives and turned into words
    always @(posedge clk) begin
        head_len_q   <= head_len;
        head_words_q <= head_len_q[10:2] + {8'd0, |head_len_q[1:0]};
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            next_valid        <= 1'b0;
            charge_pending <= 1'b0;
            charge_len     <= 11'd0;
            alloc_end      <= 12'd0;
            write_ptr      <= 12'd0;
            frame_keep     <= 1'b0;
            frame_end      <= 12'd0;
            frame_len      <= 11'd0;
            frame_port     <= 3'd0;
            frame_reason   <= 5'd0;
            unpack_left    <= 4'd0;
            unpack_word    <= 3'd0;
            unpack_last    <= 1'b0;
            desc_wr        <= 8'd0;
            rate_drop_q    <= 1'b0;
            frame_q        <= 1'b0;
            ready_hold     <= 3'd0;
            used_q         <= 12'd0;
            desc_count_q   <= 8'd0;
            desc_taken     <= 8'd0;
            room_q         <= 1'b0;
            desc_room_q    <= 1'b0;
            ready_q        <= 1'b0;
        end else begin
            next_valid <= in_valid;

            // frame start
            if (next_start) begin
                frame_keep <= next_fits;
                if (next_fits) begin
                    alloc_end    <= alloc_end + {2'd0, next_len_words};
                    frame_end    <= alloc_end + {2'd0, next_len_words};
                    frame_len    <= next_len;
                    frame_port   <= next_port;
                    frame_reason <= next_reason;
                    charge_len   <= next_len;
                end
            end
            charge_pending <= (charge_pending & ~charge_now) | (next_start & next_fits);
            rate_drop_q    <= next_start & ~next_fits;

            if (next_take) begin
                unpack_left <= next_words;
                unpack_word <= 3'd0;
                unpack_last <= next_eof;
            end else if (unpack_write) begin
                unpack_left <= unpack_left - 4'd1;
                unpack_word <= unpack_word + 3'd1;
            end
            if (unpack_write)
                write_ptr <= write_ptr + 12'd1;

            frame_q <= desc_push;
            if (desc_push)
                desc_wr <= desc_wr + 8'd1;

            // room for the head frame and for its descriptor, counted from
            // the frames taken rather than those written. Each term is a
            // stage late, so the ready is held low from a first cell until
            // its allocation has reached room_q.
            if (next_start & next_fits)
                desc_taken <= desc_taken + 8'd1;
            used_q       <= alloc_end - free_ptr;
            room_q       <= (need_words <= MEM_WORDS);
            desc_count_q <= desc_wr - desc_rd;
            desc_room_q  <= ~desc_held[7];
            if (in_start)
                ready_hold <= 3'd3;
            else if (ready_hold != 3'd0)
                ready_hold <= ready_hold - 3'd1;
            ready_q <= room_q & desc_room_q & ~in_start & (ready_hold == 3'd0);
        end
    end

    // host side of the punt memory
    // The memory address is taken a cycle early, from the next read
    // position, so its output has a register beside the block and another
    // one for the route, and the next word still shows three cycles after
    // punt_data_rd. A read with no complete frame queued leaves the position
    // where the next frame starts.
    reg  [30:0] head_q;
    reg         head_valid_q;
    reg  [10:0] read_ptr, read_next;
    reg  [31:0] read_q, read_near, punt_data_q, punt_status_q;
    wire        pop_now   = punt_pop & head_valid_q;
    reg         queued_q;
    wire        data_now  = punt_data_rd & queued_q;
    wire [10:0] read_addr = pop_now ? head_q[29:19] : (data_now ? read_next : read_ptr);

    always @(posedge clk) begin
        head_q        <= desc_mem[desc_rd[6:0]];
        read_q        <= punt_mem[read_addr];
        read_near     <= read_q;
        punt_data_q   <= read_near;
        punt_status_q <= head_valid_q ? {desc_count_q, head_q[4:0], head_q[7:5], 5'd0, head_q[18:8]}
                                      : 32'd0;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            desc_rd      <= 8'd0;
            free_ptr     <= 12'd0;
            head_valid_q <= 1'b0;
            queued_q     <= 1'b0;
            read_ptr     <= 11'd0;
            read_next    <= 11'd1;
        end else begin
            head_valid_q <= (desc_wr != desc_rd) & ~pop_now;
            // a complete frame is queued in the next cycle, taken from the
            // next pointers so the read address sees one flop
            queued_q     <= (desc_wr + {7'd0, desc_push}) != (desc_rd + {7'd0, pop_now});
            read_ptr     <= read_addr;
            read_next    <= read_addr + 11'd1;
            if (pop_now) begin
                desc_rd  <= desc_rd + 8'd1;
                free_ptr <= head_q[30:19];
            end
        end
    end

    assign cell_ready         = ready_q;
    assign punt_status        = punt_status_q;
    assign punt_data          = punt_data_q;
    assign cnt_punt_rate_drop = rate_drop_q;
    assign cnt_punt_frame     = frame_q;

`ifndef SYNTHESIS
    // the unpacking and the frame registers are reused from one cell to
    // the next, so cells must be at least nine cycles apart. The buffer's
    // ten-cycle rotation gives the punt path one read slot per rotation.
    integer cell_gap;

    initial cell_gap = 8;

    always @(posedge clk or posedge rst) begin
        if (rst)
            cell_gap <= 8;
        else if (in_valid) begin
            if (cell_gap < 8) begin
                $fatal(1, "mfib_punt: cells %0d cycles apart, at least 9 needed", cell_gap + 1);
            end
            cell_gap <= 0;
        end else if (cell_gap < 8)
            cell_gap <= cell_gap + 1;
    end

    // A frame is taken only into free words and with a free descriptor.
    // The ready rests on the length that the buffer showed four cycles
    // before its read decision, so a stale length would end here.
    wire [11:0] taken_words = alloc_end - free_ptr;

    always @(posedge clk) begin
        if (next_start && next_fits) begin
            if ({1'b0, taken_words} + {3'd0, next_len_words} > MEM_WORDS)
                $fatal(1, "mfib_punt: frame of %0d words taken with %0d of %0d words in use",
                       next_len_words, taken_words, MEM_WORDS);
            if (desc_held[7])
                $fatal(1, "mfib_punt: frame taken with %0d descriptors in use", desc_held);
        end
    end
`endif

    // host transmit
    /* verilator lint_off UNUSEDSIGNAL */
    wire [12:0] ctrl_spare = {htx_ctrl[31:24], htx_ctrl[15:11]};   // reserved bits of the register
    /* verilator lint_on UNUSEDSIGNAL */
    (* no_rw_check *)
    reg  [31:0] host_mem [0:511];
    reg  [8:0]  host_wr;
    reg  [31:0] host_q, fill_data;
    reg         busy;
    reg  [10:0] send_len;
    reg  [7:0]  send_mask;
    reg  [10:0] send_left;
    reg  [8:0]  fetch_addr;
    reg  [3:0]  fetch_count;
    reg  [3:0]  fill_count;
    reg  [2:0]  fill_word, fill_word_q;
    reg  [3:0]  cell_need;
    reg         need_ok;
    reg         fill_pending, fill_load;
    reg  [255:0] send_cell;
    reg         send_valid, send_sof, send_eof, send_first;
    reg         host_tx_q;

    // The control write comes from the host unit across the die, so it is
    // registered with its length clamped before it starts the send. The
    // cycle in which it waits counts as busy.
    reg         ctrl_wr_q, ctrl_zero_q;
    reg  [10:0] ctrl_len_q;
    reg  [7:0]  ctrl_mask_q;

    wire        busy_any = busy | ctrl_wr_q;
    wire        start    = ctrl_wr_q & ~ctrl_zero_q;
    wire        handed   = send_valid & htx_ready;

    always @(posedge clk or posedge rst) begin
        if (rst)
            ctrl_wr_q <= 1'b0;
        else
            ctrl_wr_q <= htx_ctrl_wr & ~busy_any;
    end

    always @(posedge clk) begin
        ctrl_len_q  <= (htx_ctrl[10:0] > HOST_MAX) ? HOST_MAX : htx_ctrl[10:0];
        ctrl_zero_q <= (htx_ctrl[10:0] == 11'd0);
        ctrl_mask_q <= htx_ctrl[23:16];
    end

    // the block output is registered beside the block before it fans out
    // into the cell
    always @(posedge clk) begin
        if (htx_data_wr & ~busy_any)
            host_mem[host_wr] <= htx_wdata;
        host_q    <= host_mem[fetch_addr];
        fill_data <= host_q;
        cell_need <= (send_left >= 11'd32) ? 4'd8
                   : ({1'b0, send_left[4:2]} + {3'd0, |send_left[1:0]});
    end

    always @(posedge clk) begin
        if (fill_load)
            send_cell[32*fill_word_q +: 32] <= {fill_data[7:0], fill_data[15:8], fill_data[23:16], fill_data[31:24]};
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            host_wr      <= 9'd0;
            busy         <= 1'b0;
            send_len     <= 11'd0;
            send_mask    <= 8'd0;
            send_left    <= 11'd0;
            fetch_addr   <= 9'd0;
            fetch_count  <= 4'd0;
            fill_count   <= 4'd0;
            fill_word    <= 3'd0;
            fill_word_q  <= 3'd0;
            need_ok      <= 1'b0;
            fill_pending <= 1'b0;
            fill_load    <= 1'b0;
            send_valid   <= 1'b0;
            send_sof     <= 1'b0;
            send_eof     <= 1'b0;
            send_first   <= 1'b0;
            host_tx_q    <= 1'b0;
        end else begin
            host_tx_q <= 1'b0;
            if (htx_data_wr & ~busy_any & (host_wr != 9'd511))
                host_wr <= host_wr + 9'd1;

            // a zero length abandons the words written so far
            if (ctrl_wr_q & ctrl_zero_q)
                host_wr <= 9'd0;

            // cell_need follows send_left a cycle late
            need_ok <= ~start & ~handed;

            if (start) begin
                busy        <= 1'b1;
                send_len    <= ctrl_len_q;
                send_mask   <= ctrl_mask_q;
                send_left   <= ctrl_len_q;
                fetch_addr  <= 9'd0;
                fetch_count <= 4'd0;
                fill_count  <= 4'd0;
                send_first  <= 1'b1;
            end

            // gather up to eight words into the next cell
            fill_pending <= 1'b0;
            if (busy & need_ok & ~send_valid & (send_left != 11'd0)) begin
                if (fetch_count != cell_need) begin
                    fetch_count  <= fetch_count + 4'd1;
                    fetch_addr   <= fetch_addr + 9'd1;
                    fill_pending <= 1'b1;
                    fill_word    <= fetch_count[2:0];
                end else if (fill_count == cell_need) begin
                    send_valid <= 1'b1;
                    send_sof   <= send_first;
                    send_eof   <= (send_left <= 11'd32);
                end
            end
            fill_load   <= fill_pending;
            fill_word_q <= fill_word;
            if (fill_load)
                fill_count <= fill_count + 4'd1;

            if (handed) begin
                send_valid  <= 1'b0;
                send_first  <= 1'b0;
                fetch_count <= 4'd0;
                fill_count  <= 4'd0;
                if (send_eof) begin
                    busy      <= 1'b0;
                    host_wr   <= 9'd0;
                    send_left <= 11'd0;
                    host_tx_q <= 1'b1;
                end else begin
                    send_left <= send_left - 11'd32;
                end
            end
        end
    end

    assign htx_valid   = send_valid;
    assign htx_data    = send_cell;
    assign htx_sof     = send_sof;
    assign htx_eof     = send_eof;
    assign htx_len     = send_len;
    assign htx_mask    = send_mask;
    assign htx_busy    = busy_any;
    assign cnt_host_tx = host_tx_q;

endmodule

`default_nettype wire
