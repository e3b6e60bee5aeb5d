# ----------------------------------------------------------------------------
# eco_cones.py
# Changed fan-in cones between two synthesized netlists
# ----------------------------------------------------------------------------
"""Netlist patch that turns the released netlist into the patched one.

The released netlist is the one written from the released layout. The
changed endpoints (register, clock gate and macro inputs) come from the
equivalence rounds. For each, the patch holds the gates of its cone in the
patched netlist that have no equal in the layout, down to ports, registers
and macros. Equal means the same canonical and-inverter graph of the cells'
Liberty functions, so a layout net that computes exactly the same function is
taken by its driver's instance name. The layout's netlist with the patch and
its dead gates swept is written for the next equivalence round.
"""

import argparse
import gzip
import json
import re
import sys

CELL_BASE = re.compile(r"^(.*?)x(\d+p?\d*|p\d+)_ASAP7_75t_(L|SL|R)$")


def cell_function(cell):
    match = CELL_BASE.match(cell)
    return match.group(1) if match else cell


# ----------------------------------------------------------------------------
# Pin directions from LEF
# ----------------------------------------------------------------------------

def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";")
                    directions[macro].setdefault(pin.split("[")[0], words[1].rstrip(";"))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|\[|\]|\(|\)|\{|\}|,|;|\.|:")


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.port_order = []
        self.instances = {}
        self.widths = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.parse()

    def take(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position]

    @staticmethod
    def plain(name):
        return name[1:] if name.startswith("\\") else name

    def parse(self):
        while self.take() != "module":
            pass
        self.take()
        while self.take() != ";":
            pass
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire"):
                self.declaration(token)
            elif token == "assign":
                raise SystemExit("eco_cones: assign statements are not expected in the netlist")
            else:
                self.instance(token)

    def declaration(self, kind):
        low = high = None
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            self.take()
            low = int(self.take())
            self.take()
        while True:
            name = self.plain(self.take())
            if high is not None:
                self.widths[name] = (low, high)
            if kind in ("input", "output", "inout"):
                self.port_order.append((kind, name, high, low))
                bits = [name] if high is None else [f"{name}[{i}]" for i in range(min(low, high), max(low, high) + 1)]
                for bit in bits:
                    self.ports[bit] = kind
            token = self.take()
            if token == ";":
                return

    def expression(self):
        """Bits of a connection, most significant first."""
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                token = self.take()
                if token == "}":
                    return bits
        if re.match(r"\d+'", token):
            width, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0]]
            number = int(value[1:].replace("_", ""), base)
            return [f"const{(number >> i) & 1}" for i in reversed(range(int(width)))]
        name = self.plain(token)
        if self.peek() == "[" and not token.startswith("\\"):
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.take()
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            self.take()
            return [f"{name}[{high}]"]
        if name in self.widths:
            low, high = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]

    def instance(self, cell):
        name = self.plain(self.take())
        self.take()
        pins = {}
        while True:
            token = self.take()
            if token == ")":
                break
            if token == ",":
                continue
            pin = self.plain(self.take())
            self.take()
            bits = [] if self.peek() == ")" else self.expression()
            self.take()
            pins[pin] = bits
        self.take()
        self.instances[name] = (cell, pins)


# ----------------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------------

REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def register_key(instance):
    """Register name without the suffix that synthesis adds for its kind."""
    return REGISTER_SUFFIX.sub("", instance)


def is_leaf_cell(cell, directions):
    function = cell_function(cell)
    return (cell not in directions or function.startswith(("DFF", "SDF", "ICG", "DLL", "DHL"))
            or not cell.endswith(("_L", "_SL", "_R")))


