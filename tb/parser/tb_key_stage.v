`timescale 1ns/1ps
`default_nettype none
`include "mfib_defs.vh"

module tb_key_stage;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #4 clk = ~clk;

    reg                    in_valid = 1'b0;
    reg  [`MFIB_KEY_W-1:0] in_key = 0;
    wire                   in_ready;
    wire                   out_valid;
    wire [`MFIB_KEY_W-1:0] out_key;
    reg                    out_ready = 1'b0;

    mfib_key_stage dut (
        .clk(clk), .rst(rst),
        .in_valid(in_valid), .in_key(in_key), .in_ready(in_ready),
        .out_valid(out_valid), .out_key(out_key), .out_ready(out_ready)
    );

    integer errors = 0;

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

    function [`MFIB_KEY_W-1:0] key_of;
        input integer n;
        key_of = {n[13:0], ~n[31:0], n[31:0]};
    endfunction

    // scoreboard: keys leave in the order they were taken, each once
    integer sent = 0, received = 0, wrong = 0, ready_in_reset = 0;
    integer take_cycle = -10, free_delay = -1, cycle = 0;
    reg     in_ready_last = 1'b0;

    always @(posedge clk)
        in_ready_last <= in_ready;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst && in_ready)
            ready_in_reset = ready_in_reset + 1;
        if (!rst && in_valid && in_ready)
            sent = sent + 1;
        if (!rst && out_valid && out_ready) begin
            if (out_key !== key_of(received))
                wrong = wrong + 1;
            received = received + 1;
            take_cycle = cycle;
        end
        if (!rst && in_ready && !in_ready_last && take_cycle >= 0 && free_delay < 0)
            free_delay = cycle - take_cycle;
    end

    // the producer keeps its key until the transfer, as the parser does
    integer i, waited;
    initial begin
        repeat (5) @(posedge clk);
        rst <= 1'b0;
        @(posedge clk);
        @(posedge clk);

        // one key through an idle stage
        in_key   <= key_of(0);
        in_valid <= 1'b1;
        @(posedge clk);
        while (!in_ready)
            @(posedge clk);
        in_valid <= 1'b0;
        @(posedge clk);
        check("ready_falls_after_push", !in_ready && out_valid);

        // the key waits while the lookup is not ready
        repeat (6) @(posedge clk);
        check("key_held_until_ready", out_valid && out_key === key_of(0) && !in_ready);
        out_ready <= 1'b1;
        @(posedge clk);
        out_ready <= 1'b0;
        waited = 0;
        while (!in_ready && waited < 10) begin
            @(posedge clk);
            waited = waited + 1;
        end
        @(posedge clk);
        check("ready_two_cycles_after_take", free_delay == 2);

        // random producer and consumer, every key exactly once and in order
        for (i = 1; i < 400; i = i + 1) begin
            in_key   <= key_of(i);
            in_valid <= 1'b1;
            @(posedge clk);
            while (!in_ready) begin
                out_ready <= ($random & 3) != 0;
                @(posedge clk);
            end
            in_valid  <= ($random & 1);
            out_ready <= ($random & 3) != 0;
            @(posedge clk);
            in_valid <= 1'b0;
        end
        out_ready <= 1'b1;
        repeat (10) @(posedge clk);
        check("keys_once_in_order", sent == 400 && received == 400 && wrong == 0);
        check("not_ready_in_reset", ready_in_reset == 0);

        if (errors == 0)
            $display("tb_key_stage: all checks passed");
        $display("DONE key_stage failures=%0d", errors);
        $finish;
    end

    initial begin
        #2000000;
        $display("FAIL tb_key_stage_timeout");
        $finish;
    end

endmodule

`default_nettype wire
