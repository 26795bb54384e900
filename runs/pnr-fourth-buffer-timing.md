# Fourth place and route: buffer timing

    make synth-pack && make pnr-run SEEDS=1

Run on a clean checkout of commit 6063649, with the same flow and options as
the earlier runs and no floorplan, after the shared buffer was brought to
155 to 170 MHz out of context and the lookup core side to 169 MHz. nextpnr
took 17 min 48 s and ended with an error on clk_core and clk_sram, so no
bitstream was packed.

| Clock | Target MHz | Third run | This run |
|---|---|---|---|
| rgmii_rxc[0] to [7] | 125 | 183.3 to 210.4 | met |
| spi_sck | 25 | 75.6 | 77.7 |
| clk_lookup | 93.75 | 106.1 | 102.8 |
| clk_sram | 150 | 162.9 | 147.7 |
| clk_core | 125 | 75.4 | 93.2 |

Utilization: 41,888 TRELLIS_COMB of 83,640, 32,138 TRELLIS_FF, 571
TRELLIS_RAMW, 107 DP16KD.

Both worst paths start at a reset level and spend most of their delay on the
route across the die:

    clk_core  Source buffer.free_fifo.rst_TRELLIS_FF_Q.Q   (the rst_core flop)
              ... lookup.engines[1].key_fifo.do_write ... lookup.engines[1].core.emit
              1.65 ns logic, 9.07 ns routing
    clk_sram  Source resets.far[1].level_TRELLIS_FF_Q.Q    (the SRAM A reset level)
              ... lookup.sram_a.grant0 ... lookup.engines[1].a_req_fifo.rgray CE
              1.12 ns logic, 5.65 ns routing

The lookup core used the core reset in its accept, deliver and key-ready
terms, and the SRAM controller used its reset level in the arbiter, so one
flop's net fed logic all over the die. Fix, made after the run: each takes
the reset into logic through a local flop (the reset a cycle late), which
the lookup testbench (77 checks) and the top-level testbench (361 checks)
pass with. clk_sram's drop from 162.9 to 147.7 MHz between the third and
this run has the same cause; it depends on where the placer puts the reset
flop.

Not run: seeds 2 to 4, hold, the crossing bounds, the bitstream. Placement:
`pnr-4-placement.png`.
