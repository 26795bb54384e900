`timescale 1ps/1ps
`default_nettype none

module tb_async_fifo;

    localparam WIDTH  = 32;
    localparam ADDR_W = 4;
    localparam MAX_SEQ = 1 << 18;
    localparam RESUME_LIMIT = 400;

    integer seed = 1;
    integer repeats = 200;

    // clocks
    reg     wclk = 1'b0, rclk = 1'b0;
    reg     wclk_on = 1'b1, rclk_on = 1'b1;
    integer whalf = 4000, rhalf = 5310;
    integer jitter = 150;

    always begin
        #(whalf + ($random(seed) % jitter));
        if (wclk_on)
            wclk = ~wclk;
    end

    always begin
        #(rhalf + ($random(seed) % jitter));
        if (rclk_on)
            rclk = ~rclk;
    end

    reg              wrst = 1'b0, rrst = 1'b0;
    time             wrst_time = 0, rrst_time = 0;
    reg              wr_en = 1'b0, rd_en = 1'b0;
    reg  [WIDTH-1:0] wr_data = {WIDTH{1'b0}};
    wire             wr_full, wr_run, rd_empty, rd_run;
    wire [WIDTH-1:0] rd_data;

    mfib_async_fifo #(.WIDTH(WIDTH), .ADDR_W(ADDR_W)) dut (
        .wclk(wclk), .wrst(wrst), .wr_en(wr_en), .wr_data(wr_data),
        .wr_full(wr_full), .wr_run(wr_run),
        .rclk(rclk), .rrst(rrst), .rd_en(rd_en), .rd_data(rd_data),
        .rd_empty(rd_empty), .rd_run(rd_run));

    function [WIDTH-1:0] payload;
        input integer seq;
        payload = {seq[19:0], seq[11:0] ^ 12'hA5C};
    endfunction

    // barrier passages seen at each end
    integer wr_falls = 0, rd_falls = 0;

    always @(negedge wr_run) wr_falls = wr_falls + 1;
    always @(negedge rd_run) rd_falls = rd_falls + 1;

    // barrier hold: an end goes from leaving to run only after four cycles
    // of its own clock in which it saw the other end leaving or running. The
    // hold covers skew between the state and pointer synchronizers, which no
    // zero-delay simulation shows, so it is asserted here.
    integer w_seen = 0, r_seen = 0, hold_errors = 0;
    reg [1:0] w_prev = 2'b01, r_prev = 2'b01;

    always @(posedge wclk) begin
        if (dut.wstate == 2'b00 && w_prev == 2'b10 && w_seen < 4) begin
            hold_errors = hold_errors + 1;
            $display("write end ran after %0d settle cycles", w_seen);
        end
        if (dut.wstate == 2'b10 && (dut.rstate_at_w == 2'b10 || dut.rstate_at_w == 2'b00))
            w_seen = w_seen + 1;
        else if (dut.wstate != 2'b00)
            w_seen = 0;
        w_prev = dut.wstate;
    end

    always @(posedge rclk) begin
        if (dut.rstate == 2'b00 && r_prev == 2'b10 && r_seen < 4) begin
            hold_errors = hold_errors + 1;
            $display("read end ran after %0d settle cycles", r_seen);
        end
        if (dut.rstate == 2'b10 && (dut.wstate_at_r == 2'b10 || dut.wstate_at_r == 2'b00))
            r_seen = r_seen + 1;
        else if (dut.rstate != 2'b00)
            r_seen = 0;
        r_prev = dut.rstate;
    end

    // waiting arms of the barrier: an end out of reset in flush while the
    // other end still runs, and an end leaving that sees the other flush
    integer w_flush_wait = 0, r_flush_wait = 0, w_leave_flush = 0, r_leave_flush = 0;

    always @(posedge wclk) begin
        if (!wrst && dut.wstate == 2'b01 && dut.rstate_at_w != 2'b01 && dut.rstate_at_w != 2'b11)
            w_flush_wait = w_flush_wait + 1;
        if (!wrst && dut.wstate == 2'b10 && dut.rstate_at_w == 2'b01)
            w_leave_flush = w_leave_flush + 1;
    end

    always @(posedge rclk) begin
        if (!rrst && dut.rstate == 2'b01 && dut.wstate_at_r != 2'b01 && dut.wstate_at_r != 2'b11)
            r_flush_wait = r_flush_wait + 1;
        if (!rrst && dut.rstate == 2'b10 && dut.wstate_at_r == 2'b01)
            r_leave_flush = r_leave_flush + 1;
    end

    // per-phase error counts
    localparam PHASES = 10;
    localparam P_TRAFFIC = 0, P_WRITE = 1, P_READ = 2, P_BOTH = 3,
               P_WSTOP = 4, P_RSTOP = 5, P_DRAIN = 6, P_SHORT = 7, P_LEAVING = 8;
    integer phase = P_TRAFFIC;
    integer duplicates [0:PHASES-1];
    integer stale      [0:PHASES-1];
    integer lost       [0:PHASES-1];
    integer corrupt    [0:PHASES-1];
    integer in_reset   [0:PHASES-1];
    integer stuck      [0:PHASES-1];
    integer first_lost [0:PHASES-1];

    // writer
    integer wseq = 0;
    integer write_rd_falls [0:MAX_SEQ-1];
    integer write_wr_falls [0:MAX_SEQ-1];
    reg     must_arrive    [0:MAX_SEQ-1];
    reg     writing = 1'b0;
    integer write_rate = 70;
    reg     first_write_due = 1'b0;
    integer first_write_wait = 0;
    integer write_resets = 0;

    always @(posedge wclk) begin
        // a reset that lands on this very edge is not counted, since the
        // fifo may see it after the edge
        if (wrst && $time > wrst_time && wr_en && !wr_full)
            in_reset[phase] = in_reset[phase] + 1;
        if (wr_en && !wr_full) begin
            write_rd_falls[wseq] = rd_falls;
            write_wr_falls[wseq] = wr_falls;
            must_arrive[wseq]    = first_write_due;
            first_write_due      = 1'b0;
            wseq = wseq + 1;
        end
        if (first_write_due)
            first_write_wait = first_write_wait + 1;
        wr_en   <= !wrst && (first_write_due || (writing && ($random(seed) & 127) < write_rate));
        wr_data <= payload(wseq);
    end

    // reader
    integer next_seq = 0;
    integer got, skipped;
    integer reads = 0;
    reg     reading = 1'b1;
    integer read_rate = 70;
    reg     first_read_due = 1'b0;
    integer last_read_time = 0;

    function lossable;
        input integer seq;
        lossable = (rd_falls > write_rd_falls[seq]) || (wr_falls > write_wr_falls[seq]);
    endfunction

    always @(posedge rclk) begin
        if (rrst && $time > rrst_time && rd_en && !rd_empty)
            in_reset[phase] = in_reset[phase] + 1;
        if (rd_en && !rd_empty) begin
            reads = reads + 1;
            last_read_time = $time;
            got = rd_data[WIDTH-1:12];
            if (^rd_data === 1'bx || rd_data !== payload(got)) begin
                corrupt[phase] = corrupt[phase] + 1;
                $display("ERROR %0t: corrupt entry %h", $time, rd_data);
            end else if (got < next_seq || got >= wseq) begin
                duplicates[phase] = duplicates[phase] + 1;
                $display("ERROR %0t: entry %0d read again or out of order (next %0d)",
                         $time, got, next_seq);
            end else begin
                if (rd_falls > write_rd_falls[got]) begin
                    stale[phase] = stale[phase] + 1;
                    $display("ERROR %0t: entry %0d read after the read end was flushed",
                             $time, got);
                end
                for (skipped = next_seq; skipped < got; skipped = skipped + 1) begin
                    if (!lossable(skipped)) begin
                        lost[phase] = lost[phase] + 1;
                        $display("ERROR %0t: entry %0d lost with no reset after it", $time,
                                 skipped);
                    end
                    if (must_arrive[skipped] && !lossable(skipped))
                        first_lost[phase] = first_lost[phase] + 1;
                end
                next_seq = got + 1;
            end
        end
        first_read_due = first_read_due && !(rd_en && !rd_empty);
        rd_en <= !rrst && (first_read_due || (reading && ($random(seed) & 127) < read_rate));
    end

    // resets, asserted at any time and released just after an edge of
    // their own clock
    task pulse_write_reset;
        input integer cycles;
        begin
            wrst = 1'b1;
            wrst_time = $time;
            repeat (cycles) @(posedge wclk);
            #1 wrst = 1'b0;
            first_write_due = 1'b1;
            write_resets = write_resets + 1;
            wr_en   <= 1'b1;
            wr_data <= payload(wseq);
        end
    endtask

    task pulse_read_reset;
        input integer cycles;
        begin
            rrst = 1'b1;
            rrst_time = $time;
            repeat (cycles) @(posedge rclk);
            #1 rrst = 1'b0;
            first_read_due = 1'b1;
            rd_en <= 1'b1;
        end
    endtask

    // both ends must run again and carry new entries
    task wait_resume;
        integer start, n;
        begin
            start = wseq;
            n = 0;
            while (!(wr_run && rd_run && wseq > start + 4) && n < RESUME_LIMIT) begin
                @(posedge wclk);
                n = n + 1;
            end
            if (n >= RESUME_LIMIT) begin
                stuck[phase] = stuck[phase] + 1;
                $display("ERROR %0t: no traffic %0d write cycles after a reset", $time, n);
            end
        end
    endtask

    task random_wait;
        input integer max_ps;
        begin
            #(1 + ({$random(seed)} % max_ps));
        end
    endtask

    task report;
        input integer p;
        input [8*32:1] name;
        integer bad;
        begin
            bad = duplicates[p] + stale[p] + lost[p] + corrupt[p] + in_reset[p] + stuck[p] +
                  first_lost[p];
            $display("%0s: duplicates %0d, stale %0d, lost %0d, corrupt %0d, accepted in reset %0d, stuck %0d, first access lost %0d",
                     name, duplicates[p], stale[p], lost[p], corrupt[p], in_reset[p],
                     stuck[p], first_lost[p]);
            $display("%0s fifo:%0s", bad == 0 ? "PASS" : "FAIL", name);
        end
    endtask

    integer n, i, reads_start;

    initial begin
        if ($value$plusargs("seed=%d", seed))
            $display("seed %0d", seed);
        if ($value$plusargs("repeats=%d", repeats))
            $display("repeats %0d", repeats);
        for (i = 0; i < PHASES; i = i + 1) begin
            duplicates[i] = 0;
            stale[i] = 0;
            lost[i] = 0;
            corrupt[i] = 0;
            in_reset[i] = 0;
            stuck[i] = 0;
            first_lost[i] = 0;
        end
        $display("PLAN fifo:traffic");
        $display("PLAN fifo:reset_write");
        $display("PLAN fifo:reset_read");
        $display("PLAN fifo:reset_both");
        $display("PLAN fifo:reset_write_rclk_stopped");
        $display("PLAN fifo:reset_read_wclk_stopped");
        $display("PLAN fifo:reset_short");
        $display("PLAN fifo:reset_while_leaving");
        $display("PLAN fifo:drain");
        $display("PLAN fifo:barrier_hold");
        $display("PLAN fifo:barrier_wait_arms");

        // power-up reset of both ends
        writing = 1'b1;
        wrst = 1'b1;
        rrst = 1'b1;
        #100000;
        fork
            pulse_write_reset(1);
            pulse_read_reset(1);
        join
        wait_resume;

        // random traffic, each side faster in turn
        phase = P_TRAFFIC;
        writing = 1'b1;
        for (n = 0; n < 4; n = n + 1) begin
            whalf = (n % 2) ? 5310 : 4000;
            rhalf = (n % 2) ? 3330 : 5310;
            write_rate = (n < 2) ? 128 : 60;
            read_rate  = (n < 2) ? 60 : 128;
            reads_start = reads;
            i = 0;
            while (reads < reads_start + 800 && i < 20000) begin
                @(posedge rclk);
                i = i + 1;
            end
            if (i >= 20000) begin
                stuck[P_TRAFFIC] = stuck[P_TRAFFIC] + 1;
                $display("ERROR %0t: traffic stopped", $time);
            end
        end
        write_rate = 80;
        read_rate = 80;
        report(P_TRAFFIC, "traffic");

        phase = P_WRITE;
        for (n = 0; n < repeats; n = n + 1) begin
            whalf = 3000 + {$random(seed)} % 3000;
            rhalf = 3000 + {$random(seed)} % 3000;
            repeat (20 + {$random(seed)} % 40) @(posedge wclk);
            random_wait(8000);
            pulse_write_reset(64);
            wait_resume;
        end
        report(P_WRITE, "reset_write");

        phase = P_READ;
        for (n = 0; n < repeats; n = n + 1) begin
            whalf = 3000 + {$random(seed)} % 3000;
            rhalf = 3000 + {$random(seed)} % 3000;
            repeat (20 + {$random(seed)} % 40) @(posedge rclk);
            random_wait(8000);
            pulse_read_reset(64);
            wait_resume;
        end
        report(P_READ, "reset_read");

        phase = P_BOTH;
        for (n = 0; n < repeats; n = n + 1) begin
            whalf = 3000 + {$random(seed)} % 3000;
            rhalf = 3000 + {$random(seed)} % 3000;
            repeat (20 + {$random(seed)} % 40) @(posedge wclk);
            random_wait(8000);
            fork
                pulse_write_reset(64 + {$random(seed)} % 8);
                begin
                    random_wait(60000);
                    pulse_read_reset(64);
                end
            join
            wait_resume;
        end
        report(P_BOTH, "reset_both");

        // reset of one end while the other clock is stopped
        // every other time with the fifo drained first, so the read end
        // stops level with the write end
        phase = P_WSTOP;
        for (n = 0; n < repeats / 10; n = n + 1) begin
            repeat (30) @(posedge wclk);
            writing = n % 2;
            repeat (40) @(posedge rclk);
            random_wait(8000);
            rclk_on = 1'b0;
            #20000;
            pulse_write_reset(64);
            repeat (100) @(posedge wclk);
            rclk_on = 1'b1;
            writing = 1'b1;
            wait_resume;
        end
        report(P_WSTOP, "reset_write_rclk_stopped");

        phase = P_RSTOP;
        for (n = 0; n < repeats / 10; n = n + 1) begin
            repeat (30) @(posedge rclk);
            writing = n % 2;
            repeat (40) @(posedge rclk);
            random_wait(8000);
            wclk_on = 1'b0;
            #20000;
            pulse_read_reset(64);
            repeat (100) @(posedge rclk);
            wclk_on = 1'b1;
            writing = 1'b1;
            wait_resume;
        end
        report(P_RSTOP, "reset_read_wclk_stopped");

        // resets of one to three cycles, shorter than the round trip of the
        // state synchronizers, so the reset end leaves reset in flush while
        // the other end still runs
        phase = P_SHORT;
        for (n = 0; n < repeats / 4; n = n + 1) begin
            whalf = 3000 + {$random(seed)} % 3000;
            rhalf = 3000 + {$random(seed)} % 3000;
            repeat (20 + {$random(seed)} % 40) @(posedge wclk);
            random_wait(8000);
            if (n % 2)
                pulse_read_reset(1 + {$random(seed)} % 3);
            else
                pulse_write_reset(1 + {$random(seed)} % 3);
            wait_resume;
        end
        report(P_SHORT, "reset_short");

        // a second reset of one end while the other end is still leaving
        // the barrier of the first
        phase = P_LEAVING;
        for (n = 0; n < repeats / 4; n = n + 1) begin
            whalf = 3000 + {$random(seed)} % 3000;
            rhalf = 3000 + {$random(seed)} % 3000;
            repeat (20 + {$random(seed)} % 40) @(posedge wclk);
            random_wait(8000);
            if (n % 2) begin
                pulse_read_reset(64);
                i = 0;
                while (dut.wstate != 2'b10 && i < RESUME_LIMIT) begin
                    @(posedge wclk);
                    i = i + 1;
                end
                pulse_read_reset(1 + {$random(seed)} % 64);
            end else begin
                pulse_write_reset(64);
                i = 0;
                while (dut.rstate != 2'b10 && i < RESUME_LIMIT) begin
                    @(posedge rclk);
                    i = i + 1;
                end
                pulse_write_reset(1 + {$random(seed)} % 64);
            end
            wait_resume;
        end
        report(P_LEAVING, "reset_while_leaving");

        // every entry written since the last reset must arrive
        phase = P_DRAIN;
        writing = 1'b0;
        read_rate = 128;
        repeat (200) @(posedge rclk);
        for (i = next_seq; i < wseq; i = i + 1)
            if (!lossable(i))
                lost[P_DRAIN] = lost[P_DRAIN] + 1;
        $display("entries written %0d, read %0d", wseq, reads);
        $display("the write offered in the first cycle after a write reset waited %0d write cycles on average",
                 first_write_wait / (write_resets > 0 ? write_resets : 1));
        report(P_DRAIN, "drain");
        $display("barrier hold errors %0d", hold_errors);
        $display("%0s fifo:barrier_hold", hold_errors == 0 ? "PASS" : "FAIL");
        $display("barrier waiting arms: write end flush %0d, leaving %0d; read end flush %0d, leaving %0d cycles",
                 w_flush_wait, w_leave_flush, r_flush_wait, r_leave_flush);
        $display("%0s fifo:barrier_wait_arms",
                 (w_flush_wait > 0 && w_leave_flush > 0 && r_flush_wait > 0 && r_leave_flush > 0)
                 ? "PASS" : "FAIL");
        $display("END");
        $finish;
    end

    initial begin
        #2000000000;
        $display("ERROR: time limit");
        $finish;
    end

endmodule

`default_nettype wire
