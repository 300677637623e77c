#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

import pin_table

ROOT = Path(__file__).resolve().parent.parent

# Utilization (cells, taps and macros over the core) of the partition in
# percent, at placement and after routing
UTILIZATION_PLACED = (45.0, 55.0)
UTILIZATION_ROUTED = (53.0, 55.0)

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
ORIENTATIONS = {"R0": "N", "R180": "S", "MX": "FS", "MY": "FN"}
BUFFERS = ("BUF", "INV", "CKINV", "HB")


def read_settings(level):
    """Source the level's settings in Tcl and return them as lists of words."""
    script = (
        "set before [info vars]\n"
        f"source {{{ROOT / 'flow' / level / 'settings.tcl'}}}\n"
        "foreach name [info vars] {\n"
        "  if {$name ni $before && $name ne \"before\"} {\n"
        '    puts [join [concat [list $name] [set $name]] "\\t"]\n'
        "  }\n"
        "}\n"
    )
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    settings = {}
    for line in output.splitlines():
        words = line.split("\t")
        settings[words[0]] = words[1:]
    return settings


def read_lef_sizes(paths):
    """Return {macro or site: (width, height, class)} in microns from LEF files."""
    sizes = {}
    for path in paths:
        name = None
        width = height = 0.0
        kind = ""
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2 and name is None:
                name, width, height, kind = words[1], 0.0, 0.0, "SITE" if words[0] == "SITE" else ""
            elif name and words[0] == "SIZE":
                width, height = float(words[1]), float(words[3])
            elif name and words[0] == "CLASS" and not kind:
                kind = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                sizes[name] = (width, height, kind)
                name = None
    return sizes


def sections(text):
    """Split a DEF into its named sections, each a list of statements of words."""
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS)\s+\d+\s*;(.*?)^END \1", text, re.S | re.M):
        statements = []
        for statement in match.group(2).split(";"):
            words = statement.split()
            if words and words[0] == "-":
                statements.append(words[1:])
        found[match.group(1)] = statements
    return found


class Design:
    def __init__(self, def_path, lef_paths):
        text = Path(def_path).read_text()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.die = [v / self.dbu for v in die]
        sizes = read_lef_sizes(lef_paths)

        # Rows give the core
        rows = []
        for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            site = sizes[match.group(1)]
            x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups()[1:])
            width = count_x * site[0] if count_x > 0 else 0
            rows.append((x / self.dbu, y / self.dbu, x / self.dbu + width, y / self.dbu + count_y * site[1]))
        self.core = [min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows)]
        self.row_area = sum((r[2] - r[0]) * (r[3] - r[1]) for r in rows)

        parts = sections(text)

        # Components: master, status, box and orientation
        self.components = {}
        for words in parts.get("COMPONENTS", []):
            name, master = words[0], words[1]
            status, x, y, orient = None, 0, 0, "N"
            for i, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    status, x, y, orient = word, int(words[i + 2]), int(words[i + 3]), words[i + 5]
            width, height, kind = sizes[master]
            if orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            box = (x / self.dbu, y / self.dbu, x / self.dbu + width, y / self.dbu + height)
            self.components[name] = {"master": master, "status": status, "box": box,
                                     "orient": orient, "kind": kind}

        # Pins: layers and place
        self.pins = {}
        for words in parts.get("PINS", []):
            name = words[0]
            layers = [words[i + 1] for i, w in enumerate(words) if w == "LAYER"]
            place = None
            for i, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    place = (int(words[i + 2]) / self.dbu, int(words[i + 3]) / self.dbu)
            use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
            self.pins[name] = {"layers": layers, "place": place, "use": use}

        # Nets: connections and wire layers
        self.nets = {}
        self.net_of = {}
        self.wire_layers = set()
        for words in parts.get("NETS", []):
            name = words[0]
            head = words[1:words.index("+")] if "+" in words else words[1:]
            connections = []
            for i in range(0, len(head) - 3, 4):
                if head[i] == "(" and head[i + 3] == ")":
                    connections.append((head[i + 1], head[i + 2]))
            self.nets[name] = connections
            for connection in connections:
                self.net_of[connection] = name
            for i, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED") and i + 1 < len(words):
                    self.wire_layers.add(words[i + 1])
        self.supply_layers = set()
        for words in parts.get("SPECIALNETS", []):
            for i, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED") and i + 1 < len(words) and words[i + 1] in LAYERS:
                    self.supply_layers.add(words[i + 1])
        for pin in self.pins.values():
            if pin["use"] in ("POWER", "GROUND"):
                self.supply_layers.update(pin["layers"])

    def blocks(self):
        return {n: c for n, c in self.components.items() if c["kind"].startswith("BLOCK")}

    def cells(self):
        return {n: c for n, c in self.components.items() if not c["kind"].startswith("BLOCK")}


