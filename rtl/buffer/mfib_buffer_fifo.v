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
    output wire              head_next,
    output wire [ADDR_W:0]   count
);

    // an entry is fetched at the earliest in the cycle after its write
    (* no_rw_check *) reg [WIDTH-1:0] mem [0:(1<<ADDR_W)-1];
    reg [WIDTH-1:0] mem_q, mem_reg;
    reg [ADDR_W:0]  wr_ptr, rd_ptr;
    reg             pending, pending2;
    reg [WIDTH-1:0] out0, out1, out2, out3;
    reg [2:0]       out_count;
    reg [ADDR_W:0]  total;
    reg             popped;

    // the memory output is registered once before the output buffer, so a
    // block RAM output only reaches a plain register; four output entries
    // let the fetch depend on registers only and still sustain a pop every
    // cycle
    wire       do_pop = pop & (out_count != 3'd0);
    wire [2:0] kept   = out_count - {2'd0, do_pop};
    wire       fetch  = (wr_ptr != rd_ptr)
                      & (out_count + {2'd0, pending} + {2'd0, pending2} < 3'd4);

    always @(posedge clk) begin
        if (push)
            mem[wr_ptr[ADDR_W-1:0]] <= push_data;
        if (fetch)
            mem_q <= mem[rd_ptr[ADDR_W-1:0]];
        mem_reg <= mem_q;
    end

    always @(posedge clk) begin
        if (do_pop) begin
            out0 <= out1;
            out1 <= out2;
            out2 <= out3;
        end
        if (pending2) begin
            case (kept)
                3'd0:    out0 <= mem_reg;
                3'd1:    out1 <= mem_reg;
                3'd2:    out2 <= mem_reg;
                default: out3 <= mem_reg;
            endcase
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            wr_ptr    <= {ADDR_W+1{1'b0}};
            rd_ptr    <= {ADDR_W+1{1'b0}};
            pending   <= 1'b0;
            pending2  <= 1'b0;
            out_count <= 3'd0;
            total     <= {ADDR_W+1{1'b0}};
            popped    <= 1'b0;
        end else begin
            popped    <= do_pop;
            total     <= total + {{ADDR_W{1'b0}}, push} - {{ADDR_W{1'b0}}, popped};
            if (push)
                wr_ptr <= wr_ptr + 1'b1;
            if (fetch)
                rd_ptr <= rd_ptr + 1'b1;
            pending   <= fetch;
            pending2  <= pending;
            out_count <= kept + {2'd0, pending2};
        end
    end

    assign head       = out0;
    assign head_valid = (out_count != 3'd0);
    // an entry will be at the head in the next cycle, even after a pop now
    assign head_next  = ({1'b0, out_count} + {3'd0, pending2} >= 4'd2);
    // pushes less pops, kept as its own counter so the level is a register;
    // a pop is counted a cycle late, which only overstates the level
    assign count      = total;

endmodule

`default_nettype wire
