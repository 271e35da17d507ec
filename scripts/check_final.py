"""Vt mix, utilization and the reserved M7 tracks of the final database, run through ORFS's 'make run'."""

import json
import os
import sys

import odb
import openroad

SLVT_LIMIT = 0.25
VT_SUFFIXES = ("_SL", "_L", "_R")
SUPPLY = ("POWER", "GROUND")
PHYSICAL_ONLY = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP_PRE", "ENDCAP_POST")

failures = []
lines = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def note(line):
    lines.append(line)
    print(line)


def finish():
    with open(os.environ["FINAL_REPORT"], "w") as report:
        for line in lines:
            report.write(line + "\n")
        for failure in failures:
            report.write(f"FAIL {failure}\n")
        report.write(f"check_final: {len(failures)} failures\n")
    if failures:
        print(f"check_final: {len(failures)} failures")
        sys.exit(1)
    print("check_final: pass")
    sys.exit(0)


# Inputs
routed_demanded = os.environ.get("FINAL_ROUTED", "0") == "1"
for variable in ("FINAL_ODB", "FLOORPLAN_JSON", "FINAL_REPORT"):
    if not os.environ.get(variable):
        sys.exit(f"check_final: {variable} is not set")
for path in (os.environ["FINAL_ODB"], os.environ["FLOORPLAN_JSON"]):
    if not os.access(path, os.R_OK):
        fail(f"can't read {path}")
if failures:
    finish()
geometry = json.load(open(os.environ["FLOORPLAN_JSON"]))
technology = openroad.Tech()
design = openroad.Design(technology)
design.readDb(os.environ["FINAL_ODB"])
block = design.getBlock()
tech = block.getTech()
dbu = block.getDbUnitsPerMicron()
note(f"{os.path.basename(os.environ['FINAL_ODB'])}, floorplan {os.path.basename(os.environ['FLOORPLAN_JSON'])}")

# Vt mix of the logic cells
counts = {suffix: 0 for suffix in VT_SUFFIXES}
physical = 0
unknown = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    if master.getType() in PHYSICAL_ONLY or master.getName().startswith(("FILLER", "DECAP", "TAPCELL")):
        physical += 1
        continue
    suffix = next((suffix for suffix in VT_SUFFIXES if master.getName().endswith(suffix)), None)
    if suffix is None:
        unknown.append(inst.getName())
    else:
        counts[suffix] += 1
cells = sum(counts.values())
note("logic cells by Vt (taps, fillers and decaps left out):")
note(f"{'Vt':6} {'cells':>8} {'share':>7}")
for suffix, name in (("_L", "LVT"), ("_R", "RVT"), ("_SL", "SLVT")):
    note(f"{name:6} {counts[suffix]:8d} {counts[suffix] / max(cells, 1):7.1%}")
note(f"{'all':6} {cells:8d}, {physical} physical-only cells besides")
for name in unknown[:10]:
    fail(f"cell {name} has no Vt suffix")
if len(unknown) > 10:
    fail(f"{len(unknown)} cells without a Vt suffix in all")
if not cells:
    fail("no standard cell in the database")
elif counts["_SL"] / cells > SLVT_LIMIT:
    fail(f"SLVT is {counts['_SL'] / cells:.1%} of the logic cells, limit {SLVT_LIMIT:.0%}")

# Utilization: cells, taps and macros over the core, fillers and decaps left out
core = block.getCoreArea()
core_area = core.dx() * core.dy()
used = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getName().startswith(("FILLER", "DECAP")) or master.getType() == "CORE_SPACER":
        continue
    used += master.getWidth() * master.getHeight()
note(f"utilization {used / core_area:.3f} of the {core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um core, "
     f"floorplan design figure {geometry['area']['utilization']:.3f} (for information)")

# Reserved M7 tracks
# The top draws a minimum-width wire on each, so the block keeps the layer's spacing to that wire as well.
m7 = tech.findLayer("M7")
pitch = round(geometry["m7"]["pitch"] * dbu)
first = round((geometry["m7"]["offset"] + geometry["m7"]["reserved_phase"] * geometry["m7"]["pitch"]) * dbu)
die = block.getDieArea()
half = m7.getWidth() // 2
reserved = list(range(first, die.xMax() - half + 1, 3 * pitch))
keep_out = half + m7.getSpacing()
note(f"{len(reserved)} reserved M7 tracks from {first / dbu:.3f} um every {3 * pitch / dbu:.3f} um, "
     f"kept clear {keep_out / dbu:.3f} um either side of each centre")


