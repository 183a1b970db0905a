#!/usr/bin/env python3
# ------------------------------------------------------------------------
# scan_shift.py
# Scan chain tracing and shift simulation of a netlist
# ------------------------------------------------------------------------

import argparse
import os
import random
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import NetlistError, read_netlists  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
LEADING_PATTERN = "00110101"
CHECKED_BITS = 256
BUFFER_CELL = re.compile(r"sg13g2_(buf|dlygate|dlyb)\w*$")
INVERTER_CELL = re.compile(r"sg13g2_inv\w*$")
LOCKUP_CELL = re.compile(r"sg13g2_dl[hl]r?q\w*$")


class ChainError(Exception):
    pass


# ------------------------------------------------------------------------
# Chain tracing
# ------------------------------------------------------------------------

def is_flop(instance):
    return "SCD" in instance.pins and "Q" in instance.pins


def pin_bits(modules, instance, pin):
    bits = instance.pins[pin]
    if not bits:
        return []
    if instance.cell in modules:
        names = modules[instance.cell].bits(pin)
    elif len(bits) == 1:
        names = [pin]
    else:
        names = ["%s[%d]" % (pin, index) for index in range(len(bits) - 1, -1, -1)]
    if len(names) != len(bits):
        raise ChainError("%s pin %s has %d bits connected, %d declared" % (instance.name, pin, len(bits), len(names)))
    return list(zip(names, bits))


class Tracer:
    def __init__(self, modules, scan_in, scan_out):
        self.modules = modules
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.loads = {}
        self.cache = {}

    def load_index(self, module):
        if module.name in self.loads:
            return self.loads[module.name]
        index = {}
        for instance in module.instances:
            for pin in instance.pins:
                for name, bit in pin_bits(self.modules, instance, pin):
                    if not bit.startswith("const:"):
                        index.setdefault(module.nets.find(bit), []).append((instance, name))
        outputs = {}
        for bit in module.port_bits("output"):
            if bit.startswith(self.scan_out + "["):
                outputs[module.nets.find(bit)] = bit
        self.loads[module.name] = (index, outputs)
        return index, outputs

    def next_stop(self, module, net):
        index, outputs = self.load_index(module)
        found = []
        pending = [(module.nets.find(net), 0)]
        seen = set()
        while pending:
            current, parity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in outputs:
                found.append(("port", outputs[current], parity))
            for instance, pin in index.get(current, []):
                if is_flop(instance) and pin == "SCD":
                    found.append(("flop", instance, parity))
                elif instance.cell in self.modules and pin.startswith(self.scan_in + "["):
                    found.append(("block", (instance, pin), parity))
                elif pin == "A" and BUFFER_CELL.match(instance.cell) and "X" in instance.pins:
                    pending.append((module.nets.find(instance.pins["X"][0]), parity))
                elif pin == "D" and LOCKUP_CELL.match(instance.cell) and "Q" in instance.pins:
                    # A lockup latch between clock domains holds the bit for
                    # half a cycle and adds no shift cycle.
                    pending.append((module.nets.find(instance.pins["Q"][0]), parity))
                elif pin == "A" and INVERTER_CELL.match(instance.cell) and "Y" in instance.pins:
                    pending.append((module.nets.find(instance.pins["Y"][0]), parity ^ 1))
        if len(found) != 1:
            what = "no scan load or port" if not found else "%d scan loads" % len(found)
            raise ChainError("net %s in %s reaches %s" % (net, module.name, what))
        return found[0]

    def trace(self, module, start):
        key = (module.name, start)
        if key in self.cache:
            return self.cache[key]
        flops = []
        parity = 0
        net = start
        while True:
            kind, item, step_parity = self.next_stop(module, net)
            parity ^= step_parity
            if kind == "port":
                result = (flops, parity, item)
                self.cache[key] = result
                return result
            if kind == "flop":
                flops.append("%s/%s" % (module.name, item.name))
                if len(flops) > 200000:
                    raise ChainError("chain from %s does not end" % start)
                net = item.pins["Q"][0]
            else:
                instance, pin = item
                inner, inner_parity, exit_pin = self.trace(self.modules[instance.cell], pin)
                flops.extend("%s/%s" % (instance.name, name) for name in inner)
                parity ^= inner_parity
                connected = dict(pin_bits(self.modules, instance, exit_pin.split("[")[0]))
                net = connected[exit_pin]
                if net.startswith("const:"):
                    raise ChainError("%s/%s is tied to a constant" % (instance.name, exit_pin))


