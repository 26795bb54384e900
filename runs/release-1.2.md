# Release 1.2 runs

Every command below ran from a clean checkout of commit 52d2b85 with an
empty `build/` (`make venv` first in each checkout) and an empty HOME, six
checkouts side by side on one machine of 15 cores, all started at 16:21.
Place and route and `make test` ran at normal priority and the rest under
`nice -n 10`, so every time includes the others' load. The load column is
the one-minute load average at the start and at the end of the command.

| Command | Result | Time | Load |
|---|---|---|---|
| `make venv && make test` | 2,638 passed, 0 failed, the five known misses | 13 min 44 s | 6.0, 15.5 |
| `make pnr-seeds` | seeds 2 and 3 meet every clock and pack; seed 4 misses clk_core by 0.357 ns; seed 1's router stalled and was stopped | 67 min 49 s | 6.0, 2.1 |
| `make pnr` (seed 3) | every clock met, clk_core 0.763 ns and clk_sram 1.285 ns of slack; the same bitstream configuration as seed 3 of `make pnr-seeds` | 55 min 54 s | 6.0, 8.1 |
| `make coverage` | 99.0% of lines (3,466 of 3,500), every unit at 96.5% or more; 44 scenarios run | 30 min 19 s | 6.0, 11.1 |
| `make netlist-smoke` | 27 checks pass on the synthesized netlist | 69 min 25 s | 11.1, 2.0 |
| `make four-state` | 15 checks pass, 894 of 3,725 registers and 18 pins watched | 12 min 17 s | 2.0, 1.1 |
| `make sim-lookup-long` | 29 checks pass, 1,009,666 results, 10.500 and 10.520 M lookups/s | 15 min 20 s | 6.0, 14.6 |
| `make sim-top-long` | 358 checks pass in the eight full-length scenarios | 12 min 13 s | 14.6, 13.9 |
| `make model` | both models pass, 166,488 and 728,624 states | 36 s | 13.9, 13.0 |
| `make model-faults` | all 13 planted protocol faults caught | 2 min 36 s | 13.0, 11.1 |
| `make ooc-buffer-seeds` | 165.76, 165.04, 173.67, 168.32 MHz against 167; fails on seeds 1 and 2 | 23 min 48 s | 6.0, 14.1 |
| `make ooc-host-seeds` | 179.18, 172.50, 179.24, 180.38 MHz against 167 | 4 min 46 s | 14.1, 11.9 |
| `make ooc-lookup-seeds` | every unit meets its target on seeds 1 to 4 (below) | 3 min 1 s | 11.9, 10.0 |
| `make ooc-ports` | receive MAC 238.55 / 222.37, parser 194.63, key stage 346.50, egress 162.76 MHz against 167 | 2 min 5 s | 10.0, 7.8 |
| `make ooc-parser` | 189.83, 185.67, 198.37, 187.76 MHz against 167 | 37 s | 7.8, 9.1 |
| `make ooc-punt` | 188.25, 190.95, 181.52, 190.88 MHz against 167 | 1 min 18 s | 6.2, 8.8 |
| `make unit-sizes` | every lookup and egress unit within a tenth of release 1.0 | 2 min 15 s | 9.1, 8.1 |

`make ooc-punt` was started at 17:00 in the same checkout as the other
out-of-context runs, after the script of the release runs had left it out.
`make four-state` also ran at 17:57 in a seventh clean checkout of the same
commit, while the netlist smoke run held its turn, and gave the same 15
passes in 13 min 2 s. `.ci/run` on a clean checkout of commit e1c4607
(this commit with run records, documents and the shared punt queue of two
checkers) with an empty HOME passed with the same 2,638 checks in 15 min
30 s, beside the netlist smoke run.

## make test

Results by step: lint 25, software tests 244, FIFO unit 12, buffer and
punt units 71, host unit 21 and host rules 7, lookup unit 77, lookup terms
25 and the four listed burst misses, filter stage 32, top-level table 18,
port units 186, top-level testbench 1,851 checks in 44 scenarios and the
listed `sim-top:no_buffer:no-buffer-reached`, synthesis and pack 6, unit
sizes 4, place-and-route report cases 18, planted faults 41 (36 active rows
caught and five uncatchable cases rejected).

The step times that `make test` printed (wall and processor seconds):

    step                wall s    cpu s  cores
    sim-host               273      360    1.3
    sim-lookup             367      284    0.8
    mutate                 657     1862    2.8
    sim-top                743     3204    4.3
    synth-pack             806      586    0.7

Synthesis (yosys, 778 s) is the longest step. Release 1.1's `make test`
took 27 min 49 s beside its release runs.

## Place and route

