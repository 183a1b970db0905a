#!/usr/bin/env python3
# ------------------------------------------------------------------------
# reset_crossing.py
# Structural reset crossing rules on the flattened RTL
# ------------------------------------------------------------------------

# A reset asserted between clock edges reaches the registers it clears at
# once, and every register whose next value depends on them can take a
# mixed or metastable value at the following edge. The rules below keep
# such a register from driving an SRAM pin, and from carrying one reset's
# effect into logic that the other reset alone leaves running. The cone of
# a register is the combinational fan-in of its D, enable, synchronous reset
# and clock gate enable, back to register outputs, macro outputs and top
# inputs, so each rule looks one register deep.
#
# Exit status 1 means violations, and 2 means the design could not be read
# or lacks what the rules look for.

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys

# Both reset nets are active low.
CORE_RESET = "u_core_reset"
APB_RESET = "u_apb_reset"
RESET_OUTPUT = "rst_n_out"
RESET_ACTIVE = 0
APB_CLOCK = "pclk"
RESET_SYNC_MODULE = "bhs_reset_sync"
SYNC_MODULES = "bhs_sync*"          # any variant of the two-stage synchronizer
SYNC_FIRST_STAGE = "meta"
SRAM_PATTERN = "RM_IHPSG13_1P_*"
KIT_CELL_PATTERN = r"\b((?:RM_IHPSG13_|sg13g2_)\w+)\s+(?:#\s*\(.*?\)\s*)?\w+\s*\("

# Rule, destination pattern, source pattern, reason. Each entry must match
# at least one violation, or the check fails.
EXCEPTIONS = [
    ("R1", "*.g_bank[[]*[]].u_sram.u_sram/A_ADDR", "*route.slot_position",
     "read address of the slot buffer bank that is not written; the written bank takes wr_addr, "
     "and a read at a mixed address changes no contents"),
    ("R1", "*route.slot_position", "*route.stage_position",
     "the read address one stage earlier, under the same reason"),
]


class DesignError(Exception):
    pass


# ------------------------------------------------------------------------
# Elaboration
# ------------------------------------------------------------------------

def kit_ports(path, name):
    """Port declarations of one module in a kit Verilog file."""
    if not os.path.isfile(path):
        raise DesignError("missing %s" % path)
    text = open(path).read()
    header = re.search(r"\bmodule\s+%s\s*\((.*?)\)\s*;" % re.escape(name), text, re.S)
    if not header:
        raise DesignError("no module %s in %s" % (name, path))
    order = [port.strip() for port in header.group(1).split(",") if port.strip()]
    body = text[header.end():text.index("endmodule", header.end())]
    directions = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s*(\[[^\]]*\])?\s*([\w\s,]+);", body, re.M):
        for port in match.group(3).split(","):
            directions.setdefault(port.strip(), (match.group(1), match.group(2) or ""))
    missing = [port for port in order if port not in directions]
    if missing:
        raise DesignError("%s: no direction for %s" % (name, ", ".join(missing)))
    ports = ["%s %s %s" % (directions[port][0], directions[port][1], port) for port in order]
    return "(* blackbox *)\nmodule %s (\n  %s\n);\nendmodule\n" % (name, ",\n  ".join(ports))


def write_stubs(files, sram_verilog, cell_verilog, path):
    names = set()
    for file in files:
        names.update(re.findall(KIT_CELL_PATTERN, open(file).read(), re.S))
    stubs = []
    for name in sorted(names):
        source = os.path.join(sram_verilog, name + ".v") if name.startswith("RM_") else cell_verilog
        stubs.append(kit_ports(source, name))
    with open(path, "w") as out:
        out.write("\n".join(stubs))
    return sorted(names)


