#!/usr/bin/env python3
# Clock controller pulse check on the final netlist with SDF at SS and FF

import argparse
import collections
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_MODELS = os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "stdcell")
KIT_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
             "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
FLOW_DONT_USE = "*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*"

CONTROLLERS = {"core": "u_core_occ", "mc": "u_mc_occ"}
PERIODS_PS = {"core": 1111, "mc": 1250}
PORTS = ["core_clk", "mc_clk", "scan_clk", "test_mode", "scan_en"]
SAMPLED_SINKS = 8
CONE_LIMIT = 200
CORNERS = ["slow", "fast"]
DELAY_SETS = ["min", "max"]
CPUS = "10"


class Failure(Exception):
    pass


def run(command, log, timeout, cpus):
    command = ["taskset", "-c", cpus] + command
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
        except subprocess.TimeoutExpired:
            raise Failure(f"{command[3]} timed out after {timeout} s, see {log}")
    return result.returncode


# Cell models
# Icarus has no conditional SDF paths and no timing checks, so every cell keeps one plain path per pin pair
# (its ifnone path where the model has one) and its delayed inputs become copies of the pins.

def read_kit_models():
    modules = {}
    primitives = {}
    for name in KIT_FILES:
        path = os.path.join(KIT_MODELS, name)
        if not os.path.exists(path):
            raise Failure(f"kit model {path} is missing")
        text = open(path).read()
        for body in re.findall(r"^primitive\b.*?^endprimitive\b", text, re.S | re.M):
            primitives.setdefault(re.match(r"primitive\s+(\w+)", body).group(1), body)
        for body in re.findall(r"^module\b.*?^endmodule\b", text, re.S | re.M):
            modules[re.match(r"module\s+(\w+)", body).group(1)] = body
    return modules, primitives


def model_ports(body):
    ports = {}
    for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
        for name in names.split(","):
            ports[name.strip()] = direction
    return ports


def plain_paths(body):
    match = re.match(r"(.*?specify\n)(.*?)(\s*endspecify.*)", body, re.S)
    if not match:
        return body
    head, specify, tail = match.groups()
    paths = collections.OrderedDict()
    condition = False
    for line in specify.split("\n"):
        text = line.strip()
        if text.startswith("if ("):
            condition = True
            continue
        if text.startswith("ifnone "):
            condition = False
            text = text[len("ifnone "):]
        match = re.match(r"\((?:posedge |negedge )?(\w+) => \(?(\w+)", text)
        if not match:
            condition = False
            continue
        pair = match.groups()
        if pair not in paths or (paths[pair][0] and not condition):
            paths[pair] = (condition, text)
        condition = False
    lines = [f"\t\t{text}" for _, text in paths.values()]
    ports = model_ports(body)
    copies = [f"\tassign delayed_{pin} = {pin};" for pin in re.findall(r"\bdelayed_(\w+)\b", head)
              if ports.get(pin) == "input"]
    copies = list(dict.fromkeys(copies))
    head = head.replace("\tspecify\n", "\n".join(copies) + "\n\tspecify\n") if copies else head
    return head + "\n".join(lines) + tail


def base_cell(cell):
    return re.sub(r"_ASAP7_75t_(L|SL|R)$", "_ASAP7_75t_R", cell)


def write_models(cells, modules, primitives, path):
    with open(path, "w") as output:
        output.write("// Kit cell models for the controller pulse check, made by scripts/occ_pulse.py\n")
        output.write("`timescale 1ps/1ps\n\n")
        for primitive in primitives.values():
            output.write(primitive + "\n\n")
        for cell in sorted(cells):
            base = base_cell(cell)
            if base not in modules:
                raise Failure(f"no kit model for {cell}")
            body = re.sub(r"^module\s+\w+", f"module {cell}", plain_paths(modules[base]))
            output.write("`celldefine\n" + body + "\n`endcelldefine\n\n")


# Netlist

