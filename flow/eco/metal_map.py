#!/usr/bin/env python3
# ------------------------------------------------------------------------
# metal_map.py
# Metal-only change mapped onto the spare cells
# ------------------------------------------------------------------------

import argparse
import math
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.setrecursionlimit(200000)
import eco_cone  # noqa: E402

# Rare decodes (a 7-bit address, a write strobe and a sticky bit) need
# thousands of hits before a wrong support is ruled out, so the patterns
# are many and drawn at three densities.
eco_cone.PATTERNS = 32768
eco_cone.MASK = (1 << eco_cone.PATTERNS) - 1
PATTERNS = eco_cone.PATTERNS
MASK = eco_cone.MASK
MAX_SUPPORT = 7
MAX_ROUNDS = 12
BUFFER = "sg13g2_buf_4"

# Spare kinds as the mapper may use them, with their genlib formulas
GENLIB = {
    "sg13g2_inv_1":   (1, "!A"),
    "sg13g2_nand2_1": (2, "!(A*B)"),
    "sg13g2_nor2_1":  (2, "!(A+B)"),
    "sg13g2_xor2_1":  (4, "A*!B+!A*B"),
    "sg13g2_xnor2_1": (4, "A*B+!A*!B"),
    "sg13g2_mux2_1":  (4, "A0*!S+A1*S"),
    "sg13g2_a21oi_1": (3, "!(A1*A2+B1)"),
    "sg13g2_o21ai_1": (3, "!((A1+A2)*B1)"),
    "sg13g2_buf_4":   (3, "A"),
}


def stop(message):
    raise SystemExit(f"metal_map: {message}")


class NoSpare(Exception):
    """No free spare of a kind within reach: the logic is mapped again
    without that kind."""


# ------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------

COUNTER_PATTERNS = 256
leaf_index = {}
equals = {}
counterexamples = []


def add_counterexample(values):
    """Patterns around a failed proof's input values: its leaves as the
    proof found them, a few flipped, and every other leaf random."""
    global PATTERNS, MASK
    counterexamples.append(values)
    PATTERNS = eco_cone.PATTERNS + COUNTER_PATTERNS * len(counterexamples)
    MASK = (1 << PATTERNS) - 1


def leaf_value(leaf):
    draw = random.Random(leaf)
    quarter = eco_cone.PATTERNS // 4
    even = draw.getrandbits(2 * quarter)
    sparse = draw.getrandbits(quarter) & draw.getrandbits(quarter) & draw.getrandbits(quarter)
    dense = draw.getrandbits(quarter) | draw.getrandbits(quarter) | draw.getrandbits(quarter)
    value = even | (sparse << (2 * quarter)) | (dense << (3 * quarter))
    for number, counterexample in enumerate(counterexamples):
        if leaf in counterexample:
            flips = draw.getrandbits(COUNTER_PATTERNS) & draw.getrandbits(COUNTER_PATTERNS) \
                & draw.getrandbits(COUNTER_PATTERNS) & draw.getrandbits(COUNTER_PATTERNS)
            bits = ((1 << COUNTER_PATTERNS) - 1 if counterexample[leaf] else 0) ^ (flips & ~1)
        else:
            bits = draw.getrandbits(COUNTER_PATTERNS)
        value |= bits << (eco_cone.PATTERNS + COUNTER_PATTERNS * number)
    return value


class Netlist(eco_cone.Design):
    """A flat netlist whose leaves take values at three densities."""

    def __init__(self, path, top, cells):
        self.text = open(path).read()
        # The routed netlist drives output ports by assign, which no cone
        # of a register pin reaches.
        text = re.sub(r"^\s*assign\s+[^;]*;", "", self.text, flags=re.M)
        self.instances = eco_cone.read_netlist(text, top)
        self.ports = eco_cone.bus_ports(text)
        self.cells = cells
        self.driver = {}
        for name, (master, pins) in self.instances.items():
            for pin, nets in pins.items():
                if self.direction(master, pin) == "output":
                    for net in nets:
                        self.driver[net] = (name, pin)
        self.values = {}
        self.supports = {}
        self.leaf_index = {}

    def is_logic(self, name):
        # A macro (the partition, the PHY) has no output functions, so its
        # outputs are leaves like a register's.
        master = self.instances[name][0]
        cell = self.cells[master]
        outputs = [pin for pin, direction in cell[1].items() if direction == "output"]
        return not cell[0] and all(pin in cell[3] for pin in outputs)

    def value(self, net, memo=None):
        memo = self.values
        if net in memo:
            return memo[net]
        leaf = self.leaf(net)
        if leaf is None:
            name, pin = self.driver[net]
            master = self.instances[name][0]
            inputs = {input_pin: self.value(input_net) for input_pin, input_net in self.inputs(name)}
            result = eco_cone.evaluator(self.cells[master][3], master, pin)(inputs) & MASK
        elif leaf.startswith("const:"):
            result = MASK if leaf.endswith("1") else 0
        else:
            result = leaf_value(leaf)
        memo[net] = result
        return result

    def support(self, net, index):
        """Leaves behind net, as a bit set over index."""
        if net in self.supports:
            return self.supports[net]
        leaf = self.leaf(net)
        if leaf is None:
            name, _ = self.driver[net]
            result = 0
            for _, input_net in self.inputs(name):
                result |= self.support(input_net, index)
        elif leaf.startswith("const:"):
            result = 0
        else:
            result = 1 << index.setdefault(leaf, len(index))
        self.supports[net] = result
        return result

    def data_net(self, name, pin):
        nets = self.instances[name][1].get(pin)
        return nets[0] if nets else None

    def output_net(self, name, pin):
        nets = self.instances[name][1].get(pin)
        return nets[0] if nets else None

