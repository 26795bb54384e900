# nextpnr-ecp5 pre-place script: binds the block RAMs named below to chosen
# EBR sites and leaves every other cell to the placer. The die has four EBR
# rows (22, 46, 70 and 82) of 52 sites each, numbered here from the left.
import re

ROWS = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        location = ctx.getBelLocation(bel)
        ROWS.setdefault(location.y, []).append((location.x, location.z, bel))
for row in ROWS.values():
    row.sort()


def site(row, index):
    return ROWS[row][index][2]


SITES = {}

# buffer data, one group of eight blocks per 18 columns, centred in the
# middle rows so that both MAC bands reach it
for group in range(8):
    row = 46 if group < 4 else 70
    for block in range(8):
        SITES[f"buffer.group[{group}].cells.data[{block}].ebr.ram"] = site(row, 10 + 8 * (group % 4) + block)

# descriptor queues beside the data on the side of their egress port
for port, (row, index) in enumerate([(46, 8), (46, 9), (70, 8), (70, 9), (46, 43), (46, 42), (70, 43), (70, 42)]):
    SITES[f"buffer.queue[{port}].dq_mem.0.0"] = site(row, index)

# link, free list and reference counts next to the data
for part in range(3):
    SITES[f"buffer.link_a.0.{part}"] = site(46, 5 + part)
    SITES[f"buffer.link_b.0.{part}"] = site(70, 5 + part)
    SITES[f"buffer.free_fifo.mem.0.{part}"] = site(46, 44 + part)
SITES["buffer.ref_mem.0.0"] = site(70, 44)

# top-level table in the middle of row 22, under the engines
for bank in range(4):
    SITES[f"lookup.top_table.banks[{bank}].low.ram"] = site(22, 22 + 2 * bank)
    SITES[f"lookup.top_table.banks[{bank}].high.ram"] = site(22, 23 + 2 * bank)

# egress FIFOs at the ends of the rows nearest their pins
for port, (row, index) in enumerate([(22, 0), (22, 1), (70, 0), (70, 1), (22, 51), (22, 50), (70, 51), (70, 50)]):
    SITES[f"tx[{port}].egress.fifo_mem.0.0"] = site(row, index)

bound = 0
for name, cell in ctx.cells:
    if name in SITES:
        ctx.bindBel(SITES[name], cell, STRENGTH_USER)
        bound += 1
print(f"ebr_sites: {bound} of {len(SITES)} block RAMs bound")
if bound != len(SITES):
    missing = sorted(set(SITES) - {name for name, cell in ctx.cells})
    raise SystemExit(f"ebr_sites: no cell for {', '.join(missing[:8])}")
