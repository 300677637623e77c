#!/usr/bin/env python3
"""Labelled floorplan picture of the top."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

import pin_table

ORIENTATION_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}

# Pin groups by port name, with their colours
PIN_GROUPS = [
    ("s_smp_*", r"s_smp_", "#cc0000"),
    ("s_est_*", r"s_est_", "#38761d"),
    ("m_sym_*", r"m_sym_", "#1155cc"),
    ("clk, rst_n, axil_clk, axil_rst_n", r"(clk|rst_n|axil_clk|axil_rst_n)$", "#a61c00"),
    ("s_axil_*", r"s_axil_", "#e69138"),
    ("scan_*", r"scan_", "#674ea7"),
]

# Fill and frame colours
STYLES = {
    "die": ("#ffffff", "#000000"),
    "partition": ("#dbe8f5", "#3d6fa5"),
    "partition_macro": ("#a9c9e8", "#3d6fa5"),
    "partition_pins": ("#3d6fa5", "#3d6fa5"),
    "bank": ("#f9cb9c", "#b45f06"),
    "channel": ("#fff2cc", "#bf9000"),
}

# A PNG without time stamps, text or other chunks that vary from one run to
# the next, so that the same floorplan gives the same file
STILL_PNG = ["-strip", "-define", "png:exclude-chunks=date,time,tIME,tEXt,zTXt,iTXt"]

# Label sizes and pin marks in um
LABEL = 7.0
SMALL = 4.5
PIN_MARK = (0.3, 4.0)


def read_sizes(paths):
    """Return {macro: (width, height)} in microns from LEF files."""
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                name = words[1]
            elif name and words and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def read_components(def_path, masters, dbu):
    """Return {name: (master, x, y, orientation)} in um of the placed components of the given masters."""
    text = Path(def_path).read_text()
    found = {}
    for words in pin_table.statements(text, "COMPONENTS"):
        if words[1] not in masters:
            continue
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED"):
                found[words[0]] = (words[1], int(words[index + 2]) / dbu, int(words[index + 3]) / dbu,
                                   words[index + 5])
    return found


def place_box(local, size, origin, orientation):
    """Move a box given in a component's own frame onto the die."""
    width, height = size
    x0, y0, x1, y1 = local
    if orientation == "N":
        box = (x0, y0, x1, y1)
    elif orientation == "S":
        box = (width - x1, height - y1, width - x0, height - y0)
    elif orientation == "FN":
        box = (width - x1, y0, width - x0, y1)
    elif orientation == "FS":
        box = (x0, height - y1, x1, height - y0)
    else:
        raise ValueError(f"orientation {orientation} is not drawn")
    return (origin[0] + box[0], origin[1] + box[1], origin[0] + box[2], origin[1] + box[3])


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


