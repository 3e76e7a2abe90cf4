# Packs the design, applies the floorplan and checks that every region of the
# variant is used and holds its bound cells. nextpnr runs pre-place scripts
# only before placement, so a packer-only run would never reach them.
import collections
import os
import sys

ctx.pack()

bound = collections.defaultdict(collections.Counter)
rectangles = {}
added = collections.defaultdict(collections.Counter)


class Recorder:
    def __init__(self, real):
        self.real = real

    def __getattr__(self, name):
        return getattr(self.real, name)

    def createRectangularRegion(self, name, x0, y0, x1, y1):
        rectangles[name] = (x0, y0, x1, y1)
        return self.real.createRectangularRegion(name, x0, y0, x1, y1)

    def addBelToRegion(self, region, bel):
        added[region][str(self.real.getBelType(bel))] += 1
        return self.real.addBelToRegion(region, bel)

    def constrainCellToRegion(self, cell, region):
        bound[region][self.real.cells[cell].type] += 1
        return self.real.constrainCellToRegion(cell, region)


with open(os.environ["LTM_FLOORPLAN"]) as handle:
    exec(compile(handle.read(), "floorplan.py", "exec"), {"ctx": Recorder(ctx), "__name__": "floorplan", "STRENGTH_LOCKED": STRENGTH_LOCKED})

sites = collections.defaultdict(collections.Counter)
for bel in ctx.getBels():
    location = ctx.getBelLocation(bel)
    for region, (x0, y0, x1, y1) in rectangles.items():
        if x0 <= location.x <= x1 and y0 <= location.y <= y1:
            sites[region][str(ctx.getBelType(bel))] += 1
for region, counts in added.items():
    sites[region].update(counts)

# Camera 1 has no receiver or port in A
unused = {"A": {"shell_rx1", "shell_video1"}, "B": set()}[os.environ["LTM_VARIANT"]]
errors = []
for region in rectangles:
    cells = sum(bound[region].values())
    print(f"floorplan_check: {region} {rectangles[region]} binds {cells} cells")
    if region in unused:
        if cells:
            errors.append(f"{region} binds {cells} cells but has no logic in this variant")
        continue
    if cells == 0:
        errors.append(f"{region} binds no cell")
    for kind, count in bound[region].items():
        if count > sites[region][kind]:
            errors.append(f"{region} binds {count} {kind} cells on {sites[region][kind]} sites")

# CAMERA AGAINST ITS HALF
# A camera's strips and its few unbound cells draw on the sites of its core
# region as well, so each core region is also checked against every fabric
# cell named for its camera.
FABRIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D")
demand = collections.defaultdict(collections.Counter)
for name, cell in ctx.cells:
    for camera in (0, 1):
        if name.startswith(f"g_camera[{camera}].") and cell.type in FABRIC:
            demand[f"core_{camera}"][cell.type] += 1
for region in ("core_0", "core_1"):
    if region not in rectangles:
        continue
    for kind in FABRIC:
        print(f"floorplan_check: {region} camera needs {demand[region][kind]} {kind} of {sites[region][kind]} sites")
        if demand[region][kind] > sites[region][kind]:
            errors.append(f"{region} holds {sites[region][kind]} {kind} sites and its camera needs {demand[region][kind]}")

for error in errors:
    print(f"floorplan_check: FAIL, {error}")
if errors:
    sys.exit(1)
print("floorplan_check: every region used and within its sites")
