#!/usr/bin/env python3
# ------------------------------------------------------------------------
# check_spares.py
# Spare cell clusters against the spare plan
# ------------------------------------------------------------------------

import argparse
import collections
import os
import fnmatch
import re
import sys

SPARE = re.compile(r"^(spare_c\d+)_")
REACH = re.compile(r"^spare_c\d+_reach_")
REGISTER = re.compile(r"^sg13g2_s?dfrbpq?_\d+$")
CHAIN_PINS = {"SCD"}
TIE_FANOUT = 8
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna)")
AREAS = {}
FREE_TIE_LOADS = 2
LIVE_INPUTS = {"CLK", "RESET_B", "SCE", "SCD"}


def read_settings(path):
    text = open(path).read().replace("\\\n", " ")
    settings = {}
    for line in text.splitlines():
        found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


def pin_directions(paths):
    directions = {}
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(2))
            if size:
                AREAS[macro.group(1)] = float(size.group(1)) * float(size.group(2))
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", macro.group(2), re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            directions[macro.group(1)] = pins
    return directions


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    nets = {}
    for found in re.finditer(r"^(COMPONENTS|NETS)\s+\d+\s*;(.*?)^END\s+\1", text, re.S | re.M):
        for entry in found.group(2).split(";"):
            words = entry.split()
            if not words or words[0] != "-":
                continue
            if found.group(1) == "COMPONENTS":
                place = re.search(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+))?", entry)
                status = place.group(1) if place else "UNPLACED"
                location = None
                if place and place.group(2) is not None:
                    location = (float(place.group(2)) / units, float(place.group(3)) / units, place.group(4))
                components[words[1]] = (words[2], status, location)
            else:
                connections = re.split(r"\s\+\s", entry, maxsplit=1)[0]
                nets[words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
    return components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reference", help="DEF whose spare placement must be kept")
    parser.add_argument("--used", help="file naming the spare cells that a metal-only change has taken")
    parser.add_argument("--list", help="writes every spare cell with its place, clock and reset")
    args = parser.parse_args()

    settings = read_settings(args.config)
    for key in ("SPARE_MIX", "SPARE_REACH_UM", "SPARE_GROUPS", "SPARE_GROUP_CLUSTERS", "SPARE_GROUP_MARGIN_UM"):
        if key not in settings:
            print("spare check: %s is not set in %s" % (key, args.config))
            return 1
    mixes = {}
    for kind, key in (("full", "SPARE_MIX"), ("reach", "SPARE_REACH_MIX")):
        if key in settings:
            words = settings[key].split()
            mixes[kind] = collections.Counter({name: int(count) for name, count in zip(words[0::2], words[1::2])})
    reach = float(settings["SPARE_REACH_UM"])
    directions = pin_directions(args.lef)
    components, nets = read_def(args.def_path)
    faults = []
    used = set()
    if args.used and os.path.exists(args.used):
        used = {line.split("#")[0].strip() for line in open(args.used)} - {""}
        for name in sorted(used - set(components)):
            faults.append("%s is listed as used but is not in the layout" % name)

    # Pins of each net, and the net of each pin
    net_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net

    def direction(inst, pin):
        if inst == "PIN":
            return "PORT"
        if inst not in components:
            return "UNKNOWN"
        return directions.get(components[inst][0], {}).get(pin, "UNKNOWN")

    for name in sorted({inst for pins in nets.values() for inst, pin in pins if inst != "PIN"} - set(components)):
        if SPARE.match(name):
            faults.append("%s is on nets but is not in the layout" % name)

    def drivers(net):
        return [(inst, pin) for inst, pin in nets.get(net, []) if direction(inst, pin) == "OUTPUT"]

    # Clusters and their contents. A cluster whose cells carry the reach
    # tag was placed by the reach rule alone and holds the reach mix.
    clusters = collections.defaultdict(list)
    for name, (master, status, location) in components.items():
        found = SPARE.match(name)
        if found:
            clusters[found.group(1)].append(name)
    if not clusters:
        faults.append("no spare clusters in the layout")
    reach_clusters = set()
    centres = {}
    for cluster, members in sorted(clusters.items()):
        tagged = sum(1 for name in members if REACH.match(name))
        if tagged:
            reach_clusters.add(cluster)
        if tagged and tagged != len(members):
            faults.append("%s has %d of %d cells named as a reach cluster" % (cluster, tagged, len(members)))
        kind = "reach" if tagged else "full"
        held = collections.Counter(components[name][0] for name in members)
        if kind not in mixes:
            faults.append("%s is a reach cluster, but SPARE_REACH_MIX is not set" % cluster)
        elif held != mixes[kind]:
            faults.append("%s holds %s, not the planned %smix" % (cluster, dict(held), "reach " if tagged else ""))
        boxes = []
        for name in members:
            master, status, location = components[name]
            if status != "FIXED" or location is None:
                faults.append("%s is %s, not fixed in place" % (name, status))
                continue
            boxes.append(location[:2])
        if boxes:
            centres[cluster] = (sum(x for x, y in boxes) / len(boxes), sum(y for x, y in boxes) / len(boxes))

    # Sources traced back through buffers and inverters, and clock gates
    def source_of(net, through_gates=False):
        for _ in range(64):
            if net is None:
                return None
            sources = [(driver, pin) for driver, pin in nets[net] if direction(driver, pin) in ("OUTPUT", "PORT")]
            if not sources or sources[0][0] == "PIN":
                return net
            driver, pin = sources[0]
            master = components[driver][0]
            if re.match(r"sg13g2_(buf|inv)_", master):
                net = net_of.get((driver, "A"))
            elif through_gates and re.match(r"sg13g2_s?lgcp_", master):
                net = net_of.get((driver, "CLK"))
            else:
                return net
        return None

    def clock_root(inst):
        return source_of(net_of.get((inst, "CLK")), through_gates=True)

    # Clocks and resets of the design's own registers
    registers = [(name, location, clock_root(name)) for name, (master, status, location) in components.items()
                 if REGISTER.match(master) and not SPARE.match(name) and location]
    domain_resets = collections.defaultdict(collections.Counter)
    for name, location, clock in registers:
        reset = source_of(net_of.get((name, "RESET_B")))
        if reset is not None and not any(inst != "PIN" and "tie" in components[inst][0]
                                          for inst, pin in drivers(reset)):
            domain_resets[clock][reset] += 1

    # Inputs tied within the cluster, registers on a free-running clock of
    # the design, their domain's reset and the scan enable
    free_loads = collections.Counter()
    for cluster, members in sorted(clusters.items()):
        for name in members:
            if name in used:
                continue
            master = components[name][0]
            pins = directions.get(master)
            if pins is None:
                faults.append("%s: no LEF for %s" % (name, master))
                continue
            sequential = REGISTER.match(master) is not None
            if sequential:
                clock = source_of(net_of.get((name, "CLK")))
                if clock is None or clock != clock_root(name) or clock not in domain_resets:
                    faults.append("%s is not on a free-running clock of the design" % name)
                elif source_of(net_of.get((name, "RESET_B"))) != domain_resets[clock].most_common(1)[0][0]:
                    faults.append("%s is not reset as most registers of its clock are" % name)
                if source_of(net_of.get((name, "SCE"))) != "scan_en":
                    faults.append("%s/SCE does not come from scan_en" % name)
            for pin, kind in pins.items():
                net = net_of.get((name, pin))
                if kind == "INPUT":
                    if net is None:
                        faults.append("%s/%s is unconnected" % (name, pin))
                        continue
                    if sequential and pin in LIVE_INPUTS:
                        continue
                    tied = [inst for inst, _ in drivers(net) if inst != "PIN" and "tie" in components[inst][0]]
                    if not tied or any(not inst.startswith(cluster + "_") for inst in tied):
                        faults.append("%s/%s is not tied by its own cluster (net %s)" % (name, pin, net))
                elif kind == "OUTPUT":
                    loads = [] if net is None else [(inst, load) for inst, load in nets[net] if (inst, load) != (name, pin)]
                    if "tie" in master:
                        constant = "high" if "tiehi" in master else "low"
                        free_loads[(cluster, constant)] += max(0, TIE_FANOUT - len(loads))
                        for inst, load in loads:
                            if not inst.startswith(cluster + "_"):
                                faults.append("%s drives %s/%s outside its cluster" % (name, inst, load))
                        continue
                    for inst, load in follow_chain(loads, nets, net_of, components, directions):
                        if inst == "PIN":
                            if not load.startswith("scan_out"):
                                faults.append("%s/%s drives port %s" % (name, pin, load))
                        elif load not in CHAIN_PINS:
                            faults.append("%s/%s drives %s/%s, a load outside the scan chain" % (name, pin, inst, load))
        for constant in ("high", "low"):
            if free_loads[(cluster, constant)] < FREE_TIE_LOADS:
                faults.append("%s has %d free loads of constant %s, under %d" %
                              (cluster, free_loads[(cluster, constant)], constant, FREE_TIE_LOADS))

    # Distance rule, to a cluster with a register on the same clock
    cluster_clocks = {cluster: {clock_root(name) for name in members if REGISTER.match(components[name][0])}
                      for cluster, members in clusters.items()}
    worst = (0.0, None)
    far = 0
    for name, (x, y, orient), clock in registers:
        distances = [abs(x - cx) + abs(y - cy) for cluster, (cx, cy) in centres.items() if clock in cluster_clocks[cluster]]
        distance = min(distances) if distances else float("inf")
        far += distance > reach
        if distance > worst[0]:
            worst = (distance, name)
    if far:
        faults.append("%d registers lie over %.0f um from a cluster on their clock, the farthest %s at %.1f um" %
                      (far, reach, worst[1], worst[0]))

    # Clusters of the full mix by logic group, on each clock that drives a
    # tenth of its registers
    margin = float(settings["SPARE_GROUP_MARGIN_UM"])
    needed = int(settings["SPARE_GROUP_CLUSTERS"])
    group_words = settings["SPARE_GROUPS"].split()
    for group, pattern in zip(group_words[0::2], group_words[1::2]):
        members = [(name, x, y, clock) for name, (x, y, orient), clock in registers
                   if fnmatch.fnmatchcase(name.replace("\\", ""), pattern)]
        if not members:
            faults.append("logic group %s (%s) has no registers" % (group, pattern))
            continue
        for clock, count in collections.Counter(member[3] for member in members).items():
            if 10 * count < len(members):
                continue
            places = [(x, y) for name, x, y, root in members if root == clock]
            x0 = min(x for x, y in places) - margin
            x1 = max(x for x, y in places) + margin
            y0 = min(y for x, y in places) - margin
            y1 = max(y for x, y in places) + margin
            inside = sum(1 for cluster, (cx, cy) in centres.items() if cluster not in reach_clusters
                         and clock in cluster_clocks[cluster] and x0 <= cx <= x1 and y0 <= cy <= y1)
            if inside < needed:
                faults.append("logic group %s has %d clusters on clock %s in its area, under %d" %
                              (group, inside, clock, needed))

    # Placement kept since the reference layout
    if args.reference:
        reference, _ = read_def(args.reference)
        before = {name: value for name, value in reference.items() if SPARE.match(name)}
        after = {name: components[name] for name in components if SPARE.match(name)}
        for name in sorted(set(before) | set(after)):
            if name not in after:
                faults.append("%s of the reference layout is gone" % name)
            elif name not in before:
                faults.append("%s is not in the reference layout" % name)
            elif before[name][0] != after[name][0] or before[name][2] != after[name][2]:
                faults.append("%s changed from %s to %s" % (name, before[name], after[name]))

    function = [master for name, (master, status, location) in components.items()
                if master.startswith("sg13g2_") and not PHYSICAL.match(master) and not SPARE.match(name)]
    spare_masters = [components[name][0] for members in clusters.values() for name in members]
    spare_area = sum(AREAS.get(master, 0.0) for master in spare_masters)
    function_area = sum(AREAS.get(master, 0.0) for master in function)
    if args.list:
        with open(args.list, "w") as out:
            out.write("# Spare cells of %s, made by scripts/check_spares.py from the final layout\n" %
                      os.path.basename(args.def_path))
            out.write("# clusters %d cells %d registers %d area_um2 %.0f function_cells %d function_area_um2 %.0f "
                      "farthest_um %.1f reach_um %.0f reach_clusters %d\n" %
                      (len(clusters), len(spare_masters), sum(1 for master in spare_masters if REGISTER.match(master)),
                       spare_area, len(function), function_area, worst[0], reach, len(reach_clusters)))
            out.write("%-24s %-18s %10s %10s %-6s %-8s %-24s %s\n" %
                      ("cell", "master", "x_um", "y_um", "orient", "state", "clock", "reset"))
            for cluster, members in sorted(clusters.items()):
                for name in sorted(members):
                    master, status, location = components[name]
                    x, y, orient = location if location else (0.0, 0.0, "-")
                    clock = reset = "-"
                    if REGISTER.match(master):
                        clock = str(source_of(net_of.get((name, "CLK"))))
                        reset = str(source_of(net_of.get((name, "RESET_B"))))
                    out.write("%-24s %-18s %10.2f %10.2f %-6s %-8s %-24s %s\n" %
                              (name, master, x, y, orient, "used" if name in used else "spare", clock, reset))

    cells = len(spare_masters)
    print("spare clusters %d (%d of the reach mix), cells %d (%.2f%% of %d other standard cells), %.0f um2, "
          "registers %d, farthest register %.1f um (rule %.0f um)" %
          (len(clusters), len(reach_clusters), cells, 100.0 * cells / max(1, len(function)), len(function),
           spare_area, len(registers), worst[0], reach))
    for fault in faults[:40]:
        print("  " + fault)
    if len(faults) > 40:
        print("  ... %d faults in all" % len(faults))
    print("spare cells                  %s" % ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


def follow_chain(loads, nets, net_of, components, directions):
    """Loads reached through buffers, which scan repair may put in a chain."""
    reached = []
    pending = list(loads)
    seen = set()
    while pending:
        inst, pin = pending.pop()
        if (inst, pin) in seen:
            continue
        seen.add((inst, pin))
        if inst != "PIN" and inst in components and re.match(r"sg13g2_(buf|dlygate)", components[inst][0]):
            for out_pin, kind in directions.get(components[inst][0], {}).items():
                if kind == "OUTPUT" and (inst, out_pin) in net_of:
                    pending.extend(load for load in nets[net_of[(inst, out_pin)]] if load != (inst, out_pin))
            continue
        reached.append((inst, pin))
    return reached


if __name__ == "__main__":
    sys.exit(main())
