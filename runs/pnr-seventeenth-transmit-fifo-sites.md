# Seventeenth and eighteenth place and route: transmit FIFO sites

    make synth-pack
    make -j4 pnr-run SEEDS="1 2 3 4" PNR_PREPLACE=flow/egress_ebr.py
    make -j4 pnr-run SEEDS="1 2 3 4"

The seventeenth run placed one netlist both ways, with the eight transmit
FIFOs bound by side (`flow/egress_ebr.py`, since renamed
`flow/preplace.py`) and without. Its tree was commit 4900d40 with the punt
unit's read gated by `head_valid_q`, a form that was replaced before the
next commit. The eighteenth run is a clean clone of commit 08855c0, whose
punt read compares the two descriptor pointers, with the FIFOs bound. No
seed reported a hold violation.

| Clock | Target | 17th bound 1 | 2 | 3 | 4 | 17th free 1 | 2 | 3 | 4 | 18th bound 1 | 2 | 3 | 4 |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| rgmii_rxc (lowest) | 125 | 187.7 | 165.8 | 190.7 | 180.0 | 174.3 | 186.4 | 172.8 | 166.2 | 179.2 | 163.7 | 177.3 | 188.1 |
| spi_sck | 25 | 72.7 | 75.4 | 77.5 | 75.3 | 77.5 | 73.8 | 74.2 | 74.7 | 74.9 | 73.1 | 70.4 | 75.7 |
| clk_lookup | 93.75 | 117.9 | 120.7 | 117.0 | 129.1 | 122.7 | 120.1 | 133.4 | 112.1 | 126.2 | 117.1 | 119.5 | 120.9 |
| clk_sram | 150 | 176.4 | **128.3** | **134.1** | **129.0** | 170.2 | 151.3 | 173.0 | 172.8 | 179.5 | **134.7** | **142.3** | 171.2 |
| clk_core | 125 | **122.1** | 128.6 | **124.1** | 132.3 | **123.1** | **119.3** | **120.7** | **120.7** | **122.0** | **117.0** | **110.6** | **116.1** |

Binding the FIFOs raised clk_core on two seeds of four (128.6 and 132.3
against at most 123.1 without), but on those seeds clk_sram failed: the
first fabric register behind SRAM A's read capture was placed across the
die from its pads,

    Source dq[1].pad_a$IOL.INFF                                  (6,0)
    routing  7.25  7.75 Net lookup.sram_a.capture[1] (6,0) -> (100,72)
    setup    0.00  7.75 Source lookup.sram_a.near_capture_TRELLIS_FF_Q.M

so `flow/preplace.py` now also keeps each of the 72 capture registers
within three tiles of its pad. That is the only other location constraint.

Without the binding every seed failed clk_core by 0.13 to 0.38 ns, and the
late endpoints moved among small families: the egress units' fill count
and last-word flag, the lookup drain's done flag (two 32-bit OR trees, one
from each engine), the buffer's hold queue. With the binding on the
eighteenth run the egress families remained, now inside a unit whose
FIFO sits near it: the transmit sequence's word hand-over (`word_done`)
fed the FIFO read enable and the fill count in the same cycle, so the
egress logic stretched between its FIFO and its pins,

    Source side[1].tx[6].egress...                               (116,48)
    routing  1.46  5.25 Net ... (106,48) -> (82,48)
    routing  1.64  7.07 Net side[1].tx[6].egress.fetch (82,48) -> (120,48)

and on seed 4 the punt unit's new descriptor compare reached the punt
memory's read address (12 endpoints, 0.44 ns).

Fixes for the nineteenth run, each from a traced path: the egress reads its
FIFO into a two-word queue, and a read starts only when the queue has room
counting the read in flight, so the read enable and fill count see flops
only; the egress's write enable and last-word mark are flops kept beside
the remaining count; the punt unit's queued flag is a flop taken from the
next descriptor pointers; each engine's drain idle flag is a flop taken from
the next drain set. The host unit's counters are not in any late family of
the fifteenth to eighteenth runs (one endpoint of the host's write data on
one seed), so they stay in flip-flops.

Placements: seventeenth run, bound, seed 4, `pnr-17-placement.png`;
eighteenth run, seed 1, `pnr-18-placement.png`.
