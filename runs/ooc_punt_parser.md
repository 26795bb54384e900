# Out-of-context timing of the punt unit and the parser

The seventh full place and route (netlist of commit 32234cf) reached
clk_core 98.85 MHz against 125, with 718 endpoints arriving after 8 ns. The
worst family started and ended in the punt token bucket (2.12 ns over), and
the largest family was the clock enable of the parsers' 78-bit key register
(346 endpoints, up to 1.46 ns over). This record covers the fixes of both
and their out-of-context runs. They were made on commit 282c2fc with the RTL
changes in the working tree, using Yosys 0.69+post and nextpnr-0.11.1. The
command was `make ooc-cross`, which
synthesizes each unit alone with `synth_ecp5 -nowidelut` and runs
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer
static --freq 167 --threads 1` on seeds 1 to 4 side by side. A seed fails the
target when clk misses 167 MHz or its log holds no routed clk figure.

## Causes

The punt unit compared the length of a first cell with the bucket, added the
refill, compared it with the burst and subtracted the length, four carry
chains in one cycle, with the length and the valid bit arriving straight from
the buffer's read bus. The same decision drove the clock enable of the
256-bit unpack register, the frame registers and the descriptor push, and
the memory room test fed the ready back to the buffer's read slot through two
more chains. On the host side, the free pointer added a word count that was
itself summed from the descriptor read (the endpoints listed as
`buffer.rn_go`, whose source line is the free pointer update), and both block
RAM outputs (punt memory and host transmit memory) went straight to flops
across the unit.

The parser's `key_ready` came from the lookup core, an AND of five core
registers, and crossed the die into `key_waiting` and `send_key`, which
enable the 78 key bits. The parser's other failing endpoints (the clock
enables of `src`, `dst`, `version_ihl` and `checksum`, and the checksum
reset) have a different cause: the receive stream from the MAC went through
the position mux and two 12-bit compares of the header window before the
enables.

## Fixes

| Path | Fix |
|---|---|
| cell input | every cell signal registered where it arrives, the 256-bit data without an enable |
| bucket decision | length against tokens alone, registered; the charge lands two cycles later |
| refill | sum and cap test formed in parallel from registers at tick 126, landed at tick 127; a charge due at tick 126 waits and lands with it |
| configuration | rate, burst and burst less rate registered in the unit |
| unpack register | enabled by the registered cell valid, loaded for every cell; only the word count follows the decision |
| ready | used words, room and descriptor count each registered; ready held low for four cycles after a first cell |
| free pointer | the descriptor holds the frame's end pointer, which is loaded, not added |
| punt memory read | next address taken a cycle early, output registered beside the block and again; latency unchanged at three cycles |
| descriptors | distributed RAM, head registered; `punt_status` registered |
| host transmit | memory output registered before the 256-bit cell; the cell word count registered, and gathering waits a cycle after a start or a handover |
| key handshake | `mfib_key_stage` per port in the top level: the parser sees a registered ready, the lookup a registered valid and key |
| parser input | receive stream registered on entry; the header checksum window counted down with a flag instead of two position compares |

## Results

| Unit | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| mfib_punt, first pipelined netlist | 121.79 | 119.36 | 117.47 | 124.12 |
| mfib_punt, descriptors in distributed RAM, no read-write check | 187.37 | 186.29 | 191.28 | 194.14 |
| mfib_parser | 196.89 | 208.42 | 202.47 | 205.09 |

Figures are clk in MHz against 167. The first pipelined punt netlist failed
on the descriptor memory, which Yosys had put in a block RAM with its output
(4.26 ns clock to out) steering the punt memory address, and on the soft
collision logic that Yosys adds to a block RAM read in the clock of its
write. The descriptor memory was marked `ram_style = "distributed"` and the
punt and host transmit memories `no_rw_check`, because the host reads only
words of frames that are already queued.

Report lines of the slowest seed of each unit:

```
mfib_punt seed 2: Info: Max frequency for clock 'clk': 186.29 MHz (PASS at 167.00 MHz)
Info:   clk-to-q  0.40  0.40 Source b_words_LUT4_C_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_2.Q
Info:                          Sink desc_mem.0.56$DPRAM_COMB3.WRE
Info: 1.38 ns logic, 3.99 ns routing
mfib_parser seed 1: Info: Max frequency for clock 'clk': 196.89 MHz (PASS at 167.00 MHz)
Info:   clk-to-q  0.40  0.40 Source r_sop_TRELLIS_FF_Q.Q
Info:                          Sink checksum_carry_TRELLIS_FF_Q.LSR
Info: 1.58 ns logic, 3.50 ns routing
```

The first pipelined punt netlist, seed 1:

```
Info:   clk-to-q  4.26  4.26 Source desc_mem.0.0.DOB6
Info:      logic  0.18  7.26 Source read_addr_LUT4_Z_10_D_LUT4_C_Z_LUT4_Z_1.F
Info:                          Sink punt_mem.0.1_DOB0_TRELLIS_FF_Q.DI
Info: 5.16 ns logic, 3.05 ns routing
```

After these runs the arrival and decision registers of the punt unit were
renamed (`a_*` to `in_*`, `b_*` to `next_*`) and those of the parser (`r_*`
to `in_*`, `csum_*` to `checksum_*`), with no change of logic. The report
lines above carry the old names, and the units were not run again after the
rename.

The punt unit uses 924 LUT4, 139 CCU2C, 64 DPR16X4, 1,318 flops and 5
DP16KD; the parser 224 LUT4, 53 CCU2C and 397 flops.

## Not checked

The punt unit was not run out of context before the change, so the table has
no figure for the old netlist. The parser's earlier figure is 196.5 MHz in
"Out-of-context timing of the port units". The key stage was not timed alone,
because it holds only flops and one gate per direction. No full place and
route was run on these changes, so the figures of the seventh run are not
yet replaced. The host endpoints of the seventh run (`issued`, `misc_b` and
`record`) were not changed. The failing `misc_b` bits (18, 19 and 23) carry
the port and reason fields of `punt_status`, which was combinational from
the descriptor memory and is now a register, but the path was not traced to
its start, and `issued` and `record` were not traced.

## Room for the head frame

The top-level testbench found that 27 frames of 256 bytes filled the punt
memory where the specification's rule gives 32. The punt unit kept room for
a 1,518-byte frame (380 words) before it took any frame, because it did not
know the length of the next one, and it stopped at 125 written descriptors,
because frames already taken but not yet written were not counted.

The buffer now shows the length of the frame at the head of the punt queue
on `pq_len`, and the punt unit takes it as `head_len`. The length is
registered where it arrives, turned into words in the next cycle and added
to the words in use in the cycle after, and the sum is compared with 2,048.
The descriptor room counts the frames taken rather than those written, so
all 128 descriptors can be used. The ready follows `head_len` four cycles
late, and the buffer's punt reader starts a frame four cycles after it
loads it, so the first read of every frame is decided on room for that
frame. The token check is where it was, on the first cell as it arrives,
after any wait for room. A simulation assertion stops the run when a frame
is taken without its words or its descriptor free. It was seen to stop the
punt testbench on a copy whose room test ignores the length.

Both netlists were run with the commands above on seeds 1 to 4, the new one
with `make ooc-punt` and the one of
commit 854d89a with the same yosys and nextpnr commands by hand. That is
also the first run after the rename noted above.

| Netlist | LUT4 | CCU2C | Flops | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|
| commit 854d89a | 924 | 139 | 1,318 | 187.02 | 193.76 | 193.95 | 195.69 |
| room for the head frame | 927 | 149 | 1,346 | 185.87 | 184.26 | 184.50 | 188.86 |

LUT4, CCU2C and flops are the synthesis counts, and both use 64 DPR16X4
and 5 DP16KD. No path of the new room test is the worst on any seed. Seeds
1, 3 and 4 end in the bucket update from `refill_sum` or `refill_over`
(5.30 to 5.42 ns, about 2.1 ns of logic), and seed 2 in the descriptor
write enable from `next_eof`:

```
mfib_punt seed 2: Info: Max frequency for clock 'clk': 184.26 MHz (PASS at 167.00 MHz)
Info:   clk-to-q  0.40  0.40 Source next_eof_TRELLIS_FF_DI.Q
Info:                          Sink desc_mem.0.1$DPRAM_COMB3.WRE
Info: 1.38 ns logic, 4.05 ns routing
```

The punt testbench (`make sim-buffer`) passes its 19 checks. The checks of
the room are new or changed. Eight 1,000-byte frames must fit and the ninth
wait (five to seven frames were allowed before, which fitted the old rule),
a 200-byte frame must wait where a 192-byte one fits the last 48 words, 32
frames of 256 bytes must fill the memory and the 33rd wait, and 128 frames
of 60 bytes must take every descriptor. These four, and the frame count
and read-back checks that follow them, eight checks in all, failed on the
unit of commit 854d89a. The testbench
now shows each frame's length on `head_len` five cycles before it looks at
the ready. Not run: the full
design with this change, so the clk_core figure of the last full run is not
replaced.
