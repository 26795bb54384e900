# Twenty-fifth place and route: registered ends for the counter read and the key take

    git archive 932ce92 | tar -x; git apply <fix>; make synth-pack && make -j4 pnr-run SEEDS="1 2 3 4"

Two netlists were run side by side, each on seeds 1 to 4, from commit 932ce92
with the fixes that the twenty-fourth run called for:

- the host's counter read address is registered again on arrival in the
  counter block, so its route across the die ends at a flop;
- the lookup core accepts a key on the key FIFO's full flag of the cycle
  before, so the take that runs to the key stages starts from flops (a push
  that follows a read of a full FIFO waits one cycle; two pushes are never in
  consecutive cycles, and a simulation check stops on a key accepted into a
  full FIFO).

The second netlist also lets synthesis build the filter's threshold
compares, which had been kept as a ripple of one LUT a bit. An earlier trial
of the first netlist on seed 1 had failed at
`lookup.filter.cmp_over` (-0.503 ns) and in the port 5 parser (-0.673 ns).
Without the kept ripple the lookup unit is 25 LUT4 smaller (3,981 against
4,006; release 1.0 3,688).

| Clock | 24th, seed 2 | A seed 1 | A seed 4 | B seed 1 | B seed 2 | **B seed 3** | B seed 4 |
|---|---|---|---|---|---|---|---|
| clk_core MHz | 126.6 | 115.3 | 121.9 | 122.5 | 128.2 | 134.5 | 121.8 |
| clk_core slack, ns | 0.100 | -0.673 | -0.202 | -0.166 | 0.200 | 0.565 | -0.208 |
| clk_sram MHz | 161.3 | 162.9 | 156.0 | 160.8 | 152.4 | 170.4 | 160.4 |
| clk_lookup MHz | 121.5 | 119.0 | 116.1 | 115.5 | 118.3 | 116.7 | 113.9 |

A is the first netlist, B the second. A's seeds 2 and 3 were stopped once B
had two seeds that met every clock (A's seed 2 had reached 121.5 MHz on
clk_core and 144.4 on clk_sram before its router finished).

Netlist B meets every clock on seeds 2 and 3, with no hold violation, every
crossing within its bound and the bitstream packed; seed 3 has 0.565 ns of
clk_core slack, above the 0.4 ns aimed at. Seed 1 misses in the filter's
counter events and the host's counter select, seed 4 in the buffer's hold
queue:

    0.166 clk_core     lookup.filter.cnt_scope_in_TRELLIS_FF_Q_2.DI     (seed 1)
    0.208 clk_core     buffer.hold_slot_TRELLIS_FF_Q_21.DI              (seed 4)

Netlist B is commit aa87d8a, and seed 3 stays the committed seed. yosys
placed 44,672 logic cells, 38,121 flip-flops and 107 EBR.
