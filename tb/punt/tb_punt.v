`timescale 1ns/1ps
`default_nettype none

module tb_punt;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #4 clk = ~clk;

    reg          cell_valid = 0, cell_sof = 0, cell_eof = 0;
    reg  [255:0] cell_data = 0;
    reg  [5:0]   cell_bytes = 0;
    reg  [10:0]  cell_len = 0;
    reg  [10:0]  head_len = 0;
    reg  [2:0]   cell_port = 0;
    reg  [4:0]   cell_reason = 0;
    wire         cell_ready;
    wire         htx_valid, htx_sof, htx_eof;
    wire [255:0] htx_data;
    wire [10:0]  htx_len;
    wire [7:0]   htx_mask;
    reg          htx_ready = 0;
    reg  [15:0]  cfg_punt_rate = 16'd128;
    reg  [23:0]  cfg_punt_burst = 24'd2000;
    wire [31:0]  punt_status, punt_data;
    reg          punt_data_rd = 0, punt_pop = 0;
    reg          htx_data_wr = 0, htx_ctrl_wr = 0;
    reg  [31:0]  htx_wdata = 0, htx_ctrl = 0;
    wire         htx_busy;
    wire         cnt_punt_rate_drop, cnt_punt_frame, cnt_host_tx;

    mfib_punt dut (
        .clk(clk), .rst(rst),
        .cell_valid(cell_valid), .cell_data(cell_data), .cell_sof(cell_sof), .cell_eof(cell_eof),
        .cell_bytes(cell_bytes), .cell_len(cell_len), .cell_port(cell_port), .cell_reason(cell_reason),
        .cell_ready(cell_ready), .head_len(head_len),
        .htx_valid(htx_valid), .htx_data(htx_data), .htx_sof(htx_sof), .htx_eof(htx_eof),
        .htx_len(htx_len), .htx_mask(htx_mask), .htx_ready(htx_ready),
        .cfg_punt_rate(cfg_punt_rate), .cfg_punt_burst(cfg_punt_burst),
        .punt_status(punt_status), .punt_data(punt_data),
        .punt_data_rd(punt_data_rd), .punt_pop(punt_pop),
        .htx_data_wr(htx_data_wr), .htx_wdata(htx_wdata),
        .htx_ctrl_wr(htx_ctrl_wr), .htx_ctrl(htx_ctrl), .htx_busy(htx_busy),
        .cnt_punt_rate_drop(cnt_punt_rate_drop), .cnt_punt_frame(cnt_punt_frame),
        .cnt_host_tx(cnt_host_tx)
    );

    integer errors = 0;
    integer rate_drops = 0, frames_in = 0, host_sent = 0;

    always @(posedge clk) begin
        if (cnt_punt_rate_drop) rate_drops = rate_drops + 1;
        if (cnt_punt_frame)     frames_in  = frames_in + 1;
        if (cnt_host_tx)        host_sent  = host_sent + 1;
    end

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

    function [7:0] frame_byte;
        input integer id;
        input integer index;
        frame_byte = (id * 53 + index * 7 + (index >> 4)) & 8'hff;
    endfunction

    // one frame as the buffer sends it: its length on head_len, which the
    // ready follows four cycles later, and a cell every spacing cycles
    // once the ready is seen. offer_frame gives up after wait_limit cycles.
    integer x, k, c;
    integer spacing = 10;
    integer wait_limit = 1000000;
    reg     offered;

    task offer_frame;
        input integer id;
        input integer len;
        input [2:0]   port;
        input [4:0]   reason;
        integer waited;
        begin
            head_len <= len;
            repeat (5) @(posedge clk);
            waited = 0;
            while (!cell_ready && waited < wait_limit) begin
                @(posedge clk);
                waited = waited + 1;
            end
            offered = cell_ready;
            if (offered)
                send_cells(id, len, port, reason);
        end
    endtask

    // send_frame waits without a limit and shows a new length only when it
    // differs, so a caller that sets head_len ahead keeps its timing
    task send_frame;
        input integer id;
        input integer len;
        input [2:0]   port;
        input [4:0]   reason;
        begin
            if (head_len != len) begin
                head_len <= len;
                repeat (5) @(posedge clk);
            end
            while (!cell_ready)
                @(posedge clk);
            send_cells(id, len, port, reason);
        end
    endtask

    task send_cells;
        input integer id;
        input integer len;
        input [2:0]   port;
        input [4:0]   reason;
        integer cells;
        begin
            cells = (len + 31) / 32;
            for (c = 0; c < cells; c = c + 1) begin
                for (k = 0; k < 32; k = k + 1)
                    cell_data[8*k +: 8] <= frame_byte(id, 32 * c + k);
                cell_valid  <= 1'b1;
                cell_sof    <= (c == 0);
                cell_eof    <= (c == cells - 1);
                cell_bytes  <= (c == cells - 1) ? len - 32 * c : 32;
                cell_len    <= len;
                cell_port   <= port;
                cell_reason <= reason;
                @(posedge clk);
                cell_valid <= 1'b0;
                repeat (spacing - 1) @(posedge clk);
            end
        end
    endtask

    // host reads the head frame and checks it against its pattern
    integer bad_bytes;
    reg [31:0] word;
    task read_words;
        input integer id;
        input integer first;
        input integer len;
        integer w;
        begin
            bad_bytes = 0;
            for (w = first; w < (len + 3) / 4; w = w + 1) begin
                word = punt_data;
                for (k = 0; k < 4; k = k + 1)
                    if (4 * w + k < len && word[31-8*k -: 8] !== frame_byte(id, 4 * w + k))
                        bad_bytes = bad_bytes + 1;
                punt_data_rd <= 1'b1;
                @(posedge clk);
                punt_data_rd <= 1'b0;
                repeat (3) @(posedge clk);
            end
        end
    endtask

    task read_frame;
        input integer id;
        input integer len;
        begin
            read_words(id, 0, len);
            punt_pop <= 1'b1;
            @(posedge clk);
            punt_pop <= 1'b0;
            repeat (4) @(posedge clk);
        end
    endtask

    // reads of PUNT_DATA with no frame queued, gap cycles apart
    task empty_reads;
        input integer count;
        input integer gap;
        integer n;
        begin
            for (n = 0; n < count; n = n + 1) begin
                punt_data_rd <= 1'b1;
                @(posedge clk);
                punt_data_rd <= 1'b0;
                repeat (gap - 1) @(posedge clk);
            end
        end
    endtask

    integer sent, accepted_ok, data_ok, i, cells_seen, host_bad, status_ok;
    reg     saw_not_ready;

    initial begin
        repeat (4) @(posedge clk);
        rst <= 1'b0;
        repeat (4) @(posedge clk);

        // the bucket starts full at 2,000 bytes and gains 128 bytes every 128
        // cycles, so of four 700-byte frames 220 cycles apart the fourth finds
        // 540 bytes and is dropped
        for (i = 0; i < 4; i = i + 1)
            send_frame(i, 700, 3'd5, 5'd6);
        repeat (20) @(posedge clk);
        check("bucket_accepts_within_burst", frames_in == 3);
        check("bucket_drops_over_rate", rate_drops == 1);
        check("punt_status_fields", punt_status == {8'd3, 5'd6, 3'd5, 5'd0, 11'd700});

        data_ok = 1;
        for (i = 0; i < 3; i = i + 1) begin
            read_frame(i, 700);
            if (bad_bytes != 0)
                data_ok = 0;
        end
        check("punt_data_bytes", data_ok == 1);
        check("punt_pop_empties", punt_status == 32'd0);

        // the memory holds 2,048 words, so eight 1,000-byte frames of 250
        // words fit and the ninth waits; nothing is dropped with a large
        // bucket
        cfg_punt_burst = 24'd1000000;
        cfg_punt_rate  = 16'd60000;
        repeat (130) @(posedge clk);
        rate_drops = 0;
        frames_in = 0;
        wait_limit = 200;
        accepted_ok = 0;
        for (i = 10; i < 19; i = i + 1) begin
            offer_frame(i, 1000, 3'd1, 5'd2);
            if (offered)
                accepted_ok = accepted_ok + 1;
        end
        repeat (20) @(posedge clk);
        check("pq_ready_falls_when_full", accepted_ok == 8 && frames_in == 8 && rate_drops == 0);

        // 48 words are left, so a 200-byte frame waits and a 192-byte one fits
        offer_frame(20, 200, 3'd1, 5'd2);
        saw_not_ready = !offered;
        offer_frame(21, 192, 3'd1, 5'd2);
        repeat (20) @(posedge clk);
        check("head_length_decides_room", saw_not_ready && offered && frames_in == 9);
        status_ok = (punt_status[31:24] == 8'd9);
        check("punt_frames_queued", status_ok);
        data_ok = 1;
        for (i = 10; i < 18; i = i + 1) begin
            read_frame(i, 1000);
            if (bad_bytes != 0)
                data_ok = 0;
        end
        read_frame(21, 192);
        if (bad_bytes != 0)
            data_ok = 0;
        check("punt_data_after_wrap", data_ok == 1 && cell_ready && punt_status == 32'd0);

        // 32 frames of 256 bytes fill the memory exactly and the 33rd waits
        accepted_ok = 0;
        for (i = 50; i < 83; i = i + 1) begin
            offer_frame(i, 256, 3'd3, 5'd6);
            if (offered)
                accepted_ok = accepted_ok + 1;
        end
        repeat (20) @(posedge clk);
        check("memory_fills_exactly", accepted_ok == 32 && punt_status[31:24] == 8'd32);
        data_ok = 1;
        for (i = 50; i < 82; i = i + 1) begin
            read_frame(i, 256);
            if (bad_bytes != 0)
                data_ok = 0;
        end
        check("full_memory_read_back", data_ok == 1 && punt_status == 32'd0);

        // frames of 60 bytes take 15 words each, so the 128 descriptors run
        // out before the memory does
        accepted_ok = 0;
        for (i = 100; i < 229; i = i + 1) begin
            offer_frame(i, 60, 3'd0, 5'd2);
            if (offered)
                accepted_ok = accepted_ok + 1;
        end
        repeat (20) @(posedge clk);
        check("descriptors_all_used", accepted_ok == 128 && punt_status[31:24] == 8'd128);
        data_ok = 1;
        for (i = 100; i < 228; i = i + 1) begin
            read_frame(i, 60);
            if (bad_bytes != 0)
                data_ok = 0;
        end
        check("descriptors_read_back", data_ok == 1 && punt_status == 32'd0);
        wait_limit = 1000000;

        // host transmit of 100 bytes to ports 0 and 2
        for (i = 0; i < 25; i = i + 1) begin
            htx_wdata   <= {frame_byte(99, 4*i), frame_byte(99, 4*i+1), frame_byte(99, 4*i+2), frame_byte(99, 4*i+3)};
            htx_data_wr <= 1'b1;
            @(posedge clk);
        end
        htx_data_wr <= 1'b0;
        htx_ctrl    <= 32'h0005_0064;
        htx_ctrl_wr <= 1'b1;
        @(posedge clk);
        htx_ctrl_wr <= 1'b0;
        @(posedge clk);
        check("host_tx_busy", htx_busy == 1'b1);
        cells_seen = 0;
        host_bad = 0;
        for (i = 0; i < 400 && htx_busy; i = i + 1) begin
            htx_ready <= (i % 10 == 9);
            @(negedge clk);
            if (htx_valid && htx_ready) begin
                if (htx_sof != (cells_seen == 0) || htx_eof != (cells_seen == 3) ||
                    htx_len != 11'd100 || htx_mask != 8'h05)
                    host_bad = host_bad + 1;
                for (k = 0; k < 32; k = k + 1)
                    if (32 * cells_seen + k < 100 && htx_data[8*k +: 8] !== frame_byte(99, 32 * cells_seen + k))
                        host_bad = host_bad + 1;
                cells_seen = cells_seen + 1;
            end
            @(posedge clk);
        end
        htx_ready <= 1'b0;
        repeat (3) @(posedge clk);
        check("host_tx_cells", cells_seen == 4 && host_bad == 0);
        check("host_tx_done", htx_busy == 1'b0 && host_sent == 1);

        // nine cycles between cells is the least the unit takes
        spacing = 9;
        send_frame(40, 333, 3'd2, 5'd7);
        repeat (20) @(posedge clk);
        read_frame(40, 333);
        check("cells_nine_cycles_apart", bad_bytes == 0 && punt_status == 32'd0);
        spacing = 10;

        // a frame decided two cycles before the refill is formed is charged
        // with the refill, after the cap: 2,000 + 300 is capped at 2,000,
        // less 500
        cfg_punt_rate  = 16'd300;
        cfg_punt_burst = 24'd2000;
        head_len <= 500;
        repeat (1000) @(posedge clk);
        @(negedge clk);
        while (dut.tick != 7'd123)
            @(negedge clk);
        fork
            send_frame(41, 500, 3'd4, 5'd6);
            begin
                @(negedge clk);
                while (dut.tick != 7'd0)
                    @(negedge clk);
                check("charge_lands_with_refill", dut.tokens == 24'd1500);
            end
        join
        repeat (20) @(posedge clk);
        read_frame(41, 500);

        // lowering PUNT_BURST below a pending charge empties the bucket
        // and does not wrap it
        head_len <= 1200;
        repeat (1000) @(posedge clk);
        @(negedge clk);
        while (dut.tick != 7'd123)
            @(negedge clk);
        fork
            send_frame(42, 1200, 3'd4, 5'd6);
            begin
                @(negedge clk);
                cfg_punt_burst = 24'd100;
                while (dut.tick != 7'd0)
                    @(negedge clk);
                check("lowered_burst_empties", dut.tokens == 24'd0);
            end
        join
        repeat (20) @(posedge clk);
        read_frame(42, 1200);
        cfg_punt_burst = 24'd2000;

        // reads with no frame queued, after a reset and after the last
        // frame is popped, leave the position where the next frame starts
        rst <= 1'b1;
        repeat (4) @(posedge clk);
        rst <= 1'b0;
        repeat (4) @(posedge clk);
        empty_reads(3, 4);
        empty_reads(3, 1);
        status_ok = (punt_status == 32'd0);
        send_frame(60, 100, 3'd6, 5'd7);
        repeat (20) @(posedge clk);
        read_frame(60, 100);
        check("empty_read_after_reset", status_ok && bad_bytes == 0 && punt_status == 32'd0);

        send_frame(61, 130, 3'd6, 5'd7);
        repeat (20) @(posedge clk);
        read_words(61, 0, 130);
        punt_pop     <= 1'b1;
        @(posedge clk);
        punt_pop     <= 1'b0;
        punt_data_rd <= 1'b1;
        @(posedge clk);
        punt_data_rd <= 1'b0;
        empty_reads(2, 1);
        empty_reads(3, 4);
        status_ok = (punt_status == 32'd0);
        send_frame(62, 70, 3'd6, 5'd7);
        repeat (20) @(posedge clk);
        read_frame(62, 70);
        check("empty_read_after_pop", status_ok && bad_bytes == 0 && punt_status == 32'd0);

        // with a second frame queued, a read in the cycle after a pop
        // reads that frame's first word and moves on to its second
        send_frame(63, 64, 3'd6, 5'd7);
        send_frame(64, 96, 3'd6, 5'd7);
        repeat (20) @(posedge clk);
        read_words(63, 0, 8);
        data_ok = (bad_bytes == 0);
        punt_pop     <= 1'b1;
        @(posedge clk);
        punt_pop     <= 1'b0;
        punt_data_rd <= 1'b1;
        @(posedge clk);
        punt_data_rd <= 1'b0;
        repeat (3) @(posedge clk);
        status_ok = (punt_status[31:24] == 8'd1 && punt_status[10:0] == 11'd96);
        read_words(64, 1, 96);
        check("data_read_right_after_pop", data_ok && status_ok && bad_bytes == 0);
        punt_pop <= 1'b1;
        @(posedge clk);
        punt_pop <= 1'b0;
        repeat (4) @(posedge clk);

        if ($test$plusargs("bad_spacing")) begin
            spacing = 8;
            send_frame(43, 200, 3'd1, 5'd2);
        end

        if (errors == 0)
            $display("tb_punt: all checks passed");
        $finish;
    end

    initial begin
        #20000000;
        $display("FAIL tb_punt_timeout");
        $finish;
    end

endmodule

`default_nettype wire
