# Out-of-context timing of the lookup engine and SRAM controller

The engine (`mfib_lookup_engine`: group unit, source unit, contexts, credits
and the hand-over queue) and the SRAM controller (`mfib_sram_ctrl`) are each
placed and routed alone with `make ooc-lookup`. The targets are 125 MHz for
the engine, which runs at 93.75 MHz in the design, and 200 MHz for the
controller, which runs at 150 MHz. Each unit is synthesized with

    yosys -p "read_verilog -Irtl/include <files>; synth_ecp5 -nowidelut -top <unit>; setattr -unset syn_useioff; write_json <unit>.json"
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --freq <MHz> --json <unit>.json

nextpnr exits with an error when a clock misses its target, so the make
target fails too. This was seen once by running the controller at 400 MHz:

    ERROR: Max frequency for clock 'clk': 256.81 MHz (FAIL at 400.00 MHz)

## Runs

| Run | Unit | Change | Fmax after routing | Target |
|---|---|---|---|---|
| 1 | engine | first version | 135.83 MHz | 125 MHz |
| 1 | controller | first version | did not pack | 200 MHz |
| 2 | engine | head registers on the key FIFO and hand-over queue | 158.23 MHz | 125 MHz |
| 2 | controller | `syn_useioff` removed for this run only | 256.81 MHz | 200 MHz |
| 3 | engine | no logic change | 158.23 MHz | 125 MHz |
| 3 | controller | read tag shift register flattened | 255.82 MHz | 200 MHz |

In run 1 the engine's worst path ran from the distributed RAM of the
hand-over queue through the mode field, the event select and the pop into
the bank B credit adder:

    Source ho_mem.0.5_DO_1_TRELLIS_FF_Q_DI_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
    ...
    Sink   b_credit_TRELLIS_FF_Q_2.DI
    2.34 ns logic, 5.02 ns routing

The head of the hand-over queue, and likewise the head of the key FIFO, is
now held in a register, so the select and the credit update start from a
flip-flop. The key FIFO read had the same shape (RAM read, busy-context
select, intake, credit) but was not seen in run 1, because the FIFO sits
outside the engine. The worst path in run 2 is the intake decision into the
bank A credit counter:

    Source group.head_word_TRELLIS_FF_Q_3.Q
    ...
    Sink   a_credit_TRELLIS_FF_Q_4.DI
    2.21 ns logic, 4.11 ns routing

In run 1 the controller failed in packing, because an out-of-context netlist
has no pads for the `syn_useioff` registers:

    ERROR: Failed to pack flipflop 'pin_we_n_TRELLIS_FF_Q' with 'syn_useioff' set into IOLOGIC.

The attribute is therefore removed in the out-of-context flow only. The
controller's worst path in run 3 is the host handshake (`host_write` to the
`ta_abort` enable, 3.91 ns). The arbiter path (`cmd_valid` through the grant
to `cmd_addr`) was 3.89 ns in run 2. The capture register to the transfer
register (clk_sram_rd to clk_sram) is reported but not timed, at 1.01 ns.

| Unit | LUT4 | of which RAM | FF |
|---|---|---|---|
| engine | 1,453 | 360 | 1,029 |
| controller | 95 | 0 | 474 |

## Synthesis of the whole unit

The first synthesis of `mfib_lookup` gave 16 DP16KD and 2 MULT18X18D. The
top level was inferred as a read port and a read-write port, which yosys maps
as two copies, and a key slice selected by `78*pick` became a multiplier. The
DP16KD is now instantiated by hand (`mfib_top_ebr`) and the key select is a
plain multiplexer. The unit then takes 3,494 LUT4, 298 TRELLIS_DPR16X4,
218 CCU2C, 4,237 FF, 8 DP16KD and 2 ODDRX1F, with no multiplier.

## Not checked here

These runs leave out the top-level EBR and its 4:1 select, the clock-domain
FIFOs, the core-side arbiter, the paths into and out of the I/O registers and
the capture window against the SRAM clock. Hold time is not reported. The
clk_sram_rd to clk_sram transfer assumes a capture edge 90 to 270 degrees
after clk_sram, and nothing here checks the phase that the PLL sets. All of
these need the full place and route.

## Core side, and the controller with near stages

