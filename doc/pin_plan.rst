Pin and bank plan
=================

The router uses 228 of the 259 user pins of the LFE5U-85F-8BG554. Every
bank that carries a design pin runs at 2.5 V, and every pin is LVCMOS25. The
four PHYs of ports 0 to 3 sit on the left side (banks 7 and 6), the four of
ports 4 to 7 on the right side (banks 2 and 3), SRAM A along the top (banks
0 and 1) and SRAM B on the bottom bank and the lowest balls of the two side
banks next to it.

Bank use
--------

====  ======  =====  ====  ===============================================
Bank  Side    Balls  Used  Contents
====  ======  =====  ====  ===============================================
0     top     32     27    SRAM A data 17:0, address 9:0
1     top     40     35    SRAM A clock and control, address 19:10,
                           data 35:18
2     right   32     28    PHY 4 and 5, host SPI
3     right   48     48    PHY 6 and 7 (rows 47 to 74), SRAM B address
                           19:14 and data 35:18 (rows 77 to 92)
4     bottom  14     14    SRAM B clock, control and address 7:0
6     left    48     48    PHY 2 and 3 (rows 47 to 74), SRAM B address
                           13:8 and data 17:0 (rows 77 to 92)
7     left    32     28    PHY 0 and 1, reference clock, reset, MDC, MDIO
8     bottom  13     0     configuration flash
====  ======  =====  ====  ===============================================

The pins come to 96 for the eight RGMII ports (12 each), 62 for each SRAM
bank and 8 others (reference clock, reset, MDC, MDIO and four SPI pins). The
requirements estimate 236 pins with 66 per SRAM. The difference is that the
byte-write enables, clock enable, mode and sleep pins of each SRAM are tied on
the board, because byte writes are never used.

The spare balls are the clock-capable balls of banks 0 and 1 (A2, A12, B11,
C11, E11 in bank 0 and A24, C13, C14, D13, E13 in bank 1), C23, C24, C25 and
C26 in bank 2, and B1, B3, C1 and D3 in bank 7. They are kept free so a later
change can still bring a clock into the top side.

Clock pins
----------

Each RGMII receive clock enters on a PCLKT ball of its own bank, so it
reaches the primary clock network without fabric routing.

================  =====  ====  ===============
Signal            Ball   Bank  Function
================  =====  ====  ===============
clk_ref           C2     7     ULC_GPLL0T_IN
rgmii_rxc[0]      N6     7     PCLKT7_0
rgmii_rxc[1]      K4     7     PCLKT7_1
rgmii_rxc[2]      H2     6     PCLKT6_0
rgmii_rxc[3]      H3     6     PCLKT6_1
rgmii_rxc[4]      N21    2     PCLKT2_0
rgmii_rxc[5]      K23    2     PCLKT2_1
rgmii_rxc[6]      H25    3     PCLKT3_0
rgmii_rxc[7]      H24    3     PCLKT3_1
spi_sck           M21    2     GR_PCLK2_0
================  =====  ====  ===============

The reference clock drives the PLL through the dedicated ULC_GPLL0T_IN input.
Both PCLKT balls of bank 2 carry receive clocks, so the SPI clock takes
GR_PCLK2_0, a general routing clock input of the same bank.

Drive and slew
--------------

==================================  =====  =====  ========
Signals                             Drive  Slew   Pull
==================================  =====  =====  ========
rgmii_txc, rgmii_tx_ctl, rgmii_txd  8 mA   fast
sram_*_clk                          12 mA  fast
other SRAM outputs and sram_*_dq    8 mA   fast
mdc                                 4 mA   slow
mdio                                4 mA   slow   up
spi_miso                            8 mA   slow
rst_n, spi_cs_n                                   up
other inputs                                      default
==================================  =====  =====  ========

nextpnr-ecp5 warns "Trellis limitation: DRIVE can only be set on 3V3 IO
pins" and does not program the drive strengths above for LVCMOS25, so the
bitstream carries the default drive of the bank until the tools support it.
The LPF keeps the values so that the pin list stays complete.

The pull-up on spi_cs_n holds the sck domain in reset while no host is
connected. The pull-up on mdio is weak and does not replace the board
pull-up that clause 22 management needs.

Unmet requirement
-----------------

The requirements place SRAM B on the bottom side. That side has 27 pins,
the 14 general-purpose pins of bank 4 and the 13 configuration pins of
bank 8, against 62 for SRAM B, and no SRAM of the needed width fits (a x18
part needs about 44 pins and twice the reads). SRAM B therefore takes all of
bank 4 and the lowest 24 balls of banks 6 and 3 (rows 77 to 92), the balls
nearest the two bottom corners. The requirement stays in the known issues.

Pin list
--------

``constraints/pins.csv`` is the pin table of record, and
``flow/gen_lpf.py`` generates ``constraints/mfib.lpf`` from it and from the
clock table ``constraints/clocks.csv`` (``make lpf``). Function is the
special function of the ball where it has one.

.. csv-table::
   :file: ../constraints/pins.csv
   :header-rows: 1

Checks
------

The lint step runs ``flow/pincheck.py``, which reads the LPF, the ports of
``mfib_top`` and the package and bank data of the Trellis database
(``iodb.json``) and fails on any of the following:

* a ball that is not in the CABGA554, or one ball given to two ports,
* a port that is not located exactly once, or a location for a name that is
  not a port,
* a pin outside its planned bank, a receive clock off its PCLKT ball, the
  reference clock off ULC_GPLL0T_IN, SPI SCK on a ball that is not clock
  capable, or a ball of bank 8,
* a pin without LVCMOS25, or an output or bidirectional pin without DRIVE and
  SLEWRATE,
* a clock without its FREQUENCY, or with another value than the one below,
* a statement that it cannot parse.

========================  =====  =========
Clock                     Kind   MHz
========================  =====  =========
clk_ref                   port   25
rgmii_rxc[0] to [7]       port   125
spi_sck                   port   25
clk_core                  net    125
clk_lookup                net    93.75
clk_sram                  net    150
clk_txc                   net    125
========================  =====  =========

The lint step also checks that the committed LPF equals the generator's
output, and that pincheck rejects each bad case in
``tests/cases/pins_*.txt``. A case names one edit of the LPF and the error
that must follow from it.
