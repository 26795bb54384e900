`default_nettype none

module mfib_buffer_fifo #(
    parameter WIDTH  = 8,
    parameter ADDR_W = 4
) (
    input  wire              clk,
    input  wire              rst,
    input  wire              push,
    input  wire [WIDTH-1:0]  push_data,
    input  wire              pop,
    output wire [WIDTH-1:0]  head,
    output wire              head_valid,
    output wire [ADDR_W:0]   count
);

    reg [WIDTH-1:0] mem [0:(1<<ADDR_W)-1];
    reg [WIDTH-1:0] mem_q;
    reg [ADDR_W:0]  wr_ptr, rd_ptr;
    reg             pending;
    reg [WIDTH-1:0] out0, out1, out2;
    reg [1:0]       out_count;

    // a three-entry output buffer lets the fetch depend on registers only,
    // so a pop never reaches the memory address in the same cycle, and a pop
    // every cycle is still sustained
    wire       do_pop = pop & (out_count != 2'd0);
    wire [1:0] kept   = out_count - {1'b0, do_pop};
    wire       fetch  = (wr_ptr != rd_ptr) & ({1'b0, out_count} + {2'd0, pending} < 3'd3);

    always @(posedge clk) begin
        if (push)
            mem[wr_ptr[ADDR_W-1:0]] <= push_data;
        if (fetch)
            mem_q <= mem[rd_ptr[ADDR_W-1:0]];
    end

    always @(posedge clk) begin
        if (do_pop) begin
            out0 <= out1;
            out1 <= out2;
        end
        if (pending) begin
            case (kept)
                2'd0:    out0 <= mem_q;
                2'd1:    out1 <= mem_q;
                default: out2 <= mem_q;
            endcase
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            wr_ptr    <= {ADDR_W+1{1'b0}};
            rd_ptr    <= {ADDR_W+1{1'b0}};
            pending   <= 1'b0;
            out_count <= 2'd0;
        end else begin
            if (push)
                wr_ptr <= wr_ptr + 1'b1;
            if (fetch)
                rd_ptr <= rd_ptr + 1'b1;
            pending   <= fetch;
            out_count <= kept + {1'b0, pending};
        end
    end

    assign head       = out0;
    assign head_valid = (out_count != 2'd0);
    assign count      = (wr_ptr - rd_ptr) + {{ADDR_W{1'b0}}, pending} + {{(ADDR_W-1){1'b0}}, out_count};

endmodule

`default_nettype wire
