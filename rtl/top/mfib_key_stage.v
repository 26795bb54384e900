`default_nettype none
`include "mfib_defs.vh"

module mfib_key_stage (
    input  wire                   clk, rst,
    input  wire                   in_valid,
    input  wire [`MFIB_KEY_W-1:0] in_key,
    output wire                   in_ready,
    output wire                   out_valid,
    output wire [`MFIB_KEY_W-1:0] out_key,
    input  wire                   out_ready
);

    // parser end
    reg  live, ready_q;
    wire push = in_valid & ready_q;

    // lookup end
    // The key register follows in_key while the stage is empty, so its
    // clock enable is the local full flag, and only full sees the far
    // push. The ready returns as a registered taken pulse and is registered
    // again at the parser end, so it is free two cycles after a take.
    reg                   full, taken_q;
    reg [`MFIB_KEY_W-1:0] key_q;

    always @(posedge clk) begin
        if (~full)
            key_q <= in_key;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            live    <= 1'b0;
            ready_q <= 1'b0;
            full    <= 1'b0;
            taken_q <= 1'b0;
        end else begin
            live    <= 1'b1;
            ready_q <= ~live | (ready_q & ~push) | taken_q;
            full    <= (full & ~out_ready) | push;
            taken_q <= full & out_ready;
        end
    end

    assign in_ready  = ready_q;
    assign out_valid = full;
    assign out_key   = key_q;

endmodule

`default_nettype wire
