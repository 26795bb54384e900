# Twenty-third place and route: release 1.1 before the early key

    make synth-pack && make -j4 pnr-run SEEDS="1 2 3 4"   # working tree after commit c59dba4

The first netlist with the filter stage, the release 1.1 host unit, the
buffer's last-cell promise, the SRAM arbiter that grants no engine twice
running and MISO in its output cell, with the key still sent at the class.
yosys placed 44,403 logic cells and 38,055 flip-flops (42,149 and 36,066 in
release 1.0).

| Clock | 21st, seed 3 | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core MHz | 131.0 | 130.7 | stalled | 124.6 | 123.1 |
| clk_core slack, ns | 0.366 | 0.350 | | -0.025 | -0.125 |
| clk_sram MHz | 170.7 | 152.5 | | 153.7 | 154.8 |
| clk_lookup MHz | 117.3 | 111.9 | | 129.0 | 114.3 |

Seed 1 met every clock. Seed 3 missed at the lookup core's key take, from
the key FIFO's full flag to a clock enable beside the left port band, and
seed 4 in the buffer, where one LUT of the ingress push sat 52 rows from
both of its ends:

    0.125 clk_core     buffer.ig_push_TRELLIS_FF_DI_2_Q_TRELLIS_FF_Q_1.DI
    routing 3.69 ns (30,87) -> (14,35), routing 3.56 ns (14,35) -> (30,87)

Seed 2's router held about 94,000 overused wires from iteration 150,000 to
210,000 at 20 to 40 s per 1,000 iterations and was stopped. The netlist
changed again before a fix was tried (twenty-fourth run).
