Router specification
====================

The router forwards IPv4 multicast between eight RGMII gigabit ports. A
received frame is written once into a 128 KiB shared buffer while its header is
classified and looked up. The lookup walks a group trie and then the source
trie of that group. The tries are bitmap-compressed multibit tries with a
stride of four bits, in the manner of the Tree Bitmap engine described in
*Field Programmable Port Extender (FPX) for Distributed Routing and Queuing*,
section 4.2, with one child bitmap per node and the child array addressed by
counting set bits. The final entry gives the expected incoming port and the
outgoing-port list. A frame that passes the RPF check is queued once per
outgoing port and read out by each egress port, which rewrites the header on
the fly.

This document fixes every table format, internal interface and behaviour
that the RTL, the reference model and the table builder share. The pins,
registers and the outcome of colliding requests are given in the Interface
reference. Table updates, and the models that check their protocol, are
described in Table commit, and clocks and resets in the Clock and reset
plan.

Rates
-----

A minimum frame takes 84 bytes on the wire (64 bytes of frame, 8 of preamble
and 12 of gap), which is 672 ns at 1 Gb/s. One port carries 1.488 Mframes/s
and eight ports 11.905 Mframes/s. Engine 0 serves ports 0 to 3 and engine 1
ports 4 to 7, so each engine must sustain 5.952 M lookups/s, one lookup every
15.75 cycles of the 93.75 MHz lookup clock.

A worst-case lookup makes 6 reads in bank A and 7 in bank B. Eight ports at
minimum frames therefore need 7 x 11.905 = 83.3 M reads/s in bank B, against
150 M reads/s raw, or 105 M reads/s at 70% efficiency.

Table words
-----------

Every table word is 36 bits, in the EBR top level and in both SRAM banks.
Bank addresses are 20 bits. Address 0 of each bank is the null pointer and is
never a chunk.

Node word
~~~~~~~~~

========  ======  ===============================================
Bits      Name    Meaning
========  ======  ===============================================
35:20     bitmap  bit *n* set when the child for nibble value *n* exists
19:0      base    bank address of the first child of the chunk
========  ======  ===============================================

A node resolves four key bits (the nibble). The child for nibble *n* exists
when ``bitmap[n]`` is set, and lies at::

    child = base + size * popcount(bitmap & ((1 << n) - 1))

where *size* is 2 for group records and 1 for every other child. A node whose
bitmap is zero has no children, and its base is ignored.

Group record
~~~~~~~~~~~~

A group record is two consecutive words at an even or odd address.

======  ========  ======================================================
Word    Bits      Meaning
======  ========  ======================================================
0       35:21     zero
0       20        star_valid, the group has a (\*,G) entry
0       19:0      star_ptr, bank B address of the (\*,G) entry
1       35:0      source root, a node word resolving S[31:28], whose base
                  is a bank A address
======  ========  ======================================================

Entry
~~~~~

An (S,G) entry and a (\*,G) entry have the same format, and both live in
bank B.

======  ==========  =====================================================
Bits    Name        Meaning
======  ==========  =====================================================
35      valid       entry in use
34:32   iif         expected incoming port
31:24   oif         outgoing-port list, bit *p* for port *p*
23      forward     forward to the outgoing ports
22      punt_copy   also send one copy to the host
21      drop        drop every frame, overriding forward and punt_copy
20:0    zero        reserved, written as zero
======  ==========  =====================================================

An entry with ``valid`` clear is a no-route result.

Key
---

G is the low 28 bits of the destination group address (the top four bits of
every multicast address are ``1110``). S is the 32-bit source address.

====================  ===========  =====================  ==========  =======
Step                  Resolves     Memory                 Reads A     Reads B
====================  ===========  =====================  ==========  =======
top level             G[15:12]     EBR, index G[27:16]
group node 1          G[11:8]      bank A                 1
group node 2          G[7:4]       bank A                 1
group node 3          G[3:0]       bank A                 1
group record          (2 words)    bank A                 2
source root           S[31:28]     record word 1
source node 1         S[27:24]     bank A                 1
source nodes 2 to 7   S[23:20] to  bank B                             6
                      S[3:0]
entry                              bank B                             1
worst case                                                6           7
====================  ===========  =====================  ==========  =======

The top-level word at index G[27:16] is a node word whose bitmap is tested with
G[15:12] and whose base points into bank A. Each group node is tested with its
nibble in turn. The children of the node tested with G[3:0] are group records
(size 2). The source root is tested with S[31:28] and its children are bank A
nodes. The bank A source node is tested with S[27:24]; its children are bank B
nodes. The bank B node tested with S[3:0] has entries as children.

A source trie held wholly in bank B would need eight node reads and the entry,
nine in all, against the limit of seven per bank. The root and first source
level therefore sit with the group record in bank A.

Lookup procedure
~~~~~~~~~~~~~~~~

1. Read the top-level word at G[27:16]. A clear bitmap bit for G[15:12] gives
   no route.
2. Walk group nodes 1 to 3 in bank A. A clear bit at any node gives no route.
3. Read both record words. If ``star_valid`` is clear, a later source miss
   gives no route.
4. Test the source root with S[31:28]. A clear bit is a source miss.
5. Read the bank A source node and test it with S[27:24]. A clear bit is a
   source miss. Otherwise the child address is the bank B address of the
   node tested with S[23:20], and the group unit hands the lookup to the
   source unit.
6. Walk the six bank B nodes. A clear bit is a source miss.
7. Read the (S,G) entry. On a source miss at any step, read the (\*,G) entry at
   ``star_ptr`` instead, or give no route if ``star_valid`` is clear.

A source miss reads the (\*,G) entry in place of the (S,G) entry, so the count
in bank B never exceeds seven. The reads per bank are the same on every path
that reaches an entry of the same depth.

Result
~~~~~~

The source unit checks the entry and forms the result.

================  ===========================================================
Kind              Condition
================  ===========================================================
``FWD``           entry valid, ``drop`` clear, ``iif`` equals the port
``RPF_FAIL``      entry valid, ``drop`` clear, ``iif`` differs from the port
``NO_ROUTE``      no group, or a source miss without (\*,G), or entry not valid
``ENTRY_DROP``    entry valid with ``drop`` set (checked before RPF)
``ABORT``         the lookup was ended by a reset
================  ===========================================================

