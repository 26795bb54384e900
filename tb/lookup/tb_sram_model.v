`timescale 1ps/1ps
`default_nettype none

module tb_sram_model;

    localparam PERIOD = 6666;
    localparam T_CO = 3000, T_OH = 1300, T_CLZ = 1300, T_CHZ = 3000;

    reg clk = 1'b0;
    always #(PERIOD / 2) clk = ~clk;

    reg        ce1_n = 1'b1, ce2 = 1'b0, we_n = 1'b1, adv_ld = 1'b0, oe_n = 1'b0;
    reg [19:0] addr = 20'd0;
    wire [35:0] dq;

    sram_nobl #(.T_CO(T_CO), .T_OH(T_OH), .T_CLZ(T_CLZ), .T_CHZ(T_CHZ),
                .INIT_FILE("tests/cases/lookup_sram_init.hex"), .NAME("by_param"))
        by_param (.clk(clk), .ce1_n(ce1_n), .ce2(ce2), .we_n(we_n), .adv_ld(adv_ld),
                  .oe_n(oe_n), .addr(addr), .dq(dq));

    // second instance on its own bus, loaded through the plusarg
    wire [35:0] dq_idle;
    sram_nobl #(.INIT_PLUSARG("sram_selftest_init"), .NAME("by_plusarg"))
        by_plusarg (.clk(clk), .ce1_n(1'b1), .ce2(1'b0), .we_n(1'b1), .adv_ld(1'b0),
                    .oe_n(1'b1), .addr(20'd0), .dq(dq_idle));

    // fpga side of the bus
    reg [35:0] fpga_dq = 36'd0;
    reg        fpga_oe = 1'b0;
    assign dq = fpga_oe ? fpga_dq : 36'bz;

    reg        cmd_write = 1'b0;
    reg [35:0] cmd_data = 36'd0;
    reg        write_1 = 1'b0, write_2 = 1'b0;
    reg [35:0] data_1, data_2;

    // Write data is driven from the falling edge before its clock edge to
    // the falling edge after it, as the 180 degree forwarded clock gives.
    always @(posedge clk) begin
        write_2 = write_1;
        data_2  = data_1;
        write_1 = cmd_write && !ce1_n && ce2;
        data_1  = cmd_data;
    end

    always @(negedge clk) begin
        fpga_oe <= write_2;
        fpga_dq <= data_2;
    end

    task command;
        input        select;
        input        write;
        input [19:0] address;
        input [35:0] data;
        begin
            @(negedge clk);
            ce1_n     = !select;
            ce2       = select;
            we_n      = !write;
            addr      = address;
            cmd_write = write;
            cmd_data  = data;
        end
    endtask

    task idle;
        input integer cycles;
        integer n;
        begin
            for (n = 0; n < cycles; n = n + 1)
                command(1'b0, 1'b0, 20'd0, 36'd0);
        end
    endtask

    // results
    integer failures = 0;

    task check;
        input          ok;
        input [8*40:1] name;
        begin
            if (ok)
                $display("PASS sram_model:%0s", name);
            else begin
                $display("FAIL sram_model:%0s", name);
                failures = failures + 1;
            end
        end
    endtask

    integer base_contention, base_unwritten, base_control, base_wdata;

    task mark;
        begin
            base_contention = by_param.contention_errors;
            base_unwritten  = by_param.unwritten_reads;
            base_control    = by_param.control_errors;
            base_wdata      = by_param.write_data_errors;
        end
    endtask

    function flags_moved;
        input integer contention, unwritten, control, wdata;
        flags_moved = (by_param.contention_errors - base_contention == contention) &&
                      (by_param.unwritten_reads   - base_unwritten  == unwritten) &&
                      (by_param.control_errors    - base_control    == control) &&
                      (by_param.write_data_errors - base_wdata      == wdata);
    endfunction

    // sampled read data, at the edge two after the command
    reg [35:0] sampled;
    reg        window_ok;

    task read_at_edge2;
        input  [19:0] address;
        output [35:0] data;
        begin
            command(1'b1, 1'b0, address, 36'd0);
            idle(1);
            @(posedge clk);
            @(posedge clk);
            data = dq;
        end
    endtask

    reg [35:0] value;
    integer    k, j;
    reg        all_ok;

    initial begin
        $display("PLAN sram_model:load_parameter");
        $display("PLAN sram_model:load_plusarg");
        $display("PLAN sram_model:backdoor_unloaded");
        $display("PLAN sram_model:read_loaded");
        $display("PLAN sram_model:read_window");
        $display("PLAN sram_model:write_read_back");
        $display("PLAN sram_model:back_to_back");
        $display("PLAN sram_model:clean_traffic");
        $display("PLAN sram_model:flag_contention");
        $display("PLAN sram_model:flag_unwritten");
        $display("PLAN sram_model:flag_chip_enable_x");
        $display("PLAN sram_model:flag_address_z");
        $display("PLAN sram_model:flag_write_enable_x");
        $display("PLAN sram_model:deselected_x_ignored");
        $display("PLAN sram_model:flag_write_data_z");
        $display("PLAN sram_model:flag_write_data_x");
        $display("PLAN sram_model:four_state");

        check(by_param.four_state, "four_state");
        idle(4);

        // loading, both routes
        check(by_param.peek(20'h00001) === 36'h9_8765_4321 &&
              by_param.peek(20'h00002) === 36'hF_FFFF_FFFF &&
              by_param.peek(20'h00003) === 36'h0_0000_0000 &&
              by_param.peek(20'hFFFFF) === 36'hA_5A5A_5A5A &&
              by_param.peek_written(20'h00003), "load_parameter");
        check(by_plusarg.peek(20'h00001) === 36'h9_8765_4321 &&
              by_plusarg.peek(20'h00003) === 36'h0_0000_0000 &&
              by_plusarg.peek_written(20'h00003) &&
              by_plusarg.peek(20'hFFFFF) === 36'hA_5A5A_5A5A, "load_plusarg");
        check(!by_param.peek_written(20'h00004) && !by_param.peek_written(20'h00000),
              "backdoor_unloaded");

        mark;
        read_at_edge2(20'h00001, sampled);
        value = sampled;
        read_at_edge2(20'h00003, sampled);
        check(value === 36'h9_8765_4321 && sampled === 36'h0, "read_loaded");

        // read window, with the bus idle on either side
        idle(2);
        command(1'b1, 1'b0, 20'h00002, 36'd0);
        idle(1);
        @(posedge clk);
        window_ok = 1'b1;
        #(T_CLZ - 50);
        window_ok = window_ok && (dq === 36'bz);
        #100;
        window_ok = window_ok && (dq === 36'bx);
        #(T_CO - T_CLZ);
        window_ok = window_ok && (dq === 36'hF_FFFF_FFFF);
        @(posedge clk);
        #(T_OH - 50);
        window_ok = window_ok && (dq === 36'hF_FFFF_FFFF);
        #100;
        window_ok = window_ok && (dq === 36'bx);
        #(T_CHZ - T_OH);
        window_ok = window_ok && (dq === 36'bz);
        check(window_ok, "read_window");

        // write, one idle cycle, read back
        idle(2);
        command(1'b1, 1'b1, 20'h12345, 36'h1_2345_6789);
        idle(1);
        read_at_edge2(20'h12345, sampled);
        check(sampled === 36'h1_2345_6789 && by_param.peek(20'h12345) === 36'h1_2345_6789,
              "write_read_back");

        // back-to-back reads, sampled at each edge
        idle(2);
        for (k = 0; k < 8; k = k + 1)
            command(1'b1, 1'b1, 20'h200 + k, {4'h5, k[31:0] * 32'h0101_0101});
        idle(2);
        all_ok = 1'b1;
        fork
            begin
                for (k = 0; k < 8; k = k + 1)
                    command(1'b1, 1'b0, 20'h200 + k, 36'd0);
                idle(3);
            end
            begin
                // an edge before the first command, its edge, then two more
                repeat (4) @(posedge clk);
                for (j = 0; j < 8; j = j + 1) begin
                    if (j > 0)
                        @(posedge clk);
                    all_ok = all_ok && (dq === {4'h5, j[31:0] * 32'h0101_0101});
                end
            end
        join
        check(all_ok, "back_to_back");
        check(flags_moved(0, 0, 0, 0), "clean_traffic");

        // write followed at once by a read: the fpga drives the write data
        // until the falling edge after its clock edge, past the read's turn-on
        idle(2);
        mark;
        command(1'b1, 1'b1, 20'h00300, 36'h3_0000_0300);
        command(1'b1, 1'b0, 20'h00001, 36'd0);
        idle(4);
        check(flags_moved(1, 0, 0, 0), "flag_contention");

        mark;
        command(1'b1, 1'b0, 20'h00777, 36'd0);
        idle(3);
        check(flags_moved(0, 1, 0, 0), "flag_unwritten");

        mark;
        @(negedge clk);
        ce1_n = 1'bx;
        ce2   = 1'b1;
        we_n  = 1'b1;
        addr  = 20'h00001;
        cmd_write = 1'b0;
        idle(3);
        check(flags_moved(0, 0, 1, 0), "flag_chip_enable_x");

        mark;
        @(negedge clk);
        ce1_n = 1'b0;
        ce2   = 1'b1;
        we_n  = 1'b1;
        addr  = 20'h0000z;
        idle(3);
        check(flags_moved(0, 0, 1, 0), "flag_address_z");

        mark;
        @(negedge clk);
        ce1_n = 1'b0;
        ce2   = 1'b1;
        we_n  = 1'bx;
        addr  = 20'h00001;
        idle(3);
        check(flags_moved(0, 0, 1, 0), "flag_write_enable_x");

        mark;
        @(negedge clk);
        ce1_n = 1'b1;
        ce2   = 1'b1;
        we_n  = 1'bx;
        addr  = 20'hxxxxx;
        idle(3);
        check(flags_moved(0, 0, 0, 0), "deselected_x_ignored");

        mark;
        command(1'b1, 1'b1, 20'h00400, 36'hz_zzzz_zzzz);
        idle(3);
        check(flags_moved(0, 0, 0, 1), "flag_write_data_z");

        mark;
        command(1'b1, 1'b1, 20'h00401, 36'h0_0000_x000);
        idle(3);
        check(flags_moved(0, 0, 0, 1), "flag_write_data_x");

        $display("sram model self-test: %0d failed", failures);
        $display("END");
        $finish;
    end

endmodule

`default_nettype wire
