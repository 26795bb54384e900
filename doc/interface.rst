Interface reference
===================

The router is seen through its pins (eight RGMII ports, two SRAM banks, MDIO,
the SPI host bus, the reference clock and the reset pin) and through the
registers and tables that the host reaches over SPI.

Pins
----

==================  =====  ====  ==========================================
Port                Width  Dir   Function
==================  =====  ====  ==========================================
clk_ref             1      in    25 MHz reference, ULC_GPLL0T_IN
rst_n               1      in    reset, active low, every domain
rgmii_rxc           8      in    receive clock of port *n*, on a PCLKT pin
rgmii_rx_ctl        8      in    RX_DV on the rising edge, RX_DV xor RX_ER on
                                 the falling edge
rgmii_rxd           32     in    port *n* on bits 4n+3 to 4n; bits 3:0 on the
                                 rising edge, 7:4 on the falling edge
rgmii_txc           8      out   clk_txc (2.0 ns after clk_core) through an ODDR
rgmii_tx_ctl        8      out   TX_EN rising, TX_EN xor TX_ER falling
rgmii_txd           32     out   as rgmii_rxd
sram_a_clk          1      out   clk_sram forwarded at 180 degrees
sram_a_ce1_n        1      out   chip enable, active low
sram_a_ce2          1      out   chip enable, active high
sram_a_we_n         1      out   write enable, active low
sram_a_adv_ld       1      out   held low: every cycle loads a new address
sram_a_oe_n         1      out   output enable, active low
sram_a_addr         20     out   word address
sram_a_dq           36     io    data
sram_b_*            62     --    as sram_a_*
mdc                 1      out   clk_core / 64, 1.95 MHz
mdio                1      io    clause 22 management data
spi_sck             1      in    up to 25 MHz, mode 0
spi_cs_n            1      in    transfer frame, active low
spi_mosi            1      in    host to router, most significant bit first
spi_miso            1      out   router to host, always driven
==================  =====  ====  ==========================================

The design uses 96 RGMII, 124 SRAM and 8 other pins, 228 in all. The bank
and ball of every pin are given in the Pin and bank plan.

SRAM bus
~~~~~~~~

Each bank is a pipelined (NoBL) synchronous SRAM of at least 1M x 36 with a
read latency of two clocks. An address and command presented at SRAM clock
edge *n* transfers its data at edge *n* + 2, in both directions. Byte-write
enables, clock enable, mode and sleep are tied on the board. The controller
leaves one idle cycle between a write and a following read, and between a
read and a following write.

SPI host bus
------------

The host bus is SPI mode 0 (SCK idle low, data sampled on the rising edge and
changed on the falling edge), most significant bit first, at up to 25 MHz.
A transfer is the bytes sent while CS_N is low. A transfer acts only when
CS_N rises, and only if it holds a whole number of bytes and a well-formed
command; otherwise it is discarded whole and flagged in ``HOST_STATUS``.

=========  ===========================================  ========
Parameter  Meaning                                      Limit
=========  ===========================================  ========
t_SCK      SCK period                                   >= 40 ns
t_CSS      CS_N low to first SCK rise                   >= 20 ns
t_CSH      last SCK fall to CS_N high                   >= 20 ns
t_CSW      CS_N high between transfers                  >= 100 ns
=========  ===========================================  ========

MOSI carries the command in byte 0 and its arguments after it. MISO carries
0xA5 in byte 0, the status byte in byte 1 and the read buffer from byte 2 on.

Commands
~~~~~~~~

====  ================  =====================================================
Code  Command           Bytes after the command
====  ================  =====================================================
0x00  NOP               any number
0x10  REG_WRITE         address (2), then one or more 4-byte words, written to
                        address, address + 1, ...
0x11  REG_WRITE_FIFO    address (2), then one or more 4-byte words, all
                        written to address
0x20  REG_READ          address (2), count (1, 0 means 64); reads count words
                        from address, address + 1, ... into the read buffer
0x21  REG_READ_FIFO     as REG_READ, every word from one address
0x30  TABLE_WRITE       one or more 8-byte records
0x31  TABLE_READ        one record header (3 bytes) and a count (1, 0 means
                        32); reads count consecutive words into the read
                        buffer, 5 bytes each
====  ================  =====================================================

A table record is::

    byte 0  target[1:0] in bits 7:6, address[19:16] in bits 3:0
    byte 1  address[15:8]
    byte 2  address[7:0]
    byte 3  data[35:32] in bits 3:0      (TABLE_WRITE only)
    byte 4  data[31:24] ... byte 7 data[7:0]

