# Shell regions shared by both variants; the core takes the rest of the device.
import json
import os
import re

# REGIONS
# Tile grid of the LFE5U-85F is 0..126 by 0..95. Block RAM rows are 22, 46,
# 70 and 82, multiplier rows 10, 34 and 58, and the edge clock dividers sit at
# row 46 on both sides, so the receiver strips are centered there. The video
# strip reaches down to block RAM row 22 because the port FIFO sits in that
# row and its 148.5 MHz read path must stay short.
REGIONS = {
    "shell_rx0": (110, 20, 125, 74),
    "shell_rx1": (1, 20, 16, 74),
    "shell_video0": (64, 1, 118, 23),
    "shell_video1": (8, 1, 62, 23),
    "shell_host": (8, 84, 100, 94),
}

# Instance prefixes of each region, as written by ltm_top
MEMBERS = {
    "shell_rx0": ("g_camera[0].g_live.u_rx.",),
    "shell_rx1": ("g_camera[1].g_live.u_rx.",),
    "shell_video0": ("g_camera[0].g_live.u_video.",),
    "shell_video1": ("g_camera[1].g_live.u_video.",),
    "shell_host": ("u_spi.", "u_regs.", "u_i2c.", "u_reset.", "g_monitor["),
}

# B's two pipelines are kept to the halves beside their receivers. Left
# free, the placer put both line stores in the middle of the device, where
# routing did not converge. Each half is a rectangle that takes the host
# band's rows as well (see the rectangle note below).
if os.environ.get("LTM_VARIANT") == "B":
    REGIONS.update({"core_0": (64, 1, 125, 94), "core_1": (1, 1, 62, 94)})
    MEMBERS.update({
        "core_0": ("g_camera[0].g_live.u_core.",),
        "core_1": ("g_camera[1].g_live.u_core.",),
    })

# A's pipeline stays below block RAM row 22. Placed among the port logic, it
# pushed the port FIFO's read side against the pads, 14 rows from the FIFO,
# and that address path missed 148.5 MHz on two seeds of four.
if os.environ.get("LTM_VARIANT") == "A":
    REGIONS.update({"core_0": (1, 24, 125, 94)})
    MEMBERS.update({"core_0": ("g_camera[0].g_live.u_core.",)})

# Each row sequencer sits beside its receiver strip, because its read
# handshake runs from the receive FIFO to the sequencer's take and back to the
# FIFO's read pointer in one core clock. Every output of the sequencer is a
# flop, so the distance to the pipeline falls on registered paths.
REGIONS.update({"core_sequencer0": (98, 32, 109, 60)})
MEMBERS.update({"core_sequencer0": ("g_camera[0].g_live.u_core.u_sequencer.",)})
if os.environ.get("LTM_VARIANT") == "B":
    REGIONS.update({"core_sequencer1": (17, 32, 28, 60)})
    MEMBERS.update({"core_sequencer1": ("g_camera[1].g_live.u_core.u_sequencer.",)})

# In B the colour units' multipliers keep off multiplier row 10 and mostly
# off row 34. The luminance colour unit's take row 58, next to the raw
# store's block RAMs in rows 70 and 82, which feed both colour units. The
# output colour unit's take rows 34 to 58, where the sites of row 58 that
# are left hold most of them. Left free, both units put most of their
# products on row 34 among the surround bank's lanes, where router2's
# overuse gathered. Held on row 10, the output unit's logic stayed near the
# raw store, 60 rows from its products, and that path missed the core
# clock. Only the multipliers are bound; the units' logic follows them.
LUMA_PRODUCT_ROWS = (58, 58)
OUT_PRODUCT_ROWS = (34, 58)
PRODUCT_ROWS = {}
if os.environ.get("LTM_VARIANT") == "B":
    for camera, (x0, x1) in (("0", (64, 125)), ("1", (1, 62))):
        for unit, (first, last) in (("luma", LUMA_PRODUCT_ROWS), ("out", OUT_PRODUCT_ROWS)):
            REGIONS[f"core_{unit}_products{camera}"] = (x0, first, x1, last)
            PRODUCT_ROWS[f"core_{unit}_products{camera}"] = f"g_camera[{camera}].g_live.u_core.u_color_{unit}."

# Every region is a rectangle. nextpnr's annealing refinement swaps a cell
# into the old site of the cell it displaces without testing that site
# against the displaced cell's region, and later draws that cell's moves
# only near its site, clamped to the bounding box of its region. In a region
# with a notch, a cell left inside the notch finds no site of its region
# near it, and the draw never ends.
for region, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(region, x0, y0, x1, y1)


