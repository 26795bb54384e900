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
count that grew by more than a tenth over release 1.0. `.ci/run` installs
what the tests need and calls exactly this. From a clean checkout of the release 1.1 commit with an empty HOME it took
27 min 49 s on 15 cores, beside the other release runs, and gave 2,312
passed, 0 failed and the two known misses (Release 1.1, below). `.ci/run`
on a clean checkout of commit 969aaa2, which adds a run record, with an
empty HOME took 26 min 56 s beside the last release runs (netlist smoke and
four-state) and gave the same result; the commits after it change
documents only.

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
- Place and route: see Release 1.1 and "Twenty-fifth place and route"; the
  rounds since release 1.0 are the twenty-second to twenty-fifth run
  records. The design places 44,672 of 83,640 logic cells, 38,121
  flip-flops, 107 of 208 EBR and 13 global clocks.
- Out of context, a third above each clock, on the trees that made each
  change ("Out-of-context timing of the units changed for release 1.1"):
  lookup core side 220.3 MHz against 167, filter stage 181 to 195, engine
  146.7 against 125, SRAM controller 267.2 against 200, parser 195.2, host
  170.6 to 179.2 on seeds 1 to 4, and the buffer 163.5 to 173.8, below its
  target on one seed of four (known issue 14). The receive MAC, egress and
  punt unit were not changed and not run again.

## Known issues

Each missed target, failing test and part not yet built, with its reason.

1. **Timing margin is thin, and seeds 1 and 4 miss clk_core** ("Twenty-fifth
   place and route"). The committed seed 3 has 0.565 ns of slack on clk_core
   and seed 2 0.200 ns, with clk_sram at 0.105 ns on seed 2; seeds 1 and 4
   miss clk_core by 0.166 and 0.208 ns, in the filter's counter events and
   the host's counter select (seed 1) and the buffer's hold queue (seed 4).
   Each round of the twenty-second to twenty-fifth runs moved the late path
   to another family, as in release 1.0.
2. **NO_BUFFER at the reset admission values is not reached from the pins**
   (`sim-top:no_buffer:no-buffer-reached`, listed in
   `tests/known_misses.txt`). With ``ADMIT_CTRL`` at reserve 255 and shift
   0, a lookup reset held 65 us over SPI empties the free list
   (`no_buffer_lookup_hold`); at the reset values the arithmetic leaves
   about 100 cells, and the congested-queue scenario leaves at least 147
   (DR-27, DR-35).
3. **A frame counted short at a core reset** (DR-52,
   `sim-top:filter_resets:counters`, listed). A core reset in the cycle
   after a frame's last byte leaves the transmit MAC lets the frame out
   whole but loses its ``TX_FRAMES`` and ``TX_BYTES`` count. The same listed
   check also sees the reference model count copies that the reset cut on
   the wire, where the pins and the register agree.
4. **A flood of runts can starve good frames of keys** (DR-53). A runt of 37
   to 63 bytes with a good header sends a key, so four ports of one engine
   can offer about 8.8 M keys/s against 5.95 M/s, and a good frame among
   them can get ``NO_CONTEXT``. The first-bit bound states frames at least
   84 byte times apart as a condition. No test sends such a flood.
5. **Receive MAC corners that the pins cannot reach.** A frame that starts
   while the closing word of the one before is retried can be lost with no
   count (DR-33); it needs a longer stop than 200 ppm of drift gives. The
   first word refused by the crossing needs RXC more than 20 times faster
   than clk_core. Three lines of the receive MAC stay uncovered for these
   reasons, and two waiting arms of the flush barrier are reached only by
   the FIFO unit test, because every domain reset lasts 64 cycles.
6. **The first-bit bound's lookup arguments are checked on paper only.** In
   `latency_worst` a read takes 149 to 160 ns against the 213 ns of the
   bound and no credit pool runs out, so the per-read and credit arguments
   of the specification are not approached by any simulation; they leave
   3 us before the last byte.
7. **Testbench limits.** The replay accepts a frame lost inside a lookup
   stall as an allowed outcome (the counters catch it), and its lookup
   windows end at the *t_RETIRE* lookup terms after the last byte, wider
   than *t_FIRST* needs. The receive-error scenario's closing-word giant,
   the first-cycle accesses after each reset and the filter reset scenario
   depend on calibrated times, and fail with the offset if the command
   processor's pace changes. The punt scenarios punt from port 1 only, so
   the allowance for other ports' frames ahead is not exercised, and a frame
   that waits for punt memory has no *t_PUNT*. No scenario sends a scoped
   frame with a MAC error (DR-40) or a frame of 34 to 36 bytes, whose key
   can go either way. From the pins, the third-cycle rule of
   ``ADMIT_CTRL`` cannot be seen, nor the "no effect" of a refused
   ``PUNT_POP`` during a core reset, which has nothing queued. Two transfers
   in order and a host write meeting a lookup read on one SRAM word are
   tested only as part of other scenarios. The buffer unit test reads two
   internal signals and does not drive the parser's new class marker.
8. **Crossing checks see only what nextpnr times.** nextpnr's ECP5 model
   has no arc through a FIFO's distributed RAM or block RAM, which a report
   test shows, so those data words are bounded by argument. The release
   chains of the reset synchronizers are not read from the netlist, the PLL
   lock into the host's status synchronizer is in no timed path, and a few
   SPI registers are matched by source file because synthesis renames them.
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
    0.4 ns of margin at setup and hold (DR-20). MISO now leaves from its
    output cell, but nextpnr times that register on the rising edge with
    fixed figures, so the path into it is checked against half the SCK
    period and not for hold, and the MOSI input register, 1.7 to 1.9 ns from
    its pad, is outside the MOSI budget.
12. **The command processor takes about 0.52 us per table record**, longer
    than a table write takes, so writes never queue behind each other and a
    register access waits behind every earlier record. A ninth transfer
    waiting behind eight is discarded with OVERFLOW.
13. **Sizes differ from the estimates** (estimates, not targets): the
    buffer takes about 14,080 LUT4 against 6,500 LUTs and the host unit
    about 5,600 LUT4 against 2,500, most of its growth the 24 filter
    counters, which stay in flip-flops; the buffer takes 83 EBR against 72
    to 77. The lookup unit grew by 7.9% in LUT4 of the tenth that the
    upgrade allowed, so about 75 LUT4 of headroom remain.
14. **The buffer misses its out-of-context target on one seed of four**
    (163.5 MHz against 167, in the admission counters), before and after
    the last-cell promise. It meets clk_core in the full design on the
    committed seed.
15. **The lookup drain can show done in the cycle in which the last result
    leaves the lookup unit**, two cycles before the buffer holds it, since
    the filter stage added a cycle. No host read over SPI can come between.
16. **`make test` takes about 27 minutes beside other runs**, over the 20
    minutes aimed at for CI. The top-level testbench has 38 scenarios, 12
    more than release 1.0, and the planted-fault check reruns the steps that
    catch each fault. No run was made on an idle machine.

## Tools

yosys 0.69 with `synth_ecp5`, nextpnr-ecp5 0.11.1 and ecppack with the
Trellis database, Verilator 5.046, Icarus Verilog 13, rumur (Debian) for the
models, and Python with pytest and docutils, installed by `make venv`.
