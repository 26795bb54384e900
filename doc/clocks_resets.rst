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
spi_sck        up to 25 MHz   host, bursty            MOSI input cell, SPI shift registers,
                                                      command ring write end, first-byte register
=============  =============  ======================  ==========================================

Thirteen clocks use the primary network, of the 16 that the device has, and
the PLL's four outputs are all in use. The pack step shows 13 DCCA. clk_txc
clocks only the TXC cells, whose data inputs are constants, so it has no
crossing. Its phase settings and the transmit budget are in the I/O timing
budgets. MDC is clk_core divided by 64 through a clock enable, so the MDIO
logic is clocked by clk_core and is timed at that clock.

The sck domain uses both edges of spi_sck. MOSI is sampled in its input cell
and shifted in on the rising edge. The byte that the eighth rising edge completes is
written into the command ring, with the ring pointer and the first-byte
register, on the falling edge that follows, because the last bit is held
only in the input cell until then. The MISO shift register also changes on
the falling edge. nextpnr times each path from a rising-edge register to a
falling-edge register in half an SCK period (20 ns).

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

Every path between two clocks, and every path between a register and a pin
that nextpnr times as asynchronous, is one of the kinds below. The kind sets
the bound on the longest routed path.

==============  ============================================================
Kind            Bound on the longest routed path
==============  ============================================================
gray            the shorter of the two clock periods, for every bit and for
                the spread between the bits of one bus
handshake data  two periods of the capturing clock
synchronizer    one period of the capturing clock
reset           one period of the capturing clock
CS_N release    t_CSS less the recovery time of the cleared registers
held stable     one period of the capturing clock
pin             one period of the clock at the register
==============  ============================================================

A gray-coded pointer or state can change once in every period of the clock
that writes it. A bit that arrives after the next change lets the reader see
two bits move at once, so every bit, and the spread between the bits, must
stay under the shorter of the two periods. One period of the capturing clock
would allow 10.67 ns to the key FIFO's write pointer, which changes every
8 ns on clk_core, and to the SRAM return pointer, which changes every 6.67 ns
on clk_sram.

The sender of a handshake sets its data at least one cycle before it raises
the request, or in the same cycle as the acknowledge, and holds them until
the handshake ends. The receiver takes the data in the cycle after the
request has passed its two-stage synchronizer (``mfib_sync``), two of its
periods after the request was first captured, so the data path is bounded by
two capturing periods.

A synchronizer or reset input carries a level that lasts many cycles, and
its bound only limits the latency that the handshakes and the reset
sequence count on. The held-stable data are the SPI status byte, which stops
following the status about 22 clk_core cycles (176 ns) after CS_N falls and
is loaded on the sck side at least 320 ns after CS_N falls, and the ring
rewind. Its base and request change at most 72 ns after CS_N rises, when
the core closes a transfer, and the sck side takes them at the first
falling SCK edge of the next transfer, at least t_CSW + t_CSS = 120 ns after
that rise. A pin path is
budgeted in the I/O timing budgets, and its bound here only catches a
register placed far from its pin. A register packed into its I/O cell drives
the pad through the cell's own connection, which nextpnr does not time, so
the SRAM and RGMII pin registers and the SPI MISO register have no row. The
same holds for the SPI MOSI register, which is packed into its input cell
and takes the pad on the cell's own connection.

CS_N high clears the sck domain, and the first SCK rise can follow CS_N
falling by t_CSS (Interface reference, SPI host bus). A CS_N release is
therefore bounded by t_CSS less the largest LSR setup of a slice or output
cell register at speed grade 8 (0.287 ns), which gives 19.71 ns. nextpnr
reports no clock arrival at the registers, so the insertion delay of
spi_sck, which would widen the bound, is not counted.

