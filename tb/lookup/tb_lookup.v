`timescale 1ps/1ps
`default_nettype none
`include "mfib_defs.vh"

module tb_lookup;

    // clocks, lookup and SRAM a little slow so the rate check errs on the safe side
    localparam CORE_HALF   = 4000;
    localparam LOOKUP_LOW  = 5333, LOOKUP_HIGH = 5334;
    localparam SRAM_LOW    = 3333, SRAM_HIGH = 3334;
    localparam SRAM_PERIOD = SRAM_LOW + SRAM_HIGH;

    // assumed pin-to-pin delays, ps: the FPGA output buffer (2.5 ns) plus
    // the flight time (0.5 ns) outwards, and the flight time plus the input
    // buffer (1.0 ns) back, as in the I/O timing budget
    localparam BOARD_CLK = 3000;
    localparam BOARD_OUT = 3000;
    localparam BOARD_IN  = 1500;

    // assumed figures of the SRAM part, ps
    localparam T_CO = 3000, T_OH = 1300, T_CLZ = 1300, T_CHZ = 3000;

    // The SRAM samples at the falling edge of clk_sram plus the clock
    // delay. Its data is valid from T_CO after the next edge to T_OH after
    // the one after, and reaches the capture register BOARD_IN later. The
    // window edges, relative to the address launch, are printed at start.
    localparam WINDOW_OPEN  = SRAM_LOW + BOARD_CLK + SRAM_PERIOD + T_CO + BOARD_IN;
    localparam WINDOW_CLOSE = SRAM_LOW + BOARD_CLK + 2 * SRAM_PERIOD + T_OH + BOARD_IN;

    localparam MAX_POOL = 1 << 18;
    localparam MAX_ISOLATED = 256;
    localparam ISOLATED_STRIDE = 14;
    localparam MAX_HOST = 8192;
    localparam MAX_SPARE = 1024;
    localparam RATE_TARGET = 5.952;

    reg clk_core = 1'b0, clk_lookup = 1'b0, clk_sram = 1'b0;

    always #(CORE_HALF) clk_core = ~clk_core;

    always begin
        #(LOOKUP_LOW) clk_lookup = 1'b1;
        #(LOOKUP_HIGH) clk_lookup = 1'b0;
    end

    always begin
        #(SRAM_LOW) clk_sram = 1'b1;
        #(SRAM_HIGH) clk_sram = 1'b0;
    end

    reg rst_core = 1'b1, rst_lookup = 1'b1, rst_sram_a = 1'b1, rst_sram_b = 1'b1;

    // dut
    reg  [7:0]   key_valid = 8'd0;
    reg  [623:0] key_data = 624'd0;
    wire [7:0]   key_ready;
    wire [1:0]   res_valid;
    wire [39:0]  res_data;
    reg          lk_drain_start = 1'b0;
    wire         lk_drain_done;
    reg  [2:0]   ta_req = 3'd0;
    reg          ta_write = 1'b0;
    reg  [19:0]  ta_addr = 20'd0;
    reg  [35:0]  ta_wdata = 36'd0;
    wire [2:0]   ta_ack, ta_abort;
    wire [107:0] ta_rdata;
    wire [1:0]   cnt_lookup;

    wire        a_clk, a_ce1_n, a_ce2, a_we_n, a_adv_ld, a_oe_n;
    wire [19:0] a_addr;
    wire [35:0] a_dq_o, a_dq_t;
    wire [35:0] a_dq_oe = ~a_dq_t;
    reg  [35:0] a_dq_i;
    wire        b_clk, b_ce1_n, b_ce2, b_we_n, b_adv_ld, b_oe_n;
    wire [19:0] b_addr;
    wire [35:0] b_dq_o, b_dq_t;
    wire [35:0] b_dq_oe = ~b_dq_t;
    reg  [35:0] b_dq_i;

    mfib_lookup dut (
        .clk_core(clk_core), .rst_core(rst_core), .clk_lookup(clk_lookup),
        .rst_lookup(rst_lookup), .clk_sram(clk_sram),
        .rst_sram_a(rst_sram_a), .rst_sram_b(rst_sram_b),
        .key_valid(key_valid), .key_data(key_data), .key_ready(key_ready),
        .res_valid(res_valid), .res_data(res_data),
        .lk_drain_start(lk_drain_start), .lk_drain_done(lk_drain_done),
        .ta_req(ta_req), .ta_write(ta_write), .ta_addr(ta_addr), .ta_wdata(ta_wdata),
        .ta_ack(ta_ack), .ta_abort(ta_abort), .ta_rdata(ta_rdata),
        .cnt_lookup(cnt_lookup),
        .flt_threshold(64'd0), .flt_range(32'd0), .flt_mask(32'd0), .flt_ports(32'd0),
        .cnt_ttl_drop(), .cnt_scope_drop(), .cnt_scope_in(),
        .sram_a_clk(a_clk), .sram_a_ce1_n(a_ce1_n), .sram_a_ce2(a_ce2),
        .sram_a_we_n(a_we_n), .sram_a_adv_ld(a_adv_ld), .sram_a_oe_n(a_oe_n),
        .sram_a_addr(a_addr), .sram_a_dq_o(a_dq_o), .sram_a_dq_t(a_dq_t),
        .sram_a_dq_i(a_dq_i),
        .sram_b_clk(b_clk), .sram_b_ce1_n(b_ce1_n), .sram_b_ce2(b_ce2),
        .sram_b_we_n(b_we_n), .sram_b_adv_ld(b_adv_ld), .sram_b_oe_n(b_oe_n),
        .sram_b_addr(b_addr), .sram_b_dq_o(b_dq_o), .sram_b_dq_t(b_dq_t),
        .sram_b_dq_i(b_dq_i));

    // board
    reg        a_clk_pin, a_ce1_n_pin, a_ce2_pin, a_we_n_pin, a_adv_ld_pin, a_oe_n_pin;
    reg [19:0] a_addr_pin;
    reg [35:0] a_dq_o_pin, a_dq_oe_pin;
    wire [35:0] a_dq;
    reg        b_clk_pin, b_ce1_n_pin, b_ce2_pin, b_we_n_pin, b_adv_ld_pin, b_oe_n_pin;
    reg [19:0] b_addr_pin;
    reg [35:0] b_dq_o_pin, b_dq_oe_pin;
    wire [35:0] b_dq;

    always @(a_clk) a_clk_pin <= #(BOARD_CLK) a_clk;
    always @(a_ce1_n) a_ce1_n_pin <= #(BOARD_OUT) a_ce1_n;
    always @(a_ce2) a_ce2_pin <= #(BOARD_OUT) a_ce2;
    always @(a_we_n) a_we_n_pin <= #(BOARD_OUT) a_we_n;
    always @(a_adv_ld) a_adv_ld_pin <= #(BOARD_OUT) a_adv_ld;
    always @(a_oe_n) a_oe_n_pin <= #(BOARD_OUT) a_oe_n;
    always @(a_addr) a_addr_pin <= #(BOARD_OUT) a_addr;
    always @(a_dq_o) a_dq_o_pin <= #(BOARD_OUT) a_dq_o;
    always @(a_dq_oe) a_dq_oe_pin <= #(BOARD_OUT) a_dq_oe;
    // A resolved tristate net does not wake a process in Verilator, so
    // there the return path rebuilds the bus from its drivers.
`ifdef VERILATOR
    wire [35:0] a_dq_seen = (a_dq_oe_pin & a_dq_o_pin) | sram_a.drive_value;
    wire [35:0] b_dq_seen = (b_dq_oe_pin & b_dq_o_pin) | sram_b.drive_value;
