# ----------------------------------------------------------------------------
# eco_blocking_nets.py
# Routed nets whose low wiring lies over new cells
# ----------------------------------------------------------------------------
"""Lists the nets of a routed DEF whose M1 or M2 wiring, or a via from M1 or
to M2, lies over one of the given cells, grown by a margin. Clock nets are
left out, so that the clock tree's wiring stays as released.

New cells of an ECO take sites that were fill, and the released routing may
run over them on the lowest layers, where the router reaches their pins.
Those nets are routed again with the ECO's own nets.
"""

import argparse
import re
import sys

LAYERS = {"M1", "M2"}
VIAS = re.compile(r"^(VIA12|VIA23)")


def read_cells(def_path, names):
    """Placed boxes of the named components, in DEF units."""
    boxes = {}
    in_components = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if in_components:
                match = pattern.match(line)
                if match and match.group(1).replace("\\", "") in names:
                    boxes[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)), int(match.group(4)))
    return boxes


def read_sizes(lef_paths, units):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (round(float(words[1]) * units), round(float(words[3]) * units))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--cells", required=True, help="file with one new cell's name first on each line")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--margin", type=float, default=0.1, help="um around each cell")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    units = 1000
    with open(arguments.def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
                break
    names = set()
    with open(arguments.cells) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                names.add(line.split()[0])
    sizes = read_sizes(arguments.lef, units)
    margin = round(arguments.margin * units)
    boxes = []
    for name, (master, x, y) in read_cells(arguments.def_path, names).items():
        width, height = sizes[master]
        boxes.append((x - margin, y - margin, x + width + margin, y + height + margin))
    if len(boxes) != len(names):
        sys.exit(f"eco_blocking_nets: {len(names) - len(boxes)} of the cells are not in the DEF")

    # Boxes by 5 um tile
    tile = 5 * units
    tiles = {}
    for box in boxes:
        for tx in range(box[0] // tile, box[2] // tile + 1):
            for ty in range(box[1] // tile, box[3] // tile + 1):
                tiles.setdefault((tx, ty), []).append(box)

    def hits(x1, y1, x2, y2):
        for tx in range(min(x1, x2) // tile, max(x1, x2) // tile + 1):
            for ty in range(min(y1, y2) // tile, max(y1, y2) // tile + 1):
                for box in tiles.get((tx, ty), ()):
                    if min(x1, x2) <= box[2] and max(x1, x2) >= box[0] and min(y1, y2) <= box[3] and max(y1, y2) >= box[1]:
                        return True
        return False

    found = set()
    clock_nets = set()
    in_nets = False
    net = None
    statement = []
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(arguments.def_path) as handle:
        for line in handle:
            if line.startswith("NETS"):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                net = stripped.split()[1].replace("\\", "")
            if "+ USE CLOCK" in stripped:
                clock_nets.add(net)
            if net is None or net in found or net in clock_nets:
                continue
            for part in re.split(r"\+ ROUTED|\bNEW\b", stripped)[1:]:
                words = part.split()
                if not words:
                    continue
                layer = words[0]
                coordinates = point.findall(part)
                vias = [word for word in words if VIAS.match(word)]
                last = None
                shapes = []
                for x_text, y_text in coordinates:
                    x = last[0] if x_text == "*" else int(x_text)
                    y = last[1] if y_text == "*" else int(y_text)
                    if last is not None and layer in LAYERS:
                        shapes.append((last[0], last[1], x, y))
                    last = (x, y)
                if last is not None and (layer in LAYERS and len(coordinates) == 1 or vias):
                    shapes.append((last[0], last[1], last[0], last[1]))
                if any(hits(*shape) for shape in shapes):
                    found.add(net)
                    break
    found -= clock_nets

    with open(arguments.out, "w") as out:
        out.write("\n".join(sorted(found)) + ("\n" if found else ""))
    print(f"eco blocking nets: {len(found)} nets with M1 or M2 wiring over {len(boxes)} new cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
