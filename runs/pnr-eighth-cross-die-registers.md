# Eighth place and route: registered cross-die paths

    make synth-pack && make pnr-run SEEDS=1

Run on a clean checkout of commit b5d94f5, with no floorplan. Since the
seventh run the lookup core clears each context bit from its own decode,
the punt unit registers its cell input and pipelines the token bucket, a key
stage with a registered ready sits between each parser and the lookup unit,
the parser registers its byte stream, and TXC leaves from clk_txc. The
buffer is unchanged. Placement took 4 min 46 s and routing 26 min 15 s on
a machine running other jobs.

| Clock | Target MHz | Seventh run | This run |
|---|---|---|---|
| rgmii_rxc[0] to [7] | 125 | 183.3 to 216.6 | 173.0 to 210.2 |
| spi_sck | 25 | 77.9 | 75.4 |
| clk_lookup | 93.75 | 106.3 | 121.8 |
| clk_sram | 150 | 169.6 | **141.1** |
| clk_core | 125 | **98.9** | 127.4 |
| clk_txc | 125 | (none) | no register path |

Utilization: 41,619 TRELLIS_COMB of 83,640, 33,252 TRELLIS_FF, 107 DP16KD,
13 DCCA. The router reported no hold violation, every register clock is a
global net, and 28 endpoints, all on clk_sram, arrive after their period.

clk_core meets its target for the first time, by 0.15 ns. clk_sram now
misses it. Every one of its late endpoints is a clock enable of SRAM A's
request head for engine 1 or of that engine's request FIFO read pointers,
and the worst path is 1.29 ns of logic and 5.79 ns of route:

    Source lookup.sram_a.rst_q_TRELLIS_FF_Q.Q
    routing  2.34  2.73 Net lookup.sram_a.grant_host_LUT4_Z_D[0] (85,21) -> (85,55)
    ...
    routing  1.10  7.09 Net lookup.a_req_pop[1] (93,56) -> (88,61)
    Sink lookup.sram_a.head1_word_TRELLIS_FF_Q_20.CE

The controller's reset flop sits beside the pin registers at the top of the
die, and the arbiter beside engine 1's FIFOs in the middle, so the reset
level crosses 34 rows before the grant logic. The fix (commit dcc15c0)
gives the arbiter and the request heads a kept copy of the flop.

Not done: seeds 2 to 4, and the bitstream (clk_sram fails). Placement:
`pnr-8-placement.png`.