def constant(net):
    return re.fullmatch(r"1'b[01]", net) is not None


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    body = re.search(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M)
    if not body:
        raise Failure(f"no module in {path}")
    ports = {}
    instances = {}
    assigns = []
    for statement in body.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword in ("input", "output"):
            for name in re.sub(r"^\w+\s*(\[[^\]]*\])?", "", statement).split(","):
                ports[unescape(name)] = keyword
        elif keyword in ("wire", "inout", "supply0", "supply1"):
            continue
        elif keyword == "assign":
            match = re.match(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$", statement)
            if not match:
                raise Failure(f"unparsed statement in {path}: {statement[:80]}")
            assigns.append((unescape(match.group(1)), unescape(match.group(2))))
        else:
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                raise Failure(f"unparsed statement in {path}: {statement[:80]}")
            cell, name, connections = match.groups()
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^(){}\s]*)\s*\)", connections):
                if net.strip():
                    pins[pin] = unescape(net)
            if len(pins) != len(re.findall(r"\.\w+\s*\(\s*[^)\s]", connections)):
                raise Failure(f"unparsed connection of {name} in {path}")
            instances[unescape(name)] = (cell, pins)
    return ports, instances, assigns


def connect(instances, directions):
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        if cell not in directions:
            for pin, net in pins.items():
                loads[net].append((name, pin))
            continue
        for pin, net in pins.items():
            direction = directions[cell].get(pin)
            if direction == "output":
                drivers[net] = (name, pin)
            elif direction == "input":
                loads[net].append((name, pin))
            else:
                raise Failure(f"{name} connects {pin}, which {cell} does not have")
    return drivers, loads


# Controller cone and clock tree

def cell_kind(cell):
    base = base_cell(cell)
    if not base.endswith("_ASAP7_75t_R"):
        return "macro"
    if base.startswith(("BUF", "HB")):
        return "buffer"
    if base.startswith(("INV", "CKINV")):
        return "inverter"
    if base.startswith("ICG"):
        return "gate"
    if base.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC")):
        return "flop"
    return "logic"


def controller_cone(root, instances, drivers, directions):
    kept = set()
    ports = set()
    pending = [root]
    while pending:
        name = pending.pop()
        if name in kept:
            continue
        kept.add(name)
        cell, pins = instances[name]
        for pin, net in pins.items():
            if directions[cell].get(pin) != "input":
                continue
            if net in drivers:
                pending.append(drivers[net][0])
            elif net in PORTS:
                ports.add(net)
            elif constant(net):
                continue
            else:
                raise Failure(f"{name}/{pin} is on net {net}, which has no driver in the netlist")
        if len(kept) > CONE_LIMIT:
            raise Failure(f"the fan-in of {root} passes {CONE_LIMIT} cells")
    return kept, ports


def clock_tree(root_net, instances, loads):
    parent = {}
    sinks = []
    macros = []
    others = []
    pending = [root_net]
    while pending:
        net = pending.pop()
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            kind = cell_kind(cell)
            if kind in ("buffer", "inverter") and pin == "A":
                output = pins.get("Y")
            elif kind == "gate" and pin == "CLK":
                output = pins.get("GCLK")
            elif kind == "flop" and pin == "CLK":
                sinks.append(name)
                parent[name] = net
                continue
            elif kind == "macro":
                macros.append(f"{name}/{pin}")
                continue
            else:
                others.append(f"{name}/{pin}")
                continue
            parent[name] = net
            if output:
                pending.append(output)
    return parent, sinks, macros, others


def sample(sinks, latency):
    ordered = sorted(sinks, key=lambda name: (latency[name], name))
    if len(ordered) <= SAMPLED_SINKS:
        return ordered
    step = (len(ordered) - 1) / (SAMPLED_SINKS - 1)
    return list(dict.fromkeys(ordered[round(index * step)] for index in range(SAMPLED_SINKS)))


def simple_name(name):
    return re.sub(r"\W", "_", name)


