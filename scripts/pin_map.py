#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_map.py
# Pin map tables from the final DEF
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

EDGE_ORDER = ["west", "north", "east", "south"]


def fail(message):
    sys.exit(f"pin_map: {message}")


def read_pins(path):
    die = None
    units = None
    pins = []
    entry = None
    inside = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not inside:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", text)
                if match:
                    units = int(match.group(1))
                match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
                if match:
                    die = [int(value) for value in match.groups()]
                if re.match(r"PINS \d+ ;", text):
                    inside = True
                    expected = int(text.split()[1])
                continue
            if text == "END PINS":
                break

            # Pin header, port shapes and placement
            match = re.match(r"- (\S+) \+ NET (\S+)(.*)$", text)
            if match:
                entry = {"name": match.group(1), "net": match.group(2), "shapes": [],
                         "direction": None, "use": None, "origin": None}
                rest = match.group(3)
                direction = re.search(r"\+ DIRECTION (\w+)", rest)
                use = re.search(r"\+ USE (\w+)", rest)
                entry["direction"] = direction.group(1) if direction else None
                entry["use"] = use.group(1) if use else None
                pins.append(entry)
                continue
            if text == "+ PORT":
                continue
            match = re.match(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$", text)
            if match and entry is not None:
                entry["shapes"].append([match.group(1)] + [int(value) for value in match.groups()[1:]])
                continue
            match = re.match(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N ;$", text)
            if match and entry is not None:
                entry["origin"] = (int(match.group(1)), int(match.group(2)))
                continue
            fail(f"{path}:{number}: line not understood: {text}")

    if units is None or die is None:
        fail(f"{path}: no UNITS or DIEAREA before the pins")
    if not inside:
        fail(f"{path}: no PINS section")
    if len(pins) != expected:
        fail(f"{path}: PINS gives {expected} pins, {len(pins)} read")
    for pin in pins:
        if pin["origin"] is None or not pin["shapes"] or pin["direction"] is None:
            fail(f"{path}: pin {pin['name']} has no placement, shape or direction")
    return units, die, pins


def edge_of(point, die):
    x, y = point
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def bus_of(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    arguments = parser.parse_args()

    units, die, pins = read_pins(arguments.def_file)
    um = lambda value: value / units

    # Signal pins grouped by bus
    buses = defaultdict(list)
    supplies = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append(pin)
            continue
        if len(pin["shapes"]) != 1:
            fail(f"signal pin {pin['name']} has {len(pin['shapes'])} shapes")
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        centre = (pin["origin"][0] + (x0 + x1) / 2, pin["origin"][1] + (y0 + y1) / 2)
        edge = edge_of(centre, die)
        along = centre[1] if edge in ("west", "east") else centre[0]
        base, index = bus_of(pin["name"])
        buses[base].append({"index": index, "edge": edge, "layer": layer, "along": along,
                             "direction": pin["direction"].lower()})

    rows = []
    per_side = defaultdict(int)
    for base, members in buses.items():
        edges = {member["edge"] for member in members}
        directions = {member["direction"] for member in members}
        if len(edges) != 1 or len(directions) != 1:
            fail(f"{base} lies on {sorted(edges)} with directions {sorted(directions)}")
        indices = [member["index"] for member in members]
        if None in indices:
            label = base
        else:
            if sorted(indices) != list(range(len(indices))):
                fail(f"{base} has indices that are not 0 to {len(indices) - 1}")
            label = f"{base}[{len(indices) - 1}:0]"
        layers = sorted({member["layer"] for member in members}, key=lambda name: int(name[1:]))
        for member in members:
            per_side[(member["edge"], member["layer"])] += 1
        along = [member["along"] for member in members]
        edge = edges.pop()
        rows.append((EDGE_ORDER.index(edge), min(along),
                     [f"``{label}``", directions.pop(), len(members), edge, " ".join(layers),
                      f"{um(min(along)):.3f}", f"{um(max(along)):.3f}"]))
    rows.sort(key=lambda row: (row[0], row[1]))

    # Supply straps
    supply_rows = []
    for pin in supplies:
        layers = {shape[0] for shape in pin["shapes"]}
        lefts = sorted(pin["origin"][0] + shape[1] for shape in pin["shapes"])
        widths = {shape[3] - shape[1] for shape in pin["shapes"]}
        bottoms = {pin["origin"][1] + shape[2] for shape in pin["shapes"]}
        tops = {pin["origin"][1] + shape[4] for shape in pin["shapes"]}
        pitches = {right - left for left, right in zip(lefts, lefts[1:])}
        if len(layers) != 1 or len(widths) != 1 or len(bottoms) != 1 or len(tops) != 1 or len(pitches) > 1:
            fail(f"supply pin {pin['name']} is not one set of equal, evenly spaced straps")
        supply_rows.append([pin["name"], pin["use"].lower(), layers.pop(), len(lefts),
                            f"{um(widths.pop()):.3f}", f"{um(pitches.pop()):.3f}" if pitches else "",
                            f"{um(lefts[0]):.3f}", f"{um(lefts[-1]):.3f}",
                            f"{um(bottoms.pop()):.3f} to {um(tops.pop()):.3f}"])
    if not supply_rows:
        fail("no supply pins")

    side_rows = []
    for edge in EDGE_ORDER:
        for (side, layer), count in sorted(per_side.items(), key=lambda item: int(item[0][1][1:])):
            if side == edge:
                side_rows.append([edge, layer, count])

    lines = [
        ".. ----------------------------------------------------------------------------",
        ".. pin_map.rst",
        ".. Pin map generated by scripts/pin_map.py from the final DEF",
        ".. ----------------------------------------------------------------------------",
        "",
        f"The die measures {um(die[2] - die[0]):.3f} x {um(die[3] - die[1]):.3f} um. The signal pins",
        "are counted by side and layer in the following table.",
        "",
    ]
    lines += table(["Side", "Layer", "Pins"], side_rows)
    lines += [
        "",
        "The signal pins are listed by port in the following table. Positions are pin",
        "centres in um from the die's south-west corner, y on the west and east edges",
        "and x on the north and south edges.",
        "",
    ]
    lines += table(["Port", "Dir", "Width", "Side", "Layers", "From", "To"], [row[2] for row in rows])
    lines += [
        "",
        "The supply pins are the straps of the following table. The left edge of the",
        "first and the last strap is given in um from the die's west edge, and y is",
        "the extent of every strap.",
        "",
    ]
    lines += table(["Net", "Use", "Layer", "Straps", "Width", "Pitch", "First", "Last", "y"], supply_rows)

    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
