`default_nettype none

module mfib_async_fifo #(
    parameter WIDTH  = 8,
    parameter ADDR_W = 4
) (
    input  wire             wclk,
    input  wire             wrst,
    input  wire             wr_en,
    input  wire [WIDTH-1:0] wr_data,
    output wire             wr_full,
    output wire             wr_run,

    input  wire             rclk,
    input  wire             rrst,
    input  wire             rd_en,
    output wire [WIDTH-1:0] rd_data,
    output wire             rd_empty,
    output wire             rd_run
);

    localparam DEPTH = 1 << ADDR_W;

    reg [WIDTH-1:0] mem [0:DEPTH-1];

    // flush barrier
    wire [1:0] wstate, rstate;
    wire [1:0] wstate_at_r, rstate_at_w;
    wire       wclear, rclear;

    mfib_sync #(.WIDTH(2)) sync_rstate (.clk(wclk), .d(rstate), .q(rstate_at_w));
    mfib_sync #(.WIDTH(2)) sync_wstate (.clk(rclk), .d(wstate), .q(wstate_at_r));

    mfib_flush_fsm wfsm (.clk(wclk), .rst(wrst), .other(rstate_at_w),
                         .state(wstate), .clear(wclear), .run(wr_run));
    mfib_flush_fsm rfsm (.clk(rclk), .rst(rrst), .other(wstate_at_r),
                         .state(rstate), .clear(rclear), .run(rd_run));

    // pointers have no reset of their own; the barrier clears them in step
    // with their own clock, so a reset never changes a published pointer
    // in the middle of a cycle of the other end
    reg  [ADDR_W:0] wbin, wgray;
    reg  [ADDR_W:0] rbin, rgray;
    (* async_reg = "true" *) reg [ADDR_W:0] rgray_w1, rgray_w2;
    (* async_reg = "true" *) reg [ADDR_W:0] wgray_r1, wgray_r2;

    wire [ADDR_W:0] wbin_next  = wbin + 1'b1;
    wire [ADDR_W:0] rbin_next  = rbin + 1'b1;
    wire            full_raw   = (wgray == {~rgray_w2[ADDR_W:ADDR_W-1], rgray_w2[ADDR_W-2:0]});
    wire            empty_raw  = (rgray == wgray_r2);

    assign wr_full  = full_raw | ~wr_run;
    assign rd_empty = empty_raw | ~rd_run;

    wire do_write = wr_en & ~wr_full;
    wire do_read  = rd_en & ~rd_empty;

    always @(posedge wclk) begin
        if (do_write)
            mem[wbin[ADDR_W-1:0]] <= wr_data;
    end

    always @(posedge wclk) begin
        rgray_w1 <= rgray;
        rgray_w2 <= rgray_w1;
        if (wclear) begin
            wbin     <= {ADDR_W+1{1'b0}};
            wgray    <= {ADDR_W+1{1'b0}};
            rgray_w1 <= {ADDR_W+1{1'b0}};
            rgray_w2 <= {ADDR_W+1{1'b0}};
        end else if (do_write) begin
            wbin  <= wbin_next;
            wgray <= wbin_next ^ (wbin_next >> 1);
        end
    end

    always @(posedge rclk) begin
        wgray_r1 <= wgray;
        wgray_r2 <= wgray_r1;
        if (rclear) begin
            rbin     <= {ADDR_W+1{1'b0}};
            rgray    <= {ADDR_W+1{1'b0}};
            wgray_r1 <= {ADDR_W+1{1'b0}};
            wgray_r2 <= {ADDR_W+1{1'b0}};
        end else if (do_read) begin
            rbin  <= rbin_next;
            rgray <= rbin_next ^ (rbin_next >> 1);
        end
    end

    assign rd_data = mem[rbin[ADDR_W-1:0]];

endmodule

`default_nettype wire
