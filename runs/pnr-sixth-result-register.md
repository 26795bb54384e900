# Sixth place and route: registered result word

    make synth-pack && make pnr-run SEEDS=1

Run on a clean checkout of commit 165e449, with the same flow and options as
the earlier runs and no floorplan. This netlist registers the result FIFO's
output word in the lookup core side. nextpnr took 12 min 40 s and ended with
an error on clk_core only, so no bitstream was packed.

| Clock | Target MHz | Fifth run | This run |
|---|---|---|---|
| rgmii_rxc[0] to [7] | 125 | 166.7 to 198.1 | 183.3 to 216.6 |
| spi_sck | 25 | 69.5 | 77.9 |
| clk_lookup | 93.75 | 101.8 | 106.3 |
| clk_sram | 150 | 160.0 | 169.6 |
| clk_core | 125 | 92.4 | 98.9 |

Utilization: 41,840 TRELLIS_COMB of 83,640, 32,186 TRELLIS_FF, 571
TRELLIS_RAMW, 107 DP16KD.

The lookup core side no longer limits clk_core. Its worst path now starts in
the punt unit, 3.57 ns of logic and 6.55 ns of route, 10.12 ns against 8 ns;
the LUTs on it carry names that yosys merged from the receive MAC of port 4,
so the path was not traced further in this run.

    Source punt.sof_accept_..._TRELLIS_FF_Q.Q
    3.57 ns logic, 6.55 ns routing

Not done: a fix for this path, seeds 2 to 4, hold, the crossing bounds, the
bitstream. Placement: `pnr-6-placement.png`.
