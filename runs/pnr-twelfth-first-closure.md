# Twelfth place and route: every clock met on seed 3

    make synth-pack && make -j4 pnr-run SEEDS="1 2 3 4"

Run on a clean checkout of commit 86791f0, with no floorplan, four seeds
side by side. Since the eleventh run the host counters register their
transmit events. Seed 3 meets every clock with no hold violation, and its
bitstream packed (`ecppack --compress`, 1,207,672 bytes, not committed).

| Clock | Target MHz | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| rgmii_rxc[0] to [7] | 125 | 187.6 to 223.6 | 184.8 to 204.5 | 180.4 to 221.7 |
| spi_sck | 25 | 76.2 | 73.6 | 74.9 |
| clk_lookup | 93.75 | 126.0 | 120.4 | 122.6 |
| clk_sram | 150 | **139.3** | 165.8 | **148.0** |
| clk_core | 125 | **99.3** | 126.2 | **116.4** |

Seed 1 had routed only half of its arcs after 15 minutes, each thousand
iterations slower than the one before, and was stopped, as in the ninth
run. Seed 3 placed in 6 min 4 s and routed in 6 min 57 s. Utilization:
41,543 TRELLIS_COMB of 83,640, 33,361 TRELLIS_FF, 107 DP16KD, 13 DCCA. No
seed reported a hold violation, and every register clock is a global net.

The worst clk_core path of seed 3 has 0.07 ns of slack. It starts at a
receive MAC's start-of-frame and ends in the buffer's ingress byte count,
the family that commit 24d7d78 registers:

    Source port[5].rx_mac.out_sop_TRELLIS_FF_Q.Q
    setup  0.00  7.93 Source buffer.in_bytes_TRELLIS_FF_Q_43.DI
    1.98 ns logic, 5.95 ns routing

The failing seeds show what is still close to the period. Seed 2 fails on
port 0's egress rewrite (28 endpoints, up to 2.07 ns over), whose path
runs from the host's PORT_MAC registers on the right of the die to the
egress on the left, 8.59 ns of route; commit be10dad registers the address
in each egress. Seed 4 fails on the same egress family (0.59 ns) and on the
buffer's ingress (`soon_go`, `ig_push`, `in_bytes`, up to 0.45 ns). Both
miss clk_sram by one endpoint in SRAM A's capture path (0.51 and 0.09 ns).

The longest routed crossing nets of seed 3, as nextpnr lists them: clk_core
to clk_lookup 2.23 ns, clk_lookup to clk_core 2.58 ns, clk_sram to clk_core
2.29 ns, spi_sck to clk_core 2.38 ns, every receive clock to clk_core 1.11
to 1.38 ns. They were not compared with the bounds of the clock and reset
plan.

Placement of seed 3: `pnr-12-placement.png`.

## Reproduced with make pnr

    make pnr

After the return to this RTL (commit 389a9d9, committed seed 3), `make pnr`
ran on a checkout of commit 2025eec carrying the two RTL files of 86791f0
and `PNR_SEED` 3, the content that 389a9d9 commits. yosys wrote a netlist
identical to this run's (same MD5), nextpnr reported the same placement and
routing checksums (0xa8b67531, 0xa233103c) and the same figures, all 24
crossings passed the period check, and the bitstream was identical byte for
byte.