def on_reserved(x_low, x_high):
    """The centre of a reserved track whose keep-out the span enters, or None."""
    index = max(0, (x_low - keep_out - first) // (3 * pitch))
    for centre in reserved[index:]:
        if centre - keep_out >= x_high:
            break
        if x_low < centre + keep_out:
            return centre
    return None


grid = block.findTrackGrid(m7)
tracks = set(grid.getGridX()) if grid else set()
taken = sorted(tracks.intersection(reserved))
if taken:
    fail(f"{len(taken)} reserved M7 tracks are routing tracks of the block, the first at {taken[0] / dbu:.3f} um")
covered = set()
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    if box.getTechLayer().getName() != "M7" or box.yMin() > die.yMin() or box.yMax() < die.yMax():
        continue
    for centre in reserved:
        if box.xMin() <= centre - half and box.xMax() >= centre + half:
            covered.add(centre)
bare = [centre for centre in reserved if centre not in covered]
if bare and not routed_demanded:
    fail(f"{len(bare)} reserved M7 tracks have no obstruction, the first at {bare[0] / dbu:.3f} um")
note(f"{len(covered)} of {len(reserved)} reserved tracks carry a full-height M7 obstruction")

# Wires, vias and pins on the reserved tracks or above M7
m7_number = m7.getNumber()
hits = []
high = []


def judge(net, kind, layer, x_low, x_high, y_low):
    if layer.getNumber() > m7_number:
        high.append(f"{kind} of {net.getName()} on {layer.getName()} at ({x_low / dbu:.3f}, {y_low / dbu:.3f}) um")
    elif layer.getNumber() == m7_number:
        centre = on_reserved(x_low, x_high)
        if centre is not None:
            hits.append(f"{kind} of {net.getName()} at x {x_low / dbu:.3f} to {x_high / dbu:.3f} um, "
                        f"on the reserved track at {centre / dbu:.3f} um")


def judge_via(net, kind, via, x, y):
    top = via.getTopLayer()
    if top is None or top.getNumber() < m7_number:
        return
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None and layer.getNumber() >= m7_number:
            judge(net, kind, layer, x + box.xMin(), x + box.xMax(), y + box.yMin())


# The path iterator skips patches, and the decoder's getRect can't return its offsets to Python. A patch is opcode
# 14 in the wire's own list, with its four offsets from the current point as data there and in the next three entries.
PATCH = 14


def patches(wire):
    """Patches of a wire as (layer, x_low, x_high, y_low)."""
    offsets = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & 0x1F == PATCH:
            offsets.append([wire.getData(index + step) for step in range(4)])
    found = []
    decoded = 0
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode == odb.dbWireDecoder.RECT:
            decoded += 1
            if decoded <= len(offsets):
                x, y = decoder.getPoint()[:2]
                x_one, y_one, x_two, y_two = offsets[decoded - 1]
                found.append((decoder.getLayer(), x + min(x_one, x_two), x + max(x_one, x_two), y + min(y_one, y_two)))
        opcode = decoder.next()
    if decoded != len(offsets):
        fail(f"{wire.getNet().getName()}: {decoded} patches decoded, {len(offsets)} found in the wire's list")
    return found


routed_nets = 0
signal_nets = 0
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
for net in block.getNets():
    supply = net.getSigType() in SUPPLY
    if not supply:
        signal_nets += 1
    kind = "supply wire" if supply else "wire"
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getBlockVia() or box.getTechVia()
                x, y = box.getViaXY()
                judge_via(net, f"special via {via.getName()}", via, x, y)
            else:
                judge(net, f"special {kind}", box.getTechLayer(), box.xMin(), box.xMax(), box.yMin())
    wire = net.getWire()
    if wire is None:
        continue
    routed_nets += 0 if supply else 1
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                point = path_shape.point
                judge_via(net, f"via {via.getName()}", via, point.getX(), point.getY())
            else:
                judge(net, kind, shape.getTechLayer(), shape.xMin(), shape.xMax(), shape.yMin())
    for layer, x_low, x_high, y_low in patches(wire):
        judge(net, f"patch of a {kind}", layer, x_low, x_high, y_low)
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            judge(bterm.getNet(), "pin", box.getTechLayer(), box.xMin(), box.xMax(), box.yMin())

note(f"{routed_nets} of {signal_nets} signal nets routed")
for hit in hits[:20]:
    fail(hit)
if len(hits) > 20:
    fail(f"{len(hits)} shapes on reserved M7 tracks in all")
for shape in high[:20]:
    fail(f"{shape}, above M7")
if len(high) > 20:
    fail(f"{len(high)} shapes above M7 in all")
if routed_demanded and not routed_nets:
    fail("no routed signal wire, and the database is meant to be final")
note(f"{len(hits)} shapes on reserved tracks, {len(high)} above M7")

finish()
