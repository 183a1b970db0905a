#!/usr/bin/env python3
# ------------------------------------------------------------------------
# eco_cone.py
# Changed register cones of a resynthesized netlist
# ------------------------------------------------------------------------

import argparse
import hashlib
import os
import random
import re
import subprocess
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\d+\])?|\d+'[bhd][0-9a-fA-F]+|[(){},;.]")


# ------------------------------------------------------------------------
# Liberty cells
# ------------------------------------------------------------------------

def read_liberty(paths):
    """Returns {cell: (sequential, {pin: direction}, control pins, {pin: function})}."""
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
                    cells[cell] = [False, {}, set(), {}]
                    cell_depth = depth
                match = re.match(r"(?:pin|bus)\s*\(\s*\"?([^\"\)\s]+)\"?\s*\)", text)
                if match and cell:
                    pin = match.group(1)
                match = re.match(r"direction\s*:\s*\"?(\w+)", text)
                if match and cell and pin:
                    cells[cell][1][pin] = match.group(1)
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                if match and cell and pin:
                    cells[cell][3][pin] = match.group(1)
                if cell and pin and re.match(r"clock\s*:\s*\"?true", text):
                    cells[cell][2].add(pin)
                match = re.match(r"(clear|preset|clocked_on|enable)\s*:\s*\"([^\"]*)\"", text)
                if match and cell:
                    cells[cell][2].update(re.findall(r"[A-Za-z_]\w*", match.group(2)))
                if cell and re.match(r"(ff|latch|ff_bank|latch_bank|statetable|memory)\s*\(", text):
                    cells[cell][0] = True
                depth += text.count("{") - text.count("}")
                if cell is not None and depth <= cell_depth:
                    cell = None
                    pin = None
    return {name: tuple(value) for name, value in cells.items()}


# ------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------

def net_name(token):
    if token.startswith("\\"):
        return token[1:]
    return re.sub(r"\s+", "", token)


def read_netlist(text, top):
    """Returns the instances of top as {name: (master, {pin: [nets]})}.

    Bus pins are split into bits, as in A_ADDR[7], most significant first.
    """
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
                if len(nets) > 1:
                    for index, net in enumerate(nets):
                        pins[f"{pin}[{len(nets) - 1 - index}]"] = [net]
                else:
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
            for pin, nets in pins.items():
                if self.direction(master, pin) == "output":
                    for net in nets:
                        self.driver[net] = (name, pin)

    def direction(self, master, pin):
        if master not in self.cells:
            raise SystemExit(f"eco_cone: no Liberty for {master}")
        directions = self.cells[master][1]
        return directions.get(pin, directions.get(re.sub(r"\[\d+\]$", "", pin)))

    def is_logic(self, name):
        master = self.instances[name][0]
        return not self.cells[master][0]

    def inputs(self, name):
        master, pins = self.instances[name]
        return [(pin, nets[0]) for pin, nets in sorted(pins.items())
                if self.direction(master, pin) == "input" and nets]

    def outputs(self, name):
        master, pins = self.instances[name]
        return [(pin, nets[0]) for pin, nets in sorted(pins.items())
                if self.direction(master, pin) == "output" and nets]

    def sequential(self):
        return sorted(name for name in self.instances if not self.is_logic(name))

    def is_control(self, name, pin):
        return pin in self.cells[self.instances[name][0]][2]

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

    # ------------------------------------------------------------------
    # Values of a net under random patterns, drawn per leaf
    # ------------------------------------------------------------------

    def leaf(self, net):
        """The leaf behind net, as signature() names it, or None for logic."""
        if re.match(r"\d+'", net):
            return "const:" + ("1" if int(net.split("'")[1][1:], 16) else "0")
        if net not in self.driver:
            return "leaf:" + net
        name, pin = self.driver[net]
        if not self.is_logic(name):
            return f"leaf:{name}/{pin}"
        return None

    def value(self, net, memo):
        if net in memo:
            return memo[net]
        leaf = self.leaf(net)
        if leaf is None:
            name, pin = self.driver[net]
            master = self.instances[name][0]
            inputs = {input_pin: self.value(input_net, memo) for input_pin, input_net in self.inputs(name)}
            result = evaluator(self.cells[master][3], master, pin)(inputs)
        elif leaf.startswith("const:"):
            result = -1 if leaf.endswith("1") else 0
        else:
            result = random.Random(leaf).getrandbits(PATTERNS)
        memo[net] = result
        return result