# ------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------

def read_def(path):
    """Instance origins and port places in um, and the DEF's units."""
    places = {}
    ports = {}
    units = 1000.0
    section = None
    name = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
            if line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("PINS"):
                section = "pins"
            elif line.startswith("END"):
                section = None
            if section == "components":
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    places[match.group(1).replace("\\", "")] = (float(match.group(3)) / units,
                                                                float(match.group(4)) / units)
            elif section == "pins":
                match = re.match(r"\s*- (\S+) \+ NET", line)
                if match:
                    name = match.group(1).replace("\\", "")
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match and name:
                    ports[name] = (float(match.group(1)) / units, float(match.group(2)) / units)
    return places, ports


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(points):
    points = [point for point in points if point is not None]
    if not points:
        return None
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


# ------------------------------------------------------------------------
# Support of a changed pin
# ------------------------------------------------------------------------

def groups_of(values):
    groups = [MASK]
    for value in values:
        split = []
        for group in groups:
            high = group & value
            low = group & ~value & MASK
            if high:
                split.append(high)
            if low:
                split.append(low)
        groups = split
    return groups


def conflicts(target, values, pairs=True):
    """Patterns on which the target is not yet a function of the values:
    as pairs of patterns with different target values that no value
    tells apart, or as patterns in groups that hold both target values."""
    count = 0
    groups = groups_of(values)
    for group in groups:
        ones = bin(group & target).count("1")
        size = bin(group).count("1")
        if pairs:
            count += ones * (size - ones)
        elif 0 < ones < size:
            count += size
    return count, len(groups)


def choose_support(target, start, pool):
    """Greedy support: the candidate that leaves the fewest patterns on
    which the target is not yet a function of the chosen nets. Both
    measures are tried, and the smaller support is kept."""
    best_support = None
    for pairs in (False, True):
        chosen = list(start)
        while True:
            count, _ = conflicts(target, [value for _, value in chosen], pairs)
            if count == 0:
                break
            if len(chosen) >= MAX_SUPPORT:
                chosen = None
                break
            best = None
            for candidate, value in pool:
                key = conflicts(target, [value for _, value in chosen] + [value], pairs) + (candidate,)
                if best is None or key < best[0]:
                    best = (key, candidate, value)
            if best is None or best[0][0] == count:
                chosen = None
                break
            chosen.append((best[1], best[2]))
            if os.environ.get("METAL_MAP_TRACE"):
                print(f"trace   add {best[1]} leaving {best[0][0]}", file=sys.stderr)
        if chosen is not None and (best_support is None or len(chosen) < len(best_support)):
            best_support = chosen
    return best_support


def truth_table(target, values):
    """Rows of the support's values on which the target is 1, and rows
    that no pattern reached."""
    ones = []
    unseen = []
    for row in range(1 << len(values)):
        mask = MASK
        for index, value in enumerate(values):
            mask &= value if (row >> index) & 1 else ~value & MASK
        if not mask:
            unseen.append(row)
        elif mask & target:
            ones.append(row)
    return ones, unseen


def minimize(ones, unseen, width):
    """A small cover of the ones, with the unseen rows as don't-cares
    (Quine-McCluskey). Cubes are (care mask, value)."""
    full = (1 << width) - 1
    level = {(full, row) for row in ones + unseen}
    primes = set()
    while level:
        merged = set()
        used = set()
        for care, value in level:
            for bit in range(width):
                if care >> bit & 1 and not value >> bit & 1:
                    other = (care, value | (1 << bit))
                    if other in level:
                        merged.add((care & ~(1 << bit), value))
                        used.add((care, value))
                        used.add(other)
        primes |= level - used
        level = merged
    cover = []
    left = set(ones)
    while left:
        best = max(sorted(primes), key=lambda cube: (sum(1 for row in left if row & cube[0] == cube[1]),
                                                     -bin(cube[0]).count("1")))
        covered = {row for row in left if row & best[0] == best[1]}
        if not covered:
            break
        cover.append(best)
        left -= covered
    return cover


