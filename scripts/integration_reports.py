#!/usr/bin/env python3
# ------------------------------------------------------------------------
# integration_reports.py
# Integration tables and drop map from the final run
# ------------------------------------------------------------------------

import argparse
import csv
import json
import os
import re
import struct
import subprocess
import sys
import tomllib
import zlib

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path[:0] = [HERE, os.path.join(HERE, "flat_timing"), os.path.join(HERE, "views"), os.path.join(ROOT, "views")]

import gen_phy_views as phy  # noqa: E402
from flat_timing import BUDGETS  # noqa: E402
from layout_files import lef_macros, net_wires, read_def  # noqa: E402
from vdda_current import PHY_CURRENT_MA, tech_limits  # noqa: E402

SUPPLY_V = 1.2
SHARE_PCT = {"VDD": 3.0, "VDDA": 2.0}
EDGE_GROUPS = (
    ("north", r"^(in\d_data)\[", None),
    ("south", r"^(out\d_data)\[", None),
    ("west", r"^(clk|rst_n|pclk|presetn|hop_strobe)$", "clocks, resets, strobe"),
    ("west", r"^apb_", "APB"),
    ("west", r"^(scan_|test_mode)", "scan"),
    ("east", r"^link_", "link"),
    ("east", r"^VDDA$", "VDDA"),
    ("inside", r"^(VDD|VSS)$", None),
)


class ReportError(Exception):
    pass


def table(intro, header, rows):
    """An RST simple table with its introducing sentence."""
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [intro, "", rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells[1:]]
    return "\n".join(lines + [rule, ""])


def load_json(path):
    try:
        return json.load(open(path))
    except (OSError, ValueError) as error:
        raise ReportError("cannot read %s: %s" % (path, error))


def item_text(report, check, name):
    for item in report["checks"].get(check, {}).get("items", []):
        if item["name"] == name:
            return item["text"]
    raise ReportError("%s has no %s item %s" % (report.get("name"), check, name))


def voltages(path):
    try:
        with open(path) as source:
            return [(row["Instance"], float(row["X location"]), float(row["Y location"]), float(row["Voltage"]))
                    for row in csv.DictReader(source)]
    except (OSError, KeyError, ValueError) as error:
        raise ReportError("cannot read %s: %s" % (path, error))


# ------------------------------------------------------------------------
# Outline and pins
# ------------------------------------------------------------------------

def outline_and_pins(lef_path, port_lef_path):
    block = lef_macros([lef_path]).get("bhs_top")
    port = lef_macros([port_lef_path]).get("bhs_port")
    if block is None or port is None:
        raise ReportError("the abstracts hold no bhs_top or bhs_port")
    width, height = block["width"], block["height"]
    outline = table("The outline of the block and of its partition are read from their abstracts.",
                    ["Quantity", "Value"],
                    [["block outline", "%.2f x %.2f um" % (width, height)],
                     ["block area", "%.3f mm2" % (width * height / 1e6)],
                     ["aspect ratio", "%.2f:1" % (width / height)],
                     ["partition outline", "%.2f x %.2f um" % (port["width"], port["height"])]])

    groups = {}
    for name, pin in block["pins"].items():
        for edge, pattern, label in EDGE_GROUPS:
            found = re.match(pattern, name)
            if found:
                key = (edge, label or found.group(1))
                groups.setdefault(key, []).append(pin)
                break
        else:
            raise ReportError("pin %s is in no group of the pin plan" % name)
    rows = []
    order = {"north": 0, "south": 1, "west": 2, "east": 3, "inside": 4}
    for (edge, label), pins in sorted(groups.items(), key=lambda item: (order[item[0][0]], item[0][1])):
        boxes = [box for pin in pins for layer, box in pin["shapes"]]
        layers = sorted(set(layer for pin in pins for layer, box in pin["shapes"]))
        if edge in ("north", "south"):
            span = "x %.2f to %.2f" % (min(box[0] for box in boxes), max(box[2] for box in boxes))
        elif edge == "inside":
            span = "y %.2f to %.2f, %d straps" % (min(box[1] for box in boxes), max(box[3] for box in boxes),
                                                 len(boxes))
        else:
            span = "y %.2f to %.2f" % (min(box[1] for box in boxes), max(box[3] for box in boxes))
        rows.append([edge, label, len(pins), ", ".join(layers), span])
    pins = table("The pins are placed by edge as listed below, with their span along the edge in the block's "
                 "own coordinates (origin at the south-west corner).",
                 ["Edge", "Pins", "Count", "Layer", "Span (um)"], rows)
    return outline, pins, block


