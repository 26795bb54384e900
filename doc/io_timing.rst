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
t_ph           0.2 ns     *(a)* error of the clk_txc lag at the I/O cells,
                          from the two PLL outputs, the insertion difference
                          of their clock networks and TXC duty cycle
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
Every SRAM I/O register, the capture registers included, sits on clk_sram,
so the insertion delay of its primary clock network cancels out of every
SRAM budget.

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

Read return
-----------

Times are taken from the clk_sram edge *n* that launches a read. The SRAM
takes the address at its clock edge, which reaches it at
T/2 + d_out + t_fl. The word is driven t_CO after the following SRAM edge
and held until t_DOH after the one after that, so at the FPGA pins it is
valid from 1.5 T + d_out + 2 t_fl(max) + t_CO = 16.90 ns to
2.5 T + d_out + 2 t_fl(min) + t_DOH = 21.07 ns. After the input buffer and
the register's own setup and hold, a capture edge must fall between 18.20 ns
and 21.77 ns. The centre of that window, 19.98 ns, lies 0.02 ns before
clk_sram edge *n* + 3, so the I/O cell captures the word on that edge of
clk_sram itself. A fabric register stage sits ahead of every pin register
and behind every capture register, because the controller of bank B drives
pin groups on three sides of the die, so the controller takes the word six
edges after its command register (``READ_CYCLES`` = 6).

=======================================  ========  =======
Check                                    Value     Margin
=======================================  ========  =======
capture edge, clk_sram edge *n* + 3      20.00 ns
earliest allowed capture                 18.20 ns  1.80 ns
latest allowed capture                   21.77 ns  1.77 ns
=======================================  ========  =======

An ECP5 I/O cell has one clock for its input and output registers, so a DQ
pin cannot hold its output and tristate registers on clk_sram and a capture
register on a second, shifted clock. On a two-clock test design nextpnr
stops with "IOLOGIC has conflicting clocks". A shifted capture clock in the
fabric next to the pin would add an untimed route from the pad to d_in. The
capture therefore stays in the I/O cell on clk_sram, which needs no crossing
and frees the PLL's fourth output. If the measured figures move the window
by more than its margin, the input delay cell of each DQ pin (DELAYG) can
delay the data in steps of about 25 ps.

The lookup unit testbench uses these figures: 3.0 ns from a register to the
SRAM pins, 1.5 ns back, and the SRAM's t_CO and t_DOH, and a controller that
takes the word one edge early fails it.

Bus turnaround
--------------

The controller leaves one idle cycle between a write and a following read.
Without it, a write at edge *n* drives its data until clk_sram edge *n* + 3
plus d_off, while the read at *n* + 1 turns the SRAM drivers on t_CLZ after
SRAM edge *n* + 2, which is T/2 + d_out after clk_sram edge *n* + 2. The two
overlap by T/2 - t_CLZ + d_off - d_out = 2.03 ns. With the idle cycle the
SRAM turns on T/2 + t_CLZ = 4.63 ns after the FPGA has released the bus.

A write is not issued directly after a read either. Without that idle
cycle the SRAM would drive the read word until t_CHZ after SRAM edge *n* + 2,
which reaches the FPGA pads at 2.5 T + d_out + 2 t_fl + t_CHZ = 23.17 ns
after clk_sram edge *n*, while the FPGA would drive the write data of a
command at *n* + 1 from 3 T + d_out = 22.5 ns: 0.67 ns of contention at the
FPGA pads, which the top-level testbench's SRAM models showed. With the idle
cycle the FPGA drives from 29.2 ns.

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
Check                       PHY delay off    PHY delay on,
                                             2.0 ns *(a)*
==========================  ===============  ===============
sample after bit start      2.5 ns           4.5 ns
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

TX_CTL and TXD leave through ODDRX1F cells on clk_core. TXC leaves through an
ODDRX1F cell on clk_txc with its first data bit high, and clk_txc is the PLL's
CLKOS3 output, with the divider of clk_core and a fixed lag behind it.

==================  ===  ======  ======
Output              DIV  CPHASE  FPHASE
==================  ===  ======  ======
CLKOP, clk_core     6    5       0
CLKOS3, clk_txc     6    6       4
==================  ===  ======  ======

CPHASE delays an output by whole VCO periods and FPHASE by eighths of one, so
clk_txc lags clk_core by (6 - 5) t_vco + 4/8 t_vco = 1.5 t_vco = 2.0 ns, a
quarter of the 8 ns period. Because both outputs divide by 6, the lag is the
difference of their settings whatever count the PLL takes as zero phase. That
a larger setting delays rather than advances the output is assumed *(a)*.

TXC therefore reaches the PHY in the middle of each 4.0 ns bit, and the PHY's
internal transmit delay must be off. The PHY is taken to need 1.0 ns of setup
and hold *(a)*, its internal delay to be 1.5 to 2.5 ns when on *(a)*, and the
board to add 0.1 ns of skew *(a)*. The setup margin is the sample point, and
the hold margin the rest of the bit after it, each less skew_out, the board
skew, t_ph and the PHY's 1.0 ns.

======================  =============  ===============  ===============
Check                   PHY delay off  PHY delay 1.5    PHY delay 2.5
                                       ns *(a)*         ns *(a)*
