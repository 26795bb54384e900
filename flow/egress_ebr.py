# nextpnr-ecp5 pre-place script: binds the transmit FIFO block RAM of each
# egress unit to a site in the middle EBR row, on the half of the die of its
# port, and leaves every other cell to the placer. Left alone, the placer
# put some of them on the far half, and the FIFO's read enable and fill
# count then crossed the die twice in one cycle (sixteenth run).
ROW = 46
COLUMNS = {0: 22, 1: 26, 2: 29, 3: 33, 4: 73, 5: 77, 6: 80, 7: 84}

sites = sorted((ctx.getBelLocation(bel).x, ctx.getBelLocation(bel).z, bel)
               for bel in ctx.getBels()
               if ctx.getBelType(bel) == "DP16KD" and ctx.getBelLocation(bel).y == ROW)

chosen = {}
for port, column in COLUMNS.items():
    x, z, bel = min((site for site in sites if site[2] not in chosen.values()),
                    key=lambda site: (abs(site[0] - column), site[1]))
    chosen[port] = bel

bound = 0
for name, cell in ctx.cells:
    for port, bel in chosen.items():
        if name == f"side[{port // 4}].tx[{port}].egress.fifo_mem.0.0":
            ctx.bindBel(bel, cell, STRENGTH_USER)
            print(f"egress_ebr: port {port} FIFO at {bel}")
            bound += 1
if bound != len(COLUMNS):
    raise SystemExit(f"egress_ebr: bound {bound} of {len(COLUMNS)} transmit FIFOs")
