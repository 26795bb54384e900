Table commit
============

The host never changes a word that a lookup can reach, except for the one
word that publishes a change. A changed chunk is built in unused words of
its bank, and the change is then committed by a single write of its parent
word: a top-level word, a node word, a group record word or an entry word.
Because a node's bitmap and base share one 36-bit word, the commit changes
both at once. A lookup therefore sees the tables either before or after a
change, never in between.

The old chunk stays readable after the commit, because a lookup that read
the old parent word may still be walking it. The host frees it only after a
lookup drain (``DRAIN_CTRL``) has shown that every such lookup has ended.

Ordered table accesses
----------------------

Table accesses come from ``TABLE_WRITE`` and ``TABLE_READ`` commands and
are held in the table-access queue of ``mfib_host``. The queue sends one
access at a time, to bank A, bank B or the top level, and sends the next
only when the previous one has completed. Accesses to different targets
therefore complete in the order in which they were written, and a commit
never overtakes the chunk words queued before it.

Each access crosses to its target through the four-phase handshake of
``mfib_lookup`` (``ta_req``, ``ta_ack``, ``ta_abort``). The target answers
every request, including while its own logic is in reset.

==========  ===============================  ==============================
Target      Completed when                   Aborted when
==========  ===============================  ==============================
bank A      the write is driven on the       the request meets the SRAM A
            SRAM bus                         domain in reset
bank B      as bank A                        the SRAM B domain is in reset
top level   the word is written to the EBR   the lookup domain is in reset
==========  ===============================  ==============================

An aborted access does not touch the memory. A read that completes returns
the word as it stands after every earlier write.

Completion status and the sticky abort
--------------------------------------

``TABLE_STATUS`` counts completed and aborted accesses and holds the abort
flag. Once an access has been aborted, every later table access, commits
included, is discarded without reaching its target and is counted as
aborted, until the host clears the flag through ``TABLE_CTRL``. A commit
queued behind an aborted chunk write is therefore never executed, and the
half-built chunk stays unpublished.

``TABLE_CTRL`` waits in the queue behind every earlier table access, as
``DRAIN_CTRL`` does. A clear that acted at once would let accesses still
queued behind the aborted one run after it, and a commit among them would
publish an incomplete chunk. The host rebuilds the change after the clear.

Drain register
--------------

=============  ===========  ==============================================
Register       Bit          Meaning
=============  ===========  ==============================================
DRAIN_CTRL     0, write 1   queue a drain behind every earlier table access
DRAIN_STATUS   0            lookup drain done
DRAIN_STATUS   1            retirement drain done
=============  ===========  ==============================================

When every earlier table access has completed, the drain takes a snapshot.
The lookup drain is done when every lookup that the engines held at the
snapshot has ended, by a result or by an abort. A lookup has ended when the
buffer holds its result, ``ABORT`` included, in its retirement state. The
engines hold a lookup from the cycle in which its key is in a core side's
key register until its result or ``ABORT`` is in the core side's output
register. An ``ABORT`` that is waiting to be sent in the snapshot cycle
also counts as held.

Let *s* be the clk_core cycle in which ``lk_drain_start`` is high and *L*
the last cycle in which the result of a lookup held at *s* is on the
lookup unit's ``res_valid``. That result is in the register beside the
buffer in cycle *L* + 1 and is held by the buffer from *L* + 2.
``lk_drain_done`` is low in cycles *s* + 1 and *s* + 2 and rises in cycle
*L* + 2, or in *s* + 3 if that is later or no lookup was held. A core
reset sets it at once, because it ends every lookup and empties the
buffer.

The retirement drain is done when every frame that held a retirement slot
at the snapshot has retired. Lookups and frames that start after the
snapshot are not waited for, because they read the parent word after the
commit.

Both status bits read 0 from the ``DRAIN_CTRL`` write until the drain that
this write started is done. A drain still running when a new
``DRAIN_CTRL`` is written no longer sets the bits. Without this rule, the
host could read the result of an earlier snapshot, taken before its own
commit (see the message model below).

Collisions between lookups and host writes
------------------------------------------

============================  =============================================
Collision                     Outcome
============================  =============================================
Top-level EBR read and host   the read is stalled one clk_lookup cycle and
write to the same word in     returns the new word
the same cycle
SRAM read ordered before a    the read returns the old word
host write to the same word
SRAM read ordered after a     the read returns the new word
host write to the same word
============================  =============================================

A word is never returned mixed. The SRAM controller gives a host access
priority over a waiting lookup read, and leaves one idle cycle between any
write and a following read.

Host procedures
---------------

Every change follows the same steps:

1. Allocate free words and write every word of the new chunks.
2. Write the commit word.
3. Write ``DRAIN_CTRL``.
4. Wait for ``TABLE_BUSY`` to clear and read ``TABLE_STATUS``. If the
   abort flag is set, the commit was not executed and the old tables are
   still live. Clear the flag and repeat the change from step 1 in the
   same free words.