def cover_lines(inputs, cover, output):
    lines = [".names " + " ".join(inputs + [output])]
    for care, value in cover:
        lines.append("".join("-" if not care >> index & 1 else str(value >> index & 1)
                             for index in range(len(inputs))) + " 1")
    return lines


# ------------------------------------------------------------------------
# Proof and mapping (ABC)
# ------------------------------------------------------------------------

class Blif:
    """Cones of one netlist as BLIF nodes, leaves as shared inputs."""

    def __init__(self, design, inputs, prefix):
        self.design = design
        self.inputs = inputs
        self.prefix = prefix
        self.names = {}
        self.lines = []

    def node(self, net):
        if net in self.names:
            return self.names[net]
        design = self.design
        leaf = design.leaf(net)
        if leaf is None:
            name, pin = design.driver[net]
            master = design.instances[name][0]
            pins = design.inputs(name)
            fanins = [self.node(input_net) for _, input_net in pins]
            output = f"{self.prefix}{len(self.names)}"
            self.names[net] = output
            function = eco_cone.evaluator(design.cells[master][3], master, pin)
            self.lines.append(".names " + " ".join(fanins + [output]))
            for row in range(1 << len(pins)):
                bits = {input_pin: (row >> index) & 1 for index, (input_pin, _) in enumerate(pins)}
                if function(bits) & 1:
                    self.lines.append("".join(str(bits[input_pin]) for input_pin, _ in pins) + " 1")
        elif leaf.startswith("const:"):
            output = f"{self.prefix}{len(self.names)}"
            self.names[net] = output
            self.lines.append(f".names {output}")
            if leaf.endswith("1"):
                self.lines.append("1")
        else:
            output = self.inputs.setdefault(leaf, f"i{len(self.inputs)}")
            self.names[net] = output
        return self.names[net]


def table_lines(inputs, ones, output):
    lines = [".names " + " ".join(inputs + [output])]
    for row in ones:
        lines.append("".join(str((row >> index) & 1) for index in range(len(inputs))) + " 1")
    return lines


def write_model(path, inputs, outputs, lines):
    with open(path, "w") as out:
        out.write(".model cones\n")
        out.write(".inputs " + " ".join(sorted(inputs, key=lambda name: int(name[1:]))) + "\n")
        out.write(".outputs " + " ".join(outputs) + "\n")
        out.write("\n".join(lines) + "\n.end\n")


def abc(command, log):
    result = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True)
    with open(log, "a") as handle:
        handle.write(f"### {command}\n{result.stdout}{result.stderr}")
    return result


def prove(new, base, targets, folder):
    """Proves each new pin function equal to its table over base nets."""
    inputs = {}
    new_side = Blif(new, inputs, "n")
    base_side = Blif(base, inputs, "b")
    new_lines = []
    base_lines = []
    outputs = []
    for number, target in enumerate(targets):
        output = f"o{number}"
        outputs.append(output)
        new_lines.append(f".names {new_side.node(target['new_net'])} {output}\n1 1")
        support = []
        for source, _ in target["support"]:
            if source.startswith("new:"):
                support.append(new_side.node(source[4:]))
            else:
                support.append(base_side.node(source))
        base_lines.extend(cover_lines(support, target["cover"], output))
    # Every leaf must appear on both sides, so both models list them all.
    new_path = os.path.join(folder, "prove_new.blif")
    base_path = os.path.join(folder, "prove_base.blif")
    write_model(new_path, inputs.values(), outputs, new_side.lines + new_lines)
    write_model(base_path, inputs.values(), outputs, base_side.lines + base_lines)
    result = abc(f"cec -T 600 -C 1000000 {base_path} {new_path}", os.path.join(folder, "abc.log"))
    if result.returncode == 0 and "Networks are equivalent" in result.stdout:
        return True, None
    match = re.search(r"INPUT:(.*?)\.\s+OUTPUT", result.stdout, re.S)
    if result.returncode != 0 or not match:
        return False, None
    names = {name: leaf for leaf, name in inputs.items()}
    values = {}
    for name, bit in re.findall(r"(i\d+) = 1'h([01])", match.group(1)):
        values[names[name]] = int(bit)
    return False, values


