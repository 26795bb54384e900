`default_nettype none
`include "mfib_defs.vh"

module tb_egress;

    reg clk = 1'b0;
    always #4000 clk = ~clk;

    // clk_tx lags clk by 2 ns, as the PLL's CLKOS3 does
    wire clk_tx;
    assign #2000 clk_tx = clk;

    reg          rst = 1'b1;
    reg          cell_valid = 1'b0, cell_sof = 1'b0, cell_eof = 1'b0, cell_rewrite = 1'b0;
    reg  [255:0] cell_data = 256'd0;
    reg  [5:0]   cell_bytes = 6'd0;
    reg  [10:0]  cell_len = 11'd0;
    reg  [47:0]  port_mac = 48'h02_11_22_33_44_55;
    wire         cell_ready, rgmii_txc, rgmii_tx_ctl, cnt_tx_frame;
    wire [3:0]   rgmii_txd;
    wire [10:0]  cnt_tx_bytes;

    mfib_egress dut (
        .clk(clk), .rst(rst), .clk_tx(clk_tx),
        .cell_valid(cell_valid), .cell_data(cell_data), .cell_sof(cell_sof), .cell_eof(cell_eof),
        .cell_bytes(cell_bytes), .cell_rewrite(cell_rewrite), .cell_len(cell_len),
        .cell_ready(cell_ready), .port_mac(port_mac),
        .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
        .cnt_tx_frame(cnt_tx_frame), .cnt_tx_bytes(cnt_tx_bytes)
    );

    integer cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    `include "crc_byte.vh"

    // frames queued to the buffer model, and the bytes expected on the wire
    reg [7:0] stored [0:262143];
    integer   stored_start [0:1023];
    integer   stored_len [0:1023];
    reg       stored_rewrite [0:1023];
    integer   stored_frames = 0, stored_bytes = 0;

    reg [7:0] expected [0:262143];
    integer   expected_start [0:1023];
    integer   expected_len [0:1023];
    integer   expected_bytes = 0;

    reg [7:0] frame [0:2047];
    integer   i;

    function [15:0] header_checksum(input integer base);
        reg [31:0] sum;
        integer k;
        begin
            sum = 0;
            for (k = 0; k < 20; k = k + 2)
                if (k != 10)
                    sum = sum + {frame[base + 14 + k], frame[base + 15 + k]};
            while (sum[31:16] != 0)
                sum = sum[15:0] + sum[31:16];
            header_checksum = ~sum[15:0];
        end
    endfunction

    // build a frame of length bytes (with FCS when rewritten), queue it
    // and work out what the wire must carry
    task queue_frame(input integer length, input rewrite, input integer seed, input [7:0] ttl);
        reg [31:0] crc;
        reg [15:0] checksum;
        integer data_len, k;
        begin
            for (k = 0; k < length; k = k + 1)
                frame[k] = (k * 11 + seed * 37 + (k >> 4)) & 8'hFF;
            frame[0] = 8'h01; frame[1] = 8'h00; frame[2] = 8'h5E;
            frame[12] = 8'h08; frame[13] = 8'h00; frame[14] = 8'h45;
            frame[22] = ttl;
            checksum = header_checksum(0);
            frame[24] = checksum[15:8];
            frame[25] = checksum[7:0];
            if (rewrite) begin
                crc = 32'hFFFFFFFF;
                for (k = 0; k < length - 4; k = k + 1) crc = crc_byte(crc, frame[k]);
                crc = ~crc;
                {frame[length - 1], frame[length - 2], frame[length - 3], frame[length - 4]} = crc;
            end

            stored_start[stored_frames % 1024]   = stored_bytes;
            stored_len[stored_frames % 1024]     = length;
            stored_rewrite[stored_frames % 1024] = rewrite;
            for (k = 0; k < length; k = k + 1)
                stored[(stored_bytes + k) % 262144] = frame[k];
            stored_bytes  = stored_bytes + length;
            stored_frames = stored_frames + 1;

            // expected frame, rewritten with a full checksum recomputation
            data_len = rewrite ? length - 4 : length;
            if (rewrite) begin
                {frame[6], frame[7], frame[8], frame[9], frame[10], frame[11]} = port_mac;
                frame[22] = frame[22] - 8'd1;
                checksum  = header_checksum(0);
                frame[24] = checksum[15:8];
                frame[25] = checksum[7:0];
            end
            crc = 32'hFFFFFFFF;
            for (k = 0; k < data_len; k = k + 1) crc = crc_byte(crc, frame[k]);
            crc = ~crc;
            {frame[data_len + 3], frame[data_len + 2], frame[data_len + 1], frame[data_len]} = crc;
            expected_start[(stored_frames - 1) % 1024] = expected_bytes;
            expected_len[(stored_frames - 1) % 1024]   = data_len + 4;
            for (k = 0; k < data_len + 4; k = k + 1)
                expected[(expected_bytes + k) % 262144] = frame[k];
            expected_bytes = expected_bytes + data_len + 4;
        end
    endtask

    // buffer model: one read slot in ten cycles, and a cell reaches the
    // port three cycles after its slot found cell_ready high
    integer sent_frames = 0, sent_offset = 0;
    integer slot_period = 10;
    integer slot_count = 0;
    reg     feed = 1'b1;
    reg [3:0] pipe_valid = 4'd0;
    integer after_ready_low = 0;
    integer cells_over_margin = 0;

    task load_cell;
        integer k, base, len, take;
        begin
            base = stored_start[sent_frames % 1024];
            len  = stored_len[sent_frames % 1024];
            take = (len - sent_offset > 32) ? 32 : len - sent_offset;
            cell_data = {256{1'bx}};
            for (k = 0; k < take; k = k + 1)
                cell_data[8 * k +: 8] = stored[(base + sent_offset + k) % 262144];
            cell_sof     = (sent_offset == 0);
            cell_eof     = (sent_offset + take == len);
            cell_bytes   = take;
            cell_rewrite = stored_rewrite[sent_frames % 1024];
            // the length on the bus counts an FCS, also for a host frame
            // that is stored without one
            cell_len     = (sent_offset == 0) ? (cell_rewrite ? len : len + 4) : 11'bx;
            sent_offset  = sent_offset + take;
            if (sent_offset == len) begin
                sent_frames = sent_frames + 1;
                sent_offset = 0;
            end
        end
    endtask

    always @(posedge clk) begin
        if (rst) begin
            pipe_valid <= 4'd0;
            slot_count <= 0;
        end else begin
            slot_count <= (slot_count + 1) % slot_period;
            pipe_valid <= {pipe_valid[2:0], feed && slot_count == 0 && cell_ready &&
                                            sent_frames < stored_frames};
        end
    end

    always @(negedge clk) begin
        cell_valid = 1'b0;
        if (pipe_valid[2] && !rst) begin
            load_cell;
            cell_valid = 1'b1;
        end
    end

    // the margin: at most four cells may arrive after cell_ready falls
    always @(posedge clk) begin
        if (cell_ready)
            after_ready_low <= 0;
        else if (cell_valid) begin
            after_ready_low <= after_ready_low + 1;
            if (after_ready_low >= 4)
                cells_over_margin <= cells_over_margin + 1;
        end
    end

    // rgmii receiver, sampling 2 ns after each edge as the PHY's own
    // transmit delay would
    reg [3:0] low_nibble;
    reg       tx_en_seen, tx_er_seen;
    reg [7:0] wire_frame [0:4095];
    integer   wire_len = 0;
    reg       in_wire_frame = 1'b0;
    integer   gap_cycles = 100;
    integer   min_gap = 1000;
    integer   wire_frames = 0, wire_good = 0, wire_errors = 0, er_frames = 0;
    reg       frame_had_er = 1'b0;
    integer   tx_start_cycle = 0;
    reg       frame_cut = 1'b0;

    task check_wire_frame;
        integer k, start, len;
        reg ok;
        begin
            start = expected_start[wire_frames % 1024];
            len   = expected_len[wire_frames % 1024];
            ok = (wire_len == len + 8);
            for (k = 0; k < 7 && ok; k = k + 1)
                if (wire_frame[k] !== 8'h55) ok = 1'b0;
            if (ok && wire_frame[7] !== 8'hD5) ok = 1'b0;
            for (k = 0; k < len && ok; k = k + 1)
                if (wire_frame[8 + k] !== expected[(start + k) % 262144]) begin
                    $display("  frame %0d byte %0d: %h, expected %h", wire_frames, k,
                             wire_frame[8 + k], expected[(start + k) % 262144]);
                    ok = 1'b0;
                end
            if (ok && !frame_had_er)
                wire_good = wire_good + 1;
            else if (!frame_had_er) begin
                wire_errors = wire_errors + 1;
                $display("  frame %0d: %0d bytes on the wire, expected %0d", wire_frames,
                         wire_len, len + 8);
            end
            if (frame_had_er)
                er_frames = er_frames + 1;
            wire_frames = wire_frames + 1;
        end
    endtask

    always @(posedge rgmii_txc) begin
        low_nibble = rgmii_txd;
        tx_en_seen = rgmii_tx_ctl;
    end

    always @(negedge rgmii_txc) begin
        tx_er_seen = rgmii_tx_ctl ^ tx_en_seen;
        if (tx_en_seen) begin
            if (!in_wire_frame) begin
                if (gap_cycles < min_gap)
                    min_gap = gap_cycles;
                in_wire_frame = 1'b1;
                wire_len = 0;
                frame_had_er = 1'b0;
                tx_start_cycle = cycle;
            end
            wire_frame[wire_len % 4096] = {rgmii_txd, low_nibble};
            wire_len = wire_len + 1;
            if (tx_er_seen)
                frame_had_er = 1'b1;
        end else begin
            if (in_wire_frame) begin
                if (!frame_cut)
                    check_wire_frame;
                gap_cycles = 0;
            end
            in_wire_frame = 1'b0;
            gap_cycles = gap_cycles + 1;
        end
    end

    // counters
    integer counted_frames = 0, counted_bytes = 0;
    always @(posedge clk) begin
        if (cnt_tx_frame) begin
            counted_frames <= counted_frames + 1;
            counted_bytes  <= counted_bytes + cnt_tx_bytes;
        end
    end

    integer failures = 0;

    task report(input ok, input [8*40-1:0] name);
        begin
            if (ok)
                $display("PASS egress:%0s", name);
            else begin
                $display("FAIL egress:%0s", name);
                failures = failures + 1;
            end
        end
    endtask

    task drain;
        integer guard;
        begin
            guard = 0;
            while ((wire_frames < stored_frames || in_wire_frame) && guard < 200000) begin
                @(posedge clk);
                guard = guard + 1;
            end
            repeat (30) @(posedge clk);
        end
    endtask

    integer good_before, frames_before, bytes_before, n, total;
    integer random_seed = 11;
    reg [31:0] check_crc;

    initial begin
        check_crc = 32'hFFFFFFFF;
        for (i = 0; i < 9; i = i + 1)
            check_crc = crc_byte(check_crc, 8'h31 + i);
        report(~check_crc == 32'hCBF43926, "reference_crc_check_value");

        repeat (5) @(posedge clk);
        report(!cell_ready, "not_ready_in_reset");
        @(negedge clk) rst = 1'b0;

        // single frames
        good_before = wire_good;
        queue_frame(64, 1'b1, 1, 8'd64);
        drain;
        report(wire_good == good_before + 1, "rewrite_64");
        good_before = wire_good;
        queue_frame(1518, 1'b1, 2, 8'd2);
        drain;
        report(wire_good == good_before + 1, "rewrite_1518");
        good_before = wire_good;
        queue_frame(60, 1'b0, 3, 8'd7);
        drain;
        report(wire_good == good_before + 1, "host_60_fcs_appended");
        good_before = wire_good;
        queue_frame(1514, 1'b0, 4, 8'd1);
        drain;
        report(wire_good == good_before + 1, "host_1514_not_rewritten");

        // lengths around the cell and word edges, back to back
        good_before   = wire_good;
        frames_before = counted_frames;
        bytes_before  = counted_bytes;
        total = 0;
        min_gap = 1000;
        feed = 1'b0;
        for (n = 0; n < 24; n = n + 1) begin
            queue_frame(64 + n, n % 3 != 2, 10 + n, 8'd3 + n);
            total = total + ((n % 3 != 2) ? 64 + n : 68 + n);
        end
        feed = 1'b1;
        drain;
        report(wire_good == good_before + 24, "back_to_back_lengths_64_to_87");
        report(min_gap == 12, "gap_twelve_bytes");
        report(counted_frames == frames_before + 24 && counted_bytes == bytes_before + total,
               "tx_counters");

        // checksum update across many header values
        good_before = wire_good;
        for (n = 0; n < 200; n = n + 1)
            queue_frame(64 + (n % 40), 1'b1, 100 + n * 7, 8'd2 + n);
        drain;
        report(wire_good == good_before + 200, "checksum_update_200_headers");

        // random lengths and kinds, cells at random spacing up to 30 cycles
        good_before = wire_good;
        frames_before = counted_frames;
        feed = 1'b0;
        for (n = 0; n < 150; n = n + 1) begin
            if ({$random(random_seed)} % 3 == 0)
                queue_frame(1 + {$random(random_seed)} % 1514, 1'b0, 500 + n, 8'd9);
            else
                queue_frame(64 + {$random(random_seed)} % 1455, 1'b1, 500 + n,
                            8'd2 + {$random(random_seed)} % 250);
        end
        feed = 1'b1;
        while (sent_frames < stored_frames) begin
            slot_period = 10 + {$random(random_seed)} % 21;
            repeat (200) @(posedge clk);
        end
        slot_period = 10;
        drain;
        report(wire_good == good_before + 150 && counted_frames == frames_before + 150 &&
               er_frames == 0, "random_150_frames");

        // a flood of long frames fills the fifo and exercises cell_ready
        good_before = wire_good;
        for (n = 0; n < 12; n = n + 1)
            queue_frame(1518 - n * 100, 1'b1, 300 + n, 8'd64);
        drain;
        report(wire_good == good_before + 12 && cells_over_margin == 0, "flood_long_frames");

        // transmit starts before a long frame is complete
        good_before = wire_good;
        queue_frame(1518, 1'b1, 400, 8'd64);
        n = cycle;
        while (!in_wire_frame) @(posedge clk);
        report(sent_frames < stored_frames && cycle - n < 100, "start_before_frame_complete");
        drain;
        report(wire_good == good_before + 1 && er_frames == 0, "no_underrun_at_slot_rate");

        // cells far slower than the wire: the underrun is marked with TX_ER
        slot_period = 100;
        queue_frame(600, 1'b1, 401, 8'd64);
        drain;
        report(er_frames == 1, "underrun_marked_with_tx_er");
        slot_period = 10;

        // reset in the middle of a frame, then a frame in the first cycle
        // that cell_ready allows
        queue_frame(1000, 1'b1, 402, 8'd64);
        while (!in_wire_frame) @(posedge clk);
        repeat (100) @(posedge clk);
        frame_cut = 1'b1;
        @(negedge clk) rst = 1'b1;
        sent_frames = stored_frames;
        sent_offset = 0;
        repeat (4) @(posedge clk);
        report(!cell_ready, "not_ready_during_reset");
        @(negedge clk) rst = 1'b0;
        repeat (20) @(posedge clk);
        report(!in_wire_frame, "reset_stops_transmit");
        frame_cut = 1'b0;
        wire_frames = stored_frames;
        good_before = wire_good;
        queue_frame(100, 1'b1, 403, 8'd64);
        drain;
        report(wire_good == good_before + 1, "good_frame_after_reset");

        $display("DONE egress failures=%0d", failures);
        $finish;
    end

    initial begin
        #(64'd100000000000);
        $display("FAIL egress:timeout");
        $finish;
    end

endmodule

`default_nettype wire