================================  ============  ============  ==============  ==========
Crossing                          From          To            Kind            Bound (ns)
================================  ============  ============  ==============  ==========
receive FIFO write pointer        rgmii_rxc[*]  clk_core      gray            8.00
receive FIFO read pointer         clk_core      rgmii_rxc[*]  gray            8.00
receive edge counter              rgmii_rxc[*]  clk_core      gray            8.00
port reset                        clk_core      rgmii_rxc[*]  reset           8.00
key FIFO write pointer            clk_core      clk_lookup    gray            8.00
key FIFO read pointer             clk_lookup    clk_core      gray            8.00
result FIFO write pointer         clk_lookup    clk_core      gray            8.00
result FIFO read pointer          clk_core      clk_lookup    gray            8.00
SRAM request FIFO write pointer   clk_lookup    clk_sram      gray            6.67
SRAM request FIFO read pointer    clk_sram      clk_lookup    gray            6.67
SRAM return FIFO write pointer    clk_sram      clk_lookup    gray            6.67
SRAM return FIFO read pointer     clk_lookup    clk_sram      gray            6.67
top-level table request           clk_core      clk_lookup    synchronizer    10.67
top-level table request data      clk_core      clk_lookup    handshake data  21.33
top-level table answer            clk_lookup    clk_core      synchronizer    8.00
top-level table answer data       clk_lookup    clk_core      handshake data  16.00
SRAM table request                clk_core      clk_sram      synchronizer    6.67
SRAM table request data           clk_core      clk_sram      handshake data  13.33
SRAM table answer                 clk_sram      clk_core      synchronizer    8.00
SRAM table answer data            clk_sram      clk_core      handshake data  16.00
lookup reset request              clk_core      clk_lookup    synchronizer    10.67
SRAM reset request                clk_core      clk_sram      synchronizer    6.67
lookup reset status               clk_lookup    clk_core      synchronizer    8.00
SRAM reset status                 clk_sram      clk_core      synchronizer    8.00
SPI ring pointer                  spi_sck       clk_core      gray            8.00
SPI edge counter                  spi_sck       clk_core      gray            8.00
SPI first byte                    spi_sck       clk_core      handshake data  16.00
SPI ring stop                     clk_core      spi_sck       synchronizer    40.00
SPI ring rewind                   clk_core      spi_sck       held stable     40.00
SPI status                        clk_core      spi_sck       held stable     40.00
reset pin and PLL lock            pin           clk_core      reset           8.00
MDIO input                        pin           clk_core      synchronizer    8.00
SPI CS_N to core                  pin           clk_core      synchronizer    8.00
SPI CS_N clear                    pin           spi_sck       CS_N release    19.71
MDC and MDIO output               clk_core      pin           pin             8.00
================================  ============  ============  ==============  ==========

The request of the SPI first byte is CS_N rising, seen through its own
synchronizer. The lookup drain and its done flag stay on clk_core at both
ends, so they have no crossing.

The registers of each crossing are named as in the synthesized netlist. A
name matches a register whose cell or output net carries it, followed by a
bit index or a lower level of hierarchy, and ``*`` stands for any text. A
register whose name synthesis replaces, such as a bit of the SPI status or
shift register or the ring rewind request, is named by its source file. A pin is named by its port, as
is a register packed into an I/O cell, and the PLL lock output counts as a
pin. A path takes the first crossing whose clocks and registers fit it.

================================  ========================================  ========================================
Crossing                          Sending registers                         Receiving registers
================================  ========================================  ========================================
receive FIFO write pointer        ``port[*].rx_mac.crossing.wgray``         ``port[*].rx_mac.crossing.wgray_r1``
                                  ``port[*].rx_mac.crossing.wbin``          ``port[*].rx_mac.crossing.sync_wstate``
                                  ``port[*].rx_mac.crossing.wfsm.state``
receive FIFO read pointer         ``port[*].rx_mac.crossing.rgray``         ``port[*].rx_mac.crossing.rgray_w1``
                                  ``port[*].rx_mac.crossing.rbin``          ``port[*].rx_mac.crossing.sync_rstate``
                                  ``port[*].rx_mac.crossing.rfsm.state``
receive edge counter              ``port[*].rx_mac.edge_gray``              ``port[*].rx_mac.sync_edges``
                                  ``port[*].rx_mac.edge_bin``
port reset                        ``port[*].rx_mac.hold``                   ``rtl/common/mfib_reset_sync.v``
key FIFO write pointer            ``*.key_fifo.wgray``                      ``*.key_fifo.wgray_r1``
                                  ``*.key_fifo.wbin``                       ``*.key_fifo.sync_wstate``
                                  ``*.key_fifo.wfsm.state``
key FIFO read pointer             ``*.key_fifo.rgray``                      ``*.key_fifo.rgray_w1``
                                  ``*.key_fifo.rbin``                       ``*.key_fifo.sync_rstate``
                                  ``*.key_fifo.rfsm.state``
result FIFO write pointer         ``*.result_fifo.wgray``                   ``*.result_fifo.wgray_r1``
                                  ``*.result_fifo.wbin``                    ``*.result_fifo.sync_wstate``
                                  ``*.result_fifo.wfsm.state``
