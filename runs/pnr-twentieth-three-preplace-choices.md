# Twentieth place and route: three pre-place choices side by side

    make synth-pack
    make -j4 pnr-run SEEDS="1 2 3 4" PNR_PREPLACE=                     # a
    make -j4 pnr-run SEEDS="1 2 3 4" PNR_PREPLACE=<FIFO binding only>  # b
    make -j4 pnr-run SEEDS="1 2 3 4"                                   # c

Run on a staged tree of commit e7f4469, whose egress unit decides each FIFO
read a cycle before the block RAM reads it, twelve nextpnr processes side by
side on one netlist. Choice c is `flow/preplace.py` of that commit (FIFOs
bound, capture registers beside their pads); b is the same script without
the capture part, which commit c6c6302 made `flow/preplace.py`. No seed
reported a hold violation.

| Clock | Target | 19th, pre-place 3 | a 2 | a 4 | b 1 | b 2 | b 3 | **b 4** | c 1 | c 3 | c 4 |
|---|---|---|---|---|---|---|---|---|---|---|---|
| rgmii_rxc (lowest) | 125 | 183.5 | 166.4 | 185.6 | 175.5 | 190.0 | 166.5 | 173.0 | 181.0 | 168.6 | 174.6 |
| spi_sck | 25 | 74.5 | 80.2 | 73.6 | 78.7 | 75.1 | 80.9 | 77.9 | 77.9 | 80.9 | 76.3 |
| clk_lookup | 93.75 | 121.8 | 124.0 | 115.6 | 125.1 | 127.5 | 119.6 | 117.0 | 123.6 | 117.0 | 111.6 |
| clk_sram | 150 | 170.3 | 152.7 | 173.5 | 168.2 | 153.8 | 157.9 | 158.9 | 188.3 | **123.9** | **139.4** |
| clk_core | 125 | **123.1** | **109.9** | **114.9** | **123.4** | **118.2** | **113.8** | 126.4 | **123.9** | **116.4** | **118.9** |

Seeds 1 and 3 of choice a stalled in the router, and seed 2 of choice c did
not leave the static placer in 25 minutes; all three were stopped.

Seed 4 of choice b meets every clock, clk_core with 0.09 ns of slack. The
egress families are gone from every seed. What is left on clk_core is
almost only the lookup drain: the nineteenth run's change took each
engine's idle flag from the next drain set, and synthesis folded that
32-bit logic into the outstanding and held logic of the engine, so the
clock enables of those registers came late (b 1 to 3: 5, 18 and 32
endpoints, up to 0.78 ns; a 2: 62 endpoints, 1.10 ns). Choice c failed
clk_sram again on the transfer register behind the capture registers.

Decision: the pre-place script binds the transmit FIFOs only (choice b),
and the committed seed is 4. The drain's idle flag is now a flop behind the
set itself, and the done flag is held low for two cycles after a start
(commit c6c6302). The release runs take that commit's successor.

Placement of b 4: `pnr-20-placement.png`.