def write_genlib(path, cells, kinds):
    with open(path, "w") as out:
        out.write("GATE ZERO 0 O=CONST0;\nGATE ONE 0 O=CONST1;\n")
        for master in kinds:
            area, formula = GENLIB[master]
            output = [pin for pin, direction in cells[master][1].items() if direction == "output"][0]
            out.write(f"GATE {master} {area} {output}={formula};\n")
            for pin in sorted(set(re.findall(r"[A-Za-z]\w*", formula))):
                out.write(f"PIN {pin} UNKNOWN 1 999 1 0 1 0\n")


def check_genlib(cells, kinds):
    """Each genlib formula against the cell's own Liberty function."""
    for master in kinds:
        _, formula = GENLIB[master]
        output = [pin for pin, direction in cells[master][1].items() if direction == "output"][0]
        pins = sorted(set(re.findall(r"[A-Za-z]\w*", formula)))
        liberty = eco_cone.evaluator(cells[master][3], master, output)
        expression = formula.replace("!", " not ").replace("*", " and ").replace("+", " or ")
        for row in range(1 << len(pins)):
            bits = {pin: (row >> index) & 1 for index, pin in enumerate(pins)}
            mine = eval(expression, {}, {pin: bool(value) for pin, value in bits.items()})
            if bool(liberty(bits) & 1) != bool(mine):
                stop(f"the mapping formula of {master} differs from its Liberty function")


def map_table(inputs, cover, genlib, folder, label):
    """ABC maps one table onto the spare kinds: a list of
    (master, {pin: signal}, output signal) and the signal of the result."""
    names = [f"s{index}" for index in range(len(inputs))]
    source = os.path.join(folder, f"{label}.blif")
    mapped = os.path.join(folder, f"{label}_mapped.blif")
    with open(source, "w") as out:
        out.write(f".model {label}\n.inputs {' '.join(names)}\n.outputs out\n")
        out.write("\n".join(cover_lines(names, cover, "out")) + "\n.end\n")
    command = (f"read_library {genlib}; read_blif {source}; strash; dc2; balance; rewrite; refactor; rewrite -z; "
               f"map -a; write_blif {mapped}")
    result = abc(command, os.path.join(folder, "abc.log"))
    if result.returncode != 0 or not os.path.exists(mapped):
        stop(f"ABC could not map the logic of {label} (see {folder}/abc.log)")
    gates = []
    aliases = {}
    for line in open(mapped).read().replace("\\\n", " ").splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == ".gate":
            master = fields[1]
            pins = dict(field.split("=", 1) for field in fields[2:])
            if master in ("ZERO", "ONE"):
                stop(f"the logic of {label} maps to a constant, which the stage does not carry")
            output_pin = [pin for pin in pins if pin not in re.findall(r"[A-Za-z]\w*", GENLIB[master][1])][0]
            output = pins.pop(output_pin)
            gates.append((master, pins, output, output_pin))
        elif fields[0] == ".names" and len(fields) == 3:
            aliases[fields[2]] = fields[1]
    signal = aliases.get("out", "out")
    return gates, signal, names


# ------------------------------------------------------------------------
# Cut
# ------------------------------------------------------------------------

def find_cut(base, new, added, folder):
    """Changed pins and, for each pin and added register, a support of
    base nets of which its new function is a function."""
    changed = []
    alike = []
    for name in new.sequential():
        if name in added:
            continue
        for pin in eco_cone.data_pins(new, name):
            new_net = new.data_net(name, pin)
            base_net = base.data_net(name, pin)
            if new_net is None:
                continue
            if base_net is None:
                stop(f"{name}/{pin} is connected in the patched synthesis only")
            if new.value(new_net) != base.value(base_net):
                changed.append((name, pin))
            else:
                alike.append((name, pin, new_net, base_net))

    # Pins that agree on every pattern are proven equal, and a failed
    # proof names pins that changed after all.
    while alike:
        status, failed = eco_cone.prove(new, base, [(new_net, base_net) for _, _, new_net, base_net in alike],
                                        folder)
        if status == "equal":
            break
        if status != "different" or not failed:
            stop(f"{len(alike)} register pins are neither proven equal to the base nor shown to differ")
        for number in sorted(failed, reverse=True):
            changed.append(alike[number][:2])
            del alike[number]
    if not added and not changed:
        stop("the patched synthesis has no register that differs from the base")
    # Candidate nets of the base: every net of the function, spares and
    # ties left out
    equals.clear()
    candidates = {}
    for net, (name, _) in sorted(base.driver.items()):
        if name.startswith("spare_c") and not base.is_logic(name):
            continue
        if name.startswith("spare_c"):
            continue
        value = base.value(net)
        if value in (0, MASK):
            continue
        candidates.setdefault(value, net)
        equals.setdefault(value, []).append(net)
    new_leaves = {}
    for name in added:
        for pin, net in new.outputs(name):
            new_leaves[net] = name

    # Each target: its function in the patched synthesis and a support of
    # base nets (and new registers) of which it is a function
    targets = []
    order = [(name, "D") for name in added] + changed
    for name, pin in order:
        new_net = new.data_net(name, pin)
        target = new.value(new_net)
        support = new.support(new_net, leaf_index)
        start = []
        if name in base.instances:
            base_net = base.data_net(name, pin)
            start.append((base_net, base.value(base_net)))
        pool = []
        for net, leaf_name in new_leaves.items():
            if new.support(net, leaf_index) & ~support == 0:
                pool.append(("new:" + net, new.value(net)))
        for value, net in candidates.items():
            if base.support(net, leaf_index) & ~support == 0:
                pool.append((net, value))
        chosen = choose_support(target, start, pool)
        if os.environ.get("METAL_MAP_TRACE"):
            print(f"trace {name}/{pin}: pool {len(pool)}, support "
                  + (" ".join(net for net, _ in chosen) if chosen else "none"), file=sys.stderr)
        if chosen is None:
            stop(f"{name}/{pin} is no function of up to {MAX_SUPPORT} nets of the base, "
                 f"so the change cannot be cut at existing nets")
        ones, unseen = truth_table(target, [value for _, value in chosen])
        cover = minimize(ones, unseen, len(chosen))
        targets.append({"name": name, "pin": pin, "new_net": new_net, "support": chosen, "cover": cover})

    return changed, targets


