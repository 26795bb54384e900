`default_nettype none
`include "mfib_defs.vh"

// time unit 0.1 ps, so that 100 ppm of an 8 ns period is 8 units
module tb_rx_mac;

    integer core_half = 40004;
    integer rx_quarter = 19998;

    reg clk_core = 1'b0;
    reg core_running = 1'b1;
    always #(core_half) clk_core = core_running & ~clk_core;

    reg       rgmii_rxc = 1'b0, rgmii_rx_ctl = 1'b0;
    reg [3:0] rgmii_rxd = 4'd0;
    reg       rst_core = 1'b1, port_reset = 1'b0;

    wire       rx_valid, rx_sop, rx_eop, rx_data_ok, clk_present, in_reset;
    wire [7:0] rx_data;
    wire [1:0] rx_status;

    mfib_rx_mac dut (
        .rgmii_rxc(rgmii_rxc), .rgmii_rx_ctl(rgmii_rx_ctl), .rgmii_rxd(rgmii_rxd),
        .clk_core(clk_core), .rst_core(rst_core), .port_reset(port_reset),
        .rx_valid(rx_valid), .rx_sop(rx_sop), .rx_eop(rx_eop), .rx_data_ok(rx_data_ok),
        .rx_data(rx_data), .rx_status(rx_status),
        .clk_present(clk_present), .in_reset(in_reset)
    );

    // reference crc, bit by bit
    `include "crc_byte.vh"

    // line symbols waiting to be sent: frame byte flag, RX_ER, RX_DV, data byte
    reg [10:0] line [0:262143];
    integer    line_head = 0, line_tail = 0;
    reg        rxc_running = 1'b1;
    integer    rxc_edges = 0;
    integer    line_bytes = 0;

    task line_put(input [7:0] data, input dv, input er);
        begin
            line[line_tail % 262144] = {1'b0, er, dv, data};
            line_tail = line_tail + 1;
        end
    endtask

    task line_put_byte(input [7:0] data, input er);
        begin
            line[line_tail % 262144] = {1'b1, er, 1'b1, data};
            line_tail = line_tail + 1;
        end
    endtask

    // rgmii-id timing: data changes a quarter period before each clock edge
    reg [10:0] symbol;
    initial begin
        forever begin
            if (!rxc_running) begin
                #(rx_quarter);
            end else begin
                if (line_head != line_tail) begin
                    symbol    = line[line_head % 262144];
                    line_head = line_head + 1;
                end else begin
                    symbol = 11'd0;
                end
                rgmii_rxd    = symbol[3:0];
                rgmii_rx_ctl = symbol[8];
                #(rx_quarter) rgmii_rxc = 1'b1;
                rxc_edges = rxc_edges + 1;
                if (symbol[10])
                    line_bytes = line_bytes + 1;
                #(rx_quarter);
                rgmii_rxd    = symbol[7:4];
                rgmii_rx_ctl = symbol[8] ^ symbol[9];
                #(rx_quarter) rgmii_rxc = 1'b0;
                #(rx_quarter);
            end
        end
    end

    // frames sent
    reg [7:0] frame [0:4095];
    integer   frame_len;
    integer   i;

    task make_frame(input integer length, input integer seed);
        reg [31:0] crc;
        begin
            frame_len = length;
            crc = 32'hFFFFFFFF;
            for (i = 0; i < length - 4; i = i + 1) begin
                frame[i] = (i * 13 + seed * 29 + (i >> 3)) & 8'hFF;
                crc = crc_byte(crc, frame[i]);
            end
            crc = ~crc;
            frame[length - 4] = crc[7:0];
            frame[length - 3] = crc[15:8];
            frame[length - 2] = crc[23:16];
            frame[length - 1] = crc[31:24];
        end
    endtask

    task push_frame(input integer preamble, input integer error_at, input integer gap);
        begin
            for (i = 0; i < preamble; i = i + 1)
                line_put(8'h55, 1'b1, 1'b0);
            line_put(8'hD5, 1'b1, 1'b0);
            for (i = 0; i < frame_len; i = i + 1)
                line_put_byte(frame[i], i == error_at);
            for (i = 0; i < gap; i = i + 1)
                line_put(8'h00, 1'b0, 1'b0);
        end
    endtask

    task wait_line_empty;
        begin
            while (line_head != line_tail)
                @(posedge clk_core);
            repeat (40) @(posedge clk_core);
        end
    endtask

    // stream monitor
    reg [7:0] got [0:262143];
    integer   got_start [0:255];
    integer   got_len [0:255];
    reg [1:0] got_status [0:255];
    reg       got_aborted [0:255];
    integer   got_frames = 0, got_bytes = 0;
    reg       mon_in_frame = 1'b0;
    integer   framing_errors = 0;

    // a core reset also resets every reader of the stream
    always @(posedge clk_core) begin
        if (rst_core) begin
            mon_in_frame = 1'b0;
            if (rx_valid)
                framing_errors = framing_errors + 1;
        end else if (rx_valid) begin
            if (rx_sop) begin
                if (mon_in_frame)
                    framing_errors = framing_errors + 1;
                mon_in_frame = 1'b1;
                got_start[got_frames % 256] = got_bytes;
            end else if (!mon_in_frame) begin
                framing_errors = framing_errors + 1;
            end
            if (rx_data_ok) begin
                got[got_bytes % 262144] = rx_data;
                got_bytes = got_bytes + 1;
            end else if (!rx_eop) begin
                framing_errors = framing_errors + 1;
            end
            if (!rx_eop && rx_status != 2'd0)
                framing_errors = framing_errors + 1;
            if (rx_eop && mon_in_frame) begin
                got_len[got_frames % 256]     = got_bytes - got_start[got_frames % 256];
                got_status[got_frames % 256]  = rx_status;
                got_aborted[got_frames % 256] = !rx_data_ok;
                if (!rx_data_ok && rx_status != `MFIB_RXST_ABORT)
                    framing_errors = framing_errors + 1;
                got_frames = got_frames + 1;
                mon_in_frame = 1'b0;
            end
        end
    end

    // frame bytes sent on the line and not yet on the stream: the capture
    // registers, the crossing and the output register
    integer in_flight_max = 0, flight_base = 0;

    always @(posedge clk_core)
        if (!rst_core && line_bytes - got_bytes - flight_base > in_flight_max)
            in_flight_max = line_bytes - got_bytes - flight_base;

    integer failures = 0;

    task report(input ok, input [8*40-1:0] name);
        begin
            if (ok)
                $display("PASS rx_mac:%0s", name);
            else begin
                $display("FAIL rx_mac:%0s", name);
                failures = failures + 1;
            end
        end
    endtask

    // the frame numbered n matches the frame buffer in full
    function frame_matches(input integer n, input [1:0] status);
        integer k;
        begin
            frame_matches = (got_frames > n) && (got_len[n % 256] == frame_len) &&
                            (got_status[n % 256] == status) && !got_aborted[n % 256];
            for (k = 0; k < frame_len && frame_matches; k = k + 1)
                if (got[(got_start[n % 256] + k) % 262144] !== frame[k])
                    frame_matches = 1'b0;
        end
    endfunction

    // the bytes of frame n appear in the frame buffer in the same order
    function frame_subsequence(input integer n);
        integer k, m;
        begin
            m = 0;
            for (k = 0; k < got_len[n % 256]; k = k + 1) begin
                while (m < frame_len && frame[m] !== got[(got_start[n % 256] + k) % 262144])
                    m = m + 1;
                m = m + 1;
            end
            frame_subsequence = (got_frames > n) && (m <= frame_len);
        end
    endfunction

    task expect_frame(input [8*40-1:0] name, input integer preamble, input integer error_at,
                      input [1:0] status);
        integer before;
        begin
            before = got_frames;
            push_frame(preamble, error_at, 12);
            wait_line_empty;
            if (!(got_frames == before + 1 && frame_matches(before, status)))
                $display("  %0s: frames %0d len %0d status %0d", name, got_frames - before,
                         got_len[before % 256], got_status[before % 256]);
            report(got_frames == before + 1 && frame_matches(before, status), name);
        end
    endtask


    // random frames, kept for a check in order after the run
    reg [7:0] sent [0:262143];
    integer   sent_start [0:255];
    integer   sent_len [0:255];
    reg [1:0] sent_status [0:255];
    integer   random_seed = 7;

    task random_frames(input integer count, output integer mismatches);
        integer n, k, first, error_at, length, spot;
        reg ok;
        begin
            first = got_frames;
            k = 0;
            for (n = 0; n < count; n = n + 1) begin
                length = ({$random(random_seed)} % 4 == 0) ? 5 + {$random(random_seed)} % 60 :
                         64 + {$random(random_seed)} % 1537;
                make_frame(length, 100 + n);
                sent_status[n] = `MFIB_RXST_OK;
                error_at = -1;
                if ({$random(random_seed)} % 8 == 0) begin
                    spot = {$random(random_seed)} % length;
                    frame[spot] = frame[spot] ^ 8'h5A;
                    sent_status[n] = `MFIB_RXST_FCS;
                end
                if ({$random(random_seed)} % 8 == 0) begin
                    error_at = {$random(random_seed)} % length;
                    sent_status[n] = `MFIB_RXST_FCS;
                end
                sent_start[n] = k;
                sent_len[n]   = length;
                for (i = 0; i < length; i = i + 1)
                    sent[(k + i) % 262144] = frame[i];
                k = k + length;
                push_frame({$random(random_seed)} % 11, error_at, 12 + {$random(random_seed)} % 20);
            end
            wait_line_empty;
            mismatches = (got_frames == first + count) ? 0 : 1000;
            if (mismatches != 0)
                $display("  %0d frames out of %0d", got_frames - first, count);
            for (n = 0; n < count && mismatches < 1000; n = n + 1) begin
                ok = (got_len[(first + n) % 256] == sent_len[n]) &&
                     (got_status[(first + n) % 256] == sent_status[n] ||
                      got_len[(first + n) % 256] <= 4) && !got_aborted[(first + n) % 256];
                for (i = 0; i < sent_len[n] && ok; i = i + 1)
                    if (got[(got_start[(first + n) % 256] + i) % 262144] !== sent[(sent_start[n] + i) % 262144])
                        ok = 1'b0;
                if (!ok) begin
                    if (mismatches < 3)
                        $display("  random frame %0d: %0d bytes status %0d, sent %0d bytes status %0d",
                                 n, got_len[(first + n) % 256], got_status[(first + n) % 256],
                                 sent_len[n], sent_status[n]);
                    mismatches = mismatches + 1;
                end
            end
        end
    endtask

    // a frame, then a good 64-byte frame after the minimum gap. The core
    // clock stops stop_before symbols ahead of the first gap symbol and runs
    // again four symbols into the gap, so the crossing can be full when the
    // end marker is due. The outcome seen on the stream is 0 for the frame
    // whole and good, 1 for the frame whole with an overflow, which only a
    // refused end marker explains, and 2 for bytes missing with an overflow.
    integer close_first, close_errors, close_end, close_outcome;

    task close_on_full(input integer length, input integer stop_before, input integer seed,
                       output reg ok);
        begin
            close_first  = got_frames;
            close_errors = framing_errors;
            make_frame(length, seed);
            close_end = line_tail + 8 + length;
            push_frame(7, -1, 12);
            make_frame(64, seed + 1);
            push_frame(7, -1, 12);

            while (line_head < close_end - stop_before) @(posedge rgmii_rxc);
            core_running = 1'b0;
            while (line_head < close_end + 4) @(posedge rgmii_rxc);
            core_running = 1'b1;
            wait_line_empty;

            ok = got_frames == close_first + 2 && framing_errors == close_errors &&
                 frame_matches(close_first + 1, `MFIB_RXST_OK);
            make_frame(length, seed);
            close_outcome = 3;
            if (frame_matches(close_first, `MFIB_RXST_OK))
                close_outcome = 0;
            else if (frame_matches(close_first, `MFIB_RXST_OVF))
                close_outcome = 1;
            else if (got_status[close_first % 256] == `MFIB_RXST_OVF &&
                     !got_aborted[close_first % 256] && got_len[close_first % 256] < length &&
                     frame_subsequence(close_first))
                close_outcome = 2;
            ok = ok && close_outcome != 3;
            if (!ok)
                $display("  close_on_full %0d bytes, stop %0d: frames %0d, len %0d status %0d",
                         length, stop_before, got_frames - close_first,
                         got_len[close_first % 256], got_status[close_first % 256]);
        end
    endtask

    integer before, edge_mark, cycles, lost_cycles, n;
    integer close_length, close_stop, close_seed, close_reached, close_end_only, close_last;
    reg     close_ok, close_all_ok;
    reg [31:0] check_crc;

    initial begin
        // reference crc against the standard check value of "123456789"
        check_crc = 32'hFFFFFFFF;
        for (i = 0; i < 9; i = i + 1)
            check_crc = crc_byte(check_crc, 8'h31 + i);
        report(~check_crc == 32'hCBF43926, "reference_crc_check_value");

        repeat (10) @(posedge clk_core);
        rst_core = 1'b0;
        repeat (4) @(posedge clk_core);
        report(in_reset && !clk_present, "port_held_until_clock_seen");
        cycles = 0;
        while (in_reset && cycles < 200) begin
            @(posedge clk_core);
            cycles = cycles + 1;
        end
        report(!in_reset && clk_present, "port_up_after_reset");

        // normal frames
        make_frame(64, 1);
        expect_frame("good_64", 7, -1, `MFIB_RXST_OK);
        make_frame(64, 2);
        expect_frame("sfd_only_preamble", 0, -1, `MFIB_RXST_OK);
        make_frame(100, 3);
        expect_frame("one_byte_preamble", 1, -1, `MFIB_RXST_OK);
        make_frame(100, 4);
        expect_frame("long_preamble", 15, -1, `MFIB_RXST_OK);
        make_frame(2000, 5);
        expect_frame("giant_passed_whole", 7, -1, `MFIB_RXST_OK);

        // errors reported at eop
        make_frame(64, 6);
        frame[62] = frame[62] ^ 8'h04;
        expect_frame("bad_fcs", 7, -1, `MFIB_RXST_FCS);
        make_frame(64, 7);
        frame[10] = frame[10] ^ 8'h80;
        expect_frame("bad_data_bit", 7, -1, `MFIB_RXST_FCS);
        make_frame(80, 8);
        expect_frame("rx_er_mid_frame", 7, 30, `MFIB_RXST_FCS);

        // bad preamble and false carrier give nothing
        before = got_frames;
        make_frame(64, 9);
        line_put(8'h55, 1'b1, 1'b0);
        line_put(8'h5D, 1'b1, 1'b0);
        line_put(8'hD5, 1'b1, 1'b0);
        for (i = 0; i < 64; i = i + 1) line_put(frame[i], 1'b1, 1'b0);
        for (i = 0; i < 12; i = i + 1) line_put(8'h00, 1'b0, 1'b0);
        for (i = 0; i < 20; i = i + 1) line_put(8'h0E, 1'b0, 1'b1);
        for (i = 0; i < 12; i = i + 1) line_put(8'h00, 1'b0, 1'b0);
        wait_line_empty;
        report(got_frames == before, "bad_preamble_and_false_carrier_dropped");

        // two maximum frames back to back, receive 100 ppm fast, core 100 ppm slow
        before = got_frames;
        flight_base = line_bytes - got_bytes;
        in_flight_max = 0;
        make_frame(1518, 10);
        push_frame(7, -1, 12);
        push_frame(7, -1, 12);
        wait_line_empty;
        report(got_frames == before + 2 && frame_matches(before, `MFIB_RXST_OK) &&
               frame_matches(before + 1, `MFIB_RXST_OK), "back_to_back_1518_at_200ppm");
        $display("  frame bytes between the pins and the stream: at most %0d", in_flight_max);
        report(line_bytes - got_bytes == flight_base && in_flight_max < 16,
               "crossing_never_full_at_200ppm");

        // minimum frames back to back
        before = got_frames;
        make_frame(64, 11);
        for (n = 0; n < 20; n = n + 1) push_frame(7, -1, 12);
        wait_line_empty;
        cycles = 0;
        for (n = 0; n < 20; n = n + 1)
            if (frame_matches(before + n, `MFIB_RXST_OK)) cycles = cycles + 1;
        report(got_frames == before + 20 && cycles == 20, "back_to_back_64_times_20");

        // random lengths, preambles, gaps and errors at 200 ppm
        random_frames(120, n);
        report(n == 0, "random_120_frames");

        // core far too slow: overflow is reported, framing kept
        core_half = 52000;
        before = got_frames;
        make_frame(300, 12);
        push_frame(7, -1, 12);
        wait_line_empty;
        core_half = 40004;
        repeat (20) @(posedge clk_core);
        report(got_frames == before + 1 && got_status[before % 256] == `MFIB_RXST_OVF &&
               !got_aborted[before % 256] && got_len[before % 256] < 300,
               "overflow_reported_at_eop");
        make_frame(64, 13);
        expect_frame("good_after_overflow", 7, -1, `MFIB_RXST_OK);

        // crossing full when the end marker is due, at several lengths. A
        // longer stop never gives a better outcome. Stopped four symbols or
        // fewer before the end, the core leaves too few words waiting to fill
        // the sixteen entries, and stopped 24 or more it must leave bytes out.
        close_reached  = 1;
        close_end_only = 0;
        close_seed     = 200;
        for (n = 0; n < 5; n = n + 1) begin
            close_length = (n == 0) ? 20 : (n == 1) ? 64 : (n == 2) ? 65 : (n == 3) ? 127 : 1518;
            close_all_ok = 1'b1;
            close_last   = 0;
            for (close_stop = 2; close_stop <= 48; close_stop = close_stop + ((close_stop < 20) ? 1 : 8)) begin
                close_on_full(close_length, close_stop, close_seed, close_ok);
                close_seed   = close_seed + 2;
                close_all_ok = close_all_ok && close_ok && close_outcome >= close_last &&
                               (close_stop > 4 || close_outcome == 0);
                close_last   = close_outcome;
                if (close_stop >= 24 && close_outcome != 2)
                    close_reached = 0;
                if (close_outcome == 1)
                    close_end_only = close_end_only + 1;
            end
            case (n)
                0: report(close_all_ok, "close_on_full_crossing_20");
                1: report(close_all_ok, "close_on_full_crossing_64");
                2: report(close_all_ok, "close_on_full_crossing_65");
                3: report(close_all_ok, "close_on_full_crossing_127");
                default: report(close_all_ok, "close_on_full_crossing_1518");
            endcase
        end
        report(close_reached, "close_on_full_crossing_reached");
        $display("  whole frames with an overflow, end marker refused alone: %0d cases", close_end_only);
        report(close_end_only > 0, "close_on_full_crossing_end_only");

        // receive clock stops mid-frame and comes back
        before = got_frames;
        make_frame(400, 14);
        push_frame(7, -1, 0);
        while (line_tail - line_head > 200) @(posedge clk_core);
        rxc_running = 1'b0;
        line_head = line_tail;
        lost_cycles = 0;
        while (clk_present && lost_cycles < 400) begin
            @(posedge clk_core);
            lost_cycles = lost_cycles + 1;
        end
        repeat (10) @(posedge clk_core);
        report(!clk_present && in_reset && lost_cycles >= 64 && lost_cycles <= 72,
               "clock_loss_detected_after_64_cycles");
        report(got_frames == before + 1 && got_aborted[before % 256] &&
               got_status[before % 256] == `MFIB_RXST_ABORT, "clock_loss_aborts_frame");
        repeat (500) @(posedge clk_core);
        report(!clk_present && in_reset && got_frames == before + 1, "clock_loss_holds_port");
        for (i = 0; i < 40; i = i + 1) line_put(8'h00, 1'b0, 1'b0);
        edge_mark = rxc_edges;
        rxc_running = 1'b1;
        while (!clk_present) @(posedge clk_core);
        report(rxc_edges - edge_mark >= 16 && rxc_edges - edge_mark <= 22,
               "clock_present_after_16_edges");
        cycles = 0;
        while (in_reset && cycles < 200) begin
            @(posedge clk_core);
            cycles = cycles + 1;
        end
        report(!in_reset, "port_leaves_reset_after_clock_returns");
        make_frame(64, 15);
        expect_frame("good_first_frame_after_clock_returns", 7, -1, `MFIB_RXST_OK);

        // port reset mid-frame with the clock running
        before = got_frames;
        make_frame(400, 16);
        push_frame(7, -1, 12);
        while (line_tail - line_head > 200) @(posedge clk_core);
        @(posedge clk_core) port_reset <= 1'b1;
        repeat (64) @(posedge clk_core);
        report(clk_present && in_reset, "port_reset_keeps_clock_present");
        port_reset <= 1'b0;
        wait_line_empty;
        report(got_frames == before + 1 && got_aborted[before % 256] &&
               got_status[before % 256] == `MFIB_RXST_ABORT, "port_reset_aborts_frame");
        while (in_reset) @(posedge clk_core);
        make_frame(64, 17);
        expect_frame("good_first_frame_after_port_reset", 7, -1, `MFIB_RXST_OK);

        // a frame whose preamble starts in the first cycle after the port
        // leaves reset
        @(posedge clk_core) port_reset <= 1'b1;
        repeat (64) @(posedge clk_core);
        port_reset <= 1'b0;
        @(negedge in_reset);
        make_frame(64, 18);
        expect_frame("frame_in_first_cycle_after_reset", 7, -1, `MFIB_RXST_OK);

        // core reset mid-frame: the stream stays framed
        before = got_frames;
        make_frame(400, 19);
        push_frame(7, -1, 12);
        while (line_tail - line_head > 200) @(posedge clk_core);
        @(posedge clk_core) rst_core <= 1'b1;
        repeat (8) @(posedge clk_core);
        rst_core <= 1'b0;
        wait_line_empty;
        while (in_reset) @(posedge clk_core);
        make_frame(64, 20);
        expect_frame("good_frame_after_core_reset", 7, -1, `MFIB_RXST_OK);

        if (framing_errors != 0)
            $display("  framing errors %0d", framing_errors);
        report(framing_errors == 0, "stream_framing");
        $display("DONE rx_mac failures=%0d", failures);
        $finish;
    end

    initial begin
        #(64'd50000000000);
        $display("FAIL rx_mac:timeout");
        $finish;
    end

endmodule

`default_nettype wire