# A name under a nested prefix (a sequencer inside its pipeline) belongs to
# the region of the longest prefix.
def region_of_net(net_name):
    found = [(len(prefix), region) for region, prefixes in MEMBERS.items() for prefix in prefixes
             if net_name.startswith(prefix)]
    return max(found)[1] if found else None


# OWNERS
# A cell belongs to a region when a net that it drives carries an RTL name
# under one of the region's prefixes. Synthesis names a logic cell after any
# net around it, so a cell name alone can put register-file logic into a
# receiver strip at the far side of the device. The RTL names are read from
# the netlist.
MADE_UP = re.compile(r"_(LUT4|TRELLIS_FF|CCU2C|DP16KD|MULT18X18D|TRELLIS_DPR16X4|PFUMX|L6MUX21|DELAYF|IDDRX2F)_|_[ZQ]$")

with open(os.environ["LTM_NETLIST"]) as handle:
    design = json.load(handle)["modules"]["ltm_top"]

rtl_names = {}
for net_name, net in design["netnames"].items():
    if net.get("hide_name") or MADE_UP.search(net_name):
        continue
    for bit in net["bits"]:
        if isinstance(bit, int):
            rtl_names.setdefault(bit, []).append(net_name)

owner = {}
for cell_name, cell in design["cells"].items():
    regions = set()
    for port, bits in cell["connections"].items():
        if cell["port_directions"].get(port) != "output":
            continue
        for bit in bits:
            for net_name in rtl_names.get(bit, ()) if isinstance(bit, int) else ():
                region = region_of_net(net_name)
                if region is not None:
                    regions.add(region)
    if len(regions) == 1:
        owner[cell_name] = regions.pop()

# PIPELINE OWNERS
# Nearly half of a pipeline's logic cells drive only made-up net names, and
# its LUTs carry no RTL source file either. In B such a cell takes the half
# of its pipeline from its neighbours when every owned neighbour belongs to
# the same camera, repeated until no cell changes. A cell qualifies through
# its source file, or without one when every register that it feeds through
# other logic lies in the core. Logic that feeds a strip or the host stays
# free in this pass, so the strips never gain a cell this way.
#
# The host band gains its own unnamed logic by the same rule, for shell cells
# whose owned neighbours all lie in the band. Left free in a trial with a
# channel between the halves, the SPI command decode of the register file
# was placed below the band among the settings wires and missed the
# oscillator clock. Only logic of the band's own clock is taken, because the
# core clock's event counters beside the register file start in the strips
# and halves.
CORE_SOURCES = ("rtl/core/", "rtl/gen/")
SHELL_SOURCES = ("rtl/shell/", "rtl/top/")
CLOCK_PORTS = {"CLK", "CLKA", "CLKB", "CLK0", "CLK1", "CLK2", "CLK3", "WCK"}
LOGIC = {"LUT4", "PFUMX", "L6MUX21", "CCU2C", "TRELLIS_FF", "TRELLIS_DPR16X4"}