A ``FWD`` result with ``forward`` clear and ``punt_copy`` set punts one copy
and forwards none. The outgoing list used for forwarding is
``oif & ~(1 << port)``, because a frame is never sent back out of its incoming
port. ``RPF_FAIL`` and ``NO_ROUTE`` punt the frame.

Frame classes
-------------

The parser classifies each received frame from its Ethernet and IPv4 headers.
The first rule that matches in this table gives the class. Frame-level errors
reported by the MAC override the parser's class at retirement.

====  ====================  =========================================================
Code  Reason                Rule
====  ====================  =========================================================
12    ``NON_IPV4``          EtherType is not 0x0800, or IP version is not 4
13    ``UNICAST``           destination MAC is unicast (I/G bit clear) or broadcast
17    ``BAD_LENGTH``        IHL below 5, total length below IHL x 4, or the frame is
                            shorter than 14 + total length + 4 bytes
15    ``HDR_CSUM``          one's-complement sum of the IHL x 4 header bytes is not
                            0xFFFF
14    ``BAD_DA``            destination IP not in 224.0.0.0/4, or destination MAC is
                            not 01:00:5E followed by the low 23 bits of the group
2     ``PUNT_IGMP``         protocol 2
3     ``PUNT_PIM``          protocol 103
4     ``PUNT_LINK_LOCAL``   destination in 224.0.0.0/24
16    ``TTL``               TTL at or below 1
5     ``PUNT_OPTIONS``      IHL above 5
--    lookup                every other frame
====  ====================  =========================================================

Control traffic (IGMP, PIM, link-local) is punted before the TTL check
because it is sent with a TTL of 1. VLAN-tagged frames fall under
``NON_IPV4``. A non-first fragment carries the same S and G and is looked up
like any other frame.

The MAC reports these frame-level errors, which take priority over every
parser class in the order given:

====  ====================  ====================================================
Code  Reason                Rule
====  ====================  ====================================================
21    ``RX_ABORT``          frame cut short by a lost receive clock or a port reset
22    ``FIFO_OVERFLOW``     receive CDC FIFO overflowed during the frame
9     ``BAD_FCS``           FCS mismatch, also in a frame too short to hold an
                            FCS, or RX_ER asserted during the frame
10    ``RUNT``              fewer than 64 bytes from destination MAC to FCS
11    ``GIANT``             more than 1,518 bytes; storage stops at 1,518 bytes
20    ``NO_BUFFER``         no free cell while the frame was stored
====  ====================  ====================================================

The receive FIFO overflows when it refuses any word of a frame, the closing
word included, so a frame whose every byte arrived on a retry of its end is
still ``FIFO_OVERFLOW``. A frame whose first word is refused has put nothing
into the core, so, like any frame that never reaches the core, it takes no
slot and no counter counts it.

The MAC takes a frame from the byte after its SFD (0xD5). A byte other than
0x55 or 0xD5 before the SFD discards the whole frame, and a frame that ends
right after its SFD carries no byte. Neither reaches the core or a counter.
RX_ER with RX_DV high, in the preamble or the frame, marks the frame
``BAD_FCS``. RX_ER with RX_DV low (carrier extension, false carrier) is
ignored.

A frame that the parser sends to lookup is then given its final reason by the
lookup result:

====  ==================  ==============================================
Code  Reason              Cause
====  ==================  ==============================================
0     ``FWD``             forwarded to at least one port, or punt copy only
1     ``FWD_EMPTY``       ``FWD`` with nothing to send after removing the
                          incoming port and the ports that the filters
                          remove (Filters), and without ``punt_copy``
6     ``PUNT_RPF``        ``RPF_FAIL``, also from a scope boundary
7     ``PUNT_NO_ROUTE``   ``NO_ROUTE``
8     ``ENTRY_DROP``      ``ENTRY_DROP``
18    ``LOOKUP_ABORT``    ``ABORT``
19    ``NO_CONTEXT``      eight frames of the port already pending, or
                          its key due while the parser still holds the
                          port's previous key (Lookup key)
====  ==================  ==============================================

Each retired frame increments exactly one reason counter of its incoming port.
A frame whose key was sent (Lookup key) must wait for its result before it
retires, so its class stays lookup whatever its end brings. If it then fails
the frame-length rule of ``BAD_LENGTH``, the parser gives it the marker
``LOOKUP_BAD_LENGTH`` (code 25) instead, and the buffer waits for its result
and retires it as ``BAD_LENGTH``. The buffer finds ``RX_ABORT``,
``FIFO_OVERFLOW``, ``BAD_FCS``, ``RUNT`` and ``GIANT`` from the stream itself,
so these still override the class of such a frame.

Codes 25 and 31 (lookup) pass only from the parser to the buffer and are
never counted. Codes 23, 24 and 26 to 30 are unused. The reason code is five
bits wide everywhere.

Buffer
------

The buffer holds 4,096 cells of 32 bytes (256 bits) in 64 EBR, each mapped
4,096 x 4, so the data path has no depth multiplexer. A frame occupies a chain
of cells. The cell links are kept in two copies of a 4,096 x 12 link memory,
one read by the egress ports and one by the free-list walker. Free cells are
held in a 4,096-entry free FIFO.

Write and read slots follow a fixed ten-cycle rotation of clk_core. Slot *p*
(0 to 7) belongs to port *p*, slot 8 to the punt path and slot 9 to host
transmit. A port writes at most one cell and reads at most one cell per
rotation, which gives 3.2 Gb/s in each direction against 1 Gb/s of traffic.

Cell path
~~~~~~~~~

Every block of the buffer has its output register on. The 256-bit write bus
is registered at the band edge of each side, once for ports 0 to 3 and once
for ports 4 to 7, and once for host transmit, and again at mid-die, where the
three are merged. The write address, the write enable and the read address
are registered once more in each group of eight data blocks, so every group
has its own copy. The read bus passes the block output register and a
mid-die register, and one further register drives ``eg_data`` for every
reader. The decision for a slot is taken in the cycle before it.

