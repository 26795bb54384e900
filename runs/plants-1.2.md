# Planted faults for the release 1.2 checks

    make sim-lookup-terms                       (one copy of the tree per plant)
    ./drain/tb ... +result_stages=0|2|3, ./terms/tb ... +keys=3
    iverilog and vvp of tb_parser and tb_key_stage, as in mk/sim_ports.mk
    make sim-buffer
    pytest sw/tests/test_refmodel.py
    make sim-top-build, make sim-top-case-<scenario>
    tb/top/check.py <copy of a run folder with one log changed> <scenario>

All runs used the working tree after commit 0866097, at b7e046e, with
Verilator 5.046, Icarus Verilog 13 and Python 3.11. Every check printed by the
new and changed tests of the release was made to fail once on a bad input,
apart from those listed under "Not caught or not checked". A bad input is an
RTL fault, a change of the testbench stimulus, or a log of a good run with
one line changed and fed to the checker. Each plant was made in a copy of the
tree, one change per copy, and the copy was thrown away. The table at the end
has one row per check, with the plant that was aimed at it.

On the present RTL every check passes except the four burst checks of the
lookup terms bench, which are listed misses (DR-62). With the fixes below in
place, the working tree as it then stood gave 25 passed and those 4 failed in
`sim-lookup-terms`, 183 passed in `sim-ports`, 71 in `sim-buffer`, 244 in
`sw-test`, and every check of the five top-level scenarios of the release
passed (228 in all).

## Checks that passed on their plant

Five checks passed on a plant that should have failed them, one parser fault
passed every check, and one scenario lacked a check that it needs. Each was
fixed in its testbench, checker or scenario, seen to fail on the plant and
seen to pass on the present RTL.

`lookup_terms:host_rate` is meant to show that the host wrote at its highest
rate while the keys ran. Its closest pair of host grants came from the table
load before the patterns, which the bench drives at its own pace (120.0 ns
apart), so a host stream paced at twice the spacing still passed. The
closest grants are now taken only while a pattern runs, and are 140.0 ns
apart on the present RTL and 273.3 ns with the slow host.

`lookup_drain:nothing_held` allowed done from 3 to 8 cycles after the start,
where Table commit (Drain register) gives *s* + 3 exactly when no lookup is
held, so done at *s* + 5 passed. A drain with nothing to wait for must now be
done at *s* + 3, or within `done_late` of a result that reached the
buffer-side register inside the guard cycles.

`lookup_drain:not_before_buffer` took done in the cycle in which the
buffer-side register holds the last result as not early, one cycle before
the buffer holds it. A second register before the buffer (`+result_stages=2`)
passed. Done must now come at least one cycle after that register.

`key_stage:ready_three_cycles_after_handshake` never met its case. In the
random phases the lookup end takes a key long before the 80-cycle spacing
ends, so the ready waits for the spacing and a credit returned a cycle early
was hidden. A directed loop now has the lookup end take a key 30 to 83
cycles after the stage took it, and the check requires at least four
handshakes after the spacing ran out (8 on the present RTL). The same loop
catches a credit lost when the handshake falls 38 cycles after the take,
which no stimulus reached before.

`parser:frame_first_cycle_after_reset` drove its sop one cycle after the
reset ended, so a parser that ignored its input in the first cycle after a
reset passed. The sop is now driven at the edge at which the reset falls.

A parser that keeps its key-sent flag through a reset passed every check,
because the frame after the reset was a lookup frame anyway. Such a parser
classes the first frame after the reset as lookup whatever its header holds,
and the buffer then waits for a result that never comes. The new check
`parser:punt_after_reset_with_key` sends an IGMP frame first.

`runt_flood_engine` had no probe to an idle port, so nothing held a frame of
the flooded engine to *t_FIRST*. Port 7 is now silent, port 1 sends a
1,518-byte probe to port 0 among its runts about 14 us apart, and the probes
are checked by `forwarded-probe` and `first-bit-latency-probe` (12,930 ns at
worst, against 13,700).