# ------------------------------------------------------------------------
# Cell functions on random patterns
# ------------------------------------------------------------------------

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
EVALUATORS = {}


def evaluator(functions, master, pin):
    """A function of {input pin: value} for a Liberty function string."""
    if (master, pin) not in EVALUATORS:
        if pin not in functions:
            raise SystemExit(f"eco_cone: no function for {master}/{pin}")
        expression = functions[pin].replace("!", "~").replace("*", "&").replace("+", "|")
        expression = re.sub(r"\b1\b", "(-1)", expression)
        expression = re.sub(r"[A-Za-z_]\w*", lambda match: f"values[{match.group(0)!r}]", expression)
        EVALUATORS[(master, pin)] = eval("lambda values: " + expression)
    return EVALUATORS[(master, pin)]


# ------------------------------------------------------------------------
# Proof of cones that differ in structure only (yosys-abc)
# ------------------------------------------------------------------------

def write_blif(design, outputs, inputs, path):
    """Cones of the (output, net) pairs as BLIF, leaves as named inputs."""
    names = {}
    lines = []

    def node(net):
        if net in names:
            return names[net]
        leaf = design.leaf(net)
        if leaf is None:
            names[net] = f"n{len(names)}"
            name, pin = design.driver[net]
            master = design.instances[name][0]
            pins = design.inputs(name)
            fanins = [node(input_net) for _, input_net in pins]
            function = evaluator(design.cells[master][3], master, pin)
            lines.append(".names " + " ".join(fanins + [names[net]]))
            for row in range(1 << len(pins)):
                bits = {input_pin: (row >> index) & 1 for index, (input_pin, _) in enumerate(pins)}
                if function(bits) & 1:
                    lines.append("".join(str(bits[input_pin]) for input_pin, _ in pins) + " 1")
        elif leaf.startswith("const:"):
            names[net] = f"n{len(names)}"
            lines.append(f".names {names[net]}")
            if leaf.endswith("1"):
                lines.append("1")
        else:
            names[net] = inputs[leaf]
        return names[net]

    for output, net in outputs:
        lines.append(f".names {node(net)} {output}")
        lines.append("1 1")
    with open(path, "w") as out:
        out.write(".model cones\n")
        out.write(".inputs " + " ".join(inputs[leaf] for leaf in sorted(inputs)) + "\n")
        out.write(".outputs " + " ".join(output for output, _ in outputs) + "\n")
        out.write("\n".join(lines) + "\n.end\n")


def prove(new, old, pairs, folder):
    """Proves the cones of (new net, old net) pairs equal.

    Returns "equal", or "different" with the indices of the pairs that
    differ, or "undecided".
    """
    inputs = {}
    for design, index in ((new, 0), (old, 1)):
        stack = [pair[index] for pair in pairs]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            leaf = design.leaf(net)
            if leaf is None:
                name, _ = design.driver[net]
                stack.extend(input_net for _, input_net in design.inputs(name))
            elif not leaf.startswith("const:"):
                inputs.setdefault(leaf, None)
    for number, leaf in enumerate(sorted(inputs)):
        inputs[leaf] = f"i{number}"
    outputs = [f"o{number}" for number in range(len(pairs))]
    new_blif = os.path.join(folder, "prove_new.blif")
    old_blif = os.path.join(folder, "prove_old.blif")
    write_blif(new, list(zip(outputs, [pair[0] for pair in pairs])), inputs, new_blif)
    write_blif(old, list(zip(outputs, [pair[1] for pair in pairs])), inputs, old_blif)
    result = subprocess.run(["yosys-abc", "-c", f"cec -T 600 -C 1000000 {old_blif} {new_blif}"],
                            capture_output=True, text=True)
    with open(os.path.join(folder, "prove.log"), "a") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode == 0 and "Networks are equivalent" in result.stdout:
        return "equal", []
    failed = re.search(r"Verification failed for at least \d+ outputs:((?:\s+o\d+)+)", result.stdout)
    if result.returncode == 0 and "NOT EQUIVALENT" in result.stdout and failed:
        return "different", [int(output[1:]) for output in failed.group(1).split()]
    return "undecided", []


# ------------------------------------------------------------------------
# Comparison of the two syntheses
# ------------------------------------------------------------------------

