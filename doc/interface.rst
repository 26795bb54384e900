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
rgmii_rxc           8      in    receive clock of port *n*, on a PCLKT pin,
                                 edge-aligned with the data (PHY receive
                                 delay off)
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
sram_a_oe_n         1      out   output enable, active low, low from edge
                                 *n* + 1 to *n* + 3 of a read at edge *n*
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

Frames
------

A frame that reaches the core takes a retirement slot of its port when one of
the eight is free, is classified and, where its header allows, looked up. It
then retires as the specification gives (Frame classes, Retirement) and is
counted once in ``RX_REASON`` of its port. The frames of one port retire in
arrival order, and a frame is sent only after its last byte has been
received.

A frame takes a lookup key when it took a slot, its header class is lookup,
it has a byte 63 and the parser no longer holds the port's previous key in
the cycle in which the new key is due (Specification, Lookup key). Bytes are
counted from the first byte of the destination MAC, so a frame of fewer than
64 bytes with its FCS takes no key and retires as ``RUNT``, or with its MAC
error, whatever its header holds. A frame that took a key waits for its
result, also when it then retires with a MAC error or as ``BAD_LENGTH``, and
its lookup is counted as the specification gives (Counters, Filters).

The key stage of a port takes its keys at least 80 clk_core cycles (640 ns)
apart. The keys of frames that start at least 84 byte times apart are never
held by this spacing while the lookup unit takes each key within 77 cycles
of the stage's take, as it does outside a reset of the lookup or an SRAM
domain and the aborts that follow. Frames that start closer together, and
frames that find their port's slots full, meet the cases below.

====================================  ========================================================
Case                                  Outcome
====================================  ========================================================
eight frames of the port pending      The frame is not stored and is counted as
when its first byte reaches the core  ``NO_CONTEXT`` without its bytes, as given below.
key due while the parser still holds  No key is sent. The frame is counted as ``NO_CONTEXT``
the port's previous key               with all its bytes, dropped and not punted, and waits
                                      for no result of its own.
key held by the spacing               The frame keeps its key, which the stage takes at most
                                      79 cycles (632 ns) after it is presented. The frame
                                      retires, and meets the token bucket when punted, at
                                      most that wait later than the bounds of the
                                      specification (Punt path), within 21.5 us and 25.8 us
                                      of its last byte.
frame behind a held key               Retires after the earlier frame, in arrival order. Its
                                      own key is judged at its own due point. A key that is
                                      not held is presented at least 80 cycles after the
                                      earlier take, so its frame keeps its own bounds.
====================================  ========================================================

A frame refused for want of a slot is counted after its end, in a cycle in
which no frame retires. Each port holds up to seven such refusals not yet
counted, and the ports are served round-robin, at most one count in two
cycles. A refusal that finds seven of its port waiting is not counted. A
port that refuses frames as fast as its wire allows never has seven
waiting, so counts are lost only while several ports refuse frames together
(Specification, Retirement). While refusals wait, retirement slows but every
other frame keeps its bounds (Colliding requests, Datapath).

SPI host bus
------------

The host bus is SPI mode 0 (SCK idle low, data sampled on the rising edge and
changed on the falling edge), most significant bit first, at up to 25 MHz.
A transfer is the bytes sent while CS_N is low. A transfer acts only when
CS_N rises, and only if it holds a whole number of bytes and a well-formed
command. Otherwise it is discarded whole and, except in the cases named
under the status byte, flagged in ``HOST_STATUS``. A transfer without a
single SCK edge is ignored.

=========  ===========================================  ========
Parameter  Meaning                                      Limit
=========  ===========================================  ========
t_SCK      SCK period                                   >= 40 ns
t_CSS      CS_N low to first SCK rise                   >= 20 ns
t_CSH      last SCK fall to CS_N high                   >= 20 ns
t_CSW      CS_N high between transfers                  >= 100 ns
=========  ===========================================  ========

MOSI is sampled on the rising edge of SCK by a register in the input cell of
spi_mosi, with the setup and hold given in the I/O timing budgets (SPI). The
byte that the eighth rising edge completes is written into the command ring
on the falling edge that follows, so the last falling edge of a transfer
must come t_CSH or more before CS_N rises, as in the table above.

