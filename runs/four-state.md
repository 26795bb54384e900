# Four-state run of the whole design

    make four-state

The run used Icarus Verilog 13.0 (`iverilog -g2012`) and yosys 0.69 on
commit 854d89a, with no uncommitted RTL change. It took 4 min 41 s of wall
time on one core.

## Setup

`tb_fourstate` runs beside `tb_top` as a second root and watches the design
through hierarchical names. The watched set comes from a rule in
`mk/fourstate.mk`, applied by `flow/fourstate.py` to the yosys JSON of the
elaborated RTL (`hierarchy`, `proc`, no optimization):

- every register whose own name has one of the words of `FOURSTATE_RULE`
  (state, valid, ready, req, ack, busy, pending, done, abort, start, issue,
  count, ptr, gray, credit, room, avail, used, rst, reset, hold, stage,
  level, lock, flush, drain, epoch, full, empty, active) and no data word,
- every output of `mfib_top` except the data buses (`rgmii_txd`, the SRAM
  address and DQ buses, `spi_miso`, `mdio`),
- the output enables of those buses (`sram_a_dq_t`, `sram_b_dq_t`, `mdio_oe`).

On this tree that is 828 of 3,075 registers and 18 pins and enables. Memory
arrays (85) start at zero, as configured block and distributed RAM do, and
every register starts unknown. Each watched signal is checked at every change
once the pin reset has settled (all domain resets and port resets released,
then 2 us), and a count of unknown signals is taken 2 us after each reset
ends.

The stimulus (`tests/cases/fourstate_resets.py`) loads one (S,G) flow per
port, runs 75 us of traffic on all eight ports, resets each receive port, the
core, the lookup domain and both SRAM domains alone through `RESET_CTRL`, 5 us
apart and in mid-traffic, and ends with a 2 us pulse on the reset pin. The
sck domain is reset by CS_N at every transfer, and the host partition only by
the pin.

## Result

The run fails. Six registers are unknown 2 us after the power-up reset, and
none is unknown after any later reset:

| After | Time | Unknown |
|---|---|---|
| reset pin, power-up | 3.85 us | 6 |
| each of ports 0 to 7 | 584 to 624 us | 0 |
| core | 624 us | 0 |
| lookup | 629 us | 0 |
| SRAM A | 634 us | 0 |
| SRAM B | 639 us | 0 |
| reset pin, in traffic | 646 us | 0 |

    fourstate: unknown dut.host.addr_drain at 3854.562 ns
    fourstate: unknown dut.host.issued at 3854.562 ns
    fourstate: unknown dut.host.table_queue.hs_abort at 3854.562 ns
    fourstate: unknown dut.lookup.sram_a.host_count at 3854.562 ns
    fourstate: unknown dut.lookup.sram_b.host_count at 3854.562 ns
    fourstate: unknown dut.lookup.top_table.wait_count at 3854.562 ns

None of the six has a reset term, and each is loaded before the logic that
reads it can run: `host_count` when an SRAM host access is granted (read only
in `H_BUSY`), `wait_count` in `ACCESS` (read only in `WAIT`), `hs_abort` with
the acknowledge (read only once `hs_done` is seen), and `issued` and
`addr_drain` when the command processor starts a command. All six were known
by the first domain reset, after the table load, and stayed known through
every later reset. No control output and no output enable was unknown at
any time after the power-up reset had settled. The fix is a reset term for
each of the six in its own reset branch, which keeps the run from depending
on the order of first use. Until then the run fails on
`four-state:after-pin` and `four-state:no-unknown-after-settle`.

## Latest tree

A run on the working tree over commit 41b2c67, with uncommitted changes to
the buffer, host unit, counters, punt unit and top level (827 registers
watched, 5 min 7 s), found the same six and three more in the punt unit,
which stayed unknown after every reset, so every `after-` check failed:

    fourstate: unknown dut.punt.cell_ready at 3854.562 ns
    fourstate: unknown dut.punt.ready_q at 3854.562 ns
    fourstate: unknown dut.punt.room_q at 3854.562 ns

`room_q` is computed in every cycle from `head_words_q`, which is taken
without a reset from the length of the frame at the head of the punt queue
(`pq_len` of the buffer, read from the descriptor queue). That length is
unknown until the first punted frame, and this stimulus punts nothing, so `ready_q` and the punt unit's `cell_ready` to the
buffer stay unknown. A reset term on `head_len_q` and `head_words_q`, or a
room test qualified by a valid head, removes it.

## Failure on a bad input

On a scratch copy of an earlier tree (786 registers watched) with the reset
term of `busy` removed from the punt unit's host transmit, the run reported
eight unknown registers after the pin reset, the six above and

    fourstate: unknown dut.punt.busy at 3854.562 ns
    fourstate: unknown dut.punt.htx_busy at 3854.562 ns

and `busy` stayed unknown after every domain reset, core included, so every
`after-` check failed.

## Wider rule

`make four-state FOURSTATE_WIDE=1` adds every one-bit register, 1,476 of
3,073 registers in all. That run (on commit 138c63e and the same buffer
changes, 5 min 28 s) found 135 unknown registers 2 us after the power-up
reset: the six above and 129 one-bit registers with the same pattern,
loaded before they are read and without a reset term. They are the
fourteen header flags of each parser (`igmp`, `pim`, `bad_csum`,
`ttl_expired` and the rest, loaded with each header), the command decode
flags of the host unit (`first_nop`, `first_is_read`, `scan_bad`,
`scan_top`, `left_one`, `addr_punt`, `addr_table_ctrl`), `ta_write` of the
table queue, `host_write` of both SRAM controllers, `last1_one`,
`last2_one`, `host_sof_q` and `host_eof_q` of the buffer, and three flags of
the counter block. One more went unknown after the reset had settled:

    X 26612000000 dut.host.byte_bad

`byte_bad` is taken from `scan_fail` in every cycle, and `scan_fail` reads
`scan_top` for the second byte of a record, which is still unknown at the
first transfer (a register write at 26.6 us). It is read only while a table transfer is scanned, after
`scan_top` has been loaded. The buffer's `host_sof_q` and `host_eof_q` stayed
unknown through every later reset, because they are loaded only when the
host transmits a frame, which this stimulus never does. Every other one-bit
register was known after every domain reset.

## Not checked

Unknown values between two checkpoints inside a reset are seen only on the
watched signals. Registers outside the rule, memory contents, the data buses
and `spi_miso` are not checked. With memories left unknown, `spi_miso`
carries unknown bytes after the two status bytes of any transfer that
precedes the first read into the read buffer. The receive ports are reset
only through `RESET_CTRL`, not by a clock loss.

## After the start values

The six registers of the narrow rule now have a reset or start value:
`issued` and `addr_drain` of the host unit take the host reset, `hs_abort`
of the table queue starts at zero, both SRAM controllers clear
`host_count` with their host-access reset, the top-level table clears
`wait_count` the same way, and the buffer's `pq_len` starts at zero, which
also keeps the punt unit's room test known before the first punt frame.

    make four-state

On the tree of commit e52bb35 the run passed all 15 checks: no watched
register or pin is unknown 2 us after the pin reset or after each domain
reset alone, and none goes unknown once the reset has settled. The wider
rule (`FOURSTATE_WIDE=1`) was not run again; its 129 one-bit registers
without a start value remain as listed above, each loaded before it is read.
