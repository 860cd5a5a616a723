#!/usr/bin/env python3
"""Write the bank-to-macro record of both levels from their routed databases, and fail on a
bank whose macros are not the ones the RTL instantiates."""

import argparse
import os
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRATCH = ROOT / "build" / "scripts" / "bank_record"
CASES = ROOT / "tests" / "cases" / "bank_record"
RECORD = ROOT / "doc" / "bank_record.rst"
COMMAND = "scripts/bank_record.py (make bank-record)"

PARTITIONS = 4
BANKS = 4
SLOTS = 16
ROWS = 16
PENDING_MACROS = 3
PLACED = {"PLACED", "FIRM", "LOCKED", "COVER"}

# mirror signs in x and y; the floorplans use no rotation
ORIENTATIONS = {"R0": (1, 1), "MY": (-1, 1), "MX": (1, -1), "R180": (-1, -1)}
ORIENTATION_NAMES = {signs: name for name, signs in ORIENTATIONS.items()}

DUMP_TCL = r"""
read_db {%(odb)s}
set block [ord::get_db_block]
set die [$block getDieArea]
set out [open {%(out)s} w]
puts $out "block [$block getName] [$block getDbUnitsPerMicron] [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  puts $out "macro [$inst getName] [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient] [$inst getPlacementStatus]"
}
close $out
"""

PENDING_BITS = [
    "alpha 39:0, beta 23:0",
    "beta 39:24, gamma re 39:0, gamma im 7:0",
    "gamma im 39:8, 32 zero bits",
]


class Refused(Exception):
    pass


def bank_macro(bank, macro):
    return f"g_bank[{bank}].u_bank/g_macro[{macro}].u_sram/u_macro"


def expected_partition():
    """{instance: (master, bank, macro)} of one partition, from part_bank and svd_partition."""
    return {bank_macro(bank, macro): ("fakeram_256x64", bank, macro) for bank in range(BANKS) for macro in range(2)}


def expected_top():
    """{instance: master} of the top, from loughor_svd, svd_pending and svd_normtab."""
    found = {f"u_part{part}": "svd_partition" for part in range(PARTITIONS)}
    found.update({f"u_pending/g_macro[{macro}].u_sram/u_macro": "fakeram7_128x64" for macro in range(PENDING_MACROS)})
    found["u_normtab/u_sram/u_macro"] = "fakeram_256x64"
    return found


def dump_database(odb, out):
    if shutil.which("openroad") is None:
        raise Refused("openroad is not on PATH")
    if not Path(odb).is_file():
        raise Refused(f"{odb} is missing")
    SCRATCH.mkdir(parents=True, exist_ok=True)
    with tempfile.TemporaryDirectory(dir=SCRATCH) as scratch:
        script = Path(scratch) / "dump.tcl"
        script.write_text(DUMP_TCL % {"odb": os.path.abspath(odb), "out": os.path.abspath(out)})
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                                capture_output=True, text=True)
    if result.returncode or not Path(out).is_file():
        print((result.stdout + result.stderr).strip()[-1500:])
        raise Refused(f"openroad could not read {odb}")


def read_dump(path, level):
    """The block line and every macro line of a dump, names unescaped, sizes in database units."""
    path = Path(path)
    if not path.is_file():
        raise Refused(f"{path} is missing")
    block = None
    macros = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "block" and len(words) == 7:
            block = {"name": words[1], "units": int(words[2]), "die": [int(value) for value in words[3:]]}
        elif words[0] == "macro" and len(words) == 9:
            name = words[1].replace("\\", "")
            if name in macros:
                raise Refused(f"{path.name} line {number}: {name} appears twice")
            macros[name] = {"master": words[2], "box": [int(value) for value in words[3:7]],
                            "orient": words[7], "status": words[8]}
        else:
            raise Refused(f"{path.name} line {number}: not a dump line: {line}")
    if block is None:
        raise Refused(f"{path.name} has no block line")
    if block["name"] != level:
        raise Refused(f"{path.name} is a dump of {block['name']}, not of {level}")
    return block, macros


