# nextpnr-ecp5 pre-place script: one region per unit group, by cell name.
# The die is 126 columns by 95 rows. The port units sit in bands against
# their pins, the SRAM controllers along the top and bottom edges, the
# buffer across the two middle EBR rows (46 and 70) and the engines above
# it, near the top-level EBR in row 22. Regions overlap where a group needs
# the EBR of a row that another group's band also covers.

REGIONS = {
    "ports_left":  (2, 2, 36, 92),
    "ports_right": (89, 2, 123, 92),
    "buffer":      (4, 36, 121, 80),
    "punt":        (24, 30, 101, 84),
    "lookup":      (16, 6, 109, 44),
    "sram_a":      (4, 0, 121, 16),
    "sram_b":      (4, 76, 121, 94),
    "host":        (78, 2, 123, 44),
}

# longest prefix wins
PREFIXES = [
    ("port[0].", "ports_left"),
    ("port[1].", "ports_left"),
    ("port[2].", "ports_left"),
    ("port[3].", "ports_left"),
    ("port[4].", "ports_right"),
    ("port[5].", "ports_right"),
    ("port[6].", "ports_right"),
    ("port[7].", "ports_right"),
    ("buffer.", "buffer"),
    ("punt.", "punt"),
    ("lookup.sram_a.", "sram_a"),
    ("lookup.sram_b.", "sram_b"),
    ("lookup.", "lookup"),
    ("host.", "host"),
]

PLACED_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "TRELLIS_SLICE")

for name, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

counts = {name: 0 for name in REGIONS}
for cell_name, cell in ctx.cells:
    if cell.type not in PLACED_TYPES:
        continue
    region = None
    for prefix, target in sorted(PREFIXES, key=lambda item: -len(item[0])):
        if cell_name.startswith(prefix):
            region = target
            break
    if region is None:
        continue
    ctx.constrainCellToRegion(cell_name, region)
    counts[region] += 1

for name, count in counts.items():
    print(f"floorplan: {count} cells in {name}")
