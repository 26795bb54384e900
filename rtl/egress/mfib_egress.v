`default_nettype none
`include "mfib_defs.vh"

module mfib_egress (
    input  wire         clk, rst,
    input  wire         clk_tx,
    input  wire         cell_valid,
    input  wire [255:0] cell_data,
    input  wire         cell_sof, cell_eof,
    input  wire [5:0]   cell_bytes,
    input  wire         cell_rewrite,
    input  wire [10:0]  cell_len,
    output wire         cell_ready,
    input  wire [47:0]  port_mac,
    output wire         rgmii_txc, rgmii_tx_ctl,
    output wire [3:0]   rgmii_txd,
    output wire         cnt_tx_frame,
    output wire [10:0]  cnt_tx_bytes
);

    // the length is taken from cell_len, so the last cell's marks are unused
    /* verilator lint_off UNUSEDSIGNAL */
    wire unused_cell_end = &{1'b0, cell_eof, cell_bytes};
    /* verilator lint_on UNUSEDSIGNAL */

    // Transmit starts with four cells stored, or with the whole frame. The
    // preamble and 128 bytes give 136 cycles of slack against a late cell,
    // and the ten-cycle rotation refills at 3.2 bytes per cycle.
    localparam [9:0] START_WORDS = 10'd32;

    // four cells of room beyond the one being unpacked
    localparam [9:0] READY_LIMIT = 10'd472;

    // cell unpack, one 32-bit word per cycle
    // A cell takes eight cycles to unpack. The rotation sends a port at most
    // one cell in ten cycles, so the next cell never finds the unpack busy.
    reg [255:0] unpack_data;
    reg [3:0]   unpack_left;
    reg [2:0]   unpack_index;
    reg         unpack_head;
    reg         frame_rewrite;
    reg [10:0]  frame_remaining;
    reg         remaining_some, remaining_last;

    wire unpack_step = (unpack_left != 4'd0);

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            unpack_left     <= 4'd0;
            unpack_index    <= 3'd0;
            unpack_head     <= 1'b0;
            frame_rewrite   <= 1'b0;
            frame_remaining <= 11'd0;
            remaining_some  <= 1'b0;
            remaining_last  <= 1'b1;
        end else if (cell_valid) begin
            unpack_left  <= 4'd8;
            unpack_index <= 3'd0;
            unpack_head  <= cell_sof;
            if (cell_sof) begin
                frame_rewrite <= cell_rewrite;
                // cell_len counts an FCS: a forwarded frame's stored FCS is
                // replaced, and a host frame is stored without one
                if (cell_len > 11'd4)
                    frame_remaining <= cell_len - 11'd4;
                else
                    frame_remaining <= 11'd0;
                remaining_some <= (cell_len > 11'd4);
                remaining_last <= (cell_len <= 11'd8);
            end
        end else if (unpack_step) begin
            unpack_left  <= unpack_left - 4'd1;
            unpack_index <= unpack_index + 3'd1;
            if (frame_remaining > 11'd4)
                frame_remaining <= frame_remaining - 11'd4;
            else
                frame_remaining <= 11'd0;
            remaining_some <= (frame_remaining > 11'd4);
            remaining_last <= (frame_remaining <= 11'd8);
        end
    end

    always @(posedge clk) begin
        if (cell_valid)
            unpack_data <= cell_data;
        else if (unpack_step)
            unpack_data <= {32'd0, unpack_data[255:32]};
    end

    // checksum update, RFC 1624 equation 3
    reg [17:0] checksum_sum;
    reg [16:0] checksum_fold;
    reg [15:0] checksum_new;
    reg [7:0]  ttl_new;

    wire [7:0]  ttl_old      = unpack_data[183:176];
    wire [7:0]  protocol     = unpack_data[191:184];
    wire [15:0] checksum_old = {unpack_data[199:192], unpack_data[207:200]};

    always @(posedge clk) begin
        if (unpack_step && unpack_index == 3'd0) begin
            checksum_sum <= {2'b00, ~checksum_old} + {2'b00, ~{ttl_old, protocol}} +
                            {2'b00, ttl_old - 8'd1, protocol};
            ttl_new      <= ttl_old - 8'd1;
        end
        checksum_fold <= {1'b0, checksum_sum[15:0]} + {15'd0, checksum_sum[17:16]};
        checksum_new  <= ~(checksum_fold[15:0] + {15'd0, checksum_fold[16]});
    end

    // header rewrite
    // The MAC address comes from the host's registers across the die, so it
    // is registered here first; the host changes it only while the port is
    // idle.
    reg [47:0] port_mac_q;
    reg [31:0] word_out;

    always @(posedge clk)
        port_mac_q <= port_mac;

    always @* begin
        word_out = unpack_data[31:0];
        if (unpack_head && frame_rewrite) begin
            case (unpack_index)
                3'd1: word_out[31:16] = {port_mac_q[39:32], port_mac_q[47:40]};
                3'd2: word_out        = {port_mac_q[7:0], port_mac_q[15:8], port_mac_q[23:16], port_mac_q[31:24]};
                3'd5: word_out[23:16] = ttl_new;
                3'd6: word_out[15:0]  = {checksum_new[7:0], checksum_new[15:8]};
                default: ;
            endcase
        end
    end

    // transmit fifo, one block ram of 512 words
    // word: last of frame, bytes used minus one, four bytes first in 7:0
    reg [34:0] fifo_mem [0:511];
    reg [8:0]  write_pointer, read_pointer;
    reg [9:0]  fill;

    // remaining_some and remaining_last follow frame_remaining as flops, so
    // the write enable and the last-word mark need no compare
    wire       write_word = unpack_step && remaining_some;
    wire       word_last  = remaining_last;
    wire [1:0] word_used  = word_last ? frame_remaining[1:0] - 2'd1 : 2'd3;

    always @(posedge clk) begin
        if (write_word)
            fifo_mem[write_pointer] <= {word_last, word_used, word_out};
    end

    // The block RAM is read into a two-word queue in front of the transmit
    // sequence. A read is decided a cycle before it is made, and only when
    // the queue has room for its word counting the reads in flight, so the
    // block RAM's enable is a flop and the decision sees flops only, never
    // the transmit sequence.
    reg        fetch_q, read_flight;
    reg [34:0] fetched;
    reg [34:0] queue_head, queue_next;
    reg [1:0]  queue_count;
    wire       queue_take;
    wire       fetch = (fill != 10'd0)
                       && (queue_count == 2'd0 ? !(fetch_q && read_flight)
                                               : (queue_count == 2'd1) && !fetch_q && !read_flight);

    always @(posedge clk) begin
        if (fetch_q)
            fetched <= fifo_mem[read_pointer];
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            write_pointer <= 9'd0;
            read_pointer  <= 9'd0;
            fill          <= 10'd0;
            fetch_q       <= 1'b0;
            read_flight   <= 1'b0;
            queue_count   <= 2'd0;
        end else begin
            if (write_word)
                write_pointer <= write_pointer + 9'd1;
            if (fetch_q)
                read_pointer <= read_pointer + 9'd1;
            fill        <= fill + {9'd0, write_word} - {9'd0, fetch};
            fetch_q     <= fetch;
            read_flight <= fetch_q;
            queue_count <= queue_count + {1'b0, read_flight} - {1'b0, queue_take};
        end
    end

    // the word read in the cycle before joins the queue behind what stays
    always @(posedge clk) begin
        case ({read_flight, queue_take})
            2'b10: begin
                if (queue_count == 2'd0)
                    queue_head <= fetched;
                else
                    queue_next <= fetched;
            end
            2'b01:
                queue_head <= queue_next;
            2'b11: begin
                if (queue_count == 2'd1) begin
                    queue_head <= fetched;
                end else begin
                    queue_head <= queue_next;
                    queue_next <= fetched;
                end
            end
            default: ;
        endcase
    end

    reg ready;

    always @(posedge clk or posedge rst) begin
        if (rst)
            ready <= 1'b0;
        else
            ready <= (fill <= READY_LIMIT);
    end

    assign cell_ready = ready;

    // frames whose last word is stored but not yet started
    reg [9:0] frames_complete;
    reg       head_incomplete;
    wire      frame_start;
    wire      early_start  = frame_start && (frames_complete == 10'd0);
    wire      last_written = write_word && word_last;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            frames_complete <= 10'd0;
            head_incomplete <= 1'b0;
        end else begin
            // a frame started early is the oldest one, so the next last word
            // written is its own and does not count as a waiting frame
            if (early_start && !last_written)
                head_incomplete <= 1'b1;
            else if (last_written)
                head_incomplete <= 1'b0;
            frames_complete <= frames_complete
                             + {9'd0, last_written && !head_incomplete && !early_start}
                             - {9'd0, frame_start && !early_start};
        end
    end

    // current word
    reg        word_valid;
    reg [31:0] word_data;
    reg        word_is_last;
    reg [1:0]  word_top, byte_index;
    wire       word_done;

    assign queue_take = (queue_count != 2'd0) && (!word_valid || word_done);

    // transmit sequence
    localparam [2:0] IDLE = 3'd0, PREAMBLE = 3'd1, DATA = 3'd2, FCS = 3'd3, GAP = 3'd4;

    reg  [2:0]  state;
    reg  [3:0]  step;
    reg  [10:0] sent_bytes;
    reg  [31:0] crc;
    reg  [7:0]  tx_byte;
    reg         tx_en, tx_er;
    reg         frame_done;
    reg  [10:0] frame_bytes;

    wire [7:0]  data_byte = word_data[{byte_index, 3'b000} +: 8];
    wire [31:0] crc_next;
    wire        sending   = (state == DATA) && word_valid;

    mfib_crc32_byte crc_step (.crc_in(crc), .data(data_byte), .crc_out(crc_next));

    assign word_done   = sending && (byte_index == word_top);
    assign frame_start = (state == IDLE) && (frames_complete != 10'd0 || fill >= START_WORDS);

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            word_valid   <= 1'b0;
            word_data    <= 32'd0;
            word_is_last <= 1'b0;
            word_top     <= 2'd0;
            byte_index   <= 2'd0;
        end else begin
            if (queue_take) begin
                word_valid   <= 1'b1;
                word_data    <= queue_head[31:0];
                word_top     <= queue_head[33:32];
                word_is_last <= queue_head[34];
                byte_index   <= 2'd0;
            end else if (word_done) begin
                word_valid <= 1'b0;
            end else if (sending) begin
                byte_index <= byte_index + 2'd1;
            end
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state       <= IDLE;
            step        <= 4'd0;
            sent_bytes  <= 11'd0;
            crc         <= 32'hFFFFFFFF;
            tx_byte     <= 8'd0;
            tx_en       <= 1'b0;
            tx_er       <= 1'b0;
            frame_done  <= 1'b0;
            frame_bytes <= 11'd0;
        end else begin
            frame_done <= 1'b0;
            tx_er      <= 1'b0;
            case (state)
                IDLE: begin
                    tx_en <= 1'b0;
                    if (frame_start) begin
                        state <= PREAMBLE;
                        step  <= 4'd0;
                    end
                end

                PREAMBLE: begin
                    tx_en      <= 1'b1;
                    tx_byte    <= (step == 4'd7) ? 8'hD5 : 8'h55;
                    step       <= step + 4'd1;
                    crc        <= 32'hFFFFFFFF;
                    sent_bytes <= 11'd0;
                    if (step == 4'd7)
                        state <= DATA;
                end

                DATA: begin
                    tx_en <= 1'b1;
                    if (sending) begin
                        tx_byte    <= data_byte;
                        crc        <= crc_next;
                        sent_bytes <= sent_bytes + 11'd1;
                        if (word_done && word_is_last) begin
                            state <= FCS;
                            step  <= 4'd0;
                        end
                    end else begin
                        // underrun: mark the frame bad rather than send a
                        // frame with a hole and a good FCS
                        tx_er <= 1'b1;
                    end
                end

                FCS: begin
                    tx_en   <= 1'b1;
                    tx_byte <= ~crc[7:0];
                    crc     <= {8'hFF, crc[31:8]};
                    step    <= step + 4'd1;
                    if (step == 4'd3) begin
                        state       <= GAP;
                        step        <= 4'd0;
                        frame_done  <= 1'b1;
                        frame_bytes <= sent_bytes + 11'd4;
                    end
                end

                // eleven gap cycles and the idle cycle make the twelve bytes
                default: begin
                    tx_en <= 1'b0;
                    step  <= step + 4'd1;
                    if (step == 4'd10)
                        state <= IDLE;
                end
            endcase
        end
    end

    assign cnt_tx_frame = frame_done;
    assign cnt_tx_bytes = frame_bytes;

    // rgmii transmit
    // TXC leaves from clk_tx, 2.0 ns after its data, and reaches the PHY
    // centred in the bit. The PHY's own transmit delay must be off.
    ODDRX1F ddr_clock (.SCLK(clk_tx), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));
    ODDRX1F ddr_ctl (.SCLK(clk), .RST(1'b0), .D0(tx_en), .D1(tx_en ^ tx_er), .Q(rgmii_tx_ctl));

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : ddr_data
            ODDRX1F ddr (.SCLK(clk), .RST(1'b0), .D0(tx_byte[bit_index]),
                         .D1(tx_byte[bit_index + 4]), .Q(rgmii_txd[bit_index]));
        end
    endgenerate

endmodule

`default_nettype wire
