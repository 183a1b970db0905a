#!/usr/bin/env python3
# ------------------------------------------------------------------------
# check_lef.py
# Block abstract against the netlist ports and pin plan
# ------------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from layout_files import LayoutError, lef_macros  # noqa: E402

# Pin plan by edge. Supply straps cross the block, so they have no edge.
EDGES = (
    (r"^in\d_data\[", "north"),
    (r"^out\d_data\[", "south"),
    (r"^(link_(tx|rx)[pn]|VDDA)$", "east"),
    (r"^(clk|rst_n|pclk|presetn|hop_strobe|test_mode|scan_en)$", "west"),
    (r"^(apb_|scan_in\[|scan_out\[)", "west"),
    (r"^(VDD|VSS)$", "inside"),
)
SUPPLY = ("VDD", "VSS", "VDDA")
TOUCH_UM = 0.005


def netlist_ports(path, top):
    text = open(path).read()
    module = re.search(r"^module\s+%s\b.*?;(.*?)^endmodule" % re.escape(top), text, re.S | re.M)
    if not module:
        raise LayoutError("%s has no module %s" % (path, top))
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);",
                                               module.group(1), re.M):
        for name in (name.strip() for name in names.split(",")):
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports["%s[%d]" % (name, bit)] = direction
            else:
                ports[name] = direction
    if not ports:
        raise LayoutError("module %s of %s declares no ports" % (top, path))
    return ports


def edges_of(box, width, height):
    touched = set()
    if box[1] <= TOUCH_UM:
        touched.add("south")
    if box[3] >= height - TOUCH_UM:
        touched.add("north")
    if box[0] <= TOUCH_UM:
        touched.add("west")
    if box[2] >= width - TOUCH_UM:
        touched.add("east")
    return touched


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--obstruct", nargs="+", required=True, help="layers that must be closed")
    parser.add_argument("--supply-layer", required=True)
    arguments = parser.parse_args()

    failures = 0

    def report(item, good, text):
        nonlocal failures
        failures += not good
        if not good or item.startswith(("outline", "edge", "supply", "obstruction", "ports")):
            print("%-28s %s  %s" % (item, "PASS" if good else "FAIL", text))

    try:
        macro = lef_macros([arguments.lef]).get(arguments.top)
        if macro is None:
            raise LayoutError("%s has no macro %s" % (arguments.lef, arguments.top))
        ports = netlist_ports(arguments.netlist, arguments.top)
        text = open(arguments.lef).read()
    except (LayoutError, OSError) as error:
        print("%-28s FAIL  %s" % ("inputs", error))
        print("ABSTRACT CHECK FAIL")
        return 1
    width, height = macro["width"], macro["height"]
    report("outline", width > 0 and height > 0, "%.3f x %.3f um, class %s" % (width, height, macro["class"]))
    directions = dict(re.findall(r"^\s*PIN\s+(\S+)\s*\n\s*DIRECTION\s+(\w+)", text, re.M))

    # Every port, its layer, direction and edge
    counts = {}
    for name in sorted(set(ports) | set(macro["pins"])):
        pin = macro["pins"].get(name)
        plan = next((edge for pattern, edge in EDGES if re.match(pattern, name)), None)
        if plan is None:
            report("pin %s" % name, False, "no edge in the pin plan")
            continue
        if name not in ports and name not in SUPPLY:
            report("pin %s" % name, False, "in the abstract but no port of the netlist")
            continue
        if pin is None:
            report("pin %s" % name, False, "missing from the abstract")
            continue
        if not pin["shapes"]:
            report("pin %s" % name, False, "no shape on any layer")
            continue
        if name in ports and directions.get(name, "").lower() != ports[name]:
            report("pin %s" % name, False, "direction %s, the netlist has %s" % (directions.get(name), ports[name]))
            continue
        touched = set()
        for layer, box in pin["shapes"]:
            touched |= edges_of(box, width, height)
        layers = sorted(set(layer for layer, box in pin["shapes"]))
        if plan == "inside":
            good = set(layers) == {arguments.supply_layer}
            report("pin %s" % name, good, "on %s" % ", ".join(layers))
        else:
            good = plan in touched
            report("pin %s" % name, good, "%s edge planned, on %s at %s" % (plan, ", ".join(layers),
                                                                          ", ".join(sorted(touched)) or "no edge"))
        if good:
            counts.setdefault(plan, []).append(layers)
    for edge in ("north", "south", "west", "east", "inside"):
        layers = sorted(set(layer for found in counts.get(edge, []) for layer in found))
        report("edge %s" % edge, edge in counts, "%d pins on %s" % (len(counts.get(edge, [])), ", ".join(layers)))
    report("ports", all(name in macro["pins"] for name in ports), "%d netlist ports" % len(ports))

    # Supply straps
    for net in SUPPLY:
        shapes = [box for layer, box in macro["pins"].get(net, {"shapes": []})["shapes"]
                  if layer == arguments.supply_layer]
        report("supply %s" % net, bool(shapes), "%d shapes on %s" % (len(shapes), arguments.supply_layer))

    # Obstructions
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    closed = {}
    for layer_text in re.split(r"^\s*LAYER\s+", obs.group(1) if obs else "", flags=re.M)[1:]:
        closed[layer_text.split()[0]] = [tuple(float(value) for value in found) for found in
                                         re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)",
                                                    layer_text)]
    for layer in arguments.obstruct:
        area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in closed.get(layer, []))
        report("obstruction %s" % layer, area >= width * height * 0.999,
               "%.1f%% of the outline" % (100.0 * area / (width * height)))
    pins = [box for net in SUPPLY for layer, box in macro["pins"].get(net, {"shapes": []})["shapes"]
            if layer == arguments.supply_layer]
    blocked = [box for box in pins if any(overlap(box, other) for other in closed.get(arguments.supply_layer, []))]
    report("obstruction %s" % arguments.supply_layer, not blocked,
           "%d boxes, %d supply pin shapes under one" % (len(closed.get(arguments.supply_layer, [])), len(blocked)))

    print("ABSTRACT CHECK %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
