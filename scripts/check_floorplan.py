"""Holds the placed design and the flow's settings to the floorplan and scan targets.

Run in openroad -python through ORFS's 'make run', which exports the flow's settings. CHECK_ODB names the placed
database, CHECK_FLOORPLAN_ODB the floorplan, SCAN_REPORT the stitcher's chain list. Exits 1 on any failure.
"""

import os
import re
import sys

import openroad
import odb

# Targets
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.02
PLACED_UTILIZATION_LIMIT = 0.70
KEEP_OUT = 2.0
CHAINS = 24
CHAIN_LIMIT = 1000
DOMAINS = ("core_clk", "mc_clk", "cfg_clk")
NOT_SCANNED = ("u_core_occ", "u_mc_occ")
TOP_LAYER = "M7"
M7_OFFSET, M7_PITCH = 0.016, 0.064

# Pin sides and layers, by interface
PINS = [
    (r"desc_", "west", "M6"),
    (r"(m2s_|bisnp_|birsp_)", "west", "M4"),
    (r"cpl_", "west", "M6"),
    (r"(hostrd_|pim_)", "east", "M4"),
    (r"(s_axil_|scan_|test_mode|core_clk|mc_clk|cfg_clk|core_rst_n|mc_rst_n|cfg_rst_n)", "south", "M5"),
]

# Macros: name pattern, the side their pins face, and the corner or edge they keep to
MACROS = [
    (r"u_desc_queue\..*u_ram_(low|high)$", "fakeram7_64x256", "east", ("west", "north")),
    (r"u_xlat\.u_ram_way01\.", "fakeram_256x128", "east", ("north",)),
    (r"u_xlat\.u_ram_way23\.", "fakeram_256x128", "west", ("north",)),
    (r"u_bank_queues\.g_macro.*\.u_ram", "fakeregfile_128x64", "west", ("east",)),
    (r"u_cpl_queue\.", "fakeram7_256x34", "east", ("west", "south")),
]
FLUSH = 2.2

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def um(value, dbu):
    return value / dbu


def plain(name):
    return name.replace("\\", "")


TECH = openroad.Tech()


def load(path):
    design = openroad.Design(TECH)
    design.readDb(path)
    return design, design.getBlock()


def utilization(block, dbu):
    core = block.getCoreArea()
    core_area = um(core.dx(), dbu) * um(core.dy(), dbu)
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area += um(master.getWidth(), dbu) * um(master.getHeight(), dbu)
    return area / core_area


def side(box, die):
    """The die edge that a pin box lies on."""
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    return "inside"


def check_utilization(floorplan_block, placed_block, dbu):
    start = utilization(floorplan_block, dbu)
    placed = utilization(placed_block, dbu)
    print(f"utilization: {start:.3f} at the floorplan, {placed:.3f} placed")
    if abs(start - UTILIZATION) > UTILIZATION_TOLERANCE:
        fail(f"starting utilization {start:.3f}, target {UTILIZATION} +- {UTILIZATION_TOLERANCE}")
    if placed > PLACED_UTILIZATION_LIMIT:
        fail(f"placed utilization {placed:.3f} above {PLACED_UTILIZATION_LIMIT}")


