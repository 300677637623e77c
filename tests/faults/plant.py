#!/usr/bin/env python3
# Bad inputs for the hand-off checks

import argparse
import re
import sys
from pathlib import Path


def swap_pins(args):
    """Give each of two DEF pins the other's shapes and place."""
    text = Path(args.file).read_text()
    section = re.search(r"^PINS \d+ ;.*?^END PINS", text, re.S | re.M)
    if section is None:
        sys.exit(f"plant: {args.file} has no PINS section")
    statements = {}
    for name in (args.first, args.second):
        found = re.search(rf"^\s*- {re.escape(name)} \+ NET \S+ \+ DIRECTION (\S+)[^;]*;", section.group(0), re.M)
        if found is None:
            sys.exit(f"plant: {args.file} has no pin {name}")
        statements[name] = found
    if statements[args.first].group(1) != statements[args.second].group(1):
        sys.exit(f"plant: {args.first} and {args.second} differ in direction")

    # Rename each statement to the other pin
    def renamed(found, old, new):
        return found.group(0).replace(f"- {old} + NET {old} ", f"- {new} + NET {new} ", 1)

    first, second = statements[args.first], statements[args.second]
    pins = section.group(0)
    pieces = sorted([(first.span(), renamed(second, args.second, args.first)),
                     (second.span(), renamed(first, args.first, args.second))])
    for (start, end), replacement in reversed(pieces):
        pins = pins[:start] + replacement + pins[end:]
    Path(args.file).write_text(text[:section.start()] + pins + text[section.end():])
    print(f"plant: swapped the places of {args.first} and {args.second} in {args.file}")


def move_delay(args):
    """Move the first port delay of one kind in an SDC."""
    lines = Path(args.file).read_text().splitlines(keepends=True)
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == [args.command] and f"-{args.limit}" in words:
            position = words.index(f"-{args.limit}") + 1
            old = float(words[position])
            lines[number] = line.replace(f" -{args.limit} {words[position]} ",
                                         f" -{args.limit} {old + args.picoseconds:.4f} ", 1)
            Path(args.file).write_text("".join(lines))
            ports = line[line.find("get_ports"):][:60]
            print(f"plant: moved {args.command} -{args.limit} from {old:.4f} by {args.picoseconds:+g} in "
                  f"{args.file}, line {number + 1} ({ports} ...)")
            return
    sys.exit(f"plant: {args.file} has no {args.command} -{args.limit}")


def drop_pin(args):
    """Remove one pin from the macro of a LEF."""
    text = Path(args.file).read_text()
    pin = re.search(rf"^\s*PIN {re.escape(args.pin)}\n.*?^\s*END {re.escape(args.pin)}\n", text, re.S | re.M)
    if pin is None:
        sys.exit(f"plant: {args.file} has no pin {args.pin}")
    Path(args.file).write_text(text[:pin.start()] + text[pin.end():])
    print(f"plant: removed pin {args.pin} from {args.file}")


def clone_cells(args):
    """Place a copy of every Nth placed logic cell of a DEF on top of it."""
    text = Path(args.file).read_text()
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if section is None:
        sys.exit(f"plant: {args.file} has no COMPONENTS section")

    # Copy no flops or latches, which the scan check would find unchained
    skipped = r"(TAPCELL|FILLER|DECAP|SDF|DFF|DLL)"
    lines = section.group(2).splitlines(keepends=True)
    clones = []
    logic = 0
    for line in lines:
        found = re.match(r"(\s*- )(\S+)( (\S+) .*\+ PLACED .*;\s*)$", line)
        if found is None or re.match(skipped, found.group(4)):
            continue
        logic += 1
        if logic % args.every == 0:
            clones.append(f"{found.group(1)}{found.group(2)}_clone{found.group(3)}")
    if not clones:
        sys.exit(f"plant: {args.file} has no placed logic cells")

    count = int(section.group(1)) + len(clones)
    Path(args.file).write_text(text[:section.start()] + f"COMPONENTS {count} ;\n" + "".join(lines + clones)
                               + text[section.end() - len("END COMPONENTS"):])
    print(f"plant: placed copies of {len(clones)} of {logic} logic cells in {args.file}")


def fold_tie(args):
    """Give every load of a tie cell's net a constant, as if synthesis had folded it."""
    text = Path(args.file).read_text()
    net = re.escape(args.net).replace(r"\\", r"\\?")
    pattern = re.compile(r"\.(?!H\b|L\b)(\w+)\(\s*\\?" + net + r"\s*\)")
    folded, count = pattern.subn(r".\1(1'b0)", text)
    if count == 0:
        sys.exit(f"plant: no load of {args.net} in {args.file}")
    Path(args.file).write_text(folded)
    print(f"plant: tied {count} loads of {args.net} to 0 in {args.file}")


parser = argparse.ArgumentParser(description="Plant one bad input in a built file.")
commands = parser.add_subparsers(required=True)

swap = commands.add_parser("swap-pins", help="swap the places of two pins in a DEF")
swap.add_argument("file")
swap.add_argument("first")
swap.add_argument("second")
swap.set_defaults(run=swap_pins)

delay = commands.add_parser("move-delay", help="move the first matching port delay in an SDC")
delay.add_argument("file")
delay.add_argument("command", choices=["set_input_delay", "set_output_delay"])
delay.add_argument("limit", choices=["max", "min"])
delay.add_argument("picoseconds", type=float)
delay.set_defaults(run=move_delay)

drop = commands.add_parser("drop-pin", help="remove a pin from a LEF macro")
drop.add_argument("file")
drop.add_argument("pin")
drop.set_defaults(run=drop_pin)

clone = commands.add_parser("clone-cells", help="place a copy of every Nth logic cell in a DEF on top of it")
clone.add_argument("file")
clone.add_argument("every", type=int)
clone.set_defaults(run=clone_cells)

fold = commands.add_parser("fold-tie", help="replace a tie cell's net by a constant at its loads in a netlist")
fold.add_argument("file")
fold.add_argument("net")
fold.set_defaults(run=fold_tie)

arguments = parser.parse_args()
arguments.run(arguments)
