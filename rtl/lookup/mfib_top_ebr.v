`default_nettype none

module mfib_top_ebr (
    input  wire        clk,
    input  wire        a_en,
    input  wire [9:0]  a_addr,
    output wire [17:0] a_q,
    input  wire        b_en,
    input  wire        b_we,
    input  wire [9:0]  b_addr,
    input  wire [17:0] b_d,
    output wire [17:0] b_q
);

`ifndef SYNTHESIS
    // simulation and lint use this equivalent, so they need no vendor cell models
    reg [17:0] mem [0:1023];
    reg [17:0] a_reg, b_reg;

    // a configured EBR holds zeros until the host writes it
    integer i;
    initial begin
        for (i = 0; i < 1024; i = i + 1)
            mem[i] = 18'd0;
    end

    always @(posedge clk) begin
        if (a_en)
            a_reg <= mem[a_addr];
    end

    always @(posedge clk) begin
        if (b_en) begin
            if (b_we)
                mem[b_addr] <= b_d;
            else
                b_reg <= mem[b_addr];
        end
    end

    assign a_q = a_reg;
    assign b_q = b_reg;
`else
    // yosys infers a second copy when one port reads and the other reads
    // and writes, so the DP16KD is instantiated by hand in 1024x18
    wire [17:0] a_data = 18'd0;
    wire [17:0] b_data = b_d;
    wire [13:0] a_ad   = {a_addr, 4'b0000};
    wire [13:0] b_ad   = {b_addr, 4'b0011};
    wire [17:0] a_do, b_do;

    DP16KD #(
        .DATA_WIDTH_A(18), .DATA_WIDTH_B(18),
        .REGMODE_A("NOREG"), .REGMODE_B("NOREG"),
        .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"),
        .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
        .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
        .GSR("DISABLED")
    ) ram (
        .DIA0(a_data[0]), .DIA1(a_data[1]), .DIA2(a_data[2]), .DIA3(a_data[3]), .DIA4(a_data[4]), .DIA5(a_data[5]),
        .DIA6(a_data[6]), .DIA7(a_data[7]), .DIA8(a_data[8]), .DIA9(a_data[9]), .DIA10(a_data[10]), .DIA11(a_data[11]),
        .DIA12(a_data[12]), .DIA13(a_data[13]), .DIA14(a_data[14]), .DIA15(a_data[15]), .DIA16(a_data[16]), .DIA17(a_data[17]),
        .ADA0(a_ad[0]), .ADA1(a_ad[1]), .ADA2(a_ad[2]), .ADA3(a_ad[3]), .ADA4(a_ad[4]), .ADA5(a_ad[5]),
        .ADA6(a_ad[6]), .ADA7(a_ad[7]), .ADA8(a_ad[8]), .ADA9(a_ad[9]), .ADA10(a_ad[10]), .ADA11(a_ad[11]),
        .ADA12(a_ad[12]), .ADA13(a_ad[13]),
        .CEA(a_en), .OCEA(1'b1), .CLKA(clk), .WEA(1'b0), .RSTA(1'b0),
        .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
        .DOA0(a_do[0]), .DOA1(a_do[1]), .DOA2(a_do[2]), .DOA3(a_do[3]), .DOA4(a_do[4]), .DOA5(a_do[5]),
        .DOA6(a_do[6]), .DOA7(a_do[7]), .DOA8(a_do[8]), .DOA9(a_do[9]), .DOA10(a_do[10]), .DOA11(a_do[11]),
        .DOA12(a_do[12]), .DOA13(a_do[13]), .DOA14(a_do[14]), .DOA15(a_do[15]), .DOA16(a_do[16]), .DOA17(a_do[17]),
        .DIB0(b_data[0]), .DIB1(b_data[1]), .DIB2(b_data[2]), .DIB3(b_data[3]), .DIB4(b_data[4]), .DIB5(b_data[5]),
        .DIB6(b_data[6]), .DIB7(b_data[7]), .DIB8(b_data[8]), .DIB9(b_data[9]), .DIB10(b_data[10]), .DIB11(b_data[11]),
        .DIB12(b_data[12]), .DIB13(b_data[13]), .DIB14(b_data[14]), .DIB15(b_data[15]), .DIB16(b_data[16]), .DIB17(b_data[17]),
        .ADB0(b_ad[0]), .ADB1(b_ad[1]), .ADB2(b_ad[2]), .ADB3(b_ad[3]), .ADB4(b_ad[4]), .ADB5(b_ad[5]),
        .ADB6(b_ad[6]), .ADB7(b_ad[7]), .ADB8(b_ad[8]), .ADB9(b_ad[9]), .ADB10(b_ad[10]), .ADB11(b_ad[11]),
        .ADB12(b_ad[12]), .ADB13(b_ad[13]),
        .CEB(b_en), .OCEB(1'b1), .CLKB(clk), .WEB(b_we), .RSTB(1'b0),
        .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
        .DOB0(b_do[0]), .DOB1(b_do[1]), .DOB2(b_do[2]), .DOB3(b_do[3]), .DOB4(b_do[4]), .DOB5(b_do[5]),
        .DOB6(b_do[6]), .DOB7(b_do[7]), .DOB8(b_do[8]), .DOB9(b_do[9]), .DOB10(b_do[10]), .DOB11(b_do[11]),
        .DOB12(b_do[12]), .DOB13(b_do[13]), .DOB14(b_do[14]), .DOB15(b_do[15]), .DOB16(b_do[16]), .DOB17(b_do[17])
    );

    assign a_q = a_do;
    assign b_q = b_do;
`endif

endmodule

`default_nettype wire