def macros_of(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def check_macros(block, dbu):
    core = block.getCoreArea()
    found = {}
    for inst in macros_of(block):
        name = plain(inst.getName())
        rule = [m for m in MACROS if re.search(m[0], name)]
        if len(rule) != 1:
            fail(f"macro {name} matches {len(rule)} floorplan rules")
            continue
        pattern, master, facing, edges = rule[0]
        found.setdefault(pattern, []).append(inst)
        if inst.getMaster().getName() != master:
            fail(f"macro {name} is {inst.getMaster().getName()}, expected {master}")
        box = inst.getBBox()
        pins = [iterm.getBBox() for iterm in inst.getITerms()
                if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getMTerm().getMPins()]
        sides = set()
        for pin in pins:
            if pin.xMin() <= box.xMin():
                sides.add("west")
            elif pin.xMax() >= box.xMax():
                sides.add("east")
            elif pin.yMin() <= box.yMin():
                sides.add("south")
            elif pin.yMax() >= box.yMax():
                sides.add("north")
        if sides != {facing}:
            fail(f"macro {name} ({inst.getOrient()}) has its pins {sorted(sides)}, expected {facing}")
    # each group, a stack taken whole, keeps to its corner or edge
    for pattern, master, facing, edges in MACROS:
        if pattern not in found:
            fail(f"no macro matches {pattern}")
            continue
        boxes = [inst.getBBox() for inst in found[pattern]]
        gaps = {"west": min(b.xMin() for b in boxes) - core.xMin(), "east": core.xMax() - max(b.xMax() for b in boxes),
                "south": min(b.yMin() for b in boxes) - core.yMin(), "north": core.yMax() - max(b.yMax() for b in boxes)}
        for edge in edges:
            if um(gaps[edge], dbu) > FLUSH:
                fail(f"macros {pattern} stand {um(gaps[edge], dbu):.2f} um from the core's {edge} edge")
    # the translation macros face each other across their channel
    way01 = found.get(MACROS[1][0], [])
    way23 = found.get(MACROS[2][0], [])
    if way01 and way23 and way01[0].getBBox().xMax() >= way23[0].getBBox().xMin():
        fail("translation macros are not side by side with way01 west of way23")


def check_keep_outs(block, dbu):
    halo = int(KEEP_OUT * dbu) - 1
    boxes = []
    for inst in macros_of(block):
        box = inst.getBBox()
        boxes.append((plain(inst.getName()), box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
    crowded = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for name, x0, y0, x1, y1 in boxes:
            if box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax():
                crowded += 1
                if crowded <= 10:
                    fail(f"{plain(inst.getName())} lies within {KEEP_OUT} um of macro {name}")
    intruding = 0
    for row in block.getRows():
        box = row.getBBox()
        for name, x0, y0, x1, y1 in boxes:
            if box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax():
                intruding += 1
                if intruding <= 10:
                    fail(f"row {row.getName()} reaches into the keep-out of macro {name}")
    if crowded > 10 or intruding > 10:
        fail(f"{crowded} cells and {intruding} rows in macro keep-outs in all")
    # the gaps between bank-queue macros carry the pim wires and hold no logic
    banks = sorted((inst.getBBox() for inst in macros_of(block) if "u_bank_queues" in inst.getName()),
                   key=lambda box: box.yMin())
    blockages = [b.getBBox() for b in block.getBlockages()]
    for low, high in zip(banks, banks[1:]):
        covered = [b for b in blockages if b.yMin() <= low.yMax() and b.yMax() >= high.yMin()
                   and b.xMax() >= low.xMin()]
        if not covered:
            fail(f"no placement blockage in the bank-queue gap at {um(low.yMax(), dbu):.1f} um")


def check_pins(block, dbu):
    die = block.getDieArea()
    banks = sorted((inst.getBBox() for inst in macros_of(block) if "u_bank_queues" in inst.getName()),
                   key=lambda box: box.yMin())
    descs = [inst.getBBox() for inst in macros_of(block) if "u_desc_queue" in inst.getName()]
    desc_span = (min(d.yMin() for d in descs), max(d.yMax() for d in descs)) if descs else (0, 0)
    for bterm in block.getBTerms():
        name = bterm.getName()
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            fail(f"port {name} has no pin")
            continue
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for box in boxes}
            if layers != {TOP_LAYER}:
                fail(f"supply pins of {name} are on {sorted(layers)}, expected {TOP_LAYER}")
            continue
        rule = [r for r in PINS if re.match(r[0], name)]
        if len(rule) != 1:
            fail(f"port {name} matches {len(rule)} pin rules")
            continue
        _, edge, layer = rule[0]
        box = boxes[0]
        if side(box, die) != edge or box.getTechLayer().getName() != layer:
            fail(f"port {name} is on the {side(box, die)} edge on {box.getTechLayer().getName()}, "
                 f"expected {edge} on {layer}")
        centre = (box.yMin() + box.yMax()) // 2
        if name.startswith("pim_") and not any(low.yMax() < centre < high.yMin() for low, high in zip(banks, banks[1:])):
            fail(f"port {name} is not in a gap between bank-queue macros")
        if name.startswith("desc_") and not desc_span[0] <= centre <= desc_span[1]:
            fail(f"port {name} is not beside the descriptor macros")
        if name.startswith("hostrd_") and banks and centre > banks[0].yMin():
            fail(f"port {name} is not south of the bank-queue macros")


def check_layers(block, dbu):
    settings = {key: os.environ.get(key, "") for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MAX_CLK_ROUTING_LAYER")}
    print(f"routing layers: {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}")
    if settings["MAX_ROUTING_LAYER"] != TOP_LAYER:
        fail(f"MAX_ROUTING_LAYER is '{settings['MAX_ROUTING_LAYER']}', expected {TOP_LAYER}")
    if settings["MIN_ROUTING_LAYER"] not in ("M1", "M2"):
        fail(f"MIN_ROUTING_LAYER is '{settings['MIN_ROUTING_LAYER']}'")
    if settings["MAX_CLK_ROUTING_LAYER"] not in ("", "M5", "M6", TOP_LAYER):
        fail(f"MAX_CLK_ROUTING_LAYER is '{settings['MAX_CLK_ROUTING_LAYER']}'")
    top = block.getTech().findLayer(TOP_LAYER).getRoutingLevel()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer() if not box.isVia() else None
                if layer is not None and layer.getRoutingLevel() > top:
                    fail(f"{net.getName()} has a wire on {layer.getName()}")
                    break


def reserved_tracks(block, dbu):
    die = block.getDieArea()
    step = 3 * M7_PITCH
    x = M7_OFFSET + 2 * M7_PITCH
    positions = []
    while x * dbu <= die.xMax():
        positions.append(int(round(x * dbu)))
        x += step
    return positions


def check_reserved(block, dbu):
    tech = block.getTech()
    m7 = tech.findLayer("M7")
    die = block.getDieArea()
    reserved = reserved_tracks(block, dbu)
    half = int(round(0.016 * dbu))

    grid = block.findTrackGrid(m7)
    tracks = set(grid.getGridX()) if grid else set()
    if not tracks:
        fail("no M7 tracks")
    taken = tracks.intersection(reserved)
    if taken:
        fail(f"{len(taken)} reserved M7 tracks are routing tracks of the block, the first at {um(min(taken), dbu)} um")
    own = [x for x in range(int(round(M7_OFFSET * dbu)), die.xMax(), int(round(M7_PITCH * dbu))) if x not in reserved]
    missing = [x for x in own if x not in tracks]
    if missing:
        fail(f"{len(missing)} of the block's M7 tracks are missing, the first at {um(missing[0], dbu)} um")

    covered = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer().getName() != "M7":
            continue
        if box.yMin() <= die.yMin() and box.yMax() >= die.yMax():
            for x in reserved:
                if box.xMin() <= x - half and box.xMax() >= x + half:
                    covered.add(x)
    bare = [x for x in reserved if x not in covered]
    if bare:
        fail(f"{len(bare)} reserved M7 tracks have no obstruction, the first at {um(bare[0], dbu)} um")

    def crossing(x0, x1):
        return [x for x in reserved if x0 < x + half and x - half < x1]

    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    continue
                if box.getTechLayer().getName() == "M7" and crossing(box.xMin(), box.xMax()):
                    fail(f"{net.getName()} has an M7 wire on a reserved track at {um(box.xMin(), dbu)} um")
                    break
        wire = net.getWire()
        if wire:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            path_shape = odb.dbWirePathShape()
            reported = False
            while not reported and paths.getNextPath(path):
                while paths.getNextShape(path_shape):
                    shape = path_shape.shape
                    if shape.isVia():
                        continue
                    layer = shape.getTechLayer()
                    if layer and layer.getName() == "M7" and crossing(shape.xMin(), shape.xMax()):
                        fail(f"net {net.getName()} is routed on a reserved M7 track at {um(shape.xMin(), dbu)} um")
                        reported = True
                        break
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getName() == "M7" and crossing(box.xMin(), box.xMax()):
                    fail(f"pin of {bterm.getName()} lies on a reserved M7 track")


def sole_follower(inst, domain):
    """The flop whose D pin is the only functional load of inst's QN, through buffers and inverters."""
    net = inst.findITerm("QN").getNet()
    sinks = []
    nets = [net] if net else []
    for depth in range(4):
        following = []
        for net in nets:
            for iterm in net.getITerms():
                if iterm.isOutputSignal() or iterm.getMTerm().getName() == "SI":
                    continue
                master = iterm.getInst().getMaster().getName()
                if re.match(r"(BUF|INV|HB)", master):
                    following += [o.getNet() for o in iterm.getInst().getITerms() if o.isOutputSignal() and o.getNet()]
                else:
                    sinks.append(iterm)
        nets = following
    if len(sinks) == 1 and sinks[0].getMTerm().getName() == "D":
        follower = sinks[0].getInst()
        if domain.get(follower.getName()) == domain.get(inst.getName()):
            return follower
    return None


def check_chains(design, block):
    # clock domains from the flow's constraints
    design.evalTclString(f"read_sdc {os.environ['CHECK_SDC']}")
    domain = {}
    for clock in DOMAINS:
        names = design.evalTclString(
            f"join [lmap cell [all_registers -clock [get_clocks {clock}] -cells -edge_triggered] "
            "{ [sta::sta_to_db_inst $cell] getName }] \\n")
        for name in names.split("\n"):
            if name:
                domain.setdefault(name, set()).add(clock)

    scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isSequential() and not master.isBlock() and not master.getName().startswith(("SDF", "ICG")):
            synchronizer = master.getName().startswith("DFFASRHQN") and "reset_sync" in inst.getName()
            if not synchronizer and not any(word in inst.getName() for word in NOT_SCANNED):
                fail(f"flop {plain(inst.getName())} ({master.getName()}) is not a scan flop")

    # follow each chain from its scan_in through SI pins, buffers and inverters to its scan_out
    seen = set()
    lengths = {}
    for index in range(CHAINS):
        port = block.findBTerm(f"scan_in[{index}]")
        if not port or not port.getNet():
            fail(f"scan_in[{index}] drives nothing")
            continue
        net = port.getNet()
        chain = []
        ends = None
        while net is not None and len(chain) <= CHAIN_LIMIT + 1:
            nets = [net]
            next_flop = None
            for depth in range(8):
                following = []
                for n in nets:
                    for bterm in n.getBTerms():
                        if bterm.getName().startswith("scan_out["):
                            ends = bterm.getName()
                    for iterm in n.getITerms():
                        if iterm.isOutputSignal():
                            continue
                        inst = iterm.getInst()
                        if iterm.getMTerm().getName() == "SI" and inst.getName() in scan_flops:
                            if next_flop is not None and next_flop != inst:
                                fail(f"chain {index} forks at {plain(inst.getName())}")
                            next_flop = inst
                        elif re.match(r"(BUF|INV|HB)", inst.getMaster().getName()):
                            following += [o.getNet() for o in inst.getITerms() if o.isOutputSignal() and o.getNet()]
                nets = following
            if next_flop is None:
                break
            if next_flop.getName() in seen:
                fail(f"{plain(next_flop.getName())} is on two chains")
                break
            seen.add(next_flop.getName())
            chain.append(next_flop)
            net = next_flop.findITerm("QN").getNet()
        lengths[index] = len(chain)
        if ends != f"scan_out[{index}]":
            fail(f"chain {index} ends at {ends}, expected scan_out[{index}]")
        if len(chain) > CHAIN_LIMIT:
            fail(f"chain {index} holds {len(chain)} flops, more than {CHAIN_LIMIT}")
        clocks = set()
        for inst in chain:
            clocks |= domain.get(inst.getName(), {"no clock"})
        if len(clocks) != 1:
            fail(f"chain {index} mixes {sorted(clocks)}")
        if chain and sole_follower(chain[-1], {k: tuple(v) for k, v in domain.items()}):
            fail(f"chain {index} ends on a synchronizer first stage, {plain(chain[-1].getName())}")
    unchained = scan_flops - seen
    if unchained:
        fail(f"{len(unchained)} scan flops are on no chain, such as {plain(sorted(unchained)[0])}")

    # the stitcher's report agrees with the database
    reported = {}
    for line in open(os.environ["SCAN_REPORT"]):
        fields = line.rstrip("\n").split("\t")
        if len(fields) == 5 and fields[0].isdigit():
            reported[int(fields[0])] = int(fields[4])
    if reported != lengths:
        fail(f"chain lengths in the database {lengths} differ from the report {reported}")
    print(f"scan: {len(seen)} flops in {len([n for n in lengths.values() if n])} chains, "
          f"longest {max(lengths.values(), default=0)}")


def main():
    design, placed = load(os.environ["CHECK_ODB"])
    dbu = placed.getDbUnitsPerMicron()
    floorplan_db = odb.dbDatabase.create()
    floorplan = odb.read_db(floorplan_db, os.environ["CHECK_FLOORPLAN_ODB"]).getChip().getBlock()

    check_utilization(floorplan, placed, dbu)
    check_macros(placed, dbu)
    check_keep_outs(placed, dbu)
    check_pins(placed, dbu)
    check_layers(placed, dbu)
    check_reserved(placed, dbu)
    design.evalTclString(f"source $::env(SCRIPTS_DIR)/util.tcl; source $::env(SCRIPTS_DIR)/read_liberty.tcl")
    check_chains(design, placed)

    with open(os.environ["CHECK_REPORT"], "w") as report:
        report.write(f"check_floorplan: {os.path.basename(os.environ['CHECK_ODB'])}: {len(failures)} failures\n")
        for failure in failures:
            report.write(failure + "\n")
    if failures:
        print(f"check_floorplan: {len(failures)} failures")
        sys.exit(1)
    print("check_floorplan: pass")


main()
