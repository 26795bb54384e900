# Out-of-context timing of mfib_host

The host unit was synthesized alone with `synth_ecp5 -nowidelut` and placed
and routed with `nextpnr-ecp5 --85k --package CABGA554 --speed 8
--out-of-context --placer static --freq 167`, which is the 125 MHz core clock
with a third in hand. The commands are in `make ooc-host`, which runs the
default seed, and `make ooc-host-seeds`, which runs seeds 1 to 4 side by
side with one nextpnr process and one core each. SCK is given its own 25 MHz
through a pre-pack script, because the default frequency would otherwise
also apply to it. A seed fails the make target when clk misses 167 MHz or
when its log holds no routed figures.

The target is met from run 17 on. clk closes at 170.62 MHz on the default
seed and at 174.16, 176.58 and 180.02 MHz on seeds 2, 3 and 4. Runs 1 to 13
fixed one path each and ended at 132.35 MHz. Runs 15 to 17 fixed every path
group found on four seeds and in a logic depth estimate of the netlist, and
are recorded below the first table.

## Runs 1 to 13

| Run | Change before the run | clk (MHz) | Limiting path |
|---|---|---|---|
| 1 | first netlist, SCK also at 167 MHz | 94.47 | counter pipeline s3 address, through the 256-way zero-flag mux, into the increment |
| 2 | zero flag looked up one stage early, SCK at 25 MHz | 91.24 | serial compare and record position into the read-buffer lane address and LUT RAM write |
| 3 | lane writes registered | 97.48 | command ring EBR output (4.26 ns clock to out) through the record checks into the next ring address |
| 4 | ring byte registered after the EBR | 104.88 | gray-to-binary ripple of the SCK edge count into the transfer length compare |
| 5 | conversion registered | 106.06 | read address through the 54-word counter mux (7.59 ns of routing) |
| 6 | counter mux split in two registered steps | 123.14 | processor state through the oldest-pointer mux and ring-fill subtract into ring_stop |
| 7 | oldest pointer and ring fill registered | 124.24 | serial compare and record position into the lane address |
| 8 | buffer write choice and record position registered | 134.50 | forwarding address compare in the counter pipeline into the increment |
| 9 | forwarding matches found one stage early | 129.18 | byte counter through the consume decision into the ring EBR address |
| 10 | ring address taken from a register | 138.72 | last-byte compare of the processor into the bad-command flag |
| 11 | transfer length and last-byte flag registered | 124.41 | table queue empty compare through the dispatch decision into the reset of the result word |
| 12 | result fields captured while the dispatcher is idle | 127.62 | status freeze through the read-buffer free test and the write choice into the write position |
| 13 | read-buffer free test and serial match registered | 132.35 | SCK byte count through the transfer checks and the read-command count into the status byte |

Run 9 is slower than run 8 on a path that run 8 already had, which is the
spread of the static placer from one netlist to the next.

Report lines of run 13:

```
Info: Max frequency for clock     'clk': 120.55 MHz (FAIL at 167.00 MHz)
Info: Max frequency for clock 'spi_sck': 72.60 MHz (PASS at 25.00 MHz)
ERROR: Max frequency for clock     'clk': 132.35 MHz (FAIL at 167.00 MHz)
Info:   clk-to-q  0.40  0.40 Source wptr_seen.Q
Info: 2.36 ns logic, 5.20 ns routing
```

## Runs 14 to 17

These runs were made on commit 7d8796c, with the RTL change of each run in
the working tree, using Yosys 0.69+post and nextpnr-0.11.1. The command was
`make ooc-host-seeds BUILD=build/host_timing`. After every RTL change
`make sim-host` passed all 20 checks and `verilator --lint-only -Wall
-Irtl/include rtl/common/*.v rtl/host/*.v --top-module mfib_host` gave no
warning.

| Run | Change before the run | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| 14 | none, the committed RTL | 138.06 | 140.41 | 137.61 | 133.44 |
| 15 | eleven path groups, listed below | 155.86 | 174.37 | 148.90 | 167.06 |
| 16 | zero-flag write, MAC read, command byte checks | 162.58 | 161.03 | 172.44 | 151.13 |
| 17 | counter read split by port half, write select taken early | 170.62 | 174.16 | 176.58 | 180.02 |

