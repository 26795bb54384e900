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

    reg [WIDTH-1:0] mem_reg;
    reg [ADDR_W:0]  wr_ptr, rd_ptr;
    reg             pending, pending2;
    reg [WIDTH-1:0] head_q;
    reg             head_full;
    reg [WIDTH-1:0] spare [0:3];
    reg [1:0]       spare_rd, spare_wr;
    reg [2:0]       spare_count;
    reg [2:0]       fetched;
    reg [ADDR_W:0]  total;
    reg             popped;

    // memory, read output registered once before the spare entries
    wire            fetch;

    generate
        if (ADDR_W == 12 && WIDTH == 12) begin : block
            // the block's own output register stands in for a fabric one
            wire [WIDTH-1:0] block_q;

            genvar nibble;
            for (nibble = 0; nibble < 3; nibble = nibble + 1) begin : ebr
                mfib_buffer_ebr ram (
                    .clk(clk),
                    .wr_en(push),
                    .wr_addr(wr_ptr[ADDR_W-1:0]),
                    .wr_data(push_data[4*nibble +: 4]),
                    .rd_addr(rd_ptr[ADDR_W-1:0]),
                    .rd_data(block_q[4*nibble +: 4])
                );
            end

            always @(*)
                mem_reg = block_q;
        end else begin : fabric
            // an entry is fetched at the earliest in the cycle after its write
            (* no_rw_check *) reg [WIDTH-1:0] mem [0:(1<<ADDR_W)-1];
            reg [WIDTH-1:0] mem_q;

            always @(posedge clk) begin
                if (push)
                    mem[wr_ptr[ADDR_W-1:0]] <= push_data;
                if (fetch)
                    mem_q <= mem[rd_ptr[ADDR_W-1:0]];
                mem_reg <= mem_q;
            end
        end
    endgenerate

    // The head is a register loaded only from the spare entries, so a pop
    // reaches nothing but the head's select and two small counters. A
    // fetched entry always passes a spare entry first, which is why the
    // fetch keeps up to five entries in hand to sustain a pop every cycle.
    wire            spare_any = (spare_count != 3'd0);
    wire            load      = spare_any & (pop | ~head_full);
    wire            do_pop    = pop & head_full;

    assign fetch = (wr_ptr != rd_ptr) & (fetched < 3'd5);

    // the small counters step up or down to values formed beside the pop,
    // so the pop only selects. In adder form the pop ran through four LUTs
    // in a row.
    wire [2:0]      fetched_up    = fetched + 3'd1;
    wire [2:0]      fetched_down  = fetched - 3'd1;
    wire [2:0]      spare_up      = spare_count + 3'd1;
    wire [2:0]      spare_down    = spare_count - 3'd1;

    always @(posedge clk) begin
        if (load)
            head_q <= spare[spare_rd];
        if (pending2)
            spare[spare_wr] <= mem_reg;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            wr_ptr      <= {ADDR_W+1{1'b0}};
            rd_ptr      <= {ADDR_W+1{1'b0}};
            pending     <= 1'b0;
            pending2    <= 1'b0;
            head_full   <= 1'b0;
            spare_rd    <= 2'd0;
            spare_wr    <= 2'd0;
            spare_count <= 3'd0;
            fetched     <= 3'd0;
            total       <= {ADDR_W+1{1'b0}};
            popped      <= 1'b0;
        end else begin
            popped      <= do_pop;
            total       <= total + {{ADDR_W{1'b0}}, push} - {{ADDR_W{1'b0}}, popped};
            if (push)
                wr_ptr <= wr_ptr + 1'b1;
            if (fetch)
                rd_ptr <= rd_ptr + 1'b1;
            pending     <= fetch;
            pending2    <= pending;
            head_full   <= load | (head_full & ~pop);
            if (load)
                spare_rd <= spare_rd + 2'd1;
            if (pending2)
                spare_wr <= spare_wr + 2'd1;
            if (pending2 & ~load)
                spare_count <= spare_up;
            else if (load & ~pending2)
                spare_count <= spare_down;
            if (fetch & ~do_pop)
                fetched <= fetched_up;
            else if (do_pop & ~fetch)
                fetched <= fetched_down;
        end
    end

    assign head       = head_q;
    assign head_valid = head_full;
    // an entry will be at the head in the next cycle, even after a pop now
    assign head_next  = spare_any;
    // pushes less pops, kept as its own counter so the level is a register;
    // a pop is counted a cycle late, which only overstates the level
    assign count      = total;

endmodule

`default_nettype wire
