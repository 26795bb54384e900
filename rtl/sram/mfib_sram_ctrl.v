`default_nettype none
`include "mfib_defs.vh"

module mfib_sram_ctrl #(
    // clk_sram edges from the command at edge n to the transfer of the read
    // word. The command reaches the pins at n+1 through the near stage, the
    // I/O timing budget puts the read window around three edges after that,
    // where the I/O cell captures it, and the near stage behind the capture
    // adds one more.
    parameter READ_CYCLES = 6
) (
    input  wire         clk,
    input  wire         rst,

    input  wire         e0_empty,
    input  wire [26:0]  e0_word,
    output wire         e0_pop,
    output wire         e0_ret_push,
    output wire [42:0]  e0_ret_word,

    input  wire         e1_empty,
    input  wire [26:0]  e1_word,
    output wire         e1_pop,
    output wire         e1_ret_push,
    output wire [42:0]  e1_ret_word,

    input  wire         ta_req,
    input  wire         ta_write,
    input  wire [19:0]  ta_addr,
    input  wire [35:0]  ta_wdata,
    output reg          ta_ack,
    output reg          ta_abort,
    output reg  [35:0]  ta_rdata,

    output wire         sram_ce1_n,
    output wire         sram_ce2,
    output wire         sram_we_n,
    output wire         sram_adv_ld,
    output wire         sram_oe_n,
    output wire [19:0]  sram_addr,
    output wire [35:0]  sram_dq_o,
    output wire [35:0]  sram_dq_t,
    input  wire [35:0]  sram_dq_i
);

    // a local copy of the reset level, so the reset net from the reset
    // controller ends in one flop here instead of in the arbiter's logic
    reg rst_q;

    initial rst_q = 1'b1;

    (* keep *)
    always @(posedge clk)
        rst_q <= rst;

    // The arbiter and the request heads sit beside the engines' FIFOs, away
    // from the pin registers, so they take a copy of rst_q of their own. Both
    // copies load the same level on the same edge, and keep stops yosys from
    // merging them.
    reg rst_arb;

    initial rst_arb = 1'b1;

    (* keep *)
    always @(posedge clk)
        rst_arb <= rst;

    localparam SRC_E0 = 2'd0, SRC_E1 = 2'd1, SRC_HOST = 2'd2;

    // engine request heads
    reg        head0_valid, head1_valid;
    reg [26:0] head0_word, head1_word;
    wire       grant0, grant1;

    assign e0_pop = ~e0_empty & (~head0_valid | grant0);
    assign e1_pop = ~e1_empty & (~head1_valid | grant1);

    always @(posedge clk) begin
        if (rst_arb) begin
            head0_valid <= 1'b0;
            head1_valid <= 1'b0;
        end else begin
            if (e0_pop)
                head0_valid <= 1'b1;
            else if (grant0)
                head0_valid <= 1'b0;
            if (e1_pop)
                head1_valid <= 1'b1;
            else if (grant1)
                head1_valid <= 1'b0;
        end
        if (e0_pop)
            head0_word <= e0_word;
        if (e1_pop)
            head1_word <= e1_word;
    end

    // host access handshake
    wire req_sync;
    mfib_sync sync_req (.clk(clk), .d(ta_req), .q(req_sync));

    localparam H_IDLE = 2'd0, H_PEND = 2'd1, H_BUSY = 2'd2, H_DONE = 2'd3;

    reg [1:0]  host_state;
    reg [2:0]  host_count;
    reg        host_write;
    reg [19:0] host_addr;
    reg [35:0] host_wdata;
    wire       grant_host;
    wire       host_rvalid;
    wire [35:0] host_rdata;

    always @(posedge clk) begin
        if (rst_q & ~req_sync) begin
            host_state <= H_IDLE;
            host_count <= 3'd0;
            ta_ack     <= 1'b0;
            ta_abort   <= 1'b0;
        end else begin
            case (host_state)
                H_IDLE:
                    if (req_sync & ~ta_ack) begin
                        host_write <= ta_write;
                        host_addr  <= ta_addr;
                        host_wdata <= ta_wdata;
                        if (rst_q) begin
                            host_state <= H_DONE;
                            ta_ack     <= 1'b1;
                            ta_abort   <= 1'b1;
                        end else begin
                            host_state <= H_PEND;
                        end
                    end else if (~req_sync) begin
                        ta_ack <= 1'b0;
                    end
                H_PEND:
                    if (rst_q) begin
                        host_state <= H_DONE;
                        ta_ack     <= 1'b1;
                        ta_abort   <= 1'b1;
                    end else if (grant_host) begin
                        host_state <= H_BUSY;
                        host_count <= 3'd0;
                    end
                H_BUSY: begin
                    host_count <= host_count + 3'd1;
                    // a write reaches the pins one cycle after the grant
                    // unless the reset stops it there. Once on the pins it
                    // is always driven to the end.
                    if (rst_q && (host_count == 3'd0 || !host_write)) begin
                        host_state <= H_DONE;
                        ta_ack     <= 1'b1;
                        ta_abort   <= 1'b1;
                    end else if (host_write && host_count == 3'd4) begin
                        host_state <= H_DONE;
                        ta_ack     <= 1'b1;
                        ta_abort   <= 1'b0;
                    end else if (!host_write && host_rvalid) begin
                        host_state <= H_DONE;
                        ta_rdata   <= host_rdata;
                        ta_ack     <= 1'b1;
                        ta_abort   <= 1'b0;
                    end
                end
                default:
                    if (~req_sync) begin
                        host_state <= H_IDLE;
                        ta_ack     <= 1'b0;
                    end
            endcase
        end
    end

    // arbiter: host first, then the engines in turn. A read never follows
    // a write directly, because the FPGA still drives the bus for about
    // 2 ns after the SRAM starts to.
    reg        cmd_valid, cmd_write;
    reg [19:0] cmd_addr;
    reg [35:0] cmd_wdata;
    reg [1:0]  cmd_src;
    reg [6:0]  cmd_tag;
    reg        prefer1;

    // A write never follows a read directly either: the SRAM drives the
    // read word until t_CHZ after its edge, which the write data of the
    // next command would overlap at the FPGA pads.
    wire host_pend  = (host_state == H_PEND) & ~rst_arb;
    wire after_wr   = cmd_valid & cmd_write;
    wire after_rd   = cmd_valid & ~cmd_write;
    assign grant_host = host_pend & (host_write ? ~after_rd : ~after_wr);
    wire engine_ok  = ~rst_arb & ~host_pend & ~after_wr;

    // No engine is granted in two cycles running. Its returns then come at
    // most every other clk_sram cycle, slower than its event select takes
    // them, which bounds the lookup latency (Specification, First-bit
    // latency).
    wire ready0     = head0_valid & ~(cmd_valid & (cmd_src == SRC_E0));
    wire ready1     = head1_valid & ~(cmd_valid & (cmd_src == SRC_E1));
    assign grant0   = engine_ok & ready0 & (~ready1 | ~prefer1);
    assign grant1   = engine_ok & ready1 & ~grant0;

    always @(posedge clk) begin
        if (rst_arb) begin
            cmd_valid <= 1'b0;
            cmd_write <= 1'b0;
            prefer1   <= 1'b0;
        end else begin
            cmd_valid <= grant_host | grant0 | grant1;
            cmd_write <= grant_host & host_write;
            if (grant0 | grant1)
                prefer1 <= grant0;
        end
        cmd_src   <= grant_host ? SRC_HOST : (grant1 ? SRC_E1 : SRC_E0);
        cmd_addr  <= grant_host ? host_addr : (grant1 ? head1_word[19:0] : head0_word[19:0]);
        cmd_tag   <= grant1 ? head1_word[26:20] : head0_word[26:20];
        cmd_wdata <= host_wdata;
    end

    // pin registers, each packed into its I/O cell
    wire issue = cmd_valid & ~rst_q;

    // One register stage in the fabric ahead of every pin register and one
    // behind every capture register, so the route across the die to the
    // pin groups of bank B, on three sides, has a cycle of its own in each
    // direction. The initial values deselect the SRAM from configuration
    // until the first clk_sram edges.
    reg        near_ce1_n, near_ce2, near_we_n, near_oe_n;
    reg [19:0] near_addr;
    reg [35:0] near_dq_o;

    (* syn_useioff *) reg        pin_ce1_n;
    (* syn_useioff *) reg        pin_ce2;
    (* syn_useioff *) reg        pin_we_n;
    (* syn_useioff *) reg        pin_adv_ld;
    (* syn_useioff *) reg        pin_oe_n;
    (* syn_useioff *) reg [19:0] pin_addr;
    (* syn_useioff *) reg [35:0] pin_dq_o;

    initial begin
        near_ce1_n = 1'b1;
        near_ce2   = 1'b0;
        near_we_n  = 1'b1;
        near_oe_n  = 1'b1;
        pin_ce1_n  = 1'b1;
        pin_ce2    = 1'b0;
        pin_we_n   = 1'b1;
        pin_adv_ld = 1'b0;
        pin_oe_n   = 1'b1;
    end

    // the address loads every cycle, because a load enable from the reset
    // would fan out to pins on three sides of the die for bank B
    always @(posedge clk) begin
        near_ce1_n <= ~issue;
        near_ce2   <= issue;
        near_we_n  <= ~(issue & cmd_write);
        near_addr  <= cmd_addr;
        pin_ce1_n  <= near_ce1_n;
        pin_ce2    <= near_ce2;
        pin_we_n   <= near_we_n;
        pin_adv_ld <= 1'b0;
        pin_addr   <= near_addr;
    end

    // write data two cycles behind its address. These stages have no
    // reset, so a write already past the command register is driven whole.
    reg        wr_1, wr_2;
    reg [35:0] wdata_1, wdata_2;

    always @(posedge clk) begin
        wr_1      <= issue & cmd_write;
        wdata_1   <= cmd_wdata;
        wr_2      <= wr_1;
        wdata_2   <= wdata_1;
        near_dq_o <= wdata_2;
        pin_dq_o  <= near_dq_o;
    end

    // one active-low tristate flop per data pin, so each packs into its own
    // I/O cell and drives the buffer's T input with no gate between, each
    // fed by a near flop of its own so the flops stay apart
    wire [35:0] near_dq_t, pin_dq_t;

`ifndef SYNTHESIS
    reg [35:0] near_t_model, pin_t_model;

    initial begin
        near_t_model = {36{1'b1}};
        pin_t_model  = {36{1'b1}};
    end

    always @(posedge clk) begin
        near_t_model <= {36{~wr_2}};
        pin_t_model  <= near_dq_t;
    end

    assign near_dq_t = near_t_model;
    assign pin_dq_t  = pin_t_model;
`else
    genvar dq_bit;
    generate
        for (dq_bit = 0; dq_bit < 36; dq_bit = dq_bit + 1) begin : dq_t_reg
            (* keep *) FD1S3BX near_ff (
                .D(~wr_2), .CK(clk), .PD(1'b0), .Q(near_dq_t[dq_bit])
            );
            (* keep *) OFS1P3BX t_ff (
                .D(near_dq_t[dq_bit]), .SP(1'b1), .SCLK(clk), .PD(1'b0), .Q(pin_dq_t[dq_bit])
            );
        end
    endgenerate
`endif

    // output enable over the two cycles around the read data
    reg rd_1, rd_2;

    always @(posedge clk) begin
        if (rst_q) begin
            rd_1      <= 1'b0;
            rd_2      <= 1'b0;
            near_oe_n <= 1'b1;
            pin_oe_n  <= 1'b1;
        end else begin
            rd_1      <= issue & ~cmd_write;
            rd_2      <= rd_1;
            near_oe_n <= ~(rd_1 | rd_2);
            pin_oe_n  <= near_oe_n;
        end
    end

    assign sram_ce1_n  = pin_ce1_n;
    assign sram_ce2    = pin_ce2;
    assign sram_we_n   = pin_we_n;
    assign sram_adv_ld = pin_adv_ld;
    assign sram_oe_n   = pin_oe_n;
    assign sram_addr   = pin_addr;
    assign sram_dq_o   = pin_dq_o;
    assign sram_dq_t   = pin_dq_t;

    // read capture in the I/O cells, on the same clock as the output and
    // tristate flops of the pin, since an ECP5 I/O cell has one clock
    (* syn_useioff *) reg [35:0] capture;
    reg [35:0] near_capture;

    always @(posedge clk) begin
        capture      <= sram_dq_i;
        near_capture <= capture;
    end

    reg [READ_CYCLES-1:0]   rtag_valid;
    reg [9*READ_CYCLES-1:0] rtag;

    always @(posedge clk) begin
        if (rst_q)
            rtag_valid <= {READ_CYCLES{1'b0}};
        else
            rtag_valid <= {rtag_valid[READ_CYCLES-2:0], issue & ~cmd_write};
        rtag <= {rtag[9*READ_CYCLES-10:0], cmd_src, cmd_tag};
    end

    reg        xfer_valid;
    reg [1:0]  xfer_src;
    reg [6:0]  xfer_tag;
    reg [35:0] xfer_data;

    always @(posedge clk) begin
        if (rst_q)
            xfer_valid <= 1'b0;
        else
            xfer_valid <= rtag_valid[READ_CYCLES-1];
        {xfer_src, xfer_tag} <= rtag[9*READ_CYCLES-1 -: 9];
        xfer_data <= near_capture;
    end

    assign e0_ret_push = xfer_valid & (xfer_src == SRC_E0);
    assign e1_ret_push = xfer_valid & (xfer_src == SRC_E1);
    assign e0_ret_word = {xfer_tag, xfer_data};
    assign e1_ret_word = {xfer_tag, xfer_data};
    assign host_rvalid = xfer_valid & (xfer_src == SRC_HOST);
    assign host_rdata  = xfer_data;

endmodule

`default_nettype wire