def spread_owners(module, labels, cameras, halves, wanted="core", one_clock=False):
    cells = module["cells"]

    # data nets only
    inputs = {}
    outputs = {}
    drivers = {}
    loads = {}
    for name, cell in cells.items():
        inputs[name] = set()
        outputs[name] = set()
        for port, bits in cell["connections"].items():
            if port in CLOCK_PORTS:
                continue
            driven = cell["port_directions"].get(port) == "output"
            for bit in bits:
                if isinstance(bit, int):
                    (outputs if driven else inputs)[name].add(bit)
                    (drivers if driven else loads).setdefault(bit, set()).add(name)
    pins = {bit for port in module["ports"].values() if port["direction"] != "input" for bit in port["bits"]}

    def neighbours(name):
        found = set()
        for bit in inputs[name]:
            found |= drivers.get(bit, set())
        for bit in outputs[name]:
            found |= loads.get(bit, set())
        found.discard(name)
        return found

    # core or shell by source file, else by owner
    cores = {region for region in set(labels.values()) if re.fullmatch(r"core_\d+", region)}
    side = {}
    for name, cell in cells.items():
        files = [part for part in cell.get("attributes", {}).get("src", "").split("|")
                 if part.startswith(CORE_SOURCES + SHELL_SOURCES)]
        if files:
            side[name] = {"core" if part.startswith(CORE_SOURCES) else "shell" for part in files}
        elif name in labels:
            side[name] = {"core" if labels[name] in cores else "shell"}

    # sides that a cell without one feeds
    feeds = {}
    for name in cells:
        if name not in side:
            feeds[name] = {"shell"} if outputs[name] & pins else set()
            for bit in outputs[name]:
                for load in loads.get(bit, ()):
                    feeds[name] |= side.get(load, set())
    work = list(feeds)
    while work:
        name = work.pop()
        for bit in inputs[name]:
            for driver in drivers.get(bit, ()):
                if driver in feeds and not feeds[name] <= feeds[driver]:
                    feeds[driver] |= feeds[name]
                    work.append(driver)

    candidates = {name for name, cell in cells.items() if cell["type"] in LOGIC and name not in labels
                  and side.get(name, feeds.get(name)) == {wanted}}

    # With one_clock, a candidate register must share the clock of most
    # owned registers, and other logic must feed no register of another clock.
    if one_clock:
        clock_of = {name: cell["connections"]["CLK"][0] for name, cell in cells.items()
                    if cell["type"] == "TRELLIS_FF" and cell["connections"].get("CLK")}
        owned = [clock_of[name] for name in labels if name in clock_of and labels[name] in halves.values()]
        clock = max(set(owned), key=owned.count) if owned else None
        clocks_fed = {name: set() for name in cells}
        work = []
        for name in cells:
            if name in clock_of:
                for bit in inputs[name]:
                    for driver in drivers.get(bit, ()):
                        if driver not in clock_of and clock_of[name] not in clocks_fed[driver]:
                            clocks_fed[driver].add(clock_of[name])
                            work.append(driver)
        while work:
            name = work.pop()
            for bit in inputs[name]:
                for driver in drivers.get(bit, ()):
                    if driver not in clock_of and not clocks_fed[name] <= clocks_fed[driver]:
                        clocks_fed[driver] |= clocks_fed[name]
                        work.append(driver)
        candidates = {name for name in candidates
                      if (clock_of[name] == clock if name in clock_of else clocks_fed[name] <= {clock})}

    def seen(name, owners):
        return {cameras[owners[other]] for other in neighbours(name) if owners.get(other) in cameras}

    # Every cell of a round sees only the owners of the rounds before, so the
    # result does not depend on the order of the cells.
    owners = dict(labels)
    spread = {}
    front = {other for name in labels for other in neighbours(name)} & candidates
    while front:
        found = {}
        for name in front:
            camera = seen(name, owners)
            if len(camera) == 1 and next(iter(camera)) in halves:
                found[name] = halves[camera.pop()]
        owners.update(found)
        spread.update(found)
        front = {other for name in found for other in neighbours(name) if other not in owners} & candidates

    # A cell reached first from one camera may also touch the other
    for name in [name for name in spread if len(seen(name, owners)) > 1]:
        del spread[name]
    return spread


CAMERA = re.compile(r"g_camera\[(\d+)\]\.")
cameras = {}
for region, prefixes in MEMBERS.items():
    match = CAMERA.match(prefixes[0])
    if match:
        cameras[region] = match.group(1)
halves = {cameras[region]: region for region in MEMBERS if re.fullmatch(r"core_\d+", region)}
# In B only the RTL-named cells are bound to the halves. With the unnamed
# logic bound through its neighbours as well, and the settings registers in
# link regions, no seed of twelve routed on the smoothed key RTL, while the
# named cells alone routed two of four on the same netlist.
NEIGHBOUR_BINDING = False

# The host band rule is off. It packs the register file's unnamed logic into
# the band's middle, where both halves meet and B's routing then fails to
# converge. The SPI slave's registered read keeps the decode short instead.
HOST_BINDING = False

spread = spread_owners(design, owner, cameras, halves) if halves and NEIGHBOUR_BINDING else {}
host_spread = {}
if HOST_BINDING:
    host_spread = spread_owners(design, owner, {region: region for region in REGIONS},
                                {"shell_host": "shell_host"}, wanted="shell", one_clock=True)
    spread.update({name: region for name, region in host_spread.items() if name not in spread})


def region_of(name, owners=owner):
    # packed cells keep the netlist name, a carry half or LUT RAM part adds one suffix
    return owners.get(name, owners.get(name.rsplit("$", 1)[0]))


