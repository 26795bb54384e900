# Twenty-second place and route: MISO in its output cell

    make synth-pack && make -j3 pnr-run SEEDS="1 2 3 4 5 6 7"   # release 1.0 RTL with the MISO change only

The MISO register's route to its output cell was 2.27, 2.81, 2.32 and 2.47 ns
on seeds 1 to 4 of the release 1.0 run, against the 2.0 ns that the SPI
budget allows. The MISO bit is now a register of its own with
`syn_useioff`, and nextpnr packs it into the output cell of spi_miso with
the clock inverted and the asynchronous set (`CLKOMUX INV`,
`OUTREG.REGSET SET`, `SRMODE ASYNC` in the bitstream). The low seven bits of
the shift register stay in the fabric. No register-to-pad path is left to
report, and the SPI budget of the I/O timing document gains 1.5 ns.

| Seed | Result |
|---|---|
| 1 | clk_core -0.162 ns |
| 2 | clk_sram -0.737 ns |
| 3 | clk_sram -0.168 ns |
| 4 | every clock met, clk_core +0.058 ns |
| 5 | clk_core -0.042 ns, clk_sram -0.138 ns |
| 6 | clk_sram -0.486 ns |
| 7 | clk_sram -0.432 ns |

Five of the seven seeds miss clk_sram in SRAM A, from the capture registers
in the I/O cells to `near_capture` or `xfer_data`, the endpoint that failed
seed 2 of the release run. The netlist differs from release 1.0 by one
register, so the spread is the placer's, and the path itself has no margin
to absorb it. The crossing checks pass on all seven seeds, with the
synchronizers now read from the routed netlist.

Not run here: the netlist smoke test, and the netlist with the release 1.1
RTL, which has its own run.
