# Smoke scenario on the synthesized netlist

    make netlist-smoke

The run used yosys 0.69 and Verilator 5.046 on the working tree over commit
d85ff99, with uncommitted changes to the buffer, the host unit and its
counters, the punt unit and the top level. It passed all 26 checks of the
smoke scenario, the same as on the RTL.

    smoke: 500 frames in, 404 out, 35 punted, 72 with more than one allowed outcome, end at 4183600 ns
    26 netlist-smoke checks passed

| Step | Wall time |
|---|---|
| yosys, `flow/synth.ys` and `write_verilog` | 230 s |
| Verilator build, four jobs | 532 s |
| simulation of 4.18 ms | 498 s |
| total | 21 min |

Two earlier runs of the target, on earlier states of the working tree,
passed the same 26 checks.

## Netlist

The netlist comes from a separate yosys run of `flow/synth.ys`
(`synth_ecp5 -nowidelut -top mfib_top`) on the same sources as `synth-pack`,
written with `write_verilog -noattr`. It is flat except for the eight kept
`mfib_buffer_group` modules and the two buffer rotors. The testbench probes
15 nets of `mfib_top` by name (`clk_core`, the domain resets, `key_valid`,
`key_ready`, `port_in_reset`, the DQ output and enable buses, `mdio_o` and
`mdio_oe`), and synthesis renames some of them, so the run sets `keep` on
every net whose name `tb_top` and its models use as `dut.<name>`. In a pair
of runs on one earlier tree, with and without `keep`, that changed the cell
count by ten LUT4 (29,692 against 29,702) and no flip-flop (33,260 in both).

`flow/netlist_cells.py` checks the netlist before the build. Every cell type
must be defined in one of the model files, and every DP16KD must keep to the
modes that the project's model covers.

| Cell | Count | Model |
|---|---|---|
| TRELLIS_FF | 33,210 | yosys `ecp5/common_sim.vh` |
| LUT4 | 29,693 | yosys `ecp5/common_sim.vh` |
| CCU2C | 3,222 | yosys `ecp5/ccu2c_sim.vh` |
| TRELLIS_DPR16X4 | 599 | yosys `ecp5/common_sim.vh` |
| TRELLIS_IO | 72 | `tb/netlist/ecp5_io.v` |
| DP16KD | 51 | `tb/netlist/ecp5_dp16kd.v` |
| ODDRX1F | 50 | `tb/models/ecp5_ddr.v` |
| IDDRX1F | 40 | `tb/models/ecp5_ddr.v` |
| EHXPLLL | 1 | `tb/models/ecp5_pll.v` |
| `$_TBUF_` | 1 | yosys `simcells.v` |

Counts are per module definition, and `mfib_buffer_group` is instantiated
eight times, so the 51 DP16KD are 107 instances: 74 at 4 bits with the
output register (buffer data, free FIFO, links and reference counts), 9 in
the 36-bit pseudo dual-port mode with the output register (descriptor
queues), 11 more at 36 bits (egress FIFOs, counters, host transmit memory),
8 at 18 bits (the top-level table) and 5 at 9 bits (SPI ring, punt memory).

yosys installs DP16KD only as a black box, so `ecp5_dp16kd.v` models it:
both ports at one width (1 to 18 bits, or 36 bits with port A writing and
port B reading), byte enables on the low address bits at 18 and 36 bits,
the three write modes, the output register, synchronous and asynchronous
output reset, chip-select decode, clock inversion, and zero contents after
configuration. A read and a write of one word in one cycle return the old
word. At 36 bits both halves of the read word pass through port B's output
register, so `netlist_cells.py` also refuses a 36-bit block whose two
REGMODE settings differ, or whose output register would run on two clocks. yosys's TRELLIS_IO tests its T input against z, which Verilator
rejects (`Unsupported: tristate in top-level IO: 'T'`), so `ecp5_io.v`
gives the same pad without that test. The yosys model files are read with
`-v`, as libraries, so these two project models take precedence.

## Simulator

Verilator, because Icarus is too slow for the smoke scenario on a netlist of
about 70,000 cells. Icarus ran the RTL of the whole design at about 2 us of
simulated time per second in the four-state run, and the smoke scenario
covers 4.18 ms, over half an hour on the RTL alone. Verilator ran the netlist
at 8.4 us per second. The price is two-state simulation, so the run shows the
logic function of the netlist and not its behaviour from unknown states.

## Failure on a bad input

With one data input of port 3's first transmit DDR cell tied to zero in the
written netlist (`.D0(1'h0)` in place of `tx_byte[0]`), the same target,
pointed at that netlist (`NETLIST=... -o netlist-synth`), failed three of
its 26 checks:

    FAIL netlist-smoke:smoke:tx-framing
    FAIL netlist-smoke:smoke:outcomes-explained
    FAIL netlist-smoke:smoke:egress-port3
      tx-framing: port 3 frame 0: preamble; port 3 frame 1: preamble; ...
      egress-port3: 0 matched, 50 missing, 50 extra, 0 corrupted, 0 out of order

`flow/netlist_cells.py` refused a copy of the netlist JSON with one DP16KD
given port widths 4 and 18 and an inverted write enable, a copy with one
descriptor-queue block set to `REGMODE_A = "NOREG"`, and the real netlist
when the DP16KD model was left out of the model list (51 cells without a
model).

## Not checked

Timing: the netlist has no delays and the cell models none. The DP16KD
model is checked only through this scenario. Mixed port widths, initial
contents and pin inversions other than the clocks are refused by
`netlist_cells.py` rather than modelled. GSR and PUR are not modelled, and
every flip-flop starts at its reset value, as after configuration. Only the
smoke scenario runs on the netlist.

The target is not part of `make test`: at 21 minutes it alone takes about
the time that CI aims at for the whole run.