def elaborate(arguments, work):
    design = json.load(open(arguments.design))
    root = os.path.dirname(os.path.dirname(os.path.abspath(arguments.design)))
    files = [os.path.join(arguments.root or root, file) for file in design["files"]]
    for file in files + [arguments.phy_stub]:
        if not os.path.isfile(file):
            raise DesignError("missing %s" % file)

    stubs = os.path.join(work, "kit_stubs.v")
    kit_cells = write_stubs(files, arguments.sram_verilog, arguments.cell_verilog, stubs)
    netlist = os.path.join(work, "flat.json")
    if os.path.exists(netlist):
        os.remove(netlist)

    # Each instance keeps its module name until the flatten, which leaves it
    # on a scope cell.
    script = "; ".join([
        "read_verilog -lib %s" % stubs,
        "read_verilog -lib -sv %s" % arguments.phy_stub,
        "read_slang --keep-hierarchy --top %s %s" % (design["top"], " ".join(files)),
        "hierarchy -check -top %s" % design["top"],
        "proc",
        "flatten",
        "opt_clean",
        "write_json %s" % netlist,
    ])
    environment = dict(os.environ, TMPDIR="/tmp")
    log = os.path.join(work, "yosys.log")
    try:
        result = subprocess.run([arguments.yosys, "-q", "-l", log, "-p", script], env=environment,
                                stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True,
                                timeout=arguments.timeout)
    except FileNotFoundError:
        raise DesignError("no %s on PATH" % arguments.yosys)
    except subprocess.TimeoutExpired:
        raise DesignError("elaboration ran past %d s" % arguments.timeout)
    if result.returncode != 0 or not os.path.isfile(netlist):
        lines = []
        if os.path.isfile(log):
            lines = [line for line in open(log).read().splitlines()
                     if re.search(r"\berror\b|^ERROR", line) and not line.startswith("-- Running")]
        raise DesignError("elaboration failed: %s" % (lines[0] if lines else result.stderr.strip()[-300:]))
    phy_modules = re.findall(r"\bmodule\s+(\w+)", open(arguments.phy_stub).read())
    return design["top"], netlist, kit_cells + phy_modules


# ------------------------------------------------------------------------
# Netlist model
# ------------------------------------------------------------------------

FLOP_PINS = {
    "$dff":     ((), ()),
    "$dffe":    (("EN",), ()),
    "$adff":    ((), ("ARST",)),
    "$adffe":   (("EN",), ("ARST",)),
    "$aldff":   ((), ("ALOAD",)),
    "$aldffe":  (("EN",), ("ALOAD",)),
    "$dffsr":   ((), ("SET", "CLR")),
    "$dffsre":  (("EN",), ("SET", "CLR")),
    "$sdff":    (("SRST",), ()),
    "$sdffe":   (("EN", "SRST"), ()),
    "$sdffce":  (("EN", "SRST"), ()),
}

BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf"}
WHOLE_WORD = {"$add", "$sub", "$mul", "$neg", "$div", "$mod", "$divfloor", "$modfloor", "$pow",
              "$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge",
              "$logic_and", "$logic_or", "$logic_not",
              "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
              "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx", "$lut", "$sop"}
KIT_GATES = ("sg13g2_mux2_", "sg13g2_buf_", "sg13g2_inv_")
KIT_CLOCK_MUX = "sg13g2_mux2_"
KIT_CLOCK_GATE = "sg13g2_slgcp_"
SELECT = {"$mux", "$pmux", "$bmux", "$bwmux", "$demux"}
PASS_THROUGH = {"$buf", "$pos", "$not", "$logic_not"}


def readable(name):
    return name.replace("$flatten", "").replace("\\", "").replace("$driver$", "")


class Register:
    def __init__(self, index, name, cell):
        self.index = index
        self.name = name
        self.cell = cell
        self.module = ""
        self.local = name
        self.roots = set()
        self.levels = {}
        self.clocks = set()
        self.cone = 0


