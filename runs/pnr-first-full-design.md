# First place and route of the whole design

    make pnr-run SEEDS=1

The netlist came from `make synth-pack` on commit 22d5f69 with the shared
buffer and punt path as they stood in the working tree (their RTL was not
yet committed). nextpnr-ecp5 0.11.1, `--85k --package CABGA554 --speed 8
--placer static --seed 1`, the committed LPF, no floorplan, no
`--timing-allow-fail` and no `--lpf-allow-unconstrained`. The run took
24 min 36 s on one core and ended with an error, because two clocks missed
their targets, so no bitstream was packed.

## Utilization

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB (LUT4 and carry halves) | 41,362 | 83,640 (49.5%) |
| TRELLIS_FF | 29,543 | 83,640 (35.3%) |
| TRELLIS_RAMW (distributed RAM) | 571 | 10,455 |
| DP16KD | 107 | 208 (51.4%) |
| EHXPLLL | 1 | 4 |
| MULT18X18D | 0 | 156 |
| TRELLIS_IO | 228 | 365 |
| IOLOGIC, SIOLOGIC | 136, 74 | 224, 141 |
| DCCA (global clocks) | 12 | 56 |

## Clocks

| Clock | Target MHz | Achieved MHz | Result |
|---|---|---|---|
| rgmii_rxc[0] to [7] | 125 | 189.8 to 204.0 | met |
| spi_sck | 25 | 76.3 | met |
| clk_lookup | 93.75 | 98.7 | met, 0.54 ns slack |
| clk_sram | 150 | 125.1 | missed, -1.33 ns |
| clk_core | 125 | 68.9 | missed, -6.52 ns |

Hold was not checked: this nextpnr prints no hold analysis for ECP5, and
`flow/pnr_report.py` reports hold as failed for that reason.

## Worst paths and their cause

clk_sram: the capture register of `sram_a_dq[10]` in its I/O cell at the top
edge (15,0) to the controller's transfer register at (103,83), 0.50 ns of
logic and 7.49 ns of route.

    clk-to-q  0.50  0.50 Source dq[10].pad_a$IOL.INFF
    routing   7.49  7.99 Net lookup.sram_a.capture[10] (15,0) -> (103,83)

Without a floorplan the placer put the SRAM A controller near the lookup
engines, far from its pins, and the controller out of context (255.8 MHz)
could not show this. Fix, made after the run: a fabric register stage ahead
of every pin register and behind every capture register, so each direction
has a cycle for the route, and the read takes six clk_sram edges instead of
four. The lookup unit testbench passes all 77 checks with it.

clk_core: 3.26 ns of logic and 11.26 ns of route from a parser's key register
through the engine 1 key arbiter (`accept`, `pick`) and the result FIFO's
status into the accept register, 14.5 ns in all.

    Source port[5].parser.out_key_TRELLIS_FF_Q_59.Q
    ...
    Sink   lookup.engines[1].core.accept_..._TRELLIS_FF_Q.DI
    3.26 ns logic, 11.26 ns routing

The arbiter decides acceptance from the parsers' live key signals, the
outstanding-key bitmap and the FIFO state in one cycle, and the parsers of
four ports sit far apart. Not fixed yet: the key needs a register stage on
the core side before the arbiter. The shared buffer, whose RTL was still
being timed out of context (best 88.8 MHz against 167), has failing paths
of its own behind this one.

## Placement

`pnr-1-placement.png` (one block per tile, coloured by top-level instance).
With no regions, every unit spreads over most of the die.

## Not run or not checked

Seeds 2 to 4, hold, the routed delay of each clock crossing against its
bound (the nextpnr log lists cross-clock paths of 0.9 to 3.4 ns, which the
report copies), and the bitstream.
