# ----------------------------------------------------------------------------
# eco_picture.py
# Map of the cells that an ECO added, over the die
# ----------------------------------------------------------------------------
"""Draws the die from the ECO's final DEF as an SVG file: macros as grey
outlines and every cell listed in the cells file (the finish stage's
cells_added.txt) as a red dot, with a count below the die."""

import argparse
import re
import sys

FONT = 'font-family="DejaVu Sans"'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF files with the macros' sizes")
    parser.add_argument("--cells", required=True, help="added cells, name first on each line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    sizes = {}
    for path in arguments.lef:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    added = set()
    with open(arguments.cells) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                added.add(line.split()[0])

    units = 1000
    die = None
    macros = []
    dots = []
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    in_components = False
    with open(arguments.def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = component.match(line)
                if not match:
                    continue
                name, master = match.group(1).replace("\\", ""), match.group(2)
                x, y = int(match.group(3)) / units, int(match.group(4)) / units
                if master in sizes:
                    width, height = sizes[master]
                    if match.group(5) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    macros.append((x, y, width, height))
                elif name in added:
                    dots.append((x, y))
    if die is None:
        sys.exit("eco_picture: no DIEAREA in the DEF")

    scale = 3.0
    width, height = die[0] * scale, die[1] * scale
    with open(arguments.out, "w") as out:
        out.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width + 20:.0f}" height="{height + 50:.0f}">\n')
        out.write(f'<rect x="0" y="0" width="{width + 20:.0f}" height="{height + 50:.0f}" fill="white"/>\n')
        out.write(f'<rect x="10" y="10" width="{width:.1f}" height="{height:.1f}" fill="#f2f2f2" stroke="black"/>\n')
        for x, y, w, h in macros:
            out.write(f'<rect x="{10 + x * scale:.1f}" y="{10 + height - (y + h) * scale:.1f}" '
                      f'width="{w * scale:.1f}" height="{h * scale:.1f}" fill="#c8c8c8" stroke="#606060"/>\n')
        for x, y in dots:
            out.write(f'<circle cx="{10 + x * scale:.1f}" cy="{10 + height - y * scale:.1f}" r="1.6" fill="#d01f1f"/>\n')
        out.write(f'<text x="10" y="{height + 35:.0f}" {FONT} font-size="14">{len(dots)} cells added by the ECO '
                  f'(red), macros in grey</text>\n')
        out.write("</svg>\n")
    print(f"eco picture: {len(dots)} added cells, {len(macros)} macros")
    return 0


if __name__ == "__main__":
    sys.exit(main())