MOSI carries the command in byte 0 and its arguments after it. MISO carries
0xA5 in byte 0, the status byte in byte 1 and byte *k* of the read buffer in
byte *k* + 2. MISO bytes beyond the 256 bytes of the read buffer are zero.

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

A register write therefore has 3 + 4\ *n* bytes, a register read exactly 4,
a table write 1 + 8\ *n* and a table read exactly 5. Register addresses wrap
from 0xFFFF to 0x0000. A table record is::

    byte 0  target[1:0] in bits 7:6, address[19:16] in bits 3:0
    byte 1  address[15:8]
    byte 2  address[7:0]
    byte 3  data[35:32] in bits 3:0      (TABLE_WRITE only)
    byte 4  data[31:24] ... byte 7 data[7:0]

with target 0 for bank A, 1 for bank B and 2 for the top level (address 11:0).
Register words and table words go most significant byte first, and a table
word read back is ``{4'b0, data[35:32]}`` followed by ``data[31:0]``.

These are bad commands: an unknown command byte, a length that does not fit
the command, target 3, a set bit in bits 5:4 of byte 0, in address bits
19:12 of a top-level record or in bits 7:4 of byte 3 of a table write
record, a REG_READ count above 64 and a TABLE_READ count above 32. Every
record of a table write is checked before any of them is queued, so one bad
record discards the whole transfer.

The top-level EBR holds zeros after configuration (every group misses) and
the SRAM contents are undefined at power-up, so the host writes every word
that a lookup can reach before it relies on a result. No reset changes a
table word.

Command order
~~~~~~~~~~~~~

The command processor executes transfers one at a time, in the order in
which they ended. Up to eight ended transfers wait behind the one being
executed. The command ring holds 2,047 bytes, counted from the first byte of
the transfer being executed, and a transfer whose bytes do not all fit
behind the waiting ones is discarded. The bytes of a discarded transfer are
freed when it ends.

A transfer's table records enter a 16-entry table queue. The processor reads
the bytes of a table write twice, once to check every record and once to
queue it, which takes about 0.52 us per record, and takes the next transfer once every
record of the current one is in the queue. Table writes and table reads
execute strictly in order, each one after the previous has completed.
Register writes and reads act when the command processor reaches their
transfer, which can be before earlier table accesses have completed. The
exceptions are writes of 1 to ``DRAIN_CTRL`` and ``TABLE_CTRL``, which enter
the table queue and act after every earlier table access has completed or
been discarded. A ``TABLE_CTRL`` that took effect at once could let a queued
commit publish a chunk whose words were discarded.

Status byte and read turnaround
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===  ==============  ======================================================
Bit  Name            Meaning
===  ==============  ======================================================
7    READ_READY      the read buffer holds the complete result of the last
                     read command
6    TABLE_BUSY      table accesses, or a queued ``DRAIN_CTRL`` or
                     ``TABLE_CTRL`` write, wait or execute
5    TABLE_ABORT     sticky, a table access was aborted (``TABLE_STATUS``)
4    SHORT_XFER      sticky, a transfer ended inside a byte
3    BAD_CMD         sticky, a transfer held a bad command
2    OVERFLOW        sticky, a transfer found eight transfers waiting, or
                     its bytes did not fit the command ring, and was
                     discarded
1    BUSY            the command processor executes a transfer or one waits
0    PLL_LOCK        the PLL is locked
===  ==============  ======================================================

The status byte of a transfer shows the status as it stood about 22 clk_core
cycles (176 ns) after CS_N fell, so it never shows the effect of the
transfer's own command. SHORT_XFER and OVERFLOW are set when a transfer
ends, and BAD_CMD when the command processor reaches the transfer. A NOP
that is discarded, because eight transfers wait or its bytes do not fit the
command ring, raises no flag, because a NOP has no effect that could be
lost and its read-back bytes are sent all the same.
``HOST_STATUS_CLEAR`` acts when the command processor reaches it and clears
only the flags raised by its own transfer or by transfers that ended before
it. A SHORT_XFER or OVERFLOW of a transfer that ended after it stays set,
also when that transfer ended before the command processor reached the
clear.

A read command fills the read buffer after its transfer ends, so its data
are fetched by a later transfer (a NOP of 2 + *n* bytes). The data that
follow a status byte are valid only if READ_READY is set in that byte, and
the host otherwise repeats the fetch. READ_READY is clear in every status byte
sampled while a read command waits or executes. With no earlier transfer
pending, a register read is ready 1 us after CS_N rises, plus 32 ns for each
word read from ``PUNT_DATA``. A table read of *n* words is ready 1 us plus
0.25 us per word after every earlier table access has completed.

Each read command replaces the result of the one before. A read command
that the processor reaches before an earlier table read has all its words
cancels that result, which then never sets READ_READY, while its accesses
still run and are counted in ``TABLE_STATUS``. A read command discarded as a
bad command clears READ_READY, and READ_READY stays clear until the next
read command has its complete result, so a fetch after a bad read command
shows BAD_CMD and never an earlier result. A read command discarded for any
reason clears READ_READY, as a bad one does, and no read command before it
sets READ_READY when it completes. A transfer cut inside its first byte has
no command and leaves READ_READY as it was. A read writes only its own bytes
of the read buffer, and the bytes after them are undefined.

A table read discarded under the abort flag sets READ_READY with zeros in
place of the words and counts as aborted. A read that meets its target
domain in reset is aborted, sets the abort flag and likewise returns zeros
in place of its word. Table addresses wrap within 20 bits, and within 12
bits for the top level.

Reset of the host partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reset pin and a loss of PLL lock reset the host partition. While it is
in reset, MISO sends 0xA5 and a status byte of 0x00, and every transfer is
dropped. A transfer that is running when the reset ends is dropped without a
flag, and the first transfer taken is the first to start after CS_N has been
high. The reset empties the transfer queue and the table queue. A table
access already requested from its target is completed or aborted there but
is not counted in ``TABLE_STATUS``.

Registers
---------

Registers are 32 bits at 16-bit word addresses. Unlisted addresses and
unlisted bits read as zero and ignore writes. Write-only registers read as
zero, and writes to read-only registers and counters are ignored. A
register whose action is a write of 1 to bit 0 does nothing when bit 0 is
written as 0. Reset values apply after the reset pin or a loss of PLL lock.
The read-write registers and the counters sit in the host partition, so no
reset started through ``RESET_CTRL`` changes them.

===========  ==================  ===  =========  =============================================
Address      Name                Acc  Reset      Contents
===========  ==================  ===  =========  =============================================
0x0000       ID                  RO   4D464942   "MFIB"
0x0001       VERSION             RO   00010300   image version, release 1.3
0x0002       HOST_STATUS         RO   --         status byte in bits 7:0, as it stands when
                                                 the read is issued, so bit 7 reads 0 and
                                                 bit 1 reads 1; 8 REFUSED, sticky, a
                                                 register access was refused because the
                                                 logic behind it was in reset
0x0003       HOST_STATUS_CLEAR   WO   --         any write clears sticky bits 4:2 of the
                                                 status byte and REFUSED; TABLE_ABORT clears
                                                 only through TABLE_CTRL
0x0004       RESET_CTRL          WO   --         bit *n* (0 to 7): reset receive port *n*;
                                                 8 core datapath; 9 lookup; 10 SRAM A;
                                                 11 SRAM B
0x0005       DOMAIN_STATUS       RO   --         7:0 receive port held in reset; 15:8
                                                 receive clock present; 16 core, 17 lookup,
                                                 18 SRAM A, 19 SRAM B in reset
0x0006       DRAIN_CTRL          WO   --         write 1 to bit 0: clear DRAIN_STATUS and
                                                 queue a drain behind every earlier table
                                                 access
0x0007       DRAIN_STATUS        RO   00000003   0 lookup drain done; 1 retirement drain done
0x0008       TABLE_STATUS        RO   00000000   0 busy (TABLE_BUSY); 1 abort (sticky); 15:8
                                                 aborted and discarded accesses (saturating);
                                                 31:16 completed accesses (wrapping)
0x0009       TABLE_CTRL          WO   --         write 1 to bit 0: clear the abort flag and
                                                 the aborted count, after every earlier
                                                 table access has completed or been
                                                 discarded
0x000A       COUNTER_CTRL        WO   --         write 1 to bit 0: clear every counter
0x000B       COUNTER_HI          RO   00000000   high word latched by the last low-word read
                                                 of RX_BYTES or TX_BYTES
0x0010       MDIO_CTRL           RW   00000000   31 start (write) or busy (read); 26 read;
                                                 25:21 PHY address; 20:16 register;
                                                 15:0 write data
0x0011       MDIO_DATA           RO   00000000   16 read valid; 15:0 read data
0x0020       ADMIT_CTRL          RW   00006001   3:0 shift; 15:8 reserve in cells (0x60)
0x0021       PUNT_RATE           RW   00000080   15:0 bytes added per 1.024 us
0x0022       PUNT_BURST          RW   00002000   23:0 bucket size in bytes
0x0030       PUNT_STATUS         RO   00000000   31:24 frames queued; 23:19 reason; 18:16
                                                 port; 10:0 length with FCS of the head
                                                 frame
0x0031       PUNT_DATA           RO   --         next four bytes of the head frame, first
                                                 byte in 31:24
0x0032       PUNT_POP            WO   --         write 1 to bit 0: discard the head frame
0x0038       HOST_TX_DATA        WO   --         next four bytes of the host frame, first
                                                 byte in 31:24
0x0039       HOST_TX_CTRL        WO   --         10:0 length in bytes without FCS; 23:16
                                                 port mask; starts the send
0x003A       HOST_TX_STATUS      RO   00000000   0 busy
0x0040+2p    PORT_MAC_HI         RW   00000000   15:8 first and 7:0 second byte of port
                                                 p's MAC address
0x0041+2p    PORT_MAC_LO         RW   00000000   31:24 third to 7:0 sixth byte of port p's
                                                 MAC address
0x0050+p     TTL_THRESHOLD[p]    RW   00000000   7:0 lowest received TTL that port p forwards
0x0058+i     SCOPE_BOUNDARY[i]   RW   00000000   boundary i (0 to 3): 7:0 bits 23:16 of the
                                                 scoped range 239.x.0.0; 20:16 prefix length
                                                 8 to 16, read back as written; 31:24
                                                 boundary port mask
0x0100+32p   RX_REASON[p][r]     RO   0          frames of port p retired with reason r
  +r                                             (r = 0 to 22), 32 bits
0x0118+32p   RX_BYTES[p]         RO   0          bytes received on port p, destination MAC
                                                 to FCS, low word; +1 high
0x011A+32p   SCOPE_IN[p]         RO   0          frames of port p whose FWD result became
                                                 RPF_FAIL because port p bounds the scope
                                                 of their group, counted at the result
0x0200+16p   TX_FRAMES[p]        RO   0          frames sent on port p
0x0201+16p   TX_BYTES[p]         RO   0          bytes sent on port p with FCS, low word;
                                                 +1 high
0x0203+16p   ADMIT_DROP[p]       RO   0          copies to port p dropped at admission,
                                                 host copies included
0x0204+16p   TTL_DROP[p]         RO   0          copies to port p removed by its TTL
                                                 threshold alone
0x0205+16p   SCOPE_DROP[p]       RO   0          copies to port p removed because port p
                                                 bounds the scope of their group
0x0280       PUNT_ADMIT_DROP     RO   0          punt copies dropped at admission
0x0281       PUNT_RATE_DROP      RO   0          punt frames dropped by the token bucket
0x0282       PUNT_FRAMES         RO   0          frames placed in the punt memory
0x0283       HOST_TX_FRAMES      RO   0          host frames stored in the buffer
0x0284       LOOKUPS[0]          RO   0          lookups completed by engine 0; 0x0285 engine 1
===========  ==================  ===  =========  =============================================

Resets and domain status
~~~~~~~~~~~~~~~~~~~~~~~~

A write to ``RESET_CTRL`` starts a reset of every domain whose bit is set, all
in the same cycle. Each domain is held for at least 64 cycles of its own
clock (a receive port counts clk_core cycles), and a write that finds a
domain still in reset starts its count again. Every reset started this way
has ended, and shows as ended in ``DOMAIN_STATUS``, within 1 us of the write,
except that a receive port without a receive clock stays held. A read of
``DOMAIN_STATUS`` in a later transfer can therefore find the reset already
over. What each reset does is given in the Clock and reset plan.

Bit *n* of ``DOMAIN_STATUS`` (0 to 7) is set while receive port *n* is held,
by its own reset, a lost receive clock, a core reset or the emptying of its
receive FIFO. Bit 8 + *n* is set while the port's receive clock is present.
It clears after 64 clk_core cycles without an edge, and during a core
reset, and sets again after 16 edges of a returning clock. Bits 16 to 19 follow the core, lookup, SRAM A
and SRAM B resets, the last three through a synchronizer.

A reset of the core datapath drops every frame in the punt memory and the
host frame being written or stored, which is not counted. The host partition
runs on, so transfers are executed as usual, but the punt and host transmit
registers are served by the core datapath and refuse every access that the
command processor executes while the core datapath is in reset. A refused
write to ``PUNT_POP``, ``HOST_TX_DATA`` or ``HOST_TX_CTRL`` does nothing, a
refused read of ``PUNT_DATA`` returns zero and leaves the read position, and
each refused access sets REFUSED (``HOST_STATUS`` bit 8), a ``PUNT_POP``
write with bit 0 clear included. A ``HOST_STATUS_CLEAR`` acts on REFUSED as
it stands when the clear executes, so an access refused later in the same
transfer sets it again. ``PUNT_STATUS``
and ``HOST_TX_STATUS`` read zero during the reset and set no flag. An access
executed in the first clk_core cycle after the core reset has ended is
served as usual. The host waits for bit 16 to clear before it uses these
registers, and checks REFUSED where it cannot.

A register access is executed in the cycle in which the command processor
issues it, and a table access in the cycle in which it enters the table
queue. Read words are issued one a cycle (one in four cycles from
``PUNT_DATA``) and write words one in 16 clk_core cycles, because the
processor takes four cycles for each byte. For a domain on another clock, the first cycle
after its reset is the first clk_core cycle that begins after the release.

Every other register and every counter is held in the host partition, which
only the reset pin and a loss of PLL lock reset, so accesses to them are
served during every reset started through ``RESET_CTRL``. Table accesses
follow their own rule (Table access and drain).

Table access and drain
~~~~~~~~~~~~~~~~~~~~~~

``TABLE_STATUS`` counts in bits 31:16 the table reads and writes that
completed at their target, and in bits 15:8 those that were aborted by their
target or discarded under the abort flag. Each word of a TABLE_READ is one
access. The order of table accesses, the abort flag and the drain are
described in Table commit. ``DRAIN_STATUS`` reads 0 from the cycle in which the command processor executes a
``DRAIN_CTRL`` write, and only the drain started by the latest write sets
its bits. A drain is queued and runs also while the abort flag stands.

Bit 0 of ``DRAIN_STATUS`` is set only in a read executed once the buffer
holds the result, ``ABORT`` included, of every lookup that the engines held
at the snapshot. That is from cycle *L* + 2 in the terms of Table commit
(Drain register), or from the third cycle after the snapshot if that is
later. Bit 1 is set once every frame that held a retirement slot at the
snapshot has retired.

Counters
~~~~~~~~

Frame counters are 32 bits and byte counters 64 bits, and all of them wrap.
What each counter counts is given in the specification. A read returns the
count before any increment in the cycle of the read. Reading the low word
of ``RX_BYTES`` or ``TX_BYTES`` latches the high word of the same count into
``COUNTER_HI``, which keeps it until the next such read. The word at the low
word's address + 1 is the live high word, so only the low word followed by
``COUNTER_HI`` reads a count atomically. ``TX_FRAMES`` and ``TX_BYTES`` count
a copy, host frames included, when its last FCS byte has been driven on TXD
with TX_CTL high, and ``HOST_TX_FRAMES`` counts a host frame when its last
cell is in the buffer. A frame cut short (``RX_ABORT``) counts the bytes that
reached the core before the cut.

Punt queue
~~~~~~~~~~

``PUNT_STATUS`` shows the frame at the head of the punt memory and reads zero
when no frame is queued. A frame appears only once every one of its words
is in the memory. Each read of ``PUNT_DATA`` returns the word at the read
position and moves the position on by one word, whatever command issues the
read, a REG_READ across address 0x0031 included. Bytes past the frame's
length in its last word are undefined. ``PUNT_POP`` discards the head frame
and moves the read position to the first word of the next frame, however
many words were read, and does nothing when no frame is queued.

A read of ``PUNT_DATA`` with no frame queued returns an undefined word and
leaves the read position where the next frame will start.

A punted frame is copied into the punt memory only when the memory has room
for it, so a frame can wait at the head of the punt queue until the host pops
enough frames. Such a frame meets the token bucket within the bound
*t_ROOM* of the specification (Punt path), counted from the issue of the last
``PUNT_POP`` before its decision.

Host transmit
~~~~~~~~~~~~~

The host writes the frame to ``HOST_TX_DATA`` and then writes
``HOST_TX_CTRL``. The words fill a 512-word memory from word 0, and a word
after the 512th overwrites the last one. A ``HOST_TX_CTRL`` write with a
nonzero length starts the send. A length above 1,514 sends 1,514 bytes, and
a length of 0 starts nothing and returns the write position to word 0, so
the host can abandon a partly written frame. The frame is sent from word 0 for its length, so a
word that the host did not write is sent with whatever the memory held.
The transmit MAC appends the FCS and adds no padding, so the host writes
at least 60 bytes.

The frame is stored in the buffer and queued to each port of the mask,
where each copy is admitted like a forwarded copy and a refused copy counts
in ``ADMIT_DROP``. A mask of zero sends the frame to no port.
``HOST_TX_STATUS`` bit 0 is set from the ``HOST_TX_CTRL`` write until the last
cell of the frame is in the buffer. The write position then returns to word
0, ready for the next frame. A core reset also returns the write position
to word 0 and leaves the words of the memory as they are.

MDIO
~~~~

A write to ``MDIO_CTRL`` while no frame runs loads bits 26:0 and, with bit 31
set, starts a frame at the next falling edge of MDC. A write with bit 31
clear only loads the fields. Bit 31 reads 1 from the second clk_core cycle
after a starting write until the frame has ended. ``MDIO_DATA`` bits 15:0 are
valid only while bit 16 is set.

Colliding requests
------------------

Where two requests meet on one address or resource, the outcome is as
follows. Where the order is free, a test must accept either order.

Host bus
~~~~~~~~

================================  ==========================================================
Requests                          Outcome
================================  ==========================================================
two transfers                     Executed one at a time in the order in which CS_N rose.
                                  A later transfer never overtakes an earlier one.
transfer cut short inside a       Discarded whole with SHORT_XFER. The transfers before and
byte                              after it are executed as usual.
transfer while eight transfers    Discarded with OVERFLOW, except a NOP, which is discarded
wait                              without a flag.
transfer while the command ring   Every byte that does not fit is lost and the transfer is
is full                           discarded, with OVERFLOW unless it is a NOP.
read command while an earlier     The later command replaces the earlier result, and a table
result is pending or unfetched    read not yet complete never shows READ_READY.
fetch while a read command waits  READ_READY is clear and the data are not valid. The host
or executes                       repeats the fetch.
``HOST_STATUS_CLEAR`` and a flag  The clear acts when the command processor reaches it and
raised by a later transfer        clears only flags raised by its own transfer or by
                                  transfers that ended before it. A flag of a later transfer
                                  stays set.
reset pin or PLL lock loss        The transfer is dropped without a flag, queued transfers
during a transfer                 and table accesses are dropped, and the registers take
                                  their reset values.
last byte of a transfer and       The byte and the ring pointer are written on the falling
CS_N rising                       edge after the byte's eighth bit, t_CSH or more before
                                  CS_N rises, and the core reads the pointer only after it
                                  has seen CS_N high. Every byte of the transfer is taken.
================================  ==========================================================

Tables
~~~~~~

================================  ==========================================================
Requests                          Outcome
================================  ==========================================================
host write and lookup read on     The SRAM controller serves one access per cycle, the host
one SRAM word                     first. A lookup read served before the write returns the
                                  old word and one served after it the new word. A word is
                                  never mixed. Which of the two a pending lookup gets is free.
host access and top-level read    The host access takes the EBR port, and every engine read
in one cycle                      of that cycle is stalled one cycle, so a read of the word
                                  just written returns the new word.
both engines on one bank          The controller alternates between the engines' request
                                  FIFOs. The order between engines is free, and each
                                  engine's requests are served in its own order. An engine
                                  is never granted in two cycles running, so a lone engine
                                  is served every other cycle.
two table writes to one word,     They complete in queue order, the second after the first
two commits included              has completed, and the word keeps the second value. A
                                  lookup reads the word as it stands at its read.
table read after a table write    The read returns the word as it stands after every
to the same word                  earlier write.
table access and a reset of its   A request that reaches its target while the target domain
target domain (``RESET_CTRL``     is in reset is aborted without touching the memory. An
bit 9, 10 or 11)                  access that the top level has taken completes, with the
                                  word as it stands. An SRAM write completes once it is
                                  driven on the bus, and an SRAM read that has not returned
                                  its word is aborted. An abort sets the abort flag, so
                                  every later access is discarded until ``TABLE_CTRL``.
                                  Other resets do not touch table accesses.
register access and queued table  The register access acts at once, so ``TABLE_STATUS``
accesses                          shows the queue as it stands. Only ``DRAIN_CTRL`` and
                                  ``TABLE_CTRL`` wait their turn.
``DRAIN_CTRL`` while an earlier   The earlier drain no longer sets ``DRAIN_STATUS``. The
drain runs                        later snapshot includes every lookup and frame of the
                                  earlier one that has not yet ended.
drain and a reset of the core     A core reset drops every frame and lookup result that the
datapath or the lookup domain     drain waits for and shows the drain done while it lasts.
                                  A lookup reset ends the lookups with ``ABORT``, and the
                                  drain is done when their results are in.
``DRAIN_STATUS`` read and the     Bit 0 reads 1 only once the buffer holds that result, as
last result of the snapshot       given under Table access and drain. A result and an
                                  ``ABORT`` end a lookup alike.
================================  ==========================================================

Registers and counters
~~~~~~~~~~~~~~~~~~~~~~

================================  ==========================================================
Requests                          Outcome
================================  ==========================================================
counter read while it increments  The read returns the value before that increment. The
                                  low-word read of a 64-bit counter latches the high word of
                                  the same value.
``COUNTER_CTRL`` while counters   Every event is either cleared with the count or counted
increment                         after the clear. For an event within a few cycles of the
                                  clear, which of the two is free. ``COUNTER_HI`` keeps its
                                  value.
retired and refused frames on     A retired frame is counted first. Refusals for want of a
the receive counters              slot wait, up to seven a port, and are counted
                                  round-robin in cycles without a retirement, so a
                                  ``NO_CONTEXT`` count can rise after the counts of later
                                  frames. A refusal beyond seven waiting is not counted
                                  (Frames). The order in which the counts of different
                                  ports rise is free.
core reset and a copy on the      A copy whose last FCS byte is in the output DDR registers
wire                              when the reset is asserted leaves whole and is counted in
                                  ``TX_FRAMES`` and ``TX_BYTES``. A copy that the reset cuts,
                                  so that TX_CTL falls before its last FCS byte, adds
                                  nothing to either.
core reset and a filter count     A result that has left the filter stage is counted in
                                  ``TTL_DROP``, ``SCOPE_DROP`` or ``SCOPE_IN`` also when a
                                  core reset follows at once and its frame is lost.
``PORT_MAC`` written during       The egress unit rewrites a frame's source MAC when it
traffic                           moves the header into its transmit FIFO, and takes each
                                  register whole. A frame rewritten between the
                                  ``PORT_MAC_HI`` and ``PORT_MAC_LO`` writes carries one new
                                  and one old part. The host changes ``PORT_MAC`` only while
                                  the port carries no traffic.
``ADMIT_CTRL`` written during     Every admission decision from the third clk_core cycle
traffic                           after the write uses the new fields. The decision in the
                                  cycle before can use the new reserve with the old shift.
``PUNT_RATE`` or ``PUNT_BURST``   The write does not change the bucket. The new values are
written during traffic            used from the next refill, so a lowered ``PUNT_BURST``
                                  caps the bucket only then, within 1.04 us of the write.
``TTL_THRESHOLD`` or              A frame is filtered with the registers as they stood in
``SCOPE_BOUNDARY`` written        one cycle between the one in which the lookup unit took its
during traffic                    key and 1 us later (Specification, Filters). A frame whose
                                  key was taken more than 1 us before the write sees the old
                                  value, one taken after the write the new value, and one in
                                  between either. The frames of one port change over once,
                                  in order. Registers written in one transfer act one by one.
filter register written during a  Served and kept. The registers sit in the host partition,
core or lookup reset              which no ``RESET_CTRL`` reset touches, and the first key
                                  taken after the reset is filtered with the new value.
filter register written while     Acts when the command processor reaches it, which can be
table accesses or a commit are    before earlier table writes have completed. A host that
queued                            wants a change to follow a commit waits for TABLE_BUSY to
                                  clear. A commit that must never meet a frame filtered
                                  with the old value is written after a ``DRAIN_CTRL``
                                  that follows the filter write has set ``DRAIN_STATUS``
                                  bit 0, because a key taken just before the write can
                                  still read the new entry.
boundary moved between registers  The two writes act one after the other, so a range can
                                  be unbounded between them. The host adds the new boundary
                                  before it narrows or clears the old one.
``MDIO_CTRL`` written while a     Ignored: no frame starts and the register keeps the fields
frame runs                        of the running frame.
``MDIO_DATA`` read while a read   Bit 16 reads 0 and bits 15:0 are undefined.
frame runs
================================  ==========================================================

Datapath
~~~~~~~~

================================  ==========================================================
Requests                          Outcome
================================  ==========================================================
a key due less than 80 cycles     The key waits in the parser for the spacing, and a frame
after the port's last take        whose key is due while it waits sends none (Frames).
keys of the four ports of one     The lookup takes the ports' keys in turn, one a cycle. The
engine                            order between ports is free, and each port's keys keep
                                  their order.
copies from several ports to one  One frame retires per cycle, round-robin over the ports.
egress queue                      The order of frames from different ingress ports, and of
                                  host frames among them, in one queue is free. Frames of
                                  one ingress port keep their arrival order.
frame both punted and forwarded   The punt copy and the forwarded copies are queued in the
(``punt_copy`` with ``forward``)  same retirement cycle. Each is admitted on its own, so a
                                  punt copy dropped by admission or the token bucket leaves
                                  the forwarded copies unchanged. The frame counts once, as
                                  ``FWD``.
``PUNT_POP`` or ``PUNT_DATA``     No conflict. The host reads only frames whose every word
while a frame is written to the   is in the memory, and a pop frees only the words of the
punt memory                       head frame.
``PUNT_DATA`` read with no frame  The word is undefined and the read position stays, so the
queued                            next frame reads from its first word.
frame waiting for punt memory     The pop frees the head frame's words, and the waiting frame
and ``PUNT_POP``                  meets the bucket within *t_ROOM* of the last pop before its
                                  decision (Punt queue).
refused frames and retirement     While refusals wait to be counted, a retirement pick is
                                  held off only in a cycle that follows a cycle without a
                                  hold, so at least five of any 20 cycles are free for picks.
``HOST_TX_DATA`` or               Ignored while ``HOST_TX_STATUS`` bit 0 is set: the frame
``HOST_TX_CTRL`` written while    being sent keeps its data, length and ports, and no second
a host frame is sent              frame is queued. The host waits for bit 0 to clear.
punt or host transmit register    Refused with REFUSED, as stated under the resets. Status
access during a core reset        reads return zero, and the frame being stored is lost.
                                  The first access executed after the reset is served.
================================  ==========================================================
