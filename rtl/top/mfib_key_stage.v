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

    // The parser end sits in the port band and the lookup end beside the
    // lookup unit. Every signal between them leaves a flop and lands in a
    // flop: the key goes over with a send pulse and one credit comes back
    // as a taken pulse, so the stage holds one key at a time.

    // parser end
    reg                   held, ready_q, send, returned;
    reg                   arrive, waiting, taken;
    reg [`MFIB_KEY_W-1:0] key_q;
    reg [6:0]             spacing;

    wire take      = in_valid & ready_q;
    wire held_next = take | (held & ~returned);
    wire spaced    = (spacing == 7'd0);

    always @(posedge clk) begin
        if (take)
            key_q <= in_key;
    end

    // take spacing
    // The count starts at 78 in the cycle after a take and ready_q is set
    // from its zero, so the next take comes 80 cycles after this one at the
    // earliest. A reset leaves it at zero, so the first take waits only for
    // ready_q.
    always @(posedge clk or posedge rst) begin
        if (rst)
            spacing <= 7'd0;
        else if (take)
            spacing <= 7'd78;
        else if (!spaced)
            spacing <= spacing - 7'd1;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            held     <= 1'b0;
            ready_q  <= 1'b0;
            send     <= 1'b0;
            returned <= 1'b0;
        end else begin
            held     <= held_next;
            ready_q  <= ~held_next & spaced;
            send     <= take;
            returned <= taken;
        end
    end

    // lookup end
    // arrive_key copies key_q every cycle. key_q changes only at a take,
    // which waits for the credit, so the copy is steady while it is offered.
    reg [`MFIB_KEY_W-1:0] arrive_key;

    wire offer = arrive | waiting;

    always @(posedge clk)
        arrive_key <= key_q;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            arrive  <= 1'b0;
            waiting <= 1'b0;
            taken   <= 1'b0;
        end else begin
            arrive  <= send;
            waiting <= offer & ~out_ready;
            taken   <= offer & out_ready;
        end
    end

    assign in_ready  = ready_q;
    assign out_valid = offer;
    assign out_key   = arrive_key;

endmodule

`default_nettype wire