with target 0 for bank A, 1 for bank B and 2 for the top level (address 11:0).
Target 3, unused bits set, a count or length that does not match the command,
and an unknown command are all a bad command. Register words and table words
go most significant byte first, and a table word read back is
``{4'b0, data[35:32]}`` followed by ``data[31:0]``.

The top-level EBR holds zeros after configuration (every group misses) and
the SRAM contents are undefined at power-up, so the host writes every word
that a lookup can reach before it relies on a result. No reset changes a
table word.

Transfers execute in the order they were received. A transfer's table
records enter a 16-entry table queue, and the command processor takes the
next transfer once every record of the current one is in the queue, which
takes about 0.52 us per record. Table writes and table reads execute
strictly in order, each one after the previous has completed. Register
writes and reads act when the command processor reaches their transfer,
except ``DRAIN_CTRL`` and ``TABLE_CTRL``, which wait until every earlier table
access has completed or been discarded. A ``TABLE_CTRL`` that
took effect at once could let a queued commit publish a chunk whose words
were discarded.

Status byte and read turnaround
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===  ==============  ======================================================
Bit  Name            Meaning
===  ==============  ======================================================
7    READ_READY      the read buffer holds the complete result of the last
                     read command
6    TABLE_BUSY      table accesses are queued or executing
5    TABLE_ABORT     sticky, a table access was aborted (``TABLE_STATUS``)
4    SHORT_XFER      sticky, a transfer ended inside a byte
3    BAD_CMD         sticky, a transfer held a malformed command
2    OVERFLOW        sticky, a transfer did not fit the 2 KiB command ring
                     or found eight earlier transfers waiting, and was
                     discarded
1    BUSY            the command processor has not finished an earlier
                     transfer
0    PLL_LOCK        the PLL is locked
===  ==============  ======================================================

The status byte is sampled when byte 0 of MISO ends. A read command fills the
read buffer after its transfer ends, so its data are fetched by a later
transfer (a NOP of 2 + *n* bytes). The data that follow a status byte are
valid only if READ_READY is set in that byte; the host otherwise repeats the
fetch. With no earlier transfer pending, a register read is ready 1 us after CS_N
rises, plus 32 ns for each word read from ``PUNT_DATA``. A table read of *n*
words is ready 1 us plus 0.25 us per word after every earlier table access
has completed. A table read discarded under the abort flag sets READ_READY
with zeros in place of the words and counts as aborted. A read that meets
its target domain in reset is aborted and likewise returns zeros in place
of its word. Table addresses wrap within 20 bits, and within 12 bits for the
top level. The read buffer holds 256 bytes and keeps its contents until the
next read command.

Registers
---------

Registers are 32 bits at 16-bit word addresses. Unlisted addresses read as
zero and ignore writes. Reset values apply after the reset pin.

===========  ==================  ===  =========  =============================================
Address      Name                Acc  Reset      Contents
===========  ==================  ===  =========  =============================================
0x0000       ID                  RO   4D464942   "MFIB"
0x0001       VERSION             RO   00010000   image version
0x0002       HOST_STATUS         RO   --         status byte in bits 7:0
0x0003       HOST_STATUS_CLEAR   W1C  --         clears sticky bits 4:2 of the status byte;
                                                 TABLE_ABORT clears only through TABLE_CTRL
0x0004       RESET_CTRL          WO   --         bit *n* (0 to 7): reset receive port *n*;
                                                 8 core; 9 lookup; 10 SRAM A; 11 SRAM B.
                                                 Each bit starts one reset of 64 cycles of
                                                 the domain's clock
0x0005       DOMAIN_STATUS       RO   --         7:0 receive port in reset; 15:8 receive clock
                                                 present; 16 core, 17 lookup, 18 SRAM A,
                                                 19 SRAM B in reset
0x0006       DRAIN_CTRL          WO   --         write 1: clear DRAIN_STATUS at once and start
                                                 a drain after every earlier table access
                                                 has completed
0x0007       DRAIN_STATUS        RO   00000003   0 lookup drain done; 1 retirement drain done;
                                                 both clear when DRAIN_CTRL is written, and
                                                 only the drain started by the latest write
                                                 sets them
0x0008       TABLE_STATUS        RO   00000000   0 busy; 1 abort (sticky); 15:8 aborted
                                                 accesses (saturating); 31:16 completed
                                                 accesses (wrapping)
0x0009       TABLE_CTRL          WO   --         write bit 0: clear the abort flag and the
                                                 aborted count, after every earlier table
                                                 access has completed or been discarded
0x000A       COUNTER_CTRL        WO   --         write bit 0: clear every counter
0x000B       COUNTER_HI          RO   00000000   high word latched by the last low-word read
                                                 of a 64-bit counter
0x0010       MDIO_CTRL           RW   00000000   31 start (write) or busy (read); 26 read;
                                                 25:21 PHY address; 20:16 register;
                                                 15:0 write data
0x0011       MDIO_DATA           RO   00000000   16 read valid; 15:0 read data
0x0020       ADMIT_CTRL          RW   00006001   3:0 shift; 15:8 reserve in cells (0x60)
0x0021       PUNT_RATE           RW   00000080   15:0 bytes added per 1.024 us
0x0022       PUNT_BURST          RW   00002000   23:0 bucket size in bytes
0x0030       PUNT_STATUS         RO   00000000   31:24 frames queued; 23:19 reason; 18:16
                                                 port; 10:0 length of the head frame
0x0031       PUNT_DATA           RO   --         next four bytes of the head frame, first
                                                 byte in 31:24
0x0032       PUNT_POP            WO   --         write 1: discard the head frame
0x0038       HOST_TX_DATA        WO   --         next four bytes of the host frame, first
                                                 byte in 31:24
0x0039       HOST_TX_CTRL        WO   --         10:0 length in bytes without FCS; 23:16
                                                 port mask; starts the send
0x003A       HOST_TX_STATUS      RO   00000000   0 busy
0x0040+2p    PORT_MAC_HI         RW   00000000   15:0 first two bytes of port p's MAC address
0x0041+2p    PORT_MAC_LO         RW   00000000   last four bytes of port p's MAC address
0x0100+32p   RX_REASON[p][r]     RO   0          frames of port p retired with reason r
  +r                                             (r = 0 to 22), 32 bits
0x0118+32p   RX_BYTES[p]         RO   0          bytes received on port p, low word; +1 high
0x0200+16p   TX_FRAMES[p]        RO   0          frames sent on port p
0x0201+16p   TX_BYTES[p]         RO   0          bytes sent on port p, low word; +1 high
0x0203+16p   ADMIT_DROP[p]       RO   0          copies to port p dropped at admission
0x0280       PUNT_ADMIT_DROP     RO   0          punt copies dropped at admission
0x0281       PUNT_RATE_DROP      RO   0          punt frames dropped by the token bucket
0x0282       PUNT_FRAMES         RO   0          frames placed in the punt memory
0x0283       HOST_TX_FRAMES      RO   0          host frames queued
0x0284       LOOKUPS[0]          RO   0          lookups completed by engine 0; 0x0285 engine 1
===========  ==================  ===  =========  =============================================

Colliding requests
------------------

Where two requests meet on one address or resource, the outcome is as
follows. Where the order is free, a test must accept either order.

================================  ==========================================================
Requests                          Outcome
================================  ==========================================================
host write and lookup read on     The SRAM controller serves one access per cycle, the host
one SRAM word                     first. A lookup read served before the write returns the
                                  old word and one served after it the new word; a word is
                                  never mixed. Which of the two a pending lookup gets is free.
host write and top-level read in  The host write takes the EBR port, and every engine read of
one cycle                         that cycle is stalled one cycle, so a read of the same word
                                  returns the new word.
both engines on one bank          The controller alternates between the engines' request
                                  FIFOs. The order between engines is free; each engine's
                                  requests are served in its own order.
copies from several ports to one  One frame retires per cycle, round-robin over the ports.
egress queue                      The order of frames from different ingress ports in one
                                  queue is free; frames of one ingress port keep their
                                  arrival order.
frame both punted and forwarded   The punt copy and the forwarded copies are queued in the
(``punt_copy`` with ``forward``)  same retirement cycle. Each is admitted on its own, so a
                                  punt copy dropped by admission or the token bucket leaves
                                  the forwarded copies unchanged. The frame counts once, as
                                  ``FWD``.
counter read while it increments  The read returns the value before that increment. The
                                  low-word read of a 64-bit counter latches the high word of
                                  the same value.
``PORT_MAC`` written during a     A frame passing bytes 6 to 11 at the write can carry bytes
frame                             of both values. The host changes ``PORT_MAC`` only while the
                                  port carries no traffic.
``ADMIT_CTRL``, ``PUNT_RATE`` or  Takes effect from the next admission or token decision.
``PUNT_BURST`` written
table access and a reset of its   The access is completed or aborted as the Clock and reset
target domain                     plan states, and an aborted access sets the sticky abort.
``HOST_TX_DATA`` or               Ignored while ``HOST_TX_STATUS`` bit 0 is set: the frame
``HOST_TX_CTRL`` written while    being sent keeps its data, length and ports, and no second
a host frame is sent              frame is queued. The host waits for bit 0 to clear.
``MDIO_CTRL`` written while a     Ignored: no frame starts and the register keeps the fields
frame runs                        of the running frame.
================================  ==========================================================
