Unit interfaces
===============

The top level ``mfib_top`` instantiates one of each unit below, or eight for
the per-port units. Every unit is plain Verilog-2005 with
``default_nettype none`` and takes its widths and field positions from
``rtl/include/mfib_defs.vh``. Per-port signals are packed into vectors with
port *p* in the slice ``[W*p + W-1 : W*p]``.

Reset signals are active high. ``rst_core`` and ``rst_host`` are asserted
asynchronously and released in step with clk_core. ``rst_lookup``,
``rst_sram_a`` and ``rst_sram_b`` are synchronous levels in their own clocks,
because the top-level EBR and the SRAM contents must survive them. Each of
these resets lasts at least 64 cycles of its clock.

==============  ===========  ===================================================
Unit            Files        Function
==============  ===========  ===================================================
mfib_clocks     rtl/top      EHXPLLL: clk_core, clk_lookup, clk_sram
mfib_resets     rtl/top      per-domain resets from the pin, the PLL lock and
                             ``RESET_CTRL``
mfib_rx_mac     rtl/mac      RGMII receive, preamble, FCS, CDC FIFO, clock-loss
                             detector
mfib_parser     rtl/parser   header checks, frame class, lookup key
mfib_key_stage  rtl/top      registered key handshake between parser and lookup
mfib_lookup     rtl/lookup,  key and result crossings, two engines, top-level
                rtl/sram     EBR, two SRAM controllers
mfib_buffer     rtl/buffer   cell buffer, retirement, admission, egress queues
mfib_egress     rtl/egress   header rewrite, transmit FIFO, RGMII transmit
mfib_punt       rtl/punt     punt memory, token bucket, host transmit
mfib_host       rtl/host     SPI, command processor, registers, counters,
                             table-access queue, drain, MDIO
==============  ===========  ===================================================

Shared cells in ``rtl/common``: ``mfib_sync`` (two-stage synchronizer),
``mfib_reset_sync`` (asynchronous assert, synchronous release) and
``mfib_async_fifo`` (gray-pointer FIFO with the flush barrier of
``mfib_flush_fsm``, so a reset of either end empties both ends before either
runs again).

Cross-die register stages
-------------------------

The port units (receive MAC, parser, key stage, egress) sit in bands beside
their PHY pins, ports 0 to 3 on the left side of the die and ports 4 to 7 on
the right, and the central units (buffer, lookup, punt, host) in the middle.
Every clk_core signal between a port unit and a central unit leaves a flop
and lands in a flop, with no logic between them, and a signal that drives
units on both sides gets one register copy per side. The stages sit in
``mfib_top`` and ``mfib_key_stage``. Where one signal has two register
copies (the receive stream, the read bus), each copy's block carries
``keep``, so yosys does not merge them and the placer can put each copy near
its readers. Reset nets are not covered by the rule.

===========================================================================================  ================  ===========  =========================================
Signals                                                                                      From              To           Stage
===========================================================================================  ================  ===========  =========================================
``rx_*``, receive stream                                                                     receive MAC       buffer       one register, middle
``rx_*``, receive stream                                                                     receive MAC       parser       two band registers, then the parser's own
``slot_valid``, ``slot``                                                                     buffer            parser       one band register
``cls_valid``, ``cls_reason``, ``cls_slot``                                                  parser            buffer       one register, middle
key and send pulse                                                                           key stage         lookup       ``mfib_key_stage``, lookup end
taken pulse                                                                                  key stage         key stage    ``mfib_key_stage``, parser end
``res_valid``, ``res_data``                                                                  lookup            buffer       one register beside the buffer
``eg_valid``, ``eg_data``, ``eg_sof``, ``eg_eof``, ``eg_bytes``, ``eg_rewrite``, ``eg_len``  buffer            egress       one register copy per side
``eg_ready``                                                                                 egress            buffer       one register, middle
``cnt_tx_frame``, ``cnt_tx_bytes``                                                           egress            host         one register, middle
``port_reset``                                                                               reset controller  receive MAC  one band register
``clk_present``, ``in_reset``                                                                receive MAC       host         one register, middle
``port_mac``                                                                                 host              egress       the egress unit's input register
``flt_threshold``, ``flt_range``, ``flt_mask``, ``flt_ports``                                host              lookup       the filter stage's input register
``cnt_ttl_drop``, ``cnt_scope_drop``, ``cnt_scope_in``                                       lookup            host         the filter stage's output register, and
                                                                                                                            one more on arrival in the host
