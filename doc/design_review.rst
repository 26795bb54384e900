Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it. Each row gives the failing case, its severity, the
fix (or the reason for none) and the test or run that covers it. Rows DR-14
to DR-17 come from a second reading of the plan, and later rows from changes
made during the design. The status of each cover is kept in the README's
known issues while it is open.

Serious
-------

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 30

   * - Row
     - Failing case
     - Fix
     - Cover
   * - DR-1
     - The host resets port 3 while its PHY clock runs. A clock-alive toggle
       in the reset domain stops, the detector declares the clock lost and
       holds the reset, and the port never resumes.
     - A free-running gray edge counter on each rxc that no reset touches.
       The core declares the clock present after 16 edges.
     - Top-level test: one port reset alone and one RXC stopped and restarted
       mid-frame, the other seven checked frame by frame. Receive MAC unit
       test.
   * - DR-2
     - A lookup reset alone with the result FIFO at write pointer 21 and read
       pointer 19. The write end restarts at 0, the core reads 13 stale
       results whose tags match live frames, credits return while returns
       are in flight and the return FIFO overflows.
     - A flush barrier in every FIFO empties both ends before either runs.
       Keys, requests and results carry an epoch. Credits return after the
       SRAM pipeline drains.
     - FIFO unit test with each end reset alone in mid-traffic. Lookup unit
       test and top-level test with each domain reset alone and a scoreboard
       that fails on a stale or duplicated result.
   * - DR-3
     - An SRAM write puts its address at edge *n* and data at *n* + 2. An
       asynchronous reset at *n* + 1 turns the drivers off and the SRAM
       stores a floating bus into a live parent word.
     - The SRAM domain and the top-level write port reset synchronously,
       finish writes on the bus, then deselect. Each host access reports
       completed or aborted.
     - Lookup unit test and top-level test: SRAM and lookup resets during
       host writes, then a read-back of every word.
   * - DR-4
     - After the reset pin SCK is idle, so a synchronizer on SCK releases
       only on the first edges of the first transfer and every word shifts by
       two bits.
     - CS_N high resets the sck domain. A transfer acts only at CS_N rising
       with whole bytes. A short transfer is discarded and flagged.
     - Host unit test and top-level test: a register write as the first
       transfer after reset, and a transfer cut short followed by a good one.
   * - DR-5
     - Ports 0 and 4 send 1,518-byte frames to port 7 only. Port 7 drains
       half of that, 128 KiB fills in about 1 ms and a frame from port 2 to
       idle port 3 finds no cell.
     - A dynamic admission threshold per egress port with a reserve of two
       maximum frames. An over-limit copy is dropped and counted, the others
       go ahead and retirement never waits.
     - Buffer unit test and top-level test: 7-to-1 fan-in with a concurrent
       stream to an idle port, no loss there and latency under 20 us.
   * - DR-6
     - 64 buffer EBR span two rows, so a read crosses up to 73 columns:
       4.07 ns of EBR output plus 5.2 ns of route against 8 ns.
     - EBR output register on, no depth multiplexer, registers at mid-die and
       at each band edge on both 256-bit buses, replicated write address and
       enable.
     - Out-of-context timing of the buffer at 167 MHz, and the full place
       and route.
   * - DR-7
     - SRAM B needs 62 pins, and the bottom side has 14 general-purpose and
       13 configuration pins. A x18 part needs about 44 pins and twice the
       reads, 167 M/s against 150 M/s raw.
     - None on this package. SRAM B takes bank 4 and the lowest 24 balls of
       banks 6 and 3, and the requirement stays unmet.
     - Pin plan and the LPF check against the device database.

