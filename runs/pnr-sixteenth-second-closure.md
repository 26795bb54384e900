# Sixteenth place and route: every clock met on seed 3 with 0.55 ns on clk_core

    make synth-pack && make -j4 pnr-run SEEDS="1 2 3 4"
    make -j4 pnr-run SEEDS="1 2 3 4" PNR_PLACER=heap PNR_PREPLACE=flow/port_bands.py
    make pnr-run SEEDS=1 PNR_ROUTER=router2

Run on a staged tree of commit ed3c7f7 (the cross-die register stages, the
buffer's own register copy of the stream for its cell assembly, and the
parser's key register loading whenever it holds no waiting key), nine
nextpnr processes side by side on one netlist.

| Clock | Target MHz | 15th, static 4 | Static 1 | Static 2 | **Static 3** | Heap bands 1 | Heap bands 3 | Heap bands 4 | Router2, 1 |
|---|---|---|---|---|---|---|---|---|---|
| rgmii_rxc[0] to [7] | 125 | 164.3 to 215.1 | 187.5 to 219.5 | 172.6 to 220.1 | 172.2 to 213.4 | 164.9 to 230.0 | 184.9 to 217.0 | 183.9 to 217.0 | 166.9 to 198.9 |
| spi_sck | 25 | 73.1 | 74.3 | 75.8 | 72.6 | 78.8 | 74.1 | 78.2 | 64.1 |
| clk_lookup | 93.75 | 104.3 | 118.4 | 116.6 | 122.8 | 94.3 | **90.4** | **83.8** | 103.0 |
| clk_sram | 150 | 180.3 | 184.7 | 176.4 | 166.7 | **132.9** | 148.2 | 152.4 | 150.2 |
| clk_core | 125 | **124.2** | **103.8** | **115.2** | 134.3 | **107.9** | **121.3** | **116.7** | **96.8** |

Seed 3 of the static placer meets every clock. clk_core has 0.551 ns of
slack against the 0.4 ns aimed at, clk_sram 0.667 ns; the router reported
no hold violation, every register clock is a global net, every crossing is
within its bound (`crossings.txt`, 83 checks pass), and the bitstream
packed (`ecppack --compress`, 1,217,617 bytes, not committed). It placed in
6 min 23 s and routed in 12 min 37 s.

Static seed 4 stalled in the router (149,000 arcs left after 20 minutes,
36 s per thousand iterations) and was stopped. Router2 completed seed 1 in
3 min 26 s where router1 had stalled on it twice, but clk_core came out at
96.8 MHz against 103.8 with router1 on the same placement, so router1
stays. The analytic placer with the port bands of `flow/port_bands.py`
legalised without a stall, unlike the static placer with the same bands,
but lost clk_lookup on two seeds and clk_core on all three that routed;
its seed 2 stalled in the router. No region constraint is used.

The buffer's ingress, the parser's key register and the other families of
the fifteenth run are gone from every seed. Seeds 1 and 2 fail inside the
egress units only: the transmit FIFO's read enable and fill count (seed 1,
21 endpoints, up to 1.64 ns; seed 2, 7 endpoints, up to 0.68 ns). In both
the placer put a left port's FIFO block RAM on the right half of the die,
port 3's at X96 on seed 1, and the path ran out to it and back in one
cycle:

    Source side[0].tx[3].egress.ready_..._TRELLIS_FF_Q.Q          (29,69)
    routing  2.88  4.95 Net ..._Z[3] (30,68) -> (65,47)
    routing  2.70  7.83 Net side[0].tx[3].egress.fetch (65,47) -> (29,68)
    1.99 ns logic, 7.65 ns routing

In seed 3, and in the best seeds of the twelfth and fifteenth runs, the
eight FIFOs sat in one EBR row, the left ports' on the left half and the
right ports' on the right half. `flow/egress_ebr.py` binds them so, in row
46, and leaves every other cell to the placer; the seventeenth run tries
it.

Placement of seed 3: `pnr-16-placement.png`.