class Report:
    def __init__(self):
        self.failed = []

    def result(self, check, passed, text):
        print(f"{'PASS' if passed else 'FAIL'} {check}: {text}")
        if not passed:
            self.failed.append(check)

    def differences(self, check, problems, text, shown=20):
        """Give each problem a FAIL line of its own, or one PASS line."""
        if not problems:
            self.result(check, True, text)
            return
        for problem in problems[:shown]:
            print(f"FAIL {check}: {problem}")
        if len(problems) > shown:
            print(f"FAIL {check}: {len(problems) - shown} more differences")
        self.failed.append(check)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grown(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def pin_edge(design, place, tolerance=0.5):
    x, y = place
    llx, lly, urx, ury = design.die
    if abs(x - llx) < tolerance:
        return "left"
    if abs(x - urx) < tolerance:
        return "right"
    if abs(y - lly) < tolerance:
        return "bottom"
    if abs(y - ury) < tolerance:
        return "top"
    return "inside"


def port_bits(design, name):
    """Return the pin names of a port, bit 0 first, or of a pattern."""
    if name in design.pins:
        return [name]
    pattern = re.compile(re.escape(name).replace(r"\*", ".*") + r"(\[(\d+)\])?$")
    found = [p for p in design.pins if pattern.match(p)]
    return sorted(found, key=lambda p: (re.sub(r"\[\d+\]$", "", p), int((re.findall(r"\[(\d+)\]$", p) or ["0"])[0])))


def utilization_figures(design):
    """Return utilization in percent, core, cell and macro areas in um2."""
    cells = [c for c in design.cells().values() if not c["master"].startswith(("FILLER", "DECAP"))]
    cell_area = sum((c["box"][2] - c["box"][0]) * (c["box"][3] - c["box"][1]) for c in cells)
    macro_area = sum((c["box"][2] - c["box"][0]) * (c["box"][3] - c["box"][1]) for c in design.blocks().values())
    core_area = (design.core[2] - design.core[0]) * (design.core[3] - design.core[1])
    return 100.0 * (cell_area + macro_area) / core_area, core_area, cell_area, macro_area


def utilization_result(design, window, stage=""):
    """Return whether utilization lies in the window, and its figures."""
    utilization, core_area, cell_area, macro_area = utilization_figures(design)
    low, high = window
    text = (f"{utilization:.1f}% of a {core_area:.0f} um2 core ({cell_area:.0f} um2 cells and taps, "
            f"{macro_area:.0f} um2 macros), target {low:g} to {high:g}%{stage}")
    if utilization > high:
        text += f", {utilization - high:.2f} points above the ceiling"
    elif utilization < low:
        text += f", {low - utilization:.2f} points below the floor"
    return low <= utilization <= high, text


def check_utilization(design, report, routed):
    passed, text = utilization_result(design, UTILIZATION_ROUTED if routed else UTILIZATION_PLACED)
    report.result("utilization", passed, text)


def check_halos(design, report, halo, keep_outs=()):
    blocks = design.blocks()
    zones = [(name, grown(block["box"], halo)) for name, block in blocks.items()]
    zones += list(keep_outs)
    intruders = []
    for name, cell in design.cells().items():
        for zone_name, zone in zones:
            if overlaps(cell["box"], zone):
                intruders.append(f"{name} in {zone_name}")
                break
    report.result("keep-outs", not intruders,
                  f"{len(intruders)} cells inside {len(zones)} halos and channels"
                  + (f", such as {intruders[0]}" if intruders else ""))


def check_layers(design, report, settings, supply_top):
    low = LAYERS.index(settings["min_routing_layer"][0])
    high = LAYERS.index(settings["max_routing_layer"][0])
    bad_pins = [n for n, p in design.pins.items() if p["use"] == "SIGNAL"
                and any(LAYERS.index(layer) > high for layer in p["layers"])]
    bad_wires = sorted(layer for layer in design.wire_layers
                       if layer in LAYERS and not low - 1 <= LAYERS.index(layer) <= high)
    bad_supply = sorted(layer for layer in design.supply_layers if LAYERS.index(layer) > LAYERS.index(supply_top))
    grid_layer = settings["grid_pin_layer"][0]
    supply_pins = [p for p in design.pins.values() if p["use"] in ("POWER", "GROUND")]
    grid_pins = all(p["layers"] and set(p["layers"]) == {grid_layer} for p in supply_pins) and supply_pins
    report.result("routing layers", not bad_pins and not bad_wires and not bad_supply and bool(grid_pins),
                  f"signals {LAYERS[low]} to {LAYERS[high]}, supply up to {supply_top} with pins on {grid_layer}"
                  + (f"; pins above: {bad_pins[:3]}" if bad_pins else "")
                  + (f"; wires on {bad_wires}" if bad_wires else "")
                  + (f"; supply on {bad_supply}" if bad_supply else "")
                  + ("" if grid_pins else f"; supply pins not all on {grid_layer}"))


def trace_chain(design, start_net, end_pin):
    """Follow a scan chain from a net through scan flops, buffers, lockup
    latches and partitions. Return the flops passed and how the chain ends."""
    flops = []
    blocks = []
    latched = False
    net = start_net
    for _ in range(100000):
        if ("PIN", end_pin) in design.nets.get(net, []):
            return flops, "port" + "".join(f" through {b}" for b in blocks)
        step = None
        frontier, seen = [net], set()
        while frontier and step is None:
            current = frontier.pop(0)
            seen.add(current)
            for component, pin in design.nets.get(current, []):
                if component == "PIN":
                    if pin == end_pin:
                        return flops, "port" + "".join(f" through {b}" for b in blocks)
                    continue
                master = design.components[component]["master"]
                if master.startswith("SDF") and pin == "SI":
                    step = ("flop", component)
                    break
                if master.startswith("DLL") and pin == "D":
                    step = ("follow", design.net_of.get((component, "Q")))
                    break
                if design.components[component]["kind"].startswith("BLOCK") and pin.startswith("scan_in"):
                    step = ("block", component, pin)
                    break
                if master.startswith(BUFFERS) and pin == "A":
                    following = design.net_of.get((component, "Y"))
                    if following and following not in seen:
                        frontier.append(following)
        if step is None:
            return flops, "open"
        if step[0] == "flop":
            if step[1] in flops:
                return flops, "loop"
            flops.append(step[1])
            latched = False
            net = design.net_of.get((step[1], "QN"))
        elif step[0] == "follow":
            latched = True
            net = step[1]
        else:
            blocks.append(step[1] if latched else f"{step[1]} without a lockup latch")
            net = design.net_of.get((step[1], step[2].replace("scan_in", "scan_out")))
        if net is None:
            return flops, "open"
    return flops, "loop"


def check_scan(design, report, expected_chains):
    flops = {n for n, c in design.cells().items() if c["master"].startswith("SDF")}
    plain = [n for n, c in design.cells().items() if c["master"].startswith("DFF")]
    chained = set()
    problems = []
    chains = 0
    for index in range(expected_chains):
        start = design.net_of.get(("PIN", f"scan_in[{index}]"))
        if start is None:
            problems.append(f"scan_in[{index}] is missing")
            continue
        members, ending = trace_chain(design, start, f"scan_out[{index}]")
        print(f"     chain {index}: {len(members)} flops, ends at {ending}")
        if not ending.startswith("port") or "without" in ending:
            problems.append(f"chain {index} ends {ending}")
        chained.update(members)
        chains += 1
    missing = len(flops - chained)
    report.result("scan chains", not problems and not plain and missing == 0 and chains == expected_chains,
                  f"{chains} of {expected_chains} chains, {len(chained)} of {len(flops)} scan flops chained, "
                  f"{len(plain)} plain flops" + (f"; {problems[0]}" if problems else ""))


def check_detector(design, report, settings, routed):
    halo = float(settings["macro_halo"][0])
    width, height = design.die[2] - design.die[0], design.die[3] - design.die[1]
    report.result("outline", abs(width - height) < 0.01, f"die {width:.2f} x {height:.2f} um, square")
    check_utilization(design, report, routed)

    # Macros along the west edge, pins facing east
    blocks = design.blocks()
    orient = ORIENTATIONS[settings["macro_orientation"][0]]
    wrong = [n for n, b in blocks.items() if b["orient"] != orient or b["status"] != "FIXED"]
    inside = all(b["box"][0] >= design.core[0] - 0.01 and b["box"][2] <= design.core[2] + 0.01
                 and b["box"][1] >= design.core[1] - 0.1 and b["box"][3] <= design.core[3] + 0.01
                 for b in blocks.values())
    west = blocks and abs(min(b["box"][0] for b in blocks.values()) - design.core[0]) < 0.01
    masters = sorted(b["master"] for b in blocks.values())
    report.result("macro orientation",
                  not wrong and inside and bool(west)
                  and masters == ["fakeram7_256x32", "fakeram_256x128", "fakeram_256x128"],
                  f"{len(blocks) - len(wrong)} of {len(blocks)} macros fixed in {orient}, {', '.join(masters)}"
                  + (f"; wrong: {wrong}" if wrong else "") + ("" if west else "; not on the west edge")
                  + ("" if inside else "; outside the core"))
    check_halos(design, report, halo)

    # Pins on one edge: estimate ports at the north end, stream ports south
    edge = settings["pin_edge"][0]
    layer = settings["pin_layer"][0]
    signals = {n: p for n, p in design.pins.items() if p["use"] == "SIGNAL"}
    off_edge = [n for n, p in signals.items() if p["place"] is None or pin_edge(design, p["place"]) != edge]
    off_layer = [n for n, p in signals.items() if p["layers"] != [layer]]
    groups = {"estimate": r"est_(req|rsp)_", "stream": r"(in|out)_"}
    heights = {}
    for group, pattern in groups.items():
        heights[group] = [p["place"][1] for n, p in signals.items() if re.match(pattern, n) and p["place"]]
    control = [p["place"][1] for n, p in signals.items() if p["place"]
               and not any(re.match(pattern, n) for pattern in groups.values())]
    ordered = (heights["estimate"] and control and heights["stream"]
               and min(heights["estimate"]) > max(control) and min(control) > max(heights["stream"]))
    report.result("pin sides", not off_edge and not off_layer and bool(ordered),
                  f"{len(signals) - len(off_edge)} of {len(signals)} pins on the {edge} edge, "
                  f"{len(signals) - len(off_layer)} on {layer}, estimate ports "
                  + ("north of control north of stream" if ordered else "not north of control and stream")
                  + (f"; off the edge: {off_edge[:3]}" if off_edge else "")
                  + (f"; off the layer: {off_layer[:3]}" if off_layer else "")
                  )

    check_scan(design, report, int(settings["scan_chains"][0]))
    check_layers(design, report, settings, settings["max_routing_layer"][0])


def check_pusch(design, report, settings, routed):
    halo = float(settings["macro_halo"][0])
    channel = float(settings["partition_channel"][0])
    blocks = design.blocks()
    partitions = {n: b for n, b in blocks.items() if b["master"] == "detector"}
    banks = {int(re.search(r"u_bank[\\\[]*(\d)", n).group(1)): b for n, b in blocks.items()
             if b["master"] == "fakeram_256x128"}
    width, height = design.die[2] - design.die[0], design.die[3] - design.die[1]
    if len(partitions) != 4 or len(banks) != 8:
        report.result("macro orientation", False, f"{len(partitions)} partitions and {len(banks)} banks")
        return
    partition = next(iter(partitions.values()))["box"]
    part_width, part_height = partition[2] - partition[0], partition[3] - partition[1]
    gap = height - 2 * part_height
    aspect = float(settings["aspect_ratio"][0])
    report.result("outline", channel - 0.27 < gap <= channel + 0.001 and abs(width - aspect * height) < 0.06,
                  f"die {width:.2f} x {height:.2f} um, partitions {part_width:.2f} x {part_height:.2f} um, "
                  f"channel {gap:.2f} um")
    cells = design.cells()
    cell_area = sum((c["box"][2] - c["box"][0]) * (c["box"][3] - c["box"][1]) for c in cells.values())
    print(f"     top cells and taps {cell_area:.0f} um2 on {design.row_area:.0f} um2 of rows "
          f"({100 * cell_area / design.row_area:.1f}%), no target at the top")

    # Partitions at the corners, banks upright in facing pairs
    orientations = dict(zip(settings["partition_orientations"][0::2], settings["partition_orientations"][1::2]))
    corners = {"u_det0": (0, 0), "u_det1": (0, height - part_height),
               "u_det2": (width - part_width, 0), "u_det3": (width - part_width, height - part_height)}
    problems = []
    for name, (x, y) in corners.items():
        block = partitions.get(name)
        if block is None:
            problems.append(f"{name} missing")
        elif block["orient"] != ORIENTATIONS[orientations[name]] or abs(block["box"][0] - x) > 0.01 \
                or abs(block["box"][1] - y) > 0.01:
            problems.append(f"{name} {block['orient']} at {block['box'][0]:.2f} {block['box'][1]:.2f}")
    bank_channel = float(settings["bank_channel"][0])
    for number, bank in sorted(banks.items()):
        if bank["orient"] != ("FN" if number % 2 == 0 else "N"):
            problems.append(f"bank {number} {bank['orient']}")
        if number % 2 == 1:
            space = bank["box"][0] - banks[number - 1]["box"][2]
            if abs(space - bank_channel) > 0.1:
                problems.append(f"banks {number - 1} and {number} {space:.2f} um apart")
    south = {banks[n]["box"][1] for n in range(4)}
    north = {banks[n]["box"][1] for n in range(4, 8)}
    if len(south) != 1 or len(north) != 1 or min(north) <= max(south):
        problems.append("bank rows uneven")
    not_fixed = [n for n, b in blocks.items() if b["status"] != "FIXED"]
    report.result("macro orientation", not problems and not not_fixed,
                  f"4 partitions at the corners, 8 banks upright in facing pairs"
                  + (f"; {problems[0]}" if problems else "") + (f"; not fixed: {not_fixed}" if not_fixed else ""))

    channels = [(f"channel {side}", (x, part_height, x + part_width, height - part_height))
                for side, x in (("west", 0.0), ("east", width - part_width))]
    check_halos(design, report, halo, channels)

    # South pins in the fabric's order, north pins, none on the sides
    south_pins = [bit for name in settings["south_ports"] for bit in port_bits(design, name)]
    north_pins = [bit for name in settings["north_ports"] for bit in port_bits(design, name)]
    signals = {n: p for n, p in design.pins.items() if p["use"] == "SIGNAL"}
    column = (part_width, width - part_width)
    problems = []
    for name in south_pins:
        place = signals[name]["place"]
        if pin_edge(design, place) != "bottom" or not column[0] <= place[0] <= column[1]:
            problems.append(f"{name} not on the south edge of the column")
    xs = [signals[n]["place"][0] for n in south_pins]
    if any(b <= a for a, b in zip(xs, xs[1:])):
        problems.append("south pins out of the fabric's order")
    for name in north_pins:
        place = signals[name]["place"]
        if pin_edge(design, place) != "top" or not column[0] <= place[0] <= column[1]:
            problems.append(f"{name} not on the north edge of the column")
    others = set(signals) - set(south_pins) - set(north_pins)
    if others:
        problems.append(f"{len(others)} pins in no group, such as {sorted(others)[0]}")
    report.result("pin sides", not problems,
                  f"{len(south_pins)} south pins in order, {len(north_pins)} north pins"
                  + (f"; {problems[0]}" if problems else ""))

    check_scan(design, report, int(settings["scan_chains"][0]))
    check_layers(design, report, settings, "M9")


def check_frozen(level, floorplan, frozen, report, table):
    """Hold the outline and every pin to the frozen table."""
    outline, pins = pin_table.compare(level, floorplan, frozen)
    report.differences("outline", outline, f"die and rows as frozen in {table}")
    report.differences("pins", pins, f"{pin_table.summary(level, frozen)} as frozen in {table}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["detector", "pusch"])
    parser.add_argument("def_file")
    parser.add_argument("--routed", action="store_true", help="hold the routed targets")
    parser.add_argument("--lef", action="append", default=[], help="further LEF files")
    parser.add_argument("--pin-table", default=str(pin_table.TABLE), help="the frozen outline and pins")
    parser.add_argument("--frozen-only", action="store_true",
                        help="hold only the outline and pins to the table, as on a floorplan or a cut-down DEF")
    args = parser.parse_args()

    platform = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
                                   / "platforms" / "asap7"))
    lefs = [platform / "lef" / name for name in (
        "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeram7_256x32.lef")]
    if args.level == "pusch" and not args.lef and not args.frozen_only:
        args.lef = [str(Path(args.def_file).parent.parent / "detector" / "detector.lef")]
    lefs += [Path(p) for p in args.lef]

    print(f"Checking the {args.level} floorplan in {args.def_file}")
    try:
        frozen = pin_table.read_table(args.pin_table)
        floorplan = pin_table.read_floorplan(args.def_file)
        if floorplan["design"] != args.level:
            raise ValueError(f"{args.def_file} holds {floorplan['design']}, not {args.level}")
        if not args.frozen_only:
            settings = read_settings(args.level)
            design = Design(args.def_file, lefs)
    except (OSError, ValueError, KeyError, IndexError, AttributeError, subprocess.CalledProcessError) as error:
        print(f"Floorplan check could not read its inputs: {error!r}")
        return 2
    report = Report()
    if args.frozen_only:
        print("     outline and pins only")
    elif args.level == "detector":
        check_detector(design, report, settings, args.routed)
    else:
        check_pusch(design, report, settings, args.routed)
    try:
        check_frozen(args.level, floorplan, frozen, report, os.path.relpath(args.pin_table, ROOT))
    except ValueError as error:
        print(f"Floorplan check could not compare the pins: {error!r}")
        return 2
    if report.failed:
        print(f"Floorplan check failed: {', '.join(report.failed)}")
        return 1
    print("Floorplan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
