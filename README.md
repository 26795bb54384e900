# marrakech-mfib

An eight-port gigabit IPv4 multicast router in Verilog for the Lattice
LFE5U-85F, speed grade 8, CABGA554. Frames from eight RGMII ports are stored
once in a 128 KiB shared buffer while their (S,G) and (\*,G) lookups walk
bitmap-compressed tries held in block RAM and two external 150 MHz NoBL
SRAMs. A frame that passes its RPF check is queued to each outgoing port and
read out with its source MAC, TTL, header checksum and FCS rewritten.
Control traffic, RPF failures and misses go to a rate-limited punt queue
that the host reads over SPI, and the host writes the tables over the same
bus with ordered writes and single-word commits.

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
reports. `.ci/run` installs what the tests need and calls exactly this.
From a clean checkout of the release commit with an empty HOME it took
22 min 46 s on 15 cores, beside the other release runs, and gave 1,438
passed, 0 failed and the two known misses (Release 1.0, below). `.ci/run`
alone on a clean checkout of commit 62d8e33, which adds the floorplan
document's check, took 20 min 36 s and gave 1,439 passed, 0 failed and the
same two known misses; the commits after it change documents only.

Other targets, none of them part of `make test`:

| Target | Runs |
|---|---|
| `make pnr`, `make pnr-seeds` | full place and route, on the committed seed (`PNR_SEED`, 3) or on seeds 1 to 4 side by side, with the static placer, router1 and `flow/preplace.py`; the bitstream is packed only when every clock is met |
| `make coverage` | line coverage from every top-level scenario, by unit |
| `make netlist-smoke` | the smoke scenario on the synthesized netlist |
| `make four-state` | the whole design in Icarus, watching control state and pins for unknown values after each reset |
| `make sim-lookup-long`, `make sim-top-long` | the lookup unit on one million keys, and the whole router at line rate on every port, unicast and through replicated groups |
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

## Release 1.0

The release commit is 391531c. Every release run below was made from a
clean checkout of it with `build/` empty, side by side on one machine, and
is recorded with its command, result and time in "Release 1.0 runs". Two
later commits change no RTL: 29c25a5 commits seed 3 in place of seed 4
and lets the coverage report pass a scenario whose only failures are
listed misses, and `make pnr` and `make coverage` ran again on a clean
checkout of it. The commits after that change documents and run records
only.

Met:

- Every clock is met, hold included, on the committed seed 3 and on seeds 1
  and 4 ("Twenty-first place and route"). Seed 3: receive clocks 165.8 to
  195.5 MHz against 125, spi_sck 76.0 against 25, clk_lookup 117.3 against
  93.75, clk_sram 170.7 against 150, clk_core 131.0 against 125 (0.366 ns of
  slack). Every register clock is a global net, every crossing is within
  the bound of its kind from the clock and reset plan, and the bitstream
  packs.
- The top-level testbench passes 850 checks in 26 scenarios, with the one
  listed miss; the unit benches, models, software tests, pin, document and
  place-and-route report checks pass; all 33 active planted faults are
  caught.
- Line coverage from the top-level testbench is 98.3%, every unit at 90%
  or more; the smoke scenario passes on the synthesized netlist (27
  checks); the four-state run shows no unknown control state or pin after
  the reset pin or any domain's reset alone (15 checks).
- Lookup: 1,009,910 keys match the reference model at 10.70 and 10.75 M
  lookups/s per engine against the 5.95 that 11.9 M lookups/s over the two
  engines needs. The router forwards 1.4880 to 1.4881 Mframes/s per port at
  64 bytes and 0.0813 at 1,518 bytes, unicast and through replicated groups
  that load every output at line rate, with per-(S,G) order kept and
  1,518-byte frames to an idle port leaving 15.3 us after their first bit
  arrives, against 20.
- Both commit-protocol models pass and catch every planted protocol fault.

Open: the known issues below, each with its reason. The most serious are
the 20 us latency, which every simulation meets but no worst case bounds
(issue 2), and the clk_core slack of 0.366 ns, short of the 0.4 ns aimed at
for the field upgrade (issue 1).

Hand-off: the pin and bank plan (`doc/pin_plan.rst`), the clock and reset
plan (`doc/clocks_resets.rst`), the floorplan (`doc/floorplan.rst`), the
interface reference (`doc/interface.rst`), the unit interfaces
(`doc/units.rst`) and the I/O timing budgets (`doc/io_timing.rst`), with
the specification and the design review.

## Status

