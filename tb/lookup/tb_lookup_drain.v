`timescale 1ps/1ps
`default_nettype none
`include "mfib_defs.vh"

module tb_lookup_drain;

`include "lookup_bench.vh"

    // A result that leaves the lookup unit within two cycles of the start
    // is in the filter stage at the snapshot, and a key taken just before
    // the start may not have reached the engine. Either may or may not be
    // waited for, so done must not come before the last result of a key
    // taken GUARD cycles before the start and held at the buffer GUARD
    // cycles after it, and must come soon after the last of every key taken
    // by the start.
    localparam GUARD = 4;

    // done may rise from the cycle after the buffer-side register holds the
    // last result, when the buffer holds it, to done_late cycles after the
    // register
    integer done_late = 1;

    // drain monitor, in the same cycle numbering as the scoreboard: a
    // signal seen high at an edge was high in cycle core_cycle
    integer start_cycle = -1, last_hold = -1, last_hold_any = -1, done_cycle = -1;
    integer fall_bad = 0, drop_bad = 0;
    integer waited_for = 0;
    integer me, mslot;
    reg [19:0] mresult;

    always @(posedge clk_core) begin
        if (!rst_core) begin
            if (lk_drain_start === 1'b1) begin
                start_cycle = core_cycle;
                last_hold = -1;
                last_hold_any = -1;
                done_cycle = -1;
                waited_for = 0;
            end else if (start_cycle >= 0) begin
                for (me = 0; me < 2; me = me + 1)
                    if (res_valid_q[me] === 1'b1) begin
                        mresult = res_data_q[20*me +: 20];
                        mslot = {mresult[19:17], mresult[16:14]};
                        if (taken_cycle[mslot] <= start_cycle - GUARD &&
                            core_cycle >= start_cycle + GUARD) begin
                            last_hold = core_cycle;
                            waited_for = waited_for + 1;
                        end
                        if (taken_cycle[mslot] <= start_cycle)
                            last_hold_any = core_cycle;
                    end
                if (core_cycle <= start_cycle + 2 && lk_drain_done !== 1'b0) begin
                    fall_bad = fall_bad + 1;
                    $display("ERROR %0t: lk_drain_done %b in cycle %0d after the start",
                             $time, lk_drain_done, core_cycle - start_cycle);
                end
                if (done_cycle < 0 && lk_drain_done === 1'b1)
                    done_cycle = core_cycle;
                else if (done_cycle >= 0 && lk_drain_done !== 1'b1) begin
                    drop_bad = drop_bad + 1;
                    $display("ERROR %0t: lk_drain_done fell %0d cycles after it rose, with no start",
                             $time, core_cycle - done_cycle);
                end
            end
        end
    end

    task check;
        input          ok;
        input [8*48:1] name;
        begin
            $display("%0s lookup_drain:%0s", ok ? "PASS" : "FAIL", name);
            if (!ok)
                failures = failures + 1;
        end
    endtask

    task pulse_start;
        begin
            @(posedge clk_core);
            lk_drain_start <= 1'b1;
            @(posedge clk_core);
            lk_drain_start <= 1'b0;
        end
    endtask

    // one drain judged against the buffer side
    integer trials = 0, early = 0, late = 0, empty_bad = 0, unfinished = 0;
    integer offset_min = 1000, offset_max = -1000, empty_min = 1000, empty_max = -1000;
    integer waited_total = 0, boundary_hits = 0;

    task judge;
        input [8*24:1] kind;
        integer offset;
        begin
            settle(20000);
            repeat (200) @(posedge clk_core);
            trials = trials + 1;
            if (done_cycle < 0) begin
                unfinished = unfinished + 1;
                $display("ERROR %0t: %0s drain never done", $time, kind);
            end else if (last_hold < 0) begin
                offset = done_cycle - start_cycle;
                if (offset < empty_min) empty_min = offset;
                if (offset > empty_max) empty_max = offset;
                if (offset < 3 || offset > 3 && done_cycle - last_hold_any > done_late) begin
                    empty_bad = empty_bad + 1;
                    $display("ERROR: %0s drain with nothing to wait for done %0d cycles after the start",
                             kind, offset);
                end
            end else begin
                offset = done_cycle - last_hold;
                waited_total = waited_total + waited_for;
                if (offset < offset_min) offset_min = offset;
                if (offset > offset_max) offset_max = offset;
                if (last_hold - start_cycle <= GUARD + 2)
                    boundary_hits = boundary_hits + 1;
                if (offset < 1) begin
                    early = early + 1;
                    $display("ERROR: %0s drain done in cycle %0d, before the buffer holds the last result (register in cycle %0d, start %0d)",
                             kind, done_cycle, last_hold, start_cycle);
                end else if (done_cycle - last_hold_any > done_late) begin
                    late = late + 1;
                    $display("ERROR: %0s drain done %0d cycles after the buffer-side register holds the last result, %0d allowed",
                             kind, done_cycle - last_hold_any, done_late);
                end
                $display("%0s drain: %0d lookups waited for, done %0d cycles after the buffer-side register holds the last",
                         kind, waited_for, offset);
            end
            start_cycle = -1;
        end
    endtask

    // keys on the ports given, then the start once every key is taken
    task send_keys;
        input [7:0]   ports;
        input integer count;
        input         worst_keys;
        input integer gap;
        integer k;
        begin
            use_worst = worst_keys;
            spacing = gap;
            for (k = 0; k < 8; k = k + 1)
                keys_left[k] = ports[k] ? count : 0;
            port_on = ports;
        end
    endtask

    task wait_taken;
        integer n;
        begin
            n = 0;
            while ((shown_valid != 8'd0 || keys_left[0] + keys_left[1] + keys_left[2] + keys_left[3] +
                    keys_left[4] + keys_left[5] + keys_left[6] + keys_left[7] > 0) && n < 20000) begin
                @(posedge clk_core);
                n = n + 1;
            end
            port_on = 8'd0;
        end
    endtask

    // a lone lookup, timed from its take to the buffer
    integer lone_latency;

    task lone_lookup;
        input integer port;
        input integer start_after;
        integer slot, take, k;
        begin
            slot = 8 * port + next_seq[port];
            send_keys(8'd1 << port, 1, 1'b1, 1);
            k = 0;
            while (!busy[slot] && k < 1000) begin
                @(posedge clk_core);
                k = k + 1;
            end
            take = taken_cycle[slot];
            port_on = 8'd0;
            if (start_after >= 0) begin
                while (core_cycle < take + start_after)
                    @(posedge clk_core);
                pulse_start;
                judge("lone");
            end else begin
                settle(20000);
                lone_latency = last_result_cycle[slot] - take;
            end
        end
    endtask

    integer k, t, ports, count, gap, delay, calibrated;
    reg     aborted;

    initial begin
        $display("PLAN lookup_drain:load");
        $display("PLAN lookup_drain:low_after_start");
        $display("PLAN lookup_drain:not_before_buffer");
        $display("PLAN lookup_drain:within_bound");
        $display("PLAN lookup_drain:boundary_reached");
        $display("PLAN lookup_drain:nothing_held");
        $display("PLAN lookup_drain:stays_done");
        $display("PLAN lookup_drain:results");

        if ($value$plusargs("done_late=%d", done_late))
            $display("done allowed up to %0d cycles after the buffer holds the last result", done_late);
        bring_up;
        check(load_bad == 0 && ta_timeouts == 0, "load");

        // a lone lookup with the start swept across its result
        lone_lookup(0, -1);
        calibrated = lone_latency;
        $display("lone lookup: %0d cycles from the take to the buffer-side register", calibrated);
        for (k = calibrated - 12; k <= calibrated + 2; k = k + 1)
            lone_lookup(k % 8, k);

        // a drain with nothing to wait for
        repeat (50) @(posedge clk_core);
        pulse_start;
        judge("empty");

        // many lookups in flight, started at random points of their walks
        for (t = 0; t < 40; t = t + 1) begin
            ports = {$random} % 256;
            if (ports == 0)
                ports = 8'h11;
            count = 1 + {$random} % 8;
            gap = 1 + {$random} % 40;
            send_keys(ports, count, ({$random} % 4) != 0, gap);
            case (t % 4)
                0: begin
                    wait_taken;
                    repeat (GUARD + {$random} % 400) @(posedge clk_core);
                    pulse_start;
                    judge("quiet");
                end
                1: begin
                    // keys keep coming across the start
                    repeat (20 + {$random} % 300) @(posedge clk_core);
                    pulse_start;
                    wait_taken;
                    judge("stream");
                end
                2: begin
                    // a second start while the first drain runs
                    wait_taken;
                    repeat (GUARD + {$random} % 100) @(posedge clk_core);
                    pulse_start;
                    repeat (1 + {$random} % 60) @(posedge clk_core);
                    pulse_start;
                    judge("restart");
                end
                default: begin
                    // a lookup reset ends the walks with ABORT
                    wait_taken;
                    repeat (GUARD + {$random} % 100) @(posedge clk_core);
                    pulse_start;
                    repeat ({$random} % 60) @(posedge clk_core);
                    @(posedge clk_lookup);
                    rst_lookup <= 1'b1;
                    repeat (8) @(posedge clk_lookup);
                    rst_lookup <= 1'b0;
                    judge("abort");
                end
            endcase
        end

        $display("drains: %0d, %0d lookups waited for; done %0d to %0d cycles after the buffer-side register holds the last result; with nothing held, done %0d to %0d cycles after the start",
                 trials, waited_total, offset_min, offset_max, empty_min, empty_max);
        $display("drains with the last result at the buffer within %0d cycles of the start: %0d",
                 GUARD + 2, boundary_hits);
        check(fall_bad == 0, "low_after_start");
        check(early == 0 && unfinished == 0, "not_before_buffer");
        check(late == 0 && unfinished == 0, "within_bound");
        check(boundary_hits > 0 && offset_max >= offset_min, "boundary_reached");
        check(empty_bad == 0 && empty_max >= 0, "nothing_held");
        check(drop_bad == 0, "stays_done");
        check(wrong == 0 && unexpected == 0 && outstanding == 0, "results");
        $display("lookup drain testbench: %0d failed", failures);
        $display("END");
        $finish;
    end

    reg [63:0] limit_ps;

    initial begin
        limit_ps = 64'd200_000_000_000;
        if ($value$plusargs("limit_ps=%d", limit_ps))
            $display("time limit %0d ps", limit_ps);
        #(limit_ps);
        $display("ERROR: time limit reached");
        $finish;
    end

endmodule

`default_nettype wire
