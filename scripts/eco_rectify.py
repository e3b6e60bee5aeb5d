# ----------------------------------------------------------------------------
# eco_rectify.py
# Patch of the released layout from the spare-cell netlist of eco/patch.sv
# ----------------------------------------------------------------------------
"""Netlist patch for a metal-only ECO.

The patch module, mapped by synthesis onto the spare cells' types, is bound
to the released layout by a pin table: each input reads the net on a layout
pin, each output drives a layout pin in place of its net. Every changed
endpoint that the equivalence round found must be such an output. Writes the
patch (gates, their sources and the rewired endpoints) for the layout stage,
and the released netlist with the patch added for the proof round. Nothing is
swept: a metal-only change removes no cell, so gates that lose their loads
stay in place.
"""

import argparse
import json
import sys

from eco_cones import Netlist, endpoint_key, register_key, write_netlist


def read_pins(path):
    inputs, outputs = {}, {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 3 or words[0] not in ("input", "output") or "/" not in words[2]:
                sys.exit(f"eco_rectify: {path}:{number}: expected 'input|output PORT INSTANCE/PIN'")
            table_of = inputs if words[0] == "input" else outputs
            if words[1] in table_of:
                sys.exit(f"eco_rectify: {path}:{number}: port {words[1]} bound twice")
            table_of[words[1]] = words[2].rsplit("/", 1)
    return inputs, outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="netlist of the released layout")
    parser.add_argument("--patch", required=True, help="the patch module mapped onto spare cell types")
    parser.add_argument("--pins", required=True, help="table of layout pins for the patch's ports")
    parser.add_argument("--changed", required=True, help="changed endpoints found by equivalence")
    parser.add_argument("--spare-cells", nargs="+", required=True, help="masters that the spare cells hold")
    parser.add_argument("--out", required=True)
    parser.add_argument("--hybrid", required=True, help="released netlist with the patch, for the proof")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    released = Netlist(arguments.released)
    patch = Netlist(arguments.patch)
    inputs, outputs = read_pins(arguments.pins)

    # Every port of the patch is bound, and every bound pin is in the layout
    for kind, name, high, low in patch.port_order:
        bits = [name] if high is None else [f"{name}[{i}]" for i in range(min(low, high), max(low, high) + 1)]
        for bit in bits:
            if bit not in (inputs if kind == "input" else outputs):
                sys.exit(f"eco_rectify: patch port {bit} has no layout pin in {arguments.pins}")
    for port, (instance, pin) in list(inputs.items()) + list(outputs.items()):
        if port not in patch.ports:
            sys.exit(f"eco_rectify: {arguments.pins} binds {port}, which the patch does not have")
        if instance not in released.instances:
            sys.exit(f"eco_rectify: layout instance {instance} is not in {arguments.released}")
        if pin not in released.instances[instance][1]:
            sys.exit(f"eco_rectify: layout instance {instance} has no pin {pin}")

    # The changed endpoints must all be driven by the patch
    bound = {f"{register_key(instance)}/{pin}" for instance, pin in outputs.values()}
    with open(arguments.changed) as changed_file:
        changed = sorted({endpoint_key(line) for line in changed_file if line.strip()})
    missing = [point for point in changed if point not in bound]
    if missing:
        sys.exit("eco_rectify: changed endpoints that the patch does not drive: " + ", ".join(missing))

    # Gates, in spare cell types only
    def source_of(net):
        if net.startswith("const"):
            sys.exit(f"eco_rectify: the patch holds a constant ({net}); spare inputs take only nets")
        if net in inputs:
            instance, pin = inputs[net]
            return {"cell": instance, "pin": pin}
        return {"new": net}

    drivers = set()
    gates = []
    for name, (cell, pins) in patch.instances.items():
        if cell not in arguments.spare_cells:
            sys.exit(f"eco_rectify: gate {name} is a {cell}, which no spare cell is")
        gate_pins = {}
        for pin, bits in pins.items():
            if len(bits) != 1:
                sys.exit(f"eco_rectify: pin {name}/{pin} has {len(bits)} bits")
            # Outputs of the spare cells' types are named Y
            if pin == "Y":
                if bits[0] in drivers:
                    sys.exit(f"eco_rectify: net {bits[0]} has two drivers in the patch")
                drivers.add(bits[0])
                gate_pins[pin] = {"new": bits[0]}
            else:
                gate_pins[pin] = source_of(bits[0])
        gates.append({"name": name.strip("_"), "cell": cell, "pins": gate_pins})
    for port in outputs:
        if port not in drivers:
            sys.exit(f"eco_rectify: patch output {port} is driven by no gate")

    result = {
        "changed": [{"endpoint": f"{instance}/{pin}", "source": {"new": port}}
                    for port, (instance, pin) in sorted(outputs.items())],
        "gates": gates,
        "cone_cells": len(gates),
        "swept": [],
    }

    # Released netlist with the patch, for the proof round
    def net_of(source):
        if "new" in source:
            return "eco_" + source["new"]
        bits = released.instances[source["cell"]][1][source["pin"]]
        return bits[0]

    hybrid = {name: (cell, {pin: list(bits) for pin, bits in pins.items()})
              for name, (cell, pins) in released.instances.items()}
    for gate in gates:
        hybrid["eco_" + gate["name"]] = (gate["cell"], {pin: [net_of(source)] for pin, source in gate["pins"].items()})
    for change in result["changed"]:
        instance, pin = change["endpoint"].rsplit("/", 1)
        hybrid[instance][1][pin] = [net_of(change["source"])]
    write_netlist(arguments.hybrid, released, hybrid)

    with open(arguments.out, "w") as out:
        json.dump(result, out, indent=1, sort_keys=True)

    counts = {}
    for gate in gates:
        counts[gate["cell"]] = counts.get(gate["cell"], 0) + 1
    with open(arguments.report, "w") as report:
        report.write(f"changed endpoints      {len(changed)}\n")
        report.write(f"rewired endpoints      {len(outputs)}\n")
        report.write(f"patch gates            {len(gates)}\n")
        for cell, count in sorted(counts.items()):
            report.write(f"  {cell:<22}{count}\n")
        for point in changed:
            report.write(f"changed {point}\n")
    print(open(arguments.report).read().split("changed u")[0].strip())


if __name__ == "__main__":
    sys.exit(main())