==================================  ============================
Step                                clk_core cycle
==================================  ============================
write decision for port *p*         *s* - 1
cell leaves the hold queue          *s*, its write slot
band edge register                  *s* + 1
mid-die register, group address     *s* + 2, written at its end
read decision from ``eg_ready``     *s* - 1
read address                        *s*, its read slot
group read address                  *s* + 1
block output register               *s* + 3
mid-die register                    *s* + 4
cell on ``eg_*``                    *s* + 5
side register, at the egress unit   *s* + 6
==================================  ============================

Each side of the die takes the read bus through a register copy of its own,
next to its four egress units, and the punt path reads ``eg_*`` in the
middle. ``eg_ready`` is registered in the egress unit and again in the
middle of the die, so the sample in cycle *s* - 1 shows the transmit FIFO as
it was in cycle *s* - 3. A port's cell therefore reaches its egress unit
seven cycles after ``eg_ready`` was sampled and nine after the FIFO state
that allowed it, within its ten-cycle rotation, so a port never has more
than one cell in flight. The egress ready limit leaves five cells of room,
against the rest of the cell being unpacked and the one in flight.

Retirement
~~~~~~~~~~

Each port keeps a ring of eight pending frames. A frame takes the next slot
when its first byte reaches the core, and the slot number is also the lookup
sequence number. A frame that finds all eight slots busy is not stored and is
counted as ``NO_CONTEXT``. A frame retires when it is at the head of its ring,
its last byte has been received and its lookup result (if any) has arrived.
Frames of one port therefore retire in arrival order, and the frames of one
(S,G), which all arrive on one port, leave in order. One frame retires per
clk_core cycle, chosen round-robin over the ports.

The pick takes two cycles. A nominee is chosen from the registered readiness
of the ports and the host, and the next cycle retires it unless the pick is
held off. The nominee and its round-robin point are kept through a held
cycle. A ready frame is therefore picked after at most eight picks of other
ports, and a port that always has a frame ready is picked again after at
most ten. A port retires at most one frame in four cycles, because it stays
masked until its readiness shows the next frame.

A frame refused for want of a slot sends its ``NO_CONTEXT`` event on the
counter interface, which retirement also uses, one cycle at a time. Each port
counts its refused frames whose events are still to be sent, up to seven.
The ports with a count are served round-robin, at most one event in two
cycles, in cycles without a retirement event. While any count is waiting, a
pick is held off in every cycle that follows a cycle without a hold, which
frees a counter cycle five cycles later. Events therefore leave at one in two
cycles or faster, and the count of one port refusing frames as fast as its
wire allows (one in three cycles, with one byte after the SFD and a one-byte
gap) never reaches seven. Refusals come faster than events only when several
ports refuse frames together, and then a port's refusals beyond seven waiting
are not counted.

At retirement a frame is dropped (its cells are freed), punted, or queued to
each port of its outgoing list in the same cycle. The reference count of the
frame is set to the number of copies admitted.

Admission
~~~~~~~~~

Each copy is admitted against the queue of its egress port (ports 0 to 7, and
the punt queue as port 8). With *Q* the cells queued for the port, *F* the free
cells and *n* the cells of the frame, the copy is admitted when::

    Q + n <= max(R, F >> shift)

where R is ``ADMIT_CTRL.reserve`` (reset 96 cells, two maximum frames) and
shift is ``ADMIT_CTRL.shift`` (reset 1). The cells of a frame are already
stored when it retires, so admission takes no cells; it bounds what each
congested port may hold. With the reset values, one congested port holds at
most about a third of the buffer and eight congested ports leave about a
fifth of it free for frames to idle ports.

The descriptor queue of each port holds 512 frames, and a copy that finds it
full is dropped as well. A dropped copy increments the ``ADMIT_DROP`` counter
of its egress port, the other copies of the frame go ahead, and retirement
never waits for space.

Egress
~~~~~~

Each egress port reads its queue in order. The cells of a frame pass to the
egress unit, which rewrites the header on the fly and fills the port's transmit
FIFO. Forwarded frames are rewritten as follows; frames sent by the host go out
as written.

* Bytes 6 to 11 (source MAC) take the port's ``PORT_MAC`` value.
* Byte 22 (TTL) is decremented.
* Bytes 24 and 25 (header checksum) are updated incrementally (RFC 1624).
* The stored FCS is dropped and a new FCS is appended.

Transmit starts only when the whole frame is in the buffer, so a frame with a
bad FCS is never sent. The minimum inter-frame gap is 12 bytes and the
preamble is seven bytes of 0x55 followed by 0xD5.

Punt path
~~~~~~~~~

Punted frames and punt copies are queued to the punt queue (port 8) with their
reason and incoming port. At the head of the queue a token bucket is checked:
every 128 clk_core cycles (1.024 us) ``PUNT_RATE`` bytes are added, up to
``PUNT_BURST``. A frame whose length exceeds the tokens is dropped and counted
in ``PUNT_RATE_DROP``; otherwise its length is taken from the bucket and the
frame is copied into the punt memory, where the host reads it.

The punt memory holds 2,048 words of 32 bits and 128 frame descriptors. A
frame takes its length with FCS rounded up to whole words, and it fits when
that many words and one descriptor are free. A frame that does not fit waits
at the head of the queue until the host has popped enough frames, so 32
frames of 256 bytes, or 128 of 64 bytes, fill the memory. The bucket is
checked after the wait, when the first cell reaches the punt unit, so a frame
that waited for room meets the bucket as it stands at the end of its wait.

Each cell is registered where it reaches the punt unit, and the first cell of
a frame is checked against the bucket in the next cycle, the decision cycle.
The bucket is updated by these rules, where *t* is the number of clk_core
cycles since ``rst_core`` was released, modulo 128:

* The bucket holds ``PUNT_BURST`` from the first cycle after ``rst_core``.
* The length of an accepted frame is taken at the end of the second cycle
  after its decision, or at the end of the third when the second has
  *t* = 126.
* At the end of the cycle with *t* = 127 the bucket becomes
  min(*B* + ``PUNT_RATE``, ``PUNT_BURST``) less any length taken in that
  cycle, where *B* is the bucket at the end of the cycle with *t* = 125. A
  result below zero leaves the bucket empty, which can happen only after
  ``PUNT_BURST`` was lowered.

