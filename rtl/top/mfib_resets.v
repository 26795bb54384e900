`default_nettype none

module mfib_resets (
    input  wire        clk_core,
    input  wire        clk_lookup,
    input  wire        clk_sram,
    input  wire        rst_n,
    input  wire        pll_lock,
    input  wire [11:0] rst_req,
    output wire        rst_host,
    output wire        rst_core,
    output wire [7:0]  port_reset,
    output wire        rst_lookup,
    output wire        rst_sram_a,
    output wire        rst_sram_b,
    output wire [3:0]  dom_in_reset
);

    localparam HOLD = 7'd64;

    // pin and lock
    wire rst_pin = ~rst_n | ~pll_lock;

    mfib_reset_sync host_sync (.clk(clk_core), .rst_in(rst_pin), .rst_out(rst_host));

    // core-side request counters, in the host reset domain so that a core
    // reset never cuts its own hold short
    reg [6:0] core_count;
    reg       core_hold;
    reg [6:0] port_count [0:7];
    reg [7:0] port_hold;
    reg [3:0] far_count [0:2];
    reg [2:0] far_req;

    integer n;
    always @(posedge clk_core or posedge rst_host) begin
        if (rst_host) begin
            core_count <= 7'd0;
            core_hold  <= 1'b0;
            for (n = 0; n < 8; n = n + 1)
                port_count[n] <= HOLD;
            port_hold <= 8'hff;
            for (n = 0; n < 3; n = n + 1)
                far_count[n] <= 4'd15;
            far_req <= 3'b111;
        end else begin
            if (rst_req[8])
                core_count <= HOLD;
            else if (core_count != 7'd0)
                core_count <= core_count - 7'd1;
            core_hold <= rst_req[8] | (core_count > 7'd1);

            for (n = 0; n < 8; n = n + 1) begin
                if (rst_req[n])
                    port_count[n] <= HOLD;
                else if (port_count[n] != 7'd0)
                    port_count[n] <= port_count[n] - 7'd1;
                port_hold[n] <= rst_req[n] | (port_count[n] > 7'd1);
            end

            // lookup, sram a and sram b requests are stretched to 16
            // clk_core cycles so the slower clocks see them through a
            // plain synchronizer
            for (n = 0; n < 3; n = n + 1) begin
                if (rst_req[9+n])
                    far_count[n] <= 4'd15;
                else if (far_count[n] != 4'd0)
                    far_count[n] <= far_count[n] - 4'd1;
                far_req[n] <= rst_req[9+n] | (far_count[n] != 4'd0);
            end
        end
    end

    assign port_reset = port_hold;

    mfib_reset_sync core_sync (.clk(clk_core), .rst_in(rst_pin | core_hold), .rst_out(rst_core));

    // synchronous resets of the table domains
    wire [2:0] far_seen;

    mfib_sync lookup_req (.clk(clk_lookup), .d(far_req[0]), .q(far_seen[0]));
    mfib_sync sram_a_req (.clk(clk_sram),   .d(far_req[1]), .q(far_seen[1]));
    mfib_sync sram_b_req (.clk(clk_sram),   .d(far_req[2]), .q(far_seen[2]));

    // no asynchronous term, so a reset never lands in the middle of a
    // table write
    wire [2:0] far_clk = {clk_sram, clk_sram, clk_lookup};
    wire [2:0] far_rst;

    genvar d;
    generate
        for (d = 0; d < 3; d = d + 1) begin : far
            reg [6:0] count = 7'd64;
            reg       level = 1'b1;

            always @(posedge far_clk[d]) begin
                if (far_seen[d])
                    count <= HOLD;
                else if (count != 7'd0)
                    count <= count - 7'd1;
                level <= far_seen[d] | (count != 7'd0);
            end

            assign far_rst[d] = level;
        end
    endgenerate

    assign rst_lookup = far_rst[0];
    assign rst_sram_a = far_rst[1];
    assign rst_sram_b = far_rst[2];

    // status into clk_core
    wire [2:0] far_status;

    mfib_sync #(.WIDTH(3)) status_sync (.clk(clk_core), .d(far_rst), .q(far_status));

    assign dom_in_reset = {far_status[2], far_status[1], far_status[0], rst_core};

endmodule

`default_nettype wire