def data_pins(design, name):
    master = design.instances[name][0]
    return [pin for pin, direction in design.cells[master][1].items()
            if direction == "input" and pin not in design.cells[master][2]]


def vector(name, pin):
    """The RTL vector of a register bit and pin: (u_fir.out_data, D)."""
    return (re.sub(r"\[\d+\]$", "", name.split("$")[0]), re.sub(r"\[\d+\]$", "", pin))


def compare(new, old, folder):
    """Changed (register, pin) pairs, added and removed registers, and faults.

    Cones of equal structure are equal. Others are simulated on random leaf
    values. A cone changes where its values differ, or where another bit of
    its vector changes and its own structure differs, so that logic shared
    along a vector (a carry or a saturation) is taken whole. The rest must
    be proven equal, since a resynthesis maps unchanged logic anew.
    """
    signatures = ({}, {})
    values = ({}, {})
    old_sequential = set(old.sequential())
    new_sequential = new.sequential()
    added = [name for name in new_sequential if name not in old_sequential]
    faults = []
    differing = []
    for name in new_sequential:
        if name in added:
            continue
        master = new.instances[name][0]
        if master != old.instances[name][0]:
            faults.append(f"{name} is {old.instances[name][0]} in the frozen synthesis and {master} now")
            continue
        new_inputs = dict(new.inputs(name))
        old_inputs = dict(old.inputs(name))
        for pin in sorted(set(new_inputs) | set(old_inputs)):
            if pin not in new_inputs or pin not in old_inputs:
                faults.append(f"{pin} of {name} is connected in one synthesis only")
                continue
            new_net = new_inputs[pin]
            old_net = old_inputs[pin]
            if new.signature(new_net, signatures[0]) != old.signature(old_net, signatures[1]):
                function = (new.value(new_net, values[0]) ^ old.value(old_net, values[1])) & MASK
                differing.append((name, pin, new_net, old_net, bool(function)))

    # A failed proof names the cones that differ. They count as changed in
    # function, which may draw in their vectors, and the rest is proven again.
    log = os.path.join(folder, "prove.log")
    if os.path.exists(log):
        os.remove(log)
    while True:
        vectors = {vector(name, pin) for name, pin, _, _, function in differing if function}
        changed = []
        unproven = []
        for index, (name, pin, _, _, function) in enumerate(differing):
            if function or vector(name, pin) in vectors:
                changed.append((name, pin))
            else:
                unproven.append(index)
        if not unproven:
            break
        status, failed = prove(new, old, [differing[index][2:4] for index in unproven], folder)
        if status == "equal":
            break
        if status == "undecided" or not failed:
            faults.append(f"{len(unproven)} cones of new structure are neither proven equal nor different "
                          f"(see {log})")
            break
        for number in failed:
            differing[unproven[number]] = differing[unproven[number]][:4] + (True,)
    for name, pin in changed:
        if new.is_control(name, pin):
            faults.append(f"{pin} of {name} has a new clock or reset source")
    changed = [(name, pin) for name, pin in changed if not new.is_control(name, pin)]
    functional = [(name, pin) for name, pin, _, _, function in differing if function]
    removed = sorted(old_sequential - set(new_sequential))

    # Every output comes from a register, and the stage rewires only
    # register and macro pins, so a port whose cone changed is a fault.
    ports = []
    if new.ports != old.ports:
        faults.append("the two syntheses have different ports")
    else:
        for port, direction in sorted(new.ports.items()):
            if direction == "input" or new.signature(port, signatures[0]) == old.signature(port, signatures[1]):
                continue
            if (new.value(port, values[0]) ^ old.value(port, values[1])) & MASK:
                faults.append(f"output {port} has a changed cone")
            else:
                ports.append(port)
    if ports and prove(new, old, [(port, port) for port in ports], folder)[0] != "equal":
        faults.append(f"{len(ports)} outputs of new structure are not proven equal (see {log})")
    figures = {"compared": len(old_sequential & set(new_sequential)), "functional": functional,
               "proven": len(differing) - len(changed)}
    return changed, added, removed, faults, figures


def control_key(design, name, memo):
    return tuple((pin, design.signature(net, memo)) for pin, net in design.inputs(name)
                 if design.is_control(name, pin))


# ------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------

