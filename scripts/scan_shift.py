#!/usr/bin/env python3
"""Scan shift simulation of every chain."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Cell groups whose Liberty functions give the simulation models
LIBRARY_GROUPS = ["AO_{vt}VT_SS_nldm_211120.lib.gz", "INVBUF_{vt}VT_SS_nldm_220122.lib.gz",
                  "OA_{vt}VT_SS_nldm_211120.lib.gz", "SIMPLE_{vt}VT_SS_nldm_211120.lib.gz",
                  "SEQ_{vt}VT_SS_nldm_220123.lib"]
FLAVORS = ["R", "L", "SL"]
MODELS = ["macros/fakeram_256x128.sv", "macros/fakeram7_256x32.sv"]
GATE_MODEL = "tb/cells/ICGx1_ASAP7_75t_R.sv"

# Patterns shifted after the chains are filled with zeros
PATTERN_BITS = 96

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []


def bits(name, low_high):
    if low_high is None:
        return [name]
    high, low = low_high
    step = 1 if high >= low else -1
    return [f"{name}[{i}]" for i in range(high, low - step, -step)]


def read_netlists(paths):
    """Return {module: Module} of structural Verilog, with every
    connection expanded to a list of bit nets, most significant first."""
    modules = {}
    for path in paths:
        tokens = [t for t in TOKEN.findall(Path(path).read_text()) if not t.startswith(("//", "/*"))]
        position = 0
        module = None
        while position < len(tokens):
            token = tokens[position]
            if token == "module":
                module = Module(tokens[position + 1].lstrip("\\"))
                modules[module.name] = module
                position = tokens.index(";", position) + 1
            elif token == "endmodule":
                module = None
                position += 1
            elif token in ("input", "output", "inout", "wire"):
                end = tokens.index(";", position)
                words = tokens[position + 1:end]
                width = None
                if words and words[0] == "[":
                    width = (int(words[1]), int(words[3]))
                    words = words[5:]
                for word in words:
                    if word != ",":
                        name = word.lstrip("\\")
                        module.widths[name] = width
                        if token != "wire":
                            module.directions[name] = token
                            module.ports.append(name)
                position = end + 1
            elif token == "assign":
                raise ValueError(f"{path}: assign statements are not handled")
            elif module is not None:
                end = tokens.index(";", position)
                module.instances.append((token, tokens[position + 1].lstrip("\\"), tokens[position + 2:end]))
                position = end + 1
            else:
                position += 1
    return modules


def expand(module, words):
    """Bit nets of one connection expression, most significant first."""
    result = []
    position = 0
    while position < len(words):
        word = words[position]
        if word in ("{", "}", ","):
            position += 1
        elif re.match(r"\d+'[bB]", word):
            result += [f"1'b{v}" for v in word.split("'")[1][1:].replace("_", "")]
            position += 1
        elif position + 1 < len(words) and words[position + 1] == "[":
            name = word.lstrip("\\")
            if words[position + 3] == ":":
                result += bits(name, (int(words[position + 2]), int(words[position + 4])))
                position += 6
            else:
                result.append(f"{name}[{words[position + 2]}]")
                position += 4
        else:
            name = word.lstrip("\\")
            result += bits(name, module.widths.get(name))
            position += 1
    return result


def connections(modules, module, words):
    """{pin bit: net} of an instance's port list."""
    found = {}
    position = 0
    while position < len(words):
        if words[position] == ".":
            pin = words[position + 1].lstrip("\\")
            depth = 0
            end = position + 2
            while True:
                if words[end] == "(":
                    depth += 1
                elif words[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            nets = expand(module, words[position + 3:end])
            position = end + 1
            if len(nets) == 1:
                found[pin] = nets[0]
            else:
                for offset, net in enumerate(nets):
                    found[f"{pin}[{len(nets) - 1 - offset}]"] = net
        else:
            position += 1
    return found


class Level:
    """Loads of every net in one module, for tracing."""

    def __init__(self, modules, name):
        self.modules = modules
        self.module = modules[name]
        self.cells = {}
        self.loads = {}
        self.drives = {}
        for master, instance, words in self.module.instances:
            pins = connections(modules, self.module, words)
            self.cells[instance] = (master, pins)
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.drives[(instance, pin)] = net
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def is_output(self, master, pin):
        if master in self.modules:
            return self.modules[master].directions.get(re.sub(r"\[\d+\]$", "", pin)) == "output"
        return pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L") or pin.startswith("rd_out")

    def output_net(self, instance, pin):
        return self.drives.get((instance, pin))


def trace(levels, level, start, end_port, depth=0):
    """Follow a chain from a net to an output port. Return the flops passed,
    the inversions on the way, and how it ended."""
    flops = 0
    inverted = 0
    net = start
    through = []
    while True:
        if net == end_port:
            return flops, inverted % 2, "port" + "".join(f" through {name}" for name in through)
        frontier = [(net, 0)]
        seen = {net}
        found = []
        while frontier:
            current, parity = frontier.pop(0)
            if current == end_port:
                found.append(("end", None, None, parity))
            for instance, pin in level.loads.get(current, []):
                master = level.cells[instance][0]
                if master.startswith("SDF") and pin == "SI":
                    found.append(("flop", instance, "QN", parity))
                elif master.startswith("DLL") and pin == "D":
                    found.append(("latch", instance, "Q", parity))
                elif master in levels and re.match(r"scan_in\[\d+\]$", pin):
                    found.append(("partition", instance, pin, parity))
                elif master.startswith(("BUF", "HB")) and pin == "A":
                    following = level.output_net(instance, "Y")
                    if following and following not in seen:
                        seen.add(following)
                        frontier.append((following, parity))
                elif master.startswith(("INV", "CKINV")) and pin == "A":
                    following = level.output_net(instance, "Y")
                    if following and following not in seen:
                        seen.add(following)
                        frontier.append((following, parity + 1))
        if len(found) != 1:
            ending = "open" if not found else f"a fork into {len(found)} chain elements"
            return flops, inverted % 2, f"{ending} after {flops} flops"
        kind, instance, pin, parity = found[0]
        inverted += parity
        if kind == "end":
            net = end_port
        elif kind == "flop":
            flops += 1
            inverted += 1
            net = level.output_net(instance, pin)
        elif kind == "latch":
            net = level.output_net(instance, pin)
        else:
            master = level.cells[instance][0]
            inner_flops, inner_inverted, ending = trace(levels, levels[master], pin, pin.replace("scan_in", "scan_out"),
                                                        depth + 1)
            if not ending.startswith("port"):
                return flops, inverted % 2, f"{ending} inside {instance}"
            flops += inner_flops
            inverted += inner_inverted
            through.append(instance)
            net = level.output_net(instance, pin.replace("scan_in", "scan_out"))
        if net is None:
            return flops, inverted % 2, f"open after {flops} flops"


def clock_ports(levels, level):
    """Input ports that reach a register's or latch's clock pin."""
    clocks = []
    for port in level.module.ports:
        if level.module.directions[port] != "input" or level.module.widths.get(port):
            continue
        frontier, seen = [port], {port}
        reached = False
        while frontier and not reached:
            net = frontier.pop()
            for instance, pin in level.loads.get(net, []):
                master = level.cells[instance][0]
                if pin == "CLK" and master.startswith(("SDF", "DFF", "DLL", "ICG")):
                    reached = True
                elif master in levels and pin in clock_ports(levels, levels[master]):
                    reached = True
                elif master.startswith(("BUF", "HB", "INV", "CKINV")) and pin == "A":
                    following = level.output_net(instance, "Y")
                    if following and following not in seen:
                        seen.add(following)
                        frontier.append(following)
        if reached:
            clocks.append(port)
    return clocks


def write_harness(level, clocks, chains, path):
    """The netlist's top with its clocks, scan enable and chains brought
    out and every other input held low."""
    module = level.module
    lines = ["// Scan shift harness", "module scan_shift_dut (", "  input  logic clk,", "  input  logic scan_en,",
             f"  input  logic [{chains - 1}:0] scan_in,", f"  output logic [{chains - 1}:0] scan_out", ");", "",
             f"  {module.name} dut ("]
    ports = []
    for port in module.ports:
        if port in ("scan_en", "scan_in", "scan_out"):
            ports.append(f"    .{port}({port})")
        elif port in clocks:
            ports.append(f"    .{port}(clk)")
        elif module.directions[port] == "input":
            width = module.widths.get(port)
            size = abs(width[0] - width[1]) + 1 if width else 1
            ports.append(f"    .{port}({size}'b0)")
        else:
            ports.append(f"    .{port}()")
    lines += [",\n".join(ports), "  );", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def gate_function(liberty, cell):
    """The statetable and gated clock function of a clock gate in Liberty."""
    start = liberty.find(f"cell ({cell})")
    if start < 0:
        return None
    end = liberty.find("\n  cell (", start + 1)
    text = liberty[start:end if end > 0 else len(liberty)]
    table = re.search(r"statetable\s*\(([^)]*)\)\s*\{\s*\\?\s*table\s*:\s*\"([^\"]*)\"", text)
    gated = re.search(r'state_function\s*:\s*"([^"]*)"', text)
    if not table or not gated:
        return None
    return re.sub(r"[\s\\]+", " ", table.group(1) + table.group(2)).strip(), gated.group(1)


def write_cell_models(platform, masters, folder):
    """Models of the kit's cells from their Liberty functions. Every clock
    gate takes the hand-written model of ICGx1 where its Liberty statetable
    is the same, and cells that have no Liberty view (taps, fill) get empty
    modules."""
    libraries = []
    for flavor in FLAVORS:
        for group in LIBRARY_GROUPS:
            path = platform / "lib" / "NLDM" / f"asap7sc7p5t_{group.format(vt=flavor)}"
            if not path.exists():
                raise FileNotFoundError(path)
            plain = folder / path.name.replace(".gz", "")
            if path.suffix == ".gz":
                with open(plain, "wb") as handle:
                    subprocess.run(["gzip", "-dc", str(path)], stdout=handle, check=True)
            else:
                shutil.copy(path, plain)
            libraries.append(str(plain))
    models = folder / "cells.v"
    script = f"read_liberty -ignore_miss_func -ignore_miss_dir {' '.join(libraries)}; write_verilog -noattr {models}"
    subprocess.run(["yosys", "-q", "-p", script], check=True, stdout=subprocess.DEVNULL)
    defined = set(re.findall(r"^module (\S+?)\(", models.read_text(), re.M))
    sequential = "".join(Path(p).read_text() for p in libraries if "SEQ" in p)

    gate_model = (ROOT / GATE_MODEL).read_text()
    gate_name = Path(GATE_MODEL).stem
    reference = gate_function(sequential, gate_name)
    with open(models, "a") as handle:
        for master in sorted(m for m in masters if m not in defined and m != gate_name):
            if master.startswith(("TAPCELL", "FILLER", "DECAP")):
                handle.write(f"\nmodule {master};\nendmodule\n")
            elif master.startswith("ICG"):
                if reference is None or gate_function(sequential, master) != reference:
                    raise ValueError(f"{master} does not gate the clock as {gate_name} does")
                handle.write("\n" + re.sub(rf"\bmodule {gate_name}\b", f"module {master}", gate_model))
    for library in libraries:
        os.remove(library)
    return models


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top", help="module at the top of the netlists")
    parser.add_argument("netlists", nargs="+", help="netlist of the top, then of each partition")
    parser.add_argument("--out", required=True, help="build folder")
    args = parser.parse_args()

    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    platform = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
                                   / "platforms" / "asap7"))
    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            print(f"scan shift: FAIL, {tool} is not on the path")
            return 2

    # Trace the chains in the netlists
    print(f"scan shift: reading {', '.join(args.netlists)}")
    try:
        modules = read_netlists(args.netlists)
    except (OSError, ValueError, IndexError) as error:
        print(f"scan shift: FAIL, the netlists could not be read: {error}")
        return 2
    if args.top not in modules:
        print(f"scan shift: FAIL, no module {args.top} in the netlists")
        return 2
    levels = {name: Level(modules, name) for name in modules}
    top = levels[args.top]
    width = top.module.widths.get("scan_in")
    if "scan_in" not in top.module.ports or "scan_en" not in top.module.ports:
        print(f"scan shift: FAIL, {args.top} has no scan ports")
        return 2
    chains = abs(width[0] - width[1]) + 1 if width else 1
    expected = []
    broken = []
    for index in range(chains):
        flops, inverted, ending = trace(levels, top, f"scan_in[{index}]", f"scan_out[{index}]")
        polarity = "inverted" if inverted else "upright"
        print(f"scan shift: chain {index} has {flops} flops, {polarity}, ends at {ending}")
        if not ending.startswith("port") or flops == 0:
            broken.append(index)
        expected.append((index, flops, inverted))
    if broken:
        print(f"scan shift: FAIL, chains {broken} do not run from scan_in to scan_out")
        return 1
    (out / "chains.txt").write_text("".join(f"{i} {n} {v}\n" for i, n, v in expected))
    clocks = clock_ports(levels, top)
    print(f"scan shift: clocks {', '.join(clocks)} run together, other inputs are held low")
    write_harness(top, clocks, chains, out / "scan_shift_dut.sv")

    # Build the simulation
    masters = {master for level in levels.values() for master, _ in level.cells.values()}
    print("scan shift: writing cell models from the Liberty functions")
    try:
        models = write_cell_models(platform, masters, out)
    except (OSError, ValueError, subprocess.CalledProcessError) as error:
        print(f"scan shift: FAIL, no cell models: {error}")
        return 2
    print("scan shift: building the simulation")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
               "-j", os.environ.get("THREADS", "4"), "--top-module", "scan_shift", f"-GCHAINS={chains}",
               f"-GPATTERN_BITS={PATTERN_BITS}", "--Mdir", str(out / "obj"), "-o", "sim", str(models)]
    # The run is short and the netlist large, so the C++ compiles without optimization.
    command += ["-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
    command += [str(ROOT / model) for model in MODELS + [GATE_MODEL]] + args.netlists
    command += [str(out / "scan_shift_dut.sv"), str(ROOT / "scripts" / "scan_shift.sv")]
    with open(out / "build.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        print(f"scan shift: FAIL, the simulation does not build (see {out / 'build.log'})")
        print("".join((out / "build.log").read_text().splitlines(True)[-10:]))
        return 2

    # Shift
    print("scan shift: shifting")
    run = subprocess.run([str(out / "obj" / "sim"), f"+chains={out / 'chains.txt'}"], capture_output=True, text=True)
    (out / "run.log").write_text(run.stdout + run.stderr)
    print("".join(line + "\n" for line in run.stdout.splitlines() if not line.startswith("- ")), end="")
    if run.returncode != 0 or "PASS scan shift" not in run.stdout:
        print(f"scan shift: FAIL (exit {run.returncode}, see {out / 'run.log'})")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