5. Wait for ``DRAIN_STATUS`` bit 0, then return the old chunks to the
   free pool.

A chunk holds the children of one node in nibble order, each child one
word, except group records, which take two words, so the child for nibble
*n* sits at twice the number of set bits below *n* (design review DR-8).
When a node's child array is rebuilt, the words of its other children are
copied into the new chunk. The copies point to the same grandchildren,
which are not rebuilt. Address 0 of each bank is never allocated.

=============================  ===========================  ======================
Change                         Commit word                  Freed after the drain
=============================  ===========================  ======================
change an entry, same iif      the entry word, in place     nothing
add (S,G) under an existing    word of the deepest          that node's old child
group                          existing node on the source  array
                               path (record word 1 for the
                               source root)
add (S,G) or (\*,G) of a new   word of the deepest          that node's old child
group, add a group             existing group node (a       array
                               top-level word at the top)
add (\*,G) to a group          record word 0                nothing
delete (\*,G), the group       record word 0                the (\*,G) entry word
keeps an (S,G) entry
delete (S,G)                   word of the deepest          that node's old child
                               ancestor that keeps another  array and every chunk
                               child (record word 1 at the  below it
                               source root)
delete a group, or the last    word of the deepest group    that node's old child
entry of a group               ancestor that keeps another  array, the group's
                               child                        source trie and
                                                            (\*,G) entry
=============================  ===========================  ======================

No drain is needed for a change that frees nothing. An entry changed in
place is seen whole by every lookup, because the entry is a single word.

Table builder
~~~~~~~~~~~~~

``sw/mfib/tables.py`` keeps a shadow image of the top level and both banks,
allocates chunks first-fit from address 1 of each bank, and returns for
every change the list of operations that the host performs in order.

==================================  =========================================
Operation                           Host action
==================================  =========================================
``("write", target, addr, data)``   one ``TABLE_WRITE`` record (target 0 is
                                    bank A, 1 bank B, 2 the top level)
``("drain",)``                      write ``DRAIN_CTRL``, wait for
                                    ``TABLE_BUSY`` clear, check the abort
                                    flag, then wait for ``DRAIN_STATUS`` bit 0
``("free", target, addr, words)``   the words may be reused
``("wait_retire",)``                wait for ``DRAIN_STATUS`` bit 1
==================================  =========================================

A list holds one phase, or two for a port move. Each phase ends its writes
with its one commit write. After every phase, with or without a drain, the
host waits for ``TABLE_BUSY`` to clear and reads the abort flag. If it is
set, the host clears it and repeats that phase, whose writes go to the same
free words. The builder returns freed chunks to its allocator when it builds
the list, so the host must complete one list before it starts the next.

Moving an entry's incoming port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame looked up under the old incoming port can retire after a frame of
the same (S,G) looked up under the new one, because each port retires its
own frames in order and a long frame retires late (design review DR-10).
The host therefore moves an incoming port in two commits:

1. Commit the entry with the new ``iif`` and ``drop`` set, then write
   ``DRAIN_CTRL``.
2. Wait for ``DRAIN_STATUS`` bit 1. Frames from either port are now
   dropped, and every frame forwarded under the old port has retired.
3. Commit the entry with the new ``iif`` and its forwarding bits.

The same two commits are used when an (S,G) entry is added under a group
whose (\*,G) entry forwards from a different port, and before an (S,G)
entry is deleted whose frames then fall back to such a (\*,G) entry. In the
last case the first commit sets ``drop`` on the (S,G) entry, and the
second is the deletion.

Models
------

The commit protocol is checked with two Murphi models under rumur, at the
smallest sizes at which requests collide. ``make model`` runs both on the
design, and ``make model-faults`` runs each planted fault of
``model/faults.txt``, which must be caught with the report listed there.
The generated C is compiled with ``-O2 -mcx16``. Idle fields are undefined
so that states differing only in dead values are merged.

======================  ==============  ============  =========  ========
Model                   State           States        Rules      Time
======================  ==============  ============  =========  ========
``commit_msg``          113 bits        166,488       782,973    4.4 s
``commit_pipe``         160 bits        728,624       3,133,808  12.1 s
======================  ==============  ============  =========  ========

Times are for one verifier thread on the build host, as recorded in
``build/model/design/summary.txt`` by ``make model``. Both models finish
well inside five minutes, so neither was cut down beyond the sizes below.

Message model
~~~~~~~~~~~~~

``model/commit_msg.m`` holds one parent word and two chunks of two words
each, one live and one free. The parent and the chunk sit in different
clock domains, each reached through its own four-phase handshake, which
stands for bank A with the chunk in bank B and equally for the top level
with the chunk in bank A, because both pairs answer the same handshake.
The host software changes the chunk over and over, reusing each chunk
after it has been freed, and every change moves the entry's incoming port,
first with ``drop`` set and then forwarding, so every change also
exercises the retirement drain. Two lookups read the parent and then one
word of the chunk. One reset of either domain may occur anywhere in the
run, and it ends every lookup in flight.

