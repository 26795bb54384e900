`default_nettype none
`include "mfib_defs.vh"

module tb_parser;

    reg clk = 1'b0;
    always #4000 clk = ~clk;

    reg        rst = 1'b1;
    reg        rx_valid = 1'b0, rx_sop = 1'b0, rx_eop = 1'b0, rx_data_ok = 1'b0;
    reg  [7:0] rx_data = 8'd0;
    reg  [1:0] rx_status = 2'd0;
    reg        slot_valid = 1'b0;
    reg  [2:0] slot = 3'd0;
    reg        key_ready = 1'b1;
    wire       cls_valid, key_valid;
    wire [4:0] cls_reason;
    wire [2:0] cls_slot;
    wire [77:0] key;

    mfib_parser #(.PORT(5)) dut (
        .clk(clk), .rst(rst),
        .rx_valid(rx_valid), .rx_sop(rx_sop), .rx_eop(rx_eop), .rx_data_ok(rx_data_ok),
        .rx_data(rx_data), .rx_status(rx_status),
        .slot_valid(slot_valid), .slot(slot),
        .cls_valid(cls_valid), .cls_reason(cls_reason), .cls_slot(cls_slot),
        .key_valid(key_valid), .key(key), .key_ready(key_ready)
    );

    integer cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    // frame under construction
    reg [7:0] frame [0:2047];
    integer   frame_len;
    integer   i;

    task put16(input integer at, input [15:0] value);
        begin
            frame[at]     = value[15:8];
            frame[at + 1] = value[7:0];
        end
    endtask

    task put32(input integer at, input [31:0] value);
        begin
            put16(at, value[31:16]);
            put16(at + 2, value[15:0]);
        end
    endtask

    function [15:0] header_checksum(input integer ihl);
        reg [31:0] sum;
        integer k;
        begin
            sum = 0;
            for (k = 0; k < ihl * 4; k = k + 2)
                sum = sum + {frame[14 + k], frame[15 + k]};
            while (sum[31:16] != 0)
                sum = sum[15:0] + sum[31:16];
            header_checksum = ~sum[15:0];
        end
    endfunction

    // a valid multicast frame of the given length; the caller edits fields
    // and then calls seal to set the checksum
    task make_frame(input integer length, input [31:0] src, input [31:0] dst,
                    input [7:0] ttl, input [7:0] protocol, input integer ihl);
        begin
            frame_len = length;
            for (i = 0; i < length; i = i + 1)
                frame[i] = i * 7 + 3;
            frame[0] = 8'h01; frame[1] = 8'h00; frame[2] = 8'h5E;
            frame[3] = {1'b0, dst[22:16]}; frame[4] = dst[15:8]; frame[5] = dst[7:0];
            put32(6, 32'h02AABBCC); put16(10, 16'hDD01);
            put16(12, 16'h0800);
            frame[14] = {4'd4, ihl[3:0]};
            frame[15] = 8'h00;
            put16(16, length - 18);
            put16(18, 16'h1234);
            put16(20, 16'h0000);
            frame[22] = ttl;
            frame[23] = protocol;
            put16(24, 16'h0000);
            put32(26, src);
            put32(30, dst);
        end
    endtask

    task seal(input integer ihl);
        begin
            put16(24, 16'h0000);
            put16(24, header_checksum(ihl));
        end
    endtask

    // stream driver
    integer eop_cycle, sop_cycle, byte63_cycle;
    integer next_slot = 0;
    reg     give_slot = 1'b1;
    integer byte_gap = 0;
    integer sent_slot;

    task send(input [1:0] status, input abort);
        integer k, g;
        begin
            byte63_cycle = -100;
            for (k = 0; k < frame_len; k = k + 1) begin
                @(negedge clk);
                rx_valid   = 1'b1;
                rx_sop     = (k == 0);
                rx_eop     = (k == frame_len - 1) && !abort;
                rx_data_ok = 1'b1;
                rx_data    = frame[k];
                rx_status  = rx_eop ? status : 2'd0;
                if (rx_sop)
                    sop_cycle = cycle;
                if (k == 63)
                    byte63_cycle = cycle;
                if (rx_eop)
                    eop_cycle = cycle;
                for (g = 0; g < byte_gap && k < frame_len - 1; g = g + 1) begin
                    @(negedge clk);
                    rx_valid = 1'b0; rx_sop = 1'b0; rx_eop = 1'b0;
                end
            end
            if (abort) begin
                @(negedge clk);
                rx_valid   = 1'b1;
                rx_sop     = 1'b0;
                rx_eop     = 1'b1;
                rx_data_ok = 1'b0;
                rx_status  = `MFIB_RXST_ABORT;
                eop_cycle  = cycle;
            end
            @(negedge clk);
            rx_valid = 1'b0; rx_sop = 1'b0; rx_eop = 1'b0; rx_data_ok = 1'b0;
            rx_status = 2'd0;
        end
    endtask

    // buffer model: the slot is presented only in the cycle after sop, with
    // noise on the other cycles so that the capture cycle is checked
    reg sop_seen = 1'b0;
    always @(posedge clk) sop_seen <= rx_valid && rx_sop;
    always @(negedge clk) begin
        if (sop_seen) begin
            slot_valid = give_slot;
            slot       = next_slot[2:0];
            sent_slot  = next_slot;
            next_slot  = next_slot + 1;
        end else begin
            slot_valid = ~give_slot;
            slot       = ~next_slot[2:0];
        end
    end

    // class monitor
    integer cls_count = 0;
    integer cls_cycle;
    reg [4:0] got_reason;
    reg [2:0] got_slot;

    always @(posedge clk) begin
        if (cls_valid) begin
            cls_count  <= cls_count + 1;
            cls_cycle  <= cycle;
            got_reason <= cls_reason;
            got_slot   <= cls_slot;
        end
    end

    // key monitor: the key must hold still until it is taken
    integer    keys_taken = 0;
    integer    key_cycle;
    reg [77:0] last_key, held_key;
    reg        key_was_waiting = 1'b0;
    integer    key_errors = 0;

    always @(posedge clk) begin
        if (key_was_waiting && !rst && (!key_valid || key !== held_key))
            key_errors <= key_errors + 1;
        key_was_waiting <= key_valid && !key_ready;
        held_key        <= key;
        if (key_valid && key_ready) begin
            keys_taken <= keys_taken + 1;
            last_key   <= key;
            key_cycle  <= cycle;
        end
    end

    integer failures = 0;

    task report(input ok, input [8*40-1:0] name);
        begin
            if (ok)
                $display("PASS parser:%0s", name);
            else begin
                $display("FAIL parser:%0s", name);
                failures = failures + 1;
            end
        end
    endtask

    // send one frame and check its class, timing and key
    // A frame classed lookup, or lookup with the length marker, has sent
    // its key two cycles after byte 63 was on the inputs, so with
    // key_ready high the key is taken in the cycle after that.
    function key_class(input [4:0] reason);
        key_class = (reason == `MFIB_RSN_LOOKUP) || (reason == `MFIB_RSN_LOOKUP_BAD_LENGTH);
    endfunction

    task check(input [8*40-1:0] name, input [1:0] status, input abort, input [4:0] reason);
        integer before, keys_before;
        reg ok;
        begin
            before      = cls_count;
            keys_before = keys_taken;
            send(status, abort);
            repeat (6) @(negedge clk);
            ok = (cls_count == before + 1) && (got_reason == reason) &&
                 (got_slot == sent_slot[2:0]) && (cls_cycle - eop_cycle == 4);
            if (key_class(reason) && key_ready)
                ok = ok && (keys_taken == keys_before + 1) &&
                     (key_cycle - byte63_cycle == 3) &&
                     (last_key == {3'd5, sent_slot[2:0], frame[22],
                                   frame[26], frame[27], frame[28], frame[29],
                                   frame[30][3:0], frame[31], frame[32], frame[33], 4'd0});
            else if (key_ready)
                ok = ok && (keys_taken == keys_before);
            if (!ok)
                $display("  %0s: classes %0d reason %0d slot %0d/%0d delay %0d keys %0d key at byte 63 + %0d",
                         name, cls_count - before, got_reason, got_slot, sent_slot,
                         cls_cycle - eop_cycle, keys_taken - keys_before, key_cycle - byte63_cycle);
            report(ok, name);
        end
    endtask


    // reference classifier, written from the class table rule by rule
    // A frame whose header class is lookup sends its key when it has a
    // byte 63, and its class is then lookup, or the length marker when it
    // fails the frame-length rule. Otherwise the table applies in full,
    // with NO_CONTEXT for lookup when key_free is clear at the due point.
    function [4:0] reference_class(input [1:0] status, input abort, input key_free);
        integer    ihl, total, k;
        reg [31:0] sum, dst;
        reg        header_lookup, key_due, length_short;
        begin
            ihl   = frame[14][3:0];
            total = {frame[16], frame[17]};
            dst   = {frame[30], frame[31], frame[32], frame[33]};
            sum   = 0;
            for (k = 0; k < ihl * 4; k = k + 2)
                sum = sum + {frame[14 + k], frame[15 + k]};
            while (sum[31:16] != 0)
                sum = sum[15:0] + sum[31:16];
            header_lookup = !({frame[12], frame[13]} != 16'h0800 || frame[14][7:4] != 4'd4) &&
                            !(!frame[0][0] || {frame[0], frame[1], frame[2], frame[3], frame[4],
                                               frame[5]} == 48'hFFFFFFFFFFFF) &&
                            !(ihl < 5 || total < ihl * 4) && sum[15:0] == 16'hFFFF &&
                            !(dst[31:28] != 4'hE || {frame[0], frame[1], frame[2]} != 24'h01005E ||
                              {frame[3], frame[4], frame[5]} != {1'b0, dst[22:0]}) &&
                            frame[23] != 8'd2 && frame[23] != 8'd103 &&
                            dst[31:8] != 24'hE00000 && frame[22] > 8'd1 && ihl == 5;
            key_due       = header_lookup && frame_len >= 64;
            length_short  = frame_len < 14 + total + 4;
            if (key_due && key_free)
                reference_class = length_short ? `MFIB_RSN_LOOKUP_BAD_LENGTH : `MFIB_RSN_LOOKUP;
            else if (abort)
                reference_class = `MFIB_RSN_RX_ABORT;
            else if (status == `MFIB_RXST_OVF)
                reference_class = `MFIB_RSN_FIFO_OVERFLOW;
            else if (status == `MFIB_RXST_FCS)
                reference_class = `MFIB_RSN_BAD_FCS;
            else if (frame_len < 64)
                reference_class = `MFIB_RSN_RUNT;
            else if (frame_len > 1518)
                reference_class = `MFIB_RSN_GIANT;
            else if ({frame[12], frame[13]} != 16'h0800 || frame[14][7:4] != 4'd4)
                reference_class = `MFIB_RSN_NON_IPV4;
            else if (!frame[0][0] || {frame[0], frame[1], frame[2], frame[3], frame[4],
                                      frame[5]} == 48'hFFFFFFFFFFFF)
                reference_class = `MFIB_RSN_UNICAST;
            else if (ihl < 5 || total < ihl * 4 || frame_len < 14 + total + 4)
                reference_class = `MFIB_RSN_BAD_LENGTH;
            else if (sum[15:0] != 16'hFFFF)
                reference_class = `MFIB_RSN_HDR_CSUM;
            else if (dst[31:28] != 4'hE || {frame[0], frame[1], frame[2]} != 24'h01005E ||
                     {frame[3], frame[4], frame[5]} != {1'b0, dst[22:0]})
                reference_class = `MFIB_RSN_BAD_DA;
            else if (frame[23] == 8'd2)
                reference_class = `MFIB_RSN_PUNT_IGMP;
            else if (frame[23] == 8'd103)
                reference_class = `MFIB_RSN_PUNT_PIM;
            else if (dst[31:8] == 24'hE00000)
                reference_class = `MFIB_RSN_PUNT_LINK_LOCAL;
            else if (frame[22] <= 8'd1)
                reference_class = `MFIB_RSN_TTL;
            else if (ihl > 5)
                reference_class = `MFIB_RSN_PUNT_OPTIONS;
            else if (key_due && !key_free)
                reference_class = `MFIB_RSN_NO_CONTEXT;
            else
                reference_class = `MFIB_RSN_LOOKUP;
        end
    endfunction

    // random frames against the reference, each with a few faults
    integer    seed = 1;
    integer    random_failures, random_length, random_ihl, pick, pick2, k;
    integer    random_lookups = 0;
    reg [31:0] class_seen = 32'd0;
    reg [1:0]  random_status;
    reg        random_abort;
    reg [31:0] random_dst;
    reg [7:0]  protocols [0:3];
    reg [7:0]  ttls [0:3];

    task random_frames(input integer count);
        integer n;
        begin
            protocols[0] = 8'd17; protocols[1] = 8'd2; protocols[2] = 8'd103; protocols[3] = 8'd6;
            ttls[0] = 8'd64; ttls[1] = 8'd1; ttls[2] = 8'd0; ttls[3] = 8'd2;
            random_failures = 0;
            for (n = 0; n < count; n = n + 1) begin
                pick = {$random(seed)} % 8;
                random_length = (pick == 0) ? 20 + {$random(seed)} % 44 :
                                (pick == 1) ? 1519 + {$random(seed)} % 80 :
                                (pick == 2) ? 1400 + {$random(seed)} % 119 :
                                (pick == 3) ? 56 + {$random(seed)} % 16 :
                                64 + {$random(seed)} % 100;
                pick = {$random(seed)} % 16;
                random_ihl = (pick == 0) ? {$random(seed)} % 16 : (pick == 1) ? 6 : 5;
                random_dst = $random(seed);
                pick = {$random(seed)} % 8;
                if (pick == 1)
                    random_dst = {24'hE00000, random_dst[7:0]};
                else if (pick != 0)
                    random_dst = {4'hE, random_dst[27:0]};
                pick  = {$random(seed)} % 16;
                pick2 = {$random(seed)} % 16;
                make_frame(random_length, $random(seed), random_dst,
                           (pick < 4) ? ttls[pick] : 8'd64,
                           (pick2 < 4) ? protocols[pick2] : 8'd17, random_ihl);
                pick = {$random(seed)} % 16;
                if (pick == 0) put16(16, {$random(seed)} % 200);
                if (pick == 1) put16(16, random_length - 18 + 1);
                pick = {$random(seed)} % 16;
                if (pick == 0) put16(12, $random(seed));
                if (pick == 1) frame[14] = {4'd6, frame[14][3:0]};
                if (pick == 2) frame[0] = 8'h00;
                if (pick == 3) frame[4] = frame[4] ^ 8'h01;
                if (pick == 4) put32(0, 32'hFFFFFFFF);
                if (pick == 4) put16(4, 16'hFFFF);
                seal(random_ihl);
                if ({$random(seed)} % 12 == 0 && random_ihl != 0) begin
                    k = 14 + {$random(seed)} % (random_ihl * 4);
                    frame[k] = frame[k] ^ (8'd1 << ({$random(seed)} % 8));
                end
                random_status = ({$random(seed)} % 16 == 0) ? 2'd1 + {$random(seed)} % 2 : 2'd0;
                random_abort  = ({$random(seed)} % 16 == 0);
                check_random(random_status, random_abort);
            end
        end
    endtask

    task check_random(input [1:0] status, input abort);
        integer before, keys_before;
        reg [4:0] want;
        begin
            want        = reference_class(status, abort, 1'b1);
            class_seen[want] = 1'b1;
            if (key_class(want))
                random_lookups = random_lookups + 1;
            before      = cls_count;
            keys_before = keys_taken;
            send(status, abort);
            repeat (6) @(negedge clk);
            if (cls_count != before + 1 || got_reason != want ||
                keys_taken != keys_before + key_class(want) ||
                (key_class(want) && (key_cycle - byte63_cycle != 3 || last_key[71:0] !=
                    {frame[22], frame[26], frame[27], frame[28], frame[29],
                     frame[30][3:0], frame[31], frame[32], frame[33], 4'd0}))) begin
                if (random_failures < 5)
                    $display("  random frame of %0d bytes: reason %0d, reference %0d, classes %0d, keys %0d, key %h",
                             frame_len, got_reason, want, cls_count - before,
                             keys_taken - keys_before, last_key);

                random_failures = random_failures + 1;
            end
        end
    endtask

    localparam [31:0] SRC = 32'h0A010203;
    localparam [31:0] GRP = 32'hE8ABCDEF;

    integer before;

    initial begin
        repeat (5) @(negedge clk);
        rst = 1'b0;
        repeat (3) @(negedge clk);

        // normal operation
        make_frame(64, SRC, GRP, 8'd64, 8'd17, 5); seal(5);
        check("lookup_min_frame", 2'd0, 1'b0, `MFIB_RSN_LOOKUP);
        make_frame(1518, SRC, 32'hEF000001, 8'd2, 8'd17, 5); seal(5);
        check("lookup_max_frame_ttl2", 2'd0, 1'b0, `MFIB_RSN_LOOKUP);
        report(key_cycle - sop_cycle == 66 && eop_cycle - key_cycle == 1451,
               "key_66_cycles_after_sop");
        byte_gap = 2;
        make_frame(100, 32'hC0A80001, 32'hE1020304, 8'd9, 8'd6, 5); seal(5);
        check("lookup_sparse_bytes", 2'd0, 1'b0, `MFIB_RSN_LOOKUP);
        make_frame(64, SRC, GRP, 8'd64, 8'd17, 5); seal(5);
        check("sparse_64_bytes_key_after_byte_63", 2'd0, 1'b0, `MFIB_RSN_LOOKUP);
        make_frame(63, SRC, GRP, 8'd64, 8'd17, 5); seal(5);
        check("sparse_63_bytes_no_key", 2'd0, 1'b0, `MFIB_RSN_RUNT);
        byte_gap = 0;
        make_frame(80, SRC, GRP, 8'd64, 8'd17, 5); seal(5);
        frame[40] = ~frame[40];
        check("lookup_payload_not_summed", 2'd0, 1'b0, `MFIB_RSN_LOOKUP);

        // parser classes
        make_frame(64, SRC, GRP, 8'd64, 8'd17, 5); put16(12, 16'h86DD); seal(5);
        check("non_ipv4_ethertype", 2'd0, 1'b0, `MFIB_RSN_NON_IPV4);
        make_frame(64, SRC, GRP, 8'd64, 8'd17, 5); put16(12, 16'h8100); seal(5);
        check("non_ipv4_vlan", 2'd0, 1'b0, `MFIB_RSN_NON_IPV4);
        make_frame(64, SRC, GRP, 8'd64, 8'd17, 5); frame[14] = 8'h65; seal(5);
        check("non_ipv4_version", 2'd0, 1'b0, `MFIB_RSN_NON_IPV4);
        make_frame(64, SRC, GRP, 8'd64, 8'd17, 5); frame[0] = 8'h00; seal(5);
        check("unicast_ig_clear", 2'd0, 1'b0, `MFIB_RSN_UNICAST);
        make_frame(64, SRC, GRP, 8'd64, 8'd17, 5);
        for (i = 0; i < 6; i = i + 1) frame[i] = 8'hFF;
        seal(5);
        check("unicast_broadcast", 2'd0, 1'b0, `MFIB_RSN_UNICAST);
        make_frame(64, SRC, GRP, 8'd64, 8'd17, 5); frame[14] = 8'h44; seal(4);
        check("bad_length_ihl4", 2'd0, 1'b0, `MFIB_RSN_BAD_LENGTH);
        make_frame(64, SRC, GRP, 8'd64, 8'd17, 5); put16(16, 16'd19); seal(5);
        check("bad_length_total_below_header", 2'd0, 1'b0, `MFIB_RSN_BAD_LENGTH);
        make_frame(100, SRC, GRP, 8'd64, 8'd17, 5); put16(16, 16'd83); seal(5);
        check("marker_frame_short_after_key", 2'd0, 1'b0, `MFIB_RSN_LOOKUP_BAD_LENGTH);
        make_frame(1518, SRC, GRP, 8'd64, 8'd17, 5); put16(16, 16'd1501); seal(5);
        check("marker_max_frame_one_short", 2'd0, 1'b0, `MFIB_RSN_LOOKUP_BAD_LENGTH);
        make_frame(100, SRC, GRP, 8'd64, 8'd2, 5); put16(16, 16'd83); seal(5);
        check("bad_length_frame_short_no_key", 2'd0, 1'b0, `MFIB_RSN_BAD_LENGTH);
        make_frame(100, SRC, GRP, 8'd64, 8'd17, 5); put16(16, 16'd82); seal(5);
        check("length_exact_fits", 2'd0, 1'b0, `MFIB_RSN_LOOKUP);
        make_frame(64, SRC, GRP, 8'd64, 8'd17, 5); seal(5); frame[25] = frame[25] ^ 8'h01;
        check("hdr_csum", 2'd0, 1'b0, `MFIB_RSN_HDR_CSUM);
        make_frame(80, SRC, GRP, 8'd64, 8'd17, 7); seal(7); frame[40] = ~frame[40];
        check("hdr_csum_option_byte", 2'd0, 1'b0, `MFIB_RSN_HDR_CSUM);
        make_frame(64, 32'h00000000, 32'hE0000100, 8'd0, 8'd0, 5);
        frame[3] = 0; frame[4] = 1; frame[5] = 0;
        for (i = 14; i < 34; i = i + 1) frame[i] = 8'h00;
        frame[14] = 8'h45; put16(16, 16'd46); put32(30, 32'hE0000100);
        seal(5);
        check("hdr_csum_zero_word_sum", 2'd0, 1'b0, `MFIB_RSN_TTL);
        make_frame(64, SRC, 32'h0A000001, 8'd64, 8'd17, 5); seal(5);
        check("bad_da_not_class_d", 2'd0, 1'b0, `MFIB_RSN_BAD_DA);
        make_frame(64, SRC, GRP, 8'd64, 8'd17, 5); frame[5] = frame[5] ^ 8'h10; seal(5);
        check("bad_da_mac_low_bits", 2'd0, 1'b0, `MFIB_RSN_BAD_DA);
        make_frame(64, SRC, GRP, 8'd64, 8'd17, 5); frame[3] = frame[3] | 8'h80; seal(5);
        check("bad_da_mac_bit23", 2'd0, 1'b0, `MFIB_RSN_BAD_DA);
        make_frame(64, SRC, GRP, 8'd64, 8'd17, 5); frame[2] = 8'h5F; seal(5);
        check("bad_da_mac_prefix", 2'd0, 1'b0, `MFIB_RSN_BAD_DA);
        make_frame(64, SRC, GRP, 8'd1, 8'd2, 5); seal(5);
        check("punt_igmp_ttl1", 2'd0, 1'b0, `MFIB_RSN_PUNT_IGMP);
        make_frame(64, SRC, GRP, 8'd1, 8'd103, 5); seal(5);
        check("punt_pim_ttl1", 2'd0, 1'b0, `MFIB_RSN_PUNT_PIM);
        make_frame(64, SRC, 32'hE00000FB, 8'd1, 8'd17, 5); seal(5);
        check("punt_link_local_ttl1", 2'd0, 1'b0, `MFIB_RSN_PUNT_LINK_LOCAL);
        make_frame(64, SRC, 32'hE0000100, 8'd64, 8'd17, 5); seal(5);
        check("not_link_local_224_0_1", 2'd0, 1'b0, `MFIB_RSN_LOOKUP);
        make_frame(64, SRC, GRP, 8'd1, 8'd17, 5); seal(5);
        check("ttl_one", 2'd0, 1'b0, `MFIB_RSN_TTL);
        make_frame(64, SRC, GRP, 8'd0, 8'd17, 5); seal(5);
        check("ttl_zero", 2'd0, 1'b0, `MFIB_RSN_TTL);
        make_frame(80, SRC, GRP, 8'd64, 8'd17, 6); seal(6);
        check("punt_options", 2'd0, 1'b0, `MFIB_RSN_PUNT_OPTIONS);

        // priority between parser classes
        make_frame(64, SRC, GRP, 8'd64, 8'd17, 5); put16(12, 16'h0806); frame[0] = 8'h00; seal(5);
        check("prio_non_ipv4_over_unicast", 2'd0, 1'b0, `MFIB_RSN_NON_IPV4);
        make_frame(64, SRC, GRP, 8'd64, 8'd17, 5); frame[0] = 8'h02; put16(16, 16'd10); seal(5);
        check("prio_unicast_over_bad_length", 2'd0, 1'b0, `MFIB_RSN_UNICAST);
        make_frame(64, SRC, GRP, 8'd64, 8'd17, 5); put16(16, 16'd300); put16(24, 16'h0000);
        check("prio_bad_length_over_csum", 2'd0, 1'b0, `MFIB_RSN_BAD_LENGTH);
        make_frame(64, SRC, 32'h0A000001, 8'd64, 8'd2, 5);
        check("prio_csum_over_bad_da", 2'd0, 1'b0, `MFIB_RSN_HDR_CSUM);
        make_frame(64, SRC, 32'h0A000001, 8'd1, 8'd2, 5); seal(5);
        check("prio_bad_da_over_igmp", 2'd0, 1'b0, `MFIB_RSN_BAD_DA);
        make_frame(64, SRC, 32'hE0000002, 8'd1, 8'd103, 5); seal(5);
        check("prio_pim_over_link_local", 2'd0, 1'b0, `MFIB_RSN_PUNT_PIM);
        make_frame(64, SRC, 32'hE0000002, 8'd1, 8'd2, 5); seal(5);
        check("prio_igmp_over_link_local", 2'd0, 1'b0, `MFIB_RSN_PUNT_IGMP);
        make_frame(80, SRC, 32'hE0000016, 8'd1, 8'd17, 6); seal(6);
        check("prio_link_local_over_ttl", 2'd0, 1'b0, `MFIB_RSN_PUNT_LINK_LOCAL);
        make_frame(80, SRC, GRP, 8'd1, 8'd17, 6); seal(6);
        check("prio_ttl_over_options", 2'd0, 1'b0, `MFIB_RSN_TTL);

        // frame-level reasons ahead of every parser class, for frames
        // without a key
        make_frame(63, SRC, GRP, 8'd64, 8'd17, 5); put16(12, 16'h86DD); seal(5);
        check("runt_63", 2'd0, 1'b0, `MFIB_RSN_RUNT);
        make_frame(20, SRC, GRP, 8'd64, 8'd17, 5);
        check("runt_20", 2'd0, 1'b0, `MFIB_RSN_RUNT);
        make_frame(1519, SRC, GRP, 8'd1, 8'd17, 5); seal(5);
        check("giant_1519", 2'd0, 1'b0, `MFIB_RSN_GIANT);
        make_frame(2000, SRC, GRP, 8'd64, 8'd17, 5); put16(12, 16'h86DD);
        check("giant_over_non_ipv4", 2'd0, 1'b0, `MFIB_RSN_GIANT);
        make_frame(64, SRC, GRP, 8'd64, 8'd2, 5); seal(5);
        check("bad_fcs", `MFIB_RXST_FCS, 1'b0, `MFIB_RSN_BAD_FCS);
        make_frame(40, SRC, GRP, 8'd1, 8'd17, 5); seal(5);
        check("bad_fcs_over_runt", `MFIB_RXST_FCS, 1'b0, `MFIB_RSN_BAD_FCS);
        make_frame(64, SRC, GRP, 8'd64, 8'd17, 6); seal(6);
        check("fifo_overflow", `MFIB_RXST_OVF, 1'b0, `MFIB_RSN_FIFO_OVERFLOW);
        make_frame(30, SRC, GRP, 8'd64, 8'd17, 5); seal(5);
        check("rx_abort", 2'd0, 1'b1, `MFIB_RSN_RX_ABORT);

        // a frame whose key was sent stays lookup whatever its end brings
        make_frame(1519, SRC, GRP, 8'd64, 8'd17, 5); seal(5);
        check("giant_1519_after_key", 2'd0, 1'b0, `MFIB_RSN_LOOKUP);
        make_frame(64, SRC, GRP, 8'd64, 8'd17, 5); seal(5);
        check("bad_fcs_after_key", `MFIB_RXST_FCS, 1'b0, `MFIB_RSN_LOOKUP);
        make_frame(64, SRC, GRP, 8'd64, 8'd17, 5); seal(5);
        check("fifo_overflow_after_key", `MFIB_RXST_OVF, 1'b0, `MFIB_RSN_LOOKUP);
        make_frame(64, SRC, GRP, 8'd64, 8'd17, 5); seal(5);
        check("rx_abort_after_key", 2'd0, 1'b1, `MFIB_RSN_LOOKUP);
        make_frame(100, SRC, GRP, 8'd64, 8'd17, 5); put16(16, 16'd83); seal(5);
        check("marker_with_bad_fcs", `MFIB_RXST_FCS, 1'b0, `MFIB_RSN_LOOKUP_BAD_LENGTH);

        // a frame without byte 63 sends no key, whatever its header holds
        make_frame(63, SRC, GRP, 8'd64, 8'd17, 5); seal(5);
        check("runt_63_no_key", 2'd0, 1'b0, `MFIB_RSN_RUNT);
        make_frame(40, SRC, GRP, 8'd64, 8'd17, 5); seal(5);
        check("bad_fcs_runt_no_key", `MFIB_RXST_FCS, 1'b0, `MFIB_RSN_BAD_FCS);
        make_frame(34, SRC, GRP, 8'd64, 8'd17, 5); put16(16, 16'd20); seal(5);
        check("no_key_34_bytes", 2'd0, 1'b0, `MFIB_RSN_RUNT);
        make_frame(35, SRC, GRP, 8'd64, 8'd17, 5); put16(16, 16'd20); seal(5);
        check("no_key_35_bytes", 2'd0, 1'b0, `MFIB_RSN_RUNT);
        make_frame(36, SRC, GRP, 8'd64, 8'd17, 5); put16(16, 16'd20); seal(5);
        check("no_key_36_bytes", 2'd0, 1'b0, `MFIB_RSN_RUNT);
        make_frame(37, SRC, GRP, 8'd64, 8'd17, 5); put16(16, 16'd20); seal(5);
        check("no_key_37_bytes", 2'd0, 1'b0, `MFIB_RSN_RUNT);
        make_frame(62, SRC, GRP, 8'd64, 8'd17, 5); put16(16, 16'd20); seal(5);
        check("no_key_62_bytes", 2'd0, 1'b0, `MFIB_RSN_RUNT);

        // byte 63 is the due point, also when it ends the frame
        make_frame(64, SRC, GRP, 8'd64, 8'd17, 5); put16(16, 16'd20); seal(5);
        check("key_64_bytes_eop_on_byte_63", 2'd0, 1'b0, `MFIB_RSN_LOOKUP);
        make_frame(65, SRC, GRP, 8'd64, 8'd17, 5); put16(16, 16'd20); seal(5);
        check("key_65_bytes", 2'd0, 1'b0, `MFIB_RSN_LOOKUP);
        make_frame(64, SRC, GRP, 8'd64, 8'd17, 5); put16(16, 16'd47); seal(5);
        check("key_64_bytes_marker", 2'd0, 1'b0, `MFIB_RSN_LOOKUP_BAD_LENGTH);

        // an eop that carries no byte
        make_frame(35, SRC, GRP, 8'd64, 8'd17, 5); put16(16, 16'd20); seal(5);
        check("no_key_abort_after_35_bytes", 2'd0, 1'b1, `MFIB_RSN_RX_ABORT);
        make_frame(63, SRC, GRP, 8'd64, 8'd17, 5); put16(16, 16'd20); seal(5);
        check("no_key_abort_after_63_bytes", 2'd0, 1'b1, `MFIB_RSN_RX_ABORT);
        make_frame(64, SRC, GRP, 8'd64, 8'd17, 5); put16(16, 16'd20); seal(5);
        check("key_abort_after_64_bytes", 2'd0, 1'b1, `MFIB_RSN_LOOKUP);
        make_frame(64, SRC, GRP, 8'd64, 8'd17, 5); put16(16, 16'd47); seal(5);
        check("marker_abort_after_64_bytes", 2'd0, 1'b1, `MFIB_RSN_LOOKUP_BAD_LENGTH);
        make_frame(100, SRC, GRP, 8'd64, 8'd17, 5); put16(16, 16'd83); seal(5);
        check("marker_abort_after_all_bytes", 2'd0, 1'b1, `MFIB_RSN_LOOKUP_BAD_LENGTH);
        make_frame(100, SRC, GRP, 8'd64, 8'd17, 5); put16(16, 16'd82); seal(5);
        check("no_marker_abort_after_all_bytes", 2'd0, 1'b1, `MFIB_RSN_LOOKUP);

        // one-beat frame, its slot arrives after its eop
        frame_len = 1;
        check("one_beat_frame", 2'd0, 1'b0, `MFIB_RSN_RUNT);

        // frame without a slot gets nothing
        give_slot = 1'b0;
        before = cls_count;
        make_frame(64, SRC, GRP, 8'd64, 8'd17, 5); seal(5);
        send(2'd0, 1'b0);
        repeat (6) @(negedge clk);
        report(cls_count == before, "no_slot_no_class");
        give_slot = 1'b1;

        // a waiting key turns the next lookup frame into NO_CONTEXT
        key_ready = 1'b0;
        make_frame(64, SRC, GRP, 8'd64, 8'd17, 5); seal(5);
        check("key_waits_first", 2'd0, 1'b0, `MFIB_RSN_LOOKUP);
        make_frame(64, 32'h0B0B0B0B, GRP, 8'd64, 8'd17, 5); seal(5);
        check("no_context_while_key_waits", 2'd0, 1'b0, `MFIB_RSN_NO_CONTEXT);
        make_frame(64, SRC, GRP, 8'd64, 8'd2, 5); seal(5);
        check("punt_class_while_key_waits", 2'd0, 1'b0, `MFIB_RSN_PUNT_IGMP);
        make_frame(100, SRC, GRP, 8'd64, 8'd17, 5); put16(16, 16'd83); seal(5);
        check("refused_short_is_bad_length", 2'd0, 1'b0, `MFIB_RSN_BAD_LENGTH);
        make_frame(64, SRC, GRP, 8'd64, 8'd17, 5); seal(5);
        check("refused_bad_fcs_is_bad_fcs", `MFIB_RXST_FCS, 1'b0, `MFIB_RSN_BAD_FCS);
        make_frame(63, SRC, GRP, 8'd64, 8'd17, 5); seal(5);
        check("refused_runt_is_runt", 2'd0, 1'b0, `MFIB_RSN_RUNT);
        repeat (20) @(negedge clk);
        before = keys_taken;
        key_ready = 1'b1;
        @(negedge clk);
        report(keys_taken == before + 1 && last_key[63:32] == SRC && key_errors == 0,
               "key_held_until_ready");
        make_frame(64, SRC, GRP, 8'd64, 8'd17, 5); seal(5);
        check("lookup_after_release", 2'd0, 1'b0, `MFIB_RSN_LOOKUP);

        // the key rule is applied at the due point, two cycles after byte
        // 63, and not at the class pulse; a 64-byte frame decides its class
        // in the due cycle
        release_case(64, 2);
        release_case(64, 3);
        release_case(64, 6);
        release_case(100, 2);
        release_case(100, 3);
        release_case(100, 30);

        // back-to-back frames, sop right after eop
        before = cls_count;
        make_frame(64, SRC, GRP, 8'd64, 8'd17, 5); seal(5);
        for (i = 0; i < 4; i = i + 1) begin
            @(negedge clk);
            rx_valid = 1'b0;
            send_back_to_back;
        end
        repeat (6) @(negedge clk);
        report(cls_count == before + 4 && key_errors == 0, "back_to_back_four");

        // reset mid-frame, then a frame in the first cycle after reset
        fork
            send(2'd0, 1'b0);
            begin
                repeat (20) @(negedge clk);
                rst = 1'b1;
                repeat (3) @(negedge clk);
                rst = 1'b0;
            end
        join
        before = cls_count;
        repeat (4) @(negedge clk);
        report(cls_count == before && !key_valid, "reset_mid_frame_silent");
        make_frame(64, SRC, GRP, 8'd64, 8'd17, 5); seal(5);
        @(negedge clk); rst = 1'b1;
        // rst falls at the edge that drives the sop, so the first rising
        // edge after the reset samples it
        fork
            check("frame_first_cycle_after_reset", 2'd0, 1'b0, `MFIB_RSN_LOOKUP);
            begin
                @(negedge clk);
                rst = 1'b0;
            end
        join

        // reset after the key went out and before the eop
        key_ready = 1'b0;
        make_frame(120, SRC, GRP, 8'd64, 8'd17, 5); seal(5);
        before = cls_count;
        fork
            send(2'd0, 1'b0);
            begin
                repeat (80) @(negedge clk);
                report(key_valid, "key_out_before_reset");
                rst = 1'b1;
                repeat (3) @(negedge clk);
                rst = 1'b0;
            end
        join
        repeat (6) @(negedge clk);
        report(cls_count == before && !key_valid, "reset_after_key_silent");
        key_ready = 1'b1;
        // the first frame after the reset gets its own class, not the cut
        // frame's key outcome
        make_frame(64, SRC, GRP, 8'd1, 8'd2, 5); seal(5);
        check("punt_after_reset_with_key", 2'd0, 1'b0, `MFIB_RSN_PUNT_IGMP);
        make_frame(64, SRC, GRP, 8'd64, 8'd17, 5); seal(5);
        check("lookup_after_reset_with_key", 2'd0, 1'b0, `MFIB_RSN_LOOKUP);

        random_frames(1500);
        $display("  random frames: %0d to lookup, failures %0d, classes seen %b", random_lookups,
                 random_failures, class_seen);
        report(random_failures == 0 && random_lookups > 250 && class_seen == 32'h8263FE3C,
               "random_1500_against_reference");

        report(key_errors == 0, "key_stable_while_waiting");
        $display("DONE parser failures=%0d", failures);
        $finish;
    end

    // one frame whose last beat is followed at once by the next sop
    task send_back_to_back;
        integer k;
        begin
            for (k = 0; k < frame_len; k = k + 1) begin
                rx_valid   = 1'b1;
                rx_sop     = (k == 0);
                rx_eop     = (k == frame_len - 1);
                rx_data_ok = 1'b1;
                rx_data    = frame[k];
                rx_status  = 2'd0;
                if (k != frame_len - 1)
                    @(negedge clk);
            end
        end
    endtask

    // A lookup frame A leaves its key waiting. key_ready rises lead cycles
    // after byte 63 of the next lookup frame B is on the inputs and stays
    // high. At lead 2 it is high in B's due cycle, so A's key is taken then
    // and B's key goes out. From lead 3 on B gets NO_CONTEXT.
    task release_case(input integer length, input integer lead);
        integer keys_before, classes_before;
        reg [77:0] key_b;
        reg ok, sent;
        begin
            key_ready = 1'b1;
            repeat (4) @(negedge clk);
            key_ready = 1'b0;
            make_frame(64, 32'h0A0A0A0A, GRP, 8'd64, 8'd17, 5); seal(5);
            send(2'd0, 1'b0);
            repeat (6) @(negedge clk);
            keys_before    = keys_taken;
            classes_before = cls_count;
            make_frame(length, 32'h0B0B0B0B, GRP, 8'd64, 8'd17, 5); seal(5);
            fork
                send(2'd0, 1'b0);
                begin
                    @(negedge clk);
                    while (!(byte63_cycle >= 0 && cycle >= byte63_cycle + lead))
                        @(negedge clk);
                    key_ready = 1'b1;
                end
            join
            repeat (6) @(negedge clk);
            key_b = {3'd5, sent_slot[2:0], 8'd64, 32'h0B0B0B0B, GRP[27:0], 4'd0};
            sent  = (lead <= 2);
            ok = (cls_count == classes_before + 1) &&
                 (got_reason == (sent ? `MFIB_RSN_LOOKUP : `MFIB_RSN_NO_CONTEXT)) &&
                 (keys_taken == keys_before + (sent ? 2 : 1));
            if (sent)
                ok = ok && (last_key == key_b) && (key_cycle - byte63_cycle == 3);
            else
                ok = ok && (last_key[63:32] == 32'h0A0A0A0A);
            if (!ok)
                $display("  %0d bytes, release at byte 63 + %0d: reason %0d, keys %0d, last key %h at byte 63 + %0d",
                         length, lead, got_reason, keys_taken - keys_before, last_key,
                         key_cycle - byte63_cycle);
            report(ok, (length == 64) ?
                       (sent ? "key_rule_64_released_in_due_cycle" :
                        (lead == 3) ? "key_rule_64_released_cycle_after_due" :
                        "key_rule_64_released_after_class") :
                       (sent ? "key_rule_released_in_due_cycle" :
                        (lead == 3) ? "key_rule_released_cycle_after_due" :
                        "key_rule_released_before_eop"));
        end
    endtask

    initial begin
        #(64'd40000000000);
        $display("FAIL parser:timeout");
        $finish;
    end

endmodule

`default_nettype wire