# ------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Metal-only change mapped onto the spare cells")
    parser.add_argument("--base", required=True, help="routed netlist of the base")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the base")
    parser.add_argument("--new", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--reach", type=float, required=True, help="reach of a spare in um")
    parser.add_argument("--used", help="spares already taken, one a line")
    parser.add_argument("--prefix", default="metal_eco_")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for name in ("abc.log",):
        path = os.path.join(arguments.out, name)
        if os.path.exists(path):
            os.remove(path)

    cells = eco_cone.read_liberty(arguments.liberty)
    base = Netlist(arguments.base, arguments.top, cells)
    new = Netlist(arguments.new, arguments.top, cells)
    places, port_places = read_def(arguments.def_path)
    record = []

    # Spares of the base, by cluster and kind
    used = set()
    if arguments.used:
        used = {line.split()[0] for line in open(arguments.used)
                if line.strip() and not line.startswith("#")}
    spares = {}
    for name, (master, _) in base.instances.items():
        match = re.match(r"spare_c(\d+)_", name)
        if match and name not in used:
            spares.setdefault(master, []).append(name)
    kinds = sorted(master for master in spares if master in GENLIB)
    check_genlib(cells, kinds)

    net_places = {}

    net_pins = {}
    for name, (_, pins) in base.instances.items():
        for pin_nets in pins.values():
            for net in pin_nets:
                net_pins.setdefault(net, []).append(name)

    def place_of_net(net, point=None):
        """Where a net is joined: its driver, or its pin nearest to point."""
        if net in net_places:
            return net_places[net]
        if point is not None:
            options = [places[name] for name in net_pins.get(net, []) if name in places]
            if net in port_places:
                options.append(port_places[net])
            if options:
                return min(options, key=lambda place: distance(place, point))
        if net in base.driver:
            return places.get(base.driver[net][0])
        return port_places.get(net)

    # Changed and added registers, the cut and its proof. A failed proof
    # gives patterns that the random ones missed, and the search is made
    # again with them.
    base_sequential = set(base.sequential())
    new_sequential = new.sequential()
    added = [name for name in new_sequential if name not in base_sequential]
    for attempt in range(MAX_ROUNDS):
        changed, targets = find_cut(base, new, added, arguments.out)
        proven, counterexample = prove(new, base, targets, arguments.out)
        if proven:
            break
        if counterexample is None:
            stop(f"the cut is neither proven equal to the patched synthesis nor shown to differ "
                 f"(see {arguments.out}/abc.log)")
        add_counterexample(counterexample)
        for design in (base, new):
            design.values = {}
    else:
        stop(f"no cut was proven equal to the patched synthesis in {MAX_ROUNDS} rounds "
             f"(see {arguments.out}/abc.log)")
    new_leaves = {net: name for name in added for _, net in new.outputs(name)}

    # Of nets that equal each other (a net and its buffered copies), each
    # target takes the one nearest to the register it feeds.
    def nearest_equal(net, point):
        """The net, or a copy of it or of its inverse, joined nearest to
        point, and whether it is the inverse."""
        if point is None or net.startswith("new:"):
            return net, False
        value = base.value(net)
        choices = [(choice, False) for choice in equals.get(value, [net])]
        choices += [(choice, True) for choice in equals.get(~value & MASK, [])]
        choices = [choice for choice in choices if place_of_net(choice[0])]
        return min(choices, key=lambda choice: (distance(place_of_net(choice[0], point), point), choice))

    def user_places(name, depth=3):
        """Places of the base registers that an added register feeds,
        directly or through other added registers."""
        found = []
        for other in targets:
            if not any(source.startswith("new:") and new_leaves.get(source[4:]) == name
                       for source, _ in other["support"]):
                continue
            if other["name"] in places:
                found.append(places[other["name"]])
            elif depth:
                found += user_places(other["name"], depth - 1)
        return found

    for target in targets:
        point = places.get(target["name"])
        if point is None:
            users = user_places(target["name"])
            point = centroid(users) or centroid([place_of_net(source) for source, _ in target["support"]
                                                 if not source.startswith("new:")])
        support = []
        for index, (source, value) in enumerate(target["support"]):
            net, inverse = nearest_equal(source, point)
            if inverse:
                target["cover"] = [(care, value_bits ^ (care & (1 << index))) for care, value_bits in target["cover"]]
                value = ~value & MASK
            support.append((net, value))
        target["support"] = support
    if not prove(new, base, targets, arguments.out)[0]:
        stop(f"the cut with the nearest copies of its nets is not proven equal (see {arguments.out}/abc.log)")
    record.append(f"added registers   {len(added)}: " + " ".join(added))
    record.append(f"changed pins      {len(changed)}: " + " ".join(f"{n}/{p}" for n, p in changed))
    record.append(f"search rounds     {attempt + 1}, {PATTERNS} patterns in the last")
    record.append(f"cut proven        {len(targets)} pins, by ABC cec on their cones")

    # Spare registers for the added ones, on the same clock and reset
    assigned = {}
    edits = []
    taken = []
    new_nets = []
    net_count = [0]

    def fresh_net():
        net_count[0] += 1
        net = f"{arguments.prefix}{net_count[0]}"
        new_nets.append(net)
        return net

    def take(master, point, joined, label, cluster=None):
        free = [name for name in spares.get(master, []) if name not in taken
                and (cluster is None or name.startswith(cluster))]
        if not free:
            raise NoSpare(master, f"no free spare {master} is left for {label}")
        joined = [place for place in joined if place]
        fits = [name for name in free if all(distance(places[name], place) <= arguments.reach for place in joined)]
        if not fits:
            choice = min(free, key=lambda name: (max(distance(places[name], place) for place in joined), name))
            far = max(distance(places[choice], place) for place in joined)
            raise NoSpare(master, f"no free spare {master} lies within {arguments.reach:.0f} um of the pins "
                                  f"of {label} (nearest {choice}, {far:.0f} um from one of them)")
        choice = min(fits, key=lambda name: (distance(places[name], point), name))
        taken.append(choice)
        return choice

    def repeat(source, point, target):
        """The source net, through a spare buffer beside it where it lies
        beyond reach of point. Such a source is a register output, so the
        long wire is a full-cycle path."""
        start = place_of_net(source, point)
        if start is None or distance(start, point) <= arguments.reach:
            return source
        if source not in base.driver or base.is_logic(base.driver[source][0]):
            stop(f"{source} lies {distance(start, point):.0f} um from a spare of {target['name']} "
                 f"and is no register output, so no full-cycle buffer can carry it")
        free = [name for name in spares.get(BUFFER, []) if name not in taken]
        free.sort(key=lambda name: (distance(places[name], start), name))
        if not free or distance(places[free[0]], start) > arguments.reach:
            stop(f"no free spare {BUFFER} lies within {arguments.reach:.0f} um of {source}")
        buffer = free[0]
        taken.append(buffer)
        net = fresh_net()
        net_places[net] = places[buffer]
        edits.append(f"connect {buffer} A {source}")
        edits.append(f"connect {buffer} X {net}")
        target["buffers"].append(buffer)
        return net

    register_kinds = {}
    for name in added:
        # Clock and reset are compared by their function of the leaves:
        # the same port or clock gate output through buffers, and the same
        # synchronizer through the test-mode bypass.
        clock = new.value(new.data_net(name, "CLK"))
        reset = new.value(new.data_net(name, "RESET_B")) if "RESET_B" in new.instances[name][1] else None
        register_kinds[name] = (clock, reset)

    spare_registers = [name for name in spares.get("sg13g2_sdfrbpq_1", [])]

    def spare_domain(spare):
        clock = base.value(base.data_net(spare, "CLK"))
        reset = base.value(base.data_net(spare, "RESET_B"))
        return clock, reset

    for target in targets:
        name = target["name"]
        if name in added:
            loads = []
            for other in targets:
                for source, _ in other["support"]:
                    if source.startswith("new:") and new_leaves[source[4:]] == name and other.get("place"):
                        loads.append(other["place"])
            reference = centroid(loads) or centroid(user_places(name)) or centroid([place_of_net(source) for source, _ in target["support"]
                                                     if not source.startswith("new:")])
            inputs = [place_of_net(source, reference) if not source.startswith("new:") else None
                      for source, _ in target["support"]]
            # The register sits with the logic of its D pin. Its output is
            # a full-cycle path, which a spare buffer carries where far.
            point = centroid(inputs) or centroid(loads)
            domain = register_kinds[name]
            free = [spare for spare in spare_registers if spare not in taken and spare_domain(spare) == domain]
            if not free:
                stop(f"no free spare register has the clock and reset of {name}")
            joined = [place for place in inputs if place] or [place for place in loads if place]
            fits = [spare for spare in free
                    if all(distance(places[spare], place) <= arguments.reach for place in joined)]
            if not fits:
                for (source, _), place in zip(target["support"], inputs):
                    print(f"  {source} at {place}", file=sys.stderr)
                for place in loads:
                    print(f"  load at {place}", file=sys.stderr)
                nearest = min(free, key=lambda spare: max(distance(places[spare], place) for place in joined))
                stop(f"no free spare register lies within {arguments.reach:.0f} um of every pin of {name} "
                     f"(best {nearest}, {max(distance(places[nearest], place) for place in joined):.0f} um "
                     f"from the farthest)")
            fits.sort(key=lambda spare: (distance(places[spare], point), spare))
            spare = fits[0]
            taken.append(spare)
            assigned[name] = spare
            target["place"] = places[spare]
            target["register"] = spare
        else:
            target["place"] = places[name]
            target["register"] = name

    # Base nets that stand for the new registers' outputs
    def source_net(source):
        if source.startswith("new:"):
            register = assigned[new_leaves[source[4:]]]
            return base.output_net(register, "Q")
        return source

    def place_logic(target, sources, label, excluded, cluster=None):
        genlib = os.path.join(arguments.out, f"spares_{label}.genlib")
        write_genlib(genlib, cells, [kind for kind in kinds if kind not in excluded])
        gates, result, names = map_table(sources, target["cover"], genlib, arguments.out, label)
        signals = dict(zip(names, sources))
        target["gates"] = []
        target["buffers"] = []
        for master, pins, output, output_pin in gates:
            for signal in pins.values():
                if signal not in signals:
                    stop(f"ABC left {signal} of {label} undriven")
            # A source beyond reach of the register, such as a new
            # register across the partition, comes in through a spare
            # buffer, so the gate stays beside its local pins.
            joined = [place_of_net(signals[signal], target["place"]) for signal in pins.values()]
            local = [place for place in joined if place and distance(place, target["place"]) <= arguments.reach]
            if os.environ.get("METAL_MAP_TRACE"):
                print(f"trace gate {master} of {label}: pins "
                      + " ".join(f"{signals[signal]}@{place_of_net(signals[signal], target['place'])}"
                                 for signal in pins.values()) + f", register at {target['place']}", file=sys.stderr)
            point = centroid(local + [target["place"]])
            try:
                spare = take(master, point, local + [target["place"]], target["name"], cluster)
            except NoSpare:
                # An inverter may be a nand2 or nor2 with both inputs joined.
                if master != "sg13g2_inv_1":
                    raise
                for stand_in in ("sg13g2_nand2_1", "sg13g2_nor2_1"):
                    try:
                        spare = take(stand_in, point, local + [target["place"]], target["name"], cluster)
                    except NoSpare:
                        continue
                    signal = pins["A"]
                    pins = {"A": signal, "B": signal}
                    master = stand_in
                    break
                else:
                    raise
            net = fresh_net()
            net_places[net] = places[spare]
            signals[output] = net
            edits.append(f"connect {spare} {output_pin} {net}")
            for pin, signal in sorted(pins.items()):
                source = repeat(signals[signal], places[spare], target)
                edits.append(f"connect {spare} {pin} {source}")
            target["gates"].append((spare, master, distance(places[spare], target["place"])))
        if result not in signals:
            stop(f"the mapped logic of {label} has no output")
        return signals[result]

    # New logic of each target, mapped and placed spare by spare
    gate_count = 0
    for target in targets:
        label = re.sub(r"\W+", "_", target["name"]).strip("_")
        sources = [source_net(source) for source, _ in target["support"]]
        identity = len(sources) == 1 and target["cover"] == [(1, 1)]
        if identity:
            output_net = sources[0]
            target["gates"] = []
        else:
            # One cluster for the whole logic where one serves, nearest
            # first, the kinds it still has given to the mapper.
            external = [place_of_net(source, target["place"]) for source in sources] + [target["place"]]
            external = [place for place in external if place]
            clusters = sorted({re.match(r"(spare_c\d+_)", name).group(1) for names in spares.values()
                               for name in names})
            order = []
            for cluster in clusters:
                members = [name for names in spares.values() for name in names if name.startswith(cluster)]
                far = max(distance(places[members[0]], place) for place in external)
                if far <= arguments.reach:
                    order.append((far, cluster))
            output_net = None
            for _, cluster in sorted(order):
                mark = (len(taken), len(edits), net_count[0], len(new_nets))
                have = [kind for kind in kinds if kind != BUFFER and any(
                    name.startswith(cluster) and name not in taken for name in spares.get(kind, []))]
                if "sg13g2_inv_1" not in have or not {"sg13g2_nand2_1", "sg13g2_nor2_1"} & set(have):
                    continue
                try:
                    output_net = place_logic(target, sources, label,
                                             [kind for kind in kinds if kind not in have], cluster)
                    break
                except NoSpare:
                    del taken[mark[0]:]
                    del edits[mark[1]:]
                    net_count[0] = mark[2]
                    del new_nets[mark[3]:]
            excluded = []
            while output_net is None:
                mark = (len(taken), len(edits), net_count[0], len(new_nets))
                try:
                    output_net = place_logic(target, sources, label, excluded)
                    break
                except NoSpare as reason:
                    del taken[mark[0]:]
                    del edits[mark[1]:]
                    net_count[0] = mark[2]
                    del new_nets[mark[3]:]
                    master = reason.args[0]
                    usable = [kind for kind in kinds if kind not in excluded + [master] and kind != BUFFER]
                    if master == BUFFER or "sg13g2_inv_1" not in usable or \
                            not {"sg13g2_nand2_1", "sg13g2_nor2_1"} & set(usable):
                        stop(reason.args[1])
                    excluded.append(master)
            gate_count += len(target["gates"])
        edits.append(f"connect {target['register']} {target['pin']} {output_net}")
        target["sources"] = sources

    # Edit list, mapped netlist and record
    with open(os.path.join(arguments.out, "edits.txt"), "w") as out:
        out.write("# spares taken\n")
        for spare in taken:
            out.write(f"spare {spare}\n")
        out.write("# connections\n")
        out.write("\n".join(edits) + "\n")
    with open(os.path.join(arguments.out, "spares_used.txt"), "w") as out:
        out.write("\n".join(sorted(taken)) + "\n")
    write_mapped(base, edits, new_nets, os.path.join(arguments.out, "mapped.v"), arguments.top)

    record.append(f"spares taken      {len(taken)} ({gate_count} gates, {len(assigned)} registers)")
    for target in targets:
        record.append("")
        record.append(f"{target['name']}/{target['pin']} on {target['register']}")
        for (source, _), net in zip(target["support"], target["sources"]):
            driver = base.driver.get(net, ("port", ""))[0]
            record.append(f"  cut  {net:32s} driven by {driver}")
        for spare, master, far in target.get("gates", []):
            record.append(f"  gate {spare:32s} {master:16s} {far:7.1f} um from the register")
        for spare in target.get("buffers", []):
            record.append(f"  repeater {spare:28s} {distance(places[spare], target['place']):7.1f} um from the register")
    with open(os.path.join(arguments.out, "map.txt"), "w") as out:
        out.write("\n".join(record) + "\n")
    print("\n".join(record))


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def write_mapped(base, edits, new_nets, path, top):
    """The base netlist with the edits applied, for the equivalence proof."""
    changes = {}
    for line in edits:
        _, instance, pin, net = line.split()
        changes.setdefault(instance, {})[pin] = net
    text = base.text
    out = []
    position = 0
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        name = match.group(2).lstrip("\\")
        if name not in changes:
            continue
        master, pins = base.instances[name]
        connections = {pin: nets[0] for pin, nets in pins.items()}
        connections.update(changes.pop(name))
        body = ",\n    ".join(f".{pin}({escaped(net)})" for pin, net in sorted(connections.items()))
        out.append(text[position:match.start()])
        out.append(f"\n {master} {escaped(name)} ({body});")
        position = match.end()
    out.append(text[position:])
    if changes:
        stop("instances not found in the base netlist: " + " ".join(sorted(changes)))
    result = "".join(out)
    declarations = "".join(f"  wire {net};\n" for net in new_nets)
    result = re.sub(rf"(module\s+{top}\b[^;]*;\n)", lambda match: match.group(1) + declarations, result, count=1)
    with open(path, "w") as handle:
        handle.write(result)


if __name__ == "__main__":
    main()
