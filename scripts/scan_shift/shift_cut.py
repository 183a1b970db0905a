#!/usr/bin/env python3
# ------------------------------------------------------------------------
# shift_cut.py
# Proof that registers whose hold check shift mode cuts are unobserved
# while the chains shift
# ------------------------------------------------------------------------

# A hold miss into a register is harmless in shift mode only if nothing
# that the register holds can reach a scan chain while scan_en is high.
# The netlist shows this when every load of the register's output, through
# buffers, is the functional D pin of a scan flop whose scan enable is driven from the
# scan_en port through buffers and an even number of inverters: with scan_en high each such flop
# takes its scan input, and the register's value goes nowhere.

import argparse
import fnmatch
import sys

from netlist import NetlistError, read_netlists

OUTPUT_PINS = ("Q", "Q_N", "X", "Y", "GCLK")
BUFFER_PREFIX = "sg13g2_buf_"
INVERTER_PREFIX = "sg13g2_inv_"
MAX_STAGES = 64


def connections(module):
    """Map each net root to its (instance, pin) connections."""
    found = {}
    for instance in module.instances:
        for pin, bits in instance.pins.items():
            for bit in bits:
                if bit.startswith("'"):
                    continue
                found.setdefault(module.nets.find(bit), []).append((instance, pin))
    return found


def driver(net_pins, root):
    drivers = [(instance, pin) for instance, pin in net_pins.get(root, []) if pin in OUTPUT_PINS]
    return drivers[0] if len(drivers) == 1 else None


def enable_source(module, net_pins, root, port_root):
    """Follows a scan enable back through buffers and inverters; True if it
    is the port itself, through an even number of inverters."""
    inversions = 0
    for _ in range(MAX_STAGES):
        if root == port_root:
            if inversions % 2:
                return False, "scan_en inverted"
            return True, "scan_en"
        found = driver(net_pins, root)
        if found is None:
            return False, "no single driver"
        instance, pin = found
        if instance.cell.startswith(BUFFER_PREFIX) and pin == "X" and len(instance.pins.get("A", [])) == 1:
            pass
        elif instance.cell.startswith(INVERTER_PREFIX) and pin == "Y" and len(instance.pins.get("A", [])) == 1:
            inversions += 1
        else:
            return False, "%s (%s)" % (instance.name, instance.cell)
        root = module.nets.find(instance.pins["A"][0])
    return False, "more than %d stages" % MAX_STAGES


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--registers", required=True, help="instance name pattern of the cut registers")
    parser.add_argument("--enable", default="scan_en")
    arguments = parser.parse_args()

    try:
        modules = read_netlists([arguments.netlist])
    except NetlistError as error:
        print("netlist                  FAIL  %s" % error)
        print("SHIFT CUT FAIL")
        return 1
    if arguments.top not in modules:
        print("netlist                  FAIL  no module %s" % arguments.top)
        print("SHIFT CUT FAIL")
        return 1
    module = modules[arguments.top]
    if arguments.enable not in module.ports:
        print("netlist                  FAIL  no port %s" % arguments.enable)
        print("SHIFT CUT FAIL")
        return 1

    net_pins = connections(module)
    port_root = module.nets.find(arguments.enable)
    outputs = set(module.nets.find(bit) for bit in module.port_bits("output"))
    registers = [instance for instance in module.instances
                 if fnmatch.fnmatchcase(instance.name, arguments.registers) and "Q" in instance.pins]
    if not registers:
        print("registers                FAIL  none match %s" % arguments.registers)
        print("SHIFT CUT FAIL")
        return 1

    failures = 0
    for register in sorted(registers, key=lambda instance: instance.name):
        problems = []
        root = module.nets.find(register.pins["Q"][0])
        if root in outputs:
            problems.append("drives an output port")
        # Hold buffers may stand between the register and its loads.
        loads = []
        pending = [root]
        buffers = 0
        while pending and buffers <= MAX_STAGES:
            net = pending.pop()
            if net != root and net in outputs:
                problems.append("drives an output port through buffers")
            for instance, pin in net_pins.get(net, []):
                if instance is register or pin in OUTPUT_PINS:
                    continue
                if instance.cell.startswith(BUFFER_PREFIX) and pin == "A" and "X" in instance.pins:
                    pending.append(module.nets.find(instance.pins["X"][0]))
                    buffers += 1
                    continue
                loads.append((instance, pin))
        if pending:
            problems.append("more than %d buffers behind it" % MAX_STAGES)
        if not loads:
            problems.append("has no load")
        for instance, pin in loads:
            if pin != "D" or "SCE" not in instance.pins or "SCD" not in instance.pins:
                problems.append("reaches %s/%s (%s)" % (instance.name, pin, instance.cell))
                continue
            good, source = enable_source(module, net_pins, module.nets.find(instance.pins["SCE"][0]), port_root)
            if not good:
                problems.append("%s takes its scan enable from %s" % (instance.name, source))
        state = "FAIL" if problems else "PASS"
        failures += bool(problems)
        detail = "; ".join(problems) if problems else \
            "only the D pin of %s, enabled from %s" % (", ".join(sorted(i.name for i, _ in loads)), arguments.enable)
        print("%-24s %s  %s" % (register.name, state, detail))

    print("SHIFT CUT %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
