`timescale 1ps / 1ps
`default_nettype none

module EHXPLLL #(
    parameter CLKI_DIV = 1,
    parameter CLKFB_DIV = 1,
    parameter CLKOP_DIV = 8,
    parameter CLKOS_DIV = 8,
    parameter CLKOS2_DIV = 8,
    parameter CLKOS3_DIV = 8,
    parameter CLKOP_ENABLE = "ENABLED",
    parameter CLKOS_ENABLE = "DISABLED",
    parameter CLKOS2_ENABLE = "DISABLED",
    parameter CLKOS3_ENABLE = "DISABLED",
    parameter CLKOP_CPHASE = 0,
    parameter CLKOS_CPHASE = 0,
    parameter CLKOS2_CPHASE = 0,
    parameter CLKOS3_CPHASE = 0,
    parameter CLKOP_FPHASE = 0,
    parameter CLKOS_FPHASE = 0,
    parameter CLKOS2_FPHASE = 0,
    parameter CLKOS3_FPHASE = 0,
    parameter FEEDBK_PATH = "CLKOP",
    parameter CLKOP_TRIM_POL = "RISING",
    parameter CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL = "RISING",
    parameter CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA = "DIVA",
    parameter OUTDIVIDER_MUXB = "DIVB",
    parameter OUTDIVIDER_MUXC = "DIVC",
    parameter OUTDIVIDER_MUXD = "DIVD",
    parameter PLL_LOCK_MODE = 0,
    parameter PLL_LOCK_DELAY = 200,
    parameter STDBY_ENABLE = "DISABLED",
    parameter REFIN_RESET = "DISABLED",
    parameter SYNC_ENABLE = "DISABLED",
    parameter INT_LOCK_STICKY = "ENABLED",
    parameter DPHASE_SOURCE = "DISABLED",
    parameter PLLRST_ENA = "DISABLED",
    parameter INTFB_WAKE = "DISABLED",
    parameter LOCK_CYCLES = 16
) (
    input  wire CLKI,
    input  wire CLKFB,
    input  wire PHASESEL1,
    input  wire PHASESEL0,
    input  wire PHASEDIR,
    input  wire PHASESTEP,
    input  wire PHASELOADREG,
    input  wire STDBY,
    input  wire PLLWAKESYNC,
    input  wire RST,
    input  wire ENCLKOP,
    input  wire ENCLKOS,
    input  wire ENCLKOS2,
    input  wire ENCLKOS3,
    output reg  CLKOP,
    output reg  CLKOS,
    output reg  CLKOS2,
    output reg  CLKOS3,
    output reg  LOCK,
    output wire INTLOCK,
    output wire REFCLK,
    output wire CLKINTFB
);

    // the vco period follows the measured reference period, and every
    // output starts on a reference edge with its own phase, taking
    // CPHASE = DIV - 1 as zero phase
    real    ref_period;
    real    vco_period;
    realtime last_edge;
    integer stable;
    reg     running;

    initial begin
        CLKOP = 1'b0;
        CLKOS = 1'b0;
        CLKOS2 = 1'b0;
        CLKOS3 = 1'b0;
        LOCK = 1'b0;
        running = 1'b0;
        stable = 0;
        last_edge = 0;
        ref_period = 0.0;
        vco_period = 0.0;
    end

    assign INTLOCK = LOCK;
    assign REFCLK = CLKI;
    assign CLKINTFB = CLKOP;

    always @(posedge CLKI or posedge RST) begin
        if (RST) begin
            LOCK <= 1'b0;
            running <= 1'b0;
            stable <= 0;
        end else begin
            if (last_edge > 0) begin
                if (ref_period > 0.0 && ($realtime - last_edge) > 0.99 * ref_period
                        && ($realtime - last_edge) < 1.01 * ref_period)
                    stable <= stable + 1;
                else
                    stable <= 0;
                ref_period = $realtime - last_edge;
                vco_period = ref_period * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
            end
            last_edge = $realtime;
            if (stable == 2)
                running <= 1'b1;
            if (stable == LOCK_CYCLES)
                LOCK <= 1'b1;
            if (stable == 0 && ref_period > 0.0)
                LOCK <= 1'b0;
        end
    end

    function real offset(input integer div, input integer cphase, input integer fphase);
        offset = ((cphase - (div - 1)) + fphase / 8.0) * vco_period;
    endfunction

    // each output is a free-running divider of the vco, aligned once
    always @(posedge running) begin
        fork
            begin : op
                while (running) begin
                    CLKOP = (CLKOP_ENABLE == "ENABLED");
                    #(vco_period * CLKOP_DIV / 2.0);
                    CLKOP = 1'b0;
                    #(vco_period * CLKOP_DIV / 2.0);
                end
            end
            begin : os
                #(offset(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE) - offset(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE)
                  + ((offset(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE) < offset(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE))
                     ? vco_period * CLKOS_DIV : 0.0));
                while (running) begin
                    CLKOS = (CLKOS_ENABLE == "ENABLED");
                    #(vco_period * CLKOS_DIV / 2.0);
                    CLKOS = 1'b0;
                    #(vco_period * CLKOS_DIV / 2.0);
                end
            end
            begin : os2
                #(offset(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE) - offset(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE)
                  + ((offset(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE) < offset(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE))
                     ? vco_period * CLKOS2_DIV : 0.0));
                while (running) begin
                    CLKOS2 = (CLKOS2_ENABLE == "ENABLED");
                    #(vco_period * CLKOS2_DIV / 2.0);
                    CLKOS2 = 1'b0;
                    #(vco_period * CLKOS2_DIV / 2.0);
                end
            end
            begin : os3
                #(offset(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE) - offset(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE)
                  + ((offset(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE) < offset(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE))
                     ? vco_period * CLKOS3_DIV : 0.0));
                while (running) begin
                    CLKOS3 = (CLKOS3_ENABLE == "ENABLED");
                    #(vco_period * CLKOS3_DIV / 2.0);
                    CLKOS3 = 1'b0;
                    #(vco_period * CLKOS3_DIV / 2.0);
                end
            end
        join
    end

endmodule

`default_nettype wire
