# ----------------------------------------------------------------------------
# power_groups.py
# Workload power of a sign-off run by cell group
# ----------------------------------------------------------------------------
"""Sums the sign-off's per-instance power (power/instances.tsv) by group.

Clock network: clock buffers of the tree, the root and SRAM clock buffers,
the sensor clock buffer and the clock gates. Registers: flip-flops. Macros:
SRAMs and the sensor. Combinational: the rest, with hold buffers and spare
cells also shown on their own. Leakage is given beside each group and in all.
The sign-off adds the macros' stated power to its macro figure, which the
per-instance table leaves out, so its group figures from report.json are
printed below the table.
"""

import argparse
import csv
import json
import re
import sys

CLOCK_NAMES = re.compile(r"^(clkbuf_|clkload|clock_root_buffer|sram_clock_buffer_|sensor_clock_buffer)")


def group_of(instance, cell):
    name = instance.split("/")[-1]
    if cell.startswith(("fakeram", "fakeregfile", "vt_sensor")):
        return "macros"
    if cell.startswith("ICG") and not name.startswith("spare_"):
        return "clock network"
    if CLOCK_NAMES.match(name):
        return "clock network"
    if cell.startswith(("DFF", "SDF")) and not name.startswith("spare_"):
        return "registers"
    return "combinational"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    parser.add_argument("report", help="report.json of the same run")
    arguments = parser.parse_args()

    groups = {}
    extra = {"hold buffers": [0, 0.0, 0.0], "spare cells": [0, 0.0, 0.0]}
    rows = 0
    with open(arguments.table) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                dynamic = float(row["internal_w"]) + float(row["switching_w"])
                leakage = float(row["leakage_w"])
            except (KeyError, ValueError):
                sys.exit(f"power_groups: unparsed row {row}")
            rows += 1
            group = group_of(row["instance"], row["cell"])
            entry = groups.setdefault(group, [0, 0.0, 0.0])
            entry[0] += 1
            entry[1] += dynamic
            entry[2] += leakage
            name = row["instance"].split("/")[-1]
            for key, match in (("hold buffers", name.startswith("hold")), ("spare cells", name.startswith("spare_"))):
                if match:
                    extra[key][0] += 1
                    extra[key][1] += dynamic
                    extra[key][2] += leakage
    if rows == 0:
        sys.exit("power_groups: no instances")

    print(f"{'group':<26}{'cells':>8}{'dynamic mW':>12}{'leakage mW':>12}{'total mW':>10}")
    total = [0, 0.0, 0.0]
    for group in ("clock network", "registers", "combinational", "macros"):
        count, dynamic, leakage = groups.get(group, [0, 0.0, 0.0])
        total = [total[0] + count, total[1] + dynamic, total[2] + leakage]
        print(f"{group:<26}{count:>8}{dynamic * 1e3:>12.2f}{leakage * 1e3:>12.3f}{(dynamic + leakage) * 1e3:>10.2f}")
    for group, (count, dynamic, leakage) in extra.items():
        print(f"{'  of which ' + group:<26}{count:>8}{dynamic * 1e3:>12.2f}{leakage * 1e3:>12.3f}{(dynamic + leakage) * 1e3:>10.2f}")
    print(f"{'all':<26}{total[0]:>8}{total[1] * 1e3:>12.2f}{total[2] * 1e3:>12.3f}{(total[1] + total[2]) * 1e3:>10.2f}")

    with open(arguments.report) as handle:
        figures = json.load(handle).get("figures", {})
    print("\nsign-off figures, mW")
    for key in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
                "leakage_power_mw", "power_mw"):
        if key not in figures:
            sys.exit(f"power_groups: {key} missing in {arguments.report}")
        print(f"{key.replace('_power_mw', '').replace('_mw', ''):<26}{figures[key]:>10.2f}")


if __name__ == "__main__":
    main()
