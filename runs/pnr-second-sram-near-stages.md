# Second place and route: SRAM near stages

    make synth-pack && make pnr-run SEEDS=1

Commit 0c63188, the same flow and options as the first run, no floorplan.
This netlist has the fabric register stage ahead of every SRAM pin register
and behind every capture register, the key register per port in front of the
lookup arbiter, and the shared buffer as first committed. nextpnr took
17 min 30 s and ended with an error on clk_core, so no bitstream was packed.

| Clock | Target MHz | First run | This run |
|---|---|---|---|
| rgmii_rxc[0] to [7] | 125 | 189.8 to 204.0 | 176.0 to 213.8 |
| spi_sck | 25 | 76.3 | 75.4 |
| clk_lookup | 93.75 | 98.7 | 106.8 |
| clk_sram | 150 | 125.1 | 165.1 |
| clk_core | 125 | 68.9 | 61.1 |

Utilization was 42,155 TRELLIS_COMB of 83,640, 31,395 TRELLIS_FF, 571
TRELLIS_RAMW, 107 DP16KD, 228 I/O and 12 global clocks.

clk_sram now meets its target with 0.61 ns of slack: the near stages split
the route between the controllers and the pins of both banks.

clk_core moved to a new worst path inside the engine 1 key arbiter, now that
the keys start from registers next to it: from a held key (`fields[3]`)
through the outstanding-context test, the round-robin pick, the key FIFO's
full test and the FIFO write into its pointer adder, 16.4 ns.

    Source lookup.engines[1].core.fields[3]_TRELLIS_FF_Q_3.Q
    ...
    Sink   lookup.engines[1].result_fifo.mem.0.4_DO_LUT4_Z_1_D_TRELLIS_FF_Q_1.DI

Fix, made after the run: the pick is registered as a candidate and pushed in
the next cycle, so a key takes two clk_core cycles against one every 21 that
an engine needs. The lookup unit testbench passes its 77 checks with it, at
10.55 and 10.70 M lookups/s per engine. The shared buffer, whose timing is
being worked on separately, still has failing paths behind this one.

Not run: seeds 2 to 4, hold (no analysis in this nextpnr), the crossing
bounds, the bitstream. Placement: `pnr-2-placement.png`.
