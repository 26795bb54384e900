# Twenty-first place and route: the release, every clock met on seeds 1, 3 and 4

    make venv && make pnr-seeds        # clean checkout of commit 391531c
    make venv && make pnr              # clean checkout of commit 391531c, seed 4
    make venv && make pnr              # clean checkout of commit 29c25a5, seed 3

The release netlist: the cross-die register stages, the egress FIFO read
decided a cycle ahead into a two-word queue, the drain idle flags behind
their sets, the registered punt queued flag, and `flow/preplace.py` binding
the transmit FIFOs by side. yosys wrote the same netlist in both checkouts
(MD5 65b3340a...). Each command ran from an empty `build/` beside the other
release runs, four nextpnr processes for `make pnr-seeds` and one for
`make pnr`.

| Clock | Target MHz | 20th, b 4 | Seed 1 | Seed 2 | **Seed 3** | Seed 4 |
|---|---|---|---|---|---|---|
| rgmii_rxc[0] to [7] | 125 | 173.0 lowest | 181.4 to 209.1 | 157.1 to 216.6 | 165.8 to 195.5 | 166.7 to 207.6 |
| spi_sck | 25 | 77.9 | 72.1 | 77.4 | 76.0 | 75.4 |
| clk_lookup | 93.75 | 117.0 | 126.5 | 121.6 | 117.3 | 110.5 |
| clk_sram | 150 | 158.9 | 173.6 | **143.2** | 170.7 | 152.0 |
| clk_core | 125 | 126.4 | 129.1 | 131.9 | 131.0 | 126.7 |
| clk_core slack, ns | | 0.091 | 0.254 | 0.416 | 0.366 | 0.110 |

Seeds 1, 3 and 4 meet every clock: no hold violation, every register clock
on a global net, all 68 crossing checks within their bounds, and the
bitstream packed (1,223,441 bytes on seed 3, not committed). Seed 2 misses
clk_sram by 0.32 ns at one endpoint, SRAM A's transfer register behind the
capture registers:

    0.315 clk_sram     lookup.sram_a.xfer_data_TRELLIS_FF_Q_4.M

Placement took 5 min 54 s to 6 min 39 s and routing 4 min 42 s to 5 min 55 s
per seed; `make pnr-seeds` took 25 min 35 s in all, with synthesis.

The committed seed was 4 in commit 391531c, where `make pnr` met every
clock with 0.110 ns on clk_core. Seed 3 has 0.366 ns, so commit 29c25a5
commits seed 3, and `make pnr` on a clean checkout of that commit
reproduced seed 3 of this run: the same netlist, the same placement and
routing checksums (0x001ebb40, 0x93d2c522) and the same bitstream byte for
byte. Neither reaches the 0.4 ns aimed at on
clk_core for the field upgrade; seed 2 does (0.416 ns) but misses clk_sram.

Placement of seed 3: `pnr-21-placement.png`; where each unit, stage and
block RAM sits is in the floorplan document.