``take_valid``, ``take_ctx``, ``take_ttl``, ``take_group``                                   lookup core side  filter       the filter stage's input register
counter read address and issue                                                               host              host         the command processor's copy, and one
                                                                                                                            more on arrival in the counter block
===========================================================================================  ================  ===========  =========================================

The results run between two central units. They are registered because the
lookup's result FIFO and the buffer's retirement logic are wide apart in
the placement. The filter registers and counters are registered for the
same reason, because the host unit takes the upper right quarter of the die
and the lookup unit the lower half, and so are the key takes, whose core
sides sit at opposite ends of the lookup unit. The host's counter block
is placed beside the lookup unit, where the filter counter events arrive,
so the host's counter read reaches it through a register at each end. The
lookup core uses its key FIFO's full flag a cycle late, so that the take
that runs to the key stages starts from flops: a push then waits one cycle
after a read frees a full FIFO, which the key rates of the specification
never fill. The punt path reads the
buffer's own read bus. The cycles that the stages add are counted in the
specification's latency, rotation and key figures.

mfib_clocks
-----------

.. code-block:: verilog

    input  wire clk_ref,        // 25 MHz
    output wire clk_core,       // 125 MHz
    output wire clk_lookup,     // 93.75 MHz
    output wire clk_sram,       // 150 MHz
    output wire pll_lock

mfib_resets
-----------

.. code-block:: verilog

    input  wire        clk_core, clk_lookup, clk_sram,
    input  wire        rst_n,          // pin
    input  wire        pll_lock,
    input  wire [11:0] rst_req,        // clk_core pulses: 7:0 rx ports, 8 core,
                                       // 9 lookup, 10 SRAM A, 11 SRAM B
    output wire        rst_host,       // pin and PLL lock only
    output wire        rst_core,
    output wire [7:0]  port_reset,     // clk_core levels, 64 cycles
    output wire        rst_lookup,     // synchronous, clk_lookup
    output wire        rst_sram_a,     // synchronous, clk_sram
    output wire        rst_sram_b,
    output wire [3:0]  dom_in_reset    // clk_core: core, lookup, SRAM A, SRAM B

mfib_rx_mac
-----------

.. code-block:: verilog

    input  wire       rgmii_rxc, rgmii_rx_ctl,
    input  wire [3:0] rgmii_rxd,
    input  wire       clk_core, rst_core, port_reset,
    output wire       rx_valid, rx_sop, rx_eop, rx_data_ok,
    output wire [7:0] rx_data,
    output wire [1:0] rx_status,
    output wire       clk_present,     // clk_core level
    output wire       in_reset         // clk_core level

The receive stream is described in the specification. Each rxc drives a
free-running gray edge counter that no reset touches. The core side declares
the clock lost when the counter has not moved for 64 clk_core cycles, and
present again after 16 further edges. While the clock is lost or
``port_reset`` is high, the receive domain and both ends of the CDC FIFO are
held in reset, and a frame in progress is closed with status 3.

mfib_parser
-----------

.. code-block:: verilog

    parameter PORT = 0
    input  wire        clk, rst,
    input  wire        rx_valid, rx_sop, rx_eop, rx_data_ok,
    input  wire [7:0]  rx_data,
    input  wire [1:0]  rx_status,
    input  wire        slot_valid,     // from mfib_buffer
    input  wire [2:0]  slot,
    output wire        cls_valid,
    output wire [4:0]  cls_reason,     // class, MFIB_RSN_LOOKUP or MFIB_RSN_LOOKUP_BAD_LENGTH
    output wire [2:0]  cls_slot,
    output wire        key_valid,
    output wire [77:0] key,
    input  wire        key_ready

