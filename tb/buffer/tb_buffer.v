`timescale 1ns/1ps
`default_nettype none
`include "mfib_defs.vh"

module tb_buffer;

    localparam NF = 2048;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #4 clk = ~clk;

    reg  [63:0]  cycle = 64'd0;
    always @(posedge clk) cycle <= cycle + 64'd1;

    // frame table
    reg  [2:0]   f_port    [0:NF-1];
    reg  [16:0]  f_len     [0:NF-1];
    reg  [4:0]   f_cls     [0:NF-1];
    reg  [1:0]   f_status  [0:NF-1];
    reg  [2:0]   f_kind    [0:NF-1];
    reg  [7:0]   f_oif     [0:NF-1];
    reg          f_fwd     [0:NF-1];
    reg          f_punt    [0:NF-1];
    reg  [15:0]  f_latency [0:NF-1];
    reg  [8:0]   f_mask    [0:NF-1];
    reg  [4:0]   f_reason  [0:NF-1];
    reg  [8:0]   f_got     [0:NF-1];
    reg  [8:0]   f_done    [0:NF-1];
    reg  [63:0]  f_start   [0:NF-1];
    reg  [63:0]  f_first_out [0:NF-1];
    reg          f_noslot  [0:NF-1];
    reg          f_host    [0:NF-1];
    reg  [5:0]   f_counted [0:NF-1];
    reg  [15:0]  f_counted_bytes [0:NF-1];
    reg  [63:0]  f_counted_at [0:NF-1];
    reg  [63:0]  f_result_at  [0:NF-1];
    integer      nframes = 0;

    integer      errors = 0;
    integer      phase_errors = 0;

    // dut
    reg  [7:0]   rx_valid = 0, rx_sop = 0, rx_eop = 0, rx_data_ok = 0;
    reg  [63:0]  rx_data = 0;
    reg  [15:0]  rx_status = 0;
    wire [7:0]   slot_valid;
    wire [23:0]  slot;
    reg  [7:0]   cls_valid = 0;
    reg  [39:0]  cls_reason = 0;
    reg  [23:0]  cls_slot = 0;
    reg  [1:0]   res_valid = 0;
    reg  [39:0]  res_data = 0;
    wire [7:0]   eg_valid;
    wire         pq_valid;
    wire [255:0] eg_data;
    wire         eg_sof, eg_eof, eg_rewrite;
    wire [5:0]   eg_bytes;
    wire [10:0]  eg_len;
    wire [2:0]   eg_port;
    wire [4:0]   eg_reason;
    reg  [7:0]   eg_ready = 8'hff;
    reg          pq_ready = 1'b1;
    wire [10:0]  pq_len;
    reg          htx_valid = 0, htx_sof = 0, htx_eof = 0;
    reg  [255:0] htx_data = 0;
    reg  [10:0]  htx_len = 0;
    reg  [7:0]   htx_mask = 0;
    wire         htx_ready;
    reg  [3:0]   cfg_admit_shift = 4'd1;
    reg  [7:0]   cfg_admit_reserve = 8'h60;
    reg          ret_drain_start = 0;
    wire         ret_drain_done;
    wire         cnt_rx_valid;
    wire [2:0]   cnt_rx_port;
    wire [4:0]   cnt_rx_reason;
    wire [15:0]  cnt_rx_bytes;
    wire [8:0]   cnt_admit_drop;

    mfib_buffer dut (
        .clk(clk), .rst(rst),
        .rx_valid(rx_valid), .rx_sop(rx_sop), .rx_eop(rx_eop), .rx_data_ok(rx_data_ok),
        .rx_data(rx_data), .rx_status(rx_status),
        .rx_take(rx_valid & rx_data_ok), .rx_first(rx_sop),
        .slot_valid(slot_valid), .slot(slot),
        .cls_valid(cls_valid), .cls_reason(cls_reason), .cls_slot(cls_slot),
        .res_valid(res_valid), .res_data(res_data),
        .eg_valid(eg_valid), .pq_valid(pq_valid), .eg_data(eg_data),
        .eg_sof(eg_sof), .eg_eof(eg_eof), .eg_bytes(eg_bytes), .eg_rewrite(eg_rewrite),
        .eg_len(eg_len), .eg_port(eg_port), .eg_reason(eg_reason),
        .eg_ready(eg_ready), .pq_ready(pq_ready), .pq_len(pq_len),
        .htx_valid(htx_valid), .htx_data(htx_data), .htx_sof(htx_sof), .htx_eof(htx_eof),
        .htx_len(htx_len), .htx_mask(htx_mask), .htx_ready(htx_ready),
        .cfg_admit_shift(cfg_admit_shift), .cfg_admit_reserve(cfg_admit_reserve),
        .ret_drain_start(ret_drain_start), .ret_drain_done(ret_drain_done),
        .cnt_rx_valid(cnt_rx_valid), .cnt_rx_port(cnt_rx_port), .cnt_rx_reason(cnt_rx_reason),
        .cnt_rx_bytes(cnt_rx_bytes), .cnt_admit_drop(cnt_admit_drop)
    );

    function [7:0] frame_byte;
        input integer id;
        input integer index;
        begin
            if (index == 0)
                frame_byte = id[15:8];
            else if (index == 1)
                frame_byte = id[7:0];
            else
                frame_byte = (id * 37 + index * 11 + (index >> 3)) & 8'hff;
        end
    endfunction

    // expected outcome of a frame, from the reason tables
    task expect_frame;
        input integer id;
        reg [7:0] oif;
        begin
            f_mask[id] = 9'd0;
            oif = f_fwd[id] ? (f_oif[id] & ~(8'd1 << f_port[id])) : 8'd0;
            if (f_status[id] == 2'd3)
                f_reason[id] = `MFIB_RSN_RX_ABORT;
            else if (f_status[id] == 2'd2)
                f_reason[id] = `MFIB_RSN_FIFO_OVERFLOW;
            else if (f_status[id] == 2'd1)
                f_reason[id] = `MFIB_RSN_BAD_FCS;
            else if (f_len[id] < 64)
                f_reason[id] = `MFIB_RSN_RUNT;
            else if (f_cls[id] == `MFIB_RSN_LOOKUP_BAD_LENGTH)
                f_reason[id] = (f_len[id] > 1518) ? `MFIB_RSN_GIANT : `MFIB_RSN_BAD_LENGTH;
            else if (f_cls[id] != `MFIB_RSN_LOOKUP) begin
                f_reason[id] = f_cls[id];
                if (f_cls[id] >= 5'd2 && f_cls[id] <= 5'd5)
                    f_mask[id] = 9'h100;
            end else begin
                case (f_kind[id])
                    3'd0: if (oif == 8'd0 && !f_punt[id])
                              f_reason[id] = `MFIB_RSN_FWD_EMPTY;
                          else begin
                              f_reason[id] = `MFIB_RSN_FWD;
                              f_mask[id] = {f_punt[id], oif};
                          end
                    3'd1: begin f_reason[id] = `MFIB_RSN_PUNT_RPF; f_mask[id] = 9'h100; end
                    3'd2: begin f_reason[id] = `MFIB_RSN_PUNT_NO_ROUTE; f_mask[id] = 9'h100; end
                    3'd3: f_reason[id] = `MFIB_RSN_ENTRY_DROP;
                    default: f_reason[id] = `MFIB_RSN_LOOKUP_ABORT;
                endcase
            end
        end
    endtask

    task add_frame;
        input [2:0]  port;
        input [16:0] len;
        input [4:0]  cls;
        input [2:0]  kind;
        input [7:0]  oif;
        input        punt;
        input [1:0]  status;
        input [15:0] latency;
        begin
            f_port[nframes]    = port;
            f_len[nframes]     = len;
            f_cls[nframes]     = cls;
            f_kind[nframes]    = kind;
            f_oif[nframes]     = oif;
            f_fwd[nframes]     = 1'b1;
            f_punt[nframes]    = punt;
            f_status[nframes]  = status;
            f_latency[nframes] = latency;
            f_got[nframes]     = 9'd0;
            f_done[nframes]    = 9'd0;
            f_noslot[nframes]  = 1'b0;
            f_host[nframes]    = 1'b0;
            f_first_out[nframes] = 64'd0;
            f_start[nframes]   = ~64'd0;
            f_result_at[nframes] = ~64'd0;
            expect_frame(nframes);
            nframes = nframes + 1;
        end
    endtask

    // receive drivers, one byte per cycle with a gap between frames
    integer next_id   [0:7];
    integer byte_pos  [0:7];
    integer gap_left  [0:7];
    integer cur_id    [0:7];
    integer gap_cycles = 20;
    integer limit_id  = 0;
    reg [7:0] port_on = 8'h00;

    integer p, q, n, id, t;
    integer beat_id [0:7];

    always @(posedge clk) begin
        for (p = 0; p < 8; p = p + 1) begin
            rx_valid[p]   <= 1'b0;
            rx_sop[p]     <= 1'b0;
            rx_eop[p]     <= 1'b0;
            rx_data_ok[p] <= 1'b0;
            if (!rst) begin
                if (cur_id[p] >= 0) begin
                    id = cur_id[p];
                    rx_valid[p] <= 1'b1;
                    rx_sop[p]   <= (byte_pos[p] == 0);
                    beat_id[p]  <= id;
                    if (byte_pos[p] == 0)
                        f_start[id] = cycle;
                    if (byte_pos[p] < f_len[id]) begin
                        rx_data_ok[p] <= 1'b1;
                        rx_data[8*p +: 8] <= frame_byte(id, byte_pos[p]);
                    end
                    if (byte_pos[p] >= f_len[id] - 1) begin
                        rx_eop[p] <= 1'b1;
                        rx_status[2*p +: 2] <= f_status[id];
                        cur_id[p] = -1;
                        gap_left[p] = gap_cycles;
                    end else begin
                        byte_pos[p] = byte_pos[p] + 1;
                    end
                end else if (gap_left[p] > 0) begin
                    gap_left[p] = gap_left[p] - 1;
                end else if (port_on[p]) begin
                    while (next_id[p] < limit_id && (f_port[next_id[p]] != p || f_host[next_id[p]]))
                        next_id[p] = next_id[p] + 1;
                    if (next_id[p] < limit_id) begin
                        cur_id[p] = next_id[p];
                        next_id[p] = next_id[p] + 1;
                        byte_pos[p] = 0;
                    end
                end
            end
        end
    end

    // parser and lookup stand-ins
    reg       results_held = 1'b0;
    reg [7:0] sop_seen = 8'd0;
    reg     pr_slot_ok[0:7];
    reg [2:0] pr_slot [0:7];
    integer cls_due   [0:7];
    integer cls_id    [0:7];
    integer res_count [0:1];
    integer res_id    [0:1][0:63];
    reg [63:0] res_due [0:1][0:63];
    reg [2:0] res_seq [0:1][0:63];
    integer e, j, best;

    always @(posedge clk) begin
        cls_valid <= 8'd0;
        res_valid <= 2'd0;
        for (p = 0; p < 8; p = p + 1) begin
            if (sop_seen[p]) begin
                pr_slot_ok[p] = slot_valid[p];
                pr_slot[p]    = slot[3*p +: 3];
            end
            if (rx_valid[p] && rx_eop[p]) begin
                if (pr_slot_ok[p]) begin
                    cls_due[p] = 2;
                    cls_id[p]  = beat_id[p];
                end else begin
                    f_noslot[beat_id[p]] = 1'b1;
                    f_reason[beat_id[p]] = `MFIB_RSN_NO_CONTEXT;
                    f_mask[beat_id[p]]   = 9'd0;
                end
            end
            if (cls_due[p] == 0) begin
                id = cls_id[p];
                cls_valid[p] <= 1'b1;
                cls_reason[5*p +: 5] <= (f_len[id] < 64) ? `MFIB_RSN_RUNT : f_cls[id];
                cls_slot[3*p +: 3] <= pr_slot[p];
                if ((f_cls[id] == `MFIB_RSN_LOOKUP || f_cls[id] == `MFIB_RSN_LOOKUP_BAD_LENGTH)
                    && f_len[id] >= 64) begin
                    e = p / 4;
                    res_id[e][res_count[e]]  = id;
                    res_due[e][res_count[e]] = cycle + f_latency[id];
                    res_seq[e][res_count[e]] = pr_slot[p];
                    res_count[e] = res_count[e] + 1;
                end
            end
            if (cls_due[p] >= 0)
                cls_due[p] = cls_due[p] - 1;
        end
        for (e = 0; e < 2; e = e + 1) begin
            best = -1;
            for (j = 0; j < res_count[e]; j = j + 1)
                if (best < 0 && res_due[e][j] <= cycle)
                    best = j;
            if (best >= 0 && !results_held) begin
                id = res_id[e][best];
                res_valid[e] <= 1'b1;
                res_data[20*e +: 20] <= {f_port[id], res_seq[e][best], f_kind[id], 1'b0,
                                         f_punt[id], f_fwd[id], f_oif[id]};
                f_result_at[id] = cycle;
                for (j = best; j < res_count[e] - 1; j = j + 1) begin
                    res_id[e][j]  = res_id[e][j+1];
                    res_due[e][j] = res_due[e][j+1];
                    res_seq[e][j] = res_seq[e][j+1];
                end
                res_count[e] = res_count[e] - 1;
            end
        end
    end

    always @(posedge clk)
        sop_seen <= rx_valid & rx_sop;

    // The punt unit's ready follows pq_len four cycles late, so a punt
    // frame's length must stand on pq_len for the four cycles before its
    // first read is decided, which is six cycles before its first cell.
    reg [10:0] pq_len_seen [0:10];
    integer    pq_len_errors = 0, pq_frames = 0, h;

    always @(posedge clk) begin
        for (h = 10; h > 0; h = h - 1)
            pq_len_seen[h] = pq_len_seen[h - 1];
        pq_len_seen[0] = pq_len;
        if (pq_valid && eg_sof) begin
            pq_frames = pq_frames + 1;
            for (h = 7; h <= 10; h = h + 1)
                if (pq_len_seen[h] !== eg_len) begin
                    if (pq_len_errors < 10)
                        $display("ERROR punt frame of %0d bytes: pq_len %0d, %0d cycles before its first cell",
                                 eg_len, pq_len_seen[h], h);
                    pq_len_errors = pq_len_errors + 1;
                end
        end
    end

    // egress ports: a transmit fifo of 256 bytes drained at drain_num bytes
    // per drain_den cycles
    integer level     [0:8];
    integer drain_acc [0:8];
    integer drain_num [0:8];
    integer drain_den [0:8];
    integer eg_id     [0:8];
    integer eg_pos    [0:8];
    integer last_id   [0:8][0:7];
    integer byte_k, port_d, src;
    integer reason_count [0:7][0:31];
    integer byte_count   [0:7];
    integer admit_drops  [0:8];
    integer order_errors = 0, data_errors = 0;
    reg [7:0] want;

    always @(posedge clk) begin
        for (q = 0; q < 9; q = q + 1) begin
            drain_acc[q] = drain_acc[q] + drain_num[q];
            while (drain_acc[q] >= drain_den[q] && level[q] > 0) begin
                level[q] = level[q] - 1;
                drain_acc[q] = drain_acc[q] - drain_den[q];
            end
            if (level[q] == 0 && drain_acc[q] > drain_den[q])
                drain_acc[q] = drain_den[q];
        end
        for (q = 0; q < 9; q = q + 1) begin
            if ((q < 8 && eg_valid[q]) || (q == 8 && pq_valid)) begin
                level[q] = level[q] + eg_bytes;
                if (eg_sof) begin
                    id = {eg_data[7:0], eg_data[15:8]};
                    eg_id[q] = id;
                    eg_pos[q] = 0;
                    if (id >= nframes) begin
                        $display("ERROR egress %0d: unknown frame id %0d", q, id);
                        data_errors = data_errors + 1;
                    end else begin
                        src = f_port[id];
                        if (f_first_out[id] == 0 && q < 8)
                            f_first_out[id] = cycle;
                        if (!f_mask[id][q]) begin
                            $display("ERROR egress %0d: frame %0d not expected here", q, id);
                            data_errors = data_errors + 1;
                        end
                        if (last_id[q][src] >= id) begin
                            $display("ERROR egress %0d: frame %0d from port %0d after %0d", q, id, src, last_id[q][src]);
                            order_errors = order_errors + 1;
                        end
                        last_id[q][src] = id;
                        if (eg_len != (f_host[id] ? f_len[id] + 11'd4 : f_len[id]) ||
                            eg_port != (f_host[id] ? 3'd0 : src) ||
                            eg_reason != f_reason[id] || eg_rewrite != !f_host[id]) begin
                            $display("ERROR egress %0d: frame %0d header len %0d port %0d reason %0d rewrite %0d",
                                     q, id, eg_len, eg_port, eg_reason, eg_rewrite);
                            data_errors = data_errors + 1;
                        end
                    end
                end
                id = eg_id[q];
                if (id >= 0 && id < nframes) begin
                    for (byte_k = 0; byte_k < eg_bytes; byte_k = byte_k + 1) begin
                        want = frame_byte(id, eg_pos[q] + byte_k);
                        if (eg_data[8*byte_k +: 8] !== want) begin
                            if (data_errors < 20)
                                $display("ERROR egress %0d: frame %0d byte %0d is %h, not %h",
                                         q, id, eg_pos[q] + byte_k, eg_data[8*byte_k +: 8], want);
                            data_errors = data_errors + 1;
                        end
                    end
                    eg_pos[q] = eg_pos[q] + eg_bytes;
                    if (eg_eof) begin
                        if (eg_pos[q] != f_len[id]) begin
                            $display("ERROR egress %0d: frame %0d ended at %0d of %0d", q, id, eg_pos[q], f_len[id]);
                            data_errors = data_errors + 1;
                        end
                        f_got[id] = f_got[id] | (9'd1 << q);
                    end
                end
            end
        end
        for (q = 0; q < 8; q = q + 1)
            eg_ready[q] <= (level[q] <= 256 - 128 - 32);
        if (cnt_rx_valid) begin
            reason_count[cnt_rx_port][cnt_rx_reason] = reason_count[cnt_rx_port][cnt_rx_reason] + 1;
            byte_count[cnt_rx_port] = byte_count[cnt_rx_port] + cnt_rx_bytes;
        end
        for (q = 0; q < 9; q = q + 1)
            if (cnt_admit_drop[q])
                admit_drops[q] = admit_drops[q] + 1;
    end

    // the counter events of a port come in its retirement order, which is
    // its arrival order, so its n-th event belongs to its n-th tracked
    // frame; code 32 marks a frame not yet counted
    reg     tracking = 1'b0;
    integer track_id    [0:7][0:31];
    integer track_count [0:7];
    integer track_next  [0:7];
    integer untracked_events = 0;
    integer reset_events = 0;
    integer f_count_times [0:NF-1];

    always @(posedge clk) begin
        if (cnt_rx_valid && rst)
            reset_events = reset_events + 1;
        if (cnt_rx_valid && tracking) begin
            if (track_next[cnt_rx_port] < track_count[cnt_rx_port]) begin
                f_counted[track_id[cnt_rx_port][track_next[cnt_rx_port]]]       = {1'b0, cnt_rx_reason};
                f_counted_bytes[track_id[cnt_rx_port][track_next[cnt_rx_port]]] = cnt_rx_bytes;
                f_counted_at[track_id[cnt_rx_port][track_next[cnt_rx_port]]]    = cycle;
                f_count_times[track_id[cnt_rx_port][track_next[cnt_rx_port]]] =
                    f_count_times[track_id[cnt_rx_port][track_next[cnt_rx_port]]] + 1;
                track_next[cnt_rx_port] = track_next[cnt_rx_port] + 1;
            end else begin
                untracked_events = untracked_events + 1;
            end
        end
    end

    // counter events from here on belong to frames from to to - 1
    task track_frames;
        input integer from;
        input integer to;
        integer x, y;
        begin
            for (x = 0; x < 8; x = x + 1) begin
                track_count[x] = 0;
                track_next[x]  = 0;
            end
            for (y = from; y < to; y = y + 1) begin
                x = f_port[y];
                track_id[x][track_count[x]] = y;
                track_count[x] = track_count[x] + 1;
                f_counted[y]       = 6'd32;
                f_counted_bytes[y] = 16'd0;
                f_count_times[y]   = 0;
            end
            untracked_events = 0;
            tracking = 1'b1;
        end
    endtask

    // a frame with a slot is counted once, with its reason and every byte
    function integer miscounted;
        input integer from;
        input integer to;
        integer y;
        begin
            miscounted = 0;
            for (y = from; y < to; y = y + 1)
                if (f_noslot[y] || f_count_times[y] != 1 || f_counted[y] != f_reason[y]
                    || f_counted_bytes[y] != ((f_len[y] > 65535) ? 65535 : f_len[y])) begin
                    if (miscounted < 10)
                        $display("ERROR frame %0d port %0d counted %0d times, reason %0d bytes %0d, expected reason %0d bytes %0d",
                                 y, f_port[y], f_count_times[y], f_counted[y], f_counted_bytes[y],
                                 f_reason[y], f_len[y]);
                    miscounted = miscounted + 1;
                end
        end
    endfunction

    // checks
    task check;
        input [8*40-1:0] name;
        input            ok;
        begin
            if (ok)
                $display("PASS %0s", name);
            else begin
                $display("FAIL %0s", name);
                errors = errors + 1;
            end
        end
    endtask

    function integer queued_sum;
        input dummy;
        integer x;
        begin
            queued_sum = 0;
            for (x = 0; x < 9; x = x + 1)
                queued_sum = queued_sum + dut.queued_cells[13*x +: 13];
        end
    endfunction

    function integer busy_total;
        input dummy;
        busy_total = (dut.fr_busy != 64'd0) + dut.host_pending;
    endfunction

    function automatic senders_busy;
        input dummy;
        integer x, y;
        begin
            senders_busy = 1'b0;
            for (x = 0; x < 8; x = x + 1) begin
                if (cur_id[x] >= 0)
                    senders_busy = 1'b1;
                if (port_on[x])
                    for (y = next_id[x]; y < limit_id; y = y + 1)
                        if (f_port[y] == x && !f_host[y])
                            senders_busy = 1'b1;
            end
        end
    endfunction

    task run_until_idle;
        input integer max_cycles;
        integer waited;
        begin
            waited = 0;
            while (waited < max_cycles && senders_busy(0)) begin
                @(posedge clk);
                waited = waited + 1;
            end
            // let every queued cell drain
            waited = 0;
            repeat (200) @(posedge clk);
            while (waited < 200000 && (busy_total(0) != 0 || queued_sum(0) != 0)) begin
                @(posedge clk);
                waited = waited + 1;
            end
            repeat (300) @(posedge clk);
        end
    endtask

    integer expected_reasons [0:7][0:31];
    integer expected_bytes   [0:7];
    integer first_of_phase;
    integer missing, extra, count_errors, latency_max, idle_frames, idle_late, port7_drops, dropped7;
    integer r;

    task compare_counts;
        output integer bad;
        begin
            bad = 0;
            for (p = 0; p < 8; p = p + 1)
                for (r = 0; r < 32; r = r + 1)
                    if (reason_count[p][r] != expected_reasons[p][r]) begin
                        $display("ERROR port %0d reason %0d counted %0d, expected %0d",
                                 p, r, reason_count[p][r], expected_reasons[p][r]);
                        bad = bad + 1;
                    end
        end
    endtask

    // a frame refused for want of a slot adds no bytes, and the count of
    // one frame stops at 65,535
    task tally_expected;
        input integer from;
        input integer to;
        begin
            for (id = from; id < to; id = id + 1) begin
                expected_reasons[f_port[id]][f_reason[id]] = expected_reasons[f_port[id]][f_reason[id]] + 1;
                if (!f_noslot[id])
                    expected_bytes[f_port[id]] = expected_bytes[f_port[id]]
                                               + ((f_len[id] > 65535) ? 65535 : f_len[id]);
            end
        end
    endtask

    task compare_bytes;
        output integer bad;
        begin
            bad = 0;
            for (p = 0; p < 8; p = p + 1)
                if (byte_count[p] != expected_bytes[p]) begin
                    $display("ERROR port %0d bytes counted %0d, expected %0d",
                             p, byte_count[p], expected_bytes[p]);
                    bad = bad + 1;
                end
        end
    endtask

    task send_host;
        input [10:0] len;
        input [7:0]  mask;
        integer c, b, cells, host_id;
        begin
            host_id = nframes;
            add_frame(3'd0, len, `MFIB_RSN_LOOKUP, 3'd0, 8'd0, 1'b0, 2'd0, 0);
            f_host[host_id]   = 1'b1;
            f_mask[host_id]   = {1'b0, mask};
            f_reason[host_id] = `MFIB_RSN_FWD;
            cells = (len + 31) / 32;
            // inputs change on the falling edge so both simulators see them
            // the same way
            for (c = 0; c < cells; c = c + 1) begin
                @(negedge clk);
                for (b = 0; b < 32; b = b + 1)
                    htx_data[8*b +: 8] = frame_byte(host_id, 32 * c + b);
                htx_valid = 1'b1;
                htx_sof   = (c == 0);
                htx_eof   = (c == cells - 1);
                htx_len   = len;
                htx_mask  = mask;
                #1;
                while (!htx_ready) begin
                    @(posedge clk);
                    @(negedge clk);
                    #1;
                end
                @(posedge clk);
            end
            @(negedge clk);
            htx_valid = 1'b0;
        end
    endtask

    integer held_first, later_first, free_before, empty_at, settled;
    integer boundary, reset_at, must_count, must_not, refused_at, refused_free;
    reg     started;
    integer stored, no_buffer_frames, wrong, wrong_bytes, counted_early;

    // The free-list walker returns one cell every second cycle, so a whole
    // buffer of freed cells takes up to 8,192 cycles to come back. The count
    // is read only once the readers, the count decrements, the chain queue
    // and the walker have been idle for eight cycles, so a late double free
    // is seen as well as a leak; -1 means they never settled.
    function walker_idle;
        input dummy;
        walker_idle = dut.rdr_active == 9'd0 && !dut.last_read && !dut.dec0_valid
                      && !dut.dec1_valid && !dut.dec2_valid && !dut.dec3_valid
                      && !dut.dec4_valid && !dut.dec5_valid && !dut.r4_free
                      && !dut.freeq_push && dut.freeq_count == 7'd0 && !dut.walk_active;
    endfunction

    task settle_free;
        output integer cells;
        integer waited, quiet;
        begin
            waited = 0;
            quiet  = 0;
            while (waited < 20000 && quiet < 8) begin
                @(posedge clk);
                #1;
                quiet  = walker_idle(0) ? quiet + 1 : 0;
                waited = waited + 1;
            end
            cells = (quiet < 8) ? -1 : free_cells(0);
            if (cells != 4096)
                $display("ERROR free list at %0d cells after %0d cycles, walker %0s",
                         cells, waited, (quiet < 8) ? "still busy" : "idle");
        end
    endtask

    integer seed = 7;
    integer len_pick, oif_pick, cls_pick;

    function integer free_cells;
        input dummy;
        free_cells = dut.free_count;
    endfunction


    initial begin
        for (p = 0; p < 8; p = p + 1) begin
            next_id[p] = 0; cur_id[p] = -1; gap_left[p] = 0; byte_pos[p] = 0;
            cls_due[p] = -1; pr_slot_ok[p] = 1'b0; pr_slot[p] = 3'd0; beat_id[p] = 0;
            byte_count[p] = 0; expected_bytes[p] = 0;
            track_count[p] = 0; track_next[p] = 0;
            for (r = 0; r < 32; r = r + 1) begin
                reason_count[p][r] = 0;
                expected_reasons[p][r] = 0;
            end
        end
        for (q = 0; q < 9; q = q + 1) begin
            level[q] = 0; drain_acc[q] = 0; drain_num[q] = 1; drain_den[q] = 1;
            eg_id[q] = -1; eg_pos[q] = 0; admit_drops[q] = 0;
            for (p = 0; p < 8; p = p + 1)
                last_id[q][p] = -1;
        end
        res_count[0] = 0;
        res_count[1] = 0;

        repeat (5) @(negedge clk);
        rst = 1'b0;
        repeat (5) @(posedge clk);
        check("reset_free_list_full", free_cells(0) == 4096);

        // ordering and replication at light load
        first_of_phase = nframes;
        for (q = 0; q < 8; q = q + 1)
            drain_num[q] = 4;
        for (n = 0; n < 160; n = n + 1) begin
            len_pick = 64 + ($unsigned($random(seed)) % 1455);
            oif_pick = $unsigned($random(seed)) & 8'hff;
            add_frame(n % 8, len_pick, `MFIB_RSN_LOOKUP, 3'd0, oif_pick, (n % 5) == 0, 2'd0,
                      20 + ($unsigned($random(seed)) % 300));
        end
        gap_cycles = 1000;
        limit_id = nframes;
        port_on = 8'hff;
        run_until_idle(400000);
        tally_expected(first_of_phase, nframes);
        missing = 0;
        extra = 0;
        for (id = first_of_phase; id < nframes; id = id + 1) begin
            if (f_got[id] != f_mask[id]) begin
                if (missing < 10)
                    $display("ERROR frame %0d port %0d delivered %b, expected %b", id, f_port[id], f_got[id], f_mask[id]);
                missing = missing + 1;
            end
        end
        check("order_per_port", order_errors == 0);
        check("cell_data_intact", data_errors == 0);
        check("replication_all_copies", missing == 0);
        compare_counts(count_errors);
        check("retire_counters_light", count_errors == 0);
        compare_bytes(count_errors);
        check("rx_bytes_light", count_errors == 0);
        settle_free(settled);
        check("no_leak_after_light", settled == 4096);

        // drop classes free their cells
        first_of_phase = nframes;
        for (n = 0; n < 8; n = n + 1) begin
            add_frame(n, 200, `MFIB_RSN_LOOKUP, 3'd0, 8'hff, 1'b0, 2'd1, 50);
            add_frame(n, 300, `MFIB_RSN_LOOKUP, 3'd0, 8'hff, 1'b0, 2'd3, 50);
            add_frame(n, 400, `MFIB_RSN_LOOKUP, 3'd0, 8'hff, 1'b0, 2'd2, 50);
            add_frame(n, 500, `MFIB_RSN_NON_IPV4, 3'd0, 8'd0, 1'b0, 2'd0, 0);
            add_frame(n, 600, `MFIB_RSN_LOOKUP, 3'd3, 8'hff, 1'b0, 2'd0, 80);
            add_frame(n, 700, `MFIB_RSN_LOOKUP, 3'd4, 8'hff, 1'b0, 2'd0, 80);
            add_frame(n, 100, `MFIB_RSN_LOOKUP, 3'd0, 8'd1 << n, 1'b0, 2'd0, 80);
            add_frame(n, 40, `MFIB_RSN_LOOKUP, 3'd0, 8'hff, 1'b0, 2'd0, 80);
            add_frame(n, 1518, `MFIB_RSN_TTL, 3'd0, 8'd0, 1'b0, 2'd0, 0);
            add_frame(n, 1600, `MFIB_RSN_GIANT, 3'd0, 8'd0, 1'b0, 2'd0, 0);
            add_frame(n, 128, `MFIB_RSN_PUNT_IGMP, 3'd0, 8'd0, 1'b0, 2'd0, 0);
            add_frame(n, 256, `MFIB_RSN_LOOKUP, 3'd1, 8'd0, 1'b0, 2'd0, 60);
            add_frame(n, 256, `MFIB_RSN_LOOKUP, 3'd2, 8'd0, 1'b0, 2'd0, 60);
        end
        gap_cycles = 40;
        limit_id = nframes;
        run_until_idle(200000);
        tally_expected(first_of_phase, nframes);
        compare_counts(count_errors);
        check("drop_class_reasons", count_errors == 0);
        compare_bytes(count_errors);
        check("rx_bytes_drop_classes", count_errors == 0);
        check("pq_len_ahead_of_read", pq_len_errors == 0 && pq_frames > 0);
        missing = 0;
        for (id = first_of_phase; id < nframes; id = id + 1)
            if (f_got[id] != f_mask[id])
                missing = missing + 1;
        check("punt_queue_delivery", missing == 0 && data_errors == 0);
        settle_free(settled);
        check("drop_classes_free_cells", settled == 4096);

        // slot ring full: results held back on port 5
        first_of_phase = nframes;
        for (n = 0; n < 11; n = n + 1)
            add_frame(5, 64, `MFIB_RSN_LOOKUP, 3'd0, 8'h01, 1'b0, 2'd0, (n < 8) ? 4000 : 10);
        gap_cycles = 20;
        limit_id = nframes;
        repeat (1500) @(posedge clk);
        @(negedge clk);
        ret_drain_start = 1'b1;
        @(negedge clk);
        ret_drain_start = 1'b0;
        @(posedge clk);
        @(posedge clk);
        check("drain_waits_for_pending", ret_drain_done == 1'b0);
        t = 0;
        while (!ret_drain_done && t < 20000) begin
            @(posedge clk);
            t = t + 1;
        end
        check("drain_done_after_retire", ret_drain_done == 1'b1 && t > 1500);
        run_until_idle(50000);
        tally_expected(first_of_phase, nframes);
        compare_counts(count_errors);
        check("no_context_counted", count_errors == 0 && expected_reasons[5][`MFIB_RSN_NO_CONTEXT] == 3);
        compare_bytes(count_errors);
        check("no_context_adds_no_bytes", count_errors == 0);
        settle_free(settled);
        check("no_leak_after_ring_full", settled == 4096);

        // giants count every byte up to 65,535 per frame
        first_of_phase = nframes;
        add_frame(2, 20000, `MFIB_RSN_GIANT, 3'd0, 8'd0, 1'b0, 2'd0, 0);
        add_frame(2, 65535, `MFIB_RSN_GIANT, 3'd0, 8'd0, 1'b0, 2'd0, 0);
        add_frame(2, 70000, `MFIB_RSN_GIANT, 3'd0, 8'd0, 1'b0, 2'd0, 0);
        add_frame(2, 100, `MFIB_RSN_LOOKUP, 3'd0, 8'h01, 1'b0, 2'd0, 40);
        gap_cycles = 20;
        limit_id = nframes;
        run_until_idle(300000);
        tally_expected(first_of_phase, nframes);
        compare_counts(count_errors);
        compare_bytes(extra);
        missing = 0;
        for (id = first_of_phase; id < nframes; id = id + 1)
            if (f_got[id] != f_mask[id])
                missing = missing + 1;
        check("giant_bytes_counted", count_errors == 0 && extra == 0 && missing == 0);
        settle_free(settled);
        check("no_leak_after_giants", settled == 4096);

        // the parser's LOOKUP_BAD_LENGTH marker with every result kind, with
        // and without a frame error, then a forwarded frame on each port.
        // The results come 1,500 cycles after the class, long after the
        // frame could otherwise retire.
        first_of_phase = nframes;
        for (n = 0; n < 20; n = n + 1)
            add_frame(n % 8, 64 + 71 * n, `MFIB_RSN_LOOKUP_BAD_LENGTH, n % 5, 8'hff, n % 2,
                      n / 5, 1500);
        add_frame(3, 1600, `MFIB_RSN_LOOKUP_BAD_LENGTH, 3'd0, 8'hff, 1'b1, 2'd0, 1500);
        add_frame(6, 1600, `MFIB_RSN_LOOKUP_BAD_LENGTH, 3'd2, 8'hff, 1'b0, 2'd0, 1500);
        for (n = 0; n < 8; n = n + 1)
            add_frame(n, 300, `MFIB_RSN_LOOKUP, 3'd0, 8'hff, 1'b0, 2'd0, 40);
        gap_cycles = 20;
        limit_id = nframes;
        track_frames(first_of_phase, nframes);
        run_until_idle(100000);
        tracking = 1'b0;
        wrong = miscounted(first_of_phase, nframes);
        tally_expected(first_of_phase, nframes);
        compare_counts(count_errors);
        compare_bytes(extra);
        check("lookup_bad_length_counted", wrong == 0 && count_errors == 0 && extra == 0
                                           && untracked_events == 0);
        counted_early = 0;
        for (id = first_of_phase; id < first_of_phase + 22; id = id + 1)
            if (f_result_at[id] == ~64'd0 || f_count_times[id] != 1
                || f_counted_at[id] <= f_result_at[id]) begin
                if (counted_early < 10)
                    $display("ERROR frame %0d port %0d: result at cycle %0d, counted at cycle %0d",
                             id, f_port[id], f_result_at[id], f_counted_at[id]);
                counted_early = counted_early + 1;
            end
        check("lookup_bad_length_waits_for_result", counted_early == 0);
        missing = 0;
        for (id = first_of_phase; id < nframes; id = id + 1)
            if (f_got[id] != f_mask[id])
                missing = missing + 1;
        check("lookup_bad_length_not_sent", missing == 0 && data_errors == 0 && order_errors == 0);
        settle_free(settled);
        check("no_leak_after_lookup_bad_length", settled == 4096);

        // seven ports into port 7 with a concurrent stream to idle port 3
        for (q = 0; q < 8; q = q + 1)
            drain_num[q] = 1;
        first_of_phase = nframes;
        for (n = 0; n < 7 * 24; n = n + 1) begin
            if ((n % 7) == 0 && (n / 7) % 3 == 0)
                add_frame(0, 1518, `MFIB_RSN_LOOKUP, 3'd0, 8'h08, 1'b0, 2'd0, 100);
            else
                add_frame(n % 7, 1518, `MFIB_RSN_LOOKUP, 3'd0, 8'h80, 1'b0, 2'd0, 100);
        end
        gap_cycles = 20;
        limit_id = nframes;
        port_on = 8'h7f;
        track_frames(first_of_phase, nframes);
        run_until_idle(600000);
        tracking = 1'b0;
        port7_drops = 0;
        idle_frames = 0;
        idle_late = 0;
        latency_max = 0;
        dropped7 = 0;
        for (id = first_of_phase; id < nframes; id = id + 1) begin
            if (f_mask[id][3]) begin
                idle_frames = idle_frames + 1;
                if (!f_got[id][3] || f_first_out[id] - f_start[id] > 2500)
                    idle_late = idle_late + 1;
                if (f_got[id][3] && f_first_out[id] - f_start[id] > latency_max)
                    latency_max = f_first_out[id] - f_start[id];
            end
            if (f_mask[id][7] && !f_got[id][7])
                dropped7 = dropped7 + 1;
        end
        $display("fan-in: %0d copies to port 7 dropped, %0d counted; %0d frames to port 3, worst first-cell latency %0d cycles",
                 dropped7, admit_drops[7], idle_frames, latency_max);
        check("fanin_drops_at_congested_port", dropped7 > 0 && dropped7 == admit_drops[7]);
        check("fanin_idle_port_no_loss_20us", idle_late == 0 && admit_drops[3] == 0 && idle_frames > 0);
        check("fanin_order_and_data", order_errors == 0 && data_errors == 0);

        // a copy dropped at admission leaves its frame counted as FWD
        tally_expected(first_of_phase, nframes);
        compare_counts(count_errors);
        compare_bytes(extra);
        wrong = miscounted(first_of_phase, nframes);
        $display("fan-in: %0d frames miscounted, %0d reason and %0d byte totals differ, %0d untracked events",
                 wrong, count_errors, extra, untracked_events);
        check("fanin_rx_counters", wrong == 0 && count_errors == 0 && extra == 0
                                   && untracked_events == 0);
        settle_free(settled);
        check("no_leak_after_fanin", settled == 4096);

        // host frames, stored in slot 9 and sent without rewrite
        first_of_phase = nframes;
        for (q = 0; q < 8; q = q + 1)
            drain_num[q] = 4;
        send_host(11'd60, 8'h05);
        send_host(11'd1514, 8'hff);
        send_host(11'd333, 8'h80);
        limit_id = nframes;
        run_until_idle(50000);
        missing = 0;
        for (id = first_of_phase; id < nframes; id = id + 1)
            if (f_got[id] != f_mask[id])
                missing = missing + 1;
        check("host_frames_delivered", missing == 0 && data_errors == 0);
        settle_free(settled);
        check("no_leak_after_host", settled == 4096);
        check("queues_empty_at_end", queued_sum(0) == 0);

        // core reset in mid-traffic, in the cycle after a counter event: the
        // frames in flight are lost uncounted, the free list is whole again
        // at once, and traffic right after the release passes and is counted
        first_of_phase = nframes;
        for (n = 0; n < 32; n = n + 1)
            add_frame(n % 8, 200 + 150 * (n % 8), `MFIB_RSN_LOOKUP, 3'd0, 8'hff, 1'b1, 2'd0, 40);
        gap_cycles = 20;
        limit_id = nframes;
        port_on = 8'hff;
        track_frames(first_of_phase, nframes);
        repeat (1200) @(posedge clk);
        #1;
        t = 0;
        while (t < 3000 && !cnt_rx_valid) begin
            @(posedge clk);
            #1;
            t = t + 1;
        end
        boundary = cnt_rx_valid ? track_id[cnt_rx_port][track_next[cnt_rx_port]] : -1;
        @(negedge clk);
        reset_at = cycle;
        reset_events = 0;
        rst = 1'b1;
        port_on = 8'h00;
        for (p = 0; p < 8; p = p + 1)
            cur_id[p] = -1;
        repeat (3) @(negedge clk);

        // the event on the counter port as the reset began may be lost; a
        // frame retired well before it is counted, one still arriving is not
        must_count = 0;
        must_not = 0;
        wrong = 0;
        for (id = first_of_phase; id < nframes; id = id + 1) begin
            started = f_start[id] != ~64'd0;
            if (started && f_start[id] + f_len[id] + 300 < reset_at && id != boundary) begin
                must_count = must_count + 1;
                if (f_count_times[id] != 1)
                    wrong = wrong + 1;
            end else if (!started || f_start[id] + f_len[id] >= reset_at) begin
                must_not = must_not + 1;
                if (f_count_times[id] != 0)
                    wrong = wrong + 1;
            end else if (f_count_times[id] > 1) begin
                wrong = wrong + 1;
            end
            if (f_count_times[id] != 0 && (f_counted[id] != `MFIB_RSN_FWD
                                          || f_counted_bytes[id] != f_len[id]))
                wrong = wrong + 1;
            f_mask[id] = 9'd0;
            f_got[id]  = 9'd0;
        end
        $display("core reset at cycle %0d after the event of frame %0d: %0d frames must be counted, %0d must not, %0d wrong, %0d events in reset",
                 reset_at, boundary, must_count, must_not, wrong, reset_events);
        check("reset_counts_only_retired", boundary >= 0 && must_count > 0 && must_not > 0
                                           && wrong == 0 && reset_events == 0);

        for (q = 0; q < 9; q = q + 1) begin
            eg_id[q] = -1;
            level[q] = 0;
        end
        res_count[0] = 0;
        res_count[1] = 0;
        for (p = 0; p < 8; p = p + 1) begin
            cls_due[p] = -1;
            pr_slot_ok[p] = 1'b0;
            next_id[p] = nframes;
        end
        first_of_phase = nframes;
        for (n = 0; n < 16; n = n + 1)
            add_frame(n % 8, 300 + 50 * n, `MFIB_RSN_LOOKUP, 3'd0, 8'hff, 1'b1, 2'd0, 40);
        limit_id = nframes;
        track_frames(first_of_phase, nframes);
        rst = 1'b0;
        port_on = 8'hff;
        @(posedge clk);
        #1;
        check("reset_clears_buffer", free_cells(0) == 4096 && queued_sum(0) == 0 && busy_total(0) == 0);
        run_until_idle(100000);
        tracking = 1'b0;
        missing = 0;
        for (id = first_of_phase; id < nframes; id = id + 1)
            if (f_got[id] != f_mask[id])
                missing = missing + 1;
        check("traffic_after_reset", missing == 0 && data_errors == 0 && order_errors == 0);
        wrong = miscounted(first_of_phase, nframes);
        check("rx_counters_after_reset", wrong == 0 && untracked_events == 0 && reset_events == 0);
        settle_free(settled);
        check("no_leak_after_reset", settled == 4096 && queued_sum(0) == 0);

        // free list exhausted by frames held in reception
        // six frames of 48 cells wait behind each stalled egress port and
        // leave 4,096 - 8 x 6 x 48 = 1,792 cells free, while eight pending
        // frames of 48 cells on each of the eight ports need 3,072, so the
        // free list runs out with at most 37 of them stored
        first_of_phase = nframes;
        held_first = nframes + 6 * 8;
        later_first = nframes + 14 * 8;
        for (q = 0; q < 8; q = q + 1)
            drain_num[q] = 0;

        // every frame of the case is added in one loop of more than 64
        // passes, which the simulator does not unroll, to keep the build short
        for (n = 0; n < 22 * 8; n = n + 1) begin
            len_pick = (n < 14 * 8) ? 1518 : 64 + n;
            oif_pick = (n < 14 * 8) ? 8'd1 << ((n + 1) % 8) : 8'hff;
            add_frame(n % 8, len_pick, `MFIB_RSN_LOOKUP, 3'd0, oif_pick, 1'b0, 2'd0, 40);
        end
        track_frames(first_of_phase, nframes);

        // fill the egress queues
        gap_cycles = 20;
        limit_id = held_first;
        t = 0;
        while (t < 20000 && (senders_busy(0) || busy_total(0) != 0)) begin
            @(posedge clk);
            t = t + 1;
        end
        repeat (20) @(posedge clk);
        free_before = free_cells(0);

        // eight pending frames per port with results held back
        results_held = 1'b1;
        limit_id = later_first;
        empty_at = -1;
        refused_at = -1;
        t = 0;
        while (t < 20000 && (senders_busy(0) || t < 100)) begin
            @(posedge clk);
            if (empty_at < 0 && free_cells(0) == 0)
                empty_at = cycle;
            if (refused_at < 0 && dut.fr_nobuf != 64'd0) begin
                refused_at = cycle;
                refused_free = free_cells(0);
            end
            t = t + 1;
        end
        $display("no buffer: %0d cells free before the pending frames, free list empty at cycle %0d, first cell refused at cycle %0d with %0d free, %0d free at the end",
                 free_before, empty_at, refused_at, refused_free, free_cells(0));
        check("no_buffer_free_list_runs_out", free_before == 4096 - 48 * 48 && empty_at >= 0
                                              && free_cells(0) == 0);

        // drain the queues, then release the results
        for (q = 0; q < 8; q = q + 1)
            drain_num[q] = 4;
        t = 0;
        while (t < 20000 && queued_sum(0) != 0) begin
            @(posedge clk);
            t = t + 1;
        end
        counted_early = 0;
        for (id = held_first; id < later_first; id = id + 1)
            if (f_counted[id] != 6'd32)
                counted_early = counted_early + 1;
        check("no_buffer_waits_for_result", counted_early == 0);
        results_held = 1'b0;
        run_until_idle(50000);
        settle_free(settled);

        // a frame whose last byte came more than 40 cycles before the first
        // refusal is stored, and a frame that began after it is NO_BUFFER;
        // a frame in between may be either, so it takes the counted outcome.
        // The refusal stands for the run-out here because a 48-cell frame
        // that finds one cell free fails either way; whether the list
        // really reached zero is the check above.
        stored = 0;
        no_buffer_frames = 0;
        for (id = held_first; id < later_first; id = id + 1) begin
            if (f_counted[id] == `MFIB_RSN_FWD)
                stored = stored + 1;
            else if (f_counted[id] == `MFIB_RSN_NO_BUFFER)
                no_buffer_frames = no_buffer_frames + 1;
            if (f_start[id] >= refused_at ||
                (f_start[id] + f_len[id] + 40 >= refused_at && f_counted[id] == `MFIB_RSN_NO_BUFFER)) begin
                f_reason[id] = `MFIB_RSN_NO_BUFFER;
                f_mask[id]   = 9'd0;
            end
        end
        wrong = 0;
        wrong_bytes = 0;
        for (id = first_of_phase; id < later_first; id = id + 1) begin
            if (f_counted[id] != f_reason[id]) begin
                if (wrong < 10)
                    $display("ERROR frame %0d port %0d counted reason %0d, expected %0d",
                             id, f_port[id], f_counted[id], f_reason[id]);
                wrong = wrong + 1;
            end
            if (f_counted_bytes[id] != f_len[id])
                wrong_bytes = wrong_bytes + 1;
        end
        $display("no buffer: %0d pending frames stored, %0d NO_BUFFER, %0d counted otherwise, %0d untracked events",
                 stored, no_buffer_frames, wrong, untracked_events);
        check("no_buffer_reason_counted", wrong == 0 && no_buffer_frames > 0 && untracked_events == 0);
        check("no_buffer_bytes_counted", wrong_bytes == 0);

        // every stored frame took 48 cells, and each port can have left at
        // most one frame part written when the list ran out
        check("no_buffer_stored_within_free", 48 * stored <= free_before
                                              && 48 * stored >= free_before - 8 * 47);
        missing = 0;
        for (id = first_of_phase; id < later_first; id = id + 1)
            if (f_got[id] != f_mask[id])
                missing = missing + 1;
        check("no_buffer_not_forwarded", missing == 0 && data_errors == 0 && order_errors == 0);
        $display("no buffer: %0d cells free, %0d queued, %0d busy after release",
                 settled, queued_sum(0), busy_total(0));
        check("no_leak_after_no_buffer", settled == 4096 && queued_sum(0) == 0 && busy_total(0) == 0);

        // forwarding after the free list refills, through every slot
        limit_id = nframes;
        run_until_idle(50000);
        settle_free(settled);
        missing = 0;
        for (id = later_first; id < nframes; id = id + 1)
            if (f_got[id] != f_mask[id] || f_counted[id] != `MFIB_RSN_FWD
                || f_counted_bytes[id] != f_len[id])
                missing = missing + 1;
        check("forwarding_after_no_buffer", missing == 0 && untracked_events == 0 && data_errors == 0
                                            && settled == 4096);

        if (errors == 0)
            $display("tb_buffer: all checks passed");
        $finish;
    end

    initial begin
        #40000000;
        $display("FAIL tb_buffer_timeout");
        $finish;
    end

endmodule

`default_nettype wire
