`default_nettype none
`include "mfib_defs.vh"

module mfib_rx_mac (
    input  wire       rgmii_rxc, rgmii_rx_ctl,
    input  wire [3:0] rgmii_rxd,
    input  wire       clk_core, rst_core, port_reset,
    output wire       rx_valid, rx_sop, rx_eop, rx_data_ok,
    output wire [7:0] rx_data,
    output wire [1:0] rx_status,
    output wire       clk_present,
    output wire       in_reset
);

    localparam [31:0] CRC_RESIDUE = 32'hDEBB20E3;

    // receive clock edge counter
    // No reset reaches this counter, so a port held in reset still shows its
    // clock. The power-up value is the only initialisation it ever gets.
    reg  [3:0] edge_bin, edge_gray;
    wire [3:0] edge_bin_next = edge_bin + 4'd1;

    initial begin
        edge_bin  = 4'd0;
        edge_gray = 4'd0;
    end

    always @(posedge rgmii_rxc) begin
        edge_bin  <= edge_bin_next;
        edge_gray <= edge_bin_next ^ {1'b0, edge_bin_next[3:1]};
    end

    // clock-loss detector
    wire [3:0] edge_gray_core;
    mfib_sync #(.WIDTH(4)) sync_edges (.clk(clk_core), .d(edge_gray), .q(edge_gray_core));

    wire [3:0] edge_count = {edge_gray_core[3],
                             ^edge_gray_core[3:2],
                             ^edge_gray_core[3:1],
                             ^edge_gray_core[3:0]};
    reg  [3:0] edge_count_last;
    wire [3:0] edges_moved = edge_count - edge_count_last;
    wire [4:0] edges_total;

    reg       clock_lost;
    reg [5:0] still_cycles;
    reg [4:0] edges_back;

    assign edges_total = edges_back + {1'b0, edges_moved};

    always @(posedge clk_core)
        edge_count_last <= edge_count;

    always @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            clock_lost   <= 1'b1;
            still_cycles <= 6'd0;
            edges_back   <= 5'd0;
        end else if (clock_lost) begin
            still_cycles <= 6'd0;
            if (edges_total >= 5'd16) begin
                clock_lost <= 1'b0;
                edges_back <= 5'd0;
            end else begin
                edges_back <= edges_total;
            end
        end else if (edges_moved == 4'd0) begin
            still_cycles <= still_cycles + 6'd1;
            if (still_cycles == 6'd63)
                clock_lost <= 1'b1;
        end else begin
            still_cycles <= 6'd0;
        end
    end

    // receive domain reset
    reg hold;

    always @(posedge clk_core or posedge rst_core) begin
        if (rst_core)
            hold <= 1'b1;
        else
            hold <= clock_lost | port_reset;
    end

    wire rx_rst;
    mfib_reset_sync #(.STAGES(3)) rx_reset (.clk(rgmii_rxc), .rst_in(hold), .rst_out(rx_rst));

    // rgmii capture
    // The PHY's receive delay is off, so RXC and the data are edge-aligned
    // at the pins and the clock's insertion delay places the sample inside
    // the bit. No input delay is inserted.
    wire       ctl_rise, ctl_fall;
    wire [3:0] rxd_rise, rxd_fall;

    IDDRX1F ddr_ctl (.D(rgmii_rx_ctl), .SCLK(rgmii_rxc), .RST(1'b0), .Q0(ctl_rise), .Q1(ctl_fall));

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : ddr_data
            IDDRX1F ddr (.D(rgmii_rxd[bit_index]), .SCLK(rgmii_rxc), .RST(1'b0),
                         .Q0(rxd_rise[bit_index]), .Q1(rxd_fall[bit_index]));
        end
    endgenerate

    reg       rx_dv, rx_er;
    reg [7:0] rx_byte;

    always @(posedge rgmii_rxc) begin
        rx_dv   <= ctl_rise;
        rx_er   <= ctl_rise ^ ctl_fall;
        rx_byte <= {rxd_fall, rxd_rise};
    end

    // framing, receive domain
    localparam [2:0] WAIT_IDLE = 3'd0, IDLE = 3'd1, PREAMBLE = 3'd2, DATA = 3'd3,
                     CLOSE = 3'd4, DISCARD = 3'd5;

    reg  [2:0]  state;
    reg  [7:0]  held_byte;
    reg         held_valid, held_first;
    reg         frame_error, frame_overflow;
    reg  [31:0] crc;
    wire [31:0] crc_next;

    mfib_crc32_byte crc_step (.crc_in(crc), .data(rx_byte), .crc_out(crc_next));

    wire fifo_full, fifo_wr_run;

    wire byte_due  = (state == DATA) && rx_dv;
    wire close_due = ((state == DATA) && !rx_dv && held_valid) || (state == CLOSE);
    wire push      = (byte_due && held_valid) || close_due;
    wire push_lost = push && fifo_full;

    wire [1:0] close_status = (frame_overflow || push_lost) ? `MFIB_RXST_OVF :
                              (frame_error || crc != CRC_RESIDUE) ? `MFIB_RXST_FCS :
                              `MFIB_RXST_OK;

    wire [11:0] push_word = {held_first, close_due, close_due ? close_status : 2'b00, held_byte};

    always @(posedge rgmii_rxc or posedge rx_rst) begin
        if (rx_rst) begin
            state          <= WAIT_IDLE;
            held_byte      <= 8'd0;
            held_valid     <= 1'b0;
            held_first     <= 1'b0;
            frame_error    <= 1'b0;
            frame_overflow <= 1'b0;
            crc            <= 32'hFFFFFFFF;
        end else if (!fifo_wr_run) begin
            // the crossing is flushing, so whatever was written of this
            // frame is gone and the core side closes it on its own
            state      <= WAIT_IDLE;
            held_valid <= 1'b0;
        end else begin
            case (state)
                WAIT_IDLE:
                    if (!rx_dv)
                        state <= IDLE;

                IDLE, PREAMBLE: begin
                    frame_error    <= rx_dv && (((state == PREAMBLE) && frame_error) || rx_er);
                    frame_overflow <= 1'b0;
                    held_valid     <= 1'b0;
                    crc            <= 32'hFFFFFFFF;
                    if (!rx_dv)
                        state <= IDLE;
                    else if (rx_byte == 8'hD5)
                        state <= DATA;
                    else if (rx_byte == 8'h55)
                        state <= PREAMBLE;
                    else
                        state <= DISCARD;
                end

                DATA:
                    if (rx_dv) begin
                        crc         <= crc_next;
                        frame_error <= frame_error | rx_er;
                        held_byte   <= rx_byte;
                        held_valid  <= 1'b1;
                        held_first  <= !held_valid;
                        if (push_lost) begin
                            if (held_first)
                                state <= DISCARD;
                            else
                                frame_overflow <= 1'b1;
                        end
                    end else if (!held_valid) begin
                        state <= IDLE;
                    end else if (push_lost && !held_first) begin
                        frame_overflow <= 1'b1;
                        state          <= CLOSE;
                    end else begin
                        held_valid <= 1'b0;
                        state      <= IDLE;
                    end

                CLOSE:
                    if (!push_lost) begin
                        held_valid <= 1'b0;
                        state      <= WAIT_IDLE;
                    end

                default:
                    if (!rx_dv)
                        state <= IDLE;
            endcase
        end
    end

    // clock crossing
    // Sixteen entries. The core reads one entry per cycle, so the writer sees
    // only the pointer round trip of about five entries, plus 0.3 entries of
    // drift over a 1,518-byte frame at 200 ppm, which the gap drains again.
    wire [11:0] pop_word;
    wire        fifo_empty, fifo_rd_run;

    mfib_async_fifo #(.WIDTH(12), .ADDR_W(4)) crossing (
        .wclk(rgmii_rxc), .wrst(rx_rst), .wr_en(push), .wr_data(push_word),
        .wr_full(fifo_full), .wr_run(fifo_wr_run),
        .rclk(clk_core), .rrst(hold), .rd_en(1'b1), .rd_data(pop_word),
        .rd_empty(fifo_empty), .rd_run(fifo_rd_run)
    );

    // core side stream
    reg       out_valid, out_sop, out_eop, out_data_ok;
    reg [7:0] out_data;
    reg [1:0] out_status;
    reg       in_frame;
    reg       port_in_reset;

    wire pop_sop = pop_word[11];
    wire pop_eop = pop_word[10];

    always @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            out_valid     <= 1'b0;
            out_sop       <= 1'b0;
            out_eop       <= 1'b0;
            out_data_ok   <= 1'b0;
            out_data      <= 8'd0;
            out_status    <= 2'd0;
            in_frame      <= 1'b0;
            port_in_reset <= 1'b1;
        end else begin
            port_in_reset <= clock_lost | port_reset | ~fifo_rd_run;
            out_valid     <= 1'b0;
            out_sop       <= 1'b0;
            out_eop       <= 1'b0;
            out_data_ok   <= 1'b0;
            out_status    <= 2'd0;
            if (!fifo_rd_run) begin
                if (in_frame) begin
                    out_valid  <= 1'b1;
                    out_eop    <= 1'b1;
                    out_status <= `MFIB_RXST_ABORT;
                    in_frame   <= 1'b0;
                end
            end else if (!fifo_empty && (in_frame || pop_sop)) begin
                out_valid   <= 1'b1;
                out_sop     <= pop_sop;
                out_eop     <= pop_eop;
                out_data_ok <= 1'b1;
                out_data    <= pop_word[7:0];
                out_status  <= pop_eop ? pop_word[9:8] : 2'b00;
                in_frame    <= !pop_eop;
            end
        end
    end

    // the present flag leaves the unit from a flop of its own, a cycle
    // behind clock_lost, so its route to the host starts at a register
    reg clock_present;

    always @(posedge clk_core or posedge rst_core) begin
        if (rst_core)
            clock_present <= 1'b0;
        else
            clock_present <= ~clock_lost;
    end

    assign rx_valid    = out_valid;
    assign rx_sop      = out_sop;
    assign rx_eop      = out_eop;
    assign rx_data_ok  = out_data_ok;
    assign rx_data     = out_data;
    assign rx_status   = out_status;
    assign clk_present = clock_present;
    assign in_reset    = port_in_reset;

endmodule

`default_nettype wire
