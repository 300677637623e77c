#!/usr/bin/env python3
"""Check of the targets that sign-off does not measure."""

import argparse
import os
import re
import sys
from pathlib import Path

from check_floorplan import (UTILIZATION_PLACED, UTILIZATION_ROUTED, Design, Report, pin_edge, port_bits,
                             utilization_result)

ROOT = Path(__file__).resolve().parent.parent

# Limits of the specification's budgets
CHANNEL_UM = 10.0
SLVT_PCT = 28.0
ARRIVAL_PS = 30.0
READ_LATENCY = 7
BANKS = 8
PARTITIONS = 4

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def platform_lefs(extra):
    platform = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
                                   / "platforms" / "asap7"))
    names = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeram7_256x32.lef"]
    return [platform / "lef" / name for name in names] + [Path(p) for p in extra]


def check_utilization(design, report):
    # Hold a placed database to the placement window, which has the same ceiling
    routed = bool(design.wire_layers)
    passed, text = utilization_result(design, UTILIZATION_ROUTED if routed else UTILIZATION_PLACED,
                                      " after routing" if routed else " at placement")
    report.result("utilization", passed, text)


def check_channels(design, report, partition):
    """Plain channels between partitions stacked one above the other."""
    blocks = sorted(((n, b["box"]) for n, b in design.blocks().items() if b["master"] == partition),
                    key=lambda item: (item[1][0], item[1][1]))
    gaps = []
    for index, (lower, low_box) in enumerate(blocks):
        for upper, up_box in blocks[index + 1:]:
            overlap = min(low_box[2], up_box[2]) - max(low_box[0], up_box[0])
            if overlap > 0 and up_box[1] >= low_box[3]:
                gaps.append((up_box[1] - low_box[3], lower, upper))
                break
    if not gaps:
        report.result("channels", False, f"no {partition} partitions stand one above another")
        return
    widest = max(gaps)
    report.result("channels", widest[0] <= CHANNEL_UM + 1e-6,
                  ", ".join(f"{gap:.2f} um between {lower} and {upper}" for gap, lower, upper in gaps)
                  + f", at most {CHANNEL_UM:g} um")


def check_slvt(designs, report):
    figures = []
    worst = 0.0
    for level, design in designs:
        cells = [c["master"] for c in design.cells().values() if not c["master"].startswith(PHYSICAL)]
        if not cells:
            report.result("slvt", False, f"{level} has no cells")
            return
        share = 100.0 * sum(m.endswith("_SL") for m in cells) / len(cells)
        worst = max(worst, share)
        figures.append(f"{level} {share:.1f}% of {len(cells)} cells")
    report.result("slvt", worst <= SLVT_PCT, ", ".join(figures) + f", at most {SLVT_PCT:g}% at each level")


def check_arrival(paths, report):
    """Clock arrival figures of the flat timing runs in func."""
    figures = []
    failed = False
    found = 0
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            report.result("clock arrival", False, f"no flat timing report: {error}")
            return
        fields = dict(line.split(" ", 1) for line in text.splitlines() if " " in line)
        if fields.get("mode") != "func":
            continue
        corner = fields.get("corner", "?")
        for key, name in (("port_arrival", "partition ports"), ("crossing_arrival", "axil_clk to clk crossings")):
            value = fields.get(f"{key}_ps") or fields.get(key)
            if value is None:
                report.result("clock arrival", False, f"{path} has no {key} line")
                return
            if value.startswith("none"):
                failed = True
                figures.append(f"{name} at {corner}: no clock tree")
                continue
            skew = float(value.split()[0])
            paths = int(re.search(r"over (\d+) paths", value).group(1))
            failed |= abs(skew) > ARRIVAL_PS or paths == 0
            figures.append(f"{name} at {corner} {skew:.1f} ps over {paths} paths ({value.split(', ', 1)[-1]})")
        found += 1
    if not found:
        report.result("clock arrival", False, "no flat timing report of func")
        return
    report.result("clock arrival", not failed, "; ".join(figures) + f"; within {ARRIVAL_PS:g} ps")