| Check | Plant | Before the fix | After the fix |
|---|---|---|---|
| `lookup_terms:host_rate` | host writes paced at twice the spacing | passed (120.0 ns, from the load) | failed (273.3 ns) |
| `lookup_drain:nothing_held` | done held low for four cycles after a start | passed (done at *s* + 5) | failed |
| `lookup_drain:not_before_buffer` | `+result_stages=2` and `3` | passed | failed |
| `key_stage:ready_three_cycles_after_handshake` | credit returned a cycle early | passed | failed |
| `parser:frame_first_cycle_after_reset` | input ignored in the first cycle after reset | passed | failed |
| `parser:punt_after_reset_with_key` (new) | key-sent flag kept through reset | no check failed | failed |
| `runt_flood_engine:first-bit-latency-probe` (new) | egress waits for the whole frame | no probe | failed (16,370 ns) |

## Runt floods

Before its probes were added, `runt_flood_engine` had 133 frames with more
than one allowed outcome. All were runts of the flooding ports 0 to 3 (32,
34, 31 and 36), for which the replay also allows a slot refusal. No good
frame of a flooding port and no frame of ports 4 to 7 had NO_CONTEXT among
its allowed outcomes. With the probes there are 107, all runts again. The
same holds for `runt_flood_port` (122 runts of port 0) and for
`broken_sender`, where only frames of the broken senders, ports 2 and 5, are
allowed a refusal. A lost good frame was caught in every case by
`forwarded-<label>`, `egress-portN` and the counters. The new check kind
`no_refusal` now fails a run in which a frame of a well-behaved port could
have been explained as a refusal, and in `runt_flood_engine` also a good
frame or probe of a flooding port. It caught 40 copies lost in a row on port
7 in all three scenarios, and a lost probe or good frame of
`runt_flood_engine`.

With the flooding runts sending keys again (key due after byte 36, the fault
of DR-53), `runt_flood_engine` failed `forwarded-good`, `forwarded-probe`,
`first-bit-latency-probe`, `no-refusal-allowed` and the NO_CONTEXT counts of
ports 0 to 3. With every 16th lookup frame of port 6 refused and the egress
storing whole frames first, all three flood scenarios failed `forwarded-load`,
`range-no-context-port6` and `first-bit-latency-probe`:

    probe: 3 frames, worst first-bit latency 16370 ns, required 20000 ns, bound 13700 ns
      forwarded-load: 264 frames, 5 not forwarded whole

## Not caught or not checked

- `punt-order` cannot fail in `runt_flood_port`, `runt_flood_engine` and
  `broken_sender`, which punt nothing. It compares only punts that were both
  expected and seen, and a planted punt fails `punts` there instead.
- The spaced half of `lookup_terms:credit_wait` is never reached. With keys
  84 byte times apart at most 8 bank B credits of an engine are held, so no
  hand-over waits. The check was failed through its back-to-back half.
- The spaced reads, first reads and walks pass with room against the
  specification's figures (25 of 32 cycles a read, 1,120 of 2,107 ns for a
  bank A walk). A read return 10 clk_sram cycles late failed the read checks
  but not the spaced walks, which needed 50.
- A punt unit that is ready in one rotation of eight still meets *t_PUNT* in
  `punt_ports` (10,108 ns against 25,200 ns at worst), and only
  `punt-room-second` failed. The reader's pace of one rotation a cell is not
  checked. `punt-ports-first` failed on a decision moved 26 us late.
- Eight parser plants were caught by no check, and each is equivalent at
  the ports. Swapping IGMP and PIM, or two receive statuses, in the class
  order changes nothing, because each pair excludes the other. A reset that
  leaves the frame, its decision or its class pending is hidden by the reset
  of the frame's slot. A sop taken only after the frame before has ended is
  what the stream rule already guarantees. Masking the parser's frame logic
  in the first cycle after a reset masks a cycle in which its input register
  is still empty (the plant that the fixed first-cycle check catches masks
  the input register itself).
