`timescale 1ns/1ps
`default_nettype none
`include "mfib_defs.vh"

module tb_filter;

    localparam T_FILTER = 125;
    // An entry result needs at least the top level, five bank A reads and
    // one bank B read after its key was taken, over 1.1 us at the idle read
    // time of 183 ns, so entry results are given no sooner.
    localparam ENTRY_DELAY = 150;
    localparam HISTORY = 512;
    localparam KEYS = 8192;

    reg clk = 1'b0;
    always #4 clk = ~clk;

    reg         rst = 1'b1;
    reg  [63:0] threshold = 64'd0;
    reg  [31:0] range_value = 32'd0, mask = 32'd0, ports = 32'd0;
    reg  [1:0]  take_valid = 2'd0;
    reg  [9:0]  take_ctx = 10'd0;
    reg  [15:0] take_ttl = 16'd0;
    reg  [23:0] take_group = 24'd0;
    reg  [1:0]  res_in_valid = 2'd0;
    reg  [39:0] res_in_data = 40'd0;
    wire [1:0]  res_valid;
    wire [39:0] res_data;
    wire [15:0] cnt_ttl_drop, cnt_scope_drop;
    wire [7:0]  cnt_scope_in;

    mfib_filter dut (
        .clk            (clk),
        .rst            (rst),
        .threshold      (threshold),
        .range          (range_value),
        .mask           (mask),
        .ports          (ports),
        .take_valid     (take_valid),
        .take_ctx       (take_ctx),
        .take_ttl       (take_ttl),
        .take_group     (take_group),
        .res_in_valid   (res_in_valid),
        .res_in_data    (res_in_data),
        .res_valid      (res_valid),
        .res_data       (res_data),
        .cnt_ttl_drop   (cnt_ttl_drop),
        .cnt_scope_drop (cnt_scope_drop),
        .cnt_scope_in   (cnt_scope_in)
    );

    // checks, each counting its failures
    localparam C_TTL_EQUAL = 0, C_TTL_EDGES = 1, C_THRESHOLD_VALUES = 2, C_PREFIX_8 = 3;
    localparam C_PREFIX_14 = 4, C_PREFIX_16 = 5, C_PREFIX_CLAMPED = 6, C_ZERO_MASK = 7;
    localparam C_UNION = 8, C_NOT_239 = 9, C_LEAVE = 10, C_ENTER = 11, C_SG_STAR = 12;
    localparam C_ALL_REMOVED = 13, C_ALL_REMOVED_PUNT = 14, C_PUNT_COPY = 15;
    localparam C_COUNT_OIF_ONLY = 16, C_BOTH_FILTERS = 17, C_FORWARD_CLEAR = 18;
    localparam C_OTHER_KINDS = 19, C_TIMING = 20, C_TWO_ENGINES = 21, C_COUNTERS = 22;
    localparam C_WINDOW = 23, C_ORDER = 24, C_RANDOM = 25, C_RESET = 26, C_NO_X = 27;
    localparam C_ORACLE = 28, C_WINDOW_BOTH = 29, C_BURST = 30, CHECKS = 31;

    integer bad [0:CHECKS-1];

    function [8*24-1:0] check_name;
        input integer id;
        case (id)
            C_TTL_EQUAL:        check_name = "ttl_equal_threshold";
            C_TTL_EDGES:        check_name = "ttl_2_and_255";
            C_THRESHOLD_VALUES: check_name = "thresholds_0_1_2_255";
            C_PREFIX_8:         check_name = "prefix_8";
            C_PREFIX_14:        check_name = "prefix_14";
            C_PREFIX_16:        check_name = "prefix_16";
            C_PREFIX_CLAMPED:   check_name = "prefix_clamped";
            C_ZERO_MASK:        check_name = "zero_port_mask";
            C_UNION:            check_name = "boundary_union";
            C_NOT_239:          check_name = "outside_239";
            C_LEAVE:            check_name = "scope_leave";
            C_ENTER:            check_name = "scope_enter";
            C_SG_STAR:          check_name = "sg_and_star";
            C_ALL_REMOVED:      check_name = "all_removed";
            C_ALL_REMOVED_PUNT: check_name = "all_removed_punt_copy";
            C_PUNT_COPY:        check_name = "punt_copy_kept";
            C_COUNT_OIF_ONLY:   check_name = "counts_oif_only";
            C_BOTH_FILTERS:     check_name = "both_filters_scope_drop";
            C_FORWARD_CLEAR:    check_name = "forward_clear_counts";
            C_OTHER_KINDS:      check_name = "other_kinds_unchanged";
            C_TIMING:           check_name = "result_one_cycle";
            C_TWO_ENGINES:      check_name = "two_engines_one_cycle";
            C_COUNTERS:         check_name = "counter_totals";
            C_WINDOW:           check_name = "register_window";
            C_ORDER:            check_name = "register_order_per_port";
            C_RANDOM:           check_name = "random";
            C_RESET:            check_name = "reset";
            C_NO_X:             check_name = "no_unknown_outputs";
            C_ORACLE:           check_name = "every_result_explained";
            C_WINDOW_BOTH:      check_name = "register_window_seen";
            C_BURST:            check_name = "take_burst";
            default:            check_name = "unknown";
        endcase
    endfunction

    // output of one result under the registers of one cycle:
    // {scope_in, scope_drop, ttl_drop, compare mask, word}.
    // Only the fields that the buffer uses are compared: a result turned
    // into RPF_FAIL keeps port, seq and kind, and a filtered FWD keeps every
    // field but the oif bit of its own incoming port.
    function [67:0] filtered;
        input        engine;
        input [19:0] word;
        input [7:0]  ttl;
        input [11:0] group;
        input [63:0] thresholds;
        input [31:0] ranges, masks, boundary_ports;
        reg   [7:0]  bounded, blocked, copies, incoming;
        reg   [2:0]  port;
        integer      i;
        begin
            port = {engine, word[18:17]};
            incoming = 8'd1 << port;
            bounded = 8'd0;
            for (i = 0; i < 4; i = i + 1)
                if (group[11:8] == 4'hF && boundary_ports[8*i +: 8] != 8'd0
                    && ((group[7:0] ^ ranges[8*i +: 8]) & masks[8*i +: 8]) == 8'd0)
                    bounded = bounded | boundary_ports[8*i +: 8];
            blocked = 8'd0;
            for (i = 0; i < 8; i = i + 1)
                if (thresholds[8*i +: 8] > ttl)
                    blocked[i] = 1'b1;
            if (word[13:11] != `MFIB_KIND_FWD) begin
                filtered = {24'd0, 20'hFFFFF, word};
            end else if (bounded & incoming) begin
                filtered = {incoming, 16'd0, 20'hFF800, word[19:14], `MFIB_KIND_RPF_FAIL, word[10:0]};
            end else begin
                copies = word[8] ? (word[7:0] & ~incoming) : 8'd0;
                filtered = {8'd0, copies & bounded, copies & blocked & ~bounded, 12'hFFF, ~incoming,
                            word[19:8], word[7:0] & ~(bounded | blocked)};
            end
        end
    endfunction

    // register history, by cycle
    integer    cycle = 0;
    reg [63:0] history_threshold [0:HISTORY-1];
    reg [31:0] history_range [0:HISTORY-1];
    reg [31:0] history_mask [0:HISTORY-1];
    reg [31:0] history_ports [0:HISTORY-1];

    // takes, by engine and context
    integer    taken_cycle [0:63];
    integer    taken_order [0:63];
    reg [7:0]  taken_ttl [0:63];
    reg [11:0] taken_group [0:63];
    reg        taken [0:63];
    integer    port_takes [0:7];

    // cycles whose registers explain each key's result, by port and take order
    integer    key_first [0:8*KEYS-1];
    integer    key_last [0:8*KEYS-1];

    // results sampled at the last edge, for the outputs after it
    reg  [1:0]  due_valid = 2'd0;
    reg  [19:0] due_word [0:1];
    integer     due_take [0:1];
    integer     due_order [0:1];
    reg  [7:0]  due_ttl [0:1];
    reg  [11:0] due_group [0:1];
    integer     due_cycle;

    // counts seen and the range that the results allow, bit 8e+q of the
    // drop outputs and bit p of scope_in
    integer seen_ttl [0:15], seen_scope [0:15], seen_in [0:7];
    integer low_ttl [0:15], low_scope [0:15], low_in [0:7];
    integer high_ttl [0:15], high_scope [0:15], high_in [0:7];

    // last output of each engine
    reg [19:0] observed_word [0:1];
    integer    observed_cycle [0:1];
    integer    results_checked = 0, oracle_prints = 0, window_old = 0, window_new = 0;

    integer e, i, c, last_c, key;
    reg     fresh;
    reg [67:0] expected;
    reg [23:0] low_vector, high_vector;
    integer    first, last, limit;

    always @(posedge clk) begin
        cycle = cycle + 1;
        history_threshold[cycle % HISTORY] = threshold;
        history_range[cycle % HISTORY] = range_value;
        history_mask[cycle % HISTORY] = mask;
        history_ports[cycle % HISTORY] = ports;
        due_valid = 2'd0;
        due_cycle = cycle;
        if (rst) begin
            for (i = 0; i < 64; i = i + 1)
                taken[i] = 1'b0;
        end else begin
            for (e = 0; e < 2; e = e + 1) begin
                if (res_in_valid[e]) begin
                    key = 32 * e + res_in_data[20*e + 18 -: 5];
                    if (!taken[key] || res_in_data[20*e + 19] !== e[0]) begin
                        $display("ERROR %0t: engine %0d result %h without a take", $time, e,
                                 res_in_data[20*e +: 20]);
                        bad[C_ORACLE] = bad[C_ORACLE] + 1;
                    end else begin
                        due_valid[e] = 1'b1;
                        due_word[e] = res_in_data[20*e +: 20];
                        due_take[e] = taken_cycle[key];
                        due_order[e] = taken_order[key];
                        due_ttl[e] = taken_ttl[key];
                        due_group[e] = taken_group[key];
                        taken[key] = 1'b0;
                    end
                end
                if (take_valid[e]) begin
                    key = 32 * e + take_ctx[5*e +: 5];
                    taken[key] = 1'b1;
                    taken_cycle[key] = cycle;
                    taken_ttl[key] = take_ttl[8*e +: 8];
                    taken_group[key] = take_group[12*e +: 12];
                    taken_order[key] = port_takes[4*e + take_ctx[5*e + 4 -: 2]];
                    port_takes[4*e + take_ctx[5*e + 4 -: 2]] = port_takes[4*e + take_ctx[5*e + 4 -: 2]] + 1;
                end
            end
        end
    end

    // outputs, one cycle after the results
    always @(negedge clk) begin
        if (!rst && cycle > 0) begin
            if ((^res_valid) === 1'bx || (^cnt_ttl_drop) === 1'bx || (^cnt_scope_drop) === 1'bx
                || (^cnt_scope_in) === 1'bx) begin
                bad[C_NO_X] = bad[C_NO_X] + 1;
            end else begin
                for (i = 0; i < 16; i = i + 1) begin
                    seen_ttl[i] = seen_ttl[i] + cnt_ttl_drop[i];
                    seen_scope[i] = seen_scope[i] + cnt_scope_drop[i];
                end
                for (i = 0; i < 8; i = i + 1)
                    seen_in[i] = seen_in[i] + cnt_scope_in[i];
            end
            if (res_valid !== due_valid) begin
                $display("ERROR %0t: res_valid %b, results %b a cycle before", $time, res_valid, due_valid);
                bad[C_TIMING] = bad[C_TIMING] + 1;
            end
            for (e = 0; e < 2; e = e + 1) if (due_valid[e] && res_valid[e] === 1'b1) begin
                if ((^res_data[20*e +: 20]) === 1'bx)
                    bad[C_NO_X] = bad[C_NO_X] + 1;
                observed_word[e] = res_data[20*e +: 20];
                observed_cycle[e] = due_cycle;
                results_checked = results_checked + 1;

                // every cycle from the take to t_FILTER later that the
                // result could have seen, each register state once
                first = -1;
                last = -1;
                low_vector = 24'hFFFFFF;
                high_vector = 24'd0;
                limit = due_take[e] + T_FILTER < due_cycle ? due_take[e] + T_FILTER : due_cycle;
                last_c = -1;
                for (c = due_take[e]; c <= limit; c = c + 1) begin
                    fresh = last_c < 0
                            || history_threshold[c % HISTORY] !== history_threshold[last_c % HISTORY]
                            || history_range[c % HISTORY] !== history_range[last_c % HISTORY]
                            || history_mask[c % HISTORY] !== history_mask[last_c % HISTORY]
                            || history_ports[c % HISTORY] !== history_ports[last_c % HISTORY];
                    if (fresh)
                        expected = filtered(e[0], due_word[e], due_ttl[e], due_group[e],
                                            history_threshold[c % HISTORY], history_range[c % HISTORY],
                                            history_mask[c % HISTORY], history_ports[c % HISTORY]);
                    last_c = c;
                    if (((res_data[20*e +: 20] ^ expected[19:0]) & expected[39:20]) == 20'd0) begin
                        if (first < 0)
                            first = c;
                        last = c;
                        low_vector = low_vector & expected[63:40];
                        high_vector = high_vector | expected[63:40];
                    end
                end
                if (first < 0) begin
                    bad[C_ORACLE] = bad[C_ORACLE] + 1;
                    if (oracle_prints < 20) begin
                        oracle_prints = oracle_prints + 1;
                        $display("ERROR %0t: engine %0d result %h (ttl %0d, G[27:16] %h, taken at %0d, in at %0d) gave %h, which no register state from the take to t_FILTER later explains",
                                 $time, e, due_word[e], due_ttl[e], due_group[e], due_take[e], due_cycle,
                                 res_data[20*e +: 20]);
                    end
                end else begin
                    key_first[8 * due_order[e] + {e[0], due_word[e][18:17]}] = first;
                    key_last[8 * due_order[e] + {e[0], due_word[e][18:17]}] = last;
                    for (i = 0; i < 8; i = i + 1) begin
                        low_ttl[8*e + i] = low_ttl[8*e + i] + low_vector[i];
                        high_ttl[8*e + i] = high_ttl[8*e + i] + high_vector[i];
                        low_scope[8*e + i] = low_scope[8*e + i] + low_vector[8 + i];
                        high_scope[8*e + i] = high_scope[8*e + i] + high_vector[8 + i];
                        low_in[i] = low_in[i] + low_vector[16 + i];
                        high_in[i] = high_in[i] + high_vector[16 + i];
                    end
                end
            end
        end
    end

    // stimulus, driven between edges; a pulse lasts one cycle
    task tick;
        begin
            @(negedge clk);
            take_valid = 2'd0;
            res_in_valid = 2'd0;
        end
    endtask

    task wait_cycles;
        input integer count;
        integer k;
        begin
            for (k = 0; k < count; k = k + 1)
                tick;
        end
    endtask

    task take_key;
        input        engine;
        input [4:0]  ctx;
        input [7:0]  ttl;
        input [11:0] group;
        begin
            take_valid[engine] = 1'b1;
            take_ctx[5*engine +: 5] = ctx;
            take_ttl[8*engine +: 8] = ttl;
            take_group[12*engine +: 12] = group;
        end
    endtask

    task give_result;
        input        engine;
        input [19:0] word;
        begin
            res_in_valid[engine] = 1'b1;
            res_in_data[20*engine +: 20] = word;
        end
    endtask

    function [19:0] result_word;
        input        engine;
        input [4:0]  ctx;
        input [2:0]  kind;
        input [2:0]  flags;
        input [7:0]  oif;
        result_word = {engine, ctx, kind, flags, oif};
    endfunction

    // the host unit gives the mask of a prefix length, clamped to 8 to 16
    task set_boundary;
        input integer index;
        input [7:0]   scope;
        input [4:0]   length;
        input [7:0]   boundary_ports;
        reg   [4:0]   used;
        begin
            used = length < 5'd8 ? 5'd8 : length > 5'd16 ? 5'd16 : length;
            range_value[8*index +: 8] = scope;
            mask[8*index +: 8] = 8'hFF << (5'd16 - used);
            ports[8*index +: 8] = boundary_ports;
        end
    endtask

    task set_thresholds;
        input [63:0] values;
        threshold = values;
    endtask

    task clear_registers;
        begin
            threshold = 64'd0;
            range_value = 32'd0;
            mask = 32'd0;
            ports = 32'd0;
        end
    endtask

    // one key and its entry result with the registers held still, then the
    // output and the counts of the following cycles against the expected
    // values written out for the case
    integer ttl_before [0:15], scope_before [0:15], in_before [0:7];

    task directed;
        input integer check;
        input         engine;
        input [4:0]   ctx;
        input [7:0]   ttl;
        input [11:0]  group;
        input [2:0]   kind;
        input [2:0]   flags;
        input [7:0]   oif;
        input [2:0]   want_kind;
        input [7:0]   want_oif;
        input [7:0]   want_ttl_drop;
        input [7:0]   want_scope_drop;
        input         want_scope_in;
        reg   [19:0]  word, got;
        reg   [7:0]   incoming, ttl_drop, scope_drop;
        reg           scope_in, wrong;
        integer       k;
        begin
            for (k = 0; k < 16; k = k + 1) begin
                ttl_before[k] = seen_ttl[k];
                scope_before[k] = seen_scope[k];
            end
            for (k = 0; k < 8; k = k + 1)
                in_before[k] = seen_in[k];
            wait_cycles(3);
            take_key(engine, ctx, ttl, group);
            tick;
            wait_cycles(ENTRY_DELAY - 1);
            word = result_word(engine, ctx, kind, flags, oif);
            give_result(engine, word);
            tick;
            wait_cycles(6);
            got = observed_word[engine];
            incoming = 8'd1 << {engine, ctx[4:3]};
            for (k = 0; k < 8; k = k + 1) begin
                ttl_drop[k] = (seen_ttl[8*engine + k] - ttl_before[8*engine + k]) != 0;
                scope_drop[k] = (seen_scope[8*engine + k] - scope_before[8*engine + k]) != 0;
            end
            scope_in = (seen_in[{engine, ctx[4:3]}] - in_before[{engine, ctx[4:3]}]) == 1;
            wrong = observed_cycle[engine] != cycle - 6 || got[19:11] != {word[19:14], want_kind};
            if (want_kind == `MFIB_KIND_FWD)
                wrong = wrong || got[10:8] != word[10:8] || ((got[7:0] ^ want_oif) & ~incoming) != 8'd0;
            for (k = 0; k < 16; k = k + 1)
                if (seen_ttl[k] - ttl_before[k] > 1 || seen_scope[k] - scope_before[k] > 1)
                    wrong = 1'b1;
            for (k = 0; k < 8; k = k + 1)
                if (seen_in[k] - in_before[k] != (want_scope_in && k == {engine, ctx[4:3]}))
                    wrong = 1'b1;
            if (wrong || ttl_drop != want_ttl_drop || scope_drop != want_scope_drop || scope_in != want_scope_in) begin
                bad[check] = bad[check] + 1;
                $display("ERROR %0t: %0s: result %h ttl %0d G[27:16] %h gave %h, ttl_drop %b scope_drop %b scope_in %b; expected kind %0d oif %b ttl_drop %b scope_drop %b scope_in %b",
                         $time, check_name(check), word, ttl, group, got, ttl_drop, scope_drop, scope_in,
                         want_kind, want_oif, want_ttl_drop, want_scope_drop, want_scope_in);
            end
        end
    endtask

    // random keys and results on both engines, registers changed now and
    // then, sometimes inside a key's window
    reg  [19:0] pending_word [0:63];
    integer     pending_due [0:63];
    reg         pending [0:63];
    integer     random_results = 0;
    integer     seed = 7;

    function [11:0] pick_group;
        input integer choice;
        case (choice % 10)
            0: pick_group = 12'hFC0;
            1: pick_group = 12'hFC3;
            2: pick_group = 12'hFFF;
            3: pick_group = 12'hF00;
            4: pick_group = 12'hFC4;
            5: pick_group = 12'hEFF;
            6: pick_group = 12'h801;
            7: pick_group = {4'hF, 8'h00 + choice[7:0]};
            8: pick_group = 12'hFBF;
            default: pick_group = {choice[11:0]};
        endcase
    endfunction

    function [7:0] pick_ttl;
        input integer choice;
        case (choice % 6)
            0: pick_ttl = 8'd2;
            1: pick_ttl = 8'd255;
            2: pick_ttl = 8'd64;
            3: pick_ttl = 8'd63;
            default: pick_ttl = 8'd2 + choice[7:0] % 8'd254;
        endcase
    endfunction

    task random_registers;
        integer k, r;
        begin
            r = $random(seed);
            if (r[1:0] == 2'd0) begin
                k = $unsigned($random(seed)) % 8;
                threshold[8*k +: 8] = pick_ttl($unsigned($random(seed))) + ($random(seed) & 1);
            end else if (r[1:0] == 2'd1) begin
                k = $unsigned($random(seed)) % 4;
                set_boundary(k, pick_group($unsigned($random(seed))) & 8'hFF,
                             $unsigned($random(seed)) % 20, $random(seed) & ($random(seed) | 8'h00));
            end else if (r[1:0] == 2'd2) begin
                threshold = {$random(seed), $random(seed)} & {8{8'h7F}};
            end else begin
                clear_registers;
            end
        end
    endtask

    task random_phase;
        input integer cycles;
        input integer take_odds;
        integer n, k, r, ctx, engine, next_change;
        reg [2:0] kind;
        begin
            for (k = 0; k < 64; k = k + 1)
                pending[k] = 1'b0;
            next_change = cycle + 100;
            for (n = 0; n < cycles; n = n + 1) begin
                if (cycle >= next_change) begin
                    random_registers;
                    next_change = cycle + 20 + $unsigned($random(seed)) % 400;
                end
                for (engine = 0; engine < 2; engine = engine + 1) begin
                    // the oldest result that is due
                    k = -1;
                    for (ctx = 0; ctx < 32; ctx = ctx + 1)
                        if (pending[32*engine + ctx] && pending_due[32*engine + ctx] <= cycle
                            && (k < 0 || pending_due[32*engine + ctx] < pending_due[32*engine + k]))
                            k = ctx;
                    if (k >= 0) begin
                        give_result(engine[0], pending_word[32*engine + k]);
                        pending[32*engine + k] = 1'b0;
                        random_results = random_results + 1;
                    end
                    r = $unsigned($random(seed)) % 100;
                    if (r < take_odds && n < cycles - 400) begin
                        ctx = $unsigned($random(seed)) % 32;
                        if (!pending[32*engine + ctx] && (k != ctx)) begin
                            r = $unsigned($random(seed)) % 10;
                            kind = r < 6 ? `MFIB_KIND_FWD : r == 6 ? `MFIB_KIND_RPF_FAIL
                                 : r == 7 ? `MFIB_KIND_NO_ROUTE : r == 8 ? `MFIB_KIND_ENTRY_DROP
                                 : `MFIB_KIND_ABORT;
                            take_key(engine[0], ctx[4:0], pick_ttl($unsigned($random(seed))),
                                     pick_group($unsigned($random(seed))));
                            pending[32*engine + ctx] = 1'b1;
                            pending_word[32*engine + ctx] = result_word(engine[0], ctx[4:0], kind,
                                                                   {$random(seed)} % 8 | 3'b001 & {3{r != 9}},
                                                                   $random(seed));
                            pending_due[32*engine + ctx] = cycle + 1
                                + (kind == `MFIB_KIND_FWD || kind == `MFIB_KIND_RPF_FAIL
                                   ? ENTRY_DELAY + $unsigned($random(seed)) % 120
                                   : 8 + $unsigned($random(seed)) % 200);
                        end
                    end
                end
                tick;
            end
            wait_cycles(8);
        end
    endtask

    // one key whose registers change k cycles after the take
    task window_case;
        input integer offset;
        input integer variant;
        input integer delay;
        reg   [19:0]  word;
        reg           old;
        integer       k;
        begin
            clear_registers;
            set_thresholds({8{8'd10}});
            set_boundary(1, 8'hC0, 5'd14, 8'h00);
            wait_cycles(3);
            for (k = offset; k < 0; k = k + 1) begin
                if (k == offset) begin
                    if (variant == 0) set_thresholds({8{8'd200}});
                    else if (variant == 1) set_boundary(1, 8'hC0, 5'd14, 8'h60);
                    else set_boundary(1, 8'hC0, 5'd14, 8'h06);
                end
                tick;
            end
            take_key(1'b1, 5'd9, 8'd100, 12'hFC1);
            word = result_word(1'b1, 5'd9, `MFIB_KIND_FWD, 3'b001, 8'hFF);
            for (k = 0; k < delay; k = k + 1) begin
                if (k == offset) begin
                    if (variant == 0) set_thresholds({8{8'd200}});
                    else if (variant == 1) set_boundary(1, 8'hC0, 5'd14, 8'h60);
                    else set_boundary(1, 8'hC0, 5'd14, 8'h06);
                end
                tick;
            end
            give_result(1'b1, word);
            tick;
            wait_cycles(2);
            // the old registers leave every port but 5; the new ones remove
            // all, 5 and 6, or enter through port 5
            old = (observed_word[1] | 20'h00020) == {word[19:8], 8'hFF};
            if (old)
                window_old = window_old + 1;
            else
                window_new = window_new + 1;
            if (offset <= 0 && old) begin
                bad[C_WINDOW] = bad[C_WINDOW] + 1;
                $display("ERROR %0t: registers changed %0d cycles before the take, old value used", $time, -offset);
            end
            if (offset > T_FILTER && !old) begin
                bad[C_WINDOW] = bad[C_WINDOW] + 1;
                $display("ERROR %0t: registers changed %0d cycles after the take, new value used", $time, offset);
            end
            wait_cycles(4);
        end
    endtask

    // keys of one port every few cycles, results out of order, one change
    task order_case;
        input integer variant;
        integer n, k, change;
        reg [7:0] seq_due [0:7];
        integer due [0:7];
        reg     waiting [0:7];
        begin
            clear_registers;
            wait_cycles(3);
            for (k = 0; k < 8; k = k + 1)
                waiting[k] = 1'b0;
            change = 240 + 17 * variant;
            k = 0;
            for (n = 0; n < 700; n = n + 1) begin
                if (n == change) begin
                    if (variant % 2) set_thresholds({8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd250, 8'd0});
                    else set_boundary(3, 8'hFF, 5'd16, 8'h02);
                end
                for (k = 0; k < 8; k = k + 1)
                    if (waiting[k] && due[k] <= cycle) begin
                        give_result(1'b0, result_word(1'b0, {2'd2, k[2:0]}, `MFIB_KIND_FWD, 3'b001, 8'h42));
                        waiting[k] = 1'b0;
                    end
                if (n % 19 == 0 && n < 560) begin
                    k = (n / 19) % 8;
                    if (!waiting[k]) begin
                        take_key(1'b0, {2'd2, k[2:0]}, 8'd30, 12'hFFF);
                        waiting[k] = 1'b1;
                        due[k] = cycle + ENTRY_DELAY + ((n * 37) % 50);
                    end
                end
                tick;
            end
            wait_cycles(4);
        end
    endtask

    integer order_bad_ports, floor, port, index, burst_results;

    initial begin
        for (index = 0; index < CHECKS; index = index + 1) begin
            bad[index] = 0;
            $display("PLAN filter:%0s", check_name(index));
        end
        for (index = 0; index < 16; index = index + 1) begin
            seen_ttl[index] = 0; seen_scope[index] = 0; low_ttl[index] = 0; high_ttl[index] = 0;
            low_scope[index] = 0; high_scope[index] = 0;
        end
        for (index = 0; index < 8; index = index + 1) begin
            seen_in[index] = 0; low_in[index] = 0; high_in[index] = 0; port_takes[index] = 0;
        end
        for (index = 0; index < 8 * KEYS; index = index + 1) begin
            key_first[index] = -1;
            key_last[index] = -1;
        end
        for (index = 0; index < 64; index = index + 1)
            taken[index] = 1'b0;
        observed_word[0] = 20'd0;
        observed_word[1] = 20'd0;

        // outputs held clear in reset
        wait_cycles(4);
        if (res_valid !== 2'd0 || cnt_ttl_drop !== 16'd0 || cnt_scope_drop !== 16'd0 || cnt_scope_in !== 8'd0)
            bad[C_RESET] = bad[C_RESET] + 1;
        rst = 1'b0;
        wait_cycles(4);

        // TTL threshold: port 5 of engine 0 is the incoming port 1, and
        // every other port is listed
        set_thresholds({8'd0, 8'd0, 8'd64, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0});
        directed(C_TTL_EQUAL, 0, 5'b01_000, 8'd64, 12'h801, `MFIB_KIND_FWD, 3'b001, 8'hFD,
                 `MFIB_KIND_FWD, 8'hFD, 8'h00, 8'h00, 0);
        directed(C_TTL_EQUAL, 0, 5'b01_001, 8'd63, 12'h801, `MFIB_KIND_FWD, 3'b001, 8'hFD,
                 `MFIB_KIND_FWD, 8'hDD, 8'h20, 8'h00, 0);
        directed(C_TTL_EQUAL, 0, 5'b01_010, 8'd65, 12'h801, `MFIB_KIND_FWD, 3'b001, 8'hFD,
                 `MFIB_KIND_FWD, 8'hFD, 8'h00, 8'h00, 0);
        set_thresholds({8'd3, 8'd2, 8'd255, 8'd1, 8'd0, 8'd2, 8'd254, 8'd0});
        directed(C_TTL_EDGES, 1, 5'b00_000, 8'd2, 12'h801, `MFIB_KIND_FWD, 3'b001, 8'hEF,
                 `MFIB_KIND_FWD, 8'h4D, 8'hA2, 8'h00, 0);
        directed(C_TTL_EDGES, 1, 5'b00_001, 8'd255, 12'h801, `MFIB_KIND_FWD, 3'b001, 8'hEF,
                 `MFIB_KIND_FWD, 8'hEF, 8'h00, 8'h00, 0);
        directed(C_TTL_EDGES, 1, 5'b00_010, 8'd254, 12'h801, `MFIB_KIND_FWD, 3'b001, 8'hEF,
                 `MFIB_KIND_FWD, 8'hCF, 8'h20, 8'h00, 0);
        set_thresholds({8'd255, 8'd2, 8'd1, 8'd0, 8'd255, 8'd2, 8'd1, 8'd0});
        directed(C_THRESHOLD_VALUES, 0, 5'b10_011, 8'd2, 12'h801, `MFIB_KIND_FWD, 3'b001, 8'hFB,
                 `MFIB_KIND_FWD, 8'h73, 8'h88, 8'h00, 0);
        directed(C_THRESHOLD_VALUES, 0, 5'b10_100, 8'd255, 12'h801, `MFIB_KIND_FWD, 3'b001, 8'hFB,
                 `MFIB_KIND_FWD, 8'hFB, 8'h00, 8'h00, 0);
        directed(C_THRESHOLD_VALUES, 0, 5'b10_101, 8'd3, 12'h801, `MFIB_KIND_FWD, 3'b001, 8'hFB,
                 `MFIB_KIND_FWD, 8'h73, 8'h88, 8'h00, 0);
        clear_registers;

        // scope prefixes, boundary 2 at port 6, from engine 0 port 2
        set_boundary(2, 8'h5A, 5'd8, 8'h40);
        directed(C_PREFIX_8, 0, 5'b10_000, 8'd64, 12'hF00, `MFIB_KIND_FWD, 3'b001, 8'h41,
                 `MFIB_KIND_FWD, 8'h01, 8'h00, 8'h40, 0);
        directed(C_PREFIX_8, 0, 5'b10_001, 8'd64, 12'hFFF, `MFIB_KIND_FWD, 3'b001, 8'h41,
                 `MFIB_KIND_FWD, 8'h01, 8'h00, 8'h40, 0);
        directed(C_PREFIX_8, 0, 5'b10_010, 8'd64, 12'hEFF, `MFIB_KIND_FWD, 3'b001, 8'h41,
                 `MFIB_KIND_FWD, 8'h41, 8'h00, 8'h00, 0);
        set_boundary(2, 8'hC0, 5'd14, 8'h40);
        directed(C_PREFIX_14, 0, 5'b10_011, 8'd64, 12'hFC0, `MFIB_KIND_FWD, 3'b001, 8'h41,
                 `MFIB_KIND_FWD, 8'h01, 8'h00, 8'h40, 0);
        directed(C_PREFIX_14, 0, 5'b10_100, 8'd64, 12'hFC3, `MFIB_KIND_FWD, 3'b001, 8'h41,
                 `MFIB_KIND_FWD, 8'h01, 8'h00, 8'h40, 0);
        directed(C_PREFIX_14, 0, 5'b10_101, 8'd64, 12'hFC4, `MFIB_KIND_FWD, 3'b001, 8'h41,
                 `MFIB_KIND_FWD, 8'h41, 8'h00, 8'h00, 0);
        directed(C_PREFIX_14, 0, 5'b10_110, 8'd64, 12'hFBF, `MFIB_KIND_FWD, 3'b001, 8'h41,
                 `MFIB_KIND_FWD, 8'h41, 8'h00, 8'h00, 0);
        set_boundary(2, 8'hFF, 5'd16, 8'h40);
        directed(C_PREFIX_16, 0, 5'b10_111, 8'd64, 12'hFFF, `MFIB_KIND_FWD, 3'b001, 8'h41,
                 `MFIB_KIND_FWD, 8'h01, 8'h00, 8'h40, 0);
        directed(C_PREFIX_16, 0, 5'b10_000, 8'd64, 12'hFFE, `MFIB_KIND_FWD, 3'b001, 8'h41,
                 `MFIB_KIND_FWD, 8'h41, 8'h00, 8'h00, 0);
        directed(C_PREFIX_16, 0, 5'b10_001, 8'd64, 12'hEFF, `MFIB_KIND_FWD, 3'b001, 8'h41,
                 `MFIB_KIND_FWD, 8'h41, 8'h00, 8'h00, 0);
        set_boundary(2, 8'hC0, 5'd3, 8'h40);
        directed(C_PREFIX_CLAMPED, 0, 5'b10_010, 8'd64, 12'hF01, `MFIB_KIND_FWD, 3'b001, 8'h41,
                 `MFIB_KIND_FWD, 8'h01, 8'h00, 8'h40, 0);
        set_boundary(2, 8'hC0, 5'd25, 8'h40);
        directed(C_PREFIX_CLAMPED, 0, 5'b10_011, 8'd64, 12'hFC0, `MFIB_KIND_FWD, 3'b001, 8'h41,
                 `MFIB_KIND_FWD, 8'h01, 8'h00, 8'h40, 0);
        directed(C_PREFIX_CLAMPED, 0, 5'b10_100, 8'd64, 12'hFC1, `MFIB_KIND_FWD, 3'b001, 8'h41,
                 `MFIB_KIND_FWD, 8'h41, 8'h00, 8'h00, 0);
        set_boundary(2, 8'hC0, 5'd8, 8'h00);
        directed(C_ZERO_MASK, 0, 5'b10_101, 8'd64, 12'hFC0, `MFIB_KIND_FWD, 3'b001, 8'hFB,
                 `MFIB_KIND_FWD, 8'hFB, 8'h00, 8'h00, 0);
        set_boundary(2, 8'hC0, 5'd8, 8'h04);
        directed(C_ZERO_MASK, 0, 5'b10_110, 8'd64, 12'hFC0, `MFIB_KIND_FWD, 3'b001, 8'hFB,
                 `MFIB_KIND_RPF_FAIL, 8'h00, 8'h00, 8'h00, 1);
        clear_registers;

        // union of every covering boundary, and groups outside 239
        set_boundary(0, 8'h00, 5'd8, 8'h01);
        set_boundary(1, 8'hC0, 5'd14, 8'h02);
        set_boundary(2, 8'hC0, 5'd16, 8'h08);
        set_boundary(3, 8'hFF, 5'd16, 8'h80);
        directed(C_UNION, 1, 5'b10_000, 8'd64, 12'hFC0, `MFIB_KIND_FWD, 3'b001, 8'hFF,
                 `MFIB_KIND_FWD, 8'hF4, 8'h00, 8'h0B, 0);
        directed(C_UNION, 1, 5'b10_001, 8'd64, 12'hFC2, `MFIB_KIND_FWD, 3'b001, 8'hFF,
                 `MFIB_KIND_FWD, 8'hFC, 8'h00, 8'h03, 0);
        directed(C_UNION, 1, 5'b10_010, 8'd64, 12'hFFF, `MFIB_KIND_FWD, 3'b001, 8'hFF,
                 `MFIB_KIND_FWD, 8'h7E, 8'h00, 8'h81, 0);
        directed(C_NOT_239, 1, 5'b10_011, 8'd64, 12'hEC0, `MFIB_KIND_FWD, 3'b001, 8'hFF,
                 `MFIB_KIND_FWD, 8'hFF, 8'h00, 8'h00, 0);
        directed(C_NOT_239, 1, 5'b10_100, 8'd64, 12'h0FF, `MFIB_KIND_FWD, 3'b001, 8'hFF,
                 `MFIB_KIND_FWD, 8'hFF, 8'h00, 8'h00, 0);
        directed(C_NOT_239, 1, 5'b10_101, 8'd64, 12'h7C0, `MFIB_KIND_FWD, 3'b001, 8'hFF,
                 `MFIB_KIND_FWD, 8'hFF, 8'h00, 8'h00, 0);
        clear_registers;

        // leaving and entering through a boundary, from (S,G) and (*,G)
        set_boundary(1, 8'hC0, 5'd14, 8'hC4);
        directed(C_LEAVE, 0, 5'b01_000, 8'd64, 12'hFC1, `MFIB_KIND_FWD, 3'b001, 8'hC6,
                 `MFIB_KIND_FWD, 8'h02, 8'h00, 8'hC4, 0);
        directed(C_ENTER, 0, 5'b10_000, 8'd64, 12'hFC1, `MFIB_KIND_FWD, 3'b011, 8'hC2,
                 `MFIB_KIND_RPF_FAIL, 8'h00, 8'h00, 8'h00, 1);
        directed(C_ENTER, 1, 5'b10_001, 8'd64, 12'hFC1, `MFIB_KIND_FWD, 3'b001, 8'h02,
                 `MFIB_KIND_RPF_FAIL, 8'h00, 8'h00, 8'h00, 1);
        directed(C_SG_STAR, 0, 5'b01_001, 8'd64, 12'hFC1, `MFIB_KIND_FWD, 3'b101, 8'hC6,
                 `MFIB_KIND_FWD, 8'h02, 8'h00, 8'hC4, 0);
        directed(C_SG_STAR, 0, 5'b10_010, 8'd64, 12'hFC1, `MFIB_KIND_FWD, 3'b101, 8'hC2,
                 `MFIB_KIND_RPF_FAIL, 8'h00, 8'h00, 8'h00, 1);
        directed(C_SG_STAR, 1, 5'b01_010, 8'd64, 12'hFC1, `MFIB_KIND_FWD, 3'b101, 8'h46,
                 `MFIB_KIND_FWD, 8'h02, 8'h00, 8'h44, 0);
        clear_registers;

        // every output removed, with and without a punt copy
        set_thresholds({8'd100, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0});
        set_boundary(0, 8'hFF, 5'd16, 8'h30);
        directed(C_ALL_REMOVED, 1, 5'b10_011, 8'd99, 12'hFFF, `MFIB_KIND_FWD, 3'b001, 8'hB0,
                 `MFIB_KIND_FWD, 8'h00, 8'h80, 8'h30, 0);
        directed(C_ALL_REMOVED, 0, 5'b00_011, 8'd99, 12'hFFF, `MFIB_KIND_FWD, 3'b101, 8'hB1,
                 `MFIB_KIND_FWD, 8'h00, 8'h80, 8'h30, 0);
        directed(C_ALL_REMOVED_PUNT, 1, 5'b10_100, 8'd99, 12'hFFF, `MFIB_KIND_FWD, 3'b011, 8'hB0,
                 `MFIB_KIND_FWD, 8'h00, 8'h80, 8'h30, 0);
        directed(C_PUNT_COPY, 0, 5'b00_100, 8'd2, 12'hFFF, `MFIB_KIND_FWD, 3'b010, 8'hB0,
                 `MFIB_KIND_FWD, 8'h00, 8'h00, 8'h00, 0);
        directed(C_PUNT_COPY, 0, 5'b00_101, 8'd100, 12'hFFF, `MFIB_KIND_FWD, 3'b011, 8'h8E,
                 `MFIB_KIND_FWD, 8'h8E, 8'h00, 8'h00, 0);

        // counts: only listed ports other than the incoming one, a copy that
        // both filters remove in SCOPE_DROP, none with forward clear
        set_thresholds({8'd100, 8'd100, 8'd100, 8'd100, 8'd100, 8'd100, 8'd100, 8'd100});
        set_boundary(0, 8'hFF, 5'd16, 8'h21);
        directed(C_COUNT_OIF_ONLY, 0, 5'b01_110, 8'd50, 12'hFFF, `MFIB_KIND_FWD, 3'b001, 8'h0E,
                 `MFIB_KIND_FWD, 8'h00, 8'h0C, 8'h00, 0);
        directed(C_BOTH_FILTERS, 1, 5'b10_110, 8'd50, 12'hFFF, `MFIB_KIND_FWD, 3'b001, 8'hE1,
                 `MFIB_KIND_FWD, 8'h00, 8'h80, 8'h21, 0);
        directed(C_FORWARD_CLEAR, 1, 5'b00_110, 8'd50, 12'hFFF, `MFIB_KIND_FWD, 3'b000, 8'hEE,
                 `MFIB_KIND_FWD, 8'h00, 8'h00, 8'h00, 0);
        directed(C_FORWARD_CLEAR, 0, 5'b11_110, 8'd50, 12'hFFF, `MFIB_KIND_FWD, 3'b010, 8'hEE,
                 `MFIB_KIND_FWD, 8'h00, 8'h00, 8'h00, 0);

        // other kinds pass unchanged under registers that remove everything
        set_boundary(1, 8'h00, 5'd8, 8'hFF);
        set_thresholds({8{8'd255}});
        directed(C_OTHER_KINDS, 0, 5'b00_111, 8'd2, 12'hFFF, `MFIB_KIND_RPF_FAIL, 3'b111, 8'hFF,
                 `MFIB_KIND_RPF_FAIL, 8'h00, 8'h00, 8'h00, 0);
        directed(C_OTHER_KINDS, 1, 5'b01_111, 8'd2, 12'hFFF, `MFIB_KIND_NO_ROUTE, 3'b000, 8'h00,
                 `MFIB_KIND_NO_ROUTE, 8'h00, 8'h00, 8'h00, 0);
        directed(C_OTHER_KINDS, 1, 5'b10_111, 8'd2, 12'hFFF, `MFIB_KIND_ENTRY_DROP, 3'b111, 8'hFF,
                 `MFIB_KIND_ENTRY_DROP, 8'h00, 8'h00, 8'h00, 0);
        directed(C_OTHER_KINDS, 0, 5'b11_111, 8'd2, 12'hFFF, `MFIB_KIND_ABORT, 3'b000, 8'h00,
                 `MFIB_KIND_ABORT, 8'h00, 8'h00, 8'h00, 0);
        clear_registers;

        // both engines in one cycle, with copies to the same port removed
        set_thresholds({8'd90, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0});
        set_boundary(0, 8'hFF, 5'd16, 8'h04);
        wait_cycles(3);
        for (index = 0; index < 16; index = index + 1) begin
            ttl_before[index] = seen_ttl[index];
            scope_before[index] = seen_scope[index];
        end
        take_key(1'b0, 5'b01_000, 8'd80, 12'hFFF);
        take_key(1'b1, 5'b00_000, 8'd80, 12'hFFF);
        tick;
        wait_cycles(ENTRY_DELAY - 1);
        give_result(1'b0, result_word(1'b0, 5'b01_000, `MFIB_KIND_FWD, 3'b001, 8'h86));
        give_result(1'b1, result_word(1'b1, 5'b00_000, `MFIB_KIND_FWD, 3'b001, 8'h84));
        tick;
        wait_cycles(6);
        if (observed_cycle[0] != observed_cycle[1] || (observed_word[0][7:0] & 8'hFD) != 8'h00
            || (observed_word[1][7:0] & 8'hEF) != 8'h00
            || seen_ttl[7] - ttl_before[7] != 1 || seen_ttl[15] - ttl_before[15] != 1
            || seen_scope[2] - scope_before[2] != 1 || seen_scope[10] - scope_before[10] != 1)
            bad[C_TWO_ENGINES] = bad[C_TWO_ENGINES] + 1;
        clear_registers;

        // After a lookup reset every port of an engine can hold two keys, so
        // both engines take eight keys in eight cycles, and their results
        // come back to back. Every result must be explained.
        set_thresholds({8'd0, 8'd60, 8'd0, 8'd200, 8'd0, 8'd0, 8'd100, 8'd0});
        set_boundary(2, 8'hC0, 5'd14, 8'h21);
        wait_cycles(3);
        index = bad[C_ORACLE];
        burst_results = results_checked;
        for (port = 0; port < 8; port = port + 1) begin
            take_key(1'b0, {port[1:0], 1'b1, port[3:2]}, 8'd2 + 8'd37 * port[7:0], 12'hFC0 + port[11:0]);
            take_key(1'b1, {port[1:0], 1'b1, port[3:2]}, 8'd99 + 8'd23 * port[7:0], 12'hFC3 - port[11:0]);
            tick;
        end
        wait_cycles(ENTRY_DELAY);
        for (port = 0; port < 8; port = port + 1) begin
            give_result(1'b0, result_word(1'b0, {port[1:0], 1'b1, port[3:2]}, `MFIB_KIND_FWD, 3'b001, 8'hFF));
            give_result(1'b1, result_word(1'b1, {port[1:0], 1'b1, port[3:2]}, `MFIB_KIND_FWD, 3'b011, 8'hFF));
            tick;
        end
        wait_cycles(6);
        if (bad[C_ORACLE] != index || results_checked - burst_results != 16)
            bad[C_BURST] = bad[C_BURST] + 1;
        clear_registers;

        // registers changed at every offset around the take and around
        // t_FILTER, with the result late enough for the whole window
        for (index = -3; index <= 3; index = index + 1) begin
            window_case(index, 0, ENTRY_DELAY);
            window_case(index, 1, ENTRY_DELAY);
            window_case(index, 2, ENTRY_DELAY);
        end
        for (index = 60; index <= 130; index = index + 35) begin
            window_case(index, 0, ENTRY_DELAY);
            window_case(index, 2, ENTRY_DELAY);
        end
        for (index = 122; index <= 128; index = index + 1) begin
            window_case(index, 0, ENTRY_DELAY);
            window_case(index, 1, ENTRY_DELAY);
        end
        $display("window: %0d results with the old registers, %0d with the new", window_old, window_new);

        // one change among the keys of one port
        for (index = 0; index < 6; index = index + 1)
            order_case(index);

        // random traffic, registers moving
        random_phase(60000, 12);
        random_phase(20000, 45);
        $display("random: %0d results", random_results);

        // reset with keys and results in flight
        random_phase(3000, 40);
        fork
            random_phase(600, 40);
            begin
                wait_cycles(300);
                @(posedge clk);
                #1 rst = 1'b1;
            end
        join
        for (index = 0; index < 64; index = index + 1)
            pending[index] = 1'b0;
        wait_cycles(2);
        if (res_valid !== 2'd0 || cnt_ttl_drop !== 16'd0 || cnt_scope_drop !== 16'd0 || cnt_scope_in !== 8'd0)
            bad[C_RESET] = bad[C_RESET] + 1;
        wait_cycles(10);
        rst = 1'b0;
        clear_registers;
        set_boundary(0, 8'hFF, 5'd16, 8'h04);
        directed(C_RESET, 1, 5'b01_101, 8'd64, 12'hFFF, `MFIB_KIND_FWD, 3'b001, 8'h0F,
                 `MFIB_KIND_FWD, 8'h0B, 8'h00, 8'h04, 0);
        clear_registers;
        wait_cycles(10);

        // counts against the range that the explained results allow
        for (index = 0; index < 16; index = index + 1)
            if (seen_ttl[index] < low_ttl[index] || seen_ttl[index] > high_ttl[index]
                || seen_scope[index] < low_scope[index] || seen_scope[index] > high_scope[index]) begin
                bad[C_COUNTERS] = bad[C_COUNTERS] + 1;
                $display("ERROR: drop bit %0d: ttl %0d (%0d to %0d), scope %0d (%0d to %0d)", index,
                         seen_ttl[index], low_ttl[index], high_ttl[index], seen_scope[index], low_scope[index], high_scope[index]);
            end
        for (index = 0; index < 8; index = index + 1)
            if (seen_in[index] < low_in[index] || seen_in[index] > high_in[index]) begin
                bad[C_COUNTERS] = bad[C_COUNTERS] + 1;
                $display("ERROR: scope_in %0d: %0d (%0d to %0d)", index, seen_in[index], low_in[index], high_in[index]);
            end

        // the cycles used by the keys of one port never go back
        order_bad_ports = 0;
        for (port = 0; port < 8; port = port + 1) begin
            floor = -1;
            for (index = 0; index < port_takes[port] && index < KEYS; index = index + 1)
                if (key_first[8*index + port] >= 0) begin
                    if (key_first[8*index + port] > floor)
                        floor = key_first[8*index + port];
                    if (floor > key_last[8*index + port]) begin
                        bad[C_ORDER] = bad[C_ORDER] + 1;
                        if (bad[C_ORDER] < 10)
                            $display("ERROR: port %0d key %0d could use cycles %0d to %0d, an earlier key used %0d",
                                     port, index, key_first[8*index + port], key_last[8*index + port], floor);
                    end
                end
        end

        if (window_old == 0 || window_new == 0)
            bad[C_WINDOW_BOTH] = 1;
        if (random_results < 10000)
            bad[C_RANDOM] = bad[C_RANDOM] + 1;
        bad[C_RANDOM] = bad[C_RANDOM] + bad[C_ORACLE];
        $display("results checked: %0d, unexplained: %0d", results_checked, bad[C_ORACLE]);
        for (index = 0; index < CHECKS; index = index + 1)
            $display("%0s filter:%0s", bad[index] == 0 ? "PASS" : "FAIL", check_name(index));
        $display("END");
        $finish;
    end

    initial begin
        #20000000;
        $display("ERROR: time limit reached");
        $finish;
    end

endmodule

`default_nettype wire