def compare(level, found, expected):
    """Faults of a level's macros against the expected {instance: master}."""
    faults = []
    for name, master in expected.items():
        if name not in found:
            faults.append(f"{level}: {name} ({master}) is missing")
        elif found[name]["master"] != master:
            faults.append(f"{level}: {name} is a {found[name]['master']}, expected {master}")
        elif found[name]["status"] not in PLACED:
            faults.append(f"{level}: {name} is not placed ({found[name]['status']})")
        elif found[name]["orient"] not in ORIENTATIONS:
            faults.append(f"{level}: {name} has orientation {found[name]['orient']}, which the record does not handle")
    for name, macro in found.items():
        if name not in expected:
            faults.append(f"{level}: {name} ({macro['master']}) is not an instance of the design")
    return faults


def placed_copy(partition, block, macro):
    """Box and orientation of a partition's macro in the top's coordinates."""
    x0, y0, x1, y1 = partition["box"]
    width = block["die"][2] - block["die"][0]
    height = block["die"][3] - block["die"][1]
    sx, sy = ORIENTATIONS[partition["orient"]]
    mx0, mx1 = (value - block["die"][0] for value in macro["box"][0::2])
    my0, my1 = (value - block["die"][1] for value in macro["box"][1::2])
    xs = (x0 + mx0, x0 + mx1) if sx > 0 else (x0 + width - mx1, x0 + width - mx0)
    ys = (y0 + my0, y0 + my1) if sy > 0 else (y0 + height - my1, y0 + height - my0)
    inner = ORIENTATIONS[macro["orient"]]
    orient = ORIENTATION_NAMES[(sx * inner[0], sy * inner[1])]
    return [xs[0], ys[0], xs[1], ys[1]], orient


def records(part_block, part_macros, top_block, top_macros):
    faults = compare("svd_partition", part_macros, {name: entry[0] for name, entry in expected_partition().items()})
    faults += compare("loughor_svd", top_macros, expected_top())
    if faults:
        raise Refused("\n".join(faults))
    for part in range(PARTITIONS):
        box = top_macros[f"u_part{part}"]["box"]
        if [box[2] - box[0], box[3] - box[1]] != [part_block["die"][2] - part_block["die"][0],
                                                  part_block["die"][3] - part_block["die"][1]]:
            raise Refused(f"u_part{part} is not the size of the partition's die")
    if part_block["units"] != top_block["units"]:
        raise Refused("the two databases have different units")

    units = top_block["units"]
    rows = []
    for part in range(PARTITIONS):
        partition = top_macros[f"u_part{part}"]
        for name, (master, bank, macro) in sorted(expected_partition().items(), key=lambda item: item[1][1:]):
            box, orient = placed_copy(partition, part_block, part_macros[name])
            first = part * ROWS + macro * ROWS // 2
            rows.append({
                "bank": f"partition {part}, bank {bank}",
                "instance": f"u_part{part}/{name}",
                "master": master,
                "box": box,
                "orient": orient,
                "rows": f"{first}-{first + ROWS // 2 - 1}",
                "slots": ", ".join(str(slot) for slot in range(bank, SLOTS, BANKS)),
                "holds": f"macro {'AB'[macro]}, row pairs {4 * macro}-{4 * macro + 3} of columns 0-15",
            })
    for macro in range(PENDING_MACROS):
        name = f"u_pending/g_macro[{macro}].u_sram/u_macro"
        rows.append({
            "bank": "pending table",
            "instance": name,
            "master": top_macros[name]["master"],
            "box": top_macros[name]["box"],
            "orient": top_macros[name]["orient"],
            "rows": "none",
            "slots": "0-15, pairs 0-7",
            "holds": f"word {macro} of each entry (8 x slot + pair): {PENDING_BITS[macro]}",
        })
    name = "u_normtab/u_sram/u_macro"
    rows.append({
        "bank": "norm table",
        "instance": name,
        "master": top_macros[name]["master"],
        "box": top_macros[name]["box"],
        "orient": top_macros[name]["orient"],
        "rows": "none",
        "slots": "0-15",
        "holds": "norm and null flag of columns 0-15",
    })
    for row in rows:
        row["x"] = f"{row['box'][0] / units:.3f}"
        row["y"] = f"{row['box'][1] / units:.3f}"
    return rows


