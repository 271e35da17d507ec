#!/usr/bin/env python3
"""Prints the [power] feed points for signoff/handaxe_pce.toml from a floorplan.json written by flow/floorplan.py."""

import json
import sys

# The top's M8 straps: VDD every 40 um from y = 20 um, VSS halfway between
STRAP_PITCH = 40.0
FIRST_VDD = 20.0
WIRE = 3


def main():
    floorplan = json.load(open(sys.argv[1]))
    pitch = 3 * floorplan["m7"]["pitch"]
    height = floorplan["die"][3]
    print("[power]")
    for net, first in (("VDD", FIRST_VDD), ("VSS", FIRST_VDD + STRAP_PITCH / 2)):
        rows = []
        y = first
        while y <= height - STRAP_PITCH / 2:
            rows.append(y)
            y += STRAP_PITCH
        points = [f'["M7", {group["x"] + WIRE * pitch:.3f}, {row:.1f}]'
                  for group in floorplan["m7"]["groups"] if group["net"] == net for row in rows]
        print(f"sources.{net} = [")
        for index in range(0, len(points), 5):
            print("  " + ", ".join(points[index:index + 5]) + ",")
        print("]")


if __name__ == "__main__":
    main()
