I/O timing budgets
==================

Every external interface is timed from registers in the I/O cells, so the
budgets below depend on the I/O buffers, the clock network, the board and the
parts at the far end, and hardly at all on placement. nextpnr-ecp5 times the
fabric and reports the route between an I/O cell and the fabric (1.30 ns,
0.40 ns of it cell delay, for a register driving an output cell in a small
test placement on this device), but it has no delay for the I/O buffers or the
global clock insertion. Those figures, the PHY and SRAM figures and the board
flight times are therefore assumed. Each one is marked *(a)* where it is
defined, and each budget must be repeated with measured or data-sheet figures
before the board is released.

Figures
-------

=============  =========  ====================================================
Symbol         Value      Meaning
=============  =========  ====================================================
T              6.667 ns   clk_sram period (750 MHz / 5)
t_vco          1.333 ns   PLL VCO period, one CPHASE step (a FPHASE step is
                          an eighth of it, 0.167 ns)
d_out          2.5 ns     *(a)* I/O register clock to pad, clock-to-Q 0.5 ns
                          plus LVCMOS25 output buffer at 8 mA fast 2.0 ns
d_off          2.5 ns     *(a)* I/O tristate register clock to high impedance
d_in           1.0 ns     *(a)* LVCMOS25 input buffer, pad to I/O register
t_su, t_h      0.3 ns     *(a)* setup and hold of an I/O input register
skew_out       0.3 ns     *(a)* spread of d_out between pins of one interface
t_fl           0.3 to     *(a)* board flight time, each direction, SRAM and
               0.7 ns     PHY traces
t_CO           3.0 ns     *(a)* SRAM clock to data valid, max
t_DOH          1.3 ns     *(a)* SRAM data output hold, min
t_S, t_H       1.4, 0.4   *(a)* SRAM setup and hold of address, control and
               ns         data
t_CLZ          1.3 ns     *(a)* SRAM clock to output low impedance, min
t_CHZ          3.0 ns     *(a)* SRAM clock to output high impedance, max
=============  =========  ====================================================

The SRAM figures are those of a 200 MHz pipelined NoBL part run at 150 MHz.
The clk_sram and clk_sram_rd I/O registers sit on the same primary clock
network, so its insertion delay cancels out of every SRAM budget. The two
PLL outputs are taken to be aligned within 0.1 ns *(a)*.

SRAM address, control and write data
------------------------------------

Address, control and write data leave from I/O registers on clk_sram. The
SRAM clock is clk_sram through an ODDR with its first data bit low, so it
leaves the pin half a period after the address and through the same output
path. At the SRAM the address is therefore stable for T/2 before and T/2
after the clock edge, less the output spread and the mismatch between the
clock trace and the longest address trace (0.2 ns *(a)*).

=============================  ========  ========  ======
Check                          Budget    Required  Margin
=============================  ========  ========  ======
setup at the SRAM, T/2 - 0.5   2.83 ns   1.4 ns    1.43 ns
hold at the SRAM, T/2 - 0.5    2.83 ns   0.4 ns    2.43 ns
=============================  ========  ========  ======

Write data for a command at edge *n* is launched at clk_sram edge *n* + 2 and
meets the SRAM at its edge *n* + 2 with the same margins.

Read return and the clk_sram_rd phase
-------------------------------------

Times are taken from the clk_sram edge *n* that launches a read. The SRAM
takes the address at its clock edge, which reaches it at
T/2 + d_out + t_fl. The word is driven t_CO after the following SRAM edge
and held until t_DOH after the one after that, so at the FPGA pins it is
valid from 1.5 T + d_out + 2 t_fl(max) + t_CO = 16.90 ns to
2.5 T + d_out + 2 t_fl(min) + t_DOH = 21.07 ns. After the input buffer and
the register's own setup and hold, a capture edge must fall between 18.20 ns
and 21.77 ns. The centre of that window, 19.98 ns, lies 0.02 ns before
clk_sram edge *n* + 3.

The word then crosses from clk_sram_rd to clk_sram at the next clk_sram
edge. That path has T minus the phase of clk_sram_rd, and it needs hold
margin of its own, so a phase at or just before 0 degrees cannot be used even
though it centres the capture. clk_sram_rd therefore lags clk_sram by three
FPHASE steps, 0.50 ns or 27 degrees (CLKOS3_CPHASE equal to CLKOS2_CPHASE and
CLKOS3_FPHASE 3).

=======================================  ========  =======
Check                                    Value     Margin
=======================================  ========  =======
capture edge, clk_sram_rd edge *n* + 3   20.50 ns
earliest allowed capture                 18.20 ns  2.30 ns
latest allowed capture                   21.77 ns  1.27 ns
capture register to clk_sram, routed     5.9 ns    bound
=======================================  ========  =======

The bound for the capture-to-clk_sram path is T less the phase, less 0.27 ns
for the setup of the clk_sram register and the alignment of the two PLL
outputs. nextpnr does not time this path,
because it treats the two PLL outputs as unrelated clocks, so
``flow/pnr_report.py`` reads the routed delay from the nextpnr log and fails
the run when the delay of any clk_sram_rd to clk_sram path exceeds 5.9 ns.

A word read at clk_sram edge *n* is therefore captured at clk_sram_rd edge
*n* + 3 and taken into clk_sram at edge *n* + 4. A controller that takes the
word at edge *n* + 3 samples the capture register before the word arrives.