The receive stream is registered where it enters the parser, so every
decision is taken on local registers. ``slot`` and ``slot_valid`` are sampled
in the cycle after the frame's sop beat on the parser's inputs. In the top
level the parser's stream passes two band registers and the buffer's stream
one, and the slot comes back through one band register, so the parser
samples the slot that the buffer gave at the frame's sop. A frame without a slot gets no class
and no key. Every other frame gets exactly one ``cls_valid`` pulse, four
cycles after its eop beat, with the slot captured at its sop.

A frame whose header class is lookup presents its key from the cycle after
its due point (Router specification, Lookup key) until ``key_ready``. The
key is due two cycles after byte 63 is on the parser's inputs, so it is
presented 66 cycles after the sop beat when the bytes come one per cycle. A
frame without byte 63 sends no key. The key register is filled from the
header one cycle after byte 33, and the due point only decides whether it is
sent. If the key of the previous frame is still waiting in the due cycle,
the new frame sends no key and its class is ``NO_CONTEXT`` where it would be
lookup. A frame whose key was sent gets ``MFIB_RSN_LOOKUP``, or
``MFIB_RSN_LOOKUP_BAD_LENGTH`` when it fails the frame-length rule, whatever
its end status and length, because the buffer must wait for its result.

When byte 63 is the last byte, the due cycle is the cycle in which the class
is decided, two cycles after the eop beat is on the inputs. The class then
takes the send or refusal of that same cycle. In a longer frame it takes the
outcome registered at the due point. In the top level
``key_ready`` is the registered ready of the port's key stage.

mfib_key_stage
--------------

.. code-block:: verilog

    input  wire        clk, rst,       // clk_core, rst_core
    input  wire        in_valid,       // from mfib_parser
    input  wire [77:0] in_key,
    output wire        in_ready,       // a register
    output wire        out_valid,      // to mfib_lookup
    output wire [77:0] out_key,        // a register
    input  wire        out_ready

One stage per port carries one key from the parser in the port band to the
lookup unit in the middle of the die. Its parser end and its lookup end are
joined only by flop-to-flop routes: a send pulse with the key going in, and
a taken pulse, which returns the stage's single credit, coming back.

A key is taken when ``in_valid`` and ``in_ready`` are both high, and
``in_ready`` falls in the next cycle. ``out_valid`` rises two cycles after
the take and stays high until ``out_ready`` is high with it. ``in_ready``
rises again three cycles after that handshake, but no sooner than 80 cycles
after the take, so a port's keys leave the stage at least 640 ns apart. The
spacing is counted by a seven-bit register in the parser end, loaded at the
take and decremented to zero, and ``in_ready`` is registered from it.
``out_key`` is steady while ``out_valid`` is high. ``in_ready`` is low while
``rst`` is asserted and rises in the first cycle after it, with the spacing
count at zero.

mfib_lookup
-----------

.. code-block:: verilog

    input  wire          clk_core, rst_core, clk_lookup, rst_lookup,
    input  wire          clk_sram, rst_sram_a, rst_sram_b,
    input  wire [7:0]    key_valid,
    input  wire [623:0]  key_data,      // 78 bits per port
    output wire [7:0]    key_ready,
    output wire [1:0]    res_valid,     // clk_core, one per engine
    output wire [39:0]   res_data,      // 20 bits per engine
    input  wire          lk_drain_start,
    output wire          lk_drain_done,
    input  wire [2:0]    ta_req,        // 0 SRAM A, 1 SRAM B, 2 top level
    input  wire          ta_write,
    input  wire [19:0]   ta_addr,
    input  wire [35:0]   ta_wdata,
    output wire [2:0]    ta_ack,        // in the receiving domain
    output wire [2:0]    ta_abort,
    output wire [107:0]  ta_rdata,
    output wire [1:0]    cnt_lookup,    // clk_core pulse per completed lookup
    input  wire [63:0]   flt_threshold, // from mfib_host
    input  wire [31:0]   flt_range, flt_mask, flt_ports,
    output wire [15:0]   cnt_ttl_drop,  // engine e, port q at 8e+q
    output wire [15:0]   cnt_scope_drop,
    output wire [7:0]    cnt_scope_in,  // port p
    output wire          sram_a_clk, sram_a_ce1_n, sram_a_ce2,
    output wire          sram_a_we_n, sram_a_adv_ld, sram_a_oe_n,
    output wire [19:0]   sram_a_addr,
    output wire [35:0]   sram_a_dq_o,
    output wire [35:0]   sram_a_dq_t,   // 1 releases the pin; drives BB T
    input  wire [35:0]   sram_a_dq_i,
    ...                                 // the same for bank B

