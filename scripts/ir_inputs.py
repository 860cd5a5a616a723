#!/usr/bin/env python3
"""Writes the inputs of the static IR estimate from sign-off's configuration and its runs."""
import argparse
import csv
import json
import math
import pathlib
import subprocess
import sys
import tempfile
import tomllib

SUPPLY_V = 0.7
SCRATCH = pathlib.Path(__file__).resolve().parent.parent / "build" / "scripts" / "ir_inputs"


class InputError(Exception):
    pass


def load_config(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise InputError(f"no configuration {path}")
    with path.open("rb") as file:
        config = tomllib.load(file)
    includes = config.get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    limits = dict(config.get("limits", {}))
    for include in includes:
        included = pathlib.Path(include)
        if not included.is_file():
            raise InputError(f"{path} includes {include}, which is missing")
        with included.open("rb") as file:
            limits.update(tomllib.load(file).get("limits", {}))
    if "ir_drop_pct" not in limits:
        raise InputError(f"{path} and its includes give no ir_drop_pct")
    return config, float(limits["ir_drop_pct"])


def block_power(spec):
    name, _, report = spec.partition("=")
    if not name or not report:
        raise InputError(f"--block {spec}: wanted NAME=REPORT")
    report = pathlib.Path(report)
    if not report.is_file():
        raise InputError(f"no sign-off report {report} for {name}")
    figures = json.loads(report.read_text()).get("figures", {})
    if "power_mw" not in figures:
        raise InputError(f"{report} has no power_mw figure")
    return name, float(figures["power_mw"])


def read_profile(path):
    """Current into the grid below the top layer at each point of that layer, as fractions."""
    if not path.is_file():
        raise InputError(f"no current file {path} of the block's own ir run")
    amps = {}
    with path.open(newline="") as file:
        reader = csv.reader(file)
        header = next(reader, None)
        if header is None or len(header) != 7:
            raise InputError(f"{path} is not a segment current file")
        segments = []
        levels = set()
        for line, row in enumerate(reader, start=2):
            if len(row) != 7:
                raise InputError(f"{path}:{line}: unread segment {row}")
            layers = (row[0], row[3])
            for layer in layers:
                if not layer.startswith("M") or not layer[1:].isdigit():
                    raise InputError(f"{path}:{line}: layer {layer} is not a metal")
                levels.add(int(layer[1:]))
            segments.append((layers, row))
    top = f"M{max(levels)}" if levels else None
    for (layer0, layer1), row in segments:
        if (layer0 == top) == (layer1 == top):
            continue
        x, y = (row[1], row[2]) if layer0 == top else (row[4], row[5])
        point = (float(x), float(y))
        amps[point] = amps.get(point, 0.0) + abs(float(row[6]))
    total = sum(amps.values())
    if not amps or total <= 0:
        raise InputError(f"{path} has no current from {top} to the layers below")
    return top, {point: current / total for point, current in sorted(amps.items())}


def read_power(path, blocks, extra_mw):
    path = pathlib.Path(path)
    if not path.is_file():
        raise InputError(f"no instance power {path}")
    rows = []
    cells = set()
    with path.open(newline="") as file:
        reader = csv.DictReader(file, delimiter="\t")
        if reader.fieldnames is None or not {"instance", "cell", "total_w"} <= set(reader.fieldnames):
            raise InputError(f"{path} lacks the columns instance, cell and total_w")
        for line, row in enumerate(reader, start=2):
            try:
                watts = float(row["total_w"])
            except (TypeError, ValueError):
                raise InputError(f"{path}:{line}: unread power {row['total_w']!r}") from None
            if not math.isfinite(watts) or watts < 0:
                raise InputError(f"{path}:{line}: power {watts} W")
            cell = row["cell"]
            cells.add(cell)
            if cell in blocks:
                # the power run counts a hardened block as nil, and sign-off gives it its own run's
                if watts != 0.0:
                    raise InputError(f"{path}:{line}: {row['instance']} of {cell} has {watts} W of its own")
                watts = blocks[cell] / 1e3
            watts += extra_mw.get(cell, 0.0) / 1e3
            if any(mark in row["instance"] for mark in "{}\t"):
                raise InputError(f"{path}:{line}: instance name {row['instance']!r}")
            rows.append((row["instance"], watts))
    if not rows:
        raise InputError(f"{path} lists no instance")
    absent = sorted(set(blocks) - cells)
    if absent:
        raise InputError(f"{path} has no instance of the hardened {', '.join(absent)}")
    return rows


SELFTEST_LIMITS = 'kind = "block"\n[limits]\nir_drop_pct = 2.0\n'
SELFTEST_CONFIG = """include = "limits.toml"
[[macro]]
name = "block"
lef = "block.lef"
[power]
mode = "func"
sources.VDD = [["M9", 1.0, 2.0]]
"""
SELFTEST_CURRENT = ("Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current\n"
                    "M5,1.0,2.0,M6,1.0,2.0,3e-3\nM5,4.0,2.0,M6,4.0,2.0,1e-3\nM5,1.0,2.0,M5,4.0,2.0,1e-4\n")
SELFTEST_POWER = "instance\tcell\ttotal_w\nu_cell\tINVx1_ASAP7_75t_R\t1e-6\nu_block\tblock\t0.0\n"


def selftest():
    """Inputs that must give the estimate's files, and inputs that must be refused."""
    SCRATCH.mkdir(parents=True, exist_ok=True)
    with tempfile.TemporaryDirectory(dir=SCRATCH) as scratch:
        folder = pathlib.Path(scratch)
        files = {
            "limits.toml": SELFTEST_LIMITS,
            "nolimit.toml": 'kind = "block"\n',
            "top.toml": SELFTEST_CONFIG,
            "unlimited.toml": SELFTEST_CONFIG.replace("limits.toml", "nolimit.toml"),
            "badpoint.toml": SELFTEST_CONFIG.replace('["M9", 1.0, 2.0]', '["M9", 1.0]'),
            "power.tsv": SELFTEST_POWER,
            "nocolumn.tsv": SELFTEST_POWER.replace("total_w", "power_w"),
            "unread.tsv": SELFTEST_POWER.replace("1e-6", "n/a"),
            "owned.tsv": SELFTEST_POWER.replace("block\t0.0", "block\t1e-3"),
            "noblock.tsv": SELFTEST_POWER.replace("u_block\tblock\t0.0\n", ""),
            "block.json": json.dumps({"figures": {"power_mw": 30.0}}),
            "nopower.json": json.dumps({"figures": {}}),
            "ir/VDD.current.csv": SELFTEST_CURRENT,
            "flat/block.json": json.dumps({"figures": {"power_mw": 30.0}}),
            "flat/ir/VDD.current.csv": SELFTEST_CURRENT.replace("M6,", "M5,"),
            "noir/block.json": json.dumps({"figures": {"power_mw": 30.0}}),
        }
        for name, text in files.items():
            (folder / name).parent.mkdir(parents=True, exist_ok=True)
            (folder / name).write_text(text)
        block = "--block=block=block.json"
        cases = [
            ("missing configuration", ["--config", "none.toml", "--power", "power.tsv", block], "no configuration"),
            ("no drop limit", ["--config", "unlimited.toml", "--power", "power.tsv", block], "no ir_drop_pct"),
            ("source without a coordinate", ["--config", "badpoint.toml", "--power", "power.tsv", block],
             "is not [layer, x, y]"),
            ("missing instance power", ["--config", "top.toml", "--power", "none.tsv", block], "no instance power"),
            ("no total_w column", ["--config", "top.toml", "--power", "nocolumn.tsv", block], "lacks the columns"),
            ("unread power figure", ["--config", "top.toml", "--power", "unread.tsv", block], "unread power"),
            ("hardened block without its run", ["--config", "top.toml", "--power", "power.tsv"], "no --block report"),
            ("block run without power_mw", ["--config", "top.toml", "--power", "power.tsv", "--block=block=nopower.json"],
             "no power_mw"),
            ("block with power of its own", ["--config", "top.toml", "--power", "owned.tsv", block], "of its own"),
            ("block not in the power run", ["--config", "top.toml", "--power", "noblock.tsv", block], "no instance of"),
            ("block run without its currents", ["--config", "top.toml", "--power", "power.tsv",
                                                "--block=block=noir/block.json"], "no segment currents"),
            ("block currents without a via", ["--config", "top.toml", "--power", "power.tsv",
                                              "--block=block=flat/block.json"], "no current from M5"),
        ]
        accepted = subprocess.run([sys.executable, __file__, "--config", "top.toml", "--power", "power.tsv", block,
                                   "--out", "good"], cwd=folder, capture_output=True, text=True)
        watts = (folder / "good" / "watts.tsv").read_text() if (folder / "good" / "watts.tsv").is_file() else ""
        profile = folder / "good" / "profile_block_VDD.tsv"
        shares = profile.read_text() if profile.is_file() else ""
        good = (accepted.returncode == 0 and "u_block\t0.03\n" in watts and "30.001 mW" in accepted.stdout
                and shares == "M6\t1.0\t2.0\t0.75\nM6\t4.0\t2.0\t0.25\n")
        print(f"{'accepted' if good else 'NOT ACCEPTED'}  a block at its run's 30 mW: {accepted.stdout.strip()}")
        refused = 0
        for label, extra, expected in cases:
            result = subprocess.run([sys.executable, __file__, *extra, "--out", "bad"], cwd=folder,
                                    capture_output=True, text=True)
            summary = (result.stdout.strip().splitlines() or [""])[-1]
            ok = result.returncode == 2 and summary.startswith("FAIL") and expected in summary
            refused += ok
            print(f"{'refused' if ok else 'NOT REFUSED AS EXPECTED'}  {label}: {summary}")
    verdict = "PASS" if good and refused == len(cases) else "FAIL"
    print(f"{verdict} ir_inputs selftest: {refused} of {len(cases)} bad inputs refused, good input "
          f"{'accepted' if good else 'refused'}")
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--config", help="sign-off configuration, signoff/NAME.toml")
    parser.add_argument("--power", help="instances.tsv of the level's sign-off power run")
    parser.add_argument("--block", action="append", default=[], help="NAME=report.json of a hardened block's own run")
    parser.add_argument("--out", help="folder for inputs.tcl and watts.tsv")
    parser.add_argument("--selftest", action="store_true", help="show that bad inputs are refused")
    args = parser.parse_args()

    if args.selftest:
        sys.exit(selftest())
    if not (args.config and args.power and args.out):
        parser.error("give --config, --power and --out")

    try:
        config, limit_pct = load_config(args.config)
        power = config.get("power", {})
        blocks = dict(block_power(spec) for spec in args.block)
        hardened = [macro["name"] for macro in config.get("macro", []) if "lef" in macro]
        unpowered = sorted(set(hardened) - set(blocks))
        if unpowered:
            raise InputError(f"no --block report for the hardened {', '.join(unpowered)}")
        extra_mw = {name: float(value) for name, value in power.get("macro_mw", {}).items()}
        rows = read_power(args.power, blocks, extra_mw)
        sources = power.get("sources", {})
        for net, points in sources.items():
            for point in points:
                if len(point) != 3 or not isinstance(point[0], str):
                    raise InputError(f"{args.config}: source {point} of {net} is not [layer, x, y]")
        profiles = {}
        for spec in args.block:
            name, _, report = spec.partition("=")
            currents = sorted((pathlib.Path(report).parent / "ir").glob("*.current.csv"))
            if not currents:
                raise InputError(f"no segment currents in the ir folder beside {report}")
            for path in currents:
                profiles[name, path.name.removesuffix(".current.csv")] = read_profile(path)
    except (InputError, tomllib.TOMLDecodeError, json.JSONDecodeError, ValueError) as error:
        print(f"FAIL ir_inputs: {error}")
        sys.exit(2)

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    total_mw = sum(watts for _, watts in rows) * 1e3
    for (name, net), (layer, profile) in profiles.items():
        with (out / f"profile_{name}_{net}.tsv").open("w") as file:
            for (x, y), share in profile.items():
                file.write(f"{layer}\t{x!r}\t{y!r}\t{share!r}\n")
    with (out / "watts.tsv").open("w") as file:
        for name, watts in rows:
            file.write(f"{name}\t{watts!r}\n")
    with (out / "inputs.tcl").open("w") as file:
        file.write(f"set ir_limit_pct {limit_pct!r}\n")
        file.write(f"set ir_volts {SUPPLY_V!r}\n")
        file.write(f"set ir_power_mw {total_mw!r}\n")
        file.write(f"set ir_blocks {{{' '.join(sorted(blocks))}}}\n")
        file.write("array set ir_sources {}\n")
        for net, points in sources.items():
            words = " ".join(f"{{{layer} {float(x)!r} {float(y)!r}}}" for layer, x, y in points)
            file.write(f"set ir_sources({net}) {{{words}}}\n")
    feeds = ", ".join(f"{net} {len(points)} points" for net, points in sources.items()) or "the block pins"
    print(f"ir_inputs: {len(rows)} instances, {total_mw:.3f} mW, fed at {feeds}, limit {limit_pct}%")


if __name__ == "__main__":
    main()
