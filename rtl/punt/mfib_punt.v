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

    localparam [11:0] MEM_WORDS   = 12'd2048;
    localparam [11:0] FRAME_WORDS = 12'd380;
    localparam [10:0] HOST_MAX    = 11'd1514;

    // token bucket
    reg  [6:0]  tick;
    reg  [23:0] tokens;
    reg         bucket_fill;
    wire        sof_in     = cell_valid & cell_sof;
    wire        sof_accept = sof_in & ({13'd0, cell_len} <= tokens);
    wire [24:0] refill     = {1'b0, tokens} + {9'd0, cfg_punt_rate};
    wire [23:0] refilled   = (tick == 7'd127) ? ((refill > {1'b0, cfg_punt_burst}) ? cfg_punt_burst : refill[23:0])
                                              : tokens;

    // the bucket starts full after reset
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            tick        <= 7'd0;
            tokens      <= 24'd0;
            bucket_fill <= 1'b1;
        end else begin
            tick        <= tick + 7'd1;
            bucket_fill <= 1'b0;
            if (bucket_fill)
                tokens <= cfg_punt_burst;
            else if (sof_accept)
                tokens <= refilled - {13'd0, cell_len};
            else
                tokens <= refilled;
        end
    end

    // punt memory, frames stored one after another in 32-bit words
    reg  [31:0] punt_mem [0:2047];
    reg  [11:0] free_ptr;
    reg  [11:0] alloc_end;
    reg  [11:0] write_ptr;
    reg  [10:0] frame_start;
    reg         frame_keep;
    reg  [10:0] frame_len;
    reg  [2:0]  frame_port;
    reg  [4:0]  frame_reason;
    reg         ready_q;

    wire [11:0] len_words = {3'd0, cell_len[10:2]} + {11'd0, |cell_len[1:0]};
    wire [11:0] used      = alloc_end - free_ptr;

    // cell unpacking, one word per cycle
    reg  [255:0] unpack_data;
    reg  [3:0]   unpack_left;
    reg  [2:0]   unpack_word;
    reg          unpack_last;
    wire [31:0]  unpack_lane = unpack_data[32*unpack_word +: 32];
    wire [31:0]  unpack_out  = {unpack_lane[7:0], unpack_lane[15:8], unpack_lane[23:16], unpack_lane[31:24]};
    wire         unpack_write = (unpack_left != 4'd0);
    wire [3:0]   cell_words  = cell_eof ? (cell_bytes[5:2] + {3'd0, |cell_bytes[1:0]}) : 4'd8;
    wire         take_cell   = cell_valid & (cell_sof ? sof_accept : frame_keep);

    // frame descriptors
    reg  [29:0] desc_mem [0:127];
    reg  [7:0]  desc_wr, desc_rd;
    wire [7:0]  desc_count = desc_wr - desc_rd;
    wire [29:0] head_desc  = desc_mem[desc_rd[6:0]];
    wire        desc_push  = unpack_write & unpack_last & (unpack_left == 4'd1);

    always @(posedge clk) begin
        if (desc_push)
            desc_mem[desc_wr[6:0]] <= {frame_start, frame_len, frame_port, frame_reason};
    end

    reg         rate_drop_q, frame_q;
    reg  [8:0]  read_offset;
    wire        head_valid = (desc_count != 8'd0);
    wire [10:0] head_len   = head_desc[18:8];
    wire [11:0] head_words = {3'd0, head_len[10:2]} + {11'd0, |head_len[1:0]};
    wire        pop_now    = punt_pop & head_valid;

    always @(posedge clk) begin
        if (unpack_write)
            punt_mem[write_ptr[10:0]] <= unpack_out;
    end

    always @(posedge clk) begin
        if (take_cell)
            unpack_data <= cell_data;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            free_ptr     <= 12'd0;
            alloc_end    <= 12'd0;
            write_ptr    <= 12'd0;
            frame_start  <= 11'd0;
            frame_keep   <= 1'b0;
            frame_len    <= 11'd0;
            frame_port   <= 3'd0;
            frame_reason <= 5'd0;
            ready_q      <= 1'b0;
            unpack_left  <= 4'd0;
            unpack_word  <= 3'd0;
            unpack_last  <= 1'b0;
            desc_wr      <= 8'd0;
            desc_rd      <= 8'd0;
            rate_drop_q  <= 1'b0;
            frame_q      <= 1'b0;
            read_offset  <= 9'd0;
        end else begin
            if (sof_in) begin
                frame_keep <= sof_accept;
                if (sof_accept) begin
                    frame_start  <= alloc_end[10:0];
                    alloc_end    <= alloc_end + len_words;
                    frame_len    <= cell_len;
                    frame_port   <= cell_port;
                    frame_reason <= cell_reason;
                end
            end

            if (take_cell) begin
                unpack_left <= cell_words;
                unpack_word <= 3'd0;
                unpack_last <= cell_eof;
            end else if (unpack_write) begin
                unpack_left <= unpack_left - 4'd1;
                unpack_word <= unpack_word + 3'd1;
            end
            if (unpack_write)
                write_ptr <= write_ptr + 12'd1;

            rate_drop_q <= sof_in & ~sof_accept;
            frame_q     <= desc_push;
            if (desc_push)
                desc_wr <= desc_wr + 8'd1;

            // host side of the punt memory
            if (pop_now) begin
                desc_rd     <= desc_rd + 8'd1;
                free_ptr    <= free_ptr + head_words;
                read_offset <= 9'd0;
            end else if (punt_data_rd) begin
                read_offset <= read_offset + 9'd1;
            end

            // room for a whole frame and for its descriptor
            ready_q <= (MEM_WORDS - used >= FRAME_WORDS) & (desc_count < 8'd126) & ~(sof_in & sof_accept);
        end
    end

    reg  [31:0] read_q, punt_data_q;
    wire [10:0] read_addr = head_desc[29:19] + {2'd0, read_offset};

    always @(posedge clk) begin
        read_q      <= punt_mem[read_addr];
        punt_data_q <= read_q;
    end

    assign cell_ready         = ready_q;
    assign punt_status        = head_valid ? {desc_count, head_desc[4:0], head_desc[7:5], 5'd0, head_len}
                                           : 32'd0;
    assign punt_data          = punt_data_q;
    assign cnt_punt_rate_drop = rate_drop_q;
    assign cnt_punt_frame     = frame_q;

    // host transmit
    /* verilator lint_off UNUSEDSIGNAL */
    wire [12:0] ctrl_spare = {htx_ctrl[31:24], htx_ctrl[15:11]};   // reserved bits of the register
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [31:0] host_mem [0:511];
    reg  [8:0]  host_wr;
    reg  [31:0] host_q;
    reg         busy;
    reg  [10:0] send_len;
    reg  [7:0]  send_mask;
    reg  [10:0] send_left;
    reg  [8:0]  fetch_addr;
    reg  [3:0]  fetch_count;
    reg  [3:0]  fill_count;
    reg  [2:0]  fill_word;
    reg         fill_pending;
    reg  [255:0] send_cell;
    reg         send_valid, send_sof, send_eof, send_first;
    reg         host_tx_q;

    wire [10:0] ctrl_len = (htx_ctrl[10:0] > HOST_MAX) ? HOST_MAX : htx_ctrl[10:0];
    wire        start    = htx_ctrl_wr & ~busy & (ctrl_len != 11'd0);
    wire [3:0]  cell_need = (send_left >= 11'd32) ? 4'd8
                          : ({1'b0, send_left[4:2]} + {3'd0, |send_left[1:0]});
    wire        handed   = send_valid & htx_ready;

    always @(posedge clk) begin
        if (htx_data_wr & ~busy)
            host_mem[host_wr] <= htx_wdata;
        host_q <= host_mem[fetch_addr];
    end

    always @(posedge clk) begin
        if (fill_pending)
            send_cell[32*fill_word +: 32] <= {host_q[7:0], host_q[15:8], host_q[23:16], host_q[31:24]};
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
            fill_pending <= 1'b0;
            send_valid   <= 1'b0;
            send_sof     <= 1'b0;
            send_eof     <= 1'b0;
            send_first   <= 1'b0;
            host_tx_q    <= 1'b0;
        end else begin
            host_tx_q <= 1'b0;
            if (htx_data_wr & ~busy & (host_wr != 9'd511))
                host_wr <= host_wr + 9'd1;

            if (start) begin
                busy        <= 1'b1;
                send_len    <= ctrl_len;
                send_mask   <= htx_ctrl[23:16];
                send_left   <= ctrl_len;
                fetch_addr  <= 9'd0;
                fetch_count <= 4'd0;
                fill_count  <= 4'd0;
                send_first  <= 1'b1;
            end

            // gather up to eight words into the next cell
            fill_pending <= 1'b0;
            if (busy & ~send_valid & (send_left != 11'd0)) begin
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
            if (fill_pending)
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
    assign htx_busy    = busy;
    assign cnt_host_tx = host_tx_q;

endmodule

`default_nettype wire