class Functions:
    """Functions of the cells' outputs, from Liberty, as sums of products."""

    def __init__(self, liberty_files):
        self.functions = {}
        for path in liberty_files:
            opener = gzip.open if path.endswith(".gz") else open
            cell = pin = None
            with opener(path, "rt") as liberty:
                for line in liberty:
                    match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                    if match:
                        cell, pin = match.group(1), None
                        continue
                    match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                    if match:
                        pin = match.group(1)
                        continue
                    match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                    if match and cell and pin:
                        self.functions.setdefault(cell, {})[pin] = self.parse(match.group(1))

    @staticmethod
    def parse(text):
        text = text.strip()
        if text in ("0", "1"):
            return int(text)
        terms = []
        for term in text.split("+"):
            literals = []
            for literal in term.replace("(", " ").replace(")", " ").split("*"):
                literal = literal.strip()
                if not re.fullmatch(r"!?\w+", literal):
                    raise SystemExit(f"eco_cones: function {text} is not a sum of products")
                literals.append((literal.lstrip("!"), literal.startswith("!")))
            terms.append(literals)
        return terms


class Graph:
    """Canonical and-inverter graph shared by both netlists.

    A literal is 2 * node + complement. AND nodes take sorted, flattened
    inputs, and parity functions become XOR nodes, so that buffers, inverter
    pairs, De Morgan forms and the grouping of wide gates give equal literals.
    """

    FALSE = 0
    TRUE = 1

    def __init__(self):
        self.table = {}
        self.nodes = [("const",)]

    def node(self, key):
        if key not in self.table:
            self.table[key] = len(self.nodes)
            self.nodes.append(key)
        return 2 * self.table[key]

    def leaf(self, name):
        return self.node(("leaf", name))

    def conjunction(self, literals):
        children = set()
        stack = list(literals)
        while stack:
            literal = stack.pop()
            if literal == self.FALSE:
                return self.FALSE
            if literal == self.TRUE:
                continue
            key = self.nodes[literal >> 1]
            if not literal & 1 and key[0] == "and":
                stack.extend(key[1])
                continue
            children.add(literal)
        for literal in children:
            if literal ^ 1 in children:
                return self.FALSE
        if not children:
            return self.TRUE
        if len(children) == 1:
            return next(iter(children))
        return self.node(("and", tuple(sorted(children))))

    def parity(self, literals):
        complement = 0
        children = {}
        stack = list(literals)
        while stack:
            literal = stack.pop()
            complement ^= literal & 1
            literal &= ~1
            if literal == self.FALSE:
                continue
            key = self.nodes[literal >> 1]
            if key[0] == "xor":
                stack.extend(key[1])
                continue
            children[literal] = children.get(literal, 0) ^ 1
        kept = sorted(literal for literal, odd in children.items() if odd)
        if not kept:
            return self.FALSE ^ complement
        if len(kept) == 1:
            return kept[0] ^ complement
        return self.node(("xor", tuple(kept))) ^ complement


def truth_table(terms, inputs):
    table = 0
    for row in range(1 << len(inputs)):
        values = {name: (row >> index) & 1 for index, name in enumerate(inputs)}
        if any(all(values[name] ^ inverted for name, inverted in term) for term in terms):
            table |= 1 << row
    return table


