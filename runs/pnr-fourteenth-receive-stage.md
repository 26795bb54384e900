# Fourteenth place and route: receive stage and port MAC register

    make synth-pack && make -j4 pnr-run SEEDS="1 2 3 4"

Run on a clean checkout of commit be10dad, with no floorplan, four seeds
side by side. Since the twelfth run each port registers its receive stream
twice (commit 24d7d78) and each egress unit registers the port MAC address
(be10dad). A run of commit 24d7d78 alone was started and stopped during
synthesis when the egress path of the twelfth run was traced, so it gave no
figure.

| Clock | Target MHz | Twelfth run, seed 3 | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| rgmii_rxc[0] to [7] | 125 | 184.8 to 204.5 | 172.7 to 210.0 | 182.0 to 209.1 | 183.0 to 198.9 | 166.0 to 207.5 |
| spi_sck | 25 | 73.6 | 70.9 | 76.8 | 73.0 | 77.4 |
| clk_lookup | 93.75 | 120.4 | 113.2 | 111.0 | 125.2 | 117.9 |
| clk_sram | 150 | 165.8 | 160.5 | **139.0** | 151.4 | 172.8 |
| clk_core | 125 | 126.2 | **120.9** | **114.7** | **121.5** | **112.1** |

All four seeds routed, in 5 to 10 minutes each, where the twelfth run lost
seed 1 to a router that slowed down without end. Utilization: 41,552
TRELLIS_COMB, 33,985 TRELLIS_FF, 107 DP16KD, 13 DCCA. No seed reported a
hold violation.

No seed meets clk_core, but the late endpoints are few and close: 11, 9, 1
and 63, up to 0.27, 0.72, 0.23 and 0.92 ns over. They are spread over
families that the earlier runs had already shown near the period: the
egress FIFO word (0.27 ns), the buffer's ingress push and count (0.22 ns),
the lookup core side (0.23 ns), and on seed 2 the parser's slot flag, whose
input comes from the buffer across the die:

    Source port[5].parser.out_reason_TRELLIS_FF_Q_DI_TRELLIS_FF_Q_2.Q
    setup  0.00  8.72 Source port[5].parser.frame_has_slot_..._TRELLIS_FF_Q_1.CE
    1.12 ns logic, 7.60 ns routing

Seed 4 fails on the lookup result FIFO's read side (18 endpoints, 0.92 ns)
and the parser key register (40 endpoints, 0.41 ns). Seed 2 misses clk_sram
by 0.53 ns on two SRAM A capture registers.

Decision: the design returns to the RTL of commit 86791f0, whose seed 3
meets every clock, and the committed seed becomes 3. The two register
stages stay in the history (commits 24d7d78 and be10dad) for the next
round of closure, which has to take the remaining families together.
Placement of seed 3: `pnr-14-placement.png`.