class Picture:
    """Shapes and labels in um, drawn by ImageMagick."""

    def __init__(self, view, width):
        self.view = view
        self.scale = width / (view[2] - view[0])
        self.width = width
        self.height = round((view[3] - view[1]) * self.scale)
        self.commands = []

    def point(self, x, y):
        return f"{(x - self.view[0]) * self.scale:.1f},{(self.view[3] - y) * self.scale:.1f}"

    def box(self, box, fill, frame=None, line=1.0):
        self.commands += [f"fill '{fill}'", f"stroke '{frame or fill}'", f"stroke-width {line}",
                          f"rectangle {self.point(box[0], box[3])} {self.point(box[2], box[1])}"]

    def style(self, name, box, line=1.0):
        self.box(box, *STYLES[name], line)

    def text(self, string, x, y, size=LABEL, anchor="middle"):
        """Write a line of text centred vertically on y, and centred on x or starting there."""
        points = size * self.scale
        quoted = string.replace("\\", "\\\\").replace("'", "\\'")
        self.commands += ["stroke none", "fill '#000000'", f"font-size {points:.1f}", f"text-anchor {anchor}",
                          f"text {self.point(x, y - 0.35 * size)} '{quoted}'"]

    def save(self, path, magick, font):
        # Pass the drawing on the command line, since ImageMagick's usual
        # security policy refuses to read it from a file
        subprocess.run([magick, "-size", f"{self.width}x{self.height}", "xc:white", "-font", font,
                        "-draw", "\n".join(self.commands), "-colors", "64", *STILL_PNG,
                        str(path)], check=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's floorplan DEF")
    parser.add_argument("--partition", required=True, help="the partition's floorplan DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF files of the macros")
    parser.add_argument("--level", required=True, help="the sign-off level, named in the title")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--magick", default="magick")
    parser.add_argument("--font", default="DejaVu-Sans")
    args = parser.parse_args()

    print(f"floorplan image: reading {args.top} and {args.partition}")
    sizes = read_sizes(args.lef)
    floorplan = pin_table.read_floorplan(args.top)
    inner = pin_table.read_floorplan(args.partition)
    dbu, inner_dbu = floorplan["dbu"], inner["dbu"]
    partitions = read_components(args.top, {"detector"}, dbu)
    banks = read_components(args.top, {"fakeram_256x128"}, dbu)
    partition_macros = read_components(args.partition, {"fakeram_256x128", "fakeram7_256x32"}, inner_dbu)
    if len(partitions) != 4 or len(banks) != 8 or len(partition_macros) != 3:
        print(f"floorplan image: found {len(partitions)} partitions, {len(banks)} banks and "
              f"{len(partition_macros)} partition macros, not 4, 8 and 3")
        return 1

    die = tuple(v / dbu for v in floorplan["die"])
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    picture = Picture((die[0] - 8, die[1] - PIN_MARK[1] - 24, die[2] + 8, die[3] + PIN_MARK[1] + 24), args.width)
    picture.style("die", die, 2)

    # Draw the partitions with their macros and pin edges, named in their
    # logic beside the macros
    partition_size = ((inner["die"][2] - inner["die"][0]) / inner_dbu, (inner["die"][3] - inner["die"][1]) / inner_dbu)
    logic_west = max(x + sizes[m][0] for m, x, y, o in partition_macros.values())
    shapes = [s for p in inner["pins"].values() if p["use"] not in ("POWER", "GROUND") for s in p["shapes"]]
    pin_band = (min(s[1] for s in shapes) / inner_dbu - 1.5, min(s[2] for s in shapes) / inner_dbu,
                max(s[3] for s in shapes) / inner_dbu, max(s[4] for s in shapes) / inner_dbu)
    boxes = {}
    for name, (master, x, y, orientation) in sorted(partitions.items()):
        boxes[name] = place_box((0, 0) + partition_size, partition_size, (x, y), orientation)
        picture.style("partition", boxes[name], 2)
        for macro_master, macro_x, macro_y, macro_orientation in partition_macros.values():
            width, height = sizes[macro_master]
            picture.style("partition_macro", place_box((macro_x, macro_y, macro_x + width, macro_y + height),
                                                       partition_size, (x, y), orientation))
        picture.style("partition_pins", place_box(pin_band, partition_size, (x, y), orientation))
        label_x, label_y = centre(place_box((logic_west, 0) + partition_size, partition_size, (x, y), orientation))
        picture.text(name, label_x, label_y + 5)
        picture.text(ORIENTATION_NAMES[orientation], label_x, label_y - 5)
        print(f"floorplan image: {name} at ({x:.3f}, {y:.3f}) {ORIENTATION_NAMES[orientation]}")

    # Draw the channels between the stacked partitions
    for south, north in (("u_det0", "u_det1"), ("u_det2", "u_det3")):
        channel = (boxes[south][0], boxes[south][3], boxes[south][2], boxes[north][1])
        picture.style("channel", channel)
        picture.text(f"channel {channel[3] - channel[1]:.2f} um", *centre(channel), SMALL)

    # Draw the banks and each pair's channel
    bank_boxes = {}
    for name, (master, x, y, orientation) in banks.items():
        number = int(re.search(r"u_bank[\\\[]*(\d)", name).group(1))
        width, height = sizes[master]
        bank_boxes[number] = (x, y, x + width, y + height)
    for number in range(0, 8, 2):
        west, east = bank_boxes[number], bank_boxes[number + 1]
        channel = (west[2], west[1], east[0], west[3])
        picture.style("channel", channel)
        picture.text("ch", *centre(channel), SMALL)
    for number, box in sorted(bank_boxes.items()):
        picture.style("bank", box, 2)
        picture.text(f"B{number}", *centre(box))
        print(f"floorplan image: B{number} at ({box[0]:.3f}, {box[1]:.3f})")

    # Draw every signal pin, coloured by its group
    spans = {}
    for name, pin in floorplan["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        group = next((g for g in PIN_GROUPS if re.match(g[1], name)), None)
        if group is None:
            print(f"floorplan image: pin {name} is in no group")
            return 1
        x, y = (v / dbu for v in centre(pin["shapes"][0][1:]))
        edge = "south" if y < (die[1] + die[3]) / 2 else "north"
        base = die[1] - PIN_MARK[1] if edge == "south" else die[3]
        picture.box((x - PIN_MARK[0] / 2, base, x + PIN_MARK[0] / 2, base + PIN_MARK[1]), group[2])
        span = spans.setdefault((edge, group), [x, x, 0])
        span[0], span[1], span[2] = min(span[0], x), max(span[1], x), span[2] + 1

    # Name the south groups under their spans. The pin placer interleaves
    # the north groups, so they get a key above the edge.
    for (edge, group), (west, east, count) in sorted(spans.items(), key=lambda item: item[1][0]):
        print(f"floorplan image: {edge} {group[0]}: {count} pins from x {west:.3f} to {east:.3f} um")
        if edge == "south":
            picture.text(f"{group[0]} ({count})", (west + east) / 2, die[1] - PIN_MARK[1] - 5, SMALL)
    picture.text("south edge: fabric order, west to east", (die[0] + die[2]) / 2, die[1] - PIN_MARK[1] - 13, SMALL)
    key_x = boxes["u_det1"][2] + 2
    key_y = die[3] + PIN_MARK[1] + 6
    for (edge, group), (west, east, count) in sorted(spans.items(), key=lambda item: item[1][0]):
        if edge != "north":
            continue
        picture.box((key_x, key_y - 1.5, key_x + 3, key_y + 1.5), group[2])
        label = f"{group[0]} ({count})"
        picture.text(label, key_x + 4.5, key_y, SMALL, "start")
        key_x += 4.5 + 0.52 * SMALL * len(label) + 6
    picture.text(f"{args.level} floorplan, die {die_width:.2f} x {die_height:.2f} um", (die[0] + die[2]) / 2,
                 die[3] + PIN_MARK[1] + 16)

    picture.save(args.out, args.magick, args.font)
    print(f"floorplan image: wrote {args.out}, {picture.width} x {picture.height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