Results need no ready: the buffer takes one per engine per cycle. Keys and
results cross with an epoch of the core side, which changes at every release
of ``rst_core``, so a result for a key sent before a core reset is dropped.
Every result passes the filter stage (``mfib_filter``) on its way out, one
clk_core cycle later than in release 1.0.
``lk_drain_done`` falls in the cycle after ``lk_drain_start`` and rises in
the first cycle in which the buffer holds the result of every lookup that
the engines held at the start, in the cycle given in Table commit (Drain
register). An ``ABORT`` leaves the drain set a cycle before it is sent, so
each core side holds its idle flag low for one more cycle after it sends
one. ``ta_rdata``
carries the word read from target *t* in bits ``36t+35`` to ``36t``.

Every SRAM address, control, data and tristate bit is a flop packed into its
I/O cell on clk_sram, one tristate flop per data pin, and the top level puts
a ``BB`` on each data pin with ``T`` taken straight from that flop. The read
data are captured in the same I/O cells on clk_sram, because an ECP5 I/O cell
has one clock for its input and output flops.

The table-access handshake is four-phase. The host raises one ``ta_req`` bit
with ``ta_write``, ``ta_addr`` and ``ta_wdata`` stable. The receiver raises
``ta_ack`` with ``ta_abort`` and ``ta_rdata`` stable, the host lowers the
request, and the receiver lowers ``ta_ack``. The host synchronizes
``ta_ack`` and samples the other two only after it has seen ``ta_ack`` high.

mfib_filter
-----------

.. code-block:: verilog

    input  wire         clk, rst,           // clk_core, rst_core
    input  wire [63:0]  threshold,          // flt_threshold
    input  wire [31:0]  range, mask, ports, // flt_range, flt_mask, flt_ports
    input  wire [1:0]   take_valid,         // a take reported by engine e
    input  wire [9:0]   take_ctx,           // {port[1:0], seq} at 5e+4:5e
    input  wire [15:0]  take_ttl,           // TTL at 8e+7:8e
    input  wire [23:0]  take_group,         // G[27:16] at 12e+11:12e
    input  wire [1:0]   res_in_valid,       // results of the two core sides
    input  wire [39:0]  res_in_data,
    output reg  [1:0]   res_valid,          // one cycle after res_in_valid
    output reg  [39:0]  res_data,
    output reg  [15:0]  cnt_ttl_drop,       // engine e, port q at 8e+q
    output reg  [15:0]  cnt_scope_drop,
    output reg  [7:0]   cnt_scope_in        // port p

The filter stage applies the TTL thresholds and scope boundaries of the
specification (Filters) to the results of both engines. It decides the
treatment of each key shortly after the lookup unit takes it, keeps the
decision per context (engine, port[1:0], seq) in distributed RAM, and applies
it to the key's result, which leaves one clk_core cycle after it arrived. The
stored decisions have no reset, because a result of an older epoch is dropped
before the stage and every take is decided again before its own result.
Frames sent by the host do not pass the lookup unit and are not filtered.

Each core side reports every key that it takes, once, in its port's turn of
the key arbiter, which comes within four cycles of the take. A port takes its
next key at least four cycles after the last, because a key is held for
three, so the report still shows the key's own sequence number, TTL and
G[27:16]. A take of engine 1 goes straight to the decision unit, and a take of
engine 0 waits in a queue of 15 entries for a cycle without one. The decision
unit takes one key a cycle. In its first cycle it compares the TTL with the
eight thresholds and G[23:16] with the four boundaries, and in its second it
forms the boundary ports of the group and writes the decision: the boundary
ports, and the ports whose threshold is above the TTL, less the incoming port.
Each threshold is compared one LUT a bit, from the low bit up.

