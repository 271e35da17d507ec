#!/usr/bin/env python3
"""Floorplan geometry for handaxe_pce, from the synthesized area and the macros' LEF sizes."""

import argparse
import json
import math
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# Targets
UTILIZATION = 0.52
# 19,752 um2 at the RTL freeze at 52%, 1.25 times as tall as wide with the margins
FREEZE_CORE = (174.096, 218.16)
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
MARGIN = 1.08
# Macro origins on the M4 track grid and the rows: fakeram pins then sit on M4 tracks.
MACRO_Y_GRID = 2.16

# Keep-outs
MACRO_HALO = 2.0
# As TAP_DISTANCE in flow/config.mk
TAP_DISTANCE = 25.0
HOLD_BUFFERS_PER_INPUT = 5
BUFFER_AREA = 0.0729
CHANNEL_DENSITY = 0.5

# Tracks (absolute, die origin at 0)
M4_PITCH, M4_OFFSET = 0.048, 0.012
M5_PITCH, M5_OFFSET = 0.048, 0.012
M6_PITCH, M6_OFFSET = 0.064, 0.016
M7_PITCH, M7_OFFSET = 0.064, 0.016
PIN_STEP = 4

# Supply pins on M7: groups of minimum-width wires on the block's own tracks
M7_GROUP_TRACKS = 8
M7_GROUP_PITCH = 10.0

SRAMS = {
    "fakeram7_64x256": "descriptor queue",
    "fakeram_256x128": "translation",
    "fakeregfile_128x64": "bank queues",
    "fakeram7_256x34": "completions",
}

# Scan flops replace these; their extra area is known before the swap.
SCAN_TWINS = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3",
              "DFFLQNx1": "SDFLx1", "DFFLQNx2": "SDFLx2", "DFFLQNx3": "SDFLx3"}


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def snap_down(value, grid):
    return round(math.floor(value / grid + 1e-9) * grid, 4)


def lef_macro(name):
    path = os.path.join(PLATFORM, "lef", name + ".lef")
    text = open(path).read()
    width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups())
    inputs = len(re.findall(r"DIRECTION INPUT", text))
    return {"width": width, "height": height, "inputs": inputs}


def liberty_areas(names):
    """Areas of the named cells at LVT, RVT and SLVT from the slow sequential libraries."""
    areas = {}
    for vt in ("L", "R", "SL"):
        path = os.path.join(PLATFORM, "lib", "NLDM", f"asap7sc7p5t_SEQ_{vt}VT_SS_nldm_220123.lib")
        text = open(path).read()
        for name in names:
            cell = f"{name}_ASAP7_75t_{vt}"
            match = re.search(r"cell \(" + re.escape(cell) + r"\)\s*\{\s*area\s*:\s*([\d.]+)", text)
            if match:
                areas[cell] = float(match.group(1))
    return areas


def read_stat(path):
    """Cell counts and the chip area of the top module from Yosys's stat report."""
    cells = {}
    chip_area = None
    for line in open(path):
        match = re.match(r"\s+(\d+)\s+[\d.eE+]+\s+(\S+_ASAP7_75t_\S+|fake\S+)\s*$", line)
        if match:
            cells[match.group(2)] = int(match.group(1))
        match = re.match(r"\s+Chip area for module .*: ([\d.]+)", line)
        if match:
            chip_area = float(match.group(1))
    if not cells or chip_area is None:
        sys.exit(f"floorplan.py: no cells or chip area read from {path}")
    return cells, chip_area


def liberty_macro_area(name):
    text = open(os.path.join(PLATFORM, "lib", "NLDM", name + ".lib")).read()
    return float(re.search(r"area\s*:\s*([\d.]+)", text).group(1))