The punt unit needs at least nine cycles between two cells, and the ten-cycle
rotation gives it ten. Because a frame takes at least two cells, decisions are
at least 20 cycles apart and each sees the lengths of all earlier accepted
frames. Over an interval that contains *n* refills and starts with *T* tokens,
at most *T* + *n* x ``PUNT_RATE`` bytes are accepted, and *T* never exceeds
``PUNT_BURST``. With *F* frames of *L* bytes offered in that interval,
``PUNT_RATE_DROP`` therefore rises by at least *F* - floor((*T* + *n* x
``PUNT_RATE``) / *L*), and it does not rise at all while every decision finds
at least *L* tokens. A frame decided in a cycle with *t* = 124 or 125 is
charged with the refill, after the cap, so near a full bucket it can leave up
to its own length less in the bucket than a charge before the refill would.

Every frame whose key did not wait for the key stage's spacing (Lookup key)
retires at most *t_RETIRE* = 20.8 us after its last byte on the receive pins,
and a punted frame meets the bucket at most *t_PUNT* = 25.2 us after it. Both
bounds hold while no domain is in reset, the punt memory has room for every
frame ahead in the punt queue, no frame of another port is ahead in the punt
queue, and fewer than 48 freed frames wait for the free-list walker, which
holds retirement above that. Each frame of another port ahead in the punt
queue adds one rotation (80 ns) for each of its cells and one more.

A frame has waited for room when, at some time between its last byte and
its decision, the punt memory lacked room for the frame at the head of the
punt queue. *t_PUNT* does not bound such a frame. It meets the bucket at
most *t_ROOM* = 304 ns after the issue of the last ``PUNT_POP`` write before
its decision, or *t_PUNT* after its last byte if that is later, and every
frame that meets the bucket between that pop and it adds one rotation for
each of its cells and one more, whatever its port. *t_ROOM* is 38 clk_core
cycles: 6 from the issue of the write to the punt unit's ready (the write
select, the ``PUNT_POP`` register, the free pointer, the words in use, room
and ready), up to 10 to the read decision of slot 8, 7 through the cell path
and the punt unit's input register to the end of the decision cycle, and the
15-cycle margin.

The bounds are sums of worst cases, in cycles of the clock named:

===================================  ===================================================  ======================
Term                                 Worst case                                           Cycles
===================================  ===================================================  ======================
receive MAC to the buffer            closing word through the crossing, one cycle of      4 rxc + 4 core
                                     synchronizer phase, stream register in the middle
class at the buffer                  two band registers, parser, class register in the    6 core
                                     middle
key stage                            send and arrive registers after the take, which      2 core
                                     follows the due point as the class register follows
                                     the decision
key into the engine                  three other ports picked first, one key each, key    14 core + 4 lookup
                                     crossing
bank A credit                        the engine's 16 credit holders end their group       26 lookup + 6 *R_A*
                                     walks, then 16 intakes
group walk                           top level, then 6 bank A reads                       10 lookup + 6 *R_A*
hand-over and bank B credit          the 16 bank B credit holders end their walks         19 lookup + 7 *R_B*
source walk                          7 bank B reads                                       7 *R_B*
result to the buffer                 result crossing, filter stage and two registers      1 lookup + 7 core
retirement                           seven older frames of the port and this one, 94      380 core
                                     free cycles, at least five free in any 20 cycles
margin                                                                                    15 core
*t_RETIRE*                                                                                20.8 us
retirement to decision               admission, descriptor fetch, punt reader start,      34 core
                                     slot 8, cell path, decision cycle
earlier punted frames of the port    one maximum frame and three rotations                510 core
*t_PUNT*, with the margin once                                                            25.2 us
===================================  ===================================================  ======================

The terms add up to 18.6 us, and to 23.0 us with the two punt rows.
*t_RETIRE* and *t_PUNT* keep the larger values of release 1.1, which the
testbench checks, and the difference is margin. It came when the retirement
term fell from 652 to 380 clk_core cycles, once a refused frame's count no
longer held picks off for four cycles.

*R_A* and *R_B* are one read of a walk, from its request to the next request
of the same lookup. An idle bank takes 9 lookup and 13 sram cycles for it:
event select, context read, three step stages, the request crossing, head
and arbiter, the six-cycle read pipeline and the return crossing. Each engine
holds 16 credits per bank and a lookup has one request out, so a request
waits behind at most 31 others and one host access with its turnaround
(34 sram cycles), and its return behind at most 6 of its own engine. In the
group unit top-level data take the event select first, up to 16 cycles. So
*R_A* is 31 lookup and 47 sram cycles (644 ns) and *R_B* is 16 lookup and
47 sram cycles (484 ns).

Picks are held off in the cycle after each last-cell read, and while a
refused frame's ``NO_CONTEXT`` count waits only in a cycle that follows one
without a hold (Retirement). Each of the nine readers reads one cell per
rotation and a frame has two cells or more, so at most nine of any 20
consecutive cycles are held for last-cell reads. Every cycle held for a
count, except perhaps the first of the 20, follows a cycle without a hold,
so at least five of the 20 are free, one pick in four cycles. A ready frame
needs at most ten free cycles to be picked and its port at most twelve more
for each later frame, so this frame and the seven older frames of its port
need 10 + 7 x 12 = 94 free cycles, which 19 x 20 = 380 cycles contain. The
walker frees a chain of *n* cells in 2\ *n* cycles. A port retires at most
one frame in four cycles, so one port alone, even with frames of one cell,
cannot hold picks off for the walker.

The earlier punted frames of the port cost one maximum frame, not seven,
because every frame pending at a time *t* ended after *t* - *t_RETIRE*. The
frames read ahead of this one since the punt queue was last empty therefore
arrived within *t_RETIRE* before its last byte, apart from one frame that
started earlier. The punt reader takes one rotation per cell and at most two
more per frame, for a part-filled cell and its restart. That is 80 ns for
every 256 ns of wire time and 160 ns for every frame of at least 672 ns, so
the reader gains on the wire, and the decision comes at most the 48 cells of
the earlier frame and three rotations after retirement.

