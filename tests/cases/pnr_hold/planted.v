module planted(input clk, input d, output q);
    reg [63:0] stage;
    reg       launch;
    reg       capture;
    wire [16:0] delayed;

    // clock delayed through sixteen LUTs, which nextpnr relates to clk
    assign delayed[0] = clk;
    genvar i;
    generate
        for (i = 0; i < 16; i = i + 1) begin : buffer
            (* keep *) LUT4 #(.INIT(16'hAAAA)) cell (.A(delayed[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(delayed[i + 1]));
        end
    endgenerate

    always @(posedge clk)
        stage <= {stage[62:0], d};

    always @(posedge delayed[16])
        launch <= stage[63];

    always @(posedge clk)
        capture <= launch;

    assign q = capture;
endmodule
