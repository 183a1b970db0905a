#!/usr/bin/env python3
# ------------------------------------------------------------------------
# check_floorplan.py
# Placed partition against its floorplan and scan targets
# ------------------------------------------------------------------------

import argparse
import fnmatch
import re
import sys

UTILIZATION_BAND = (0.40, 0.64)
NORTH_LAYERS = {"Metal2", "Metal4"}
SOUTH_LAYERS = {"Metal2"}
SOUTH_PORTS = ("out_data",)
SUPPLY_LAYER = "TopMetal1"
ROW_HEIGHT = 3.78


def read_settings(path):
    settings = {}
    for line in open(path):
        found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


def read_floorplan(path):
    plan = {}
    for line in open(path):
        found = re.match(r"set ::floorplan\((\w+)\)\s+\{?(.*?)\}?\s*$", line)
        if found:
            plan[found.group(1)] = found.group(2).split()
    return plan


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for found in re.finditer(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[found.group(1)] = (float(found.group(2)), float(found.group(3)))
    return sizes


def sections(text):
    for found in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS)\s+\d+\s*;(.*?)^END\s+\1", text, re.S | re.M):
        yield found.group(1), [entry.strip() for entry in found.group(2).split(";") if entry.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    design = {"die": die, "components": {}, "pins": {}, "nets": {}, "supply_pins": []}
    for kind, entries in sections(text):
        for entry in entries:
            words = entry.split()
            if kind == "COMPONENTS":
                place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", entry)
                location = (float(place.group(2)) / units, float(place.group(3)) / units, place.group(4), place.group(1)) if place else None
                design["components"][words[1]] = (words[2], location)
            elif kind == "PINS":
                layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
                place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)", entry)
                use = re.search(r"\+\s+USE\s+(\S+)", entry)
                record = (layer.group(1) if layer else None,
                          (float(place.group(2)) / units, float(place.group(3)) / units) if place else None)
                if use and use.group(1) in ("POWER", "GROUND"):
                    design["supply_pins"].append(record)
                else:
                    design["pins"][words[1]] = record
            elif kind == "NETS":
                design["nets"][words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
    return design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    settings = read_settings(args.config)
    plan = read_floorplan(args.floorplan)
    sizes = lef_sizes(args.lef)
    design = read_def(args.def_file)
    misses = []

    def verdict(item, ok, detail):
        print("%-30s %-5s %s" % (item, "PASS" if ok else "FAIL", detail))
        if not ok:
            misses.append(item)

    # Utilization
    core = [float(value) for value in plan["core"]]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    placed_area = 0.0
    for name, (master, location) in design["components"].items():
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        placed_area += width * height
    utilization = placed_area / core_area
    verdict("utilization", UTILIZATION_BAND[0] <= utilization <= UTILIZATION_BAND[1],
            "%.1f%% of the core, band %.0f-%.0f%%" % (100 * utilization, 100 * UTILIZATION_BAND[0], 100 * UTILIZATION_BAND[1]))

    # SRAMs
    sram_master = plan["sram_master"][0]
    srams = sorted((name, location) for name, (master, location) in design["components"].items() if master == sram_master)
    verdict("sram count", len(srams) == 2, "%d of %s" % (len(srams), sram_master))
    sram_width, sram_height = sizes[sram_master]
    # The stack stands in the north-west corner: the upper SRAM (first by
    # name) with its pins facing south, the lower one mirrored so that its
    # pins face north into the same channel.
    channel = [float(value) for value in plan["sram_channel"]]
    wanted = {"upper": ("N", "south"), "lower": ("FS", "north")}
    for side, (name, location) in zip(("upper", "lower"), srams):
        if location is None:
            verdict("sram %s" % side, False, "%s is not placed" % name)
            continue
        x, y, orient, status = location
        if side == "upper":
            placed = core[3] - ROW_HEIGHT <= y + sram_height <= core[3] and abs(y - channel[1]) < 0.01
        else:
            placed = abs(y + sram_height - channel[0]) < 0.01
        placed = placed and abs(x - core[0]) <= 0.5
        verdict("sram %s place" % side, placed, "%s at %.2f %.2f, channel %.2f-%.2f" % (name, x, y, *channel))
        verdict("sram %s orientation" % side, orient == wanted[side][0] and status == "FIXED",
                "%s %s, pins facing %s" % (orient, status, wanted[side][1] if orient == wanted[side][0] else "away from the channel"))

    # Pins
    die = design["die"]
    gap = [float(value) for value in plan["gap"]]
    track = float(plan["north_step"][0])
    north_bad, south_bad, taken = [], [], {}
    for name, (layer, place) in design["pins"].items():
        if place is None:
            north_bad.append(name)
            continue
        x, y = place
        if name.startswith(SOUTH_PORTS):
            if not (layer in SOUTH_LAYERS and abs(y - die[1]) < 1.0):
                south_bad.append(name)
        else:
            if not (layer in NORTH_LAYERS and abs(y - die[3]) < 1.0 and gap[0] < x < gap[1]):
                north_bad.append(name)
            taken.setdefault(layer, []).append(x)
    verdict("north pins", not north_bad and sum(map(len, taken.values())) == int(plan["north_count"][0]),
            "%d pins on %s in the gap %.2f-%.2f; off: %s" % (sum(map(len, taken.values())), "/".join(sorted(taken)),
                                                            gap[0], gap[1], " ".join(north_bad[:4]) or "none"))
    crowded = [layer for layer, xs in taken.items()
               if any(b - a < track - 1e-3 for a, b in zip(sorted(xs), sorted(xs)[1:]))]
    verdict("north pin pitch", not crowded, "one pin every %.2f um on each layer" % track)
    verdict("south pins", not south_bad and any(name.startswith(SOUTH_PORTS) for name in design["pins"]),
            "out_data on the south edge; off: %s" % (" ".join(south_bad[:4]) or "none"))

    # Routing layers
    verdict("routing layers", settings.get("MIN_ROUTING_LAYER") == "Metal2" and settings.get("MAX_ROUTING_LAYER") == "Metal5",
            "signals on %s to %s" % (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")))
    supply_layers = {layer for layer, _ in design["supply_pins"]}
    verdict("supply pins", supply_layers == {SUPPLY_LAYER}, "on %s" % (" ".join(sorted(supply_layers)) or "nothing"))

    # Scan chains
    driver_net = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            driver_net[(inst, pin)] = net
    loads = {net: [(inst, pin) for inst, pin in terms if pin == "SCD"] for net, terms in design["nets"].items()}
    masters = {name: master for name, (master, _) in design["components"].items()}

    # Repair may have put buffers on the chain, so a link is followed
    # through buffers and delay cells to the next scan data pin.
    def follow_buffers(net):
        frontier, seen = [net], []
        while frontier:
            current = frontier.pop(0)
            if current is None or current in seen:
                continue
            seen.append(current)
            if loads.get(current):
                return current, loads[current][0][0], seen
            for inst, pin in design["nets"].get(current, []):
                if pin == "A" and re.match(r"sg13g2_(buf|dlygate)", masters.get(inst, "")):
                    frontier.append(driver_net.get((inst, "X")))
        return net, None, seen

    scan_flops = {name for name, (master, _) in design["components"].items() if re.match(r"sg13g2_sdf", master)}
    skip = settings.get("SCAN_SKIP_PATTERNS", "").split()
    chains = []
    for net, terms in design["nets"].items():
        if not any(inst == "PIN" and re.match(r"scan_in\[\d+\]", pin) for inst, pin in terms):
            continue
        chain, current = [], net
        while True:
            current, next_flop, passed = follow_buffers(current)
            if next_flop is None or next_flop in chain:
                break
            chain.append(next_flop)
            current = driver_net.get((next_flop, "Q"))
        # The last register reaches its scan output through the port buffer.
        ends_at_port = any(inst == "PIN" and pin.startswith("scan_out")
                           for passed_net in passed for inst, pin in design["nets"].get(passed_net, []))
        chains.append((chain, ends_at_port))
    wanted = int(settings.get("SCAN_CHAINS", "2"))
    verdict("scan chain count", len(chains) == wanted and all(end for _, end in chains),
            "%d chains from scan_in to scan_out, %d wanted" % (sum(1 for _, end in chains if end), wanted))
    on_chain = {inst for chain, _ in chains for inst in chain}
    off_chain = sorted(scan_flops - on_chain)
    verdict("scan flops on a chain", not off_chain and bool(scan_flops),
            "%d of %d; off: %s" % (len(scan_flops & on_chain), len(scan_flops), " ".join(off_chain[:3]) or "none"))
    lengths = [len(chain) for chain, _ in chains]
    verdict("scan chain balance", bool(lengths) and max(lengths) - min(lengths) <= 1, "lengths %s" % lengths)
    bad_ends = [chain[-1] for chain, _ in chains if chain and any(fnmatch.fnmatchcase(chain[-1], pattern) for pattern in skip)]
    verdict("scan chain ends", not bad_ends, "no chain ends on a synchronizer first stage")

    if misses:
        print("FLOORPLAN CHECK FAILED: %s" % ", ".join(misses))
        sys.exit(1)
    print("FLOORPLAN CHECK PASSED")


if __name__ == "__main__":
    main()
