`timescale 1ns / 1ps
`default_nettype none

module tb_mfib_host;

    // clocks
    reg clk = 1'b0;
    always #4 clk = ~clk;

    reg clk_sram = 1'b0;
    always #3.333 clk_sram = ~clk_sram;

    reg clk_lookup = 1'b0;
    always #5.333 clk_lookup = ~clk_lookup;

    reg rst = 1'b1;

    // spi pins
    reg  spi_sck  = 1'b0;
    reg  spi_cs_n = 1'b1;
    reg  spi_mosi = 1'b0;
    wire spi_miso;
    real sck_half = 20.0;

    wire        mdc, mdio_o, mdio_oe;
    wire        mdio_i;
    wire [11:0] rst_req;
    reg  [7:0]  port_in_reset    = 8'h81;
    reg  [7:0]  port_clk_present = 8'h7E;
    reg  [3:0]  dom_in_reset     = 4'h4;
    wire [2:0]  ta_req;
    wire        ta_write;
    wire [19:0] ta_addr;
    wire [35:0] ta_wdata;
    reg  [2:0]  ta_ack   = 3'd0;
    reg  [2:0]  ta_abort = 3'd0;
    reg  [107:0] ta_rdata = 108'd0;
    wire        lk_drain_start, ret_drain_start;
    reg         lk_drain_done  = 1'b1;
    reg         ret_drain_done = 1'b1;
    wire [3:0]  cfg_admit_shift;
    wire [7:0]  cfg_admit_reserve;
    wire [15:0] cfg_punt_rate;
    wire [23:0] cfg_punt_burst;
    wire [383:0] cfg_port_mac;
    reg  [31:0] punt_status = 32'h0312_8040;
    reg  [31:0] punt_data   = 32'h1000_0000;
    wire        punt_data_rd, punt_pop;
    wire        htx_data_wr, htx_ctrl_wr;
    wire [31:0] htx_wdata, htx_ctrl;
    reg         htx_busy = 1'b0;
    reg         cnt_rx_valid = 1'b0;
    reg  [2:0]  cnt_rx_port = 3'd0;
    reg  [4:0]  cnt_rx_reason = 5'd0;
    reg  [15:0] cnt_rx_bytes = 16'd0;
    reg  [8:0]  cnt_admit_drop = 9'd0;
    reg  [7:0]  cnt_tx_frame = 8'd0;
    reg  [87:0] cnt_tx_bytes = 88'd0;
    reg         cnt_punt_rate_drop = 1'b0, cnt_punt_frame = 1'b0, cnt_host_tx = 1'b0;
    reg  [1:0]  cnt_lookup = 2'd0;
    reg         pll_lock = 1'b1;
    wire [63:0] flt_threshold;
    wire [31:0] flt_range, flt_mask, flt_ports;

    mfib_host dut (
        .clk(clk), .rst(rst),
        .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
        .mdc(mdc), .mdio_o(mdio_o), .mdio_oe(mdio_oe), .mdio_i(mdio_i),
        .pll_lock(pll_lock), .rst_req(rst_req),
        .port_in_reset(port_in_reset), .port_clk_present(port_clk_present),
        .dom_in_reset(dom_in_reset),
        .ta_req(ta_req), .ta_write(ta_write), .ta_addr(ta_addr), .ta_wdata(ta_wdata),
        .ta_ack(ta_ack), .ta_abort(ta_abort), .ta_rdata(ta_rdata),
        .lk_drain_start(lk_drain_start), .lk_drain_done(lk_drain_done),
        .ret_drain_start(ret_drain_start), .ret_drain_done(ret_drain_done),
        .cfg_admit_shift(cfg_admit_shift), .cfg_admit_reserve(cfg_admit_reserve),
        .cfg_punt_rate(cfg_punt_rate), .cfg_punt_burst(cfg_punt_burst),
        .cfg_port_mac(cfg_port_mac),
        .punt_status(punt_status), .punt_data(punt_data),
        .punt_data_rd(punt_data_rd), .punt_pop(punt_pop),
        .htx_data_wr(htx_data_wr), .htx_wdata(htx_wdata),
        .htx_ctrl_wr(htx_ctrl_wr), .htx_ctrl(htx_ctrl), .htx_busy(htx_busy),
        .cnt_rx_valid(cnt_rx_valid), .cnt_rx_port(cnt_rx_port),
        .cnt_rx_reason(cnt_rx_reason), .cnt_rx_bytes(cnt_rx_bytes),
        .cnt_admit_drop(cnt_admit_drop), .cnt_tx_frame(cnt_tx_frame),
        .cnt_tx_bytes(cnt_tx_bytes),
        .cnt_punt_rate_drop(cnt_punt_rate_drop), .cnt_punt_frame(cnt_punt_frame),
        .cnt_host_tx(cnt_host_tx), .cnt_lookup(cnt_lookup),
        .flt_threshold(flt_threshold), .flt_range(flt_range), .flt_mask(flt_mask),
        .flt_ports(flt_ports),
        .cnt_ttl_drop(16'd0), .cnt_scope_drop(16'd0), .cnt_scope_in(8'd0)
    );

    // test bookkeeping
    integer errors = 0;
    integer test_errors = 0;
    reg [8*40-1:0] test_name;

    task begin_test(input [8*40-1:0] name);
        begin
            test_name   = name;
            test_errors = 0;
        end
    endtask

    task end_test;
        begin
            if (test_errors == 0)
                $display("PASS sim_host:%0s", test_name);
            else
                $display("FAIL sim_host:%0s", test_name);
            errors = errors + test_errors;
        end
    endtask

    task check(input cond, input [8*60-1:0] what);
        begin
            if (!cond) begin
                test_errors = test_errors + 1;
                $display("  error in %0s at %0t: %0s", test_name, $time, what);
            end
        end
    endtask

    // spi master, mode 0
    reg [7:0] tx_buf [0:4095];
    reg [7:0] rx_buf [0:4095];

    task spi_transfer(input integer nbytes, input integer extra_bits);
        integer b, n;
        begin
            spi_cs_n = 1'b0;
            #20;
            for (b = 0; b < nbytes * 8 + extra_bits; b = b + 1) begin
                n = b / 8;
                spi_mosi = tx_buf[n][7 - (b % 8)];
                #(sck_half);
                spi_sck = 1'b1;
                rx_buf[n][7 - (b % 8)] = spi_miso;
                #(sck_half);
                spi_sck = 1'b0;
            end
            #20;
            spi_cs_n = 1'b1;
            #100;
        end
    endtask

    task reg_write(input [15:0] addr, input [31:0] data);
        begin
            tx_buf[0] = 8'h10;
            tx_buf[1] = addr[15:8];
            tx_buf[2] = addr[7:0];
            {tx_buf[3], tx_buf[4], tx_buf[5], tx_buf[6]} = data;
            spi_transfer(7, 0);
        end
    endtask

    task get_status(output [7:0] status);
        begin
            tx_buf[0] = 8'h00;
            tx_buf[1] = 8'h00;
            spi_transfer(2, 0);
            status = rx_buf[1];
        end
    endtask

    // wait until the command processor and table queue are idle
    reg [7:0] idle_status;

    task wait_idle;
        reg [7:0] status;
        integer tries;
        begin
            tries = 0;
            status = 8'h42;
            while ((status & 8'h42) != 0 && tries < 200) begin
                get_status(status);
                tries = tries + 1;
            end
            check(tries < 200, "processor never went idle");
            idle_status = status;
        end
    endtask

    // fetch n bytes of read buffer once READ_READY is set. The status byte
    // is polled with two-byte NOPs, because a long fetch that comes too
    // early costs up to 83 us of simulated time for nothing.
    task fetch(input integer nbytes);
        integer i, tries;
        begin
            tries = 0;
            rx_buf[1] = 8'h00;
            while (!rx_buf[1][7] && tries < 1000) begin
                tx_buf[0] = 8'h00;
                tx_buf[1] = 8'h00;
                spi_transfer(2, 0);
                check(rx_buf[0] == 8'hA5, "byte 0 of MISO is not A5");
                tries = tries + 1;
            end
            for (i = 0; i < nbytes + 2; i = i + 1)
                tx_buf[i] = 8'h00;
            spi_transfer(nbytes + 2, 0);
            check(rx_buf[0] == 8'hA5, "byte 0 of MISO is not A5");
            check(rx_buf[1][7], "READ_READY never set");
        end
    endtask

    task reg_read(input [7:0] command, input [15:0] addr, input [7:0] count);
        begin
            tx_buf[0] = command;
            tx_buf[1] = addr[15:8];
            tx_buf[2] = addr[7:0];
            tx_buf[3] = count;
            spi_transfer(4, 0);
        end
    endtask

    function [31:0] rx_word(input integer index);
        rx_word = {rx_buf[2 + 4*index], rx_buf[3 + 4*index], rx_buf[4 + 4*index], rx_buf[5 + 4*index]};
    endfunction

    task reg_read_one(input [15:0] addr, output [31:0] data);
        begin
            reg_read(8'h20, addr, 8'd1);
            fetch(4);
            data = rx_word(0);
        end
    endtask

    task put_record(input integer pos, input [1:0] target, input [19:0] addr, input [35:0] data);
        begin
            tx_buf[pos]     = {target, 2'b00, addr[19:16]};
            tx_buf[pos + 1] = addr[15:8];
            tx_buf[pos + 2] = addr[7:0];
            tx_buf[pos + 3] = {4'd0, data[35:32]};
            {tx_buf[pos + 4], tx_buf[pos + 5], tx_buf[pos + 6], tx_buf[pos + 7]} = data[31:0];
        end
    endtask

    task table_read(input [1:0] target, input [19:0] addr, input [7:0] count);
        begin
            tx_buf[0] = 8'h31;
            tx_buf[1] = {target, 2'b00, addr[19:16]};
            tx_buf[2] = addr[15:8];
            tx_buf[3] = addr[7:0];
            tx_buf[4] = count;
            spi_transfer(5, 0);
        end
    endtask

    function [35:0] rx_record(input integer index);
        rx_record = {rx_buf[2 + 5*index][3:0], rx_buf[3 + 5*index], rx_buf[4 + 5*index],
                     rx_buf[5 + 5*index], rx_buf[6 + 5*index]};
    endfunction

    // table responders, one per target, each in its own clock
    reg        req_write;
    reg [19:0] req_addr;
    reg [35:0] req_data;
    reg [2:0]  req_last = 3'd0;
    integer    protocol_errors = 0;
    reg  [35:0] bank_mem [0:2][0:255];
    integer     handshakes [0:2];
    integer     abort_at = -1;
    integer     ack_delay = 4;
    integer     responder_errors = 0;
    wire [2:0]  responder_clk = {clk_lookup, clk_sram, clk_sram};

    genvar target;
    generate
        for (target = 0; target < 3; target = target + 1) begin : responder
            reg [1:0]  req_sync = 2'd0;
            reg [1:0]  state = 2'd0;
            reg        write;
            reg [19:0] addr;
            reg [35:0] data;
            integer    delay;
            initial handshakes[target] = 0;
            always @(posedge responder_clk[target]) begin
                req_sync <= {req_sync[0], ta_req[target]};
                case (state)
                    2'd0:
                        if (req_sync[1]) begin
                            write <= ta_write;
                            addr  <= ta_addr;
                            data  <= ta_wdata;
                            delay <= ack_delay;
                            state <= 2'd1;
                            if (ta_write !== req_write || ta_addr !== req_addr || ta_wdata !== req_data) begin
                                responder_errors = responder_errors + 1;
                                $display("  responder %0d captured a word that differs from the request", target);
                            end
                        end
                    2'd1:
                        if (delay > 0) begin
                            delay <= delay - 1;
                        end else begin
                            if (abort_at == 0) begin
                                ta_abort[target] <= 1'b1;
                                ta_rdata[36*target +: 36] <= 36'hB_AD0B_AD0B;
                            end else begin
                                ta_abort[target] <= 1'b0;
                                if (write)
                                    bank_mem[target][addr[7:0]] = data;
                                ta_rdata[36*target +: 36] <= bank_mem[target][addr[7:0]];
                            end
                            abort_at = abort_at - 1;
                            handshakes[target] = handshakes[target] + 1;
                            ta_ack[target] <= 1'b1;
                            state <= 2'd2;
                        end
                    default:
                        if (!req_sync[1]) begin
                            ta_ack[target] <= 1'b0;
                            state <= 2'd0;
                        end
                endcase
            end
        end
    endgenerate

    // protocol monitor on the sending side

    always @(ta_req or ta_write or ta_addr or ta_wdata) begin
        if (ta_req != 3'd0 && req_last == 3'd0) begin
            req_write = ta_write;
            req_addr  = ta_addr;
            req_data  = ta_wdata;
        end
        if ((ta_req & (ta_req - 3'd1)) != 3'd0) begin
            protocol_errors = protocol_errors + 1;
            $display("  more than one ta_req bit at %0t", $time);
        end
        if (ta_req != 3'd0 && req_last != 3'd0 &&
            (ta_write !== req_write || ta_addr !== req_addr || ta_wdata !== req_data)) begin
            protocol_errors = protocol_errors + 1;
            $display("  request word changed while ta_req was high at %0t", $time);
        end
        if ((req_last & ~ta_req & ~ta_ack) != 3'd0) begin
            protocol_errors = protocol_errors + 1;
            $display("  ta_req fell before its acknowledge at %0t", $time);
        end
        if ((ta_req & ~req_last & ta_ack) != 3'd0) begin
            protocol_errors = protocol_errors + 1;
            $display("  ta_req rose while the acknowledge was still high at %0t", $time);
        end
        if (^ta_req === 1'bx) begin
            protocol_errors = protocol_errors + 1;
            $display("  ta_req unknown at %0t", $time);
        end
        req_last = ta_req;
    end

    // punt stub: the next word shows three cycles after punt_data_rd
    integer punt_reads = 0;
    integer punt_gap_errors = 0;
    integer punt_last_rd = -10;
    integer cycle = 0;
    reg [31:0] punt_next = 32'h1000_0000;
    reg [1:0]  punt_wait = 2'd0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (punt_data_rd) begin
            if (cycle - punt_last_rd < 3)
                punt_gap_errors = punt_gap_errors + 1;
            punt_last_rd = cycle;
            punt_reads = punt_reads + 1;
            punt_data <= 32'hDEAD_BEEF;
            punt_next = punt_next + 32'h0101_0101;
            punt_wait <= 2'd2;
        end else if (punt_wait != 2'd0) begin
            punt_wait <= punt_wait - 2'd1;
            if (punt_wait == 2'd1)
                punt_data <= punt_next;
        end
    end

    // pulse recorders
    integer     htx_data_count = 0;
    reg  [31:0] htx_data_log [0:1023];
    integer     htx_ctrl_count = 0;
    integer     pop_count = 0;
    integer     drain_count = 0;
    integer     drain_cycle = 0;
    integer     last_ack_fall = 0;
    reg  [11:0] rst_req_seen = 12'd0;
    integer     rst_req_pulses = 0;

    always @(posedge clk) begin
        if (htx_data_wr) begin
            htx_data_log[htx_data_count] = htx_wdata;
            htx_data_count = htx_data_count + 1;
        end
        if (htx_ctrl_wr)
            htx_ctrl_count = htx_ctrl_count + 1;
        if (punt_pop)
            pop_count = pop_count + 1;
        if (lk_drain_start) begin
            drain_count = drain_count + 1;
            drain_cycle = cycle;
            if (!ret_drain_start)
                $display("  lk_drain_start without ret_drain_start");
        end
        if (rst_req != 12'd0) begin
            rst_req_seen   = rst_req;
            rst_req_pulses = rst_req_pulses + 1;
        end
    end

    reg [2:0] ack_last = 3'd0;
    always @(posedge clk) begin
        if ((ack_last & ~ta_ack) != 3'd0)
            last_ack_fall = cycle;
        ack_last <= ta_ack;
    end

    // mdio phy model
    reg         phy_oe = 1'b0;
    reg         phy_out = 1'b1;
    reg  [15:0] phy_reg_value = 16'hC35A;
    integer     ones = 0;
    integer     frame_bit = -1;
    reg  [31:0] frame_bits;
    reg  [31:0] last_frame;
    integer     frames = 0;
    integer     contention = 0;

    assign mdio_i = phy_oe ? phy_out : (mdio_oe ? mdio_o : 1'b1);

    always @(posedge clk)
        if (phy_oe && mdio_oe)
            contention = contention + 1;

    always @(posedge mdc) begin
        if (frame_bit < 0) begin
            if (mdio_i)
                ones = ones + 1;
            else if (ones >= 32) begin
                frame_bit  = 1;
                frame_bits = 32'd0;
            end else
                ones = 0;
        end else begin
            frame_bits[31 - frame_bit] = mdio_i;
            if (frame_bit == 31) begin
                frame_bits[31] = 1'b0;
                last_frame = frame_bits;
                frames = frames + 1;
                frame_bit = -1;
                ones = 0;
            end else begin
                frame_bit = frame_bit + 1;
            end
            // a read: turnaround then data, each driven after a rising edge
            if (frame_bits[29:28] == 2'b10 && frame_bit >= 15 && frame_bit <= 31) begin
                #100;
                phy_oe  = 1'b1;
                phy_out = (frame_bit == 15) ? 1'b0 : phy_reg_value[31 - frame_bit];
            end else if (frame_bit == -1 || frame_bit < 15) begin
                #100;
                phy_oe = 1'b0;
            end
        end
    end

    // counter model, sampled between clock edges
    reg  [31:0] m_reason [0:255];
    reg  [63:0] m_rx_bytes [0:7];
    reg  [31:0] m_tx_frames [0:7];
    reg  [63:0] m_tx_bytes [0:7];
    reg  [31:0] m_admit [0:8];
    reg  [31:0] m_misc [0:4];
    reg  [31:0] m_hi = 32'd0;
    reg  [31:0] expect_word [0:63];
    reg         expect_valid [0:63];
    integer     mi;

    task model_clear;
        begin
            for (mi = 0; mi < 256; mi = mi + 1) m_reason[mi] = 32'd0;
            for (mi = 0; mi < 8; mi = mi + 1) begin
                m_rx_bytes[mi] = 64'd0;
                m_tx_frames[mi] = 32'd0;
                m_tx_bytes[mi] = 64'd0;
            end
            for (mi = 0; mi < 9; mi = mi + 1) m_admit[mi] = 32'd0;
            for (mi = 0; mi < 5; mi = mi + 1) m_misc[mi] = 32'd0;
        end
    endtask

    initial model_clear;

    function [31:0] model_value(input [15:0] a);
        begin
            model_value = 32'd0;
            if (a[15:8] == 8'h01) begin
                if (a[4:0] <= 5'd22) model_value = m_reason[a[7:0]];
                else if (a[4:0] == 5'd24) model_value = m_rx_bytes[a[7:5]][31:0];
                else if (a[4:0] == 5'd25) model_value = m_rx_bytes[a[7:5]][63:32];
            end else if (a[15:7] == 9'h004) begin
                case (a[3:0])
                    4'd0: model_value = m_tx_frames[a[6:4]];
                    4'd1: model_value = m_tx_bytes[a[6:4]][31:0];
                    4'd2: model_value = m_tx_bytes[a[6:4]][63:32];
                    4'd3: model_value = m_admit[a[6:4]];
                    default: model_value = 32'd0;
                endcase
            end else if (a >= 16'h0280 && a <= 16'h0285) begin
                model_value = (a == 16'h0280) ? m_admit[8] : m_misc[a - 16'h0281];
            end else if (a == 16'h000B) begin
                model_value = m_hi;
            end
        end
    endfunction

    function is_counter(input [15:0] a);
        is_counter = (a[15:8] == 8'h01) || (a[15:7] == 9'h004) ||
                     (a >= 16'h0280 && a <= 16'h0285) || (a == 16'h000B);
    endfunction

    // the counters register the transmit events before counting them
    reg [7:0]  tx_frame_prev = 8'd0;
    reg [87:0] tx_bytes_prev = 88'd0;

    always @(negedge clk) begin
        if (dut.rd_en) begin
            expect_valid[dut.rd_index] = is_counter(dut.rd_addr);
            expect_word[dut.rd_index]  = model_value(dut.rd_addr);
            if (dut.rd_addr[15:8] == 8'h01 && dut.rd_addr[4:0] == 5'd24)
                m_hi = m_rx_bytes[dut.rd_addr[7:5]][63:32];
            if (dut.rd_addr[15:7] == 9'h004 && dut.rd_addr[3:0] == 4'd1)
                m_hi = m_tx_bytes[dut.rd_addr[6:4]][63:32];
        end
        if (dut.counter_clear)
            model_clear;
        else
            model_count;
        tx_frame_prev = cnt_tx_frame;
        tx_bytes_prev = cnt_tx_bytes;
    end

    task model_count;
        begin
            if (cnt_rx_valid) begin
                if (cnt_rx_reason <= 5'd22)
                    m_reason[{cnt_rx_port, cnt_rx_reason}] = m_reason[{cnt_rx_port, cnt_rx_reason}] + 1;
                m_rx_bytes[cnt_rx_port] = m_rx_bytes[cnt_rx_port] + cnt_rx_bytes;
            end
            for (mi = 0; mi < 8; mi = mi + 1) begin
                m_tx_frames[mi] = m_tx_frames[mi] + tx_frame_prev[mi];
                m_tx_bytes[mi]  = m_tx_bytes[mi] + (tx_frame_prev[mi] ? tx_bytes_prev[11*mi +: 11] : 11'd0);
            end
            for (mi = 0; mi < 9; mi = mi + 1)
                m_admit[mi] = m_admit[mi] + cnt_admit_drop[mi];
            m_misc[0] = m_misc[0] + cnt_punt_rate_drop;
            m_misc[1] = m_misc[1] + cnt_punt_frame;
            m_misc[2] = m_misc[2] + cnt_host_tx;
            m_misc[3] = m_misc[3] + cnt_lookup[0];
            m_misc[4] = m_misc[4] + cnt_lookup[1];
        end
    endtask

    // traffic for the counters
    reg traffic = 1'b0;
    reg hot     = 1'b0;

    always @(posedge clk) begin
        if (traffic) begin
            cnt_rx_valid   <= ($random & 3) != 0;
            cnt_rx_port    <= hot ? ($random & 1) : $random;
            cnt_rx_reason  <= hot ? ($random & 1) : ($random % 26 + 26) % 26;
            cnt_rx_bytes   <= $random;
            cnt_admit_drop <= $random;
            cnt_tx_frame   <= $random;
            cnt_tx_bytes   <= {$random, $random, $random};
            cnt_punt_rate_drop <= $random;
            cnt_punt_frame <= $random;
            cnt_host_tx    <= $random;
            cnt_lookup     <= $random;
        end else begin
            cnt_rx_valid   <= 1'b0;
            cnt_admit_drop <= 9'd0;
            cnt_tx_frame   <= 8'd0;
            cnt_tx_bytes   <= 88'd0;
            cnt_punt_rate_drop <= 1'b0;
            cnt_punt_frame <= 1'b0;
            cnt_host_tx    <= 1'b0;
            cnt_lookup     <= 2'd0;
        end
    end

    task check_counter_read(input [15:0] addr, input [7:0] count, input [8*40-1:0] what);
        integer i, n;
        begin
            n = (count == 0) ? 64 : count;
            reg_read(8'h20, addr, count);
            fetch(4 * n);
            for (i = 0; i < n; i = i + 1) begin
                if (expect_valid[i] && rx_word(i) !== expect_word[i]) begin
                    $display("  %0s word %0d at %h: got %h expected %h", what, i, addr + i,
                             rx_word(i), expect_word[i]);
                    test_errors = test_errors + 1;
                end
            end
        end
    endtask

    // test groups
    // A run takes the group named by +group= from its own reset, so the
    // groups can run side by side. Without it every group runs in turn.
    reg [8*16-1:0] group;
    reg            every_group;

    function in_group(input [8*16-1:0] name);
        in_group = every_group || group == name;
    endfunction

    // transfers seen by the pins while the host side is in reset are
    // dropped, so the host waits for the release
    task restart;
        begin
            rst = 1'b1;
            repeat (20) @(posedge clk);
            #1 rst = 1'b0;
        end
    endtask

    // stimulus
    reg  [31:0] word, status_before;
    reg  [7:0]  status;
    integer     i, j, before, handshakes_before;

    initial begin
        if ($test$plusargs("vcd")) begin
            $dumpfile("tb_mfib_host.vcd");
            $dumpvars(0, tb_mfib_host);
        end
        for (i = 0; i < 256; i = i + 1) begin
            bank_mem[0][i] = 36'd0;
            bank_mem[1][i] = 36'd0;
            bank_mem[2][i] = 36'd0;
        end

        every_group = !$value$plusargs("group=%s", group);
        if (!every_group && !(group == "registers" || group == "counters" || group == "counter_atomic" ||
                              group == "table" || group == "ring")) begin
            $display("FAIL sim_host:group_%0s", group);
            $finish;
        end

        if (in_group("registers")) begin
            restart;

            begin_test("first_transfer_after_reset");
            reg_write(16'h0020, 32'h0000_3A07);
            wait_idle;
            check(cfg_admit_shift == 4'h7 && cfg_admit_reserve == 8'h3A, "ADMIT_CTRL not written");
            reg_read_one(16'h0020, word);
            check(word == 32'h0000_3A07, "ADMIT_CTRL read back");
            end_test;

            begin_test("reset_values");
            reg_read(8'h20, 16'h0000, 8'd12);
            fetch(48);
            check(rx_word(0) == 32'h4D46_4942, "ID");
            check(rx_word(1) == 32'h0001_0300, "VERSION");
            check(rx_word(5) == 32'h0004_7E81, "DOMAIN_STATUS");
            check(rx_word(7) == 32'h0000_0003, "DRAIN_STATUS");
            check(rx_word(8) == 32'h0000_0000, "TABLE_STATUS");
            check(rx_word(4) == 32'h0 && rx_word(6) == 32'h0 && rx_word(3) == 32'h0, "write-only registers read zero");
            reg_read(8'h20, 16'h0020, 8'd3);
            fetch(12);
            check(rx_word(1) == 32'h0000_0080 && rx_word(2) == 32'h0000_2000, "PUNT_RATE, PUNT_BURST");
            check(rx_buf[1][0] == 1'b1, "PLL_LOCK in the status byte");
            end_test;

            begin_test("short_transfer_then_good");
            tx_buf[0] = 8'h10; tx_buf[1] = 8'h00; tx_buf[2] = 8'h21;
            tx_buf[3] = 8'h00; tx_buf[4] = 8'h00; tx_buf[5] = 8'h00; tx_buf[6] = 8'h55;
            spi_transfer(6, 5);
            wait_idle; status = idle_status;
            check(status[4], "SHORT_XFER not set");
            check(cfg_punt_rate == 16'h0080, "short transfer was executed");
            reg_write(16'h0021, 32'h0000_1234);
            wait_idle;
            check(cfg_punt_rate == 16'h1234, "good transfer after a short one");
            reg_write(16'h0003, 32'h0000_0010);
            wait_idle; status = idle_status;
            check(!status[4], "SHORT_XFER not cleared by HOST_STATUS_CLEAR");
            // cut inside the command byte
            tx_buf[0] = 8'h10;
            spi_transfer(0, 3);
            reg_write(16'h0021, 32'h0000_0099);
            wait_idle;
            check(cfg_punt_rate == 16'h0099, "good transfer after three bits");
            wait_idle; status = idle_status;
            check(status[4], "SHORT_XFER after three bits");
            reg_write(16'h0003, 32'h0000_003C);
            end_test;

            begin_test("nop_and_miso_header");
            for (i = 0; i < 8; i = i + 1) tx_buf[i] = 8'h00;
            spi_transfer(8, 0);
            check(rx_buf[0] == 8'hA5, "byte 0");
            wait_idle; status = idle_status;
            check(status[4:2] == 3'b000, "NOP set a sticky flag");
            end_test;

            begin_test("reg_write_multi_and_port_mac");
            tx_buf[0] = 8'h10; tx_buf[1] = 8'h00; tx_buf[2] = 8'h46;
            {tx_buf[3], tx_buf[4], tx_buf[5], tx_buf[6]}   = 32'h0000_0A0B;
            {tx_buf[7], tx_buf[8], tx_buf[9], tx_buf[10]}  = 32'h0C0D_0E0F;
            {tx_buf[11], tx_buf[12], tx_buf[13], tx_buf[14]} = 32'h0000_1122;
            spi_transfer(15, 0);
            wait_idle;
            check(cfg_port_mac[48*3 +: 48] == 48'h0A0B_0C0D_0E0F, "port 3 MAC");
            check(cfg_port_mac[48*4 + 32 +: 16] == 16'h1122, "port 4 MAC high");
            reg_read(8'h20, 16'h0046, 8'd3);
            fetch(12);
            check(rx_word(0) == 32'h0000_0A0B && rx_word(1) == 32'h0C0D_0E0F && rx_word(2) == 32'h0000_1122,
                  "PORT_MAC read back");
            end_test;

            begin_test("reg_write_fifo");
            before = htx_data_count;
            tx_buf[0] = 8'h11; tx_buf[1] = 8'h00; tx_buf[2] = 8'h38;
            for (i = 0; i < 5; i = i + 1)
                {tx_buf[3+4*i], tx_buf[4+4*i], tx_buf[5+4*i], tx_buf[6+4*i]} = 32'hA000_0000 + i;
            spi_transfer(23, 0);
            wait_idle;
            check(htx_data_count == before + 5, "five HOST_TX_DATA writes");
            for (i = 0; i < 5; i = i + 1)
                check(htx_data_log[before + i] == 32'hA000_0000 + i, "HOST_TX_DATA word");
            reg_write(16'h0039, 32'h0003_0040);
            wait_idle;
            check(htx_ctrl_count == 1 && htx_ctrl == 32'h0003_0040, "HOST_TX_CTRL");
            reg_write(16'h0032, 32'h1);
            wait_idle;
            check(pop_count == 1, "PUNT_POP");
            end_test;

            begin_test("reg_read_fifo_punt");
            before = punt_reads;
            reg_read(8'h21, 16'h0031, 8'd6);
            fetch(24);
            check(punt_reads == before + 6, "six punt_data_rd pulses");
            check(punt_gap_errors == 0, "punt_data_rd closer than three cycles");
            for (i = 0; i < 6; i = i + 1)
                check(rx_word(i) == 32'h1000_0000 + i * 32'h0101_0101, "PUNT_DATA word");
            reg_read_one(16'h0030, word);
            check(word == 32'h0312_8040, "PUNT_STATUS");
            end_test;

            begin_test("reset_ctrl_pulse");
            rst_req_pulses = 0;
            reg_write(16'h0004, 32'h0000_0A55);
            wait_idle;
            check(rst_req_pulses == 1 && rst_req_seen == 12'hA55, "RESET_CTRL one pulse");
            end_test;

            begin_test("bad_commands");
            handshakes_before = handshakes[0] + handshakes[1] + handshakes[2];
            tx_buf[0] = 8'h55; spi_transfer(3, 0);
            wait_idle; status = idle_status;
            check(status[3], "unknown command not flagged");
            reg_write(16'h0003, 32'h0000_0008);
            tx_buf[0] = 8'h10; tx_buf[1] = 8'h00; tx_buf[2] = 8'h21;
            tx_buf[3] = 8'h00; tx_buf[4] = 8'h00; tx_buf[5] = 8'h77;
            spi_transfer(6, 0);
            wait_idle; status = idle_status;
            check(status[3], "REG_WRITE of a partial word not flagged");
            check(cfg_punt_rate == 16'h0099, "partial REG_WRITE executed");
            reg_write(16'h0003, 32'h0000_0008);
            reg_read(8'h20, 16'h0000, 8'd65);
            wait_idle; status = idle_status;
            check(status[3], "REG_READ count 65 not flagged");
            reg_write(16'h0003, 32'h0000_0008);
            // the bad record is the second one, so nothing may be queued
            tx_buf[0] = 8'h30;
            put_record(1, 2'd0, 20'h00010, 36'h1);
            put_record(9, 2'd3, 20'h00011, 36'h2);
            spi_transfer(17, 0);
            wait_idle; status = idle_status;
            check(status[3], "TABLE_WRITE target 3 not flagged");
            reg_write(16'h0003, 32'h0000_0008);
            tx_buf[0] = 8'h30;
            put_record(1, 2'd2, 20'h01000, 36'h1);
            spi_transfer(9, 0);
            wait_idle; status = idle_status;
            check(status[3], "top-level address above 11:0 not flagged");
            reg_write(16'h0003, 32'h0000_0008);
            tx_buf[0] = 8'h30;
            put_record(1, 2'd1, 20'h00010, 36'h1);
            tx_buf[4] = 8'h11;
            spi_transfer(9, 0);
            wait_idle; status = idle_status;
            check(status[3], "data bits above 35 not flagged");
            reg_write(16'h0003, 32'h0000_0008);
            table_read(2'd0, 20'h0, 8'd33);
            wait_idle; status = idle_status;
            check(status[3], "TABLE_READ count 33 not flagged");
            reg_write(16'h0003, 32'h0000_0008);
            repeat (50) @(posedge clk);
            check(handshakes[0] + handshakes[1] + handshakes[2] == handshakes_before,
                  "a bad command reached the table");
            wait_idle; status = idle_status;
            check(status[3] == 1'b0, "BAD_CMD not cleared");
            end_test;

            begin_test("read_ready_turnaround");
            reg_read(8'h20, 16'h0000, 8'd64);
            tx_buf[0] = 8'h00; tx_buf[1] = 8'h00;
            for (i = 2; i < 10; i = i + 1) tx_buf[i] = 8'h00;
            spi_transfer(10, 0);
            check(rx_buf[1][7] == 1'b0, "READ_READY shown during the read");
            // the specification gives 1 us from cs_n rising for a register read
            reg_read(8'h20, 16'h0000, 8'd64);
            #(1000 - 100);
            tx_buf[0] = 8'h00;
            spi_transfer(10, 0);
            check(rx_buf[1][7] == 1'b1, "register read not ready after 1 us");
            check({rx_buf[2], rx_buf[3], rx_buf[4], rx_buf[5]} == 32'h4D46_4942, "first word");
            // a later read command clears READ_READY until its own result is in
            reg_read(8'h20, 16'h0001, 8'd1);
            fetch(4);
            check(rx_word(0) == 32'h0001_0300, "second read");
            end_test;
        end

        if (in_group("counters")) begin
            restart;

            begin_test("counters");
            reg_write(16'h000A, 32'h1);
            wait_idle;
            traffic = 1'b1;
            hot = 1'b1;
            check_counter_read(16'h0100, 8'd0, "reasons 0-1 hot");
            check_counter_read(16'h0100, 8'd3, "reasons hot short");
            hot = 1'b0;
            repeat (500) @(posedge clk);
            check_counter_read(16'h0100, 8'd0, "ports 0-1");
            check_counter_read(16'h0140, 8'd0, "ports 2-3");
            check_counter_read(16'h0180, 8'd0, "ports 4-5");
            check_counter_read(16'h01C0, 8'd0, "ports 6-7");
            check_counter_read(16'h0200, 8'd0, "tx ports 0-3");
            check_counter_read(16'h0240, 8'd0, "tx ports 4-7");
            check_counter_read(16'h0280, 8'd6, "punt and lookups");
            // clear while events arrive
            reg_write(16'h000A, 32'h1);
            check_counter_read(16'h0100, 8'd0, "after clear");
            check_counter_read(16'h0200, 8'd0, "tx after clear");
            traffic = 1'b0;
            repeat (10) @(posedge clk);
            check_counter_read(16'h0100, 8'd0, "quiet");
            end_test;
        end

        if (in_group("counter_atomic")) begin
            restart;

            begin_test("counter_64bit_atomic");
            @(negedge clk);
            dut.counters.tx_bytes[2] = 64'h0000_0004_FFFF_F000;
            m_tx_bytes[2] = 64'h0000_0004_FFFF_F000;
            dut.counters.rx_bytes[5] = 64'h0000_0007_FFFF_0000;
            m_rx_bytes[5] = 64'h0000_0007_FFFF_0000;
            traffic = 1'b1;
            for (j = 0; j < 8; j = j + 1) begin
                check_counter_read(16'h0221, 8'd1, "tx low");
                check_counter_read(16'h000B, 8'd1, "COUNTER_HI after tx low");
                check_counter_read(16'h01B8, 8'd1, "rx low");
                check_counter_read(16'h000B, 8'd1, "COUNTER_HI after rx low");
            end
            traffic = 1'b0;
            repeat (10) @(posedge clk);
            check_counter_read(16'h0221, 8'd2, "tx pair quiet");
            check(m_tx_bytes[2][63:32] != 32'h4, "tx bytes did not carry into the high word");
            end_test;
        end

        if (in_group("table")) begin
            restart;

            begin_test("table_write_read");
            handshakes_before = handshakes[0] + handshakes[1] + handshakes[2];
            tx_buf[0] = 8'h30;
            put_record(1,  2'd0, 20'h00010, 36'h1_2345_6789);
            put_record(9,  2'd1, 20'h00011, 36'hF_EDCB_A987);
            put_record(17, 2'd2, 20'h00012, 36'h5_5AA5_5AA5);
            put_record(25, 2'd1, 20'h00013, 36'h0_0000_0001);
            spi_transfer(33, 0);
            wait_idle;
            check(handshakes[0] + handshakes[1] + handshakes[2] == handshakes_before + 4, "four handshakes");
            check(bank_mem[0][8'h10] == 36'h1_2345_6789, "bank A word");
            check(bank_mem[1][8'h11] == 36'hF_EDCB_A987, "bank B word");
            check(bank_mem[2][8'h12] == 36'h5_5AA5_5AA5, "top-level word");
            table_read(2'd1, 20'h00011, 8'd3);
            fetch(15);
            check(rx_record(0) == 36'hF_EDCB_A987, "read back bank B 0x11");
            check(rx_record(1) == 36'h0, "read back bank B 0x12");
            check(rx_record(2) == 36'h0_0000_0001, "read back bank B 0x13");
            check(rx_buf[2][7:4] == 4'd0, "upper nibble of a table word");
            table_read(2'd2, 20'h00012, 8'd1);
            fetch(5);
            check(rx_record(0) == 36'h5_5AA5_5AA5, "read back top level");
            reg_read_one(16'h0008, word);
            check(word[31:16] == 16'd8 && word[15:8] == 8'd0 && word[1:0] == 2'b00, "TABLE_STATUS counts");
            end_test;

            begin_test("table_abort_discards");
            handshakes_before = handshakes[0] + handshakes[1] + handshakes[2];
            abort_at = 1;
            tx_buf[0] = 8'h30;
            put_record(1,  2'd0, 20'h00020, 36'h1);
            put_record(9,  2'd0, 20'h00021, 36'h2);
            put_record(17, 2'd1, 20'h00022, 36'h3);
            put_record(25, 2'd0, 20'h00023, 36'h4);
            spi_transfer(33, 0);
            wait_idle;
            check(handshakes[0] + handshakes[1] + handshakes[2] == handshakes_before + 2,
                  "accesses after the abort were not discarded");
            check(bank_mem[0][8'h20] == 36'h1, "access before the abort");
            check(bank_mem[1][8'h22] == 36'h0 && bank_mem[0][8'h23] == 36'h0, "discarded access reached memory");
            wait_idle; status = idle_status;
            check(status[5], "TABLE_ABORT not set");
            reg_read_one(16'h0008, word);
            check(word[1] && word[15:8] == 8'd3 && word[31:16] == 16'd9, "TABLE_STATUS after abort");
            // a read while the flag stands is discarded too
            table_read(2'd0, 20'h00020, 8'd2);
            fetch(10);
            check(rx_record(0) == 36'h0 && rx_record(1) == 36'h0, "discarded read returns zero");
            check(handshakes[0] + handshakes[1] + handshakes[2] == handshakes_before + 2, "discarded read made a handshake");
            reg_write(16'h0009, 32'h1);
            wait_idle;
            reg_read_one(16'h0008, word);
            check(!word[1] && word[15:8] == 8'd0, "TABLE_CTRL clear");
            table_read(2'd0, 20'h00020, 8'd1);
            fetch(5);
            check(rx_record(0) == 36'h1, "read after clear");
            end_test;

            begin_test("table_read_aborted");
            bank_mem[0][8'h50] = 36'h9_1111_2222;
            bank_mem[0][8'h51] = 36'h9_3333_4444;
            bank_mem[0][8'h52] = 36'h9_5555_6666;
            reg_read_one(16'h0008, status_before);
            handshakes_before = handshakes[0] + handshakes[1] + handshakes[2];
            // a single-word read aborted by its target
            abort_at = 0;
            table_read(2'd0, 20'h00051, 8'd1);
            fetch(5);
            check(rx_record(0) == 36'h0, "aborted read returned data");
            reg_read_one(16'h0008, word);
            check(word[1] && word[15:8] == status_before[15:8] + 8'd1 && word[31:16] == status_before[31:16],
                  "TABLE_STATUS after an aborted read");
            wait_idle; status = idle_status;
            check(status[5], "TABLE_ABORT not set by an aborted read");
            reg_write(16'h0009, 32'h1);
            wait_idle;
            // the second word of three aborted, the third discarded
            abort_at = 1;
            table_read(2'd0, 20'h00050, 8'd3);
            fetch(15);
            check(rx_record(0) == 36'h9_1111_2222, "word read before the abort");
            check(rx_record(1) == 36'h0, "aborted word returned data");
            check(rx_record(2) == 36'h0, "discarded word returned data");
            reg_read_one(16'h0008, word);
            check(word[1] && word[15:8] == 8'd2 && word[31:16] == status_before[31:16] + 16'd1,
                  "TABLE_STATUS after an aborted word of three");
            check(handshakes[0] + handshakes[1] + handshakes[2] == handshakes_before + 3,
                  "the word after the abort made a handshake");
            reg_write(16'h0009, 32'h1);
            wait_idle;
            table_read(2'd0, 20'h00050, 8'd3);
            fetch(15);
            check(rx_record(0) == 36'h9_1111_2222 && rx_record(1) == 36'h9_3333_4444 &&
                  rx_record(2) == 36'h9_5555_6666, "read after the clear");
            reg_read_one(16'h0008, word);
            check(!word[1] && word[15:8] == 8'd0, "TABLE_CTRL clear after an aborted read");
            end_test;

            begin_test("drain_behind_table");
            ack_delay = 60;
            before = drain_count;
            tx_buf[0] = 8'h30;
            put_record(1, 2'd0, 20'h00030, 36'h7);
            put_record(9, 2'd1, 20'h00031, 36'h8);
            spi_transfer(17, 0);
            reg_write(16'h0006, 32'h1);
            wait_idle;
            check(drain_count == before + 1, "one drain pulse");
            check(drain_cycle >= last_ack_fall, "drain before the table writes completed");
            lk_drain_done = 1'b0;
            reg_read_one(16'h0007, word);
            check(word == 32'h2, "DRAIN_STATUS follows the inputs");
            lk_drain_done = 1'b1;
            ack_delay = 4;
            end_test;

            begin_test("reset_during_request");
            ack_delay = 400;
            protocol_errors = 0;
            responder_errors = 0;
            handshakes_before = handshakes[0] + handshakes[1] + handshakes[2];
            tx_buf[0] = 8'h30;
            put_record(1, 2'd1, 20'h00040, 36'hA_BCDE_F012);
            put_record(9, 2'd0, 20'h00041, 36'h3_3333_3333);
            spi_transfer(17, 0);
            wait (ta_req != 3'd0);
            repeat (30) @(posedge clk);
            #1.5 rst = 1'b1;
            repeat (64) @(posedge clk);
            check(ta_req == 3'b010, "ta_req dropped by the reset");
            #1 rst = 1'b0;
            ack_delay = 4;
            repeat (2000) @(posedge clk);
            check(ta_req == 3'd0, "ta_req stuck after the reset");
            check(bank_mem[1][8'h40] == 36'hA_BCDE_F012, "outstanding write lost or corrupted");
            check(handshakes[0] + handshakes[1] + handshakes[2] == handshakes_before + 1,
                  "queued access survived the reset");
            // an access in the first transfer after the reset
            tx_buf[0] = 8'h30;
            put_record(1, 2'd0, 20'h00042, 36'h4_4444_4444);
            spi_transfer(9, 0);
            wait_idle;
            check(bank_mem[0][8'h42] == 36'h4_4444_4444, "write after the reset");
            check(protocol_errors == 0, "handshake protocol error");
            check(responder_errors == 0, "responder captured a changed word");
            reg_read_one(16'h0020, word);
            check(word == 32'h0000_6001, "host registers not reset");
            end_test;

            begin_test("mdio");
            reg_write(16'h0010, 32'h8000_0000 | (5'd3 << 21) | (5'd9 << 16) | 16'hBEEF);
            i = 0;
            word = 32'h8000_0000;
            while (word[31] && i < 100) begin
                #2000;
                reg_read_one(16'h0010, word);
                i = i + 1;
            end
            check(!word[31], "MDIO write never finished");
            check(last_frame == {2'b01, 2'b01, 5'd3, 5'd9, 2'b10, 16'hBEEF}, "MDIO write frame");
            reg_write(16'h0010, 32'h8000_0000 | (1 << 26) | (5'd1 << 21) | (5'd2 << 16));
            i = 0;
            word = 32'h0;
            while (!word[16] && i < 100) begin
                #2000;
                reg_read_one(16'h0011, word);
                i = i + 1;
            end
            check(word == {15'd0, 1'b1, 16'hC35A}, "MDIO read data");
            check(contention == 0, "MDIO driven by both ends");
            end_test;
        end

        if (in_group("ring")) begin
            restart;

            begin_test("ring_overflow");
            before = htx_data_count;
            tx_buf[0] = 8'h11; tx_buf[1] = 8'h00; tx_buf[2] = 8'h38;
            for (i = 3; i < 2103; i = i + 1) tx_buf[i] = i;
            spi_transfer(2103, 0);
            wait_idle;
            get_status(status);
            check(status[2], "OVERFLOW not set");
            check(htx_data_count == before, "an overflowed transfer was executed");
            reg_write(16'h0003, 32'h0000_0004);
            reg_write(16'h0021, 32'h0000_0777);
            wait_idle;
            check(cfg_punt_rate == 16'h0777, "good transfer after an overflow");
            // the largest transfer that fits: 255 table records
            tx_buf[0] = 8'h30;
            for (i = 0; i < 255; i = i + 1)
                put_record(1 + 8 * i, 2'd1, 20'h00080 + i, 36'h8_0000_0000 + i);
            handshakes_before = handshakes[0] + handshakes[1] + handshakes[2];
            spi_transfer(2041, 0);
            wait_idle;
            check(!idle_status[2] && !idle_status[3], "255 records flagged");
            check(handshakes[0] + handshakes[1] + handshakes[2] == handshakes_before + 255, "255 records written");
            check(bank_mem[1][8'h7D] == 36'h8_0000_00FD, "record 253");
            end_test;
        end

        if (protocol_errors != 0)
            $display("FAIL sim_host:handshake_monitor");
        else
            $display("PASS sim_host:handshake_monitor");
        $display("DONE errors=%0d", errors);
        $finish;
    end

    initial begin
        #20_000_000;
        $display("FAIL sim_host:timeout");
        $finish;
    end

endmodule

`default_nettype wire
