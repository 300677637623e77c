#!/usr/bin/env python3
"""Revision field trace on a routed netlist."""

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "CON", "SN", "GCLK"}
DEPTH = 6


def read_netlist(path):
    """Return the cells of the top module as {name: (cell, {pin: net})}."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    cells = {}
    pattern = re.compile(r"(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S)
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
            if net.strip():
                pins[pin] = net.strip()
        cells[name.strip().lstrip("\\").replace("\\", "")] = (cell, pins)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--revision", default="0x00", help="the value INFO[15:8] must read")
    args = parser.parse_args()
    revision = int(args.revision, 0)

    cells = read_netlist(args.netlist)
    if not cells:
        print(f"revision trace: FAIL, no cells read from {args.netlist}")
        return 1
    loads = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((name, pin))

    # Follow each bit from the tie cell of its level to the read data register
    failed = 0
    for bit in range(8):
        level = (revision >> bit) & 1
        prefix = f"u_regs.u_revision.g_bit[{bit}]"
        source = f"{prefix}.{'u_high' if level else 'u_low'}"
        other = f"{prefix}.{'u_low' if level else 'u_high'}"
        target = next((name for name in cells if name.startswith(f"u_regs.s_axil_rdata[{8 + bit}]")), None)
        if source not in cells or other not in cells or target is None:
            print(f"revision bit {bit}: FAIL, a tie cell or the read data register is missing")
            failed += 1
            continue
        net = cells[source][1].get("H" if level else "L")
        other_net = cells[other][1].get("L" if level else "H")
        if other_net and loads.get(other_net):
            print(f"revision bit {bit}: FAIL, {other} drives {len(loads[other_net])} pins")
            failed += 1
            continue
        path = trace(cells, loads, net, target)
        if path is None:
            print(f"revision bit {bit}: FAIL, {source} does not reach {target}/D within {DEPTH} gates")
            failed += 1
            continue
        gates = " -> ".join(f"{cells[name][0]}" for name in path)
        print(f"revision bit {bit}: {level} from {source}, {gates} -> {target}/D")

    if failed:
        print(f"revision trace: FAIL, {failed} of 8 bits")
        return 1
    print(f"revision trace: every bit of {revision:#04x} reaches the read data from its tie cell")
    return 0


def trace(cells, loads, net, target):
    """Return the gates from a net to the target's D pin, breadth first."""
    if not net:
        return None
    frontier = [(net, [])]
    seen = {net}
    for _ in range(DEPTH + 1):
        following = []
        for current, path in frontier:
            for name, pin in loads.get(current, []):
                if name == target and pin == "D":
                    return path
                cell, pins = cells[name]
                if cell.startswith(("SDF", "DFF", "DHL", "DLL")) or "fakeram" in cell or cell == "detector":
                    continue
                for out_pin, out_net in pins.items():
                    if out_pin in OUTPUT_PINS and out_net not in seen:
                        seen.add(out_net)
                        following.append((out_net, path + [name]))
        frontier = following
    return None


if __name__ == "__main__":
    sys.exit(main())
