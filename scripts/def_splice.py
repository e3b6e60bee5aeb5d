#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# def_splice.py
# Routed nets copied from one DEF into another
# ----------------------------------------------------------------------------
"""Copies the NETS entries of the listed nets from a routed DEF into a base
DEF, with the via definitions that their wiring needs and the base lacks.
Every other line of the base is written unchanged. A listed net must have the
same pins in both files and must be routed in the routed DEF. With --wiring the
copied entries are also written alone, for a session that loads them.
"""

import argparse
import re
import sys


def section(lines, name):
    """First and last line index of a section, its END line included."""
    start = next(index for index, line in enumerate(lines) if line.startswith(name + " "))
    end = next(index for index in range(start, len(lines)) if lines[index].startswith("END " + name))
    return start, end


def entries(lines, start, end):
    """Name to (first, last) line index of each entry between two lines."""
    found = {}
    index = start + 1
    while index < end:
        words = lines[index].split()
        if not words or words[0] != "-":
            index += 1
            continue
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        found[words[1]] = (first, index)
        index += 1
    return found


def pins(text):
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+", 1)[0]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF that takes the wiring")
    parser.add_argument("--routed", required=True, help="DEF that holds the new wiring")
    parser.add_argument("--nets", required=True, help="file of net names, one a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--wiring", help="file that gets the copied entries alone")
    arguments = parser.parse_args()

    with open(arguments.nets) as handle:
        names = [line.strip() for line in handle if line.strip()]
    with open(arguments.base) as handle:
        base = handle.read().split("\n")
    with open(arguments.routed) as handle:
        routed = handle.read().split("\n")

    base_nets = entries(base, *section(base, "NETS"))
    routed_nets = entries(routed, *section(routed, "NETS"))
    via_start, via_end = section(base, "VIAS")
    base_vias = entries(base, via_start, via_end)
    routed_vias = entries(routed, *section(routed, "VIAS"))

    # New wiring and the vias it names
    replacement = {}
    needed = set()
    for name in names:
        if name not in base_nets or name not in routed_nets:
            sys.exit(f"def_splice: net {name} is missing from "
                     f"{arguments.base if name not in base_nets else arguments.routed}")
        first, last = routed_nets[name]
        text = routed[first:last + 1]
        base_first, base_last = base_nets[name]
        if pins(" ".join(text)) != pins(" ".join(base[base_first:base_last + 1])):
            sys.exit(f"def_splice: net {name} has other pins in {arguments.routed}")
        if "+ ROUTED" not in " ".join(text) and len(pins(" ".join(text))) > 1:
            sys.exit(f"def_splice: net {name} is not routed in {arguments.routed}")
        replacement[base_first] = (base_last, text)
        needed.update(word.rstrip(";") for word in " ".join(text).split() if word.rstrip(";") in routed_vias)
    added_vias = sorted(needed - set(base_vias))

    # Base with the entries replaced and the vias appended
    out = []
    index = 0
    while index < len(base):
        if index == via_start and added_vias:
            out.append(re.sub(r"\d+", str(len(base_vias) + len(added_vias)), base[index], count=1))
        elif index == via_end:
            for via in added_vias:
                first, last = routed_vias[via]
                out.extend(routed[first:last + 1])
            out.append(base[index])
        elif index in replacement:
            last, text = replacement[index]
            out.extend(text)
            index = last
        else:
            out.append(base[index])
        index += 1
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(out))
    if arguments.wiring:
        with open(arguments.wiring, "w") as handle:
            for first in sorted(replacement):
                handle.write("\n".join(replacement[first][1]) + "\n")

    print(f"def_splice: {len(replacement)} nets spliced, {len(added_vias)} via definitions added")


if __name__ == "__main__":
    main()