# GLOBAL BUFFERS
# nextpnr promotes the core's reset lines before the clocks, so their DCCAs
# take the sites that the clock buffers of the shell hold without them. Each
# shell buffer is put back on its site of release 1.0, and a core DCCA found
# there takes the site that the buffer had.
RELEASED_BUFFERS = {
    "$gbuf$core_clk": "X67/Y0/TDCC0",
    "$gbuf$pix_clk": "X67/Y0/TDCC3",
    "$gbuf$osc_clk$TRELLIS_IO_IN": "X3/Y46/LDCC0",
    "$gbuf$g_camera[0].g_live.u_rx.rx_sclk": "X123/Y46/RDCC4",
    "$gbuf$g_camera[1].g_live.u_rx.rx_sclk": "X3/Y46/LDCC4",
}

buffers = {}
for name, cell in ctx.cells:
    if cell.type == "DCCA":
        buffers[name] = cell
for name, site in RELEASED_BUFFERS.items():
    if name not in buffers or buffers[name].bel == site:
        continue
    held = [other for other, cell in buffers.items() if cell.bel == site]
    if held and held[0] in RELEASED_BUFFERS:
        raise RuntimeError(f"floorplan: {site} of {name} is held by {held[0]}")
    own_site = buffers[name].bel
    ctx.unbindBel(own_site)
    if held:
        ctx.unbindBel(site)
        ctx.bindBel(own_site, buffers[held[0]], STRENGTH_LOCKED)
        print(f"floorplan: {held[0]} moved to {own_site}")
    ctx.bindBel(site, buffers[name], STRENGTH_LOCKED)
    print(f"floorplan: {name} put back on {site}")


# CONSTRAINTS
# Only fabric cells are bound to a region. I/O, PLL and clock cells keep
# their fixed sites. A cluster (carry chain, LUT and flip-flop pair, LUT RAM)
# is bound whole to the one region that its members name, because a cluster
# split across regions can never be legalised.
FABRIC = {"TRELLIS_SLICE", "TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "CCU2C"}


# Group cells that the packer keeps together: a flip-flop with the LUT on its
# data input, and LUTs joined by carry or by a LUT RAM write port.
parent = {}


def find(name):
    while parent.setdefault(name, name) != name:
        parent[name] = parent[parent[name]]
        name = parent[name]
    return name


def join(first, second):
    parent[find(first)] = find(second)


LINKS = {"TRELLIS_FF": ("DI",), "TRELLIS_COMB": ("FCI", "WAD0", "WAD1", "WAD2", "WAD3", "WD", "WRE", "WCK"),
         "TRELLIS_RAMW": ("A0", "A1", "B0", "B1", "C0", "C1", "D0", "D1")}
for name, cell in ctx.cells:
    if cell.type not in FABRIC:
        continue
    find(name)
    for port in LINKS.get(cell.type, ()):
        if port not in cell.ports or cell.ports[port].net is None:
            continue
        driver = cell.ports[port].net.driver.cell
        if driver is not None and driver.type in FABRIC:
            join(name, driver.name)

clusters = {}
for name, cell in ctx.cells:
    if cell.type in FABRIC:
        clusters.setdefault(find(name), []).append((name, cell))

counts = {region: 0 for region in REGIONS}

# Block RAMs and multipliers of a pipeline go with its half, a colour
# unit's multipliers of B with their rows, and a video port's FIFO with its
# port.
BLOCKS = {"DP16KD", "MULT18X18D"}
for name, cell in ctx.cells:
    if cell.type in BLOCKS:
        region = region_of(name) or next((r for r, prefixes in MEMBERS.items() if name.startswith(prefixes)), None)
        if cell.type == "MULT18X18D":
            region = next((r for r, prefix in PRODUCT_ROWS.items() if name.startswith(prefix)), region)
        if region is not None and region.startswith(("core_", "shell_video")):
            ctx.constrainCellToRegion(name, region)
            counts[region] += 1

# RTL names decide a cluster's region wherever a member has one, so the
# strips and the host band keep exactly their clusters. Owners found through
# neighbours bind only the clusters without any.
for root, members in clusters.items():
    regions = {region_of(name) for name, _ in members} - {None}
    if not regions:
        regions = {region_of(name, spread) for name, _ in members} - {None}
    if len(regions) != 1:
        continue
    region = regions.pop()
    for name, cell in members:
        ctx.constrainCellToRegion(name, region)
        counts[region] += 1

for region, count in counts.items():
    print(f"floorplan: {count} cells bound to {region}")
if halves or host_spread:
    print(f"floorplan: {len(spread) - len(host_spread)} netlist cells owned through their neighbours in the halves,"
          f" {len(host_spread)} in the host band")