The figures are clk in MHz after routing. Run 14 measures the committed RTL
again. Its netlist has 4,703 LUT4 against the 4,591 given for run 13, so the
committed RTL is not exactly the netlist of run 13. A second synthesis of
the same RTL logged an ABC assertion (`Abc_LitIsCompl`, return code 134) and
carried on with the same cell counts. No later netlist showed it.

### Run 14

Seeds 1, 3 and 4 were limited by the register write decode. The 16-bit write
address ran through seven LUTs into the clock enables of the 384 MAC
flip-flops. Seed 2 was limited by the receive byte counter, an 8-way port mux
of the 64-bit counters in front of its 64-bit adder.

```
Info:   clk-to-q  0.40  0.40 Source reg_waddr_TRELLIS_FF_Q_8.Q
Info:      setup  0.00  7.24 Source cfg_port_mac_TRELLIS_FF_Q_235.CE
Info: 1.65 ns logic, 5.59 ns routing
ERROR: Max frequency for clock     'clk': 138.06 MHz (FAIL at 167.00 MHz)
```

A path found on one seed says little about the next one, so the netlist was
also searched for deep paths. The search counted LUT levels and carry chains
with 0.6 ns for each routed hop and found about 1,600 endpoints beyond 4.6 ns
in about a dozen groups. Run 15 fixed these groups:

| Path | Fix |
|---|---|
| write address into the register enables | decoded when the write is issued, and applied as a one-hot strobe |
| read address through the 16-way register mux | decoded to a one-hot select in the first read cycle, word chosen in the second, which was a delay stage before |
| gray-to-binary conversion of the SCK pointer and edge count | two registered steps, within each nibble and then across nibbles |
| transfer length checks into the transfer FIFO push | differences and checks registered, the tracker waits four cycles after CS_N is seen high |
| compares of reg_addr with DRAIN_CTRL, TABLE_CTRL and PUNT_DATA | flags set together with reg_addr |
| `issued + 1 == count` in the read issue | a down counter with a registered last flag |
| table queue head (LUT RAM) into the dispatcher | head entry registered, so a pop takes one more cycle |
| MDIO edge and bit compares into the frame logic | registered a count early |
| 256-way zero-flag lookup of the reason counters | a 16-bit group and then the bit, in two stages from s1, with the w1 and w2 forwarding covering the extra cycle |
| receive byte counter port mux into its adder | one 64-bit adder per port and no mux |
| w1 and w2 forwarding mux into the increment | chosen a stage early |

### Run 15

Seeds 1, 3 and 4 were limited by the write of a zero flag. The s4 address was
decoded through a carry chain and four LUTs into the 256 flags (the sink is
the name Yosys gave one of them). Seed 2 was limited by the 8-way MAC read mux.

```
Info:   clk-to-q  0.40  0.40 Source counters.s4_addr_TRELLIS_FF_Q.Q
Info:      logic  0.35  2.37 Source ...CCU2C_S0_CIN_CCU2C_COUT_S0_CCU2C_S1_CIN_CCU2C_COUT
Info:      setup  0.00  6.42 Source counters.a_zero_group_..._TRELLIS_FF_Q_1.DI
Info: 1.76 ns logic, 4.65 ns routing
```

The flag write is now decoded from s3 into a registered one-hot of group and
bit, so each flag takes one LUT. The MAC high and low words are muxed and
registered separately and chosen by the one-hot read select. The command byte,
count byte and record checks are registered from the ring byte, which makes a
byte take four cycles instead of three. The counter group of a read is one-hot.

### Run 16

Every seed was limited by the first step of the counter read. The read
address fans out over the whole counter block and runs through the 8-way
port mux of the flip-flop counters, five LUTs with long routes.

```
Info:   clk-to-q  0.40  0.40 Source rd_addr_TRELLIS_FF_Q.Q
Info:    routing  1.35  2.97 Net counters.a_zero_group_..._LUT4_Z_C[2] (50,50) -> (65,52)
Info:      setup  0.00  6.15 Source counters.a_tx_lo_TRELLIS_FF_Q_14.DI
Info: 1.29 ns logic, 4.86 ns routing
```

