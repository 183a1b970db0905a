#!/usr/bin/env python3
# ------------------------------------------------------------------------
# gds_layer_diff.py
# Layers whose drawing differs between two GDS files
# ------------------------------------------------------------------------

import argparse
import sys

import klayout.db as db

# Layers of the kit by GDS number, and purposes by datatype
NAMES = {
    1: "Activ", 5: "GatPoly", 6: "Cont", 7: "nSD", 14: "pSD", 31: "NWell", 8: "Metal1", 19: "Via1",
    10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4", 66: "Via4", 67: "Metal5",
    125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2",
}
PURPOSES = {0: "", 2: ".pin", 4: ".obs", 22: ".fill", 25: ".text"}


def layer_name(info):
    if info.layer in NAMES and info.datatype in PURPOSES:
        return NAMES[info.layer] + PURPOSES[info.datatype]
    return f"{info.layer}/{info.datatype}"


def main():
    parser = argparse.ArgumentParser(description="Layers whose drawing differs between two GDS files")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--expect", nargs="*", help="layers allowed to differ; any other fails")
    arguments = parser.parse_args()

    layouts = []
    for path in (arguments.before, arguments.after):
        layout = db.Layout()
        layout.read(path)
        if not layout.has_cell(arguments.top):
            sys.exit(f"gds_layer_diff: {path} has no cell {arguments.top}")
        layouts.append(layout)
    infos = {}
    for index, layout in enumerate(layouts):
        for layer in layout.layer_indexes():
            info = layout.get_info(layer)
            infos.setdefault((info.layer, info.datatype), [None, None])[index] = layer

    # Deep regions keep the hierarchy, so the four partitions and the cells
    # are compared once each.
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    changed = []
    print(f"{'layer':14s} {'before':>10s} {'after':>10s} {'xor um2':>12s}")
    for key in sorted(infos):
        regions = []
        for index, layout in enumerate(layouts):
            layer = infos[key][index]
            top = layout.cell(arguments.top)
            if layer is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(layer), store))
        difference = regions[0] ^ regions[1]
        area = difference.area() * layouts[0].dbu ** 2
        name = layer_name(db.LayerInfo(*key))
        count = (regions[0].count(), regions[1].count())
        if not difference.is_empty():
            changed.append(name)
        print(f"{name:14s} {count[0]:10d} {count[1]:10d} {area:12.3f}")
    print("changed: " + (" ".join(changed) if changed else "none"))
    if arguments.expect is not None:
        unexpected = [name for name in changed if name not in arguments.expect]
        if unexpected:
            print("GDS LAYER DIFF FAIL: changed beyond the allowed layers: " + " ".join(unexpected))
            sys.exit(1)
        print("GDS LAYER DIFF PASS")


if __name__ == "__main__":
    main()
