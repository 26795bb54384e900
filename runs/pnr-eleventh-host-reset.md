# Eleventh place and route: host reset synchronizer

    make synth-pack && make -j4 pnr-run SEEDS="1 2 3 4"

Run on a clean checkout of commit 62be976, with no floorplan, four seeds
side by side. Since the tenth run the host unit takes its reset through a
synchronizer of its own. All four seeds routed, in 5 to 12 minutes each.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| rgmii_rxc[0] to [7] | 125 | 182.7 to 217.3 | 176.6 to 212.1 | 175.1 to 219.3 | 177.2 to 215.4 |
| spi_sck | 25 | 75.4 | 77.9 | 77.7 | 75.3 |
| clk_lookup | 93.75 | 124.0 | 120.7 | 130.2 | 120.0 |
| clk_sram | 150 | **149.4** | 166.1 | **148.0** | 154.9 |
| clk_core | 125 | **111.4** | **113.8** | **115.8** | **106.6** |

Utilization: 41,584 TRELLIS_COMB, 33,265 TRELLIS_FF, 107 DP16KD, 13 DCCA.
No seed reported a hold violation.

The host family is gone from every seed. What fails now differs by seed,
each with 21 to 60 late clk_core endpoints, and two seeds miss clk_sram by
one endpoint each (0.03 and 0.09 ns, in the SRAM A capture and transfer
registers):

| Seed | Worst family | Over |
|---|---|---|
| 1 | lookup core side, key FIFO write to the held flag and the context test | 0.98 ns |
| 2 | buffer ingress, a receive MAC's end-of-frame straight into `ig_eop_write` | 0.79 ns |
| 3 | egress unit of port 1, its FIFO word logic spread over 70 columns | 0.64 ns |
| 4 | buffer ingress byte count (`in_bytes`, `ig_fits`) | 1.38 ns |

The worst path of seed 2 shows the cause of the ingress families:

    Source port[6].rx_mac.out_eop.Q
    routing  4.36  4.75 Net rx_eop[6] (97,21) -> (50,69)
    ...
    setup    0.00  8.79 Source buffer.drain_done_q.DI
    1.12 ns logic, 7.67 ns routing

The receive stream reached the buffer's ingress logic without a register
between the band and the middle of the die. The transmit counters were
already registered in commit 86791f0, which this run did not contain; the
receive stream is registered for the buffer in commit 24d7d78.

Not done: the bitstream (no seed met every clock). Placement of seed 2:
`pnr-11-placement.png`.