After the first full place and route the core side of the lookup unit
(`mfib_lookup_core`, clk_core) was added to `make ooc-lookup` at 167 MHz, a
third above clk_core, and the SRAM controller was run again with its near
stages.

| Run | Unit | Change | Fmax after routing | Target |
|---|---|---|---|---|
| 4 | controller | near stages ahead of the pins and behind the capture | 278.16 MHz | 200 MHz |
| 4 | engine | no logic change | 151.88 MHz | 125 MHz |
| 4 | core side | key register per port, registered candidate | 97.00 MHz | 167 MHz |
| 5 | core side | abort search pipelined, one abort every second cycle | 133.07 MHz | 167 MHz |
| 6 | core side | context test registered | 143.60 MHz | 167 MHz |
| 7 | core side | ports scanned one per cycle instead of a round-robin search | 138.93 MHz | 167 MHz |
| 8 | core side | contexts scanned one per cycle for aborts | 169.35 MHz | 167 MHz |

Run 4's worst path ran from the outstanding-context register through a
32-way find-first built as a chain of ten LUTs into the abort result. Runs 6
and 7 moved it to the round-robin pick and back to the find-first. Both
searches are now scans of one port or one context per cycle: a key waits at
most four cycles, against one key every 21 cycles that an engine needs, and
the aborts after a reset take up to 32 cycles.

    Info: Max frequency for clock 'clk': 169.35 MHz (PASS at 167.00 MHz)

The lookup unit testbench gave one failure with run 5's RTL: engine 1 took
new keys while engine 0 still had aborts to send. The two core sides now
take no key until both have sent their aborts, and all 77 checks pass.

## Four seeds, and the core side with per-context clears

Runs 10 to 12 were made on commit c4465e7, whose lookup, SRAM and common
RTL is that of commit 165e449, with the change of each run in the working
tree, using Yosys 0.69+post and nextpnr-0.11.1. The command was

    make ooc-lookup-seeds BUILD=<build folder>

which places every unit on seeds 1 to 4 side by side, one nextpnr with
`--threads 1` per core. A seed fails when nextpnr fails, when its log has no
routed figure for clk or one below the target, or when
`tb/lookup/endpoints.py` finds an endpoint in the detailed timing of the
report whose arrival is later than the period. `make ooc-lookup` runs the
three units on one seed (`OOC_LOOKUP_SEED`, 1). Runs 1 to 9 used nextpnr's
default seed, which is not seed 1.

| Run | Unit | Change | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Target |
|---|---|---|---|---|---|---|---|
| 9 | core side | result FIFO word registered (commit 165e449), default seed | 163.61 | | | | 167 |
| 10 | core side | no change, four seeds | 172.98 | 166.56 | 168.98 | 169.75 | 167 |
| 10 | engine | no change | 146.65 | 153.78 | 148.48 | 155.06 | 125 |
| 10 | controller | no change | 273.22 | 271.81 | 276.47 | 275.63 | 200 |
| 11 | core side | each context bit cleared from its own decode, abort sent a cycle later | 212.95 | 214.96 | 209.21 | 209.07 | 167 |
| 11 | engine | no change | 146.65 | 153.78 | 148.48 | 155.06 | 125 |
| 11 | controller | no change | 268.74 | 252.40 | 270.34 | 282.41 | 200 |
| 12 | core side | set of a key held at a reset ahead of the clears | 210.22 | 231.59 | 220.85 | 218.20 | 167 |
| 12 | engine | no change | 146.65 | 153.78 | 148.48 | 155.06 | 125 |
| 12 | controller | no change | 268.74 | 252.40 | 270.34 | 282.41 | 200 |

All figures are in MHz after routing. Run 10 failed on seed 2 and the make
target stopped with an error, which showed the new check at work:

    mfib_lookup_core seed 2: ERROR: Max frequency for clock 'clk': 166.56 MHz (FAIL at 167.00 MHz)
    514 endpoints on posedge clk, 1 later than 5.988 ns, worst arrival 6.004 ns (166.56 MHz)

