module release #(
    parameter CLEAR_DELAY = 0,
    parameter SAMPLED = 0
) (
    input  wire clk_fast,
    input  wire clk_slow,
    input  wire d,
    output reg  q_fast,
    output wire q_slow
);

    // d clears a bit count on the slow clock and sets an output cell
    // register, as CS_N does in the SPI receiver. SAMPLED also takes d into
    // the data input of one of them, which the release bound does not cover.
    wire      clear;
    reg [2:0] bit_count;
    reg       byte_end;

    chain #(.WIDTH(1), .LENGTH(CLEAR_DELAY)) clear_chain (.in(d), .out(clear));

    always @(posedge clk_slow or posedge clear) begin
        if (clear) begin
            bit_count <= 3'd0;
            byte_end  <= 1'b0;
        end else begin
            bit_count <= bit_count + 3'd1;
            byte_end  <= (bit_count == 3'd7) && !(SAMPLED && d);
        end
    end

    reg [7:0] bytes = 8'd0;

    always @(posedge clk_slow) begin
        if (byte_end)
            bytes <= bytes + 8'd1;
    end

    (* syn_useioff *) reg pin_out;

    always @(negedge clk_slow or posedge clear) begin
        if (clear)
            pin_out <= 1'b1;
        else
            pin_out <= ^bytes;
    end

    assign q_slow = pin_out;

    // fast clock
    reg [3:0] count = 4'd0;

    always @(posedge clk_fast) begin
        count  <= count + 4'd1;
        q_fast <= count[3];
    end

endmodule
