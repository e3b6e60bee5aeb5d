# ----------------------------------------------------------------------------
# spare_picture.py
# Map of the spare cell clusters over the layout
# ----------------------------------------------------------------------------
"""Draws the die from a DEF as an SVG file: standard cells in grey, macros as
outlines, spare cells (instances named spare_*) in red, with the plan's reach
around each cluster (a square turned on its corner, the points within that
distance in x plus y)."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF files with the macros' sizes")
    parser.add_argument("--reach", type=float, default=40.0, help="radius drawn around each cluster, um")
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
            spares.setdefault(cluster.group(1) if cluster else words[1], []).append((x, y))
        else:
            cells.append((x, y))
    if not spares:
        sys.exit("spare_picture: no spare cells in " + arguments.def_file)

    scale = 3.0
    width = (die[2] - die[0]) * scale
    height = (die[3] - die[1]) * scale

    def point(x, y):
        return (x - die[0]) * scale, height - (y - die[1]) * scale

    with open(arguments.out, "w") as out:
        out.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}">\n')
        out.write(f'<rect width="{width:.0f}" height="{height:.0f}" fill="white" stroke="black"/>\n')
        for x, y in cells:
            cx, cy = point(x, y)
            out.write(f'<circle cx="{cx:.1f}" cy="{cy:.1f}" r="0.6" fill="#c8c8c8"/>\n')
        for x, y, w, h in macros:
            left, top = point(x, y + h)
            out.write(f'<rect x="{left:.1f}" y="{top:.1f}" width="{w * scale:.1f}" height="{h * scale:.1f}" '
                      f'fill="#e6f2d0" stroke="#607040"/>\n')
        for places in spares.values():
            xs = [x for x, _ in places]
            ys = [y for _, y in places]
            cx, cy = point((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
            reach = arguments.reach * scale
            corners = " ".join(f"{cx + dx:.1f},{cy + dy:.1f}" for dx, dy in ((reach, 0), (0, reach), (-reach, 0), (0, -reach)))
            out.write(f'<polygon points="{corners}" fill="none" stroke="#e02020" stroke-opacity="0.35"/>\n')
            for x, y in places:
                px, py = point(x, y)
                out.write(f'<rect x="{px - 1.5:.1f}" y="{py - 1.5:.1f}" width="3" height="3" fill="#e02020"/>\n')
        out.write("</svg>\n")
    print(f"spare_picture: {sum(len(places) for places in spares.values())} spare cells in {len(spares)} clusters")


if __name__ == "__main__":
    main()
