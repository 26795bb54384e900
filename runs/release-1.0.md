# Release 1.0 runs

Every command below ran from a clean checkout of commit 391531c with an
empty `build/` (`make venv` first in each checkout), side by side on one
machine of 15 cores, so the times include the others' load. `make test` ran
with an empty HOME, as CI runs it. Two runs were repeated on a clean
checkout of commit 29c25a5, which changes no RTL: it commits seed 3 in
place of seed 4 and lets the coverage report pass a scenario whose only
failures are listed misses.

| Command | Commit | Result | Time |
|---|---|---|---|
| `make venv && make test` | 391531c | 1,438 passed, 0 failed, the two known misses | 22 min 46 s |
| `make pnr-seeds` | 391531c | seeds 1, 3 and 4 meet every clock, seed 2 misses clk_sram by 0.32 ns; bitstreams packed on 1, 3 and 4 | 25 min 35 s |
| `make pnr` (seed 4) | 391531c | every clock met, clk_core 0.110 ns of slack; bitstream packed | 23 min 37 s |
| `make pnr` (seed 3) | 29c25a5 | every clock met, clk_core 0.366 ns of slack; same netlist, checksums and bitstream as seed 3 of `make pnr-seeds` | 22 min 18 s |
| `make coverage` | 391531c | 98.3% of lines, every unit at 90% or more; exit 1 on the no_buffer scenario's listed miss | 9 min 36 s |
| `make coverage` | 29c25a5 | 98.3% of lines, every unit at 90% or more, all 26 scenarios pass apart from the listed miss | 7 min 30 s |
| `make netlist-smoke` | 391531c | 27 checks pass on the synthesized netlist | 24 min 8 s |
| `make four-state` | 391531c | 15 checks pass, 890 of 3,463 registers and 18 pins watched | 5 min 49 s |
| `make sim-lookup-long` | 391531c | 29 checks pass, 1,009,910 results, 10.695 and 10.745 M lookups/s | 3 min 50 s |
| `make sim-top-long` | 391531c | 95 checks pass | 6 min 9 s |
| `make model` | 391531c | both models pass, 166,488 and 728,624 states | 23 s |
| `make model-faults` | 391531c | all 13 planted protocol faults caught | 1 min 17 s |

## make test

Results by step: lint 24, software tests 179, FIFO unit 12, buffer and punt
units 66 and the listed miss `buffer.no_buffer_free_list_runs_out`, host
unit 21, lookup unit 77, top-level table 18, port units 135, top-level
testbench 850 and the listed miss `sim-top:no_buffer:no-buffer-reached`,
synthesis and pack 6, place-and-route report cases 12, planted faults 38
(33 active rows caught and five uncatchable cases rejected).

## Place and route

The per-clock figures of all four seeds are in "Twenty-first place and
route". On seed 3: receive clocks 165.8 to 195.5 MHz against 125, spi_sck
76.0 against 25, clk_lookup 117.3 against 93.75, clk_sram 170.7 against 150,
clk_core 131.0 against 125 (0.366 ns of slack). No seed reported a hold
violation, every register clock is a global net on every seed, and every
crossing is within its bound on every seed.

## Coverage

By unit: buffer 99.7%, common cells 94.9%, egress 96.6%, host 96.6%,
lookup 99.8%, MAC 97.7%, parser 98.8%, punt 99.1%, SRAM controller 96.5%,
top level 100%; 3,124 of 3,178 lines. The flush barrier file is at 88.5%
of its own lines and the receive MAC at 97.6% (README, known issue 5). On
commit 391531c the report failed the no_buffer scenario on its listed miss
alone, as the coverage step did not read the known misses then.

## Long runs

`sim-top-long` ran the `rate` scenario (minimum and maximum frames at line
rate on every port, every frame forwarded: 1.4879 to 1.4881 Mframes/s in
and 1.4880 to 1.4881 out at 64 bytes, 0.0813 in and out at 1,518 bytes) and
the `rate_replicated` scenario (11,486 frames in, 31,248 copies out, every
output at 0.9998 to 1.0000 of line rate in every phase, per-(S,G) order kept,
34 probes of 1,518 bytes to an idle port leaving at most 15,298 ns after
their first bit arrived, against 20,000). The lookup unit streamed
1,009,910 keys through both engines, every result matching the reference
model, at 8.77 and 8.72 lookup-clock cycles per lookup.

## Not run or not met

The out-of-context runs were not repeated on the release RTL. Nothing was
run on hardware. The known issues in the README stand, each with its
reason.
