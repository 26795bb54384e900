`default_nettype none

// a register copy of a vector for one group of loads; kept, because yosys
// merges registers with the same input
(* keep_hierarchy *)
module mfib_buffer_copy #(
    parameter WIDTH = 9
) (
    input  wire             clk,
    input  wire             rst,
    input  wire [WIDTH-1:0] d,
    output reg  [WIDTH-1:0] q
);

    always @(posedge clk or posedge rst) begin
        if (rst)
            q <= {WIDTH{1'b0}};
        else
            q <= d;
    end

endmodule

`default_nettype wire
