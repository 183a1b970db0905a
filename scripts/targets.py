#!/usr/bin/env python3
# ------------------------------------------------------------------------
# targets.py
# Floorplan and routing targets beyond the sign-off command
# ------------------------------------------------------------------------

import argparse
import re
import sys

from layout_files import LayoutError, core_box, lef_macros, net_wires, placed_box, read_def

OUTLINE_RATIO = (4.75, 5.25)
CHANNEL_MAX_UM = 30.0
KEEP_OUT_UM = 20.0
PARTITION = "bhs_port"
PHY = "bhs_phy"
PARTITION_COUNT = 4
TOP_SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
PARTITION_SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
PARTITION_SUPPLY_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
EDGE_UM = 1.0

# Targets that the sign-off command or another of these scripts measures
ELSEWHERE = (
    ("route latency and spread", "sign-off goals on the testbench FIGURE lines"),
    ("throughput", "sign-off goals on the testbench FIGURE lines"),
    ("setup and hold per level", "sign-off timing"),
    ("static IR drop", "sign-off ir"),
    ("partition utilization at most 55%", "partition_utilization.py"),
    ("port register skew, insertion delay", "clock_report.tcl"),
    ("VDDA current density", "vdda_current.py"),
    ("flat timing and port budgets", "flat_timing/flat_timing.py"),
)


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, good, detail):
        print("%-28s %s  %s" % (name, "PASS" if good else "FAIL", detail))
        self.failures += not good


def boxes_overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def signal_wires(design):
    # Yields (net, layer, box) for every routed segment of a signal net.
    for entry in design["sections"].get("NETS", []):
        name = entry.split()[1] if entry.startswith("-") else "?"
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
            continue
        wires, vias = net_wires(entry, design["scale"])
        for layer, width, points in wires:
            half = (width or 0.0) / 2
            for a, b in zip(points, points[1:] or points):
                yield name, layer, (min(a[0], b[0]) - half, min(a[1], b[1]) - half,
                                    max(a[0], b[0]) + half, max(a[1], b[1]) + half)
        for via, point in vias:
            yield name, "via:" + via, (point[0], point[1], point[0], point[1])


def routed(design):
    return any("ROUTED" in entry for entry in design["sections"].get("NETS", []))


VIA_TOPS = (("TopVia2", "TopMetal2"), ("TopVia1", "TopMetal1"), ("Via4", "Metal5"), ("Via3", "Metal4"),
            ("Via2", "Metal3"), ("Via1", "Metal2"))


