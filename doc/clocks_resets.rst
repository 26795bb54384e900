Clock and reset plan
====================

Clocks
------

One EHXPLLL takes the 25 MHz reference to a 750 MHz VCO. The receive clocks
come from the PHYs and SCK from the host.

=============  =============  ======================  ==========================================
Clock          Frequency      Source                  Logic
=============  =============  ======================  ==========================================
rgmii_rxc[n]   125 MHz        PHY *n*, PCLKT pin      IDDR capture, receive MAC, FIFO write end,
                                                      edge counter
clk_core       125 MHz        PLL, 750 / 6            parsers, buffer, egress, transmit MACs,
                                                      punt path, host partition
clk_lookup     93.75 MHz      PLL, 750 / 8            lookup engines, top-level EBR
clk_sram       150 MHz        PLL, 750 / 5            SRAM controllers, pin and capture registers
clk_txc        125 MHz        PLL, 750 / 6, 2.0 ns    TXC output cells of the eight ports
                              after clk_core
spi_sck        up to 25 MHz   host, bursty            SPI shift register, command ring write end
=============  =============  ======================  ==========================================

Thirteen clocks use the primary network, of the 16 that the device has, and
the PLL's four outputs are all in use. The pack step shows 13 DCCA. clk_txc
clocks only the TXC cells, whose data inputs are constants, so it has no
crossing. Its phase settings and the transmit budget are in the I/O timing
budgets. MDC is clk_core divided by 64 through a clock enable, so the MDIO
logic is clocked by clk_core and is timed at that clock.

Hold
----

The router analyses hold on every path within one clock with the least
routing delays of the speed grade, and prints a hold line only for a
violation. The flow fails hold on any such line and also when the timing
section after routing is missing. Every register clock must be a global net,
which the place-and-route report checks, because nextpnr relates a clock
built in fabric logic to its source with the clock-to-clock delay of the
wrong sign (design review, DR-21). nextpnr shows no skew on global nets, so
within one clock hold rests on clock-to-output and the shortest route. Hold
at the pins is in the I/O timing budgets, and a path between two clocks is a
crossing, which is not checked for hold.

Crossings
---------

Every crossing is one of three kinds: a gray-pointer FIFO (``mfib_async_fifo``),
a four-phase handshake whose data are held stable while the request is up, or
a two-stage synchronizer on a single bit or a gray-coded bus.

====================================  =====  ==================  ======================================
Crossing                              Count  Kind                Bound on the routed delay
====================================  =====  ==================  ======================================
receive data, rxc to core             8      FIFO                pointer bits: skew under one core period
receive edge counter, rxc to core     8      gray synchronizer   skew under one core period
port reset, core to rxc               8      reset synchronizer  none; asserted asynchronously
keys, core to lookup                  2      FIFO                pointer skew under one lookup period
results, lookup to core               2      FIFO                pointer skew under one core period
SRAM requests, lookup to sram         4      FIFO                pointer skew under one sram period
SRAM returns, sram to lookup          4      FIFO                pointer skew under one lookup period
host table access, core to sram       2      handshake           data stable two sram periods before the
                                                                 request is seen
host table access, core to lookup     1      handshake           as above, in lookup periods
table access done, sram/lookup to     3      handshake           read data and status stable before
core                                                             the acknowledge is seen
lookup drain, core to lookup and      1      handshake           as above
back
reset levels and in-reset status      4      synchronizer        none; levels last 64 cycles or more
SPI transfer end, sck to core         1      synchronizer on     ring pointer stable for t_CSW and the
                                             CS_N                first byte of the next transfer
SPI status and read buffer, core to   1      held stable         written only while no transfer reads
sck                                                              them
MDIO input, pin to core               1      synchronizer        none
====================================  =====  ==================  ======================================

The place-and-route report checks every crossing that nextpnr lists: its
longest routed path must be shorter than one period of the capturing clock,
which meets every bound in the table, and a crossing into an unconstrained
clock fails. Pointer skew matters because a gray pointer is only safe when
all its bits arrive within one period of the receiving clock.

Resets
------

The reset pin resets every domain. Each domain can also be reset alone. Every
reset lasts at least 64 cycles of its clock.

====================  =================================  ==============  =========================
Domain                Started by                         Kind            Released
====================  =================================  ==============  =========================
receive *n*           clock-loss detector, RESET_CTRL    asynchronous    in step with rgmii_rxc[n]
                      bit *n*, pin
core datapath         RESET_CTRL bit 8, pin              asynchronous    in step with clk_core
host partition        pin, PLL lock                      asynchronous    in step with clk_core
lookup                RESET_CTRL bit 9, pin              synchronous     in step with clk_lookup
SRAM A, SRAM B        RESET_CTRL bits 10 and 11, pin     synchronous     in step with clk_sram
sck                   CS_N high                          asynchronous    CS_N low
====================  =================================  ==============  =========================

The host unit takes the host partition's reset through a two-stage
synchronizer of its own beside the SPI pins, so it is released two clk_core
cycles after the reset controller's own registers.

The lookup and SRAM domains take their resets synchronously because the
top-level EBR and the SRAM contents must survive them. An asynchronously
cleared register that feeds an EBR address or enable can corrupt a stored
word even on a read, so no such register exists in the design, and the flow
checks the synthesized netlist for one.

Both ends of every FIFO take part in a flush barrier. A reset of either end
moves both ends through flush and cleared states, each end clears its own
pointers in step with its own clock, and neither end runs again until both
have cleared. While the barrier is active the write end reports full and the
read end reports empty, so no entry written before the reset is ever read.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

Receive port *n*
    The frame in progress is closed on the core side with an abort and
    counted as ``RX_ABORT``. The FIFO is emptied from both ends. Frames
    already complete in the buffer retire normally. The port's pins are
    ignored until the reset ends and, after a clock loss, until 16 edges of
    the returning clock have been counted. The other seven ports see no
    change.

Core datapath
    The buffer, every queue, the parsers, the egress units and the punt
    memory are cleared, and every frame in them is lost without being
    counted. Transmit stops at once, so a frame on the wire is cut short and
    the PHY sees TX_EN fall mid-frame. Keys already sent to the engines
    return with a stale epoch and are dropped. Counters, registers and table
    accesses in flight survive, because the host partition is not reset.

Lookup
    Every lookup in flight ends. The core side returns ``ABORT`` for each
    outstanding key, and those frames retire as ``LOOKUP_ABORT``. SRAM returns
    of the old epoch are discarded. A top-level table write in flight
    completes or is reported aborted. The top-level table survives.

SRAM A or SRAM B
    New commands stop, writes already on the bus complete and the pins then
    deselect the SRAM. Each host access is reported completed or aborted, and
    an aborted access sets the sticky table-abort flag. Lookups in flight in
    either engine end with ``ABORT``. The SRAM contents survive.

sck
    The shift register and bit counter clear. A transfer in progress when
    CS_N rises is taken only if it holds a whole number of bytes.

While a domain is in reset, every crossing into it reports not ready, so no
port accepts a transfer while the logic behind it is in reset. The SPI bus is
the exception: bytes sent while the core datapath is in reset are executed
normally, because the command processor sits in the host partition.
