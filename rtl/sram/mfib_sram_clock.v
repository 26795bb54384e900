`default_nettype none

module mfib_sram_clock (
    input  wire clk,
    output wire sram_clk
);

    // D0 goes out after the rising edge and D1 after the falling edge, so
    // the SRAM sees its rising edge half a period after each address launch
`ifndef SYNTHESIS
    // simulation and lint use this equivalent, so they need no vendor cell models
    assign sram_clk = ~clk;
`else
    ODDRX1F forward (
        .D0(1'b0), .D1(1'b1), .SCLK(clk), .RST(1'b0), .Q(sram_clk)
    );
`endif

endmodule

`default_nettype wire
