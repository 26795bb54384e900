module memories (
    input  wire clk_fast,
    input  wire clk_slow,
    output reg  q_slow
);

    reg [8:0] write_count = 9'd0;
    reg [8:0] read_count = 9'd0;

    always @(posedge clk_fast)
        write_count <= write_count + 9'd1;

    always @(posedge clk_slow)
        read_count <= read_count + 9'd3;

    // distributed RAM written on the fast clock and read on the slow one
    reg [3:0] small [0:15];
    reg [3:0] small_word;

    always @(posedge clk_fast) begin
        if (write_count[8])
            small[write_count[3:0]] <= write_count[7:4];
    end

    always @(posedge clk_slow)
        small_word <= small[read_count[3:0]];

    // block RAM with its write port on the fast clock and its read port on
    // the slow one
    reg [17:0] large [0:511];
    reg [17:0] large_word, large_held;

    always @(posedge clk_fast) begin
        if (write_count[0])
            large[write_count] <= {write_count, write_count};
    end

    always @(posedge clk_slow) begin
        large_word <= large[read_count];
        large_held <= large_word;
        q_slow     <= ^{large_held, small_word};
    end

endmodule
