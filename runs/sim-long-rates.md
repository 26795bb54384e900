# Line-rate simulations

    make sim-lookup-long
    make sim-top-long

Both ran on a clean checkout of commit 01aa2df with Verilator 5.046.

## Lookup unit, one million keys

The lookup unit testbench streamed 1,009,949 keys through both engines
against two SRAM models with the I/O budget's pin delays. All 28 checks
passed: every result matched the reference model, and the reads counted on
the SRAM pins matched its walk (at most 6 in bank A and 7 in bank B per
lookup). The sustained rate with keys offered back to back, measured over a
200 us window:

    rate over 200000 ns: engine 0 10.685 M lookups/s, engine 1 10.730 M lookups/s (target 5.952)

That is 8.77 and 8.74 lookup-clock cycles per lookup against the 15.75
that line rate allows. The run took 3 min 9 s.

## Whole router at line rate

The `rate` scenario sends minimum frames and then 1,518-byte frames on all
eight ports at line rate, every frame forwarded, and checks every egress
frame and counter against the reference model. All 58 checks passed in
2 min 7 s.

| Port | 64 bytes in, Mframes/s | out | 1,518 bytes in | out |
|---|---|---|---|---|
| 0 | 1.4881 | 1.4880 | 0.0813 | 0.0813 |
| 1 | 1.4879 | 1.4878 | 0.0813 | 0.0813 |
| 2 | 1.4881 | 1.4881 | 0.0813 | 0.0813 |
| 3 | 1.4880 | 1.4880 | 0.0813 | 0.0813 |
| 4 | 1.4881 | 1.4881 | 0.0813 | 0.0813 |
| 5 | 1.4880 | 1.4879 | 0.0813 | 0.0813 |
| 6 | 1.4881 | 1.4880 | 0.0813 | 0.0813 |
| 7 | 1.4881 | 1.4881 | 0.0813 | 0.0813 |

Line rate is 1.4881 Mframes/s at 64 bytes and 0.0813 Mframes/s at 1,518
bytes; the receive clocks drift within 100 ppm, so the figures differ in the
fourth decimal. Not checked here: rates with replication to several ports,
and rates under resets.

## Rerun on the RTL of commit 86791f0

Both targets ran again on a clean checkout of commit e1d5a2a, whose RTL is
that of commit 86791f0, after the key stage, the registered lookup down
level and abort, the punt input registers and the new buffer had changed
the latency of several paths.

    rate over 200000 ns: engine 0 10.695 M lookups/s, engine 1 10.745 M lookups/s (target 5.952); 8.77 and 8.72 lookup cycles per lookup

The lookup unit's 29 checks passed on 1,009,910 results with no wrong
result, in 3 min 15 s. The `rate` scenario's 29 checks passed in 3 min 33 s,
with every port at 1.4879 to 1.4881 Mframes/s in and 1.4879 to 1.4880 out at
64 bytes, and 0.0813 in and out at 1,518 bytes.
