# Line coverage of the RTL from the top-level testbench

    make coverage COVERAGE_JOBS=3

The run used Verilator 5.046 on the working tree over commit 41b2c67, with
uncommitted changes to the buffer, host unit, counters, punt unit and top
level, and the 22 top-level scenarios in `tests/cases/`. It took 8 min 46 s
of wall time on three cores (52 s of that for the build).

## Method

`tb_top` and the RTL are built as for `sim-top`, with `--coverage-line`
added, and every scenario writes its own data file. `verilator_coverage
--write` merges them, and `flow/coverage.py` reads the merged file. A source
line counts once however many instances share it, and it is covered only
when every line and branch point on it was reached in at least one instance,
so a line with an `if` whose implied `else` never happened stays uncovered.
The code under `ifdef SYNTHESIS` (the DP16KD instances, the pad buffers and
the clock-forwarding ODDR) is not compiled here and is not counted. Two
files carry no point at all because their simulated text holds only
continuous assignments and instances (`mfib_clocks.v`, `mfib_sram_clock.v`).
They are named in `COVERAGE_NO_POINTS`, and any other file without points, a
listed file that has points, a scenario without a data file or a line of the
data file that does not parse makes the target fail.

## Result

| Unit | Files | Lines | Covered | Percent |
|---|---|---|---|---|
| buffer | 6 | 860 | 856 | 99.5% |
| common | 4 | 59 | 56 | 94.9% |
| egress | 1 | 151 | 148 | 98.0% |
| host | 5 | 839 | 810 | 96.5% |
| lookup | 8 | 407 | 406 | 99.8% |
| mac | 2 | 127 | 112 | **88.2%** |
| parser | 1 | 163 | 160 | 98.2% |
| punt | 1 | 226 | 224 | 99.1% |
| sram | 1 | 142 | 137 | 96.5% |
| top | 3 | 55 | 55 | 100.0% |
| total | 32 | 3,029 | 2,964 | 97.9% |

The total and every unit but the receive MAC reach 90%. Below 90% per file
are `mfib_rx_mac.v` (87.8%) and `mfib_flush_fsm.v` (88.5%). One of the 22
scenarios failed one of its own checks in this run (`no_buffer`,
no-buffer-reached), so part of the lines it reaches were reached with an
unchecked outcome. The target fails on `coverage:unit-mac` and
`coverage:scenario-no_buffer`.

An earlier run on the 13 scenarios committed at 32234cf gave 93.1% in total,
with the punt unit at 70.6% (host transmit never ran) and the receive MAC at
85.8%. A run on the tree of commit dcc15c0 gave 97.8%, with the same lines
of the receive MAC uncovered.

## What stays uncovered in the receive MAC

All 15 lines are error paths of the receive framing state machine, in the
receive clock domain:

| Lines | Path | Why no scenario reaches it | Test that would |
|---|---|---|---|
| 172, 204 to 206 | a first byte after idle that is neither 0x55 nor 0xD5 goes to `DISCARD`, and `DISCARD` waits for RX_DV low | every frame the testbench sends starts with a good preamble | a frame whose preamble starts with another byte (0x00 or 0xAA) |
| 188, 189 | SFD followed at once by RX_DV low, a frame with no data byte | no scenario sends an empty frame | preamble and SFD alone, followed by a good frame on the same port |
| 183, 184 | the receive FIFO full when the first byte of a frame is pushed, so the whole frame is discarded | in `fifo_overflow` the FIFO fills only in mid-frame (2 pushes lost, both after the first byte) | a frame arriving while the FIFO is still full from the one before |
| 190 to 192, 198 to 201 | the FIFO full for the closing word, which moves to `CLOSE` and retries the close | the closing push never met a full FIFO | an overflow timed to the last byte of a frame |

Each can be driven from `tb_rgmii_rx` in a new top-level scenario or added
to `fifo_overflow`. The receive MAC unit testbench is not counted here.

In `mfib_flush_fsm.v` the three lines are the barrier's waiting arms: an
end in `FLUSH` while the other end has not yet stopped (line 34), and an end
in `LEAVING` that sees the other end flush again (lines 40 and 41). The
first needs the other end to be frozen, which a core reset during a receive
clock loss would give, and the second a second reset of one end within the
few cycles that the other end leaves the barrier. Every domain reset in the
scenarios lasts 64 cycles, longer than the synchronizer delay, so neither
happens.

## Failure on bad input

`flow/coverage.py` stopped with exit status 2, and no table, on a merged file
with every point of `mfib_punt.v` removed ("rtl/punt/mfib_punt.v: no
coverage points in the data"), on one with a garbled line inserted
("unparsed line"), on an empty file, and with `mfib_resets.v` added to the
files listed as having no points. `make coverage-report` with the data file
of the smoke scenario deleted stopped with "coverage: smoke left no data".
The goal itself fails on the receive MAC in the run above.

## Not checked

Coverage of the unit testbenches, toggle and expression coverage, and the
`SYNTHESIS` branches. The report reads the current source text for the
uncovered listing, so a source edited between the build and the report shows
the wrong text.