result FIFO read pointer          ``*.result_fifo.rgray``                   ``*.result_fifo.rgray_w1``
                                  ``*.result_fifo.rbin``                    ``*.result_fifo.sync_rstate``
                                  ``*.result_fifo.rfsm.state``
SRAM request FIFO write pointer   ``*.*_req_fifo.wgray``                    ``*.*_req_fifo.wgray_r1``
                                  ``*.*_req_fifo.wbin``                     ``*.*_req_fifo.sync_wstate``
                                  ``*.*_req_fifo.wfsm.state``
SRAM request FIFO read pointer    ``*.*_req_fifo.rgray``                    ``*.*_req_fifo.rgray_w1``
                                  ``*.*_req_fifo.rbin``                     ``*.*_req_fifo.sync_rstate``
                                  ``*.*_req_fifo.rfsm.state``
SRAM return FIFO write pointer    ``*.*_ret_fifo.wgray``                    ``*.*_ret_fifo.wgray_r1``
                                  ``*.*_ret_fifo.wbin``                     ``*.*_ret_fifo.sync_wstate``
                                  ``*.*_ret_fifo.wfsm.state``
SRAM return FIFO read pointer     ``*.*_ret_fifo.rgray``                    ``*.*_ret_fifo.rgray_w1``
                                  ``*.*_ret_fifo.rbin``                     ``*.*_ret_fifo.sync_rstate``
                                  ``*.*_ret_fifo.rfsm.state``
top-level table request           ``ta_req``                                ``lookup.top_table.sync_req``
top-level table request data      ``host.table_queue.ta_write``             ``lookup.top_table.host_addr``
                                  ``host.table_queue.ta_addr``              ``lookup.top_table.host_wdata``
                                  ``host.table_queue.ta_wdata``             ``lookup.top_table.host_we``
                                                                            ``lookup.top_table.state``
                                                                            ``lookup.top_table.ta_ack``
top-level table answer            ``lookup.top_table.ta_ack``               ``host.table_queue.sync_ack``
top-level table answer data       ``lookup.top_table.ta_rdata``             ``host.table_queue.hs_rdata``
                                  ``lookup.top_table.ta_abort``             ``host.table_queue.hs_abort``
SRAM table request                ``ta_req``                                ``lookup.sram_*.sync_req``
SRAM table request data           ``host.table_queue.ta_write``             ``lookup.sram_*.host_write``
                                  ``host.table_queue.ta_addr``              ``lookup.sram_*.host_addr``
                                  ``host.table_queue.ta_wdata``             ``lookup.sram_*.host_wdata``
SRAM table answer                 ``lookup.sram_*.ta_ack``                  ``host.table_queue.sync_ack``
SRAM table answer data            ``lookup.sram_*.ta_rdata``                ``host.table_queue.hs_rdata``
                                  ``lookup.sram_*.ta_abort``                ``host.table_queue.hs_abort``
lookup reset request              ``resets.far_req``                        ``resets.lookup_req``
SRAM reset request                ``resets.far_req``                        ``resets.sram_*_req``
lookup reset status               ``resets.far[*].level``                   ``resets.status_sync``
SRAM reset status                 ``resets.far[*].level``                   ``resets.status_sync``
                                                                            ``lookup.sync_sram_*``
SPI ring pointer                  ``host.spi.wptr_gray``                    ``host.sync_wptr``
                                  ``host.spi.wptr``
SPI edge counter                  ``host.spi.edge_gray``                    ``host.sync_edges``
                                  ``host.spi.edge_count``
SPI first byte                    ``host.spi.first_byte``                   ``host.first_nop``
                                                                            ``host.first_is_read``
SPI ring stop                     ``host.ring_stop``                        ``host.spi.stop_sck``
SPI ring rewind                   ``host.last_end``                         ``host.spi.wptr``
                                  ``rtl/host/mfib_host.v``                  ``host.spi.wptr_gray``
SPI status                        ``rtl/host/mfib_host.v``                  ``rtl/host/mfib_host_spi.v``
                                                                            ``spi_miso``
reset pin and PLL lock            ``rst_n``                                 ``rtl/common/mfib_reset_sync.v``
                                  ``pll_lock``