def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description="Changed register cones of a resynthesized netlist")
    parser.add_argument("--new", required=True, help="resynthesized netlist")
    parser.add_argument("--old", required=True, help="netlist of the frozen synthesis")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("-o", "--output", required=True, help="Tcl list of the ECO")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    new = Design(arguments.new, arguments.top, cells)
    old = Design(arguments.old, arguments.top, cells)

    folder = os.path.dirname(os.path.abspath(arguments.output))
    changed, added, removed, faults, figures = compare(new, old, folder)
    compared = figures["compared"]
    if faults:
        for fault in faults:
            print(f"eco_cone: {fault}", file=sys.stderr)
        raise SystemExit(f"eco_cone: {len(faults)} changes that the stage does not carry")
    if not changed and not added:
        raise SystemExit("eco_cone: the two syntheses have the same register cones")
    changed_registers = sorted({name for name, _ in changed})

    # Added registers take clock and reset from a register that shares
    # their sources in the new synthesis.
    memo = {}
    groups = {}
    for name in new.sequential():
        if name not in added and name not in removed:
            groups.setdefault(control_key(new, name, memo), []).append(name)
    peer_keys = []
    added_controls = []
    for name in added:
        key = control_key(new, name, memo)
        if key not in peer_keys:
            peer_keys.append(key)
        added_controls.append((name, [pin for pin, _ in key], peer_keys.index(key)))

    # New cones and their leaves
    cone_cells = set()
    leaves = {}
    for name, pin in changed:
        new.cone(new.instances[name][1][pin][0], cone_cells, leaves)
    for name in added:
        for pin in data_pins(new, name):
            if new.instances[name][1].get(pin):
                new.cone(new.instances[name][1][pin][0], cone_cells, leaves)
    old_cells = set()
    old_leaves = {}
    for name, pin in changed:
        old.cone(old.instances[name][1][pin][0], old_cells, old_leaves)

    internal = {}
    for name in sorted(cone_cells) + added:
        for _, net in new.outputs(name):
            internal[net] = f"{arguments.prefix}net_{len(internal)}"
    leaves = {net: leaf for net, leaf in leaves.items() if net not in internal}

    with open(arguments.output, "w") as out:
        out.write("# Generated by flow/eco/eco_cone.py, do not edit\n\n")
        out.write(f"set eco_changed_registers {len(changed_registers)}\n")
        out.write(f"set eco_unchanged_registers {compared - len(changed_registers)}\n")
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
        for name, pin in changed:
            net = new.instances[name][1][pin][0]
            out.write(f"    {{{tcl_word(name)} {pin} {tcl_word(internal.get(net, net))}}}\n")
        out.write("}\n\n")

        out.write("# Clock and reset pins of the added registers, and their peer group\n")
        out.write("set eco_added_controls {\n")
        for name, pins, group in added_controls:
            out.write(f"    {{{tcl_word(name)} {{{' '.join(pins)}}} {group}}}\n")
        out.write("}\n\n")

        out.write("# Peer groups: registers on the same clock and reset sources\n")
        out.write("set eco_peer_groups {\n")
        for key in peer_keys:
            out.write("    {\n")
            for name in groups.get(key, []):
                out.write(f"        {tcl_word(name)}\n")
            out.write("    }\n")
        out.write("}\n\n")

        out.write("# Registers that only the frozen synthesis has, left in place\n")
        out.write("set eco_removed_registers {\n")
        for name in removed:
            out.write(f"    {tcl_word(name)}\n")
        out.write("}\n")

    print(f"registers compared  {compared}")
    print(f"registers changed   {len(changed_registers)}")
    print(f"registers added     {len(added)}")
    print(f"registers removed   {len(removed)}")
    print(f"function changed    {len(figures['functional'])}  (the others lie on the same vectors)")
    print(f"proven equal        {figures['proven']}  (new structure, same function)")
    for name in added:
        print(f"  added     {name}")
    for name, pin in changed:
        if len(data_pins(new, name)) > 1:
            print(f"  changed   {name} {pin}")
        else:
            print(f"  changed   {name}")
    for name in removed:
        print(f"  removed   {name}")
    print(f"new cone cells      {len(cone_cells)}")
    print(f"new cone inputs     {len(leaves)}")
    print(f"old cone cells      {len(old_cells)}  (frozen synthesis)")
    print(f"new cone nets       {len(internal)}")
    for name, _, group in added_controls:
        print(f"clock and reset of  {name} from {len(groups.get(peer_keys[group], []))} peers")
    for name, pin in figures["functional"]:
        print(f"function changed in {name} {pin}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
