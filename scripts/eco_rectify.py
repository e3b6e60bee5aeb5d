# ----------------------------------------------------------------------------
# eco_rectify.py
# Netlist patch of the released layout from eco/patch.sv
# ----------------------------------------------------------------------------
"""Netlist patch for a functional ECO.

The patch module, mapped by synthesis, is bound to the released layout by a
pin table. Each input reads the net on a layout pin. Each output drives layout
pins in place of their net: one pin (output), or every load of the net on a
pin (loads), whose driver then keeps only the loads that the patch reads. A
register line adds a scan register of the patch: its D is a patch output, its
QN a patch input, and it takes the clock and scan enable of a layout register,
in front of which it joins that register's chain. Every changed endpoint that
the equivalence round found must be rewired or be such a register.

Writes the patch (gates, registers and the rewired pins) for the layout
stage, and the released netlist with the patch added for the proof round.
Nothing is swept: gates that lose their loads stay in place.
"""

import argparse
import json
import sys

from eco_cones import Netlist, endpoint_key, register_key, write_netlist

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
REGISTER_MASTER = "SDFHx1_ASAP7_75t_L"


def read_pins(path):
    inputs, outputs, registers = {}, [], []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            where = f"{path}:{number}"
            if words[0] == "register":
                if len(words) != 5:
                    sys.exit(f"eco_rectify: {where}: expected 'register NAME D_PORT QN_PORT BEFORE_INSTANCE'")
                registers.append({"name": words[1], "d": words[2], "qn": words[3], "before": words[4]})
                continue
            if len(words) != 3 or words[0] not in ("input", "output", "loads") or "/" not in words[2]:
                sys.exit(f"eco_rectify: {where}: expected 'input|output|loads PORT INSTANCE/PIN'")
            instance, pin = words[2].rsplit("/", 1)
            if words[0] == "input":
                if words[1] in inputs:
                    sys.exit(f"eco_rectify: {where}: input {words[1]} bound twice")
                inputs[words[1]] = (instance, pin)
            else:
                outputs.append((words[0], words[1], instance, pin))
    return inputs, outputs, registers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="netlist of the released layout")
    parser.add_argument("--patch", required=True, help="the patch module mapped by synthesis")
    parser.add_argument("--pins", required=True, help="table of layout pins for the patch's ports")
    parser.add_argument("--changed", required=True, help="changed endpoints found by equivalence")
    parser.add_argument("--spare-cells", nargs="*", default=[], help="masters that the spare cells hold")
    parser.add_argument("--new-cells", action="store_true", help="gates become new cells of any master")
    parser.add_argument("--out", required=True)
    parser.add_argument("--hybrid", required=True, help="released netlist with the patch, for the proof")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    released = Netlist(arguments.released)
    patch = Netlist(arguments.patch)
    inputs, outputs, registers = read_pins(arguments.pins)

    def layout_pin(instance, pin):
        if instance not in released.instances:
            sys.exit(f"eco_rectify: layout instance {instance} is not in {arguments.released}")
        if pin not in released.instances[instance][1]:
            sys.exit(f"eco_rectify: layout instance {instance} has no pin {pin}")
        return released.instances[instance][1][pin][0]

    # Loads of every net, for the loads lines
    loads_of = {}
    for name, (cell, pins) in released.instances.items():
        for pin, bits in pins.items():
            if pin not in OUTPUT_PINS and len(bits) == 1:
                loads_of.setdefault(bits[0], []).append((name, pin))

    # Register ports are bound by the register lines
    register_d = {register["d"] for register in registers}
    register_qn = {register["qn"]: register for register in registers}
    bound_inputs = set(inputs) | set(register_qn)
    bound_outputs = {port for _, port, _, _ in outputs} | register_d

    # Every port of the patch is bound, and every bound pin is in the layout
    for kind, name, high, low in patch.port_order:
        bits = [name] if high is None else [f"{name}[{i}]" for i in range(min(low, high), max(low, high) + 1)]
        for bit in bits:
            if bit not in (bound_inputs if kind == "input" else bound_outputs):
                sys.exit(f"eco_rectify: patch port {bit} is not bound in {arguments.pins}")
    for port in list(bound_inputs) + list(bound_outputs):
        if port not in patch.ports:
            sys.exit(f"eco_rectify: {arguments.pins} binds {port}, which the patch does not have")
    for instance, pin in inputs.values():
        layout_pin(instance, pin)
    for register in registers:
        layout_pin(register["before"], "SI")

    # Rewired pins: a single pin, or every load of the net on a pin
    rewired = []
    for kind, port, instance, pin in outputs:
        net = layout_pin(instance, pin)
        if kind == "output":
            rewired.append((instance, pin, port))
        else:
            for load_instance, load_pin in loads_of.get(net, []):
                rewired.append((load_instance, load_pin, port))
    seen = {}
    for instance, pin, port in rewired:
        if (instance, pin) in seen and seen[(instance, pin)] != port:
            sys.exit(f"eco_rectify: {instance}/{pin} is rewired by {seen[(instance, pin)]} and {port}")
        seen[(instance, pin)] = port

    # The changed endpoints must all be rewired or new registers
    bound = {f"{register_key(instance)}/{pin}" for instance, pin, _ in rewired}
    bound |= {f"{register_key(register['name'])}/D" for register in registers}
    with open(arguments.changed) as changed_file:
        changed = sorted({endpoint_key(line) for line in changed_file if line.strip()})
    missing = [point for point in changed if point not in bound]
    if missing:
        sys.exit("eco_rectify: changed endpoints that the patch does not drive: " + ", ".join(missing))

    # Gates
    def source_of(net):
        if net.startswith("const"):
            sys.exit(f"eco_rectify: the patch holds a constant ({net})")
        if net in inputs:
            instance, pin = inputs[net]
            return {"cell": instance, "pin": pin}
        if net in register_qn:
            return {"register": register_qn[net]["name"]}
        return {"new": net}

    drivers = set()
    gates = []
    for name, (cell, pins) in patch.instances.items():
        if not arguments.new_cells and cell not in arguments.spare_cells:
            sys.exit(f"eco_rectify: gate {name} is a {cell}, which no spare cell is")
        gate_pins = {}
        for pin, bits in pins.items():
            if len(bits) != 1:
                sys.exit(f"eco_rectify: pin {name}/{pin} has {len(bits)} bits")
            if pin in OUTPUT_PINS:
                if bits[0] in drivers:
                    sys.exit(f"eco_rectify: net {bits[0]} has two drivers in the patch")
                drivers.add(bits[0])
                gate_pins[pin] = {"new": bits[0]}
            else:
                gate_pins[pin] = source_of(bits[0])
        gates.append({"name": name.strip("_"), "cell": cell, "pins": gate_pins})
    for port in bound_outputs:
        if port not in drivers and port not in inputs:
            sys.exit(f"eco_rectify: patch output {port} is driven by no gate")

    result = {
        "changed": [{"endpoint": f"{instance}/{pin}", "source": {"new": port}}
                    for instance, pin, port in sorted(rewired)],
        "gates": gates,
        "registers": [{"name": register["name"], "cell": REGISTER_MASTER, "d": {"new": register["d"]},
                       "before": register["before"]} for register in registers],
        "cone_cells": len(gates),
        "swept": [],
    }

    # Released netlist with the patch, for the proof round
    def net_of(source):
        if "new" in source:
            return "eco_" + source["new"]
        if "register" in source:
            return "eco_" + source["register"] + "_qn"
        return released.instances[source["cell"]][1][source["pin"]][0]

    hybrid = {name: (cell, {pin: list(bits) for pin, bits in pins.items()})
              for name, (cell, pins) in released.instances.items()}
    for gate in gates:
        hybrid["eco_" + gate["name"]] = (gate["cell"], {pin: [net_of(source)] for pin, source in gate["pins"].items()})
    for change in result["changed"]:
        instance, pin = change["endpoint"].rsplit("/", 1)
        hybrid[instance][1][pin] = [net_of(change["source"])]
    for register in result["registers"]:
        before = hybrid[register["before"]][1]
        hybrid[register["name"]] = (REGISTER_MASTER, {
            "CLK": list(before["CLK"]),
            "D": [net_of(register["d"])],
            "SE": list(before["SE"]),
            "SI": list(before["SI"]),
            "QN": [net_of({"register": register["name"]})],
        })
        before["SI"] = [net_of({"register": register["name"]})]
    write_netlist(arguments.hybrid, released, hybrid)

    with open(arguments.out, "w") as out:
        json.dump(result, out, indent=1, sort_keys=True)

    counts = {}
    for gate in gates:
        counts[gate["cell"]] = counts.get(gate["cell"], 0) + 1
    with open(arguments.report, "w") as report:
        report.write(f"changed endpoints      {len(changed)}\n")
        report.write(f"rewired pins           {len(rewired)}\n")
        report.write(f"patch gates            {len(gates)}\n")
        for cell, count in sorted(counts.items()):
            report.write(f"  {cell:<22}{count}\n")
        report.write(f"patch registers        {len(registers)}\n")
        for point in changed:
            report.write(f"changed {point}\n")
    print(open(arguments.report).read().split("changed u")[0].strip())


if __name__ == "__main__":
    sys.exit(main())