# ------------------------------------------------------------------------
# Supply straps, feed points and bumps
# ------------------------------------------------------------------------

def supply(block, config_path):
    rows = []
    for net in ("VDD", "VSS", "VDDA"):
        shapes = [box for layer, box in block["pins"].get(net, {"shapes": []})["shapes"]]
        layers = sorted(set(layer for layer, box in block["pins"].get(net, {"shapes": []})["shapes"]))
        if not shapes:
            raise ReportError("the abstract has no %s pin" % net)
        widths = sorted(set(round(box[3] - box[1], 2) for box in shapes))
        centres = sorted(set(round((box[1] + box[3]) / 2, 2) for box in shapes))
        pitches = sorted(set(round(b - a, 2) for a, b in zip(centres, centres[1:])))
        rows.append([net, ", ".join(layers), len(shapes), "/".join("%.2f" % width for width in widths),
                     "/".join("%.2f" % pitch for pitch in pitches) or "-",
                     "%.2f to %.2f" % (centres[0], centres[-1])])
    straps = table("The supply pins of the abstract are listed below. VDD and VSS are straps across the block "
                   "and VDDA is a pair of pins at the east edge.",
                   ["Net", "Layer", "Shapes", "Width (um)", "Pitch (um)", "Centres y (um)"], rows)

    try:
        config = tomllib.load(open(config_path, "rb"))
        sources = config["power"]["sources"]
    except (OSError, KeyError, ValueError) as error:
        raise ReportError("cannot read the feed points of %s: %s" % (config_path, error))
    rows = []
    for net in ("VDD", "VSS", "VDDA"):
        points = sources.get(net, [])
        if not points:
            raise ReportError("%s gives no feed point of %s" % (config_path, net))
        xs = sorted(set(point[1] for point in points))
        ys = sorted(set(point[2] for point in points))
        pitch = sorted(set(round(b - a, 2) for a, b in zip(xs, xs[1:])))
        rows.append([net, len(points), len(ys), "/".join("%.0f" % value for value in pitch) or "-",
                     ", ".join("%.2f" % value for value in ys)])
    bumps = table("The feed points below are the bump positions that the static IR-drop analysis assumes. "
                  "Every point lies on a TopMetal2 supply pin of its own net.",
                  ["Net", "Points", "Rows", "Pitch along x (um)", "Rows at y (um)"], rows)
    phy_mw = config["power"].get("macro_mw", {}).get("bhs_phy")
    return straps, bumps, phy_mw


# ------------------------------------------------------------------------
# PHY placement, keep-out and figures
# ------------------------------------------------------------------------

