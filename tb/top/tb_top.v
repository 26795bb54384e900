`timescale 1ps/1fs
`default_nettype none

module tb_top #(
    // figures of the SRAM budget in the I/O timing reference, all assumed:
    // 2.5 ns register to pad, 0.5 ns of board flight each way and 1.0 ns
    // pad to register
    parameter real D_OUT    = 2500.0,
    parameter real T_FLIGHT = 500.0,
    parameter real D_IN     = 1000.0
);

    localparam real T_OUT = D_OUT + T_FLIGHT;
    localparam real T_IN  = T_FLIGHT + D_IN;

    reg [1023:0] dir;
    integer      spi_log, event_log, punt_log;
    reg [63:0]   timeout_ns;

    initial begin
        if (!$value$plusargs("dir=%s", dir)) begin
            $display("tb_top: +dir= missing");
            $finish;
        end
        if (!$value$plusargs("timeout_ns=%d", timeout_ns))
            timeout_ns = 64'd20_000_000;
        spi_log   = $fopen($sformatf("%0s/spi.log", dir), "w");
        event_log = $fopen($sformatf("%0s/events.log", dir), "w");
        punt_log  = $fopen($sformatf("%0s/punt.log", dir), "w");
    end

    // reference clock and reset pin
    reg clk_ref = 1'b0;
    reg rst_n   = 1'b0;

    always #(20000.0) clk_ref = ~clk_ref;

    initial begin
        #(1_000_000.0);
        rst_n = 1'b1;
    end

    // receive ports
    wire [7:0]  rgmii_rxc, rgmii_rx_ctl;
    wire [31:0] rgmii_rxd;
    wire [7:0]  rgmii_txc, rgmii_tx_ctl;
    wire [31:0] rgmii_txd;

    genvar p;
    generate
        for (p = 0; p < 8; p = p + 1) begin : port
            tb_rgmii_rx #(.PORT(p)) rx (
                .rxc    (rgmii_rxc[p]),
                .rx_ctl (rgmii_rx_ctl[p]),
                .rxd    (rgmii_rxd[4*p+3:4*p])
            );

            tb_rgmii_tx #(.PORT(p)) tx (
                .txc    (rgmii_txc[p]),
                .tx_ctl (rgmii_tx_ctl[p]),
                .txd    (rgmii_txd[4*p+3:4*p])
            );
        end
    endgenerate

    wire [7:0] rx_done = {port[7].rx.done, port[6].rx.done, port[5].rx.done, port[4].rx.done,
                          port[3].rx.done, port[2].rx.done, port[1].rx.done, port[0].rx.done};

    // sram banks
    // DQ has an FPGA end and an SRAM end, each side's drive reaching the
    // other end late, so the model checks contention at the SRAM's own pins.
    // The FPGA reads its own drive without delay, because the tristate sits
    // inside mfib_top.

    wire        sram_a_clk, sram_a_ce1_n, sram_a_ce2, sram_a_we_n, sram_a_adv_ld, sram_a_oe_n;
    wire [19:0] sram_a_addr;
    wire [35:0] sram_a_dq;
    wire        sram_b_clk, sram_b_ce1_n, sram_b_ce2, sram_b_we_n, sram_b_adv_ld, sram_b_oe_n;
    wire [19:0] sram_b_addr;
    wire [35:0] sram_b_dq;

    wire        board_a_clk, board_a_ce1_n, board_a_ce2, board_a_we_n, board_a_adv_ld, board_a_oe_n;
    wire [19:0] board_a_addr;
    wire [35:0] board_a_dq;
    wire        board_b_clk, board_b_ce1_n, board_b_ce2, board_b_we_n, board_b_adv_ld, board_b_oe_n;
    wire [19:0] board_b_addr;
    wire [35:0] board_b_dq;

    // fpga to sram: clock, control, address, write data and its enables
    wire [97:0] a_out = {sram_a_clk, sram_a_ce1_n, sram_a_ce2, sram_a_we_n, sram_a_adv_ld,
                         sram_a_oe_n, sram_a_addr, dut.sram_a_dq_o, ~dut.sram_a_dq_t};
    wire [97:0] b_out = {sram_b_clk, sram_b_ce1_n, sram_b_ce2, sram_b_we_n, sram_b_adv_ld,
                         sram_b_oe_n, sram_b_addr, dut.sram_b_dq_o, ~dut.sram_b_dq_t};
    wire [35:0] a_write_value, a_write_enable, b_write_value, b_write_enable;

    tb_delay #(.WIDTH(98), .DELAY(T_OUT)) a_out_delay (.d(a_out),
        .q({board_a_clk, board_a_ce1_n, board_a_ce2, board_a_we_n, board_a_adv_ld, board_a_oe_n,
            board_a_addr, a_write_value, a_write_enable}));
    tb_delay #(.WIDTH(98), .DELAY(T_OUT)) b_out_delay (.d(b_out),
        .q({board_b_clk, board_b_ce1_n, board_b_ce2, board_b_we_n, board_b_adv_ld, board_b_oe_n,
            board_b_addr, b_write_value, b_write_enable}));

    // sram to fpga, taken from the model's output drivers
    wire [36:0] a_in = {sram_a.out_en && (sram_a.ch_on0 || sram_a.ch_on1), sram_a.drive_value};
    wire [36:0] b_in = {sram_b.out_en && (sram_b.ch_on0 || sram_b.ch_on1), sram_b.drive_value};
    wire        a_read_enable, b_read_enable;
    wire [35:0] a_read_value, b_read_value;

    tb_delay #(.WIDTH(37), .DELAY(T_IN)) a_in_delay (.d(a_in), .q({a_read_enable, a_read_value}));
    tb_delay #(.WIDTH(37), .DELAY(T_IN)) b_in_delay (.d(b_in), .q({b_read_enable, b_read_value}));

    // contention at the FPGA pads, where the model cannot see it
    wire a_pad_drive, b_pad_drive, a_pad_sram, b_pad_sram;

    tb_delay #(.WIDTH(2), .DELAY(D_OUT)) pad_drive (.d({!(&dut.sram_a_dq_t), !(&dut.sram_b_dq_t)}),
                                                    .q({a_pad_drive, b_pad_drive}));
    tb_delay #(.WIDTH(2), .DELAY(T_FLIGHT)) pad_sram (.d({a_in[36], b_in[36]}),
                                                      .q({a_pad_sram, b_pad_sram}));

    wire    a_fpga_clash = a_pad_drive && a_pad_sram;
    wire    b_fpga_clash = b_pad_drive && b_pad_sram;
    integer a_fpga_clashes = 0, b_fpga_clashes = 0;

    always @(posedge a_fpga_clash) begin
        a_fpga_clashes = a_fpga_clashes + 1;
        $fwrite(event_log, "CLASH a %0.0f\n", $realtime);
    end

    always @(posedge b_fpga_clash) begin
        b_fpga_clashes = b_fpga_clashes + 1;
        $fwrite(event_log, "CLASH b %0.0f\n", $realtime);
    end

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 36; bit_index = bit_index + 1) begin : dq
            assign board_a_dq[bit_index] = a_write_enable[bit_index] ? a_write_value[bit_index] : 1'bz;
            assign board_b_dq[bit_index] = b_write_enable[bit_index] ? b_write_value[bit_index] : 1'bz;
            assign sram_a_dq[bit_index]  = a_read_enable ? a_read_value[bit_index] : 1'bz;
            assign sram_b_dq[bit_index]  = b_read_enable ? b_read_value[bit_index] : 1'bz;
        end
    endgenerate

    // command trace for debugging, +trace_sram
    reg trace_sram = 1'b0;
    initial trace_sram = $test$plusargs("trace_sram");

    always @(posedge board_a_clk)
        if (trace_sram && !board_a_ce1_n && board_a_ce2)
            $fwrite(event_log, "TRACE a %0.0f %0s %05x %09x\n", $realtime, board_a_we_n ? "rd" : "wr",
                    board_a_addr, board_a_dq);

    always @(posedge board_b_clk)
        if (trace_sram && !board_b_ce1_n && board_b_ce2)
            $fwrite(event_log, "TRACE b %0.0f %0s %05x %09x\n", $realtime, board_b_we_n ? "rd" : "wr",
                    board_b_addr, board_b_dq);

    sram_nobl #(.NAME("sram_a")) sram_a (
        .clk(board_a_clk), .ce1_n(board_a_ce1_n), .ce2(board_a_ce2), .we_n(board_a_we_n),
        .adv_ld(board_a_adv_ld), .oe_n(board_a_oe_n), .addr(board_a_addr), .dq(board_a_dq)
    );

    sram_nobl #(.NAME("sram_b")) sram_b (
        .clk(board_b_clk), .ce1_n(board_b_ce1_n), .ce2(board_b_ce2), .we_n(board_b_we_n),
        .adv_ld(board_b_adv_ld), .oe_n(board_b_oe_n), .addr(board_b_addr), .dq(board_b_dq)
    );

    // host bus
    reg  spi_sck  = 1'b0;
    reg  spi_cs_n = 1'b0;
    reg  spi_mosi = 1'b0;
    wire spi_miso;
    wire mdc, mdio;

    // management bus: the board pull-up and two PHYs, one at each end of the
    // output delay that clause 22 allows
    assign (weak1, weak0) mdio = 1'b1;

    mdio_phy #(.ADDRESS(5'd1), .DELAY(300000.0)) phy_slow (.mdc(mdc), .mdio(mdio));
    mdio_phy #(.ADDRESS(5'd6), .DELAY(10000.0)) phy_fast (.mdc(mdc), .mdio(mdio));

    mfib_top dut (
        .clk_ref       (clk_ref),
        .rst_n         (rst_n),
        .rgmii_rxc     (rgmii_rxc),
        .rgmii_rx_ctl  (rgmii_rx_ctl),
        .rgmii_rxd     (rgmii_rxd),
        .rgmii_txc     (rgmii_txc),
        .rgmii_tx_ctl  (rgmii_tx_ctl),
        .rgmii_txd     (rgmii_txd),
        .sram_a_clk    (sram_a_clk),
        .sram_a_ce1_n  (sram_a_ce1_n),
        .sram_a_ce2    (sram_a_ce2),
        .sram_a_we_n   (sram_a_we_n),
        .sram_a_adv_ld (sram_a_adv_ld),
        .sram_a_oe_n   (sram_a_oe_n),
        .sram_a_addr   (sram_a_addr),
        .sram_a_dq     (sram_a_dq),
        .sram_b_clk    (sram_b_clk),
        .sram_b_ce1_n  (sram_b_ce1_n),
        .sram_b_ce2    (sram_b_ce2),
        .sram_b_we_n   (sram_b_we_n),
        .sram_b_adv_ld (sram_b_adv_ld),
        .sram_b_oe_n   (sram_b_oe_n),
        .sram_b_addr   (sram_b_addr),
        .sram_b_dq     (sram_b_dq),
        .mdc           (mdc),
        .mdio          (mdio),
        .spi_sck       (spi_sck),
        .spi_cs_n      (spi_cs_n),
        .spi_mosi      (spi_mosi),
        .spi_miso      (spi_miso)
    );

    // management bus monitor
    // The router's drive is taken from its pad enable, as for the SRAM pads,
    // because the resolved pin cannot show who drives it.
    integer    mdio_log;
    wire       router_drive = dut.mdio_oe;
    wire       phy_drive    = phy_slow.drive | phy_fast.drive;
    realtime   mdc_rise = -1.0;
    realtime   mdc_period_min = 1.0e12, mdc_period_max = 0.0;
    realtime   mdc_high_min = 1.0e12, mdc_high_max = 0.0;
    realtime   mdio_offset_min = 1.0e12, mdio_offset_max = 0.0;
    integer    mdc_rises = 0, mdio_changes = 0, mdio_clashes = 0;
    integer    frame_bits = 0;
    realtime   frame_start;
    reg [63:0] frame_values, frame_router, frame_phy;
    reg        router_last = 1'b0, value_last = 1'b1;
    integer    b;

    initial mdio_log = $fopen($sformatf("%0s/mdio.log", dir), "w");

    always @(posedge mdc) begin
        if (mdc_rise >= 0.0) begin
            if ($realtime - mdc_rise < mdc_period_min) mdc_period_min = $realtime - mdc_rise;
            if ($realtime - mdc_rise > mdc_period_max) mdc_period_max = $realtime - mdc_rise;
        end
        mdc_rise = $realtime;
        mdc_rises = mdc_rises + 1;

        // a frame starts at the first bit that the router drives after idle
        if (frame_bits == 0 && router_drive)
            frame_start = $realtime;
        if (frame_bits > 0 || router_drive) begin
            frame_values = {frame_values[62:0], mdio === 1'b1};
            frame_router = {frame_router[62:0], router_drive};
            frame_phy    = {frame_phy[62:0], phy_drive};
            frame_bits = frame_bits + 1;
        end
        if (frame_bits == 64) begin
            $fwrite(mdio_log, "F %0.0f ", frame_start);
            for (b = 63; b >= 0; b = b - 1)
                $fwrite(mdio_log, "%0d", frame_values[b]);
            $fwrite(mdio_log, " ");
            for (b = 63; b >= 0; b = b - 1)
                $fwrite(mdio_log, "%s", frame_router[b] ? (frame_phy[b] ? "B" : "M")
                                                       : (frame_phy[b] ? "P" : "-"));
            $fwrite(mdio_log, "\n");
            $fflush(mdio_log);
            frame_bits = 0;
        end
    end

    always @(negedge mdc) begin
        if (mdc_rise >= 0.0) begin
            if ($realtime - mdc_rise < mdc_high_min) mdc_high_min = $realtime - mdc_rise;
            if ($realtime - mdc_rise > mdc_high_max) mdc_high_max = $realtime - mdc_rise;
        end
    end

    // every change of the router's drive, timed from the last rising edge
    always @(router_drive or dut.mdio_o) begin
        if (mdc_rise >= 0.0 && (router_drive != router_last
                                || (router_drive && dut.mdio_o != value_last))) begin
            mdio_changes = mdio_changes + 1;
            if ($realtime - mdc_rise < mdio_offset_min) mdio_offset_min = $realtime - mdc_rise;
            if ($realtime - mdc_rise > mdio_offset_max) mdio_offset_max = $realtime - mdc_rise;
        end
        router_last = router_drive;
        value_last = dut.mdio_o;
    end

    wire mdio_clash = router_drive & phy_drive;

    always @(posedge mdio_clash) begin
        mdio_clashes = mdio_clashes + 1;
        $fwrite(mdio_log, "C %0.0f\n", $realtime);
    end

    // spi master, mode 0 at 25 MHz
    localparam real T_HALF = 20000.0;
    localparam real T_CSW  = 120000.0;

    reg [7:0] mosi_bytes [0:4095];
    reg [7:0] miso_bytes [0:4095];

    task spi_transfer;
        input integer bits;
        integer bit_index;
        begin
            spi_cs_n = 1'b0;
            spi_mosi = mosi_bytes[0][7];
            #(T_HALF);
            for (bit_index = 0; bit_index < bits; bit_index = bit_index + 1) begin
                spi_sck = 1'b1;
                miso_bytes[bit_index / 8][7 - bit_index % 8] = spi_miso;
                #(T_HALF);
                spi_sck = 1'b0;
                if (bit_index + 1 < bits)
                    spi_mosi = mosi_bytes[(bit_index + 1) / 8][7 - (bit_index + 1) % 8];
                #(T_HALF);
            end
            spi_cs_n = 1'b1;
            spi_mosi = 1'b0;
            #(T_CSW);
        end
    endtask

    task log_miso;
        input integer count;
        integer k;
        begin
            for (k = 0; k < count; k = k + 1)
                $fwrite(spi_log, "%02x", miso_bytes[k]);
            $fwrite(spi_log, "\n");
        end
    endtask

    task nop;
        input integer count;
        integer k;
        begin
            for (k = 0; k < count; k = k + 1)
                mosi_bytes[k] = 8'h00;
            spi_transfer(8 * count);
        end
    endtask

    // Polls are spaced, because every transfer takes one of the eight places
    // of the command processor's transfer queue until it is executed.
    localparam real T_POLL = 4_000_000.0;

    // repeat a fetch until the status byte shows READ_READY
    task fetch;
        input  integer    count;
        input  reg [63:0] limit_ns;
        output integer    tries;
        realtime          give_up;
        begin
            give_up = $realtime + limit_ns * 1000.0;
            tries = 0;
            nop(count);
            tries = tries + 1;
            while (!miso_bytes[1][7] && $realtime < give_up) begin
                #(T_POLL);
                nop(count);
                tries = tries + 1;
            end
            if (!miso_bytes[1][7])
                tries = -1;
        end
    endtask

    // wait for TABLE_BUSY and BUSY clear
    task idle;
        input  reg [63:0] limit_ns;
        output integer    ok;
        realtime          give_up;
        begin
            give_up = $realtime + limit_ns * 1000.0;
            nop(2);
            while ((miso_bytes[1] & 8'h42) != 8'h00 && $realtime < give_up) begin
                #(T_POLL);
                nop(2);
            end
            ok = ((miso_bytes[1] & 8'h42) == 8'h00);
        end
    endtask

    task reg_read;
        input [15:0] address;
        input [7:0]  count;
        input [7:0]  command;
        begin
            mosi_bytes[0] = command;
            mosi_bytes[1] = address[15:8];
            mosi_bytes[2] = address[7:0];
            mosi_bytes[3] = count;
            spi_transfer(32);
        end
    endtask

    task reg_write;
        input [15:0] address;
        input [31:0] value;
        begin
            mosi_bytes[0] = 8'h10;
            mosi_bytes[1] = address[15:8];
            mosi_bytes[2] = address[7:0];
            mosi_bytes[3] = value[31:24];
            mosi_bytes[4] = value[23:16];
            mosi_bytes[5] = value[15:8];
            mosi_bytes[6] = value[7:0];
            spi_transfer(56);
        end
    endtask

    function [31:0] word_at;
        input integer index;
        word_at = {miso_bytes[index], miso_bytes[index + 1], miso_bytes[index + 2],
                   miso_bytes[index + 3]};
    endfunction

    // a register read is ready 1 us after CS_N rises, less the CS_N high
    // time already spent, with a margin
    localparam real T_READY = 1_200_000.0 - T_CSW;

    // host program
    reg        fast;
    integer    program_fd, status, op_index, k, bits, count, tries, ok, frames, words, chunk;
    integer    port_number;
    reg [8*16-1:0]  op;
    reg [8*64-1:0]  mark;
    reg [63:0] value, address, mask, wanted, limit;
    reg [31:0] word;
    realtime   give_up;

    task finish_run;
        begin
            $fwrite(event_log, "SRAM a %0d %0d %0d %0d %0d %0d %0d\n", sram_a.contention_errors,
                    sram_a.unwritten_reads, sram_a.control_errors, sram_a.write_data_errors,
                    sram_a.read_count, sram_a.write_count, a_fpga_clashes);
            $fwrite(event_log, "SRAM b %0d %0d %0d %0d %0d %0d %0d\n", sram_b.contention_errors,
                    sram_b.unwritten_reads, sram_b.control_errors, sram_b.write_data_errors,
                    sram_b.read_count, sram_b.write_count, b_fpga_clashes);
            $fwrite(event_log, "TXACTIVE %0d%0d%0d%0d%0d%0d%0d%0d\n", port[0].tx.active,
                    port[1].tx.active, port[2].tx.active, port[3].tx.active, port[4].tx.active,
                    port[5].tx.active, port[6].tx.active, port[7].tx.active);
            $fwrite(mdio_log, "T %0d %0.0f %0.0f %0.0f %0.0f %0d %0.0f %0.0f %0d\n", mdc_rises,
                    mdc_period_min, mdc_period_max, mdc_high_min, mdc_high_max, mdio_changes,
                    mdio_offset_min, mdio_offset_max, mdio_clashes);
            $fflush(mdio_log);
            $fwrite(event_log, "END %0.0f\n", $realtime);
            $fflush(spi_log);
            $fflush(event_log);
            $fflush(punt_log);
            $finish;
            // $finish only takes effect when this process yields
            forever #(1_000_000.0);
        end
    endtask

    // The sck domain is preset by CS_N high, which a simulator only sees as
    // an edge, so CS_N starts low and rises before the first clock.
    initial #(10.0) spi_cs_n = 1'b1;

    // traffic phases start at PHASE; frame times and AFTER count from the
    // latest one
    realtime go_time;
    initial go_time = 0.0;

    initial begin
        program_fd = $fopen($sformatf("%0s/program.txt", dir), "r");
        if (program_fd == 0) begin
            $display("tb_top: no program.txt");
            $finish;
        end
        op_index = 0;
        forever begin
            status = $fscanf(program_fd, "%s", op);
            if (status != 1) begin
                $fwrite(event_log, "ERROR program ended without END\n");
                finish_run;
            end

            if (op == "XFER") begin
                status = $fscanf(program_fd, "%d %d", bits, count);
                for (k = 0; k < count; k = k + 1)
                    status = $fscanf(program_fd, "%h", mosi_bytes[k]);
                for (k = 0; k < count; k = k + 1)
                    miso_bytes[k] = 8'h00;
                spi_transfer(bits);
                $fwrite(spi_log, "X %0d %0.0f %0d ", op_index, $realtime, count);
                log_miso(count);

            end else if (op == "FETCH") begin
                status = $fscanf(program_fd, "%d %d", count, limit);
                fetch(count, limit, tries);
                $fwrite(spi_log, "R %0d %0.0f %0d %0d ", op_index, $realtime, tries, count);
                log_miso(count);

            end else if (op == "IDLE") begin
                status = $fscanf(program_fd, "%d", limit);
                idle(limit, ok);
                $fwrite(spi_log, "I %0d %0.0f %0d\n", op_index, $realtime, ok);

            end else if (op == "POLL") begin
                status = $fscanf(program_fd, "%h %h %h %d", address, mask, wanted, limit);
                give_up = $realtime + limit * 1000.0;
                idle(limit, ok);
                tries = 0;
                ok = 0;
                while (!ok && $realtime < give_up) begin
                    reg_read(address[15:0], 8'd1, 8'h20);
                    fetch(6, limit, count);
                    tries = tries + 1;
                    word = word_at(2);
                    ok = (count > 0) && ((word & mask[31:0]) == wanted[31:0]);
                end
                $fwrite(spi_log, "P %0d %0.0f %0d %0d %08x\n", op_index, $realtime, ok, tries, word);

            end else if (op == "WAIT") begin
                status = $fscanf(program_fd, "%d", value);
                #(value * 1000.0);

            end else if (op == "UNTIL") begin
                status = $fscanf(program_fd, "%d", value);
                if ($realtime < value * 1000.0)
                    #(value * 1000.0 - $realtime);

            end else if (op == "PHASE") begin
                status = $fscanf(program_fd, "%d", value);
                go_time = $realtime;
                port[0].rx.phase_time[value] = go_time; port[0].rx.phase = value;
                port[1].rx.phase_time[value] = go_time; port[1].rx.phase = value;
                port[2].rx.phase_time[value] = go_time; port[2].rx.phase = value;
                port[3].rx.phase_time[value] = go_time; port[3].rx.phase = value;
                port[4].rx.phase_time[value] = go_time; port[4].rx.phase = value;
                port[5].rx.phase_time[value] = go_time; port[5].rx.phase = value;
                port[6].rx.phase_time[value] = go_time; port[6].rx.phase = value;
                port[7].rx.phase_time[value] = go_time; port[7].rx.phase = value;
                $fwrite(spi_log, "G %0d %0.0f %0d\n", op_index, $realtime, value);

            end else if (op == "AFTER") begin
                status = $fscanf(program_fd, "%d", value);
                if ($realtime < go_time + value * 1000.0)
                    #(go_time + value * 1000.0 - $realtime);

            end else if (op == "TRAFFIC") begin
                status = $fscanf(program_fd, "%d", limit);
                give_up = $realtime + limit * 1000.0;
                while (rx_done != 8'hFF && $realtime < give_up)
                    #(1000_000.0);
                $fwrite(spi_log, "T %0d %0.0f %0d\n", op_index, $realtime, rx_done == 8'hFF);

            end else if (op == "STOP_RXC" || op == "START_RXC" || op == "PERIOD") begin
                status = $fscanf(program_fd, "%d", port_number);
                if (op == "PERIOD")
                    status = $fscanf(program_fd, "%d", value);
                case (port_number)
                    0: begin if (op == "PERIOD") port[0].rx.period = value / 1000.0; else port[0].rx.clock_run = (op == "START_RXC"); end
                    1: begin if (op == "PERIOD") port[1].rx.period = value / 1000.0; else port[1].rx.clock_run = (op == "START_RXC"); end
                    2: begin if (op == "PERIOD") port[2].rx.period = value / 1000.0; else port[2].rx.clock_run = (op == "START_RXC"); end
                    3: begin if (op == "PERIOD") port[3].rx.period = value / 1000.0; else port[3].rx.clock_run = (op == "START_RXC"); end
                    4: begin if (op == "PERIOD") port[4].rx.period = value / 1000.0; else port[4].rx.clock_run = (op == "START_RXC"); end
                    5: begin if (op == "PERIOD") port[5].rx.period = value / 1000.0; else port[5].rx.clock_run = (op == "START_RXC"); end
                    6: begin if (op == "PERIOD") port[6].rx.period = value / 1000.0; else port[6].rx.clock_run = (op == "START_RXC"); end
                    default: begin if (op == "PERIOD") port[7].rx.period = value / 1000.0; else port[7].rx.clock_run = (op == "START_RXC"); end
                endcase
                $fwrite(spi_log, "C %0d %0.0f %0s %0d\n", op_index, $realtime, op, port_number);

            end else if (op == "RST_N") begin
                status = $fscanf(program_fd, "%d", value);
                rst_n = 1'b0;
                $fwrite(spi_log, "A %0d %0.0f\n", op_index, $realtime);
                #(value * 1000.0);
                rst_n = 1'b1;

            end else if (op == "MARK") begin
                status = $fscanf(program_fd, "%s", mark);
                $fwrite(spi_log, "M %0d %0.0f %0s\n", op_index, $realtime, mark);

            end else if (op == "PUNT_DRAIN" || op == "PUNT_FAST") begin
                // PUNT_FAST waits out the read turnaround of the interface
                // reference before each fetch, which saves a long fetch that
                // would only find READ_READY clear
                fast = (op == "PUNT_FAST");
                status = $fscanf(program_fd, "%d %d", count, limit);
                frames = 0;
                ok = 1;
                while (ok && frames < count) begin
                    reg_read(16'h0030, 8'd1, 8'h20);
                    if (fast)
                        #(T_READY);
                    fetch(6, limit, tries);
                    word = word_at(2);
                    if (tries < 0 || word[31:24] == 8'd0) begin
                        ok = 0;
                    end else begin
                        $fwrite(spi_log, "Q %0d %0.0f %08x ", op_index, $realtime, word);
                        words = (word[10:0] + 3) / 4;
                        while (words > 0) begin
                            chunk = (words > 64) ? 64 : words;
                            reg_read(16'h0031, chunk[7:0], 8'h21);
                            if (fast)
                                #(T_READY + 32000.0 * chunk);
                            fetch(2 + 4 * chunk, limit, tries);
                            for (k = 0; k < 4 * chunk; k = k + 1)
                                $fwrite(spi_log, "%02x", miso_bytes[2 + k]);
                            if (tries < 0)
                                $fwrite(spi_log, "--");
                            words = words - chunk;
                        end
                        $fwrite(spi_log, "\n");
                        reg_write(16'h0032, 32'd1);
                        frames = frames + 1;
                    end
                end
                $fwrite(spi_log, "D %0d %0.0f %0d %08x\n", op_index, $realtime, frames, word);

            end else if (op == "END") begin
                finish_run;

            end else begin
                $fwrite(event_log, "ERROR unknown op %0s\n", op);
                finish_run;
            end
            $fflush(spi_log);
            op_index = op_index + 1;
        end
    end

    // run limit
    initial begin
        #(1000.0);
        #(timeout_ns * 1000.0);
        $fwrite(event_log, "ERROR timeout at %0.0f\n", $realtime);
        finish_run;
    end

    // domain resets and the first key after each release
    reg [7:0] key_seen;

    task note;
        input [8*16-1:0] name;
        input            level;
        begin
            $fwrite(event_log, "RST %0s %0d %0.0f\n", name, level, $realtime);
        end
    endtask

    always @(dut.rst_core)   note("core", dut.rst_core);
    always @(dut.rst_lookup) note("lookup", dut.rst_lookup);
    always @(dut.rst_sram_a) note("sram_a", dut.rst_sram_a);
    always @(dut.rst_sram_b) note("sram_b", dut.rst_sram_b);
    always @(dut.rst_host)   note("host", dut.rst_host);

    always @(dut.port_in_reset)
        $fwrite(event_log, "PORTRST %02x %0.0f\n", dut.port_in_reset, $realtime);

    // log the cycles in which a key is accepted right as key_ready rises
    reg [7:0] ready_last = 8'd0;

    always @(posedge dut.clk_core) begin
        if (|(dut.key_ready & ~ready_last & dut.key_valid))
            $fwrite(event_log, "KEYFIRST %02x %0.0f\n", dut.key_ready & ~ready_last & dut.key_valid,
                    $realtime);
        ready_last <= dut.key_ready;
    end

    // the first cell of each punt frame at the punt unit's inputs, which
    // meets the token bucket in the next cycle
    always @(posedge dut.clk_core)
        if (dut.pq_valid && dut.eg_sof)
            $fwrite(punt_log, "P %0d %0d %0d %0.0f\n", dut.eg_port, dut.eg_reason, dut.eg_len,
                    $realtime);

endmodule

module tb_delay #(
    parameter WIDTH = 1,
    parameter real DELAY = 0.0
) (
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    assign #(DELAY) q = d;

endmodule

`default_nettype wire