A register added on one of these paths adds its cycles to its term, and the
margin takes them up to 15 clk_core cycles. A frame's key is due no later than
its class decision, in the same cycle when byte 63 is its last byte (Lookup
key). Unless the key waits for the spacing, the stage takes it in the next
cycle, so the lookup terms, counted here from the last byte, are an upper
bound of the lookup's share.

While the lookup unit takes every key within 77 cycles of the stage's take, a
key waits for the spacing only when the keyed frames of its port start less
than 84 byte times apart (Lookup key). It is then taken at most 79 clk_core
cycles (632 ns) after it is presented, and its frame retires and meets the
bucket at most that wait later, within 21.5 us and 25.8 us of its last byte.
A later frame of the port whose key did not wait is not held back by it,
because its key was presented at least 80 cycles after the earlier take,
more than the wait after the earlier frame's last byte.

The host sends a frame by writing it to ``HOST_TX_DATA`` and then writing its
length and port mask to ``HOST_TX_CTRL``. The frame is stored in the buffer in
slot 9 and queued to the ports of the mask without rewrite, with its FCS
appended by the transmit MAC. The host writes the frame without FCS.

First-bit latency
~~~~~~~~~~~~~~~~~

A 1,518-byte frame forwarded to an idle port sends its first nibble with
TX_EN, at the TXC edge, at most *t_FIRST* = 13.7 us after the receive clock
edge that samples its first nibble with RX_DV, against the 20 us of the
requirement. The frame's key is due two cycles after byte 63 reaches the
parser's inputs and leaves the parser in the next cycle (Lookup key), so the
lookup runs while the rest of the frame arrives. Its result reaches the
buffer at most 9.33 us after the first nibble, at least 2.8 us before the last
byte, and the bound is set by the reception, the frame's last cell,
retirement and the egress path.

The bound holds while no domain is in reset, every receive clock is within
100 ppm of 125 MHz, the buffer has a free cell for every cell of the frame,
``ADMIT_CTRL.reserve`` is at least 48 cells, fewer than 48 freed frames wait
for the free-list walker, and the egress port has nothing queued, being read
or in its transmit FIFO and has ended its last frame at least 12 byte times
earlier. It is a sum of the terms below, in cycles of the clock named:

===================================  ===================================================  ======================
Term                                 Worst case                                           Cycles
===================================  ===================================================  ======================
reception                            preamble and frame, first nibble to last byte        1,525 rxc
receive MAC                          closing word, one cycle of synchronizer phase, two   4 rxc + 3 core
                                     stages, stream register
last cell at the buffer              register in the middle, push, hold queue, ten        14 core
                                     cycles to the port's write slot
retirement                           readiness, nominee and pick, eight other picks       84 core
                                     first, at least five free cycles in any 20
admission and descriptor             four stages to the descriptor write, availability,   9 core
                                     fetch, three loading registers
read slot                            the port's read decision, at most ten cycles away    11 core
cell to the egress unit              read address to the side register                    6 core
transmit start                       five cells at one per rotation, 32 words stored      44 core
preamble                             frame start to TX_EN, TXC 2 ns after its data        2 core + 2 ns
*t_FIRST*                                                                                 13.7 us
===================================  ===================================================  ======================

The rxc cycles are counted at 100 ppm below 125 MHz, and the total is
13.62 us, rounded up. The class reaches the buffer eight cycles after the
receive MAC presents the last byte, before the last cell has left the hold
queue. The result of the lookup has arrived long before, as the terms of its
own path show, counted from the first nibble:

===================================  ===================================================  ======================
Term                                 Worst case                                           Cycles
===================================  ===================================================  ======================
header                               preamble and bytes 0 to 63                           71 rxc
receive MAC                          byte 63 written, one cycle of synchronizer phase,    4 rxc + 3 core
                                     two stages, stream register
parser and key stage                 two band registers, input, one cycle to the due      8 core
                                     point, key register with the stage's take, send and
                                     arrive registers, take
key arbiter                          eligibility, candidate and push, seven cycles to     10 core
                                     the port's turn
key crossing                         one cycle of synchronizer phase, two stages, head,   6 lookup
                                     intake, one key ahead, one top-level host access
top level                            read, two cycles to data, event select, context,     8 lookup
                                     three step stages
bank A walk                          first read, five reads of 32 sram cycles, last       182 sram + 8 lookup
                                     return to the hand-over
other intakes in the walk            15, each 1.25 lookup and 2 sram cycles               19 lookup + 30 sram
host accesses in the walk            16, each three sram cycles                           48 sram
hand-over                            queue write to the take                              2 lookup
bank B credit                        the 16 credit holders end their walks (*W_B*), then  355 sram + 90 lookup
                                     16 takes two lookup cycles apart
bank B walk                          take to the first request, first read, six reads of  214 sram + 13 lookup
                                     32 sram cycles, last return to the result
other hand-overs in the walk         36, each 1.25 lookup and 2 sram cycles               45 lookup + 72 sram
host accesses in the walk            23, each three sram cycles                           69 sram
result to the buffer                 one cycle of synchronizer phase, two stages, valid   7 core
                                     and result registers, filter stage, register
                                     beside the buffer
result at the buffer                                                                      9.33 us
===================================  ===================================================  ======================

The rows from the bank B walk to its host accesses make *W_B*, 2.99 us. The
frame's last byte comes at least 12.19 us after its first nibble, at a receive
clock 100 ppm fast. Every lookup, of six reads in bank A and seven in bank B at
most, is bounded by the same terms.

The key stage of a port takes its keys at least 80 clk_core cycles (640 ns)
apart, whatever the port receives (Lookup key). The arbiter of the lookup
core looks at one port per cycle. A port misses its turn only in the cycle
after the port before it became the candidate, and that port has no second
key until 80 cycles after its last take, so a key waits at most seven cycles.
Keys then pass the crossing one per lookup cycle, and the head waits at most
for one key ahead and one top-level host access. These waits and the
synchronizer phases add at most 96 ns to the fixed path from a take to the
engine. Each key's waits count from its own take and do not add up, so the
*k*-th key of a port after a first one reaches the engine at least
*k* x 640 - 96 ns after it, and in any window of *W* ns a port delivers at
most floor((*W* + 96) / 640) + 1 keys. That is four keys in the 2,107 ns of a
bank A credit, because five need 2,464 ns, and five in *W_B*, because six
need 3,104 ns, which makes 20 for the four ports of an engine.

