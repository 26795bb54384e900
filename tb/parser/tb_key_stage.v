`timescale 1ns/1ps
`default_nettype none
`include "mfib_defs.vh"

module tb_key_stage;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #4 clk = ~clk;

    reg                    in_valid = 1'b0;
    reg  [`MFIB_KEY_W-1:0] in_key = 0;
    wire                   in_ready;
    wire                   out_valid;
    wire [`MFIB_KEY_W-1:0] out_key;
    reg                    out_ready = 1'b0;

    mfib_key_stage dut (
        .clk(clk), .rst(rst),
        .in_valid(in_valid), .in_key(in_key), .in_ready(in_ready),
        .out_valid(out_valid), .out_key(out_key), .out_ready(out_ready)
    );

    // a parser in front of a second stage, for the key rule at its boundary
    reg                    chain_rst = 1'b1;
    reg                    rx_valid = 1'b0, rx_sop = 1'b0, rx_eop = 1'b0;
    reg  [7:0]             rx_data = 8'd0;
    reg  [2:0]             chain_slot = 3'd0;
    wire                   cls_valid;
    wire [4:0]             cls_reason;
    wire [2:0]             cls_slot;
    wire                   parser_key_valid, parser_key_ready;
    wire [`MFIB_KEY_W-1:0] parser_key;
    wire                   chain_valid;
    wire [`MFIB_KEY_W-1:0] chain_key;
    reg                    chain_ready = 1'b0;

    mfib_parser #(.PORT(2)) parser (
        .clk(clk), .rst(chain_rst),
        .rx_valid(rx_valid), .rx_sop(rx_sop), .rx_eop(rx_eop), .rx_data_ok(rx_valid),
        .rx_data(rx_data), .rx_status(2'd0),
        .slot_valid(1'b1), .slot(chain_slot),
        .cls_valid(cls_valid), .cls_reason(cls_reason), .cls_slot(cls_slot),
        .key_valid(parser_key_valid), .key(parser_key), .key_ready(parser_key_ready)
    );

    mfib_key_stage chain (
        .clk(clk), .rst(chain_rst),
        .in_valid(parser_key_valid), .in_key(parser_key), .in_ready(parser_key_ready),
        .out_valid(chain_valid), .out_key(chain_key), .out_ready(chain_ready)
    );

    integer errors = 0;

    task check;
        input [8*48-1:0] name;
        input            ok;
        begin
            if (ok)
                $display("PASS key_stage:%0s", name);
            else begin
                $display("FAIL key_stage:%0s", name);
                errors = errors + 1;
            end
        end
    endtask

    function [`MFIB_KEY_W-1:0] random_key;
        input integer dummy;
        random_key = {$random, $random, $random};
    endfunction

    // cycle model of the stage
    // every value is sampled at the rising edge that ends its cycle, so a
    // take in cycle t shows its out_valid at the edge that ends cycle t+2
    localparam M_RESET = 0, M_WAKE = 1, M_IDLE = 2, M_SENT = 3, M_OFFER = 4,
               M_BACK1 = 5, M_BACK2 = 6, M_SPACE = 7;
    localparam SPACING = 80;

    integer                cycle = 0;
    integer                state = M_RESET;
    integer                offer_cycles = 0;
    integer                last_take = -1000;
    reg                    idle_after_reset = 1'b1;
    reg [`MFIB_KEY_W-1:0]  model_key = 0;

    localparam R_RESET_READY = 0, R_RESET_VALID = 1, R_WAKE = 2,
               R_READY_FALL = 3, R_VALID_EARLY = 4, R_VALID_RISE = 5,
               R_VALID_HOLD = 6, R_KEY = 7, R_READY_EARLY = 8,
               R_VALID_AFTER = 9, R_READY_RISE = 10, R_IDLE_VALID = 11,
               R_STALE = 12, R_SPACING = 13, RULES = 14;

    integer misses [0:RULES-1];
    integer shown = 0, r;

    initial
        for (r = 0; r < RULES; r = r + 1)
            misses[r] = 0;

    function [8*16-1:0] rule_name;
        input integer rule;
        case (rule)
            R_RESET_READY: rule_name = "reset_ready";
            R_RESET_VALID: rule_name = "reset_valid";
            R_WAKE:        rule_name = "wake";
            R_READY_FALL:  rule_name = "ready_fall";
            R_VALID_EARLY: rule_name = "valid_early";
            R_VALID_RISE:  rule_name = "valid_rise";
            R_VALID_HOLD:  rule_name = "valid_hold";
            R_KEY:         rule_name = "key";
            R_READY_EARLY: rule_name = "ready_early";
            R_VALID_AFTER: rule_name = "valid_after";
            R_READY_RISE:  rule_name = "ready_rise";
            R_IDLE_VALID:  rule_name = "idle_valid";
            R_SPACING:     rule_name = "spacing";
            default:       rule_name = "stale";
        endcase
    endfunction

    task miss;
        input integer rule;
        begin
            misses[rule] = misses[rule] + 1;
            if (shown < 8)
                $display("key_stage: cycle %0d breaks %0s", cycle, rule_name(rule));
            shown = shown + 1;
        end
    endtask

    integer reset_cycles = 0, wakes = 0, takes = 0, handshakes = 0;
    integer waited_handshakes = 0, quick_handshakes = 0, quick_takes = 0;
    integer spaced_takes = 0, spacing_waits = 0, late_handshakes = 0;
    integer offered_while_changing = 0;

    reg [`MFIB_KEY_W-1:0] key_last_cycle = 0;

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (rst) begin
            reset_cycles = reset_cycles + 1;
            if (in_ready !== 1'b0)
                miss(R_RESET_READY);
            if (out_valid !== 1'b0)
                miss(R_RESET_VALID);
            state = M_RESET;
            last_take = -1000;
        end else begin
            case (state)
                M_RESET: begin
                    if (in_ready !== 1'b0)
                        miss(R_WAKE);
                    if (out_valid !== 1'b0)
                        miss(R_STALE);
                    idle_after_reset = 1'b1;
                    state = M_WAKE;
                end
                M_WAKE, M_IDLE: begin
                    if (in_ready !== 1'b1) begin
                        if (idle_after_reset)
                            miss(R_WAKE);
                        else
                            miss(R_READY_RISE);
                    end
                    if (out_valid !== 1'b0) begin
                        if (idle_after_reset)
                            miss(R_STALE);
                        else
                            miss(R_IDLE_VALID);
                    end
                    if (state == M_WAKE && idle_after_reset)
                        wakes = wakes + 1;
                    if (in_valid) begin
                        if (state == M_WAKE && !idle_after_reset)
                            quick_takes = quick_takes + 1;
                        if (cycle - last_take == SPACING)
                            spaced_takes = spaced_takes + 1;
                        takes     = takes + 1;
                        model_key = in_key;
                        last_take = cycle;
                        state     = M_SENT;
                    end else
                        state = M_IDLE;
                end
                // a take no sooner than SPACING cycles after the last
                M_SPACE: begin
                    if (in_ready !== 1'b0)
                        miss(R_SPACING);
                    if (out_valid !== 1'b0)
                        miss(R_IDLE_VALID);
                    if (in_valid)
                        spacing_waits = spacing_waits + 1;
                    if (cycle + 1 - last_take >= SPACING)
                        state = M_WAKE;
                end
                M_SENT: begin
                    if (in_ready !== 1'b0)
                        miss(R_READY_FALL);
                    if (out_valid !== 1'b0)
                        miss(R_VALID_EARLY);
                    offer_cycles = 0;
                    state = M_OFFER;
                end
                M_OFFER: begin
                    if (out_valid !== 1'b1) begin
                        if (offer_cycles == 0)
                            miss(R_VALID_RISE);
                        else
                            miss(R_VALID_HOLD);
                    end
                    if (out_key !== model_key)
                        miss(R_KEY);
                    if (in_ready !== 1'b0)
                        miss(R_READY_EARLY);
                    if (in_valid && in_key !== key_last_cycle)
                        offered_while_changing = offered_while_changing + 1;
                    offer_cycles = offer_cycles + 1;
                    if (out_ready) begin
                        handshakes = handshakes + 1;
                        if (cycle + 3 - last_take >= SPACING)
                            late_handshakes = late_handshakes + 1;
                        if (offer_cycles > 1)
                            waited_handshakes = waited_handshakes + 1;
                        else
                            quick_handshakes = quick_handshakes + 1;
                        state = M_BACK1;
                    end
                end
                M_BACK1, M_BACK2: begin
                    if (in_ready !== 1'b0)
                        miss(R_READY_EARLY);
                    if (out_valid !== 1'b0)
                        miss(R_VALID_AFTER);
                    idle_after_reset = 1'b0;
                    state = (state == M_BACK1) ? M_BACK2 :
                            (cycle + 1 - last_take >= SPACING) ? M_WAKE : M_SPACE;
                end
            endcase
        end
        key_last_cycle = in_key;
    end

    // scoreboard on the ports themselves
    // a key still in the stage at a reset is lost with its frame, so it is
    // counted apart
    reg [`MFIB_KEY_W-1:0] queue [0:15];
    integer head = 0, tail = 0, held = 0;
    integer sent = 0, received = 0, wrong = 0, phantom = 0, second_key = 0;
    integer dropped_by_reset = 0;

    always @(posedge clk) begin
        if (rst) begin
            dropped_by_reset = dropped_by_reset + held;
            head = 0;
            tail = 0;
            held = 0;
        end else begin
            if (out_valid && out_ready) begin
                if (held == 0)
                    phantom = phantom + 1;
                else begin
                    if (out_key !== queue[head])
                        wrong = wrong + 1;
                    head = (head + 1) % 16;
                    held = held - 1;
                end
                received = received + 1;
            end
            if (in_valid && in_ready) begin
                if (held != 0)
                    second_key = second_key + 1;
                queue[tail] = in_key;
                tail = (tail + 1) % 16;
                held = held + 1;
                sent = sent + 1;
            end
        end
    end

    // stimulus
    // in_key changes every cycle, also while in_valid is high, because only
    // the key of the take cycle counts
    integer in_bias = 2, out_bias = 2;

    always @(posedge clk)
        in_key <= random_key(0);

    task drive_random;
        input integer cycles;
        integer k;
        begin
            for (k = 0; k < cycles; k = k + 1) begin
                @(posedge clk);
                in_valid  <= ($random & 3) < in_bias;
                out_ready <= ($random & 3) < out_bias;
            end
        end
    endtask

    // a stage that never takes again is counted, and the case goes on
    integer stuck = 0;

    task wait_take;
        integer waited;
        begin
            waited = 0;
            @(posedge clk);
            while (!(in_valid && in_ready && !rst) && waited < 100) begin
                @(posedge clk);
                waited = waited + 1;
            end
            if (waited == 100) begin
                stuck = stuck + 1;
                $display("key_stage: cycle %0d, no take for 100 cycles", cycle);
            end
        end
    endtask

    // key rule at its boundary
    // Frames 0 and 1 of class lookup leave one key in the stage and one in
    // the parser. The lookup end then takes the first key in one cycle only,
    // lead cycles before frame 2's key is due, two cycles after its byte 63
    // is on the parser's inputs. A negative lead takes it after that, and
    // NEVER only when the keys are drained at the end of the case.
    localparam NEVER     = 100;
    localparam FRAME_LEN = 64;

    reg [7:0]             lookup_frame [0:FRAME_LEN-1];
    reg [`MFIB_KEY_W-1:0] frame_key;
    reg [`MFIB_KEY_W-1:0] delivered [0:3];
    integer               chain_cycle = 0, due_cycle, taken_cycle, pulses, delivered_count;
    integer               key_out_cycle;
    reg                   byte63_driven = 1'b0;
    integer               chain_due [0:7];
    integer               chain_take [0:7];
    reg [4:0]             chain_reason [0:7];
    reg [4:0]             due_reason;
    integer               rule_cases = 0, rule_wrong = 0;   // away from the boundary
    integer               boundary_refused = 0, boundary_accepted = 0;
    integer               offset;

    integer               stage_take_cycle = -1000;
    integer               lookup_take [0:7];
    integer               lookup_delay = -1;

    // a lookup end that takes each key exactly lookup_delay cycles after
    // the stage took it
    always @(negedge clk)
        if (lookup_delay >= 0)
            chain_ready = chain_valid && (chain_cycle + 1 - stage_take_cycle == lookup_delay);

    // 239.1.2.3 from 10.0.0.1, TTL 64, UDP, with its header checksum
    initial begin : lookup_frame_fill
        integer    b;
        reg [31:0] sum;
        for (b = 0; b < FRAME_LEN; b = b + 1)
            lookup_frame[b] = b * 5 + 1;
        {lookup_frame[0], lookup_frame[1], lookup_frame[2]} = 24'h01005E;
        {lookup_frame[3], lookup_frame[4], lookup_frame[5]} = 24'h010203;
        {lookup_frame[12], lookup_frame[13]} = 16'h0800;
        {lookup_frame[14], lookup_frame[15]} = 16'h4500;
        {lookup_frame[16], lookup_frame[17]} = FRAME_LEN - 18;
        {lookup_frame[20], lookup_frame[21]} = 16'h0000;
        {lookup_frame[22], lookup_frame[23]} = 16'h4011;
        {lookup_frame[24], lookup_frame[25]} = 16'h0000;
        {lookup_frame[26], lookup_frame[27], lookup_frame[28], lookup_frame[29]} = 32'h0A000001;
        {lookup_frame[30], lookup_frame[31], lookup_frame[32], lookup_frame[33]} = 32'hEF010203;
        sum = 0;
        for (b = 14; b < 34; b = b + 2)
            sum = sum + {lookup_frame[b], lookup_frame[b + 1]};
        sum = sum[15:0] + sum[31:16];
        sum = sum[15:0] + sum[31:16];
        {lookup_frame[24], lookup_frame[25]} = ~sum[15:0];
        frame_key = {3'd2, 3'd2, 8'd64, 32'h0A000001, 28'hF010203, 4'd0};
    end

    always @(posedge clk) begin
        chain_cycle = chain_cycle + 1;
        if (!chain_rst) begin
            if (rx_valid && byte63_driven)
                chain_due[chain_slot] = chain_cycle + 2;
            if (parser_key_valid && parser_key_ready)
                chain_take[parser_key[`MFIB_KEY_SEQ]] = chain_cycle;
            if (cls_valid)
                chain_reason[cls_slot] = cls_reason;
            if (rx_valid && byte63_driven && chain_slot == 3'd2)
                due_cycle = chain_cycle + 2;
            if (parser_key_valid && parser_key[`MFIB_KEY_SEQ] == 3'd2 && key_out_cycle < 0)
                key_out_cycle = chain_cycle;
            if (cls_valid && cls_slot == 3'd2) begin
                due_reason = cls_reason;
                pulses     = pulses + 1;
            end
            if (parser_key_valid && parser_key_ready)
                stage_take_cycle = chain_cycle;
            if (chain_valid && chain_ready)
                lookup_take[chain_key[`MFIB_KEY_SEQ]] = chain_cycle;
            if (chain_valid && chain_ready) begin
                if (delivered_count == 0)
                    taken_cycle = chain_cycle;
                if (delivered_count < 4)
                    delivered[delivered_count] = chain_key;
                delivered_count = delivered_count + 1;
            end
        end
    end

    task send_lookup;
        input [2:0] frame_slot;
        integer b;
        begin
            for (b = 0; b < FRAME_LEN; b = b + 1) begin
                @(negedge clk);
                rx_valid   = 1'b1;
                rx_sop     = (b == 0);
                rx_eop     = (b == FRAME_LEN - 1);
                rx_data    = lookup_frame[b];
                chain_slot = frame_slot;
                byte63_driven = (b == 63);
            end
            @(negedge clk);
            rx_valid = 1'b0;
            rx_sop   = 1'b0;
            rx_eop   = 1'b0;
            byte63_driven = 1'b0;
        end
    endtask

    // frames one after another, sop in the cycle after the last eop, with
    // last_gap idle cycles before the last frame
    task send_lookup_run;
        input [2:0] first_slot;
        input integer count, last_gap;
        integer b, f;
        begin
            for (f = 0; f < count; f = f + 1) begin
                if (f == count - 1)
                    repeat (last_gap) begin
                        @(negedge clk);
                        rx_valid = 1'b0;
                        rx_sop   = 1'b0;
                        rx_eop   = 1'b0;
                        byte63_driven = 1'b0;
                    end
                for (b = 0; b < FRAME_LEN; b = b + 1) begin
                    @(negedge clk);
                    rx_valid   = 1'b1;
                    rx_sop     = (b == 0);
                    rx_eop     = (b == FRAME_LEN - 1);
                    rx_data    = lookup_frame[b];
                    chain_slot = first_slot + f;
                    byte63_driven = (b == 63);
                end
            end
            @(negedge clk);
            rx_valid = 1'b0;
            rx_sop   = 1'b0;
            rx_eop   = 1'b0;
            byte63_driven = 1'b0;
        end
    endtask

    // frames of count, gap idle cycles before each after the first
    task send_lookup_gapped;
        input [2:0] first_slot;
        input integer count, gap;
        integer b, f;
        begin
            for (f = 0; f < count; f = f + 1) begin
                if (f != 0)
                    repeat (gap) begin
                        @(negedge clk);
                        rx_valid = 1'b0;
                        rx_sop   = 1'b0;
                        rx_eop   = 1'b0;
                        byte63_driven = 1'b0;
                    end
                for (b = 0; b < FRAME_LEN; b = b + 1) begin
                    @(negedge clk);
                    rx_valid   = 1'b1;
                    rx_sop     = (b == 0);
                    rx_eop     = (b == FRAME_LEN - 1);
                    rx_data    = lookup_frame[b];
                    chain_slot = first_slot + f;
                    byte63_driven = (b == 63);
                end
            end
            @(negedge clk);
            rx_valid = 1'b0;
            rx_sop   = 1'b0;
            rx_eop   = 1'b0;
            byte63_driven = 1'b0;
        end
    endtask

    task chain_restart;
        integer k;
        begin
            @(negedge clk);
            chain_rst = 1'b1;
            repeat (3) @(negedge clk);
            chain_rst = 1'b0;
            for (k = 0; k < 8; k = k + 1) begin
                chain_due[k]    = -1;
                chain_take[k]   = -1;
                chain_reason[k] = 5'd0;
                lookup_take[k]  = -1;
            end
            repeat (4) @(negedge clk);
        end
    endtask

    // keys due 66 cycles apart
    // Eight frames of 64 bytes with two idle cycles between them and the
    // lookup end always ready. Each key waits for the spacing 14 cycles
    // longer than the one before until one is due while the parser still
    // holds its predecessor. A taken key must be taken at most 79 cycles
    // after it is presented, and a refusal must follow from the cycles seen.
    integer due66_wrong = 0, due66_waits = 0, due66_refused = 0, due66_longest = 0;

    task due66_case;
        integer k, last, wait_cycles;
        reg     ok;
        begin
            chain_ready = 1'b1;
            chain_restart;
            send_lookup_gapped(3'd0, 8, 2);
            repeat (200) @(negedge clk);
            ok = 1'b1;
            last = -1000;
            for (k = 0; k < 8; k = k + 1) begin
                if (k > 0 && chain_due[k] - chain_due[k - 1] != 66)
                    ok = 1'b0;
                if (last > chain_due[k]) begin
                    due66_refused = due66_refused + 1;
                    ok = ok && (chain_reason[k] == `MFIB_RSN_NO_CONTEXT) && (chain_take[k] < 0);
                end else begin
                    wait_cycles = chain_take[k] - (chain_due[k] + 1);
                    ok = ok && (chain_reason[k] == `MFIB_RSN_LOOKUP) && (chain_take[k] >= 0)
                            && (wait_cycles >= 0) && (wait_cycles <= 79)
                            && (chain_take[k] - last >= 80);
                    if (wait_cycles > 0)
                        due66_waits = due66_waits + 1;
                    if (wait_cycles > due66_longest)
                        due66_longest = wait_cycles;
                    last = chain_take[k];
                end
            end
            $display("key_stage: keys due 66 cycles apart, takes %0d %0d %0d %0d %0d %0d %0d %0d, %0d refused, longest wait %0d, %0s",
                     chain_take[0], chain_take[1], chain_take[2], chain_take[3], chain_take[4],
                     chain_take[5], chain_take[6], chain_take[7], due66_refused, due66_longest,
                     ok ? "as the rule says" : "against the rule");
            if (!ok)
                due66_wrong = due66_wrong + 1;
        end
    endtask

    // keys due 80 cycles apart after a slow lookup
    // The lookup end leaves frame 0's key waiting for about 150 cycles, then
    // takes every later key exactly 77 cycles after the stage took it, the
    // limit of the condition under which keys due 80 cycles apart are never
    // held. Each of frames 1 to 6 must be taken in the cycle it is presented.
    integer slow_wrong = 0, slow_delays = 0;

    task slow_lookup_case;
        integer k;
        reg     ok;
        begin
            lookup_delay = -1;
            chain_ready  = 1'b0;
            chain_restart;
            send_lookup(3'd0);
            repeat (150) @(negedge clk);
            chain_ready = 1'b1;
            @(negedge clk);
            chain_ready  = 1'b0;
            lookup_delay = 77;
            repeat (4) @(negedge clk);
            send_lookup_gapped(3'd1, 6, 16);
            repeat (200) @(negedge clk);
            lookup_delay = -1;
            chain_ready  = 1'b0;
            ok = (lookup_take[0] - chain_take[0] >= 140);
            for (k = 1; k < 7; k = k + 1) begin
                ok = ok && (chain_reason[k] == `MFIB_RSN_LOOKUP)
                        && (chain_take[k] == chain_due[k] + 1);
                if (k > 1)
                    ok = ok && (chain_due[k] - chain_due[k - 1] == 80);
                if (lookup_take[k] - chain_take[k] == 77)
                    slow_delays = slow_delays + 1;
            end
            $display("key_stage: keys due 80 cycles apart after a lookup slow by %0d cycles, takes after due %0d %0d %0d %0d %0d %0d, lookup takes after the stage %0d %0d %0d %0d %0d %0d, %0s",
                     lookup_take[0] - chain_take[0],
                     chain_take[1] - chain_due[1], chain_take[2] - chain_due[2],
                     chain_take[3] - chain_due[3], chain_take[4] - chain_due[4],
                     chain_take[5] - chain_due[5], chain_take[6] - chain_due[6],
                     lookup_take[1] - chain_take[1], lookup_take[2] - chain_take[2],
                     lookup_take[3] - chain_take[3], lookup_take[4] - chain_take[4],
                     lookup_take[5] - chain_take[5], lookup_take[6] - chain_take[6],
                     ok ? "never held" : "held");
            if (!ok)
                slow_wrong = slow_wrong + 1;
        end
    endtask

    // rst_core in the spacing with a key in the stage
    // The lookup end is not ready, so the stage holds frame 0's key and its
    // spacing has just started when the parser and the stage are reset.
    // The first frame after the reset is due 71 cycles after that take and
    // must be taken in the cycle it is presented.
    integer reset_free_wrong = 0;

    task reset_free_case;
        integer since;
        reg     ok;
        begin
            chain_ready = 1'b0;
            chain_restart;
            send_lookup(3'd0);
            repeat (4) @(negedge clk);
            since = chain_take[0];
            ok = (since >= 0) && chain_valid;
            chain_restart;
            chain_ready     = 1'b1;
            delivered_count = 0;
            send_lookup(3'd3);
            repeat (100) @(negedge clk);
            since = chain_due[3] - since;
            ok = ok && (chain_reason[3] == `MFIB_RSN_LOOKUP) && (chain_take[3] == chain_due[3] + 1)
                    && (since < 80) && (delivered_count == 1) && (delivered[0] === {3'd2, 3'd3,
                    frame_key[`MFIB_KEY_W-7:0]});
            $display("key_stage: reset %0d cycles before the next key is due, taken %0d after due, %0d keys delivered, %0s",
                     since, chain_take[3] - chain_due[3], delivered_count, ok ? "free" : "held");
            if (!ok)
                reset_free_wrong = reset_free_wrong + 1;
        end
    endtask

    // spacing at its boundary
    // With the lookup end always ready, five 64-byte frames back to back
    // have keys due 64 cycles apart and taken 80 apart, so each waits 16
    // cycles longer than the one before, and frame 4's key is taken 65
    // cycles after its due cycle. Frame 5 follows after gap idle cycles,
    // so that take falls 1 - gap cycles after frame 5's due cycle. The
    // outcome is checked against the rule from the cycles seen.
    integer spacing_cases = 0, spacing_wrong = 0, spacing_refused = 0, spacing_accepted = 0;
    integer spacing_exact = 0;

    task spacing_case;
        input integer gap;
        integer k, margin, expect_refused, takes_seen;
        reg     ok;
        begin
            @(negedge clk);
            chain_ready = 1'b1;
            chain_rst   = 1'b1;
            repeat (3) @(negedge clk);
            chain_rst = 1'b0;
            for (k = 0; k < 8; k = k + 1) begin
                chain_due[k]    = -1;
                chain_take[k]   = -1;
                chain_reason[k] = 5'd0;
            end
            repeat (4) @(negedge clk);
            send_lookup_run(3'd0, 6, gap);
            repeat (200) @(negedge clk);

            ok = 1'b1;
            for (k = 0; k < 5; k = k + 1)
                ok = ok && (chain_reason[k] == `MFIB_RSN_LOOKUP) && (chain_take[k] >= 0);
            for (k = 1; k < 5; k = k + 1)
                if (chain_take[k] - chain_take[k - 1] == 80)
                    spacing_exact = spacing_exact + 1;
                else
                    ok = 1'b0;
            ok = ok && (chain_take[0] == chain_due[0] + 1);
            margin = chain_take[4] - chain_due[5];
            expect_refused = (margin > 0);
            if (expect_refused)
                ok = ok && (chain_reason[5] == `MFIB_RSN_NO_CONTEXT) && (chain_take[5] < 0);
            else
                ok = ok && (chain_reason[5] == `MFIB_RSN_LOOKUP) && (chain_take[5] >= 0);
            $display("key_stage: spacing, gap %0d, frame 4's key taken %0d cycles after frame 5's due cycle, takes %0d %0d %0d %0d %0d, reason %0d, %0s",
                     gap, margin, chain_take[0], chain_take[1], chain_take[2], chain_take[3],
                     chain_take[4], chain_reason[5], ok ? "as the rule says" : "against the rule");
            spacing_cases = spacing_cases + 1;
            if (!ok)
                spacing_wrong = spacing_wrong + 1;
            if (ok && margin == 1 && expect_refused)
                spacing_refused = spacing_refused + 1;
            if (ok && margin == 0 && !expect_refused)
                spacing_accepted = spacing_accepted + 1;
        end
    endtask

    task boundary_case;
        input integer lead;
        integer before, expect_refused;
        reg     ok;
        begin
            @(negedge clk);
            chain_ready = 1'b0;
            chain_rst   = 1'b1;
            repeat (3) @(negedge clk);
            chain_rst       = 1'b0;
            pulses          = 0;
            delivered_count = 0;
            due_cycle       = -1;
            taken_cycle     = -1;
            key_out_cycle   = -1;
            repeat (4) @(negedge clk);
            send_lookup(3'd0);
            repeat (12) @(negedge clk);
            send_lookup(3'd1);
            repeat (12) @(negedge clk);

            // byte b of frame 2 is driven at the (b+1)-th falling edge, so
            // the ready pulse driven at edge 66 - lead is in the cycle lead
            // cycles before the due cycle
            fork
                send_lookup(3'd2);
                if (lead != NEVER) begin
                    repeat (66 - lead) @(negedge clk);
                    chain_ready = 1'b1;
                    @(negedge clk);
                    chain_ready = 1'b0;
                end
            join
            repeat (12) @(negedge clk);
            chain_ready = 1'b1;
            repeat (120) @(negedge clk);
            chain_ready = 1'b0;

            // the outcome follows from the cycles seen, by the rule alone
            before = due_cycle - taken_cycle;
            expect_refused = (taken_cycle < 0) || (before <= 2);
            ok = (pulses == 1) && (taken_cycle >= 0) && (due_cycle >= 0)
                 && (delivered_count == (expect_refused ? 2 : 3))
                 && (delivered[0][`MFIB_KEY_SEQ] == 3'd0) && (delivered[1][`MFIB_KEY_SEQ] == 3'd1);
            if (expect_refused)
                ok = ok && (due_reason == `MFIB_RSN_NO_CONTEXT) && (key_out_cycle < 0);
            else
                ok = ok && (due_reason == `MFIB_RSN_LOOKUP) && (delivered[2] === frame_key)
                        && (key_out_cycle == due_cycle + 1);
            $display("key_stage: key rule, first key taken %0d cycles before frame 2's key is due, reason %0d, %0d keys delivered, %0s",
                     before, due_reason, delivered_count,
                     (ok === 1'b1) ? "as the rule says" : "against the rule");
            if (before != 2 && before != 3) begin
                rule_cases = rule_cases + 1;
                if (ok !== 1'b1)
                    rule_wrong = rule_wrong + 1;
            end
            if (ok === 1'b1 && before == 2 && expect_refused)
                boundary_refused = boundary_refused + 1;
            if (ok === 1'b1 && before == 3 && !expect_refused)
                boundary_accepted = boundary_accepted + 1;
        end
    endtask

    integer i, d, w, sync_assert, reset_len, directed_bad;
    integer sent_before, spaced_before;
    reg     held_79, taken_80;

    initial begin
        directed_bad = 0;
        repeat (5) @(posedge clk);
        rst <= 1'b0;
        repeat (4) @(posedge clk);

        // one key, lookup not ready for nine cycles
        in_valid <= 1'b1;
        wait_take;
        in_valid <= 1'b0;
        repeat (10) @(posedge clk);
        if (!(out_valid && !in_ready))
            directed_bad = directed_bad + 1;
        out_ready <= 1'b1;
        @(posedge clk);
        out_ready <= 1'b0;
        repeat (6) @(posedge clk);
        if (in_ready || out_valid)
            directed_bad = directed_bad + 1;
        repeat (64) @(posedge clk);
        if (!in_ready || out_valid)
            directed_bad = directed_bad + 1;
        check("one_key_waits_for_lookup",
              directed_bad == 0 && sent == 1 && received == 1);

        // parser and lookup always ready, one key per 80 cycles
        repeat (80) @(posedge clk);
        sent_before = sent;
        spaced_before = spaced_takes;
        in_valid  <= 1'b1;
        out_ready <= 1'b1;
        repeat (800) @(posedge clk);
        in_valid  <= 1'b0;
        out_ready <= 1'b0;
        repeat (8) @(posedge clk);
        check("one_key_per_80_cycles", sent - sent_before == 10 &&
                                       spaced_takes - spaced_before == 9);

        // a take, then one offer 79 cycles after it and one 80 after
        out_ready <= 1'b1;
        repeat (80) @(posedge clk);
        in_valid <= 1'b1;
        wait_take;
        in_valid <= 1'b0;
        repeat (78) @(posedge clk);
        sent_before = sent;
        in_valid <= 1'b1;
        @(posedge clk);
        #1 held_79 = (sent == sent_before);
        @(posedge clk);
        #1 taken_80 = (sent == sent_before + 1);
        in_valid <= 1'b0;
        check("spacing_held_79_cycles_after_take", held_79);
        check("spacing_take_80_cycles_after_take", taken_80);

        // the lookup end takes a key at every distance from its take up to
        // past the spacing, where the returned credit alone sets the ready
        out_ready <= 1'b1;
        repeat (4) @(posedge clk);
        for (w = 30; w < 84; w = w + 1) begin
            out_ready <= 1'b0;
            repeat (80) @(posedge clk);
            in_valid <= 1'b1;
            wait_take;
            in_valid <= 1'b0;
            repeat (w) @(posedge clk);
            out_ready <= 1'b1;
            @(posedge clk);
            out_ready <= 1'b0;
            repeat (6) @(posedge clk);
        end

        // random valid and ready at several loads
        for (i = 0; i < 16; i = i + 1) begin
            in_bias  = 1 + (i % 4);
            out_bias = 1 + (i / 4);
            drive_random(8000);
        end

        // reset swept across a take and a handshake
        // each case takes one key, lets the lookup wait w cycles, and
        // asserts rst d cycles after the take, at the clock edge or in the
        // middle of the cycle, as rst_core can
        for (sync_assert = 0; sync_assert < 2; sync_assert = sync_assert + 1)
        for (w = 0; w < 3; w = w + 1)
        for (d = 0; d < 9; d = d + 1) begin
            in_valid  <= 1'b0;
            out_ready <= 1'b1;
            repeat (8) @(posedge clk);
            out_ready <= 1'b0;
            in_valid  <= 1'b1;
            wait_take;
            in_valid <= 1'b0;
            fork
                begin
                    repeat (1 + w) @(posedge clk);
                    out_ready <= 1'b1;
                end
                begin
                    repeat (d) @(posedge clk);
                    if (sync_assert)
                        rst <= 1'b1;
                    else begin
                        #2;
                        rst = 1'b1;
                    end
                end
            join
            reset_len = 1 + (d % 3);
            repeat (reset_len) @(posedge clk);
            in_valid <= 1'b1;
            out_ready <= ($random & 1);
            rst <= 1'b0;
            drive_random(40);
        end

        // reset held while the parser offers and the lookup is ready
        in_valid  <= 1'b1;
        out_ready <= 1'b1;
        #2;
        rst = 1'b1;
        repeat (8) @(posedge clk);
        rst <= 1'b0;
        drive_random(200);

        // drain
        in_valid  <= 1'b0;
        out_ready <= 1'b1;
        repeat (10) @(posedge clk);

        // key rule at its boundary, through a parser and a second stage
        for (offset = -2; offset <= 6; offset = offset + 1)
            boundary_case(offset);
        boundary_case(NEVER);
        check("key_rule_no_context_taken_two_before", boundary_refused == 1);
        check("key_rule_accepted_taken_three_before", boundary_accepted == 1);
        check("key_rule_other_offsets", rule_wrong == 0 && rule_cases == 8);

        // spacing at its boundary, through a parser and a second stage
        for (offset = 0; offset <= 3; offset = offset + 1)
            spacing_case(offset);
        check("spacing_no_context_taken_cycle_after_due", spacing_refused == 1);
        check("spacing_accepted_taken_in_due_cycle", spacing_accepted == 1);
        check("spacing_all_cases",
              spacing_wrong == 0 && spacing_cases == 4 && spacing_exact == 16);

        // keys held by the spacing, after a slow lookup and across a reset
        due66_case;
        check("spacing_keys_due_66_apart",
              due66_wrong == 0 && due66_refused == 1 && due66_waits >= 4 && due66_longest >= 60);
        slow_lookup_case;
        check("keys_80_apart_after_slow_lookup", slow_wrong == 0 && slow_delays == 6);
        reset_free_case;
        check("key_taken_at_once_after_reset", reset_free_wrong == 0);

        check("not_ready_in_reset", misses[R_RESET_READY] == 0 && reset_cycles > 100);
        check("no_key_offered_in_reset", misses[R_RESET_VALID] == 0);
        check("ready_first_cycle_after_reset", misses[R_WAKE] == 0 && wakes == 2 + 2*3*9);
        check("ready_falls_after_take", misses[R_READY_FALL] == 0 && takes > 1000);
        check("valid_two_cycles_after_take",
              misses[R_VALID_EARLY] == 0 && misses[R_VALID_RISE] == 0);
        check("valid_held_until_ready", misses[R_VALID_HOLD] == 0 && waited_handshakes > 300);
        check("key_steady_and_taken",
              misses[R_KEY] == 0 && offered_while_changing > 300);
        check("ready_three_cycles_after_handshake",
              misses[R_READY_EARLY] == 0 && misses[R_READY_RISE] == 0 && quick_takes > 500 &&
              late_handshakes >= 4);
        check("ready_80_cycles_after_take",
              misses[R_SPACING] == 0 && spacing_waits > 10000 && spaced_takes > 500);
        check("no_valid_between_keys", misses[R_VALID_AFTER] == 0 && misses[R_IDLE_VALID] == 0);
        check("no_stale_key_after_reset", misses[R_STALE] == 0 && phantom == 0);
        check("one_key_at_a_time", second_key == 0);
        check("takes_again_after_each_key", stuck == 0);
        check("keys_once_in_order",
              wrong == 0 && held == 0 && received == sent - dropped_by_reset &&
              sent > 1000 && quick_handshakes > 300);

        $display("key_stage: %0d cycles, %0d keys taken, %0d delivered, %0d dropped by reset",
                 cycle, sent, received, dropped_by_reset);
        $display("key_stage: model saw %0d handshakes, %0d after a wait, %0d keys taken at the first ready cycle, %0d resets, %0d rule breaks",
                 handshakes, waited_handshakes, quick_takes, wakes, shown);
        $display("key_stage: %0d takes exactly 80 cycles after the last, %0d offers held by the spacing, %0d offers of a changing key, %0d quick handshakes, %0d handshakes after the spacing ran out",
                 spaced_takes, spacing_waits, offered_while_changing, quick_handshakes, late_handshakes);
        $display("DONE key_stage failures=%0d", errors);
        $finish;
    end

    initial begin
        #8000000;
        $display("FAIL key_stage:timeout");
        $finish;
    end

endmodule

`default_nettype wire
