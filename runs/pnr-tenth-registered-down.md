# Tenth place and route: registered down level

    make synth-pack && make -j4 pnr-run SEEDS="1 2 3 4"

Run on a clean checkout of commit ee34528, with no floorplan, four seeds
side by side. Since the ninth run the lookup core's down level is a
register.

| Clock | Target MHz | Ninth run, seeds 2 to 4 | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|
| rgmii_rxc[0] to [7] | 125 | 164.3 to 217.5 | 179.4 to 212.4 | 180.2 to 201.5 | 185.8 to 217.3 |
| spi_sck | 25 | 73.7 to 74.2 | 76.0 | 76.3 | 71.2 |
| clk_lookup | 93.75 | 120.0 to 125.4 | 116.4 | 112.9 | 120.9 |
| clk_sram | 150 | 150.6 to 162.6 | 170.0 | 154.7 | 179.1 |
| clk_core | 125 | 97.0 to 118.3 | **122.9** | **105.0** | **112.3** |

Seed 4 had routed about half of its arcs after 25 minutes, each thousand
iterations slower than the last, and was stopped. Utilization: 41,599
TRELLIS_COMB, 33,304 TRELLIS_FF, 107 DP16KD. No seed reported a hold
violation.

The lookup families are gone from every seed. What is left differs by seed:

- Seed 1 has five late endpoints, all bits of a transmit byte counter: the
  egress event of port 1 crosses the die into the 64-bit carry chain of
  `mfib_host_counters` (2.68 ns of logic, 5.46 ns of route, 8.14 ns). The
  counters now register their transmit events first (commit 86791f0).
- Seeds 2 and 3 fail on the host's command decode (67 and 63 endpoints, up
  to 1.52 ns over). The host partition's reset flop sits in the reset
  controller beside the reset pin, and its level gates clock enables in
  the host, about 90 columns away:

      Source host.table_queue.sync_rst.d_TRELLIS_FF_Q.Q
      routing  4.00  4.40 Net rst_host (19,24) -> (108,25)
      ...
      setup    0.00  9.52 Source host.reg_addr_TRELLIS_FF_Q_11.CE
      1.12 ns logic, 8.41 ns routing

  The host now takes the reset through a synchronizer of its own (commit
  62be976). The smaller families on these seeds are the buffer's `rn_go`
  and ingress count (up to 0.59 ns) and the lookup drain flag (0.27 ns).

Not done: seed 4, and the bitstream (clk_core fails). Placement of seed 1:
`pnr-10-placement.png`.