Each figure names the run record it comes from; each record gives its
commit.

- The whole forwarding path is built at full width: eight RGMII MACs with
  clock-loss detectors, eight parsers with a key stage each, two lookup
  engines with 32 contexts each, the shared top level, two SRAM
  controllers, the 4,096-cell buffer with in-order retirement, admission
  and replication, eight egress units, the punt path with its token bucket
  and host transmit, the SPI host unit with registers, counters, the
  ordered table queue and MDIO, the PLL and the per-domain resets. All 228
  pins are placed per the bank plan and checked against the device
  database. Every clk_core signal between a port unit and a central unit
  is registered at both ends, and the read bus has one register copy per
  side (Unit interfaces, Cross-die register stages).
- Place and route ("Twenty-first place and route", commit 391531c): see
  Release 1.0. The design places 42,149 of 83,640 logic cells, 36,066
  flip-flops, 107 of 208 EBR and 13 global clocks. The closure rounds
  since the twelfth run, with what each changed and found, are the
  fifteenth to twenty-first run records.
- The top-level testbench runs 26 scenarios with drifting receive clocks,
  the SPI host, an MDIO PHY model and two SRAM models, and checks every
  egress frame, punt and counter against the reference model. Beyond the
  design-review cases and the commit-model counterexamples it covers the
  receive MAC's error paths from the pins, the key rule and a full ring
  told apart in every scenario, the punt decision within its specified
  bound *t_PUNT*, NO_BUFFER reached from the pins by holding the lookups,
  line rate through replicated groups, host transmit into line-rate
  traffic, MDIO at the pins, punt rate limiting and a full punt memory,
  FIFO_OVERFLOW from a receive clock 200 ppm fast, a 7-to-1 fan-in, and a
  reset swept across an SRAM write.
- Planted faults: 33 active rows over the constraint tables, the FIFO and
  flush barrier, the trie step, group and source units, SRAM controller,
  receive MAC, parser, key stage, egress rewrite, top-level table, host
  table queue and buffer; all are caught in `make test`, and four more are
  argued equivalent.
- Coverage, netlist smoke, four-state, long runs and models: see Release
  1.0 and "Release 1.0 runs".
