#!/usr/bin/env python3
# ------------------------------------------------------------------------
# clock_segments.py
# Segment table of clock paths, from clock_segments.tcl and the DEFs
# ------------------------------------------------------------------------
"""Names each stage of the clock paths that clock_segments.tcl printed,
and adds the routed wire of the net that each stage drives, by layer, from
the two levels' DEFs. A partition net is looked up in the partition's DEF
under its name inside the partition. Prints one table a register, in
reStructuredText, and fails on a path it cannot read."""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_files import LayoutError, net_wires, read_def  # noqa: E402


def read_wires(path):
    """Routed length of each net, by layer, in um, patches left out."""
    try:
        design = read_def(path)
    except LayoutError as error:
        sys.exit(f"clock segments FAIL  {error}")
    wires = {}
    for entry in design["sections"].get("NETS", []):
        words = entry.split()
        if words[0] != "-":
            continue
        lengths = defaultdict(float)
        for layer, _, points in net_wires(entry, design["scale"], patches=False)[0]:
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                lengths[layer] += abs(x1 - x0) + abs(y1 - y0)
        wires[words[1].replace("\\", "")] = dict(lengths)
    return wires


def segment(instance, cell):
    """The trunk or tree level that an instance belongs to."""
    leaf = instance.split("/")[-1]
    inside = "/" in instance
    if instance == "clk":
        return "clk pin"
    if leaf == "clk" and inside:
        return "partition pin"
    if leaf.startswith("clk_trunk_entry"):
        return "entry"
    if re.match(r"clk_trunk_feed_\d+$", leaf):
        return "feed"
    if leaf in ("clk_trunk_root", "clk_trunk_root_east", "clk_trunk_root_groups"):
        return "root"
    if leaf in ("clk_trunk_west", "clk_trunk_east", "clk_trunk_west_groups", "clk_trunk_east_groups"):
        return "branch"
    if re.match(r"clk_trunk_(west|east)_feed_\d+$", leaf):
        return "branch feed"
    if re.match(r"clk_trunk_port\d_pin_\d+$", leaf):
        return "tap feed"
    if re.match(r"clk_tap_port\d_pin$", leaf):
        return "partition tap"
    if re.match(r"clk_tap_.*_pad\d+$", leaf):
        return "pad"
    if re.match(r"clk_tap_", leaf):
        return "group tap"
    if re.match(r"clk_trunk_", leaf):
        return "group feed"
    if "slgcp" in cell or "lgcp" in cell:
        return "gate"
    if "_leaf" in leaf:
        return "leaf"
    if re.search(r"dfr|sdf|dll|dfrbp", cell):
        return "register"
    level = "partition tree" if inside else "tree"
    return level


def read_paths(path, end_mark="clock segments"):
    """The stage list of each register, in the order printed: label to
    (register pin, stages), each stage (pin, cell, net, slew, delay,
    arrival)."""
    lines = open(path).read().splitlines()
    if not any(line.startswith(f"{end_mark} PASS") for line in lines):
        sys.exit(f"{end_mark} FAIL  the stage list did not end")
    paths = {}
    for line in lines:
        if not line.startswith("STAGE "):
            continue
        fields = line.split()
        if len(fields) != 9:
            sys.exit(f"{end_mark} FAIL  unread line: {line}")
        _, label, register, pin, cell, net, slew, delay, arrival = fields
        paths.setdefault(label, (register, []))[1].append(
            (pin, cell, net, float(slew), float(delay), float(arrival)))
    if not paths:
        sys.exit(f"{end_mark} FAIL  no stages")
    return paths


def cell_stages(stages):
    """One entry a cell: (instance, cell, wire in, own delay, slew out,
    driven net, arrival out, slew in, arrival in). The wire in is the delay
    into the cell's input, and the slew and net are those of the cell's
    output; a port or an end pin stands alone with no net."""
    cells = []
    index = 0
    while index < len(stages):
        pin, cell, net, slew, delay, arrival = stages[index]
        if cell == "port":
            cells.append((pin, cell, delay, 0.0, slew, net, arrival, slew, arrival))
            index += 1
            continue
        instance = pin.rsplit("/", 1)[0]
        if index + 1 < len(stages) and stages[index + 1][0].rsplit("/", 1)[0] == instance:
            out = stages[index + 1]
            cells.append((instance, cell, delay, out[4], out[3], out[2], out[5], slew, arrival))
            index += 2
        else:
            cells.append((instance, cell, delay, 0.0, slew, "-", arrival, slew, arrival))
            index += 1
    return cells


def table_row(segment_name, instance, cell, wire, own, slew, wires, arrival):
    length = sum(wires.values())
    layers = ", ".join(f"{layer} {value:.0f}" for layer, value in
                       sorted(wires.items(), key=lambda item: -item[1]) if value >= 1.0)
    return (segment_name, f"``{instance}``", cell.replace("sg13g2_", ""), f"{wire:.3f}", f"{own:.3f}",
            f"{slew:.3f}", f"{length:.0f}" if wires else "..", layers or "..", f"{arrival:.3f}")


def print_table(table):
    """A simple reStructuredText table, the first row its header."""
    widths = [max(len(row[column]) for row in table) for column in range(len(table[0]))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(value.ljust(width) for value, width in zip(table[0], widths)).rstrip())
    print(rule)
    for row in table[1:]:
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    print(rule)
    print()


HEADER = ("Segment", "Instance", "Cell", "Wire in (ns)", "Cell (ns)", "Slew out (ns)",
          "Wire out (um)", "Layers", "Arrival (ns)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stages", required=True, help="output of clock_segments.tcl")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--port-def", required=True)
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    paths = read_paths(args.stages)
    top_wires = read_wires(args.top_def)
    port_wires = read_wires(args.port_def)

    def wire_of(net):
        if net == "-":
            return {}
        if "/" in net:
            return port_wires.get(net.split("/", 1)[1].replace("\\", ""), {})
        return top_wires.get(net.replace("\\", ""), {})

    if args.title:
        print(args.title)
        print("~" * len(args.title))
        print()
    titles = {"latest_top": "Latest register of the top",
              "latest_partition": "Latest register of the partitions",
              "earliest_top_port": "Earliest port register of the top",
              "earliest_port_port": "Earliest port register of the partitions"}
    for label, (register, stages) in paths.items():
        print(f"{titles.get(label, label.replace('_', ' ').capitalize())}: ``{register}``")
        print()
        table = [HEADER]
        for instance, cell, wire, own, slew, net, arrival, slew_in, arrival_in in cell_stages(stages):
            # The partition's clock pin lies on the top tap's net: its row
            # gives the partition's own wire from the pin to the first cell
            # inside, and the arrival and slew there.
            if "/" in instance and cell != "port" and table[-1][0] == "partition tap":
                partition = instance.split("/", 1)[0]
                table.append(table_row("partition pin", f"{partition}/clk", "pin", 0.0, 0.0, slew_in,
                                       port_wires.get("clk", {}), arrival_in))
            table.append(table_row(segment(instance, cell), instance, cell, wire, own, slew, wire_of(net), arrival))
        print_table(table)


if __name__ == "__main__":
    main()
