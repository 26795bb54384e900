`default_nettype none

module mfib_trie_step #(
    parameter SIDE_W = 8
) (
    input  wire              clk,
    input  wire              rst,

    input  wire              in_valid,
    input  wire [35:0]       in_node,
    input  wire [3:0]        in_nibble,
    input  wire              in_size2,
    input  wire              in_bypass,
    input  wire [19:0]       in_base,
    input  wire              in_plus_one,
    input  wire [SIDE_W-1:0] in_side,

    output reg               out_valid,
    output reg               out_hit,
    output reg  [19:0]       out_addr,
    output reg  [SIDE_W-1:0] out_side
);

    wire [15:0] bitmap    = in_node[35:20];
    wire [15:0] below     = (16'd1 << in_nibble) - 16'd1;

    // bit test and mask
    reg              valid_1, hit_1, size2_1;
    reg [15:0]       masked_1;
    reg [19:0]       base_1;
    reg [SIDE_W-1:0] side_1;

    always @(posedge clk) begin
        if (rst)
            valid_1 <= 1'b0;
        else
            valid_1 <= in_valid;
        hit_1    <= in_bypass | bitmap[in_nibble];
        masked_1 <= in_bypass ? {15'd0, in_plus_one} : (bitmap & below);
        base_1   <= in_bypass ? in_base : in_node[19:0];
        size2_1  <= in_size2 & ~in_bypass;
        side_1   <= in_side;
    end

    // popcount
    reg              valid_2, hit_2, size2_2;
    reg [4:0]        count_2;
    reg [19:0]       base_2;
    reg [SIDE_W-1:0] side_2;

    function [4:0] popcount16;
        input [15:0] bits;
        integer i;
        begin
            popcount16 = 5'd0;
            for (i = 0; i < 16; i = i + 1)
                popcount16 = popcount16 + {4'd0, bits[i]};
        end
    endfunction

    always @(posedge clk) begin
        if (rst)
            valid_2 <= 1'b0;
        else
            valid_2 <= valid_1;
        hit_2   <= hit_1;
        count_2 <= popcount16(masked_1);
        base_2  <= base_1;
        size2_2 <= size2_1;
        side_2  <= side_1;
    end

    // child address
    always @(posedge clk) begin
        if (rst)
            out_valid <= 1'b0;
        else
            out_valid <= valid_2;
        out_hit  <= hit_2;
        out_addr <= base_2 + (size2_2 ? {14'd0, count_2, 1'b0} : {15'd0, count_2});
        out_side <= side_2;
    end

endmodule

`default_nettype wire