def fabric_order(interface):
    """Ports of the south edge table in doc/interface.rst, west to east."""
    text = Path(interface).read_text()
    start = text.index("South edge, in this order")
    lines = text[start:].splitlines()
    rules = [i for i, line in enumerate(lines) if re.match(r"^=+(\s+=+)+\s*$", line)]
    if len(rules) < 3:
        raise ValueError("no south edge table")
    return [line.split()[0] for line in lines[rules[1] + 1:rules[2]] if line.strip()]


def check_pin_order(design, report, interface):
    try:
        order = fabric_order(interface)
    except (OSError, ValueError) as error:
        report.result("pin order", False, f"the fabric order could not be read: {error}")
        return
    problems = []
    previous = None
    placed = 0
    for port in order:
        pins = port_bits(design, port)
        if not pins:
            problems.append(f"{port} has no pin")
            continue
        places = [design.pins[p]["place"] for p in pins]
        if any(p is None or pin_edge(design, p) != "bottom" for p in places):
            problems.append(f"{port} is not on the south edge")
            continue
        xs = [p[0] for p in places]
        if any(b <= a for a, b in zip(xs, xs[1:])):
            problems.append(f"{port} bits are not in order from bit 0 westward")
        if previous is not None and min(xs) <= previous[1]:
            problems.append(f"{port} does not follow {previous[0]}")
        previous = (port, max(xs))
        placed += len(pins)
    report.result("pin order", not problems,
                  f"{placed} pins of {len(order)} ports west to east as the interface lists them"
                  + (f"; {problems[0]}" if problems else "") + (f" (and {len(problems) - 1} more)"
                                                                  if len(problems) > 1 else ""))


def check_latency(path, report):
    """The read latency table of the crossbar's unit test."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        report.result("read latency", False, f"no unit test log: {error}")
        return
    header = [i for i, line in enumerate(lines) if line.split()[:1] == ["bank"]]
    if not header:
        report.result("read latency", False, f"{path} has no latency table")
        return
    figures = {}
    for line in lines[header[0] + 1:]:
        words = line.split()
        if len(words) != PARTITIONS + 1 or not all(re.fullmatch(r"-?\d+", w) for w in words):
            break
        for partition, value in enumerate(words[1:]):
            figures[(int(words[0]), partition)] = int(value)
    missing = [(b, p) for b in range(BANKS) for p in range(PARTITIONS) if (b, p) not in figures]
    wrong = {pair: value for pair, value in figures.items() if value != READ_LATENCY}
    values = sorted(set(figures.values()))
    report.result("read latency", not missing and not wrong,
                  f"{len(figures)} of {BANKS * PARTITIONS} bank and partition pairs measured, cycles "
                  f"{', '.join(str(v) for v in values)}, all must be {READ_LATENCY}"
                  + (f"; bank {missing[0][0]} to u_det{missing[0][1]} missing" if missing else "")
                  + "".join(f"; bank {b} to u_det{p} took {v}" for (b, p), v in sorted(wrong.items())[:4]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition-def", required=True, help="placed or routed partition")
    parser.add_argument("--top-def", required=True, help="placed or routed top")
    parser.add_argument("--partition", default="detector", help="the partition's module")
    parser.add_argument("--lef", action="append", default=[], help="the partition's LEF and any further ones")
    parser.add_argument("--flat", action="append", default=[], help="figures of a flat timing run")
    parser.add_argument("--latency", required=True, help="log of the crossbar latency unit test")
    parser.add_argument("--interface", default=str(ROOT / "doc" / "interface.rst"))
    args = parser.parse_args()

    print(f"Checking the targets of {args.partition_def} and {args.top_def}")
    report = Report()
    lefs = platform_lefs(args.lef)
    designs = []
    for level, path in (("partition", args.partition_def), ("top", args.top_def)):
        try:
            designs.append((level, Design(path, lefs)))
        except (OSError, ValueError, KeyError, IndexError, AttributeError) as error:
            report.result(f"{level} layout", False, f"{path} could not be read: {error!r}")
    if len(designs) == 2:
        partition, top = designs[0][1], designs[1][1]
        check_utilization(partition, report)
        check_channels(top, report, args.partition)
        check_slvt(designs, report)
        check_pin_order(top, report, args.interface)
    check_arrival(args.flat, report)
    check_latency(args.latency, report)

    if report.failed:
        print(f"Target check failed: {', '.join(report.failed)}")
        return 1
    print("Target check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
