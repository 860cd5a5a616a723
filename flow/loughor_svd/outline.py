#!/usr/bin/env python3
"""The top's die at the outline frozen at RTL freeze, in place of the die that die_size.py derives.

The top region takes the width that the outline leaves, and its placed density follows from the
derived region's."""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
import die_size  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--derived", required=True, help="die_size.py's die_area.mk")
    parser.add_argument("--outline", required=True, type=float, nargs=2, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.derived) as handle:
        text = handle.read()
    die = re.search(r"^export DIE_AREA = 0 0 ([\d.]+) ([\d.]+)$", text, re.M)
    core = re.search(r"^export CORE_AREA = ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)$", text, re.M)
    region = re.search(r"in a ([\d.]+) um top region", text)
    if not die or not core or not region:
        sys.exit(f"outline: no die, core or top region in {args.derived}")
    width, height = float(die.group(1)), float(die.group(2))
    if abs(height - args.outline[1]) > 1e-6:
        sys.exit(f"outline: the derived die is {height} um high, the outline {args.outline[1]} um")

    derived_region = float(region.group(1))
    frozen_region = derived_region + args.outline[0] - width
    density = die_size.REGION_DENSITY * derived_region / frozen_region
    core_width = math.floor(round((args.outline[0] - 2 * die_size.MARGIN) / die_size.SITE, 6)) * die_size.SITE
    note = (f"the frozen outline; the derived die is {width:.3f} um wide, and the {frozen_region:.2f} um"
            f" top region is placed at {100 * density:.1f}%")
    with open(args.out, "w") as out:
        out.write(f"# written by flow/loughor_svd/outline.py: {note}\n")
        out.write(f"export DIE_AREA = 0 0 {args.outline[0]:.3f} {args.outline[1]:.3f}\n")
        out.write(f"export CORE_AREA = {core.group(1)} {core.group(2)} "
                  f"{die_size.MARGIN + core_width:.3f} {core.group(4)}\n")
    print(f"outline: loughor_svd die {args.outline[0]:.3f} x {args.outline[1]:.3f} um, {note}")


if __name__ == "__main__":
    main()