# Inputs from outside the cut are tied off: clock gates open, active-low pins high and the rest low.

def write_cut(path, kept, instances, directions, tree_nets):
    renamed = {name: simple_name(name) for name in kept}
    if len(set(renamed.values())) != len(renamed):
        raise Failure("two kept instances map to one simple name")
    nets = set(PORTS)
    lines = []
    for name in sorted(kept):
        cell, pins = instances[name]
        connections = []
        for pin, direction in directions[cell].items():
            net = pins.get(pin)
            if direction == "output":
                value = f"\\{net} " if net else ""
            elif net and constant(net):
                value = net
            elif net in tree_nets or net in PORTS:
                value = f"\\{net} "
            elif cell_kind(cell) == "gate" and pin == "ENA":
                value = "1'b1"
            else:
                value = "1'b1" if pin.endswith("N") else "1'b0"
            if value.startswith("\\"):
                nets.add(net)
            connections.append(f".{pin}({value})")
        lines.append(f"  {cell} {renamed[name]} ({', '.join(connections)});")
    with open(path, "w") as output:
        output.write("// Controllers and sampled clock tree cut from the netlist by scripts/occ_pulse.py\n")
        output.write("`timescale 1ps/1ps\n")
        output.write(f"module handaxe_pce ({', '.join(PORTS)});\n")
        output.write("".join(f"  input {port};\n" for port in PORTS))
        output.write("".join(f"  wire \\{net} ;\n" for net in sorted(nets - set(PORTS))))
        output.write("\n".join(lines) + "\nendmodule\n")
    return renamed


# SDF
# OpenSTA writes (min::max) triples with conditional paths and timing checks. Icarus reads no COND and no
# TIMINGCHECK, so the cut keeps one whole-ps value per edge. Icarus scales SDF delays wrongly unless the SDF, the
# cells and the testbench share one time unit, so all of them are in ps.

def sdf_name(text):
    return re.sub(r"\\(.)", r"\1", text)


def sdf_values(text, delay_set):
    values = []
    for triple in re.findall(r"\(([^()]*)\)", text):
        parts = triple.split(":")
        if triple.strip() == "":
            values.append(None)
        elif len(parts) == 3:
            chosen = parts[0] if delay_set == "min" else parts[2]
            if chosen.strip() == "":
                raise Failure(f"SDF triple ({triple}) has no {delay_set} value")
            values.append(round(float(chosen)))
        else:
            values.append(round(float(triple)))
    return values


def sdf_lines(path, block):
    condition = False
    for line in block.split("(TIMINGCHECK")[0].split("\n"):
        text = line.strip()
        if not text or set(text) == {")"} or text in ("(DELAY", "(ABSOLUTE"):
            continue
        if text.startswith(("(CELLTYPE ", "(INSTANCE")):
            continue
        if text.startswith("(COND "):
            condition = True
            continue
        match = re.fullmatch(r"\((IOPATH|INTERCONNECT) (\S+) (\S+) ((?:\([^()]*\)\s*)+)\)+", text)
        if not match:
            raise Failure(f"unparsed line in {path}: {text}")
        if not condition:
            yield match.groups()
        condition = False


def read_sdf(path, wanted, delay_set):
    if not os.path.exists(path):
        raise Failure(f"no SDF at {path}")
    text = open(path).read()
    if not re.search(r"^ \(TIMESCALE 1ps\)$", text, re.M):
        raise Failure(f"{path} is not in ps")
    iopaths = {}
    interconnects = {}
    for block in re.split(r"\n \(CELL\n", text)[1:]:
        instance = re.search(r"\(INSTANCE\s*([^)]*)\)", block).group(1).strip()
        if instance == "":
            for kind, source, sink, values in sdf_lines(path, block):
                sink = sdf_name(sink)
                if "/" in sink and sink.rsplit("/", 1)[0] in wanted:
                    interconnects[tuple(sink.rsplit("/", 1))] = (sdf_name(source), sdf_values(values, delay_set))
        elif sdf_name(instance) in wanted:
            paths = {}
            for kind, source, sink, values in sdf_lines(path, block):
                paths[(source, sink)] = sdf_values(values, delay_set)
            iopaths[sdf_name(instance)] = paths
    return iopaths, interconnects


