#!/usr/bin/env python3
"""Four-state reset run of handaxe_pce on Icarus, on the RTL or on a netlist."""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = "tb/pce_xcheck_tb.sv"
BENCH_TOP = "pce_xcheck_tb"
CONTROL = re.compile(r"(valid|ready|req|ack)$|credit|flush")
KIT_FLAVOURS = ("L", "SL")


def fail(reasons):
    for reason in reasons:
        print(f"xcheck: {reason}")
    print("xcheck FAIL")
    sys.exit(1)


def rtl_outputs(design, swaps):
    top = design["top"]
    for name in design["files"]:
        text = (ROOT / swaps.get(name, name)).read_text()
        if re.search(rf"^\s*module\s+{top}\b", text, re.M):
            ports = re.findall(r"^\s*output\s+(?:logic|wire|reg)?\s*(\[[^\]]*\])?\s*(\w+)", text, re.M)
            return {port for width, port in ports if not width and CONTROL.search(port)}
    return set()


# One-bit outputs in the port tables of the interface document
def document_outputs():
    text = (ROOT / "doc/interface.rst").read_text()
    ports = re.findall(r"^(\w+)\s+out\s+1\s", text, re.M)
    return {port for port in ports if CONTROL.search(port)}


# The kit models every cell in its R flavour only. The L and SL cells of a netlist get copies of those modules
# under their own names, while the primitives stay in the kit's files.
def flavoured_cells(kit_files, build):
    copies = []
    for flavour in KIT_FLAVOURS:
        blocks = []
        for path in kit_files:
            for block in re.findall(r"^module\s+\w+_ASAP7_75t_R\b.*?^endmodule", path.read_text(), re.M | re.S):
                blocks.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", block, count=1))
        if not blocks:
            fail([f"no cell modules found in {kit_files[0].parent}"])
        copy = build / f"cells_{flavour}.v"
        copy.write_text("`timescale 1ns/10ps\n`celldefine\n" + "\n\n".join(blocks) + "\n`endcelldefine\n")
        copies.append(copy)
    return copies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, help="simulate this netlist instead of the RTL")
    parser.add_argument("--swap", action="append", default=[], metavar="FILE=COPY",
                        help="compile COPY in place of the design file FILE")
    parser.add_argument("--build", type=Path, help="output folder (default build/xcheck/rtl or build/xcheck/netlist)")
    parser.add_argument("--timeout", type=float, default=None, help="seconds for the simulation")
    arguments = parser.parse_args()

    os.chdir(ROOT)
    build = arguments.build or Path("build/xcheck") / ("netlist" if arguments.netlist else "rtl")
    build.mkdir(parents=True, exist_ok=True)
    timeout = arguments.timeout or (3600.0 if arguments.netlist else 300.0)
    design = json.loads(Path("design.json").read_text())

    # Expected outputs
    swaps = dict(swap.split("=", 1) for swap in arguments.swap)
    unknown = [name for name in swaps if name not in design["files"]]
    if unknown:
        fail([f"--swap names a file that design.json does not list: {name}" for name in unknown])
    missing = [copy for copy in swaps.values() if not Path(copy).is_file()]
    if missing:
        fail([f"missing source {copy}" for copy in missing])
    from_rtl = rtl_outputs(design, swaps)
    from_document = document_outputs()
    if not from_rtl:
        fail([f"no control outputs found in the ports of {design['top']}"])
    if not from_document:
        fail(["no control outputs found in the port tables of doc/interface.rst"])
    expected = from_rtl | from_document

    # Sources
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    kit_files = sorted(kit.glob("asap7sc7p5t_*.v"))
    if not kit_files:
        fail([f"no cell models in {kit}"])
    macros = [Path("macros") / f"{name}.sv" for name in design["macros"]]
    if arguments.netlist:
        sources = flavoured_cells(kit_files, build) + [arguments.netlist]
    else:
        sources = [Path(swaps.get(name, name)) for name in design["files"]]
    sources = kit_files + macros + sources + [Path(BENCH)]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        fail([f"missing source {path}" for path in missing])

    # Compile
    image = build / "xcheck.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-s", BENCH_TOP, "-o", str(image)] + [str(path) for path in sources]
    (build / "compile.cmd").write_text(" ".join(command) + "\n")
    try:
        compiled = subprocess.run(command, capture_output=True, text=True)
    except FileNotFoundError:
        fail(["iverilog is not installed"])
    (build / "compile.log").write_text(compiled.stdout + compiled.stderr)
    errors = [line for line in (compiled.stdout + compiled.stderr).splitlines() if "error" in line.lower()]
    if compiled.returncode != 0 or not image.is_file():
        fail([f"iverilog failed (exit {compiled.returncode}), see {build / 'compile.log'}"] + errors[:10])

    # Run
    command = ["vvp", "-n", str(image)]
    (build / "run.cmd").write_text(" ".join(command) + "\n")
    start = time.monotonic()
    try:
        finished = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        (build / "run.log").write_text(output)
        fail([f"simulation still running after {timeout:.0f} s, see {build / 'run.log'}"])
    seconds = time.monotonic() - start
    log = finished.stdout + finished.stderr
    (build / "run.log").write_text(log)

    # Verdict
    reasons = []
    checked = {}
    passed = False
    begun = False
    unknown_at_start = None
    summary = []
    for line in log.splitlines():
        words = line.split()
        if not words:
            continue
        if line == "XCHECK begin":
            begun = True
        elif line == "XCHECK PASS":
            passed = True
        elif words[:2] == ["XCHECK", "output"] and len(words) == 4:
            checked[words[2]] = words[3]
        elif words[:2] == ["XCHECK", "FAIL"]:
            reasons.append(line)
        elif line.startswith("XCHECK unknown at start "):
            unknown_at_start = int(words[4])
            summary.append(line)
        elif words[:2] in (["XCHECK", "high"], ["XCHECK", "traffic"], ["XCHECK", "time"]):
            summary.append(line)
        elif re.match(r"^\S+:\d+: \$finish called at \d+", line):
            pass
        else:
            reasons.append(f"unparsed line in the simulation log: {line}")
    if finished.returncode != 0:
        reasons.append(f"vvp exit {finished.returncode}")
    if not begun:
        reasons.append("the bench never started")
    if not unknown_at_start:
        reasons.append("no control output was unknown before the first clock edge, so the start was not four-state")
    for port in sorted(expected - set(checked)):
        reasons.append(f"control output {port} is not checked by the bench")
    for port in sorted(set(checked) - from_rtl):
        reasons.append(f"the bench checks {port}, which is not a control output of {design['top']}")
    if not passed and not reasons:
        reasons.append("no XCHECK PASS line")

    print(f"xcheck: {'netlist ' + str(arguments.netlist) if arguments.netlist else 'RTL'}, "
          f"log {build / 'run.log'}, simulation {seconds:.1f} s")
    print(f"xcheck: {len(checked)} control outputs checked: "
          + ", ".join(f"{port} ({clock})" for port, clock in checked.items()))
    for line in summary:
        print(f"xcheck: {line[len('XCHECK '):]}")
    if reasons or not passed:
        fail(reasons)
    print("xcheck PASS")


if __name__ == "__main__":
    main()
