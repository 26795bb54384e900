# Out-of-context timing of mfib_host

The host unit was synthesized alone with `synth_ecp5 -nowidelut` and placed
and routed with `nextpnr-ecp5 --85k --package CABGA554 --speed 8
--out-of-context --placer static --freq 167`, which is the 125 MHz core clock
with a third in hand. The commands are in `make ooc-host`. SCK is given its
own 25 MHz through a pre-pack script, because the default frequency would
otherwise also apply to it.

The target is not met. The last run closes clk at 132.35 MHz, which clears
the 125 MHz core clock but not 167 MHz. Every run failed at 167 MHz, and each
fix moved the limit to the next path below. From run 8 on, the paths left
are all between 7 and 8 ns with about three quarters of it routing, and the
result of one netlist moves by several MHz from run to run, so one run at
125 MHz (run 11) also missed the core clock.

## Runs

| Run | Change before the run | clk (MHz) | Limiting path |
|---|---|---|---|
| 1 | first netlist, SCK also at 167 MHz | 94.47 | counter pipeline s3 address, through the 256-way zero-flag mux, into the increment |
| 2 | zero flag looked up one stage early, SCK at 25 MHz | 91.24 | serial compare and record position into the read-buffer lane address and LUT RAM write |
| 3 | lane writes registered | 97.48 | command ring EBR output (4.26 ns clock to out) through the record checks into the next ring address |
| 4 | ring byte registered after the EBR | 104.88 | gray-to-binary ripple of the SCK edge count into the transfer length compare |
| 5 | conversion registered | 106.06 | read address through the 54-word counter mux (7.59 ns of routing) |
| 6 | counter mux split in two registered steps | 123.14 | processor state through the oldest-pointer mux and ring-fill subtract into ring_stop |
| 7 | oldest pointer and ring fill registered | 124.24 | serial compare and record position into the lane address |
| 8 | buffer write choice and record position registered | 134.50 | forwarding address compare in the counter pipeline into the increment |
| 9 | forwarding matches found one stage early | 129.18 | byte counter through the consume decision into the ring EBR address |
| 10 | ring address taken from a register | 138.72 | last-byte compare of the processor into the bad-command flag |
| 11 | transfer length and last-byte flag registered | 124.41 | table queue empty compare through the dispatch decision into the reset of the result word |
| 12 | result fields captured while the dispatcher is idle | 127.62 | status freeze through the read-buffer free test and the write choice into the write position |
| 13 | read-buffer free test and serial match registered | 132.35 | SCK byte count through the transfer checks and the read-command count into the status byte |

Run 9 is slower than run 8 on a path that run 8 already had, which is the
spread of the static placer from one netlist to the next.

Report lines of the last run:

```
Info: Max frequency for clock     'clk': 120.55 MHz (FAIL at 167.00 MHz)
Info: Max frequency for clock 'spi_sck': 72.60 MHz (PASS at 25.00 MHz)
ERROR: Max frequency for clock     'clk': 132.35 MHz (FAIL at 167.00 MHz)
Info:   clk-to-q  0.40  0.40 Source wptr_seen.Q
Info: 2.36 ns logic, 5.20 ns routing
```

## Utilization

| Resource | Used | Device |
|---|---|---|
| TRELLIS_COMB | 6,883 | 83,640 |
| TRELLIS_FF | 4,255 | 83,640 |
| TRELLIS_RAMW | 57 | 10,455 |
| DP16KD | 3 | 208 |

Yosys reports 4,591 LUT4, 840 CCU2C, 57 TRELLIS_DPR16X4 and 4,255
flip-flops for the same netlist.

The requirements estimate 2,500 LUTs and 4 EBR for the SPI register bus and
table commit. The unit uses 3 EBR (command ring and two copies of the
receive-reason counters) but well over the LUT estimate. Most of it
is the counter block (3,002 LUT4 and 2,341 flip-flops in a hierarchical
synthesis of the run 2 netlist), because the transmit, admission and punt counters
can all move in one cycle and are therefore flip-flops with their own adders,
and their read path is a mux of 54 words.

## Not checked

The SCK domain was timed only against its own 25 MHz clock, and nextpnr
lists the paths between SCK and clk but checks them against no limit. Those crossings are safe by
construction (gray pointers, and data that is stable for at least 100 ns
when sampled), which no run checks. Only the placer's default seed was run.