- Out of context, a third above each clock, on seeds 1 to 4, on the RTL
  before the cross-die register stages (each record names its commit):
  lookup core side 210.2 to 231.6 MHz against 167, engine 146.7 to 155.1
  against 125, SRAM controller 252.4 to 282.4 against 200 ("Out-of-context
  timing of the lookup engine and SRAM controller"); buffer 167.8 to 182.0
  against 167 ("Shared buffer, out-of-context timing", run 33); punt unit
  184.3 to 188.9 and parser 196.9 to 208.4 against 167 ("Out-of-context
  timing of the punt unit and the parser"); receive MAC 207.8 and 215.7,
  egress 180.1 ("Out-of-context timing of the port units"); host unit 170.6
  to 180.0 ("Out-of-context timing of mfib_host"). They were not run again
  on the release RTL.

## Known issues

Each missed target, failing test and part not yet built, with its reason.

1. **clk_core has 0.366 ns of slack on the committed seed, under the
   0.4 ns aimed at for the field upgrade**, and seed 2 misses clk_sram by
   0.32 ns ("Twenty-first place and route"). Seven rounds of closure
   (fifteenth to twenty-first runs) moved the late paths from routes across
   the die to small families inside units; what remains on each seed is a
   different one (the SRAM A read path when the placer puts the lookup unit
   away from the top edge, the buffer's hold queue, the lookup core's
   arbiter). The placement is left to the placer apart from the transmit
   FIFO sites: unit regions stall the static placer, the analytic placer
   loses every clock, and the capture-register regions made clk_sram worse.
2. **The 20 us first-bit latency of a 1,518-byte frame to an idle port has
   no worst-case bound** (DR-31). Retirement is bounded by *t_RETIRE*
   (20.8 us after the last byte), and receiving the frame takes 12.2 us.
   Every simulation meets it, 15.3 us at most under line-rate replication.
3. **NO_BUFFER at the reset admission values is not reached from the pins**
   (`sim-top:no_buffer:no-buffer-reached`, listed in
   `tests/known_misses.txt`). With ``ADMIT_CTRL`` at reserve 255 and shift
   0, a lookup reset held 65 us over SPI empties the free list
   (`no_buffer_lookup_hold`); at the reset values the arithmetic leaves
   about 100 cells, and the congested-queue scenario leaves at least 147
   (DR-27, DR-35).
4. **The buffer refuses a cell with one still free** (DR-30,
   `buffer.no_buffer_free_list_runs_out`, listed), because it promises a
   cell a cycle ahead only when one is left after that cycle's allocation.
   The specification says no free cell.
5. **Receive MAC corners that the pins cannot reach.** A frame that starts
   while the closing word of the one before is retried can be lost with no
   count (DR-33); it needs a longer stop than 200 ppm of drift gives. The
   first word refused by the crossing needs RXC more than 20 times faster
   than clk_core. Three lines of the receive MAC stay uncovered for these
   reasons (97.6% of its lines), and two waiting arms of the flush barrier
   are reached only by the FIFO unit test, because every domain reset lasts
   64 cycles.
6. **Interface weaknesses found by reading, not fixed** (interface
   reference, collision table): register writes to the punt and
   host-transmit registers during a core reset are accepted over SPI and
   lost, against the rule that no port accepts a transfer while the logic
   behind it is in reset; a NOP that finds eight transfers waiting sets
   OVERFLOW; ``HOST_STATUS_CLEAR`` can clear the flags of a transfer sent
   after it; after a bad read command READ_READY shows the previous result;
   a ``HOST_TX_CTRL`` write of length 0 leaves the write position. Many of
   the collision outcomes in the interface reference have no test (a
   ``PUNT_POP`` on an empty queue, a cancelled table read, ``PORT_MAC``
   and ``ADMIT_CTRL`` changed under traffic, MDIO edge cases, the reset pin
   during an SPI transfer).
7. **Testbench limits.** The punt latency check reads the punt counters
   every 6.5 us, so it sees only a breach larger than about 1 us; the
   replay accepts a frame lost inside a lookup stall as an allowed outcome
   (the counters catch it); the receive-error scenario's closing-word giant
   depends on a calibrated length and start time; the key stage's
   NO_CONTEXT boundary (the older key taken two cycles before the new one
   is due) is not hit; the buffer unit test reads two internal signals;
   the replay takes the table states that a lookup may see from a window
   of 6 us after the frame's last byte, a testbench figure under the
   15.3 us worst case of the specification's lookup term.
8. **Crossing checks see only what nextpnr times.** FIFO data words in
   distributed RAM and EBR written and read on two clocks have no routed
   bound; a few SPI registers are matched by source file because synthesis
   renames them; the two-stage synchronizers are assumed, not read from the
   netlist.
9. **Hold rests on nextpnr's own analysis.** The router checks hold within
   each clock with the least routing delays and reports none; it shows no
   skew on global nets. It relates a clock built in fabric logic to its
   source with the clock-to-clock delay of the wrong sign (DR-21), so the
   flow requires every register clock to be a global net. Paths between
   clocks are crossings and are not checked for hold.
10. **SRAM B cannot sit on the bottom side** (DR-7): 27 bottom pins against
    62. It takes bank 4 and the lowest 24 balls of banks 6 and 3.
11. **The field upgrade is not built.** Its filters are specified before
    admission (DR-14), and the key already carries the TTL.
12. **The I/O budgets rest on assumed figures** (I/O buffer delays, PHY and
    SRAM timing, board flight, the phase error between two PLL outputs).
    RGMII needs the PHY's receive and transmit delays off; transmit then has
    0.4 ns of margin at setup and hold (DR-20). On the committed seed the
    MISO register's route to its output cell is 2.32 ns, over the 2.0 ns
    that the SPI budget allows, which leaves 6.0 ns of the 6.3 ns margin.
13. **The command processor takes about 0.52 us per table record**, longer
    than a table write takes, so writes never queue behind each other and a
    register access waits behind every earlier record. A ninth transfer
    waiting behind eight is discarded with OVERFLOW.
14. **Sizes differ from the estimates** (estimates, not targets): the
    buffer takes 14,073 LUT4 and 588 carry cells against 6,500 LUTs (run 33
    of its out-of-context record) and the host unit about 7,300 against
    2,500, and the buffer 83 EBR against 72 to 77. The host keeps its
    counters in flip-flops: no late path of the fifteenth to twenty-first
    runs ran through them. The design places 42,149 of 83,640 logic cells
    and 107 of 208 EBR.

## Tools

yosys 0.69 with `synth_ecp5`, nextpnr-ecp5 0.11.1 and ecppack with the
Trellis database, Verilator 5.046, Icarus Verilog 13, rumur (Debian) for the
models, and Python with pytest and docutils, installed by `make venv`.
