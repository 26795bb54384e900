# Shared buffer, out-of-context timing

## Setup

`mfib_buffer` is timed alone with `make ooc-buffer`, which runs

    yosys  synth_ecp5 -nowidelut -top mfib_buffer
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
        --placer static --freq 167 --seed 1 --detailed-timing-report

The target of 167 MHz is a third above the 125 MHz core clock, as the
design review asks for the buffer read path. No floorplan constraint is
applied, so the placer puts the 83 block RAMs wherever it likes and the unit
does not sit between the MAC bands as it will in the full design. nextpnr
ends with an error while the clock misses its target, so the make target
fails until it is met.

## Block RAM mapping

`tb/buffer/ebr_count.py` walks the synthesized netlist. Every run from the
sixth on reports

    data DP16KD (4,096 x 4, OUTREG): 64
    other DP16KD: 19
    MULT18X18D: 0

The 64 data blocks are instantiated as DP16KD in 4,096 x 4 with
`REGMODE_B = "OUTREG"`, because yosys infers the mode without the output
register and leaves the second register in fabric. The other 19 are the two
copies of the link memory (3 each), the free FIFO (3), the reference counts
(1) and the nine descriptor queues (1 each). The plan allowed 72 to 77.

## Runs

| Run | Change before the run | LUT4 | FF | Fmax after routing |
|---|---|---|---|---|
| 1 | first complete RTL | 16,883 | 11,056 | 49.16 MHz |
| 2 | round-robin pick from registered readiness | 16,669 | 11,079 | 63.21 MHz |
| 3 | write decision one cycle ahead, per-group address module | 16,851 | 11,278 | 59.95 MHz |
| 4 | finished cell moves to the hold queue a cycle later | 14,716 | 11,326 | 73.28 MHz |
| 5 | two-cycle free walker, five-stage count update, read decision one cycle ahead, admission selects precomputed sums | 14,820 | 11,391 | 65.21 MHz |
| 6 | no variable part-select multiplies, length flags stored at eop, limit pipelined | 14,223 | 11,417 | 74.29 MHz |
| 7 | ring advances in the cycle after the pick | 14,221 | 11,426 | 88.83 MHz |
| 8 | round-robin point taken from the previous pick | 14,220 | 11,426 | 91.90 MHz |
| 9 | reason worked out one stage later, FIFO fetch from registers only | 14,293 | 11,553 | 101.24 MHz |
| 10 | read port and its one-hot registered with the read decision | 14,288 | 11,566 | 98.20 MHz |
| 11 | descriptor queue output registered before the reader | 14,273 | 11,863 | 93.94 MHz |
| 12 | next-cell link registered, write-stage fields read a cycle ahead | 14,278 | 11,910 | 108.18 MHz |
| 13 | hold-queue pop decided a cycle ahead | 14,272 | 11,918 | 107.40 MHz |
| 14 | cell push decided without the fill adder | 14,280 | 11,918 | 99.57 MHz |
| 15 | descriptor queue state seen a cycle late | 14,279 | 11,927 | 115.53 MHz (seed 2: 99.47 MHz) |
| 16 | reader fields taken a cycle ahead with the read decision | 14,349 | 11,972 | 125.06 MHz (seed 2: 93.49 MHz) |

LUT4 and FF are nextpnr's totals. The clock was missed in every run.

## Critical paths and fixes

The first run missed by a factor of three. Its worst path ran from the
round-robin pointer through an integer loop that yosys built from carry
chains, into the ring heads and the slot flags. The pick now works on a
registered readiness vector with a thermometer mask, and a picked port is
masked while its registered readiness is stale.

Runs 2 and 3 were limited by the ingress side. The write decision for a slot
looked up the hold queue and the frame's NO_BUFFER flag through a 64-way mux
in the same cycle as the free-list pop, and a finished cell was merged with
its last byte before entering the hold queue. The decision is now taken one
cycle before the slot, and a finished cell moves to the hold queue in the
cycle after its last byte, which also removed about 2,100 LUTs of byte
merging. The eight address copies of the data groups had been merged back
into one register by yosys, so each group is now its own kept module
(`mfib_buffer_group`) and holds `wr_group_addr`, `wr_group_en` and
`rd_group_addr`.

