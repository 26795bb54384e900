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
