Floorplan
=========

The LFE5U-85F is 126 tiles wide and 95 tiles high. In nextpnr's coordinates,
which this document uses, x grows to the right and y grows downward, so row
0 is the top edge. The pins fix the outline of the floorplan: the four PHYs
of ports 0 to 3 on the left side, the four of ports 4 to 7 on the right,
SRAM A along the top and SRAM B in the two bottom corners. Everything inside
is left to the placer, apart from the eight transmit FIFO block RAMs and the
bands of the SRAM read registers, and the design is built so that it does
not depend on where the placer puts a unit: every signal between a port unit and a central unit is registered at
both ends (Unit interfaces, Cross-die register stages).

The figures below come from the routed design of release 1.2 on the
committed seed, 3, written by ``flow/floorplan_report.py`` into
``floorplan.txt`` beside each seed's results. The README names the run.
Other seeds place the units differently; the pins, the clock resources and
the transmit FIFO sites are the same on every seed.

Pins by side
------------

=======  ==========  =============================================================
Side     Banks       Pins
=======  ==========  =============================================================
left     7, 6        PHY 0 and 1 (bank 7), PHY 2 and 3 (bank 6, rows 47 to 74),
                     reference clock, reset, MDC and MDIO (bank 7), SRAM B address
                     13:8 and data 17:0 (bank 6, rows 77 to 92)
top      0, 1        SRAM A: data 17:0 and address 9:0 (bank 0), clock, control,
                     address 19:10 and data 35:18 (bank 1)
right    2, 3        PHY 4 and 5 and the SPI pins (bank 2), PHY 6 and 7 (bank 3,
                     rows 47 to 74), SRAM B address 19:14 and data 35:18 (bank 3,
                     rows 77 to 92)
bottom   4           SRAM B clock, control and address 7:0
=======  ==========  =============================================================

The pin and bank plan gives every ball. Each receive clock enters on a PCLKT
ball of its own bank and the SPI clock on GR_PCLK2_0.

Clocks
------

The PLL is the EHXPLLL in the upper left corner (EHXPLL_UL, tile X1/Y4),
next to the reference clock input ULC_GPLL0T_IN on ball C2. Its four outputs
(clk_core, clk_lookup, clk_sram, clk_txc) enter the primary clock network
through the DCCA at the top centre (X67/Y0: TDCC0, TDCC3, TDCC1 and TDCC4).
The eight receive clocks and the SPI clock use the DCCA of their own side,
X3/Y46 for ports 0 to 3 and X123/Y46 for ports 4 to 7 and SPI. That is 13
global clocks, and every register clock is one of them.

Units
-----

On the committed seed the receive MACs sit against their pins, and the
egress units form a band across the upper half of the die, over the EBR row
that holds their transmit FIFOs. The buffer fills the left half from top to
bottom with the data blocks of EBR rows 22, 46 and 70. The parsers and the
lookup end of their key stages sit in the lower corners, ports 0 to 3 on the
left and 4 to 7 on the right, and the lookup unit between them in the lower
middle, with the top-level table and the filter stage beside it. The host
unit takes the right half of the middle, and its counter block sits in EBR
row 46 between the egress band and the lookup unit. The punt unit sits
between the buffer and the egress band.

5th to 95th percentile of the tiles of each unit's logic cells:

==============  ======  ========  ========
Unit            Cells   Columns   Rows
==============  ======  ========  ========
receive MAC      3,186  2-123     29-63
parser           6,815  14-112    61-90
lookup          11,011  45-98     55-87
SRAM control     1,373  14-115    7-87
buffer          25,995  10-63     4-86
egress          12,544  12-108    18-48
punt             2,717  33-73     15-49
host            13,538  63-119    15-88
==============  ======  ========  ========

The receive MACs' range spans both sides; each port's own cells lie within
about 15 columns of its pins. The SRAM controllers sit with the lookup unit,
so their read path crosses the die from SRAM A's pads on the top edge. It
is split over two cycles by the bands of the pre-place script (Constraints).
The first fabric register behind each read capture is a median of 27 tiles
from its nearest SRAM A pad and at most 44; for SRAM B, whose pins are split
over both bottom corners, a median of 20 and at most 33. clk_sram met its
period with 1.29 ns to spare on the committed seed.

Cross-die register stages
-------------------------

Centres of the stage registers on the committed seed, in tiles:

