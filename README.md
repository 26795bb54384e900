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
From a clean checkout with an empty HOME it took 21 min 46 s on 15 cores
and gave 1,184 passed, 0 failed and the one known miss (commit 2acca39; the
commits after it change only documents and run records). The planted-fault
step takes about 9 minutes of that.

Other targets, none of them part of `make test`:

| Target | Runs |
|---|---|
| `make pnr`, `make pnr-seeds` | full place and route, on the committed seed (`PNR_SEED`, 3) or on seeds 1 to 4 side by side; the bitstream is packed only when every clock is met |
| `make coverage` | line coverage from every top-level scenario, by unit |
| `make netlist-smoke` | the smoke scenario on the synthesized netlist |
| `make four-state` | the whole design in Icarus, watching control state and pins for unknown values after each reset |
| `make sim-lookup-long`, `make sim-top-long` | the lookup unit on one million keys, and the whole router at line rate on every port |
| `make model`, `make model-faults` | both Murphi models of the table-commit protocol, and each planted protocol fault |
| `make ooc-lookup-seeds`, `ooc-buffer-seeds`, `ooc-cross`, `ooc-ports`, `ooc-host-seeds` | each unit placed and routed alone, a third above its clock |
| `make lpf` | the LPF from `constraints/pins.csv` and `constraints/clocks.csv` |

## Layout

| Folder | Contents |
|---|---|
| `doc/` | specification, interface reference, unit interfaces, table commit, clock and reset plan, I/O timing budgets, pin and bank plan, design review |
| `rtl/` | the design; `rtl/top/mfib_top.v` is the top level |
| `constraints/` | pin and clock tables, and the LPF generated from them |
| `tb/` | unit and top-level testbenches, and simulation models of the SRAM, the MDIO PHY and the ECP5 primitives used |
| `sw/mfib/` | reference model, table builder, SPI host encoder, frame builders; tests in `sw/tests/` |
| `model/` | Murphi models of the commit protocol |
| `flow/` | synthesis, pack, place and route, pin, document and netlist checks, coverage, planted faults, floorplan scripts |
| `tests/` | test inputs written here (`cases/`), the planted-fault table, known misses |
| `runs/` | records of the runs that decided something, failed ones too |

## Status

Each figure names the run record it comes from; each record gives its
commit.

Met:

- The whole forwarding path is built at full width: eight RGMII MACs with
  clock-loss detectors, eight parsers with a key stage each, two lookup
  engines with 32 contexts each, the shared top level, two SRAM controllers,
  the 4,096-cell buffer with in-order retirement, admission and replication,
  eight egress units, the punt path with its token bucket and host
  transmit, the SPI host unit with registers, counters, the ordered table
  queue and MDIO, the PLL and the per-domain resets. All 228 pins are placed
  per the bank plan and checked against the device database.
- Full place and route meets every clock with no hold violation on the
  committed seed 3 ("Twelfth place and route: every clock met on seed 3",
  commit 86791f0, whose RTL this tree carries): receive clocks 184.8 to
  204.5 MHz against 125, spi_sck 73.6 against 25, clk_lookup 120.4 against
  93.75, clk_sram 165.8 against 150 and clk_core 126.2 against 125. Every
  register clock is a global net, the 24 crossings' longest routed paths
  (0.76 to 2.58 ns) are each shorter than a period of the capturing clock,
  and the bitstream packs. The design places 41,543 of 83,640 logic cells,
  33,361 flip-flops, 107 of 208 EBR and 13 global clocks.
- The top-level testbench runs 22 scenarios with drifting receive clocks,
  the SPI host, an MDIO PHY model and two SRAM models, and checks every
  egress frame, punt and counter against the reference model: 644 checks
  pass and one is a known miss (below). Beyond the design-review cases and
  the commit-model counterexamples it covers host transmit into line-rate
  traffic, MDIO frames at the pins, punt rate limiting within the bound of
  the token-bucket rule, a full punt memory, FIFO_OVERFLOW from a receive
  clock 200 ppm fast, every copy of a 7-to-1 fan-in sent or counted in
  ADMIT_DROP, a reset swept across an SRAM write in 1 ns steps (181 points,
  every word read back), and every reason code but NO_BUFFER.
- Planted faults: 29 active rows over the constraint tables, the FIFO and
  flush barrier, the trie step, group and source units, SRAM controller,
  receive MAC, parser, egress rewrite, host table queue and buffer; all are
  caught in `make test`, and two more are argued equivalent.
