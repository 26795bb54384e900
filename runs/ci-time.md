# CI run time, release 1.2

    .ci/run

The run was made on the working tree after commit 0866097 with the release
1.2 changes (at the time of the run, the tree over commit d361f5c with the
uncommitted buffer changes), from a clean copy with `build/` empty and an
empty HOME, on the 15-core machine. It passed with 2,598 checks passed, 0
failed and the five listed misses, in 22 min 21 s. The machine was shared
with other runs, mostly eight nextpnr place-and-route jobs, and the
one-minute load average sampled every 15 s was 27.5 on average (4.3 at the
start, 39.8 at most). No run was made on an idle machine.

    known misses: 5
    2598 passed, 0 failed
    1341.12 s wall, 9132.58 user, 209.68 sys
    mutate: 36 mutants on 15 job slots of make in 1100 s, 3948 s of processor

The tools were yosys 0.69, nextpnr-ecp5 0.11.1, Verilator 5.046, Icarus
Verilog 13.0 and ccache 4.11.2.

## Cause

An earlier `make test` of the same tree took 24 min 14 s beside four
nextpnr jobs of another run (15,142 s of user time) and failed on time
only. The host testbench ran every test but the ring test in one Icarus
process under a 300 s limit, and that process alone needed 379 s, so every
host test after `counters` was lost. The planted fault M25 is caught by one
of the lost tests (`table_read_aborted`), so it was reported as caught by
nothing. Two rows of
the planted-fault table, M34 and M40, named lines that the key spacing and
the later counter events of the filter had rewritten.

The time went to three places. The planted-fault step ran every copy to the
end of its step, even after a check had failed, and a copy with a broken
lookup unit runs both lookup testbenches to their simulated-time limits. In
a run of the earlier state at a load average of 40 the step took 7,853 s of
processor time, 62% of the run. The host testbench is slow under Icarus, at
about 10 us of simulated time per second of processor time whether the bus
is busy or idle. About half of that goes to the counter block, whose
counters are all updated in every cycle (200 us of an idle host took 22.7 s
with the counter block and 10.1 s with a stub in its place). Its counter
test also spent about 0.8 ms of its 1.71 ms on 258-byte fetches that came
before READ_READY could be set. Synthesis is a single yosys process. At the
load of this run it took 1,272 s of wall time, and synthesis and pack
together 695 s of processor time, which made it the longest step.

## Changes

The host testbench takes a group of tests with `+group=` (registers,
counters, counter_atomic, table, ring). Each group starts from its own reset
in a simulation of its own, and `make sim-host` runs the five side by side.
Without the plusarg every group runs in turn, each from a reset. The fetch
task polls the status byte with two-byte NOPs and fetches the read buffer
once READ_READY is set, which checks byte 0 of every transfer as before. The
collector fails a test that no log reported, a test reported by two logs, a
log without its own passing handshake monitor and a log without `DONE`.

Every simulation of `make test` runs under `$(LIMIT) N`, which stops it at N
seconds of processor time or at 3N seconds of wall-clock time. Because the
machine is shared, a wall-clock limit alone stopped correct simulations, as
it did for the host run above. The limits keep their values (300 s for the
host testbench). A simulation stopped at either limit fails its checks, is
listed in `build/time-limits.txt` and fails the summary on its own line.

`flow/mutate.py` stops a copy as soon as its results name a failed check
that passes on the clean tree (or, before the baseline is in, one that is
not a known miss), and judges a stopped copy only on the failures that it
reported. A copy or a baseline with a simulation stopped at its time limit
is judged not caught, so a time-out is never counted as a catch. Copies are
stopped by their session, because `timeout` moves each simulation into a
process group of its own. The lookup step writes the Verilator results as
soon as that run ends and the host step writes each group's failures as it
ends, so that both can be judged before their slowest simulation is
through. Each copy's processor time is logged.

`make test` runs every step in a make of its own under `/usr/bin/time`,
which `.ci/run` installs where it is missing, and the summary prints each
step's wall and processor time. The top-level scenarios now start in the
order of `SIM_TOP_FIRST`, longest first. Before, the list was applied in
name order. `make sim-top-long` runs its scenarios side by side,
`SIM_TOP_LONG_PAR` at a time.