A result of kind ``FWD`` is changed as below, where *i* is its incoming port
4e + port[1:0]. Every other kind passes unchanged and counts nothing.

================================  ========  ==================================================
Case                              Kind      Outputs
================================  ========  ==================================================
port *i* is a boundary port       RPF_FAIL  ``cnt_scope_in`` of port *i*
any other, ``forward`` set        FWD       oif less the boundary ports and the ports above
                                            the TTL, ``cnt_scope_drop`` for every boundary
                                            port in oif and ``cnt_ttl_drop`` for every other
                                            removed port in oif
any other, ``forward`` clear      FWD       oif as above, no count
================================  ========  ==================================================

Both engines can remove a copy to one port in the same cycle, so the counter
events are kept per engine and the host adds the two.

The counter events are on ``cnt_*`` in the cycle after their result is on
``res_valid``. The decision read and the result fields are registered
first, and the events are formed from those registers, because the path from
the distributed-RAM read through the result logic to the event registers,
which drive the host's counter block, missed clk_core on one seed. The event
registers have no reset, so every result that has left the stage is
counted, also when a core reset follows at once, and they read zero from the
second cycle of a reset. A counter read in the cycle of an increment still
returns the value before it. No rule ties the cycle of an increment to
another counter or status bit, and the host cannot place a read within a
cycle of a lookup result, because a register read acts when the command
processor reaches its transfer, which takes at least 160 clk_core cycles on
the bus.

In the cycles below, *r* is the cycle of the report and *w* the cycles that
a take of engine 0 waits in the queue. The compares use the registers as
they stood in the cycle before, through the stage's one register copy, and
the port masks of that same cycle come from a second register.

====================================  ========================
Step                                  clk_core cycle
====================================  ========================
take by the core side                 *t*
report                                *r*, *t* + 1 to *t* + 4
report registered in the stage        *r* + 1
compares, engine 1                    *r* + 2
compares, engine 0                    *r* + 3 + *w*
decision written, engine 1            end of *r* + 3
decision written, engine 0            end of *r* + 4 + *w*
====================================  ========================

A core side takes at most one key every two cycles, apart from one per port,
because every later take of a port needs the port's last key accepted and
accepts pass the candidate register at least two cycles apart. After a
lookup-side reset no key is taken until the aborts have gone out, at least 33
cycles. In any *n* cycles engine 1 therefore uses at most *n*/2 + 4 cycles of
the decision unit and engine 0 brings at most *n*/2 + 4 takes, so at most nine
takes of engine 0 wait at once and *w* is at most 26. A key is filtered with
the registers of a cycle between *t* + 2 and *t* + 32, inside *t_FILTER*
(125 cycles), and its decision is written by the end of cycle *t* + 34.

A result of kind ``FWD`` needs an entry. The shortest lookup that reaches one
reads the top level, the three group nodes and two record words in bank A and
the (\*,G) entry in bank B, one after another. At the idle read time of the
specification (9 lookup and 13 sram cycles a read) these six reads take
1.09 us, 137 clk_core cycles, so every decision is written more than 100
cycles before its result can arrive.

Simulation checks (``ifndef SYNTHESIS``) stop the run when a port takes a key
before its last take was reported, when a take of engine 0 finds 15 waiting,
when the compares do not use the registers of the cycle before or use them
more than 120 cycles after the take was registered, when the port masks are
not of the same cycle, and when a ``FWD`` result arrives before the decision
of its context. They run in every simulation of the lookup unit and the top
level. The stage is timed alone at 167 MHz by ``make ooc-lookup``.

mfib_buffer
-----------

