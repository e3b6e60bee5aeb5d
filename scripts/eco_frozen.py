# ----------------------------------------------------------------------------
# eco_frozen.py
# Frozen-layout table of an ECO from its start and final DEF
# ----------------------------------------------------------------------------
"""Writes the sign-off's [frozen] table and goals for an ECO layout.

The goals bound cells added and removed by twice the patch's cone as
synthesized (the first lines of patch.txt of the endpoint comparison), and
moved cells by zero. The cells of the start layout that the ECO removed are listed by name as
exceptions. Filler cells, which the ECO takes out and places again, are not
compared by the sign-off and need no entry. A start cell that the final
layout holds at another place or orientation stops the script, since an ECO
may move none.
"""

import argparse
import re
import sys


def components(path):
    """Instance name to (master, placement) from the COMPONENTS section."""
    cells = {}
    with open(path) as handle:
        text = handle.read()
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    for entry in text[start:end].split(";")[1:]:
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        placement = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        cells[name] = (words[2], placement.groups()[1:] if placement else None)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the released layout")
    parser.add_argument("--final", required=True, help="DEF of the ECO layout")
    parser.add_argument("--start-name", required=True, help="the start layout's path as the configuration names it")
    parser.add_argument("--cone", required=True, help="patch.txt of the endpoint comparison")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    cone = None
    with open(arguments.cone) as handle:
        for line in handle:
            match = re.match(r"cone cells, patched\s+(\d+)$", line.strip())
            if match:
                cone = int(match.group(1))
    if cone is None:
        sys.exit("eco_frozen: no cone size in " + arguments.cone)

    start = components(arguments.start)
    final = components(arguments.final)
    filler = re.compile(r"^FILLER_")

    removed = sorted(name for name in start if name not in final and not filler.match(name))
    added = [name for name in final if name not in start and not filler.match(name)]
    moved = sorted(name for name, (master, place) in start.items()
                   if name in final and not filler.match(name) and final[name][1] != place)
    if moved:
        sys.exit(f"eco_frozen: {len(moved)} start cells moved, such as {', '.join(moved[:5])}")

    with open(arguments.out, "w") as out:
        out.write("# " + "-" * 76 + "\n")
        out.write("# frozen.toml\n")
        out.write("# Frozen layout and goals of an ECO\n")
        out.write("# " + "-" * 76 + "\n\n")
        out.write("# Written by scripts/eco_frozen.py from the start and final DEF\n")
        out.write(f"# ({len(removed)} cells removed, {len(added)} added). Do not edit.\n\n")
        out.write("[frozen]\n")
        out.write(f'start  = "{arguments.start_name}"\n')
        out.write('keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]\n')
        out.write("except = [\n")
        for name in removed:
            out.write(f'    "{name}",\n')
        out.write("]\n")
        out.write('reason = "gates of the changed cones, and buffers on them, that the ECO swept as dead"\n')
        out.write(f"\n# The patch's cone holds {cone} cells as synthesized\n")
        for figure, bound in (("cells_added", 2 * cone), ("cells_removed", 2 * cone), ("cells_moved", 0)):
            out.write(f'\n[[goal]]\nfigure = "{figure}"\nmax    = {bound}\n')
    print(f"eco_frozen: {len(removed)} removed, {len(added)} added, 0 moved")


if __name__ == "__main__":
    main()
