# Twenty-eighth place and route: SRAM A read registers in fixed regions

    make synth-pack && make pnr-seeds

Run on a copy of the working tree at commit 5655ef1, whose pre-place script
kept each register after an SRAM A capture cell within three tiles of its pad
and each transfer register in a 17 by 17 tile region half way between its
pad and a fixed point for the engines, (72, 62), where the twenty-seventh
run had put them. The tree also held the punt unit's registered control
write and the first of three rounds of the buffer's pick and hold-queue
changes ("Shared buffer, out-of-context timing", run 35).

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 125 | stopped | **121.04** | stopped | **124.88** |
| clk_core slack, ns | | | -0.262 | | -0.008 |
| clk_sram | 150 | stopped | **125.80** | stopped | 154.80 |
| clk_lookup | 93.75 | stopped | 110.75 | stopped | 112.17 |

With SRAM A's registers held near the top, the placer moved the engines up
as well (engine 1 near (114, 25) on seed 2), and the same crossing appeared
on SRAM B, whose pads are on the bottom edge:

    seed 2  7.95 ns  dq[15].pad_b$IOL (0,92) -> lookup.sram_b.near_capture (113,29)   route 7.45
    seed 4  6.46 ns  dq[17].pad_b$IOL (0,92) -> lookup.sram_b.near_capture (91,44)    route 5.96

On seed 3 the router made no progress: after 660 s it still had 201,788 of
201,789 arcs to route, ripping up almost every arc it routed. Seeds 1 and 3
were stopped after 70 minutes, seed 1 with 114,703 arcs left. The clk_core
misses of seeds 2 and 4 are in an egress unit's remaining count and the
lookup core's result register, both new among the late paths and both
placed where the engines moved.

Fixing one bank's registers to points chosen from one placement only moves
the problem, and tight regions at the die edge can stall the router. The
next run compares no SRAM regions at all with loose bands for both banks,
side by side on the same netlist.

Placement of seed 2: `pnr-28-placement.png`.
