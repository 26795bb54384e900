`timescale 1ps/1ps
`default_nettype none

module tb_top_table;

    localparam LOOKUP_LOW = 5333, LOOKUP_HIGH = 5334;
    localparam HOST_HALF  = 4000;
    localparam RESET_LEN  = 64;
    localparam ANSWER_LIMIT = 400;

    reg clk = 1'b0, clk_host = 1'b0;

    always begin
        #(LOOKUP_LOW) clk = 1'b1;
        #(LOOKUP_HIGH) clk = 1'b0;
    end

    always #(HOST_HALF) clk_host = ~clk_host;

    // the host runs on clk_lookup for the sweeps, so each offset is exact,
    // and on its own 125 MHz clock for the random run
    reg host_fast = 1'b0;

    task host_edge;
        begin
            if (host_fast)
                @(posedge clk_host);
            else
                @(posedge clk);
        end
    endtask

    reg         rst = 1'b1;
    reg         rd0_en = 1'b0, rd1_en = 1'b0;
    reg  [11:0] rd0_addr = 12'd0, rd1_addr = 12'd0;
    wire [35:0] rd0_data, rd1_data;
    wire        host_next;
    reg         ta_req = 1'b0, ta_write = 1'b0;
    reg  [11:0] ta_addr = 12'd0;
    reg  [35:0] ta_wdata = 36'd0;
    wire        ta_ack, ta_abort;
    wire [35:0] ta_rdata;

    mfib_top_table dut (
        .clk(clk), .rst(rst),
        .rd0_en(rd0_en), .rd0_addr(rd0_addr), .rd0_data(rd0_data),
        .rd1_en(rd1_en), .rd1_addr(rd1_addr), .rd1_data(rd1_data),
        .host_next(host_next),
        .ta_req(ta_req), .ta_write(ta_write), .ta_addr(ta_addr), .ta_wdata(ta_wdata),
        .ta_ack(ta_ack), .ta_abort(ta_abort), .ta_rdata(ta_rdata)
    );

    // tracked words, four in each bank of 1024
    reg [35:0] shadow [0:15];

    function [11:0] addr_of;
        input integer index;
        reg [9:0] offset;
        begin
            case (index % 4)
                0: offset = 10'h000;
                1: offset = 10'h155;
                2: offset = 10'h2AA;
                default: offset = 10'h3FF;
            endcase
            addr_of = {index[3:2], offset};
        end
    endfunction

    integer serial = 0;

    function [35:0] new_word;
        input integer index;
        input integer count;
        new_word = {4'hA ^ index[3:0], count[19:0], addr_of(index)};
    endfunction

    integer seed = 17;
    integer errors_shown = 0;

    task note;
        input [8*120-1:0] text;
        begin
            if (errors_shown < 40)
                $display("ERROR %0t: %0s", $time, text);
            errors_shown = errors_shown + 1;
        end
    endtask

    // lookup cycle count and reset history
    integer cyc = 0;
    integer rst_rise = -1000, rst_fall = -1000;
    reg     rst_prev = 1'b1;

    // engines
    // a read waits while host_next or rst is high, as in the group unit,
    // and keeps off the host's target word until the host has its answer
    reg        engines_on = 1'b0;
    integer    host_target = -1;
    integer    stall_index = -1;
    reg [35:0] stall_old, stall_new;
    integer    stall_from = 0;
    integer    pick0 = 0, pick1 = 0;
    reg        pick_stall = 1'b0;
    integer    pipe_index [0:1][0:1];
    integer    pipe_cycle [0:1][0:1];
    reg        pipe_valid [0:1][0:1];
    reg        pipe_stall [0:1][0:1];
    integer    engine_reads = 0, engine_bad = 0, stall_reads_old = 0, stall_reads_new = 0, stall_bad = 0;
    integer    e, now;
    reg [35:0] seen, want;

    function integer pick;
        input integer avoid;
        integer choice;
        begin
            choice = {$random(seed)} % 16;
            if (choice == avoid)
                choice = (choice + 1) % 16;
            pick = choice;
        end
    endfunction

    initial begin
        for (e = 0; e < 2; e = e + 1) begin
            pipe_valid[e][0] = 1'b0;
            pipe_valid[e][1] = 1'b0;
            pipe_stall[e][0] = 1'b0;
            pipe_stall[e][1] = 1'b0;
        end
    end

    // handshake watch
    reg        ack_prev = 1'b0, abort_prev = 1'b0;
    reg [35:0] rdata_prev = 36'd0;
    reg        req_prev = 1'b0, req_open = 1'b0, req_low_since_ack = 1'b1;
    integer    requests = 0, ack_rises = 0;
    integer    ack_unasked = 0, ack_early_fall = 0, answer_moved = 0;

    // reset seen by each request: in every cycle of its first five, and in
    // any cycle until the host has its answer
    integer req_age = 0;
    reg     req_rst_all = 1'b0, req_rst_any = 1'b0, host_has_answer = 1'b0;
    integer req_raise = 0, hn_cycle = -1000;

    always @(posedge clk) begin
        now = cyc;
        cyc = cyc + 1;

        if (rst && !rst_prev)
            rst_rise = now;
        if (!rst && rst_prev)
            rst_fall = now;
        rst_prev = rst;

        if (host_next)
            hn_cycle = now;

        // handshake
        if (ta_req && !req_prev) begin
            requests = requests + 1;
            req_open = 1'b1;
            req_age = 0;
            req_raise = now;
            req_rst_all = 1'b1;
            req_rst_any = 1'b0;
        end
        if (ta_req && !host_has_answer) begin
            if (req_age < 5)
                req_rst_all = req_rst_all & rst;
            req_rst_any = req_rst_any | rst;
            req_age = req_age + 1;
        end
        if (!ta_req)
            req_low_since_ack = 1'b1;
        if (ta_ack && !ack_prev) begin
            ack_rises = ack_rises + 1;
            if (!req_open || !ta_req) begin
                ack_unasked = ack_unasked + 1;
                note("ta_ack rose with no request open");
            end
            req_open = 1'b0;
            req_low_since_ack = !ta_req;
        end
        if (!ta_ack && ack_prev && !req_low_since_ack) begin
            ack_early_fall = ack_early_fall + 1;
            note("ta_ack fell before the request was lowered");
        end
        if (ta_ack && ack_prev && (ta_abort !== abort_prev || ta_rdata !== rdata_prev)) begin
            answer_moved = answer_moved + 1;
            note("ta_abort or ta_rdata changed while ta_ack was high");
        end
        ack_prev   = ta_ack;
        abort_prev = ta_abort;
        rdata_prev = ta_rdata;
        req_prev   = ta_req;

        // engine data of the reads two cycles back
        for (e = 0; e < 2; e = e + 1) begin
            if (pipe_valid[e][1]) begin
                seen = (e == 0) ? rd0_data : rd1_data;
                if (pipe_stall[e][1]) begin
                    want = (hn_cycle >= stall_from && pipe_cycle[e][1] > hn_cycle) ? stall_new : stall_old;
                    if (want === stall_old)
                        stall_reads_old = stall_reads_old + 1;
                    else
                        stall_reads_new = stall_reads_new + 1;
                    if (seen !== want) begin
                        stall_bad = stall_bad + 1;
                        note("stalled engine read returned the wrong word");
                    end
                end else begin
                    engine_reads = engine_reads + 1;
                    if (seen !== shadow[pipe_index[e][1]]) begin
                        engine_bad = engine_bad + 1;
                        $display("ERROR %0t: engine %0d read %h got %h, expected %h", $time, e,
                                 addr_of(pipe_index[e][1]), seen, shadow[pipe_index[e][1]]);
                    end
                end
            end
            pipe_valid[e][1] = pipe_valid[e][0];
            pipe_index[e][1] = pipe_index[e][0];
            pipe_cycle[e][1] = pipe_cycle[e][0];
            pipe_stall[e][1] = pipe_stall[e][0];
        end

        // reads of this cycle; one made while rst is high is dropped by its
        // engine and not checked
        pipe_valid[0][0] = rd0_en && !rst;
        pipe_valid[1][0] = rd1_en && !rst;
        pipe_index[0][0] = pick0;
        pipe_index[1][0] = pick1;
        pipe_cycle[0][0] = now;
        pipe_cycle[1][0] = now;
        pipe_stall[0][0] = pick_stall;
        pipe_stall[1][0] = pick_stall;

        // next reads
        pick_stall = (stall_index >= 0);
        if (pick_stall) begin
            pick0 = stall_index;
            pick1 = stall_index;
        end else begin
            pick0 = pick(host_target);
            pick1 = pick(host_target);
        end
        rd0_en   <= engines_on && ({$random(seed)} % 4 != 0) && !host_next && !rst;
        rd1_en   <= engines_on && ({$random(seed)} % 4 != 0) && !host_next && !rst;
        rd0_addr <= addr_of(pick0);
        rd1_addr <= addr_of(pick1);
    end

    // host side: ta_ack through two flops of the host clock
    reg  ack_meta_l = 1'b0, ack_sync_l = 1'b0, ack_meta_h = 1'b0, ack_sync_h = 1'b0;
    wire ack_sync = host_fast ? ack_sync_h : ack_sync_l;

    always @(posedge clk) begin
        ack_meta_l <= ta_ack;
        ack_sync_l <= ack_meta_l;
    end

    always @(posedge clk_host) begin
        ack_meta_h <= ta_ack;
        ack_sync_h <= ack_meta_h;
    end

    reg        answered, got_abort;
    reg [35:0] got_data;
    integer    unanswered = 0;

    // the request rises at the next host edge
    task host_access;
        input        write;
        input [11:0] addr;
        input [35:0] data;
        integer waited;
        begin
            ta_write <= write;
            ta_addr  <= addr;
            ta_wdata <= data;
            host_has_answer <= 1'b0;
            host_edge;
            ta_req <= 1'b1;
            waited = 0;
            host_edge;
            while (!ack_sync && waited < ANSWER_LIMIT) begin
                host_edge;
                waited = waited + 1;
            end
            answered  = ack_sync;
            got_abort = ta_abort;
            got_data  = ta_rdata;
            host_has_answer <= 1'b1;
            ta_req <= 1'b0;
            waited = 0;
            while (ack_sync && waited < ANSWER_LIMIT) begin
                host_edge;
                waited = waited + 1;
            end
            if (ack_sync)
                answered = 1'b0;
            if (!answered) begin
                unanswered = unanswered + 1;
                note("a table request was not answered");
            end

            // the sending registers are free again, so move them
            ta_write <= $random(seed);
            ta_addr  <= $random(seed);
            ta_wdata <= {$random(seed), $random(seed)};
        end
    endtask

    // read every tracked word through the host port
    integer readback_bad = 0;
    integer r;

    task read_back;
        begin
            for (r = 0; r < 16; r = r + 1) begin
                host_edge;
                host_access(1'b0, addr_of(r), 36'd0);
                if (!answered || got_abort || got_data !== shadow[r]) begin
                    readback_bad = readback_bad + 1;
                    $display("ERROR %0t: word %h reads %h (abort %b), expected %h", $time,
                             addr_of(r), got_data, got_abort, shadow[r]);
                end
            end
        end
    endtask

    task pulse_reset;
        input integer delay;
        input integer length;
        begin
            repeat (delay) @(posedge clk);
            rst <= 1'b1;
            repeat (length) @(posedge clk);
            rst <= 1'b0;
        end
    endtask

    // one host access against one reset, which starts offset cycles after
    // the request rises
    localparam LEAD = 12;
    integer measured;
    reg [35:0] word_before, word_sent;

    integer base;

    task sweep_point;
        input        write;
        input integer index;
        input integer offset;
        input integer length;
        begin
            base = (offset < -LEAD) ? -offset : LEAD;
            host_target = index;
            word_before = shadow[index];
            serial = serial + 1;
            word_sent = new_word(index, serial);
            @(posedge clk);
            fork
                begin
                    repeat (base - 1) @(posedge clk);
                    host_access(write, addr_of(index), word_sent);
                end
                pulse_reset(base + offset, length);
            join
            if (write && answered && !got_abort)
                shadow[index] = word_sent;
            host_target = -1;
            repeat (4) @(posedge clk);
        end
    endtask

    integer read_bad = 0, write_bad = 0, after_bad = 0;
    integer first_abort_bad [0:1];
    integer end_bad = 0, random_bad = 0, random_rule_bad = 0;
    integer aborts_seen [0:7];
    integer completes_seen [0:7];
    integer both_bad = 0;
    integer op, bank, offset, i, n, points = 0;
    integer random_ops = 0, random_aborts = 0, random_completes = 0;
    reg     random_done = 1'b0;

    // outcome of one access: aborted, or completed with exactly the word
    task judge;
        input  write;
        output bad;
        begin
            bad = 1'b0;
            if (!answered)
                bad = 1'b1;
            else if (!got_abort && !write && got_data !== word_before)
                bad = 1'b1;
        end
    endtask

    reg bad_point;

    initial begin
        $display("PLAN top_table:fill_completes");
        $display("PLAN top_table:read_sweep_outcome");
        $display("PLAN top_table:read_sweep_reset_first_aborts");
        $display("PLAN top_table:write_sweep_outcome");
        $display("PLAN top_table:write_sweep_reset_first_aborts");
        $display("PLAN top_table:sweep_sees_both_outcomes");
        $display("PLAN top_table:readback_after_reset");
        $display("PLAN top_table:reset_end_sweep_outcome");
        $display("PLAN top_table:access_after_reset_completes");
        $display("PLAN top_table:engine_reads_exact");
        $display("PLAN top_table:stalled_read_gets_new_word");
        $display("PLAN top_table:random_outcome");
        $display("PLAN top_table:random_reset_rule");
        $display("PLAN top_table:handshake_ack_only_on_request");
        $display("PLAN top_table:handshake_ack_holds_until_request_low");
        $display("PLAN top_table:handshake_answer_stable");
        $display("PLAN top_table:every_request_answered");

        for (i = 0; i < 16; i = i + 1)
            shadow[i] = 36'd0;
        first_abort_bad[0] = 0;
        first_abort_bad[1] = 0;
        for (i = 0; i < 8; i = i + 1) begin
            aborts_seen[i] = 0;
            completes_seen[i] = 0;
        end

        repeat (RESET_LEN) @(posedge clk);
        rst <= 1'b0;
        repeat (8) @(posedge clk);

        // distinct words in all four banks
        n = 0;
        for (i = 0; i < 16; i = i + 1) begin
            serial = serial + 1;
            @(posedge clk);
            host_access(1'b1, addr_of(i), new_word(i, serial));
            if (answered && !got_abort)
                shadow[i] = new_word(i, serial);
            else
                n = n + 1;
        end
        engines_on = 1'b1;
        read_back;
        $display("%0s top_table:fill_completes", (n == 0 && readback_bad == 0) ? "PASS" : "FAIL");

        // reset start swept across a read and a write in every bank
        for (op = 0; op < 2; op = op + 1)
            for (bank = 0; bank < 4; bank = bank + 1)
                for (offset = -6; offset <= 16; offset = offset + 1) begin
                    i = 4 * bank + ((offset + 6) % 4);
                    sweep_point(op, i, offset, RESET_LEN);
                    measured = rst_rise - req_raise;
                    points = points + 1;
                    judge(op, bad_point);
                    if (op == 0 && bad_point) begin
                        read_bad = read_bad + 1;
                        $display("ERROR %0t: read of %h, reset %0d cycles after the request: abort %b, got %h, expected %h",
                                 $time, addr_of(i), measured, got_abort, got_data, word_before);
                    end
                    if (op == 1 && !answered)
                        write_bad = write_bad + 1;
                    if (measured <= 0 && !(answered && got_abort)) begin
                        first_abort_bad[op] = first_abort_bad[op] + 1;
                        $display("ERROR %0t: request %0d cycles into a reset was not aborted", $time, -measured);
                    end
                    if (answered && got_abort)
                        aborts_seen[4 * op + bank] = aborts_seen[4 * op + bank] + 1;
                    else if (answered)
                        completes_seen[4 * op + bank] = completes_seen[4 * op + bank] + 1;
                    $display("point %0s word %h reset at %0d: %0s", op ? "write" : "read", addr_of(i), measured,
                             !answered ? "no answer" : got_abort ? "aborted" : "completed");
                    n = readback_bad;
                    read_back;
                    if (op == 1 && readback_bad != n)
                        write_bad = write_bad + 1;
                end
        for (i = 0; i < 8; i = i + 1)
            if (aborts_seen[i] == 0 || completes_seen[i] == 0)
                both_bad = both_bad + 1;

        $display("%0s top_table:read_sweep_outcome", read_bad == 0 ? "PASS" : "FAIL");
        $display("%0s top_table:write_sweep_outcome", write_bad == 0 ? "PASS" : "FAIL");
        $display("%0s top_table:read_sweep_reset_first_aborts", first_abort_bad[0] == 0 ? "PASS" : "FAIL");
        $display("%0s top_table:write_sweep_reset_first_aborts", first_abort_bad[1] == 0 ? "PASS" : "FAIL");
        $display("%0s top_table:sweep_sees_both_outcomes", both_bad == 0 ? "PASS" : "FAIL");

        // reset end swept across a read and a write in every bank; a
        // request raised once the reset is over must complete
        for (op = 0; op < 2; op = op + 1)
            for (bank = 0; bank < 4; bank = bank + 1)
                for (offset = -8; offset <= 6; offset = offset + 1) begin
                    i = 4 * bank + ((offset + 8) % 4);
                    sweep_point(op, i, offset - RESET_LEN, RESET_LEN);
                    measured = rst_fall - req_raise;
                    judge(op, bad_point);
                    if (bad_point || (op == 1 && !answered)) begin
                        end_bad = end_bad + 1;
                        $display("ERROR %0t: %0s of %h, reset ending %0d cycles after the request: abort %b, got %h",
                                 $time, op ? "write" : "read", addr_of(i), measured, got_abort, got_data);
                    end
                    if (measured <= 0 && !(answered && !got_abort && (op == 1 || got_data === word_before))) begin
                        after_bad = after_bad + 1;
                        $display("ERROR %0t: request %0d cycles after the reset ended did not complete", $time, -measured);
                    end
                    $display("point %0s word %h reset ends at %0d: %0s", op ? "write" : "read", addr_of(i), measured,
                             !answered ? "no answer" : got_abort ? "aborted" : "completed");
                    n = readback_bad;
                    read_back;
                    if (op == 1 && readback_bad != n)
                        end_bad = end_bad + 1;
                end
        $display("%0s top_table:reset_end_sweep_outcome", end_bad == 0 ? "PASS" : "FAIL");
        $display("%0s top_table:access_after_reset_completes", after_bad == 0 ? "PASS" : "FAIL");
        $display("%0s top_table:readback_after_reset", readback_bad == 0 ? "PASS" : "FAIL");

        // both engines keep reading the word that the host writes; a read
        // held by host_next must see the new word
        for (i = 0; i < 16; i = i + 1) begin
            host_target = i;
            stall_old = shadow[i];
            serial = serial + 1;
            stall_new = new_word(i, serial);
            stall_from = cyc;
            stall_index = i;
            repeat (6) @(posedge clk);
            host_access(1'b1, addr_of(i), stall_new);
            stall_index = -1;
            repeat (4) @(posedge clk);
            if (answered && !got_abort)
                shadow[i] = stall_new;
            else
                stall_bad = stall_bad + 1;
            host_target = -1;
        end
        $display("stalled reads: %0d of the old word, %0d of the new", stall_reads_old, stall_reads_new);
        $display("%0s top_table:stalled_read_gets_new_word",
                 (stall_bad == 0 && stall_reads_old > 0 && stall_reads_new > 0) ? "PASS" : "FAIL");

        // host on its own clock, random accesses and random resets
        host_fast = 1'b1;
        fork
            begin
                for (n = 0; n < 3000; n = n + 1) begin
                    host_edge;
                    op = {$random(seed)} % 2;
                    i = {$random(seed)} % 16;
                    host_target = i;
                    word_before = shadow[i];
                    serial = serial + 1;
                    word_sent = new_word(i, serial);
                    repeat ({$random(seed)} % 8) host_edge;
                    host_access(op, addr_of(i), word_sent);
                    random_ops = random_ops + 1;
                    judge(op, bad_point);
                    if (bad_point) begin
                        random_bad = random_bad + 1;
                        $display("ERROR %0t: random %0s of %h: abort %b, got %h, expected %h", $time,
                                 op ? "write" : "read", addr_of(i), got_abort, got_data, word_before);
                    end
                    if (answered && got_abort)
                        random_aborts = random_aborts + 1;
                    else if (answered) begin
                        random_completes = random_completes + 1;
                        if (op == 1)
                            shadow[i] = word_sent;
                    end
                    if ((req_rst_all && !(answered && got_abort)) || (!req_rst_any && !(answered && !got_abort))) begin
                        random_rule_bad = random_rule_bad + 1;
                        $display("ERROR %0t: random access, reset in its first cycles %b, reset before its answer %b, abort %b",
                                 $time, req_rst_all, req_rst_any, got_abort);
                    end
                    host_target = -1;
                end
                random_done = 1'b1;
            end
            while (!random_done) begin
                repeat (50 + {$random(seed)} % 400) @(posedge clk);
                if (!random_done)
                    pulse_reset(0, RESET_LEN + {$random(seed)} % 16);
            end
        join
        host_fast = 1'b0;
        repeat (4) @(posedge clk);
        n = readback_bad;
        read_back;
        if (readback_bad != n)
            random_bad = random_bad + 1;
        $display("random: %0d accesses, %0d aborted, %0d completed", random_ops, random_aborts, random_completes);
        $display("%0s top_table:random_outcome",
                 (random_bad == 0 && random_aborts > 0 && random_completes > 0) ? "PASS" : "FAIL");
        $display("%0s top_table:random_reset_rule", random_rule_bad == 0 ? "PASS" : "FAIL");

        engines_on = 1'b0;
        repeat (6) @(posedge clk);
        $display("engine reads checked: %0d, wrong: %0d", engine_reads, engine_bad);
        $display("%0s top_table:engine_reads_exact", (engine_bad == 0 && engine_reads > 10000) ? "PASS" : "FAIL");
        $display("requests %0d, ta_ack rises %0d, sweep points %0d", requests, ack_rises, points);
        $display("%0s top_table:handshake_ack_only_on_request",
                 (ack_unasked == 0 && ack_rises == requests) ? "PASS" : "FAIL");
        $display("%0s top_table:handshake_ack_holds_until_request_low", ack_early_fall == 0 ? "PASS" : "FAIL");
        $display("%0s top_table:handshake_answer_stable", answer_moved == 0 ? "PASS" : "FAIL");
        $display("%0s top_table:every_request_answered", unanswered == 0 ? "PASS" : "FAIL");
        $display("END");
        $finish;
    end

    initial begin
        #2000000000;
        $display("ERROR: time limit reached");
        $finish;
    end

endmodule

`default_nettype wire
