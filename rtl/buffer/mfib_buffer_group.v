`default_nettype none

// kept as its own module so that synthesis cannot merge the address copies
// of the eight groups back into one register
(* keep_hierarchy *)
module mfib_buffer_group (
    input  wire        clk,
    input  wire        rst,
    input  wire        wr_en,
    input  wire [11:0] wr_addr,
    input  wire [31:0] wr_data,
    input  wire [11:0] rd_addr,
    output wire [31:0] rd_data
);

    reg [11:0] wr_group_addr;
    reg        wr_group_en;
    reg [11:0] rd_group_addr;

    always @(posedge clk) begin
        wr_group_addr <= wr_addr;
        rd_group_addr <= rd_addr;
    end

    always @(posedge clk or posedge rst) begin
        if (rst)
            wr_group_en <= 1'b0;
        else
            wr_group_en <= wr_en;
    end

    genvar gb;
    generate
        for (gb = 0; gb < 8; gb = gb + 1) begin : data
            mfib_buffer_ebr ebr (
                .clk(clk),
                .wr_en(wr_group_en),
                .wr_addr(wr_group_addr),
                .wr_data(wr_data[4*gb +: 4]),
                .rd_addr(rd_group_addr),
                .rd_data(rd_data[4*gb +: 4])
            );
        end
    endgenerate

endmodule

`default_nettype wire
