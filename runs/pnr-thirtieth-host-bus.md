# Thirtieth place and route: host bus repairs

    make synth-pack; make pnr-seeds

Run from a clean checkout of commit 38154e7, which frees the command ring
bytes of a transfer discarded at its end, cancels the earlier reads when a
read command is discarded and sets ``VERSION`` to release 1.3. Nothing else
in the RTL, the constraints or the flow settings changed from release 1.2.
yosys took 204 s and wrote 43,009 logic cells, 38,371 flip-flops, 107 EBR and
13 global clocks after packing, against 42,883 and 38,359 in release 1.2.
The report was then run again with `flow/pnr_report.py` and the clock and
reset plan of commit e62731e, which carry the CS_N release bound and the ring
rewind row.

| Clock | Target MHz | Seed 1 | Seed 2 | **Seed 3** | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 125 | stalled | 125.28 | 131.44 | 135.45 |
| clk_core slack, ns | | | 0.018 | 0.392 | 0.617 |
| clk_sram | 150 | stalled | 177.30 | 178.22 | 189.72 |
| clk_sram slack, ns | | | 1.027 | 1.056 | 1.396 |
| clk_lookup | 93.75 | stalled | 123.59 | 116.27 | 120.63 |
| spi_sck | 25 | stalled | 77.91 | 73.45 | 77.93 |
| rgmii_rxc, lowest | 125 | stalled | 167.62 | 176.71 | 163.99 |

Seeds 2, 3 and 4 meet every clock with no hold violation, and seed 4 does
so for the first time since the twenty-seventh run. Seed 1's router stalled
as in release 1.2: after 30 minutes of routing it still had 114,259 arcs to
route, after rising from 125,073 to 125,319 between its 131,000th and
132,000th iteration, and it was stopped. The worst clk_core path of each
seed that routed:

    seed 2  7.98 ns  host.table_queue.start (84,44) -> host.table_queue.aborted (66,43)   5 logic, route 6.69
    seed 3  7.61 ns  buffer.ingress[5].hold.push_next (41,74) -> buffer.hold_data (30,38)   2 logic, route 6.85
    seed 4  7.38 ns  side[0].tx[3].egress.write_word (61,18) -> egress count carry (26,51)  13 logic, route 5.58

None of them runs through the changed host logic. The committed seed has
0.392 ns on clk_core, 8 ps under the 0.4 ns aimed at for it.

The first report failed one check on every seed,
`crossing-spi-ring-rewind`: synthesis renames `rewind_pending`, so the 46
paths from the core's ring base and rewind request into the sck side's
write pointer could not be matched to `host.rewind_pending`, and each was
taken by the SPI status row, which names its registers by source file. The
ring rewind row now names the request by its source file too, and the report
passes every check on seeds 2 to 4:

    SPI ring rewind        held stable    clk_core -> spi_sck    46   2.94   40.00     (seed 3)
    SPI status             held stable    clk_core -> spi_sck     8   4.06   40.00
    SPI CS_N clear         CS_N release   pin -> spi_sck         25   2.14   19.71

The CS_N release reaches its 25 registers in 2.10 to 2.32 ns on the three
seeds, against the new bound of 19.71 ns. The release runs were made
again from the release 1.3 commit, whose RTL differs from this one in
comments only: its netlist has the same cells, connections, parameters and
net names and differs in source line attributes, and seeds 2, 3 and 4 gave
the same bitstream configurations there ("Release 1.3 runs").

Placement of seed 3: `pnr-30-placement.png`.