A message that its receiver does not expect in its state is an error.
The other checks are these:

* Ownership. The host writes only a chunk that no lookup can reach, and
  reuses a chunk only after it was freed.
* Data. A lookup reads only the live chunk or an old one not yet freed,
  and reads the version that its parent word named. A commit publishes
  only a complete chunk, and the parent always points to a live complete
  chunk.
* Order. One table access is in flight at a time, and no two frames of
  the (S,G) forwarded under different incoming ports wait for retirement
  at the same time.
* Deadlock. Every frame retires and the host completes every change
  (rumur liveness properties).

Frames of different ports retire in any order, which allows more than the
design does. The model leaves out the lookup pipeline and the SRAM queues
(the pipeline model covers them), more than one parent word, more than one
reset per run and resets of both domains at once.

The first run on the design found one fault. After an aborted change, the
host rewrote the change and wrote ``DRAIN_CTRL`` again while the
retirement drain of the first attempt was still running. That drain then
completed and set ``DRAIN_STATUS`` bit 1, the host committed forwarding,
and a frame forwarded from the new port waited for retirement beside a
frame forwarded from the old port. The fix is the rule that the status
bits are set only by the drain of the latest ``DRAIN_CTRL``. The fault is
kept as planted fault 9.

Pipeline model
~~~~~~~~~~~~~~

``model/commit_pipe.m`` steps one engine and one SRAM controller edge by
edge, the two clocks interleaving freely. It holds two contexts, two
return credits, request and return FIFOs of two entries each, a
three-stage SRAM read pipeline (address register, SRAM, capture register),
the engine's epoch and the top-level write port. The parent word is either
the top-level word or an SRAM word (the start state chooses), and the
chunk is one SRAM word. Its only stalls are those stated above: the
top-level collision stall, host priority at the SRAM controller and the
idle cycle after a write. One engine reset and one SRAM reset may occur
anywhere, with requests and returns in flight.

Both resets end every lookup, step the epoch and take the credits to zero.
A reset of either side flushes both FIFOs, and the flush ends when neither
side is in reset. The credits are restored only when the request FIFO, the
SRAM pipeline and the return FIFO are all empty. The checks are that no
return FIFO overflows, that a return reaches only the lookup that issued
it, that a lookup reads only a live or unfreed chunk and the version its
parent named, and that every lookup ends (liveness).

The model leaves out the second engine, the key and result crossings, the
four-phase handshake and the drain status register (the message model
covers both), and the synchronizer latency of the FIFOs: an entry is
visible to the reader at once, and the flush barrier is one step. The
engine sees an SRAM reset at once, whereas the RTL learns of it through
the flush of its FIFOs.

Planted faults
~~~~~~~~~~~~~~

=====  ===========  ========================================  ===============================
Model  Fault        Planted change                            Caught by
=====  ===========  ========================================  ===============================
msg    1            old chunk freed without waiting for the   lookup reads a freed or unbuilt
                    lookup drain                              chunk
msg    2            accesses continue after an abort          commit publishes an incomplete
                                                              chunk
msg    3            drain status cleared at the snapshot,     parent points at a live chunk
                    not at the ``DRAIN_CTRL`` write
msg    4            forwarding committed without the          frames forwarded from two ports
                    retirement drain                          at once
msg    5            abort cleared while accesses are queued   commit publishes an incomplete
                                                              chunk
msg    6            abort flag ignored by the host            parent points at a live chunk
msg    7            a domain reset clears the handshake       unexpected message
msg    8            a request that meets a reset is dropped   host liveness
msg    9            an older drain may set the status         frames forwarded from two ports
                                                              at once
pipe   1            credits restored when the reset ends      return FIFO overflow
pipe   2            returns not checked against the epoch     return to a context not waiting
pipe   3            no stall on a top-level collision         mixed word read
pipe   4            credits kept through a reset              host and lookup liveness
=====  ===========  ========================================  ===============================

Each counterexample is a directed test for the top-level testbench in
``tests/cases/model_*.txt``.

Decisions made in the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These points are not fixed by the specification or the interface
reference, and the models depend on them:

* ``DRAIN_STATUS`` reads 0 from the ``DRAIN_CTRL`` write, and only the
  drain of the latest write sets it.
* The host clears the abort flag only with ``TABLE_BUSY`` clear, and
  checks it before freeing anything.
* The engine steps its epoch and zeroes its credits when it aborts its
  lookups for an SRAM reset, as it does for its own reset.
* Credits are restored when nothing issued before the reset can still be
  pushed into the return FIFO. The model tests this in one step. The RTL
  must derive it so that no late push can follow its indication, for
  example from a count of reads in flight kept by the SRAM controller and
  seen by the engine only after the return FIFO has been emptied.
* Reads in the SRAM pipeline when the SRAM domain enters reset are
  dropped, not pushed.
* A host access has priority over lookup reads at the SRAM controller.
