#!/usr/bin/env python3
# Scan shift simulation of a handaxe_pce netlist against its chain report

import argparse
import glob
import gzip
import os
import random
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class CheckError(Exception):
    pass


# Chain report

def read_chains(path):
    chains = {}
    flops = {}
    section = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if fields == ["chain", "domain", "scan_in", "scan_out", "flops"]:
                section = "chains"
                continue
            if fields == ["chain", "position", "flop"]:
                section = "flops"
                continue
            if section == "chains" and len(fields) == 5 and fields[0].isdigit() and fields[4].isdigit():
                index = int(fields[0])
                if index in chains:
                    raise CheckError(f"{path}:{number}: chain {index} listed twice")
                chains[index] = {"domain": fields[1], "scan_in": fields[2], "scan_out": fields[3],
                                 "length": int(fields[4])}
                flops[index] = []
                continue
            if section == "flops" and len(fields) == 3 and fields[0].isdigit() and fields[1].isdigit():
                index = int(fields[0])
                if index not in chains:
                    raise CheckError(f"{path}:{number}: flop of unlisted chain {index}")
                if int(fields[1]) != len(flops[index]):
                    raise CheckError(f"{path}:{number}: chain {index} position {fields[1]} out of order")
                # The report gives database names, with brackets escaped.
                flops[index].append(re.sub(r"\\(.)", r"\1", fields[2]))
                continue
            raise CheckError(f"{path}:{number}: line not understood: {line!r}")
    if not chains:
        raise CheckError(f"{path}: no chain table")
    for index, chain in chains.items():
        chain["flops"] = flops[index]
    return chains


# Netlist

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bhdoBHDO][0-9a-fA-FxzXZ_]+)|(\d+)|(\S)")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("constant", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


def read_netlist(path, top):
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    position = 0

    def take(kind=None, value=None):
        nonlocal position
        if position >= len(stream):
            raise CheckError(f"{path}: unexpected end")
        token = stream[position]
        if (kind and token[0] != kind) or (value and token[1] != value):
            raise CheckError(f"{path}: expected {value or kind}, found {token[1]!r}")
        position += 1
        return token[1]

    def peek():
        return stream[position][1] if position < len(stream) else None

    def net():
        if peek() == "{":
            take()
            items = net()
            while peek() == ",":
                take()
                items += net()
            take("symbol", "}")
            return items
        kind, value = stream[position]
        take()
        if kind == "constant":
            return [value]
        if peek() == "[":
            take()
            value = f"{value}[{take('number')}]"
            take("symbol", "]")
        return [value]

    ports = {}
    instances = []
    found = False
    while position < len(stream):
        if take() != "module":
            continue
        name = take("name")
        while take() != ";":
            pass
        if name != top:
            while take() != "endmodule":
                pass
            continue
        found = True
        while peek() != "endmodule":
            word = take("name")
            if word in ("input", "output", "inout", "wire"):
                width = None
                if peek() == "[":
                    take()
                    high = int(take("number"))
                    take("symbol", ":")
                    low = int(take("number"))
                    take("symbol", "]")
                    width = (high, low)
                names = [take("name")]
                while peek() == ",":
                    take()
                    names.append(take("name"))
                take("symbol", ";")
                if word != "wire":
                    for port in names:
                        if width:
                            for bit in range(min(width), max(width) + 1):
                                ports[f"{port}[{bit}]"] = word
                        else:
                            ports[port] = word
                continue
            if word == "assign":
                raise CheckError(f"{path}: assign statements are not read (near {peek()!r})")
            cell = word
            instance = take("name")
            take("symbol", "(")
            pins = {}
            while peek() != ")":
                take("symbol", ".")
                pin = take("name")
                take("symbol", "(")
                if peek() == ")":
                    take()
                else:
                    bits = net()
                    take("symbol", ")")
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for offset, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                if peek() == ",":
                    take()
            take("symbol", ")")
            take("symbol", ";")
            instances.append((cell, instance, pins))
        take()
    if not found:
        raise CheckError(f"{path}: no module {top}")
    return ports, instances


# Cell models from the kit's Liberty

