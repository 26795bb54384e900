`default_nettype none

// One side of the flush barrier shared by the two ends of a crossing. The
// states form a gray sequence (run 00, flush 01, cleared 11, leaving 10), so
// the other side can sample them through a plain synchronizer. A reset of
// either end walks both ends through flush and cleared before either runs
// again. An end clears its pointers only once the other end has stopped, so
// a running end never sees a pointer jump back.
module mfib_flush_fsm (
    input  wire       clk,
    input  wire       rst,
    input  wire [1:0] other,
    output reg  [1:0] state,
    output wire       clear,
    output wire       run
);

    localparam RUN = 2'b00, FLUSH = 2'b01, CLEARED = 2'b11, LEAVING = 2'b10;

    wire other_stopped = (other == FLUSH) || (other == CLEARED);

    reg [1:0] settle;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state  <= FLUSH;
            settle <= 2'd0;
        end else begin
            case (state)
                RUN:
                    if (other_stopped)
                        state <= FLUSH;
                FLUSH:
                    if (other_stopped)
                        state <= CLEARED;
                CLEARED:
                    if (other == CLEARED || other == LEAVING)
                        state <= LEAVING;
                default:
                    if (other == FLUSH) begin
                        state <= FLUSH;
                    end else if (other == LEAVING || other == RUN) begin
                        // hold a few cycles so the cleared pointer of the
                        // other end has passed its synchronizer before we run
                        if (settle == 2'd3)
                            state <= RUN;
                        settle <= settle + 2'd1;
                    end else begin
                        settle <= 2'd0;
                    end
            endcase
            if (state != LEAVING)
                settle <= 2'd0;
        end
    end

    assign clear = (state == FLUSH) && other_stopped;
    assign run   = (state == RUN);

endmodule

`default_nettype wire
