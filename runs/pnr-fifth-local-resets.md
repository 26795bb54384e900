# Fifth place and route: local reset flops

    make synth-pack && make pnr-run SEEDS=1

Run on a clean checkout of commit 85ba68f, with the same flow and options as
the earlier runs and no floorplan. This netlist takes the reset into logic
through a local flop in the SRAM controllers and the lookup core side.
nextpnr took 21 min 9 s and ended with an error on clk_core only, so no
bitstream was packed.

| Clock | Target MHz | Fourth run | This run |
|---|---|---|---|
| rgmii_rxc[0] to [7] | 125 | met | 166.7 to 198.1 |
| spi_sck | 25 | 77.7 | 69.5 |
| clk_lookup | 93.75 | 102.8 | 101.8 |
| clk_sram | 150 | 147.7 | 160.0 |
| clk_core | 125 | 93.2 | 92.4 |

Utilization: 41,814 TRELLIS_COMB of 83,640, 32,140 TRELLIS_FF, 571
TRELLIS_RAMW, 107 DP16KD.

Every clock but clk_core now meets its target. clk_sram is back above 150 MHz
with the SRAM reset level registered in each controller. clk_core's worst
path moved from the reset route to the result FIFO of engine 0: the read
pointer addresses the FIFO's distributed RAM, and its unregistered output
runs into the core side's result matching, 2.38 ns of logic and 8.45 ns of
route, 10.83 ns in all against 8 ns.

    Source lookup.engines[0].result_fifo.rbin_TRELLIS_FF_Q_3.Q
    ...   lookup.engines[0].result_fifo.mem.0.4$DPRAM_COMB0.A
    2.38 ns logic, 8.45 ns routing

Fix, made after the run: the core side registers the FIFO's output word
before any logic uses it. The lookup testbench (77 checks) and the
top-level testbench (361 checks) pass with it. Out of context the core side
then gave 163.6 MHz against 167 on this placement (169.4 before the change),
on a path from the abort search's empty flag into the context test.

Not run: seeds 2 to 4, hold, the crossing bounds, the bitstream. Placement:
`pnr-5-placement.png`.
