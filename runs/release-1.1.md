# Release 1.1 runs

Every command below ran from a clean checkout of commit aa87d8a with an
empty `build/` (`make venv` first in each checkout), four checkouts side by
side on one machine of 15 cores, so the times include the others' load.
`make test` ran with an empty HOME, as CI runs it.

| Command | Result | Time |
|---|---|---|
| `make venv && make test` | 2,312 passed, 0 failed, the two known misses | 27 min 49 s |
| `make pnr-seeds` | seeds 2 and 3 meet every clock, seeds 1 and 4 miss clk_core by 0.166 and 0.208 ns; bitstreams packed on 2 and 3 | 27 min 15 s |
| `make pnr` (seed 3) | every clock met, clk_core 0.565 ns of slack; the same netlist, placement and routing checksums and bitstream as seed 3 of `make pnr-seeds` | 27 min 31 s |
| `make coverage` | 99.0% of lines (3,388 of 3,422), every unit at 96.5% or more; all 38 scenarios pass apart from the two listed misses | 11 min 55 s |
| `make netlist-smoke` | 27 checks pass on the synthesized netlist | 23 min 29 s |
| `make four-state` | 15 checks pass, 896 of 3,646 registers and 18 pins watched | 3 min 59 s |
| `make sim-lookup-long` | 29 checks pass, 1,009,666 results, 10.500 and 10.520 M lookups/s | 4 min 13 s |
| `make sim-top-long` | 159 checks pass in rate, rate_replicated, filter_rate and latency_worst | 16 min 57 s |
| `make model` | both models pass, 166,488 and 728,624 states | 26 s |
| `make model-faults` | all 13 planted protocol faults caught | 1 min 26 s |

## make test

Results by step: lint 25, software tests 233, FIFO unit 12, buffer and
punt units 67, host unit 21 and host rules 7, lookup unit 77, filter stage
32, top-level table 18, port units 166, top-level testbench 1,585 checks in
38 scenarios and the two listed misses (`sim-top:no_buffer:no-buffer-reached`
and `sim-top:filter_resets:counters`), synthesis and pack 6, unit sizes 4,
place-and-route report cases 18, planted faults 41 (36 active rows caught
and five uncatchable cases rejected).

## Place and route

| Clock | Target MHz | Seed 1 | Seed 2 | **Seed 3** | Seed 4 |
|---|---|---|---|---|---|
| rgmii_rxc[0] to [7] | 125 | 165.6 to 203.9 | 157.3 to 210.8 | 166.1 to 213.0 | 175.8 to 206.7 |
| spi_sck | 25 | 77.5 | 74.1 | 77.2 | 73.9 |
| clk_lookup | 93.75 | 115.5 | 118.3 | 116.7 | 113.9 |
| clk_sram | 150 | 160.8 | 152.4 | 170.4 | 160.4 |
| clk_core | 125 | 122.5 | 128.2 | 134.5 | 121.8 |
| clk_core slack, ns | | -0.166 | 0.200 | 0.565 | -0.208 |

Seeds 2 and 3 meet every clock with no hold violation, every register clock
on a global net, every crossing within its bound and every two-stage
synchronizer found in the routed netlist, and the bitstream packed
(1,267,116 bytes on seed 3, not committed). Seeds 1 and 4 miss clk_core in
the filter's counter events and the host's counter select (seed 1) and the
buffer's hold queue (seed 4), as in the twenty-fifth run, which ran the same
netlist (yosys wrote the same netlist in every checkout, MD5 67d66b21...).
Seed 3 has been the committed seed since release 1.0 and stays so. The
design places 44,672 of 83,640 logic cells, 38,121 flip-flops and 107 of 208
EBR.

Unchanged from release 1.0 (`git diff 29c25a5 aa87d8a --
constraints flow/preplace.py mk/pnr.mk rtl/top/mfib_clocks.v` is empty):
the pins and the LPF, the clock constraints, the PLL settings and its four
outputs, the 13 global clocks, the transmit FIFO sites, the static placer,
router1 and the committed seed.

## Unit sizes

Each lookup and egress unit synthesized alone (`make unit-sizes`, yosys
`synth_ecp5 -nowidelut`), release 1.0 (commit 391531c, which is also the
commit before the upgrade's first RTL change) against release 1.1:

| Unit | LUT4 | CCU2C | FF | DPR16X4 | DP16KD |
|---|---|---|---|---|---|
| lookup unit, 1.0 | 3,688 | 206 | 5,368 | 298 | 8 |
| lookup unit, 1.1 | 3,981 (+7.9%) | 206 (0) | 5,819 (+8.4%) | 320 (+7.4%) | 8 (0) |
| lookup engine, 1.0 and 1.1 | 784 | 64 | 1,029 | 90 | 0 |
| egress unit, 1.0 | 677 | 84 | 692 | 0 | 1 |
| egress unit, 1.1 | 676 | 84 | 692 | 0 | 1 |

Within the lookup unit the filter stage takes 305 LUT4, 377 flip-flops and
22 DPR16X4, and the core sides grew from 557 to 601 LUT4 and 459 to 496
flip-flops for the take reports and the registered full flag. The group
and source units are unchanged (341 and 275 LUT4).

## Coverage

By unit: buffer 99.8%, common cells 98.3%, egress 96.6%, host 98.7%,
lookup 99.8% (the filter stage 100%), MAC 97.7%, parser 98.9%, punt 99.1%,
SRAM controller 96.5%, top level 100%. The flush barrier file is at 96.2%
of its own lines and the receive MAC at 97.6% (README, known issue 5).

## Long runs

- `sim-lookup-long`: one million keys through both engines, every result
  equal to the reference model's, at 10.500 and 10.520 M lookups/s per
  engine against the 5.952 that line rate needs; 8.93 and 8.91 lookup cycles
  per lookup. Release 1.0 gave 10.695 and 10.745; the arbiter that grants no
  engine twice running costs about 2%.
- `sim-top-long`: `rate` forwards 1.4880 Mframes/s per port at 64 bytes and
  0.0813 at 1,518 bytes; `rate_replicated` loads every output at line rate
  with per-(S,G) order kept; `filter_rate`, with ports 0 to 6 at
  minimum-frame line rate into entries that all list port 7, which bounds
  six of the streams, sends port 7 every permitted copy, none dropped, order
  kept; `latency_worst` checks 97 probes of 1,518 bytes to an idle port, the
  worst first bit out 12,947 ns after the first bit in, against the
  requirement's 20 us and the specification's *t_FIRST* of 13.7 us.

## Not run or not met

The out-of-context runs were made on the trees of each change and not
repeated on this commit ("Out-of-context timing of the units changed for
release 1.1"). Seeds 1 and 4 miss clk_core, and no other seed was run. The
known issues of the README list the rest.