=============================  ===============  ===============
Stage                          Ports 0 to 3     Ports 4 to 7
=============================  ===============  ===============
receive stream, buffer copies  (12, 43)         (62, 39)
receive stream, band           (14, 64)         (108, 63)
slot, band                     (28, 74)         (53, 84)
class, middle                  (30, 75)         (48, 83)
key stage, lookup end          (28, 71)         (101, 77)
read bus copy                  (54, 25)         (68, 24)
=============================  ===============  ===============

The result registers sit at (52, 66), between the lookup unit and the
buffer's retirement logic. The read bus copies each sit between the
buffer's output register and the four egress units that they feed. The
egress ready register carries no name that the report can find after
synthesis, so its place is not given.

Block RAM
---------

The die has four block RAM rows (rows 22, 46, 70 and 82). The design uses
107 of the 208 DP16KD.

=======================================  =====  ===========  ==========
Memory                                   EBR    Columns      Rows
=======================================  =====  ===========  ==========
buffer cell data, 8 groups of 8             64  4-120        22, 46, 70
buffer descriptor queues                     9  15-69        46
buffer link memories, reader and walker      6  8-49         46, 70
buffer free FIFO                             3  40-44        70
buffer reference counts                      1  37           46
top-level table, 4 banks of 2                8  69-84        70
transmit FIFOs                               8  22-84        46
punt memory and host transmit memory         5  55-82        22, 46
host counters and SPI ring                   3  64-87        22, 46
=======================================  =====  ===========  ==========

``flow/preplace.py`` binds each transmit FIFO to the site of row 46 nearest a fixed
column, 22, 26, 29 and 33 for ports 0 to 3 and 73, 77, 80 and 84 for ports
4 to 7, so each FIFO sits on the half of the die of its port. Left free, the
placer put a left port's FIFO on the right half on two seeds of the
sixteenth run, and the FIFO's read enable and fill count then crossed the
die twice in one cycle.

Constraints
-----------

The same script keeps the two registers between each SRAM read capture cell
and the engines' return FIFO in bands. The first is kept within 32 rows and
20 columns of its pad, and the transfer register in the middle band (rows
32 to 63), between its pad's column and the engines' usual column (72) and
10 columns beyond. Left free, the placer put both registers at one end of
the path, and one clk_sram cycle held a route across the die with no logic
in it (twenty-seventh run). Fixed regions for SRAM A alone moved the engines
and the crossing to SRAM B and stalled the router on one seed
(twenty-eighth run).

Apart from the pins in ``constraints/mfib.lpf``, the transmit FIFO sites and
the SRAM read register bands, no region or location constraint is used, and
the static placer and router1 are used. The trials are recorded in
``runs/``:

* regions for every unit, and bands for the port units, both with the
  static placer, whose legaliser stalled;
* block RAM sites for every memory, which made the worst path longer;
* the port bands with the analytic placer, which legalised but lost
  clk_lookup and clk_core on every seed, and the analytic placer alone,
  which lost every clock against the static placer;
* the SRAM capture registers kept within three tiles of their pads, which
  moved clk_sram's long route to the next register and failed clk_sram on
  more seeds, and fixed regions for both registers of SRAM A, which moved
  the engines and the long route to SRAM B;
* router2, which completed the seeds on which router1 stalled, at a lower
  clk_core.

Field upgrade
-------------

Release 1.1 adds the TTL and scope filters, and they sit where the
specification puts them, in the lookup unit's core side on clk_core, with no
new clock crossing. The lookup unit grew by 7.9% in LUT4 and 8.4% in
flip-flops, and the engines and egress units not at all (``make
unit-sizes``). The release keeps the pins and the LPF, the PLL and its four
outputs, the 13 global clocks, the transmit FIFO sites, the static placer
and router1, and the cross-die register stages with their rule. It adds
stages under the same rule: the filter register buses from the host, the
key take reports from the two core sides, the filter's counter events to the
host, and the host's counter read address into its counter block.

The new logic moved the placement. The counter block moved down beside the
lookup unit, the result registers moved left, and the key take from the
lookup core to the key stages became the late path on two seeds until the
take started from flops. On the committed seed clk_core has 0.565 ns of
slack and clk_sram 0.80 ns, against 0.366 and 0.81 ns in release 1.0
(twenty-second to twenty-fifth runs).

Release 1.2 changes no pin, clock or PLL setting. Its changes to the key
stage, the buffer's refusal counts and hold queue, the host's counter block
and the punt unit's host transmit start moved the placement enough that the
SRAM read path, which met clk_sram on the committed seed of release 1.1,
crossed the die in one cycle and missed clk_sram on two seeds of four, and the bands above
were added. On the committed seed clk_core has 0.763 ns of slack and
clk_sram 1.285 ns (twenty-ninth run).
