# Out-of-context timing of the units changed for release 1.2

    make ooc-host-seeds
    make ooc-lookup-run-mfib_lookup_core-N ooc-lookup-run-mfib_filter-N (N = 1 to 4)
    make ooc-parser
    make ooc-ports OOC_PORTS_UNITS=mfib_parser
    make ooc-ports OOC_PORTS_UNITS=mfib_key_stage OOC_PORTS_RTL="... rtl/top/mfib_key_stage.v"

Each unit whose RTL changed for release 1.2 was placed and routed alone with
nextpnr `--out-of-context` and the static placer, a third above its clock,
on the working tree after commit 0866097 with the release 1.2 changes. The
RTL of every unit in this record is that of commit b7e046e, and the host row
after the fix adds the change described below. The host missed its target on
one seed and was changed once. The other units met the target on every seed
without a change. The tools were Yosys 0.69+post, nextpnr-0.11.1, Icarus
Verilog 13 and Verilator 5.046.

| Unit | Tree | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| host | b7e046e | 167 | 175.04 | 169.58 | 173.82 | **166.39** |
| host, forwarding matches at s1 | b7e046e and the fix | 167 | 179.18 | 172.50 | 179.24 | 180.38 |
| lookup core side | b7e046e | 167 | 231.54 | 219.06 | 216.83 | 215.66 |
| filter stage | b7e046e | 167 | 253.94 | 254.39 | 282.25 | 275.41 |
| parser | b7e046e | 167 | 189.83 | 185.67 | 198.37 | 187.76 |
| key stage | b7e046e | 167 | 357.14 | 337.15 | 354.61 | 342.23 |

The figures are clk in MHz after routing. spi_sck reached 75.8 to 82.2 MHz
against 25 MHz in both host rounds. The parser seeds come from
`make ooc-parser`. `make ooc-ports` runs one nextpnr with its default seed
and threads, and gave 194.63 MHz for the parser. The key stage is not in
`OOC_PORTS_UNITS`, so it was synthesized by the same rule with its file
added, which gave 346.50 MHz, and seeds 1 to 4 were placed from that netlist
with the `ooc-ports` command plus `--seed N --threads 1`.

## Host

On seeds 2 and 4 the worst path ran from the address of the event at s2 in
the receive reason counters, through its compare with the s4 address, into
the select of the 32-bit forwarding word `fwd_value`. Seed 4 was placed again
from the same netlist with `--detailed-timing-report` and gave the same
figure. Its 31 latest endpoints were all bits of `fwd_value`, from 5.58 to
6.01 ns, followed by the reads of the two counter memories into `count_q2`
and `shadow_q2` at 5.51 ns and below.

```
Info:   clk-to-q  0.40  0.40 Source counters.s2_addr_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  6.01 Source counters.fwd_value_TRELLIS_FF_Q_30.DI
Info: 1.48 ns logic, 4.53 ns routing
ERROR: Max frequency for clock     'clk': 166.39 MHz (FAIL at 167.00 MHz)
```

The three forwarding matches are now compared at s1, one stage earlier,
against the events that will sit in s4, w1 and w2 when the event reaches s3.
Each match flag takes the valid and clear terms of the stage between and is
reset with the valid flags, so `hit_s4`, `hit_fwd` and the select of
`fwd_value` come from flops and hold the same values in every cycle as
before. `w1_valid` and `w1_addr` were left without a reader and were
removed. The unit placed 8,779 LUT4 and 6,154 flip-flops after the change,
against 8,801 and 6,152 before.

| Seed | Before, MHz | Worst path before | After, MHz | Worst path after |
|---|---|---|---|---|
| 1 | 175.04 | register read address into the TTL threshold select | 179.18 | table queue write pointer into the drain status |
| 2 | 169.58 | s2 address into `fwd_value` | 172.50 | command processor state through the last-byte compare into the ring pointer |
| 3 | 173.82 | table queue start into its aborted flags | 179.24 | command processor state into the record serial number |
| 4 | 166.39 | s2 address into `fwd_value` | 180.38 | counter memory read into `count_q2` |

Every worst path after the fix lies in logic that release 1.2 did not
change. Neither the zero-flag group decoded on arrival nor the SPI changes
appear among the worst paths.

After the change `make sim-host-rules` passed 7 of 7 checks. The first
`make sim-host` failed `mdio` and `finished`, because the main run hit its
300 s time-out while other runs held the load average near 35. The same
testbench run alone without the time-out passed 21 of 21 and ended at the
same simulated time as the RTL before the change (2,366,436 ns), and a second
`make sim-host` at lower load passed 21 of 21. Before the change the two
targets passed 21 and 7. `verilator --lint-only -Wall` of the whole design
gave no warning.

A `yosys` equivalence proof of the counter block before and after the change
(`equiv_simple` and `equiv_induct`) was stopped undecided after 20 minutes
and is not claimed. A co-simulation of the two versions of the block was run
instead, with events on four counter addresses in three cycles of four,
clears, resets and host reads of the same counters. Over 400,000 cycles the
read data, `s4_value`, the forwarding flags and the forwarded word were
equal in every cycle. Each of two planted faults, a match without its clear
term and a match taking the valid of the wrong stage, gave mismatches within
60,000 cycles. This testbench is not kept in the repository.

## Lookup core side and filter stage

The core side's worst paths are the result word into `res_valid` (seed 1),
the key FIFO push enables (seeds 2 and 4) and the candidate select
(seed 3), at 4.32 to 4.64 ns. The drain's idle flag, which now also waits
for `drain_abort`, arrives at 3.73 to 4.11 ns. The filter stage is limited
on every seed by the threshold compares into `cmp_over`, at 3.54 to
3.94 ns. The counter events, now formed a cycle later from registers, arrive
at 2.73 to 3.18 ns. Every endpoint of both units met its target on every
seed (`tb/lookup/endpoints.py`). This is the first run of the filter stage
alone with compares built by synthesis. The engine and the SRAM controller
were not run.

## Parser and key stage

On every seed the parser is limited by the clock enables of the header
fields and the checksum carry, from `in_sop` or the slot flag, at 5.04 to
5.39 ns with 1.29 to 1.58 ns of logic. These runs have no detailed report,
so the arrival of the changed key-due and reason logic is not known, but it
is not the worst path on any seed. The parser's release 1.1 figure was
195.2 MHz on seed 1.

The key stage had not been run alone before. Its worst path is the take
spacing counter, at 2.82 to 2.97 ns. An out-of-context run places the
parser end and the lookup end side by side, so the flop-to-flop routes
between the port band and the lookup unit are timed only in the full design.

## Not run

The receive MAC, egress unit, lookup engine and SRAM controller did not
change and were not run again. The buffer and the punt unit changed for
release 1.2 and are not part of this record.