class Cones:
    def __init__(self, netlist, directions, functions, graph):
        self.netlist = netlist
        self.directions = directions
        self.functions = functions
        self.graph = graph
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in netlist.instances.items():
            cell_pins = directions.get(cell)
            if cell_pins is None:
                raise SystemExit(f"eco_cones: no LEF for cell {cell}")
            for pin, bits in pins.items():
                direction = cell_pins.get(pin)
                if direction is None:
                    raise SystemExit(f"eco_cones: cell {cell} has no pin {pin}")
                for index, bit in enumerate(reversed(bits)):
                    key = (name, pin if len(bits) == 1 else f"{pin}[{index}]")
                    if direction == "OUTPUT":
                        if bit in self.driver:
                            raise SystemExit(f"eco_cones: net {bit} has two drivers")
                        self.driver[bit] = key
                    else:
                        self.loads.setdefault(bit, []).append(key)
        self.memo = {}

    def gate_literal(self, cell, pin, inputs):
        terms = self.functions.functions.get(cell, {}).get(pin)
        if terms is None:
            raise SystemExit(f"eco_cones: no function for {cell}/{pin}")
        if terms in (0, 1):
            return terms
        names = sorted({name for term in terms for name, _ in term})
        table = truth_table(terms, names)
        odd = sum(1 << row for row in range(1 << len(names)) if bin(row).count("1") % 2)
        if table in (odd, odd ^ ((1 << (1 << len(names))) - 1)) and len(names) > 1:
            return self.graph.parity([inputs[name] for name in names]) ^ (0 if table == odd else 1)
        products = [self.graph.conjunction([inputs[name] ^ int(inverted) for name, inverted in term])
                    for term in terms]
        return self.graph.conjunction([literal ^ 1 for literal in products]) ^ 1

    def signature(self, net):
        """Canonical literal of a net, iteratively to avoid deep recursion."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if current.startswith("const"):
                self.memo[current] = int(current[-1])
            elif current in self.netlist.ports:
                self.memo[current] = self.graph.leaf("port:" + current)
            elif current not in self.driver:
                self.memo[current] = self.graph.leaf("undriven:" + current)
            else:
                instance, pin = self.driver[current]
                cell, pins = self.netlist.instances[instance]
                if is_leaf_cell(cell, self.directions):
                    self.memo[current] = self.graph.leaf(f"{register_key(instance)}/{pin}")
                else:
                    inputs = {p: bits[0] for p, bits in pins.items()
                              if self.directions[cell][p] != "OUTPUT" and bits}
                    missing = [bit for bit in inputs.values() if bit not in self.memo]
                    if missing:
                        stack.extend(missing)
                        continue
                    self.memo[current] = self.gate_literal(cell, pin, {p: self.memo[b] for p, b in inputs.items()})
            stack.pop()
        return self.memo[net]

    def endpoints(self):
        """Inputs of leaf cells and output ports, with the net on each."""
        points = {}
        for name, (cell, pins) in self.netlist.instances.items():
            if not is_leaf_cell(cell, self.directions):
                continue
            for pin, bits in pins.items():
                if self.directions[cell].get(pin) == "OUTPUT":
                    continue
                for index, bit in enumerate(reversed(bits)):
                    points[f"{register_key(name)}/{pin if len(bits) == 1 else f'{pin}[{index}]'}"] = bit
        for port, kind in self.netlist.ports.items():
            if kind == "output":
                points["port:" + port] = port
        return points


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

WRITE_PLAIN = re.compile(r"^[A-Za-z_][\w$]*$")


def write_netlist(path, netlist, instances):
    """Flat netlist of the given instances, with the netlist's ports."""
    port_names = []
    for _, name, _, _ in netlist.port_order:
        if name not in port_names:
            port_names.append(name)

    def net_text(bit):
        if bit.startswith("const"):
            return "1'b" + bit[-1]
        base = bit.split("[")[0]
        if bit in netlist.ports or (base in netlist.widths and "[" in bit and WRITE_PLAIN.match(base)):
            return bit
        return bit if WRITE_PLAIN.match(bit) else "\\" + bit + " "

    wires = set()
    for cell, pins in instances.values():
        for bits in pins.values():
            for bit in bits:
                if not bit.startswith("const") and bit not in netlist.ports:
                    wires.add(bit)
    with open(path, "w") as out:
        out.write(f"module guadiana_ixe({', '.join(port_names)});\n")
        for kind, name, high, low in netlist.port_order:
            width = "" if high is None else f"[{high}:{low}] "
            out.write(f"  {kind} {width}{name};\n")
        buses = {}
        for wire in sorted(wires):
            base = wire.split("[")[0]
            if base in netlist.widths and "[" in wire and WRITE_PLAIN.match(base) and base not in port_names:
                buses[base] = netlist.widths[base]
            else:
                out.write(f"  wire {net_text(wire)};\n")
        for base, (low, high) in sorted(buses.items()):
            out.write(f"  wire [{high}:{low}] {base};\n")
        for name, (cell, pins) in instances.items():
            connections = []
            for pin, bits in pins.items():
                if len(bits) == 1:
                    connections.append(f".{pin}({net_text(bits[0])})")
                else:
                    connections.append(f".{pin}({{ {', '.join(net_text(bit) for bit in bits)} }})")
            instance_name = name if WRITE_PLAIN.match(name) else "\\" + name + " "
            out.write(f"  {cell} {instance_name} ({', '.join(connections)});\n")
        out.write("endmodule\n")