.. code-block:: verilog

    input  wire          clk, rst,                  // clk_core, rst_core
    input  wire [7:0]    rx_valid, rx_sop, rx_eop, rx_data_ok,
    input  wire [63:0]   rx_data,
    input  wire [15:0]   rx_status,
    output wire [7:0]    slot_valid,
    output wire [23:0]   slot,
    input  wire [7:0]    cls_valid,
    input  wire [39:0]   cls_reason,
    input  wire [23:0]   cls_slot,
    input  wire [1:0]    res_valid,
    input  wire [39:0]   res_data,
    output wire [7:0]    eg_valid,                  // cell for port p
    output wire          pq_valid,                  // cell for the punt path
    output wire [255:0]  eg_data,                   // shared by all readers
    output wire          eg_sof, eg_eof,
    output wire [5:0]    eg_bytes,                  // bytes in the last cell, 1 to 32
    output wire          eg_rewrite,
    output wire [10:0]   eg_len,                    // frame length with FCS, also for host
                                                    // frames, which are stored without one
    output wire [2:0]    eg_port,                   // incoming port
    output wire [4:0]    eg_reason,
    input  wire [7:0]    eg_ready,                  // room for four more cells
    input  wire          pq_ready,                  // room for the frame on pq_len
    output wire [10:0]   pq_len,                    // length of the next punt frame
    input  wire          htx_valid,
    input  wire [255:0]  htx_data,
    input  wire          htx_sof, htx_eof,
    input  wire [10:0]   htx_len,                   // without FCS
    input  wire [7:0]    htx_mask,
    output wire          htx_ready,
    input  wire [3:0]    cfg_admit_shift,
    input  wire [7:0]    cfg_admit_reserve,
    input  wire          ret_drain_start,
    output wire          ret_drain_done,
    output wire          cnt_rx_valid,
    output wire [2:0]    cnt_rx_port,
    output wire [4:0]    cnt_rx_reason,
    output wire [15:0]   cnt_rx_bytes,              // 0 for a frame refused a slot
    output wire [8:0]    cnt_admit_drop

Cell bytes are little-endian in the word: byte *k* of a cell is in bits
``8k+7`` to ``8k``. ``eg_len``, ``eg_port`` and ``eg_reason`` are valid with
``eg_sof``. ``ret_drain_done`` falls in the cycle after
``ret_drain_start`` and rises when every frame that held a slot at the start
has retired.

``eg_ready[p]`` is sampled in the cycle before the read slot of port *p*, and
the cell it allows appears on ``eg_*`` six cycles later, so a port has at most
one cell in flight. In the top level ``eg_ready`` reaches the buffer through
a register and each egress unit takes the cells from a register copy of the
read bus on its side of the die. A cell therefore reaches the egress seven
cycles after the sample, and the sample shows the egress FIFO as it was two
cycles before it. That is nine cycles against the ten-cycle rotation, so a
port still has at most one cell in flight. ``pq_ready`` is sampled the same way, before the first
cell of a frame only. ``pq_len`` is a register that shows the length of that
frame (with FCS) for at least the four cycles before ``pq_ready`` is sampled
for it, because the punt reader starts four cycles after it loads the frame.
``htx_ready`` is high only in slot 8, and a cell taken then is written in
slot 9.

``cnt_rx_*`` carries at most one event per cycle, either a retired frame or
one refused frame (``NO_CONTEXT``, with ``cnt_rx_bytes`` 0). The refusals of
each port wait in a count of up to seven and are sent round-robin over the
ports in cycles without a retirement event (Specification, Retirement).

The unit is built from the modules below, all in ``rtl/buffer``. A kept
module carries ``keep_hierarchy``, because yosys would otherwise merge its
registers with others that have the same inputs, and each copy is meant to
sit beside its own loads.

=====================  ====  ============================================================
Module                 Kept  Function
=====================  ====  ============================================================
mfib_buffer_group      yes   eight data blocks with their own copy of the write address,
                             write enable and read address registers, eight instances
mfib_buffer_ebr              one 4,096 x 4 block with its read output register on, for
                             the cell data, the two link memories and the reference counts
mfib_buffer_queue_ebr        one egress queue of 512 descriptors, nine instances
mfib_buffer_fifo             the free FIFO of 4,096 cells, and the 64-entry queue of freed
                             frames that waits for the free-list walker