def write_sdf(path, renamed, iopaths, interconnects, instances):
    def delays(values):
        return " ".join("()" if value is None else f"({value})" for value in values)

    def pin_name(text):
        if "/" not in text:
            return text
        instance, pin = text.rsplit("/", 1)
        return f"{renamed[instance]}/{pin}" if instance in renamed else None

    lines = ['(DELAYFILE', ' (SDFVERSION "3.0")', ' (DESIGN "handaxe_pce")', ' (DIVIDER /)', ' (TIMESCALE 1ps)',
             ' (CELL', '  (CELLTYPE "handaxe_pce")', '  (INSTANCE)', '  (DELAY', '   (ABSOLUTE']
    for (instance, pin), (source, values) in sorted(interconnects.items()):
        source = pin_name(source)
        if source is None or instance not in renamed:
            continue
        lines.append(f"    (INTERCONNECT {source} {renamed[instance]}/{pin} {delays(values)})")
    lines += ['   )', '  )', ' )']
    for instance, paths in sorted(iopaths.items()):
        if not paths or instance not in renamed:
            continue
        lines += [' (CELL', f'  (CELLTYPE "{instances[instance][0]}")', f'  (INSTANCE {renamed[instance]})',
                  '  (DELAY', '   (ABSOLUTE']
        for (source, sink), values in paths.items():
            lines.append(f"    (IOPATH {source} {sink} {delays(values)})")
        lines += ['   )', '  )', ' )']
    lines.append(')')
    open(path, "w").write("\n".join(lines) + "\n")


# Expected latency of each probe from the SDF, the annotation check of the bench

def path_to(sink, parent, instances, drivers):
    pins = {"buffer": "A", "inverter": "A", "gate": "CLK", "flop": "CLK"}
    steps = []
    name = sink
    while name in parent:
        net = parent[name]
        steps.append((name, pins[cell_kind(instances[name][0])], net))
        name = drivers[net][0]
    return steps


def source_path(root, pin, instances, drivers):
    steps = []
    name, net = root, instances[root][1][pin]
    while True:
        steps.append((name, pin, net))
        if net in PORTS:
            return steps, net
        if net not in drivers:
            raise Failure(f"net {net} has no driver")
        name, _ = drivers[net]
        cell, pins = instances[name]
        kind = cell_kind(cell)
        pin = {"buffer": "A", "inverter": "A", "gate": "CLK"}.get(kind)
        if pin is None:
            raise Failure(f"{name} ({cell}) sits between a clock port and its controller")
        net = pins[pin]


def latency(steps, instances, iopaths, interconnects, edge):
    total = 0
    output = {"buffer": "Y", "inverter": "Y", "gate": "GCLK", "logic": "Y"}
    for name, pin, net in reversed(steps):
        index = 0 if edge == "rise" else 1
        wire = interconnects.get((name, pin))
        if wire:
            value = wire[1][index]
            total += value or 0
        cell = instances[name][0]
        kind = cell_kind(cell)
        if kind == "flop":
            break
        if kind == "inverter":
            edge = "fall" if edge == "rise" else "rise"
        index = 0 if edge == "rise" else 1
        values = iopaths.get(name, {}).get((pin, output[kind]))
        if values is None or values[index] is None:
            raise Failure(f"no SDF delay for {name} {pin} to {output[kind]}")
        total += values[index]
    return total, edge


# Bench

