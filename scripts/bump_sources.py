#!/usr/bin/env python3
# Writes the [power.sources] points of signoff/loughor_svd.toml, which sign-off's ir check and the
# project's IR estimate both read. Each rail's bumps stand 43.2 um apart both ways on the M8/M9
# crossings of that rail, the VSS lattice one strap pitch (21.6 um) off the VDD one in x and y,
# and each bump is five points along its strap under a 16 um pad.
import sys

STRAP = 21.6
CENTRE = {"VDD": 7.48, "VSS": 5.08}
SITES = {
    "VDD": ([0] + list(range(1, 40, 2)), [1, 3, 5]),
    "VSS": (list(range(0, 39, 2)) + [39], [2, 4, 6]),
}
OFFSETS = [-6.4, -3.2, 0.0, 3.2, 6.4]


def bumps(net):
    columns, rows = SITES[net]
    return [[(round(CENTRE[net] + k * STRAP, 3), round(CENTRE[net] + j * STRAP + offset, 3)) for offset in OFFSETS]
            for j in rows for k in columns]


def main():
    if len(sys.argv) > 1:
        sys.exit(f"bump_sources.py: takes no argument, got {' '.join(sys.argv[1:])}")
    for net in SITES:
        points = bumps(net)
        print(f"{net} = [")
        for bump in points:
            print("  " + ", ".join(f'["M9", {x}, {y}]' for x, y in bump) + ",")
        print("]")
        print(f"{net}: {len(points)} bumps", file=sys.stderr)


if __name__ == "__main__":
    main()
