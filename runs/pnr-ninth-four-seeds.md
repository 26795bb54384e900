# Ninth place and route: four seeds with the new buffer

    make synth-pack && make -j4 pnr-run SEEDS="1 2 3 4"

Run on a clean checkout of commit 854d89a, with no floorplan. Since the
eighth run the SRAM arbiter has its own reset flop and the buffer has an
output register on every block and a registered free FIFO head. The four
seeds ran side by side, one core each.

| Clock | Target MHz | Eighth run, seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| rgmii_rxc[0] to [7] | 125 | 173.0 to 210.2 | 164.3 to 217.5 | 184.3 to 209.9 | 178.6 to 212.3 |
| spi_sck | 25 | 75.4 | 74.0 | 73.7 | 74.2 |
| clk_lookup | 93.75 | 121.8 | 120.0 | 125.4 | 121.6 |
| clk_sram | 150 | 141.1 | 153.1 | 162.6 | 150.6 |
| clk_core | 125 | 127.4 | **100.2** | **118.3** | **97.0** |

Seed 1 did not finish: its router still had 85,000 of 190,000 arcs to
route after 13 minutes, with each thousand iterations slower than the one
before, where seeds 2 to 4 routed in about 6 minutes. It was stopped.
Utilization: 41,709 TRELLIS_COMB, 33,302 TRELLIS_FF, 107 DP16KD. No seed
reported a hold violation.

The arbiter's reset copy brought clk_sram over its target on every seed
that finished. clk_core fails on all three, with 107, 49 and 215 endpoints
late. The largest family on each seed (37 to 89 endpoints, up to 2.25 ns
over) is the clk_core side of the lookup unit, where the worst path of
seed 4 runs

    Source lookup.sync_sram_a.stage[1]_TRELLIS_FF_Q.Q      (82,45)
    ... lookup.engines[0].core.down                        (66,71) -> (39,71)
    ... lookup.engines[0].result_fifo.rd_en ...            (22,72)
    1.65 ns logic, 8.65 ns routing

The core's down level was an OR of the FIFO run states and the SRAM reset
synchronizers, used without a register all over the core side, which the
placer spread over 60 columns. It is now a register (commit ee34528). The
smaller families are the buffer's ingress count and push (up to 0.57 ns),
the egress FIFO word (0.43 ns), the key FIFO write side (0.71 ns on seed 4)
and the key stage's full flag (0.25 ns).

Not done: seed 1, and the bitstream (clk_core fails). Placement of seed 3:
`pnr-9-placement.png`.
