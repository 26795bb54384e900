`default_nettype none
`include "mfib_defs.vh"

module mfib_buffer (
    input  wire          clk,
    input  wire          rst,
    input  wire [7:0]    rx_valid,
    input  wire [7:0]    rx_sop,
    input  wire [7:0]    rx_eop,
    input  wire [7:0]    rx_data_ok,
    input  wire [15:0]   rx_status,
    input  wire [7:0]    rx_take,
    input  wire [7:0]    rx_first,
    input  wire [63:0]   rx_data,
    output wire [7:0]    slot_valid,
    output wire [23:0]   slot,
    input  wire [7:0]    cls_valid,
    input  wire [39:0]   cls_reason,
    input  wire [23:0]   cls_slot,
    input  wire [1:0]    res_valid,
    input  wire [39:0]   res_data,
    output wire [7:0]    eg_valid,
    output wire          pq_valid,
    output wire [255:0]  eg_data,
    output wire          eg_sof,
    output wire          eg_eof,
    output wire [5:0]    eg_bytes,
    output wire          eg_rewrite,
    output wire [10:0]   eg_len,
    output wire [2:0]    eg_port,
    output wire [4:0]    eg_reason,
    input  wire [7:0]    eg_ready,
    input  wire          pq_ready,
    output wire [10:0]   pq_len,
    input  wire          htx_valid,
    input  wire [255:0]  htx_data,
    input  wire          htx_sof,
    input  wire          htx_eof,
    input  wire [10:0]   htx_len,
    input  wire [7:0]    htx_mask,
    output wire          htx_ready,
    input  wire [3:0]    cfg_admit_shift,
    input  wire [7:0]    cfg_admit_reserve,
    input  wire          ret_drain_start,
    output wire          ret_drain_done,
    output wire          cnt_rx_valid,
    output wire [2:0]    cnt_rx_port,
    output wire [4:0]    cnt_rx_reason,
    output wire [15:0]   cnt_rx_bytes,
    output wire [8:0]    cnt_admit_drop
);

    localparam [15:0] MAX_STORE = 16'd1518;
    localparam [15:0] MIN_FRAME = 16'd64;
    localparam [12:0] ALL_CELLS = 13'd4096;

    integer i, ri, ni, fi, di, bi, wi, si, oi, hi;

    // slot rotation, the slot of the next cycle for the write and read
    // decisions
    // slot 9 has no reader, and only the low slot bits select a port
    /* verilator lint_off UNUSEDSIGNAL */
    wire [9:0] wr_soon;
    wire [9:0] rd_soon_go, rd_soon_cell, rd_soon_meta;
    wire [3:0] rd_soon_slot;
    /* verilator lint_on UNUSEDSIGNAL */

    /* verilator lint_off PINCONNECTEMPTY */
    mfib_buffer_rotor #(.AHEAD(1)) wr_rotor (
        .clk(clk), .rst(rst), .onehot(wr_soon), .slot());
    mfib_buffer_rotor #(.AHEAD(1)) rd_go_rotor (
        .clk(clk), .rst(rst), .onehot(rd_soon_go), .slot(rd_soon_slot));
    mfib_buffer_rotor #(.AHEAD(1)) rd_cell_rotor (
        .clk(clk), .rst(rst), .onehot(rd_soon_cell), .slot());
    mfib_buffer_rotor #(.AHEAD(1)) rd_meta_rotor (
        .clk(clk), .rst(rst), .onehot(rd_soon_meta), .slot());
    /* verilator lint_on PINCONNECTEMPTY */

    reg  [7:0] port_pop_q;

    // free list
    reg  [12:0] fresh_next;
    wire        fresh_left = ~fresh_next[12];
    wire [11:0] free_fifo_head;
    wire        free_fifo_valid;
    wire [12:0] free_fifo_count;
    wire        free_fifo_next;
    wire        free_avail;
    wire        free_fifo_pop;
    wire [11:0] free_cell  = fresh_left ? fresh_next[11:0] : free_fifo_head;
    wire        alloc;

    wire        walk_push;
    wire [11:0] walk_cell;

    mfib_buffer_fifo #(.WIDTH(12), .ADDR_W(12)) free_fifo (
        .clk(clk), .rst(rst),
        .push(walk_push), .push_data(walk_cell),
        .pop(free_fifo_pop),
        .head(free_fifo_head), .head_valid(free_fifo_valid),
        .head_next(free_fifo_next), .count(free_fifo_count)
    );

    // A free cell is promised a cycle ahead, from registers only. The last
    // cell is promised only in a cycle without an allocation. The promise
    // forms its own allocation term in a kept module, so the alloc net and
    // its many loads stay off that path. The host is offered a cell only
    // when one is left after this cycle's allocation.
    reg         fresh_two;
    wire        avail_next = fresh_two | (fresh_left & free_fifo_valid) | free_fifo_next;
    reg         port_go_q;
    reg         port_drop_q;
    reg         host_write;

    mfib_buffer_promise promise (
        .clk(clk), .rst(rst),
        .fresh_two(fresh_two), .fresh_left(fresh_left),
        .fifo_valid(free_fifo_valid), .fifo_next(free_fifo_next),
        .port_go(port_go_q), .port_drop(port_drop_q), .host_write(host_write),
        .avail(free_avail), .fifo_pop(free_fifo_pop));

    // two or more fresh cells left, kept beside the count
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            fresh_next <= 13'd0;
            fresh_two  <= 1'b1;
        end else if (alloc & fresh_left) begin
            fresh_next <= fresh_next + 13'd1;
            fresh_two  <= (fresh_next[11:0] < 12'hffe);
        end
    end

    wire [12:0] free_count = (ALL_CELLS - fresh_next) + free_fifo_count;
    reg  [12:0] free_count_q;
    reg  [12:0] free_scaled;

    // ingress state
    reg [7:0]    in_store;
    reg [7:0]    in_noslot;
    reg [23:0]   in_slot;
    reg [255:0]  in_pos;
    reg [255:0]  in_pos_data;
    reg [127:0]  in_bytes;
    reg [7:0]    in_first;
    reg [7:0]    in_room;
    reg [7:0]    in_short;
    reg [7:0]    in_fits;
    wire [7:0]   ig_short, ig_room, ig_fits;
    reg [2047:0] in_data;
    reg [23:0]   ring_head;
    reg [23:0]   ring_tail;
    reg [31:0]   ring_count;
    reg [7:0]    ring_room;
    reg [7:0]    slot_valid_q;
    reg [23:0]   slot_q;

    wire [15:0]  hold_valid;
    reg [4095:0] hold_data;
    wire [47:0]  hold_slot;
    wire [15:0]  hold_first;
    wire [7:0]   hold_write_lower, hold_write_upper, hold_load_lower;

    reg [63:0]   fr_busy;
    reg [63:0]   fr_eop;
    reg [63:0]   fr_cls;
    reg [63:0]   fr_wait_res;
    reg [63:0]   fr_res;
    reg [63:0]   fr_nobuf;
    reg [63:0]   fr_written;

    reg [7:0]    nc_pending, nc_in;
    reg [23:0]   nc_count;
    reg          nc_any;

    wire [7:0]    ig_overflow;
    wire [7:0]    ig_alloc, ig_push, ig_space, ig_pop, ig_eop_write, ig_nc;
    wire [23:0]   ig_slot;
    wire [127:0]  ig_bytes;
    wire [255:0]  ig_pos_next;
    reg  [7:0]    push_q;
    reg  [23:0]   push_slot_q;
    reg  [7:0]    push_first_q;

    genvar gp;
    generate
        for (gp = 0; gp < 8; gp = gp + 1) begin : ingress
            wire        sop     = rx_valid[gp] & rx_sop[gp];
            wire        eop     = rx_valid[gp] & rx_eop[gp];
            wire        room    = ring_room[gp];
            wire        store   = rx_sop[gp] ? room : in_store[gp];
            wire [15:0] seen    = in_bytes[16*gp +: 16];
            wire [15:0] seen_up = seen + 16'd1;
            wire [31:0] pos     = rx_sop[gp] ? 32'd1 : in_pos[32*gp +: 32];
            wire        got     = rx_valid[gp] & rx_data_ok[gp];
            wire        later   = got & in_store[gp] & in_room[gp];
            wire        advance = got;

            // the byte position within the cell is one-hot, so the push
            // needs no decode. Only cells within the stored length are
            // pushed, except the last cell of a giant, which is dropped with
            // its frame.
            assign ig_pos_next[32*gp +: 32] = advance ? {pos[30:0], pos[31]} : pos;

            // the count stops at 65,535, and its saturation test runs
            // beside the adder rather than in front of it. The length flags
            // follow the count one byte at a time, so no compare sits behind
            // the adder. All three are clear long before the count
            // saturates, so they step on every byte.
            wire        inc     = got & ~(&seen);
            wire        short   = rx_sop[gp] | in_short[gp];
            wire        room_in = rx_sop[gp] | in_room[gp];
            wire        fits    = rx_sop[gp] | in_fits[gp];
            wire        at_63   = ~rx_sop[gp] & (in_bytes[16*gp +: 16] == MIN_FRAME - 16'd1);
            wire        at_1517 = ~rx_sop[gp] & (in_bytes[16*gp +: 16] == MAX_STORE - 16'd1);

            assign ig_short[gp] = got ? (short & ~at_63) : short;
            assign ig_room[gp]  = got ? (room_in & ~at_1517) : room_in;
            assign ig_fits[gp]  = got ? room_in : fits;

            assign ig_alloc[gp]          = sop & room;
            assign ig_slot[3*gp +: 3]    = rx_sop[gp] ? ring_tail[3*gp +: 3] : in_slot[3*gp +: 3];
            assign ig_bytes[16*gp +: 16] = rx_sop[gp] ? {15'd0, got} : inc ? seen_up : seen;
            assign ig_push[gp]           = rx_sop[gp] ? (eop & room & got)
                                         : (rx_valid[gp] & in_store[gp]
                                            & ((later & in_pos[32*gp+31])
                                               | (rx_eop[gp] & (later | ~in_pos[32*gp]))));
            assign ig_pop[gp]            = port_pop_q[gp];
            assign ig_space[gp]          = ~hold_valid[2*gp+1] | ig_pop[gp];
            assign ig_overflow[gp]       = push_q[gp] & ~ig_space[gp];
            assign ig_eop_write[gp]      = eop & store;
            assign ig_nc[gp]             = eop & ~store & (rx_sop[gp] | in_noslot[gp]);

            // hold queue of two cells
            mfib_buffer_hold hold (
                .clk(clk), .rst(rst),
                .push(push_q[gp]), .pop(port_pop_q[gp]),
                .push_slot(push_slot_q[3*gp +: 3]), .push_first(push_first_q[gp]),
                .push_next(ig_push[gp]), .pop_next(wr_soon[gp] & hold_valid[2*gp]),
                .valid(hold_valid[2*gp +: 2]), .slot(hold_slot[6*gp +: 6]),
                .first(hold_first[2*gp +: 2]),
                .write_lower(hold_write_lower[gp]), .write_upper(hold_write_upper[gp]),
                .load_lower(hold_load_lower[gp]));
        end
    endgenerate

    // indexed views of the packed per-port state
    wire [2:0]   hold_slot_w  [0:7];
    wire [11:0]  wr_prev_w    [0:7];
    wire [5:0]   wr_cells_w   [0:7];
    wire [11:0]  wr_first_w   [0:7];
    wire [19:0]  eop_rd_w     [0:7];
    wire [4:0]   cls_rd_w     [0:7];
    wire [12:0]  res_rd_w     [0:7];
    wire [17:0]  chain_rd_w   [0:7];
    wire [11:0]  rdr_cell_w   [0:8];
    wire [10:0]  rdr_left_w   [0:8];
    wire [10:0]  rdr_len_w    [0:8];
    wire [2:0]   rdr_port_w   [0:8];
    wire [4:0]   rdr_reason_w [0:8];
    wire [11:0]  rdr_id_w     [0:8];

    // write stage, one cell per slot
    // the write decision for a port is taken in the cycle before its slot;
    // its hold entry cannot leave in between, and a frame that turns
    // NO_BUFFER meanwhile only gets one more cell, which is freed with it
    wire         port_go      = port_go_q;
    wire [7:0]   hold_head;
    wire [7:0]   head_nobuf;
    reg          soon_go, soon_drop, soon_first;
    reg  [7:0]   soon_slot;
    reg  [11:0]  soon_prev, soon_head;
    reg  [5:0]   soon_cells;

    always @(*) begin
        soon_go    = 1'b0;
        soon_drop  = 1'b0;
        soon_first = 1'b0;
        soon_slot  = 8'd0;
        soon_prev  = 12'd0;
        soon_head  = 12'd0;
        soon_cells = 6'd0;
        for (wi = 0; wi < 8; wi = wi + 1) begin
            if (wr_soon[wi]) begin
                soon_go    = soon_go    | hold_head[wi];
                soon_drop  = soon_drop  | head_nobuf[wi];
                soon_first = soon_first | hold_first[2*wi];
                soon_slot  = soon_slot  | (8'd1 << hold_slot_w[wi]);
                soon_prev  = soon_prev  | wr_prev_w[wi];
                soon_head  = soon_head  | wr_first_w[wi];
                soon_cells = soon_cells | wr_cells_w[wi];
            end
        end
    end
    reg  [7:0]   port_slot;
    reg          port_first;
    reg  [11:0]  port_prev;
    reg  [5:0]   port_cells;
    reg  [11:0]  port_head;
    wire         port_write   = port_go & ~port_drop_q & free_avail;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            port_go_q   <= 1'b0;
            port_drop_q <= 1'b0;
            port_pop_q  <= 8'd0;
            port_slot   <= 8'd0;
            port_first  <= 1'b0;
            port_prev   <= 12'd0;
            port_cells  <= 6'd0;
            port_head   <= 12'd0;
        end else begin
            port_go_q   <= soon_go;
            port_pop_q  <= wr_soon[7:0] & hold_head;
            port_drop_q <= soon_drop;
            port_slot   <= soon_slot;
            port_first  <= soon_first;
            port_prev   <= soon_prev;
            port_cells  <= soon_cells;
            port_head   <= soon_head;
        end
    end

    // the written frame as one-hot port and slot, so its flags need no decode
    reg  [63:0]  port_hit;

    always @(*) begin
        for (bi = 0; bi < 64; bi = bi + 1)
            port_hit[bi] = port_pop_q[bi / 8] & port_slot[bi % 8];
    end

    reg          host_pending;
    reg  [11:0]  host_first_cell, host_prev;
    reg  [5:0]   host_cells;
    reg  [10:0]  host_len_q;
    reg  [7:0]   host_mask_q;

    reg          htx_ready_q;

    assign htx_ready = htx_ready_q;

    // a host cell is taken in slot 8, where no port writes, and written in
    // slot 9 from registers, so the handshake stays off the free list
    wire         host_take    = htx_valid & htx_ready;
    reg          host_sof_q, host_eof_q;
    reg  [10:0]  host_len_in;
    reg  [7:0]   host_mask_in;

    always @(posedge clk or posedge rst) begin
        if (rst)
            host_write <= 1'b0;
        else
            host_write <= host_take;
    end

    always @(posedge clk) begin
        if (host_take) begin
            host_sof_q   <= htx_sof;
            host_eof_q   <= htx_eof;
            host_len_in  <= htx_len;
            host_mask_in <= htx_mask;
        end
    end

    assign alloc = port_write | host_write;

    reg  [95:0]  wr_prev;
    reg  [47:0]  wr_cells;
    reg  [95:0]  wr_first_cell;

    wire         link_we   = (port_write & ~port_first) | (host_write & ~host_sof_q);
    wire [11:0]  link_wa   = host_write ? host_prev : port_prev;
    wire [5:0]   port_cells_next = port_first ? 6'd1 : port_cells + 6'd1;
    wire [11:0]  port_first_next = port_first ? free_cell : port_head;

    // cell links, one copy for the egress readers and one for the free
    // walker, each read through the block's output register two cycles
    // after its address. A link is never read in the cycle in which it is
    // written.
    wire [11:0]  link_a_ra;
    wire [11:0]  link_a_reg, link_b_q;

    genvar gn;
    generate
        for (gn = 0; gn < 3; gn = gn + 1) begin : link
            mfib_buffer_ebr reader (
                .clk(clk), .wr_en(link_we), .wr_addr(link_wa),
                .wr_data(free_cell[4*gn +: 4]),
                .rd_addr(link_a_ra), .rd_data(link_a_reg[4*gn +: 4]));
            mfib_buffer_ebr walker (
                .clk(clk), .wr_en(link_we), .wr_addr(link_wa),
                .wr_data(free_cell[4*gn +: 4]),
                .rd_addr(walk_cell), .rd_data(link_b_q[4*gn +: 4]));
        end
    endgenerate

    // write bus: band edge, then mid-die with the address fanned out per group
    reg  [255:0] wr_edge_left_data;
    reg  [255:0] wr_edge_right_data;
    reg  [255:0] wr_edge_host_data;
    reg  [11:0]  wr_edge_addr;
    reg          wr_edge_en;
    reg  [255:0] wr_mid_data;
    wire [255:0] rd_ebr_data;
    wire [11:0]  rq_cell;

    always @(posedge clk) begin
        if (host_take)
            wr_edge_host_data <= htx_data;
        wr_edge_addr      <= free_cell;
    end

    // each 32-bit lane selects its hold entries with its own slot copy
    genvar gl;
    generate
        for (gl = 0; gl < 8; gl = gl + 1) begin : lane
            /* verilator lint_off UNUSEDSIGNAL */
            wire [3:0]  lane_slot;
            /* verilator lint_on UNUSEDSIGNAL */
            reg  [1:0]  wr_edge_sel;
            reg  [31:0] left_word, right_word;
            integer     k;

            /* verilator lint_off PINCONNECTEMPTY */
            mfib_buffer_rotor #(.AHEAD(0)) rotor (
                .clk(clk), .rst(rst), .onehot(), .slot(lane_slot));
            /* verilator lint_on PINCONNECTEMPTY */

            always @(*) begin
                left_word  = 32'd0;
                right_word = 32'd0;
                for (k = 0; k < 4; k = k + 1) begin
                    if (lane_slot[1:0] == k[1:0]) begin
                        left_word  = hold_data[512*k + 32*gl +: 32];
                        right_word = hold_data[512*(k+4) + 32*gl +: 32];
                    end
                end
            end

            always @(posedge clk) begin
                wr_edge_left_data[32*gl +: 32]  <= left_word;
                wr_edge_right_data[32*gl +: 32] <= right_word;
                wr_edge_sel <= host_write ? 2'd2 : {1'b0, lane_slot[2]};
                case (wr_edge_sel)
                    2'd0:    wr_mid_data[32*gl +: 32] <= wr_edge_left_data[32*gl +: 32];
                    2'd1:    wr_mid_data[32*gl +: 32] <= wr_edge_right_data[32*gl +: 32];
                    default: wr_mid_data[32*gl +: 32] <= wr_edge_host_data[32*gl +: 32];
                endcase
            end
        end
    endgenerate

    always @(posedge clk or posedge rst) begin
        if (rst)
            wr_edge_en <= 1'b0;
        else
            wr_edge_en <= alloc;
    end

    // cell data in eight groups of eight blocks
    genvar gg;
    generate
        for (gg = 0; gg < 8; gg = gg + 1) begin : group
            mfib_buffer_group cells (
                .clk(clk),
                .rst(rst),
                .wr_en(wr_edge_en),
                .wr_addr(wr_edge_addr),
                .wr_data(wr_mid_data[32*gg +: 32]),
                .rd_addr(rq_cell),
                .rd_data(rd_ebr_data[32*gg +: 32])
            );
        end
    endgenerate

    // read bus: ebr output register, mid-die, band edge
    reg  [255:0] rd_mid_data;
    reg  [255:0] rd_edge_data;

    always @(posedge clk) begin
        rd_mid_data  <= rd_ebr_data;
        rd_edge_data <= rd_mid_data;
    end

    assign eg_data = rd_edge_data;

    // the star bit of each result has no use in the buffer
    /* verilator lint_off UNUSEDSIGNAL */
    wire [1:0]   res_star = {res_data[30], res_data[10]};
    /* verilator lint_on UNUSEDSIGNAL */

    // per-frame fields written once, read at retirement
    reg  [2:0]   r1_slot;
    wire [159:0] eop_rd;
    wire [39:0]  cls_rd;
    wire [103:0] res_rd;
    wire [143:0] chain_rd;
    wire [7:0]   nobuf_rd, written_rd;
    wire [7:0]   res_hit0, res_hit1;

    generate
        for (gp = 0; gp < 8; gp = gp + 1) begin : fields
            reg [19:0] eop_mem [0:7];
            reg        eop_write_q;
            reg [2:0]  eop_slot_q;
            reg [1:0]  eop_status_q;
            reg [4:0]  cls_mem [0:7];
            reg [12:0] res_mem [0:7];
            reg [17:0] chain_mem [0:7];
            reg [19:0] head_eop;
            reg [17:0] head_chain;
            reg [4:0]  head_cls;
            reg [12:0] head_res;
            reg        head_nobuf_q, head_written;
            wire [2:0] head_slot = ring_head[3*gp +: 3];

            assign res_hit0[gp] = res_valid[0] & (res_data[19:17] == gp);
            assign res_hit1[gp] = res_valid[1] & (res_data[39:37] == gp);

            // the length and its flags are stored a cycle after the last
            // byte, from their registers; retirement reads them much later
            always @(posedge clk or posedge rst) begin
                if (rst)
                    eop_write_q <= 1'b0;
                else
                    eop_write_q <= ig_eop_write[gp];
            end

            always @(posedge clk) begin
                eop_slot_q   <= ig_slot[3*gp +: 3];
                eop_status_q <= rx_status[2*gp +: 2];
                if (eop_write_q)
                    eop_mem[eop_slot_q] <= {in_short[gp], ~in_fits[gp], eop_status_q,
                                            in_bytes[16*gp +: 16]};
                if (cls_valid[gp])
                    cls_mem[cls_slot[3*gp +: 3]] <= (cls_reason[5*gp +: 5] == `MFIB_RSN_LOOKUP_BAD_LENGTH)
                                                  ? `MFIB_RSN_BAD_LENGTH : cls_reason[5*gp +: 5];
                if (res_hit0[gp])
                    res_mem[res_data[16:14]] <= {res_data[13:11], res_data[9:0]};
                else if (res_hit1[gp])
                    res_mem[res_data[36:34]] <= {res_data[33:31], res_data[29:20]};
                if (port_write & port_pop_q[gp])
                    chain_mem[hold_slot[6*gp +: 3]] <= {port_first_next, port_cells_next};
            end

            // The fields of the frame at the head of the ring are read into
            // registers every cycle. Its last field is written at least two
            // cycles before its pick reaches r1, and its port's next pick
            // reaches r1 four cycles after the ring head moves, so the
            // registers always show the retiring frame.
            always @(posedge clk) begin
                head_eop     <= eop_mem[head_slot];
                head_cls     <= cls_mem[head_slot];
                head_res     <= res_mem[head_slot];
                head_chain   <= chain_mem[head_slot];
                head_nobuf_q <= fr_nobuf[8*gp + head_slot];
                head_written <= fr_written[8*gp + head_slot];
            end

            assign eop_rd[20*gp +: 20]   = head_eop;
            assign cls_rd[5*gp +: 5]     = head_cls;
            assign res_rd[13*gp +: 13]   = head_res;
            assign chain_rd[18*gp +: 18] = head_chain;
            assign nobuf_rd[gp]          = head_nobuf_q;
            assign written_rd[gp]        = head_written;
        end
    endgenerate

    // retirement pick, one frame per cycle round-robin
    reg  [8:0]   ret_ready;
    reg  [8:0]   ready_q;
    reg  [8:0]   last_pick;
    reg          dec1_valid, dec2_valid;
    reg          read_go_q, rq_eof;
    reg          last_read;
    reg          block_q;
    wire [6:0]   freeq_count;
    reg  [5:0]   head_frame;

    always @(*) begin
        head_frame = 6'd0;
        for (ri = 0; ri < 8; ri = ri + 1) begin
            head_frame = {ri[2:0], ring_head[3*ri +: 3]};
            ret_ready[ri] = fr_busy[head_frame] & fr_eop[head_frame] & fr_cls[head_frame]
                          & (~fr_wait_res[head_frame] | fr_res[head_frame])
                          & ~(hold_valid[2*ri]   & (hold_slot[6*ri +: 3]   == ring_head[3*ri +: 3]))
                          & ~(hold_valid[2*ri+1] & (hold_slot[6*ri+3 +: 3] == ring_head[3*ri +: 3]))
                          & ~(push_q[ri] & (push_slot_q[3*ri +: 3] == ring_head[3*ri +: 3]));
        end
        ret_ready[8] = host_pending;
    end

    // the pick takes two cycles: a nominee is chosen from registered
    // readiness, and the next cycle takes it unless the pick is held off.
    // A pick is held off in the cycle after a last cell is read, so its
    // count write never meets a decrement. A port stays masked from its
    // nomination until its readiness shows the next head, so it retires at
    // most every fourth cycle while the unit retires one frame per cycle.
    // The round-robin point is the nominee's own, and both are kept through
    // a hold. A point that followed the picks a cycle late could pass over
    // a waiting port for two rounds, and one chosen afresh in a hold could
    // pass over it for good.
    // each bit is a flat OR of the bits below it, because a running OR
    // maps to a chain of LUTs
    function [8:0] any_below;
        input [8:0] vector;
        integer k;
        begin
            for (k = 0; k < 9; k = k + 1)
                any_below[k] = |(vector & ~(9'h1ff << k));
        end
    endfunction

    // The readiness is registered without the ports picked in this cycle
    // and the last, and the round-robin point is kept as two masks, the
    // ports above the nominee and the ports up to it, so every request
    // is one gate from registers.
    reg  [8:0]   nominee, nominee_above, nominee_upto;
    wire [8:0]   upper       = ready_q & nominee_above;
    wire [8:0]   lower       = ready_q & ~nominee_upto;
    wire [8:0]   upper_below = any_below(upper);
    wire [8:0]   lower_below = any_below(lower);
    wire         upper_any   = |upper;
    wire [8:0]   nominee_next = (upper & ~upper_below) | (lower & ~lower_below & {9{~upper_any}});
    wire         pick_block  = block_q;
    wire [8:0]   pick_onehot = nominee & {9{~pick_block}};
    wire         pick_valid  = |nominee & ~pick_block;
    wire [3:0]   pick_port   = {pick_onehot[8],
                                |pick_onehot[7:4],
                                pick_onehot[3] | pick_onehot[2] | pick_onehot[7] | pick_onehot[6],
                                pick_onehot[1] | pick_onehot[3] | pick_onehot[5] | pick_onehot[7]};

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            ready_q       <= 9'd0;
            nominee       <= 9'd0;
            nominee_above <= 9'd0;
            nominee_upto  <= 9'd0;
            last_pick     <= 9'd0;
            block_q       <= 1'b0;
        end else begin
            ready_q   <= ret_ready & ~pick_onehot & ~last_pick;
            if (~pick_block) begin
                nominee       <= nominee_next;
                nominee_above <= upper_any ? upper_below : lower_below;
                nominee_upto  <= upper_any ? (upper_below | upper) : (lower_below | lower);
            end
            last_pick <= pick_onehot;
            // its own copy of the last-read flag, so it sits by the pick.
            // A NO_CONTEXT count holds a pick off only after a cycle that
            // was not held, so refused frames take at most every other pick.
            block_q   <= (read_go_q & rq_eof) | (freeq_count >= 7'd48)
                       | (nc_any & ~block_q);
        end
    end

    reg  [2:0]   pick_slot;
    reg  [7:0]   pick_slot_onehot;

    always @(*) begin
        pick_slot        = 3'd0;
        pick_slot_onehot = 8'd0;
        for (ri = 0; ri < 8; ri = ri + 1) begin
            pick_slot        = pick_slot | (ring_head[3*ri +: 3] & {3{pick_onehot[ri]}});
            pick_slot_onehot = pick_slot_onehot | ((8'd1 << ring_head[3*ri +: 3]) & {8{pick_onehot[ri]}});
        end
    end

    // retirement, final reason
    reg          r1_valid;
    reg  [3:0]   r1_port;
    reg  [8:0]   r1_port_onehot;
    reg  [7:0]   r1_slot_onehot;
    reg  [63:0]  r1_hit;

    // the retiring frame as one-hot port and slot, so clearing its flags
    // needs no decode of the frame number
    always @(*) begin
        for (hi = 0; hi < 64; hi = hi + 1)
            r1_hit[hi] = r1_valid & r1_port_onehot[hi / 8] & r1_slot_onehot[hi % 8];
    end

    // host readiness is registered, from the next state of its inputs, so
    // the host write reaches the free list through a single gate
    wire         host_pending_next = (host_write & host_eof_q)
                                   | (host_pending & ~(r1_valid & r1_port_onehot[8]));

    always @(posedge clk or posedge rst) begin
        if (rst)
            htx_ready_q <= 1'b0;
        else
            htx_ready_q <= wr_soon[8] & avail_next & ~host_pending_next;
    end

    // ring occupancy, with room for a frame kept as its own register
    reg  [31:0]  ring_next;

    always @(*) begin
        for (oi = 0; oi < 8; oi = oi + 1)
            ring_next[4*oi +: 4] = ring_count[4*oi +: 4] + {3'd0, ig_alloc[oi]}
                                 - {3'd0, r1_valid & r1_port_onehot[oi]};
    end

    wire         r1_host   = r1_port[3];
    reg  [19:0]  r1_eop;
    reg  [17:0]  r1_chain;
    reg  [4:0]   r1_cls;
    reg  [12:0]  r1_res;
    reg          r1_nobuf, r1_written;

    always @(*) begin
        r1_eop     = 20'd0;
        r1_chain   = 18'd0;
        r1_cls     = 5'd0;
        r1_res     = 13'd0;
        r1_nobuf   = 1'b0;
        r1_written = 1'b0;
        for (ri = 0; ri < 8; ri = ri + 1) begin
            if (r1_port_onehot[ri]) begin
                r1_eop     = r1_eop     | eop_rd_w[ri];
                r1_chain   = r1_chain   | chain_rd_w[ri];
                r1_cls     = r1_cls     | cls_rd_w[ri];
                r1_res     = r1_res     | res_rd_w[ri];
                r1_nobuf   = r1_nobuf   | nobuf_rd[ri];
                r1_written = r1_written | written_rd[ri];
            end
        end
    end

    // the fields of the picked frame are registered before the reason is
    // worked out
    reg          q1_valid, q1_host, q1_nobuf, q1_written;
    reg  [2:0]   q1_port;
    reg  [19:0]  q1_eop;
    reg  [4:0]   q1_cls;
    reg  [12:0]  q1_res;
    reg  [17:0]  q1_chain;
    reg  [7:0]   q1_host_mask;
    reg  [5:0]   q1_host_cells;
    reg  [11:0]  q1_host_first;
    reg  [10:0]  q1_host_len;
    wire         q1_short  = q1_eop[19];
    wire         q1_long   = q1_eop[18];
    wire [1:0]   q1_status = q1_eop[17:16];
    wire [15:0]  q1_bytes  = q1_eop[15:0];

    always @(posedge clk) begin
        q1_port       <= r1_port[2:0];
        q1_eop        <= r1_eop;
        q1_cls        <= r1_cls;
        q1_res        <= r1_res;
        q1_chain      <= r1_chain;
        q1_nobuf      <= r1_nobuf;
        q1_written    <= r1_written;
        q1_host_mask  <= host_mask_q;
        q1_host_cells <= host_cells;
        q1_host_first <= host_first_cell;
        q1_host_len   <= host_len_q;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            q1_valid <= 1'b0;
            q1_host  <= 1'b0;
        end else begin
            q1_valid <= r1_valid;
            q1_host  <= r1_host;
        end
    end

    wire [7:0]   q1_oif    = q1_res[8] ? (q1_res[7:0] & ~(8'd1 << q1_port)) : 8'd0;

    // the reason is worked out in three parts side by side, frame errors,
    // the parser class and the lookup result, and merged a cycle later
    reg          q1_error;
    reg  [4:0]   q1_error_reason;
    reg  [4:0]   q1_lookup_reason;
    reg  [8:0]   q1_lookup_mask;
    wire         q1_classed = (q1_cls != `MFIB_RSN_LOOKUP);
    wire         q1_punted  = (q1_cls == `MFIB_RSN_PUNT_IGMP) | (q1_cls == `MFIB_RSN_PUNT_PIM)
                            | (q1_cls == `MFIB_RSN_PUNT_LINK_LOCAL) | (q1_cls == `MFIB_RSN_PUNT_OPTIONS);

    always @(*) begin
        q1_error = 1'b1;
        if (q1_status == `MFIB_RXST_ABORT)
            q1_error_reason = `MFIB_RSN_RX_ABORT;
        else if (q1_status == `MFIB_RXST_OVF)
            q1_error_reason = `MFIB_RSN_FIFO_OVERFLOW;
        else if (q1_status == `MFIB_RXST_FCS)
            q1_error_reason = `MFIB_RSN_BAD_FCS;
        else if (q1_cls == `MFIB_RSN_RUNT || q1_short)
            q1_error_reason = `MFIB_RSN_RUNT;
        else if (q1_cls == `MFIB_RSN_GIANT || q1_long)
            q1_error_reason = `MFIB_RSN_GIANT;
        else begin
            q1_error        = q1_nobuf;
            q1_error_reason = `MFIB_RSN_NO_BUFFER;
        end
    end

    always @(*) begin
        q1_lookup_mask = 9'd0;
        case (q1_res[12:10])
            `MFIB_KIND_FWD: begin
                if (q1_oif == 8'd0 && !q1_res[9])
                    q1_lookup_reason = `MFIB_RSN_FWD_EMPTY;
                else begin
                    q1_lookup_reason = `MFIB_RSN_FWD;
                    q1_lookup_mask   = {q1_res[9], q1_oif};
                end
            end
            `MFIB_KIND_RPF_FAIL: begin
                q1_lookup_reason = `MFIB_RSN_PUNT_RPF;
                q1_lookup_mask   = 9'h100;
            end
            `MFIB_KIND_NO_ROUTE: begin
                q1_lookup_reason = `MFIB_RSN_PUNT_NO_ROUTE;
                q1_lookup_mask   = 9'h100;
            end
            `MFIB_KIND_ENTRY_DROP:
                q1_lookup_reason = `MFIB_RSN_ENTRY_DROP;
            default:
                q1_lookup_reason = `MFIB_RSN_LOOKUP_ABORT;
        endcase
    end

    reg          q2_valid, q2_host;
    reg          q2_error, q2_classed, q2_punted;
    reg  [4:0]   q2_error_reason, q2_cls, q2_lookup_reason;
    reg  [8:0]   q2_lookup_mask;
    reg  [2:0]   q2_port;
    reg  [7:0]   q2_host_mask;
    reg  [5:0]   q2_cells;
    reg  [11:0]  q2_first;
    reg  [10:0]  q2_len;
    reg  [15:0]  q2_bytes;

    always @(posedge clk) begin
        q2_error         <= q1_error;
        q2_error_reason  <= q1_error_reason;
        q2_classed       <= q1_classed;
        q2_punted        <= q1_punted;
        q2_cls           <= q1_cls;
        q2_lookup_reason <= q1_lookup_reason;
        q2_lookup_mask   <= q1_lookup_mask;
        q2_port          <= q1_port;
        q2_host_mask     <= q1_host_mask;
        q2_bytes         <= q1_bytes;
        if (q1_host) begin
            q2_cells <= q1_host_cells;
            q2_first <= q1_host_first;
            q2_len   <= q1_host_len;
        end else begin
            q2_cells <= q1_written ? q1_chain[5:0] : 6'd0;
            q2_first <= q1_chain[17:6];
            q2_len   <= q1_long ? MAX_STORE[10:0] : q1_bytes[10:0];
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            q2_valid <= 1'b0;
            q2_host  <= 1'b0;
        end else begin
            q2_valid <= q1_valid;
            q2_host  <= q1_host;
        end
    end

    wire [4:0]   q2_reason = q2_error   ? q2_error_reason
                           : q2_classed ? q2_cls : q2_lookup_reason;
    wire [8:0]   q2_mask   = q2_error   ? 9'd0
                           : q2_classed ? {q2_punted, 8'd0} : q2_lookup_mask;

    // admission
    reg          r2_valid, r2_count, r2_rewrite;
    reg  [2:0]   r2_port;
    reg  [4:0]   r2_reason;
    reg  [8:0]   r2_mask;
    reg  [5:0]   r2_cells;
    reg  [11:0]  r2_first;
    reg  [10:0]  r2_len;
    reg  [15:0]  r2_bytes;

    reg  [116:0] queued_cells;
    reg  [89:0]  queued_frames;
    reg  [12:0]  admit_limit;
    reg  [8:0]   r2_fits;

    wire [8:0]   r2_admit = r2_mask & r2_fits & {9{r2_valid}};

    reg          r3_valid, r3_count;
    reg  [8:0]   r3_admit, r3_drop;
    reg  [2:0]   r3_port;
    reg  [4:0]   r3_reason;
    reg  [5:0]   r3_cells;
    reg  [11:0]  r3_first;
    reg  [15:0]  r3_bytes;
    reg  [31:0]  r3_desc;
    wire [3:0]   r3_copies = {3'd0, r3_admit[0]} + {3'd0, r3_admit[1]} + {3'd0, r3_admit[2]}
                           + {3'd0, r3_admit[3]} + {3'd0, r3_admit[4]} + {3'd0, r3_admit[5]}
                           + {3'd0, r3_admit[6]} + {3'd0, r3_admit[7]} + {3'd0, r3_admit[8]};

    // egress readers, 0 to 7 and the punt queue as 8
    reg  [8:0]   rdr_active, rdr_loading, rdr_loading2, rdr_loading3, rdr_sof;
    reg  [107:0] rdr_cell;
    reg  [98:0]  rdr_left;
    reg  [98:0]  rdr_len;
    reg  [8:0]   rdr_rewrite;
    reg  [26:0]  rdr_port;
    reg  [44:0]  rdr_reason;
    reg  [107:0] rdr_id;
    reg  [3:0]   pq_wait;
    reg  [10:0]  pq_len_q;

    wire [8:0]   dq_fetch;
    wire [287:0] dq_head;
    wire [8:0]   dq_we = r3_admit & {9{r3_valid}};

    generate
        for (gp = 0; gp < 9; gp = gp + 1) begin : queue
            wire [31:0] dq_near;
            reg  [31:0] dq_reg;
            reg  [9:0]  dq_wr, dq_rd;
            reg         dq_avail;

            // the queue state is seen a cycle late; a reader that has just
            // fetched stays busy loading for longer than that
            wire        waiting = (gp == 8) ? |pq_wait : 1'b0;

            assign dq_fetch[gp] = ~rdr_active[gp] & ~rdr_loading[gp] & ~rdr_loading2[gp]
                                & ~rdr_loading3[gp] & ~waiting & dq_avail;

            // an entry is fetched at the earliest two cycles after its write
            mfib_buffer_queue_ebr ram (
                .clk(clk),
                .wr_en(dq_we[gp]),
                .wr_addr(dq_wr[8:0]),
                .wr_data(r3_desc),
                .rd_en(dq_fetch[gp]),
                .rd_addr(dq_rd[8:0]),
                .rd_data(dq_near)
            );

            always @(posedge clk)
                dq_reg <= dq_near;

            always @(posedge clk or posedge rst) begin
                if (rst) begin
                    dq_wr    <= 10'd0;
                    dq_rd    <= 10'd0;
                    dq_avail <= 1'b0;
                end else begin
                    dq_avail <= (dq_wr != dq_rd) & ~dq_fetch[gp];
                    if (dq_we[gp])
                        dq_wr <= dq_wr + 10'd1;
                    if (dq_fetch[gp])
                        dq_rd <= dq_rd + 10'd1;
                end
            end

            assign dq_head[32*gp +: 32] = dq_reg;
        end
    endgenerate

    // length of the next punt frame, its own register at the unit's edge;
    // it starts at zero so the punt unit's room test is never unknown
    initial pq_len_q = 11'd0;

    always @(posedge clk)
        if (rdr_loading3[8])
            pq_len_q <= dq_head[32*8+9 +: 11];

    reg  [3:0]   rq;
    reg  [8:0]   read_onehot_q;
    reg  [10:0]  rq_left;
    reg          rq_sof, rq_rewrite;
    reg  [10:0]  rq_len;
    reg  [2:0]   rq_port;
    reg  [4:0]   rq_reason;
    reg  [11:0]  rq_id;
    reg  [8:0]   rdr_last;
    reg          freeq_high;

    // the read for a slot is decided in the cycle before it from the ready
    // inputs of that cycle; a reader only changes state in its own slot, so
    // the decision still holds, and a reader loaded meanwhile waits a turn
    reg  [11:0]  read_cell_q;
    wire [3:0]   rn          = (rd_soon_slot == 4'd9) ? 4'd0 : rd_soon_slot;
    wire [8:0]   rn_ready    = {~rdr_sof[8] | pq_ready, eg_ready};
    wire [8:0]   rn_go       = rd_soon_go[8:0] & rdr_active & rn_ready & ~(rdr_last & {9{freeq_high}});
    wire         issue       = read_go_q;
    reg  [11:0]  rn_cell, rn_id;
    reg  [10:0]  rn_left, rn_len;
    reg          rn_last, rn_sof, rn_rewrite;
    reg  [2:0]   rn_port;
    reg  [4:0]   rn_reason;

    always @(*) begin
        rn_cell    = 12'd0;
        rn_id      = 12'd0;
        rn_left    = 11'd0;
        rn_len     = 11'd0;
        rn_last    = 1'b0;
        rn_sof     = 1'b0;
        rn_rewrite = 1'b0;
        rn_port    = 3'd0;
        rn_reason  = 5'd0;
        for (si = 0; si < 9; si = si + 1) begin
            if (rd_soon_cell[si]) begin
                rn_cell = rn_cell | rdr_cell_w[si];
                rn_id   = rn_id   | rdr_id_w[si];
            end
            if (rd_soon_meta[si]) begin
                rn_left    = rn_left    | rdr_left_w[si];
                rn_len     = rn_len     | rdr_len_w[si];
                rn_last    = rn_last    | rdr_last[si];
                rn_sof     = rn_sof     | rdr_sof[si];
                rn_rewrite = rn_rewrite | rdr_rewrite[si];
                rn_port    = rn_port    | rdr_port_w[si];
                rn_reason  = rn_reason  | rdr_reason_w[si];
            end
        end
    end

    assign rq_cell = read_cell_q;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            read_go_q     <= 1'b0;
            read_cell_q   <= 12'd0;
            rq_left       <= 11'd0;
            rq_eof        <= 1'b0;
            rq_sof        <= 1'b0;
            rq_rewrite    <= 1'b0;
            rq_len        <= 11'd0;
            rq_port       <= 3'd0;
            rq_reason     <= 5'd0;
            rq_id         <= 12'd0;
            rq            <= 4'd0;
            read_onehot_q <= 9'd0;
        end else begin
            read_go_q   <= |rn_go;
            read_cell_q <= rn_cell;
            rq_left     <= rn_left;
            rq_eof      <= rn_last;
            rq_sof      <= rn_sof;
            rq_rewrite  <= rn_rewrite;
            rq_len      <= rn_len;
            rq_port     <= rn_port;
            rq_reason   <= rn_reason;
            rq_id       <= rn_id;
            rq          <= rn;
            read_onehot_q <= rn_go;
        end
    end

    // the sums with and without this frame are formed beside the compare,
    // so the admit decision only selects between them. The limit less the
    // frame's cells is taken a stage early, from the limit of that cycle.
    // A queue's frame count falls in the cycle after its fetch, which only
    // makes the full check a cycle late in releasing.
    wire [8:0]   count_loading, count_read;

    // the counters take the reader's fetch and read from copies beside them
    mfib_buffer_copy #(.WIDTH(9)) loading_copy (
        .clk(clk), .rst(rst), .d(dq_fetch), .q(count_loading));
    mfib_buffer_copy #(.WIDTH(9)) read_copy (
        .clk(clk), .rst(rst), .d(rn_go), .q(count_read));

    reg  [12:0]  q_sum, q_read;
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [13:0]  q_room;                // only its borrow is used
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [13:0]  r2_space;
    wire [13:0]  space_next = {1'b0, admit_limit} - {8'd0, q2_cells};
    wire [8:0]   mask_next  = q2_host ? {1'b0, q2_host_mask} : q2_mask;

    // the counters select on a flag of their own (copy wanted, limit not
    // passed) formed a stage early, so that only their compare and the
    // queue-full bit stay in their loop
    reg  [8:0]   r2_want, r2_take;
    reg  [116:0] q_if_admit, q_if_not;
    reg  [89:0]  f_if_admit, f_if_not;

    always @(*) begin
        for (fi = 0; fi < 9; fi = fi + 1) begin
            q_sum  = queued_cells[13*fi +: 13] + {7'd0, r2_cells};
            q_read = {12'd0, count_read[fi]};
            q_room = {1'b0, r2_space[12:0]} - {1'b0, queued_cells[13*fi +: 13]};
            r2_fits[fi] = ~r2_space[13] & ~q_room[13] & ~queued_frames[10*fi+9];
            r2_take[fi] = r2_want[fi] & ~q_room[13] & ~queued_frames[10*fi+9];
            q_if_admit[13*fi +: 13] = q_sum - q_read;
            q_if_not[13*fi +: 13]   = queued_cells[13*fi +: 13] - q_read;
            f_if_admit[10*fi +: 10] = queued_frames[10*fi +: 10] + 10'd1 - {9'd0, count_loading[fi]};
            f_if_not[10*fi +: 10]   = queued_frames[10*fi +: 10] - {9'd0, count_loading[fi]};
        end
    end

    assign link_a_ra = rq_cell;

    reg          issue_more, issue_more2;
    reg  [3:0]   issue_q, issue_q2;

    // cell metadata, aligned with the data pipeline
    reg  [3:0]   m_valid;
    reg  [15:0]  m_q;
    reg  [3:0]   m_sof, m_eof, m_rewrite;
    reg  [23:0]  m_bytes;
    reg  [43:0]  m_len;
    reg  [11:0]  m_port;
    reg  [19:0]  m_reason;
    reg  [7:0]   eg_valid_q;
    reg          pq_valid_q, eg_sof_q, eg_eof_q, eg_rewrite_q;
    reg  [5:0]   eg_bytes_q;
    reg  [10:0]  eg_len_q;
    reg  [2:0]   eg_port_q;
    reg  [4:0]   eg_reason_q;

    // reference counts
    // a count read in the cycle of its own write is replaced by the
    // forwarded value, so the block needs no collision bypass either
    wire [3:0]   ref_hold;
    reg          dec3_valid, dec4_valid, dec5_valid;
    reg          dec0_valid;
    reg  [11:0]  last_read_id, dec0_id, dec1_id, dec2_id, dec3_id, dec4_id, dec5_id;
    reg  [10:0]  last_read_len, dec0_len, dec1_len, dec2_len, dec3_len, dec4_len, dec5_len;
    reg          last1_valid;
    reg  [11:0]  last1_id;
    reg  [3:0]   last1_value, last2_value;
    reg          last1_one, last2_one;
    reg          dec5_match1, dec5_match2;

    // a count read up to two cycles before a write of the same frame is
    // stale, so the last two written counts are forwarded; the ids are
    // compared a stage early
    wire [3:0]   dec_now   = dec5_match1 ? last1_value : dec5_match2 ? last2_value : ref_hold;
    wire [3:0]   dec_new   = dec_now - 4'd1;
    wire         dec_free  = dec5_valid & (dec5_match1 ? last1_one : dec5_match2 ? last2_one
                                                         : (ref_hold == 4'd1));
    wire [5:0]   dec_cells = dec5_len[10:5] + {5'd0, |dec5_len[4:0]};
    // the count of a new frame and the freeing of a frame without copies
    // happen a stage after admission, from registers
    reg          r4_set, r4_free;
    reg  [11:0]  r4_first;
    reg  [5:0]   r4_cells;
    reg  [3:0]   r4_copies;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            r4_set  <= 1'b0;
            r4_free <= 1'b0;
        end else begin
            r4_set  <= r3_valid & (|r3_admit);
            r4_free <= r3_valid & ~(|r3_admit) & (r3_cells != 6'd0);
        end
    end

    always @(posedge clk) begin
        r4_first  <= r3_first;
        r4_cells  <= r3_cells;
        r4_copies <= r3_copies;
    end

    wire         ref_we    = dec5_valid | r4_set;
    wire [11:0]  ref_wa    = dec5_valid ? dec5_id : r4_first;
    wire [3:0]   ref_wd    = dec5_valid ? dec_new : r4_copies;

    mfib_buffer_ebr ref_ram (
        .clk(clk), .wr_en(ref_we), .wr_addr(ref_wa), .wr_data(ref_wd),
        .rd_addr(dec3_id), .rd_data(ref_hold));

    // chains to free
    reg          freeq_push;
    reg  [17:0]  freeq_data;

    always @(posedge clk or posedge rst) begin
        if (rst)
            freeq_push <= 1'b0;
        else
            freeq_push <= r4_free | dec_free;
    end

    // A decrement never meets a new frame's count, because the pick is held
    // off in the cycle after a last read, so the chain is chosen by the
    // decrement's valid alone and the count compare stays off the data.
    always @(posedge clk)
        freeq_data <= dec5_valid ? {dec5_id, dec_cells} : {r4_first, r4_cells};

`ifndef SYNTHESIS
    always @(posedge clk)
        if (dec5_valid && (r4_set || r4_free))
            $fatal(1, "mfib_buffer: a count decrement met a new frame's count");
`endif

    wire [17:0]  freeq_head;
    wire         freeq_valid;

    // the walker frees one cell every second cycle, which matches the two
    // cycles from a link address to the block's output register; eight
    // ports at line rate use at most two thirds of it (65-byte frames,
    // seven cycles each)
    reg          walk_active, walk_wait, walk_at_head;
    reg  [11:0]  walk_head;
    reg  [5:0]   walk_left;
    wire         walk_start = ~walk_active & freeq_valid;

    /* verilator lint_off PINCONNECTEMPTY */
    mfib_buffer_fifo #(.WIDTH(18), .ADDR_W(6)) free_queue (
        .clk(clk), .rst(rst),
        .push(freeq_push), .push_data(freeq_data),
        .pop(walk_start),
        .head(freeq_head), .head_valid(freeq_valid),
        .head_next(), .count(freeq_count)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // the first cell of a chain comes from its own register, every later one
    // straight from the link block's output register
    assign walk_cell = walk_at_head ? walk_head : link_b_q;
    assign walk_push = walk_active & ~walk_wait;

    always @(posedge clk)
        if (walk_start)
            walk_head <= freeq_head[17:6];

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            walk_active  <= 1'b0;
            walk_wait    <= 1'b0;
            walk_at_head <= 1'b0;
            walk_left    <= 6'd0;
        end else if (walk_start) begin
            walk_active  <= 1'b1;
            walk_wait    <= 1'b0;
            walk_at_head <= 1'b1;
            walk_left    <= freeq_head[5:0];
        end else if (walk_active & ~walk_wait) begin
            walk_active  <= (walk_left != 6'd1);
            walk_wait    <= 1'b1;
            walk_left    <= walk_left - 6'd1;
        end else if (walk_active) begin
            walk_wait    <= 1'b0;
            walk_at_head <= 1'b0;
        end
    end

    // retirement drain
    reg  [63:0]  drain_mask;
    reg          drain_done_q;

    // counter events
    reg          cnt_valid_q;
    reg  [2:0]   cnt_port_q;
    reg  [4:0]   cnt_reason_q;
    reg  [15:0]  cnt_bytes_q;
    reg  [8:0]   cnt_drop_q;
    reg          nc_ready;
    reg  [2:0]   nc_port;

    // an event is sent in a cycle without a retirement event. It is chosen
    // a cycle ahead from the admission stage, so it leaves a register
    reg          nc_go;
    wire         nc_emit = nc_go;

    reg  [7:0]   nc_upper, nc_select;
    reg  [7:0]   nc_take, nc_pending_next, nc_more, nc_one;
    reg  [23:0]  nc_count_next;
    reg  [7:0]   nc_above_below, nc_pending_below;
    wire [7:0]   nc_above = nc_pending & nc_upper;
    wire [7:0]   nc_next  = (nc_above & ~nc_above_below)
                          | (nc_pending & ~nc_pending_below & {8{~|nc_above}});

    // refused frames are counted per port from a register of the refusals
    // and sent round-robin, one event each; a count stops at seven
    always @(*) begin
        for (ni = 0; ni < 8; ni = ni + 1) begin
            nc_above_below[ni]   = |(nc_above & ~(8'hff << ni));
            nc_pending_below[ni] = |(nc_pending & ~(8'hff << ni));
            nc_take[ni] = nc_emit & nc_select[ni];
            nc_count_next[3*ni +: 3] = nc_count[3*ni +: 3];
            if (nc_in[ni] & ~nc_take[ni]) begin
                if (nc_count[3*ni +: 3] != 3'd7)
                    nc_count_next[3*ni +: 3] = nc_count[3*ni +: 3] + 3'd1;
            end else if (~nc_in[ni] & nc_take[ni]) begin
                nc_count_next[3*ni +: 3] = nc_count[3*ni +: 3] - 3'd1;
            end
            nc_pending_next[ni] = nc_in[ni] | nc_count[3*ni+2] | nc_count[3*ni+1]
                                | (nc_count[3*ni] & ~nc_take[ni]);
            nc_more[ni] = nc_in[ni] | nc_count[3*ni+2] | nc_count[3*ni+1]
                        | (nc_count[3*ni] & ~nc_select[ni]);
            nc_one[ni]  = nc_count[3*ni] & nc_select[ni];
        end
    end

    // the NO_CONTEXT event is chosen a cycle ahead, and none is chosen in
    // the cycle of an emit, so a port is never counted twice
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            nc_ready   <= 1'b0;
            nc_go      <= 1'b0;
            nc_port    <= 3'd0;
            nc_select  <= 8'd0;
            nc_upper   <= 8'd0;
            nc_in      <= 8'd0;
            nc_count   <= 24'd0;
            nc_pending <= 8'd0;
            nc_any     <= 1'b0;
        end else begin
            nc_ready   <= nc_any & ~nc_emit;
            nc_go      <= nc_any & ~nc_emit & ~(r2_valid & r2_count);
            nc_port    <= {|nc_next[7:4], |{nc_next[7:6], nc_next[3:2]},
                           |{nc_next[7], nc_next[5], nc_next[3], nc_next[1]}};
            nc_select  <= nc_next;
            nc_in      <= ig_nc;
            nc_count   <= nc_count_next;
            nc_pending <= nc_pending_next;
            nc_any     <= (|nc_more) | ((|nc_one) & ~nc_emit);
            for (ni = 0; ni < 8; ni = ni + 1)
                if (nc_emit)
                    nc_upper[ni] <= (ni[2:0] > nc_port);
        end
    end

    // cell assembly and hold data, no reset; a finished cell moves to the
    // hold queue in the cycle after its last byte, so no byte merge is needed.
    // The bytes come from a register copy of the stream of their own, with
    // a byte position of their own, so the wide byte enables share no logic
    // with the ingress control. Every byte is assembled, also for a frame
    // that is not stored and past the stored length of a giant.
    always @(posedge clk) begin
        for (di = 0; di < 8; di = di + 1) begin
            for (bi = 0; bi < 32; bi = bi + 1)
                if (rx_take[di] && (rx_first[di] ? (bi == 0) : in_pos_data[32*di + bi]))
                    in_data[256*di + 8*bi +: 8] <= rx_data[8*di +: 8];
            if (rx_take[di])
                in_pos_data[32*di +: 32] <= rx_first[di] ? 32'd2
                                          : {in_pos_data[32*di +: 31], in_pos_data[32*di + 31]};
            if (hold_load_lower[di])
                hold_data[512*di +: 256] <= hold_write_lower[di] ? in_data[256*di +: 256]
                                                                 : hold_data[512*di+256 +: 256];
            if (hold_write_upper[di])
                hold_data[512*di+256 +: 256] <= in_data[256*di +: 256];
        end
    end

    // main state
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            in_store      <= 8'd0;
            in_noslot     <= 8'd0;
            in_slot       <= 24'd0;
            in_pos        <= 256'd0;
            in_bytes      <= 128'd0;
            in_first      <= 8'd0;
            in_room       <= 8'd0;
            in_short      <= 8'd0;
            in_fits       <= 8'd0;
            ring_head     <= 24'd0;
            ring_tail     <= 24'd0;
            ring_count    <= 32'd0;
            ring_room     <= 8'hff;
            slot_valid_q  <= 8'd0;
            slot_q        <= 24'd0;
            push_q        <= 8'd0;
            push_slot_q   <= 24'd0;
            push_first_q  <= 8'd0;
            fr_busy       <= 64'd0;
            fr_eop        <= 64'd0;
            fr_cls        <= 64'd0;
            fr_wait_res   <= 64'd0;
            fr_res        <= 64'd0;
            fr_nobuf      <= 64'd0;
            fr_written    <= 64'd0;
            wr_prev       <= 96'd0;
            wr_cells      <= 48'd0;
            wr_first_cell <= 96'd0;
            host_pending  <= 1'b0;
            host_first_cell <= 12'd0;
            host_prev     <= 12'd0;
            host_cells    <= 6'd0;
            host_len_q    <= 11'd0;
            host_mask_q   <= 8'd0;
            r1_valid      <= 1'b0;
            r1_port       <= 4'd0;
            r1_slot       <= 3'd0;
            r1_port_onehot <= 9'd0;
            r1_slot_onehot <= 8'd0;
            r2_valid      <= 1'b0;
            r2_count      <= 1'b0;
            r2_rewrite    <= 1'b0;
            r2_port       <= 3'd0;
            r2_reason     <= 5'd0;
            r2_mask       <= 9'd0;
            r2_cells      <= 6'd0;
            r2_space      <= 14'd0;
            r2_want       <= 9'd0;
            r2_first      <= 12'd0;
            r2_len        <= 11'd0;
            r2_bytes      <= 16'd0;
            r3_valid      <= 1'b0;
            r3_count      <= 1'b0;
            r3_admit      <= 9'd0;
            r3_drop       <= 9'd0;
            r3_port       <= 3'd0;
            r3_reason     <= 5'd0;
            r3_cells      <= 6'd0;
            r3_first      <= 12'd0;
            r3_bytes      <= 16'd0;
            r3_desc       <= 32'd0;
            queued_cells  <= 117'd0;
            queued_frames <= 90'd0;
            admit_limit   <= 13'd0;
            free_count_q  <= 13'd0;
            free_scaled   <= 13'd0;
            rdr_active    <= 9'd0;
            rdr_loading   <= 9'd0;
            rdr_loading2  <= 9'd0;
            rdr_loading3  <= 9'd0;
            rdr_sof       <= 9'd0;
            rdr_cell      <= 108'd0;
            rdr_left      <= 99'd0;
            rdr_last      <= 9'd0;
            freeq_high    <= 1'b0;
            rdr_len       <= 99'd0;
            rdr_rewrite   <= 9'd0;
            rdr_port      <= 27'd0;
            rdr_reason    <= 45'd0;
            rdr_id        <= 108'd0;
            pq_wait       <= 4'd0;
            issue_more    <= 1'b0;
            issue_q       <= 4'd0;
            issue_more2   <= 1'b0;
            issue_q2      <= 4'd0;
            m_valid       <= 4'd0;
            m_q           <= 16'd0;
            m_sof         <= 4'd0;
            m_eof         <= 4'd0;
            m_rewrite     <= 4'd0;
            m_bytes       <= 24'd0;
            m_len         <= 44'd0;
            m_port        <= 12'd0;
            m_reason      <= 20'd0;
            eg_valid_q    <= 8'd0;
            pq_valid_q    <= 1'b0;
            eg_sof_q      <= 1'b0;
            eg_eof_q      <= 1'b0;
            eg_rewrite_q  <= 1'b0;
            eg_bytes_q    <= 6'd0;
            eg_len_q      <= 11'd0;
            eg_port_q     <= 3'd0;
            eg_reason_q   <= 5'd0;
            dec1_valid    <= 1'b0;
            dec2_valid    <= 1'b0;
            dec3_valid    <= 1'b0;
            dec4_valid    <= 1'b0;
            dec5_valid    <= 1'b0;
            dec5_id       <= 12'd0;
            dec5_len      <= 11'd0;
            last_read     <= 1'b0;
            last_read_id  <= 12'd0;
            last_read_len <= 11'd0;
            dec0_valid    <= 1'b0;
            dec0_id       <= 12'd0;
            dec0_len      <= 11'd0;
            dec1_id       <= 12'd0;
            dec2_id       <= 12'd0;
            dec3_id       <= 12'd0;
            dec4_id       <= 12'd0;
            dec1_len      <= 11'd0;
            dec2_len      <= 11'd0;
            dec3_len      <= 11'd0;
            dec4_len      <= 11'd0;
            last1_valid   <= 1'b0;
            last1_id      <= 12'd0;
            last1_value   <= 4'd0;
            last2_value   <= 4'd0;
            last1_one     <= 1'b0;
            last2_one     <= 1'b0;
            dec5_match1   <= 1'b0;
            dec5_match2   <= 1'b0;
            drain_mask    <= 64'd0;
            drain_done_q  <= 1'b1;
            cnt_valid_q   <= 1'b0;
            cnt_port_q    <= 3'd0;
            cnt_reason_q  <= 5'd0;
            cnt_bytes_q   <= 16'd0;
            cnt_drop_q    <= 9'd0;
        end else begin
            // receive side, per port
            for (i = 0; i < 8; i = i + 1) begin
                if (rx_valid[i]) begin
                    if (rx_sop[i]) begin
                        in_store[i]  <= ig_alloc[i];
                        in_noslot[i] <= ~ig_alloc[i];
                        in_slot[3*i +: 3] <= ring_tail[3*i +: 3];
                        in_first[i]  <= 1'b1;
                        slot_valid_q[i] <= ig_alloc[i];
                        slot_q[3*i +: 3] <= ring_tail[3*i +: 3];
                    end
                    in_bytes[16*i +: 16] <= ig_bytes[16*i +: 16];
                    in_room[i]           <= ig_room[i];
                    in_short[i]          <= ig_short[i];
                    in_fits[i]           <= ig_fits[i];
                    in_pos[32*i +: 32]   <= ig_pos_next[32*i +: 32];
                    if (ig_push[i])
                        in_first[i] <= 1'b0;
                    if (rx_eop[i]) begin
                        in_store[i]  <= 1'b0;
                        in_noslot[i] <= 1'b0;
                    end
                end

                push_q[i]             <= ig_push[i];
                push_slot_q[3*i +: 3] <= ig_slot[3*i +: 3];
                push_first_q[i]       <= in_first[i] | rx_sop[i];
                if (ig_overflow[i])
                    fr_nobuf[{i[2:0], push_slot_q[3*i +: 3]}] <= 1'b1;

                if (ig_eop_write[i])
                    fr_eop[{i[2:0], ig_slot[3*i +: 3]}] <= 1'b1;

                if (cls_valid[i]) begin
                    fr_cls[{i[2:0], cls_slot[3*i +: 3]}] <= 1'b1;
                    fr_wait_res[{i[2:0], cls_slot[3*i +: 3]}] <= (cls_reason[5*i +: 5] == `MFIB_RSN_LOOKUP)
                                                               | (cls_reason[5*i +: 5] == `MFIB_RSN_LOOKUP_BAD_LENGTH);
                end
            end

            if (res_valid[0])
                fr_res[{res_data[19:17], res_data[16:14]}] <= 1'b1;
            if (res_valid[1])
                fr_res[{res_data[39:37], res_data[36:34]}] <= 1'b1;

            // cell writes
            if (port_write) begin
                for (i = 0; i < 8; i = i + 1) begin
                    if (port_pop_q[i]) begin
                        wr_prev[12*i +: 12]       <= free_cell;
                        wr_cells[6*i +: 6]        <= port_cells_next;
                        wr_first_cell[12*i +: 12] <= port_first_next;
                    end
                end
            end
            for (i = 0; i < 64; i = i + 1) begin
                if (port_hit[i]) begin
                    if (port_write)
                        fr_written[i] <= 1'b1;
                    else
                        fr_nobuf[i] <= 1'b1;
                end
            end
            if (host_write) begin
                host_prev <= free_cell;
                if (host_sof_q) begin
                    host_first_cell <= free_cell;
                    host_cells      <= 6'd1;
                end else begin
                    host_cells <= host_cells + 6'd1;
                end
                if (host_eof_q) begin
                    host_pending <= 1'b1;
                    host_len_q   <= host_len_in;
                    host_mask_q  <= host_mask_in;
                end
            end

            // retirement pick
            r1_valid       <= pick_valid;
            r1_port        <= pick_port;
            r1_slot        <= pick_slot;
            r1_port_onehot <= pick_onehot;
            r1_slot_onehot <= pick_slot_onehot;
            if (ret_drain_start)
                drain_mask <= fr_busy & ~r1_hit;
            if (r1_valid & r1_port_onehot[8])
                host_pending <= 1'b0;
            for (i = 0; i < 64; i = i + 1) begin
                if (r1_hit[i]) begin
                    fr_busy[i] <= 1'b0;
                    if (!ret_drain_start)
                        drain_mask[i] <= 1'b0;
                end
            end
            for (i = 0; i < 8; i = i + 1)
                if (r1_valid & r1_port_onehot[i])
                    ring_head[3*i +: 3] <= r1_slot + 3'd1;
            drain_done_q <= ~ret_drain_start & (drain_mask == 64'd0);

            // ring occupancy and slot allocation; allocation comes last so it
            // overrides any stale flag of the slot it takes
            for (i = 0; i < 8; i = i + 1) begin
                ring_count[4*i +: 4] <= ring_next[4*i +: 4];
                ring_room[i]         <= ~ring_next[4*i+3];
                if (ig_alloc[i]) begin
                    ring_tail[3*i +: 3] <= ring_tail[3*i +: 3] + 3'd1;
                    fr_busy[{i[2:0], ring_tail[3*i +: 3]}]     <= 1'b1;
                    fr_eop[{i[2:0], ring_tail[3*i +: 3]}]      <= ig_eop_write[i];
                    fr_cls[{i[2:0], ring_tail[3*i +: 3]}]      <= 1'b0;
                    fr_wait_res[{i[2:0], ring_tail[3*i +: 3]}] <= 1'b0;
                    fr_res[{i[2:0], ring_tail[3*i +: 3]}]      <= 1'b0;
                    fr_nobuf[{i[2:0], ring_tail[3*i +: 3]}]    <= 1'b0;
                    fr_written[{i[2:0], ring_tail[3*i +: 3]}]  <= 1'b0;
                end
            end

            // admission inputs
            r2_valid <= q2_valid;
            r2_space <= space_next;
            r2_want  <= mask_next & {9{q2_valid & ~space_next[13]}};
            r2_cells <= q2_cells;
            r2_first <= q2_first;
            r2_len   <= q2_len;
            if (q2_host) begin
                r2_count   <= 1'b0;
                r2_rewrite <= 1'b0;
                r2_port    <= 3'd0;
                r2_reason  <= `MFIB_RSN_FWD;
                r2_mask    <= mask_next;
                r2_bytes   <= 16'd0;
            end else begin
                r2_count   <= 1'b1;
                r2_rewrite <= 1'b1;
                r2_port    <= q2_port;
                r2_reason  <= q2_reason;
                r2_mask    <= mask_next;
                r2_bytes   <= q2_bytes;
            end

            // admission
            free_count_q <= free_count;
            free_scaled  <= free_count_q >> cfg_admit_shift;
            admit_limit  <= (free_scaled > {5'd0, cfg_admit_reserve}) ? free_scaled : {5'd0, cfg_admit_reserve};
            for (i = 0; i < 9; i = i + 1) begin
                queued_cells[13*i +: 13]  <= r2_take[i] ? q_if_admit[13*i +: 13] : q_if_not[13*i +: 13];
                queued_frames[10*i +: 10] <= r2_take[i] ? f_if_admit[10*i +: 10] : f_if_not[10*i +: 10];
            end
            r3_valid  <= r2_valid;
            r3_count  <= r2_valid & r2_count;
            r3_admit  <= r2_admit;
            r3_drop   <= r2_mask & ~r2_fits & {9{r2_valid}};
            r3_port   <= r2_port;
            r3_reason <= r2_reason;
            r3_cells  <= r2_cells;
            r3_first  <= r2_first;
            r3_bytes  <= r2_bytes;
            r3_desc   <= {r2_first, r2_len, r2_rewrite, r2_port, r2_reason};

            // counter events
            cnt_drop_q <= r3_drop;
            if (r3_valid & r3_count) begin
                cnt_valid_q  <= 1'b1;
                cnt_port_q   <= r3_port;
                cnt_reason_q <= r3_reason;
                cnt_bytes_q  <= r3_bytes;
            end else if (nc_ready) begin
                // a frame refused for want of a slot adds no bytes
                cnt_valid_q  <= 1'b1;
                cnt_port_q   <= nc_port;
                cnt_reason_q <= `MFIB_RSN_NO_CONTEXT;
                cnt_bytes_q  <= 16'd0;
            end else begin
                cnt_valid_q <= 1'b0;
            end

            // egress readers
            // up to ten last-cell reads decided before this flag rises can
            // still push, and the queue holds 64
            freeq_high <= (freeq_count >= 7'd52);
            for (i = 0; i < 9; i = i + 1) begin
                rdr_loading[i]  <= dq_fetch[i];
                rdr_loading2[i] <= rdr_loading[i];
                rdr_loading3[i] <= rdr_loading2[i];
                if (rdr_loading3[i]) begin
                    rdr_active[i]           <= (i < 8);
                    rdr_sof[i]              <= 1'b1;
                    rdr_cell[12*i +: 12]    <= dq_head[32*i+20 +: 12];
                    rdr_id[12*i +: 12]      <= dq_head[32*i+20 +: 12];
                    rdr_left[11*i +: 11]    <= dq_head[32*i+9 +: 11];
                    rdr_last[i]             <= (dq_head[32*i+9 +: 11] <= 11'd32);
                    rdr_len[11*i +: 11]     <= dq_head[32*i+9 +: 11];
                    rdr_rewrite[i]          <= dq_head[32*i+8];
                    rdr_port[3*i +: 3]      <= dq_head[32*i+5 +: 3];
                    rdr_reason[5*i +: 5]    <= dq_head[32*i +: 5];
                end
            end

            // The punt reader starts four cycles after its frame is loaded.
            // The punt unit's ready follows pq_len four cycles late, so the
            // first read of a frame is decided on room for that frame.
            pq_wait <= {pq_wait[2:0], rdr_loading3[8]};
            if (pq_wait[3])
                rdr_active[8] <= 1'b1;
            if (issue_more2)
                for (i = 0; i < 9; i = i + 1)
                    if (issue_q2 == i[3:0])
                        rdr_cell[12*i +: 12] <= link_a_reg;
            issue_more2 <= issue_more;
            issue_q2    <= issue_q;
            issue_more <= issue & ~rq_eof;
            issue_q    <= rq;
            for (i = 0; i < 9; i = i + 1) begin
                if (read_onehot_q[i]) begin
                    rdr_sof[i]           <= 1'b0;
                    rdr_left[11*i +: 11] <= rq_left - 11'd32;
                    rdr_last[i]          <= (rq_left <= 11'd64);
                    if (rq_eof)
                        rdr_active[i] <= 1'b0;
                end
            end

            m_valid  <= {m_valid[2:0], issue};
            m_q      <= {m_q[11:0], rq};
            m_sof    <= {m_sof[2:0], rq_sof};
            m_eof    <= {m_eof[2:0], rq_eof};
            m_bytes  <= {m_bytes[17:0], rq_eof ? rq_left[5:0] : 6'd32};
            m_rewrite <= {m_rewrite[2:0], rq_rewrite};
            m_len    <= {m_len[32:0], rq_rewrite ? rq_len : rq_len + 11'd4};
            m_port   <= {m_port[8:0], rq_port};
            m_reason <= {m_reason[14:0], rq_reason};

            eg_valid_q   <= (m_valid[3] & ~m_q[15]) ? (8'd1 << m_q[14:12]) : 8'd0;
            pq_valid_q   <= m_valid[3] & m_q[15];
            eg_sof_q     <= m_sof[3];
            eg_eof_q     <= m_eof[3];
            eg_bytes_q   <= m_bytes[23:18];
            eg_rewrite_q <= m_rewrite[3];
            eg_len_q     <= m_len[43:33];
            eg_port_q    <= m_port[11:9];
            eg_reason_q  <= m_reason[19:15];

            // reference count updates
            last_read     <= issue & rq_eof;
            last_read_id  <= rq_id;
            last_read_len <= rq_len;
            dec0_valid    <= last_read;
            dec0_id       <= last_read_id;
            dec0_len      <= last_read_len;
            dec1_valid <= dec0_valid;
            dec1_id    <= dec0_id;
            dec1_len   <= dec0_len;
            dec2_valid <= dec1_valid;
            dec2_id    <= dec1_id;
            dec2_len   <= dec1_len;
            dec3_valid <= dec2_valid;
            dec3_id    <= dec2_id;
            dec3_len   <= dec2_len;
            dec4_valid <= dec3_valid;
            dec4_id    <= dec3_id;
            dec4_len   <= dec3_len;
            dec5_valid <= dec4_valid;
            dec5_id    <= dec4_id;
            dec5_len   <= dec4_len;
            dec5_match1 <= dec5_valid & (dec5_id == dec4_id);
            dec5_match2 <= last1_valid & (last1_id == dec4_id);
            last1_valid <= dec5_valid;
            last1_id    <= dec5_id;
            last1_value <= dec_new;
            last1_one   <= (dec_now == 4'd2);
            last2_value <= last1_value;
            last2_one   <= last1_one;
        end
    end

    generate
        for (gp = 0; gp < 8; gp = gp + 1) begin : views
            assign hold_slot_w[gp] = hold_slot[6*gp +: 3];
            assign hold_head[gp]   = hold_valid[2*gp];
            assign head_nobuf[gp]  = fr_nobuf[8*gp + hold_slot[6*gp +: 3]];
            assign wr_prev_w[gp]   = wr_prev[12*gp +: 12];
            assign wr_cells_w[gp]  = wr_cells[6*gp +: 6];
            assign wr_first_w[gp]  = wr_first_cell[12*gp +: 12];
            assign eop_rd_w[gp]    = eop_rd[20*gp +: 20];
            assign cls_rd_w[gp]    = cls_rd[5*gp +: 5];
            assign res_rd_w[gp]    = res_rd[13*gp +: 13];
            assign chain_rd_w[gp]  = chain_rd[18*gp +: 18];
        end
        for (gp = 0; gp < 9; gp = gp + 1) begin : reader_views
            assign rdr_cell_w[gp]   = rdr_cell[12*gp +: 12];
            assign rdr_left_w[gp]   = rdr_left[11*gp +: 11];
            assign rdr_len_w[gp]    = rdr_len[11*gp +: 11];
            assign rdr_port_w[gp]   = rdr_port[3*gp +: 3];
            assign rdr_reason_w[gp] = rdr_reason[5*gp +: 5];
            assign rdr_id_w[gp]     = rdr_id[12*gp +: 12];
        end
    endgenerate

    assign slot_valid     = slot_valid_q;
    assign slot           = slot_q;
    assign eg_valid       = eg_valid_q;
    assign pq_valid       = pq_valid_q;
    assign eg_sof         = eg_sof_q;
    assign eg_eof         = eg_eof_q;
    assign eg_bytes       = eg_bytes_q;
    assign eg_rewrite     = eg_rewrite_q;
    assign eg_len         = eg_len_q;
    assign eg_port        = eg_port_q;
    assign eg_reason      = eg_reason_q;
    assign pq_len         = pq_len_q;
    assign ret_drain_done = drain_done_q;
    assign cnt_rx_valid   = cnt_valid_q;
    assign cnt_rx_port    = cnt_port_q;
    assign cnt_rx_reason  = cnt_reason_q;
    assign cnt_rx_bytes   = cnt_bytes_q;
    assign cnt_admit_drop = cnt_drop_q;

endmodule

`default_nettype wire