def phy_views(design, phy_lef_path, phy_mw):
    macro = lef_macros([phy_lef_path]).get("bhs_phy")
    placed = [(name, component) for name, component in design["components"].items()
              if component["master"] == "bhs_phy"]
    if macro is None or len(placed) != 1 or placed[0][1]["place"] is None:
        raise ReportError("expected one placed bhs_phy and its abstract")
    x0, y0 = placed[0][1]["place"][:2]
    x1, y1 = x0 + macro["width"], y0 + macro["height"]
    die = design["die"]

    # The keep-out is the placement blockage that holds the macro.
    keepout = None
    for entry in design["sections"].get("BLOCKAGES", []):
        found = re.search(r"PLACEMENT\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if found and "SOFT" not in entry:
            box = tuple(int(value) / design["scale"] for value in found.groups())
            if box[0] <= x0 and box[1] <= y0 and box[2] >= x1 - 1 and box[3] >= y1:
                keepout = box
    if keepout is None:
        raise ReportError("no placement blockage holds the PHY")
    blocked = sorted(set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", open(phy_lef_path).read().split("OBS", 1)[-1], re.M)))
    sides = [pin for pin, body in macro["pins"].items() if body["use"] == "SIGNAL" and
             all(box[0] <= 0.01 for layer, box in body["shapes"])]
    rows = [["placement", "%s at x %.2f, y %.2f, orientation %s" % (placed[0][0], x0, y0, placed[0][1]["place"][2])],
            ["outline", "%.0f x %.0f um" % (macro["width"], macro["height"])],
            ["keep-out, placement blockage", "%.2f um west, %.2f um south, %.2f um north, to the core edge east"
             % (x0 - keepout[0], y0 - keepout[1], keepout[3] - y1)],
            ["east face to the block edge", "%.2f um" % (die[2] - x1)],
            ["routing blockage", "the abstract obstructs %s over the whole macro" % ", ".join(blocked)],
            ["signal pins on the west face", "%d" % len(sides)]]
    placement = table("The PHY macro is placed and kept clear as listed below.", ["Item", "Value"], rows)

    vdd_ma = phy_mw / SUPPLY_V if phy_mw else None
    figures = table("The PHY's views rest on the figures below. Every result that uses them is an estimate.",
                    ["Figure", "Value", "Used by"],
                    [["outline, pins", "%.0f x %.0f um, signal pins on the west face" % (phy.WIDTH, phy.HEIGHT),
                      "floorplan, abstract, keep-out"],
                     ["``tx_data`` to ``tx_clk``", "setup %.2f ns, hold %.2f ns" % (phy.TX_SETUP_NS, phy.TX_HOLD_NS),
                      "top timing, flat timing"],
                     ["``rx_data`` after ``rx_clk``", "%.2f to %.2f ns" % (phy.RX_MIN_NS, phy.RX_MAX_NS),
                      "top timing, flat timing"],
                     ["``VDDA`` current", "%.0f mA" % PHY_CURRENT_MA, "VDDA drop, current density"],
                     ["``VDD`` current", "%.0f mA (%.1f mW)" % (vdd_ma, phy_mw) if phy_mw else "not given",
                      "VDD drop, power"]])
    return placement, figures


# ------------------------------------------------------------------------
# Static IR drop and its map
# ------------------------------------------------------------------------

def ir_drop(top_report, port_report, top_ir, phy_mw):
    rows = []
    figures = {}
    for level, report in (("bhs_top", top_report), ("bhs_port", port_report)):
        for net in ("VDD", "VSS", "VDDA"):
            try:
                text = item_text(report, "ir", "drop/%s" % net)
            except ReportError:
                continue
            found = re.match(r"([\d.eE+-]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (.*)$", text)
            if not found:
                raise ReportError("unread IR item of %s: %s" % (level, text))
            figures[(level, net)] = (float(found.group(1)), float(found.group(3)), float(found.group(2)),
                                     found.group(4))
    for key in (("bhs_top", "VDD"), ("bhs_port", "VDD"), ("bhs_top", "VSS"), ("bhs_port", "VSS"),
                ("bhs_top", "VDDA")):
        if key not in figures:
            raise ReportError("no IR figure of %s %s" % key)

    # Drop of the top's grid at the partitions' supply pins
    points = voltages(os.path.join(top_ir, "VDD.voltage.csv"))
    at_ports = [(SUPPLY_V - volts) * 1000 for name, x, y, volts in points if re.match(r"^u_port\d+$", name)]
    if not at_ports:
        raise ReportError("the top's VDD voltages name no partition")
    top_to_ports = max(at_ports)

    # The sign-off run loads VDDA with the PHY's one power figure, so its
    # drop is scaled to the PHY's VDDA current. The grid is linear.
    vdda_pct, vdda_mv = figures[("bhs_top", "VDDA")][:2]
    scale = PHY_CURRENT_MA / (phy_mw / SUPPLY_V) if phy_mw else None
    top_pct, top_mv, top_limit, top_where = figures[("bhs_top", "VDD")]
    port_pct, port_mv, port_limit, port_where = figures[("bhs_port", "VDD")]
    rows = [["VDD", "top, worst (%s)" % top_where, "%.2f" % top_mv, "%.3f" % top_pct, "%.1f" % top_limit],
            ["VDD", "top, at the partition pins", "%.2f" % top_to_ports, "%.3f" % (top_to_ports / SUPPLY_V / 10),
             "%.1f" % top_limit],
            ["VDD", "partition, worst (%s)" % port_where, "%.2f" % port_mv, "%.3f" % port_pct, "%.1f" % port_limit],
            ["VDD", "top worst plus partition worst", "%.2f" % (top_mv + port_mv), "%.3f" % (top_pct + port_pct),
             "%.1f" % SHARE_PCT["VDD"]],
            ["VSS", "top, worst", "%.2f" % figures[("bhs_top", "VSS")][1], "%.3f" % figures[("bhs_top", "VSS")][0],
             "%.1f" % figures[("bhs_top", "VSS")][2]],
            ["VSS", "partition, worst", "%.2f" % figures[("bhs_port", "VSS")][1],
             "%.3f" % figures[("bhs_port", "VSS")][0], "%.1f" % figures[("bhs_port", "VSS")][2]],
            ["VDDA", "sign-off run, PHY at %.0f mA" % (phy_mw / SUPPLY_V), "%.3f" % vdda_mv, "%.4f" % vdda_pct,
             "%.1f" % SHARE_PCT["VDDA"]],
            ["VDDA", "scaled to %.0f mA" % PHY_CURRENT_MA, "%.3f" % (vdda_mv * scale), "%.4f" % (vdda_pct * scale),
             "%.1f" % SHARE_PCT["VDDA"]]]
    summary = {"vdd_sum_pct": top_pct + port_pct, "vdda_pct": vdda_pct * scale, "top_mv": top_mv,
               "port_mv": port_mv, "vdda_mv": vdda_mv * scale, "top_to_ports_mv": top_to_ports}
    text = table("The static drop of each supply net is listed below at 1.2 V, from the sign-off runs of both "
                 "levels. The drops of the two levels add, so their sum is held to the whole limit.",
                 ["Net", "Where", "Drop (mV)", "Drop (%)", "Limit (%)"], rows)
    return text, summary, points


def png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                  + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def colour(fraction):
    """Blue through green and yellow to red."""
    stops = ((0.0, (40, 60, 200)), (0.35, (40, 180, 120)), (0.65, (230, 210, 40)), (1.0, (210, 40, 30)))
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def drop_map(path, points, design, macros, width_px):
    die = design["die"]
    scale = width_px / (die[2] - die[0])
    height_map = int((die[3] - die[1]) * scale)
    bar = 14
    height_px = height_map + bar + 6
    pixels = bytearray([255] * (width_px * height_px * 3))
    worst = max(SUPPLY_V - volts for name, x, y, volts in points) or 1e-6
    cells = {}
    for name, x, y, volts in points:
        column = min(width_px - 1, int((x - die[0]) * scale))
        row = min(height_map - 1, int((die[3] - y) * scale))
        # Each pin covers its neighbours too, so that the rows read as a
        # surface rather than as stripes at this scale.
        for near_column in (column - 1, column, column + 1):
            for near_row in (row - 1, row, row + 1):
                if 0 <= near_column < width_px and 0 <= near_row < height_map:
                    cells[(near_column, near_row)] = max(cells.get((near_column, near_row), 0.0), SUPPLY_V - volts)
    for (column, row), drop in cells.items():
        pixels[(row * width_px + column) * 3:(row * width_px + column) * 3 + 3] = bytes(colour(drop / worst))

    # Macro outlines
    for component in design["components"].values():
        master = macros.get(component["master"])
        if master is None or component["place"] is None:
            continue
        x, y, orientation = component["place"][:3]
        box_width, box_height = master["width"], master["height"]
        if orientation in ("E", "W", "FE", "FW"):
            box_width, box_height = box_height, box_width
        left, right = int((x - die[0]) * scale), min(width_px - 1, int((x + box_width - die[0]) * scale))
        top, bottom = int((die[3] - y - box_height) * scale), min(height_map - 1, int((die[3] - y) * scale))
        for column in range(left, right + 1):
            for row in (top, bottom):
                pixels[(row * width_px + column) * 3:(row * width_px + column) * 3 + 3] = b"\x30\x30\x30"
        for row in range(top, bottom + 1):
            for column in (left, right):
                pixels[(row * width_px + column) * 3:(row * width_px + column) * 3 + 3] = b"\x30\x30\x30"

    # Scale bar, zero at the west end and the worst drop at the east end
    for column in range(width_px):
        shade = bytes(colour(column / (width_px - 1)))
        for row in range(height_map + 6, height_px):
            pixels[(row * width_px + column) * 3:(row * width_px + column) * 3 + 3] = shade
    png(path, pixels, width_px, height_px)
    return worst * 1000


# ------------------------------------------------------------------------
# VDDA current density
# ------------------------------------------------------------------------

def vdda_density(design, tech_lef, vdda_report):
    limits, kinds, via_cuts = tech_limits(tech_lef)
    entries = [entry for entry in design["sections"].get("SPECIALNETS", []) if re.match(r"-\s+VDDA\b", entry)]
    if not entries:
        raise ReportError("the top has no VDDA special net")
    wires = net_wires(entries[0], design["scale"])[0]
    lines = open(vdda_report).read().splitlines()
    if not any(line.startswith("VDDA CURRENT PASS") for line in lines):
        raise ReportError("the VDDA current check did not pass: see %s" % vdda_report)
    worst = {}

    def keep(layer, current, capacity, shape):
        if layer not in worst or current / capacity > worst[layer][0]:
            worst[layer] = (current / capacity, current, capacity, shape)

    for line in lines:
        found = re.match(r"^wire \d+\s+(\S+)\s+PASS\s+([\d.]+) mA in ([\d.]+) um width \(limit ([\d.]+) mA", line)
        if found:
            keep(found.group(1), float(found.group(2)), float(found.group(4)), "strap %s um" % found.group(3))
        found = re.match(r"^via (\S+)\s+PASS\s+([\d.]+) mA through (\d+) cuts \(limit ([\d.]+) mA", line)
        if found:
            for layer in set(layer for layer, area in via_cuts.get(found.group(1), [])):
                keep(layer, float(found.group(2)), float(found.group(4)), "%s cuts" % found.group(3))
    rows = []
    for layer in limits:
        if layer in worst:
            share, current, capacity, shape = worst[layer]
            rows.append([layer, "%.2f" % limits[layer], shape, "%.1f" % current, "%.1f" % capacity,
                         "%.0f" % (100 * share)])
        else:
            rows.append([layer, "%.2f" % limits[layer], "none", "-", "-", "-"])
    return table("The current of every VDDA wire and via is held against the DC current density limit "
                 "(DCCURRENTDENSITY AVERAGE) of its layer in the kit's technology LEF, at the PHY's %.0f mA. "
                 "Parallel straps share the current by their conductance. Limits of routing layers are in mA/um "
                 "and of cut layers in mA/um2 of cut." % PHY_CURRENT_MA,
                 ["Layer", "Limit", "VDDA shapes", "Current (mA)", "Capacity (mA)", "Use (%)"], rows), len(wires)


# ------------------------------------------------------------------------
# Budgets and flat timing
# ------------------------------------------------------------------------

def flat(flat_folder):
    figures = {}
    for corner in ("slow", "fast"):
        path = os.path.join(flat_folder, "results_%s.txt" % corner)
        try:
            figures[corner] = [line.split() for line in open(path) if line.strip()]
        except OSError as error:
            raise ReportError("no flat timing results: %s" % error)
    pins = [row for row in figures["slow"] if row[0] == "pin"]
    rows = []
    for group, pattern, top_budget, inside_budget in BUDGETS:
        chosen = [row for row in pins if re.match(pattern, row[3])]
        if not chosen:
            raise ReportError("flat timing has no pin of the group %s" % group)
        top = max(chosen, key=lambda row: float(row[4]))
        inside = max(chosen, key=lambda row: float(row[5]))
        rows.append([group, "%.1f" % inside_budget, "%s (%s/%s)" % (inside[5], inside[2], inside[3]),
                     "%.1f" % top_budget, "%s (%s/%s)" % (top[4], top[2], top[3])])
    budgets = table("The partition's pin budgets are listed below with the largest share that flat timing "
                    "measured at the slow corner over the four instances, counted from the mean clock arrival at "
                    "the port registers.",
                    ["Pins", "Inside (ns)", "Measured inside", "Top (ns)", "Measured in the top"], rows)

    rows = []
    for corner in ("slow", "fast"):
        values = dict((row[0], row[2]) for row in figures[corner] if row[0] in ("wns", "hold"))
        crossing = dict((row[2], row[3:6]) for row in figures[corner] if row[0] == "boundary")
        if "setup" not in crossing or "hold" not in crossing or len(values) != 2:
            raise ReportError("flat timing at %s lacks a figure" % corner)
        rows.append([corner, "setup", values["wns"], crossing["setup"][0],
                     "``%s`` to ``%s``" % tuple(crossing["setup"][1:])])
        rows.append([corner, "hold", values["hold"], crossing["hold"][0],
                     "``%s`` to ``%s``" % tuple(crossing["hold"][1:])])
    timing = table("Flat timing of the top with its four partitions, extracted parasitics of both levels and the "
                   "functional constraints gives the slacks below. The worst path of the whole design is given "
                   "first, then the worst path that crosses a partition pin, with its ends.",
                   ["Corner", "Check", "Worst (ns)", "Across (ns)", "Worst path across the boundary"], rows)
    return budgets, timing


# ------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------

def views_table(views_folder):
    checks = os.path.join(views_folder, "checks")

    def verdict(name, pattern):
        try:
            text = open(os.path.join(checks, name)).read()
        except OSError:
            return "not run"
        return "pass" if re.search(pattern, text, re.M) and "FAIL" not in text else "FAIL"

    corners = "slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C"
    liberty = all(verdict("liberty_%s.txt" % corner, r"^timing model\s+PASS") == "pass"
                  for corner in corners.split(", "))
    rows = [["GDS", "``gds/bhs_top.gds``", "-", "netlist macro counts, PHY black box: %s"
             % verdict("gds.txt", r"^GDS CHECK PASS")],
            ["LEF", "``lef/bhs_top.lef``, ``lef/bhs_port.lef``", "-", "ports, edges, layers, obstructions: %s"
             % verdict("lef.txt", r"^ABSTRACT CHECK PASS")],
            ["Liberty", "``lib/bhs_top_CORNER.lib``, ``lib/bhs_port_CORNER.lib``", corners,
             "one session a corner, ports: %s" % ("pass" if liberty else "FAIL")],
            ["Verilog", "``verilog/bhs_top.v``, ``verilog/bhs_port.v``", "-", "routed netlists"],
            ["SPEF", "``spef/bhs_top_CORNER.spef``, ``spef/bhs_port_CORNER.spef``", corners,
             "sign-off extraction of the database in hand: %s" % verdict("signoff_top.txt", r"PASS")],
            ["SDC", "``sdc/bhs_top_func.sdc`` and three more", "func, shift", "copied as signed off"],
            ["Spares", "``spares/bhs_top_spares.txt``, ``spares/bhs_port_spares.txt``", "-",
             "written by the spare check on the final layouts"]]
    return table("The views are written under ``build/views`` and checked as listed below.",
                 ["View", "Files", "Corners or modes", "Checks"], rows)


# ------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------

def spares_table(views_folder):
    rows = []
    for level in ("bhs_port", "bhs_top"):
        path = os.path.join(views_folder, "spares", "%s_spares.txt" % level)
        try:
            header = [line for line in open(path) if line.startswith("# clusters ")]
        except OSError:
            raise ReportError("no spare list %s" % path)
        if len(header) != 1:
            raise ReportError("no summary line in %s" % path)
        words = header[0].split()[1:]
        figures = {key: float(value) for key, value in zip(words[0::2], words[1::2])}
        rows.append(["``%s``" % level, "%d" % figures["clusters"], "%d" % figures["cells"],
                     "%d" % figures["registers"], "%.0f" % figures["area_um2"],
                     "%.2f%%" % (100.0 * figures["cells"] / figures["function_cells"]),
                     "%.0f um" % figures["reach_um"], "%.1f um" % figures["farthest_um"]])
    return table("The spare cells of each level are listed below. The share is of the level's other standard "
                 "cells, fill, decap and antenna diodes apart, and the farthest register is measured to the "
                 "nearest cluster on its own clock.",
                 ["Level", "Clusters", "Cells", "Registers", "Area (um2)", "Share", "Reach", "Farthest register"],
                 rows)


# ------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--top-signoff", required=True)
    parser.add_argument("--port-signoff", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--flat", required=True, help="work folder of the flat timing check")
    parser.add_argument("--vdda-report", required=True, help="output of the VDDA current check")
    parser.add_argument("--config", required=True, help="sign-off configuration of the top")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="abstracts of the macros, for the drop map")
    parser.add_argument("--phy-lef", required=True)
    parser.add_argument("--out", required=True, help="folder for the tables and the drop map")
    parser.add_argument("--map-width", type=int, default=1600)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    top_report = load_json(os.path.join(arguments.top_signoff, "report.json"))
    port_report = load_json(os.path.join(arguments.port_signoff, "report.json"))
    design = read_def(arguments.top_def)
    outline, pins, block = outline_and_pins(os.path.join(arguments.views, "lef", "bhs_top.lef"),
                                            os.path.join(arguments.views, "lef", "bhs_port.lef"))
    straps, bumps, phy_mw = supply(block, arguments.config)
    placement, figures = phy_views(design, arguments.phy_lef, phy_mw)
    ir, summary, points = ir_drop(top_report, port_report, os.path.join(arguments.top_signoff, "ir"), phy_mw)
    macros = lef_macros(arguments.lef + [arguments.phy_lef, os.path.join(arguments.views, "lef", "bhs_port.lef")])
    worst_mv = drop_map(os.path.join(arguments.out, "bhs_top_ir_vdd.png"), points, design, macros,
                        arguments.map_width)
    density, vdda_wires = vdda_density(design, arguments.tech_lef, arguments.vdda_report)
    budgets, timing = flat(arguments.flat)
    views = views_table(arguments.views)
    spares = spares_table(arguments.views)

    revision = subprocess.run(["git", "-C", ROOT, "rev-parse", "--short", "HEAD"], capture_output=True,
                              text=True).stdout.strip() or "unknown"
    stamp = (".. Generated by scripts/integration_reports.py from the final run at commit %s.\n"
             ".. Refresh with make integration-doc, never by hand.\n\n" % revision)
    caption = ("The map shows the static VDD drop of the top's own cells and macro pins at the sign-off run, "
               "from 0 mV (blue) to %.2f mV (red), with the macros outlined. The partitions' own grids are "
               "analysed in their own run.\n" % worst_mv)
    parts = {"outline": outline + "\n" + pins, "supply": straps + "\n" + bumps, "phy": placement + "\n" + figures,
             "ir": ir + "\n" + caption, "density": density, "budgets": budgets, "timing": timing, "views": views,
             "spares": spares}
    for name, text in parts.items():
        with open(os.path.join(arguments.out, "%s.inc" % name), "w") as out:
            out.write(stamp + text)
    print("integration reports      PASS  %s, VDD %.3f%% of %.1f%%, VDDA %.4f%% of %.1f%%, %d VDDA wires"
          % (arguments.out, summary["vdd_sum_pct"], SHARE_PCT["VDD"], summary["vdda_pct"], SHARE_PCT["VDDA"],
             vdda_wires))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ReportError as error:
        print("integration reports      FAIL  %s" % error)
        sys.exit(1)