def endpoint_key(text):
    """Endpoint as this script names it, from its own form or the equivalence report's."""
    text = text.strip()
    if text.startswith("port:") or "/" in text:
        return text
    if text.endswith(":data"):
        return register_key(text[:-5]) + "/D"
    if text.endswith(":input"):
        return text[:-6] + "/ENA"
    raise SystemExit(f"eco_cones: endpoint {text} is of no known form")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="netlist written from the released layout")
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL")
    parser.add_argument("--changed", required=True, help="changed endpoints, one a line")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--out", required=True, help="patch description (JSON)")
    parser.add_argument("--hybrid", required=True, help="released netlist with the patch, for the proof")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    functions = Functions(arguments.liberty)
    graph = Graph()
    released = Cones(Netlist(arguments.released), directions, functions, graph)
    patched = Cones(Netlist(arguments.patched), directions, functions, graph)
    layout_cells = set(released.netlist.instances)
    layout_name = {register_key(name): name for name in released.netlist.instances}

    # The released netlist is the layout's, so it also has the scan pins of
    # its registers, which the patched netlist lacks
    old_points = released.endpoints()
    new_points = patched.endpoints()
    missing = sorted(set(new_points) - set(old_points))
    if missing:
        raise SystemExit(f"eco_cones: endpoints of the patched netlist missing in the layout: {missing[:10]}")

    # A clock gate's enable is one point, whichever of its inputs or its
    # latch the equivalence report names
    cell_of = {register_key(name): cell for name, (cell, _) in patched.netlist.instances.items()}
    changed = set()
    for line in open(arguments.changed):
        if not line.strip():
            continue
        point = endpoint_key(line)
        instance = point.rsplit("/", 1)[0]
        if cell_function(cell_of.get(instance, "")).startswith("ICG"):
            point = instance + "/ENA"
        changed.add(point)
    changed = sorted(changed)
    for point in changed:
        if point not in new_points:
            raise SystemExit(f"eco_cones: endpoint {point} is not in the patched netlist")

    # Nets of the released layout by function. Layout repair may have
    # restructured its gates, so a gate is taken by the function that it
    # computes in the layout, never by its name alone.
    reusable = {}
    for net, (instance, pin) in released.driver.items():
        if instance in layout_cells and not is_leaf_cell(released.netlist.instances[instance][0], directions):
            reusable.setdefault(released.signature(net), (instance, pin, net))
    # New gates of the changed cones, inputs first
    new_gates = {}
    order = []
    sources = {}

    def source_of(net):
        literal = patched.signature(net)
        if literal in (Graph.FALSE, Graph.TRUE):
            return {"const": literal}
        key = graph.nodes[literal >> 1]
        if key[0] == "leaf" and not literal & 1:
            name = key[1]
            if name.startswith("port:"):
                return {"port": name[5:]}
            if name.startswith("undriven:"):
                raise SystemExit(f"eco_cones: net {name[9:]} of the patched netlist has no driver")
            instance, pin = name.rsplit("/", 1)
            instance = layout_name.get(instance, instance)
            if instance not in layout_cells:
                raise SystemExit(f"eco_cones: leaf {instance} is not in the layout")
            return {"cell": instance, "pin": pin}
        if literal in reusable:
            instance, pin, _ = reusable[literal]
            return {"cell": instance, "pin": pin}
        return {"new": net}

    cone_cells = set()
    for point in changed:
        stack = [new_points[point]]
        while stack:
            net = stack.pop()
            if net in patched.driver:
                instance, _ = patched.driver[net]
                cell, _ = patched.netlist.instances[instance]
                if not is_leaf_cell(cell, directions):
                    if instance not in cone_cells:
                        cone_cells.add(instance)
                        stack.extend(bits[0] for p, bits in patched.netlist.instances[instance][1].items()
                                     if directions[cell][p] != "OUTPUT" and bits)
            if net in sources:
                continue
            sources[net] = source_of(net)
            if "new" in sources[net]:
                instance, _ = patched.driver[net]
                cell, pins = patched.netlist.instances[instance]
                if instance not in new_gates:
                    new_gates[instance] = {"cell": cell, "pins": {}}
                    order.append(instance)
                    for pin, bits in pins.items():
                        new_gates[instance]["pins"][pin] = bits[0] if bits else None
                        if directions[cell][pin] != "OUTPUT" and bits:
                            stack.append(bits[0])

    patch = {
        "changed": [{"endpoint": layout_name.get(point.rsplit("/", 1)[0], point.rsplit("/", 1)[0]) + "/" + point.rsplit("/", 1)[1]
                     if not point.startswith("port:") else point,
                     "source": sources[new_points[point]]} for point in changed],
        "gates": [{"name": name, "cell": new_gates[name]["cell"],
                   "pins": {pin: (None if net is None else
                                  (sources.get(net) if directions[new_gates[name]["cell"]][pin] != "OUTPUT"
                                   else {"new": net}))
                            for pin, net in new_gates[name]["pins"].items()}}
                  for name in order],
        "cone_cells": len(cone_cells),
    }

    # Released netlist with the patch, dead gates swept
    def net_of(source):
        if "const" in source:
            return f"const{source['const']}"
        if "port" in source:
            return source["port"]
        if "new" in source:
            return "eco_" + source["new"]
        pin = source["pin"]
        base, _, index = pin.partition("[")
        bits = released.netlist.instances[source["cell"]][1][base]
        return bits[0] if not index else bits[len(bits) - 1 - int(index.rstrip("]"))]

    hybrid = {name: (cell, {pin: list(bits) for pin, bits in pins.items()})
              for name, (cell, pins) in released.netlist.instances.items()}
    for gate in patch["gates"]:
        hybrid["eco_" + gate["name"]] = (gate["cell"], {pin: ([] if source is None else [net_of(source)])
                                                        for pin, source in gate["pins"].items()})
    for change in patch["changed"]:
        if change["endpoint"].startswith("port:"):
            raise SystemExit(f"eco_cones: a changed output port ({change['endpoint']}) is not handled")
        instance, pin = change["endpoint"].rsplit("/", 1)
        base, _, index = pin.partition("[")
        bits = hybrid[instance][1][base]
        bits[0 if not index else len(bits) - 1 - int(index.rstrip("]"))] = net_of(change["source"])

    swept = []
    while True:
        loaded = set(name for name, kind in released.netlist.ports.items() if kind == "output")
        for cell, pins in hybrid.values():
            for pin, bits in pins.items():
                if directions[cell][pin] != "OUTPUT":
                    loaded.update(bits)
        dead = [name for name, (cell, pins) in hybrid.items()
                if not is_leaf_cell(cell, directions) and not name.startswith("spare_")
                and not any(bit in loaded for pin, bits in pins.items()
                            if directions[cell][pin] == "OUTPUT" for bit in bits)]
        if not dead:
            break
        for name in dead:
            del hybrid[name]
            if not name.startswith("eco_"):
                swept.append(name)
    patch["swept"] = sorted(swept)
    write_netlist(arguments.hybrid, released.netlist, hybrid)

    with open(arguments.out, "w") as out:
        json.dump(patch, out, indent=1, sort_keys=True)

    units = {}
    for point in changed:
        unit = point.split(".")[0].replace("port:", "port ")
        units[unit] = units.get(unit, 0) + 1
    with open(arguments.report, "w") as report:
        report.write(f"endpoints              {len(new_points)}\n")
        report.write(f"changed endpoints      {len(changed)}\n")
        report.write(f"cone cells, patched    {len(cone_cells)}\n")
        report.write(f"new gates              {len(order)}\n")
        report.write(f"released gates swept   {len(swept)}\n")
        for unit, count in sorted(units.items()):
            report.write(f"changed in {unit:<12}{count}\n")
        for point in changed:
            report.write(f"changed {point}\n")
    print(open(arguments.report).read().split("changed u")[0].strip())


if __name__ == "__main__":
    sys.exit(main())
