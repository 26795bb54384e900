# Floorplan trial: unit regions

    nextpnr-ecp5 ... --placer static --seed 1 --pre-place flow/floorplan.py

The netlist of the third full run (commit 334bf08) was placed again with
`flow/floorplan.py`, which puts every logic, flip-flop, distributed-RAM and
EBR cell into a rectangular region by the name of its unit: the port units
in bands against their pins (columns 2 to 36 and 89 to 123), the buffer
across rows 36 to 80, the punt path around it, the lookup unit in rows 6 to
44, the SRAM controllers along the top and bottom edges, and the host unit
on the right beside the SPI pins. The same run is `make pnr
PNR_PREPLACE=flow/floorplan.py`.

The script constrained 59,113 cells:

    floorplan: 4699 cells in ports_left
    floorplan: 4457 cells in ports_right
    floorplan: 27145 cells in buffer
    floorplan: 2662 cells in punt
    floorplan: 10025 cells in lookup
    floorplan: 717 cells in sram_a
    floorplan: 635 cells in sram_b
    floorplan: 8773 cells in host

The analytic placer converged (overlap down to 9.9% of logic cells), but the
strict legaliser had not finished after 17 minutes, where the unconstrained
runs legalise in under one, and the run was stopped:

    Info: overlap: COMB=9.9%, FF=4.3%, RAM=0.0%, MUL=0.0%
    Info: Strict legalising 46148 cells...

No timing figure came out. The likely cause is regions that the legaliser
cannot fill within their EBR and carry-chain sites while they overlap, but
this was not confirmed. Decision: the flow places without regions by
default (`PNR_PREPLACE` empty), and a floorplan stays open in the known
issues.

## Second trial: block RAM sites only

    make pnr-run SEEDS=1 PNR_PREPLACE=flow/ebr_sites.py

The netlist of the seventh run (commit 32234cf) was placed with
`flow/ebr_sites.py`, which binds 111 block RAMs to chosen sites and leaves
every other cell to the placer: the 64 buffer data blocks in the middle 32
sites of rows 46 and 70, one group of eight per 18 columns; the descriptor
queues, link memories, free FIFO and reference counts beside them; the
top-level table in the middle of row 22; and each egress FIFO at the end of
the row nearest its pins. The placer legalised as fast as without a
floorplan and the run finished in about 30 minutes on a loaded machine.

| Clock | Target MHz | Seventh run | EBR sites |
|---|---|---|---|
| rgmii_rxc[0] to [7] | 125 | 183.3 to 216.6 | 175.5 to 211.6 |
| spi_sck | 25 | 77.9 | 74.9 |
| clk_lookup | 93.75 | 106.3 | 109.7 |
| clk_sram | 150 | 169.6 | 160.9 |
| clk_core | 125 | 98.9 | 94.2 |

The failing clk_core endpoints fell from 718 to 294 (the parser key
enables from 346 to 25), but the worst path got longer. The punt token
bucket is still first (2.62 ns over), and the free FIFO's output, whose
blocks now sit at the right end of row 46, away from the logic that pops
them, is second (2.29 ns over, 48 endpoints). The egress units are still
placed in the middle of the die, beside the read bus, with only their FIFOs
at the pins (`pnr-floorplan-ebr-placement.png`). Decision: keep the block
RAM sites as a trial until the register stages on the buses and the
pipelined token bucket are in, then place the free FIFO next to the
retirement logic and run again.

## Third trial: port bands

    make -j4 pnr-run SEEDS="1 2 3 4" PNR_PREPLACE=flow/port_bands.py

The netlist of commit 24d7d78 was placed with `flow/port_bands.py`, which
confines only the receive MAC, parser and egress cells of each port to the
band beside its pins (columns 2 to 34 or 91 to 123), choosing a cell by its
name and by every source line it carries, so that a LUT merged from another
unit stays free. Everything else, the key stages and the buffer's copy of
the receive stream included, was left to the placer.

The analytic placer converged as before (overlap 9.9% of logic cells), but
all four seeds then sat in the strict legaliser for more than 8 minutes,
where the unconstrained runs legalise in under one:

    Info: overlap: COMB=9.9%, FF=2.7%, RAM=0.0%, MUL=0.0%
    Info: Strict legalising 47573 cells...

The runs were stopped, with no timing figure. Two region floorplans of
different size, one of every unit and one of the port units only, stall
the static placer's legaliser the same way, while binding single cells to
sites does not. The flow places without a floorplan.
