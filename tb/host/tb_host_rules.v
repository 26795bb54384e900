`timescale 1ns / 1ps
`default_nettype none

module tb_host_rules;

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

    wire        mdc, mdio_o, mdio_oe;
    wire [11:0] rst_req;
    wire [2:0]  ta_req;
    wire        ta_write;
    wire [19:0] ta_addr;
    wire [35:0] ta_wdata;
    reg  [2:0]  ta_ack   = 3'd0;
    reg  [2:0]  ta_abort = 3'd0;
    reg  [107:0] ta_rdata = 108'd0;
    wire        lk_drain_start, ret_drain_start;
    wire [3:0]  cfg_admit_shift;
    wire [7:0]  cfg_admit_reserve;
    wire [15:0] cfg_punt_rate;
    wire [23:0] cfg_punt_burst;
    wire [383:0] cfg_port_mac;
    wire        punt_data_rd, punt_pop;
    wire        htx_data_wr, htx_ctrl_wr;
    wire [31:0] htx_wdata, htx_ctrl;
    wire [63:0] flt_threshold;
    wire [31:0] flt_range, flt_mask, flt_ports;

    mfib_host dut (
        .clk(clk), .rst(rst),
        .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
        .mdc(mdc), .mdio_o(mdio_o), .mdio_oe(mdio_oe), .mdio_i(1'b1),
        .pll_lock(1'b1), .rst_req(rst_req),
        .port_in_reset(8'h00), .port_clk_present(8'hFF), .dom_in_reset(4'h0),
        .ta_req(ta_req), .ta_write(ta_write), .ta_addr(ta_addr), .ta_wdata(ta_wdata),
        .ta_ack(ta_ack), .ta_abort(ta_abort), .ta_rdata(ta_rdata),
        .lk_drain_start(lk_drain_start), .lk_drain_done(1'b1),
        .ret_drain_start(ret_drain_start), .ret_drain_done(1'b1),
        .cfg_admit_shift(cfg_admit_shift), .cfg_admit_reserve(cfg_admit_reserve),
        .cfg_punt_rate(cfg_punt_rate), .cfg_punt_burst(cfg_punt_burst),
        .cfg_port_mac(cfg_port_mac),
        .punt_status(32'd0), .punt_data(32'd0),
        .punt_data_rd(punt_data_rd), .punt_pop(punt_pop),
        .htx_data_wr(htx_data_wr), .htx_wdata(htx_wdata),
        .htx_ctrl_wr(htx_ctrl_wr), .htx_ctrl(htx_ctrl), .htx_busy(1'b0),
        .cnt_rx_valid(1'b0), .cnt_rx_port(3'd0), .cnt_rx_reason(5'd0), .cnt_rx_bytes(16'd0),
        .cnt_admit_drop(9'd0), .cnt_tx_frame(8'd0), .cnt_tx_bytes(88'd0),
        .cnt_punt_rate_drop(1'b0), .cnt_punt_frame(1'b0), .cnt_host_tx(1'b0), .cnt_lookup(2'd0),
        .flt_threshold(flt_threshold), .flt_range(flt_range), .flt_mask(flt_mask),
        .flt_ports(flt_ports),
        .cnt_ttl_drop(16'd0), .cnt_scope_drop(16'd0), .cnt_scope_in(8'd0)
    );

    // results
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
            $display("%0s sim_host:%0s", test_errors == 0 ? "PASS" : "FAIL", test_name);
            errors = errors + test_errors;
        end
    endtask

    task check(input cond, input [8*64-1:0] what);
        begin
            if (!cond) begin
                test_errors = test_errors + 1;
                $display("  error in %0s at %0t: %0s", test_name, $time, what);
            end
        end
    endtask

    // reset: asserted at once, released on a clock edge like the reset synchronizer
    task reset_assert;
        rst = 1'b1;
    endtask

    task reset_release;
        begin
            @(posedge clk);
            #1 rst = 1'b0;
        end
    endtask

    // spi master, mode 0 at 25 MHz
    reg [7:0] tx_buf [0:2047];
    reg [7:0] rx_buf [0:2047];

    task spi_transfer(input integer count);
        integer b;
        begin
            spi_cs_n = 1'b0;
            #20;
            for (b = 0; b < count * 8; b = b + 1) begin
                spi_mosi = tx_buf[b / 8][7 - (b % 8)];
                #20;
                spi_sck = 1'b1;
                rx_buf[b / 8][7 - (b % 8)] = spi_miso;
                #20;
                spi_sck = 1'b0;
            end
            #20;
            spi_cs_n = 1'b1;
            #120;
        end
    endtask

    task load_write(input [15:0] address, input [31:0] data);
        begin
            tx_buf[0] = 8'h10;
            tx_buf[1] = address[15:8];
            tx_buf[2] = address[7:0];
            {tx_buf[3], tx_buf[4], tx_buf[5], tx_buf[6]} = data;
        end
    endtask

    task reg_write(input [15:0] address, input [31:0] data);
        begin
            load_write(address, data);
            spi_transfer(7);
        end
    endtask

    task status_byte(output [7:0] status);
        begin
            tx_buf[0] = 8'h00;
            tx_buf[1] = 8'h00;
            spi_transfer(2);
            status = rx_buf[1];
        end
    endtask

    task wait_idle(output [7:0] status);
        integer tries;
        begin
            tries = 0;
            status = 8'h42;
            while ((status & 8'h42) != 0 && tries < 400) begin
                status_byte(status);
                tries = tries + 1;
            end
            check(tries < 400, "processor never went idle");
        end
    endtask

    task reg_read(input [15:0] address, output [31:0] data);
        integer tries;
        begin
            tx_buf[0] = 8'h20;
            tx_buf[1] = address[15:8];
            tx_buf[2] = address[7:0];
            tx_buf[3] = 8'd1;
            spi_transfer(4);
            tries = 0;
            rx_buf[1] = 8'h00;
            while (!rx_buf[1][7] && tries < 50) begin
                #1000;
                tx_buf[0] = 8'h00;
                tx_buf[1] = 8'h00;
                {tx_buf[2], tx_buf[3], tx_buf[4], tx_buf[5]} = 32'd0;
                spi_transfer(6);
                tries = tries + 1;
            end
            check(rx_buf[1][7], "READ_READY never set");
            data = {rx_buf[2], rx_buf[3], rx_buf[4], rx_buf[5]};
        end
    endtask

    // table responders, one per target, each on its own clock
    integer     ack_delay = 4;
    integer     handshakes = 0;
    reg  [35:0] memory [0:2][0:255];
    wire [2:0]  responder_clk = {clk_lookup, clk_sram, clk_sram};

    genvar target;
    generate
        for (target = 0; target < 3; target = target + 1) begin : responder
            reg [1:0]  req_sync = 2'd0;
            reg [1:0]  state = 2'd0;
            reg        write;
            reg [7:0]  addr;
            reg [35:0] data;
            integer    delay;

            always @(posedge responder_clk[target]) begin
                req_sync <= {req_sync[0], ta_req[target]};
                case (state)
                    2'd0:
                        if (req_sync[1]) begin
                            write <= ta_write;
                            addr  <= ta_addr[7:0];
                            data  <= ta_wdata;
                            delay <= ack_delay;
                            state <= 2'd1;
                        end
                    2'd1:
                        if (delay > 0) begin
                            delay <= delay - 1;
                        end else begin
                            if (write)
                                memory[target][addr] = data;
                            ta_rdata[36*target +: 36] <= memory[target][addr];
                            handshakes = handshakes + 1;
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

    // request fields hold still while a request is raised
    integer     protocol_errors = 0;
    reg  [56:0] held;

    always @(posedge clk) begin
        if (ta_req != 3'd0 && held[56] && held[55:0] != {ta_write, ta_addr, ta_wdata[34:0]}
                && !rst)
            protocol_errors = protocol_errors + 1;
        held <= {ta_req != 3'd0, ta_write, ta_addr, ta_wdata[34:0]};
    end

    // RESET_CTRL writes that reached the reset controller
    integer reset_requests = 0;

    always @(posedge clk)
        if (rst_req != 12'd0)
            reset_requests = reset_requests + 1;

    // stimulus
    reg [31:0] word;
    reg [7:0]  status;
    integer    i, before;

    initial begin
        for (i = 0; i < 256; i = i + 1) begin
            memory[0][i] = 36'd0;
            memory[1][i] = 36'd0;
            memory[2][i] = 36'd0;
        end
        repeat (20) @(posedge clk);
        reset_release;

        begin_test("reset_pin_during_transfer");
        // registers return to their reset values anyway, so the write is to
        // RESET_CTRL, whose action would show after the reset
        before = reset_requests;
        load_write(16'h0004, 32'h0000_0001);
        fork
            spi_transfer(7);
            begin
                #1000;
                reset_assert;
                #200;
                reset_release;
            end
        join
        wait_idle(status);
        check(status[4:2] == 3'b000, "a transfer cut by the reset raised a flag");
        check(reset_requests == before, "a transfer cut by the reset was executed");
        end_test;

        begin_test("transfer_across_reset_end");
        reset_assert;
        load_write(16'h0021, 32'h0000_2345);
        fork
            spi_transfer(7);
            begin
                #600;
                reset_release;
            end
        join
        wait_idle(status);
        check(status[4:2] == 3'b000, "a transfer running at the end of the reset raised a flag");
        reg_read(16'h0021, word);
        check(word == 32'h0000_0080, "a transfer running at the end of the reset was taken");
        reg_write(16'h0021, 32'h0000_3456);
        reg_read(16'h0021, word);
        check(word == 32'h0000_3456, "the first transfer after the reset was lost");
        end_test;

        begin_test("miso_in_reset");
        reset_assert;
        #100;
        for (i = 0; i < 4; i = i + 1)
            tx_buf[i] = 8'h00;
        spi_transfer(4);
        check(rx_buf[0] == 8'hA5, "byte 0 not A5 in reset");
        check(rx_buf[1] == 8'h00, "status byte not 00 in reset");
        reset_release;
        status_byte(status);
        check(status[4:2] == 3'b000, "a transfer in reset raised a flag");
        end_test;

        begin_test("reset_drops_queued_transfers");
        // every access takes about 1.4 us at its target, so 20 records fill
        // the table queue and hold the processor, and the RESET_CTRL write
        // behind them waits in the transfer queue when the reset comes
        ack_delay = 200;
        tx_buf[0] = 8'h30;
        for (i = 0; i < 20; i = i + 1) begin
            tx_buf[1 + 8 * i] = 8'h40;
            tx_buf[2 + 8 * i] = 8'h00;
            tx_buf[3 + 8 * i] = 8'h10 + i;
            tx_buf[4 + 8 * i] = 8'h0C;
            {tx_buf[5 + 8 * i], tx_buf[6 + 8 * i], tx_buf[7 + 8 * i], tx_buf[8 + 8 * i]} = 32'hC0DE_0000 + i;
        end
        spi_transfer(161);
        before = reset_requests;
        reg_write(16'h0004, 32'h0000_0001);
        wait (ta_req != 3'd0);
        #500;
        i = handshakes;
        reset_assert;
        #100;
        reset_release;
        #5000;
        ack_delay = 4;
        wait_idle(status);
        check(handshakes - i <= 1, "a queued table access reached its target after the reset");
        check(memory[1][8'h23] == 36'd0, "the last record was written");
        check(reset_requests == before, "a queued RESET_CTRL write was executed");
        reg_read(16'h0008, word);
        check(word == 32'h0000_0000, "TABLE_STATUS counted an access across the reset");
        end_test;

        begin_test("nop_over_full_ring");
        // a NOP whose bytes do not fit the command ring is discarded without
        // a flag, and a REG_WRITE_FIFO that does not fit raises OVERFLOW
        for (i = 0; i < 2100; i = i + 1)
            tx_buf[i] = 8'h00;
        spi_transfer(2100);
        wait_idle(status);
        status_byte(status);
        check(status[4:2] == 3'b000, "a NOP that overflowed the ring raised a flag");
        tx_buf[0] = 8'h11;
        tx_buf[1] = 8'h00;
        tx_buf[2] = 8'h22;
        for (i = 3; i < 2103; i = i + 1)
            tx_buf[i] = 8'h00;
        spi_transfer(2103);
        wait_idle(status);
        status_byte(status);
        check(status[2], "a REG_WRITE_FIFO that overflowed the ring raised no OVERFLOW");
        end_test;

        $display("%0s sim_host:handshake_monitor", protocol_errors == 0 ? "PASS" : "FAIL");
        $display("DONE errors=%0d", errors);
        $finish;
    end

    initial begin
        #5_000_000;
        $display("FAIL sim_host:timeout");
        $finish;
    end

endmodule

`default_nettype wire
