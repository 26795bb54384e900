`timescale 1ps/1fs
`default_nettype none

// Runs beside tb_top as a second root. Every change of a watched signal is
// checked once the pin reset has settled, and a labelled count of unknown
// signals is taken SETTLE after each reset ends.
module tb_fourstate #(
    parameter real SETTLE = 2_000_000.0
);

    reg [1023:0] dir;
    integer      log;
    reg          armed = 1'b0;

    // watched signals, each reported once
    `include "fourstate_signals.vh"

    initial begin
        if (!$value$plusargs("dir=%s", dir)) begin
            $display("tb_fourstate: +dir= missing");
            $finish;
        end
        log = $fopen($sformatf("%0s/fourstate.log", dir), "w");
        $fwrite(log, "WATCH %0d\n", WATCHED);
    end

    reg reported [0:WATCHED-1];

    integer index;
    initial begin
        for (index = 0; index < WATCHED; index = index + 1)
            reported[index] = 1'b0;
    end

    task note(input integer which, input string name);
        if (!reported[which]) begin
            reported[which] = 1'b1;
            $fwrite(log, "X %0t %0s\n", $time, name);
            $fflush(log);
        end
    endtask

    // reset levels, each watched for its release
    localparam DOMAINS = 13;

    wire [DOMAINS-1:0] in_reset = {tb_top.dut.rst_host, tb_top.dut.rst_core, tb_top.dut.rst_lookup,
                                   tb_top.dut.rst_sram_a, tb_top.dut.rst_sram_b,
                                   tb_top.dut.port_in_reset};

    function [8*8-1:0] domain(input integer index);
        case (index)
            12: domain = "host";
            11: domain = "core";
            10: domain = "lookup";
            9:  domain = "sram_a";
            8:  domain = "sram_b";
            default: domain = {"port", 8'h30 + index[7:0]};
        endcase
    endfunction

    reg     pin_pending = 1'b1;
    integer unknown;

    task settled(input [8*8-1:0] label);
        begin
            count_unknown(unknown);
            $fwrite(log, "SETTLED %0s %0t %0d\n", label, $time, unknown);
            $fflush(log);
        end
    endtask

    // the reset pin, first at power-up and again whenever the program drives it
    always @(negedge tb_top.rst_n)
        pin_pending = 1'b1;

    always @(in_reset) begin
        if (pin_pending && tb_top.rst_n === 1'b1 && in_reset === {DOMAINS{1'b0}}) begin
            #(SETTLE);
            settled("pin");
            pin_pending = 1'b0;
            armed = 1'b1;
        end
    end

    genvar d;
    generate
        for (d = 0; d < DOMAINS; d = d + 1) begin : release_watch
            always @(posedge in_reset[d])
                if (armed)
                    $fwrite(log, "RESET %0s %0t\n", domain(d), $time);

            always @(negedge in_reset[d]) begin
                if (armed && !pin_pending) begin
                    #(SETTLE);
                    settled(domain(d));
                end
            end
        end
    endgenerate

    final begin
        $fwrite(log, "END %0t\n", $time);
        $fflush(log);
    end

endmodule

`default_nettype wire
