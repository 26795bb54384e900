`default_nettype none

// the pad cell of the synthesized netlist, which the netlist testbench takes
// in place of yosys's own model because Verilator cannot build that model's
// test of T against z
/* verilator lint_off DECLFILENAME */

module TRELLIS_IO (
    inout  wire B,
    input  wire I,
    input  wire T,
    output wire O
);

    parameter DIR = "INPUT";

    generate
        if (DIR == "INPUT") begin : input_pad
            assign O = B;
        end else if (DIR == "OUTPUT") begin : output_pad
            assign B = T ? 1'bz : I;
            assign O = 1'b0;
        end else begin : bidir_pad
            assign B = T ? 1'bz : I;
            assign O = B;
        end
    endgenerate

endmodule

`default_nettype wire