mfib_buffer_rotor      yes   one copy of the ten-cycle slot rotation for one group of
                             selects, on time or a cycle early
mfib_buffer_promise    yes   the free-cell promise of the next cycle
mfib_buffer_hold       yes   the state of one port's two-cell hold queue, eight
                             instances. Its choice of entry for a pushed cell is set
                             a cycle ahead in registers, because each of the hold
                             data's write enables drives 256 flops.
mfib_buffer_copy       yes   a register copy of a vector for one group of loads. The
                             admission counters take the readers' descriptor fetch and
                             cell read pulses from two such copies.
=====================  ====  ============================================================

mfib_egress
-----------

.. code-block:: verilog

    input  wire         clk, rst,
    input  wire         clk_tx,         // clk_txc, 2.0 ns after clk
    input  wire         cell_valid,
    input  wire [255:0] cell_data,
    input  wire         cell_sof, cell_eof,
    input  wire [5:0]   cell_bytes,
    input  wire         cell_rewrite,
    input  wire [10:0]  cell_len,
    output wire         cell_ready,
    input  wire [47:0]  port_mac,       // first byte in 47:40
    output wire         rgmii_txc, rgmii_tx_ctl,
    output wire [3:0]   rgmii_txd,
    output wire         cnt_tx_frame,
    output wire [10:0]  cnt_tx_bytes    // with the FCS sent, valid with cnt_tx_frame

mfib_punt
---------

.. code-block:: verilog

    input  wire         clk, rst,
    input  wire         cell_valid,     // pq_valid
    input  wire [255:0] cell_data,
    input  wire         cell_sof, cell_eof,
    input  wire [5:0]   cell_bytes,
    input  wire [10:0]  cell_len,
    input  wire [2:0]   cell_port,
    input  wire [4:0]   cell_reason,
    output wire         cell_ready,     // pq_ready
    input  wire [10:0]  head_len,       // pq_len
    output wire         htx_valid,
    output wire [255:0] htx_data,
    output wire         htx_sof, htx_eof,
    output wire [10:0]  htx_len,
    output wire [7:0]   htx_mask,
    input  wire         htx_ready,
    input  wire [15:0]  cfg_punt_rate,
    input  wire [23:0]  cfg_punt_burst,
    output wire [31:0]  punt_status,    // PUNT_STATUS
    output wire [31:0]  punt_data,      // word at the read position
    input  wire         punt_data_rd,   // advance; next word valid 3 cycles later
    input  wire         punt_pop,
    input  wire         htx_data_wr,
    input  wire [31:0]  htx_wdata,
    input  wire         htx_ctrl_wr,
    input  wire [31:0]  htx_ctrl,
    output wire         htx_busy,
    output wire         cnt_punt_rate_drop, cnt_punt_frame, cnt_host_tx

Every cell input is registered where it arrives, and the token decision is
taken in the next cycle, so cells must be at least nine cycles apart. A
simulation assertion stops the run when two cells come closer. ``cell_ready``
is registered and high when the frame on ``head_len`` fits the free words of
the punt memory and a descriptor is free. It follows ``head_len`` four cycles
late, and it falls in the second cycle after a first cell arrives, until the
frame's space is counted. A second assertion stops the run when a frame is
taken without its words or its descriptor free. ``punt_status`` is registered
and shows the next frame two cycles after a ``punt_pop``, and ``punt_data``
shows the word at the new read position three cycles after ``punt_data_rd`` or
``punt_pop``. A ``punt_data_rd`` while no complete frame is queued leaves the
read position where it is. The configuration inputs are registered once in the unit.

mfib_host
---------

