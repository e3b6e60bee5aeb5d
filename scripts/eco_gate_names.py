# ----------------------------------------------------------------------------
# eco_gate_names.py
# Inferred clock gates of the patched netlist named as the layout's
# ----------------------------------------------------------------------------
"""Gives the clock gates that synthesis inferred in the patched netlist the
names and registers of the released layout's gates, for the proof rounds.

Synthesis splits the registers of one enable among several gates, in an
order that a change elsewhere in the RTL can shift, while the equivalence
check pairs gates by name. Gates of the patched netlist with the same enable,
clock and test enable nets are interchangeable, so their registers are dealt
out again as the released layout's gates hold them, and each gate takes the
name of its released partner. Gates left without a register are removed, and
a gate is copied where the layout has more. A group that the layout does not
split in the same registers is left as it is, and the check reports it.
"""

import argparse
import collections
import re
import sys

from eco_cones import Netlist, register_key, write_netlist

INFERRED = re.compile(r"^clockgate\$_\d+$")


def released_gates(netlist):
    """Clock gate of each register of the layout, through the tree's buffers."""
    driver = {}
    for name, (cell, pins) in netlist.instances.items():
        for pin in ("GCLK", "Y"):
            if pin in pins and len(pins[pin]) == 1:
                driver[pins[pin][0]] = (name, cell, pins)
    gates = {}
    for name, (cell, pins) in netlist.instances.items():
        if "CLK" not in pins or cell.startswith("ICG"):
            continue
        net = pins["CLK"][0]
        for _ in range(64):
            if net not in driver:
                break
            source, source_cell, source_pins = driver[net]
            if source_cell.startswith("ICG"):
                gates[register_key(name)] = source
                break
            if not source_cell.startswith(("BUF", "INV")) or "A" not in source_pins:
                break
            net = source_pins["A"][0]
    return gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="netlist of the released layout")
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL, rewritten in place")
    arguments = parser.parse_args()

    layout_gate = released_gates(Netlist(arguments.released))
    patched = Netlist(arguments.patched)
    instances = patched.instances

    # Inferred gates by their inputs, and the registers on each gate's output
    gate_of_net = {}
    groups = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        if cell.startswith("ICG") and INFERRED.match(name):
            gate_of_net[pins["GCLK"][0]] = name
            groups[(pins["ENA"][0], pins["CLK"][0], pins["SE"][0])].append(name)
    registers = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        if "CLK" in pins and pins["CLK"][0] in gate_of_net:
            registers[gate_of_net[pins["CLK"][0]]].append(name)
    layout_members = collections.defaultdict(set)
    for register, gate in layout_gate.items():
        layout_members[gate].add(register)

    renamed = copied = removed = kept = moved = 0
    result = dict(instances)
    for group, gates in groups.items():
        members = [register for gate in gates for register in registers[gate]]
        targets = {layout_gate.get(register_key(register)) for register in members}
        if None in targets or not all(INFERRED.match(target) for target in targets) \
                or set().union(*(layout_members[target] for target in targets)) != {register_key(r) for r in members}:
            kept += len(gates)
            continue
        # Each released gate takes a patched gate of the group, its own name first
        free = sorted(gates, key=lambda gate: gate not in targets)
        assigned = {}
        for target in sorted(targets):
            if target in free:
                assigned[target] = target
                free.remove(target)
        for target in sorted(targets):
            if target in assigned:
                continue
            if free:
                assigned[target] = free.pop(0)
            else:
                assigned[target] = None
        new_instances = {}
        for target, gate in assigned.items():
            if gate is None:
                cell, pins = instances[gates[0]]
                pins = {pin: list(bits) for pin, bits in pins.items()}
                pins["GCLK"] = [f"gclk_{target}"]
                copied += 1
            else:
                cell, pins = result.pop(gate)
                pins = {pin: list(bits) for pin, bits in pins.items()}
                if gate != target:
                    renamed += 1
            new_instances[target] = (cell, pins)
        for gate in free:
            result.pop(gate)
            removed += 1
        result.update(new_instances)
        for register in members:
            cell, pins = result[register]
            pins = {pin: list(bits) for pin, bits in pins.items()}
            clock = list(new_instances[layout_gate[register_key(register)]][1]["GCLK"])
            if clock != pins["CLK"]:
                moved += 1
            pins["CLK"] = clock
            result[register] = (cell, pins)

    write_netlist(arguments.patched, patched, result)
    print(f"eco gate names: {len(gate_of_net)} inferred gates, {renamed} renamed, {copied} copied, "
          f"{removed} removed, {kept} left as synthesized; {moved} registers moved to another gate of the same enable")
    return 0


if __name__ == "__main__":
    sys.exit(main())
