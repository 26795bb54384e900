`default_nettype none
`include "mfib_defs.vh"

module mfib_host (
    input  wire          clk,
    // both are used as asynchronous resets and also pass through synchronizers
    /* verilator lint_off SYNCASYNCNET */
    input  wire          rst,
    input  wire          spi_sck,
    input  wire          spi_cs_n,
    /* verilator lint_on SYNCASYNCNET */
    input  wire          spi_mosi,
    output wire          spi_miso,
    output wire          mdc,
    output wire          mdio_o,
    output wire          mdio_oe,
    input  wire          mdio_i,
    input  wire          pll_lock,
    output reg  [11:0]   rst_req,
    input  wire [7:0]    port_in_reset,
    input  wire [7:0]    port_clk_present,
    input  wire [3:0]    dom_in_reset,
    output wire [2:0]    ta_req,
    output wire          ta_write,
    output wire [19:0]   ta_addr,
    output wire [35:0]   ta_wdata,
    input  wire [2:0]    ta_ack,
    input  wire [2:0]    ta_abort,
    input  wire [107:0]  ta_rdata,
    output wire          lk_drain_start,
    input  wire          lk_drain_done,
    output wire          ret_drain_start,
    input  wire          ret_drain_done,
    output wire [3:0]    cfg_admit_shift,
    output wire [7:0]    cfg_admit_reserve,
    output wire [15:0]   cfg_punt_rate,
    output wire [23:0]   cfg_punt_burst,
    output wire [383:0]  cfg_port_mac,
    output wire [63:0]   flt_threshold,
    output wire [31:0]   flt_range,
    output reg  [31:0]   flt_mask,
    output wire [31:0]   flt_ports,
    input  wire [31:0]   punt_status,
    input  wire [31:0]   punt_data,
    output reg           punt_data_rd,
    output reg           punt_pop,
    output reg           htx_data_wr,
    output reg  [31:0]   htx_wdata,
    output reg           htx_ctrl_wr,
    output reg  [31:0]   htx_ctrl,
    input  wire          htx_busy,
    input  wire          cnt_rx_valid,
    input  wire [2:0]    cnt_rx_port,
    input  wire [4:0]    cnt_rx_reason,
    input  wire [15:0]   cnt_rx_bytes,
    input  wire [8:0]    cnt_admit_drop,
    input  wire [7:0]    cnt_tx_frame,
    input  wire [87:0]   cnt_tx_bytes,
    input  wire          cnt_punt_rate_drop,
    input  wire          cnt_punt_frame,
    input  wire          cnt_host_tx,
    input  wire [1:0]    cnt_lookup,
    input  wire [15:0]   cnt_ttl_drop,
    input  wire [15:0]   cnt_scope_drop,
    input  wire [7:0]    cnt_scope_in
);

    localparam CMD_NOP        = 8'h00;
    localparam CMD_REG_WRITE  = 8'h10;
    localparam CMD_REG_WFIFO  = 8'h11;
    localparam CMD_REG_READ   = 8'h20;
    localparam CMD_REG_RFIFO  = 8'h21;
    localparam CMD_TAB_WRITE  = 8'h30;
    localparam CMD_TAB_READ   = 8'h31;

    localparam ADDR_STATUS_CLEAR = 16'h0003;
    localparam ADDR_DRAIN_CTRL   = 16'h0006;
    localparam ADDR_PUNT_DATA    = 16'h0031;

    localparam KIND_WRITE = 2'd0, KIND_READ = 2'd1, KIND_DRAIN = 2'd2, KIND_CLEAR = 2'd3;
    localparam ADDR_TABLE_CTRL   = 16'h0009;

    // register writes are decoded when they are issued and arrive one-hot
    localparam W_STATUS_CLEAR = 0, W_RESET = 1, W_COUNTER = 2, W_MDIO = 3, W_ADMIT = 4;
    localparam W_PUNT_RATE = 5, W_PUNT_BURST = 6, W_PUNT_POP = 7, W_HTX_DATA = 8;
    localparam W_HTX_CTRL = 9, W_MAC = 10, W_TTL = 26, W_SCOPE = 34, W_COUNT = 38;

    function [W_COUNT-1:0] write_select(input [15:0] address);
        begin
            write_select = {W_COUNT{1'b0}};
            write_select[W_STATUS_CLEAR] = (address == ADDR_STATUS_CLEAR);
            write_select[W_RESET]        = (address == 16'h0004);
            write_select[W_COUNTER]      = (address == 16'h000A);
            write_select[W_MDIO]         = (address == 16'h0010);
            write_select[W_ADMIT]        = (address == 16'h0020);
            write_select[W_PUNT_RATE]    = (address == 16'h0021);
            write_select[W_PUNT_BURST]   = (address == 16'h0022);
            write_select[W_PUNT_POP]     = (address == 16'h0032);
            write_select[W_HTX_DATA]     = (address == 16'h0038);
            write_select[W_HTX_CTRL]     = (address == 16'h0039);
            if (address[15:4] == 12'h004)
                write_select[W_MAC + address[3:0]] = 1'b1;
            if (address[15:3] == 13'h000A)
                write_select[W_TTL + {2'd0, address[2:0]}] = 1'b1;
            if (address[15:2] == 14'h0016)
                write_select[W_SCOPE + {4'd0, address[1:0]}] = 1'b1;
        end
    endfunction

    // spi side
    wire [10:0] ring_raddr;
    wire [7:0]  ring_rdata;
    wire [11:0] wptr_gray;
    wire [15:0] edge_gray;
    wire [7:0]  first_byte;
    reg         ring_stop;
    reg  [11:0] last_end;
    reg         rewind_pending;
    reg  [7:0]  status_frozen;
    reg  [3:0]  rbuf_we;
    reg  [23:0] rbuf_waddr;
    reg  [31:0] rbuf_wdata;

    mfib_host_spi spi (
        .spi_sck       (spi_sck),
        .spi_cs_n      (spi_cs_n),
        .spi_mosi      (spi_mosi),
        .spi_miso      (spi_miso),
        .clk           (clk),
        .ring_raddr    (ring_raddr),
        .ring_rdata    (ring_rdata),
        .wptr_gray     (wptr_gray),
        .edge_gray     (edge_gray),
        .first_byte    (first_byte),
        .ring_stop     (ring_stop),
        .ring_base     (last_end),
        .ring_rewind   (rewind_pending),
        .status_frozen (status_frozen),
        .rbuf_we       (rbuf_we),
        .rbuf_waddr    (rbuf_waddr),
        .rbuf_wdata    (rbuf_wdata)
    );

    // crossings from the sck domain. The pointers are gray coded, and they
    // are taken as a transfer end only after cs_n is seen high, when they
    // have been still for at least 40 ns.
    wire        cs_high;
    wire        pll_locked;
    wire [11:0] wptr_gray_sync;
    wire [15:0] edge_gray_sync;

    mfib_sync sync_cs   (.clk(clk), .d(spi_cs_n), .q(cs_high));
    mfib_sync sync_lock (.clk(clk), .d(pll_lock), .q(pll_locked));
    mfib_sync #(.WIDTH(12)) sync_wptr  (.clk(clk), .d(wptr_gray), .q(wptr_gray_sync));
    mfib_sync #(.WIDTH(16)) sync_edges (.clk(clk), .d(edge_gray), .q(edge_gray_sync));

    // gray to binary in two steps: the xor of each bit with the bits above
    // it in its own nibble, then with the parity of every higher nibble
    reg [11:0] wptr_part, wptr_seen;
    reg [2:0]  wptr_nibble;
    reg [15:0] edges_part, edges_seen;
    reg [3:0]  edges_nibble;
    integer    k, m;

    always @(posedge clk) begin
        for (k = 0; k < 12; k = k + 1) begin
            wptr_part[k] <= ^((wptr_gray_sync >> k) & (12'hF >> (k % 4)));
            wptr_seen[k] <= wptr_part[k] ^ (^(wptr_nibble >> (k / 4 + 1)));
        end
        for (k = 0; k < 3; k = k + 1)
            wptr_nibble[k] <= ^wptr_gray_sync[4*k +: 4];
        for (k = 0; k < 16; k = k + 1) begin
            edges_part[k] <= ^((edge_gray_sync >> k) & (16'hF >> (k % 4)));
            edges_seen[k] <= edges_part[k] ^ (^(edges_nibble >> (k / 4 + 1)));
        end
        for (k = 0; k < 4; k = k + 1)
            edges_nibble[k] <= ^edge_gray_sync[4*k +: 4];
    end

    // transfer boundaries. The counts are compared a few cycles after cs_n
    // is seen high, so every step between the pointers and the push is
    // registered.
    localparam T_RESYNC = 3'd0, T_IDLE = 3'd1, T_XFER = 3'd2, T_SETTLE = 3'd3, T_END = 3'd4;

    reg  [2:0]  track;
    reg  [1:0]  track_wait;
    reg  [15:0] last_edges;
    reg  [15:0] xfer_edges;
    reg  [11:0] xfer_bytes;
    reg         xfer_short, xfer_lost, xfer_empty;
    reg         first_nop, first_is_read;
    reg         short_flag, bad_flag, overflow_flag;
    reg  [23:0] xfer_fifo [0:7];
    reg  [3:0]  fifo_wr, fifo_rd;
    wire        fifo_empty = (fifo_wr == fifo_rd);
    wire        fifo_full  = (fifo_wr == {~fifo_rd[3], fifo_rd[2:0]});
    wire [23:0] fifo_head  = xfer_fifo[fifo_rd[2:0]];
    wire        fifo_push  = (track == T_END) && !xfer_short && !xfer_lost &&
                             !xfer_empty && !fifo_full;
    // a NOP has no effect to lose, so discarding one raises no flag
    wire        raise_short    = (track == T_END) && xfer_short;
    wire        raise_overflow = (track == T_END) && !first_nop &&
                                 (xfer_lost || (!xfer_empty && fifo_full && !xfer_short));
    // a read command discarded at its end cancels every earlier result. The
    // command byte is known once the transfer has a whole byte.
    wire        read_discard   = (track == T_END) && !fifo_push && first_is_read &&
                                 (xfer_edges[15:3] != 13'd0);
    wire        status_clear;
    reg         set_bad;
    reg  [7:0]  short_later, overflow_later, void_later;
    reg         short_later_cur, overflow_later_cur, void_cur;
    reg         read_discarded;
    wire        fifo_pop;

    // After a discard the sck side moves its pointer back to last_end at the
    // next transfer's first falling edge, a jump that the gray crossing can
    // show as a mixture of the two values. Until the pointer is seen at
    // last_end, last_end stands in for it.
    wire [11:0] wptr_live = rewind_pending ? last_end : wptr_seen;

    always @(posedge clk) begin
        xfer_edges    <= edges_seen - last_edges;
        xfer_bytes    <= wptr_live - last_end;
        xfer_short    <= (xfer_edges[2:0] != 3'd0);
        xfer_lost     <= (xfer_edges[15:3] != {1'b0, xfer_bytes});
        xfer_empty    <= (xfer_bytes == 12'd0);
        first_nop     <= (first_byte == CMD_NOP);
        first_is_read <= (first_byte == CMD_REG_READ) || (first_byte == CMD_REG_RFIFO) ||
                         (first_byte == CMD_TAB_READ);
    end

    always @(posedge clk) begin
        if (fifo_push)
            xfer_fifo[fifo_wr[2:0]] <= {last_end, wptr_seen};
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            track          <= T_RESYNC;
            track_wait     <= 2'd0;
            last_end       <= 12'd0;
            rewind_pending <= 1'b0;
            last_edges    <= 16'd0;
            fifo_wr       <= 4'd0;
            short_flag    <= 1'b0;
            bad_flag      <= 1'b0;
            overflow_flag <= 1'b0;
        end else begin
            case (track)
                T_RESYNC:
                    // a transfer that was running during the reset is dropped
                    if (cs_high) begin
                        last_end       <= wptr_seen;
                        last_edges     <= edges_seen;
                        rewind_pending <= 1'b0;
                        track          <= T_IDLE;
                    end
                T_IDLE:
                    if (!cs_high)
                        track <= T_XFER;
                T_XFER:
                    if (cs_high) begin
                        track_wait <= 2'd3;
                        track      <= T_SETTLE;
                    end
                T_SETTLE:
                    if (track_wait == 2'd0)
                        track <= T_END;
                    else
                        track_wait <= track_wait - 2'd1;
                // a discarded transfer gives its bytes back to the ring
                default: begin
                    if (fifo_push) begin
                        fifo_wr  <= fifo_wr + 4'd1;
                        last_end <= wptr_seen;
                    end else if (!xfer_empty) begin
                        rewind_pending <= 1'b1;
                    end
                    last_edges <= edges_seen;
                    track      <= T_IDLE;
                end
            endcase

            if (track != T_END && rewind_pending && wptr_seen == last_end)
                rewind_pending <= 1'b0;

            // a flag raised in the cycle of a clear comes from a later
            // transfer, so it wins
            if (status_clear && !short_later_cur)
                short_flag <= 1'b0;
            if (raise_short)
                short_flag <= 1'b1;
            if (status_clear && !overflow_later_cur)
                overflow_flag <= 1'b0;
            if (raise_overflow)
                overflow_flag <= 1'b1;
            if (status_clear)
                bad_flag <= 1'b0;
            if (set_bad)
                bad_flag <= 1'b1;
        end
    end

    // HOST_STATUS_CLEAR keeps a flag raised by a transfer that ended after
    // its own. Each waiting transfer and the one being executed has a bit
    // per flag that is set when a later transfer raises the flag, and the
    // clear looks at the bit of its own transfer.
    //
    // A read command discarded at its end marks every read command before
    // it in the same way, so that none of them sets READ_READY.
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            short_later        <= 8'd0;
            overflow_later     <= 8'd0;
            void_later         <= 8'd0;
            short_later_cur    <= 1'b0;
            overflow_later_cur <= 1'b0;
            void_cur           <= 1'b0;
            read_discarded     <= 1'b0;
        end else begin
            if (fifo_push) begin
                short_later[fifo_wr[2:0]]    <= 1'b0;
                overflow_later[fifo_wr[2:0]] <= 1'b0;
                void_later[fifo_wr[2:0]]     <= 1'b0;
            end
            if (raise_short)
                short_later <= 8'hFF;
            if (raise_overflow)
                overflow_later <= 8'hFF;
            if (read_discard)
                void_later <= 8'hFF;

            if (fifo_pop) begin
                short_later_cur    <= short_later[fifo_rd[2:0]];
                overflow_later_cur <= overflow_later[fifo_rd[2:0]];
                void_cur           <= void_later[fifo_rd[2:0]];
            end
            if (raise_short)
                short_later_cur <= 1'b1;
            if (raise_overflow)
                overflow_later_cur <= 1'b1;
            if (read_discard)
                void_cur <= 1'b1;
            read_discarded <= read_discard;
        end
    end

    // command processor
    localparam P_IDLE    = 4'd0,  P_CMD     = 4'd1,  P_SCAN    = 4'd2,  P_ADDR    = 4'd3;
    localparam P_WDATA   = 4'd4,  P_WISSUE  = 4'd5,  P_COUNT   = 4'd6,  P_RSTART  = 4'd7;
    localparam P_RWAIT   = 4'd8,  P_RISSUE  = 4'd9,  P_RDRAIN  = 4'd10, P_REC     = 4'd11;
    localparam P_TPUSH   = 4'd12, P_TRSTART = 4'd13, P_TRPUSH  = 4'd14;

    reg  [3:0]  pstate;
    reg  [11:0] cur_ptr, xfer_start, xfer_end;
    reg  [7:0]  cmd;
    reg  [2:0]  rec_off;
    reg  [2:0]  part;
    reg  [15:0] reg_addr;
    reg  [31:0] word;
    // bits 5:4 of a record's first byte are only checked, never stored
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [63:0] record;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [6:0]  issued, left;
    reg         left_one;
    reg  [1:0]  gap;
    reg  [2:0]  settle;
    reg         scan_bad, scan_top;
    reg  [7:0]  serial;
    reg  [W_COUNT-1:0] reg_wsel, wsel_next;
    reg  [31:0] reg_wdata;
    reg         rd_en;
    reg  [15:0] rd_addr;
    reg         rd_punt;
    reg         step_addr;
    reg  [5:0]  rd_index;
    reg         ready_clear, ready_set;

    // The ring address comes from a register and the byte is registered
    // once more after the EBR, so a byte arrives three cycles after its
    // pointer moved. It is used a cycle later still, so the checks on it
    // below can be registered as well.
    reg  [7:0]  rx_byte;
    reg  [2:0]  moved;
    wire        byte_fresh = (moved == 3'd0);
    // registered, and valid by the time a byte is fresh
    reg  [11:0] xfer_len, end_before;
    reg         last_byte;
    reg         len_write_ok, len_read_ok, len_table_write_ok, len_table_read_ok;
    reg         byte_nop, byte_write, byte_read, byte_table_write, byte_table_read, byte_step;
    reg         byte_zero, byte_one, byte_over, byte_bad;
    wire        at_end    = (cur_ptr == xfer_end);
    wire        rbuf_free;
    wire        table_full, table_busy;

    reg         consume, jump;
    reg  [11:0] jump_to;
    reg         scan_fail;

    wire byte_state = (pstate == P_CMD) || (pstate == P_SCAN) || (pstate == P_ADDR) ||
                      (pstate == P_WDATA) || (pstate == P_COUNT) || (pstate == P_REC);

    assign fifo_pop = (pstate == P_IDLE) && !fifo_empty;

    always @* begin
        consume = 1'b0;
        jump    = 1'b0;
        jump_to = xfer_start + 12'd1;
        if (!byte_state || byte_fresh) case (pstate)
            P_IDLE: begin
                jump    = !fifo_empty;
                jump_to = fifo_head[23:12];
            end
            P_CMD, P_ADDR, P_WDATA, P_COUNT, P_REC:
                consume = 1'b1;
            P_SCAN: begin
                consume = 1'b1;
                jump    = last_byte;
            end
            default: ;
        endcase
    end

    wire [11:0] cur_next = jump ? jump_to : cur_ptr + {11'd0, consume};

    assign ring_raddr = cur_ptr[10:0];

    always @(posedge clk) begin
        rx_byte    <= ring_rdata;
        xfer_len   <= xfer_end - xfer_start;
        end_before <= xfer_end - 12'd1;
        last_byte  <= (cur_ptr == end_before);

        // reg_addr is still for at least the four data bytes before a write
        wsel_next <= write_select(reg_addr);

        len_write_ok       <= (xfer_len >= 12'd7 && xfer_len[1:0] == 2'd3);
        len_read_ok        <= (xfer_len == 12'd4);
        len_table_write_ok <= (xfer_len >= 12'd9 && xfer_len[2:0] == 3'd1);
        len_table_read_ok  <= (xfer_len == 12'd5);

        byte_nop         <= (rx_byte == CMD_NOP);
        byte_write       <= (rx_byte == CMD_REG_WRITE) || (rx_byte == CMD_REG_WFIFO);
        byte_read        <= (rx_byte == CMD_REG_READ) || (rx_byte == CMD_REG_RFIFO);
        byte_step        <= (rx_byte == CMD_REG_WRITE) || (rx_byte == CMD_REG_READ);
        byte_table_write <= (rx_byte == CMD_TAB_WRITE);
        byte_table_read  <= (rx_byte == CMD_TAB_READ);
        byte_zero        <= (rx_byte == 8'd0);
        byte_one         <= (rx_byte == 8'd1);
        byte_over        <= (rx_byte > 8'd64);
        byte_bad         <= scan_fail;
    end

    always @(posedge clk or posedge rst) begin
        if (rst)
            moved <= 3'b111;
        else
            moved <= {moved[1:0], consume || jump};
    end

    // table records
    wire [1:0]  rec_target  = record[63:62];
    wire [19:0] rec_addr    = {record[59:56], record[55:40]};
    wire [1:0]  trd_target  = record[31:30];
    wire [19:0] trd_sum     = {record[27:24], record[23:8]} + {15'd0, issued[4:0]};
    wire [19:0] trd_addr    = (trd_target == `MFIB_TGT_TOP) ? {8'd0, trd_sum[11:0]} : trd_sum;

    reg         tq_push;
    reg  [1:0]  tq_kind, tq_target;
    reg  [19:0] tq_addr;
    reg  [35:0] tq_data;
    reg  [4:0]  tq_index;
    reg         tq_last;

    // DRAIN_CTRL and TABLE_CTRL take their turn in the table queue. The
    // address compares are kept in flags that are set with reg_addr.
    reg  addr_drain, addr_table_ctrl, addr_punt;
    wire queued_reg = word[0] && (addr_drain || addr_table_ctrl);

    // the cycles in which a register access is executed. The core reset is
    // sampled at the end of them, and a punt or host transmit access is
    // refused if it was set.
    wire write_issue = (pstate == P_WISSUE) && !queued_reg;
    wire read_issue  = (pstate == P_RISSUE) && (gap == 2'd0);
    wire [15:0] addr_loaded = {reg_addr[7:0], rx_byte};

    always @* begin
        tq_push   = 1'b0;
        tq_kind   = KIND_WRITE;
        tq_target = rec_target;
        tq_addr   = rec_addr;
        tq_data   = {record[35:32], record[31:0]};
        tq_index  = issued[4:0];
        tq_last   = 1'b0;
        case (pstate)
            P_WISSUE:
                if (queued_reg) begin
                    tq_push = !table_full;
                    tq_kind = addr_drain ? KIND_DRAIN : KIND_CLEAR;
                end
            P_TPUSH:
                tq_push = !table_full;
            P_TRPUSH: begin
                tq_push   = !table_full;
                tq_kind   = KIND_READ;
                tq_target = trd_target;
                tq_addr   = trd_addr;
                tq_last   = left_one;
            end
            default: ;
        endcase
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            pstate      <= P_IDLE;
            issued      <= 7'd0;
            addr_drain  <= 1'b0;
            cur_ptr     <= 12'd0;
            xfer_start  <= 12'd0;
            xfer_end    <= 12'd0;
            fifo_rd     <= 4'd0;
            serial      <= 8'd0;
            reg_wsel    <= {W_COUNT{1'b0}};
            rd_en       <= 1'b0;
            set_bad     <= 1'b0;
            ready_clear <= 1'b0;
            ready_set   <= 1'b0;
        end else begin
            cur_ptr     <= cur_next;
            reg_wsel    <= {W_COUNT{1'b0}};
            rd_en       <= 1'b0;
            set_bad     <= 1'b0;
            ready_clear <= 1'b0;
            ready_set   <= 1'b0;
            if (consume)
                rec_off <= rec_off + 3'd1;

            if (!byte_state || byte_fresh) case (pstate)
                P_IDLE:
                    if (fifo_pop) begin
                        fifo_rd    <= fifo_rd + 4'd1;
                        xfer_start <= fifo_head[23:12];
                        xfer_end   <= fifo_head[11:0];
                        rec_off    <= 3'd7;
                        pstate     <= P_CMD;
                    end

                P_CMD: begin
                    cmd       <= rx_byte;
                    step_addr <= byte_step;
                    part     <= 3'd0;
                    scan_bad <= 1'b0;
                    pstate   <= P_IDLE;
                    if ((byte_write && len_write_ok) || (byte_read && len_read_ok))
                        pstate <= P_ADDR;
                    else if ((byte_table_write && len_table_write_ok) ||
                             (byte_table_read && len_table_read_ok))
                        pstate <= P_SCAN;
                    else if (!byte_nop)
                        set_bad <= 1'b1;

                    // a bad read command also cancels the result before it
                    if ((byte_read && !len_read_ok) || (byte_table_read && !len_table_read_ok)) begin
                        serial      <= serial + 8'd1;
                        ready_clear <= 1'b1;
                    end
                end

                // check every record before any of them is queued
                P_SCAN: begin
                    if (byte_bad)
                        scan_bad <= 1'b1;
                    if (rec_off == 3'd0)
                        scan_top <= (rx_byte[7:6] == `MFIB_TGT_TOP);
                    if (last_byte) begin
                        part   <= 3'd0;
                        issued <= 7'd0;
                        if (scan_bad || byte_bad) begin
                            set_bad <= 1'b1;
                            pstate  <= P_IDLE;
                            if (cmd == CMD_TAB_READ) begin
                                serial      <= serial + 8'd1;
                                ready_clear <= 1'b1;
                            end
                        end else begin
                            pstate <= P_REC;
                        end
                    end
                end

                P_ADDR: begin
                    reg_addr        <= addr_loaded;
                    addr_drain      <= (addr_loaded == ADDR_DRAIN_CTRL);
                    addr_table_ctrl <= (addr_loaded == ADDR_TABLE_CTRL);
                    addr_punt       <= (addr_loaded == ADDR_PUNT_DATA);
                    part            <= part + 3'd1;
                    if (part == 3'd1) begin
                        part   <= 3'd0;
                        pstate <= (cmd == CMD_REG_READ || cmd == CMD_REG_RFIFO) ? P_COUNT : P_WDATA;
                    end
                end

                P_WDATA: begin
                    word <= {word[23:0], rx_byte};
                    part <= part + 3'd1;
                    if (part == 3'd3) begin
                        part   <= 3'd0;
                        pstate <= P_WISSUE;
                    end
                end

                P_WISSUE:
                    if (!(queued_reg && table_full)) begin
                        if (write_issue)
                            reg_wsel <= wsel_next;
                        reg_wdata <= word;
                        if (step_addr) begin
                            reg_addr        <= reg_addr + 16'd1;
                            addr_drain      <= (reg_addr == ADDR_DRAIN_CTRL - 16'd1);
                            addr_table_ctrl <= (reg_addr == ADDR_TABLE_CTRL - 16'd1);
                            addr_punt       <= (reg_addr == ADDR_PUNT_DATA - 16'd1);
                        end
                        pstate <= at_end ? P_IDLE : P_WDATA;
                    end

                P_COUNT:
                    if (byte_over) begin
                        set_bad     <= 1'b1;
                        serial      <= serial + 8'd1;
                        ready_clear <= 1'b1;
                        pstate      <= P_IDLE;
                    end else begin
                        left     <= byte_zero ? 7'd64 : rx_byte[6:0];
                        left_one <= byte_one;
                        pstate   <= P_RSTART;
                    end

                P_RSTART: begin
                    serial      <= serial + 8'd1;
                    ready_clear <= 1'b1;
                    issued      <= 7'd0;
                    gap         <= 2'd0;
                    pstate      <= P_RWAIT;
                end

                // the read buffer is refilled only when no transfer can be
                // reading it with READ_READY shown as set
                P_RWAIT:
                    if (rbuf_free && !ready_clear)
                        pstate <= P_RISSUE;

                P_RISSUE:
                    if (!read_issue) begin
                        gap <= gap - 2'd1;
                    end else begin
                        rd_en    <= 1'b1;
                        rd_addr  <= reg_addr;
                        rd_punt  <= addr_punt;
                        rd_index <= issued[5:0];
                        issued   <= issued + 7'd1;
                        left     <= left - 7'd1;
                        left_one <= (left == 7'd2);
                        // punt_data needs three cycles to show the next word
                        if (addr_punt)
                            gap <= 2'd3;
                        if (step_addr) begin
                            reg_addr        <= reg_addr + 16'd1;
                            addr_drain      <= (reg_addr == ADDR_DRAIN_CTRL - 16'd1);
                            addr_table_ctrl <= (reg_addr == ADDR_TABLE_CTRL - 16'd1);
                            addr_punt       <= (reg_addr == ADDR_PUNT_DATA - 16'd1);
                        end
                        if (left_one) begin
                            settle <= 3'd6;
                            pstate <= P_RDRAIN;
                        end
                    end

                P_RDRAIN:
                    if (settle == 3'd0) begin
                        ready_set <= !void_cur;
                        pstate    <= P_IDLE;
                    end else begin
                        settle <= settle - 3'd1;
                    end

                P_REC: begin
                    record <= {record[55:0], rx_byte};
                    part   <= part + 3'd1;
                    if (cmd == CMD_TAB_WRITE && part == 3'd7) begin
                        part   <= 3'd0;
                        pstate <= P_TPUSH;
                    end else if (cmd == CMD_TAB_READ && part == 3'd3) begin
                        part   <= 3'd0;
                        pstate <= P_TRSTART;
                    end
                end

                P_TPUSH:
                    if (!table_full)
                        pstate <= at_end ? P_IDLE : P_REC;

                P_TRSTART: begin
                    serial      <= serial + 8'd1;
                    ready_clear <= 1'b1;
                    left        <= (record[7:0] == 8'd0) ? 7'd32 : record[6:0];
                    left_one    <= (record[7:0] == 8'd1);
                    issued      <= 7'd0;
                    pstate      <= P_TRPUSH;
                end

                P_TRPUSH:
                    if (!table_full) begin
                        issued   <= issued + 7'd1;
                        left     <= left - 7'd1;
                        left_one <= (left == 7'd2);
                        if (left_one)
                            pstate <= P_IDLE;
                    end

                default:
                    pstate <= P_IDLE;
            endcase
        end
    end

    // The counter block takes its own copy of the read address, with the
    // address blocks decoded, and the filter counters a copy of the port
    // bits (6:4) of their own, so no address decode is shared between the
    // register muxes and the parts of the counter block. keep stops yosys
    // from merging the copies.
    //
    // The counter block sits beside the lookup unit and registers the copy
    // once more on arrival, so the copy must hold the address of a read in
    // its issue cycle. It follows the value that reg_addr takes next, which
    // a read command changes only by the step at an issue.
    reg  [7:0]  cnt_addr;
    reg  [2:0]  cnt_filter_port;
    reg         cnt_in_rx, cnt_in_tx, cnt_in_misc;

    wire [15:0] cnt_next = (read_issue && step_addr) ? reg_addr + 16'd1 : reg_addr;

    (* keep *)
    always @(posedge clk) begin
        cnt_addr        <= cnt_next[7:0];
        cnt_filter_port <= cnt_next[6:4];
        cnt_in_rx       <= (cnt_next[15:8] == 8'h01);
        cnt_in_tx       <= (cnt_next[15:7] == 9'h004);
        cnt_in_misc     <= (cnt_next[15:3] == 13'h0050);
    end

`ifndef SYNTHESIS
    always @(posedge clk) begin
        if (!rst && read_issue && cnt_addr != reg_addr[7:0])
            $fatal(1, "mfib_host: counter address copy %h behind reg_addr %h at a read issue",
                   cnt_addr, reg_addr);
    end
`endif

    always @* begin
        scan_fail = 1'b0;
        case (rec_off)
            3'd0: scan_fail = (rx_byte[7:6] == 2'd3) || (rx_byte[5:4] != 2'd0) ||
                              (rx_byte[7:6] == `MFIB_TGT_TOP && rx_byte[3:0] != 4'd0);
            3'd1: scan_fail = scan_top && (rx_byte[7:4] != 4'd0);
            3'd3: scan_fail = (cmd == CMD_TAB_WRITE) ? (rx_byte[7:4] != 4'd0) : (rx_byte > 8'd32);
            default: scan_fail = 1'b0;
        endcase
    end

    // The oldest byte still needed is the start of the transfer being
    // executed, else of the oldest queued one, else of the next to arrive.
    // Taken a cycle late it only makes the ring look fuller, and the lag is
    // far inside the 320 ns of one byte.
    wire [11:0] oldest = (pstate != P_IDLE) ? xfer_start :
                         !fifo_empty        ? fifo_head[23:12] : last_end;
    reg  [11:0] oldest_q, ring_used;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            oldest_q  <= 12'd0;
            ring_used <= 12'd0;
            ring_stop <= 1'b0;
        end else if (track == T_RESYNC) begin
            oldest_q  <= wptr_seen;
            ring_used <= 12'd0;
            ring_stop <= 1'b0;
        end else begin
            oldest_q  <= oldest;
            ring_used <= wptr_live - oldest_q;
            ring_stop <= (ring_used >= 12'd2047);
        end
    end

    // read commands queued or running, so READ_READY is hidden from the
    // first status byte after such a command
    wire       cmd_is_read   = (cmd == CMD_REG_READ) || (cmd == CMD_REG_RFIFO) ||
                               (cmd == CMD_TAB_READ);
    reg        proc_active;
    reg  [3:0] reads_pending;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            proc_active   <= 1'b0;
            reads_pending <= 4'd0;
        end else begin
            proc_active   <= (pstate != P_IDLE);
            reads_pending <= reads_pending + {3'd0, fifo_push && first_is_read}
                                           - {3'd0, proc_active && pstate == P_IDLE && cmd_is_read};
        end
    end

    // registers
    reg         read_ready;
    reg  [1:0]  table_ready_q;
    reg         counter_clear;
    reg         mdio_start;
    reg  [26:0] mdio_ctrl;
    wire        mdio_busy;
    reg  [3:0]  admit_shift;
    reg  [7:0]  admit_reserve;
    reg  [15:0] punt_rate;
    reg  [23:0] punt_burst;
    reg  [15:0] mac_hi [0:7];
    reg  [31:0] mac_lo [0:7];
    reg  [7:0]  ttl_threshold [0:7];
    reg  [7:0]  scope_range [0:3];
    reg  [4:0]  scope_length [0:3];
    reg  [7:0]  scope_ports [0:3];
    reg         refused;

    // Domain status lands in a register beside the host. Bit 0 is rst_core
    // itself, so core_in_reset shows the core reset of the cycle in which
    // the access now in reg_wsel or rd_en was issued.
    reg  [3:0]  dom_q;
    wire        core_in_reset = dom_q[0];

    always @(posedge clk)
        dom_q <= dom_in_reset;

    wire punt_write = reg_wsel[W_PUNT_POP] || reg_wsel[W_HTX_DATA] || reg_wsel[W_HTX_CTRL];
    wire refuse     = core_in_reset && (punt_write || (rd_en && rd_punt));

    assign status_clear = reg_wsel[W_STATUS_CLEAR];

    function [7:0] scope_mask(input [4:0] length);
        begin
            if (length <= 5'd8)
                scope_mask = 8'h00;
            else if (length >= 5'd16)
                scope_mask = 8'hFF;
            else
                scope_mask = ~(8'hFF >> (length[3:0] - 4'd8));
        end
    endfunction

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            rst_req        <= 12'd0;
            punt_pop       <= 1'b0;
            htx_data_wr    <= 1'b0;
            htx_ctrl_wr    <= 1'b0;
            htx_wdata      <= 32'd0;
            htx_ctrl       <= 32'd0;
            counter_clear  <= 1'b0;
            refused        <= 1'b0;
            mdio_start     <= 1'b0;
            mdio_ctrl      <= 27'd0;
            admit_shift    <= 4'd1;
            admit_reserve  <= 8'h60;
            punt_rate      <= 16'h0080;
            punt_burst     <= 24'h002000;
            for (m = 0; m < 8; m = m + 1) begin
                mac_hi[m] <= 16'd0;
                mac_lo[m] <= 32'd0;
                ttl_threshold[m] <= 8'd0;
            end
            for (m = 0; m < 4; m = m + 1) begin
                scope_range[m]  <= 8'd0;
                scope_length[m] <= 5'd0;
                scope_ports[m]  <= 8'd0;
            end
            flt_mask <= 32'd0;
        end else begin
            rst_req        <= 12'd0;
            punt_pop       <= 1'b0;
            htx_data_wr    <= 1'b0;
            htx_ctrl_wr    <= 1'b0;
            counter_clear  <= 1'b0;
            mdio_start     <= 1'b0;
            if (status_clear)
                refused <= 1'b0;
            if (refuse)
                refused <= 1'b1;
            if (reg_wsel[W_RESET])
                rst_req <= reg_wdata[11:0];
            if (reg_wsel[W_COUNTER])
                counter_clear <= reg_wdata[0];
            if (reg_wsel[W_MDIO] & ~mdio_busy) begin
                mdio_ctrl  <= reg_wdata[26:0];
                mdio_start <= reg_wdata[31];
            end
            if (reg_wsel[W_ADMIT]) begin
                admit_shift   <= reg_wdata[3:0];
                admit_reserve <= reg_wdata[15:8];
            end
            if (reg_wsel[W_PUNT_RATE])
                punt_rate <= reg_wdata[15:0];
            if (reg_wsel[W_PUNT_BURST])
                punt_burst <= reg_wdata[23:0];
            if (reg_wsel[W_PUNT_POP] && !core_in_reset)
                punt_pop <= reg_wdata[0];
            if (reg_wsel[W_HTX_DATA] && !core_in_reset) begin
                htx_data_wr <= 1'b1;
                htx_wdata   <= reg_wdata;
            end
            if (reg_wsel[W_HTX_CTRL] && !core_in_reset) begin
                htx_ctrl_wr <= 1'b1;
                htx_ctrl    <= reg_wdata;
            end
            for (m = 0; m < 8; m = m + 1) begin
                if (reg_wsel[W_MAC + 2*m])
                    mac_hi[m] <= reg_wdata[15:0];
                if (reg_wsel[W_MAC + 2*m + 1])
                    mac_lo[m] <= reg_wdata;
                if (reg_wsel[W_TTL + m])
                    ttl_threshold[m] <= reg_wdata[7:0];
            end
            for (m = 0; m < 4; m = m + 1) begin
                if (reg_wsel[W_SCOPE + m]) begin
                    scope_range[m]     <= reg_wdata[7:0];
                    scope_length[m]    <= reg_wdata[20:16];
                    scope_ports[m]     <= reg_wdata[31:24];
                    flt_mask[8*m +: 8] <= scope_mask(reg_wdata[20:16]);
                end
            end
        end
    end

`ifndef SYNTHESIS
    // A pulse to the punt unit goes out two cycles after its issue cycle,
    // which saw the core out of reset. A RESET_CTRL write raises rst_core
    // in the third cycle after its own issue cycle, and the next register
    // access is issued at least 16 cycles after it, so no pulse can meet
    // the core in reset.
    always @(posedge clk) begin
        if (dom_in_reset[0] && (punt_pop || htx_data_wr || htx_ctrl_wr || punt_data_rd))
            $fatal(1, "mfib_host: punt or host transmit access sent during a core reset");
    end
`endif

    assign cfg_admit_shift   = admit_shift;
    assign cfg_admit_reserve = admit_reserve;
    assign cfg_punt_rate     = punt_rate;
    assign cfg_punt_burst    = punt_burst;

    genvar port, boundary;
    generate
        for (port = 0; port < 8; port = port + 1) begin : mac
            assign cfg_port_mac[48*port +: 48] = {mac_hi[port], mac_lo[port]};
            assign flt_threshold[8*port +: 8]  = ttl_threshold[port];
        end
        for (boundary = 0; boundary < 4; boundary = boundary + 1) begin : scope
            assign flt_range[8*boundary +: 8] = scope_range[boundary];
            assign flt_ports[8*boundary +: 8] = scope_ports[boundary];
        end
    endgenerate

    // units
    wire        abort_flag;
    wire [7:0]  aborted;
    wire [15:0] completed;
    wire        res_valid, res_last;
    wire [4:0]  res_index;
    wire [35:0] res_data;
    wire [7:0]  res_serial;
    reg         res_done;
    wire        drain_start;

    // DRAIN_STATUS reads zero from the DRAIN_CTRL write until the drain of
    // the latest write has started and its done signals have fallen and
    // risen again, so a superseded drain never reads as done
    reg  [5:0]  drains_queued;
    reg         drain_started_1;
    wire        drain_pushed = tq_push && !table_full && tq_kind == KIND_DRAIN;
    wire [1:0]  drain_status = (drains_queued == 6'd0 && !drain_start && !drain_started_1) ?
                               {ret_drain_done, lk_drain_done} : 2'b00;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            drains_queued   <= 6'd0;
            drain_started_1 <= 1'b0;
        end else begin
            drain_started_1 <= drain_start;
            drains_queued   <= drains_queued + {5'd0, drain_pushed} - {5'd0, drain_start};
        end
    end

    mfib_host_table table_queue (
        .clk         (clk),
        .rst         (rst),
        .push        (tq_push),
        .push_kind   (tq_kind),
        .push_target (tq_target),
        .push_addr   (tq_addr),
        .push_data   (tq_data),
        .push_index  (tq_index),
        .push_last   (tq_last),
        .push_serial (serial),
        .full        (table_full),
        .busy        (table_busy),
        .abort_flag  (abort_flag),
        .aborted     (aborted),
        .completed   (completed),
        .res_valid   (res_valid),
        .res_index   (res_index),
        .res_data    (res_data),
        .res_last    (res_last),
        .res_serial  (res_serial),
        .res_done    (res_done),
        .drain_start (drain_start),
        .ta_req      (ta_req),
        .ta_write    (ta_write),
        .ta_addr     (ta_addr),
        .ta_wdata    (ta_wdata),
        .ta_ack      (ta_ack),
        .ta_abort    (ta_abort),
        .ta_rdata    (ta_rdata)
    );

    assign lk_drain_start  = drain_start;
    assign ret_drain_start = drain_start;

    wire [31:0] counter_data;
    wire [31:0] counter_hi;

    mfib_host_counters counters (
        .clk                (clk),
        .rst                (rst),
        .clear              (counter_clear),
        .cnt_rx_valid       (cnt_rx_valid),
        .cnt_rx_port        (cnt_rx_port),
        .cnt_rx_reason      (cnt_rx_reason),
        .cnt_rx_bytes       (cnt_rx_bytes),
        .cnt_admit_drop     (cnt_admit_drop),
        .cnt_tx_frame       (cnt_tx_frame),
        .cnt_tx_bytes       (cnt_tx_bytes),
        .cnt_punt_rate_drop (cnt_punt_rate_drop),
        .cnt_punt_frame     (cnt_punt_frame),
        .cnt_host_tx        (cnt_host_tx),
        .cnt_lookup         (cnt_lookup),
        .cnt_ttl_drop       (cnt_ttl_drop),
        .cnt_scope_drop     (cnt_scope_drop),
        .cnt_scope_in       (cnt_scope_in),
        .rd_issue           (read_issue),
        .rd_addr            (cnt_addr),
        .rd_in_rx           (cnt_in_rx),
        .rd_in_tx           (cnt_in_tx),
        .rd_in_misc         (cnt_in_misc),
        .rd_filter_port     (cnt_filter_port),
        .rd_data            (counter_data),
        .counter_hi         (counter_hi)
    );

    wire        mdio_rvalid;
    wire [15:0] mdio_rdata;

    mfib_host_mdio mdio (
        .clk      (clk),
        .rst      (rst),
        .start    (mdio_start),
        .read     (mdio_ctrl[26]),
        .phy      (mdio_ctrl[25:21]),
        .register (mdio_ctrl[20:16]),
        .wdata    (mdio_ctrl[15:0]),
        .busy     (mdio_busy),
        .rvalid   (mdio_rvalid),
        .rdata    (mdio_rdata),
        .mdc      (mdc),
        .mdio_o   (mdio_o),
        .mdio_oe  (mdio_oe),
        .mdio_i   (mdio_i)
    );

    // status byte
    wire proc_busy = (pstate != P_IDLE) || !fifo_empty;
    wire [7:0] status = {read_ready && reads_pending == 4'd0, table_busy, abort_flag, short_flag, bad_flag,
                         overflow_flag, proc_busy, pll_locked};

    // the status byte goes out when byte 0 ends, at least 320 ns after
    // cs_n falls. It keeps following the status for 20 cycles of the
    // transfer and is then held, so it is stable long before the sck side
    // loads it.
    reg [4:0] freeze_count;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            status_frozen <= 8'd0;
            freeze_count  <= 5'd0;
        end else begin
            if (cs_high)
                freeze_count <= 5'd0;
            else if (freeze_count != 5'd20)
                freeze_count <= freeze_count + 5'd1;
            if (cs_high || freeze_count != 5'd20)
                status_frozen <= status;
        end
    end

    // registered: a cycle late it only holds a write back, since READ_READY
    // rises after our own writes and the freeze shows what was there before
    reg rbuf_free_q;

    always @(posedge clk or posedge rst) begin
        if (rst)
            rbuf_free_q <= 1'b0;
        else
            rbuf_free_q <= !read_ready && !ready_set && !table_ready_q[1] &&
                           (cs_high || freeze_count != 5'd20 || !status_frozen[7]);
    end

    assign rbuf_free = rbuf_free_q;

    // register read, three cycles from rd_en to the data. The address is
    // decoded in the first cycle and the word chosen in the second.
    localparam R_ID = 0, R_VERSION = 1, R_STATUS = 2, R_DOMAIN = 3, R_DRAIN = 4, R_TABLE = 5;
    localparam R_COUNTER_HI = 6, R_MDIO_CTRL = 7, R_MDIO_DATA = 8, R_ADMIT = 9;
    localparam R_PUNT_RATE = 10, R_PUNT_BURST = 11, R_PUNT_STATUS = 12, R_PUNT_DATA = 13;
    localparam R_HTX = 14, R_MAC_HI = 15, R_MAC_LO = 16, R_TTL = 17, R_SCOPE = 18, R_COUNT = 19;

    reg [R_COUNT-1:0] read_sel;
    reg [15:0]        mac_hi_a;
    reg [31:0]        mac_lo_a;
    reg [7:0]         ttl_a;
    reg [31:0]        scope_a;
    reg [7:0]         status_q;
    reg [1:0]         drain_status_q;

    always @(posedge clk) begin
        read_sel[R_ID]          <= (rd_addr == 16'h0000);
        read_sel[R_VERSION]     <= (rd_addr == 16'h0001);
        read_sel[R_STATUS]      <= (rd_addr == 16'h0002);
        read_sel[R_DOMAIN]      <= (rd_addr == 16'h0005);
        read_sel[R_DRAIN]       <= (rd_addr == 16'h0007);
        read_sel[R_TABLE]       <= (rd_addr == 16'h0008);
        read_sel[R_COUNTER_HI]  <= (rd_addr == 16'h000B);
        read_sel[R_MDIO_CTRL]   <= (rd_addr == 16'h0010);
        read_sel[R_MDIO_DATA]   <= (rd_addr == 16'h0011);
        read_sel[R_ADMIT]       <= (rd_addr == 16'h0020);
        read_sel[R_PUNT_RATE]   <= (rd_addr == 16'h0021);
        read_sel[R_PUNT_BURST]  <= (rd_addr == 16'h0022);
        // punt and host transmit registers read zero during a core reset
        read_sel[R_PUNT_STATUS] <= (rd_addr == 16'h0030) && !core_in_reset;
        read_sel[R_PUNT_DATA]   <= rd_punt && !core_in_reset;
        read_sel[R_HTX]         <= (rd_addr == 16'h003A) && !core_in_reset;
        read_sel[R_MAC_HI]      <= (rd_addr[15:4] == 12'h004) && !rd_addr[0];
        read_sel[R_MAC_LO]      <= (rd_addr[15:4] == 12'h004) && rd_addr[0];
        read_sel[R_TTL]         <= (rd_addr[15:3] == 13'h000A);
        read_sel[R_SCOPE]       <= (rd_addr[15:2] == 14'h0016);
        mac_hi_a       <= mac_hi[rd_addr[3:1]];
        mac_lo_a       <= mac_lo[rd_addr[3:1]];
        ttl_a          <= ttl_threshold[rd_addr[2:0]];
        scope_a        <= {scope_ports[rd_addr[1:0]], 3'd0, scope_length[rd_addr[1:0]],
                           8'd0, scope_range[rd_addr[1:0]]};
        status_q       <= status;
        drain_status_q <= drain_status;
    end

    reg        read_a, read_b, read_c;
    reg [5:0]  index_a, index_b, index_c;
    reg [31:0] misc_b, misc_c;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            read_a       <= 1'b0;
            read_b       <= 1'b0;
            read_c       <= 1'b0;
            punt_data_rd <= 1'b0;
        end else begin
            read_a       <= rd_en;
            read_b       <= read_a;
            read_c       <= read_b;
            punt_data_rd <= rd_en && rd_punt && !core_in_reset;
        end
    end

    // punt_data is taken in the cycle of punt_data_rd, before it moves
    always @(posedge clk) begin
        misc_b <= ({32{read_sel[R_ID]}}          & 32'h4D46_4942) |
                  ({32{read_sel[R_VERSION]}}     & 32'h0001_0300) |
                  ({32{read_sel[R_STATUS]}}      & {23'd0, refused, status_q}) |
                  ({32{read_sel[R_DOMAIN]}}      & {12'd0, dom_q, port_clk_present, port_in_reset}) |
                  ({32{read_sel[R_DRAIN]}}       & {30'd0, drain_status_q}) |
                  ({32{read_sel[R_TABLE]}}       & {completed, aborted, 6'd0, abort_flag, status_q[6]}) |
                  ({32{read_sel[R_COUNTER_HI]}}  & counter_hi) |
                  ({32{read_sel[R_MDIO_CTRL]}}   & {mdio_busy, 4'd0, mdio_ctrl}) |
                  ({32{read_sel[R_MDIO_DATA]}}   & {15'd0, mdio_rvalid, mdio_rdata}) |
                  ({32{read_sel[R_ADMIT]}}       & {16'd0, admit_reserve, 4'd0, admit_shift}) |
                  ({32{read_sel[R_PUNT_RATE]}}   & {16'd0, punt_rate}) |
                  ({32{read_sel[R_PUNT_BURST]}}  & {8'd0, punt_burst}) |
                  ({32{read_sel[R_PUNT_STATUS]}} & punt_status) |
                  ({32{read_sel[R_PUNT_DATA]}}   & punt_data) |
                  ({32{read_sel[R_HTX]}}         & {31'd0, htx_busy}) |
                  ({32{read_sel[R_MAC_HI]}}      & {16'd0, mac_hi_a}) |
                  ({32{read_sel[R_MAC_LO]}}      & mac_lo_a) |
                  ({32{read_sel[R_TTL]}}         & {24'd0, ttl_a}) |
                  ({32{read_sel[R_SCOPE]}}       & scope_a);
        misc_c  <= misc_b;
        index_a <= rd_index;
        index_b <= index_a;
        index_c <= index_b;
    end

    wire [31:0] read_word = misc_c | counter_data;

    // read buffer writes: register words, then table records of five bytes
    reg        second_part;
    reg        write_valid;
    reg [7:0]  write_pos;
    reg [2:0]  write_count;
    reg [31:0] write_data;
    reg        table_ready;

    // record position is registered, so a result is taken one cycle after
    // it appears
    reg  [7:0] record_pos;
    reg        res_settled;
    // a result found stale a cycle late is at most written where a newer
    // read overwrites it, and its READ_READY is cancelled by ready_clear
    reg        serial_ok;

    always @(posedge clk)
        serial_ok <= (res_serial == serial);

    // A table read started for a voided command, or running when a later
    // read is discarded, keeps its serial number, so its results are held
    // off READ_READY here. The next read command started clears it, and a
    // new serial number then makes every older result stale anyway.
    reg        table_void;

    always @(posedge clk or posedge rst) begin
        if (rst)
            table_void <= 1'b0;
        else if (read_discard)
            table_void <= 1'b1;
        else if (ready_clear)
            table_void <= void_cur;
    end

    wire       res_present = res_valid && res_settled;

    always @(posedge clk)
        record_pos <= {1'b0, res_index, 2'b00} + {3'd0, res_index};

    always @(posedge clk or posedge rst) begin
        if (rst)
            res_settled <= 1'b0;
        else
            res_settled <= res_valid && !res_done;
    end

    // The position, count and data follow read_c and second_part alone,
    // because they are used only with write_valid. This keeps the result
    // handshake out of the 32-bit data choice.
    always @* begin
        write_valid = 1'b0;
        res_done    = 1'b0;
        table_ready = 1'b0;
        if (read_c) begin
            write_valid = 1'b1;
        end else if (second_part) begin
            write_valid = 1'b1;
            res_done    = 1'b1;
            table_ready = res_last && serial_ok && !table_void;
        end else if (res_present && !serial_ok) begin
            res_done = 1'b1;
        end else if (res_present && rbuf_free) begin
            write_valid = 1'b1;
        end

        if (read_c) begin
            write_pos   = {index_c, 2'b00};
            write_count = 3'd4;
            write_data  = read_word;
        end else if (second_part) begin
            write_pos   = record_pos + 8'd4;
            write_count = 3'd1;
            write_data  = {res_data[7:0], 24'd0};
        end else begin
            write_pos   = record_pos;
            write_count = 3'd4;
            write_data  = {4'd0, res_data[35:8]};
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst)
            second_part <= 1'b0;
        else if (!read_c)
            second_part <= !second_part && res_present && serial_ok && rbuf_free;
    end

    // the chosen write and then the lane writes are registered, so
    // READ_READY from a table read is delayed by the same two cycles
    reg        write_valid_q;
    reg [7:0]  write_pos_q;
    reg [2:0]  write_count_q;
    reg [31:0] write_data_q;
    reg [1:0]  lane_offset;
    reg [3:0]  lane_we;
    reg [23:0] lane_addr;
    reg [31:0] lane_data;
    integer    lane;

    always @(posedge clk) begin
        write_pos_q   <= write_pos;
        write_count_q <= write_count;
        write_data_q  <= write_data;
    end

    always @* begin
        lane_we   = 4'd0;
        lane_addr = 24'd0;
        lane_data = 32'd0;
        for (lane = 0; lane < 4; lane = lane + 1) begin
            lane_offset = lane[1:0] - write_pos_q[1:0];
            lane_we[lane]           = write_valid_q && ({1'b0, lane_offset} < write_count_q);
            lane_addr[6*lane +: 6]  = write_pos_q[7:2] + {5'd0, lane[1:0] < write_pos_q[1:0]};
            lane_data[8*lane +: 8]  = write_data_q[31 - 8*lane_offset -: 8];
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            write_valid_q <= 1'b0;
            rbuf_we       <= 4'd0;
            table_ready_q <= 2'd0;
        end else begin
            write_valid_q <= write_valid;
            rbuf_we       <= lane_we;
            // a newer read command cancels a result still on its way
            table_ready_q <= (ready_clear || read_discarded) ? 2'd0 : {table_ready_q[0], table_ready};
        end
    end

    always @(posedge clk) begin
        rbuf_waddr <= lane_addr;
        rbuf_wdata <= lane_data;
    end

    always @(posedge clk or posedge rst) begin
        if (rst)
            read_ready <= 1'b0;
        else if (ready_clear || read_discarded)
            read_ready <= 1'b0;
        else if (ready_set || table_ready_q[1])
            read_ready <= 1'b1;
    end

endmodule

`default_nettype wire