def write_probes(path, probes):
    lines = [f"localparam int PROBES = {len(probes)};", "wire [PROBES-1:0] probe;"]
    for index, probe in enumerate(probes):
        lines.append(f"assign probe[{index}] = dut.{probe['signal']};")
    for key in ("domain", "pll_rise", "pll_fall", "scan_rise", "scan_fall"):
        lines.append(f"function automatic int probe_{key}(input int index);")
        lines.append("  case (index)")
        for index, probe in enumerate(probes):
            lines.append(f"    {index}: return {probe[key]};")
        lines.append("    default: return -1;")
        lines.append("  endcase")
        lines.append("endfunction")
    open(path, "w").write("\n".join(lines) + "\n")


def simulate(work, cut, models, sdf, seed, cpus):
    vvp = os.path.join(work, "tb_occ_sdf.vvp")
    compile_log = os.path.join(work, "compile.log")
    bench = os.path.join(ROOT, "tests", "occ_sdf", "tb_occ_sdf.sv")
    status = run(["iverilog", "-g2012", "-gspecify", "-ginterconnect", "-I", work,
                  "-o", vvp, "-s", "tb_occ_sdf", models, cut, bench], compile_log, 600, cpus)
    warnings = [line for line in open(compile_log) if line.strip()]
    if status or warnings:
        raise Failure(f"iverilog gave {len(warnings)} lines of warnings or errors, see {compile_log}")
    log = os.path.join(work, "simulation.log")
    status = run(["vvp", "-n", vvp, "-sdf-warn", f"+sdf={sdf}", f"+seed={seed}"], log, 1200, cpus)
    text = open(log).read()
    sdf_messages = re.findall(r"^SDF (?:WARNING|ERROR).*$", text, re.M)
    results = {}
    for index, mode, rises, expected, high, low, skew in re.findall(
            r"^PROBE (\d+) (\w+) windows (\d+) of (\d+) high (-?\d+) low (-?\d+) offset (-?\d+)$", text, re.M):
        results[(int(index), mode)] = (int(rises), int(expected), int(high), int(low), int(skew))
    errors = re.findall(r"^ERROR .*$", text, re.M)
    verdict = re.findall(r"^OCC SDF (PASS|FAIL)", text, re.M)
    return status, sdf_messages, results, errors, verdict, log


def write_sta(args, report):
    if not os.path.exists(args.odb):
        raise Failure(f"no database at {args.odb}")
    spef = args.spef
    if spef is None:
        beside = os.path.join(os.path.dirname(args.odb), "6_final.spef")
        spef = beside if os.path.basename(args.odb) == "6_final.odb" and os.path.exists(beside) else ""
    report.append(f"database {args.odb}, SPEF {spef or 'none'}")

    # The flow may rewrite its results meanwhile, so both corners read one copy.
    sta = os.path.join(args.build, "sta")
    os.makedirs(sta, exist_ok=True)
    odb = os.path.join(sta, "handaxe_pce.odb")
    shutil.copyfile(args.odb, odb)
    if spef:
        shutil.copyfile(spef, os.path.join(sta, "handaxe_pce.spef"))
        spef = os.path.join(sta, "handaxe_pce.spef")

    # config.mk takes DONT_USE_CELLS and MAKE_TRACKS from the command line only, though neither is used here.
    netlist = os.path.join(sta, "handaxe_pce.v")
    sdf = {}
    for corner in CORNERS:
        command = ["make", "--no-print-directory", "-f",
                   os.path.join(FLOW_HOME, "Makefile"),
                   f"DESIGN_CONFIG={ROOT}/flow/config.mk", f"WORK_HOME={args.build}", "NUM_CORES=1",
                   f"DONT_USE_CELLS={FLOW_DONT_USE}", f"MAKE_TRACKS={ROOT}/flow/make_tracks.tcl", "run",
                   f"RUN_SCRIPT={ROOT}/scripts/occ_pulse.tcl", f"RUN_LOG_NAME_STEM=occ_pulse_{corner}",
                   f"OCC_ODB={odb}", f"OCC_SPEF={spef}", f"OCC_CORNER={corner}", f"OCC_OUT={sta}",
                   f"OCC_NETLIST={netlist if corner == CORNERS[0] else ''}"]
        log = os.path.join(args.build, f"sta_{corner}.log")
        if run(command, log, 3600, args.cpus):
            raise Failure(f"OpenROAD failed at the {corner} corner, see {log}")
        parasitics = re.findall(r"^occ_pulse: .*$", open(log).read(), re.M)
        if not parasitics:
            raise Failure(f"no parasitics line in {log}")
        report.append(parasitics[0])
        sdf[corner] = os.path.join(sta, f"{corner}.sdf")
    return netlist, sdf


