# Third place and route: registered key pick

    make synth-pack && make pnr-run SEEDS=1

Run on a clean checkout of commit 334bf08, with the same flow and options as
the earlier runs and no floorplan. This netlist registers the lookup
arbiter's pick as a candidate before the key FIFO write. nextpnr ended with
an error on clk_core, so no bitstream was packed.

| Clock | Target MHz | Second run | This run |
|---|---|---|---|
| rgmii_rxc[0] to [7] | 125 | 176.0 to 213.8 | 183.3 to 210.4 |
| spi_sck | 25 | 75.4 | 75.6 |
| clk_lookup | 93.75 | 106.8 | 106.1 |
| clk_sram | 150 | 165.1 | 162.9 |
| clk_core | 125 | 61.1 | 75.4 |

Utilization: 42,109 TRELLIS_COMB of 83,640, 31,527 TRELLIS_FF, 571
TRELLIS_RAMW, 107 DP16KD.

The lookup arbiter no longer limits clk_core. The worst path now runs inside
the shared buffer and out to the punt path, from a port's frame register
through the dequeue fetch and the retirement-ready logic to the punt unit's
`send_first`, with 2.56 ns of logic and 10.70 ns of route:

    Source buffer.port_frame_TRELLIS_FF_Q_3.Q
    ...
    Sink   punt.send_first_..._TRELLIS_FF_Q.DI
    2.56 ns logic, 10.70 ns routing

The route dominates: without a floorplan the buffer's control and the punt
unit sit far apart. The buffer's own out-of-context figure (125.1 MHz against
167) says its logic is too deep as well. Both are being worked on; the
lookup core side has since been brought to 169.4 MHz out of context.

Not run: seeds 2 to 4, hold (no analysis in this nextpnr), the crossing
bounds, the bitstream. Placement: `pnr-3-placement.png`.