MDIO input                        ``mdio``                                  ``host.mdio.sync_mdio``
SPI CS_N to core                  ``spi_cs_n``                              ``host.sync_cs``
SPI CS_N clear                    ``spi_cs_n``                              ``rtl/host/mfib_host_spi.v``
                                                                            ``spi_miso``
MDC and MDIO output               ``mdc``                                   ``mdc``
                                  ``host.mdio.mdio_o``                      ``mdio``
                                  ``host.mdio.mdio_oe``
================================  ========================================  ========================================

The place-and-route report (``flow/pnr_report.py``) reads the detailed net
timing of nextpnr, which gives the arrival time at every register input for
each launching clock. It traces each input back through the logic of the
routed netlist to its launching registers, because the timing report names
only the launching clock of the first path of each net. Where an input is
reached from more than one clock, its delay is the longest of its arrival
times, but no more than the longest path that nextpnr logs between the two
clocks. The check fails on a path that fits no crossing, on a delay or gray
spread at or over its bound, on a row of the tables that no routed path
takes, and on a clock without a frequency constraint. It also fails when the
netlist and the timing report disagree on the launching clocks of an input,
when its clock pairs differ from those in the log of nextpnr, and when a
bound above differs from the one computed from the constraints (for a CS_N
release, from the interface reference and the device's timing data). It writes
every crossing path to ``crossings.txt`` beside the summary.

Every gray and synchronizer crossing must end in a two-stage synchronizer,
which the report reads from the routed netlist. The receiving register, the
first stage, takes the sending register or pin directly on its data input.
Its output drives the data input of one other register, the second stage,
with no logic between, and the second stage is on the same clock net and
edge. Neither stage has a clock enable, and a set or reset of either comes
only from its own clock, such as the synchronous clear of the FIFO pointers
by their flush barrier. A first stage may drive further loads only where a
table under this section, with the columns Crossing, First stage and Other
loads, names them. No first stage in the design drives anything but its
second stage, so this plan has no such table. A crossing whose synchronizer
is not found in this way fails, and ``crossings.txt`` names the second
stage that it finds. The reset crossings end in the release chain of
``mfib_reset_sync``, whose structure is not read.

nextpnr cannot bound the data words that a memory carries between two
clocks. In its ECP5 timing model the write port of a distributed RAM
(DPR16X4) ends the paths of the write clock at its data, address and enable
inputs, and the read output starts paths only from the read address. An EBR
(DP16KD) ends and starts the paths of each port at that port's own clock,
with no arc from one port through the array to the other. The report test
routes a distributed RAM and an EBR, each written on one clock and read on
another, and fails if nextpnr reports a path between the two clocks. The
data words of the gray-pointer FIFOs, the SPI read buffer and the command
ring are therefore in no routed path and have no routed bound. Each FIFO
word and ring byte is written at least two periods of the reading clock
before its pointer reaches the reader, and the read buffer is written only
while no transfer reads it.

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
    The buffer, every queue, the parsers, the key stages, the egress units
    and the punt memory are cleared, and every frame in them is lost without
    being counted. Transmit stops at once, so a frame on the wire is cut
    short and the PHY sees TX_EN fall mid-frame. Keys already sent to the
    engines return with a stale epoch and are dropped. The key stages' spacing
    counts clear, so each stage can take the first key after the reset at
    once. Counters, registers and table accesses in flight survive, because
    the host partition is not reset.

    Two register sets on the way to the host counters have no reset: the
    transmit count register of each port in the middle of the die, and the
    filter stage's counter event registers. A copy whose last FCS byte is
    already in the output DDR registers when the reset is asserted leaves
    whole, and a filter result that has left the stage has been decided, so
    a count already on its way when the reset is asserted must still reach
    the counters. Both read zero from the second cycle of the reset, because
    the egress unit holds its count event low during the reset and the filter
    stage's cleared valid register zeroes its events.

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
    CS_N high clears the bit counter and the byte-end flags, so the first byte
    of the next transfer is written on the falling edge after its eighth
    rising edge. The MOSI input register and the shift register have no
    reset, because every byte is shifted in whole before it is written. The
    ring pointer and the edge counter survive, so that the core can read them
    after the transfer. A transfer in progress when CS_N rises is taken only
    if it holds a whole number of bytes.

While a domain is in reset, every crossing into it reports not ready, so no
port accepts a transfer while the logic behind it is in reset. The SPI bus is
the exception: bytes sent while the core datapath is in reset are executed
normally, because the command processor sits in the host partition.