def probe_latencies(probe, instances, drivers, iopaths, interconnects):
    root = probe["root"]
    tree = path_to(probe["sink"], probe["parent"], instances, drivers) if probe["sink"] else []
    found = {}
    for source, pin, port in (("pll", "A1", f"{probe['domain']}_clk"), ("scan", "B1", "scan_clk")):
        steps, reached = source_path(root, pin, instances, drivers)
        if reached != port:
            raise Failure(f"{root}/{pin} is fed from {reached}, not {port}")
        for edge in ("rise", "fall"):
            total, arriving = latency(tree + steps, instances, iopaths, interconnects, edge)
            if arriving != edge:
                raise Failure(f"the clock path to {probe['name']} inverts")
            found[f"{source}_{edge}"] = total
    return found


def main():
    parser = argparse.ArgumentParser(description="Clock controller pulses on the final netlist with SDF")
    results = os.path.join(ROOT, "build", "flow", "results", "asap7", "handaxe_pce", "base")
    parser.add_argument("--odb", default=os.path.join(results, "6_final.odb"))
    parser.add_argument("--spef", default=None, help="routed SPEF, by default 6_final.spef beside 6_final.odb")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "occ_sdf"))
    parser.add_argument("--netlist", help="netlist to use instead of one written from the database")
    parser.add_argument("--sdf-slow", help="SS SDF to use with --netlist")
    parser.add_argument("--sdf-fast", help="FF SDF to use with --netlist")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cpus", default=CPUS, help="CPU list for taskset")
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)
    report = []

    # Netlist and SDF
    if args.netlist:
        if not (args.sdf_slow and args.sdf_fast):
            raise Failure("--netlist needs --sdf-slow and --sdf-fast")
        netlist, sdf = args.netlist, {"slow": args.sdf_slow, "fast": args.sdf_fast}
        report.append(f"netlist {netlist}, SDF {sdf['slow']} and {sdf['fast']}")
    else:
        netlist, sdf = write_sta(args, report)

    modules, primitives = read_kit_models()
    ports, instances, assigns = read_netlist(netlist)
    for port in PORTS:
        if ports.get(port) != "input":
            raise Failure(f"{netlist} has no input port {port}")
    directions = {}
    for cell in {cell for cell, _ in instances.values()}:
        if base_cell(cell) in modules:
            directions[cell] = model_ports(modules[base_cell(cell)])
    drivers, loads = connect(instances, directions)

    # Controller cones and clock trees
    cones = {}
    trees = {}
    visited = set()
    for domain, prefix in CONTROLLERS.items():
        root = f"{prefix}.u_mux.u_and_or"
        if root not in instances:
            raise Failure(f"no controller output cell {root} in {netlist}")
        cones[domain] = controller_cone(root, instances, drivers, directions)
        output_net = instances[root][1]["Y"]
        trees[domain] = clock_tree(output_net, instances, loads)
        visited |= set(trees[domain][0].values()) | {output_net}
        visited |= {net for name in cones[domain][0] for net in instances[name][1].values()}
        if not trees[domain][1]:
            raise Failure(f"{prefix} clocks no flop")

    # An assign would hide part of a clock path from the cut.
    for target, source in assigns:
        if source in visited or target in visited:
            raise Failure(f"assign {target} = {source} is on a controller clock path")

    # Latency of every flop from the SDF, at each corner and delay set
    everything = set().union(*(cone for cone, _ in cones.values()), *(tree[0] for tree in trees.values()))
    delays = {}
    latencies = {}
    for corner in CORNERS:
        for delay_set in DELAY_SETS:
            iopaths, interconnects = read_sdf(sdf[corner], everything, delay_set)
            delays[(corner, delay_set)] = (iopaths, interconnects)
            for domain, prefix in CONTROLLERS.items():
                parent, sinks, _, _ = trees[domain]
                root = f"{prefix}.u_mux.u_and_or"
                found = {}
                for sink in sinks:
                    probe = {"domain": domain, "name": sink, "root": root, "sink": sink, "parent": parent}
                    times = probe_latencies(probe, instances, drivers, iopaths, interconnects)
                    found[sink] = (times["pll_rise"], times["pll_fall"])
                latencies[(domain, corner, delay_set)] = found

    # Sampled flops: the earliest and latest at SS, the widest and narrowest high phase at every corner and delay
    # set, and the rest spread over the SS latency
    kept = set()
    tree_nets = set()
    probes = []
    for domain, prefix in CONTROLLERS.items():
        root = f"{prefix}.u_mux.u_and_or"
        cone, reached = cones[domain]
        parent, sinks, macros, others = trees[domain]
        kept |= cone
        tree_nets.add(instances[root][1]["Y"])
        slow = latencies[(domain, "slow", "max")]
        chosen = [min(sinks, key=lambda sink: (slow[sink][0], sink)), max(sinks, key=lambda sink: (slow[sink][0], sink))]
        for corner in CORNERS:
            for delay_set in DELAY_SETS:
                found = latencies[(domain, corner, delay_set)]
                chosen.append(min(sinks, key=lambda sink: (found[sink][1] - found[sink][0], sink)))
                chosen.append(max(sinks, key=lambda sink: (found[sink][1] - found[sink][0], sink)))
        chosen = list(dict.fromkeys(chosen + sample(sinks, {sink: slow[sink][0] for sink in sinks})))
        for sink in chosen:
            name = sink
            while name in parent:
                kept.add(name)
                tree_nets.add(parent[name])
                name = drivers[parent[name]][0]
        report.append(f"{prefix}: {len(cone)} cells in the controller cone, ports {', '.join(sorted(reached))}, "
                      f"{len(sinks)} flops in the tree, SS latency {min(rise for rise, _ in slow.values())} to "
                      f"{max(rise for rise, _ in slow.values())} ps, {len(chosen)} flops sampled")
        masters = sorted({instances[pin.rsplit("/", 1)[0]][0] for pin in macros})
        report.append(f"  {len(macros)} clock pins of cells without a kit model, not simulated: {', '.join(masters)}")
        listed = "".join(f", {pin}" for pin in others[:5])
        report.append(f"  {len(others)} other loads of the tree, not followed{listed}")
        probes.append({"domain": domain, "name": f"{prefix} output", "root": root, "sink": None})
        for sink in chosen:
            tree = path_to(sink, parent, instances, drivers)
            gates = sum(cell_kind(instances[name][0]) == "gate" for name, _, _ in tree)
            probes.append({"domain": domain, "name": f"{sink}/CLK", "root": root, "sink": sink, "parent": parent,
                           "note": f"{len(tree) - 1} cells after the controller, {gates} clock gates"})
    for name in kept:
        for pin, net in instances[name][1].items():
            if directions[instances[name][0]].get(pin) == "output" or net in PORTS:
                tree_nets.add(net)

    # Cut netlist and cell models
    cut = os.path.join(args.build, "cut.v")
    models = os.path.join(args.build, "cells.v")
    renamed = write_cut(cut, kept, instances, directions, tree_nets)
    write_models({instances[name][0] for name in kept}, modules, primitives, models)
    report.append(f"cut: {len(kept)} cells of {len(instances)}, {len(probes)} probes")
    for index, probe in enumerate(probes):
        report.append(f"  probe {index}: {probe['name']}" + (f", {probe['note']}" if "note" in probe else ""))

    # Simulations
    failures = []
    table = []
    for corner in CORNERS:
        for delay_set in DELAY_SETS:
            label = f"{corner} {delay_set}"
            work = os.path.join(args.build, f"{corner}_{delay_set}")
            os.makedirs(work, exist_ok=True)
            iopaths, interconnects = delays[(corner, delay_set)]
            unannotated = sorted(name for name in kept
                                 if name not in iopaths and not base_cell(instances[name][0]).startswith("TIE"))
            if unannotated:
                failures.append(f"{label}: {len(unannotated)} cells without SDF, first {unannotated[0]}")
            filtered = os.path.join(work, "cut.sdf")
            write_sdf(filtered, renamed, iopaths, interconnects, instances)
            entries = []
            for probe in probes:
                signal = f"{renamed[probe['sink']]}.CLK" if probe["sink"] else f"{renamed[probe['root']]}.Y"
                entry = {"domain": list(CONTROLLERS).index(probe["domain"]), "signal": signal}
                entry.update(probe_latencies(probe, instances, drivers, iopaths, interconnects))
                entries.append(entry)
            write_probes(os.path.join(work, "probes.svh"), entries)
            status, messages, results, errors, verdict, log = simulate(work, cut, models, filtered, args.seed,
                                                                       args.cpus)
            if status or verdict != ["PASS"]:
                outcome = f"verdict {' '.join(verdict)}" if verdict else "no verdict"
                failures.append(f"{label}: testbench {outcome}, exit status {status}, see {log}")
            if messages:
                failures.append(f"{label}: {len(messages)} SDF warnings or errors, first: {messages[0]}")
            for error in errors[:10]:
                failures.append(f"{label}: {error}")
            for domain, prefix in CONTROLLERS.items():
                indices = [index for index, probe in enumerate(probes) if probe["domain"] == domain]
                row = [prefix, corner, delay_set]
                for mode in ("capture", "func", "shift"):
                    found = [results.get((index, mode)) for index in indices]
                    if None in found:
                        failures.append(f"{label}: no {mode} result for a {prefix} probe")
                        row += ["-"] if mode == "func" else ["-", "-", "-"]
                        continue
                    row.append(",".join(sorted({f"{good}/{windows}" for good, windows, _, _, _ in found})))
                    if mode != "func":
                        row.append(str(min(high for _, _, high, _, _ in found)))
                        row.append(str(min(low for _, _, _, low, _ in found)))
                stretch = [fall - rise for rise, fall in latencies[(domain, corner, delay_set)].values()]
                period = PERIODS_PS[domain]
                row.append(str(period // 2 + min(stretch)))
                row.append(str(period - period // 2 - max(stretch)))
                rises = [entries[index]["pll_rise"] for index in indices]
                row.append(f"{min(rises)}-{max(rises)}")
                table.append(row)

    # Report
    heading = ["controller", "corner", "delays", "capture", "high", "low", "func", "shift", "high", "low",
               "all high", "all low", "latency"]
    widths = [max(len(str(row[column])) for row in table + [heading]) for column in range(len(heading))]
    report.append("Windows with the expected rising edges at every probe of a controller, of all windows, and the")
    report.append("narrowest high and low phase at the probes (ps). 'all' gives the narrowest phases over every flop of")
    report.append("the tree from the SDF path delays. Latency is from the PLL clock port to the probes (ps).")
    for row in [heading] + table:
        report.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    report += [f"FAIL {failure}" for failure in failures]
    report.append("occ_pulse: " + ("FAIL" if failures else "PASS"))
    text = "\n".join(report) + "\n"
    open(os.path.join(args.build, "report.txt"), "w").write(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"occ_pulse: FAIL {failure}")
        sys.exit(1)