def table(rows, command):
    columns = [("bank", "logical bank"), ("instance", "instance"), ("master", "master"), ("x", "x (um)"),
               ("y", "y (um)"), ("orient", "orient"), ("rows", "chip rows"), ("slots", "slots"), ("holds", "holds")]
    widths = [max(len(title), *(len(row[key]) for row in rows)) for key, title in columns]
    rule = " ".join("=" * width for width in widths)

    def line(values):
        return " ".join(value.ljust(width) for value, width in zip(values, widths)).rstrip()

    text = [f".. generated by {command}, do not edit", "", rule,
            line([title for _, title in columns]), rule]
    text += [line([row[key] for key, _ in columns]) for row in rows]
    text += [rule]
    return "\n".join(text) + "\n"


def generate(part_dump, top_dump, out, command):
    part_block, part_macros = read_dump(part_dump, "svd_partition")
    top_block, top_macros = read_dump(top_dump, "loughor_svd")
    rows = records(part_block, part_macros, top_block, top_macros)
    text = table(rows, command)
    if out:
        Path(out).parent.mkdir(parents=True, exist_ok=True)
        Path(out).write_text(text)
    return rows, text


def selftest():
    good = (CASES / "svd_partition.dump", CASES / "loughor_svd.dump")
    cases = [
        ("a partition with one macro removed and one renamed", CASES / "svd_partition_moved.dump", good[1],
         ["g_bank[1].u_bank/g_macro[1].u_sram/u_macro (fakeram_256x64) is missing",
          "g_bank[2].u_bank/g_macro[0].u_sram/u_macro (fakeram_256x64) is missing",
          "g_bank[2].u_bank/g_macro[2].u_sram/u_macro (fakeram_256x64) is not an instance of the design"]),
        ("a top with a pending macro of the wrong master", good[0], CASES / "loughor_svd_master.dump",
         ["u_pending/g_macro[2].u_sram/u_macro is a fakeram_256x64, expected fakeram7_128x64"]),
        ("a missing dump", good[0], CASES / "nothere.dump", ["nothere.dump is missing"]),
    ]
    results = []
    try:
        rows, text = generate(*good, None, COMMAND)
        results.append(("the committed dumps give 36 macros", len(rows) == 36))
        committed = RECORD.read_text() if RECORD.is_file() else ""
        results.append(("the committed record is the one they give", text == committed))
    except Refused as refusal:
        print(refusal)
        results.append(("the committed dumps give 36 macros", False))
    for label, part_dump, top_dump, messages in cases:
        try:
            generate(part_dump, top_dump, None, COMMAND)
            refused = False
        except Refused as refusal:
            print(f"  {label}:\n    " + str(refusal).replace("\n", "\n    "))
            refused = all(message in str(refusal) for message in messages)
        results.append((f"{label} refused", refused))
    for label, ok in results:
        print(f"{'ok    ' if ok else 'WRONG '} {label}")
    passed = sum(ok for _, ok in results)
    verdict = "PASS" if passed == len(results) else "FAIL"
    print(f"{verdict} bank_record selftest: {passed} of {len(results)} cases as expected")
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part-odb", help="routed database of svd_partition")
    parser.add_argument("--top-odb", help="routed database of loughor_svd")
    parser.add_argument("--part-dump", help="macro dump of svd_partition, in place of its database")
    parser.add_argument("--top-dump", help="macro dump of loughor_svd, in place of its database")
    parser.add_argument("--dumps", default="build/bank_record", help="folder for the dumps of the databases")
    parser.add_argument("--out", help="record to write (reStructuredText table)")
    parser.add_argument("--selftest", action="store_true", help="show that a bank with a wrong macro is refused")
    args = parser.parse_args()
    if args.selftest:
        sys.exit(selftest())

    try:
        dumps = {}
        for level, odb, dump in (("svd_partition", args.part_odb, args.part_dump),
                                 ("loughor_svd", args.top_odb, args.top_dump)):
            if dump:
                dumps[level] = dump
            elif odb:
                Path(args.dumps).mkdir(parents=True, exist_ok=True)
                dumps[level] = Path(args.dumps) / f"{level}.dump"
                dump_database(odb, dumps[level])
            else:
                parser.error(f"give the database or the dump of {level}")
        rows, _ = generate(dumps["svd_partition"], dumps["loughor_svd"], args.out, COMMAND)
    except Refused as refusal:
        print(refusal)
        print("FAIL bank_record: no record written")
        sys.exit(1)
    print(f"PASS bank_record: {len(rows)} macros{f', written to {args.out}' if args.out else ''}")


if __name__ == "__main__":
    main()