`else
    wire [35:0] a_dq_seen = a_dq;
    wire [35:0] b_dq_seen = b_dq;
`endif

    always @(a_dq_seen) a_dq_i <= #(BOARD_IN) a_dq_seen;

    always @(b_clk) b_clk_pin <= #(BOARD_CLK) b_clk;
    always @(b_ce1_n) b_ce1_n_pin <= #(BOARD_OUT) b_ce1_n;
    always @(b_ce2) b_ce2_pin <= #(BOARD_OUT) b_ce2;
    always @(b_we_n) b_we_n_pin <= #(BOARD_OUT) b_we_n;
    always @(b_adv_ld) b_adv_ld_pin <= #(BOARD_OUT) b_adv_ld;
    always @(b_oe_n) b_oe_n_pin <= #(BOARD_OUT) b_oe_n;
    always @(b_addr) b_addr_pin <= #(BOARD_OUT) b_addr;
    always @(b_dq_o) b_dq_o_pin <= #(BOARD_OUT) b_dq_o;
    always @(b_dq_oe) b_dq_oe_pin <= #(BOARD_OUT) b_dq_oe;
    always @(b_dq_seen) b_dq_i <= #(BOARD_IN) b_dq_seen;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 36; bit_index = bit_index + 1) begin : drivers
            assign a_dq[bit_index] = a_dq_oe_pin[bit_index] ? a_dq_o_pin[bit_index] : 1'bz;
            assign b_dq[bit_index] = b_dq_oe_pin[bit_index] ? b_dq_o_pin[bit_index] : 1'bz;
        end
    endgenerate

    sram_nobl #(.T_CO(T_CO), .T_OH(T_OH), .T_CLZ(T_CLZ), .T_CHZ(T_CHZ),
                .INIT_PLUSARG("sram_a_init"), .NAME("sram_a"))
        sram_a (.clk(a_clk_pin), .ce1_n(a_ce1_n_pin), .ce2(a_ce2_pin), .we_n(a_we_n_pin),
                .adv_ld(a_adv_ld_pin), .oe_n(a_oe_n_pin), .addr(a_addr_pin), .dq(a_dq));

    sram_nobl #(.T_CO(T_CO), .T_OH(T_OH), .T_CLZ(T_CLZ), .T_CHZ(T_CHZ),
                .INIT_PLUSARG("sram_b_init"), .NAME("sram_b"))
        sram_b (.clk(b_clk_pin), .ce1_n(b_ce1_n_pin), .ce2(b_ce2_pin), .we_n(b_we_n_pin),
                .adv_ld(b_adv_ld_pin), .oe_n(b_oe_n_pin), .addr(b_addr_pin), .dq(b_dq));

    // read addresses on the pins, for the lookups made one at a time
    integer    log_a = 0, log_b = 0;
    reg [19:0] log_addr_a [0:63];
    reg [19:0] log_addr_b [0:63];

    always @(posedge a_clk_pin)
        if (a_ce1_n_pin === 1'b0 && a_ce2_pin === 1'b1 && a_we_n_pin === 1'b1) begin
            log_addr_a[log_a % 64] = a_addr_pin;
            log_a = log_a + 1;
        end

    always @(posedge b_clk_pin)
        if (b_ce1_n_pin === 1'b0 && b_ce2_pin === 1'b1 && b_we_n_pin === 1'b1) begin
            log_addr_b[log_b % 64] = b_addr_pin;
            log_b = log_b + 1;
        end

    // stimulus
    reg [8*512:1] dir, file_name;
    reg [127:0] pool  [0:MAX_POOL-1];
    reg [127:0] worst [0:MAX_POOL-1];
    reg [127:0] isolated [0:MAX_ISOLATED*ISOLATED_STRIDE];
    reg [63:0]  host_words [0:MAX_HOST];
    reg [95:0]  spare [0:MAX_SPARE];
    reg [35:0]  top_image [0:4095];
    integer pool_count, worst_count, isolated_count, directed_count, host_count, spare_count;

    // phases, each with its own error counts
    localparam PH_LOAD = 0, PH_ISOLATED = 1, PH_STREAM = 2, PH_RATE = 3,
               PH_RST_LOOKUP = 4, PH_RST_SRAM_A = 5, PH_RST_SRAM_B = 6, PH_RST_CORE = 7,
               PH_HOST_A = 8, PH_HOST_B = 9, PHASES = 10;

    integer phase = PH_LOAD;
    integer wrong       [0:PHASES-1];
    integer unexpected  [0:PHASES-1];
    integer aborts_ok   [0:PHASES-1];
    integer aborts_bad  [0:PHASES-1];
    integer order_bad   [0:PHASES-1];
    integer quiet_bad   [0:PHASES-1];
    integer first_ok    [0:PHASES-1];
    integer first_bad   [0:PHASES-1];
    integer accepted    [0:PHASES-1];
    integer returned    [0:PHASES-1];
    integer dropped     [0:PHASES-1];

    // key sources
    localparam MODE_IDLE = 0, MODE_STREAM = 1, MODE_BACK = 2, MODE_INJECT = 3;
    integer mode = MODE_IDLE;
    integer density = 128;
    integer stream_left = 0;
    reg     use_worst = 1'b0;
    integer cursor [0:7];
    reg     inject_pending = 1'b0;
    reg [127:0] inject_entry;

    // outstanding lookups, by {port, seq}
    reg         busy        [0:63];
    reg [127:0] held        [0:63];
    reg         reset_seen  [0:63];
    reg         first_after [0:63];
    integer     generation  [0:63];
    integer     next_seq    [0:7];
    reg         first_due   [0:7];
    reg [127:0] shown       [0:7];
    reg [7:0]   shown_valid = 8'd0;
    integer     outstanding = 0;
    integer     results_engine [0:1];
    integer     total_results = 0;
    integer     reads_due_a = 0, reads_due_b = 0;

    // reset state as the core side sees it
    reg         reset_window = 1'b0;
    integer     reset_seen_left = 0;
    reg         after_release = 1'b0;

    function [77:0] key_of;
        input [127:0] entry;
        input [2:0]   seq;
        key_of = {entry[77:75], seq, entry[71:0]};
    endfunction

    function result_matches;
        input [127:0] entry;
        input [19:0]  result;
        begin
            result_matches = (result[13:11] == entry[80:78]);
            if (entry[100])
                result_matches = result_matches && result[10] == entry[81] &&
                                 result[9] == entry[82] && result[8] == entry[83] &&
                                 result[7:0] == entry[91:84];
        end
    endfunction

    task show_mismatch;
        input [127:0] entry;
        input [19:0]  result;
        begin
            $display("ERROR %0t: port %0d seq %0d S %h G %h: kind %0d star %b punt %b fwd %b oif %h, expected kind %0d star %b punt %b fwd %b oif %h%0s",
                     $time, result[19:17], result[16:14], entry[63:32], entry[31:4],
                     result[13:11], result[10], result[9], result[8], result[7:0],
                     entry[80:78], entry[81], entry[82], entry[83], entry[91:84],
                     entry[100] ? "" : " (kind only)");
        end
    endtask

    function [127:0] next_entry;
        input integer port;
        integer index;
        begin
            if (use_worst) begin
                index = port + 8 * (cursor[port] % (worst_count / 8));
                next_entry = worst[index + 1];
            end else begin
                index = port + 8 * (cursor[port] % (pool_count / 8));
                next_entry = pool[index + 1];
            end
            cursor[port] = cursor[port] + 1;
        end
    endfunction

    // core side: keys out, results in
    integer    p, e, slot, j;
    reg [19:0] result;
    reg        want;
    reg         released = 1'b0;
    integer     first_accept_ns = -1;
    time        release_time = 0;
    reg         drain_fall_due = 1'b0;
    integer     drain_fall_missed = 0;
    integer    unknown_outputs = 0;

    always @(posedge clk_core) begin
        // results
        for (e = 0; e < 2; e = e + 1) begin
            if (released && res_valid[e] === 1'bx) begin
                unknown_outputs = unknown_outputs + 1;
                if (unknown_outputs < 10)
                    $display("ERROR %0t: res_valid[%0d] unknown", $time, e);
            end
            if (rst_core && res_valid[e] === 1'b1) begin
                quiet_bad[phase] = quiet_bad[phase] + 1;
                $display("ERROR %0t: result from engine %0d during core reset", $time, e);
            end else if (res_valid[e] === 1'b1) begin
                result = res_data[20*e +: 20];
                slot = {result[19:17], result[16:14]};
                if (^result === 1'bx) begin
                    unexpected[phase] = unexpected[phase] + 1;
                    $display("ERROR %0t: unknown result word from engine %0d", $time, e);
                end else if (result[19] != e[0] || !busy[slot]) begin
                    unexpected[phase] = unexpected[phase] + 1;
                    $display("ERROR %0t: engine %0d result for port %0d seq %0d, which has no key outstanding",
                             $time, e, result[19:17], result[16:14]);
                end else begin
                    busy[slot] = 1'b0;
                    generation[slot] = generation[slot] + 1;
                    outstanding = outstanding - 1;
                    returned[phase] = returned[phase] + 1;
                    results_engine[e] = results_engine[e] + 1;
                    total_results = total_results + 1;
                    if (reset_seen[slot])
                        reset_seen_left = reset_seen_left - 1;
                    if (result[13:11] == `MFIB_KIND_ABORT) begin
                        if (reset_seen[slot])
                            aborts_ok[phase] = aborts_ok[phase] + 1;
                        else begin
                            aborts_bad[phase] = aborts_bad[phase] + 1;
                            $display("ERROR %0t: ABORT for port %0d seq %0d, not in flight during a reset",
                                     $time, result[19:17], result[16:14]);
                        end
                    end else begin
                        reads_due_a = reads_due_a + held[slot][95:92];
                        reads_due_b = reads_due_b + held[slot][99:96];
                        if (!result_matches(held[slot], result)) begin
                            wrong[phase] = wrong[phase] + 1;
                            show_mismatch(held[slot], result);
                        end
                    end
                    if (first_after[slot]) begin
                        if (result[13:11] != `MFIB_KIND_ABORT && result_matches(held[slot], result))
                            first_ok[phase] = first_ok[phase] + 1;
                        else
                            first_bad[phase] = first_bad[phase] + 1;
                    end
                end
            end
        end

        // a core reset forgets every lookup, as the buffer does
        if (rst_core) begin
            if (|key_ready === 1'b1) begin
                quiet_bad[phase] = quiet_bad[phase] + 1;
                $display("ERROR %0t: key_ready %b during core reset", $time, key_ready);
            end
            for (j = 0; j < 64; j = j + 1) begin
                if (busy[j])
                    dropped[phase] = dropped[phase] + 1;
                busy[j] = 1'b0;
                reset_seen[j] = 1'b0;
            end
            for (p = 0; p < 8; p = p + 1) begin
                next_seq[p] = 0;
                first_due[p] = 1'b1;
            end
            outstanding = 0;
            reset_seen_left = 0;
            shown_valid = 8'd0;
        end else begin
            if (reset_window)
                for (j = 0; j < 64; j = j + 1)
                    if (busy[j] && !reset_seen[j]) begin
                        reset_seen[j] = 1'b1;
                        reset_seen_left = reset_seen_left + 1;
                    end

            for (p = 0; p < 8; p = p + 1) begin
                slot = 8 * p + next_seq[p];
                if (shown_valid[p] && key_ready[p] === 1'b1) begin
                    if (busy[slot]) begin
                        unexpected[phase] = unexpected[phase] + 1;
                        $display("ERROR: testbench reused port %0d seq %0d", p, next_seq[p]);
                    end
                    if (after_release && !reset_window && reset_seen_left > 0) begin
                        order_bad[phase] = order_bad[phase] + 1;
                        $display("ERROR %0t: key accepted on port %0d with %0d lookups from before the reset still unanswered",
                                 $time, p, reset_seen_left);
                    end
                    busy[slot] = 1'b1;
                    held[slot] = shown[p];
                    reset_seen[slot] = reset_window;
                    if (reset_window)
                        reset_seen_left = reset_seen_left + 1;
                    first_after[slot] = first_due[p];
                    if (first_due[p] && first_accept_ns < 0)
                        first_accept_ns = ($time - release_time) / 1000;
                    first_due[p] = 1'b0;
                    outstanding = outstanding + 1;
                    accepted[phase] = accepted[phase] + 1;
                    next_seq[p] = (next_seq[p] + 1) % 8;
                    shown_valid[p] = 1'b0;
                end

                // next key for this port
                slot = 8 * p + next_seq[p];
                if (!shown_valid[p] && !busy[slot]) begin
                    want = 1'b0;
                    if (mode == MODE_BACK)
                        want = 1'b1;
                    else if (mode == MODE_STREAM)
                        want = stream_left > 0 && ({$random} % 128) < density;
                    else if (mode == MODE_INJECT)
                        want = inject_pending && inject_entry[77:75] == p;
                    if (want) begin
                        if (mode == MODE_INJECT) begin
                            shown[p] = inject_entry;
                            inject_pending = 1'b0;
                        end else
                            shown[p] = next_entry(p);
                        if (mode == MODE_STREAM)
                            stream_left = stream_left - 1;
                        shown_valid[p] = 1'b1;
                    end
                end
                key_data[78*p +: 78] <= key_of(shown[p], next_seq[p]);
            end
        end
        if (released && (^key_ready === 1'bx || ^ta_ack === 1'bx || lk_drain_done === 1'bx)) begin
            unknown_outputs = unknown_outputs + 1;
            if (unknown_outputs < 10)
                $display("ERROR %0t: unknown key_ready %b, ta_ack %b or lk_drain_done %b",
                         $time, key_ready, ta_ack, lk_drain_done);
        end
        key_valid <= shown_valid;

        // lk_drain_done must be low in the cycle after lk_drain_start
        if (drain_fall_due && lk_drain_done !== 1'b0)
            drain_fall_missed = drain_fall_missed + 1;
        drain_fall_due = lk_drain_start;
    end

    // resets, in their own clocks
    task reset_lookup_pulse;
        input integer cycles;
        begin
            @(posedge clk_lookup);
            reset_window = 1'b1;
            after_release = 1'b0;
            rst_lookup <= 1'b1;
            repeat (cycles) @(posedge clk_lookup);
            rst_lookup <= 1'b0;
            release_time = $time;
            first_accept_ns = -1;
            #1 reset_window = 1'b0;
            after_release = 1'b1;
            for (j = 0; j < 8; j = j + 1)
                first_due[j] = 1'b1;
        end
    endtask

    task reset_sram_pulse;
        input integer bank;
        input integer cycles;
        begin
            @(posedge clk_sram);
            reset_window = 1'b1;
            after_release = 1'b0;
            if (bank == 0)
                rst_sram_a <= 1'b1;
            else
                rst_sram_b <= 1'b1;
            repeat (cycles) @(posedge clk_sram);
            if (bank == 0)
                rst_sram_a <= 1'b0;
            else
                rst_sram_b <= 1'b0;
            release_time = $time;
            first_accept_ns = -1;
            #1 reset_window = 1'b0;
            after_release = 1'b1;
            for (j = 0; j < 8; j = j + 1)
                first_due[j] = 1'b1;
        end
    endtask

    // asserted at any time, released just after an edge of clk_core
    task reset_core_pulse;
        input integer cycles;
        begin
            rst_core = 1'b1;
            repeat (cycles) @(posedge clk_core);
            #1 rst_core = 1'b0;
            release_time = $time;
            first_accept_ns = -1;
        end
    endtask

    // host table access, four-phase, with ta_ack synchronized as the host does
    reg [2:0] ack_meta = 3'd0, ack_sync = 3'd0;
    integer   ta_timeouts = 0;

    always @(posedge clk_core) begin
        ack_meta <= ta_ack;
        ack_sync <= ack_meta;
    end

    task table_access;
        input  [1:0]  target;
        input         write;
        input  [19:0] address;
        input  [35:0] data;
        output        aborted;
        output [35:0] read_data;
        integer n;
        begin
            @(posedge clk_core);
            ta_write <= write;
            ta_addr  <= address;
            ta_wdata <= data;
            @(posedge clk_core);
            ta_req <= 3'd1 << target;
            n = 0;
            while (ack_sync[target] !== 1'b1 && n < 2000) begin
                @(posedge clk_core);
                n = n + 1;
            end
            aborted   = ta_abort[target];
            read_data = ta_rdata[36*target +: 36];
            ta_req <= 3'd0;
            while (ack_sync[target] !== 1'b0 && n < 4000) begin
                @(posedge clk_core);
                n = n + 1;
            end
            if (n >= 2000) begin
                ta_timeouts = ta_timeouts + 1;
                aborted = 1'b1;
                $display("ERROR %0t: table access to target %0d address %h got no answer",
                         $time, target, address);
            end
        end
    endtask

    // results
    integer failures = 0;

    task check;
        input          ok;
        input [8*48:1] name;
        begin
            $display("%0s lookup:%0s", ok ? "PASS" : "FAIL", name);
            if (!ok)
                failures = failures + 1;
        end
    endtask

    task phase_summary;
        input integer ph;
        input [8*48:1] name;
        begin
            $display("%0s: accepted %0d, returned %0d, wrong %0d, unexpected %0d, aborts %0d allowed and %0d not, order %0d, quiet %0d, first key %0d ok %0d bad, dropped by core reset %0d",
                     name, accepted[ph], returned[ph], wrong[ph], unexpected[ph],
                     aborts_ok[ph], aborts_bad[ph], order_bad[ph], quiet_bad[ph],
                     first_ok[ph], first_bad[ph], dropped[ph]);
        end
    endtask

    function phase_clean;
        input integer ph;
        phase_clean = wrong[ph] == 0 && unexpected[ph] == 0 && aborts_bad[ph] == 0 &&
                      order_bad[ph] == 0 && quiet_bad[ph] == 0;
    endfunction

    // wait for every outstanding lookup, or give up
    integer missing;

    task settle;
        input integer limit_ns;
        integer n;
        begin
            n = 0;
            while (outstanding > 0 && n < limit_ns / 8) begin
                @(posedge clk_core);
                n = n + 1;
            end
            missing = outstanding;
            if (missing > 0)
                $display("ERROR %0t: %0d lookups without a result after %0d ns", $time,
                         missing, limit_ns);
        end
    endtask

    // drain
    reg     snapshot [0:63];
    integer snapshot_generation [0:63];

    task drain_check;
        input  integer limit_ns;
        output         ok;
        integer n, missed;
        begin
            ok = 1'b1;
            @(posedge clk_core);
            for (j = 0; j < 64; j = j + 1) begin
                snapshot[j] = busy[j];
                snapshot_generation[j] = generation[j];
            end
            missed = drain_fall_missed;
            lk_drain_start <= 1'b1;
            @(posedge clk_core);
            lk_drain_start <= 1'b0;
            @(posedge clk_core);
            @(posedge clk_core);
            if (drain_fall_missed != missed) begin
                ok = 1'b0;
                $display("ERROR %0t: lk_drain_done was not low in the cycle after lk_drain_start", $time);
            end
            n = 0;
            while (lk_drain_done !== 1'b1 && n < limit_ns / 8) begin
                @(posedge clk_core);
                n = n + 1;
            end
            #1;
            if (lk_drain_done !== 1'b1) begin
                ok = 1'b0;
                $display("ERROR %0t: lk_drain_done still low after %0d ns", $time, limit_ns);
            end
            for (j = 0; j < 64; j = j + 1)
                if (snapshot[j] && generation[j] == snapshot_generation[j]) begin
                    ok = 1'b0;
                    $display("ERROR %0t: lk_drain_done rose with port %0d seq %0d still in flight",
                             $time, j / 8, j % 8);
                end
            $display("drain: %0d lookups held at the start, done after %0d cycles", count_snapshot(0), n + 2);
        end
    endtask

    function integer count_snapshot;
        input dummy;
        integer k;
        begin
            count_snapshot = 0;
            for (k = 0; k < 64; k = k + 1)
                count_snapshot = count_snapshot + snapshot[k];
        end
    endfunction

    function integer count_logged;
        input integer    bank;
        input integer    base;
        input integer    count;
        input [19:0]     address;
        integer m;
        begin
            count_logged = 0;
            for (m = 0; m < count && m < 64; m = m + 1)
                if ((bank == 0 ? log_addr_a[(base + m) % 64] : log_addr_b[(base + m) % 64]) === address)
                    count_logged = count_logged + 1;
        end
    endfunction

    function integer count_expected;
        input integer index;
        input integer bank;
        input [19:0]  address;
        integer m;
        reg [127:0] entry;
        begin
            entry = isolated[1 + index * ISOLATED_STRIDE];
            count_expected = 0;
            for (m = 0; m < 7; m = m + 1)
                if (m < (bank == 0 ? entry[95:92] : entry[99:96]) &&
                    isolated[(bank == 0 ? 2 : 8) + index * ISOLATED_STRIDE + m][19:0] == address)
                    count_expected = count_expected + 1;
        end
    endfunction

    // one lookup alone, with its reads counted on the pins
    reg     isolated_ok, reads_ok, addresses_ok;
    integer base_a, base_b, base_log_a, base_log_b, n_wait, reads_a, reads_b;

    task one_lookup;
        input integer index;
        reg [127:0] entry;
        reg [19:0]  address;
        integer     k, bank;
        begin
            entry = isolated[1 + index * ISOLATED_STRIDE];
            isolated_ok = 1'b1;
            reads_ok = 1'b1;
            addresses_ok = 1'b1;
            base_a = sram_a.read_count;
            base_b = sram_b.read_count;
            base_log_a = log_a;
            base_log_b = log_b;
            k = wrong[PH_ISOLATED] + unexpected[PH_ISOLATED] + aborts_bad[PH_ISOLATED];
            inject_entry = entry;
            inject_pending = 1'b1;
            n_wait = 0;
            while ((inject_pending || shown_valid != 8'd0 || outstanding > 0) && n_wait < 5000) begin
                @(posedge clk_core);
                n_wait = n_wait + 1;
            end
            // reads behind the result would still be counted
            repeat (40) @(posedge clk_sram);
            reads_a = sram_a.read_count - base_a;
            reads_b = sram_b.read_count - base_b;
            if (n_wait >= 5000 || k != wrong[PH_ISOLATED] + unexpected[PH_ISOLATED] +
                                       aborts_bad[PH_ISOLATED])
                isolated_ok = 1'b0;
            if (reads_a != entry[95:92] || reads_b != entry[99:96] || reads_a > 6 || reads_b > 7) begin
                reads_ok = 1'b0;
                $display("ERROR: key %0d (port %0d S %h G %h) made %0d reads in A and %0d in B, expected %0d and %0d",
                         index, entry[77:75], entry[63:32], entry[31:4], reads_a, reads_b,
                         entry[95:92], entry[99:96]);
            end
            // every expected address read as often as the model reads it, in
            // any order, because the order of the two record words is free
            for (k = 0; k < 13; k = k + 1) begin
                bank = k < 6 ? 0 : 1;
                address = isolated[2 + index * ISOLATED_STRIDE + k][19:0];
                if (k < (bank == 0 ? entry[95:92] : 6 + entry[99:96]) &&
                    count_logged(bank, bank == 0 ? base_log_a : base_log_b,
                                 bank == 0 ? reads_a : reads_b, address) !=
                    count_expected(index, bank, address)) begin
                    addresses_ok = 1'b0;
                    $display("ERROR: key %0d: bank %0s address %h read %0d times, expected %0d",
                             index, bank == 0 ? "A" : "B", address,
                             count_logged(bank, bank == 0 ? base_log_a : base_log_b,
                                          bank == 0 ? reads_a : reads_b, address),
                             count_expected(index, bank, address));
                end
            end
            if (reads_a != entry[95:92] || reads_b != entry[99:96])
                addresses_ok = 1'b0;
        end
    endtask

    // host writes across an SRAM reset, then every word read back
    reg     spare_abort [0:MAX_SPARE];
    integer host_aborted, host_completed, host_bad;

    task host_writes_across_reset;
        input integer bank;
        reg        aborted;
        reg [35:0] data;
        reg [95:0] word;
        integer    k, count;
        begin
            host_aborted = 0;
            host_completed = 0;
            host_bad = 0;
            count = 0;
            fork
                begin
                    for (k = 0; k < spare_count; k = k + 1) begin
                        word = spare[1 + k];
                        if (word[93:92] == bank) begin
                            table_access(bank, 1'b1, word[91:72], word[35:0], aborted, data);
                            spare_abort[k] = aborted;
                            count = count + 1;
                            if (aborted)
                                host_aborted = host_aborted + 1;
                            else
                                host_completed = host_completed + 1;
                        end
                    end
                end
                begin
                    while (count < 40 && ta_timeouts == 0)
                        @(posedge clk_core);
                    #({$random} % 5000);
                    reset_sram_pulse(bank, 64);
                end
            join
            repeat (200) @(posedge clk_core);
            for (k = 0; k < spare_count; k = k + 1) begin
                word = spare[1 + k];
                if (word[93:92] == bank) begin
                    table_access(bank, 1'b0, word[91:72], 36'd0, aborted, data);
                    if (aborted || data !== (spare_abort[k] ? word[71:36] : word[35:0]) ||
                        (bank == 0 ? sram_a.peek(word[91:72]) : sram_b.peek(word[91:72])) !==
                        (spare_abort[k] ? word[71:36] : word[35:0])) begin
                        host_bad = host_bad + 1;
                        $display("ERROR: bank %0d word %h reads %h after a write reported %0s (old %h, new %h)",
                                 bank, word[91:72], data, spare_abort[k] ? "aborted" : "completed",
                                 word[71:36], word[35:0]);
                    end
                end
            end
            $display("host writes to bank %0d across its reset: %0d completed, %0d aborted, %0d wrong on read-back",
                     bank, host_completed, host_aborted, host_bad);
        end
    endtask

    // mid-traffic reset of one domain
    task reset_in_traffic;
        input integer which;
        begin
            mode = MODE_STREAM;
            density = 100;
            stream_left = 1 << 30;
            repeat (300 + {$random} % 200) @(posedge clk_core);
            #({$random} % 9000);
            case (which)
                PH_RST_LOOKUP: reset_lookup_pulse(64);
                PH_RST_SRAM_A: reset_sram_pulse(0, 64);
                PH_RST_SRAM_B: reset_sram_pulse(1, 64);
                default: begin
                    reset_core_pulse(64);
                    for (j = 0; j < 8; j = j + 1)
                        first_due[j] = 1'b1;
                end
            endcase
            repeat (1500) @(posedge clk_core);
            mode = MODE_IDLE;
            stream_left = 0;
            settle(100000);
            after_release = 1'b0;
            $display("first key after the release accepted %0d ns after it", first_accept_ns);
        end
    endtask

    // main sequence
    integer    k, lookups, rate_window_ns, n_host_bad, n_top_bad;
    reg        aborted, ok, ok2, ok3;
    reg [35:0] data;
    reg [63:0] hw;
    real       window_start, rate0, rate1;
    integer    start0, start1;
    integer    reads_start_a, reads_start_b;
    integer    missing_stream, waited;
    reg        drain_idle_ok, drain_traffic_ok;

    initial begin
        if (!$value$plusargs("dir=%s", dir)) begin
            $display("ERROR: no +dir=<stimulus folder>");
            $finish;
        end
        lookups = 4000;
        rate_window_ns = 20000;
        if ($value$plusargs("lookups=%d", lookups))
            $display("stream of %0d lookups", lookups);
        if ($value$plusargs("rate_window_ns=%d", rate_window_ns))
            $display("rate window %0d ns", rate_window_ns);
        $display("read window %0d to %0d ps after the address launch; capture at %0d ps",
                 WINDOW_OPEN, WINDOW_CLOSE, 3 * SRAM_PERIOD);
        #1;
        if (!sram_a.four_state)
            $display("two-state simulator: the X and Z checks of the SRAM model and lookup:no_unknown_outputs cannot run");

        $display("PLAN lookup:load_top");
        $display("PLAN lookup:load_host_words");
        $display("PLAN lookup:directed_results");
        $display("PLAN lookup:directed_reads");
        $display("PLAN lookup:isolated_results");
        $display("PLAN lookup:reads_per_lookup");
        $display("PLAN lookup:read_addresses");
        $display("PLAN lookup:drain_idle");
        $display("PLAN lookup:stream_results");
        $display("PLAN lookup:stream_one_result_per_key");
        $display("PLAN lookup:stream_reads_total");
        $display("PLAN lookup:drain_traffic");
        $display("PLAN lookup:rate_engine0");
        $display("PLAN lookup:rate_engine1");
        $display("PLAN lookup:rate_results");
        $display("PLAN lookup:reset_lookup");
        $display("PLAN lookup:reset_lookup_first_key");
        $display("PLAN lookup:reset_sram_a");
        $display("PLAN lookup:reset_sram_a_first_key");
        $display("PLAN lookup:reset_sram_b");
        $display("PLAN lookup:reset_sram_b_first_key");
        $display("PLAN lookup:reset_core");
        $display("PLAN lookup:reset_core_first_key");
        $display("PLAN lookup:host_writes_sram_a_reset");
        $display("PLAN lookup:host_writes_sram_b_reset");
        $display("PLAN lookup:table_access_answers");
        $display("PLAN lookup:sram_a_flags");
        $display("PLAN lookup:sram_b_flags");
        if (sram_a.four_state)
            $display("PLAN lookup:no_unknown_outputs");

        for (k = 0; k < PHASES; k = k + 1) begin
            wrong[k] = 0; unexpected[k] = 0; aborts_ok[k] = 0; aborts_bad[k] = 0;
            order_bad[k] = 0; quiet_bad[k] = 0; first_ok[k] = 0; first_bad[k] = 0;
            accepted[k] = 0; returned[k] = 0; dropped[k] = 0;
        end
        for (k = 0; k < 64; k = k + 1) begin
            busy[k] = 1'b0;
            reset_seen[k] = 1'b0;
            first_after[k] = 1'b0;
            generation[k] = 0;
        end
        for (k = 0; k < 8; k = k + 1) begin
            cursor[k] = 0;
            next_seq[k] = 0;
            first_due[k] = 1'b0;
            shown[k] = 128'd0;
        end
        results_engine[0] = 0;
        results_engine[1] = 0;

        $sformat(file_name, "%0s/keys.hex", dir);
        $readmemh(file_name, pool);
        $sformat(file_name, "%0s/worst.hex", dir);
        $readmemh(file_name, worst);
        $sformat(file_name, "%0s/isolated.hex", dir);
        $readmemh(file_name, isolated);
        $sformat(file_name, "%0s/host.hex", dir);
        $readmemh(file_name, host_words);
        $sformat(file_name, "%0s/spare.hex", dir);
        $readmemh(file_name, spare);
        $sformat(file_name, "%0s/top.hex", dir);
        $readmemh(file_name, top_image);
        pool_count = pool[0];
        worst_count = worst[0];
        isolated_count = isolated[0][31:0];
        directed_count = isolated[0][63:32];
        host_count = host_words[0];
        spare_count = spare[0];
        $display("keys %0d, worst-case keys %0d, isolated %0d (%0d directed), host words %0d, spare %0d",
                 pool_count, worst_count, isolated_count, directed_count, host_count, spare_count);
        if (pool_count == 0 || worst_count == 0 || isolated_count == 0) begin
            $display("ERROR: stimulus missing in %0s", dir);
            $finish;
        end

        // power-up reset of every domain
        #200000;
        fork
            begin
                @(posedge clk_lookup);
                rst_lookup <= 1'b0;
            end
            begin
                @(posedge clk_sram);
                rst_sram_a <= 1'b0;
                rst_sram_b <= 1'b0;
            end
            begin
                @(posedge clk_core);
                #1 rst_core = 1'b0;
            end
        join
        repeat (100) @(posedge clk_core);
        released = 1'b1;

        // top level and a share of bank words through the table port
        phase = PH_LOAD;
        n_top_bad = 0;
        for (k = 0; k < 4096; k = k + 1) begin
            table_access(`MFIB_TGT_TOP, 1'b1, k, top_image[k], aborted, data);
            if (aborted)
                n_top_bad = n_top_bad + 1;
        end
        for (k = 0; k < 4096; k = k + 1)
            if (top_image[k] != 36'd0 || k % 64 == 0) begin
                table_access(`MFIB_TGT_TOP, 1'b0, k, 36'd0, aborted, data);
                if (aborted || data !== top_image[k]) begin
                    n_top_bad = n_top_bad + 1;
                    $display("ERROR: top-level word %h reads %h, written %h", k, data, top_image[k]);
                end
            end
        check(n_top_bad == 0, "load_top");
        n_host_bad = 0;
        for (k = 0; k < host_count; k = k + 1) begin
            hw = host_words[1 + k];
            table_access(hw[57:56], 1'b1, hw[55:36], hw[35:0], aborted, data);
            if (aborted)
                n_host_bad = n_host_bad + 1;
        end
        for (k = 0; k < host_count; k = k + 1) begin
            hw = host_words[1 + k];
            table_access(hw[57:56], 1'b0, hw[55:36], 36'd0, aborted, data);
            if (aborted || data !== hw[35:0] ||
                (hw[57:56] == 0 ? sram_a.peek(hw[55:36]) : sram_b.peek(hw[55:36])) !== hw[35:0]) begin
                n_host_bad = n_host_bad + 1;
                $display("ERROR: bank %0d word %h reads %h, written %h", hw[57:56], hw[55:36],
                         data, hw[35:0]);
            end
        end
        check(n_host_bad == 0, "load_host_words");

        // one lookup at a time
        phase = PH_ISOLATED;
        mode = MODE_INJECT;
        ok = 1'b1;
        ok2 = 1'b1;
        for (k = 0; k < directed_count; k = k + 1) begin
            one_lookup(k);
            ok = ok && isolated_ok;
            ok2 = ok2 && reads_ok && addresses_ok;
        end
        check(ok, "directed_results");
        check(ok2, "directed_reads");
        ok = 1'b1;
        ok2 = 1'b1;
        ok3 = 1'b1;
        for (k = directed_count; k < isolated_count; k = k + 1) begin
            one_lookup(k);
            ok = ok && isolated_ok;
            ok2 = ok2 && reads_ok;
            ok3 = ok3 && addresses_ok;
        end
        check(ok, "isolated_results");
        check(ok2, "reads_per_lookup");
        check(ok3, "read_addresses");
        mode = MODE_IDLE;
        phase_summary(PH_ISOLATED, "isolated");

        drain_check(10000, drain_idle_ok);
        check(drain_idle_ok, "drain_idle");

        // mixed stream with gaps, two drains inside it
        phase = PH_STREAM;
        reads_start_a = sram_a.read_count;
        reads_start_b = sram_b.read_count;
        reads_due_a = 0;
        reads_due_b = 0;
        density = 90;
        stream_left = lookups;
        mode = MODE_STREAM;
        drain_traffic_ok = 1'b1;
        waited = 0;
        for (k = 2; k > 0; k = k - 1) begin
            while (stream_left > lookups * k / 3 && waited < lookups * 100) begin
                @(posedge clk_core);
                waited = waited + 1;
            end
            drain_check(50000, ok);
            drain_traffic_ok = drain_traffic_ok && ok;
        end
        while (stream_left > 0 && waited < lookups * 100) begin
            @(posedge clk_core);
            waited = waited + 1;
        end
        if (stream_left > 0)
            $display("ERROR %0t: %0d keys of the stream never offered", $time, stream_left);
        settle(100000);
        missing_stream = missing + stream_left;
        stream_left = 0;
        mode = MODE_IDLE;
        repeat (50) @(posedge clk_sram);
        phase_summary(PH_STREAM, "stream");
        check(phase_clean(PH_STREAM) && aborts_ok[PH_STREAM] == 0, "stream_results");
        check(missing_stream == 0 && accepted[PH_STREAM] == returned[PH_STREAM],
              "stream_one_result_per_key");
        $display("stream reads: %0d in A and %0d in B on the pins, %0d and %0d by the reference model",
                 sram_a.read_count - reads_start_a, sram_b.read_count - reads_start_b,
                 reads_due_a, reads_due_b);
        check(sram_a.read_count - reads_start_a == reads_due_a &&
              sram_b.read_count - reads_start_b == reads_due_b, "stream_reads_total");
        check(drain_traffic_ok, "drain_traffic");

        // worst-case keys back to back on every port
        phase = PH_RATE;
        use_worst = 1'b1;
        mode = MODE_BACK;
        waited = 0;
        while (returned[PH_RATE] < 400 && waited < 100000) begin
            @(posedge clk_core);
            waited = waited + 1;
        end
        start0 = results_engine[0];
        start1 = results_engine[1];
        window_start = $realtime;
        #(rate_window_ns * 1000);
        rate0 = (results_engine[0] - start0) * 1.0e6 / ($realtime - window_start);
        rate1 = (results_engine[1] - start1) * 1.0e6 / ($realtime - window_start);
        mode = MODE_IDLE;
        settle(100000);
        use_worst = 1'b0;
        $display("rate over %0d ns: engine 0 %0.3f M lookups/s, engine 1 %0.3f M lookups/s (target %0.3f); %0.2f and %0.2f lookup cycles per lookup",
                 rate_window_ns, rate0, rate1, RATE_TARGET,
                 93.75 / (rate0 > 0.0 ? rate0 : 1.0e-9), 93.75 / (rate1 > 0.0 ? rate1 : 1.0e-9));
        phase_summary(PH_RATE, "rate");
        check(rate0 >= RATE_TARGET, "rate_engine0");
        check(rate1 >= RATE_TARGET, "rate_engine1");
        check(phase_clean(PH_RATE) && missing == 0 && aborts_ok[PH_RATE] == 0, "rate_results");

        // each domain reset alone in mid-traffic
        phase = PH_RST_LOOKUP;
        reset_in_traffic(PH_RST_LOOKUP);
        phase_summary(PH_RST_LOOKUP, "reset_lookup");
        check(phase_clean(PH_RST_LOOKUP) && missing == 0, "reset_lookup");
        check(first_ok[PH_RST_LOOKUP] > 0 && first_bad[PH_RST_LOOKUP] == 0, "reset_lookup_first_key");

        phase = PH_RST_SRAM_A;
        reset_in_traffic(PH_RST_SRAM_A);
        phase_summary(PH_RST_SRAM_A, "reset_sram_a");
        check(phase_clean(PH_RST_SRAM_A) && missing == 0, "reset_sram_a");
        check(first_ok[PH_RST_SRAM_A] > 0 && first_bad[PH_RST_SRAM_A] == 0, "reset_sram_a_first_key");

        phase = PH_RST_SRAM_B;
        reset_in_traffic(PH_RST_SRAM_B);
        phase_summary(PH_RST_SRAM_B, "reset_sram_b");
        check(phase_clean(PH_RST_SRAM_B) && missing == 0, "reset_sram_b");
        check(first_ok[PH_RST_SRAM_B] > 0 && first_bad[PH_RST_SRAM_B] == 0, "reset_sram_b_first_key");

        phase = PH_RST_CORE;
        reset_in_traffic(PH_RST_CORE);
        phase_summary(PH_RST_CORE, "reset_core");
        check(phase_clean(PH_RST_CORE) && missing == 0 && aborts_ok[PH_RST_CORE] == 0,
              "reset_core");
        check(first_ok[PH_RST_CORE] > 0 && first_bad[PH_RST_CORE] == 0, "reset_core_first_key");

        // host writes across an SRAM reset, with lookups running
        phase = PH_HOST_A;
        mode = MODE_STREAM;
        density = 60;
        stream_left = 1 << 30;
        host_writes_across_reset(0);
        mode = MODE_IDLE;
        settle(100000);
        phase_summary(PH_HOST_A, "host_writes_a");
        check(host_bad == 0 && host_aborted > 0 && phase_clean(PH_HOST_A) && missing == 0,
              "host_writes_sram_a_reset");

        phase = PH_HOST_B;
        mode = MODE_STREAM;
        stream_left = 1 << 30;
        host_writes_across_reset(1);
        mode = MODE_IDLE;
        settle(100000);
        phase_summary(PH_HOST_B, "host_writes_b");
        check(host_bad == 0 && host_aborted > 0 && phase_clean(PH_HOST_B) && missing == 0,
              "host_writes_sram_b_reset");

        check(ta_timeouts == 0, "table_access_answers");
        $display("sram_a flags: contention %0d, unwritten reads %0d, control X/Z %0d, write data X/Z %0d, reads %0d, writes %0d",
                 sram_a.contention_errors, sram_a.unwritten_reads, sram_a.control_errors,
                 sram_a.write_data_errors, sram_a.read_count, sram_a.write_count);
        $display("sram_b flags: contention %0d, unwritten reads %0d, control X/Z %0d, write data X/Z %0d, reads %0d, writes %0d",
                 sram_b.contention_errors, sram_b.unwritten_reads, sram_b.control_errors,
                 sram_b.write_data_errors, sram_b.read_count, sram_b.write_count);
        check(sram_a.errors(0) == 0, "sram_a_flags");
        check(sram_b.errors(0) == 0, "sram_b_flags");
        if (sram_a.four_state)
            check(unknown_outputs == 0, "no_unknown_outputs");
        $display("lookups: %0d results in all", total_results);
        $display("lookup testbench: %0d failed", failures);
        $display("END");
        $finish;
    end

    // watchdog
    reg [63:0] limit_ps;

    initial begin
        limit_ps = 64'd200_000_000_000;
        if ($value$plusargs("limit_ps=%d", limit_ps))
            $display("time limit %0d ps", limit_ps);
        #(limit_ps);
        $display("ERROR: time limit reached in phase %0d", phase);
        $finish;
    end

endmodule

`default_nettype wire