class Netlist:
    def __init__(self, path, top, black_boxes):
        try:
            module = json.load(open(path))["modules"][top]
        except (OSError, ValueError, KeyError) as error:
            raise DesignError("cannot read %s: %s" % (path, error))
        self.cells = module["cells"]
        self.nets = module["netnames"]
        self.ports = module["ports"]
        self.black_boxes = set(black_boxes)
        self.drivers = {}
        self.registers = []
        self.flop_cells = set()
        self.by_bit = {}
        self.scopes = {}
        self.fan_in = {}
        self.free = {}
        self.names_of = {}
        self.bit_names = {}
        for name, entry in self.nets.items():
            if not entry.get("hide_name"):
                self.names_of.setdefault(tuple(entry["bits"]), []).append(name)
                for bit in entry["bits"]:
                    self.bit_names.setdefault(bit, []).append(name)

        for name, port in self.ports.items():
            if port["direction"] == "input":
                for bit in port["bits"]:
                    self.drivers[bit] = ("port", name, 0)
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind == "$scopeinfo":
                self.scopes[readable(name)] = cell["attributes"].get("module", "").split("$")[0]
                continue
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin) == "output":
                    for position, bit in enumerate(bits):
                        if isinstance(bit, int):
                            if bit in self.drivers:
                                raise DesignError("net bit %d has two drivers" % bit)
                            self.drivers[bit] = ("cell", name, position)
            if kind in FLOP_PINS:
                self.flop_cells.add(name)
                register = Register(len(self.registers), self.register_name(name, cell), name)
                self.registers.append(register)
                for bit in cell["connections"]["Q"]:
                    self.by_bit[bit] = register
            elif kind not in BITWISE | WHOLE_WORD | SELECT | self.black_boxes or \
                    kind.startswith("sg13g2_") and not kind.startswith(KIT_GATES + (KIT_CLOCK_GATE,)):
                raise DesignError("no model for %s (%s)" % (readable(name), kind))

        for register in self.registers:
            self.place(register)

    def register_name(self, name, cell):
        """Name of the net that a register drives, preferring its cell's own."""
        clean = readable(name)
        found = self.names_of.get(tuple(cell["connections"]["Q"]), [])
        if clean in found or not found:
            return clean
        return sorted(found, key=lambda net: (-net.count("."), net))[0]

    def net_name(self, bit):
        if not isinstance(bit, int):
            return str(bit)
        found = self.bit_names.get(bit, [])
        return sorted(found, key=lambda net: (net.count("."), net))[0] if found else "net bit %d" % bit

    def place(self, register):
        best = ""
        for scope in self.scopes:
            if register.name.startswith(scope + ".") and len(scope) > len(best):
                best = scope
        register.module = self.scopes.get(best, "")
        register.local = register.name[len(best) + 1:] if best else register.name

    def parameter(self, cell, name):
        value = cell["parameters"].get(name, "0")
        return value if isinstance(value, str) else format(value, "b")

    # Asynchronous controls

    def trace_control(self, bit):
        """Root of a control through buffers and inverters, and whether it is
        inverted on the way."""
        inverted = 0
        for _ in range(256):
            if not isinstance(bit, int):
                return bit, inverted
            driver = self.drivers.get(bit)
            if driver is None or driver[0] == "port":
                return bit, inverted
            cell = self.cells[driver[1]]
            inputs = cell["connections"].get("A", [])
            if cell["type"] in PASS_THROUGH and len(inputs) == 1:
                inverted ^= cell["type"] in ("$not", "$logic_not")
                bit = inputs[0]
            else:
                return bit, inverted
        raise DesignError("control loop at net bit %s" % bit)

    def classify(self):
        for register in self.registers:
            cell = self.cells[register.cell]
            for pin in FLOP_PINS[cell["type"]][1]:
                active = int(self.parameter(cell, pin + "_POLARITY")[-1])
                for bit in cell["connections"][pin]:
                    if isinstance(bit, int):
                        root, inverted = self.trace_control(bit)
                        register.roots.add(root)
                        register.levels.setdefault(root, set()).add(active ^ inverted)
                    elif bit == str(active):
                        register.roots.add("tied active")
                    elif bit != str(1 - active):
                        raise DesignError("%s: %s is %s" % (register.name, pin, bit))
            if any(isinstance(bit, int) for bit in cell["connections"].get("AD", [])):
                register.roots.add("asynchronous load")

    def cleared_by(self, register, reset_bit):
        return bool(register.roots) and register.roots == {reset_bit}

    # Synchronous clear

    def value(self, bit, forced, known):
        """0 or 1 where the net bit is constant with the forced bits held,
        None where it is not. Register outputs are never constant."""
        if not isinstance(bit, int):
            return int(bit) if bit in "01" else None
        if bit in forced:
            return forced[bit]
        if bit in known:
            return known[bit]
        known[bit] = None
        driver = self.drivers.get(bit)
        if driver is not None and driver[0] == "cell" and driver[1] not in self.flop_cells:
            known[bit] = self.evaluate(driver[1], driver[2], forced, known)
        return known[bit]

    def evaluate(self, name, position, forced, known):
        cell = self.cells[name]
        kind = cell["type"]
        pins = cell["connections"]

        def get(pin, index=None):
            bits = pins[pin]
            if index is None:
                return [self.value(bit, forced, known) for bit in bits]
            if index < len(bits):
                return self.value(bits[index], forced, known)
            if self.parameter(cell, pin + "_SIGNED").endswith("1"):
                return self.value(bits[-1], forced, known)
            return 0

        def any_one(values):
            if 1 in values:
                return 1
            return 0 if None not in values else None

        if kind in ("$buf", "$pos"):
            return get("A", position)
        if kind == "$not":
            value = get("A", position)
            return None if value is None else 1 - value
        if kind in ("$and", "$or", "$xor", "$xnor"):
            left, right = get("A", position), get("B", position)
            if kind == "$and" and 0 in (left, right):
                return 0
            if kind == "$or" and 1 in (left, right):
                return 1
            if None in (left, right):
                return None
            result = {"$and": left & right, "$or": left | right, "$xor": left ^ right, "$xnor": 1 - (left ^ right)}
            return result[kind]
        if kind == "$mux":
            select = get("S", 0)
            if select is None:
                low, high = get("A", position), get("B", position)
                return low if low == high else None
            return get("B" if select else "A", position)
        if position > 0:
            return 0 if kind.startswith(("$logic", "$reduce", "$eq", "$ne")) else None
        if kind in ("$reduce_or", "$reduce_bool"):
            return any_one(get("A"))
        if kind == "$logic_not":
            value = any_one(get("A"))
            return None if value is None else 1 - value
        if kind in ("$logic_and", "$logic_or"):
            left, right = any_one(get("A")), any_one(get("B"))
            if kind == "$logic_and" and 0 in (left, right):
                return 0
            if kind == "$logic_or" and 1 in (left, right):
                return 1
            return None if None in (left, right) else (left & right if kind == "$logic_and" else left | right)
        if kind == "$reduce_and":
            values = get("A")
            return 0 if 0 in values else (1 if None not in values else None)
        return None

    def cleared_sync(self, register, reset_bit, active, known):
        """True where the register loads a constant while the reset net is
        held at its active level, and only then."""
        cell = self.cells[register.cell]
        kind = cell["type"]
        pins = cell["connections"]
        forced = {reset_bit: active}
        if kind.startswith("$sdff"):
            control, inverted = self.trace_control(pins["SRST"][0])
            polarity = int(self.parameter(cell, "SRST_POLARITY")[-1])
            if control == reset_bit and polarity ^ inverted == active and kind != "$sdffce":
                return True
        if "EN" in pins and self.value(pins["EN"][0], forced, known) != 1:
            return False
        if all(self.value(bit, {}, self.free) is not None for bit in pins["D"]):
            return False
        return all(self.value(bit, forced, known) is not None for bit in pins["D"])

    # Clocks and cones

    def cell_inputs(self, name, position):
        """Input bits on which output bit `position` of a cell depends."""
        cell = self.cells[name]
        kind = cell["type"]
        pins = cell["connections"]
        if kind in BITWISE:
            found = []
            for pin in ("A", "B"):
                bits = pins.get(pin, [])
                if position < len(bits):
                    found.append(bits[position])
                elif bits and self.parameter(cell, pin + "_SIGNED").endswith("1"):
                    found.append(bits[-1])
            return found
        if kind == "$mux":
            return [pins["A"][position], pins["B"][position]] + pins["S"]
        if kind == "$bwmux":
            return [pins["A"][position], pins["B"][position], pins["S"][position]]
        if kind == "$pmux":
            width = len(pins["A"])
            return [pins["A"][position]] + pins["B"][position::width] + pins["S"]
        if kind == "$bmux":
            width = len(pins["Y"])
            return pins["A"][position::width] + pins["S"]
        if kind == "$demux":
            width = len(pins["A"])
            return [pins["A"][position % width]] + pins["S"]
        if kind in WHOLE_WORD:
            return [bit for pin, bits in pins.items() if pin != "Y" for bit in bits]
        if kind.startswith(KIT_GATES):
            directions = cell["port_directions"]
            return [bit for pin, bits in pins.items() if directions[pin] == "input" for bit in bits]
        return None

    def sources(self, start):
        """Registers in the combinational fan-in of a net bit, as a mask."""
        if not isinstance(start, int):
            return 0
        stack = [(start, False)]
        active = set()
        while stack:
            bit, expanded = stack.pop()
            if bit in self.fan_in:
                continue
            if bit in self.by_bit:
                self.fan_in[bit] = 1 << self.by_bit[bit].index
                continue
            driver = self.drivers.get(bit)
            if driver is None or driver[0] == "port":
                self.fan_in[bit] = 0
                continue
            inputs = [item for item in self.cell_inputs(driver[1], driver[2]) or [] if isinstance(item, int)]
            if expanded:
                mask = 0
                for item in inputs:
                    mask |= self.fan_in[item]
                self.fan_in[bit] = mask
                active.discard(bit)
                continue
            if bit in active:
                raise DesignError("combinational loop through %s" % readable(driver[1]))
            active.add(bit)
            stack.append((bit, True))
            for item in inputs:
                if item not in self.fan_in:
                    if item in active:
                        raise DesignError("combinational loop through %s" % readable(driver[1]))
                    stack.append((item, False))
        return self.fan_in[start]

    def trace_clock(self, bit, register):
        """Clock roots of a register, and the enables of clock gates on the way."""
        roots = set()
        enables = []
        pending = [bit]
        seen = set()
        while pending:
            bit = pending.pop()
            if not isinstance(bit, int) or bit in seen:
                continue
            seen.add(bit)
            driver = self.drivers.get(bit)
            if driver is None:
                raise DesignError("%s: undriven clock" % register.name)
            if driver[0] == "port":
                roots.add(driver[1])
                continue
            cell = self.cells[driver[1]]
            kind = cell["type"]
            pins = cell["connections"]
            if kind in PASS_THROUGH:
                pending.append(pins["A"][0])
            elif kind.startswith(KIT_CLOCK_GATE):
                pending.append(pins["CLK"][0])
                enables.extend(pins["GATE"] + pins["SCE"])
            elif kind.startswith(KIT_CLOCK_MUX):
                pending.extend(pins["A0"] + pins["A1"])
            elif kind in self.black_boxes:
                roots.add("%s.%s" % (readable(driver[1]), [pin for pin, bits in pins.items() if bit in bits][0]))
            else:
                raise DesignError("%s: clock through %s (%s)" % (register.name, readable(driver[1]), kind))
        return roots, enables

    def build_cones(self):
        for register in self.registers:
            cell = self.cells[register.cell]
            pins = cell["connections"]
            register.clocks, enables = self.trace_clock(pins["CLK"][0], register)
            bits = list(pins["D"]) + enables
            for pin in FLOP_PINS[cell["type"]][0]:
                bits.extend(pins[pin])
            mask = 0
            for bit in bits:
                mask |= self.sources(bit)
            register.cone = mask

    def members(self, mask):
        index = 0
        while mask:
            if mask & 1:
                yield self.registers[index]
            mask >>= 1
            index += 1

    def net_bit(self, name):
        entry = self.nets.get(name)
        if entry is None or len(entry["bits"]) != 1:
            raise DesignError("no net %s" % name)
        return entry["bits"][0]


