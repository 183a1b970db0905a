#!/usr/bin/env python3
# ------------------------------------------------------------------------
# partition_utilization.py
# Placed partition utilization on the fixed outline
# ------------------------------------------------------------------------

import argparse
import sys

from layout_files import LayoutError, core_box, lef_macros, read_def

# The outline was fixed from 52% at the 1.0 freeze. From release 3.0 the
# utilization is a result on that outline, held to at most 55%.
MAX_PCT = 55.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    try:
        macros = lef_macros(arguments.lef)
        design = read_def(arguments.def_file)
        low_x, low_y, high_x, high_y = core_box(design)
        cell_area = 0.0
        spare_area = 0.0
        sram_area = 0.0
        counted = 0
        spares = 0
        for name, component in design["components"].items():
            master = macros.get(component["master"])
            if master is None:
                raise LayoutError("no LEF gives %s (%s)" % (component["master"], name))
            if component["place"] is None:
                raise LayoutError("%s is not placed" % name)
            # Fill and decap cells are physical only, so they count as free area.
            if master["class"] == "CORE SPACER":
                continue
            area = master["width"] * master["height"]
            # Spare cells stand apart, since the target is on the function's cells.
            if master["class"] == "BLOCK":
                sram_area += area
            elif name.startswith("spare_c"):
                spare_area += area
                spares += 1
                continue
            else:
                cell_area += area
            counted += 1
    except LayoutError as error:
        print("utilization              FAIL  %s" % error)
        print("PARTITION UTILIZATION FAIL")
        return 1

    core_area = (high_x - low_x) * (high_y - low_y)
    if counted == 0 or core_area <= 0:
        print("utilization              FAIL  no placed cells or no core in %s" % arguments.def_file)
        print("PARTITION UTILIZATION FAIL")
        return 1
    percent = 100.0 * (cell_area + sram_area) / core_area
    with_spares = 100.0 * (cell_area + spare_area + sram_area) / core_area
    print("core area                INFO  %.2f x %.2f um = %.0f um2" % (high_x - low_x, high_y - low_y, core_area))
    print("standard cells           INFO  %.0f um2 in %d cells" % (cell_area, counted))
    print("spare cells              INFO  %.0f um2 in %d cells" % (spare_area, spares))
    print("SRAMs                    INFO  %.0f um2" % sram_area)
    print("with spares              INFO  %.1f%%" % with_spares)
    state = "PASS" if percent <= MAX_PCT else "FAIL"
    print("utilization              %s  %.1f%% against at most %.0f%%" % (state, percent, MAX_PCT))
    print("PARTITION UTILIZATION %s" % state)
    return 0 if state == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ValueError, IndexError, KeyError, OSError) as error:
        print("%-24s FAIL  unreadable input: %s" % ("utilization", error))
        print("PARTITION UTILIZATION FAIL")
        sys.exit(1)
