#!/usr/bin/env python3
"""Frozen outline and pin table of both levels."""

import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "flow" / "pins.tsv"
COLUMNS = ["level", "item", "name", "edge", "order", "direction", "layer", "x", "y", "width", "height"]
LEVELS = ("detector", "pusch")
EDGES = ("south", "north", "east", "west")

# A pin whose centre lies this close to a die edge stands on that edge (um)
EDGE_TOLERANCE = 0.5

# Shape corners under each DEF orientation
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def platform_lef():
    platform = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
                                   / "platforms" / "asap7"))
    return platform / "lef" / "asap7sc7p5t_28_R_1x_220121a.lef"


def read_sites(path):
    """Return {site: (width, height)} in microns from a LEF file."""
    sites = {}
    name = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "SITE" and name is None:
            name = words[1]
        elif name and words and words[0] == "SIZE":
            sites[name] = (float(words[1]), float(words[3]))
        elif name and words[:2] == ["END", name]:
            name = None
    return sites


def statements(text, section):
    """Return the statements of a DEF section, each a list of words without its leading dash."""
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    if match is None:
        raise ValueError(f"no {section} section")
    found = []
    for statement in match.group(1).split(";"):
        words = statement.split()
        if words and words[0] == "-":
            found.append(words[1:])
    return found


def pin_shapes(words):
    """Return the direction, use and absolute shapes (layer, box in DBU) of one PINS statement."""
    direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "-"
    use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
    shapes = []
    pending = []
    index = 1
    while index < len(words):
        word = words[index]
        if word in ("POLYGON", "VIA"):
            raise ValueError(f"pin {words[0]} has a {word}, which the table does not hold")
        if word == "LAYER":
            layer = words[index + 1]
            start = words.index("(", index)
            x0, y0 = int(words[start + 1]), int(words[start + 2])
            x1, y1 = int(words[start + 5]), int(words[start + 6])
            pending.append((layer, x0, y0, x1, y1))
            index = start + 7
            continue
        if word in ("PLACED", "FIXED", "COVER"):
            origin_x, origin_y = int(words[index + 2]), int(words[index + 3])
            turn = ORIENTATIONS[words[index + 5]]
            for layer, x0, y0, x1, y1 in pending:
                ax, ay = turn(x0, y0)
                bx, by = turn(x1, y1)
                shapes.append((layer, origin_x + min(ax, bx), origin_y + min(ay, by),
                               origin_x + max(ax, bx), origin_y + max(ay, by)))
            pending = []
            index += 6
            continue
        index += 1
    if pending:
        raise ValueError(f"pin {words[0]} is not placed")
    return direction, use, shapes


def read_floorplan(def_path, lef_path=None):
    """Return the die, the extent of the rows and the pins of a DEF, in DBU."""
    text = Path(def_path).read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = tuple(int(v) for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    design = re.search(r"^DESIGN (\S+)", text, re.M).group(1)

    # Rows, one site high each unless stacked
    sites = read_sites(lef_path or platform_lef())
    boxes = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        width, height = (round(v * dbu) for v in sites[match.group(1)])
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups()[1:])
        boxes.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
    if not boxes:
        raise ValueError(f"{def_path} has no rows")
    rows = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))

    pins = {}
    for words in statements(text, "PINS"):
        direction, use, shapes = pin_shapes(words)
        pins[words[0]] = {"direction": direction, "use": use, "shapes": shapes}
    return {"design": design, "dbu": dbu, "die": die, "rows": rows, "pins": pins}


def edge_of(die, box, dbu):
    centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    tolerance = EDGE_TOLERANCE * dbu
    distances = {"south": centre_y - die[1], "north": die[3] - centre_y,
                 "west": centre_x - die[0], "east": die[2] - centre_x}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] <= tolerance else "inside"