# ------------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------------

def group(name):
    return re.sub(r"(\[\d+\])+$", "", name)


def check(netlist):
    core = netlist.net_bit("%s.%s" % (CORE_RESET, RESET_OUTPUT))
    apb = netlist.net_bit("%s.%s" % (APB_RESET, RESET_OUTPUT))
    reset_names = {core: "core reset", apb: "APB reset"}
    netlist.classify()
    netlist.build_cones()
    registers = netlist.registers

    def reset_of(register):
        return " and ".join(sorted(reset_names.get(root) or readable(netlist.net_name(root)) for root in register.roots))

    # A reset synchronizer drives the reset net itself, which may clear a D
    # input synchronously, so its registers are never a source.
    def is_reset_sync(register):
        return register.module == RESET_SYNC_MODULE

    def is_first_stage(register):
        return fnmatch.fnmatchcase(register.module, SYNC_MODULES) and group(register.local) == SYNC_FIRST_STAGE

    # Registers that each reset clears
    asynchronous = {}
    synchronous = {}
    counts = {}
    for reset, label in reset_names.items():
        asynchronous[reset] = {register.index for register in registers if netlist.cleared_by(register, reset)}
        for index in asynchronous[reset]:
            if registers[index].levels[reset] != {RESET_ACTIVE}:
                raise DesignError("%s is cleared while the %s is high" % (registers[index].name, label))
        known = {}
        synchronous[reset] = {register.index for register in registers if register.index not in asynchronous[reset]
                              and netlist.cleared_sync(register, reset, RESET_ACTIVE, known)}
        if not asynchronous[reset] | synchronous[reset]:
            raise DesignError("no register is cleared by the %s" % label)
        counts[label] = (len(asynchronous[reset]), len(synchronous[reset]))

    apb_clocked = [register for register in registers if register.clocks == {APB_CLOCK}]
    if not apb_clocked:
        raise DesignError("no register on %s" % APB_CLOCK)
    srams = sorted(name for name, cell in netlist.cells.items() if fnmatch.fnmatchcase(cell["type"], SRAM_PATTERN))
    if not srams:
        raise DesignError("no SRAM macro")

    violations = set()

    # R1, SRAM pins change only at clock edges
    pin_registers = set()
    for name in srams:
        cell = netlist.cells[name]
        for pin, bits in sorted(cell["connections"].items()):
            if cell["port_directions"][pin] != "input" or pin.endswith("CLK"):
                continue
            mask = 0
            for bit in bits:
                mask |= netlist.sources(bit)
            for register in netlist.members(mask):
                pin_registers.add(register.index)
                if register.roots:
                    violations.add(("R1", "%s/%s" % (readable(name), pin), group(register.name), reset_of(register)))
    for index in sorted(pin_registers):
        destination = registers[index]
        for source in netlist.members(destination.cone):
            if source.roots and not is_reset_sync(source):
                violations.add(("R1", group(destination.name), group(source.name), reset_of(source)))

    # R2, APB reset alone, and R3, core reset alone on pclk. A destination
    # that loads a constant while the reset is held takes its reset value at
    # the next edge anyway, so only one cleared by neither way is checked.
    for rule, reset, scope in (("R2", apb, registers), ("R3", core, apb_clocked)):
        cleared = asynchronous[reset] | synchronous[reset]
        for destination in scope:
            if destination.index in cleared or is_first_stage(destination):
                continue
            for source in netlist.members(destination.cone):
                if source.index in asynchronous[reset] and not is_reset_sync(source):
                    violations.add((rule, group(destination.name), group(source.name), reset_names[reset]))

    counts.update({"registers": len(registers), "pclk": len(apb_clocked), "srams": len(srams),
                   "pin registers": len(pin_registers)})
    return sorted(violations), counts


