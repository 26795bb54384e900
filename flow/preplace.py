# nextpnr-ecp5 pre-place script: the transmit FIFO sites and regions for the
# SRAM A read registers are the only location constraints of the design.
# Every other cell is left to the placer. Keeping the SRAM capture registers
# beside their pads alone was tried and moved clk_sram's long route to the
# next register (nineteenth and twentieth runs).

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

# SRAM A read data. The 36 data pads span the top edge and the return FIFOs
# sit with the engines low in the middle of the die, and the placer put the
# one register between the capture cell and the FIFO at either end, which
# left a route across the die in one clk_sram cycle (twenty-seventh run,
# seeds 1, 3 and 4). Each register after the capture cell is kept within
# three tiles of its pad, and the transfer register after it half way to
# the engines, so the distance is split over two cycles.
ENGINES = (72, 62)
BAND = 8


def data_input(cell):
    try:
        net = cell.ports["M"].net
    except KeyError:
        return None
    if net is None or net.driver.cell is None:
        return None
    return net.driver.cell.name


pad_x = {}
for bit in range(36):
    for key, value in ctx.cells[f"dq[{bit}].pad_a"].attrs:
        if key == "BEL":
            pad_x[bit] = int(value.split("/")[0][1:])

near = {}
for name, cell in ctx.cells:
    source = data_input(cell) if cell.type == "TRELLIS_FF" else None
    if source and source.startswith("dq[") and source.endswith("].pad_a$IOL"):
        near[name] = int(source[3:source.index("]")])

xfer = {}
for name, cell in ctx.cells:
    source = data_input(cell) if cell.type == "TRELLIS_FF" else None
    if source in near:
        xfer[name] = near[source]

for name, bit in near.items():
    x = pad_x[bit]
    ctx.createRectangularRegion(f"near{bit}", max(x - 3, 1), 1, min(x + 3, 125), 4)
    ctx.constrainCellToRegion(name, f"near{bit}")

for name, bit in xfer.items():
    x = (pad_x[bit] + ENGINES[0]) // 2
    y = ENGINES[1] // 2
    ctx.createRectangularRegion(f"xfer{bit}", x - BAND, y - BAND, x + BAND, y + BAND)
    ctx.constrainCellToRegion(name, f"xfer{bit}")

print(f"preplace: {len(near)} SRAM A capture and {len(xfer)} transfer registers in regions")
if len(near) != 36 or len(xfer) != 36:
    raise SystemExit("preplace: SRAM A read registers not found")