Run 4 stopped in admission: the compare of `Q + n` with the limit was built
from LUTs and then fed the queue counters. Both sums, with and without the
frame, are now formed beside the compare, which only selects. Run 5 showed
that variable part-selects of packed per-port vectors (`v[12*rq +: 12]`) had
been turned into three MULT18X18D. They were replaced by indexed views, and
`ebr_count.py` now fails the target if a multiplier appears. The free walker
was also slowed to one cell every second cycle, so the unregistered link
memory output only reaches a register. Eight ports at line rate use at most
two thirds of that rate (65-byte frames of three cells take seven walker
cycles every 85 byte times).

From run 6 on the worst path was the retirement pick again, first through
the ring update and then through the round-robin pointer. The ring now
advances in the cycle after the pick and the pointer follows the pick of the
previous cycle, so a port is picked at most every third cycle while the unit
as a whole still retires one frame per cycle.

Runs 9 to 16 each moved the worst path to a new place: the unregistered
output of a descriptor queue (nextpnr gives the block 4.26 ns from clock to
output) into the reader, the slot decode of the queue counters, the write
stage through the hold-queue pop, the ingress fill adder in front of the
cell push, and the reader state behind the read slot. Each got a register
or a decision taken one cycle ahead. The figure moves by 10 to 30 MHz with
placement alone (runs 15 and 16 on seeds 1 and 2), so single runs are not
compared closely.

The last run ends at the read decision, 8.00 ns on seed 1 and 10.70 ns on
seed 2. On seed 2 the slot counter `rot` sits 51 columns from the logic of
the read decision (the lines between the sink and the last net are left out):

    Info:   clk-to-q  0.40  0.40 Source rot_TRELLIS_FF_Q_1.Q
    Info:    routing  3.41  3.81 Net port_cells_next_LUT4_Z_3_D_..._B[2] (97,33) -> (46,56)
    Info:                          Sink rn_LUT4_Z_3_D_LUT4_Z_D_LUT4_Z.D
    Info:    routing  0.12  10.70 Net pq_ready_LUT4_B_A_LUT4_Z_C_LUT4_C_Z[6] (42,72) -> (42,72)
    ERROR: Max frequency for clock 'clk': 93.49 MHz (FAIL at 167.00 MHz)

## Bus registers in the full design

The write bus passes through `wr_edge_left_data`, `wr_edge_right_data` and
`wr_edge_host_data`, then `wr_mid_data`, whose groups take their addresses
from `group[g].cells.wr_group_addr` and `wr_group_en`. The read bus leaves
the output register of each block for `rd_mid_data` and then
`rd_edge_data`, which drives `eg_data`. A floorplan script can find every
stage by these names.

Out of context the blocks and registers are placed freely, so the hops do
not have their full-design lengths. Run 8, with the detailed timing report,
gives these routed endpoint delays:

| Hop | Endpoints | Median | Worst |
|---|---|---|---|
| band edge register to `wr_mid_data` (through the 3:1 mux) | 768 | 4.13 ns | 6.13 ns |
| `wr_mid_data` to block data input | 256 | 1.54 ns | 3.58 ns |
| `wr_group_addr` to block address | 768 | 1.81 ns | 4.12 ns |
| `rd_group_addr` to block address | 768 | 1.68 ns | 4.33 ns |
| block output register to `rd_mid_data` | 256 | 1.39 ns | 2.34 ns |
| `rd_mid_data` to `rd_edge_data` | 256 | 0.78 ns | 1.32 ns |

In the full design the two data rows span about 73 columns and the MAC
bands sit beyond both ends, so each bus crosses the die. With the mid-die
register every hop covers about half of that distance in one cycle. Without
it the edge-to-block hop would carry both halves and the mux in one cycle,
which with the figures above is up to about 6.1 + 3.6 = 9.7 ns against the
8 ns period. On the read side the block output register matters as much,
because nextpnr gives an unregistered block output 4.26 ns from clock to
output (run 9). These are
estimates from the out-of-context placement; the full design with its
floorplan has not been placed here.

## Open points

The 167 MHz target is not met. The best routed figure is 125.06 MHz (run
16, seed 1), and the same netlist gives 93.49 MHz on seed 2, so the unit
does not yet meet even the 125 MHz core clock on every seed. The next steps
are a one-hot copy of the slot counter per reader and per port, so `rot`
no longer fans out to every multiplexer, and a floorplan region for the
unit. Two paths were left at one block output and a LUT: the free walker
(link memory to `walk_reg`) and the reference count read, both registered
straight after the block.

Not run: the full design with its floorplan, more seeds, and hold timing of
the full design. The LUT count is about twice the 6,500 of the plan, mostly
the per-port cell assembly and hold registers (three 256-bit registers per
port) and the bus multiplexers.
