# nextpnr-ecp5 pre-place script: the only location constraint of the
# design. Every other cell is left to the placer. Keeping the SRAM capture
# registers beside their pads was tried as well and moved clk_sram's long
# route to the next register (nineteenth and twentieth runs).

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
