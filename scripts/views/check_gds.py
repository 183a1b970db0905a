#!/usr/bin/env python3
# ------------------------------------------------------------------------
# check_gds.py
# Hand-off GDS against the routed netlist's macros
# ------------------------------------------------------------------------

import argparse
import collections
import re
import sys

import klayout.db as db


def netlist_modules(paths):
    """Instance count of each master, for every module of the netlists."""
    modules = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^module\s+(\w+)\b(.*?)^endmodule", text, re.S | re.M):
            counts = collections.Counter()
            for master in re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", body, re.M):
                if master not in ("input", "output", "inout", "wire", "assign"):
                    counts[master] += 1
            modules[name] = counts
    return modules


def total(name, parent, children):
    """Placements of name anywhere below parent."""
    return sum(count * (1 if child == name else total(name, child, children))
               for child, count in children(parent).items())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="routed netlist of a level")
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro", action="append", default=[], help="master that must be laid out in full")
    parser.add_argument("--black-box", action="append", default=[], help="master that must be an empty cell")
    arguments = parser.parse_args()

    failures = 0

    def report(item, good, text):
        nonlocal failures
        failures += not good
        print("%-40s %s  %s" % (item, "PASS" if good else "FAIL", text))

    try:
        layout = db.Layout()
        layout.read(arguments.gds)
        modules = netlist_modules(arguments.netlist)
        if arguments.top not in modules:
            raise ValueError("no netlist holds module %s" % arguments.top)
    except (RuntimeError, OSError, ValueError) as error:
        print("%-40s FAIL  %s" % ("inputs", error))
        print("GDS CHECK FAIL")
        return 1

    tops = [cell.name for cell in layout.top_cells()]
    report("top cell", tops == [arguments.top], "top cells %s" % ", ".join(tops))
    top = layout.cell(arguments.top)
    if top is None:
        print("GDS CHECK FAIL")
        return 1

    # Placements of each master at every depth
    def gds_children(name):
        counts = collections.Counter()
        cell = layout.cell(name)
        for instance in cell.each_inst() if cell else []:
            counts[layout.cell(instance.cell_index).name] += instance.size()
        return counts

    def netlist_children(name):
        return modules.get(name, collections.Counter())

    for name in arguments.macro + arguments.black_box:
        expected = total(name, arguments.top, netlist_children)
        placed = total(name, arguments.top, gds_children)
        report("instances of %s" % name, expected > 0 and placed == expected,
               "%d in the GDS, %d in the netlists" % (placed, expected))
        cell = layout.cell(name)
        if cell is None:
            report("cell %s" % name, False, "missing")
            continue
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        children = cell.child_cells()
        if name in arguments.black_box:
            report("black box %s" % name, shapes == 0 and children == 0,
                   "%d shapes, %d child cells" % (shapes, children))
        else:
            report("layout of %s" % name, shapes + children > 0,
                   "%d shapes, %d child cells" % (shapes, children))

    box = top.dbbox()
    print("%-40s INFO  %.3f x %.3f um, %d cells" % ("extent", box.width(), box.height(), layout.cells()))
    print("GDS CHECK %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
