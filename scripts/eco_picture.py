# ----------------------------------------------------------------------------
# eco_picture.py
# Map of the cells that an ECO added and removed
# ----------------------------------------------------------------------------
"""Draws the die with the cells of the final layout in grey, the cells that
the ECO added in red and those that it removed in blue, as an SVG file."""

import argparse
import re


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                             text).groups()]
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    cells = {}
    for entry in text[start:end].split(";")[1:]:
        words = entry.split()
        if len(words) < 3 or words[0] != "-" or words[2].startswith(("FILLER", "TAPCELL")):
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if place:
            cells[words[1]] = (int(place.group(1)) / units, int(place.group(2)) / units, words[2])
    return [value / units for value in die], cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    die, start = read_def(arguments.start)
    _, final = read_def(arguments.final)
    scale = 3.0
    width = (die[2] - die[0]) * scale
    height = (die[3] - die[1]) * scale

    def point(x, y):
        return (x - die[0]) * scale, height - (y - die[1]) * scale

    with open(arguments.out, "w") as out:
        out.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}">\n')
        out.write(f'<rect width="{width:.0f}" height="{height:.0f}" fill="white" stroke="black"/>\n')
        for layer, colour, radius in (("kept", "#c8c8c8", 0.6), ("removed", "#1f4fd0", 1.6), ("added", "#e02020", 1.6)):
            if layer == "kept":
                chosen = [final[name] for name in final if name in start]
            elif layer == "removed":
                chosen = [start[name] for name in start if name not in final]
            else:
                chosen = [final[name] for name in final if name not in start]
            for x, y, _ in chosen:
                cx, cy = point(x, y)
                out.write(f'<circle cx="{cx:.1f}" cy="{cy:.1f}" r="{radius}" fill="{colour}"/>\n')
        out.write("</svg>\n")


if __name__ == "__main__":
    main()
