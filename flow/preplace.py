# nextpnr-ecp5 pre-place script: the only location constraints of the
# design. Every other cell is left to the placer.
import re

# Transmit FIFOs. Each egress unit's FIFO block RAM is bound to the site of
# row 46 nearest a fixed column, on the half of the die of its port. Left
# alone, the placer put some of them on the far half, and the FIFO's read
# enable and fill count then crossed the die twice in one cycle (sixteenth
# run).
ROW = 46
COLUMNS = {0: 22, 1: 26, 2: 29, 3: 33, 4: 73, 5: 77, 6: 80, 7: 84}

sites = []
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        location = ctx.getBelLocation(bel)
        if location.y == ROW:
            sites.append((location.x, location.z, bel))
sites.sort(key=lambda site: (site[0], site[1]))

chosen = {}
for port, column in COLUMNS.items():
    free = [site for site in sites if site[:2] not in [used[:2] for used in chosen.values()]]
    chosen[port] = min(free, key=lambda site: (abs(site[0] - column), site[1]))

bound = 0
for name, cell in ctx.cells:
    for port, (x, z, bel) in chosen.items():
        if name == f"side[{port // 4}].tx[{port}].egress.fifo_mem.0.0":
            ctx.bindBel(bel, cell, STRENGTH_USER)
            print(f"preplace: port {port} FIFO at X{x}/Y{ROW}/EBR{z}")
            bound += 1
if bound != len(COLUMNS):
    raise SystemExit(f"preplace: bound {bound} of {len(COLUMNS)} transmit FIFOs")

# SRAM read capture. The first fabric register behind each capture cell is
# kept within three tiles of its pad, so the capture's route is short
# whatever the placer does with the rest of the SRAM controller; in the
# seventeenth run it crossed the die (7.25 ns against 6.67).
REACH = 3
constrained = 0
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF" or not re.match(r"lookup\.sram_[ab]\.near_capture", name):
        continue
    match = None
    for _, port in cell.ports:
        if port.net is not None and match is None:
            match = re.match(r"lookup\.sram_([ab])\.capture\[(\d+)\]$", port.net.name)
    if match is None:
        raise SystemExit(f"preplace: no capture net on {name}")
    # the pads are not bound yet, but the packer has given each its BEL
    pad_bel = None
    for key, value in ctx.cells[f"dq[{match.group(2)}].pad_{match.group(1)}"].attrs:
        if key == "BEL":
            pad_bel = re.match(r"X(\d+)/Y(\d+)/", str(value))
    if pad_bel is None:
        raise SystemExit(f"preplace: no BEL for the pad of {name}")
    x, y = int(pad_bel.group(1)), int(pad_bel.group(2))
    x0, x1 = max(2, x - REACH), min(123, x + REACH)
    y0, y1 = max(2, y - REACH), min(92, y + REACH)
    region = f"capture_{match.group(1)}_{match.group(2)}"
    ctx.createRectangularRegion(region, x0, y0, x1, y1)
    ctx.constrainCellToRegion(name, region)
    constrained += 1
if constrained != 72:
    raise SystemExit(f"preplace: {constrained} of 72 capture registers constrained")
print(f"preplace: {constrained} capture registers beside their pads")
