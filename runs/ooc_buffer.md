# Shared buffer, out-of-context timing

## Setup

`mfib_buffer` is timed alone with `make ooc-buffer`, which runs

    yosys  synth_ecp5 -nowidelut -top mfib_buffer
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
        --placer static --freq 167 --seed 1 --detailed-timing-report

The target of 167 MHz is a third above the 125 MHz core clock, as the
design review asks for the buffer read path. `make ooc-buffer-seeds`
synthesizes once and runs seeds 1 to 4 side by side, one nextpnr on one core
each (`--threads 1`), and fails if a seed misses the clock or leaves no
routed figure in its log. No floorplan constraint is
applied, so the placer puts the 83 block RAMs wherever it likes and the unit
does not sit between the MAC bands as it will in the full design. nextpnr
ends with an error while the clock misses its target, so the make target
fails until it is met.

## Block RAM mapping

`tb/buffer/ebr_count.py` walks the synthesized netlist. Every run from the
sixth to the 26th reports

    data DP16KD (4,096 x 4, OUTREG): 64
    other DP16KD: 19
    MULT18X18D: 0

The 64 data blocks are instantiated as DP16KD in 4,096 x 4 with
`REGMODE_B = "OUTREG"`, because yosys infers the mode without the output
register and leaves the second register in fabric. The other 19 are the two
copies of the link memory (3 each), the free FIFO (3), the reference counts
(1) and the nine descriptor queues (1 each). The plan allowed 72 to 77.

From run 27 on the other 19 blocks are instantiated with the output register
as well, so a data block is now told apart by its place in the kept group
module. The script fails when that module is missing, when a block in it is
not 4,096 x 4 with the output register, when there are not 64 of them, or
when a multiplier appears. Runs 27 to 30 report

    data DP16KD (4,096 x 4, OUTREG): 64
    data DP16KD of another shape: 0
    other DP16KD: 19 (19 with the output register)
    MULT18X18D: 0

The check was seen to fail on two altered copies of the run 27 netlist: with
`REGMODE_B = "NOREG"` on the group's first block it reports 56 and 8 and
exits with 1, and with the group module renamed it stops with an error.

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

## Open points after run 16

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

## Runs 17 to 26

From run 17 on every run is made with `make ooc-buffer-seeds` on seeds 1 to
4, and the netlist of run 16 was placed again on all four seeds as the
starting point. LUT4 and FF are nextpnr's totals for seed 1, CCU2C is the
synthesis count including submodules. The block RAM count stays at 83 (64
data, 19 other) and no run infers a multiplier.

| Run | Change before the run | LUT4 | CCU2C | FF | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|---|
| 16 | (as above) | 14,349 | 747 | 11,972 | 125.06 | 93.49 | 114.68 | 98.11 |
| 17 | kept copies of the slot rotation per group of selects, one-hot selects | 14,192 | 744 | 12,147 | 123.98 | 120.82 | 119.03 | 123.70 |
| 18 | reason merged a stage later, forwarding compare a stage early, pick from LUT priority, length flags stepped per byte | 14,111 | 659 | 12,237 | 133.73 | 138.70 | 138.97 | 134.66 |
| 19 | free FIFO output register, walker register straight from the link block, NO_CONTEXT event chosen ahead, count write a stage later, two-cycle pick, ring room register, admission limit less cells a stage early | 14,290 | 603 | 12,398 | 145.90 | 139.57 | 138.08 | 132.19 |
| 20 | no collision bypass on the block RAMs, one-hot byte position, free cell promised a cycle ahead, queue frame count from the registered fetch | 13,903 | 579 | 12,121 | 145.75 | 151.61 | 146.18 | 165.67 |
| 21 | registered host readiness, length fields stored a cycle after the last byte | 13,909 | 579 | 12,169 | 153.96 | 162.23 | 149.39 | 155.04 |
| 22 | bytes assembled without the ring state, registered free-queue push, pick held off by a register | 13,928 | 581 | 12,212 | 160.72 | 164.61 | 157.48 | 161.73 |
| 23 | one-hot retiring frame, FIFO level as its own counter, every byte assembled | 14,020 | 584 | 12,240 | 167.34 | 168.21 | 147.47 | 164.12 |
| 24 | register beside each descriptor queue block, FIFO pop counted a cycle late | 14,008 | 584 | 12,539 | 139.39 | 177.62 | 171.59 | 156.52 |
| 25 | host cell taken in slot 8 and written in slot 9 from registers | 14,009 | 584 | 12,561 | 170.44 | 170.01 | 166.03 | 162.31 |
| 26 | pick hold-off folded into `block_q` | 14,034 | 584 | 12,561 | 164.31 | 169.66 | 155.11 | 169.20 |

