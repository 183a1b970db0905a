#!/usr/bin/env python3
# ------------------------------------------------------------------------
# finish_lef.py
# Supply pins and top-layer obstruction of the abstract
# ------------------------------------------------------------------------

import argparse
import re
import sys


def read_supply(path):
    die = None
    pins = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 6:
            continue
        box = tuple(float(value) for value in fields[2:])
        if fields[0] == "die":
            die = box
        else:
            pins.setdefault(fields[0], []).append((fields[1], box))
    if die is None or not pins:
        raise ValueError("%s lists no outline or no supply pins" % path)
    return die, pins


def subtract(boxes, cut):
    """Boxes less one cut, as boxes."""
    result = []
    for x0, y0, x1, y1 in boxes:
        if cut[0] >= x1 or cut[2] <= x0 or cut[1] >= y1 or cut[3] <= y0:
            result.append((x0, y0, x1, y1))
            continue
        low, high = max(y0, cut[1]), min(y1, cut[3])
        pieces = [(x0, y0, x1, low), (x0, high, x1, y1),
                  (x0, low, max(x0, cut[0]), high), (min(x1, cut[2]), low, x1, high)]
        result.extend(piece for piece in pieces if piece[2] - piece[0] > 1e-6 and piece[3] - piece[1] > 1e-6)
    return result


def rect(box):
    return "        RECT  %.3f %.3f %.3f %.3f ;" % box


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--supply-pins", required=True)
    parser.add_argument("--supply-layer", required=True, help="layer left open but for the supply pins")
    parser.add_argument("--note", default="")
    parser.add_argument("-o", "--out", required=True)
    arguments = parser.parse_args()

    text = open(arguments.lef).read()
    die, supply = read_supply(arguments.supply_pins)
    macro = re.search(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S)
    if not macro:
        raise ValueError("%s holds no macro" % arguments.lef)
    body = macro.group(2)

    # Supply pins the writer left out
    added = []
    for net, shapes in sorted(supply.items()):
        pin = re.search(r"^\s*PIN\s+%s\s*$(.*?)^\s*END\s+%s\s*$" % (net, net), body, re.M | re.S)
        have = set()
        if pin:
            for layer_text in re.split(r"^\s*LAYER\s+", pin.group(1), flags=re.M)[1:]:
                layer = layer_text.split()[0]
                for found in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", layer_text):
                    have.add((layer, tuple(round(float(value), 3) for value in found)))
        missing = [(layer, box) for layer, box in shapes if (layer, tuple(round(v, 3) for v in box)) not in have]
        if not missing:
            continue
        ports = "".join("    PORT\n      LAYER %s ;\n%s\n    END\n" % (layer, rect(box)) for layer, box in missing)
        if pin:
            end = pin.end(1)
            body = body[:end] + ports + body[end:]
        else:
            use = "GROUND" if net.startswith("VSS") else "POWER"
            block = "  PIN %s\n    DIRECTION INOUT ;\n    USE %s ;\n%s  END %s\n" % (net, use, ports, net)
            obs = re.search(r"^\s*OBS\s*$", body, re.M)
            at = obs.start() if obs else len(body)
            body = body[:at] + block + body[at:]
        added.append("%s %d" % (net, len(missing)))

    # The supply layer is closed everywhere but on its pins, where the chip
    # lands its own supply.
    obs = re.search(r"^(\s*OBS\s*$)(.*?)^(\s*END\s*$)", body, re.M | re.S)
    if not obs:
        raise ValueError("%s has no obstructions" % arguments.lef)
    layers = []
    for layer_text in re.split(r"^\s*LAYER\s+", obs.group(2), flags=re.M)[1:]:
        layer = layer_text.split()[0]
        boxes = [tuple(float(value) for value in found)
                 for found in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", layer_text)]
        layers.append((layer, boxes))
    open_boxes = [die]
    for shapes in supply.values():
        for layer, box in shapes:
            if layer == arguments.supply_layer:
                open_boxes = subtract(open_boxes, box)
    layers = [(layer, boxes) for layer, boxes in layers if layer != arguments.supply_layer]
    layers.append((arguments.supply_layer, open_boxes))
    lines = []
    for layer, boxes in layers:
        lines.append("    LAYER %s ;" % layer)
        lines.extend("     RECT  %.3f %.3f %.3f %.3f ;" % box for box in boxes)
    body = body[:obs.start(2)] + "\n" + "\n".join(lines) + "\n" + body[obs.end(2):]

    header = "".join("# %s\n" % line for line in arguments.note.splitlines()) if arguments.note else ""
    result = header + text[:macro.start(2)] + body + text[macro.end(2):]
    open(arguments.out, "w").write(result)
    print("supply pins added        %s" % (", ".join(added) if added else "none, the writer kept them all"))
    print("%-24s %d obstruction boxes around the supply pins" % (arguments.supply_layer, len(open_boxes)))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print("finish abstract          FAIL  %s" % error)
        sys.exit(1)
