module clean(input clk, input d, output q);
    reg [63:0] stage;

    always @(posedge clk)
        stage <= {stage[62:0], d};

    assign q = stage[63];
endmodule
