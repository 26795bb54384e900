# Twenty-ninth place and route: SRAM read registers in bands

    make synth-pack; make -j4 pnr-run SEEDS="1 2 3 4"   (twice, one pre-place script each)

Run on one netlist, synthesized once from commit d361f5c with the buffer
changes of commit f495e2e (the same RTL as the release 1.2 commit, 52d2b85;
the buffer files then differed in comments only), with two pre-place
scripts side by side, eight nextpnr processes in all:

- A: the script of release 1.1, the transmit FIFO sites only;
- B: the transmit FIFO sites and bands for the two registers between each
  SRAM read capture cell and the engines' return FIFO, for both banks. The
  first register is kept within 32 rows and 20 columns of its pad, and the
  transfer register in the middle band, rows 32 to 63, between the column
  of its pad and column 72, with 10 columns more on each side.

The netlist also carries the punt unit's registered host transmit start and
the counter block's earlier forwarding matches from the twenty-seventh run,
and the third round of buffer changes ("Shared buffer, out-of-context
timing", run 37).

After placement B estimated clk_sram at 137 to 141 MHz on all four seeds
and A at 104 to 126. Once seeds 3 and 4 of B had routed, the four seeds of
A were stopped while still routing, to give their cores to the
release runs; A has no routed figure.

| Clock | Target MHz | B seed 1 | **B seed 2** | **B seed 3** | B seed 4 |
|---|---|---|---|---|---|
| clk_core | 125 | stopped | 129.32 | 138.18 | **119.66** |
| clk_core slack, ns | | | 0.267 | 0.763 | -0.357 |
| clk_sram | 150 | stopped | 171.94 | 185.80 | 191.06 |
| clk_sram slack, ns | | | 0.851 | 1.285 | 1.433 |
| clk_lookup | 93.75 | stopped | 125.55 | 116.78 | 115.92 |
| spi_sck | 25 | stopped | 78.11 | 77.66 | 75.04 |
| rgmii_rxc, lowest | 125 | stopped | 174.73 | 185.70 | 170.94 |

Seeds 2 and 3 meet every clock with no hold violation, every crossing
within its bound and the bitstream packed, so the requirement holds, and the
committed seed has 0.763 ns on clk_core and 1.285 ns on clk_sram. The
bands end the SRAM read crossing on every seed that routed: the first
fabric register behind a capture cell is at most 44 tiles from its SRAM A
pad and 33 from its SRAM B pad on seed 3, against 84 and 58 in release 1.1.

Seed 1's router stalled. After 31 minutes it still had 173,830 of 202,058
arcs to route and ripped up more arcs than it routed, as seed 3 of the
twenty-eighth run did; it was stopped. Seed 4 misses clk_core in the punt
unit's host transmit fetch. The host transmit memory sits in EBR row 22
beside the egress band, and its read address register went with it, far
from the punt logic that decides the next fetch:

    seed 4  8.36 ns  punt.send_first (52,51) -> punt.fetch_addr (75,19)   6 logic, route 6.88

This is the third round for seeds 1 and 4 since the twenty-seventh run,
which met every clock on seed 4 and missed clk_sram on seed 1 (-0.130 ns)
with a different netlist. They are listed in the README with these causes.
A fix for seed 4 would register the fetch decision beside the punt logic and
the address beside the memory, one cycle more per fetched word.

Placement of B seed 3: `pnr-29-placement.png`.