| Clock | Target MHz | Seed 1 | Seed 2 | **Seed 3** | Seed 4 | Release 1.1, seed 3 |
|---|---|---|---|---|---|---|
| rgmii_rxc[0] to [7] | 125 | stalled | 174.7 to 215.8 | 185.7 to 209.9 | 170.9 to 208.0 | 166.1 to 213.0 |
| spi_sck | 25 | stalled | 78.1 | 77.7 | 75.0 | 77.2 |
| clk_lookup | 93.75 | stalled | 125.6 | 116.8 | 115.9 | 116.7 |
| clk_sram | 150 | stalled | 171.9 | 185.8 | 191.1 | 170.4 |
| clk_sram slack, ns | | | 0.851 | 1.285 | 1.433 | 0.80 |
| clk_core | 125 | stalled | 129.3 | 138.2 | **119.7** | 134.5 |
| clk_core slack, ns | | | 0.267 | 0.763 | -0.357 | 0.565 |

Release 1.1 on its four seeds gave clk_core 122.5, 128.2, 134.5 and 121.8
MHz and clk_sram 160.8, 152.4, 170.4 and 160.4.

Seeds 2 and 3 meet every clock with no hold violation, every register clock
on a global net, every crossing within its bound and every two-stage
synchronizer found in the routed netlist, and the bitstream packed
(1,261,178 bytes on seed 3, not committed). Seed 4 misses clk_core in the
punt unit's host transmit fetch (`punt.send_first` to `punt.fetch_addr`,
8.36 ns), as in the twenty-ninth run. Seed 1's router stalled: after 33
minutes of routing it still had 173,830 of 202,058 arcs to route, ripping
up more than it routed, and it was stopped at 17:28, which fails every
check of that seed. The three checkouts wrote the same netlist (MD5
9e71367d...), the one of the twenty-ninth run, and seeds 2, 3 and 4 gave
the same bitstream configurations as there, so the placement of seed 3 is
`pnr-29-placement.png`. On seed 3 the design places 42,883 of 83,640 logic
cells, 38,359 flip-flops, 107 of 208 EBR and 13 global clocks.

Unchanged from release 1.1 (`git diff aa87d8a 52d2b85 -- constraints
rtl/top/mfib_clocks.v mk/pnr.mk` is empty): the pins and the LPF, the clock
constraints, the PLL settings and its four outputs, the 13 global clocks,
the static placer, router1 and the committed seed. `flow/preplace.py` keeps
the transmit FIFO sites and adds the SRAM read register bands.

## Out of context

| Unit | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| lookup core side | 167 | 231.54 | 219.06 | 216.83 | 215.66 |
| filter stage | 167 | 253.94 | 254.39 | 282.25 | 275.41 |
| lookup engine | 125 | 146.65 | 153.78 | 148.48 | 155.06 |
| SRAM controller | 200 | 267.24 | 255.56 | 255.43 | 251.32 |
| host | 167 | 179.18 | 172.50 | 179.24 | 180.38 |
| buffer | 167 | **165.76** | **165.04** | 173.67 | 168.32 |
| punt unit | 167 | 188.25 | 190.95 | 181.52 | 190.88 |
| parser | 167 | 189.83 | 185.67 | 198.37 | 187.76 |

`make ooc-ports` runs one seed of the receive MAC, parser, key stage and
egress unit. The egress unit, unchanged since before release 1.0, reaches
162.76 MHz against 167: its worst path runs from the transmit FIFO's block
RAM output through two LUTs into the queue head register. `make ooc-ports`
prints the figure and does not fail on it. The buffer repeats the figures
of run 37 ("Shared buffer, out-of-context timing") exactly.

## Unit sizes

| Unit | LUT4 | CCU2C | FF | DPR16X4 | DP16KD |
|---|---|---|---|---|---|
| lookup unit, 1.0 | 3,688 | 206 | 5,368 | 298 | 8 |
| lookup unit, 1.2 | 3,999 (+8.4%) | 206 (0) | 5,871 (+9.4%) | 320 (+7.4%) | 8 (0) |
| lookup engine, 1.0 and 1.2 | 784 | 64 | 1,029 | 90 | 0 |
| egress unit, 1.0 | 677 | 84 | 692 | 0 | 1 |
| egress unit, 1.2 | 676 | 84 | 692 | 0 | 1 |

The lookup unit grew from release 1.1 (3,981 LUT4 and 5,819 flip-flops) by
the filter's registered counter events and the drain's abort flag.

## Not run or not met

Seeds 1 and 4 of `make pnr-seeds` do not meet every clock, after the three
rounds of the twenty-seventh to twenty-ninth runs; the README lists them
with their causes. The buffer misses its out-of-context target on seeds 1
and 2, and the egress unit on the one seed that `make ooc-ports` runs.
`make test` keeps five listed misses: the four burst reads of the lookup
terms bench (DR-62) and `sim-top:no_buffer:no-buffer-reached`.
`make ooc-cross` is `ooc-punt` and `ooc-parser`, which ran separately, and
`make ooc-ports` runs one seed. Nothing was run on hardware.