Minor
-----

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 30

   * - Row
     - Failing case
     - Fix
     - Cover
   * - DR-8
     - Groups 239.1.1.1 and 239.1.1.2 under one G[3:0] node. With one-word
       offsets, record 2 starts on the second word of record 1.
     - A child's offset is the count times the child's size, two for group
       records.
     - Reference model and table builder tests with adjacent groups, and the
       lookup unit test.
   * - DR-9
     - The source unit had no bank A path but the S[27:24] node is in bank A.
     - The group unit makes every bank A read and hands over the bank B
       address of the S[23:20] node.
     - Lookup unit test counts the reads per bank of every lookup.
   * - DR-10
     - A (\*,G) entry expects port 5 and the host commits an (S,G) entry
       expecting port 2. A long frame from port 5 looked up before the commit
       retires after a short frame from port 2 looked up after it.
     - Retirement drain and the host procedure: commit with drop, wait for
       the drain, commit forwarding.
     - Table builder test of the procedure, and a top-level test that moves
       the incoming port mid-stream and checks order per (S,G).
   * - DR-11
     - With the clock forwarded at 180 degrees the SRAM drives read data
       about 2 ns before the FPGA's drivers turn off.
     - One idle cycle between a write and a following read.
     - SRAM interface budget, and the SRAM model's contention flag in every
       testbench.
   * - DR-12
     - Private 4,096 x 36 top levels need 16 EBR against 14, and the buffer
       needs about 13 EBR beyond its data.
     - One shared true dual-port top level, and the measured buffer count
       replaces the estimate.
     - Utilization report of the full place and route.
   * - DR-13
     - No receive-clock insertion delay or input delay was budgeted for
       RGMII, so 125 MHz DDR capture was not shown either way.
     - A budget for each external interface with its assumptions marked.
     - RGMII receive budget in the I/O timing document.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 30

   * - Row
     - Failing case
     - Fix
     - Cover
   * - DR-14
     - After the field upgrade, ports 0 to 6 send minimum frames at line rate
       and every entry lists port 7, whose scope boundary blocks six streams.
       Filtering in the egress unit happens after admission and buffer read,
       so port 7 is queued 7 x 1.488 = 10.4 M copies/s of two cells each,
       20.8 M cell reads/s against 12.5 M/s from its read slot. The queue
       fills and about 40% of copies are dropped, permitted ones included.
       (serious)
     - TTL thresholds and scope boundaries are applied in the engine's result
       stage, removing ports from the outgoing list before admission. The
       key carries the TTL from this release on.
     - Specification rule and a planned top-level test of the upgrade; the
       upgrade itself is not built.
   * - DR-15
     - The core has raised a host table write towards an SRAM domain when the
       core alone is reset. Address and data clear asynchronously while the
       SRAM side, not in reset, captures them, and a live node is
       overwritten with a partly cleared word. (serious)
     - The host partition (command processor, registers, counters and the
       table-access queue) is reset only by the pin. Its request, address and
       data registers have no reset, and the request falls only after the
       acknowledge.
     - Host unit test with a reset of the sending side during a request, and
       a top-level core reset during host writes followed by a read-back.
   * - DR-16
     - The host resets the lookup domain while engine 0 reads the top-level
       EBR. Read-address registers cleared asynchronously change inside the
       EBR's setup window and can corrupt a stored word, which simulation
       and static timing do not show. (serious)
     - The whole lookup domain takes a synchronous reset, so no register
       feeding the EBR is cleared asynchronously.
     - A structural check of the synthesized netlist that no register
       driving a top-level EBR input has an asynchronous reset, run in CI.
   * - DR-17
     - One transfer holds 60 bank B chunk words and the bank A commit. An
       SRAM B reset aborts one chunk write, and the queue then writes the
       rest and the commit, publishing a chunk with a stale word. (serious)
     - After an aborted table access every later access, commits included,
       is discarded and reported aborted until the host clears the sticky
       abort flag.
     - Commit message model, host unit test with an aborting responder, and
       a top-level SRAM reset during a commit transfer.