Outside a reset the spacing holds a key only while the port's frames start
less than 84 byte times apart, because keys due at least 80 cycles apart are
never held (Lookup key). Such a key is taken at most 79 cycles (632 ns) after the cycle
in which it is presented, and the frame's result then reaches the buffer at
most 9.97 us after the first nibble, still before the last byte. A frame
refused by the key rule is not forwarded and has no first bit.

A read of a walk is counted from one grant of the lookup at its bank to the
next. The SRAM controller never grants an engine in two consecutive clk_sram
cycles, so an engine's returns come at most every other clk_sram cycle, slower
than its event select takes them, and a return waits only behind events of
other lookups. If the engine's request queue at the bank stays non-empty from
one grant of the lookup to the next, the engine is granted every other cycle,
and every grant in between belongs to one of the engine's other 15 credit
holders, each at most once, because a lookup granted later returns later and
asks later. The read then takes at most 32 clk_sram cycles (213.3 ns). If the
queue empties in between, it fills again at some time *u* before the new
request becomes visible at *v*, which is at most 10 clk_sram and 8 lookup
cycles (152 ns) after the grant. The engine asks at most once per lookup cycle
and is granted every other clk_sram cycle, so the request is granted at most
0.25 (*v* - *u*) + 3.25 clk_sram cycles after *v*, and the read takes at most
211.7 ns. At the first read of a walk the requests ahead belong to other
credit holders. None granted in the 134.7 ns before *v*, the shortest time
from a grant to the same lookup's next request, can be among them. A queue
non-empty over that time was granted ten times in it, and one that emptied in
it took at most five requests more than it was granted, so at most five
requests are ahead and the first read waits at most 14 clk_sram cycles from
its push.

An event of another lookup that holds back one of this lookup's returns by a
lookup cycle moves *u* and *v* together and lengthens the read by 1.25 lookup
cycles, and a lookup that takes a credit during a read adds one grant ahead of
it, 2 clk_sram cycles. In the group unit these events are the top-level data
of other intakes. From intake to hand-over takes at most 2,107 ns, in which a
port delivers at most four keys, so the walk meets at most 15 other intakes. In
the source unit the events are the hand-overs of other lookups. At the take at
most 16 lookups of the engine are in flight without a bank B credit, one per
context, and during the 2.99 us walk the ports deliver at most 20 more keys, so
the walk meets at most 36 hand-overs. The host's table accesses go one at a time
through a four-phase handshake, so two accesses to one bank are at least 10
clk_sram and 8 clk_core cycles (130.7 ns) apart, and each takes at most three
clk_sram cycles from the engines, for a write that waits out a read and the
cycle after it. A walk of *W* ns therefore loses at most 3 (floor(*W* /
130.7 ns) + 1) clk_sram cycles.

A lookup holds its bank A credit from intake to hand-over, at most 2,107 ns.
A port delivers at most four keys in any 2,107 ns, so a key never finds the
engine's 16 credits held and no key waits for one. A lookup holds its bank B
credit from the take to its result, at most *W_B*. A hand-over that finds the
credits held has at most 15 hand-overs ahead of it, because the engine has one
context for each of its 32 lookups in flight. The 16 holders all end within
*W_B*, and the takes that follow come at most two lookup cycles apart, so the
hand-over takes a credit within *W_B* and 32 lookup cycles. No count of keys
removes this wait. The hand-overs of one engine come from walks whose lengths
differ by up to 1.1 us, and a port can deliver five keys in *W_B*, so 16
credits can all be held.

The frame's own port has nothing pending when the frame is ready, because
every earlier frame of the port ended at least 12.2 us before its last byte,
and a frame is ready at most 9.5 us after its first nibble (10.1 us when its
key waited for the spacing) or 22 clk_core cycles after its last byte,
whichever is later. Retirement picks the port after at most the eight other
requesters, within ten free cycles, at least five in any 20 (Punt path). The
copy is admitted, because an empty queue takes the 48 cells of the frame.
The idle port's reader starts the frame at its next read slot, a cell
reaches the egress unit every rotation, and the transmit sequence starts
once 32 words are stored, three words into the fifth cell.

A register added on any of these paths adds its cycles to its term and to
*t_FIRST*, and one on the lookup's path to the result at the buffer, which
stays below the last byte while it gains less than 2.2 us, the 2.86 us from
the result to the last byte less the longest wait for the spacing (632 ns).

Counters
--------

Counters are read through the register map. Every frame counter is 32 bits and
wraps. Every byte counter is 64 bits and wraps; reading its low word latches
the high word into ``COUNTER_HI``, so the pair reads atomically. A counter read
in the same cycle as an increment returns the value before that increment.
Counters are cleared by the reset pin, by a loss of PLL lock and by
``COUNTER_CTRL``, and survive every other reset.

Receive counters count every frame that took a retirement slot, by incoming
port and reason, and every byte of those frames from destination MAC to FCS,
including the bytes of a giant beyond the 1,518 that are stored. The byte
count of one frame stops at 65,535, so a longer frame adds 65,535 bytes. A
frame refused for want of a slot is counted as ``NO_CONTEXT`` and its bytes
are not counted. A frame that took a slot and got ``NO_CONTEXT`` from the key
rule (Lookup key) is counted with all its bytes. ``LOOKUPS`` counts every
lookup that an engine completes, also for a frame later dropped for a MAC
error, and not the lookups ended by a reset. A punt copy keeps reason ``FWD``.
The filter counters are given under Filters.
The punt length and ``PUNT_STATUS`` include the FCS. The token bucket is full
after the reset pin. Transmit counters count frames and bytes sent, and copies
dropped at admission. A copy, host frames included, is sent when its last FCS
byte has been driven on TXD with TX_CTL high. It then adds one to
``TX_FRAMES`` and its bytes from destination MAC to FCS to ``TX_BYTES``. A
core reset stops transmit at once. A copy whose last FCS byte is already in
the output DDR registers when the reset is asserted leaves whole and is
counted. A copy that the reset cuts on the wire, so that TX_CTL falls before
its last FCS byte, is not sent and adds nothing to either counter.

MDIO
----

