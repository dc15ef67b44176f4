#!/usr/bin/env python3
"""Write the netlist edits that carry a resynthesized design's changed logic into a routed database."""

import argparse
import re
import sys
from collections import defaultdict

# NETLIST
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
PORT = re.compile(r"^\s*(input|output)\s+(\[[^\]]*\]\s*)?([^;]+);", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC|fakeram)")
BUFFERS = ("BUF", "HB1", "HB2", "HB3", "HB4")
TIES = {"TIEHI": 1, "TIELO": 0}
CONSTANTS = {"1'b0": 0, "1'h0": 0, "1'b1": 1, "1'h1": 1}
POINT_PINS = {"data": "D", "enable": "ENA"}
COMMUTING = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR)\d+$|^(A|O)(AI|OI|O|A)\d+$|^MAJ")


def read_outputs(lef_paths):
    outputs = defaultdict(set)
    for path in lef_paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
    return outputs


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def function_of(master):
    return re.sub(r"x\d+(p\d+)?$", "", master.split("_ASAP7")[0])


class Netlist:
    def __init__(self, path, outputs):
        with open(path) as stream:
            text = stream.read()
        self.cells = {}
        self.driver = {}
        self.ports_in = set()
        self.ports_out = set()
        for kind, width, names in PORT.findall(text):
            for name in names.split(","):
                name = plain(name)
                bits = [name]
                if width:
                    high, low = (int(value) for value in width.strip()[1:-1].split(":"))
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                (self.ports_in if kind == "input" else self.ports_out).update(bits)
        for master, instance, body in STATEMENT.findall(text):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {}
            for pin, net in CONNECTION.findall(body):
                net = net.strip()
                if net.startswith("{"):
                    bits = [plain(bit) for bit in net[1:-1].split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                elif net:
                    pins[pin] = plain(net)
            names = outputs.get(master, ())
            out = [pin for pin in pins if pin in names or pin.split("[")[0] in names]
            self.cells[plain(instance)] = (master, pins, out)
            for pin in out:
                self.driver[pins[pin]] = (plain(instance), pin)
        self.alias = {plain(left): plain(right) for left, right in ASSIGN.findall(text)}

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def sequential(self, instance):
        return bool(SEQUENTIAL.match(self.cells[instance][0]))


# STRUCTURAL KEYS
# A net's key is its function over registers, ports and constants, with drive strength and threshold
# dropped, buffers transparent, and the inputs of commuting gates sorted.
class Keys:
    def __init__(self):
        self.table = {}

    def __call__(self, item):
        return self.table.setdefault(item, len(self.table))


def net_keys(netlist, key):
    keys = {}
    for port in netlist.ports_in:
        keys[port] = key(("port", port))
    for constant, value in CONSTANTS.items():
        keys[constant] = key(("const", value))
    waiting = defaultdict(list)
    missing = {}
    ready = []
    for instance, (master, pins, out) in netlist.cells.items():
        base = function_of(master)
        if netlist.sequential(instance):
            for pin in out:
                keys[pins[pin]] = key(("reg", instance, pin))
            continue
        if base in TIES:
            for pin in out:
                keys[pins[pin]] = key(("const", TIES[base]))
            continue
        inputs = {netlist.resolve(net) for pin, net in pins.items() if pin not in out}
        missing[instance] = len(inputs)
        for net in inputs:
            waiting[net].append(instance)
    # Nets that no cell drives.
    for instance, count in list(missing.items()):
        for pin, net in netlist.cells[instance][1].items():
            net = netlist.resolve(net)
            if pin not in netlist.cells[instance][2] and net not in keys and net not in netlist.driver:
                keys[net] = key(("undriven", net))
    done = set()

    def release(net):
        for instance in waiting.pop(net, ()):
            missing[instance] -= 1
            if missing[instance] == 0:
                ready.append(instance)

    for net in list(keys):
        release(net)
    for instance, count in missing.items():
        if count == 0 and instance not in ready:
            ready.append(instance)
    while ready:
        instance = ready.pop()
        if instance in done:
            continue
        done.add(instance)
        master, pins, out = netlist.cells[instance]
        base = function_of(master)
        inputs = [(pin, keys[netlist.resolve(net)]) for pin, net in sorted(pins.items()) if pin not in out]
        for pin in out:
            if base in BUFFERS:
                value = inputs[0][1]
            elif COMMUTING.match(base):
                groups = defaultdict(list)
                for name, item in inputs:
                    groups[re.sub(r"\d+$", "", name)].append(item)
                value = key((base, pin, tuple(sorted(tuple(sorted(group)) for group in groups.values()))))
            else:
                value = key((base, pin, tuple(inputs)))
            keys[pins[pin]] = value
            release(pins[pin])
    unresolved = [instance for instance, count in missing.items() if instance not in done]
    if unresolved:
        sys.exit(f"eco_patch: {len(unresolved)} gates sit on combinational loops, such as {unresolved[0]}")
    return keys


def endpoints(netlist):
    points = {}
    for instance, (master, pins, out) in netlist.cells.items():
        if netlist.sequential(instance):
            for pin, net in pins.items():
                if pin not in out:
                    points[(instance, pin)] = netlist.resolve(net)
    for port in netlist.ports_out:
        points[("", port)] = netlist.resolve(port)
    return points


# EDITS
def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist the database was built from")
    parser.add_argument("--new", required=True, help="resynthesized netlist")
    parser.add_argument("--routed", required=True, help="routed netlist of the database, for its cell names")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--points", required=True, help="register pins and outputs that differ, one a line")
    parser.add_argument("--patched", required=True, help="the old netlist with the edits, to be proved")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--reuse", choices=["registers", "gates"], default="registers",
                        help="old logic that the copied cones may connect to")
    parser.add_argument("--edits", required=True, help="Tcl edit list to write")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    # Repair and buffer removal took some synthesized gates out of the layout. Logic behind them is
    # copied from the new netlist.
    with open(options.routed) as stream:
        in_layout = {plain(name) for _, name, _ in STATEMENT.findall(stream.read())}
    outputs = read_outputs(options.lef)
    old = Netlist(options.old, outputs)
    new = Netlist(options.new, outputs)
    key = Keys()
    old_keys = net_keys(old, key)
    new_keys = net_keys(new, key)
    old_points = endpoints(old)
    new_points = endpoints(new)

    if set(old_points) != set(new_points):
        only_old = sorted(set(old_points) - set(new_points))[:5]
        only_new = sorted(set(new_points) - set(old_points))[:5]
        sys.exit(f"eco_patch: the register and macro pins differ, old only {only_old}, new only {only_new}")
    # Only pins that the proof found to differ are copied. Synthesis restructures logic that did not
    # change, so a structural difference alone says nothing.
    changed = set()
    with open(options.points) as stream:
        for line in stream:
            if not line.strip():
                continue
            name, kind = line.strip().rsplit(":", 1)
            if kind == "port":
                point = ("", name)
            elif kind in POINT_PINS:
                point = (name, POINT_PINS[kind])
            else:
                sys.exit(f"eco_patch: unknown kind of point {line.strip()}")
            if point not in new_points:
                sys.exit(f"eco_patch: {line.strip()} is no register pin or output of the new netlist")
            changed.add(point)
            # The checker takes a clock gate's enable into the data of the registers behind it, so
            # the enables on the clock path are points too.
            clock = new.cells[point[0]][1].get("CLK") if point[0] else None
            while clock and clock in new.driver:
                gate, _ = new.driver[clock]
                master, pins, out = new.cells[gate]
                if master.startswith("ICG"):
                    changed.add((gate, "ENA"))
                elif function_of(master) not in BUFFERS and not master.startswith("INV"):
                    break
                clock = pins.get("CLK", pins.get("A"))
    # A pin whose logic the old netlist already has, gate for gate, needs no edit.
    changed = sorted(point for point in changed if new_keys[new_points[point]] != old_keys[old_points[point]])

    # Old drivers of each key, gates ahead of buffers, so that the database's own copy is found first.
    old_drivers = defaultdict(list)
    for net, value in old_keys.items():
        source = old.driver.get(net)
        if source:
            master = old.cells[source[0]][0]
            rank = 1 if function_of(master) in BUFFERS else 0
            old_drivers[value].append((rank, source))
        elif net in old.ports_in:
            old_drivers[value].append((0, ("", net)))
    for value in old_drivers:
        old_drivers[value].sort()

    # New gates: the fan-in of every changed pin back to logic the old netlist already has.
    new_cells = {}
    new_nets = {}
    reused = {}
    constants = set()

    def source_of(net):
        net = new.resolve(net)
        value = new_keys[net]
        if net in CONSTANTS:
            constants.add(CONSTANTS[net])
            return ("const", CONSTANTS[net])
        present = [source for _, source in old_drivers.get(value, ()) if source[0] in in_layout or source[0] == ""]
        # Old gates are reused only at the registers, ports and macros. Deeper down they can carry a
        # large load that the new cone's path was not synthesized for.
        driver = new.driver.get(net)
        if options.reuse == "registers" and driver and not new.sequential(driver[0]):
            present = []
        if present:
            reused[value] = present
            return ("old", value)
        instance, pin = new.driver[net]
        master, pins, out = new.cells[instance]
        if function_of(master) in TIES:
            constants.add(TIES[function_of(master)])
            return ("const", TIES[function_of(master)])
        if function_of(master) in BUFFERS:
            return source_of(pins[[p for p in pins if p not in out][0]])
        return ("new", net)

    stack = [new_points[point] for point in changed]
    while stack:
        net = stack.pop()
        kind, item = source_of(net)
        if kind != "new" or item in new_nets:
            continue
        instance, pin = new.driver[item]
        master, pins, out = new.cells[instance]
        name = f"{options.prefix}_cell_{len(new_cells)}"
        new_cells[instance] = name
        for out_pin in out:
            new_nets[new.resolve(pins[out_pin])] = f"{options.prefix}_net_{len(new_nets)}"
        for in_pin, in_net in pins.items():
            if in_pin not in out:
                stack.append(in_net)

    def reference(net):
        kind, item = source_of(net)
        if kind == "const":
            return f"const {item}"
        if kind == "old":
            return "old " + tcl_word(" ".join(tcl_word(f"{tcl_word(instance)} {pin}") for instance, pin in reused[item]))
        return f"new {new_nets[item]}"

    with open(options.edits, "w") as edits:
        edits.write("# Generated by scripts/eco_patch.py from the 1.0 and the resynthesized netlist.\n")
        for instance, name in new_cells.items():
            master, pins, out = new.cells[instance]
            connections = []
            for pin, net in sorted(pins.items()):
                target = f"new {new_nets[new.resolve(net)]}" if pin in out else reference(net)
                connections.append(tcl_word(f"{pin} {target}"))
            edits.write(f"eco_cell {name} {master} {tcl_word(instance)} {tcl_word(' '.join(connections))}\n")
        for instance, pin in changed:
            edits.write(f"eco_connect {tcl_word(instance)} {pin} {reference(new_points[(instance, pin)])}\n")

    # PATCHED NETLIST
    # The old netlist with the new gates, the changed pins moved to them and the gates swept that then
    # drive nothing. The proof of it against the new netlist shows what the edits leave out.
    def old_net(net):
        kind, item = source_of(net)
        if kind == "const":
            return f"1'b{item}"
        if kind == "new":
            return new_nets[item]
        instance, pin = reused[item][0]
        return pin if instance == "" else old.cells[instance][1][pin]

    rewired = {}
    for instance, pin in changed:
        if instance:
            rewired.setdefault(instance, {})[pin] = old_net(new_points[(instance, pin)])
    loads = defaultdict(int)
    for instance, (master, pins, out) in old.cells.items():
        for pin, net in pins.items():
            if pin not in out and pin not in rewired.get(instance, {}):
                loads[old.resolve(net)] += 1
    added_loads = defaultdict(int)
    for instance in new_cells:
        master, pins, out = new.cells[instance]
        for pin, net in pins.items():
            if pin not in out:
                added_loads[old_net(net)] += 1
    for instance, pins in rewired.items():
        for net in pins.values():
            added_loads[net] += 1
    kept_nets = set(old.ports_out) | {old.resolve(port) for port in old.ports_out}
    removed = []
    work = [old.resolve(old.cells[instance][1][pin]) for instance, pin in changed if instance]
    while work:
        net = work.pop()
        if loads[net] or added_loads[net] or net in kept_nets or net not in old.driver:
            continue
        instance, pin = old.driver[net]
        master, pins, out = old.cells[instance]
        if old.sequential(instance) or instance in removed:
            continue
        if any(loads[old.resolve(pins[other])] or added_loads[pins[other]] for other in out):
            continue
        removed.append(instance)
        for in_pin, in_net in pins.items():
            if in_pin not in out:
                loads[old.resolve(in_net)] -= 1
                work.append(old.resolve(in_net))

    with open(options.old) as stream:
        text = stream.read()
    removed_set = set(removed)
    # New wires are declared ahead of every use, with the old ones.
    declarations = re.search(r"^\s*wire\s", text, re.M).start()
    pieces = [text[:declarations]] + [f"  wire {net};\n" for net in new_nets.values()]
    position = declarations
    for match in STATEMENT.finditer(text):
        master, instance, body = match.groups()
        instance = plain(instance)
        if instance in removed_set:
            pieces.append(text[position:match.start()])
            position = match.end()
        elif instance in rewired:
            statement = match.group(0)
            for pin, net in rewired[instance].items():
                statement, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", statement)
                if count != 1:
                    sys.exit(f"eco_patch: pin {pin} of {instance} not found once")
            pieces.append(text[position:match.start()] + statement)
            position = match.end()
    ending = text.rindex("endmodule")
    pieces.append(text[position:ending])
    for instance, name in new_cells.items():
        master, pins, out = new.cells[instance]
        connections = ", ".join(f".{pin}({new_nets[new.resolve(net)] if pin in out else old_net(net)})"
                                for pin, net in sorted(pins.items()))
        pieces.append(f"  {master} {name} ({connections});\n")
    pieces.append(text[ending:])
    with open(options.patched, "w") as stream:
        stream.write("".join(pieces))

    with open(options.report, "w") as report:
        report.write(f"endpoints {len(new_points)}\nchanged endpoints {len(changed)}\n")
        report.write(f"new cells {len(new_cells)}\nnew nets {len(new_nets)}\n")
        report.write(f"old signals reused {len(reused)}\nconstants {sorted(constants)}\n")
        report.write(f"old cells removed {len(removed)}\n")
        for instance in removed:
            report.write(f"removed {instance} {old.cells[instance][0]}\n")
        for instance, pin in changed:
            report.write(f"changed {instance}/{pin}\n")
        for instance, name in new_cells.items():
            report.write(f"cell {name} {new.cells[instance][0]} from {instance}\n")
    print(f"eco_patch: {len(changed)} changed pins, {len(new_cells)} new cells, {len(removed)} old cells removed, "
          f"{len(reused)} old signals reused")
    return 0


if __name__ == "__main__":
    sys.exit(main())
