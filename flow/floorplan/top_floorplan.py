#!/usr/bin/env python3
# ------------------------------------------------------------------------
# top_floorplan.py
# Derives the top floorplan and writes its Tcl
# ------------------------------------------------------------------------

import argparse
import math
import os
import re
import sys

# ------------------------------------------------------------------------
# Grid of the kit
# ------------------------------------------------------------------------

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
MANUFACTURING = 0.005
MARGIN = 10.08                 # die edge to core, rows and pins

# ------------------------------------------------------------------------
# Regions, west to east
# ------------------------------------------------------------------------

PARTITIONS = 4
CHANNEL = 30.0
WEST_WIDTH = 823.0             # the upper dwell SRAM leaves a 56 um column to the strip
EAST_WIDTH = 487.0
NORTH_STRIP = 150.0
SOUTH_CHANNEL = 40.0

DWELL_SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"
SLOT_SRAM = "RM_IHPSG13_1P_256x32_c2_bm_bist"
SRAM_CHANNEL = 90.0            # shared logic channel between facing SRAMs
WEST_CORRIDOR = 200.0          # above the upper dwell SRAM, into the north strip
PHY_SIZE = (320.0, 240.0)
PHY_KEEPOUT = 20.0

# ------------------------------------------------------------------------
# Power grid and bump plan
# ------------------------------------------------------------------------

# TopMetal2 carries both nets in horizontal straps, VDD and VSS 40 um apart.
# The PHY's own TopMetal2 supply pins lie on the same 80 um pitch, so the
# macro is placed to put them under straps of its net.
STRAP2_WIDTH = 8.0
STRAP2_PITCH = 80.0
STRAP1_WIDTH = 4.0
STRAP1_PITCH = 75.6
PHY_VDD_PIN_Y = 20.0
BUMP_PITCH_X = 400.0
VDDA_WIDTH = 10.0


def snap(value, grid):
    return round(math.floor(value / grid + 1e-9) * grid, 3)


def snap_up(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 3)


def lef_size(path, name):
    text = open(path).read()
    found = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(name), text, re.S)
    if not found:
        sys.exit("no size of %s in %s" % (name, path))
    return float(found.group(1)), float(found.group(2))


def lef_pins(path, name):
    """Pin names and first rectangle of a macro."""
    text = open(path).read()
    body = re.search(r"MACRO\s+%s\b(.*?)\nEND %s" % (re.escape(name), re.escape(name)), text, re.S).group(1)
    pins = {}
    for found in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
        layer = re.search(r"LAYER (\S+)", found.group(2)).group(1)
        box = [float(v) for v in re.search(r"RECT ([-\d. ]+);", found.group(2)).group(1).split()]
        pins[found.group(1)] = (layer, box)
    return pins


