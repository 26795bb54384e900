# Release 1.3 runs

Every command below ran from a clean checkout of commit e62731e with an
empty `build/` (`make venv` first in each checkout) and an empty HOME, five
checkouts side by side on one machine of 15 cores, all started at 03:23.
Place and route and `make test` ran at normal priority and the rest under
`nice -n 10`, so every time includes the others' load. The load column is
the one-minute load average at the start and at the end of the command.

| Command | Result | Time | Load |
|---|---|---|---|
| `make venv && make test` | 2,748 passed, 0 failed, the five known misses | 6 min 13 s | 6.9, 23.8 |
| `make pnr-seeds` | seeds 2, 3 and 4 meet every clock and pack; seed 1's router stalled and was stopped | 61 min 4 s | 6.9, 1.0 |
| `make pnr` (seed 3) | every clock met, clk_core 0.392 ns and clk_sram 1.056 ns of slack; the same bitstream configuration as seed 3 of `make pnr-seeds` | 20 min 13 s | 6.9, 7.9 |
| `make coverage` | 99.0% of lines (3,492 of 3,527), every unit at 96.5% or more; 46 scenarios run | 15 min 9 s | 6.8, 8.1 |
| `make netlist-smoke` | 27 checks pass on the synthesized netlist | 19 min 25 s | 8.1, 2.5 |
| `make four-state` | 15 checks pass, 895 of 3,730 registers and 18 pins watched | 4 min 23 s | 2.5, 2.0 |
| `make ooc-host-seeds` | 179.24, 172.06, 171.73, 179.34 MHz against 167 | 7 min 8 s | 6.8, 14.4 |

`.ci/run` on a sixth clean checkout of the same commit, started at 04:13
with an empty HOME beside the last seed of `make pnr-seeds`, passed with the
same 2,748 checks in 4 min 33 s.

The host unit is the only unit whose RTL changed since release 1.2, so the
other out-of-context runs, the full-length simulations and the models were
not run again; their figures stay those of "Release 1.2 runs".

## make test

Results by step: lint 25, software tests 244, FIFO unit 12, buffer and
punt units 71, host unit 21 and host rules 7, lookup unit 77, lookup terms
25 and the four listed burst misses, filter stage 32, top-level table 18,
port units 186, top-level testbench 1,954 checks in 46 scenarios and the
listed `sim-top:no_buffer:no-buffer-reached`, synthesis and pack 6, unit
sizes 4, place-and-route report cases 24, planted faults 41 (36 active rows
caught and five uncatchable cases rejected).

The longest steps that `make test` printed (wall and processor seconds):

    step                wall s    cpu s  cores
    sim-lookup             108      102    0.9
    mutate                 304      788    2.6
    synth-pack             316      248    0.8
    sim-top                365     1862    5.1

The two new scenarios, `host_ring_discard` (43 checks) and
`host_read_discard` (61), fail 8 and 15 checks on the RTL of release 1.2,
for the faults of DR-76 and DR-77 in the design review and for `VERSION`,
and `smoke` fails its `read-id` check there on `VERSION`.

## Place and route

| Clock | Target MHz | Seed 1 | Seed 2 | **Seed 3** | Seed 4 | Release 1.2, seed 3 |
|---|---|---|---|---|---|---|
| rgmii_rxc[0] to [7] | 125 | stalled | 167.6 to 210.1 | 176.7 to 219.5 | 164.0 to 209.6 | 185.7 to 209.9 |
| spi_sck | 25 | stalled | 77.9 | 73.5 | 77.9 | 77.7 |
| clk_lookup | 93.75 | stalled | 123.6 | 116.3 | 120.6 | 116.8 |
| clk_sram | 150 | stalled | 177.3 | 178.2 | 189.7 | 185.8 |
| clk_sram slack, ns | | | 1.027 | 1.056 | 1.396 | 1.285 |
| clk_core | 125 | stalled | 125.3 | 131.4 | 135.5 | 138.2 |
| clk_core slack, ns | | | 0.018 | 0.392 | 0.617 | 0.763 |

Seeds 2, 3 and 4 meet every clock with no hold violation, every register
clock on a global net, every crossing within its bound and every two-stage
synchronizer found in the routed netlist, and the bitstream packed
(1,259,952 bytes on seed 3, not committed). Seed 1's router stalled as in
release 1.2 and in the thirtieth run: after 42 minutes of routing it still
had 114,750 of 202,427 arcs to route, and in its last stretches it ripped up
about as many arcs as it routed, at up to 187 s per thousand iterations. It
was stopped at 04:29, which fails every check of that seed. The two checkouts
wrote the same netlist (MD5 48c49f97...), and seeds 2, 3 and 4 gave the
same bitstream configurations as in the thirtieth run, whose netlist differs
in source line attributes only, so the placement of seed 3 is
`pnr-30-placement.png`. On seed 3 the design places 43,009 of 83,640 logic
cells, 38,371 flip-flops, 107 of 208 EBR and 13 global clocks.

The crossings that the host bus repairs touch, on seeds 2, 3 and 4:

| Crossing | Kind | Paths | Worst ns | Bound ns |
|---|---|---|---|---|
| SPI CS_N clear | CS_N release | 25 | 2.32, 2.14, 2.10 | 19.71 |
| SPI ring rewind | held stable | 46 | 2.53, 2.94, 2.66 | 40.00 |
| SPI status | held stable | 8 | 2.82, 4.06, 3.40 | 40.00 |

The CS_N release bound counts no insertion delay of spi_sck, which nextpnr
does not report, and no input buffer delay of either pin.

Unchanged from release 1.2 (`git diff 52d2b85 e62731e -- constraints
rtl/top/mfib_clocks.v mk/pnr.mk flow/preplace.py` is empty): the pins and
the LPF, the clock constraints, the PLL settings, the 13 global clocks, the
pre-place script, the static placer, router1 and the committed seed.

## Not run or not met

Seed 1 of `make pnr-seeds` does not route, as in release 1.2. The committed seed has 0.392 ns of slack on clk_core, 8 ps
under the 0.4 ns aimed at for it, and seed 2 has 0.018 ns. `make test` keeps
five listed misses: the four burst reads of the lookup terms bench (DR-62)
and `sim-top:no_buffer:no-buffer-reached`. The full-length simulations,
the models and the out-of-context runs of units other than the host were not
run again. Nothing was run on hardware.