======================  =============  ===============  ===============
sample after bit start  2.0 ns         3.5 ns           4.5 ns
setup margin            0.4 ns         1.9 ns           2.9 ns
hold margin             0.4 ns         -1.1 ns, fails   -2.1 ns, fails
======================  =============  ===============  ===============

With the PHY delay off both margins are 0.4 ns and do not depend on the PHY's
delay spread. With it on, the sample falls within 0.5 ns of the end of the
bit or beyond it, and hold fails. The edge-aligned alternative, TXC on
clk_core with the PHY delay on, leaves only 0.1 ns of setup at the short end
of the PHY's range and 0.1 ns of hold at the long end.

The lag comes from the PLL rather than from an output delay cell (DELAYG) on
each TXC pin. A PLL phase step is an eighth of the locked VCO period and does
not move with process, voltage or temperature, while 2.0 ns in a DELAYG is
about 80 taps whose delay does, and nextpnr gives no delay for the cell. The
cost is one more primary clock, 13 of 16.

clk_txc drives only the eight TXC cells, whose data inputs are constants, so
no timing path starts or ends on it in the fabric and no path crosses between
clk_core and clk_txc. Its 125 MHz constraint keeps it from being reported as
unconstrained.

SPI
---

SPI runs in mode 0 at up to 25 MHz (40 ns period). MOSI is set by the host on
the falling edge of SCK and sampled on the rising edge by a register in the
input cell of spi_mosi, so no fabric route lies between the pad and the
register. SCK and MOSI are taken to have the same flight time, and the host
to change MOSI no earlier than the falling edge *(a)*. The SCK input buffer
and clock insertion (3.0 ns *(a)*) put the sample that much after the rising
edge at the pin, which adds to setup and takes from hold.

=====================================  ========
Check                                  Margin
=====================================  ========
setup, 20 + 3.0 - 8 - d_in - t_su      13.7 ns
hold, 20 - 3.0 + d_in - t_h            17.7 ns
=====================================  ========

The last bit of a byte is in the input cell only after the rising edge that
samples it, so the byte is written into the command ring on the falling edge
that follows, from the input cell register and the seven bits shifted in
before it. The last falling edge of a transfer comes at least t_CSH (20 ns)
before CS_N rises (Interface reference, SPI host bus), so the last byte and
the ring pointer are written before the end of the transfer can be seen, and
the pointer has been still for at least 20 ns when CS_N rises. The core takes
the pointer only after CS_N has passed its own two-stage synchronizer and
three more cycles. The bytes, the status byte and the turnaround that the
host sees are unchanged.

nextpnr times the ring write and the first-byte register on the falling edge,
so the route from the input cell has half an SCK period (20 ns). On seed 3
the routed arrival from the input cell register is 2.49 ns at the ring's data
input, 2.75 ns at the first-byte register and 2.51 ns at the shift register,
clock-to-output included. The other seven bits reach the ring from the shift
register in 1.09 to 1.71 ns. Before the change the pad drove the ring's data
input through 2.6 to 2.8 ns of route that no budget covered. These figures
come from seed 3 of a routed trial of the change before release 1.2, not
from the release itself, in which the input cell register was again placed
in the MOSI pad's IOLOGIC. The input cell register carries nextpnr's fixed
figures, as the MISO output cell does.

MISO changes on the falling edge of SCK. Its register, the top bit of the
transmit shift register, is packed into the output cell of spi_miso, which
takes SCK inverted and CS_N as its asynchronous set, so no fabric route lies
between the register and the pad. The bit leaves after the SCK input buffer
and clock insertion (3.0 ns *(a)*), the clock-to-output of the I/O register
(0.5 ns *(a)*, as in d_out) and the output buffer at 8 mA slow (3.0 ns
*(a)*), and must reach the host 5 ns *(a)* before the next rising edge. That
leaves 20 - 3.0 - 0.5 - 3.0 - 0.7 - 5 = 7.8 ns.

The table gives the routed figures of each seed, from the detailed timing
report of nextpnr. In release 1.0 the register sat in the fabric, and its
path to the pad, clock-to-output included, was over the 2.0 ns that the
budget then allowed on every seed. In the output cell nextpnr reports no
path from the register to the pad, because the cell drives the pad through
its own connection. What remains in the fabric is the path from the shift
register and the loaded byte to the data input of the output cell, which
has one SCK period.

====  =======================  ============================
Seed  Fabric register to pad,  Fabric to the output cell,
      release 1.0 (ns)         shortest and longest (ns)
====  =======================  ============================
1     2.27                     2.91, 6.61
2     2.81                     3.23, 7.00
3     2.32                     2.98, 6.77
4     2.47                     3.65, 8.08
====  =======================  ============================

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
insertion, PHY and SRAM figures are assumed as marked. The 2.0 ns lag of
clk_txc is shown only by the PLL simulation model, which derives it from the
same settings.

nextpnr gives every I/O cell register the same fixed figures rather than the
device's (0.5 ns from clock to output, 0.1 ns of setup and no hold), and
times the register on the rising edge of its clock whatever the cell's clock
inversion. The path into the MISO output cell is therefore checked against
half the SCK period rather than a whole one, which also sets the spi_sck
frequency that nextpnr reports, and its hold is not checked. Its shortest
arrival is 2.91 ns on the four seeds.
