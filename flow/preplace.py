# nextpnr-ecp5 pre-place script: the transmit FIFO sites and bands for the
# SRAM read registers are the only location constraints of the design.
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

# SRAM read data. The data pads of SRAM A span the top edge and those of
# SRAM B the bottom, and two registers lie between a capture cell and the
# engines' return FIFO. Left alone, the placer put both registers at one
# end, leaving a route across the die in one clk_sram cycle (twenty-seventh
# run). Pinning them to fixed points moved the engines and the crossing to
# the other bank (twenty-eighth run). Each register after a capture cell is
# kept within a third of the die of its pad, and each transfer register in
# the middle band, so no cycle holds more than about two thirds of the die.
NEAR_ROWS = 32
MIDDLE = (32, 63)
ENGINES_X = 72
SPREAD = 20


def data_input(cell):
    try:
        net = cell.ports["M"].net
    except KeyError:
        return None
    if net is None or net.driver.cell is None:
        return None
    return net.driver.cell.name


pads = {}
for side in ("a", "b"):
    for bit in range(36):
        for key, value in ctx.cells[f"dq[{bit}].pad_{side}"].attrs:
            if key == "BEL":
                x, y = value.split("/")[:2]
                pads[f"dq[{bit}].pad_{side}$IOL"] = (int(x[1:]), int(y[1:]))

near = {}
for name, cell in ctx.cells:
    source = data_input(cell) if cell.type == "TRELLIS_FF" else None
    if source in pads:
        near[name] = pads[source]

xfer = {}
for name, cell in ctx.cells:
    source = data_input(cell) if cell.type == "TRELLIS_FF" else None
    if source in near:
        xfer[name] = near[source]

for index, (name, (x, y)) in enumerate(sorted(near.items())):
    rows = (1, NEAR_ROWS) if y < 47 else (94 - NEAR_ROWS, 94)
    ctx.createRectangularRegion(f"near{index}", max(x - SPREAD, 1), rows[0], min(x + SPREAD, 125), rows[1])
    ctx.constrainCellToRegion(name, f"near{index}")

for index, (name, (x, y)) in enumerate(sorted(xfer.items())):
    low, high = min(x, ENGINES_X) - SPREAD // 2, max(x, ENGINES_X) + SPREAD // 2
    ctx.createRectangularRegion(f"xfer{index}", max(low, 1), MIDDLE[0], min(high, 125), MIDDLE[1])
    ctx.constrainCellToRegion(name, f"xfer{index}")

print(f"preplace: {len(near)} SRAM capture and {len(xfer)} transfer registers in bands")
if len(near) != 72 or len(xfer) != 72:
    raise SystemExit("preplace: SRAM read registers not found")