def table_rows(level, floorplan):
    """Return the table rows of one level: outline, signal pins by edge in order, supply shapes."""
    dbu = floorplan["dbu"]
    digits = len(str(dbu)) - 1

    def um(value):
        return f"{value / dbu:.{digits}f}"

    rows = []
    for item in ("die", "rows"):
        box = floorplan[item]
        rows.append([level, item, "-", "-", "-", "-", "-", um(box[0]), um(box[1]),
                     um(box[2] - box[0]), um(box[3] - box[1])])

    # Signal pins, west to east along the south and north edges and south
    # to north along the east and west edges
    by_edge = {}
    for name, pin in floorplan["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        shapes = pin["shapes"]
        box = (min(s[1] for s in shapes), min(s[2] for s in shapes), max(s[3] for s in shapes), max(s[4] for s in shapes))
        layer = ",".join(sorted({s[0] for s in shapes}))
        by_edge.setdefault(edge_of(floorplan["die"], box, dbu), []).append((name, pin["direction"], layer, box))
    for edge in list(EDGES) + ["inside"]:
        along = 0 if edge in ("south", "north") else 1
        pins = sorted(by_edge.get(edge, []), key=lambda p: ((p[3][along] + p[3][along + 2]), p[0]))
        for order, (name, direction, layer, box) in enumerate(pins, 1):
            rows.append([level, "pin", name, edge, str(order), direction, layer,
                         um((box[0] + box[2]) / 2), um((box[1] + box[3]) / 2), um(box[2] - box[0]), um(box[3] - box[1])])

    # Supply pins, shape by shape
    for name in sorted(n for n, p in floorplan["pins"].items() if p["use"] in ("POWER", "GROUND")):
        pin = floorplan["pins"][name]
        shapes = sorted(pin["shapes"], key=lambda s: (s[0], s[2], s[1]))
        for order, (layer, x0, y0, x1, y1) in enumerate(shapes, 1):
            rows.append([level, "supply", name, "-", str(order), pin["direction"], layer,
                         um((x0 + x1) / 2), um((y0 + y1) / 2), um(x1 - x0), um(y1 - y0)])
    return rows


def read_table(path=TABLE):
    """Return the table's rows as dictionaries."""
    rows = []
    for line in Path(path).read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields == COLUMNS:
            continue
        if len(fields) != len(COLUMNS):
            raise ValueError(f"{path}: a row with {len(fields)} fields: {line}")
        rows.append(dict(zip(COLUMNS, fields)))
    return rows


def ordinal(number):
    number = int(number)
    suffix = "th" if 10 <= number % 100 <= 20 else {1: "st", 2: "nd", 3: "rd"}.get(number % 10, "th")
    return f"{number}{suffix}"


def compare(level, floorplan, frozen_rows):
    """Compare a level's floorplan with its frozen rows. Return the outline
    and pin differences, each a list of sentences."""
    frozen = [r for r in frozen_rows if r["level"] == level]
    if not frozen:
        raise ValueError(f"the pin table has no rows for {level}")
    found = [dict(zip(COLUMNS, r)) for r in table_rows(level, floorplan)]

    # Outline
    outline = []
    for item in ("die", "rows"):
        old = next((r for r in frozen if r["item"] == item), None)
        new = next(r for r in found if r["item"] == item)
        if old is None:
            outline.append(f"the pin table has no {item} outline for {level}")
        elif any(float(old[k]) != float(new[k]) for k in ("x", "y", "width", "height")):
            outline.append(f"{item} {new['width']} x {new['height']} um at ({new['x']}, {new['y']}), "
                           f"frozen {old['width']} x {old['height']} um at ({old['x']}, {old['y']})")

    # Signal pins: removed, added, moved or changed
    pins = []
    old_pins = {r["name"]: r for r in frozen if r["item"] == "pin"}
    new_pins = {r["name"]: r for r in found if r["item"] == "pin"}
    for name, old in old_pins.items():
        new = new_pins.get(name)
        if new is None:
            pins.append(f"{name} removed, frozen {ordinal(old['order'])} on the {old['edge']} edge "
                        f"at ({old['x']}, {old['y']}) um")
            continue
        if new["edge"] != old["edge"]:
            pins.append(f"{name} moved from the {old['edge']} edge at ({old['x']}, {old['y']}) um "
                        f"to the {new['edge']} edge at ({new['x']}, {new['y']}) um")
        elif float(new["x"]) != float(old["x"]) or float(new["y"]) != float(old["y"]):
            pins.append(f"{name} moved on the {old['edge']} edge from ({old['x']}, {old['y']}) um "
                        f"to ({new['x']}, {new['y']}) um")
        changed = [f"{key} {new[key]}, frozen {old[key]}" for key in ("layer", "direction", "width", "height")
                   if new[key] != old[key] and not (key in ("width", "height") and float(new[key]) == float(old[key]))]
        if changed:
            pins.append(f"{name} changed: {', '.join(changed)}")
    for name, new in new_pins.items():
        if name not in old_pins:
            pins.append(f"{name} added on the {new['edge']} edge at ({new['x']}, {new['y']}) um")

    # Order along each edge, over the pins that both hold there. A pin that
    # comes before one frozen ahead of it breaks the order.
    for edge in EDGES:
        frozen_order = {n: int(r["order"]) for n, r in old_pins.items() if r["edge"] == edge}
        sequence = [r for r in sorted((r for r in new_pins.values() if r["edge"] == edge), key=lambda r: int(r["order"]))
                    if r["name"] in frozen_order]
        direction = "west to east" if edge in ("south", "north") else "south to north"
        for before, after in zip(sequence, sequence[1:]):
            if frozen_order[after["name"]] < frozen_order[before["name"]]:
                pins.append(f"{after['name']} now follows {before['name']} {direction} on the {edge} edge, "
                            f"frozen {ordinal(frozen_order[after['name']])} and "
                            f"{ordinal(frozen_order[before['name']])}")

    # Supply pins, shape by shape
    def supply_shapes(rows):
        return {(r["name"], r["layer"], r["x"], r["y"], r["width"], r["height"])
                for r in rows if r["item"] == "supply"}

    old_supply = {(n, l, float(x), float(y), float(w), float(h)) for n, l, x, y, w, h in supply_shapes(frozen)}
    new_supply = {(n, l, float(x), float(y), float(w), float(h)) for n, l, x, y, w, h in supply_shapes(found)}
    for name, layer, x, y, width, height in sorted(old_supply - new_supply):
        pins.append(f"{name} lost its {layer} shape {width:g} x {height:g} um at ({x:g}, {y:g}) um")
    for name, layer, x, y, width, height in sorted(new_supply - old_supply):
        pins.append(f"{name} gained a {layer} shape {width:g} x {height:g} um at ({x:g}, {y:g}) um")
    return outline, pins


def summary(level, frozen_rows):
    counts = {}
    for row in frozen_rows:
        if row["level"] == level and row["item"] in ("pin", "supply"):
            key = row["edge"] if row["item"] == "pin" else "supply shapes"
            counts[key] = counts.get(key, 0) + 1
    return ", ".join(f"{count} {key}" for key, count in counts.items())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's floorplan DEF")
    parser.add_argument("--partition", required=True, help="the partition's floorplan DEF")
    parser.add_argument("--out", default=str(TABLE))
    args = parser.parse_args()

    rows = []
    sources = {"detector": args.partition, "pusch": args.top}
    for level in LEVELS:
        print(f"pin table: reading {level} from {sources[level]}")
        floorplan = read_floorplan(sources[level])
        if floorplan["design"] != level:
            print(f"pin table: {sources[level]} holds {floorplan['design']}, not {level}")
            return 1
        level_rows = table_rows(level, floorplan)
        if any(r[3] == "inside" for r in level_rows):
            print(f"pin table: {level} has pins off its die edges")
            return 1
        rows += level_rows

    command = f"scripts/pin_table.py --top {args.top} --partition {args.partition}"
    header = [
        "# Frozen outline and pins of the partition (detector) and the top (pusch)",
        "#",
        "# Generated by make pin-table, which runs",
        f"#   {command}",
        "# The floorplan check compares every floorplan with this table, so a",
        "# change here is a change of the frozen outline or pins.",
        "#",
        "# Lengths are in um. An outline row (die, or rows for the extent of the",
        "# placement rows) gives its lower-left corner as x and y. A pin row gives",
        "# the centre of its shape. Signal pins are numbered along their edge, west",
        "# to east on the south and north edges and south to north on the east and",
        "# west edges. Supply pins are listed shape by shape.",
        "\t".join(COLUMNS),
    ]
    Path(args.out).write_text("\n".join(header + ["\t".join(r) for r in rows]) + "\n")
    for level in LEVELS:
        print(f"pin table: {level}: {summary(level, [dict(zip(COLUMNS, r)) for r in rows])}")
    print(f"pin table: wrote {len(rows)} rows to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