## Critical paths and fixes from run 17

Run 16 placed on seeds 3 and 4 gave 114.68 and 98.11 MHz, with the same
read decision path as seed 2. The slot counter now exists as kept copies
(`mfib_buffer_rotor`), one per group of selects: the write decision, the
read decision, the reader's cell and id fields, its other fields, and each
32-bit lane of the write bus. The decisions select with one-hot vectors.
Run 17 evened the seeds out at 119 to 124 MHz, and every seed then ended in
the reference count decrement, where the forwarding compare of `dec5_id`
with the last two written ids fed the decrement and the free-queue write:

    clk-to-q  0.40  0.40 Source dec5_id_TRELLIS_FF_Q_3.Q
    ...
    Sink free_queue.mem.0.7$RAMW_SLICE.A1
    2.02 ns logic, 6.05 ns routing

The ids are now compared a stage early and the "count is one" flags are
carried with the forwarded values. The retirement reason was nine LUTs deep
through its priority chain. Frame errors, the parser class and the lookup
result are now worked out side by side into a new stage (`q2_*`) and merged
a cycle later. The ingress length compares behind the byte adder became
flags that step with the byte count.

Run 18 (134 to 139 MHz) ended in the ingress push, the admission compare and
the retirement pick. Run 19 added the two-cycle pick: a nominee is chosen
from the registered readiness and taken in the next cycle unless the pick
is held off, so a port now retires at most every fourth cycle instead of
every third, and the unit still retires one frame per cycle. Admission now
compares the queue against the limit less the frame's cells, taken a stage
early. Run 19 (132 to 146 MHz) ended in the allocation of a free cell,
where the FIFO's head state ran through the host and port write decisions
back into the FIFO's pop. A free cell is now promised a cycle ahead from
registers only, when one is left even after an allocation in the current
cycle, and `htx_ready` is a register. A cell freed in the last few cycles is
therefore offered a cycle later than before.