The first step now takes two words per counter group, each from four ports,
and the second step chooses the word by a one-hot of group and port half. The
register write select also follows reg_addr in its own register, because
reg_addr is still for at least the four data bytes before a write.

### Run 17

Every seed meets 167 MHz. The limiting paths are spread over unrelated
parts of the unit:

| Seed | clk (MHz) | Delay (ns) | Limiting path |
|---|---|---|---|
| 1 | 170.62 | 5.86 | ring byte through the address load compare into addr_table_ctrl |
| 2 | 174.16 | 5.74 | read buffer result choice into write_data_q |
| 3 | 176.58 | 5.66 | read address through the counter pipeline match into a_hits |
| 4 | 180.02 | 5.55 | shadow_ram EBR output (4.26 ns clock to out) into shadow_q2 |

Report lines of seed 1:

```
Info:   clk-to-q  0.40  0.40 Source rx_byte_TRELLIS_FF_Q_7.Q
Info:    routing  1.54  1.94 Net addr_loaded[7] (62,43) -> (45,41)
Info:      setup  0.00  5.86 Source addr_table_ctrl_TRELLIS_FF_Q.DI
Info: 1.48 ns logic, 4.39 ns routing
Info: Max frequency for clock 'spi_sck': 78.80 MHz (PASS at 25.00 MHz)
Info: Max frequency for clock     'clk': 170.62 MHz (PASS at 167.00 MHz)
```

The four seeds were run again after comment edits, with the same figures.

## Read latency

The added stages delay a register read by eight clk cycles. The settle wait
of the transfer tracker adds four, and the fourth cycle of each of the four
command bytes adds four. A table access also waits one more cycle for the
registered queue head. The testbench check that a read of 64 registers is
ready 1 us after CS_N rises passes. READ_READY was also timed in a short
Icarus simulation that is not kept in the repository:

| Read | Run 14 (ns) | Run 17 (ns) |
|---|---|---|
| REG_READ of one register | 224 | 288 |
| REG_READ of 16 MAC registers | 352 | 416 |
| REG_READ of 64 reason counters | 736 | 800 |
| REG_READ of 64 registers from ID | 760 | 824 |
| REG_READ_FIFO of 64 PUNT_DATA words | 2,240 | 2,304 |

The PUNT_DATA read was over the 1 us of the interface reference before
these runs, because each word waits three cycles for the punt memory.

## Utilization

| Resource | Run 14 | Run 17 |
|---|---|---|
| LUT4 (Yosys) | 4,703 | 4,488 |
| CCU2C (Yosys) | 843 | 1,066 |
| TRELLIS_DPR16X4 (Yosys) | 57 | 57 |
| TRELLIS_FF | 4,260 | 4,743 |
| TRELLIS_COMB (nextpnr) | 7,005 | 7,264 |
| DP16KD | 3 | 3 |

The LUT4 count fell by 215. The eight receive byte adders add 223 CCU2C in
place of the shared adder and its port mux, so the packed logic cells grew by
259 (3.7%). The flip-flops grew by 483, most of them in the split counter
read and the decoded selects.

The requirements estimate 2,500 LUTs and 4 EBR for the SPI register bus and
table commit. The unit uses 3 EBR (command ring and two copies of the
receive-reason counters) but well over the LUT estimate. Most of it is the
counter block, because the transmit, admission and punt counters can all
move in one cycle and are therefore flip-flops with their own adders, and
their read path is a mux of 54 words.

## Not checked

The SCK domain was timed only against its own 25 MHz clock, and nextpnr
lists the paths between SCK and clk but checks them against no limit (2.58 ns
from SCK to clk and 1.79 ns from clk to SCK on seed 1). Those crossings are
safe by construction (gray pointers, and data that is stable for at least
100 ns when sampled), which no run checks. Out of context the input ports
have no clock, so the paths from the counter event inputs into the counters
are timed only in the full design. The depth search is a rough model and is
not kept in the repository. Seed 1 clears the target by 2%, and the three
EBRs (4.26 ns clock to out without the output register) put a limit near
180 MHz on the unit as it stands.