An ECP5 I/O cell has one clock for its input and output registers, so a DQ
pin cannot hold its output and tristate registers on clk_sram and its capture
register on clk_sram_rd. On a two-clock test design nextpnr stops with
"IOLOGIC has conflicting clocks". The capture register can instead sit in the
I/O cell on clk_sram, where the window above leaves 1.80 ns before and 1.77 ns
after clk_sram edge *n* + 3 and there is no crossing, or in the fabric next
to the pin on clk_sram_rd, where the untimed route from the pad adds to d_in
and the phase must be derived again with its routed value.

Bus turnaround
--------------

The controller leaves one idle cycle between a write and a following read.
Without it, a write at edge *n* drives its data until clk_sram edge *n* + 3
plus d_off, while the read at *n* + 1 turns the SRAM drivers on t_CLZ after
SRAM edge *n* + 2, which is T/2 + d_out after clk_sram edge *n* + 2. The two
overlap by T/2 - t_CLZ + d_off - d_out = 2.03 ns. With the idle cycle the
SRAM turns on T/2 + t_CLZ = 4.63 ns after the FPGA has released the bus.

A write that follows a read directly is not separated. The SRAM drives the
read word until t_CHZ after SRAM edge *n* + 2, which reaches the SRAM pins at
2.5 T + d_out + t_fl + t_CHZ after clk_sram edge *n*, and the write data of a
command at *n* + 1 arrive at 3 T + d_out + t_fl. The gap is T/2 - t_CHZ =
0.33 ns with the maximum t_CHZ, which leaves no room for the spread between
pins or for a slower part.

RGMII receive
-------------

Each receive clock enters on a PCLKT ball and reaches the IDDRX1F cells of
its port through the primary clock network, while the data reach their
IDDRX1F cells through the input buffer alone. The clock therefore arrives
later than the data by the clock insertion less d_in, taken as 2.5 ns
*(a)*. At 125 MHz DDR each bit is valid for a 4 ns half period, less the
PHY's clock-to-data skew of 0.5 ns on each side *(a)* and the board skew of
0.1 ns *(a)*.

==========================  ===============  ===============
Check                       PHY delay off    PHY delay on
==========================  ===============  ===============
sample point after the bit  2.5 ns           4.5 ns (2.0 ns
start at the pins                            PHY delay *(a)*)
setup margin                1.6 ns           fails
hold margin                 0.6 ns           fails
==========================  ===============  ===============

The PHY's internal receive delay must be off (clock and data edge-aligned at
the pins), and the FPGA's own clock insertion places the sample. With the
PHY delay on, the sample falls 0.5 ns after the start of the next bit. Both
margins rest on the assumed insertion delay, so the receive budget is the
first one to measure on the board. The input delay cells of the I/O (DELAYF)
can move the data by up to about 3 ns if the insertion proves shorter.

RGMII transmit
--------------

TXC, TX_CTL and TXD all leave through ODDRX1F cells on clk_core, so clock and
data are edge-aligned at the FPGA pins within skew_out. All four PLL outputs
are in use, so no shifted copy of clk_core is left to centre TXC, and the
PHY's internal transmit delay, 1.5 to 2.5 ns *(a)*, must be on. The PHY is
taken to need 1.0 ns of setup and hold *(a)*.

============  ==================  =========  ======
Check         Budget              Required   Margin
============  ==================  =========  ======
setup at PHY  1.5 - 0.3 - 0.1     1.0 ns     0.1 ns
hold at PHY   4.0 - 2.5 - 0.3     1.0 ns     0.1 ns
              - 0.1
============  ==================  =========  ======

The margins are small at the ends of the PHY delay range and 0.6 ns at its
nominal 2.0 ns.

SPI
---

SPI runs in mode 0 at up to 25 MHz (40 ns period). MOSI is set by the host on
the falling edge and sampled by the router on the rising edge, so it has
about 20 ns of setup, less the host's clock-to-output of up to 8 ns *(a)* and
t_fl, and about 20 ns of hold. MISO changes on the falling edge of SCK
inside the router, after the SCK input buffer and clock insertion (3.0 ns
*(a)*), the register and its route to the output cell (1.3 ns in the small nextpnr
test, 2.0 ns allowed) and the output
buffer at 8 mA slow (3.0 ns *(a)*), and must reach the host 5 ns *(a)*
before the next rising edge. That leaves 20 - 3.0 - 2.0 - 3.0 - 0.7 - 5 =
6.3 ns.

MDIO
----

MDC is clk_core divided by 64 (512 ns period) and made with a clock enable,
so MDC and MDIO leave from registers on clk_core at a known phase of each
other. MDIO must change half an MDC period after the rising edge of MDC, which
gives 256 ns of setup and hold against the 10 ns of clause 22. A PHY drives
read data up to 300 ns after the rising edge of MDC. The router samples it
one clk_core cycle before the next rising edge, 504 ns after it, behind a
two-stage synchronizer (16 ns), which leaves 188 ns.

What is not checked
-------------------

No figure in this document has been measured. The I/O buffer, clock
insertion, PHY and SRAM figures are assumed as marked, and the capture
crossing bound is checked only when a routed design with the SRAM controller
is available.
