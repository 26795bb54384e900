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