The MDIO master runs clause 22 frames on clk_core with a clock enable that
gives MDC at clk_core / 64 (1.95 MHz). A write to ``MDIO_CTRL`` with bit 31
set starts one frame: 32 preamble ones, start, the read or write opcode, the
PHY and register addresses, the turnaround and 16 data bits. MDIO changes
half an MDC period after the rising edge of MDC, and read data are sampled
one clk_core cycle before the next rising edge. Bit 31 of ``MDIO_CTRL``
reads 1 until the frame has ended, and a read frame leaves its data in
``MDIO_DATA`` with bit 16 set. Bit 16 is cleared when any frame starts, so it
stays clear after a write frame. A PHY that does not answer leaves MDIO to
the board's pull-up, so its read returns 0xFFFF with bit 16 set. A write to
``MDIO_CTRL`` while a frame runs is ignored.

Internal interfaces
-------------------

These formats cross between units and clock domains. Field positions are
given from the most significant end. ``rtl/include/mfib_defs.vh`` holds the
same widths and positions.

Receive stream
~~~~~~~~~~~~~~

The core side of each MAC gives one byte per cycle at most, on clk_core.

=============  =====  =========================================================
Signal         Width  Meaning
=============  =====  =========================================================
rx_valid       1      a byte, or an end marker, is present this cycle
rx_data        8      frame byte, destination MAC first
rx_sop         1      first byte of a frame
rx_eop         1      last beat of a frame; carries no byte when rx_data_ok is 0
rx_data_ok     1      rx_data holds a byte (clear only on an eop that ends an
                      aborted frame)
rx_status      2      at eop: 0 good, 1 FCS or RX_ER error, 2 FIFO overflow,
                      3 aborted by clock loss or port reset
=============  =====  =========================================================

The stream always closes a started frame with an eop, including when the
port is reset or its clock is lost, but not while ``rst_core`` is asserted,
because every reader of the stream is then in reset too. The stream carries
every byte of a giant, and the buffer stops storing it after 1,518 bytes.
The FCS bytes are part of the stream.

Lookup key
~~~~~~~~~~

=====  ======  ===========================================
Bits   Name    Meaning
=====  ======  ===========================================
77:75  port    incoming port
74:72  seq     retirement slot of the frame
71:64  ttl     received TTL, carried for the scope and TTL filters
63:32  src     S
31:4   group   G[27:0]
3:0    zero
=====  ======  ===========================================

The engine's context number is ``{port[1:0], seq}``, so a context is never
allocated and no two lookups in flight share one.

A frame's key leaves the parser before the frame ends. The header class of a
frame is its class by every rule of the class table except the frame-length
part of ``BAD_LENGTH``. Only a header without options can be of class lookup,
and its last byte is byte 33, so the header class is settled long before byte
63. The key of a frame whose header class is lookup is due two clk_core
cycles after byte 63 is on the parser's inputs, which is 65 cycles after the
first byte when the bytes come one per cycle, and the parser presents it from
the next cycle. When byte 63 ends the frame, the due cycle is also the cycle
in which the parser decides the class, and the class takes the key's outcome
of that cycle. A frame that has no byte 63 has no due point and sends no key.
Such a frame is shorter than the 64-byte minimum and retires as ``RUNT``, or
with its MAC error, whatever its header holds.

Each port's key passes from its parser through a key stage whose parser end
sits in the port band and whose lookup end sits beside the lookup unit. The
parser's key register and the key stage hold one key each, and every signal
between the band and the lookup end starts and ends at a register. A key
reaches the lookup unit two cycles after the stage takes it. The stage takes
the parser's next key no sooner than three cycles after the lookup unit has
taken its own, and no sooner than 80 cycles after its own previous take, so a
port's keys enter the lookup at least 640 ns apart whatever the port
receives. Keys due at least 80 cycles apart are never held by this spacing,
and the keys of frames that start at least 84 byte times apart are due at
least 82 cycles apart at a receive clock 100 ppm fast, so well-formed traffic
meets it with two cycles to spare, while the lookup unit takes every key
within 77 cycles of the stage's take, which it does outside a reset of the
lookup or an SRAM domain and the aborts that follow. ``rst_core`` leaves the
stage free to take the next key at once.

A frame whose key is due while the parser still holds an earlier key sends no
key, and its class is ``NO_CONTEXT`` where the tables would give lookup at
its end. This happens when the stage has not taken the earlier key by the due
cycle, because the lookup unit has taken neither of the port's two earlier
keys, or took the older one two cycles before the new key is due or later, or
because the stage took the older key fewer than 80 cycles before the due
cycle. A key taken in the due cycle itself leaves room for the new key. The
parser applies this rule in the due cycle, so a take after that cycle no
longer helps the frame. A frame given ``NO_CONTEXT`` by the rule is counted as
``NO_CONTEXT`` with all its bytes, is dropped and is not punted. A frame whose
key waits in the parser for the spacing keeps its key, and the frames behind
it on its port retire after it in order.

Lookup result
~~~~~~~~~~~~~

=====  =========  ============================================
Bits   Name       Meaning
=====  =========  ============================================
19:17  port       incoming port
16:14  seq        retirement slot
13:11  kind       0 FWD, 1 RPF_FAIL, 2 NO_ROUTE, 3 ENTRY_DROP,
                  4 ABORT
10     star       the result came from the (\*,G) entry
9      punt_copy  entry's punt_copy bit
8      forward    entry's forward bit
7:0    oif        entry's outgoing-port list
=====  =========  ============================================

The core-side lookup interface delivers exactly one result for every key that
it accepted. After a reset of the lookup domain or an SRAM domain it delivers
``ABORT`` for every key still outstanding before it accepts a new key.

SRAM request and return
~~~~~~~~~~~~~~~~~~~~~~~

Each engine has one request FIFO and one return FIFO per bank. The group unit
uses bank A and the source unit bank B.

=======  =======================================  =====
FIFO     Fields                                   Width
=======  =======================================  =====
request  epoch[1:0], context[4:0], address[19:0]  27
return   epoch[1:0], context[4:0], data[35:0]     43
=======  =======================================  =====

