# Shell regions shared by both variants; the core takes the rest of the device.

# REGIONS
# Tile grid of the LFE5U-85F is 0..126 by 0..95. Block RAM rows are 22, 46,
# 70 and 82, multiplier rows 10, 34 and 58, and the edge clock dividers sit at
# row 46 on both sides, so the receiver strips are centered there.
REGIONS = {
    "shell_rx0":  (1, 24, 9, 68),
    "shell_rx1":  (117, 24, 125, 68),
    "shell_video": (10, 1, 116, 7),
    "shell_host": (10, 86, 44, 94),
}

# Instance prefixes of each region, as written by ltm_top
MEMBERS = {
    "shell_rx0": ("g_camera[0].g_live.u_rx.",),
    "shell_rx1": ("g_camera[1].g_live.u_rx.",),
    "shell_video": ("g_camera[0].g_live.u_video.", "g_camera[1].g_live.u_video."),
    "shell_host": ("u_spi.", "u_regs.", "u_i2c.", "u_reset.", "g_monitor["),
}

for region, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(region, x0, y0, x1, y1)


def hierarchy_name(cell):
    for key in ("hdlname", "scopename"):
        if key in cell.attrs:
            return str(cell.attrs[key]).replace(" ", ".") + "."
    return cell.name


# CONSTRAINTS
# Only fabric cells are bound to a region. I/O, PLL, clock and block RAM
# cells keep their fixed sites or go where their rows are.
FABRIC = {"TRELLIS_SLICE", "TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "CCU2C"}
counts = {region: 0 for region in REGIONS}
for name, cell in ctx.cells:
    if cell.type not in FABRIC:
        continue
    full = hierarchy_name(cell)
    for region, prefixes in MEMBERS.items():
        if full.startswith(prefixes) or name.startswith(prefixes):
            ctx.constrainCellToRegion(name, region)
            counts[region] += 1
            break

for region, count in counts.items():
    print(f"floorplan: {count} cells bound to {region}")
