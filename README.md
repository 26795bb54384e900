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

`make test` lints the RTL and checks the pin constraints against the device
database, runs the software tests, the unit testbenches and the top-level
testbench, synthesizes the whole design with yosys and packs it with
nextpnr-ecp5, and runs the planted-fault check. Every check writes a PASS or
FAIL line, and the run ends with `N passed, N failed`. It fails on any
failure that is not listed, with its reason, in `tests/known_misses.txt`
(there is none at present). `.ci/run` installs what the tests need and calls
exactly this; from a clean checkout it took 10 min 47 s on 15 cores and gave
811 passed, 0 failed (commit ea947bf).

Other targets, none of them part of `make test`:

| Target | Runs |
|---|---|
| `make model` | both Murphi models of the table-commit protocol under rumur |
| `make model-faults` | each planted protocol fault, which the models must catch |
| `make sim-lookup-long` | the lookup unit on one million keys, with the lookup rate |
| `make sim-top-long` | the whole router at line rate on every port |
| `make pnr`, `make pnr-seeds` | full place and route, one seed or four side by side |
| `make ooc-lookup`, `ooc-ports`, `ooc-buffer`, `ooc-host` | each unit placed and routed alone, a third above its clock |
| `make lpf` | the LPF from `constraints/pins.csv` and `constraints/clocks.csv` |

## Layout

| Folder | Contents |
|---|---|
| `doc/` | specification, interface reference, unit interfaces, table commit, clock and reset plan, I/O timing budgets, pin and bank plan, design review |
| `rtl/` | the design; `rtl/top/mfib_top.v` is the top level |
| `constraints/` | pin and clock tables, and the LPF generated from them |
| `tb/` | unit and top-level testbenches, and simulation models of the SRAM and of the ECP5 primitives used |
| `sw/mfib/` | reference model, table builder, SPI host encoder, frame builders; tests in `sw/tests/` |
| `model/` | Murphi models of the commit protocol |
| `flow/` | synthesis, pack, place and route, pin and netlist checks, planted faults |
| `tests/` | test inputs written here (`cases/`), the planted-fault table, known misses |
| `runs/` | records of the runs that decided something, failed ones too |

## Status

Each figure names the run record it comes from; each record gives its
commit.

Met:

- The whole forwarding path is built at full width: eight RGMII MACs with
  clock-loss detectors, eight parsers, two lookup engines with 32 contexts
  each, the shared top level, two SRAM controllers, the 4,096-cell buffer
  with in-order retirement, admission and replication, eight egress units,
  the punt path with its token bucket and host transmit, the SPI host unit
  with registers, counters, the ordered table queue and MDIO, the PLL and
  the per-domain resets. All 228 pins are placed per the bank plan and
  checked against the device database.
- The top-level testbench runs 13 scenarios with drifting receive clocks,
  the SPI host and two SRAM models, and checks every egress frame, punt and
  counter against the reference model. It carries the design-review cases
  DR-1 to DR-5 and DR-10 and the commit-model counterexamples; all 361
  checks pass. In the 7-to-1 fan-in the idle port loses nothing and its
  worst first-bit latency is 14.9 us.
- Lookup: 1,009,949 keys match the reference model with at most 6 reads in
  bank A and 7 in bank B, at 10.69 and 10.73 M lookups/s per engine against
  5.952 needed. The whole router forwards 1.4878 to 1.4881 Mframes/s per
  port at 64 bytes and 0.0813 at 1,518 bytes, line rate on all eight ports
  ("Line-rate simulations").
- Both commit-protocol models pass (166,488 and 728,624 states, 25 s) and
  catch all 13 planted faults (Table commit, Models).
- Out of context, a third above each clock: lookup engine 151.9 MHz against
  125 and SRAM controller 278.2 against 200 ("Out-of-context timing of the
  lookup engine and SRAM controller"), receive MAC 207.8 and 215.7, parser
  196.5 and egress 180.1 against 167 ("Out-of-context timing of the port
  units"), host unit 170.6 to 180.0 on four seeds against 167
  ("Out-of-context timing of mfib_host").
- Full place and route, sixth run ("Sixth place and route: registered
  result word", commit 165e449): every receive clock (183.3 to 216.6 MHz
  against 125), spi_sck (77.9 against 25), clk_lookup (106.3 against 93.75)
  and clk_sram (169.6 against 150) meet their targets. Only clk_core misses.

## Known issues

Each missed target, failing test and part not yet built, with its reason.

1. **clk_core misses 125 MHz in the full design**: 98.9 MHz in the sixth
   run, up from 68.9 in the first. Its worst path now starts in the punt
   unit (3.57 ns of logic, 6.55 ns of route) and was not traced further.
   Without a floorplan the long routes between units dominate every failing
   path.
2. **The lookup core side misses its out-of-context target** since that
   last change: 163.6 MHz against 167 on one placement, on a path from the
   abort search's empty flag into the context test (169.4 before it).
3. **The shared buffer misses its out-of-context target** on two of four
   seeds: 164.3, 169.7, 155.1 and 169.2 MHz against 167 ("Shared buffer,
   out-of-context timing"). The descriptor-queue EBR without output
   registers and the free FIFO's output pop limit it.
4. **No floorplan.** The unit regions of `flow/floorplan.py` stalled the
   strict legaliser for 17 minutes and the run was stopped ("Floorplan
   trial: unit regions"), so units spread over the die and long routes
   dominate the failing paths.
5. **Hold is not checked.** nextpnr-ecp5 prints no hold analysis, so the
   flow reports hold as failed in every run.
6. **SRAM B cannot sit on the bottom side** (DR-7): 27 bottom pins against
   62. It takes bank 4 and the lowest 24 balls of banks 6 and 3.
7. **Release items not built:** closure on four seeds, the routed delay
   bound of each clock crossing, 90% line coverage, the netlist smoke test,
   a four-state run of the whole design (the lookup unit has one), and the
   bitstream, which the flow packs only once timing is met.
8. **The field upgrade is not built.** Its filters are specified before
   admission (DR-14), and the key already carries the TTL.
9. **The I/O budgets rest on assumed figures** (I/O buffer delays, PHY and
   SRAM timing, board flight). RGMII receive needs the PHY's internal delay
   off, and transmit has 0.1 ns of margin at the ends of the PHY delay
   range.
10. **The top-level testbench does not cover** host transmit, MDIO at the
    pins, token-bucket limiting, NO_BUFFER and FIFO_OVERFLOW, or a reset
    meeting an SRAM write in flight (a race of a few nanoseconds from the
    pins; resets meet queued reads instead). The reference model predicts no
    admission drop, so the fan-in case checks the idle port, the latency and
    the drop counter rather than each dropped copy.
11. **The command processor takes about 0.52 us per table record**, longer
    than a table write takes, so writes never queue behind each other and a
    register access waits behind every earlier record.
12. **Sizes differ from the estimates** (estimates, not targets): the buffer
    takes about 14,000 LUTs against 6,500 and the host unit about 7,300
    against 2,500, and the buffer 83 EBR against 72 to 77. The design places
    41,840 of 83,640 logic cells and 107 of 208 EBR (sixth run).

## Tools

yosys 0.69 with `synth_ecp5`, nextpnr-ecp5 0.11.1 and ecppack with the
Trellis database, Verilator 5.046, Icarus Verilog 13, rumur (Debian) for the
models, and Python with pytest, installed by `make venv`.