def apply_exceptions(violations):
    kept = []
    used = [0] * len(EXCEPTIONS)
    for violation in violations:
        waived = False
        for position, (rule, destination, source, _) in enumerate(EXCEPTIONS):
            if violation[0] == rule and fnmatch.fnmatchcase(violation[1], destination) \
                    and fnmatch.fnmatchcase(violation[2], source):
                used[position] += 1
                waived = True
        if not waived:
            kept.append(violation)
    unused = [EXCEPTIONS[position] for position, count in enumerate(used) if count == 0]
    return kept, used, unused


# ------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------

def run():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design description with the RTL file list")
    parser.add_argument("--root", help="folder the file list is relative to, if not the design's checkout")
    parser.add_argument("--phy-stub", required=True)
    parser.add_argument("--sram-verilog", required=True, help="folder of the kit's SRAM Verilog")
    parser.add_argument("--cell-verilog", required=True, help="the kit's standard cell Verilog")
    parser.add_argument("--work", required=True)
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    sys.setrecursionlimit(20000)
    try:
        top, path, black_boxes = elaborate(arguments, arguments.work)
        netlist = Netlist(path, top, black_boxes)
        violations, counts = check(netlist)
    except RecursionError:
        print("RESET CROSSING ERROR  logic too deep to evaluate")
        return 2
    except DesignError as error:
        print("RESET CROSSING ERROR  %s" % error)
        return 2

    kept, used, unused = apply_exceptions(violations)

    print("registers %d, on pclk %d" % (counts["registers"], counts["pclk"]))
    for label in ("core reset", "APB reset"):
        print("cleared by the %s: %d asynchronously, %d synchronously" % ((label,) + counts[label]))
    print("SRAM macros %d, pin registers %d" % (counts["srams"], counts["pin registers"]))
    for (rule, destination, source, reason), count in zip(EXCEPTIONS, used):
        print("excepted  %s  %-40s  %-40s  %d  (%s)" % (rule, destination, source, count, reason))
    if kept:
        width = max(len(destination) for _, destination, _, _ in kept)
        source_width = max(len(source) for _, _, source, _ in kept)
        for rule, destination, source, reset in kept:
            print("%s  %-*s  %-*s  %s" % (rule, width, destination, source_width, source, reset))
    for rule, destination, source, _ in unused:
        print("exception matches nothing  %s  %s  %s" % (rule, destination, source))

    if kept or unused:
        totals = ", ".join("%s %d" % (rule, sum(1 for item in kept if item[0] == rule)) for rule in ("R1", "R2", "R3"))
        print("RESET CROSSING FAIL  %d violations (%s), %d unused exceptions" % (len(kept), totals, len(unused)))
        return 1
    print("RESET CROSSING PASS")
    return 0


def main():
    # A crash must never read as a list of violations.
    try:
        return run()
    except Exception as error:
        print("RESET CROSSING ERROR  %s: %s" % (type(error).__name__, error))
        return 2


if __name__ == "__main__":
    sys.exit(main())
