# First synthesis and pack of the whole design

    make lint synth-pack RESULTS=build/flow/results

This ran on the working tree over commit aac9aa1, with every unit present in
`rtl/` and no stubs, using Yosys 0.69+post, nextpnr-ecp5 0.11.1 and
Verilator 5.046. Lint passed, synthesis passed in 245 s (the machine was
running other simulations at the time) and the nextpnr pack failed after
6 s, so no placement or timing figure exists for the whole design yet.

| Check | Result |
|---|---|
| lint:verilator | PASS |
| lint:pincheck and the eleven bad-LPF cases | PASS |
| synth-pack:yosys | PASS |
| synth-pack:nextpnr-pack | FAIL |
| synth-pack:utilization | FAIL, no packed figures |
| synth-pack:top-table-inputs-sync | PASS, 464 register inputs traced |

Cells after synthesis:

| Cell | Count |
|---|---|
| LUT4 | 34,117 |
| CCU2C | 3,137 |
| TRELLIS_DPR16X4 | 563 |
| TRELLIS_FF | 28,772 |
| DP16KD | 107 |
| MULT18X18D | 3 |
| EHXPLLL | 1 |
| IDDRX1F, ODDRX1F | 40, 50 |

Counting two LUTs per carry cell and per distributed RAM cell, the design
takes 41,517 LUTs against the estimate of 54,300. The three multipliers are
in the shared buffer (`buffer.issue_q_MULT18X18D_A2` and two more), against
the requirement that no multiplier is used.

## Pack failure

    ERROR: Failed to pack flipflop 'lookup.sram_b.pin_dq_oe_TRELLIS_FF_Q' with 'syn_useioff' set into IOLOGIC.

The SRAM controller loads all 36 output-enable flops of a bank from one
signal, so synthesis merges them into one flop, and one flop cannot sit in
36 I/O cells. In a scratch copy the 36 flops were made separate OFS1P3DX
cells, and the error moved to `lookup.sram_b.oe_reg[9].oe_ff`. The
tristate at the top is active high, and nextpnr turns it into the active-low
T input of the I/O cell through an inverter, so no flop drives T directly.

Two single-pin test designs then showed what the device accepts. A flop that
drives the T input of a BB primitive directly is packed into the I/O cell. An
input register on a second clock in the same cell stops the pack with
`IOLOGIC 'pad$IOL' has conflicting clocks`, so the capture registers cannot
share the DQ I/O cells on clk_sram_rd while the output registers run on
clk_sram.

| Trial | First pack error |
|---|---|
| as written | `pin_dq_oe_TRELLIS_FF_Q` (36 flops merged into one) |
| 36 separate OFS1P3DX, active-high OE | `oe_reg[9].oe_ff` (inverter before T) |
| 36 separate OFS1P3DX holding T (active low), BB at the top, capture on clk_sram | none, pack passes in 14 s |

The third trial ran on a later copy of the units (39,634 LUTs counted as
above). Its pack placed all 264 pin registers in I/O cells and gave:

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB | 43,989 | 83,640 (52.6%) |
| TRELLIS_FF | 28,842 | 83,640 (34.5%) |
| DP16KD | 107 | 208 (51.4%) |
| IOLOGIC, SIOLOGIC | 136, 74 | 224, 141 |
| MULT18X18D | 3 | 156 |
| DCCA | 12 | 56 |

No fix is in the repository. The change needs the SRAM controller to present
one active-low tristate flop per bit and the top to drive the BB T input from
it, and it needs a decision on the capture clock (see the I/O timing
document).

## Place and route of the third trial

`make pnr-run SEEDS=1` on the trial copy routed in 24 minutes on one core
(router 330 s) and failed timing, so no bitstream was written. This is not the
design in the repository, and its figures only show where the work is.

| Clock | Target MHz | Achieved MHz |
|---|---|---|
| clk_core | 125 | 48.83 |
| clk_lookup | 93.75 | 105.70 |
| clk_sram | 150 | 140.59 |
| rgmii_rxc[0] to [7] | 125 | 184.03 to 235.74 |
| spi_sck | 25 | 77.38 |

The clk_core path runs from a receive FIFO through the byte count carry chain
of `buffer.ingress[4]` (`rtl/buffer/mfib_buffer.v` line 145). The clk_sram
path runs from the `rst_sram_b` register through one LUT to the CE of the
address registers of SRAM B, which sit on three sides of the die:

    Info:   clk-to-q  0.40  0.40 Source resets.far[2].level_TRELLIS_FF_Q.Q
    Info:      setup  0.10  7.11 Source sram_b_addr[13]$tr_io$IOL.CE
    Info: 0.68 ns logic, 6.44 ns routing

nextpnr also warned `Trellis limitation: DRIVE can only be set on 3V3 IO
pins`, so the DRIVE values of the LPF are not applied at 2.5 V.

## Planted reset

A copy of the design with `always @(posedge clk or posedge rst)` on the host
port registers of `mfib_top_table` made the table check fail. The shared
buffer was a stub in that copy, because its RTL did not synthesize at the
time (`$aldff` with a non-constant reset value).

    ebr_check: table lookup.top_table (mfib_top_table), 8 EBR
    ebr_check: 464 register inputs traced, 256 with an asynchronous reset

## Not checked

Placement and timing of the design as it stands in the repository were not
run, because its pack fails. The capture crossing was not measured, because
the trial captures on clk_sram. nextpnr-ecp5 0.11.1 prints no hold
analysis, so `flow/pnr_report.py` reports hold as failed on every run until
another check is found.
