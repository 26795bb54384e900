# Nineteenth place and route: capture registers beside their pads

    make synth-pack
    make -j4 pnr-run SEEDS="1 2 3 4"
    make -j4 pnr-run SEEDS="1 2 3 4" PNR_PREPLACE=

Run on a staged tree of commit 237dd10 (its RTL is commit a222be1: the
egress FIFO queue, the registered punt queued flag and drain idle flags),
with `flow/preplace.py` as committed there (transmit FIFOs bound by side,
SRAM capture registers kept within three tiles of their pads) and without
any pre-place script, eight nextpnr processes side by side.

| Clock | Target | 17th, bound 4 | Pre-place 1 | 2 | 3 | 4 | None 1 | None 4 |
|---|---|---|---|---|---|---|---|---|
| rgmii_rxc (lowest) | 125 | 180.0 | 173.0 | 173.5 | 183.5 | 172.4 | 172.7 | 182.2 |
| spi_sck | 25 | 75.3 | 78.7 | 77.0 | 74.5 | 77.3 | 78.0 | 77.8 |
| clk_lookup | 93.75 | 129.1 | 122.6 | 117.5 | 121.8 | 104.8 | 126.8 | 108.5 |
| clk_sram | 150 | **129.0** | **148.6** | **128.6** | 170.3 | **132.3** | 187.3 | 166.1 |
| clk_core | 125 | 132.3 | **118.7** | **122.8** | **123.1** | **127.6** | **121.6** | **107.5** |

Seeds 2 and 3 without a pre-place script stalled in the router and were
stopped. No seed reported a hold violation.

Keeping the capture registers beside their pads did not help clk_sram: the
long route moved one register on, from the capture register to the
transfer register beside the engines' return FIFOs, which the placer put
in the lower right of the die on seeds 2 and 4,

    Source lookup.sram_a.near_capture_TRELLIS_FF_Q_13.Q          (23,3)
    routing  7.38  7.77 Net lookup.sram_a.near_capture[14] (23,3) -> (110,85)

With the transmit FIFOs bound, the lookup unit and its SRAM controllers
were placed in the lower half on those seeds, away from SRAM A on the top
edge; without the binding, clk_sram passed. The egress units still failed
on the fill count where the FIFO block RAM and the transmit sequence were
apart (seed 4 without a pre-place script: 19 endpoints), because the read
enable was still decided and used in one cycle. The next run decides the
read a cycle before the block RAM reads, so the enable is a flop, and tries
three pre-place choices side by side: none, the FIFO binding alone, and
both constraints.

Placement of seed 3 with the pre-place script: `pnr-19-placement.png`.