def track(value, pitch, offset):
    return round(offset + round((value - offset) / pitch) * pitch, 4)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stat", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Area
    cells, chip_area = read_stat(args.stat)
    macros = {name: lef_macro(name) for name in SRAMS}
    macro_count = {name: cells.get(name, 0) for name in SRAMS}
    macro_area = sum(macros[m]["width"] * macros[m]["height"] * macro_count[m] for m in SRAMS)
    cell_area = chip_area - sum(liberty_macro_area(m) * macro_count[m] for m in SRAMS)
    twins = liberty_areas(list(SCAN_TWINS) + list(SCAN_TWINS.values()))
    scan_area = 0.0
    for name, count in cells.items():
        base, _, vt = name.partition("_ASAP7_75t_")
        if base in SCAN_TWINS:
            scan_area += count * (twins[f"{SCAN_TWINS[base]}_ASAP7_75t_{vt}"] - twins[name])
    total = cell_area + scan_area + macro_area

    # Outline of the RTL freeze
    # Synthesis changes after the freeze keep this core, so the pins and the IR feed points stay where they are.
    core_w, core_h = FREEZE_CORE
    print(f"floorplan.py: {total:.0f} um2 of cells, scan flops and macros, "
          f"{total / (core_w * core_h):.3f} of the frozen core (target {UTILIZATION})")
    die_w = round(core_w + 2 * MARGIN, 4)
    die_h = round(core_h + 2 * MARGIN, 4)
    x0, y0 = MARGIN, MARGIN
    x1, y1 = round(x0 + core_w, 4), round(y0 + core_h, 4)

    placements = []

    def place(master, pattern, x, y, orient):
        x = snap_down(x, SITE_WIDTH)
        y = snap_down(y, MACRO_Y_GRID)
        if y < y0:
            y = round(y + MACRO_Y_GRID, 4)
        placements.append({"master": master, "pattern": pattern, "x": x, "y": y, "orient": orient})
        return y

    # Descriptor queue: north-west corner, stacked and flush, pins east (MY)
    desc = macros["fakeram7_64x256"]
    desc_high = place("fakeram7_64x256", "*u_desc_queue*u_ram_high", x0, y1 - desc["height"], "MY")
    desc_bottom = place("fakeram7_64x256", "*u_desc_queue*u_ram_low", x0, desc_high - desc["height"], "MY")

    # Translation: north centre, side by side, pins into the channel between them
    xlat = macros["fakeram_256x128"]
    channel_area = 2 * xlat["inputs"] * HOLD_BUFFERS_PER_INPUT * BUFFER_AREA / CHANNEL_DENSITY
    channel = max(12.0, snap(channel_area / xlat["height"] + 2 * MACRO_HALO, SITE_WIDTH))
    centre = (x0 + x1) / 2
    place("fakeram_256x128", "*u_xlat*u_ram_way01*", centre - channel / 2 - xlat["width"], y1 - xlat["height"], "MY")
    place("fakeram_256x128", "*u_xlat*u_ram_way23*", centre + channel / 2, y1 - xlat["height"], "R0")

    # Bank queues: east column flush with the east edge, pins west, gaps for the pim pins
    bank = macros["fakeregfile_128x64"]
    bank_gap = 8.0
    bank_x = x1 - bank["width"]
    bank_bottoms = []
    top = y1
    for index in range(4):
        bottom = place("fakeregfile_128x64", f"*u_bank_queues*g_macro?{index}?*", bank_x, top - bank["height"], "R0")
        bank_bottoms.append(bottom)
        top = bottom - bank_gap
    bank_tops = [bottom + bank["height"] for bottom in bank_bottoms]
    bank_bottom = bank_bottoms[-1]

    # Completions: south-west corner, flush, pins east
    cpl = macros["fakeram7_256x34"]
    cpl_top = place("fakeram7_256x34", "*u_cpl_queue*", x0, y0, "MY") + cpl["height"]

    # Channel mouths: soft blockages keep logic out of the bank-queue gaps, which carry the pim wires
    blockages = []
    for index in range(3):
        low = bank_tops[index + 1]
        high = bank_bottoms[index]
        blockages.append({"box": [round(bank_x - 4.0, 3), round(low, 3), round(x1, 3), round(high, 3)],
                          "max_density": 0, "soft": True})

    # The wires of the desc pins beside the descriptor queue come down the west edge to the pins' port buffers and
    # registers below the lower macro. With cells up to its south edge, the edge gcells there kept 1 to 18 global
    # routing overflows (runs/layout_e4f3dd5.rst). Keeping cells 10 um clear of the whole south edge sends them east
    # of the macro, and the wires run east on M6 first. The blockage leaves the tap column TAP_DISTANCE in from the
    # core's edge, since taps inside a blockage fail detailed placement's check.
    tap_x = x0 + TAP_DISTANCE
    for low, high in [(x0 + 0.5, tap_x - 0.5), (tap_x + 0.5, x0 + desc["width"] + 2.0)]:
        corner = [low, desc_bottom - 10.0, high, desc_bottom]
        blockages.append({"box": [round(value, 3) for value in corner], "max_density": 0, "soft": False})

    # Pins: edge, layer and span along the edge (um, absolute)
    pins = []

    def pin_group(patterns, edge, layer, low, high):
        pins.append({"patterns": patterns, "edge": edge, "layer": layer, "span": [round(low, 3), round(high, 3)]})

    pin_group(["desc_*"], "west", "M6", desc_bottom + 1.0, y1 - 1.0)
    pin_group(["m2s_*", "bisnp_*", "birsp_*"], "west", "M4", cpl_top + 2.0, desc_bottom - 2.0)
    pin_group(["cpl_*"], "west", "M6", y0 + 1.0, cpl_top - 1.0)
    gaps = [[bank_tops[i + 1] + 1.0, bank_bottoms[i] - 1.0] for i in range(3)]
    pins.append({"patterns": ["pim_*"], "edge": "east", "layer": "M4",
                 "spans": [[round(a, 3), round(b, 3)] for a, b in gaps]})
    pin_group(["hostrd_*"], "east", "M4", y0 + 1.0, bank_bottom - 2.0)
    south_low = x0 + cpl["width"] + 10.0
    south_mid = centre
    pin_group(["s_axil_*"], "south", "M5", south_low, south_mid - 4.0)
    pin_group(["core_clk", "cfg_clk", "scan_clk", "mc_clk", "core_rst_n", "cfg_rst_n", "mc_rst_n"],
              "south", "M5", south_mid - 3.0, south_mid + 3.0)
    pin_group(["test_mode", "scan_en", "scan_in*", "scan_out*"], "south", "M5", south_mid + 4.0, x1 - 20.0)

    # Supply pin groups on M7. Each group takes both of the block's tracks in every three, VDD on the first and VSS on
    # the second, so that both nets have vertical metal every 10 um. M5 alone is too thin to carry the current the
    # 20 um from a strap row of the top to the middle between two rows.
    m7_groups = []

    def m7_group(low, high):
        start = M7_OFFSET + 3 * M7_PITCH * math.ceil((low - M7_OFFSET) / (3 * M7_PITCH) - 1e-9)
        tracks = int((high - M7_PITCH - start) / (3 * M7_PITCH) + 1e-9) + 1
        m7_groups.append({"nets": ["VDD", "VSS"], "x": round(start, 4), "wires": tracks})

    # The bank-queue register files draw about 4.7 mW each, so their whole column is covered.
    width = (M7_GROUP_TRACKS - 1) * 3 * M7_PITCH + M7_PITCH
    count = int(die_w // M7_GROUP_PITCH)
    first = (die_w - (count - 1) * M7_GROUP_PITCH) / 2
    for index in range(count):
        low = first + index * M7_GROUP_PITCH - width / 2
        if low + width + 3 * M7_PITCH > bank_x:
            break
        m7_group(low, low + width + 3 * M7_PITCH - 1e-3)
    m7_group(bank_x, x1)

    geometry = {
        "comment": "Generated by flow/floorplan.py; do not edit",
        "area": {"cells": round(cell_area, 1), "scan": round(scan_area, 1), "macros": round(macro_area, 1),
                 "total": round(total, 1), "utilization": UTILIZATION},
        "die": [0, 0, die_w, die_h],
        "core": [x0, y0, x1, y1],
        "macros": placements,
        "macro_halo": MACRO_HALO,
        "blockages": blockages,
        "pins": pins,
        "pin_step": PIN_STEP,
        "tracks": {"M4": [M4_OFFSET, M4_PITCH], "M5": [M5_OFFSET, M5_PITCH], "M6": [M6_OFFSET, M6_PITCH]},
        "m7": {"offset": M7_OFFSET, "pitch": M7_PITCH, "reserved_phase": 2, "groups": m7_groups},
    }

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "floorplan.json"), "w") as out:
        json.dump(geometry, out, indent=1)
    with open(os.path.join(args.out, "floorplan.mk"), "w") as out:
        out.write("# Generated by flow/floorplan.py from the synthesized area; do not edit\n")
        out.write(f"export DIE_AREA = 0 0 {die_w} {die_h}\n")
        out.write(f"export CORE_AREA = {x0} {y0} {x1} {y1}\n")
    print(f"floorplan.py: cells {cell_area:.0f} + scan {scan_area:.0f} + macros {macro_area:.0f} = {total:.0f} um2, "
          f"die {die_w} x {die_h} um, core {core_w} x {core_h} um, channel {channel} um")


if __name__ == "__main__":
    main()