class Expression:
    """Liberty boolean function to Verilog"""

    def __init__(self, text):
        self.items = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]|\S", text)
        self.position = 0
        self.names = set()
        self.verilog = self.either()
        if self.position != len(self.items):
            raise CheckError(f"function {text!r} not understood")

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def either(self):
        terms = [self.both()]
        while self.peek() in ("+", "|"):
            self.position += 1
            terms.append(self.both())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def both(self):
        factors = [self.exclusive()]
        while self.peek() is not None and self.peek() not in ("+", "|", ")"):
            if self.peek() in ("*", "&"):
                self.position += 1
            factors.append(self.exclusive())
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def exclusive(self):
        factors = [self.unary()]
        while self.peek() == "^":
            self.position += 1
            factors.append(self.unary())
        return factors[0] if len(factors) == 1 else "(" + " ^ ".join(factors) + ")"

    def unary(self):
        item = self.peek()
        if item == "!":
            self.position += 1
            return f"(~{self.unary()})"
        if item == "(":
            self.position += 1
            inner = self.either()
            if self.peek() != ")":
                raise CheckError("unbalanced parentheses in a Liberty function")
            self.position += 1
            value = inner
        elif item in ("0", "1"):
            self.position += 1
            value = f"1'b{item}"
        elif item and re.match(r"[A-Za-z_]", item):
            self.position += 1
            self.names.add(item)
            value = item
        else:
            raise CheckError(f"unexpected {item!r} in a Liberty function")
        while self.peek() == "'":
            self.position += 1
            value = f"(~{value})"
        return value


LIBERTY_GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
LIBERTY_ATTRIBUTE = re.compile(r"^\s*(direction|function|next_state|clocked_on|clear|preset|clear_preset_var1"
                               r"|clear_preset_var2|enable|data_in|clock_gating_integrated_cell|state_function)"
                               r"\s*:\s*\"?([^\";]*)\"?\s*;")


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        # Groups open at each depth, with the record that an attribute at the next depth belongs to
        stack = []
        with opener(path, "rt") as liberty:
            for line in liberty:
                opened = line.count("{")
                closed = line.count("}")
                group = LIBERTY_GROUP.match(line) if opened else None
                if group:
                    kind, argument = group.group(1), group.group(2).strip().strip('"')
                    parent = stack[-1][1] if stack else None
                    record = None
                    if kind == "cell" and argument in wanted and argument not in cells:
                        record = cells[argument] = {"pins": {}, "ff": None, "latch": None, "gate": None,
                                                    "file": path}
                    elif parent is not None and "pins" in parent:
                        if kind == "pin":
                            record = parent["pins"].setdefault(argument, {})
                        elif kind in ("ff", "latch"):
                            record = parent[kind] = {"variables": [item.strip() for item in argument.split(",")]}
                        elif kind in ("bus", "bundle") or (kind == "statetable" and not parent["gate"]):
                            raise CheckError(f"{path}: {kind} in {argument or 'a used cell'} is not modelled")
                    stack.append((kind, record))
                    opened -= 1
                elif stack and stack[-1][1] is not None and ":" in line:
                    attribute = LIBERTY_ATTRIBUTE.match(line)
                    if attribute:
                        key = "gate" if attribute.group(1) == "clock_gating_integrated_cell" else attribute.group(1)
                        stack[-1][1][key] = attribute.group(2).strip()
                for _ in range(opened):
                    stack.append((None, None))
                for _ in range(closed):
                    if not stack:
                        raise CheckError(f"{path}: unbalanced braces")
                    stack.pop()
    return cells


def state_value(code, variable):
    return {"L": "1'b0", "H": "1'b1", "X": "1'bx", "N": variable}.get(code, "1'bx")