Changes during the design
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 30

   * - Row
     - Failing case
     - Fix
     - Cover
   * - DR-18
     - The plan captured SRAM read data on clk_sram_rd in the DQ I/O cells,
       whose output and tristate flops run on clk_sram. An ECP5 I/O cell has
       one clock, so the pack stops ("IOLOGIC has conflicting clocks"), and
       36 tristate flops fed from one signal merge into one flop that cannot
       sit in 36 cells. (serious)
     - Capture in the I/O cell on clk_sram at edge *n* + 3, which the read
       budget centres within 0.02 ns, with 1.80 and 1.77 ns of margin. One
       active-low tristate flop per pin drives the pad's T input directly.
       clk_sram_rd is removed and twelve clocks remain.
     - I/O timing budget, the pack in the synthesis step, and the lookup
       unit testbench with the budget's pin delays.
   * - DR-19
     - The FIFO flush barrier cleared an end's published pointer while the
       other end still ran, so after a write-end reset the read end saw a
       pointer jump back and read entries a second time (found by the FIFO
       unit test). (serious)
     - An end clears its pointers only once the other end has stopped, and
       an end that is leaving rejoins a new flush.
     - FIFO unit test with each end reset alone, both ends, and one clock
       stopped, and an assertion on the barrier's settle hold.
   * - DR-20
     - TXC left the FPGA edge aligned with its data on clk_core, so the
       transmit budget rested on the PHY's internal delay and kept 0.1 ns of
       margin at each end of its range, and failed with the delay off.
       (minor)
     - TXC is forwarded from clk_txc, a copy of clk_core 2.0 ns later on the
       PLL's CLKOS3, so it sits in the middle of the bit. The PHY's transmit
       delay must be off; the margin is 0.4 ns at setup and at hold. One more
       global clock (thirteen).
     - I/O timing budget, the egress unit testbench and the top-level
       transmit monitors, which sample at the TXC edge and fail with the lag
       set wrong.
   * - DR-21
     - nextpnr relates a clock built in fabric logic to its source, but adds
       the clock-to-clock delay with the sign reversed, so a capture
       register on a late fabric clock shows no hold violation, and a launch
       register on one shows a false one. (minor)
     - Every register clock must be a global net, which the place-and-route
       report checks. On global nets nextpnr models no skew, and its hold
       check then reads clock-to-output and the shortest route.
     - The report check on small planted designs in make test: a reported
       hold violation, a late fabric capture clock and a truncated log each
       fail.
   * - DR-22
     - A write to ``MDIO_CTRL`` during a frame started no second frame but
       replaced the stored fields, so a read of the register no longer
       showed the running frame (found by the top-level MDIO scenario).
       (minor)
     - The register loads only while no frame runs.
     - Top-level MDIO scenario, which checks the register value after a
       write during a frame.
   * - DR-23
     - The per-frame byte count was 14 bits, so a giant over 16,383 bytes
       lost 16,384 bytes of ``RX_BYTES`` per wrap, and a frame refused for
       want of a slot added its bytes, which the specification excludes;
       the reference model shared the second fault (found by the
       FIFO-overflow and reason-code scenarios). (minor)
     - A 16-bit count that stops at 65,535, and no bytes for a refused
       frame; the reference model tells a slot refusal from the key rule's
       ``NO_CONTEXT``.
     - Top-level FIFO-overflow and reason-code scenarios, buffer unit test,
       reference-model tests.
   * - DR-24
     - The punt unit took a frame only with room for a maximum frame, so
       the memory held 27 frames of 256 bytes where the rule gives 32 (found
       by the full-punt-memory scenario). (minor)
     - The buffer gives the length of the next punt frame ahead of its
       read, and the punt unit waits only for that frame's words.
     - Top-level full-punt-memory scenario and the punt unit test.
   * - DR-25
     - The interface reference gave no outcome for ``HOST_TX_CTRL`` or
       ``HOST_TX_DATA`` written while a host frame is sent, for a ninth
       transfer behind eight waiting ones, or for the data of an aborted
       table read. (minor)
     - All three are now stated: the writes are ignored, the ninth transfer
       is discarded with OVERFLOW, and the aborted read returns zeros.
     - Top-level host-transmit scenario and the host unit test.
   * - DR-26
     - Six control registers (the host's issue count and drain flag, the
       table handshake's abort flag, both SRAM controllers' host counts and
       the top-level table's wait count) had no reset or start value and
       were unknown after the reset pin, and the punt unit's room test was
       unknown until the first punt frame (found by the four-state run).
       (minor)
     - Each has a reset or a start value, and the buffer's next punt length
       starts at zero.
     - Four-state run of the whole design.
   * - DR-27
     - No pin sequence was found that empties the free list: the admission
       rule stops every queue first, and only frames held in reception
       could exhaust it, which needs lookup results held back far longer
       than any pin sequence tried could hold them. (minor)
     - None in the design. The buffer unit test reaches ``NO_BUFFER`` by
       holding results back.
     - Buffer unit test; the top-level check stays a listed miss.
   * - DR-28
     - Two planted faults survived: the receive MAC's retry of an
       end-of-frame word that met a full crossing, and the zeros of an
       aborted table read, had no test. (minor)
     - Both unit testbenches now drive those cases.
     - Planted-fault rows M17 and M25.
   * - DR-29
     - With no floorplan the placer stretches the port units and the
       central units across the die, and in the twelfth and fourteenth
       place-and-route runs every late clk_core family was a route across
       the die from a register into logic: the receive stream into the
       buffer's ingress, the buffer's slot into the parser, the key
       handshake, the read bus into the egress rewrite. (serious)
     - Every clk_core signal between a port unit and a central unit leaves
       a flop and lands in a flop, and the read bus has one register copy
       per side (Unit interfaces, Cross-die register stages). The added
       cycles are counted in the specification. A reading of the change by
       someone who did not make it found the key stage declaring a register
       after its use, which Icarus rejects, and the receive MAC's present
       flag leaving through an inverter; both are fixed.
     - Fifteenth and later place-and-route runs; key stage unit test; the
       whole top-level testbench.
   * - DR-30
     - The buffer promises a cell a cycle ahead, only when one is left after
       that cycle's allocation, so it refuses a cell with one still free,
       where the specification says ``NO_BUFFER`` means no free cell.
       (minor)
     - The last cell is promised in a cycle without an allocation, from a
       kept copy of the allocation term, so the promise path stays off the
       busy allocation net.
     - Buffer unit test, in which the list empties to 0 before the first
       refusal; out-of-context buffer runs on seeds 1 to 4.
   * - DR-31
     - The 20 us first-bit bound for a 1,518-byte frame to an idle port has
       no worst case in the design. Retirement is bounded only by
       *t_RETIRE* (20.8 us after the last byte, Specification, Punt path),
       and receiving the frame takes 12.2 us, so the sum is about 33 us.
       (serious)
     - The key leaves the parser after the IPv4 header instead of with the
       class after the last byte, as the architecture planned, and the SRAM
       controller never grants one engine in two cycles running, which
       bounds each read and removes the bank A credit wait. The
       specification derives *t_FIRST* = 13.7 us term by term (First-bit
       latency). Before the two changes the derivation gave 28.6 us, and
       22.2 us with the arbiter change alone.
     - ``latency_worst`` checks every probe from the pins against 20 us and
       against *t_FIRST*; the replicated line-rate and fan-in scenarios
       keep their latency checks.
   * - DR-32
     - The punt decision had no latency bound, and the punt scenarios
       assumed 8 us. (minor)
     - *t_RETIRE* and *t_PUNT* are derived from the pipeline term by term
       and given in the specification.
     - Punt scenarios, which check every punted frame from a testbench log
       of its first cell at the punt unit against *t_PUNT*, and the counter
       reads against those decisions.
   * - DR-33
     - The receive MAC drops a frame whose first word meets a full crossing
       with no end, status or count, where the specification counts a frame
       with any refused word as ``FIFO_OVERFLOW``; and a frame that starts
       while the closing word of the one before is retried can be lost the
       same way. Neither can be reached from the pins: the first needs RXC
       more than 20 times faster than clk_core, the second a stop longer
       than the 200 ppm drift gives. (minor)
     - The specification now says that a frame none of whose words reached
       the core takes no slot and is not counted, as its slot and counter
       rules already implied. The frame lost behind a retried closing word
       is left as it is.
     - Receive MAC unit test for the closing-word retry; no test of the lost
       frame, a known issue.
   * - DR-34
     - In the flush barrier the step from leaving back to flush changes both
       state bits, and the other end samples them through a plain
       synchronizer, so it can see run or cleared for one cycle. (minor)
     - None needed. The other end is in flush when this happens. Run keeps
       it there, and cleared moves it on as the flush state that follows
       would, so neither clears a pointer early or runs.
     - FIFO unit test, whose short and overlapping resets reach both waiting
       arms of the barrier.
   * - DR-35
     - ``NO_BUFFER`` from the pins (DR-27): the congested-queue scenario
       leaves at least 147 cells free. (minor)
     - A lookup reset held for 65 us by repeated ``RESET_CTRL`` writes over
       SPI, with ``ADMIT_CTRL`` at reserve 255 and shift 0, holds enough
       frames in reception to empty the list. At the reset values it falls
       about 100 cells short by the arithmetic, and the scenario does not
       reach it.
     - Top-level scenario ``no_buffer_lookup_hold``; ``no_buffer`` stays a
       listed miss.

Release 1.1
-----------

Rows DR-36 to DR-45 come from the review of the field upgrade's
specification before its RTL, and the later rows from the release 1.1
work on the host bus, from its tests and from the changes made since.

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 30

   * - Row
     - Failing case
     - Fix
     - Cover
   * - DR-36
     - One filter decision per engine, with the threshold compares written
       as ``>``, adds about 560 LUT4 and 72 CCU2C to the lookup unit, whose
       tenth is 368 LUT4 and 20 CCU2C. (serious)
     - One decision unit shared by both engines, with each threshold
       compare a ripple of LUT4 and no carry chain. Engine 0's takes wait
       in a 15-entry queue. Spreading a key over several cycles saved
       nothing, because the selects cost as much as the compares.
     - ``make unit-sizes`` against release 1.0 (CI).
   * - DR-37
     - The floorplan placed the filters in the engines' result stage on
       clk_lookup, which needs the 148 register bits across a new crossing
       and grows each engine far past a tenth. (minor)
     - The filters sit in the lookup unit's core side on clk_core, after
       each engine's result register. No crossing is added.
     - ``make unit-sizes``: the engine does not grow.
   * - DR-38
     - The host registers sit about 100 tiles from engine 0's key push, 5 to
       7 ns of route before any compare, against 8 ns with 0.37 ns of
       slack. (minor)
     - The filter register buses, the take reports and the counter events
       are registered at both ends, as the other cross-die stages are.
     - Place and route of release 1.1 on every seed.
   * - DR-39
     - Both engines deliver a result listing port 7 in one cycle, and port
       7's threshold removes both copies. A one-bit event per port loses one
       count. (minor)
     - Events per engine, and each drop counter adds 0 to 2 a cycle.
     - Filter stage unit test (two engines in one cycle); top-level filter
       counter checks.
   * - DR-40
     - A scoped frame entering through a boundary with a bad FCS retires
       ``BAD_FCS``, but the result carries no scope flag, so ``SCOPE_IN``
       counts it with no ``PUNT_RPF``. (minor)
     - The specification counts ``SCOPE_IN`` at the lookup result, like the
       drop counters, and says that a frame later dropped still counts.
     - No test sends a scoped frame with a MAC error; listed.
   * - DR-41
     - With the register copy one cycle deep, a decision made in the cycle
       of the take sees the value of the cycle before the take, against
       "a key taken after the write sees the new value". (minor)
     - The decision is made from two to 32 cycles after the take, and a
       simulation check stops on a copy outside that window.
     - Filter stage unit test (register windows); ``filter_change`` and
       ``filter_resets`` with the logged takes.
   * - DR-42
     - A boundary is written, then a commit adds the bounded port to an
       entry. A key taken just before the write can read the new entry and
       be filtered with the old value, so one scoped frame leaves. (minor)
     - A host rule in the interface reference: a commit that must follow a
       filter change is written after a drain that follows the write.
     - None; a rule for the host.
   * - DR-43
     - Moving a boundary between two registers takes two writes, and the
       range is unbounded between them. (minor)
     - A host rule: add the new boundary before narrowing the old one.
     - None; a rule for the host.
   * - DR-44
     - The unit interfaces had no filter ports or cross-die rows, and the
       *t_RETIRE* table no filter cycle. (minor)
     - Both documents updated; the result term is 1 lookup + 7 core and
       the margin 15 core cycles.
     - Document check in CI.
   * - DR-45
     - ``TTL_DROP`` in the register map said "removed by its threshold"
       where the specification says by the threshold alone, and
       ``SCOPE_IN`` said "punted". (minor)
     - The register map now uses the specification's words.
     - Top-level filter counter checks.
   * - DR-46
     - Writes to ``PUNT_POP``, ``HOST_TX_DATA`` and ``HOST_TX_CTRL`` during a
       core reset were accepted over SPI and lost, against the rule that no
       port accepts a transfer while the logic behind it is in reset.
       (serious)
     - The host unit refuses them, and reads of ``PUNT_DATA``, by the core
       reset in the cycle of issue, and sets ``REFUSED``.
     - ``host_refused`` and ``host_reset_access_*``, with an access in the
       first cycle after each domain's reset.
   * - DR-47
     - A NOP that found eight transfers waiting set ``OVERFLOW``, although
       it loses nothing. (minor)
     - A discarded NOP raises no flag.
     - ``host_bus_rules``.
   * - DR-48
     - ``HOST_STATUS_CLEAR`` cleared a flag of a transfer that ended after
       it. (minor)
     - The clear keeps the flags of transfers that ended after its own.
     - ``host_bus_rules``.
   * - DR-49
     - After a bad read command, ``READ_READY`` showed the previous result.
       (minor)
     - A bad read command clears ``READ_READY``.
     - ``host_bus_rules``.
   * - DR-50
     - A ``HOST_TX_CTRL`` of length 0 left the write position, so the next
       frame went out behind the abandoned words. (minor)
     - Length 0 returns the write position to word 0.
     - ``host_bus_rules``.
   * - DR-51
     - The older key taken three cycles before the new key's class pulse:
       the specification accepted the new key, the parser refused it.
       (minor)
     - The specification now gives the cycle in which a key is due and the
       parser applies the rule: four cycles after byte 33 of its frame is on
       the parser's inputs, since the key leaves after the header.
     - Key stage unit test at the boundary and at every offset around it.
   * - DR-52
     - A core reset in the cycle after a frame's last byte leaves the
       transmit MAC lets the frame out whole but loses its ``TX_FRAMES``
       and ``TX_BYTES`` count. (minor)
     - The egress unit raises the count in the cycle in which the last FCS
       byte enters its output register, and a core reset in that cycle
       clears both, so the copy is cut and not counted. From the next cycle
       the byte is in the output DDR registers, which no reset touches, and
       the count reaches the host counters through registers that the core
       reset does not clear. The specification states which copies count,
       and the reference model leaves a cut copy out of both counters.
     - ``filter_resets`` and ``dr2_domain_resets`` compare ``TX_FRAMES``
       and ``TX_BYTES`` with the frames seen whole on the pins, but reach
       the cycle only where their resets happen to land in it. Reference
       model unit test of a cut copy.
   * - DR-53
     - With the key sent after the header, a runt of 37 to 63 bytes with a
       good header takes a lookup. Four ports of one engine sending such
       runts offer about 8.8 M keys/s against the 5.95 M/s that the engine
       is built for, so a good frame among them can get ``NO_CONTEXT``.
       (minor)
     - The key is due two cycles after byte 63, so a frame shorter than 64
       bytes sends no key, and the key stage takes a port's keys at least 80
       cycles apart (Lookup key). The result reaches the buffer 0.22 us
       later than before, 9.33 us after the first nibble, and *t_FIRST*
       stays 13.7 us. The key rule is decided in the eop cycle of a 64-byte
       frame (DR-74), and the first-bit bound no longer needs frames 84 byte
       times apart (DR-75).
     - Parser unit test (no key without byte 63, key 66 cycles after sop,
       64-byte frames released in and after the due cycle), key stage unit
       test (80-cycle spacing at its boundary), ``runt_flood_port`` and
       ``runt_flood_engine`` top-level scenarios.
   * - DR-54
     - Frames of one byte after the SFD with a one-byte gap, three byte
       times each, on two ports hold every retirement pick off: each
       refused frame sets its port's pending ``NO_CONTEXT`` bit, and a pick
       is held off while any bit is set. No port retires, and a port with
       well-formed frames loses every frame after its eighth as
       ``NO_CONTEXT``. The pick hold-off of the retirement term assumed at
       most eight refusals in 84 cycles. (serious)
     - See the buffer's retirement rule (Retirement, Punt path).
     - ``tiny_flood`` top-level scenario: ports 2 and 5 send frames of one
       byte with a one-byte gap, port 2 alone and then both together, beside
       six ports at line rate whose frames must all be forwarded without
       ``NO_CONTEXT`` (``forwarded-load``, ``no-refusal-allowed``).
       ``broken_sender`` sends frames of one to eight bytes with a one-byte
       gap on one port, and the buffer unit test counts three refusals of
       one port (``no_context_counted``).
   * - DR-55
     - ``NO_CONTEXT`` refusals that meet a pending refusal of the same
       port merge with it, and the lowest pending port is always counted
       first, so counts are lost when several ports are refused at once.
       (minor)
     - See DR-54.
     - ``tiny_flood``: every refusal of port 2 flooding alone is counted
       (``slot-refusals-counted-port2-alone``), and with ports 2 and 5
       flooding together none is counted twice
       (``slot-refusals-counted-port2-both``,
       ``slot-refusals-counted-port5-both``). The specification lets counts
       be lost while several ports refuse frames, so the scenario does not
       ask for every refusal of the two ports to be counted.
   * - DR-56
     - The first-bit latency terms still described the key after byte 33.
       (minor)
     - Header term 71 rxc, parser and key stage term 8 core, the result at
       the buffer 9.33 us, 2.86 us before the last byte; *t_FIRST* stays
       13.7 us.
     - ``latency_worst`` and the runt flood scenarios.
   * - DR-57
     - A key that waits for the 80-cycle spacing, on a port whose frames
       start less than 84 byte times apart, waits up to 79 cycles, beyond
       the 15-cycle margin of *t_RETIRE* and *t_PUNT*. (minor)
     - The bounds state that a frame whose key waited for the spacing
       retires and meets the bucket at most that wait later.
     - Key stage unit test (``spacing_all_cases``: keys due 64 cycles
       apart, the fifth taken 65 cycles after its due cycle, and
       ``spacing_keys_due_66_apart``: each of eight keys due 66 cycles apart
       taken at most 79 cycles after it is presented, and the seventh
       refused by the key rule), and ``broken_sender``, whose port 2 sends
       keys due 66 cycles apart and whose checker allows each frame its
       key's wait.
   * - DR-58
     - Keys due 80 cycles apart are held by the spacing after the lookup
       unit has been slow to take a key, as after a reset of the lookup or
       an SRAM domain. The spacing count's reset state was not given.
       (minor)
     - The rule is stated with its condition, and ``rst_core`` leaves the
       stage free to take the next key at once.
     - Key stage unit test: ``one_key_waits_for_lookup`` (the lookup not
       ready for nine cycles, the stage ready again 80 cycles after its
       take), ``keys_80_apart_after_slow_lookup`` (the lookup slow by 148
       cycles, then taking each key exactly 77 cycles after the stage, and
       keys due 80 cycles apart each taken in the cycle it is presented),
       ``key_taken_at_once_after_reset`` (the parser and the stage reset with
       a key in the stage, 76 cycles before the next key is due) and
       ``ready_first_cycle_after_reset``.
   * - DR-59
     - "A frame refused by the rule is counted as ``NO_CONTEXT``" read as
       if it covered a refused frame with a MAC error or a length fault,
       which retires with that reason. (minor)
     - The sentence now covers only a frame given ``NO_CONTEXT`` by the
       rule.
     - Parser unit test: refused frames with ``BAD_FCS`` and with a length
       fault.
   * - DR-60
     - A lookup or SRAM reset ends the last lookup of a drain's snapshot
       with ``ABORT``. Its context leaves the drain set when the abort is
       found, a cycle before the ``ABORT`` is sent, so ``lk_drain_done``
       rose in the cycle in which the ``ABORT`` was in the register beside
       the buffer, one cycle before the buffer held it. A drain ended by a
       result already rose in the first cycle in which the buffer held it.
       The specification did not say when a lookup had ended. (minor)
     - A lookup ends when the buffer holds its result or ``ABORT``. Each
       core side holds its idle flag low one more cycle after an ``ABORT``
       sent while its drain set is not empty or in the start cycle, so the
       flag rises two cycles after the last result leaves the lookup unit
       for both kinds (Table commit, Drain register).
     - Lookup unit test (``drain_idle``, ``drain_traffic``), which checks
       that the flag does not rise while a lookup of the snapshot is in
       flight, and the lookup drain bench (``lookup_drain``), which times
       the rise against the register beside the buffer for results and for
       the ABORTs of a lookup reset. That bench accepts a rise one cycle
       early: with the fix taken out, every abort drain is done in the
       cycle in which the register holds the last ``ABORT``, and all its
       checks still pass.
   * - DR-61
     - On seed 1 of the release 1.1 netlist the filter's ``SCOPE_IN``
       event missed clk_core by 0.166 ns. The path ran from the lookup
       core's result register through the decision read and the result
       logic, then 2.38 ns of route to the event register, 1.29 ns of
       logic and 6.87 ns of routing in all. (minor)
     - The decision read and the result fields are registered, and the
       counter events are formed from those registers a cycle later. The
       event registers have no reset, so a result that has left is still
       counted across a core reset. The counter rule is argued in Unit
       interfaces (mfib_filter).
     - Filter unit test (directed counts, counter totals against the
       explained results, reset in flight), the lookup unit test and the
       out-of-context runs of the filter stage on seeds 1 to 4.
   * - DR-62
     - With worst-case keys back to back on every port, so that the 16 credit
       holders of both engines walk bank A in step, a read takes 33 clk_sram
       cycles from one grant of its lookup to the next with no host access
       and no other intake in between, against the 32 of the specification
       (First-bit latency). The request queue empties for one cycle while
       the 15 other holders are each granted once. A first read waits up to
       14.8 clk_sram cycles from its push beyond its host accesses, against
       14. With keys 84 byte times apart the worst are 25 and 9.9. (minor)
     - None yet. The read bound and the first-read bound need a derivation
       that combines a queue that empties with 15 grants ahead. The figures
       of *t_FIRST* leave about 2.8 us before the last byte.
     - ``lookup_terms`` lookup unit test (``read_a_burst``,
       ``read_b_burst``, ``first_read_a_burst``, ``first_read_b_burst``),
       listed misses.
   * - DR-66
     - A sender of frames with one byte after the SFD and a one-byte gap
       offers a frame every three cycles, and its port can retire one in
       four, so most of its frames are refused for want of a slot. Every
       pick of every port was held off while any refusal waited for its
       ``NO_CONTEXT`` event. Two such ports stopped retirement for as long
       as they sent, and then every port refused its frames. A port's
       second refusal before its first was counted was lost, about 3% of
       them with one such port. (serious)
     - Refusals are counted per port, up to seven waiting, and sent
       round-robin in cycles without a retirement event. A waiting count
       holds a pick off only in a cycle that follows a cycle without a
       hold, so at least five of any 20 cycles are free for picks
       (Specification, Retirement and Punt path).
     - ``tiny_flood`` top-level scenario, as DR-54 and DR-55. A bench
       outside the tree, with one to four flooding ports and 64-byte frames
       every 84 cycles on the others, counted every refusal with one or two
       flooding ports (at most three waiting) and retired every other frame
       within 27 cycles of its last byte, against about 20,000 before the
       change with two flooding ports. With three or more, 10% to 43% of
       the refusals were not counted.
   * - DR-67
     - The round-robin point of the retirement pick followed the pick of
       the cycle before, and a held pick chose a new nominee that left out
       the one it held. With every port ready the point stepped back
       between picks, so a waiting frame could see 18 picks of other ports
       before its own, against the nine that *t_RETIRE* counted, and with
       a hold in every other cycle a port could be passed over for good.
       (serious)
     - The point is the nominee's own, and the nominee and its point are
       kept through a hold. A ready frame is picked after at most eight
       other picks, within ten cycles without a hold, and a port that
       always has a frame ready is picked again within twelve
       (Specification, Retirement and Punt path).
     - An exhaustive model of the pick outside the tree, over any
       readiness of the other ports and any holds, gives these figures,
       and 18 other picks and no bound for the pick before the change.
       No test in the tree measures them.
   * - DR-68
     - The pick bound took the holds after last-cell reads to come at most
       every other cycle, because a frame has two cells or more. Each slot
       of the rotation belongs to another reader, so nine reads in a row
       can each end a frame and hold nine picks in a row. (minor)
     - The bound allows nine such holds in any 20 cycles, one per reader
       (Specification, Punt path).
     - Arithmetic only.
   * - DR-69
     - MOSI went from its pad straight into the receive shift register and
       the data input of the command ring's block RAM, 2.6 to 2.8 ns of
       route that no budget covered. (minor)
     - MOSI is sampled in its input cell on the rising edge of SCK, and each
       byte is written into the ring on the falling edge that follows, at
       least t_CSH before CS_N rises. Nothing changes on the pins.
     - Host unit tests, ``dr4_spi`` and the host bus scenarios. The routed
       figure is in the I/O timing budgets (SPI).
   * - DR-70
     - The allowance of *t_PUNT* for frames of other ports ahead in the punt
       queue was reached by no test, since every punt scenario punted from
       one port, and a frame that waited for punt memory had no bound at
       all. (minor)
     - *t_ROOM* bounds a frame that waited for room from the last
       ``PUNT_POP`` before its decision (Specification, Punt path).
     - ``punt_ports``: six ports punting at once, then a full punt memory,
       three waiting frames of three ports and one pop.
   * - DR-74
     - With the key due two cycles after byte 63, the due cycle of a 64-byte
       frame is its class decision cycle, while the parser's reason logic
       read the key outcome registered one cycle before. A sent key with a
       bad FCS would retire as ``BAD_FCS`` while its result is still to
       come, and a refused key with a good frame would leave the frame
       waiting for a result that never comes. (serious)
     - The reason logic takes the send or refusal of the current cycle
       together with the registered outcome, so the class is exact in the
       due cycle. The parser keeps its 167 MHz out-of-context target.
     - Parser unit test (``key_rule_64_*``, ``bad_fcs_after_key``,
       ``no_context_while_key_waits``) and key stage unit test; both fail
       when the reason logic reads the registered outcome alone.
   * - DR-75
     - The first-bit bound held only while the frames of every port were at
       least 84 byte times apart, because the key arrivals, the arbiter wait
       and the credit counts all rested on the key leaving at a fixed point
       of each frame. One port breaking the gap left the bound open for all
       eight. (minor)
     - The stage's 80-cycle spacing bounds every port's key arrivals at
       *k* x 640 - 96 ns whatever it receives, so the condition is dropped
       (First-bit latency). A key of the frame's own port can wait up to 79
       cycles, which leaves its result before the last byte, and a frame
       refused by the key rule is not forwarded.
     - Key stage unit test (spacing), and ``broken_sender``, whose port 2
       sends keyed frames 66 byte times apart while the probes of port 3, on
       the same engine, are timed against *t_FIRST*. No scenario times a
       probe whose own key waits for the spacing.
   * - DR-76
     - A transfer discarded when it ended kept its bytes counted in the
       command ring until the executing transfer had ended. Behind a
       2,001-byte table write, a 51-byte register write overflowed the ring
       with 46 bytes kept, and a 7-byte write that fitted was then lost as
       well, with no flag of its own. (serious)
     - The core keeps the end of the last transfer taken, and after a
       discard the sck side moves its write pointer back there at the first
       falling SCK edge of the next transfer, so every discarded transfer
       gives its bytes back (Interface reference, Command order).
     - ``host_ring_discard``: the 7-byte write after a ring overflow and
       after a short transfer of 40 bytes and 3 bits.
   * - DR-77
     - A read command discarded when its transfer ended, behind eight
       waiting transfers, over the ring or cut inside a byte, left the
       earlier result with ``READ_READY`` set, and an earlier read still
       queued set it again when it completed. A host took an old result for
       the new one. (serious)
     - A discarded read clears ``READ_READY`` and marks every earlier read
       command, queued or executing, so that none of them sets it.
     - ``host_read_discard``: all three ways of discarding, with an earlier
       register or table read still queued.
   * - DR-78
     - ``VERSION`` read the value of release 1.1 in release 1.2, so a host
       could not tell the two images apart. (minor)
     - ``VERSION`` names the release of the image, 0x00010300 for release
       1.3.
     - ``smoke`` and every scenario that reads ``VERSION``.
   * - DR-79
     - The crossing check gave the CS_N release into the sck domain one SCK
       period, 40 ns, where t_CSS allows 20 ns, so a routed release between
       the two passed while the first SCK rise met a register still in
       reset. (minor)
     - A CS_N release is bounded by t_CSS less the recovery time of the
       registers it clears, 19.71 ns, and must end at a clear input (Clock
       and reset plan, Crossings).
     - ``pnr-check``: a planted release of 30.44 ns fails. The routed
       figure is in the release 1.3 runs.
