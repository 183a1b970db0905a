#!/usr/bin/env python3
# ------------------------------------------------------------------------
# port_tree_segments.py
# Partition clock tree tables by kind of register
# ------------------------------------------------------------------------
"""Tables of the partition's own clock tree from port_tree_segments.tcl:
one row a kind of register with its arrivals behind the clk pin, its gate
arrivals and the fast-corner shift hold of each gated group, then the
late clock path to the latest and the earliest register of each kind,
level by level from the pin, with the routed wire of each driven net from
the partition's DEF. Fails on a list or a shift hold report it cannot
read."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_segments import HEADER, cell_stages, print_table, read_paths, read_wires, table_row  # noqa: E402

END_MARK = "port tree segments"

NAMES = {"port": "ungated port register", "internal": "ungated internal register",
         "bank": "register behind a FIR bank gate", "coefficient": "register behind a coefficient word gate"}


def kind_name(kind):
    return NAMES.get(kind, f"register behind a ``{kind}`` gate")


def read_summary(path):
    """KIND, GATE and PORTS lines of the stage list, as lists of words."""
    kinds, gates, ports = {}, {}, None
    for line in open(path).read().splitlines():
        words = line.split()
        if not words or words[0] not in ("KIND", "GATE", "PORTS"):
            continue
        if words[0] == "PORTS":
            ports = (int(words[1]), float(words[2]))
            continue
        if len(words) != 8:
            sys.exit(f"{END_MARK} FAIL  unread line: {line}")
        entry = (int(words[2]), *map(float, words[3:6]), int(words[6]), int(words[7]))
        (kinds if words[0] == "KIND" else gates)[words[1]] = entry
    if not kinds or ports is None:
        sys.exit(f"{END_MARK} FAIL  no summary of kinds")
    return kinds, gates, ports


def read_shift_hold(path):
    """Worst shift hold into and out of each gated group: kind to
    {direction: (slack, end, start)}."""
    lines = open(path).read().splitlines()
    if not any(line.startswith("group shift hold PASS") for line in lines):
        sys.exit(f"{END_MARK} FAIL  the group shift hold report did not end")
    holds = {}
    for index, line in enumerate(lines):
        found = re.match(r"group shift hold (\S+) (into|out_of)\s+(-?[\d.]+) ns to (\S+)", line)
        if not found:
            continue
        # A short start name carries its clock description on the same line
        start = next((re.sub(r"\s*\(.*\)$", "", later.split(":", 1)[1].strip())
                      for later in lines[index + 1:index + 4] if later.startswith("Startpoint:")), "..")
        kind, direction, slack, end = found.groups()
        holds.setdefault(kind, {})[direction] = (float(slack), end, start)
    return holds


def level_rows(stages, wires):
    """Rows of one path, each cell numbered by its level from the pin and
    named by its place in the path: the pin, tree cells, the gate, cells
    behind the gate, the leaf that drives the register, the register."""
    cells = cell_stages(stages)
    origin = cells[0][6]
    gated = False
    rows = []
    for level, (instance, cell, wire, own, slew, net, arrival, _, _) in enumerate(cells):
        if cell == "port":
            role = "pin"
        elif level == len(cells) - 1:
            role = "register"
        elif re.search(r"lgcp", cell):
            role = "gate"
            gated = True
        elif level == len(cells) - 2:
            role = "leaf"
        else:
            role = "gated tree" if gated else "tree"
        # The pin's own net carries the port's name
        if cell == "port" and net == "-":
            net = instance
        length = {} if net == "-" else wires.get(net.replace("\\", ""), {})
        rows.append(table_row(f"{level} {role}", instance, cell, wire, own, slew, length, arrival - origin))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stages", required=True, help="output of port_tree_segments.tcl")
    parser.add_argument("--shift-hold", required=True, help="output of bank_shift_hold.tcl with SHIFT_GROUPS")
    parser.add_argument("--port-def", required=True)
    args = parser.parse_args()

    paths = read_paths(args.stages, END_MARK)
    kinds, gates, ports = read_summary(args.stages)
    holds = read_shift_hold(args.shift_hold)
    for kind in gates:
        if kind not in holds:
            sys.exit(f"{END_MARK} FAIL  no shift hold for the {kind} group")
    wires = read_wires(args.port_def)

    print("Registers of each kind, late clock arrival behind the partition's clk pin (ns), with the gates'")
    print("own arrival at their CLK pin and the shift hold at the fast corner into and out of each group.")
    print()
    table = [("Kind", "Registers", "Stages", "Earliest", "Mean", "Latest", "Gates", "Gate arrival",
              "Gate level", "Shift hold into", "Shift hold out of")]
    for kind, (count, earliest, mean, latest, fewest, most) in kinds.items():
        row = [kind, str(count), f"{fewest}" if fewest == most else f"{fewest}-{most}",
               f"{earliest:.3f}", f"{mean:.3f}", f"{latest:.3f}"]
        if kind in gates:
            number, first, _, last, low, high = gates[kind]
            row += [str(number), f"{first:.3f}-{last:.3f}", f"{low}" if low == high else f"{low}-{high}",
                    f"{holds[kind]['into'][0]:+.3f}", f"{holds[kind]['out_of'][0]:+.3f}"]
        else:
            row += ["..", "..", "..", "..", ".."]
        table.append(tuple(row))
    print_table(table)
    print(f"Port registers, gated ones in: {ports[0]}, mean {ports[1]:.3f} ns.")
    print()

    table = [("Group", "Direction", "Slack (ns)", "Start", "End")]
    for kind, directions in holds.items():
        for direction in ("into", "out_of"):
            slack, end, start = directions[direction]
            table.append((kind, direction.replace("_", " "), f"{slack:+.3f}", f"``{start}``", f"``{end}``"))
    print("Worst shift hold paths of each gated group, fast corner.")
    print()
    print_table(table)

    for label, (register, stages) in paths.items():
        which, kind = label.split("_", 1)
        print(f"{which.capitalize()} {kind_name(kind)}: ``{register}``")
        print()
        print_table([HEADER] + level_rows(stages, wires))


if __name__ == "__main__":
    main()