- Line coverage of the RTL from the top-level testbench is 97.9%, every
  unit at 90% or more except the receive MAC ("Line coverage of the RTL
  from the top-level testbench").
- The smoke scenario passes on the synthesized netlist ("Smoke scenario on
  the synthesized netlist"), and the four-state run shows no unknown control
  state or pin after the reset pin or any domain's reset alone ("Four-state
  run of the whole design", after the start values).
- Lookup: 1,009,910 keys match the reference model at 10.70 and 10.75 M
  lookups/s per engine against 5.952 needed, and the whole router forwards
  1.4879 to 1.4881 Mframes/s per port at 64 bytes and 0.0813 at 1,518 bytes
  ("Line-rate simulations", rerun on the RTL of 86791f0).
- Both commit-protocol models pass (166,488 and 728,624 states, 25 s) and
  catch all 13 planted faults (Table commit, Models).
- Out of context, a third above each clock, on seeds 1 to 4: lookup core
  side 210.2 to 231.6 MHz against 167, engine 146.7 to 155.1 against 125,
  SRAM controller 252.4 to 282.4 against 200 ("Out-of-context timing of the
  lookup engine and SRAM controller"); buffer 167.8 to 182.0 against 167
  ("Shared buffer, out-of-context timing", run 33); punt unit 184.3 to 188.9
  and parser 196.9 to 208.4 against 167 ("Out-of-context timing of the punt
  unit and the parser"); receive MAC 207.8 and 215.7, egress 180.1 ("Out-of-
  context timing of the port units"); host unit 170.6 to 180.0 ("Out-of-
  context timing of mfib_host").

## Known issues

Each missed target, failing test and part not yet built, with its reason.

1. **Timing closes on one seed of four.** In the twelfth run seeds 2 and 4
   miss clk_core (99.3 and 116.4 MHz) and clk_sram (139.3 and 148.0), and
   seed 1 did not finish routing; the release needs a second seed. Each
   failing seed has a different small set of late families (the egress
   rewrite, the buffer's ingress count, the lookup core side and its result
   FIFO, the parser's slot flag, SRAM A's capture), all on routes across the
   die. Registering the receive stream and the port MAC address routed all
   four seeds of the fourteenth run but left each 0.23 to 0.92 ns short, so
   the design returned to the RTL that closes ("Fourteenth place and route:
   receive stage and port MAC register").
2. **NO_BUFFER is not reached from the pins** (`sim-top:no_buffer:no-buffer-reached`,
   listed in `tests/known_misses.txt`). With the punt queue stalled and every
   port receiving into congested queues, the free list never fell below 147
   cells in the scenario; the admission rule stops each queue before the
   list runs out. The specification's arithmetic does not rule run-out out
   either (about 48 cells against up to 384 held by frames in reception), so
   neither a proof nor a pin sequence exists. The scenario checks that no
   cell leaks, and the buffer unit test reaches NO_BUFFER by holding lookup
   results back, which no pin sequence can do.
3. **The receive MAC's line coverage is 88.2%**, under the 90% aimed at per
   unit. Its 15 uncovered lines are receive error paths that no scenario
   drives (a preamble starting with a bad byte, an SFD with no data byte,
   the crossing full on a frame's first or closing word); the receive MAC
   unit test now drives the closing-word case. `mfib_flush_fsm.v` is at 88.5% because every domain reset lasts
   64 cycles, so two waiting arms of the barrier are never reached. Coverage,
   the netlist smoke run (21 min) and the four-state run (5 to 7 min) are
   make targets of their own, not part of `make test`.
4. **No floorplan is used.** The unit regions of `flow/floorplan.py` stalled
   the legaliser, and binding the block RAMs (`flow/ebr_sites.py`) made the
   worst path longer ("Floorplan trial"). Confining only the port units to
   bands beside their pins (`flow/port_bands.py`) stalled the legaliser as
   well. The architecture's
   band-edge registers on the buffer's read bus are not built: the read bus
   has its mid-die register and one register driving all nine readers, and
   the per-side copies need new buffer ports.
5. **Hold rests on nextpnr's own analysis.** The router checks hold within
   each clock with the least routing delays and reports none; it shows no
   skew on global nets. It relates a clock built in fabric logic to its
   source with the clock-to-clock delay of the wrong sign (DR-21), so the
   flow requires every register clock to be a global net. Paths between
   clocks are crossings and are not checked for hold.
6. **SRAM B cannot sit on the bottom side** (DR-7): 27 bottom pins against
   62. It takes bank 4 and the lowest 24 balls of banks 6 and 3.
7. **The field upgrade is not built.** Its filters are specified before
   admission (DR-14), and the key already carries the TTL.
8. **The I/O budgets rest on assumed figures** (I/O buffer delays, PHY and
   SRAM timing, board flight, the phase error between two PLL outputs).
   RGMII needs the PHY's receive and transmit delays off; transmit then has
   0.4 ns of margin at setup and hold (DR-20).
9. **The command processor takes about 0.52 us per table record**, longer
    than a table write takes, so writes never queue behind each other and a
    register access waits behind every earlier record. A ninth transfer
    waiting behind eight is discarded with OVERFLOW.
10. **Gaps the testbenches work around.** The specification gives no bound
    on the punt decision latency; the punt scenarios assume 8 us and saw
    0.28 to 2.68 us. The top-level replay tells a frame refused for want of
    a slot from one refused by the key rule only where a scenario says so,
    and the receive MAC unit test reads the crossing FIFO's internal word.
    In the buffer unit test the fan-in and core-reset cases do not check
    their receive counters, and the older no-leak checks read the free
    count without waiting for the free-list walker, which returns one cell
    every second cycle.
11. **Sizes differ from the estimates** (estimates, not targets): the buffer
    takes 14,073 LUT4 and 588 carry cells against 6,500 LUTs (run 33 of
    its out-of-context record) and the host unit about 7,300
    against 2,500, and the buffer 83 EBR against 72 to 77. The design
    places 41,543 of 83,640 logic cells and 107 of 208 EBR (twelfth run).

## Tools

yosys 0.69 with `synth_ecp5`, nextpnr-ecp5 0.11.1 and ecppack with the
Trellis database, Verilator 5.046, Icarus Verilog 13, rumur (Debian) for the
models, and Python with pytest and docutils, installed by `make venv`.
