`default_nettype none

module mfib_buffer_ebr (
    input  wire        clk,
    input  wire        wr_en,
    input  wire [11:0] wr_addr,
    input  wire [3:0]  wr_data,
    input  wire [11:0] rd_addr,
    output wire [3:0]  rd_data
);

    // the block is instantiated because yosys infers this memory without
    // the output register and leaves the second stage in fabric
`ifdef SYNTHESIS
    wire [17:0] dout;

    DP16KD #(
        .DATA_WIDTH_A(4),
        .DATA_WIDTH_B(4),
        .REGMODE_A("NOREG"),
        .REGMODE_B("OUTREG"),
        .WRITEMODE_A("NORMAL"),
        .WRITEMODE_B("NORMAL"),
        .RESETMODE("SYNC"),
        .CSDECODE_A("0b000"),
        .CSDECODE_B("0b000")
    ) ram (
        .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .WEA(wr_en), .RSTA(1'b0),
        .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
        .ADA13(wr_addr[11]), .ADA12(wr_addr[10]), .ADA11(wr_addr[9]),
        .ADA10(wr_addr[8]), .ADA9(wr_addr[7]), .ADA8(wr_addr[6]),
        .ADA7(wr_addr[5]), .ADA6(wr_addr[4]), .ADA5(wr_addr[3]),
        .ADA4(wr_addr[2]), .ADA3(wr_addr[1]), .ADA2(wr_addr[0]),
        .ADA1(1'b0), .ADA0(1'b0),
        .DIA17(1'b0), .DIA16(1'b0), .DIA15(1'b0), .DIA14(1'b0), .DIA13(1'b0),
        .DIA12(1'b0), .DIA11(1'b0), .DIA10(1'b0), .DIA9(1'b0), .DIA8(1'b0),
        .DIA7(1'b0), .DIA6(1'b0), .DIA5(1'b0), .DIA4(1'b0),
        .DIA3(wr_data[3]), .DIA2(wr_data[2]), .DIA1(wr_data[1]), .DIA0(wr_data[0]),
        .DOA17(), .DOA16(), .DOA15(), .DOA14(), .DOA13(), .DOA12(), .DOA11(),
        .DOA10(), .DOA9(), .DOA8(), .DOA7(), .DOA6(), .DOA5(), .DOA4(),
        .DOA3(), .DOA2(), .DOA1(), .DOA0(),

        .CLKB(clk), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
        .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
        .ADB13(rd_addr[11]), .ADB12(rd_addr[10]), .ADB11(rd_addr[9]),
        .ADB10(rd_addr[8]), .ADB9(rd_addr[7]), .ADB8(rd_addr[6]),
        .ADB7(rd_addr[5]), .ADB6(rd_addr[4]), .ADB5(rd_addr[3]),
        .ADB4(rd_addr[2]), .ADB3(rd_addr[1]), .ADB2(rd_addr[0]),
        .ADB1(1'b0), .ADB0(1'b0),
        .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0),
        .DIB12(1'b0), .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0),
        .DIB7(1'b0), .DIB6(1'b0), .DIB5(1'b0), .DIB4(1'b0),
        .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
        .DOB17(dout[17]), .DOB16(dout[16]), .DOB15(dout[15]), .DOB14(dout[14]),
        .DOB13(dout[13]), .DOB12(dout[12]), .DOB11(dout[11]), .DOB10(dout[10]),
        .DOB9(dout[9]), .DOB8(dout[8]), .DOB7(dout[7]), .DOB6(dout[6]),
        .DOB5(dout[5]), .DOB4(dout[4]), .DOB3(dout[3]), .DOB2(dout[2]),
        .DOB1(dout[1]), .DOB0(dout[0])
    );

    assign rd_data = dout[3:0];
`else
    reg [3:0] mem [0:4095];
    reg [3:0] latch_q, out_q;

    always @(posedge clk) begin
        if (wr_en)
            mem[wr_addr] <= wr_data;
        latch_q <= mem[rd_addr];
        out_q   <= latch_q;
    end

    assign rd_data = out_q;
`endif

endmodule

`default_nettype wire
