`default_nettype none

module mfib_buffer_queue_ebr (
    input  wire        clk,
    input  wire        wr_en,
    input  wire [8:0]  wr_addr,
    input  wire [31:0] wr_data,
    input  wire        rd_en,
    input  wire [8:0]  rd_addr,
    output wire [31:0] rd_data
);

    // 512 x 36 with the output register on, wired as yosys wires a 36-bit
    // block. The write enables go to the byte-enable address bits and the
    // read data leave through both ports, so both take the output register.
`ifdef SYNTHESIS
    wire [35:0] din = {4'd0, wr_data};
    wire [35:0] dout;

    DP16KD #(
        .DATA_WIDTH_A(36),
        .DATA_WIDTH_B(36),
        .REGMODE_A("OUTREG"),
        .REGMODE_B("OUTREG"),
        .WRITEMODE_A("NORMAL"),
        .WRITEMODE_B("NORMAL"),
        .RESETMODE("SYNC"),
        .CSDECODE_A("0b000"),
        .CSDECODE_B("0b000")
    ) ram (
        .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .WEA(1'b1), .RSTA(1'b0),
        .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
        .ADA13(wr_addr[8]), .ADA12(wr_addr[7]), .ADA11(wr_addr[6]),
        .ADA10(wr_addr[5]), .ADA9(wr_addr[4]), .ADA8(wr_addr[3]),
        .ADA7(wr_addr[2]), .ADA6(wr_addr[1]), .ADA5(wr_addr[0]),
        .ADA4(1'b0), .ADA3(wr_en), .ADA2(wr_en), .ADA1(wr_en), .ADA0(wr_en),
        .DIA17(din[17]), .DIA16(din[16]), .DIA15(din[15]), .DIA14(din[14]),
        .DIA13(din[13]), .DIA12(din[12]), .DIA11(din[11]), .DIA10(din[10]),
        .DIA9(din[9]), .DIA8(din[8]), .DIA7(din[7]), .DIA6(din[6]),
        .DIA5(din[5]), .DIA4(din[4]), .DIA3(din[3]), .DIA2(din[2]),
        .DIA1(din[1]), .DIA0(din[0]),
        .DOA17(dout[17]), .DOA16(dout[16]), .DOA15(dout[15]), .DOA14(dout[14]),
        .DOA13(dout[13]), .DOA12(dout[12]), .DOA11(dout[11]), .DOA10(dout[10]),
        .DOA9(dout[9]), .DOA8(dout[8]), .DOA7(dout[7]), .DOA6(dout[6]),
        .DOA5(dout[5]), .DOA4(dout[4]), .DOA3(dout[3]), .DOA2(dout[2]),
        .DOA1(dout[1]), .DOA0(dout[0]),

        .CLKB(clk), .CEB(rd_en), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
        .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
        .ADB13(rd_addr[8]), .ADB12(rd_addr[7]), .ADB11(rd_addr[6]),
        .ADB10(rd_addr[5]), .ADB9(rd_addr[4]), .ADB8(rd_addr[3]),
        .ADB7(rd_addr[2]), .ADB6(rd_addr[1]), .ADB5(rd_addr[0]),
        .ADB4(1'b0), .ADB3(1'b0), .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
        .DIB17(din[35]), .DIB16(din[34]), .DIB15(din[33]), .DIB14(din[32]),
        .DIB13(din[31]), .DIB12(din[30]), .DIB11(din[29]), .DIB10(din[28]),
        .DIB9(din[27]), .DIB8(din[26]), .DIB7(din[25]), .DIB6(din[24]),
        .DIB5(din[23]), .DIB4(din[22]), .DIB3(din[21]), .DIB2(din[20]),
        .DIB1(din[19]), .DIB0(din[18]),
        .DOB17(dout[35]), .DOB16(dout[34]), .DOB15(dout[33]), .DOB14(dout[32]),
        .DOB13(dout[31]), .DOB12(dout[30]), .DOB11(dout[29]), .DOB10(dout[28]),
        .DOB9(dout[27]), .DOB8(dout[26]), .DOB7(dout[25]), .DOB6(dout[24]),
        .DOB5(dout[23]), .DOB4(dout[22]), .DOB3(dout[21]), .DOB2(dout[20]),
        .DOB1(dout[19]), .DOB0(dout[18])
    );

    assign rd_data = dout[31:0];
`else
    reg [31:0] mem [0:511];
    reg [31:0] latch_q, out_q;

    always @(posedge clk) begin
        if (wr_en)
            mem[wr_addr] <= wr_data;
        if (rd_en)
            latch_q <= mem[rd_addr];
        out_q <= latch_q;
    end

    assign rd_data = out_q;
`endif

endmodule

`default_nettype wire
