# nextpnr-ecp5 pre-place script: keeps each port's receive MAC, parser and
# egress unit in the band beside its pins and leaves every other cell,
# the key stages included, to the placer. Ports 0 to 3 have their pins on the left side of the
# die and ports 4 to 7 on the right, which is 126 columns wide.
import re

BANDS = {
    "left":  (2, 2, 34, 93),
    "right": (91, 2, 123, 93),
}
PLACED_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")

for name, (x0, y0, x1, y1) in BANDS.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

counts = {name: 0 for name in BANDS}
for cell_name, cell in ctx.cells:
    if cell.type not in PLACED_TYPES:
        continue
    match = re.match(r"(?:side\[\d\]\.)?(?:port|tx)\[(\d)\]\.", cell_name)
    if not match:
        continue
    # yosys names a merged LUT after one of its fan-outs, so a cell is taken
    # only when every source line it carries is in a port unit
    sources = str(cell.attrs["src"]) if "src" in cell.attrs else ""
    files = {source.split(":")[0] for source in sources.split("|") if source and "/share/yosys/" not in source}
    if not files or not all(re.search(r"rtl/(mac|parser|egress|common)/", f) for f in files):
        continue
    band = "left" if int(match.group(1)) < 4 else "right"
    ctx.constrainCellToRegion(cell_name, band)
    counts[band] += 1

for name, count in counts.items():
    print(f"port_bands: {count} cells in the {name} band")
