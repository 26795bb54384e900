`default_nettype none

// The hold queue state of one port. It is kept so that its choice between
// the two entries is built apart from the hold data, whose write enables
// fan out over 256 flops each. The data takes the choice from registers
// set a cycle ahead.
(* keep_hierarchy *)
module mfib_buffer_hold (
    input  wire       clk,
    input  wire       rst,
    input  wire       push,
    input  wire       pop,
    input  wire [2:0] push_slot,
    input  wire       push_first,
    input  wire       pop_next,
    output reg  [1:0] valid,
    output reg  [5:0] slot,
    output reg  [1:0] first,
    output reg        space_ahead,
    output reg        upper_ahead
);

    wire space = ~valid[1] | pop;
    wire upper = (valid[0] & ~pop) | (valid[1] & pop);

    reg  [1:0] valid_next;

    always @(*) begin
        valid_next = pop ? {1'b0, valid[1]} : valid;
        if (push & space) begin
            if (upper)
                valid_next[1] = 1'b1;
            else
                valid_next[0] = 1'b1;
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            valid       <= 2'd0;
            slot        <= 6'd0;
            first       <= 2'd0;
            space_ahead <= 1'b1;
            upper_ahead <= 1'b0;
        end else begin
            valid       <= valid_next;
            space_ahead <= ~valid_next[1] | pop_next;
            upper_ahead <= (valid_next[0] & ~pop_next) | (valid_next[1] & pop_next);
            if (pop) begin
                slot[2:0] <= slot[5:3];
                first[0]  <= first[1];
            end
            if (push & space) begin
                if (upper) begin
                    slot[5:3] <= push_slot;
                    first[1]  <= push_first;
                end else begin
                    slot[2:0] <= push_slot;
                    first[0]  <= push_first;
                end
            end
        end
    end

endmodule

`default_nettype wire
