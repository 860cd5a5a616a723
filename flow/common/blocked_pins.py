#!/usr/bin/env python3
"""Print the pins on which a detailed route stopped for want of an access point (DRT-1231)."""
import re
import sys

PATTERN = re.compile(r"DRT-1231\]\s+Pin (\S+) does not have access point")

with open(sys.argv[1]) as log:
    lines = [line for line in log if "DRT-1231]" in line]
pins = [match.group(1) for match in map(PATTERN.search, lines) if match]

# a stop of another kind, or a message of a form not parsed here, ends the repair
if not lines or len(pins) != len(lines):
    sys.exit(f"{sys.argv[1]}: {len(lines)} DRT-1231 lines, {len(pins)} pins read")
print("\n".join(sorted(set(pins))))
