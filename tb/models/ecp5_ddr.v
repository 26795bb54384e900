`default_nettype none

// behavioural models of the ECP5 x1 DDR cells, for simulation only
// the vendor fixes the cell names, so they cannot follow the file name
/* verilator lint_off DECLFILENAME */

module IDDRX1F (
    input  wire D,
    input  wire SCLK,
    input  wire RST,
    output reg  Q0,
    output reg  Q1
);

    reg rise, fall;

    always @(posedge SCLK or posedge RST)
        if (RST) rise <= 1'b0;
        else     rise <= D;

    always @(negedge SCLK or posedge RST)
        if (RST) fall <= 1'b0;
        else     fall <= D;

    // the rising-edge bit and the falling-edge bit after it leave together
    always @(posedge SCLK or posedge RST)
        if (RST) begin
            Q0 <= 1'b0;
            Q1 <= 1'b0;
        end else begin
            Q0 <= rise;
            Q1 <= fall;
        end

endmodule

module ODDRX1F (
    input  wire SCLK,
    input  wire RST,
    input  wire D0,
    input  wire D1,
    output wire Q
);

    reg first, second;

    always @(posedge SCLK or posedge RST)
        if (RST) begin
            first  <= 1'b0;
            second <= 1'b0;
        end else begin
            first  <= D0;
            second <= D1;
        end

    // D0 while SCLK is high, D1 while it is low
    assign Q = SCLK ? first : second;

endmodule

`default_nettype wire
