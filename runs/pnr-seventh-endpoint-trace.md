# Seventh place and route: every failing clk_core endpoint

    make synth-pack && make pnr-run SEEDS=1

Run on a clean checkout of commit 32234cf, whose netlist is that of the
sixth run; the only change is `--detailed-timing-report`, which puts the
arrival time of every register input into `report.json`. The figures repeat
the sixth run exactly (clk_core 98.85 MHz, every other clock met), because
nextpnr is deterministic for a given netlist and seed.

`flow/pnr_report.py` now writes `endpoints.txt`: each endpoint whose latest
arrival, setup not included, is above its clock's period, with the source
lines of the net that feeds it. 718 clk_core endpoints are listed and no
endpoint of another clock. yosys names merged LUTs after one of their
fan-outs, so a cell called `port[4].rx_mac.hold_...` can belong to the punt
unit; the source lines, not the cell names, place each family.

| Family | Endpoints | Worst over 8 ns | Cause |
|---|---|---|---|
| punt token bucket (`tokens`, `sof_accept`) | 24 | 2.12 ns | compare, refill add, burst compare and subtract in one cycle, fed by `cell_len` straight from the buffer's read bus |
| lookup core side (`eligible_q`, `emit`, `none_q`) | 69 | 1.99 ns | context test and emit pick spread over the die |
| parser key register clock enable | 346 | 1.46 ns | `key_ready`, an AND of five lookup-core registers, crosses the die and gates 78 enables in each parser |
| punt memory, `send_cell`, `unpack_*`, `fetch_addr` | 103 | 0.94 ns | `take_cell` from the bucket decision enables the 256-bit unpack register |
| buffer reader and ingress (`rn_go`, `dq_fetch`, `pick_onehot`, `eg_eof_q`, `in_bytes`, `ig_push`) | 50 | 0.85 ns | punt `cell_ready` and the port read and write buses reach the buffer without a register between the bands |
| egress (`word_last`, FIFO input) | 19 | 0.82 ns | read bus from the buffer EBR rows to the egress bands |
| other parser registers (`src`, `dst`, `checksum`, `beat`) | 91 | 0.54 ns | traced to their enables only |
| host (`issued`, `misc_b`, `record`) | 16 | 0.45 ns | not yet traced past the endpoint |

The fixes that follow register the buffer's buses at the band edges and at
mid-die, pipeline the token bucket behind a registered cell input, put a
skid stage with a registered ready between each parser and the lookup
core, and tighten the lookup core's context test out of context.

Not done in this run: seeds 2 to 4 and the bitstream (clk_core fails). The
router reported no hold violation; the report check that reads that line
came with this run (commit c4465e7).
