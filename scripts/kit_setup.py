#!/usr/bin/env python3
"""Copy the views of the fakeram macros that the RTL instantiates, and list them for the flow."""

import argparse
import filecmp
import os
import re
import shutil
import sys
from pathlib import Path

WITHDRAWN = {"fakeram_256x128"}

INSTANCE = re.compile(r"^\s*(fakeram\w*)\s+(?:#\s*\(.*?\)\s*)?\w+\s*\(", re.MULTILINE | re.DOTALL)


def used_macros(rtl_dir):
    found = {}
    for path in sorted(rtl_dir.glob("*.sv")) + sorted(rtl_dir.glob("*.v")):
        text = re.sub(r"//[^\n]*", "", path.read_text())
        for name in INSTANCE.findall(text):
            found.setdefault(name, []).append(path.name)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL")
    parser.add_argument("--out", default="build/flow/kit", help="folder for the views and the list")
    parser.add_argument("--platform", default=None, help="ASAP7 platform folder (default $FLOW_HOME/platforms/asap7)")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    platform = Path(args.platform or os.path.join(flow_home, "platforms", "asap7"))
    rtl_dir = Path(args.rtl)
    out = Path(os.path.abspath(args.out))

    if not rtl_dir.is_dir():
        sys.exit(f"kit_setup: no RTL folder {rtl_dir}")
    if not (platform / "lef").is_dir():
        sys.exit(f"kit_setup: no ASAP7 platform at {platform}")

    macros = used_macros(rtl_dir)
    withdrawn = sorted(set(macros) & WITHDRAWN)
    if withdrawn:
        for name in withdrawn:
            print(f"kit_setup: withdrawn macro {name} in {', '.join(macros[name])}", file=sys.stderr)
        sys.exit(1)
    if not macros:
        sys.exit(f"kit_setup: no fakeram instance found under {rtl_dir}")

    (out / "lef").mkdir(parents=True, exist_ok=True)
    (out / "lib").mkdir(parents=True, exist_ok=True)
    wanted = {f"{name}.lef" for name in macros} | {f"{name}.lib" for name in macros}
    for stale in list((out / "lef").iterdir()) + list((out / "lib").iterdir()):
        if stale.name not in wanted:
            stale.unlink()

    rows = []
    for name in sorted(macros):
        lef = platform / "lef" / f"{name}.lef"
        lib = platform / "lib" / "NLDM" / f"{name}.lib"
        for view in (lef, lib):
            if not view.is_file():
                sys.exit(f"kit_setup: {name} has no view {view}")
        lef_copy = out / "lef" / lef.name
        lib_copy = out / "lib" / lib.name
        # unchanged views keep their time stamps, so the flow does not run synthesis again
        for view, copy in ((lef, lef_copy), (lib, lib_copy)):
            if not copy.is_file() or not filecmp.cmp(view, copy, shallow=False):
                shutil.copyfile(view, copy)
        for view in (lef_copy, lib_copy):
            if any(w in view.read_text() for w in WITHDRAWN):
                sys.exit(f"kit_setup: {view} names a withdrawn macro")
        rows.append((name, lef_copy, lib_copy))

    listing = ["# written by scripts/kit_setup.py: macro, LEF, Liberty"]
    listing += [f"{name} {lef} {lib}" for name, lef, lib in rows]
    make = ["# written by scripts/kit_setup.py from the fakeram instances in the RTL",
            f"KIT_MACROS = {' '.join(r[0] for r in rows)}"]
    for name, lef, lib in rows:
        make += [f"KIT_LEF_{name} = {lef}", f"KIT_LIB_{name} = {lib}"]
    for path, lines in ((out / "memories.txt", listing), (out / "memories.mk", make)):
        text = "\n".join(lines) + "\n"
        if not path.is_file() or path.read_text() != text:
            path.write_text(text)

    for name, lef, lib in rows:
        print(f"kit_setup: {name} ({', '.join(sorted(set(macros[name])))})")
    print(f"kit_setup: wrote {out / 'memories.mk'}")


if __name__ == "__main__":
    main()