M34 follows its line from 57 to 73, where the same reset branch of the
lookup end moved under the new take-spacing block. The line of M40 is gone,
because the filter's counter outputs no longer have a reset, so the row is
marked gone and M43 was drawn with `flow/mutate.py draw --seed 403 --kind
rtl --file rtl/lookup/mfib_filter.v`. The draw gave a swap-and-or on the
store decode rather than a counter-event line.

    M25: rtl/host/mfib_host_table.v:150 constant-by-one, 39 s, caught by sim_host:table_read_aborted
    M34: rtl/top/mfib_key_stage.v:73 drop-reset-term, 65 s, caught by key_stage:no_key_offered_in_reset, key_stage:valid_two_cycles_after_take, key_stage:no_stale_key_after_reset
    M43: rtl/lookup/mfib_filter.v:180 swap-and-or, 2 s, caught by filter:ttl_equal_threshold, filter:ttl_2_and_255, filter:thresholds_0_1_2_255, filter:prefix_8, filter:prefix_14, filter:prefix_16 and 26 more

## Results

Each step of the run above, with its processor time (user and system,
including its children) and the cores that this makes on average. The
steps start together and share 15 job slots.

| Step | Wall time | Processor time | Cores |
|---|---|---|---|
| sim-fifo | 11 s | 7 s | 0.6 |
| lint | 36 s | 16 s | 0.4 |
| sim-top-table | 47 s | 16 s | 0.3 |
| sw-test | 110 s | 28 s | 0.3 |
| pnr-check | 220 s | 63 s | 0.3 |
| sim-filter | 236 s | 75 s | 0.3 |
| sim-lookup-terms | 287 s | 172 s | 0.6 |
| sim-ports | 290 s | 90 s | 0.3 |
| sim-buffer | 440 s | 189 s | 0.4 |
| unit-sizes | 459 s | 290 s | 0.6 |
| sim-host-rules | 473 s | 157 s | 0.3 |
| sim-host | 496 s | 418 s | 0.8 |
| sim-lookup | 796 s | 384 s | 0.5 |
| mutate | 1,156 s | 3,948 s | 3.4 |
| sim-top | 1,267 s | 4,299 s | 3.4 |
| synth-pack | 1,311 s | 695 s | 0.5 |
| whole run | 1,341 s | 10,875 s | 8.1 |

The processor time of `mutate` and of the whole run counts the stopped
copies from `/proc`, because `/usr/bin/time` cannot see processes that are
killed before their parent waits for them (it gave 2,415 s and 9,342 s).
The top-level testbench took 40% of the run, the planted-fault copies 36%
and the host testbench, with its copies, 19%.

| Figure | Earlier state | This run |
|---|---|---|
| wall time of `make test` | 32 min 16 s | 22 min 21 s |
| load average, mean and range | 40.0, 11 to 49 | 27.5, 4 to 40 |
| processor time, stopped copies included | 12,579 s | 10,875 s |
| planted-fault step, processor time | 7,853 s | 3,948 s |
| host testbench, simulated time | 3.83 ms in two runs, longest 2.37 ms | 2.95 ms in five runs, longest 1.47 ms |
| checks failed | 98 | 0 |

The earlier state ran with the step timing added and nothing else, and its
failures were all time limits under that load (the host runs, four-state
lookup run, eight top-level scenarios at 420 s, the host rules at 300 s).
The planted-fault rows of the host unit in that run are not comparable,
because the testbench changed while the run was copying the tree.

| Planted-fault copies, this run | Copies | Stopped early | Processor time |
|---|---|---|---|
| sim-host | 4 | 3 | 1,697 s |
| sim-lookup | 10 | 9 | 1,070 s |
| sim-ports | 11 | 8 | 601 s |
| sim-buffer | 4 | 1 | 316 s |
| sim-filter | 4 | 0 | 145 s |
| lint, sim-fifo, sim-top-table | 11 | 3 | 118 s |

`make sim-top-long` ran its eight scenarios side by side on the same tree
after this run and passed all 358 checks in 13 min 21 s (2,661 s of
processor time), at a load average of 11.5 (9.0 to 14.7). The scenarios
took from 81 s (`broken_sender`) to 800 s (`latency_worst`), 2,736 s in
all. The serial target was not run for comparison.

    latency_worst: 800 s
    358 sim-top-long checks passed

## Open

The run is over the 20 minutes aimed at. At this load the longest step is
synthesis, whose single yosys process ran at about half a core for 21 min,
and the top-level and planted-fault steps ended within three minutes of it.
None of the changes here shortens the yosys run. A run on an idle machine
was not made.

The host testbench stays the most expensive Icarus run: 310 to 420 s of
processor time in all, about half of it in the counter block, and about
1,700 s more in the planted-fault copies. In this run the host faults M26
and M27 were caught by the ring and counters groups, the two longest, so
their copies ran for 171 s and 207 s. The handshake monitor of the table
group still restarts its count in `reset_during_request`, as before, so a
protocol error in the four table tests before it is not reported by the
monitor.

The checker of `filter_resets` takes about as long as its simulation (343 s
against 302 s in an earlier run at a load of 26).