def lef_supply_straps(path, name, net):
    """Rectangles of a macro's supply pin on TopMetal1."""
    text = open(path).read()
    body = re.search(r"MACRO\s+%s\b(.*?)\nEND %s" % (re.escape(name), re.escape(name)), text, re.S).group(1)
    pin = re.search(r"PIN %s\b(.*?)END %s" % (net, net), body, re.S)
    if not pin:
        return []
    return [[float(v) for v in found.group(1).split()]
            for found in re.finditer(r"RECT ([-\d. ]+);", pin.group(1))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit-sram-lef", nargs=2, required=True)
    parser.add_argument("--phy-lef", required=True)
    parser.add_argument("--port-lef", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    dwell_size = lef_size(args.kit_sram_lef[0], DWELL_SRAM)
    slot_size = lef_size(args.kit_sram_lef[1], SLOT_SRAM)
    # The partition's size comes from its own abstract.
    port_size = lef_size(args.port_lef, "bhs_port")
    phy_size = lef_size(args.phy_lef, "bhs_phy")
    if phy_size != PHY_SIZE:
        sys.exit("PHY abstract is %.2f x %.2f" % phy_size)

    # Die: partitions and channels between the end regions, strip above
    east_needed = max(PHY_KEEPOUT + PHY_SIZE[0], slot_size[0]) + MARGIN + 2 * CHANNEL
    if EAST_WIDTH < east_needed:
        sys.exit("east region %.2f um is short of %.2f um" % (EAST_WIDTH, east_needed))
    row_width = PARTITIONS * port_size[0] + (PARTITIONS + 1) * CHANNEL
    die_width = snap_up(WEST_WIDTH + row_width + EAST_WIDTH, SITE_WIDTH * 10)
    die_height = snap_up(MARGIN + SOUTH_CHANNEL + port_size[1] + NORTH_STRIP, ROW_HEIGHT)
    core = (MARGIN, snap_up(MARGIN, ROW_HEIGHT),
            snap(die_width - MARGIN - MARGIN, SITE_WIDTH) + MARGIN,
            snap(die_height - 2 * MARGIN, ROW_HEIGHT) + snap_up(MARGIN, ROW_HEIGHT))

    # Partitions on rows, west to east
    port_y = snap(core[1] + SOUTH_CHANNEL, ROW_HEIGHT)
    ports = []
    # Each origin is snapped down from the last one, so that no channel
    # grows past its 30 um.
    x = WEST_WIDTH + CHANNEL
    for _ in range(PARTITIONS):
        ports.append((snap(x, SITE_WIDTH), port_y))
        x = ports[-1][0] + port_size[0] + CHANNEL
    east_start = ports[-1][0] + port_size[0] + CHANNEL
    strip = (ports[0][0], port_y + port_size[1], ports[-1][0] + port_size[0], core[3])

    # PHY: east edge of the core, keep-out below the north edge
    phy_x = snap(core[2] - PHY_SIZE[0], SITE_WIDTH)
    phy_y = snap(core[3] - PHY_KEEPOUT - PHY_SIZE[1], ROW_HEIGHT)

    # TopMetal2 straps placed so that the PHY's VDD pin row lies on one
    strap2_offset = round((phy_y + PHY_VDD_PIN_Y - core[1]) % STRAP2_PITCH, 3)
    vdd_straps = []
    y = core[1] + strap2_offset
    while y < core[3]:
        vdd_straps.append(round(y, 3))
        y += STRAP2_PITCH

    keepout = (phy_x - PHY_KEEPOUT, phy_y - PHY_KEEPOUT, core[2], min(phy_y + PHY_SIZE[1] + PHY_KEEPOUT, core[3]))

    # PHY slot buffer SRAMs stacked south of the keep-out, pins facing
    slot_x = snap(core[2] - slot_size[0], SITE_WIDTH)
    slot_upper_y = snap(keepout[1] - slot_size[1] - 4 * ROW_HEIGHT, ROW_HEIGHT)
    slot_lower_y = snap(slot_upper_y - SRAM_CHANNEL - slot_size[1], ROW_HEIGHT)

    # Dwell SRAMs face each other across the west region's logic, the lower
    # one on the south edge. Both nearly span the region, so they stand
    # flush with its west edge, which leaves the widest column beside them,
    # and the upper one stands a corridor below the north edge, through
    # which the logic reaches the north strip at its full height.
    dwell_x = snap_up(core[0], SITE_WIDTH)
    dwell_lower_y = snap_up(core[1] + 2 * ROW_HEIGHT, ROW_HEIGHT)
    dwell_upper_y = snap(core[3] - WEST_CORRIDOR - dwell_size[1], ROW_HEIGHT)
    west_logic = (dwell_lower_y + dwell_size[1], dwell_upper_y)
    if dwell_x + dwell_size[0] > ports[0][0] - CHANNEL / 2:
        sys.exit("dwell SRAMs reach the first partition")

    # North and south pins over their partitions
    port_pins = lef_pins(args.port_lef, "bhs_port")
    out_x = [(port_pins[f"out_data[{bit}]"][1][0] + port_pins[f"out_data[{bit}]"][1][2]) / 2 for bit in range(28)]
    gap = [(box[0] + box[2]) / 2 for name, (layer, box) in port_pins.items() if name.startswith("bus_data[")]
    gap_centre = (min(gap) + max(gap)) / 2

    # Link and VDDA pins face the die edge at the PHY's own pins
    phy_pins = lef_pins(args.phy_lef, "bhs_phy")
    link = {}
    for name in ("link_txp", "link_txn", "link_rxp", "link_rxn"):
        layer, box = phy_pins[name]
        link[name] = round(phy_y + (box[1] + box[3]) / 2, 3)
    vdda = []
    text = open(args.phy_lef).read()
    body = re.search(r"PIN VDDA(.*?)END VDDA", text, re.S).group(1)
    for found in re.finditer(r"RECT ([-\d. ]+);", body):
        box = [float(v) for v in found.group(1).split()]
        vdda.append(round(phy_y + (box[1] + box[3]) / 2, 3))

    # Bumps: one row of each net on every third strap pair, 400 um apart
    bumps = {"VDD": [], "VSS": []}
    for index, y in enumerate(vdd_straps):
        if index % 3 != 1:
            continue
        for column in range(int(die_width // BUMP_PITCH_X)):
            x = BUMP_PITCH_X / 2 + column * BUMP_PITCH_X
            net = "VDD" if column % 2 == 0 else "VSS"
            # A VSS bump takes the strap above its row, or the one below
            # where the row is the last strap under the core's north edge.
            vss_y = y + STRAP2_PITCH / 2 if y + STRAP2_PITCH / 2 + STRAP2_WIDTH / 2 <= core[3] \
                else y - STRAP2_PITCH / 2
            bumps[net].append((x, y if net == "VDD" else vss_y))

    def box(values):
        return "{%s}" % " ".join("%.3f" % v for v in values)

    lines = [
        "# " + "-" * 72,
        "# top_floorplan.tcl",
        "# Top floorplan figures",
        "# " + "-" * 72,
        "",
        "# Generated by flow/floorplan/top_floorplan.py; edit that script and",
        "# run make -f tools/top.mk floorplan-include to renew this file.",
        "",
        "# Die and core",
        "set ::top(die)            %s" % box((0, 0, die_width, die_height)),
        "set ::top(core)           %s" % box(core),
        "set ::top(north_strip)    %s" % box(strip),
        "",
        "# Partitions, west to east",
        "set ::top(port_origins)   {%s}" % " ".join(box(p) for p in ports),
        "set ::top(port_size)      %s" % box(port_size),
        "set ::top(port_gap_x)     %.3f" % gap_centre,
        "set ::top(port_out_x)     {%s}" % " ".join("%.3f" % v for v in out_x),
        "",
        "# Dwell SRAMs, west region",
        "set ::top(dwell_upper)    %s" % box((dwell_x, dwell_upper_y)),
        "set ::top(dwell_lower)    %s" % box((dwell_x, dwell_lower_y)),
        "set ::top(west_logic)     %s" % box(west_logic),
        "",
        "# PHY and its slot buffer, east region",
        "set ::top(east_x)         %.3f" % east_start,
        "set ::top(phy_origin)     %s" % box((phy_x, phy_y)),
        "set ::top(phy_keepout)    %s" % box(keepout),
        "set ::top(slot_upper)     %s" % box((slot_x, slot_upper_y)),
        "set ::top(slot_lower)     %s" % box((slot_x, slot_lower_y)),
        "set ::top(link_y)         {%s}" % " ".join("%s %.3f" % item for item in link.items()),
        "set ::top(vdda_y)         {%s}" % " ".join("%.3f" % v for v in vdda),
        "set ::top(vdda_width)     %.3f" % VDDA_WIDTH,
        "",
        "# Grid",
        "set ::top(strap2)         {%.3f %.3f %.3f}" % (STRAP2_WIDTH, STRAP2_PITCH, strap2_offset),
        "set ::top(strap1)         {%.3f %.3f}" % (STRAP1_WIDTH, STRAP1_PITCH),
        "",
    ]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))

    print("die %.2f x %.2f um, east region %.2f um wide" % (die_width, die_height, die_width - east_start))
    print("partitions at x %s, y %.2f" % (" ".join("%.2f" % p[0] for p in ports), port_y))
    print("PHY at %.2f %.2f, keep-out %s" % (phy_x, phy_y, box(keepout)))
    for net, points in bumps.items():
        print("sources.%s = [%s]" % (net, ", ".join('["TopMetal2", %.2f, %.2f]' % p for p in points)))

    # Partition feed points: where a TopMetal2 strap of the top crosses a
    # TopMetal1 supply strap of the partition, in partition coordinates
    for net, offset in (("VDD", 0.0), ("VSS", STRAP2_PITCH / 2)):
        rows = [y + offset - ports[0][1] for y in vdd_straps]
        points = []
        for rect in sorted(lef_supply_straps(args.port_lef, "bhs_port", net)):
            for y in rows:
                if rect[1] <= y <= rect[3]:
                    points.append(((rect[0] + rect[2]) / 2, y))
        points.sort(key=lambda p: (p[1], p[0]))
        print("partition sources.%s = [%s]" % (net, ", ".join('["TopMetal1", %.2f, %.2f]' % p for p in points)))
    print("wrote %s" % os.path.relpath(args.output))


if __name__ == "__main__":
    main()
