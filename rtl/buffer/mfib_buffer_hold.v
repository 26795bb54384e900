`default_nettype none

// The hold queue state of one port. It is kept so that its choice between
// the two entries is built apart from the hold data, whose write enables
// fan out over 256 flops each. Each enable is one gate from registers of
// this module, its own copies of the push and pop and the free entry found
// a cycle ahead.
(* keep_hierarchy *)
module mfib_buffer_hold (
    input  wire       clk,
    input  wire       rst,
    input  wire       push,
    input  wire       pop,
    input  wire [2:0] push_slot,
    input  wire       push_first,
    input  wire       push_next,
    input  wire       pop_next,
    output reg  [1:0] valid,
    output reg  [5:0] slot,
    output reg  [1:0] first,
    output wire       write_lower,
    output wire       write_upper,
    output wire       load_lower
);

    reg  data_push, data_pop, lower_free, upper_free;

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

    wire space_next = ~valid_next[1] | pop_next;
    wire upper_next = (valid_next[0] & ~pop_next) | (valid_next[1] & pop_next);

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            valid       <= 2'd0;
            slot        <= 6'd0;
            first       <= 2'd0;
            data_push   <= 1'b0;
            data_pop    <= 1'b0;
            lower_free  <= 1'b0;
            upper_free  <= 1'b0;
        end else begin
            valid       <= valid_next;
            data_push   <= push_next;
            data_pop    <= pop_next;
            lower_free  <= space_next & ~upper_next;
            upper_free  <= space_next & upper_next;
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

    assign write_lower = data_push & lower_free;
    assign write_upper = data_push & upper_free;
    assign load_lower  = data_pop | write_lower;

endmodule

`default_nettype wire
