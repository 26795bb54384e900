# Twenty-sixth and twenty-seventh place and route: the key spacing and the refusal counts

    make synth-pack && make -j4 pnr-run SEEDS="1 2 3 4"

Both runs were made on copies of the working tree after commit 0866097,
before the changes were committed: the key due after byte 63 and the key
stage's 80-cycle spacing, the per-port `NO_CONTEXT` counts, the hold queue's
choice from flops, the filter's counter events from registers, the host's
zero-flag group decoded on arrival and MOSI in its input cell. The
twenty-seventh run's tree is what commits 461f8f7 to b7e046e hold. yosys
0.69 and nextpnr-ecp5 0.11.1, static placer, router1, `flow/preplace.py` as
at release 1.1.

The twenty-sixth run was cut short when its machine was shut down, with
seeds 3 and 4 done and seeds 1 and 2 still routing. Its logs were lost with
the machine, so only these figures remain:

| Clock | Target MHz | Seed 3 | Seed 4 |
|---|---|---|---|
| clk_core | 125 | 134.12 | 139.08 |
| clk_sram | 150 | 170.97 | 172.21 |
| clk_lookup | 93.75 | 117.07 | 106.88 |

The twenty-seventh run adds the round-robin refusal counts and the admission
counters' register copies in the buffer, the falling-edge ring write of the
SPI unit and the transmit count without reset:

| Clock | Target MHz | Seed 1 | Seed 2 | **Seed 3** | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 125 | 127.75 | **117.14** | 136.11 | 129.08 |
| clk_core slack, ns | | 0.172 | -0.537 | 0.653 | 0.253 |
| clk_sram | 150 | **147.12** | 173.16 | **143.43** | 166.25 |
| clk_lookup | 93.75 | 111.28 | 96.04 | 102.06 | 102.83 |

Only seed 4 meets every clock, so the requirement (the committed seed and
one other) is not met. No seed reports a hold violation. All four seeds
also fail `crossing-spi-mosi`: the clock and reset plan still listed MOSI
as a crossing into spi_sck, and the pad now goes straight into its input
cell, where nextpnr times no path. The row was removed from the plan.

The clk_sram misses are one family. SRAM A's 36 data pads span the whole
top edge, and the return FIFOs sit with the engines low in the middle of
the die. Between the capture cell and the FIFO there is one register, and
the placer put it at one end or the other, so one cycle holds a route
across the die with no logic in it:

    seed 3  6.97 ns  lookup.sram_a.near_capture (28,7) -> lookup.sram_a.xfer_data (92,90)   route 6.58
    seed 1  6.80 ns  dq[5].pad_a$IOL (11,0) -> lookup.sram_a.near_capture (93,60)            route 6.30
    seed 4  6.01 ns  dq[4].pad_a$IOL (9,0) -> lookup.sram_a.near_capture (75,54)             route 5.51

The nineteenth run had kept the capture registers beside their pads, which
moved the same route one register on. The fix keeps both registers in
regions of the pre-place script: each register after a capture cell within
three tiles of its pad, and each transfer register half way between its pad
and the engines, so the crossing is split over two cycles of about half
the distance each. The read latency is unchanged.

Seed 2's clk_core miss is in the punt unit's host transmit start. The
control word comes from the host unit across the die and passes an 11-bit
compare, the length clamp and the start decode before the fetch address:

    seed 2  8.54 ns  punt ctrl_len (from htx_ctrl, 56,52) -> punt.fetch_addr (70,19)   15 logic, route 6.33

The punt unit now registers the control write with its length clamped and
its zero test done, and starts the send a cycle later; the waiting cycle
counts as busy, so `HOST_TX_STATUS` is set from the cycle after the write
as before. Seed 1's clk_core path (0.172 ns, the host's counter event into
`cnt_in_misc`) and seed 4's (0.253 ns, a receive MAC's clock-lost
synchronizer) meet their clock.

The design uses 40,585 LUT4 and 38,577 flip-flops of 83,640 on seed 3.
Placement of seed 3: `pnr-27-placement.png`.