.. code-block:: verilog

    input  wire          clk, rst,                  // clk_core, rst_host
    input  wire          spi_sck, spi_cs_n, spi_mosi,
    output wire          spi_miso,
    output wire          mdc, mdio_o, mdio_oe,
    input  wire          mdio_i,
    input  wire          pll_lock,
    output wire [11:0]   rst_req,
    input  wire [7:0]    port_in_reset, port_clk_present,
    input  wire [3:0]    dom_in_reset,
    output wire [2:0]    ta_req,
    output wire          ta_write,
    output wire [19:0]   ta_addr,
    output wire [35:0]   ta_wdata,
    input  wire [2:0]    ta_ack, ta_abort,
    input  wire [107:0]  ta_rdata,
    output wire          lk_drain_start,
    input  wire          lk_drain_done,
    output wire          ret_drain_start,
    input  wire          ret_drain_done,
    output wire [3:0]    cfg_admit_shift,
    output wire [7:0]    cfg_admit_reserve,
    output wire [15:0]   cfg_punt_rate,
    output wire [23:0]   cfg_punt_burst,
    output wire [383:0]  cfg_port_mac,
    output wire [63:0]   flt_threshold,             // TTL_THRESHOLD[p] at 8p+7:8p
    output wire [31:0]   flt_range,                 // SCOPE_BOUNDARY[i] 7:0 at 8i+7:8i
    output wire [31:0]   flt_mask,                  // compare mask of boundary i
    output wire [31:0]   flt_ports,                 // SCOPE_BOUNDARY[i] 31:24
    input  wire [31:0]   punt_status, punt_data,
    output wire          punt_data_rd, punt_pop,
    output wire          htx_data_wr,
    output wire [31:0]   htx_wdata,
    output wire          htx_ctrl_wr,
    output wire [31:0]   htx_ctrl,
    input  wire          htx_busy,
    input  wire          cnt_rx_valid,
    input  wire [2:0]    cnt_rx_port,
    input  wire [4:0]    cnt_rx_reason,
    input  wire [15:0]   cnt_rx_bytes,
    input  wire [8:0]    cnt_admit_drop,
    input  wire [7:0]    cnt_tx_frame,
    input  wire [87:0]   cnt_tx_bytes,
    input  wire          cnt_punt_rate_drop, cnt_punt_frame, cnt_host_tx,
    input  wire [1:0]    cnt_lookup,
    input  wire [15:0]   cnt_ttl_drop,              // engine e, port q at 8e+q
    input  wire [15:0]   cnt_scope_drop,            // as cnt_ttl_drop
    input  wire [7:0]    cnt_scope_in               // port p

The host partition runs on clk_core and is reset only by ``rst_host``, so a
core reset neither clears the counters nor cuts a table access in flight.

Every filter output comes straight from a flip-flop. For boundary *i*,
``flt_mask`` has the top *L* - 8 bits set, where *L* is bits 20:16 of the
register taken as 8 below 8 and as 16 above 16 (``8'h00`` for 8, ``8'hFC``
for 14, ``8'hFF`` for 16). The mask is decoded when the register is written,
and the register reads back the length as written. The filter counter inputs
are registered where they arrive and counted a cycle later. A drop counter
adds both engines' bits of its port, so it can gain 2 in one cycle.

A register access is executed in the cycle in which the command processor
issues it, marked by ``write_issue`` or ``read_issue``. ``dom_in_reset`` is
registered where it arrives, so the register shows ``rst_core`` as it stood
in the issue cycle. Bit 0 must therefore be ``rst_core`` itself, with no
stage on the way. A write to ``PUNT_POP``, ``HOST_TX_DATA`` or
``HOST_TX_CTRL`` or a read of ``PUNT_DATA`` issued while ``rst_core`` is high
sends no pulse to the punt unit, a read returns zero and REFUSED is set.
``PUNT_STATUS`` and ``HOST_TX_STATUS`` read zero in the same case, without
the flag. An access issued in the first cycle after the release sends its
pulse two cycles later. A served pulse never meets the core in reset, because
a ``RESET_CTRL`` write raises ``rst_core`` in the third cycle after its own
issue cycle, the next register access is issued at least 16 cycles after it,
and the reset pin resets the host as well. A simulation assertion stops the
run on a pulse while ``dom_in_reset[0]`` is high.

``HOST_STATUS_CLEAR`` keeps a SHORT_XFER or OVERFLOW raised by a transfer that
ended after its own. Each waiting transfer and the one being executed has a
bit per flag that is set when a later transfer raises the flag, and the clear
acts on a flag only if the bit of its own transfer is clear.
