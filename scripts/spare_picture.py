# ----------------------------------------------------------------------------
# spare_picture.py
# Map of the spare cell clusters over the layout
# ----------------------------------------------------------------------------
"""Draws the die from a DEF as an SVG file: standard cells in grey, macros as
outlines, spare cells (instances named spare_*) in red, with the plan's reach
around each cluster (a square turned on its corner, the points within that
distance in x plus y). Spare cells listed in a --used file are drawn in blue
over the others, ringed and labelled with their cell type, and a legend below
the die counts both."""

import argparse
import re
import sys

USED_COLOUR = "#1f4fd0"

# The PNG conversion drops text in a generic font family and strokes without
# an opacity, both without an error, so the font is named as installed and
# the ring carries stroke-opacity.
FONT = 'font-family="DejaVu Sans"'


def read_used(path):
    names = []
    with open(path) as handle:
        for line in handle:
            name = line.split("#", 1)[0].strip()
            if name and name not in names:
                names.append(name)
    return names


def cell_kind(master):
    """Short cell type, AO22 for AO22x1_ASAP7_75t_L."""
    return re.sub(r"x\d+p?\d*_ASAP7_.*$", "", master)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF files with the macros' sizes")
    parser.add_argument("--reach", type=float, default=40.0, help="radius drawn around each cluster, um")
    parser.add_argument("--used", help="spare instances that the ECO uses, one a line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    sizes = {}
    for path in arguments.lef:
        with open(path) as handle:
            for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                                                handle.read(), re.S | re.M):
                sizes[name] = (float(width), float(height))

    with open(arguments.def_file) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)

    cells, macros, spares = [], [], {}
    for entry in text[start:end].split(";")[1:]:
        words = entry.split()
        if len(words) < 3 or words[0] != "-" or words[2].startswith(("FILLER", "TAPCELL")):
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        if not place:
            continue
        x, y = int(place.group(1)) / units, int(place.group(2)) / units
        if words[2] in sizes:
            width, height = sizes[words[2]]
            if place.group(3) in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((x, y, width, height))
        elif words[1].startswith("spare_"):
            cluster = re.match(r"(spare_c\d+)_", words[1])
            spares.setdefault(cluster.group(1) if cluster else words[1], []).append((x, y, words[1], words[2]))
        else:
            cells.append((x, y))
    if not spares:
        sys.exit("spare_picture: no spare cells in " + arguments.def_file)

    used = read_used(arguments.used) if arguments.used else []
    spare_names = {name for places in spares.values() for _, _, name, _ in places}
    unknown = [name for name in used if name not in spare_names]
    if unknown:
        sys.exit(f"spare_picture: not a spare cell in {arguments.def_file}: {' '.join(unknown)}")
    used = set(used)
    total = sum(len(places) for places in spares.values())

    scale = 3.0
    width = (die[2] - die[0]) * scale
    height = (die[3] - die[1]) * scale
    legend = 44 if arguments.used else 0

    def point(x, y):
        return (x - die[0]) * scale, height - (y - die[1]) * scale

    with open(arguments.out, "w") as out:
        out.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height + legend:.0f}">\n')
        out.write(f'<rect width="{width:.0f}" height="{height:.0f}" fill="white" stroke="black"/>\n')
        for x, y in cells:
            cx, cy = point(x, y)
            out.write(f'<circle cx="{cx:.1f}" cy="{cy:.1f}" r="0.6" fill="#c8c8c8"/>\n')
        for x, y, w, h in macros:
            left, top = point(x, y + h)
            out.write(f'<rect x="{left:.1f}" y="{top:.1f}" width="{w * scale:.1f}" height="{h * scale:.1f}" '
                      f'fill="#e6f2d0" stroke="#607040"/>\n')
        for places in spares.values():
            xs = [x for x, _, _, _ in places]
            ys = [y for _, y, _, _ in places]
            cx, cy = point((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
            reach = arguments.reach * scale
            corners = " ".join(f"{cx + dx:.1f},{cy + dy:.1f}" for dx, dy in ((reach, 0), (0, reach), (-reach, 0), (0, -reach)))
            out.write(f'<polygon points="{corners}" fill="none" stroke="#e02020" stroke-opacity="0.35"/>\n')
            for x, y, name, _ in places:
                if name in used:
                    continue
                px, py = point(x, y)
                out.write(f'<rect x="{px - 1.5:.1f}" y="{py - 1.5:.1f}" width="3" height="3" fill="#e02020"/>\n')

        # Used spares on top, labels of one cluster stacked
        for places in spares.values():
            chosen = [place for place in places if place[2] in used]
            for row, (x, y, _, master) in enumerate(chosen):
                px, py = point(x, y)
                out.write(f'<rect x="{px - 2:.1f}" y="{py - 2:.1f}" width="4" height="4" fill="{USED_COLOUR}"/>\n')
                out.write(f'<circle cx="{px:.1f}" cy="{py:.1f}" r="5" fill="none" stroke="{USED_COLOUR}" '
                          f'stroke-width="1.5" stroke-opacity="1"/>\n')
                out.write(f'<text x="{px + 7:.1f}" y="{py - 5 - 9 * row:.1f}" {FONT} font-size="8" '
                          f'fill="{USED_COLOUR}">{cell_kind(master)}</text>\n')

        # Legend
        if arguments.used:
            captions = (("#e02020", f"unused spare cells: {total - len(used)}"),
                        (USED_COLOUR, f"used spare cells: {len(used)}"))
            for row, (colour, caption) in enumerate(captions):
                top = height + 10 + row * 16
                out.write(f'<rect x="10" y="{top:.1f}" width="8" height="8" fill="{colour}"/>\n')
                out.write(f'<text x="24" y="{top + 8:.1f}" {FONT} font-size="11">{caption}</text>\n')
        out.write("</svg>\n")
    print(f"spare_picture: {total} spare cells in {len(spares)} clusters"
          + (f", {len(used)} used" if arguments.used else ""))


if __name__ == "__main__":
    main()