def cell_model(name, cell):
    inputs = sorted(pin for pin, data in cell["pins"].items() if data.get("direction") == "input")
    outputs = sorted(pin for pin, data in cell["pins"].items() if data.get("direction") == "output")
    lines = [f"module {name} ({', '.join(inputs + outputs)});" if inputs + outputs else f"module {name};"]
    for pin in inputs:
        lines.append(f"  input {pin};")
    for pin in outputs:
        lines.append(f"  output {pin};")

    if cell["gate"]:
        # Latch open while CLK is low, then gated by CLK
        if cell["gate"] != "latch_posedge_precontrol":
            raise CheckError(f"{name}: clock gate type {cell['gate']} is not modelled")
        enable = [pin for pin in inputs if pin != "CLK"]
        lines.append("  reg IQ;")
        lines.append(f"  always @(*) if (!CLK) IQ = {' | '.join(enable)};")
    elif cell["ff"]:
        flop = cell["ff"]
        state, inverse = flop["variables"]
        clock = Expression(flop["clocked_on"]).verilog
        data = Expression(flop["next_state"]).verilog
        lines.append(f"  reg {state}, {inverse};")
        lines.append(f"  wire clock_edge = {clock};")
        events = ["posedge clock_edge"]
        for control in ("clear", "preset"):
            if control in flop:
                lines.append(f"  wire {control} = {Expression(flop[control]).verilog};")
                events.append(f"posedge {control}")
        lines.append(f"  always @({' or '.join(events)}) begin")
        if "clear" in flop and "preset" in flop:
            lines.append("    if (clear && preset) begin")
            lines.append(f"      {state} <= {state_value(flop.get('clear_preset_var1'), state)};")
            lines.append(f"      {inverse} <= {state_value(flop.get('clear_preset_var2'), inverse)};")
            lines.append("    end else")
        if "clear" in flop:
            lines.append(f"    if (clear) begin {state} <= 1'b0; {inverse} <= 1'b1; end else")
        if "preset" in flop:
            lines.append(f"    if (preset) begin {state} <= 1'b1; {inverse} <= 1'b0; end else")
        lines.append(f"    begin {state} <= {data}; {inverse} <= ~({data}); end")
        lines.append("  end")
    elif cell["latch"]:
        latch = cell["latch"]
        state, inverse = latch["variables"]
        lines.append(f"  reg {state}, {inverse};")
        lines.append(f"  always @(*) if ({Expression(latch['enable']).verilog}) begin"
                     f" {state} = {Expression(latch['data_in']).verilog}; {inverse} = ~{state}; end")

    for pin in outputs:
        function = cell["pins"][pin].get("function") or cell["pins"][pin].get("state_function")
        if not function:
            raise CheckError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {Expression(function).verilog};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def macro_ports(paths):
    ports = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        module = re.search(r"\bmodule\s+(\w+)", text)
        if not module:
            continue
        directions = ports.setdefault(module.group(1), {})
        for direction, high, low, name in re.findall(
                r"\b(input|output)\s+(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", text):
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    directions[f"{name}[{bit}]"] = direction
            else:
                directions[name] = direction
    return ports


# Structure of every chain

def check_structure(chains, ports, instances, directions, functions, scan_cells, limit):
    failures = []
    driver = {}
    cell_of = {}
    pins_of = {}
    for port, direction in ports.items():
        if direction == "input":
            driver[port] = ("port", port, None)
    for cell, instance, pins in instances:
        cell_of[instance] = cell
        pins_of[instance] = pins
        for pin, net in pins.items():
            if directions.get(cell, {}).get(pin) == "output":
                if net in driver:
                    failures.append(f"net {net} has two drivers")
                driver[net] = ("pin", instance, pin)

    def source(net):
        """Driver of net through buffers and inverters, with the count of inversions"""
        inversions = 0
        for _ in range(64):
            if net not in driver:
                return None, inversions
            kind, instance, pin = driver[net]
            if kind == "port":
                return ("port", instance), inversions
            function = functions.get(cell_of[instance], {}).get(pin, "")
            inputs = [name for name, direction in directions[cell_of[instance]].items() if direction == "input"]
            if len(inputs) == 1 and function in (inputs[0], f"!{inputs[0]}", f"{inputs[0]}'"):
                inversions += function != inputs[0]
                net = pins_of[instance].get(inputs[0])
                continue
            return ("pin", instance, pin), inversions
        return None, inversions

    chained = {}
    for index, chain in sorted(chains.items()):
        names = chain["flops"]
        label = f"chain {index}"
        if len(names) != chain["length"]:
            failures.append(f"{label}: {chain['length']} flops in the table, {len(names)} listed")
        if len(names) > limit:
            failures.append(f"{label}: {len(names)} flops, more than {limit}")
        for port, direction in ((chain["scan_in"], "input"), (chain["scan_out"], "output")):
            if ports.get(port) != direction:
                failures.append(f"{label}: no {direction} port {port}")
        previous = ("port", chain["scan_in"])
        for position, name in enumerate(names):
            if name in chained:
                failures.append(f"{label}: {name} is also in chain {chained[name]}")
            chained[name] = index
            if name not in cell_of:
                failures.append(f"{label}: {name} is not in the netlist")
                previous = None
                continue
            if cell_of[name] not in scan_cells:
                failures.append(f"{label}: {name} is a {cell_of[name]}, not a scan flop")
            found, inversions = source(pins_of[name].get("SI"))
            if found != previous:
                failures.append(f"{label} position {position}: SI of {name} comes from {describe(found)},"
                                f" the report gives {describe(previous)}")
            elif inversions % 2:
                failures.append(f"{label} position {position}: {inversions} inverters ahead of SI of {name}")
            enable, inversions = source(pins_of[name].get("SE"))
            if enable != ("port", "scan_en") or inversions % 2:
                failures.append(f"{label}: SE of {name} comes from {describe(enable)}")
            previous = ("pin", name, "QN")
        found, inversions = source(chain["scan_out"])
        if previous and found != previous:
            failures.append(f"{label}: {chain['scan_out']} comes from {describe(found)},"
                            f" the report gives {describe(previous)}")
        elif inversions % 2:
            failures.append(f"{label}: {inversions} inverters ahead of {chain['scan_out']}")

    unchained = [instance for cell, instance, pins in instances if cell in scan_cells and instance not in chained]
    for instance in unchained[:20]:
        failures.append(f"scan flop {instance} is in no chain")
    if len(unchained) > 20:
        failures.append(f"{len(unchained)} scan flops in no chain in all")
    return failures