def via_top(via):
    # The kit's via names start with their cut layer; others are left as
    # they are and so count as a wrong layer.
    for prefix, layer in VIA_TOPS:
        if via.lower().startswith(prefix.lower()):
            return layer
    return "via " + via


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--port-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    report = Report()
    for name, where in ELSEWHERE:
        print("%-28s INFO  measured by %s" % (name, where))
    try:
        macros = lef_macros(arguments.lef)
        top = read_def(arguments.top_def)
        port = read_def(arguments.port_def)
    except LayoutError as error:
        print("inputs                       FAIL  %s" % error)
        print("TARGETS FAIL")
        return 1

    # Partition size from its own DEF
    port_die = port["die"]
    macros[PARTITION] = {"width": port_die[2] - port_die[0], "height": port_die[3] - port_die[1],
                         "class": "BLOCK", "pins": {}}
    die = top["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]

    # Outline
    ratio = width / height
    report.item("outline about 5:1", OUTLINE_RATIO[0] <= ratio <= OUTLINE_RATIO[1],
                "%.1f x %.1f um, %.2f:1 (band %.2f-%.2f)" % (width, height, ratio, *OUTLINE_RATIO))

    # Partitions and channels
    try:
        partitions = sorted((placed_box(component, macros), name) for name, component in top["components"].items()
                            if component["master"] == PARTITION)
        phys = [(placed_box(component, macros), name) for name, component in top["components"].items()
                if component["master"] == PHY]
    except LayoutError as error:
        print("placement                    FAIL  %s" % error)
        print("TARGETS FAIL")
        return 1
    names = [name for _, name in partitions]
    report.item("one partition netlist", len(partitions) == PARTITION_COUNT,
                "%d instances of %s: %s" % (len(partitions), PARTITION, " ".join(names)))
    report.item("partitions west to east", names == sorted(names),
                "order %s" % " ".join(names))
    for (left, left_name), (right, right_name) in zip(partitions, partitions[1:]):
        channel = right[0] - left[2]
        report.item("channel %s-%s" % (left_name[-1], right_name[-1]), 0.0 <= channel <= CHANNEL_MAX_UM,
                    "%.2f um (at most %.0f um)" % (channel, CHANNEL_MAX_UM))

    # PHY placement and keep-out
    if len(phys) != 1:
        report.item("PHY macro", False, "%d instances of %s" % (len(phys), PHY))
    else:
        phy, phy_name = phys[0]
        core_east = core_box(top)[2]
        report.item("PHY on the east edge", abs(phy[2] - core_east) <= EDGE_UM,
                    "%s east side at %.2f um, core edge %.2f um" % (phy_name, phy[2], core_east))
        keep = (phy[0] - KEEP_OUT_UM, phy[1] - KEEP_OUT_UM, phy[2] + KEEP_OUT_UM, phy[3] + KEEP_OUT_UM)
        intruders = []
        for name, component in top["components"].items():
            if name == phy_name or component["place"] is None:
                continue
            try:
                box = placed_box(component, macros)
            except LayoutError as error:
                report.item("PHY keep-out", False, str(error))
                break
            if boxes_overlap(box, keep):
                intruders.append(name)
        report.item("PHY keep-out %.0f um" % KEEP_OUT_UM, not intruders,
                    "%d cells inside%s" % (len(intruders), (": " + " ".join(intruders[:3])) if intruders else ""))

    # Top pins by edge
    sides = {"north": [], "south": [], "west": [], "east": []}
    for name, pin in top["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if name.startswith("in") and "_data" in name:
            sides["north"].append((name, pin, lambda p: abs(p[1] - die[3]) <= EDGE_UM))
        elif name.startswith("out") and "_data" in name:
            sides["south"].append((name, pin, lambda p: abs(p[1] - die[1]) <= EDGE_UM))
        elif name.startswith("link_"):
            sides["east"].append((name, pin, lambda p: abs(p[0] - die[2]) <= EDGE_UM))
        else:
            sides["west"].append((name, pin, lambda p: abs(p[0] - die[0]) <= EDGE_UM))
    for side, pins in sides.items():
        off = [name for name, pin, on_edge in pins if pin["place"] is None or not on_edge(pin["place"])]
        report.item("pins %s" % side, bool(pins) and not off,
                    "%d pins, %d off the edge%s" % (len(pins), len(off), (": " + " ".join(off[:3])) if off else ""))
    for index, (box, name) in enumerate(partitions):
        for side, prefix in (("north", "in%d_data" % index), ("south", "out%d_data" % index)):
            placed = [pin["place"] for pin_name, pin in top["pins"].items()
                      if pin_name.startswith(prefix + "[") and pin["place"]]
            above = placed and all(box[0] <= place[0] <= box[2] for place in placed)
            report.item("%s over %s" % (prefix, name), bool(above),
                        "%d pins within x %.1f-%.1f" % (len(placed), box[0], box[2]))

    # Routing layers
    for design, allowed, level in ((top, TOP_SIGNAL_LAYERS, "top"), (port, PARTITION_SIGNAL_LAYERS, "partition")):
        if not routed(design):
            report.item("%s signal layers" % level, False, "no routed wires in %s" % design["path"])
            continue
        wrong = {}
        for net, layer, box in signal_wires(design):
            layer = via_top(layer[4:]) if layer.startswith("via:") else layer
            if layer not in allowed:
                wrong.setdefault(layer, net)
        report.item("%s signal layers" % level, not wrong,
                    "%s to %s%s" % (allowed[0], allowed[-1],
                                   "; found " + ", ".join("%s (%s)" % item for item in wrong.items()) if wrong else ""))
    signal_pin_layers = {layer for pin in top["pins"].values() if pin["use"] not in ("POWER", "GROUND")
                         for layer in pin["layers"]}
    report.item("TopMetal2 power only", "TopMetal2" not in signal_pin_layers,
                "signal pins on %s" % " ".join(sorted(signal_pin_layers)))
    supply = set()
    for entry in port["sections"].get("SPECIALNETS", []):
        for layer, width, points in net_wires(entry, port["scale"])[0]:
            supply.add(layer)
    report.item("partition grid layers", bool(supply) and supply <= set(PARTITION_SUPPLY_LAYERS),
                "supply wires on %s" % (" ".join(sorted(supply)) or "nothing"))

    # No signal over the PHY
    if len(phys) == 1 and routed(top):
        phy, phy_name = phys[0]
        pins = macros.get(PHY, {}).get("pins", {})
        # Wires may reach into the macro only as far as the pins on its west
        # face (the core side) and on its east face (the link pins).
        width = phy[2] - phy[0]
        shapes = [rect for pin in pins.values() if pin["use"] == "SIGNAL" for _, rect in pin["shapes"]]
        west = max([rect[2] for rect in shapes if rect[0] < width / 2] or [0.0])
        east = max([width - rect[0] for rect in shapes if rect[0] >= width / 2] or [0.0])
        inner = (phy[0] + west + 0.01, phy[1] + 0.01, phy[2] - east - 0.01, phy[3] - 0.01)
        over = sorted({net for net, layer, box in signal_wires(top) if boxes_overlap(box, inner)})
        report.item("no signal over the PHY", not over,
                    "%d nets%s" % (len(over), (": " + " ".join(over[:3])) if over else ""))
    elif len(phys) == 1:
        report.item("no signal over the PHY", False, "no routed wires in %s" % top["path"])

    print("TARGETS %s" % ("FAIL" if report.failures else "PASS"))
    return 1 if report.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ValueError, IndexError, KeyError, OSError) as error:
        print("%-24s FAIL  unreadable input: %s" % ("targets", error))
        print("TARGETS FAIL")
        sys.exit(1)
