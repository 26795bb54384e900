`timescale 1ps/1ps
`default_nettype none
`include "mfib_defs.vh"

module tb_lookup_terms;

`include "lookup_bench.vh"

    // figures of the specification (First-bit latency), in cycles
    localparam real READ_MAX        = 32.0;   // clk_sram, grant to grant
    localparam real FIRST_READ_MAX  = 14.0;   // clk_sram, push to grant
    localparam real HOST_COST       = 3.0;    // clk_sram per host access
    localparam real EVENT_LOOKUP    = 1.25;   // clk_lookup per event of another lookup
    localparam real CREDIT_SRAM     = 2.0;    // clk_sram per credit taken during a read
    localparam real HOST_GAP_NS     = 130.7;
    localparam real WALK_A_NS       = 2107.0;
    localparam real WALK_B_NS       = 2990.0;
    localparam real CREDIT_LOOKUP   = 32.0;   // clk_lookup beyond W_B
    localparam real HANDOVER_LOOKUP = 2.0;    // clk_lookup, queue write to the take

    localparam real SRAM_NS   = SRAM_PERIOD / 1000.0;
    localparam real LOOKUP_NS = LOOKUP_PERIOD / 1000.0;

    // +bound_scale=<percent> plants a fault by tightening every figure
    real scale = 1.0;
    integer scale_percent;

    // a lookup is engine e, context c at index 32e+c; bank 0 is A, bank 1 is B
    integer spaced = 0;
    real    push_ns      [0:1][0:63];
    reg     push_due     [0:1][0:63];
    integer last_grant   [0:1][0:63];
    real    host_mark    [0:1][0:63];
    real    event_mark   [0:1][0:63];
    integer reads        [0:1][0:63];
    real    walk_start   [0:1][0:63];
    real    walk_host    [0:1][0:63];
    real    walk_events  [0:1][0:63];
    real    first_host   [0:1][0:63];

    // events of each engine in each bank's units, weighted in clk_sram
    // cycles: an intake or a take with a credit costs 1.25 lookup cycles
    // and one grant, a hand-over that takes no credit only the former
    real    events [0:1][0:1];
    integer events_seen [0:1][0:1];
    integer host_grants [0:1];
    real    last_host_ns [0:1];
    real    host_gap_min [0:1];

    // worst figures, raw and after the allowances
    // reads and first reads by kind, index 2 * spaced + bank
    integer read_raw_max [0:3], reads_seen [0:3], read_bad [0:3];
    real    read_net_max [0:3];
    real    first_raw_max [0:3], first_net_max [0:3];
    integer first_seen [0:3], first_bad [0:3];
    real    walk_raw_max [0:1], walk_net_max [0:1], walk_spaced_max [0:1];
    integer walks_seen [0:1], walk_bad [0:1], walk_spec_bad [0:1];
    integer double_grant [0:1];
    integer grant_prev [0:1][0:1];

    integer b, e, c;

    initial begin
        for (b = 0; b < 2; b = b + 1) begin
            for (c = 0; c < 64; c = c + 1) begin
                push_due[b][c] = 1'b0;
                last_grant[b][c] = -1;
                reads[b][c] = 0;
            end
            for (e = 0; e < 2; e = e + 1) begin
                events[b][e] = 0.0;
                events_seen[b][e] = 0;
                grant_prev[b][e] = -10;
            end
            host_grants[b] = 0;
            last_host_ns[b] = -1.0e9;
            host_gap_min[b] = 1.0e9;
            for (e = 0; e < 2; e = e + 1) begin
                read_raw_max[2*e+b] = 0;
                reads_seen[2*e+b] = 0;
                read_bad[2*e+b] = 0;
                read_net_max[2*e+b] = 0.0;
                first_raw_max[2*e+b] = 0.0;
                first_net_max[2*e+b] = 0.0;
                first_seen[2*e+b] = 0;
                first_bad[2*e+b] = 0;
            end
            walk_raw_max[b] = 0.0;
            walk_net_max[b] = 0.0;
            walk_spaced_max[b] = 0.0;
            walks_seen[b] = 0;
            walk_bad[b] = 0;
            walk_spec_bad[b] = 0;
            double_grant[b] = 0;
        end
    end

    // probes into the unit
    wire [1:0] push_a  = {dut.engines[1].a_push, dut.engines[0].a_push};
    wire [1:0] push_b  = {dut.engines[1].b_push, dut.engines[0].b_push};
    wire [4:0] push_a_ctx [0:1];
    wire [4:0] push_b_ctx [0:1];
    assign push_a_ctx[0] = dut.engines[0].a_word[24:20];
    assign push_a_ctx[1] = dut.engines[1].a_word[24:20];
    assign push_b_ctx[0] = dut.engines[0].b_word[24:20];
    assign push_b_ctx[1] = dut.engines[1].b_word[24:20];

    wire [1:0] grant_a = {dut.sram_a.grant1, dut.sram_a.grant0};
    wire [1:0] grant_b = {dut.sram_b.grant1, dut.sram_b.grant0};
    wire [4:0] grant_a_ctx [0:1];
    wire [4:0] grant_b_ctx [0:1];
    assign grant_a_ctx[0] = dut.sram_a.head0_word[24:20];
    assign grant_a_ctx[1] = dut.sram_a.head1_word[24:20];
    assign grant_b_ctx[0] = dut.sram_b.head0_word[24:20];
    assign grant_b_ctx[1] = dut.sram_b.head1_word[24:20];
    wire [1:0] grant_host = {dut.sram_b.grant_host, dut.sram_a.grant_host};

    wire [1:0] intake   = {dut.engines[1].engine.intake, dut.engines[0].engine.intake};
    wire [1:0] handover = {dut.engines[1].engine.ho_push, dut.engines[0].engine.ho_push};
    wire [1:0] take     = {dut.engines[1].engine.source.take_ho, dut.engines[0].engine.source.take_ho};
    wire [1:0] take_credit = {dut.engines[1].engine.b_take, dut.engines[0].engine.b_take};
    wire [1:0] finish   = {dut.engines[1].engine.done, dut.engines[0].engine.done};
    wire [4:0] intake_ctx [0:1];
    wire [4:0] handover_ctx [0:1];
    wire [4:0] take_ctx [0:1];
    wire [4:0] finish_ctx [0:1];
    wire [4:0] credits_a [0:1];
    wire [4:0] credits_b [0:1];
    assign intake_ctx[0]   = dut.engines[0].engine.intake_ctx;
    assign intake_ctx[1]   = dut.engines[1].engine.intake_ctx;
    assign handover_ctx[0] = dut.engines[0].engine.ho_push_word[26:22];
    assign handover_ctx[1] = dut.engines[1].engine.ho_push_word[26:22];
    assign take_ctx[0]     = dut.engines[0].engine.source.head_word[26:22];
    assign take_ctx[1]     = dut.engines[1].engine.source.head_word[26:22];
    assign finish_ctx[0]   = dut.engines[0].engine.done_ctx;
    assign finish_ctx[1]   = dut.engines[1].engine.done_ctx;
    assign credits_a[0]    = dut.engines[0].engine.a_credit;
    assign credits_a[1]    = dut.engines[1].engine.a_credit;
    assign credits_b[0]    = dut.engines[0].engine.b_credit;
    assign credits_b[1]    = dut.engines[1].engine.b_credit;

    // lookup side: pushes, intakes, hand-overs, takes and ends
    integer li, lk;
    real    now_ns, bound, net;
    reg [4:0] lctx;

    always @(posedge clk_lookup) begin
        now_ns = $realtime / 1000.0;
        for (li = 0; li < 2; li = li + 1) begin
            if (push_a[li]) begin
                lk = 32 * li + push_a_ctx[li];
                if (reads[0][lk] == 0) begin
                    push_ns[0][lk] = now_ns;
                    push_due[0][lk] = 1'b1;
                    first_host[0][lk] = host_grants[0];
                end
            end
            if (push_b[li]) begin
                lk = 32 * li + push_b_ctx[li];
                if (reads[1][lk] == 0) begin
                    push_ns[1][lk] = now_ns;
                    push_due[1][lk] = 1'b1;
                    first_host[1][lk] = host_grants[1];
                end
            end

            // bank A walk, intake to hand-over
            if (intake[li]) begin
                lk = 32 * li + intake_ctx[li];
                walk_start[0][lk] = now_ns;
                walk_host[0][lk] = host_grants[0];
                walk_events[0][lk] = events_seen[0][li];
                reads[0][lk] = 0;
                last_grant[0][lk] = -1;
                events[0][li] = events[0][li] + EVENT_LOOKUP * LOOKUP_NS / SRAM_NS + CREDIT_SRAM;
                events_seen[0][li] = events_seen[0][li] + 1;
            end
            if (handover[li]) begin
                lk = 32 * li + handover_ctx[li];
                walk_end(0, li, lk, now_ns);
                handover_ns[lk] = now_ns;
                handover_full[lk] = credits_b[li] == 5'd0;
                if (credits_b[li] == 5'd0)
                    handover_mask[lk] = holders[li];
                else
                    handover_mask[lk] = 32'd0;
                handover_end[lk] = now_ns;
            end

            // bank B walk, take to result
            if (take[li]) begin
                lk = 32 * li + take_ctx[li];
                credit_wait(li, lk, now_ns);
                walk_start[1][lk] = now_ns;
                walk_host[1][lk] = host_grants[1];
                walk_events[1][lk] = events_seen[1][li];
                reads[1][lk] = 0;
                last_grant[1][lk] = -1;
                events[1][li] = events[1][li] + EVENT_LOOKUP * LOOKUP_NS / SRAM_NS +
                                (take_credit[li] ? CREDIT_SRAM : 0.0);
                events_seen[1][li] = events_seen[1][li] + 1;
                if (take_credit[li])
                    holders[li][take_ctx[li]] = 1'b1;
            end
            if (finish[li]) begin
                lk = 32 * li + finish_ctx[li];
                if (holders[li][finish_ctx[li]])
                    walk_end(1, li, lk, now_ns);
                holders[li][finish_ctx[li]] = 1'b0;
                holder_ended(li, finish_ctx[li], now_ns);
            end
        end
    end

    // the walk of one bank against the sum of its terms, with the events
    // and host accesses that it met counted
    task walk_end;
        input integer bank, engine, index;
        input real    at_ns;
        real raw, base, others, hosts;
        begin
            raw = at_ns - walk_start[bank][index];
            others = events_seen[bank][engine] - walk_events[bank][index] - 1;
            if (others < 0)
                others = 0;
            hosts = host_grants[bank] - walk_host[bank][index];
            if (bank == 0)
                base = 16 * LOOKUP_NS + 182 * SRAM_NS;
            else
                base = 13 * LOOKUP_NS + 214 * SRAM_NS;
            net = raw - others * (EVENT_LOOKUP * LOOKUP_NS + CREDIT_SRAM * SRAM_NS) -
                  hosts * HOST_COST * SRAM_NS;
            walks_seen[bank] = walks_seen[bank] + 1;
            if (raw > walk_raw_max[bank])
                walk_raw_max[bank] = raw;
            if (net > walk_net_max[bank])
                walk_net_max[bank] = net;
            if (net > base * scale) begin
                walk_bad[bank] = walk_bad[bank] + 1;
                $display("ERROR %0t: bank %0s walk of engine %0d context %0d took %0.1f ns, %0.1f ns without %0.0f events and %0.0f host accesses, against %0.1f ns",
                         $time, bank == 0 ? "A" : "B", engine, index % 32, raw, net, others, hosts,
                         base * scale);
            end
            if (spaced) begin
                if (raw > walk_spaced_max[bank])
                    walk_spaced_max[bank] = raw;
                if (raw > (bank == 0 ? WALK_A_NS : WALK_B_NS) * scale) begin
                    walk_spec_bad[bank] = walk_spec_bad[bank] + 1;
                    $display("ERROR %0t: bank %0s walk of %0.1f ns with keys spaced as specified, against %0.1f ns",
                             $time, bank == 0 ? "A" : "B", raw, (bank == 0 ? WALK_A_NS : WALK_B_NS) * scale);
                end
            end
        end
    endtask

    // bank B credits: a hand-over that finds all 16 held waits at most for
    // the end of the walks that hold them, then two lookup cycles per take
    reg  [31:0] holders [0:1];
    reg  [31:0] handover_mask [0:63];
    reg         handover_full [0:63];
    real        handover_ns [0:63];
    real        handover_end [0:63];
    real        take_ns [0:63];
    reg         take_due [0:63];
    integer     waits_full = 0, credit_bad = 0, credit_spec_bad = 0, max_holders = 0;
    integer     max_holders_spaced = 0;
    real        credit_max = 0.0, credit_net_max = -1.0e9, credit_spaced_max = 0.0;

    initial begin
        holders[0] = 32'd0;
        holders[1] = 32'd0;
        for (c = 0; c < 64; c = c + 1) begin
            handover_mask[c] = 32'd0;
            handover_full[c] = 1'b0;
            take_due[c] = 1'b0;
        end
    end

    task credit_wait;
        input integer engine, index;
        input real    at_ns;
        begin
            take_ns[index] = at_ns;
            if (handover_full[index]) begin
                take_due[index] = 1'b1;
                waits_full = waits_full + 1;
                credit_judge(index);
            end
        end
    endtask

    task holder_ended;
        input integer engine;
        input [4:0]   context_index;
        input real    at_ns;
        integer n;
        begin
            for (n = 32 * engine; n < 32 * engine + 32; n = n + 1)
                if (handover_mask[n][context_index]) begin
                    handover_mask[n][context_index] = 1'b0;
                    handover_end[n] = at_ns;
                    credit_judge(n);
                end
        end
    endtask

    task credit_judge;
        input integer index;
        real wait_ns, limit;
        begin
            if (take_due[index] && handover_mask[index] == 32'd0) begin
                take_due[index] = 1'b0;
                handover_full[index] = 1'b0;
                wait_ns = take_ns[index] - handover_ns[index];
                limit = handover_end[index] - handover_ns[index] +
                        (CREDIT_LOOKUP + HANDOVER_LOOKUP) * LOOKUP_NS * scale;
                if (wait_ns > credit_max)
                    credit_max = wait_ns;
                if (wait_ns - limit > credit_net_max)
                    credit_net_max = wait_ns - limit;
                if (wait_ns > limit) begin
                    credit_bad = credit_bad + 1;
                    $display("ERROR %0t: hand-over of context %0d waited %0.1f ns for a bank B credit, %0.1f ns after the last holder ended",
                             $time, index, wait_ns, wait_ns - (handover_end[index] - handover_ns[index]));
                end
                if (spaced) begin
                    if (wait_ns > credit_spaced_max)
                        credit_spaced_max = wait_ns;
                    if (wait_ns > (WALK_B_NS + (CREDIT_LOOKUP + HANDOVER_LOOKUP) * LOOKUP_NS) * scale)
                        credit_spec_bad = credit_spec_bad + 1;
                end
            end
        end
    endtask

    // SRAM side: grants, each read against 32 cycles plus what it met. The
    // closest host grants are taken only while a pattern runs, because the
    // table load before it goes at the bench's own pace.
    reg     host_on = 1'b0;
    integer si;

    always @(posedge clk_sram) begin
        now_ns = $realtime / 1000.0;
        for (b = 0; b < 2; b = b + 1) begin
            if (grant_host[b]) begin
                host_grants[b] = host_grants[b] + 1;
                if (host_on && now_ns - last_host_ns[b] < host_gap_min[b])
                    host_gap_min[b] = now_ns - last_host_ns[b];
                last_host_ns[b] = now_ns;
            end
            for (si = 0; si < 2; si = si + 1)
                if (b == 0 ? grant_a[si] : grant_b[si]) begin
                    if (grant_prev[b][si] == sram_cycle - 1) begin
                        double_grant[b] = double_grant[b] + 1;
                        $display("ERROR %0t: bank %0s granted engine %0d in two cycles running",
                                 $time, b == 0 ? "A" : "B", si);
                    end
                    grant_prev[b][si] = sram_cycle;
                    lctx = b == 0 ? grant_a_ctx[si] : grant_b_ctx[si];
                    lk = 32 * si + lctx;
                    read_granted(b, si, lk);
                end
        end
        for (si = 0; si < 2; si = si + 1) begin
            if (16 - credits_b[si] > max_holders && !(si == 0 ? dut.engines[0].engine.b_recover :
                                                       dut.engines[1].engine.b_recover))
                max_holders = 16 - credits_b[si];
            if (spaced && 16 - credits_b[si] > max_holders_spaced &&
                !(si == 0 ? dut.engines[0].engine.b_recover : dut.engines[1].engine.b_recover))
                max_holders_spaced = 16 - credits_b[si];
        end
    end

    task read_granted;
        input integer bank, engine, index;
        real raw_first, net_first, hosts, others;
        integer raw, kind;
        begin
            kind = 2 * spaced + bank;
            if (push_due[bank][index]) begin
                push_due[bank][index] = 1'b0;
                raw_first = (now_ns - push_ns[bank][index]) / SRAM_NS;
                hosts = host_grants[bank] - first_host[bank][index];
                net_first = raw_first - hosts * HOST_COST;
                first_seen[kind] = first_seen[kind] + 1;
                if (raw_first > first_raw_max[kind])
                    first_raw_max[kind] = raw_first;
                if (net_first > first_net_max[kind])
                    first_net_max[kind] = net_first;
                if (net_first > FIRST_READ_MAX * scale) begin
                    first_bad[kind] = first_bad[kind] + 1;
                    $display("ERROR %0t: first bank %0s read of engine %0d context %0d granted %0.2f clk_sram cycles after its push, %0.2f without %0.0f host accesses",
                             $time, bank == 0 ? "A" : "B", engine, index % 32, raw_first, net_first, hosts);
                end
            end
            if (last_grant[bank][index] >= 0) begin
                raw = sram_cycle - last_grant[bank][index];
                hosts = host_grants[bank] - host_mark[bank][index];
                others = events[bank][engine] - event_mark[bank][index];
                net = raw - hosts * HOST_COST - others;
                reads_seen[kind] = reads_seen[kind] + 1;
                if (raw > read_raw_max[kind])
                    read_raw_max[kind] = raw;
                if (net > read_net_max[kind])
                    read_net_max[kind] = net;
                if (net > READ_MAX * scale) begin
                    read_bad[kind] = read_bad[kind] + 1;
                    $display("ERROR %0t: bank %0s read of engine %0d context %0d took %0d clk_sram cycles, %0.2f without %0.0f host accesses and %0.2f cycles of other lookups' events",
                             $time, bank == 0 ? "A" : "B", engine, index % 32, raw, net, hosts, others);
                end
            end
            last_grant[bank][index] = sram_cycle;
            host_mark[bank][index] = host_grants[bank];
            event_mark[bank][index] = events[bank][engine];
            reads[bank][index] = reads[bank][index] + 1;
        end
    endtask

    // the host's table writes at their highest rate, into spare words
    integer host_target = 0, host_written = 0;

    task host_stream;
        integer n, k;
        real    rise_ns;
        begin
            k = 0;
            rise_ns = -1.0e9;
            @(posedge clk_core);
            while (host_on) begin
                // Requests rise two clk_sram cycles more than the specified
                // spacing apart, because the synchronizer phase can bring
                // two grants that much closer than their requests.
                while ($realtime / 1000.0 - rise_ns < HOST_GAP_NS + 2 * SRAM_NS)
                    @(posedge clk_core);
                rise_ns = $realtime / 1000.0;
                ta_write <= 1'b1;
                ta_addr  <= 20'hFF000 + (k % 256);
                ta_wdata <= {4'hA, k[31:0]};
                ta_req   <= 3'd1 << host_target;
                n = 0;
                @(posedge clk_core);
                while (ack_sync[host_target] !== 1'b1 && n < 2000) begin
                    @(posedge clk_core);
                    n = n + 1;
                end
                ta_req <= 3'd0;
                while (ack_sync[host_target] !== 1'b0 && n < 4000) begin
                    @(posedge clk_core);
                    n = n + 1;
                end
                if (n >= 2000)
                    ta_timeouts = ta_timeouts + 1;
                k = k + 1;
                host_written = host_written + 1;
            end
        end
    endtask

    // credit holders of one engine at one bank, sampled in the lookup clock
    integer full_a_both = 0;

    always @(posedge clk_lookup)
        if (credits_a[0] == 5'd0 && !dut.engines[0].engine.a_recover &&
            dut.engines[1].engine.a_credit != 5'd16 && host_on && host_target == 0)
            full_a_both = full_a_both + 1;

    task check;
        input          ok;
        input [8*48:1] name;
        begin
            $display("%0s lookup_terms:%0s", ok ? "PASS" : "FAIL", name);
            if (!ok)
                failures = failures + 1;
        end
    endtask

    task run_keys;
        input [8*16:1] name;
        input integer  per_port;
        input integer  gap;
        input integer  target;
        integer k, n;
        begin
            $display("pattern %0s: %0d worst-case keys per port, %0d core cycles apart, host writes into bank %0s",
                     name, per_port, gap, target == 0 ? "A" : "B");
            use_worst = 1'b1;
            spacing = gap;
            for (k = 0; k < 8; k = k + 1) begin
                keys_left[k] = per_port;
                offered_at[k] = core_cycle - gap;
            end
            host_target = target;
            host_on = 1'b1;
            port_on = 8'hFF;
            fork
                host_stream;
                begin
                    n = 0;
                    while ((keys_left[0] + keys_left[1] + keys_left[2] + keys_left[3] + keys_left[4] +
                            keys_left[5] + keys_left[6] + keys_left[7] > 0 || shown_valid != 8'd0) &&
                           n < 400000) begin
                        @(posedge clk_core);
                        n = n + 1;
                    end
                    settle(100000);
                    host_on = 1'b0;
                end
            join
            port_on = 8'd0;
            repeat (200) @(posedge clk_core);
        end
    endtask

    integer per_port;

    initial begin
        $display("PLAN lookup_terms:load");
        $display("PLAN lookup_terms:results");
        $display("PLAN lookup_terms:one_grant_in_two_cycles");
        $display("PLAN lookup_terms:pattern_reached");
        $display("PLAN lookup_terms:host_rate");
        $display("PLAN lookup_terms:read_a_burst");
        $display("PLAN lookup_terms:read_b_burst");
        $display("PLAN lookup_terms:read_a_spaced");
        $display("PLAN lookup_terms:read_b_spaced");
        $display("PLAN lookup_terms:first_read_a_burst");
        $display("PLAN lookup_terms:first_read_b_burst");
        $display("PLAN lookup_terms:first_read_a_spaced");
        $display("PLAN lookup_terms:first_read_b_spaced");
        $display("PLAN lookup_terms:walk_a");
        $display("PLAN lookup_terms:walk_b");
        $display("PLAN lookup_terms:walk_a_spaced");
        $display("PLAN lookup_terms:walk_b_spaced");
        $display("PLAN lookup_terms:credit_wait_reached");
        $display("PLAN lookup_terms:credit_wait");

        if ($value$plusargs("bound_scale=%d", scale_percent)) begin
            scale = scale_percent / 100.0;
            $display("planted fault: every figure scaled to %0d%%", scale_percent);
        end
        per_port = 48;
        if ($value$plusargs("keys=%d", per_port))
            $display("%0d keys per port and pattern", per_port);

        bring_up;
        check(load_bad == 0 && ta_timeouts == 0, "load");

        // keys back to back on every port, the host into each bank in turn
        run_keys("burst_a", per_port, 1, 0);
        run_keys("burst_b", per_port, 1, 1);

        // keys 84 byte times apart on every port, in step
        spaced = 1;
        run_keys("spaced_a", per_port, 84, 0);
        run_keys("spaced_b", per_port, 84, 1);
        spaced = 0;

        $display("host accesses: %0d written, closest grants %0.1f ns apart in A and %0.1f ns in B (specification %0.1f ns)",
                 host_written, host_gap_min[0], host_gap_min[1], HOST_GAP_NS);
        for (b = 0; b < 4; b = b + 1) begin
            $display("bank %0s, keys %0s: %0d reads, worst %0d clk_sram cycles grant to grant, %0.2f after the allowances (figure %0.0f)",
                     b % 2 == 0 ? "A" : "B", b < 2 ? "back to back" : "spaced", reads_seen[b],
                     read_raw_max[b], read_net_max[b], READ_MAX);
            $display("bank %0s, keys %0s: %0d first reads, worst %0.2f clk_sram cycles push to grant, %0.2f after the allowances (figure %0.0f)",
                     b % 2 == 0 ? "A" : "B", b < 2 ? "back to back" : "spaced", first_seen[b],
                     first_raw_max[b], first_net_max[b], FIRST_READ_MAX);
        end
        for (b = 0; b < 2; b = b + 1) begin
            $display("bank %0s: %0d walks, worst %0.1f ns, %0.1f ns after the allowances (terms %0.1f ns); with keys spaced, worst %0.1f ns (figure %0.1f ns)",
                     b == 0 ? "A" : "B", walks_seen[b], walk_raw_max[b], walk_net_max[b],
                     b == 0 ? 16 * LOOKUP_NS + 182 * SRAM_NS : 13 * LOOKUP_NS + 214 * SRAM_NS,
                     walk_spaced_max[b], b == 0 ? WALK_A_NS : WALK_B_NS);
        end
        $display("bank B credits with keys spaced: at most %0d held by one engine", max_holders_spaced);
        $display("bank B credits: at most %0d held by one engine, %0d hand-overs found all 16 held, worst wait %0.1f ns (%0.1f ns with keys spaced; figure W_B + 32 lookup cycles and the hand-over, %0.1f ns), worst margin to the holders' end %0.1f ns",
                 max_holders, waits_full, credit_max, credit_spaced_max,
                 WALK_B_NS + (CREDIT_LOOKUP + HANDOVER_LOOKUP) * LOOKUP_NS, credit_net_max);
        $display("cycles with 16 bank A credits of engine 0 held, engine 1 walking and the host writing A: %0d",
                 full_a_both);

        check(wrong == 0 && unexpected == 0 && outstanding == 0 && accepted == returned, "results");
        check(double_grant[0] == 0 && double_grant[1] == 0, "one_grant_in_two_cycles");
        check(full_a_both > 0, "pattern_reached");
        check(ta_timeouts == 0 && host_gap_min[0] < HOST_GAP_NS + 4 * SRAM_NS &&
              host_gap_min[1] < HOST_GAP_NS + 4 * SRAM_NS, "host_rate");
        check(read_bad[0] == 0 && reads_seen[0] > 0, "read_a_burst");
        check(read_bad[1] == 0 && reads_seen[1] > 0, "read_b_burst");
        check(read_bad[2] == 0 && reads_seen[2] > 0, "read_a_spaced");
        check(read_bad[3] == 0 && reads_seen[3] > 0, "read_b_spaced");
        check(first_bad[0] == 0 && first_seen[0] > 0, "first_read_a_burst");
        check(first_bad[1] == 0 && first_seen[1] > 0, "first_read_b_burst");
        check(first_bad[2] == 0 && first_seen[2] > 0, "first_read_a_spaced");
        check(first_bad[3] == 0 && first_seen[3] > 0, "first_read_b_spaced");
        check(walk_bad[0] == 0 && walks_seen[0] > 0, "walk_a");
        check(walk_bad[1] == 0 && walks_seen[1] > 0, "walk_b");
        check(walk_spec_bad[0] == 0 && walk_spaced_max[0] > 0.0, "walk_a_spaced");
        check(walk_spec_bad[1] == 0 && walk_spaced_max[1] > 0.0, "walk_b_spaced");
        check(waits_full > 0 && max_holders == 16, "credit_wait_reached");
        check(credit_bad == 0 && credit_spec_bad == 0, "credit_wait");
        $display("lookup terms testbench: %0d failed", failures);
        $display("END");
        $finish;
    end

    reg [63:0] limit_ps;

    initial begin
        limit_ps = 64'd400_000_000_000;
        if ($value$plusargs("limit_ps=%d", limit_ps))
            $display("time limit %0d ps", limit_ps);
        #(limit_ps);
        $display("ERROR: time limit reached");
        $finish;
    end

endmodule

`default_nettype wire
