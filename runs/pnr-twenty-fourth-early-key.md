# Twenty-fourth place and route: release 1.1 with the key after the header

    git archive e556277 | tar -x; make synth-pack && make -j4 pnr-run SEEDS="1 2 3 4"

The release 1.1 RTL with the key leaving the parser after byte 33. yosys
placed 44,572 logic cells, 38,103 flip-flops and 107 EBR.

| Clock | 21st, seed 3 | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core MHz | 131.0 | 124.5 | 126.6 | 121.1 | 123.5 |
| clk_core slack, ns | 0.366 | -0.031 | 0.100 | -0.258 | -0.098 |
| clk_sram MHz | 170.7 | 169.8 | 161.3 | 174.3 | 165.4 |
| clk_lookup MHz | 117.3 | 112.3 | 121.5 | 120.2 | 113.7 |

Seed 2 meets every clock with no hold violation, and every crossing check
passes on all four. clk_sram, which missed on five of seven seeds in the
twenty-second run, has 0.47 to 0.93 ns here. Seeds 3 and 4 miss at the
lookup core's key take: the key FIFO's gray pointers, four LUT levels to
its write enable, then 1.7 to 2.1 ns of route to the left port band and two
more LUTs into a clock enable there.

    0.258 clk_core     lookup.drain_done_..._TRELLIS_FF_Q.CE     (seed 3)
    routing 2.12 ns  lookup.engines[0].key_fifo.do_write (61,73) -> (24,76)

Seed 1 misses by 0.031 ns in the host's counter read, whose counters the
placer put beside the lookup unit, where the new filter events come from:

    routing 3.36 ns  host.cnt_addr[4] (80,33) -> (77,92), then five LUT levels

Both families start at a register and run through logic across the die
before they end, so the fix is to end the cross-die route at a register
(twenty-fifth run).