def describe(found):
    if found is None:
        return "nothing"
    if found[0] == "port":
        return f"port {found[1]}"
    return f"{found[1]}/{found[2]}"


# Shift simulation

def simulate(chains, build, netlist, models, macros, cycles, seed, timeout):
    width = 1 + max(port_bit(chain["scan_in"]) for chain in chains.values())
    generator = random.Random(seed)
    patterns = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    pattern_file = os.path.join(build, "scan_patterns.txt")
    with open(pattern_file, "w") as handle:
        for pattern in patterns:
            handle.write("".join(str(bit) for bit in reversed(pattern)) + "\n")

    program = os.path.join(build, "scan_shift.vvp")
    output_file = os.path.join(build, "scan_out.txt")
    if os.path.exists(output_file):
        os.remove(output_file)
    command = ["iverilog", "-g2012", "-o", program, "-s", "tb_scan_shift",
               f"-Ptb_scan_shift.CHAINS={width}", f"-Ptb_scan_shift.CYCLES={cycles}",
               os.path.join(ROOT, "tests", "scan", "tb_scan_shift.sv"), models, *macros, netlist]
    started = time.time()
    run(command, os.path.join(build, "iverilog.log"), timeout)
    compiled = time.time()
    run(["vvp", "-n", program, f"+patterns={pattern_file}", f"+scan_out={output_file}"],
        os.path.join(build, "vvp.log"), timeout)
    finished = time.time()
    print(f"iverilog {compiled - started:.0f} s, vvp {finished - compiled:.0f} s for {cycles} shift cycles")

    if not os.path.exists(output_file):
        raise CheckError("the simulation wrote no scan_out samples")
    with open(output_file) as handle:
        samples = [line.strip() for line in handle if line.strip()]
    if len(samples) != cycles or any(len(sample) != width for sample in samples):
        raise CheckError(f"{output_file}: {len(samples)} samples of {cycles}, or of the wrong width")

    results = []
    failures = []
    for index, chain in sorted(chains.items()):
        bit = port_bit(chain["scan_out"])
        source_bit = port_bit(chain["scan_in"])
        length = chain["length"]
        inversion = length % 2
        column = [sample[width - 1 - bit].lower() for sample in samples]
        first_known = next((cycle + 1 for cycle, value in enumerate(column) if value in "01"), None)
        mismatches = 0
        for cycle, value in enumerate(column):
            shifted = cycle + 1 - length
            if shifted < 0:
                continue
            if value != str(patterns[shifted][source_bit] ^ inversion):
                mismatches += 1
        compared = max(0, cycles + 1 - length)
        passed = first_known == length and mismatches == 0 and compared > 0
        results.append((index, chain["domain"], length, "inverted" if inversion else "none", first_known,
                        compared, mismatches, passed))
        if not passed:
            failures.append(f"chain {index}: scan_out first known after {first_known} shifts against {length} flops,"
                            f" {mismatches} of {compared} bits differ")
    return results, failures