- The burst checks of the lookup terms bench fail on the present RTL and
  were not planted.
- The other 38 top-level scenarios also replay through the changed key rule
  of `tb/top/check.py`. They were not planted here.

## Checks and plants

Each row gives the check as its PASS line names it and the plant aimed at it.
Top-level checks that several scenarios print have one row, planted in every
scenario named. A plant in "log" changes one log of a good run before
`tb/top/check.py` reads it.

| Check | Plant | Result |
|---|---|---|
| `lookup_drain:load` | bench: `rst_sram_b` held through the table load, so the bank B writes abort | failed as expected |
| `lookup_drain:low_after_start` | `lk_drain_done` not held low in the cycle after the start | failed as expected |
| `lookup_drain:not_before_buffer` | bench: `+result_stages=2` and `+result_stages=3` | still passed, fails after the testbench fix |
| `lookup_drain:within_bound` | one more register on `lk_drain_done`, and also `+result_stages=0` | failed as expected |
| `lookup_drain:boundary_reached` | bench: lone drains started 20 to 34 cycles after the result | failed as expected |
| `lookup_drain:nothing_held` | done held low for four cycles after a start | still passed, fails after the testbench fix |
| `lookup_drain:stays_done` | done a one-cycle pulse instead of a level | failed as expected |
| `lookup_drain:results` | oif bit 0 of every result inverted in the core side | failed as expected |
| `sim_lookup_terms:lookup_drain_finished` | log cut before END, fed to `collect.py` | failed as expected |
| `lookup_terms:load` | bench: `rst_sram_b` held through the table load | failed as expected |
| `lookup_terms:results` | oif bit 0 of every result inverted in the core side | failed as expected |
| `lookup_terms:one_grant_in_two_cycles` | SRAM arbiter may grant an engine in two cycles running | failed as expected |
| `lookup_terms:pattern_reached` | bench: `+keys=3` | failed as expected |
| `lookup_terms:host_rate` | bench: host writes paced at twice the spacing | still passed, fails after the testbench fix |
| `lookup_terms:read_a_burst` | none, fails on the present RTL (listed miss, DR-62) | fails |
| `lookup_terms:read_b_burst` | none, fails on the present RTL (listed miss, DR-62) | fails |
| `lookup_terms:read_a_spaced` | read return 10 clk_sram cycles late in the SRAM controller | failed as expected |
| `lookup_terms:read_b_spaced` | read return 10 clk_sram cycles late | failed as expected |
| `lookup_terms:first_read_a_burst` | none, fails on the present RTL (listed miss, DR-62) | fails |
| `lookup_terms:first_read_b_burst` | none, fails on the present RTL (listed miss, DR-62) | fails |
| `lookup_terms:first_read_a_spaced` | engines granted only every fourth clk_sram cycle | failed as expected |
| `lookup_terms:first_read_b_spaced` | engines granted only every fourth clk_sram cycle | failed as expected |
| `lookup_terms:walk_a` | read return 10 clk_sram cycles late | failed as expected |
| `lookup_terms:walk_b` | read return 10 clk_sram cycles late | failed as expected |
| `lookup_terms:walk_a_spaced` | read return 50 clk_sram cycles late | failed as expected |
| `lookup_terms:walk_b_spaced` | read return 50 clk_sram cycles late | failed as expected |
| `lookup_terms:credit_wait_reached` | bench: `+keys=3` | failed as expected |
| `lookup_terms:credit_wait` | bank B credit given back 40 lookup cycles after the walk ends | failed as expected |
| `sim_lookup_terms:lookup_terms_finished` | log cut before END, fed to `collect.py` | failed as expected |
| `parser:lookup_min_frame` | parser: key due after byte 64 | failed as expected |
| `parser:lookup_max_frame_ttl2` | parser: key TTL fixed | failed as expected |
| `parser:key_66_cycles_after_sop` | parser: key due after byte 62 | failed as expected |
| `parser:lookup_sparse_bytes` | parser: key due a cycle late | failed as expected |
| `parser:sparse_64_bytes_key_after_byte_63` | parser: key due after byte 64 | failed as expected |
| `parser:sparse_63_bytes_no_key` | parser: 63-byte frame not a runt | failed as expected |
| `parser:lookup_payload_not_summed` | parser: checksum runs past the header | failed as expected |
| `parser:non_ipv4_ethertype` | parser: EtherType not checked | failed as expected |
| `parser:non_ipv4_vlan` | parser: EtherType not checked | failed as expected |
| `parser:non_ipv4_version` | parser: IP version not checked | failed as expected |
| `parser:unicast_ig_clear` | parser: I/G bit not checked | failed as expected |
| `parser:unicast_broadcast` | parser: broadcast not unicast | failed as expected |
| `parser:bad_length_ihl4` | parser: IHL below 5 accepted | failed as expected |
| `parser:bad_length_total_below_header` | parser: total length below header accepted | failed as expected |
| `parser:marker_frame_short_after_key` | parser: frame-length rule off | failed as expected |
| `parser:marker_max_frame_one_short` | parser: frame-length rule off | failed as expected |
| `parser:bad_length_frame_short_no_key` | parser: frame-length rule off | failed as expected |
| `parser:length_exact_fits` | parser: length rule one byte long | failed as expected |
| `parser:hdr_csum` | parser: checksum not checked | failed as expected |
| `parser:hdr_csum_option_byte` | parser: checksum not checked | failed as expected |
| `parser:hdr_csum_zero_word_sum` | parser: end-around carry dropped | failed as expected |
| `parser:bad_da_not_class_d` | parser: class D not checked | failed as expected |
| `parser:bad_da_mac_low_bits` | parser: MAC low byte not compared | failed as expected |
| `parser:bad_da_mac_bit23` | parser: MAC bit 23 not checked | failed as expected |
| `parser:bad_da_mac_prefix` | parser: MAC prefix not checked | failed as expected |
| `parser:punt_igmp_ttl1` | parser: IGMP not punted | failed as expected |
| `parser:punt_pim_ttl1` | parser: PIM not punted | failed as expected |
| `parser:punt_link_local_ttl1` | parser: link-local not punted | failed as expected |
| `parser:not_link_local_224_0_1` | parser: link-local range 224.0.0.0/16 | failed as expected |
| `parser:ttl_one` | parser: TTL 1 accepted | failed as expected |
| `parser:ttl_zero` | parser: TTL 0 accepted | failed as expected |
| `parser:punt_options` | parser: options not punted | failed as expected |
| `parser:prio_non_ipv4_over_unicast` | parser: unicast ahead of NON_IPV4 | failed as expected |
| `parser:prio_unicast_over_bad_length` | parser: BAD_LENGTH ahead of UNICAST | failed as expected |
| `parser:prio_bad_length_over_csum` | parser: HDR_CSUM ahead of BAD_LENGTH | failed as expected |
| `parser:prio_csum_over_bad_da` | parser: BAD_DA ahead of HDR_CSUM | failed as expected |
| `parser:prio_bad_da_over_igmp` | parser: IGMP ahead of BAD_DA | failed as expected |
| `parser:prio_pim_over_link_local` | parser: link-local ahead of PIM | failed as expected |
| `parser:prio_igmp_over_link_local` | parser: IGMP not punted | failed as expected |
| `parser:prio_link_local_over_ttl` | parser: link-local not punted | failed as expected |
| `parser:prio_ttl_over_options` | parser: options ahead of TTL | failed as expected |
| `parser:runt_63` | parser: 63-byte frame not a runt | failed as expected |
| `parser:runt_20` | parser: count not restarted at sop | failed as expected |
| `parser:giant_1519` | parser: 1,519-byte frame not a giant | failed as expected |
| `parser:giant_over_non_ipv4` | parser: NON_IPV4 ahead of GIANT | failed as expected |
| `parser:bad_fcs` | parser: FCS error ignored | failed as expected |
| `parser:bad_fcs_over_runt` | parser: RUNT ahead of BAD_FCS | failed as expected |
| `parser:fifo_overflow` | parser: overflow ignored | failed as expected |
| `parser:rx_abort` | parser: abort ignored | failed as expected |
| `parser:giant_1519_after_key` | parser: MAC errors and length override a sent key | failed as expected |
| `parser:bad_fcs_after_key` | parser: MAC errors and length override a sent key | failed as expected |
| `parser:fifo_overflow_after_key` | parser: MAC errors and length override a sent key | failed as expected |
| `parser:rx_abort_after_key` | parser: MAC errors and length override a sent key | failed as expected |
| `parser:marker_with_bad_fcs` | parser: MAC errors and length override a sent key | failed as expected |
| `parser:runt_63_no_key` | parser: 63-byte frame not a runt | failed as expected |
| `parser:bad_fcs_runt_no_key` | parser: RUNT ahead of BAD_FCS | failed as expected |
| `parser:no_key_34_bytes` | parser: count not restarted at sop | failed as expected |
| `parser:no_key_35_bytes` | parser: count not restarted at sop | failed as expected |
| `parser:no_key_36_bytes` | parser: key due after byte 35 | failed as expected |
| `parser:no_key_37_bytes` | parser: key due after byte 36 | failed as expected |
| `parser:no_key_62_bytes` | parser: key due after byte 36 | failed as expected |
| `parser:key_64_bytes_eop_on_byte_63` | parser: key due after byte 64 | failed as expected |
| `parser:key_65_bytes` | parser: key due after byte 64 | failed as expected |
| `parser:key_64_bytes_marker` | parser: frame-length rule off | failed as expected |
| `parser:no_key_abort_after_35_bytes` | parser: abort ignored | failed as expected |
| `parser:no_key_abort_after_63_bytes` | parser: key due after byte 62 | failed as expected |
| `parser:key_abort_after_64_bytes` | parser: key due after byte 64 | failed as expected |
| `parser:marker_abort_after_64_bytes` | parser: length rule ignores the byteless eop | failed as expected |
| `parser:marker_abort_after_all_bytes` | parser: length rule ignores the byteless eop | failed as expected |
| `parser:no_marker_abort_after_all_bytes` | parser: length rule one byte long | failed as expected |
| `parser:one_beat_frame` | parser: one-beat frame loses its slot | failed as expected |
| `parser:no_slot_no_class` | parser: class sent without a slot | failed as expected |
| `parser:key_waits_first` | parser: key refused whenever key_ready is low | failed as expected |
| `parser:no_context_while_key_waits` | parser: key rule never refuses | failed as expected |
| `parser:punt_class_while_key_waits` | parser: IGMP not punted | failed as expected |
| `parser:refused_short_is_bad_length` | parser: frame-length rule off | failed as expected |
| `parser:refused_bad_fcs_is_bad_fcs` | parser: FCS error ignored | failed as expected |
| `parser:refused_runt_is_runt` | parser: 63-byte frame not a runt | failed as expected |
| `parser:key_held_until_ready` | parser: waiting key dropped at the next due point | failed as expected |
| `parser:lookup_after_release` | parser: key due after byte 64 | failed as expected |
| `parser:key_rule_64_released_in_due_cycle` | parser: key rule sees key_ready a cycle late | failed as expected |
| `parser:key_rule_64_released_cycle_after_due` | parser: key rule never refuses | failed as expected |
| `parser:key_rule_64_released_after_class` | parser: key rule never refuses | failed as expected |
| `parser:key_rule_released_in_due_cycle` | parser: key rule sees key_ready a cycle late | failed as expected |
| `parser:key_rule_released_cycle_after_due` | parser: key rule never refuses | failed as expected |
| `parser:key_rule_released_before_eop` | parser: key rule never refuses | failed as expected |
| `parser:back_to_back_four` | parser: class lost when the next sop follows the eop | failed as expected |
| `parser:reset_mid_frame_silent` | parser: reset leaves the frame open with its slot | failed as expected |
| `parser:frame_first_cycle_after_reset` | parser: input ignored in the first cycle after reset | still passed, fails after the testbench fix |
| `parser:key_out_before_reset` | parser: key due after byte 100 | failed as expected |
| `parser:reset_after_key_silent` | parser: reset leaves the frame open with its slot | failed as expected |
| `parser:punt_after_reset_with_key` | parser: reset keeps key_sent | new check, fails (the plant passed every check before) |
| `parser:lookup_after_reset_with_key` | parser: key due after byte 64 | failed as expected |
| `parser:random_1500_against_reference` | parser: broadcast not unicast | failed as expected |
| `parser:key_stable_while_waiting` | parser: waiting key dropped at the next due point | failed as expected |
| `sim_ports:tb_parser:completed` | log cut before its DONE line, fed to the recipe's test | failed as expected |
| `key_stage:one_key_waits_for_lookup` | key stage: out_valid drops after two cycles | failed as expected |
| `key_stage:one_key_per_80_cycles` | key stage: takes 79 cycles apart | failed as expected |
| `key_stage:spacing_held_79_cycles_after_take` | key stage: takes 79 cycles apart | failed as expected |
| `key_stage:spacing_take_80_cycles_after_take` | key stage: takes 81 cycles apart | failed as expected |
| `key_stage:key_rule_no_context_taken_two_before` | key stage: credit back a cycle early | failed as expected |
| `key_stage:key_rule_accepted_taken_three_before` | key stage: credit back a cycle late | failed as expected |
| `key_stage:key_rule_other_offsets` | key stage: out_valid a cycle early | failed as expected |
| `key_stage:spacing_no_context_taken_cycle_after_due` | key stage: takes 81 cycles apart | failed as expected |
| `key_stage:spacing_accepted_taken_in_due_cycle` | key stage: takes 79 cycles apart | failed as expected |
| `key_stage:spacing_all_cases` | key stage: takes 79 cycles apart | failed as expected |
| `key_stage:not_ready_in_reset` | key stage: ready high in reset | failed as expected |
| `key_stage:no_key_offered_in_reset` | key stage: offer kept through reset | failed as expected |
| `key_stage:ready_first_cycle_after_reset` | key stage: ready a cycle late after reset | failed as expected |
| `key_stage:ready_falls_after_take` | key stage: ready stays high after a take | failed as expected |
| `key_stage:valid_two_cycles_after_take` | key stage: out_valid a cycle early | failed as expected |
| `key_stage:valid_held_until_ready` | key stage: out_valid drops after two cycles | failed as expected |
| `key_stage:key_steady_and_taken` | key stage: key register follows the parser | failed as expected |
| `key_stage:ready_three_cycles_after_handshake` | key stage: credit back a cycle early | still passed, fails after the testbench fix |
| `key_stage:ready_80_cycles_after_take` | key stage: takes 79 cycles apart | failed as expected |
| `key_stage:no_valid_between_keys` | key stage: offer held a cycle after the handshake | failed as expected |
| `key_stage:no_stale_key_after_reset` | key stage: offer kept through reset | failed as expected |
| `key_stage:one_key_at_a_time` | key stage: ready stays high after a take | failed as expected |
| `key_stage:takes_again_after_each_key` | key stage: out_valid drops after two cycles | failed as expected |
| `key_stage:keys_once_in_order` | key stage: offer held a cycle after the handshake | failed as expected |
| `sim_ports:tb_key_stage:completed` | log cut before its DONE line, fed to the recipe's test | failed as expected |
| `buffer.lookup_bad_length_counted` | class memory keeps LOOKUP_BAD_LENGTH as LOOKUP | failed as expected |
| `buffer.lookup_bad_length_waits_for_result` | retirement does not wait for the result of a marked frame | failed as expected |
| `buffer.lookup_bad_length_not_sent` | class memory keeps LOOKUP_BAD_LENGTH as LOOKUP | failed as expected |
| `buffer.no_leak_after_lookup_bad_length` | cells of a BAD_LENGTH frame not freed | failed as expected |
| `sw:sw.tests.test_refmodel.test_cut_copy_is_not_sent` | model: a cut copy counted in `TX_FRAMES` and `TX_BYTES` | failed as expected |
| `sw:sw.tests.test_refmodel.test_key_needs_byte_63` | model: a 63-byte frame sends a key | failed as expected |
| `sw:sw.tests.test_refmodel.test_router_runts_take_no_lookup` | model: a 63-byte frame sends a key | failed as expected |
| `sw:sw.tests.test_refmodel.test_key_rule_well_formed_traffic_never_refused` | model: key spacing 85 cycles | failed as expected |
| `sw:sw.tests.test_refmodel.test_key_rule_spacing_boundary` | model: key spacing 79 cycles | failed as expected |
| `sw:sw.tests.test_refmodel.test_key_rule_broken_sender` | model: key spacing 79 cycles | failed as expected |
| `sw:sw.tests.test_refmodel.test_key_rule_settle` | model: `settle()` keeps every branch | failed as expected |
| `sw:sw.tests.test_refmodel.test_key_rule_lookup_stall` | model: stalls ignored by the key rule | failed as expected |
| `sw:sw.tests.test_refmodel.test_router_key_rule_refuses_and_counts` | model: a refused frame adds no bytes | failed as expected |
| `sw:sw.tests.test_refmodel.test_key_rule_wait` | model: `wait_ns` always 0 | failed as expected |
| `sim-top:*:ran` (all five) | log: an ERROR line added to `events.log`, and also `sim.rc` set to 1 | failed as expected |
| `sim-top:*:sram-a-flags`, `sram-b-flags` (all five) | log: a contention flag of the bank set in `events.log` | failed as expected |
| `sim-top:*:sram-a-fpga-contention`, `sram-b-fpga-contention` (all five) | log: a clash episode of the bank set | failed as expected |
| `sim-top:*:program-complete` (all five) | log: every line of one register write removed from `spi.log` | failed as expected |
| `sim-top:*:host-waits` (all five) | log: one wait logged as not met | failed as expected |
| `sim-top:*:host-no-overflow-or-bad-command` (all five) | log: OVERFLOW set in one MISO reply | failed as expected |
| `sim-top:*:miso-sync` (all five) | log: 0x00 for 0xA5 in one MISO reply | failed as expected |
| `sim-top:*:stimulus-sent` (all five) | log: the end of port 3's last frame removed | failed as expected |
| `sim-top:*:tx-framing` (all five) | log: a bad preamble on one copy, or TX_ER without TX_EN in `punt_ports` | failed as expected |
| `sim-top:*:tx-idle-at-end` (all five) | log: one port logged mid-frame at the end | failed as expected |
| `sim-top:*:outcomes-explained` (all five) | log: one copy removed from an egress log, or one punted frame removed in `punt_ports` | failed as expected |
| `sim-top:*:egress-port0` to `egress-port7` (all five, 40 checks) | log: one copy removed, and two copies of one flow swapped, on each port that sends, and one unexpected copy on each port that does not | failed as expected, each port in each scenario |
| `sim-top:*:punts` (all five) | log: one punted frame removed (`short_frames`, `punt_ports`) or one added (the other three) | failed as expected |
| `sim-top:short_frames:punt-order`, `punt_ports:punt-order` | log: two punted frames of one port swapped | failed as expected |
| `sim-top:runt_flood_port:punt-order`, `runt_flood_engine:punt-order`, `broken_sender:punt-order` | none, nothing is punted in these scenarios | cannot fail here |
| `sim-top:*:no-context-bytes` (all five) | log: NO_CONTEXT of a flooding port set to 5 (150 for port 5 in `broken_sender`) with RX_BYTES unchanged, or the final reads removed in `short_frames` and `punt_ports`, which allow no refusal | failed as expected |
| `sim-top:*:counters-read` (all five) | log: the final register reads removed | failed as expected |
| `sim-top:*:counters` (all five) | log: one receive reason counter raised by one | failed as expected |
| `sim-top:runt_flood_port:forwarded-load`, `runt_flood_engine:forwarded-load`, `broken_sender:forwarded-load` | RTL: every 16th lookup frame of port 6 refused by the key rule, and also log: one load copy removed | failed as expected |
| `sim-top:runt_flood_port:forwarded-probe`, `runt_flood_engine:forwarded-probe`, `broken_sender:forwarded-probe` | log: one probe copy removed, and RTL: runts send keys (`runt_flood_engine`) | failed as expected |
| `sim-top:runt_flood_port:first-bit-latency-probe`, `runt_flood_engine:first-bit-latency-probe`, `broken_sender:first-bit-latency-probe` | RTL: egress transmit waits for the whole frame (16,344 to 16,370 ns), and also log: probe copies 1 us late | failed as expected |
| `sim-top:runt_flood_port:no-refusal-allowed`, `runt_flood_engine:no-refusal-allowed`, `broken_sender:no-refusal-allowed` (new) | log: 40 copies in a row removed on port 7 | failed as expected |
| `sim-top:runt_flood_engine:forwarded-good` | RTL: key due after byte 36, so the runts send keys, and also log: one good copy removed | failed as expected |
| `sim-top:runt_flood_port:range-runts-counted`, `range-runt-bytes` | log: the register read one higher | failed as expected |
| `sim-top:*:range-lookups-engine0`, `range-lookups-engine1` (three scenarios) | RTL: key due after byte 36 (engine 0), a port 6 frame refused (engine 1), and also log: the register read one higher | failed as expected |
| `sim-top:*:range-no-context-port0` to `port7` (30 checks) | log: the register read one higher, and RTL: a port 6 frame refused (port 6), runts send keys (ports 0 to 3 of `runt_flood_engine`) | failed as expected, each |
| `sim-top:runt_flood_engine:range-runts-counted-port0` to `port3`, `range-rx-bytes-port0` to `port3` | log: the register read one higher | failed as expected, each |
| `sim-top:short_frames:range-runt-port0` to `port5`, `range-fcs-port0` to `port5`, `range-fwd-port0` to `port5` | log: the register read one higher | failed as expected, each |
| `sim-top:short_frames:range-rx-bytes-port0` to `port7` | log: the register read one higher | failed as expected, each |
| `sim-top:short_frames:range-scoped-enter-punted`, `range-scoped-enter-mac-error`, `range-scoped-leave-forwarded` | log: the register read one higher | failed as expected |
| `sim-top:short_frames:range-scope-in-counts-mac-errors`, `range-scope-drop-counts-mac-errors` | RTL: key due after byte 36, so the scoped 40-byte runt is looked up, and also log | failed as expected |
| `sim-top:short_frames:forwarded-len64:fwd`, `forwarded-len65:fwd` | log: one copy of the label removed | failed as expected |
| `sim-top:broken_sender:key-spacing-takes` | RTL: key stage spaces keys 60 cycles apart, and also log: one take moved to 600 ns after the one before | failed as expected |
| `sim-top:broken_sender:key-spacing-refused` | RTL: spacing 60 cycles, and also log: a refused frame's copy added on port 3 | failed as expected |
| `sim-top:broken_sender:key-spacing-no-context` | RTL: spacing 60 cycles, and also log: one copy on port 3 removed | failed as expected |
| `sim-top:punt_ports:punt-ports-first` | log: a decision 26 us late (a decision 23 us late and an RTL reader 4 or 8 times slower passed, see above) | failed as expected |
| `sim-top:punt_ports:punt-ports-second` | log: port 6's decision 25 us late | failed as expected |
| `sim-top:punt_ports:punt-room-second` | RTL: punt unit ready held low 60 cycles after each pop, and also log: a waiting frame's decision 600 ns late | failed as expected |
