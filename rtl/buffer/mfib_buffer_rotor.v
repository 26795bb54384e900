`default_nettype none
`include "mfib_defs.vh"

// one copy of the slot rotation, AHEAD cycles early; each group of selects
// gets its own kept copy, so no single counter fans out over the whole unit
(* keep_hierarchy *)
module mfib_buffer_rotor #(
    parameter AHEAD = 0
) (
    input  wire                     clk,
    input  wire                     rst,
    output reg  [`MFIB_SLOTS-1:0]   onehot,
    output reg  [3:0]               slot
);

    localparam [3:0] LAST  = `MFIB_SLOTS - 1;
    localparam [3:0] START = AHEAD;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            onehot <= {{(`MFIB_SLOTS-1){1'b0}}, 1'b1} << START;
            slot   <= START;
        end else begin
            onehot <= {onehot[`MFIB_SLOTS-2:0], onehot[`MFIB_SLOTS-1]};
            slot   <= (slot == LAST) ? 4'd0 : slot + 4'd1;
        end
    end

endmodule

`default_nettype wire