def port_bit(port):
    match = re.fullmatch(r"\w+\[(\d+)\]", port)
    if not match:
        raise CheckError(f"port {port} is not a bit of a bus")
    return int(match.group(1))


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} ran past {timeout} s")
    if result.returncode:
        with open(log) as handle:
            tail = handle.read()[-2000:]
        raise CheckError(f"{command[0]} failed ({log}):\n{tail}")


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain")
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "scan"))
    parser.add_argument("--top", default="handaxe_pce")
    parser.add_argument("--limit", type=int, default=1000)
    parser.add_argument("--extra", type=int, default=256, help="shift cycles beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--liberty", nargs="*", help="Liberty files with the cells' functions")
    arguments = parser.parse_args()
    os.makedirs(arguments.build, exist_ok=True)

    try:
        chains = read_chains(arguments.chains)
        ports, instances = read_netlist(arguments.netlist, arguments.top)

        # Models of the cells in use
        macros = sorted(glob.glob(os.path.join(ROOT, "macros", "*.sv")))
        macro_directions = macro_ports(macros)
        used = {cell for cell, instance, pins in instances}
        liberty = arguments.liberty
        if not liberty:
            platform = os.environ.get("PLATFORM_DIR") or os.path.join(
                os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
            liberty = sorted(glob.glob(os.path.join(platform, "lib", "NLDM", "asap7sc7p5t_*_TT_*.lib*")))
        if not liberty:
            raise CheckError("no Liberty files found")
        cells = read_liberty(liberty, used - set(macro_directions))
        models = []
        directions = {name: dict(ports) for name, ports in macro_directions.items()}
        functions = {}
        for name in sorted(used - set(macro_directions)):
            if name not in cells:
                # Physical cells (taps, fillers) are in the netlist without connections.
                if any(pins for cell, instance, pins in instances if cell == name):
                    raise CheckError(f"no model for {name}, which has connections")
                models.append(f"module {name};\nendmodule\n")
                directions[name] = {}
                continue
            models.append(cell_model(name, cells[name]))
            directions[name] = {pin: data.get("direction") for pin, data in cells[name]["pins"].items()}
            functions[name] = {pin: data.get("function", "").replace(" ", "")
                               for pin, data in cells[name]["pins"].items()}
        scan_cells = {name for name, cell in cells.items()
                      if cell["ff"] and {"SI", "SE"} <= set(cell["pins"])}
        model_file = os.path.join(arguments.build, "cell_models.v")
        with open(model_file, "w") as handle:
            handle.write("// Written by scripts/scan_shift.py from the kit's Liberty functions\n")
            handle.writelines(models)

        # Structure
        failures = check_structure(chains, ports, instances, directions, functions, scan_cells, arguments.limit)
        scan_count = sum(1 for cell, instance, pins in instances if cell in scan_cells)
        print(f"{arguments.netlist}: {len(instances)} instances, {scan_count} scan flops,"
              f" {len(chains)} chains in {arguments.chains}")
        for failure in failures[:40]:
            print(f"FAIL {failure}")
        if len(failures) > 40:
            print(f"FAIL {len(failures) - 40} more structural failures")

        # Shift
        cycles = max(chain["length"] for chain in chains.values()) + arguments.extra
        results, shift_failures = simulate(chains, arguments.build, arguments.netlist, model_file, macros, cycles,
                                           arguments.seed, arguments.timeout)
    except (CheckError, OSError) as error:
        print(f"FAIL {error}")
        print("SCAN SHIFT FAIL")
        return 1

    print("chain  domain    flops  inversion  first out  bits compared  mismatches  result")
    for index, domain, length, inversion, first_known, compared, mismatches, passed in results:
        print(f"{index:5}  {domain:8}  {length:5}  {inversion:9}  {first_known or '-':>9}  {compared:13}"
              f"  {mismatches:10}  {'pass' if passed else 'FAIL'}")
    for failure in shift_failures:
        print(f"FAIL {failure}")
    failed = bool(failures or shift_failures)
    print(f"SCAN SHIFT {'FAIL' if failed else 'PASS'}: {len(chains)} chains, longest"
          f" {max(chain['length'] for chain in chains.values())} flops")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
