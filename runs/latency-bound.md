# First-bit latency bound

    make sim-lookup sim-lookup-long ooc-lookup
    gen.py latency_worst, tb_top, check.py    (one sim-top scenario, also --long)

All runs used the working tree of commit 5cefa6e with the SRAM controller
change below, Verilator 5.046, yosys 0.69 and nextpnr-ecp5 0.11.1. The
working tree's parser already sends the key three cycles after byte 33 of a
frame instead of with its class.

## Cause

The requirement asks that the first bit of a 1,518-byte frame to an idle
port leave within 20 us of its first bit arriving. The specification bounded
only *t_RETIRE*, 20.8 us after the last byte, and the reception alone takes
12.2 us, about 33 us in all. The new subsection First-bit latency of the
specification derives the bound directly, with rate arguments where the sum
of worst cases is too loose: per-read queueing at a bank in two cases (the
engine's queue non-empty since the lookup's last grant, where at most its 15
other credit holders are served, or a queue that refilled after it, where
the engine asks once per lookup cycle and is served every other clk_sram
cycle), bank A credits never all held because a port delivers at most four
keys in the 2.1 us that a credit is held, and the bank B credit wait bounded
by the holders' own walks and the engine's 32 contexts.

## Attempts

1. With the key sent at the class, after the last byte, and the release 1.0
   arbiter, the derivation gives 28.6 us. A lone engine is granted every
   cycle, so its returns can queue eight deep at its event select, a read
   takes up to 318 ns, the bank A credit wait cannot be excluded (2.94 us
   held from intake to hand-over, against the 2.59 us in which a port
   delivers at most four keys), and both credit waits enter whole.
2. The SRAM controller now grants no engine in two consecutive clk_sram
   cycles. Returns then arrive slower than the event select takes them, a
   read takes at most 213.3 ns, bank A never waits for a credit, and the
   bound with the key at the class falls to 22.2 us. The change costs each
   engine half of a bank when the other engine is idle, 75 M reads/s,
   against the 41.7 M that line rate needs in bank B.
3. Taking hand-overs in intake order, with hand-overs ahead of returns in the
   source unit, would make the bank B credits a first-in first-out pool. The
   recursion over the 16th lookup ahead removes the credit wait only if a
   bank B walk fits in the 2.59 us in which four ports deliver 16 keys. The
   walk is 2.99 us, and cutting the recursion after three steps leaves
   21.5 us. It was not built.

With the key sent at the class, reception and the terms from the key to the
result take 20.8 us, so no change inside the lookup unit can meet the
requirement. With the key sent after byte 33 the lookup runs during the
reception: its result reaches the buffer at most 9.11 us after the first
nibble, 3 us before the last byte, and the bound becomes 13.62 us, set by the
reception, the last cell, retirement and the egress path. On the release 1.0
arbiter the result could come 15.4 us after the first nibble, after the last
byte, and the bound would be 16.7 us.

| Figure | Release 1.0 arbiter | No engine granted twice running |
|---|---|---|
| read, grant to grant (bound) | 318.3 ns | 213.3 ns |
| bank A walk with events and host (bound) | 2.86 us | 2.02 us |
| bank A credit wait (bound) | 3.28 us | none |
| bank B walk with events and host (bound) | 4.09 us | 2.99 us |
| bank B credit wait (bound) | 4.44 us | 3.33 us |
| first-bit latency, key at the class (bound) | 28.6 us | 22.2 us |
| first-bit latency, key after byte 33 (bound) | 16.7 us | 13.62 us |
| result at the buffer after the first nibble, key after byte 33 (bound) | 15.4 us | 9.11 us |
| first-bit latency, `latency_worst`, key at the class (measured) | 15,315 ns | 15,315 ns |
| first-bit latency, `latency_worst`, key after byte 33 (measured) | | 12,931 ns |
| lookup rate, one million keys | 10.695 and 10.745 M/s | 10.500 and 10.520 M/s |
| `sim-lookup` checks | 77 passed | 77 passed |

## Results

    probe2: 9 frames, worst first-bit latency 12931 ns, required 20000 ns, bound 13700 ns
    probe5: 8 frames, worst first-bit latency 12923 ns, required 20000 ns, bound 13700 ns
    rate over 200000 ns: engine 0 10.500 M lookups/s, engine 1 10.520 M lookups/s (target 5.952); 8.93 and 8.91 lookup cycles per lookup
    mfib_lookup_engine seed 1: Info: Max frequency for clock 'clk': 146.65 MHz (PASS at 125.00 MHz)
    mfib_sram_ctrl seed 1: Info: Max frequency for clock 'clk': 267.24 MHz (PASS at 200.00 MHz)

The `latency_worst` scenario runs seven loaded ports at minimum-frame line
rate through six-read and seven-read lookups, the idle port's receive side
through an entry that forwards nowhere, RPF-fail punts on two ports, host
reads of 16 words of each bank in turn with writes of spare words, and 17
probes from ports 2 and 5 to port 3, each after a train of minimum frames and
each with its last byte 29 byte times later against the other ports than the
probe before. Its 31 checks pass in 111 s. With `--long`, 2 ms of traffic
and 97 probes, they pass in 299 s of simulation and 67 s of checking, with a
worst first-bit latency of 12,947 ns. The first-bit latency check was
seen to fail with its bound set to 15,000 ns in a copy of an earlier run, and
with one copy moved 10 us earlier in the transmit log. In an idle run the
parser sent the probe's key 433 ns after its first nibble, its result reached
the buffer 2.8 us after it, and the frame was picked 17 clk_core cycles after
the receive MAC presented its last byte, the worst case of the last-cell term.

The other 37 scenarios were run with the arbiter change on the tree before
the parser change: all pass apart from the listed `no_buffer` miss and a
counter miss in `filter_resets`, which fails the same way on the release 1.0
arbiter. On the tree with the parser change, seven more scenarios fail:
`LOOKUPS` counts the lookups of frames that end with a receive error, which
the reference model does not yet count (`smoke`, `reasons`, `dr1_clock_loss`,
`host_reset_access_ports`, `filter_resets`), the filter probe log finds no
key for most frames (`filter_change`, `filter_resets`), and one of three
lookup resets in `dr2_domain_resets` has no key taken as `key_ready` rises.
None of them fails on the arbiter change alone. `sim-lookup` passes its 77
checks on this tree.

## Not checked

The simulation comes nowhere near the lookup terms of the bound. In the
loaded scenario a request waited 29 to 39 ns from its push to its grant and a
read took 149 to 160 ns, against the 213.3 ns of the bound, and no credit
pool ran out. The per-read and credit arguments are checked only by the
derivation, and with the key after byte 33 they leave 3 us of slack before
the last byte. `ooc-lookup` ran on seed 1 only, and the full place and route
was not run.