The epoch changes at every reset of the engine and every time the engine ends
its lookups for an SRAM reset, and a return whose epoch does not match is
discarded. At the same points the engine's credits drop to zero, and they are
restored only when no request or return of the old epoch remains in the
controller or the FIFOs. In the SRAM controller the host access has priority
over lookup requests. An engine holds one credit per return FIFO entry and
issues a request only when it holds a credit, so a return never waits.

Host table access
~~~~~~~~~~~~~~~~~

The table-write queue in the host partition sends one access at a time to
the SRAM domain of a bank or to the top-level write port in the lookup domain.

=========  ======  ==================================================
Field      Width   Meaning
=========  ======  ==================================================
write      1       1 write, 0 read
address    20      word address (12 bits for the top level)
data       36      write data
=========  ======  ==================================================

The request is a four-phase handshake. The request, address and data
registers on the sending side have no reset and change only while no request
is outstanding. The receiving side answers every request, also while its own
logic is in reset, with ``done`` and a status of completed or aborted, and
with read data. A write is completed once it has been driven on the SRAM bus,
or written to the EBR; a read or write that meets the receiving logic in reset
is aborted without touching the memory.

Filters
-------

Release 1.1 adds a TTL threshold per egress port and four administrative
scope boundaries, after RFC 2365. Both act on the lookup result in the
lookup unit, before admission, so a removed copy takes no queue space and
no buffer read. The thresholds and boundaries are host registers
(``TTL_THRESHOLD`` and ``SCOPE_BOUNDARY`` in the Interface reference), and
their reset values filter nothing, so the router then forwards, punts and
counts every frame as release 1.0 does. Frames sent by the host do not pass
the lookup and are never filtered.

A frame is filtered only when its lookup result is ``FWD``, from an (S,G)
or a (\*,G) entry alike. ``RPF_FAIL``, ``NO_ROUTE``, ``ENTRY_DROP`` and
``ABORT`` pass unchanged.

TTL threshold
    The copy to port *q* is removed when ``TTL_THRESHOLD[q]`` is greater than
    the received TTL. A frame with a TTL equal to the threshold is sent. A
    frame that reaches lookup has a TTL of 2 or more (class ``TTL`` takes
    the rest), so thresholds 0, 1 and 2 remove nothing, and a TTL of 255
    passes every threshold.

Scope boundary
    Boundary *i* covers the groups whose address starts with 239 and whose
    bits 23:16 agree with its ``range`` field in their top *L* - 8 bits,
    where *L* is its prefix length, taken as 8 below 8 and as 16 above 16.
    *L* = 8 covers the whole administratively scoped block 239.0.0.0/8,
    and 239.255.0.0/16 (local scope) and 239.192.0.0/14 (organization-local
    scope) are *L* = 16 and 14. The boundary ports of a group are the union
    of the port masks of every boundary that covers it. A boundary whose
    port mask is zero covers nothing.

    A frame that arrives on a boundary port of its group is given
    ``RPF_FAIL`` in place of ``FWD``. It is punted with reason ``PUNT_RPF``
    and its incoming port, and no copy is forwarded. The host tells it from
    a frame that failed the RPF check by its group address and the
    boundaries it has set. Otherwise every boundary port is removed from
    the outgoing list.

The outgoing list after the filters is ``oif`` less the boundary ports and
less the ports whose threshold exceeds the TTL. The incoming port is then
removed as for every frame, and a frame with nothing left and without
``punt_copy`` retires as ``FWD_EMPTY``. A punt copy is never filtered: it
is made whenever the entry's ``punt_copy`` is set and the frame does not
enter through a boundary, and it keeps reason ``FWD``.

``SCOPE_DROP[q]`` counts the copies to port *q* removed by a boundary and
``TTL_DROP[q]`` those removed by the threshold alone, of ports in ``oif``
other than the incoming port, and only when the entry's ``forward`` bit is
set, because an entry without it forwards nothing. A copy that both
filters remove counts in ``SCOPE_DROP`` only. ``SCOPE_IN[p]`` counts the
frames of port *p* whose ``FWD`` result the boundary check turned into
``RPF_FAIL``. The three count at the lookup result, so they also count a
frame that is later dropped for a MAC error or by a core reset, and a
``COUNTER_CTRL`` clear can fall between a frame's filter count and its
reason count. Like every frame counter they are 32 bits and wrap.

The lookup unit keeps a copy of the filter registers that is reloaded in
every cycle and has no reset. A frame is filtered with the registers as
they stood in one cycle between the one in which the lookup unit took its
key and *t_FILTER* = 1 us later,
and the frames of one port are filtered in the order in which their keys
were taken. A write to a filter register therefore changes the treatment
of one (S,G) once: every frame before some point in its stream sees the
old value and every frame after it the new one, and their order is kept.
The results of the filter stage reach the buffer one clk_core cycle later
than the lookup result did in release 1.0, and the margin of *t_RETIRE*
takes that cycle.

Filtering after admission would not hold line rate: with seven ports
sending minimum frames to one port that blocks six of the streams, that
port would be queued 10.4 M copies/s of two cells each, against 12.5 M
cell reads/s from its read slot.

Figures that contradict
-----------------------

Three of the plan's figures contradict each other or the requirements. In
each case the external figure is kept and the shortfall is recorded.

SRAM B on the bottom side
    The requirements place the SRAMs on the top and bottom sides. The bottom
    of the CABGA554 has 27 pins (bank 4 with 14 general-purpose pins and bank
    8 with 13 configuration pins), against 62 for an SRAM interface, and a x18
    part would need about 44 pins and twice the reads (167 M reads/s against
    150 M/s raw). SRAM B therefore takes bank 4 and the lowest 24 balls of
    banks 6 and 3. The requirement is unmet.

Source-trie levels in bank A
    A source trie held wholly in bank B would need eight node reads and the
    entry, nine reads against the limit of seven per bank. The source root
    sits in the group record and the S[27:24] node in bank A, which gives six
    reads in bank A and seven in bank B.

Pin count
    The requirements estimate 236 of 259 pins, with about 66 per SRAM. The
    design uses 96 RGMII pins, two SRAM interfaces of 62 pins (20 address,
    36 data, clock and five controls, with byte writes, clock enable, mode and
    sleep tied on the board) and 8 others, 228 in all.
