#!/usr/bin/env python3
"""Shift a walking one and a random stream through every scan chain of a placed database, at gate level."""

import argparse
import gzip
import os
import random
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
WORK = ROOT / "build" / "flow" / "orfs"
PART_RESULTS = WORK / "results" / "asap7" / "svd_partition" / "base"
PART_REPORTS = WORK / "reports" / "asap7" / "svd_partition" / "base"
VT_FOLDERS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PERIOD_PS = 1000

WRITE_TCL = r"""
read_db {%(odb)s}
write_verilog {%(netlist)s}
set out [open {%(pins)s} w]
set seen {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK" || [$master getName] in $seen} continue
  lappend seen [$master getName]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    puts $out "[$master getName] [$mterm getName] [$mterm getIoType]"
  }
}
close $out
"""


class Failed(Exception):
    pass


# Liberty

def braced(text, start):
    """End of the group whose opening brace is at start."""
    depth = 0
    for match in re.compile(r"[{}]").finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.end()
    raise Failed("unbalanced braces in a Liberty file")


def groups(block):
    """Attributes at the top of a group body, and its subgroups as (kind, arguments, body)."""
    head = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")
    flat = []
    found = []
    position = 0
    while True:
        match = head.search(block, position)
        if not match:
            flat.append(block[position:])
            break
        flat.append(block[position:match.start()])
        end = braced(block, match.end() - 1)
        found.append((match.group(1), match.group(2).replace('"', "").strip(), block[match.end():end - 1]))
        position = end
    attributes = dict(re.findall(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", "".join(flat)))
    return attributes, found


def liberty_cells(wanted, liberty_dir):
    cells = {}
    by_vt = defaultdict(set)
    for name in wanted:
        match = re.search(r"_ASAP7_75t_(L|R|SL)$", name)
        if match:
            by_vt[VT_FOLDERS[match.group(1)]].add(name)
    for vt, names in sorted(by_vt.items()):
        paths = sorted(Path(liberty_dir).glob(f"asap7sc7p5t_*_{vt}_SS_nldm_*.lib*"))
        paths = [p for p in paths if "FAKE" not in p.name]
        if not paths:
            raise Failed(f"no {vt} Liberty file in {liberty_dir}")
        for path in paths:
            opener = gzip.open if path.name.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
            for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
                if match.group(1) in names and match.group(1) not in cells:
                    end = braced(text, match.end() - 1)
                    cells[match.group(1)] = text[match.end():end - 1]
    missing = sorted(set(wanted) - set(cells))
    return cells, missing


class Expression:
    """A Liberty boolean function, read into a tree."""

    TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!'*&+|^()])")

    def __init__(self, text):
        self.words = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = self.TOKEN.match(text, position)
            if not match:
                raise Failed(f"cannot read the function '{text}'")
            self.words.append(match.group(1))
            position = match.end()
        self.index = 0
        self.tree = self.either()
        if self.index != len(self.words):
            raise Failed(f"cannot read the function '{text}'")

    def peek(self):
        return self.words[self.index] if self.index < len(self.words) else None

    def take(self):
        self.index += 1
        return self.words[self.index - 1]

    # XOR binds tighter than AND in Liberty, and a space between two terms is an AND
    def either(self):
        node = self.both()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("or", node, self.both())
        return node

    def both(self):
        node = self.parity()
        while self.peek() in ("*", "&") or (self.peek() is not None and self.peek() not in ("+", "|", "^", ")", "'")):
            if self.peek() in ("*", "&"):
                self.take()
            node = ("and", node, self.parity())
        return node

    def parity(self):
        node = self.single()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.single())
        return node

    def single(self):
        if self.peek() == "!":
            self.take()
            return ("not", self.single())
        word = self.take()
        if word == "(":
            node = self.either()
            if self.take() != ")":
                raise Failed("unbalanced parentheses in a Liberty function")
        elif word in ("0", "1"):
            node = ("const", int(word))
        elif re.match(r"[A-Za-z_]", word or ""):
            node = ("name", word)
        else:
            raise Failed(f"unexpected '{word}' in a Liberty function")
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node


def verilog_of(node):
    kind = node[0]
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "name":
        return node[1]
    if kind == "not":
        return f"~{verilog_of(node[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_of(node[1])} {operator} {verilog_of(node[2])})"


def evaluate(node, values):
    kind = node[0]
    if kind == "const":
        return node[1]
    if kind == "name":
        return values[node[1]]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    a = evaluate(node[1], values)
    b = evaluate(node[2], values)
    return {"and": a & b, "or": a | b, "xor": a ^ b}[kind]


class Cell:
    """Pins and behaviour of one standard cell, from its Liberty group."""

    def __init__(self, name, body):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.asynchronous = {}
        self.both = None
        self.clock_gate = False
        _, subgroups = groups(body)
        for kind, arguments, inner in subgroups:
            attributes, _ = groups(inner)
            if kind == "pin":
                direction = attributes.get("direction")
                if direction == "input":
                    self.inputs.append(arguments)
                elif direction == "output":
                    function = attributes.get("function") or attributes.get("state_function")
                    self.outputs[arguments] = Expression(function) if function else None
            elif kind in ("ff", "latch"):
                # asynchronous clear and preset, as on the reset synchronizers' flops
                self.asynchronous = {}
                for which in ("clear", "preset"):
                    if which in attributes:
                        self.asynchronous[which] = Expression(attributes[which])
                if self.asynchronous and kind != "ff":
                    raise Failed(f"{name}: a latch with asynchronous set or reset is not modelled")
                both = attributes.get("clear_preset_var1", "X").strip('"')
                if len(self.asynchronous) == 2 and both not in ("L", "H"):
                    raise Failed(f"{name}: clear and preset together give '{both}', which is not modelled")
                self.both = {"L": "1'b0", "H": "1'b1"}.get(both)
                state, complement = [a.strip() for a in arguments.split(",")]
                trigger = attributes.get("clocked_on" if kind == "ff" else "enable")
                value = attributes.get("next_state" if kind == "ff" else "data_in")
                if not trigger or not value:
                    raise Failed(f"{name}: {kind} group without its clock or data")
                self.state = (kind, state, complement, Expression(trigger), Expression(value))
            elif kind == "statetable":
                # the ASAP7 clock gate: IQ follows ENA | SE while CLK is low
                if re.sub(r"\s", "", arguments) != "CLKENASE,IQ":
                    raise Failed(f"{name}: statetable ({arguments}) is not modelled")
                self.clock_gate = True
        self.shift_inversion = self.scan_inversion()
        self.pass_inversion = self.buffer_inversion()

    def verilog(self):
        ports = self.inputs + list(self.outputs)
        lines = [f"module {self.name} ({', '.join(ports)});"]
        lines += [f"  input {pin};" for pin in self.inputs]
        lines += [f"  output {pin};" for pin in self.outputs]
        if self.clock_gate:
            lines += ["  reg IQ;", "  always @(CLK or ENA or SE)", "    if (!CLK)", "      IQ = ENA | SE;"]
        elif self.state:
            kind, state, complement, trigger, value = self.state
            lines += [f"  reg {state};", f"  wire {complement} = ~{state};"]
            if kind == "ff":
                if trigger.tree[0] == "name":
                    edge = f"posedge {trigger.tree[1]}"
                elif trigger.tree[0] == "not" and trigger.tree[1][0] == "name":
                    edge = f"negedge {trigger.tree[1][1]}"
                else:
                    raise Failed(f"{self.name}: clock '{trigger}' is not modelled")
                events = [edge]
                for which, expression in self.asynchronous.items():
                    lines.append(f"  wire async_{which} = {verilog_of(expression.tree)};")
                    events.append(f"posedge async_{which}")
                lines.append(f"  always @({' or '.join(events)})")
                if len(self.asynchronous) == 2:
                    lines.append(f"    if (async_clear && async_preset) {state} <= {self.both}; else")
                if "clear" in self.asynchronous:
                    lines.append(f"    if (async_clear) {state} <= 1'b0; else")
                if "preset" in self.asynchronous:
                    lines.append(f"    if (async_preset) {state} <= 1'b1; else")
                lines.append(f"    {state} <= {verilog_of(value.tree)};")
            else:
                lines += ["  always @*", f"    if ({verilog_of(trigger.tree)})", f"      {state} = {verilog_of(value.tree)};"]
        for pin, function in self.outputs.items():
            if function is None:
                raise Failed(f"{self.name}: output {pin} has no function")
            lines.append(f"  assign {pin} = {verilog_of(function.tree)};")
        lines.append("endmodule")
        return "\n".join(lines)

    def scan_inversion(self):
        """For a scan flop: 1 if QN = !SI with SE = 1, whatever D is."""
        if not self.state or self.state[0] != "ff" or "SI" not in self.inputs:
            return None
        _, state, complement, _, value = self.state
        results = set()
        for data in (0, 1):
            for shift_in in (0, 1):
                stored = evaluate(value.tree, {"D": data, "SI": shift_in, "SE": 1})
                for pin, function in self.outputs.items():
                    out = evaluate(function.tree, {state: stored, complement: 1 - stored})
                    results.add((shift_in, out))
        if results == {(0, 1), (1, 0)}:
            return 1
        if results == {(0, 0), (1, 1)}:
            return 0
        raise Failed(f"{self.name}: with SE = 1 the output does not follow SI")

    def buffer_inversion(self):
        """For a one-input, one-output gate: 0 for a buffer, 1 for an inverter, else None."""
        if self.state or self.clock_gate or len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        function = next(iter(self.outputs.values())).tree
        pin = self.inputs[0]
        low = evaluate(function, {pin: 0})
        high = evaluate(function, {pin: 1})
        if (low, high) == (0, 1):
            return 0
        if (low, high) == (1, 0):
            return 1
        return None


# netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", text, flags=re.DOTALL)
    words = TOKEN.findall(text)
    if "module" not in words:
        raise Failed(f"no module in {path}")
    start = words.index("module")
    name = words[start + 1].lstrip("\\")
    ports = {}
    instances = []
    aliases = []
    statement = []
    body = words.index(";", start)
    for word in words[body + 1:]:
        if word == "endmodule":
            break
        if word != ";":
            statement.append(word)
            continue
        if statement and statement[0] in ("input", "output", "inout"):
            width = 1
            names = statement[1:]
            if names and names[0] == "[":
                close = names.index("]")
                width = int(names[1]) - int(names[3]) + 1
                names = names[close + 1:]
            for port in [n for n in names if n != ","]:
                ports[port.lstrip("\\")] = (statement[0], width)
        elif statement and statement[0] == "assign":
            equals = statement.index("=")
            aliases.append(("".join(statement[1:equals]).lstrip("\\"), "".join(statement[equals + 1:]).lstrip("\\")))
        elif len(statement) > 2 and statement[0] not in ("wire", "reg", "module"):
            instances.append((statement[0].lstrip("\\"), statement[1].lstrip("\\"), connections(statement[2:])))
        statement = []
    return name, ports, instances, aliases


def connections(words):
    pins = {}
    index = 0
    while index < len(words):
        if words[index] == ".":
            pin = words[index + 1]
            depth = 0
            net = []
            index += 2
            while index < len(words):
                word = words[index]
                depth += {"(": 1, ")": -1}.get(word, 0)
                index += 1
                if depth == 0:
                    break
                if not (depth == 1 and word == "("):
                    net.append(word.lstrip("\\") if word.startswith("\\") else word)
            pins[pin] = "".join(net)
        else:
            index += 1
    return pins


def read_chains(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 4 and fields[0] == "chain":
            chains[int(fields[1])] = (fields[2], int(fields[3]))
    if not chains:
        raise Failed(f"no chain in {path}")
    return chains


def connectivity(instances, cells, aliases):
    loads = defaultdict(list)
    for cell, name, pins in instances:
        model = cells.get(cell)
        if model is None:
            continue
        for pin, net in pins.items():
            if pin in model.inputs:
                loads[net].append((cell, name, pin, pins))
    same = defaultdict(set)
    for a, b in aliases:
        same[a].add(b)
        same[b].add(a)
    return loads, same


def trace(chain, loads, same, cells):
    """Flops and inversions from scan_in[chain] to scan_out[chain], through buffers and inverters."""
    net = f"scan_in[{chain}]"
    inversions = 0
    members = []
    seen = set()
    while True:
        frontier = [(net, 0)]
        found = []
        ends = []
        for _ in range(32):
            further = []
            for current, parity in frontier:
                for alias in same[current] | {current}:
                    if alias == f"scan_out[{chain}]":
                        ends.append(parity)
                    for cell, name, pin, pins in loads[alias]:
                        model = cells[cell]
                        if pin == "SI" and model.shift_inversion is not None:
                            found.append((name, pins, parity + model.shift_inversion))
                        elif model.pass_inversion is not None:
                            output = next(iter(model.outputs))
                            if output in pins:
                                further.append((pins[output], parity + model.pass_inversion))
            frontier = further
            if not frontier:
                break
        if len(found) > 1:
            return inversions, "forks", members
        if not found:
            if ends:
                return inversions + ends[0], "ends at scan_out", members
            return inversions, "is open", members
        name, pins, parity = found[0]
        if name in seen:
            return inversions, "loops", members
        seen.add(name)
        members.append(name)
        inversions += parity
        net = pins.get("QN") or pins.get("Q")
        if net is None:
            return inversions, "is open", members


# simulation

def write_bench(path, top, ports, chains, stream_file, cycles):
    width = ports["scan_in"][1]
    clocks = sorted({domain for domain, _ in chains.values()})
    lines = ["// generated by scripts/scan_shift.py", "`timescale 1ps / 1ps", "module scan_tb;"]
    lines += [f"  reg {clock};" for clock in clocks]
    lines += [f"  reg [{width - 1}:0] scan_in;", f"  wire [{width - 1}:0] scan_out;",
              f"  reg [{width - 1}:0] stream [0:{cycles - 1}];", "  integer cycle;", ""]
    # every other input is left open, so the shift must not depend on it
    connected = [f".{clock}({clock})" for clock in clocks]
    connected += [".scan_en(1'b1)", ".test_mode(1'b1)", ".scan_in(scan_in)", ".scan_out(scan_out)"]
    lines.append(f"  {top} dut ({', '.join(connected)});")
    lines += ["", "  initial begin", f"    $readmemb(\"{stream_file}\", stream);"]
    lines += [f"    {clock} = 1'b0;" for clock in clocks]
    lines += ["    scan_in = stream[0];", f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              f"      #{PERIOD_PS // 2};"]
    lines += [f"      {clock} = 1'b1;" for clock in clocks]
    lines += [f"      #{PERIOD_PS // 2};"]
    lines += [f"      {clock} = 1'b0;" for clock in clocks]
    lines += ["      $display(\"out %b\", scan_out);",
              f"      if (cycle + 1 < {cycles})", "        scan_in = stream[cycle + 1];", "    end",
              "    $display(\"scan done\");", "    $finish;", "  end", "endmodule"]
    Path(path).write_text("\n".join(lines) + "\n")


def macro_stubs(pins_file):
    masters = defaultdict(dict)
    for line in Path(pins_file).read_text().splitlines():
        master, pin, direction = line.split()
        match = re.match(r"(\w+)\[(\d+)\]$", pin)
        base, bit = (match.group(1), int(match.group(2))) if match else (pin, None)
        low, high, _ = masters[master].get(base, (bit, bit, direction))
        if bit is not None:
            low, high = min(low, bit), max(high, bit)
        masters[master][base] = (low, high, direction)
    text = []
    for master, pins in sorted(masters.items()):
        text.append(f"module {master} ({', '.join(pins)});")
        for base, (low, high, direction) in pins.items():
            vector = f"[{high}:{low}] " if low is not None else ""
            text.append(f"  {'output' if direction == 'OUTPUT' else 'input'} {vector}{base};")
            if direction == "OUTPUT":
                text.append(f"  assign {base} = {{{high - low + 1 if low is not None else 1}{{1'bx}}}};")
        text.append("endmodule")
    return "\n".join(text)


def run(args):
    start = time.monotonic()
    for tool in ("openroad", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise Failed(f"{tool} not on PATH")
    odb = Path(os.path.abspath(args.odb)) if args.odb else None
    if odb is None:
        candidates = [PART_RESULTS / "3_5_place_dp.odb", PART_RESULTS / "3_place.odb"]
        odb = next((c for c in candidates if c.is_file()), candidates[-1])
    report = Path(os.path.abspath(args.chains))
    for path in (odb, report):
        if not path.is_file() or not os.access(path, os.R_OK):
            raise Failed(f"missing or unreadable {path}")
    chains = read_chains(report)
    out = Path(os.path.abspath(args.out))
    out.mkdir(parents=True, exist_ok=True)

    netlist = out / "netlist.v"
    pins_file = out / "macro_pins.txt"
    for stale in (netlist, pins_file):
        if stale.exists():
            stale.unlink()
    script = out / "write.tcl"
    script.write_text(WRITE_TCL % {"odb": odb, "netlist": netlist, "pins": pins_file})
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], capture_output=True, text=True)
    if result.returncode or not netlist.is_file() or not pins_file.is_file():
        print((result.stdout + result.stderr).strip()[-800:])
        raise Failed(f"openroad could not write the netlist of {odb}")
    top, ports, instances, aliases = read_netlist(netlist)
    for port in ("scan_en", "test_mode", "scan_in", "scan_out"):
        if port not in ports:
            raise Failed(f"{top} has no port {port}")
    for domain in {d for d, _ in chains.values()}:
        if domain not in ports:
            raise Failed(f"{top} has no clock port {domain}")

    # cell models
    macros = {line.split()[0] for line in pins_file.read_text().splitlines()}
    wanted = {cell for cell, _, _ in instances} - macros
    physical = {c for c in wanted if re.match(r"(TAPCELL|FILLER|DECAP)", c)}
    bodies, missing = liberty_cells(wanted - physical, args.liberty)
    if missing:
        raise Failed(f"no Liberty cell for {', '.join(missing[:8])}")
    cells = {name: Cell(name, body) for name, body in bodies.items()}
    models = out / "cells.v"
    text = ["// generated by scripts/scan_shift.py from the ASAP7 Liberty files and the macros' pins"]
    text += [cells[name].verilog() for name in sorted(cells)]
    text += [f"module {name} ();\nendmodule" for name in sorted(physical)]
    text.append(macro_stubs(pins_file))
    models.write_text("\n".join(text) + "\n")

    # structure
    loads, same = connectivity(instances, cells, aliases)
    structure = {chain: trace(chain, loads, same, cells) for chain in chains}

    if args.members:
        Path(args.members).write_text("".join(f"{c} {' '.join(structure[c][2])}\n" for c in sorted(chains)))

    # stimulus: a single one, zeros to flush it out, then random bits
    longest = max(length for _, length in chains.values())
    width = ports["scan_in"][1]
    generator = random.Random(args.seed)
    random_bits = longest if args.random is None else args.random
    stream = [[0] * width for _ in range(longest + 1)]
    for chain in chains:
        stream[0][chain] = 1
    stream += [[generator.getrandbits(1) for _ in range(width)] for _ in range(random_bits)]
    cycles = len(stream) + longest
    stream += [[0] * width for _ in range(longest)]
    stream_file = out / "stream.txt"
    stream_file.write_text("".join("".join(str(row[b]) for b in reversed(range(width))) + "\n" for row in stream))

    bench = out / "scan_tb.v"
    write_bench(bench, top, ports, chains, stream_file, cycles)
    image = out / "scan.vvp"
    if image.exists():
        image.unlink()
    result = subprocess.run(["iverilog", "-g2005", "-o", str(image), "-s", "scan_tb", str(bench), str(models), str(netlist)],
                            capture_output=True, text=True)
    (out / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode or not image.is_file():
        raise Failed(f"Icarus cannot compile the netlist, see {out / 'compile.log'}")
    built = time.monotonic()
    try:
        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise Failed(f"simulation ran over {args.timeout} s")
    (out / "sim.log").write_text(result.stdout + result.stderr)
    samples = re.findall(r"^out ([01xzXZ]+)$", result.stdout, re.MULTILINE)
    if "scan done" not in result.stdout or len(samples) != cycles:
        raise Failed(f"simulation stopped after {len(samples)} of {cycles} cycles, see {out / 'sim.log'}")
    simulated = time.monotonic()

    # sample k holds scan_out after clock edge k; the bit shifted in at edge k leaves after edge k + length - 1
    failures = []
    print(f"{'chain':<6} {'clock':<6} {'report':>7} {'netlist':>8} {'polarity':<9} {'first one':>9} result")
    for chain in sorted(chains):
        domain, length = chains[chain]
        inversions, ending, members = structure[chain]
        stages = len(members)
        invert = inversions % 2
        if ending != "ends at scan_out":
            # past a break, the stages the report still counts are taken as plain inverting flops
            invert = (inversions + max(0, length - stages)) % 2
        bits = [s[width - 1 - chain].lower() for s in samples]
        first = next((k + 1 for k in range(cycles) if bits[k] == str(1 ^ invert)), None)
        wrong = [k for k in range(length - 1, cycles) if bits[k] != str(stream[k - length + 1][chain] ^ invert)]
        problems = []
        if ending != "ends at scan_out":
            problems.append(f"netlist chain {ending} after {stages} flops")
        elif stages != length:
            problems.append(f"netlist chain has {stages} flops")
        if wrong:
            unknown = sum(1 for k in wrong if bits[k] not in "01")
            problems.append(f"{len(wrong)} of {cycles - length + 1} bits wrong ({unknown} unknown), first at edge {wrong[0] + 1}")
        verdict = "ok" if not problems else "; ".join(problems)
        print(f"{chain:<6} {domain:<6} {length:>7} {stages:>8} {'inverted' if invert else 'true':<9} "
              f"{first if first is not None else '-':>9} {verdict}")
        if problems:
            failures.append(f"chain {chain}: {verdict}")
    print(f"note  {len(instances)} instances, {len(cells)} cell types, {cycles} clock edges; "
          f"netlist and models {built - start:.0f} s, simulation {simulated - built:.0f} s")
    if failures:
        raise Failed("; ".join(failures) + f" ({odb.name})")
    lengths = ", ".join(str(chains[c][1]) for c in sorted(chains))
    return f"{len(chains)} chains ({lengths} flops) shift a walking one and {random_bits} random bits ({odb.name})"


BREAK_TCL = r"""
read_db {%(odb)s}
set block [ord::get_db_block]
set victim [$block findInst {%(victim)s}]
if {$victim eq "NULL"} { error "no instance %(victim)s" }
set shift_in [$victim findITerm SI]
$shift_in disconnect
if {{%(donor)s} ne ""} {
  set donor [$block findInst {%(donor)s}]
  if {$donor eq "NULL"} { error "no instance %(donor)s" }
  $shift_in connect [[$donor findITerm QN] getNet]
}
write_db {%(broken)s}
"""


def odb_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def selftest(args):
    """Run the check on inputs that it must refuse, each for its own reason."""
    out = Path(os.path.abspath(args.out)) / "selftest"
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    odb = Path(os.path.abspath(args.odb)) if args.odb else next(
        (c for c in (PART_RESULTS / "3_5_place_dp.odb", PART_RESULTS / "3_place.odb") if c.is_file()), None)
    if odb is None or shutil.which("openroad") is None:
        print("FAIL scan_shift selftest: no placed database or no openroad to break")
        return 1
    base = [sys.executable, __file__, "--chains", args.chains, "--liberty", args.liberty, "--random", "64"]

    # the chains in shift order, from the check itself
    members_file = out / "members.txt"
    result = subprocess.run(base + ["--odb", str(odb), "--out", str(out / "good"), "--members", str(members_file)],
                            capture_output=True, text=True)
    summary = (result.stdout.strip().splitlines() or [""])[-1]
    print(f"{'accepted' if result.returncode == 0 else 'REFUSED'}  the database itself: {summary}")
    if result.returncode or not members_file.is_file():
        print("FAIL scan_shift selftest: the database itself does not pass")
        return 1
    members = {int(line.split()[0]): line.split()[1:] for line in members_file.read_text().splitlines()}

    # a flop that takes its shift input from three stages back, and one whose shift input is left open
    chain = min(members, key=lambda c: (c != 1, c))
    middle = len(members[chain]) // 2
    skipped = (chain, odb_name(members[chain][middle]), odb_name(members[chain][middle - 3]), out / "skip.odb")
    other = max(members)
    opened = (other, odb_name(members[other][middle]), "", out / "open.odb")
    for _, victim, donor, broken in (skipped, opened):
        script = out / f"{broken.stem}.tcl"
        script.write_text(BREAK_TCL % {"odb": odb, "victim": victim, "donor": donor, "broken": broken})
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], capture_output=True, text=True)
        if result.returncode or not broken.is_file():
            print(f"FAIL scan_shift selftest: could not write {broken.name}: {(result.stdout + result.stderr)[-400:]}")
            return 1

    wrong_report = out / "wrong_length.rpt"
    lines = Path(args.chains).read_text().splitlines()
    for index, line in enumerate(lines):
        fields = line.split()
        if fields[:2] == ["chain", str(chain)]:
            fields[3] = str(int(fields[3]) + 1)
            lines[index] = " ".join(fields)
    wrong_report.write_text("\n".join(lines) + "\n")

    wrong_bits = "bits wrong"
    cases = [
        (f"chain {chain} skips two flops", ["--odb", str(skipped[3])], {},
         [f"chain {chain}: netlist chain forks", wrong_bits]),
        (f"chain {other} left open", ["--odb", str(opened[3])], {}, [f"chain {other}: netlist chain is open", wrong_bits]),
        (f"report one flop long on chain {chain}", ["--odb", str(odb), "--chains", str(wrong_report)], {},
         [f"chain {chain}: netlist chain has", wrong_bits]),
        ("missing database", ["--odb", str(out / "nothere.odb")], {}, ["missing or unreadable"]),
        ("no Icarus on PATH", ["--odb", str(odb)], {"PATH": str(out / "tools")}, ["iverilog not on PATH"]),
    ]
    (out / "tools").mkdir()
    (out / "tools" / "openroad").symlink_to(shutil.which("openroad"))

    # two cases at a time
    waiting = list(enumerate(cases))
    running = []
    results = {}
    while waiting or running:
        while waiting and len(running) < 2:
            index, (label, extra, env_change, expected) = waiting.pop(0)
            command = base + ["--out", str(out / f"case{index}")] + extra
            process = subprocess.Popen(command, stdout=subprocess.PIPE, text=True, env=dict(os.environ, **env_change))
            running.append((index, process))
        index, process = running.pop(0)
        results[index] = (process.communicate()[0], process.returncode)
    refused = 0
    for index, (label, _, _, expected) in enumerate(cases):
        stdout, code = results[index]
        summary = (stdout.strip().splitlines() or [""])[-1]
        ok = code != 0 and summary.startswith("FAIL") and all(e in summary for e in expected)
        refused += ok
        print(f"{'refused' if ok else 'NOT REFUSED AS EXPECTED'}  {label}: {summary}")
    for scratch in list(out.glob("*.odb")) + list(out.glob("*/scan.vvp")):
        scratch.unlink()
    verdict = "PASS" if refused == len(cases) else "FAIL"
    print(f"{verdict} scan_shift selftest: {refused} of {len(cases)} bad inputs refused")
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", help="placed database (default: the partition's 3_5_place_dp.odb or 3_place.odb)")
    parser.add_argument("--chains", default=str(PART_REPORTS / "scan_chains.rpt"), help="chain report of the flow")
    parser.add_argument("--liberty", default=os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM"),
                        help="folder of the ASAP7 Liberty files")
    parser.add_argument("--out", default=str(ROOT / "build" / "scripts" / "scan"), help="build folder")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random stream")
    parser.add_argument("--random", type=int, help="random bits after the walking one (default: the longest chain)")
    parser.add_argument("--timeout", type=int, default=900, help="simulation time limit in seconds")
    parser.add_argument("--members", help="write the flops of every chain, in shift order, to this file")
    parser.add_argument("--selftest", action="store_true", help="show that bad inputs are refused")
    args = parser.parse_args()

    if args.selftest:
        sys.exit(selftest(args))

    start = time.monotonic()
    try:
        message = run(args)
    except (Failed, OSError, ValueError) as error:
        print(f"FAIL scan_shift: {error} ({time.monotonic() - start:.0f} s)")
        sys.exit(1)
    print(f"PASS scan_shift: {message} ({time.monotonic() - start:.0f} s)")


if __name__ == "__main__":
    main()