In run 9 and on every seed of run 10 the worst endpoints were the
outstanding-context bits. On each seed of run 10 the nets into the ten
latest endpoints were all defined in the always block of that register
(`mfib_lookup_core.v:204.5-225.8`). Run 9's path started at a context bit,
which yosys named after the empty flag `none_q` that its OR tree feeds, went
through the 32-way select of `outstanding[abort_scan]` to
`emit`, and from there through the priority of reset, abort and result into
the next value of a context bit:

    Source none_q_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_3_D_LUT4_Z_D_TRELLIS_FF_Q.Q
    Net    emit (73,47) -> (72,48)
    Sink   eligible_q_TRELLIS_FF_Q_1_DI_LUT4_Z_D_LUT4_Z_A_TRELLIS_FF_Q.DI
           rtl/lookup/mfib_lookup_core.v:204.5-225.8
    1.65 ns logic, 4.46 ns routing

On seed 1 of run 10 the same bits were reached from the candidate's sequence
number through a carry chain. yosys turns each of the three indexed writes
of the register (`outstanding[abort_scan]`, `outstanding[rf_ctx]` and
`outstanding[pick_ctx]`) into a shift whose amount is the negated index,
computed on a carry chain. The result clear had the same shape as the abort
clear, with the 32-way select of `outstanding[rf_ctx]` inside `deliver`.
Each context bit therefore sat behind two 32-way selects and three shifts,
up to seven levels of logic.

A context bit is now cleared from its own decode of the abort scan or of
the result's context, without the select, because clearing a bit that is
already clear changes nothing. `deliver` still uses the select, but it feeds
only `res_valid` and `cnt_lookup`. The abort found by the scan is registered
and sent a cycle later, so the select of the scan feeds one flop. The last
abort still leaves before `aborting` falls, because `none_q` follows the
clear of the last outstanding bit by a cycle. An ABORT now leaves one cycle later than before, and nothing else in the
timing of keys and results changes. The core side takes 553 LUT4, 3 CCU2C
and 457 flip-flops, against 596, 12 and 451 before.

Run 11 cleared a context before it set a key held at a reset, and run 12
sets the held key first. The two differ only when a reset begins while the
aborts of an earlier one are still being sent, and no key is held then,
because the port registers take no key while `aborting` is set. In that case
the old code left the scanned bit set (the reset's branch came first), so a
context could be aborted twice when the scan came round again. A reset of
any domain lasts 64 of its clock's cycles, and the core side sees the lookup
or SRAM domain down for at least 53 core cycles of it, longer than the 33
cycles in which the scan sends every abort, so this could not happen in the
design. Nothing tests it.

The worst path of run 12 runs from `aborting` through the accept decision
and the decode of the candidate's context into the enable of a context bit,
five LUTs:

    Source abort_busy_TRELLIS_FF_Q.Q
    Sink   drain_idle_LUT4_Z_D_LUT4_Z_A_LUT4_A_Z_LUT4_Z_18_D_LUT4_A_Z_LUT4_D_Z_TRELLIS_FF_CE.CE
    1.29 ns logic, 3.46 ns routing
    Info: Max frequency for clock 'clk': 210.22 MHz (PASS at 167.00 MHz)

The controller's RTL did not change, but its netlist did (117 LUT4 with the
old core source, 118 with the new), because the flow reads every lookup source
before it synthesizes one unit and the renumbered internal names change
yosys's mapping. Its figures moved by up to 19.4 MHz for that reason alone.
The engine's figures did not change. Before run 10, seed 1 of the core side
was also run once by hand with the same options, and gave the same 172.98
MHz.

With the RTL of runs 11 and 12, `make sim-lookup` passed all 77 checks, as it
did before the change, and `verilator --lint-only -Wall` of the lookup unit
gave no warning. With the RTL of run 12 on a copy of commit c4465e7,
`make sim-top` passed all 361 checks of its 13 scenarios, run four at a time,
and `make lint` passed.

Out of context, nextpnr times only the paths between flops of the unit
(552 endpoints, all clk to clk). The paths from the input ports
(the key FIFO's full and run flags, the result FIFO's empty flag and word,
the SRAM reset seen in clk_core, the keys, the drain start and the other
engine's abort flag) and into the output ports (`key_ready`, `kf_push`,
`kf_word`, `rf_pop`, `abort_busy`) are timed only in the full place and
route, which was not run again. Hold is not reported.
