#!/usr/bin/env python3
"""List the hand-off views with their sizes, and fail on a view that is missing or empty."""

import argparse
import subprocess
import sys
import tempfile
from pathlib import Path

LEVELS = ("svd_partition", "loughor_svd")
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")


def expected(level):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}.pg.v"]
    names += [f"{level}_{corner}.lib" for corner in CORNERS]
    names += [f"{level}_{corner}.spef" for corner in CORNERS]
    names += [f"{level}_{mode}.sdc" for mode in MODES]
    return names


def write_manifest(folder, levels):
    folder = Path(folder)
    if not folder.is_dir():
        print(f"FAIL views_manifest: no folder {folder}")
        return 1
    faults = []
    for level in levels:
        for name in expected(level):
            path = folder / name
            if not path.is_file():
                faults.append(f"{name} is missing")
            elif path.stat().st_size == 0:
                faults.append(f"{name} is empty")
    rows = sorted((path.relative_to(folder).as_posix(), path.stat().st_size)
                  for path in folder.rglob("*") if path.is_file() and path.name != "manifest.txt")
    manifest = folder / "manifest.txt"
    manifest.write_text("".join(f"{name} {size}\n" for name, size in rows))
    for fault in faults:
        print(f"views_manifest: {fault}")
    if faults:
        print(f"FAIL views_manifest: {len(faults)} of {sum(len(expected(level)) for level in levels)} views missing or empty")
        return 1
    print(f"PASS views_manifest: {len(rows)} files listed in {manifest}")
    return 0


def selftest():
    with tempfile.TemporaryDirectory() as scratch:
        folder = Path(scratch)
        for level in LEVELS:
            for name in expected(level):
                (folder / name).write_text("view\n")
        cases = []
        good = subprocess.run([sys.executable, __file__, str(folder)], capture_output=True, text=True)
        cases.append(("every view present", good.returncode == 0))
        (folder / "loughor_svd_typ.spef").write_text("")
        (folder / "svd_partition_shift.sdc").unlink()
        bad = subprocess.run([sys.executable, __file__, str(folder)], capture_output=True, text=True)
        cases.append(("an empty and a missing view refused", bad.returncode == 1
                      and "loughor_svd_typ.spef is empty" in bad.stdout
                      and "svd_partition_shift.sdc is missing" in bad.stdout))
        listed = (folder / "manifest.txt").read_text()
        cases.append(("the empty view still listed", "loughor_svd_typ.spef 0\n" in listed))
        none = subprocess.run([sys.executable, __file__, str(folder / "none")], capture_output=True, text=True)
        cases.append(("a missing folder refused", none.returncode == 1))
    for label, ok in cases:
        print(f"{'ok    ' if ok else 'WRONG '} {label}")
    passed = sum(ok for _, ok in cases)
    verdict = "PASS" if passed == len(cases) else "FAIL"
    print(f"{verdict} views_manifest selftest: {passed} of {len(cases)} cases as expected")
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", nargs="?", help="folder of the views")
    parser.add_argument("--level", action="append", choices=LEVELS, help="levels to expect (default both)")
    parser.add_argument("--selftest", action="store_true", help="show that a missing or empty view is refused")
    args = parser.parse_args()
    if args.selftest:
        sys.exit(selftest())
    if not args.folder:
        parser.error("give the folder of the views")
    sys.exit(write_manifest(args.folder, args.level or LEVELS))


if __name__ == "__main__":
    main()
