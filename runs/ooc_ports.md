# Out-of-context timing of the port units

The receive MAC, the parser and the egress unit were each synthesized with
`synth_ecp5 -nowidelut` and placed and routed alone with
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 167`,
a third above the 125 MHz of clk_core and of every receive clock. The runs
are made by `make ooc-ports`, which leaves the logs and reports in
`build/ports/ooc/`.

## Result

| Unit | Clock | Fmax, MHz | Target, MHz | LUT4 | FF | Carry | RAM |
|---|---|---|---|---|---|---|---|
| mfib_rx_mac | rgmii_rxc | 215.70 | 167 | 184 | 165 | 12 | 3 DPR16X4 |
| mfib_rx_mac | clk_core | 207.77 | 167 | | | | |
| mfib_parser | clk | 196.54 | 167 | 206 | 382 | 63 | |
| mfib_egress | clk | 180.05 | 167 | 639 | 569 | 75 | 1 DP16KD |

The final lines of the three routed runs:

    mfib_rx_mac: Info: Max frequency for clock 'rgmii_rxc': 215.70 MHz (PASS at 167.00 MHz)
    mfib_rx_mac: Info: Max frequency for clock  'clk_core': 207.77 MHz (PASS at 167.00 MHz)
    mfib_parser: Info: Max frequency for clock 'clk': 196.54 MHz (PASS at 167.00 MHz)
    mfib_egress: Info: Max frequency for clock 'clk': 180.05 MHz (PASS at 167.00 MHz)

The LUT4, FF and carry counts are the cells that yosys reports before
packing.

## DDR cells out of context

The first run stopped in the packer for both units with DDR cells:

    ERROR: IDDRX1F 'ddr_data[3].ddr' D input must be connected only to a top level input
    ERROR: ODDRX1F 'ddr_data[3].ddr' Q output must be connected only to a top level output

An IDDRX1F or ODDRX1F must sit in an I/O tile, and an out-of-context run has
no pads. The flow therefore turns the pins of the DDR cells into ports of the
unit (`expose -evert`) before synthesis, so the fabric logic is timed and the
I/O cells are not. The path from each IDDRX1F into its fabric register and
from each fabric register into its ODDRX1F is left unchecked here and must
be covered by the placed top level and the RGMII timing budget.

## Parser

The first parser run reached 133.60 MHz. Its critical path ran from
`total_length` through the adder of `14 + total length + 4`, the compare with
the byte count, the priority encoder and the enable of the 78-bit key
register. Every header check was moved into a register that is updated each
cycle from the captured fields, and the length checks are taken at the eop
beat against a precomputed `total length + 17`. The class is registered one
cycle before the key is loaded, so `cls_valid` comes three cycles after eop,
inside the four that the interface allows.

The next two runs gave 165.10 MHz and then 162.18 MHz. The path had moved to
the header checksum, where each byte passed through two carry chains in
series (the add and the end-around carry). The end-around carry is now held
in a flip-flop and added with the next byte, which gave 182.72 MHz. The last
byte summed is always a low byte, so a carry left at the end leaves at most
0x00FF in the register and the final test needs only a compare with 0xFFFF.
A term that also accepted 0xFFFE with a carry could never be reached and was
removed after a planted change to it went unnoticed by the testbench. That run
gave 196.54 MHz, and its critical path is the checksum adder fed from the
byte position and `rx_data_ok`.

## Egress

The first egress run that packed reached 165.92 MHz. Its critical path went
from the unpack counter through the FIFO fill update into the compare that
makes `cell_ready`. The compare now uses the registered fill alone against a
limit that keeps one cell in unpack plus four more cells of room, which gave
180.05 MHz.

## Figures per run

| Run | mfib_rx_mac rxc / core | mfib_parser | mfib_egress |
|---|---|---|---|
| 1, DDR cells kept | packer error | 133.60 | packer error |
| 2, DDR pins exposed, parser checks registered | 223.11 / 209.51 | 165.10 | 165.92 |
| 3, class stage, ready from fill | 215.70 / 207.77 | 162.18 | 180.05 |
| 4, deferred checksum carry | 208.86 / 220.80 | 182.72 | 180.05 |
| 5, final checksum test without the carry | 215.70 / 207.77 | 196.54 | 180.05 |

The receive MAC logic was not changed between runs 2 and 5, yet it gave two
pairs of figures. Two further runs of nextpnr on the run 5 netlist gave the
same figures, so the spread comes from the generated cell names, which change
with the other files that the same yosys command reads.

## Not checked

Only the static placer and its default seed were run. The crossing paths of
the receive MAC (gray pointers, flush states, the reset from `hold`) are
reported by nextpnr as cross-domain paths and are not constrained here. The
unit ports have no input or output delays, so paths from and to other units
are not timed.
