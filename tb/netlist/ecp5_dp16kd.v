`default_nettype none

// behavioural model of the ECP5 DP16KD block RAM, for the netlist testbench
// only, because the cell library that yosys installs declares it as a black box
/* verilator lint_off DECLFILENAME */
/* verilator lint_off MULTIDRIVEN */
/* verilator lint_off UNUSEDPARAM */

module DP16KD (
    input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
    input  wire DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5,
    input  wire ADA4, ADA3, ADA2, ADA1, ADA0,
    input  wire CEA, OCEA, CLKA, WEA, RSTA,
    input  wire CSA2, CSA1, CSA0,
    output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
    output wire DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

    input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
    input  wire DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5,
    input  wire ADB4, ADB3, ADB2, ADB1, ADB0,
    input  wire CEB, OCEB, CLKB, WEB, RSTB,
    input  wire CSB2, CSB1, CSB0,
    output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
    output wire DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    parameter DATA_WIDTH_A = 18;
    parameter DATA_WIDTH_B = 18;
    parameter REGMODE_A = "NOREG";
    parameter REGMODE_B = "NOREG";
    parameter RESETMODE = "SYNC";
    parameter ASYNC_RESET_RELEASE = "SYNC";
    parameter CSDECODE_A = "0b000";
    parameter CSDECODE_B = "0b000";
    parameter WRITEMODE_A = "NORMAL";
    parameter WRITEMODE_B = "NORMAL";
    parameter GSR = "ENABLED";
    parameter INIT_DATA = "STATIC";
    parameter WID = 0;

    // pin inversions; the netlist check admits only CLKAMUX and CLKBMUX
    parameter DIA0MUX = "DIA0", DIA1MUX = "DIA1", DIA2MUX = "DIA2", DIA3MUX = "DIA3";
    parameter DIA4MUX = "DIA4", DIA5MUX = "DIA5", DIA6MUX = "DIA6", DIA7MUX = "DIA7";
    parameter DIA8MUX = "DIA8", DIA9MUX = "DIA9", DIA10MUX = "DIA10", DIA11MUX = "DIA11";
    parameter DIA12MUX = "DIA12", DIA13MUX = "DIA13", DIA14MUX = "DIA14", DIA15MUX = "DIA15";
    parameter DIA16MUX = "DIA16", DIA17MUX = "DIA17", ADA0MUX = "ADA0", ADA1MUX = "ADA1";
    parameter ADA2MUX = "ADA2", ADA3MUX = "ADA3", ADA4MUX = "ADA4", ADA5MUX = "ADA5";
    parameter ADA6MUX = "ADA6", ADA7MUX = "ADA7", ADA8MUX = "ADA8", ADA9MUX = "ADA9";
    parameter ADA10MUX = "ADA10", ADA11MUX = "ADA11", ADA12MUX = "ADA12", ADA13MUX = "ADA13";
    parameter CEAMUX = "CEA", OCEAMUX = "OCEA", CLKAMUX = "CLKA", WEAMUX = "WEA";
    parameter RSTAMUX = "RSTA", CSA0MUX = "CSA0", CSA1MUX = "CSA1", CSA2MUX = "CSA2";
    parameter DOA0MUX = "DOA0", DOA1MUX = "DOA1", DOA2MUX = "DOA2", DOA3MUX = "DOA3";
    parameter DOA4MUX = "DOA4", DOA5MUX = "DOA5", DOA6MUX = "DOA6", DOA7MUX = "DOA7";
    parameter DOA8MUX = "DOA8", DOA9MUX = "DOA9", DOA10MUX = "DOA10", DOA11MUX = "DOA11";
    parameter DOA12MUX = "DOA12", DOA13MUX = "DOA13", DOA14MUX = "DOA14", DOA15MUX = "DOA15";
    parameter DOA16MUX = "DOA16", DOA17MUX = "DOA17";
    parameter DIB0MUX = "DIB0", DIB1MUX = "DIB1", DIB2MUX = "DIB2", DIB3MUX = "DIB3";
    parameter DIB4MUX = "DIB4", DIB5MUX = "DIB5", DIB6MUX = "DIB6", DIB7MUX = "DIB7";
    parameter DIB8MUX = "DIB8", DIB9MUX = "DIB9", DIB10MUX = "DIB10", DIB11MUX = "DIB11";
    parameter DIB12MUX = "DIB12", DIB13MUX = "DIB13", DIB14MUX = "DIB14", DIB15MUX = "DIB15";
    parameter DIB16MUX = "DIB16", DIB17MUX = "DIB17", ADB0MUX = "ADB0", ADB1MUX = "ADB1";
    parameter ADB2MUX = "ADB2", ADB3MUX = "ADB3", ADB4MUX = "ADB4", ADB5MUX = "ADB5";
    parameter ADB6MUX = "ADB6", ADB7MUX = "ADB7", ADB8MUX = "ADB8", ADB9MUX = "ADB9";
    parameter ADB10MUX = "ADB10", ADB11MUX = "ADB11", ADB12MUX = "ADB12", ADB13MUX = "ADB13";
    parameter CEBMUX = "CEB", OCEBMUX = "OCEB", CLKBMUX = "CLKB", WEBMUX = "WEB";
    parameter RSTBMUX = "RSTB", CSB0MUX = "CSB0", CSB1MUX = "CSB1", CSB2MUX = "CSB2";
    parameter DOB0MUX = "DOB0", DOB1MUX = "DOB1", DOB2MUX = "DOB2", DOB3MUX = "DOB3";
    parameter DOB4MUX = "DOB4", DOB5MUX = "DOB5", DOB6MUX = "DOB6", DOB7MUX = "DOB7";
    parameter DOB8MUX = "DOB8", DOB9MUX = "DOB9", DOB10MUX = "DOB10", DOB11MUX = "DOB11";
    parameter DOB12MUX = "DOB12", DOB13MUX = "DOB13", DOB14MUX = "DOB14", DOB15MUX = "DOB15";
    parameter DOB16MUX = "DOB16", DOB17MUX = "DOB17";

    // initial contents; the netlist check admits only zeros
    parameter INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0;
    parameter INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0;
    parameter INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0;
    parameter INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0;
    parameter INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0;
    parameter INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0;
    parameter INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0;
    parameter INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0;
    parameter INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0;
    parameter INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0;
    parameter INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0;
    parameter INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0;
    parameter INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0;
    parameter INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0;
    parameter INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0;
    parameter INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0;

    // geometry
    // Both ports must have one width, because the bit layout that two
    // different widths share is not modelled. Width 36 is the pseudo
    // dual-port mode, where port A writes and port B reads, and both halves
    // of the read word pass through port B's output register.
    localparam WIDTH = DATA_WIDTH_A;
    localparam WIDE  = (WIDTH == 36);
    localparam SHIFT = WIDTH == 36 ? 5 : WIDTH == 18 ? 4 : WIDTH == 9 ? 3 : WIDTH == 4 ? 2 : WIDTH == 2 ? 1 : 0;
    localparam DEPTH = 1 << (14 - SHIFT);

    initial begin
        if (DATA_WIDTH_A != DATA_WIDTH_B)
            $fatal(1, "DP16KD %m: port widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
        if (WIDTH != 1 && WIDTH != 2 && WIDTH != 4 && WIDTH != 9 && WIDTH != 18 && WIDTH != 36)
            $fatal(1, "DP16KD %m: width %0d is not a DP16KD width", WIDTH);
    end

    // pins
    wire [13:0] addr_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] addr_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    wire [17:0] pins_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                          DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] pins_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                          DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};

    wire [35:0] data_a = WIDE ? {pins_b, pins_a} : {18'd0, pins_a};
    wire [35:0] data_b = {18'd0, pins_b};

    // the low address bits are byte enables at widths 18 and 36
    function [35:0] lanes(input [13:0] addr);
        lanes = WIDTH == 36 ? {{9{addr[3]}}, {9{addr[2]}}, {9{addr[1]}}, {9{addr[0]}}} :
                WIDTH == 18 ? {18'd0, {9{addr[1]}}, {9{addr[0]}}} : {36{1'b1}};
    endfunction

    wire [35:0] mask_a = lanes(addr_a);
    wire [35:0] mask_b = lanes(addr_b);

    wire [13-SHIFT:0] word_a = addr_a[13:SHIFT];
    wire [13-SHIFT:0] word_b = addr_b[13:SHIFT];

    wire clock_a = (CLKAMUX == "INV") ? ~CLKA : CLKA;
    wire clock_b = (CLKBMUX == "INV") ? ~CLKB : CLKB;

    // chip select against the "0bxyz" decode string, one character a byte
    wire select_a = {CSA2, CSA1, CSA0} == {CSDECODE_A[16], CSDECODE_A[8], CSDECODE_A[0]};
    wire select_b = {CSB2, CSB1, CSB0} == {CSDECODE_B[16], CSDECODE_B[8], CSDECODE_B[0]};

    wire async_a = (RESETMODE == "ASYNC") && RSTA;
    wire async_b = (RESETMODE == "ASYNC") && RSTB;

    // array, empty after configuration
    reg [WIDTH-1:0] mem [0:DEPTH-1];

    integer i;
    initial begin
        for (i = 0; i < DEPTH; i = i + 1)
            mem[i] = {WIDTH{1'b0}};
    end

    // writes
    wire write_a = CEA && select_a && WEA;
    wire write_b = !WIDE && CEB && select_b && WEB;

    always @(posedge clock_a)
        if (write_a)
            mem[word_a] <= (mem[word_a] & ~mask_a[WIDTH-1:0]) | (data_a[WIDTH-1:0] & mask_a[WIDTH-1:0]);

    always @(posedge clock_b)
        if (write_b)
            mem[word_b] <= (mem[word_b] & ~mask_b[WIDTH-1:0]) | (data_b[WIDTH-1:0] & mask_b[WIDTH-1:0]);

    // read latches
    reg [WIDTH-1:0] latch_a = {WIDTH{1'b0}};
    reg [WIDTH-1:0] latch_b = {WIDTH{1'b0}};

    always @(posedge clock_a or posedge async_a) begin
        if (async_a || RSTA)
            latch_a <= {WIDTH{1'b0}};
        else if (!WIDE && CEA && select_a) begin
            if (!WEA || WRITEMODE_A == "READBEFOREWRITE")
                latch_a <= mem[word_a];
            else if (WRITEMODE_A == "WRITETHROUGH")
                latch_a <= (mem[word_a] & ~mask_a[WIDTH-1:0]) | (data_a[WIDTH-1:0] & mask_a[WIDTH-1:0]);
        end
    end

    always @(posedge clock_b or posedge async_b) begin
        if (async_b || RSTB)
            latch_b <= {WIDTH{1'b0}};
        else if (CEB && select_b) begin
            if (WIDE || !WEB || WRITEMODE_B == "READBEFOREWRITE")
                latch_b <= mem[word_b];
            else if (WRITEMODE_B == "WRITETHROUGH")
                latch_b <= (mem[word_b] & ~mask_b[WIDTH-1:0]) | (data_b[WIDTH-1:0] & mask_b[WIDTH-1:0]);
        end
    end

    // output registers
    reg [WIDTH-1:0] out_a = {WIDTH{1'b0}};
    reg [WIDTH-1:0] out_b = {WIDTH{1'b0}};

    always @(posedge clock_a or posedge async_a)
        if (async_a || RSTA)
            out_a <= {WIDTH{1'b0}};
        else if (OCEA)
            out_a <= latch_a;

    always @(posedge clock_b or posedge async_b)
        if (async_b || RSTB)
            out_b <= {WIDTH{1'b0}};
        else if (OCEB)
            out_b <= latch_b;

    wire [WIDTH-1:0] read_a = (REGMODE_A == "OUTREG") ? out_a : latch_a;
    wire [WIDTH-1:0] read_b = (REGMODE_B == "OUTREG") ? out_b : latch_b;

    wire [35:0] dout_a, dout_b;

    generate
        if (WIDE) begin : wide
            assign dout_a = {18'd0, read_b[17:0]};
            assign dout_b = {18'd0, read_b[35:18]};
        end else begin : narrow
            assign dout_a = {{(36 - WIDTH){1'b0}}, read_a};
            assign dout_b = {{(36 - WIDTH){1'b0}}, read_b};
        end
    endgenerate

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = dout_a[17:0];
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = dout_b[17:0];

endmodule

`default_nettype wire
