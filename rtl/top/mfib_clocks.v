`default_nettype none

module mfib_clocks (
    input  wire clk_ref,
    output wire clk_core,
    output wire clk_lookup,
    output wire clk_sram,
    output wire clk_txc,
    output wire pll_lock
);

    wire unused_intlock, unused_refclk, unused_clkintfb;

    // 25 MHz x 30 = 750 MHz vco, fed back through clk_core
    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "125" *)
    (* FREQUENCY_PIN_CLKOS = "93.75" *)
    (* FREQUENCY_PIN_CLKOS2 = "150" *)
    (* FREQUENCY_PIN_CLKOS3 = "125" *)
    (* ICP_CURRENT = "12" *)
    (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *)
    (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV       (1),
        .CLKFB_DIV      (5),
        .FEEDBK_PATH    ("CLKOP"),
        .CLKOP_ENABLE   ("ENABLED"),
        .CLKOP_DIV      (6),
        .CLKOP_CPHASE   (5),
        .CLKOP_FPHASE   (0),
        .CLKOS_ENABLE   ("ENABLED"),
        .CLKOS_DIV      (8),
        .CLKOS_CPHASE   (7),
        .CLKOS_FPHASE   (0),
        .CLKOS2_ENABLE  ("ENABLED"),
        .CLKOS2_DIV     (5),
        .CLKOS2_CPHASE  (4),
        .CLKOS2_FPHASE  (0),
        // clk_txc lags clk_core by 1.5 vco periods (2.0 ns) to centre TXC in
        // its data. Both outputs divide by 6, so the lag is the difference of
        // their phase settings.
        .CLKOS3_ENABLE  ("ENABLED"),
        .CLKOS3_DIV     (6),
        .CLKOS3_CPHASE  (6),
        .CLKOS3_FPHASE  (4),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD"),
        .PLLRST_ENA     ("DISABLED"),
        .INTFB_WAKE     ("DISABLED"),
        .STDBY_ENABLE   ("DISABLED"),
        .DPHASE_SOURCE  ("DISABLED")
    ) pll (
        .CLKI         (clk_ref),
        .CLKFB        (clk_core),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (clk_core),
        .CLKOS        (clk_lookup),
        .CLKOS2       (clk_sram),
        .CLKOS3       (clk_txc),
        .LOCK         (pll_lock),
        .INTLOCK      (unused_intlock),
        .REFCLK       (unused_refclk),
        .CLKINTFB     (unused_clkintfb)
    );

endmodule

`default_nettype wire