def count_scan_flops(modules, name):
    module = modules[name]
    total = 0
    for instance in module.instances:
        if instance.cell in modules:
            total += count_scan_flops(modules, instance.cell)
        elif is_flop(instance):
            total += 1
    return total


def plain_flops(modules, name, liberty_flops):
    module = modules[name]
    total = 0
    for instance in module.instances:
        if instance.cell in modules:
            total += plain_flops(modules, instance.cell, liberty_flops)
        elif instance.cell in liberty_flops and not is_flop(instance):
            total += 1
    return total


# ------------------------------------------------------------------------
# Simulation sources
# ------------------------------------------------------------------------

def liberty_cells(path):
    text = open(path).read()
    cells = set(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M))
    flops = set()
    for found in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)(.*?)(?=^\s*cell\s*\(|\Z)", text, re.M | re.S):
        if re.search(r"^\s*(ff|latch)\s*\(", found.group(2), re.M):
            flops.add(found.group(1))
    return cells, flops


def macro_stub(name, lef_paths):
    for path in lef_paths:
        text = open(path).read()
        found = re.search(r"^MACRO\s+%s\s*$(.*?)^END\s+%s\s*$" % (re.escape(name), re.escape(name)), text, re.M | re.S)
        if not found:
            continue
        widths = {}
        directions = {}
        for pin, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", found.group(1), re.M | re.S):
            use = re.search(r"USE\s+(\w+)", body)
            if use and use.group(1) in ("POWER", "GROUND"):
                continue
            direction = re.search(r"DIRECTION\s+(\w+)", body)
            bus = re.match(r"(\w+)\[(\d+)\]$", pin)
            base = bus.group(1) if bus else pin
            widths[base] = max(widths.get(base, 0), int(bus.group(2)) + 1 if bus else 0)
            directions[base] = direction.group(1).lower() if direction else "input"
        lines = ["module %s (%s);" % (name, ", ".join(sorted(widths)))]
        for base in sorted(widths):
            kind = {"output": "output", "inout": "inout"}.get(directions[base], "input")
            span = "[%d:0] " % (widths[base] - 1) if widths[base] else ""
            lines.append("  %s %s%s;" % (kind, span, base))
            if kind == "output":
                lines.append("  assign %s = '0;" % base)
        lines.append("endmodule")
        return "\n".join(lines) + "\n"
    raise ChainError("no LEF gives macro %s" % name)


def used_cells(modules, name, found=None):
    found = set() if found is None else found
    for instance in modules[name].instances:
        if instance.cell in modules:
            used_cells(modules, instance.cell, found)
        else:
            found.add(instance.cell)
    return found


def write_bench(path, module, chains, cycles, clocks, high):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for port in module.ports:
        span = module.ranges.get(port)
        width = "[%d:%d] " % span if span else ""
        kind = "reg" if module.directions.get(port) == "input" else "wire"
        if module.directions.get(port) == "inout":
            kind = "wire"
        lines.append("  %s %s%s;" % (kind, width, port))
    lines.append("  reg [%d:0] stimulus [0:%d];" % (len(chains) - 1, cycles - 1))
    lines.append("  integer cycle;")
    lines.append("  integer misses [0:%d];" % (len(chains) - 1))
    lines.append("  integer checked [0:%d];" % (len(chains) - 1))
    lines.append("  %s dut (%s);" % (module.name, ", ".join(".%s(%s)" % (port, port) for port in module.ports)))
    lines.append("  initial begin")
    for port in module.ports:
        if module.directions.get(port) == "input":
            lines.append("    %s = %s;" % (port, "'1" if port in high else "'0"))
    lines.append('    $readmemb("stimulus.mem", stimulus);')
    for index in range(len(chains)):
        lines.append("    misses[%d] = 0;" % index)
        lines.append("    checked[%d] = 0;" % index)
    lines.append("    #100;")
    lines.append("    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles)
    for index, chain in enumerate(chains):
        lines.append("      %s = stimulus[cycle][%d];" % (chain["in"], index))
    lines.append("      #10;")
    for index, chain in enumerate(chains):
        length = len(chain["flops"])
        lines.append("      if (cycle >= %d && cycle < %d) begin" % (length, length + CHECKED_BITS))
        lines.append("        checked[%d] = checked[%d] + 1;" % (index, index))
        lines.append("        if (%s !== (stimulus[cycle - %d][%d] ^ 1'b%d))" % (chain["out"], length, index, chain["parity"]))
        lines.append("          misses[%d] = misses[%d] + 1;" % (index, index))
        lines.append("      end")
    lines.append("      #10;")
    for clock in clocks:
        lines.append("      %s = 1'b1;" % clock)
    lines.append("      #20;")
    for clock in clocks:
        lines.append("      %s = 1'b0;" % clock)
    lines.append("    end")
    for index, chain in enumerate(chains):
        lines.append('    $display("CHAIN %d checked %%0d misses %%0d", checked[%d], misses[%d]);' % (index, index, index))
    lines.append('    $display("SHIFT DONE");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")


def write_stimulus(path, chains, cycles, seed):
    generator = random.Random(seed)
    patterns = []
    for chain in chains:
        bits = [int(bit) for bit in LEADING_PATTERN]
        bits += [generator.randint(0, 1) for _ in range(cycles - len(bits))]
        patterns.append(bits)
    with open(path, "w") as output:
        for cycle in range(cycles):
            output.write("".join(str(patterns[index][cycle]) for index in reversed(range(len(chains)))) + "\n")


# ------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--clocks", default="clk,pclk")
    parser.add_argument("--high", default="rst_n,presetn,scan_en,test_mode")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--plain-limit", type=int, default=None,
                        help="most flops allowed outside the chains")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--trace-only", action="store_true")
    arguments = parser.parse_args()
    arguments.work = os.path.abspath(arguments.work)

    failures = 0

    # Chains from the netlist
    try:
        for path in arguments.netlist + arguments.lef + [arguments.liberty]:
            if not os.path.isfile(path):
                raise ChainError("cannot read %s" % path)
        modules = read_netlists(arguments.netlist)
        if arguments.top not in modules:
            raise ChainError("module %s is not in the netlists" % arguments.top)
        top = modules[arguments.top]
        tracer = Tracer(modules, arguments.scan_in, arguments.scan_out)
        chains = []
        for bit in reversed(top.bits(arguments.scan_in)):
            flops, parity, exit_port = tracer.trace(top, bit)
            chains.append({"in": bit, "out": exit_port, "flops": flops, "parity": parity})
    except (NetlistError, ChainError) as error:
        print("trace                    FAIL  %s" % error)
        print("SCAN SHIFT FAIL")
        return 1
    if top.directions.get(arguments.scan_in) != "input" or not chains:
        print("trace                    FAIL  no %s input on %s" % (arguments.scan_in, arguments.top))
        print("SCAN SHIFT FAIL")
        return 1

    on_chains = sum(len(chain["flops"]) for chain in chains)
    distinct = len(set(flop for chain in chains for flop in chain["flops"]))
    scan_flops = count_scan_flops(modules, arguments.top)
    cells, liberty_flops = liberty_cells(arguments.liberty)
    others = plain_flops(modules, arguments.top, liberty_flops)
    for chain in chains:
        print("chain %-18s -> %-14s %5d flops%s" % (chain["in"], chain["out"], len(chain["flops"]),
                                                  ", inverting" if chain["parity"] else ""))
    ends = [chain["out"] for chain in chains]
    if len(set(ends)) != len(ends) or distinct != on_chains:
        print("chains disjoint          FAIL  %d flop places for %d flops" % (on_chains, distinct))
        failures += 1
    if distinct != scan_flops:
        print("scan flops on chains     FAIL  %d of %d" % (distinct, scan_flops))
        failures += 1
    else:
        print("scan flops on chains     PASS  %d of %d" % (distinct, scan_flops))
    if arguments.plain_limit is None:
        print("flops without scan       INFO  %d" % others)
    elif others > arguments.plain_limit:
        print("flops without scan       FAIL  %d (at most %d)" % (others, arguments.plain_limit))
        failures += 1
    else:
        print("flops without scan       PASS  %d (at most %d)" % (others, arguments.plain_limit))
    if arguments.trace_only:
        print("SCAN SHIFT %s" % ("FAIL" if failures else "PASS"))
        return 1 if failures else 0

    # Cell models and stubs
    os.makedirs(arguments.work, exist_ok=True)
    models = os.path.join(arguments.work, "cells.v")
    result = subprocess.run(["yosys", "-q", "-p", "read_liberty -ignore_miss_func %s; write_verilog -noattr %s"
                             % (arguments.liberty, models)], capture_output=True, text=True)
    if result.returncode != 0:
        print("cell models              FAIL  %s" % result.stderr.strip().splitlines()[-1:])
        print("SCAN SHIFT FAIL")
        return 1
    modelled = set(re.findall(r"^module\s+(\w+)", open(models).read(), re.M)) | {"sg13g2_slgcp_1"}
    stubs = []
    try:
        for cell in sorted(used_cells(modules, arguments.top)):
            if cell in modelled:
                continue
            if cell in cells:
                raise ChainError("cell %s has no model" % cell)
            stubs.append(macro_stub(cell, arguments.lef))
    except ChainError as error:
        print("cell models              FAIL  %s" % error)
        print("SCAN SHIFT FAIL")
        return 1
    stub_path = os.path.join(arguments.work, "macro_stubs.v")
    open(stub_path, "w").write("".join(stubs))

    # Bench
    cycles = max(len(chain["flops"]) for chain in chains) + CHECKED_BITS
    clocks = [name for name in arguments.clocks.split(",") if name in top.directions]
    high = [name for name in arguments.high.split(",") if name in top.directions]
    write_bench(os.path.join(arguments.work, "scan_shift_tb.sv"), top, chains, cycles, clocks, high)
    write_stimulus(os.path.join(arguments.work, "stimulus.mem"), chains, cycles, arguments.seed)

    # Verilator build and run
    objects = os.path.join(arguments.work, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-j", str(arguments.jobs), "--top-module", "scan_shift_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-COMBDLY",
               "-Wno-LATCH", "-Wno-TIMESCALEMOD", "--x-assign", "unique", "--x-initial", "unique",
               "-CFLAGS", "-O1", "--Mdir", objects, "-o", "scan_shift_tb",
               os.path.join(arguments.work, "scan_shift_tb.sv"), models, os.path.join(HERE, "sg13g2_slgcp_1.v"),
               stub_path] + [os.path.abspath(path) for path in arguments.netlist]
    with open(os.path.join(arguments.work, "build.log"), "w") as log:
        build = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if build.returncode != 0:
        print("simulation build         FAIL  see %s" % os.path.join(arguments.work, "build.log"))
        print("SCAN SHIFT FAIL")
        return 1
    with open(os.path.join(arguments.work, "run.log"), "w") as log:
        run = subprocess.run([os.path.join(objects, "scan_shift_tb"), "+verilator+rand+reset+2",
                              "+verilator+seed+%d" % arguments.seed], cwd=arguments.work,
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=3600)
        log.write(run.stdout)
    results = dict((int(index), (int(checked), int(misses))) for index, checked, misses
                   in re.findall(r"^CHAIN (\d+) checked (\d+) misses (\d+)", run.stdout, re.M))
    if run.returncode != 0 or "SHIFT DONE" not in run.stdout:
        print("simulation run           FAIL  exit %d" % run.returncode)
        failures += 1
    for index, chain in enumerate(chains):
        checked, misses = results.get(index, (0, -1))
        state = "PASS" if checked == CHECKED_BITS and misses == 0 else "FAIL"
        failures += state == "FAIL"
        print("shift %-18s %s  %d bits after %d cycles, %d mismatches" % (chain["in"], state, checked,
                                                                         len(chain["flops"]), misses))
    print("SCAN SHIFT %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, subprocess.SubprocessError) as error:
        print("scan shift               FAIL  %s" % error)
        print("SCAN SHIFT FAIL")
        sys.exit(1)
