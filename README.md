# marrakech-mfib

An eight-port gigabit IPv4 multicast router in Verilog for the Lattice
LFE5U-85F, speed grade 8, CABGA554. Frames from eight RGMII ports are stored
once in a 128 KiB shared buffer while their (S,G) and (\*,G) lookups walk
bitmap-compressed tries held in block RAM and two external 150 MHz NoBL
SRAMs. A frame that passes its RPF check is queued to each outgoing port and
read out with its source MAC, TTL, header checksum and FCS rewritten.
Per-port TTL thresholds and four administrative scope boundaries remove
copies before admission. Control traffic, RPF failures and misses go to a
rate-limited punt queue that the host reads over SPI, and the host writes
the tables over the same bus with ordered writes and single-word commits.

## Test command

    make venv && make test

`make test` lints the RTL, checks the pin constraints against the device
database and every document with docutils, runs the software tests, the
unit testbenches and the top-level testbench, synthesizes the whole design
with yosys and packs it with nextpnr-ecp5, checks the place-and-route report
on small planted designs, and runs the planted-fault check. Every check
writes a PASS or FAIL line, and the run ends with `N passed, N failed`. It
fails on any failure that is not listed, with its reason, in
`tests/known_misses.txt`, and on a listed miss that passes or that no check
reports. It also synthesizes each lookup and egress unit alone and fails a
count that grew by more than a tenth over release 1.0. The steps run side
by side, each simulation under a limit of processor time, and a simulation
stopped at its limit fails the run. `make test` prints the wall and
processor time of each step. `.ci/run` installs what the tests need and
calls exactly this. From a clean checkout of the release 1.3 commit with an
empty HOME, `make venv && make test` took 6 min 13 s on 15 cores beside the
other release runs (one-minute load average 7 at the start and 24 at the
end), and gave 2,748 passed, 0 failed and the five known misses ("Release
1.3 runs"). `.ci/run` on another clean checkout of that commit with an
empty HOME then passed with the same result in 4 min 33 s, beside one
place-and-route process. Release 1.2's `make test` took 13 min 44 s on
another machine of the same size, and `.ci/run` there once took 22 min
21 s at a load average of 27.5 ("CI run time, release 1.2"). The top-level
testbench, the planted-fault copies and synthesis are the longest steps.

Other targets, none of them part of `make test`:

| Target | Runs |
|---|---|
| `make pnr`, `make pnr-seeds` | full place and route, on the committed seed (`PNR_SEED`, 3) or on seeds 1 to 4 side by side, with the static placer, router1 and `flow/preplace.py`; the bitstream is packed only when every clock is met |
| `make coverage` | line coverage from every top-level scenario, by unit |
| `make netlist-smoke` | the smoke scenario on the synthesized netlist |
| `make four-state` | the whole design in Icarus, watching control state and pins for unknown values after each reset |
| `make sim-lookup-long`, `make sim-top-long` | the lookup unit on one million keys, and the whole router at line rate on every port, unicast, through replicated groups and with the filters on, and the first-bit latency under the worst case |
| `make model`, `make model-faults` | both Murphi models of the table-commit protocol, and each planted protocol fault |
| `make ooc-lookup-seeds`, `ooc-buffer-seeds`, `ooc-cross`, `ooc-ports`, `ooc-host-seeds` | each unit placed and routed alone, a third above its clock |
| `make lpf` | the LPF from `constraints/pins.csv` and `constraints/clocks.csv` |

## Layout

| Folder | Contents |
|---|---|
| `doc/` | specification, interface reference, unit interfaces, table commit, clock and reset plan, I/O timing budgets, pin and bank plan, floorplan, design review |
| `rtl/` | the design; `rtl/top/mfib_top.v` is the top level |
| `constraints/` | pin and clock tables, and the LPF generated from them |
| `tb/` | unit and top-level testbenches, and simulation models of the SRAM, the MDIO PHY and the ECP5 primitives used |
| `sw/mfib/` | reference model, table builder, SPI host encoder, frame builders; tests in `sw/tests/` |
| `model/` | Murphi models of the commit protocol |
| `flow/` | synthesis, pack, place and route, pre-place script, pin, document and netlist checks, placement and crossing reports, coverage, planted faults |
| `tests/` | test inputs written here (`cases/`), the planted-fault table, known misses |
| `runs/` | records of the runs that decided something, failed ones too |

## Release 1.3

Release 1.3 repairs the host bus. The bytes of a transfer discarded when it
ends (cut inside a byte, over the command ring or behind eight waiting
transfers) are given back to the command ring, so a later transfer that
fits is executed (DR-76). A read command discarded in any of these ways
clears READ_READY, and no earlier read command sets it again (DR-77).
`VERSION` reads 0x00010300 (DR-78). The crossing check bounds the CS_N
release into the sck domain by t_CSS less the registers' recovery time,
19.71 ns, where it allowed one SCK period (DR-79). The release commit is
e62731e. Every release run below was made from a clean checkout of it with
`build/` empty, side by side on one machine, and is recorded with its
command, result, time and load in "Release 1.3 runs". The commits after it
change the README and the run records.

Met:

- Every clock is met, hold included, on the committed seed 3 and on seeds 2
  and 4 ("Release 1.3 runs", and "Thirtieth place and route" for the same
  placement). Seed 3: receive clocks 176.7 to 219.5 MHz against 125, spi_sck
  73.5 against 25, clk_lookup 116.3 against 93.75, clk_sram 178.2 against
  150 (1.056 ns of slack), clk_core 131.4 against 125 (0.392 ns of slack).
  Every register clock is a global net, every crossing is within the bound
  of its kind, with each two-stage synchronizer read from the routed
  netlist, and the bitstream packs. The CS_N release reaches its 25
  registers in at most 2.32 ns against 19.71, and the ring rewind its 46 in
  at most 2.94 ns against 40. Seed 1's router stalls and was stopped
  (known issue 1).
- `host_ring_discard` and `host_read_discard` drive each repair from the
  pins, with an earlier register or table read still queued behind a
  discarded one. They fail 8 and 15 checks on the RTL of release 1.2 and pass
  all 43 and 61 here. `pnr-check` fails a planted CS_N release of 30.44 ns
  that the bound of release 1.2 passed.
- `make test` passes 2,748 checks with the five listed misses; the
  top-level testbench runs 1,954 checks in 46 scenarios; all 36 active
  planted faults are caught.
- Line coverage from the top-level testbench is 99.0% (3,492 of 3,527 lines
  over 46 scenarios), every unit at 96.5% or more; the smoke scenario passes
  on the synthesized netlist (27 checks); the four-state run shows no
  unknown control state or pin after the reset pin or any domain's reset
  alone (15 checks); the host unit alone meets its out-of-context target
  on all four seeds (171.7 to 179.3 MHz against 167).

Not run again for this release, because their units did not change: the
full-length simulations, the models and the out-of-context runs of every
unit but the host, whose figures are those of release 1.2. Pins, clock
constraints, PLL settings, the pre-place script and the committed seed are
unchanged from release 1.2.

Open: the known issues below, each with its reason.

## Release 1.2

Release 1.2 isolates the ports from malformed traffic and makes the
counters exact at a core reset. A frame sends its lookup key only once byte
63 has arrived, and each key stage takes its port's keys at least 80
clk_core cycles apart, so a flood of runts or of frames closer than the
minimum gap takes no lookup from the other ports (Specification, Lookup
key). Refused frames are counted per port without holding retirement off,
the transmit counters keep a copy that left the pins whole at a core reset,
the lookup drain shows done when the buffer holds the last result, MOSI is
sampled in its input cell, and a frame that waits for punt memory has its
own bound. The release commit is 52d2b85. Every release run below
was made from a clean checkout of it with `build/` empty, side by side on
one machine, and is recorded with its command, result, time and load in
"Release 1.2 runs". The commits after it change documents and run records,
and the punt-ports checker, which now shares the host checker's punt
queue and gives the same result on a stored run.

Met:

- Every clock is met, hold included, on the committed seed 3 and on seed 2
  ("Release 1.2 runs", and "Twenty-ninth place and route" for the same
  netlist). Seed 3: receive clocks 185.7 to 209.9 MHz against 125, spi_sck
  77.7 against 25, clk_lookup 116.8 against 93.75, clk_sram 185.8 against
  150 (1.285 ns of slack), clk_core 138.2 against 125 (0.763 ns of slack),
  above the 0.4 and 0.3 ns aimed at. Every register clock is a global net,
  every crossing is within the bound of its kind, with each two-stage
  synchronizer read from the routed netlist, and the bitstream packs. Seeds
  1 and 4 did not meet every clock in that release.
- A 1,518-byte frame to an idle port leaves at most *t_FIRST* = 13.7 us
  after its first bit arrives (Specification, First-bit latency), with the
  key due after byte 63 and whatever any port receives; the key-arrival
  condition of release 1.1 is gone. From the pins, at full length,
  `latency_worst` measures 12,947 ns at worst over 97 probes, and probes
  through an engine whose four ports flood runts (`runt_flood_engine`,
  12,952 ns over 125), beside a port flooding runts (`runt_flood_port`,
  12,937 ns over 142) and beside a port sending frames 66 byte times apart
  (`broken_sender`, 12,923 ns over 9) stay within the bound.
- One port flooding 37-byte runts at the minimum gap beside seven ports at
  line rate, all four ports of one engine flooding runts with good frames
  among them, two ports flooding one-byte frames, and a port sending
  keyed frames faster than the minimum gap: every frame of a well-behaved
  port is forwarded in order per (S,G) with no `NO_CONTEXT`, and the good
  frames among the runts get their lookups, at short length in `make test`
  and at full length in `make sim-top-long`. The port that sends keyed
  frames 66 byte times apart loses about one frame in six to the key rule,
  as the specification states, and the replay checks which.
- `TX_FRAMES` and `TX_BYTES` match the pins at every core reset
  (`filter_resets:counters` passes and is no longer listed); the reference
  model leaves a copy cut on the wire out of both.
- The lookup drain's done cycle is specified and tested at its boundary,
  and the lookup terms of *t_FIRST* are driven at lookup level: the
  arbiter's worst grant pattern with host accesses, and the bank B credit
  pool run out with keys back to back.
- The lookup unit grew by 8.4% in LUT4, 9.4% in flip-flops and 7.4% in
  distributed RAM since release 1.0, with no carry cell or block RAM added,
  and the engines and egress units did not grow (`make unit-sizes`). Pins,
  clock constraints, PLL settings, the 13 global clocks, the transmit FIFO
  sites and the committed seed are unchanged from release 1.1 (`git diff
  aa87d8a 52d2b85 -- constraints rtl/top/mfib_clocks.v mk/pnr.mk` is
  empty). `flow/preplace.py` adds the SRAM read register bands (Floorplan,
  Constraints).
- `make test` passes 2,638 checks with the five listed misses; the
  top-level testbench runs 1,852 checks in 44 scenarios; all 36 active
  planted faults are caught. It took 13 min 44 s beside the other release
  runs, against 27 min 49 s for release 1.1.
- Line coverage from the top-level testbench is 99.0% (3,466 of 3,500 lines
  over 44 scenarios), every unit at 96.5% or more; the smoke scenario passes
  on the synthesized netlist (27 checks); the four-state run shows no
  unknown control state or pin after the reset pin or any domain's reset
  alone (15 checks); the lookup unit returns 1,009,666 results, each equal
  to the reference model's, at 10.500 and 10.520 M lookups/s per engine
  against 5.95; the full-length scenarios pass 358 checks; both
  commit-protocol models pass and catch every planted protocol fault.

Open: the known issues below, each with its reason.

Hand-off: the pin and bank plan (`doc/pin_plan.rst`), the clock and reset
plan (`doc/clocks_resets.rst`), the floorplan (`doc/floorplan.rst`), the
interface reference (`doc/interface.rst`), the unit interfaces
(`doc/units.rst`) and the I/O timing budgets (`doc/io_timing.rst`), with the
specification and the design review.

## Release 1.1

Release 1.1 adds the field upgrade: a TTL threshold per egress port and
four administrative scope boundaries (Specification, Filters). It also
sends the lookup key after the IPv4 header, which bounds the first-bit
latency, and fixes the host-bus faults that release 1.0 left open. The
release commit is aa87d8a. Every release run below was made from a clean
checkout of it with `build/` empty, side by side on one machine, and is
recorded with its command, result and time in "Release 1.1 runs". The
commits after it change documents and run records only.

Met:

- Every clock is met, hold included, on the committed seed 3 and on seed 2
  ("Release 1.1 runs", and "Twenty-fifth place and route" for the same
  netlist). Seed 3: receive clocks 166.1 to 213.0 MHz against 125, spi_sck
  77.2 against 25, clk_lookup 116.7 against 93.75, clk_sram 170.4 against
  150, clk_core 134.5 against 125 (0.565 ns of slack). Every register clock
  is a global net, every crossing is within the bound of its kind, with each
  two-stage synchronizer read from the routed netlist, and the bitstream
  packs.
- A 1,518-byte frame to an idle port leaves at most *t_FIRST* = 13.7 us
  after its first bit arrives, derived term by term (Specification,
  First-bit latency), against the 20 us of the requirement. The worst-case
  scenario `latency_worst` measures 12,947 ns at worst over 97 probes, from
  the pins.
- The filters: every rule and edge of the specification is tested in the
  filter stage's unit test and from the pins, with scoped (S,G) and (\*,G)
  entries, a different threshold on every port, register changes under
  line-rate traffic and each domain reset with a filter access in the first
  cycle after it. With ports 0 to 6 at minimum-frame line rate into entries
  that list port 7, which bounds six of the streams, port 7 sends every
  permitted copy at line rate, none is dropped and per-(S,G) order is kept
  (`filter_rate`).
- The lookup unit grew by 7.9% in LUT4, 8.4% in flip-flops and 7.4% in
  distributed RAM, with no carry cell or block RAM added; the engines and
  egress units did not grow (`make unit-sizes`, against
  `runs/unit-sizes-1.0.txt`). Pins, clock constraints, PLL settings, the 13
  global clocks, the transmit FIFO sites and `flow/preplace.py` are
  unchanged from release 1.0.
- The host bus refuses punt and host transmit accesses during a core reset
  with a visible flag, and each domain reset alone is tested in mid-traffic
  with an access to every register group in the first cycle after it.
- `make test` passes 2,312 checks with the two listed misses; the top-level
  testbench runs 1,585 checks in 38 scenarios; all 36 active planted faults
  are caught.
- Line coverage from the top-level testbench is 99.0%, every unit at 96.5%
  or more; the smoke scenario passes on the synthesized netlist (27 checks);
  the four-state run shows no unknown control state or pin after the reset
  pin or any domain's reset alone (15 checks); the lookup unit returns
  1,009,666 results, each equal to the reference model's, at 10.500 and
  10.520 M lookups/s per engine against 5.95; both commit-protocol models
  pass and catch every planted protocol fault.

Open: the known issues below, each with its reason.

Hand-off: the pin and bank plan (`doc/pin_plan.rst`), the clock and reset
plan (`doc/clocks_resets.rst`), the floorplan (`doc/floorplan.rst`, with
what the field upgrade changed and kept), the interface reference
(`doc/interface.rst`), the unit interfaces (`doc/units.rst`) and the I/O
timing budgets (`doc/io_timing.rst`), with the specification and the
design review.

## Release 1.0

Release 1.0 is commit 391531c, with seed 3 committed in 29c25a5, recorded
in "Release 1.0 runs". It met every clock on seeds 1, 3 and 4 and left open
the 20 us latency bound, the host-bus faults and the field upgrade, which
release 1.1 closes.

## Status

Each figure names the run record it comes from; each record gives its
commit.

- The whole forwarding path is built at full width: eight RGMII MACs with
  clock-loss detectors, eight parsers with a key stage each, two lookup
  engines with 32 contexts each, the shared top level, the filter stage,
  two SRAM controllers, the 4,096-cell buffer with in-order retirement,
  admission and replication, eight egress units, the punt path with its
  token bucket and host transmit, the SPI host unit with registers,
  counters, the ordered table queue and MDIO, the PLL and the per-domain
  resets. All 228 pins are placed per the bank plan and checked against
  the device database. Every clk_core signal between a port unit and a
  central unit is registered at both ends (Unit interfaces, Cross-die
  register stages).
- Place and route: see Release 1.3 and "Thirtieth place and route"; the
  rounds since release 1.1 are the twenty-sixth to thirtieth run records.
  On the committed seed the design places 43,009 of 83,640 logic cells,
  38,371 flip-flops, 107 of 208 EBR and 13 global clocks.
- Out of context, a third above each clock, seeds 1 to 4 unless one figure
  is given: the host 171.7 to 179.3 MHz against 167 ("Release 1.3 runs"),
  and from the release 1.2 checkout ("Release 1.2 runs"), whose RTL of these
  units differs only in a comment of the receive MAC, lookup core side 215.7 to 231.5 MHz against 167,
  filter stage 253.9 to 282.3, engine 146.7 to 155.1 against 125, SRAM
  controller 251.3 to 267.2 against 200, parser 185.7 to 198.4, key stage
  346.5, receive MAC 238.6 (rxc) and 222.4 (core), punt unit 181.5 to 191.0,
  the buffer 165.0 to 173.7, below its target on two seeds of four (known
  issue 14), and the egress unit 162.8, below its target (known issue 15).

## Known issues

Each missed target, failing test and part not yet built, with its reason.

1. **Seed 1 does not route** ("Release 1.3 runs", "Thirtieth place and
   route"). Its router stalls: after 42 minutes of routing it still had
   114,750 of 202,427 arcs to route, with stretches in which it ripped up
   about as many arcs as it routed at up to 187 s per thousand iterations,
   and it was stopped. Seed 1 stalled in the same way in release 1.2, on
   another netlist, and so did seed 3 of the twenty-eighth run. Seeds 2, 3
   and 4 meet every clock. Seed 2 has 0.018 ns of slack on clk_core, and the
   committed seed 3 has 0.392 ns, 8 ps under the 0.4 ns aimed at for it;
   its worst path runs from the buffer's ingress hold queue of port 5 to
   the hold data register, 2 logic levels and 6.85 ns of route.
2. **NO_BUFFER at the reset admission values is not reached from the pins**
   (`sim-top:no_buffer:no-buffer-reached`, listed in
   `tests/known_misses.txt`). With ``ADMIT_CTRL`` at reserve 255 and shift
   0, a lookup reset held 65 us over SPI empties the free list
   (`no_buffer_lookup_hold`); at the reset values the arithmetic leaves
   about 100 cells, and the congested-queue scenario leaves at least 147
   (DR-27, DR-35).
3. **A read can wait one clk_sram cycle past the per-read figure when keys
   come back to back** (DR-62, four `lookup_terms:*_burst` checks, listed).
   With keys back to back on every port, outside the spacing that the key
   stages enforce, the 16 credit holders of both engines walk bank A in
   step and a read takes 33 clk_sram cycles from one grant to the next
   against the 32 of the specification, and a first read waits 14.8
   against 14. No derivation yet covers a request queue that empties while
   the other holders are granted. With keys spaced as the key stages send
   them the worst seen are 25 and 9.9, and the result reaches the buffer
   2.8 us before the last byte (2.2 us after a spacing wait). After a
   lookup or SRAM reset, when every key stage may hold a key, the lookup
   sees such a burst once.
4. **Parts of the first-bit bound are still argued only** (First-bit
   latency). The lookup terms bench drives the arbiter's worst grant
   pattern with host accesses as close as the host unit sends them (140 ns
   apart), but with keys spaced at most 8 of the 16 bank B credits are
   held, so the credit wait *W_B* + 32 lookup cycles is never reached; the
   spaced read and walk checks sit well inside their figures. The
   retirement pick's figures (a ready frame picked within ten free cycles,
   a busy port again within twelve, DR-67) come from a model outside the
   tree, and no test measures them. The terms of *t_RETIRE* and *t_PUNT*
   add up to 18.6 and 23.0 us; the stated 20.8 and 25.2 us are kept.
5. **Receive MAC corners that the pins cannot reach.** A frame that starts
   while the closing word of the one before is retried can be lost with no
   count (DR-33); it needs a longer stop than 200 ppm of drift gives. The
   first word refused by the crossing needs RXC more than 20 times faster
   than clk_core. Three lines of the receive MAC stay uncovered for these
   reasons, and two waiting arms of the flush barrier are reached only by
   the FIFO unit test, because every domain reset lasts 64 cycles.
6. **Refusal counts can be lost while several ports refuse at once**
   (DR-55, DR-66). Each port counts up to seven refusals still to be sent;
   with one or two ports refusing as fast as their wires allow no count is
   lost (`tiny_flood`), and with three or more, 10% to 43% were lost in a
   bench outside the tree. A count that stops at one is caught by no check,
   because one port alone never has two refusals waiting and the
   specification allows losses with two.
7. **Testbench limits.** The replay accepts a frame lost inside a lookup
   stall as an allowed outcome (the counters catch it), and its lookup
   windows end at the *t_RETIRE* lookup terms after the last byte, wider
   than *t_FIRST* needs. The receive-error scenario's closing-word giant,
   the first-cycle accesses after each reset and the filter reset scenario
   depend on calibrated times, and fail with the offset if the command
   processor's pace changes. From the pins, the third-cycle rule of
   ``ADMIT_CTRL`` cannot be seen, nor the "no effect" of a refused
   ``PUNT_POP`` during a core reset, which has nothing queued. Two transfers
   in order and a host write meeting a lookup read on one SRAM word are
   tested only as part of other scenarios. The buffer unit test reads two
   internal signals. The punt reader's pace is not checked: a reader eight
   times slower still meets *t_PUNT* in `punt_ports` and is caught only by
   `punt-room-second`. `punt-order` cannot fail in the scenarios that punt
   nothing, and eight parser faults planted for this release are caught by
   no check because each is equivalent at the ports ("Planted faults for
   the release 1.2 checks"). A transfer discarded behind eight waiting ones
   gives its ring bytes back by the same rewind as the others, but no
   scenario can show it: by the processor's pace, the bytes that can arrive
   while eight transfers wait are too few to fill the ring.
   READ_READY after a discarded read is sampled in two fetches per case, so
   a wrong READ_READY between them would pass, and no scenario cuts a read
   inside its first byte.
8. **Crossing checks see only what nextpnr times.** nextpnr's ECP5 model
   has no arc through a FIFO's distributed RAM or block RAM, which a report
   test shows, so those data words are bounded by argument. The release
   chains of the reset synchronizers are not read from the netlist, the PLL
   lock into the host's status synchronizer is in no timed path, and a few
   SPI registers are matched by source file because synthesis renames them.
   The CS_N release bound counts neither the insertion delay of spi_sck nor
   the input buffer delay of CS_N or SCK, which nextpnr does not give, and
   applies the rising-edge figure to the falling-edge registers as well.
9. **Hold rests on nextpnr's own analysis.** The router checks hold within
   each clock with the least routing delays and reports none; it shows no
   skew on global nets. It relates a clock built in fabric logic to its
   source with the clock-to-clock delay of the wrong sign (DR-21), so the
   flow requires every register clock to be a global net. Paths between
   clocks are crossings and are not checked for hold.
10. **SRAM B cannot sit on the bottom side** (DR-7): 27 bottom pins against
    62. It takes bank 4 and the lowest 24 balls of banks 6 and 3.
11. **The I/O budgets rest on assumed figures** (I/O buffer delays, PHY and
    SRAM timing, board flight, the phase error between two PLL outputs).
    RGMII needs the PHY's receive and transmit delays off; transmit then has
    0.4 ns of margin at setup and hold (DR-20). MISO leaves from its output
    cell and MOSI is sampled in its input cell, but nextpnr times both cell
    registers with fixed figures, and the MOSI figures of the I/O budget
    come from one seed of one run.
12. **The command processor takes about 0.52 us per table record**, longer
    than a table write takes, so writes never queue behind each other and a
    register access waits behind every earlier record. A ninth transfer
    waiting behind eight is discarded with OVERFLOW.
13. **Sizes differ from the estimates** (estimates, not targets).
    Synthesized alone by yosys for the out-of-context runs of release 1.2,
    the buffer takes 10,105 LUT4 and 83 EBR against 6,500 LUTs and 72 to 77
    EBR, and the host unit 5,535 LUT4 against 2,500, most of its growth the
    24 filter counters, which stay in flip-flops. The lookup unit has grown
    by 8.4% in LUT4 and 9.4% in flip-flops since release 1.0, within the
    tenth that the upgrade allowed.
14. **The buffer misses its out-of-context target on two seeds of four**
    (165.76 and 165.04 MHz against 167 on seeds 1 and 2, "Shared buffer,
    out-of-context timing", run 37). The late paths are the ingress push
    into the hold queue's copy, the admission frame count behind the
    reader's fetch copy, and the hold data's load enable. The refusal-count
    rework had dropped the worst seed to 143.35 MHz; three rounds brought
    it back to 165.04, which the release runs repeat.
15. **The egress unit misses its out-of-context target** (162.76 MHz
    against 167, "Release 1.2 runs"). Its worst path runs from the transmit
    FIFO's block RAM output, which has no output register, through two LUTs
    into the queue head register. The egress RTL has not changed since
    before release 1.0; its only recorded out-of-context figure, 180.05 MHz,
    is older than its later changes, among them the FIFO read of the
    nineteenth run, and releases 1.0 and 1.1 did not run it again. `make ooc-ports` prints the figure and
    does not fail on it. The unit meets clk_core in the full design.

## Tools

yosys 0.69 with `synth_ecp5`, nextpnr-ecp5 0.11.1 and ecppack with the
Trellis database, Verilator 5.046, Icarus Verilog 13, rumur (Debian) for the
models, and Python with pytest and docutils, installed by `make venv`.
