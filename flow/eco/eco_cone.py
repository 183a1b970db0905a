#!/usr/bin/env python3
# ------------------------------------------------------------------------
# eco_cone.py
# Changed register cones of a resynthesized netlist
# ------------------------------------------------------------------------

import argparse
import fnmatch
import hashlib
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\d+\])?|\d+'[bhd][0-9a-fA-F]+|[(){},;.]")


# ------------------------------------------------------------------------
# Liberty pin directions
# ------------------------------------------------------------------------

def read_liberty(paths):
    """Returns {cell: (sequential, {pin: direction})}."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = None
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\"\)\s]+)\"?\s*\)", text)
                if match:
                    cell = match.group(1)
                    cells[cell] = [False, {}]
                    cell_depth = depth
                match = re.match(r"pin\s*\(\s*\"?([^\"\)\s]+)\"?\s*\)", text)
                if match and cell:
                    pin = match.group(1)
                match = re.match(r"direction\s*:\s*\"?(\w+)", text)
                if match and cell and pin:
                    cells[cell][1][pin] = match.group(1)
                if cell and re.match(r"(ff|latch|ff_bank|latch_bank|statetable|memory)\s*\(", text):
                    cells[cell][0] = True
                depth += text.count("{") - text.count("}")
                if cell is not None and depth <= cell_depth:
                    cell = None
                    pin = None
    return {name: (value[0], value[1]) for name, value in cells.items()}


# ------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------

def net_name(token):
    if token.startswith("\\"):
        return token[1:]
    return re.sub(r"\s+", "", token)


def read_netlist(text, top):
    """Returns the instances of top as {name: (master, {pin: [nets]})}."""
    tokens = TOKEN.findall(text)
    instances = {}
    position = 0
    inside = False
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            inside = tokens[position + 1] == top
            while tokens[position] != ";":
                position += 1
            position += 1
            continue
        if not inside:
            position += 1
            continue
        if token == "endmodule":
            break
        # declarations; port bits come from bus_ports
        if token in ("input", "output", "inout", "wire"):
            while tokens[position] != ";":
                position += 1
            position += 1
            continue
        if token == "assign":
            raise SystemExit("eco_cone: assign statements are not handled")
        # cell instance: MASTER NAME ( .PIN(expr), ... );
        master = token
        name = net_name(tokens[position + 1])
        position += 3
        pins = {}
        while tokens[position] != ";":
            if tokens[position] == ".":
                pin = tokens[position + 1]
                position += 3
                nets = []
                while tokens[position] != ")":
                    if tokens[position] not in ("{", "}", ","):
                        nets.append(net_name(tokens[position]))
                    position += 1
                pins[pin] = nets
            position += 1
        instances[name] = (master, pins)
        position += 1
    return instances


def bus_ports(text):
    """Port bit names, as the netlist refers to them (out_data[3])."""
    bits = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if msb:
                for index in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    bits[f"{name}[{index}]"] = direction
            else:
                bits[name] = direction
    return bits


class Design:
    def __init__(self, path, top, cells):
        text = open(path).read()
        self.instances = read_netlist(text, top)
        self.ports = bus_ports(text)
        self.cells = cells
        self.driver = {}
        for name, (master, pins) in self.instances.items():
            directions = self.directions(master)
            for pin, nets in pins.items():
                if directions.get(pin) == "output":
                    for net in nets:
                        self.driver[net] = (name, pin)

    def directions(self, master):
        if master not in self.cells:
            raise SystemExit(f"eco_cone: no Liberty for {master}")
        return self.cells[master][1]

    def is_logic(self, name):
        master = self.instances[name][0]
        return not self.cells[master][0]

    def inputs(self, name):
        master, pins = self.instances[name]
        directions = self.directions(master)
        return [(pin, nets[0]) for pin, nets in sorted(pins.items())
                if directions.get(pin) == "input" and nets]

    def outputs(self, name):
        master, pins = self.instances[name]
        directions = self.directions(master)
        return [(pin, nets[0]) for pin, nets in sorted(pins.items())
                if directions.get(pin) == "output" and nets]

    # ------------------------------------------------------------------
    # Cone of a net, back to registers, macros and ports
    # ------------------------------------------------------------------

    def cone(self, net, cells, leaves):
        stack = [net]
        while stack:
            net = stack.pop()
            if re.match(r"\d+'", net):
                leaves.setdefault(net, ("const", net, None))
                continue
            if net not in self.driver:
                if self.ports.get(net) == "input":
                    leaves.setdefault(net, ("port", net, None))
                    continue
                raise SystemExit(f"eco_cone: net {net} has no driver")
            name, pin = self.driver[net]
            if not self.is_logic(name):
                leaves.setdefault(net, ("pin", name, pin))
                continue
            if name in cells:
                continue
            cells.add(name)
            stack.extend(input_net for _, input_net in self.inputs(name))

    def signature(self, net, memo):
        """A hash of the logic behind net, with leaves named by their source."""
        if net in memo:
            return memo[net]
        memo[net] = "loop"
        if re.match(r"\d+'", net) or net not in self.driver:
            text = "leaf:" + net
        else:
            name, pin = self.driver[net]
            if not self.is_logic(name):
                text = f"leaf:{name}/{pin}"
            else:
                master = self.instances[name][0]
                parts = [f"{input_pin}={self.signature(input_net, memo)}"
                         for input_pin, input_net in self.inputs(name)]
                text = f"{master}.{pin}(" + ",".join(parts) + ")"
        memo[net] = hashlib.sha1(text.encode()).hexdigest()
        return memo[net]


# ------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------

def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="resynthesized netlist")
    parser.add_argument("--old", required=True, help="netlist of the frozen synthesis")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True,
                        help="register name patterns whose cones may have changed")
    parser.add_argument("--pin", default="D", help="data pin of the registers")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("-o", "--output", required=True, help="Tcl list of the ECO")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    new = Design(arguments.new, arguments.top, cells)
    old = Design(arguments.old, arguments.top, cells)

    # Registers whose data cone differs between the two syntheses
    candidates = sorted(name for name in new.instances
                        if any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.registers))
    if not candidates:
        raise SystemExit("eco_cone: no register matches " + " ".join(arguments.registers))
    changed = []
    unchanged = []
    added = []
    new_memo = {}
    old_memo = {}
    for name in candidates:
        if name not in old.instances:
            added.append(name)
            continue
        new_net = new.instances[name][1][arguments.pin][0]
        old_net = old.instances[name][1][arguments.pin][0]
        if new.signature(new_net, new_memo) == old.signature(old_net, old_memo):
            unchanged.append(name)
        else:
            changed.append(name)

    # New cones and their leaves
    cone_cells = set()
    leaves = {}
    for name in changed + added:
        new.cone(new.instances[name][1][arguments.pin][0], cone_cells, leaves)
    old_cells = set()
    old_leaves = {}
    for name in changed:
        old.cone(old.instances[name][1][arguments.pin][0], old_cells, old_leaves)

    internal = {}
    for name in sorted(cone_cells) + added:
        for _, net in new.outputs(name):
            internal[net] = f"{arguments.prefix}net_{len(internal)}"
    leaves = {net: leaf for net, leaf in leaves.items() if net not in internal}

    with open(arguments.output, "w") as out:
        out.write("# Generated by flow/eco/eco_cone.py, do not edit\n\n")
        out.write(f"set eco_changed_registers {len(changed)}\n")
        out.write(f"set eco_unchanged_registers {len(unchanged)}\n")
        out.write(f"set eco_cell_count {len(cone_cells) + len(added)}\n")
        out.write(f"set eco_old_cone_cells {len(old_cells)}\n\n")

        out.write("# Registers, latches and macros, which a sweep keeps\n")
        sequential = sorted(name for name, value in cells.items() if value[0])
        out.write("set eco_sequential_masters {\n")
        for index in range(0, len(sequential), 4):
            out.write("    " + " ".join(sequential[index:index + 4]) + "\n")
        out.write("}\n\n")

        out.write("# Cone inputs: net, source kind, instance or port, pin\n")
        out.write("set eco_leaves {\n")
        for net, (kind, source, pin) in sorted(leaves.items()):
            out.write(f"    {{{tcl_word(net)} {kind} {tcl_word(source)} {pin or '-'}}}\n")
        out.write("}\n\n")

        out.write("# Cells: name, master, pin and net pairs\n")
        out.write("set eco_cells {\n")
        for name in sorted(cone_cells):
            master, pins = new.instances[name]
            pairs = []
            for pin, nets in sorted(pins.items()):
                if not nets:
                    continue
                net = nets[0]
                pairs.append(f"{pin} {tcl_word(internal.get(net, net))}")
            out.write(f"    {{{tcl_word(arguments.prefix + name.strip('_'))} {master} {{{' '.join(pairs)}}}}}\n")
        out.write("}\n\n")

        out.write("# Added registers: name, master, pin and net pairs of the cone\n")
        out.write("set eco_added_registers {\n")
        for name in added:
            master, pins = new.instances[name]
            pairs = []
            for pin, nets in sorted(pins.items()):
                if nets and nets[0] in internal:
                    pairs.append(f"{pin} {tcl_word(internal[nets[0]])}")
            out.write(f"    {{{tcl_word(name)} {master} {{{' '.join(pairs)}}}}}\n")
        out.write("}\n\n")

        out.write("# Changed registers: name, data pin, new net\n")
        out.write("set eco_registers {\n")
        for name in changed:
            net = new.instances[name][1][arguments.pin][0]
            out.write(f"    {{{tcl_word(name)} {arguments.pin} {tcl_word(internal.get(net, net))}}}\n")
        out.write("}\n")

    print(f"registers matched   {len(candidates)}")
    print(f"registers changed   {len(changed)}")
    print(f"registers added     {len(added)}")
    for name in added:
        print(f"  added     {name}")
    for name in changed:
        print(f"  changed   {name}")
    for name in unchanged:
        print(f"  unchanged {name}")
    print(f"new cone cells      {len(cone_cells)}")
    print(f"new cone inputs     {len(leaves)}")
    print(f"old cone cells      {len(old_cells)}  (frozen synthesis)")
    print(f"new cone nets       {len(internal)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