The synthesized netlist showed a LUT between each link, queue and count
block output and its register. It was yosys's read-during-write bypass, and
none of these memories is read in the cycle of a write to the same word
(the count memory's own case is covered by forwarding), so they carry
`no_rw_check`. Run 20 (146 to 166 MHz) and run 21 (149 to 162 MHz) then
ended in routing rather than depth, for example in run 21, seed 1:

    clk-to-q  0.40  0.40 Source ring_next_..._TRELLIS_FF_DI.Q
    routing   2.53  3.66 Net ... (87,60) -> (57,35)
    routing   1.86  5.69 Net ig_pos_next_... (57,35) -> (70,24)
    setup     0.00  6.49 Source in_data_TRELLIS_FF_Q_527.CE
    0.94 ns logic, 5.56 ns routing

The ring state of a port sat 30 columns from the byte enables of its cell
assembly. Every byte is now assembled whether or not the frame is stored,
and only a stored frame's cells are pushed, so the byte enables depend on
the byte position alone. The pick is held off by a register (`last_read`)
with one more decrement stage to keep the count write clear of a decrement,
and the free-queue push is registered. Because one more last-cell read can
be in flight, `freeq_high` now rises at 52 entries instead of 56.

Run 22 (157 to 165 MHz) ended in the free-queue level, a sum of pointers
and output state, and in the frame-number decode of the retiring frame. The
level is now its own up-and-down counter and the retiring frame is held as
one-hot port and slot. Run 23 met the clock on seeds 1 and 2. Seed 3 ended
in a descriptor queue block whose unregistered output was routed 47 columns
to its register:

    clk-to-q  4.26  4.26 Source queue[0].dq_mem.0.0.DOB3
    routing   2.52  6.78 Net queue[0].dq_q[21] (60,46) -> (107,47)
    setup     0.00  6.78 Source queue[0].dq_reg_TRELLIS_FF_Q_28.M

and seed 4 in the free FIFO level again, from the port write decision
through the pop into the counter (1.90 ns logic, 4.20 ns routing). The
queue output now passes a register with no other load (`dq_near`), which
costs the reader one more cycle before a new frame, well inside its ten-cycle
turn, and the level counts a pop a cycle late, which only overstates it.

## Effect at the unit's ports

The port list and formats are unchanged. Every port still writes and reads
one cell in its slot of the ten-cycle rotation, and the unit still retires
one frame per cycle. The changes add latency in these places:

| Change | Added clk_core cycles | Effect |
|---|---|---|
| reason stage `q2` and the two-cycle pick | 2 per frame | retirement, and so the first read of a frame, 16 ns later |
| `dq_near` behind each descriptor queue | 1 per frame | a reader starts a frame one cycle later, inside its turn |
| count write, decrement stage, free-queue push, FIFO output register | 4 | a freed cell returns to the free list later |
| free cell promised a cycle ahead | 1 | a cell is offered one cycle after it reaches the FIFO head |
| NO_CONTEXT event chosen ahead | 1 | its counter event is one cycle later |
| host cell taken in slot 8 | 0 | `htx_ready` is high in slot 8, the cell is written in slot 9 |

A port retires at most every fourth cycle (31.25 M frames/s) against
1.488 M frames/s at line rate. A frame reaches its egress port 3 cycles
(24 ns) later, against a margin of about 6.3 us to the 20 us limit (first
bit out by about 13.7 us, *Multicast router architecture*, Rates). The
free-queue threshold (`freeq_high` at 52 of 64) and the pick hold-off were
moved with the longer decrement pipeline, as described above. The unit
testbench (`make sim-buffer`) passes all 39 checks after every change.

Run 24 met the clock on seeds 2 and 3 (177.62 and 171.59 MHz) and lost
seed 1 to the host write, which still took `htx_valid` straight into the
free FIFO's pop in the write cycle:

    clk-to-q  0.40  0.40 Source htx_ready_TRELLIS_FF_Q.Q
    routing   1.77  2.17 Net htx_ready (66,43) -> (57,59)
    routing   1.98  4.32 Net host_write (57,59) -> (82,45)
    setup     0.00  7.17 Source free_fifo.out2_TRELLIS_FF_Q_11.DI
    1.29 ns logic, 5.88 ns routing

Seed 4 ended in the same path at 156.52 MHz. A host cell is now taken in
slot 8, where no port writes, into registers, and written in slot 9 from
them, so every input of the allocation is a register. `htx_ready` is
therefore high in slot 8 rather than slot 9, which the valid and ready
handshake of the interface allows.

Run 25 met the clock on seeds 1 and 2. Seeds 3 and 4 ended in the pick
hold-off, whose register sat with the decrement pipeline, 25 to 39 rows from
the pick:

    clk-to-q  0.40  0.40 Source last_read_TRELLIS_FF_Q.Q
    routing   2.30  2.70 Net last_read (52,29) -> (52,68)
    setup     0.00  6.16 Source ring_tail_..._TRELLIS_FF_Q.DI
    1.29 ns logic, 4.87 ns routing

The hold-off is now folded into `block_q`, a register of its own with no
other load than the pick.

## Open points after run 26

The 167 MHz target is still not met on every seed. The working tree holds
the RTL of run 26, which meets it on seeds 2 and 4 (169.66 and 169.20 MHz)
and gives 164.31 MHz on seed 1 and 155.11 MHz on seed 3. Run 25 met it on
seeds 1 and 2 and gave 166.03 and 162.31 MHz on seeds 3 and 4. Between
these two netlists the figure of a seed moves by up to 11 MHz with placement
alone. Two paths limit the unit now:

* A descriptor queue block has no output register, so its 4.26 ns clock to
  output leaves 1.7 ns for the route to `dq_near`, and the placer put that
  register 40 columns away on seed 3 of run 26. The fix is the block's own
  output register, through a DP16KD or PDPW16KD instance of the queue as
  was done for the data blocks. The queues are 32 bits wide, so
  `ebr_count.py` does not count them as data blocks.
* The allocation of a free cell pops the free FIFO's four-entry output
  buffer in the same cycle, and the shift of that buffer sits three LUTs
  behind the pop (seed 1 of run 26, 1.29 ns logic and 4.79 ns routing from
  `host_write` to `free_fifo.out2`). Reading the output entries through a
  pointer instead of shifting them would leave only the pointer behind the
  pop.

A floorplan region for the unit, as planned for the full design, was not
tried. Not run: the full design, hold timing, and seeds beyond 4.

## Checks run after each change

`make sim-buffer` passed all 39 checks after every change, and
`verilator --lint-only -Wall` on `rtl/common/*.v` and `rtl/buffer/*.v` with
`mfib_buffer` as top was clean. The top-level testbench (`make sim-top`) was
run on one snapshot of the working tree twice, once with the buffer RTL of
run 16 and once with the RTL of run 26, and both runs gave the same 360
passes and one failure (`dr2_domain_resets:tx-framing`, port 3 frame 17,
preamble), with identical frame counts in every scenario, so the failure
is not caused by these changes. The working tree itself, with other units
changed since, gave 361 passes and no failure with the RTL of run 26.

## Runs 27 to 31

Run 26 was first placed again on seeds 1 to 4 with `make ooc-buffer-seeds`
and gave the same figures as before (164.31, 169.66, 155.11 and 169.20 MHz).
Every endpoint whose arrival came within 0.2 ns of the 5.99 ns period was
then listed from `detailed_net_timings` of the four reports, and every
cause found there was fixed before run 27. Runs 28 to 30 were attempts on
the admission counters that limit run 27, and all three were worse. The RTL
of run 27 was restored and placed again with the same four figures. Run 31
is that RTL with the unused slot output of the write rotor and a blank line
removed. Synthesis then gave ten more cells and the seeds moved by up to
12 MHz, which shows the spread of placement alone. The working tree holds
the RTL of run 31.

| Run | Change before the run | LUT4 | CCU2C | FF | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|---|
| 26 | (placed again, no change) | 14,034 | 584 | 12,561 | 164.31 | 169.66 | 155.11 | 169.20 |
| 27 | output register on every block, free FIFO head loaded from spare entries, ring-head field registers, one-hot written frame | 14,102 | 580 | 12,609 | 180.12 | 170.01 | 172.21 | 168.63 |
| 28 | admission check of the next frame worked out a cycle ahead for both outcomes | 14,294 | 654 | 12,620 | 152.93 | 167.08 | 167.34 | 171.23 |
| 29 | as run 28, with the read and the fetch moved to the last gate | 14,458 | 654 | 12,620 | 144.89 | 144.51 | 143.29 | 147.54 |
| 30 | as run 29, with both spaces registered a cycle earlier | 14,400 | 650 | 12,628 | 150.44 | 153.12 | 157.73 | 147.62 |
| 31 | run 27 restored, unused rotor output removed | 14,112 | 580 | 12,609 | 168.07 | 176.71 | 174.79 | 172.77 |

Runs 27 and 31 meet 167 MHz on all four seeds. The block RAM count stays at 83 and
no run infers a multiplier.

## Critical paths and fixes from run 27

The endpoints of run 26 within 0.2 ns of the period fell into five groups:

| Endpoints | Seeds | Worst arrival |
|---|---|---|
| free FIFO output entries `out0` to `out2`, behind the pop | 1, 2, 3 | 6.18 ns |
| `dq_near`, from a descriptor queue block without output register | 3 | 6.45 ns |
| `q1_res`, from the field memories read at the picked slot | 1, 4 | 5.91 ns |
| `walk_next`, from a link block without output register | 3 | 5.94 ns |
| NO_BUFFER flags, decoded from the written frame number | 2 | 5.89 ns |

Seed 3 ended in a queue block 40 columns from its register, and seed 1 in
the pop of the free FIFO:

    clk-to-q  4.26  4.26 Source queue[6].dq_mem.0.0.DOB1
    routing   2.18  6.45 Net queue[6].dq_q[19] (64,46) -> (104,47)

    clk-to-q  0.40  0.40 Source host_write_TRELLIS_FF_Q.Q
    routing   2.12  2.52 Net host_write (52,56) -> (77,44)
    setup     0.00  6.09 Source free_fifo.out2_TRELLIS_FF_Q_5.DI
    1.29 ns logic, 4.79 ns routing

Every block of the unit now has its output register on. The descriptor
queues are instantiated as 512 x 36 blocks (`mfib_buffer_queue_ebr`), and
the link, free FIFO and reference count memories as 4,096 x 4 blocks
(`mfib_buffer_ebr`). Each output register takes the place of a fabric
register that sat straight behind the block, so no latency changed, and the
walker takes its next address straight from the link block's output
register.

The free FIFO now keeps its head in a register that is loaded only from
four spare entries, and a fetched entry always passes a spare entry first.
A pop therefore reaches only the head's load and two small counters, and
the fetch keeps up to five entries in hand so that a pop every cycle is
still sustained. The same module serves the free queue in front of the
walker. Each FIFO adds a cycle to a freed cell's way back, so a cell is
offered two cycles later than before.

The eop, class, result and chain fields, and the NO_BUFFER and written
flags, of the frame at the head of each ring are read into registers every
cycle. A frame's last field is written at least two cycles before its pick
reaches r1, and a port's next pick reaches r1 four cycles after its ring
head moves, so the registers always hold the retiring frame, and r1 only
selects one of eight registers. The write stage now carries the written
frame as one-hot port and slot, so its NO_BUFFER and written flags need no
decode of the frame number.

After run 27 the worst arrivals of these groups over the four seeds are
4.86 ns at the free FIFO head, 2.73 ns at the queue register, 4.70 ns at the
q1 fields and 4.30 ns at the link address of the walker. The free FIFO's
level counters behind the pop reach 5.53 ns on seed 2. All four seeds end in
the admission counters, 5.55 to 5.93 ns, either in the compare loop of the
queued cells or, on seeds 1 and 4, from a reader's `rdr_loading` through the
frame count adder:

    clk-to-q  0.40  0.40 Source rdr_loading_TRELLIS_FF_Q_4.Q
    routing   2.51  2.91 Net ... (94,17) -> (67,2)
    setup     0.00  5.93 Source r2_admit_..._TRELLIS_FF_Q.DI
    1.75 ns logic, 4.18 ns routing

Run 28 worked out the next frame's admission a cycle ahead for both
outcomes of the current frame, so the admit decision only selects a
registered flag. The compare then followed the subtraction of the read in
the same cycle, and seeds 2 and 3 ended in that chain (5.99 and 5.98 ns),
while seed 1 lost 27 MHz to a placement of the cell assembly 35 columns
from its push (6.54 ns). Run 29 moved the read and the fetch to the last
gate of the check, which needs a test of the difference for all ones. The
flags then ended every seed at 6.8 to 7.0 ns, on seed 3 from `q2_cells`
through the shared space subtraction, the compare and the all-ones test.
Run 30 registered both spaces a cycle earlier, and the compare with the
all-ones test still took 6.3 to 6.8 ns on every seed, while seed 1 ended in
the free FIFO's level counters at 6.65 ns. All three gave the same admission
decisions as run 27 in every cycle of the unit testbench, so their
admission is unchanged, but they were slower, and the RTL of run 27 was
restored.

## Effect at the unit's ports

No timing at the ports changed in runs 27 to 30. The output registers
replace fabric registers one for one, and the ring-head registers and the
one-hot flags give the same values in the same cycles. The only latency
added is inside the free list, where a freed cell is offered two cycles
later, so near an empty free list a cell write can find no cell a little
sooner than before. `freeq_high` and the pick hold-off need no change,
because both look at the free queue level, which counts an entry until it
is popped. The cell path and the read latency that the egress units rely on
are now given in the specification (Buffer, Cell path), measured from the
unit testbench: a cell written in slot *s* is in its block at the end of
*s* + 2, and a cell read in slot *s* is on `eg_*` in *s* + 5.

## Bus registers, checked against the plan

The plan asks for a register at each band edge and at mid-die on both
256-bit buses, with the write address and enable copied per group of
blocks. The RTL has these:

| Bus | Registers, in order | Copies |
|---|---|---|
| write data | `hold_data` per port, `wr_edge_left_data` (ports 0 to 3), `wr_edge_right_data` (ports 4 to 7), `wr_edge_host_data`, then `wr_mid_data` | one band edge register per side, one mid-die register |
| write address, enable | `wr_edge_addr`, `wr_edge_en`, then `group[g].cells.wr_group_addr`, `wr_group_en` | one per group of eight blocks |
| read address | `read_cell_q`, then `group[g].cells.rd_group_addr` | one per group |
| read data | block output register, `rd_mid_data`, `rd_edge_data` | one register drives `eg_data` for all nine readers |

The write bus and the addresses match the plan. The read bus has no
register at each band edge: `rd_edge_data` is a single register whose
outputs run to the egress units of both sides and to the punt unit, so
wherever it is placed, each of its 256 bits must reach both sides of the
die with nine loads. A register per side needs one read data port per
side (ports 0 to 3, ports 4 to 7, and one for the punt unit), which the
port list of the unit does not have, so nothing was added. With such ports
the side registers would take the place of `rd_edge_data` and the read
latency would stay at five cycles after the slot.

## Open points after run 31

* The unit meets 167 MHz on all four seeds, with 1.07 MHz to spare on
  seed 1 (168.07 MHz). That seed ends in the write decision, from
  `hold_slot` through the NO_BUFFER flag of the hold head to
  `port_drop_q` (5.95 ns, 1.30 ns of logic), and the other seeds end at
  5.66 to 5.79 ns in the admission counters, the ingress byte count and the
  hold queue. In run 27 the admission counters limited every seed, and the
  three attempts on them were slower. A copy of `rdr_loading` and
  `read_onehot_q` beside the counters would need a kept module, because
  yosys merges identical registers even with `keep`.
* The read bus lacks its band edge registers, which needs the port change
  above.
* The instantiated blocks are simulated through their behavioural models,
  which read two cycles after the address. That the 36-bit queue block
  returns its data through both output registers rests on that model and on
  the way yosys wires a 36-bit block. No netlist simulation checks it.
* Not run: the full design with these changes, seeds beyond 4, and hold
  timing, which nextpnr does not report.

## Checks run from run 27

`make sim-buffer` passed every check after runs 27 to 31 (23 buffer checks,
with lint and the Icarus elaboration), and `verilator --lint-only -Wall`
was clean with `mfib_buffer` as top and with the whole design. The fan-in
case gives 110 dropped and counted copies to port 7 and a worst first-cell
latency of 1,650 cycles to the idle port, the same as the RTL of run 26. For
runs 28 to 30 a copy of the unit testbench outside the tree printed the
admit vector of every retired frame, and the trace was identical to run
27's in every cycle.

The top-level testbench ran four scenarios at a time, three times. On one
snapshot of the working tree, with the buffer RTL of run 26 and of run 27,
both runs gave 612 passes and the same 7 failures, with identical results
and frame counts in all 21 scenarios. On a later snapshot with the RTL of
run 31, 22 scenarios gave 641 passes and 4 failures
(`fifo_overflow:rx-bytes`, `no_buffer:no-buffer-reached`,
`punt_rate_full:punt-memory-full-full`, `reasons:rx-bytes-port6-refused`).
All four are in scenarios that other units' work had added, and the same
checks failed with the RTL of run 26 on the first snapshot, the punt memory
check then in `punt_rate`. The later snapshot was not run with the RTL of
run 26. `make synth-pack` on the later snapshot passed all its checks, so
yosys and the nextpnr pack take the instantiated blocks in the whole
design, which packs into 41,685 TRELLIS_COMB, 33,300 TRELLIS_FF and 107
DP16KD.

## Runs 32 and 33

Runs 32 and 33 were made on commit 854d89a with the changes below in the
working tree, using `make ooc-buffer-seeds` on seeds 1 to 4. Run 32 carries
three changes at the unit's ports, each a fault that the top-level
testbench found. The byte count of a frame grew from 14 to 16 bits on its
way from the receive side to `cnt_rx_bytes`, because the 14-bit count
stopped at 16,383 bytes and a giant of 65,535 bytes lost the rest. A frame
refused for want of a slot now sends its NO_CONTEXT event with a count of
zero, so the per-port `nc_bytes` registers are gone. The punt reader shows
the length of its next frame on `pq_len`, a register loaded with the
reader's fields, and starts that frame four cycles later, so the punt unit
can turn the length into its ready before the first read is decided.

| Run | Change before the run | LUT4 | CCU2C | FF | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|---|
| 31 | (as above) | 14,112 | 580 | 12,609 | 168.07 | 176.71 | 174.79 | 172.77 |
| 32 | 16-bit frame byte count, no bytes for a refused frame, `pq_len` and the punt reader's four-cycle start | 14,077 | 588 | 12,540 | 179.79 | 162.13 | 162.07 | 169.35 |
| 33 | free-queue chain chosen by the decrement's valid | 14,073 | 588 | 12,540 | 179.08 | 172.89 | 167.84 | 181.98 |

Run 32 missed 167 MHz on seeds 2 and 3. Both ended in the reference count
decrement, a path that the change did not touch, where the compare of the
count with one chose which of two chains was written into the free queue:

    clk-to-q  0.40  0.40 Source dec_new_LUT4_Z_D_TRELLIS_FF_Q.Q
    logic     0.18  5.06 Source last1_one_LUT4_B.F
    setup     0.00  6.17 Source freeq_data_TRELLIS_FF_Q_10.DI
    1.12 ns logic, 5.05 ns routing

A decrement and a new frame's count never fall in one cycle, because the
pick is held off in the cycle after a last read, the rule that already keeps
the two writers of the count memory apart. The chain is now chosen by
`dec5_valid`, and the compare reaches only `freeq_push`. A simulation
assertion stops the run if a decrement meets a new frame's count. It was
seen to stop the unit testbench on a copy of the RTL with the last read
taken out of `block_q`, and it stays quiet in the unit and top-level
testbenches.

Run 33 meets 167 MHz on all four seeds, with 0.84 MHz to spare on seed 3.
Every seed ends in the admission counters as in run 27, at 5.49 to 5.96 ns,
seeds 2 and 3 from a reader's `rdr_loading` through the frame count adder:

    clk-to-q  0.40  0.40 Source rdr_loading_TRELLIS_FF_Q_4.Q
    setup     0.00  5.96 Source r2_admit_..._TRELLIS_FF_Q.DI
    1.81 ns logic, 4.15 ns routing

The block RAM count stays at 83 (64 data blocks in 4,096 x 4 with the
output register, 19 other) and no multiplier is inferred. Synthesis prints
two warnings about drivers that conflict with a constant on `bi`, a loop
index shared by a clocked and a combinational loop. The synthesis log of
run 31 holds the same two warnings, so they are not new, and they were not
traced further.

At the ports, the punt reader now starts a frame four cycles after loading
it. A punt frame that finds the reader idle can therefore wait one more
rotation (ten cycles) before its first read. Back to back the next frame
loses no slot, because it is loaded four cycles after the last read of the
previous one, starts four cycles later and is decided in the cycle before
its next read slot. The unit testbench checks on every punt frame that
`pq_len` held its length for the four cycles before the read decision. The
check failed on the RTL of run 31 with `pq_len` taken straight from the
reader.

`make sim-buffer` passes all 29 buffer checks and all 19 punt checks. Six
buffer checks are new: the bytes counted after light traffic, after the
drop classes and after a full ring, giants of 20,000, 65,535 and 70,000
bytes with their bytes and cells, no cell left after the giants, and
`pq_len` ahead of the read. Each new byte check failed on a copy of the RTL
that drops the low bit of the count, the NO_CONTEXT and giant checks also
on the RTL of run 31, and the cell check on a copy that frees one cell too
few of a giant. Not run: the full design with these changes, seeds beyond
4, and hold timing.

## Runs 34 to 37

Run 34 places commit b7e046e unchanged. Its buffer RTL is that of commit
90a35ed, which counts NO_CONTEXT refusals per port, holds a pick only after
a cycle without a hold, takes the hold queue's choice from registers and
gives the admission counters their own copies of the reader's fetch and
read. Runs 35 to 37 are three rounds of changes in the working tree after
b7e046e, each fixing the late paths of the run before it. Every run used

    make ooc-buffer-seeds BUILD=<folder> OOC_BUFFER_DIR=<folder>/ooc/<run>

with a build folder outside the tree, yosys 0.69 and nextpnr-ecp5 0.11.1, seeds 1 to 4 side by side. LUT4 and
FF are nextpnr's totals for seed 1, and CCU2C is the synthesis count. Every
run reports 64 data blocks in 4,096 x 4 with the output register, 19 other
blocks and no multiplier. The LUT4 total of run 34 is about 1,900 below
that of run 33, and the commits in between were not placed alone, so that
step was not traced.

| Run | Change before the run | LUT4 | CCU2C | FF | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|---|
| 34 | commit b7e046e, as committed | 12,136 | 589 | 12,877 | 160.28 | 158.70 | 143.35 | 166.28 |
| 35 | NO_CONTEXT event chosen a cycle ahead, pick masks in the readiness register, byte count saturation beside its adder | 12,152 | 589 | 12,872 | 155.45 | 165.04 | 175.96 | 160.72 |
| 36 | flat prefix ORs in the pick and the NO_CONTEXT choice, registered hold data enables, free FIFO pop from the promise module, admission flag a stage early | 12,175 | 589 | 12,894 | 181.85 | 158.45 | 161.39 | 165.23 |
| 37 | hold data enables one gate from the hold module's own registers, FIFO counters select a step up or down | 12,219 | 589 | 12,902 | 165.76 | 165.04 | 173.67 | 168.32 |

The worst path of each run:

| Run | Seed | From | To | Logic levels | Routing |
|---|---|---|---|---|---|
| 34 | 3 | `r3_count`, through `nc_emit` and the refusal counts | `nc_any` | 6 LUT | 5.50 of 6.98 ns |
| 35 | 1 | `upper_ahead` in the hold module of port 2 | CE of `hold_data` | 2 LUT | 5.68 of 6.43 ns |
| 36 | 2 | `in_pos` of port 3, through `ig_push` | registered hold enable of port 3 | 6 LUT | 4.84 of 6.31 ns |
| 37 | 2 | `count_loading` copy, through the frame count adder | `queued_frames` of the punt queue | 2 LUT, 11 carry cells | 4.25 of 6.06 ns |

Run 34 missed on every seed, and three path groups were late. The
NO_CONTEXT event was decided from `r3_count`, which sits with the counter
event registers, and its choice ran through the refusal counts into
`nc_any` and the pick hold-off (seeds 1 and 3). The nominee of the pick was
seven LUTs deep (seed 2), and the byte count's saturation test sat in front
of its adder (seed 4). Seed 3 shows the first group, where yosys named the
`r3_count` flop after the net of `r2_count`:

    clk-to-q  0.40  0.40 Source r2_count_LUT4_C_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
    routing   2.74  3.78 Net nc_lowest_..._TRELLIS_FF_DI_Q[1] (74,27) -> (84,65)
    setup     0.00  6.98 Source read_go_q_..._TRELLIS_FF_Q.DI
    1.48 ns logic, 5.50 ns routing

For run 35 the event is a register, `nc_go`, set a cycle ahead from
`r2_valid` and `r2_count`. `nc_any` is formed from the count bits and the
select register, with the event only in its last gate. The readiness
register of the pick already leaves out the ports picked in this cycle and
the last, which replaces `last_pick2`, and a mask of the ports up to the
nominee (`nominee_upto`) makes every request one gate from registers. The
byte count selects between the count and the count plus one, and its
all-ones test runs beside the adder.

Run 35 moved the late paths to the write enables of the hold data (seed 1,
above), the free FIFO behind the allocation (seed 2) and the admission
compare (seed 4). The synthesized netlist showed why the pick had stayed
deep: yosys maps the running OR of the round-robin loops to a chain of LUTs.
Synthesized alone, the pick of run 35 takes six LUT levels to the nominee,
and the same pick with one flat OR per bit takes four. Run 36 used the flat
form in the pick and in the NO_CONTEXT choice, which brought the deepest
cone of the unit from seven levels to five. It also registered the hold
data enables a cycle ahead from `ig_push`, took the free FIFO's pop from the
kept promise module, and gave the admission counters their own flag,
`r2_want`, formed a stage early from the mask and the limit, so that only
their compare and the queue-full bit are left in their loop.

Run 36 met the clock on seed 1 at 181.85 MHz. Two groups remained. The
registered hold enables now took `ig_push`, five LUTs deep in the ingress
logic, to the hold modules beside the data (seeds 2 and 4). The free FIFO's
three-bit counters behind the pop were mapped from their adder form to four
LUTs in a row (seed 3). For run 37 the hold module keeps its own copies of
the push and the pop, registered straight from `ig_push` and the pop term,
and the free entry found a cycle ahead, so each enable is one gate. The
FIFO counters select one of two values formed beside the pop.

Run 37 meets 167 MHz on seeds 3 and 4 and misses on seeds 1 and 2 by 45
and 71 ps. Seed 1 ends in `ig_push` to the hold module's copy of the push,
and seed 2 in the admission frame count, where the copy of the reader's
fetch was placed beside the reader, 24 columns from the counters:

    clk-to-q  0.40  0.40 Source ig_pos_next_LUT4_Z_96_B_TRELLIS_FF_Q.Q
    routing   1.90  6.03 Net ig_push[1] (55,32) -> (73,44)
    setup     0.00  6.03 Source ingress[1].hold.push_next_TRELLIS_FF_DI.M
    1.29 ns logic, 4.74 ns routing

    clk-to-q  0.40  0.40 Source loading_copy.q_TRELLIS_FF_Q_5.Q
    routing   2.31  2.70 Net count_loading[8] (25,42) -> (49,27)
    setup     0.00  6.06 Source r2_admit_..._TRELLIS_FF_Q.DI
    1.81 ns logic, 4.25 ns routing

Eight endpoints of run 37 arrive after the 5.99 ns period: two on seed 1
(the push copy above), and on seed 2 two in the admission counters and four
clock enables of the hold data at 6.03 ns. The load enable of the lower
hold entry is one gate from registers but drives 256 flops, and it reaches
5.95 ns on seed 1 as well. Every other group arrives by 5.94 ns (the pick,
on seed 4). The working tree holds the RTL of run 37.

## Effect at the unit's ports

None of runs 35 to 37 changes a port of the unit in any cycle. A copy of
the unit testbench outside the tree wrote every output of the unit and the
retiring frame of each cycle to a file, 334,340 cycles, and the files of
runs 35, 36 and 37 are identical to that of run 34. The comparison was seen
to fail on a copy of the RTL of run 35 whose readiness register kept the
ports picked in the last cycle: its file differs from line 699 on, and 22
checks of the unit testbench fail. The specification is unchanged.

## Checks run from run 34

`make sim-buffer` passed all 71 checks (47 of the buffer with its lint and
Icarus elaboration, 24 of the punt unit with its lint) on the RTL of each of
runs 34 to 37, and `verilator --lint-only -Wall` with `mfib_buffer` as top
is clean.
The top-level scenarios that stress retirement (smoke, short_frames,
broken_sender, runt_flood_port, runt_flood_engine, no_buffer_lookup_hold,
punt_ports and reasons) were run on a snapshot of commit b7e046e with the
buffer RTL of each run, four at a time. Each run gave 312 passes and no
failure, and every file that the testbench writes (transmit logs with their
times, counters, host and punt logs) is identical to that of run 34. The
same comparison was seen to fail on the altered copy above, where smoke gave
16 passes and 11 failures and every transmit log differs.

## Open points after run 37

* The 167 MHz target is missed on seeds 1 and 2 (165.76 and 165.04 MHz)
  after three rounds. Three groups are left: `ig_push` to the hold
  module's copy, whose five LUT levels come from logic shared with the
  other ingress flags, the admission frame count behind the fetch copy,
  which the placer put by the reader, and the load enable of the lower hold
  entry with its 256 loads. A kept module for `ig_push`, a fetch copy for
  each queue's counter and a register copy of the load enable per half of
  the entry are the next steps.
* Not run: the full design with these changes, seeds beyond 4, and hold
  timing, which nextpnr does not report here. Synthesis still prints the two
  warnings about `bi` noted in run 33.
