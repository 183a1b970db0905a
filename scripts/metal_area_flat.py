#!/usr/bin/env python3
# ------------------------------------------------------------------------
# metal_area_flat.py
# Minimum metal area of top shapes, hierarchy merged
# ------------------------------------------------------------------------
"""Merges one metal layer of a GDS over its whole hierarchy and fails on
every merged polygon that holds a shape of the top cell's own and is
smaller than the minimum area. The sign-off command judges the top with
its partitions as black boxes, so a top wire that ends on a partition pin
is measured without the pin's own metal; this reads the metal as the mask
will hold it."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer", required=True, help="layer/datatype, such as 50/0")
    parser.add_argument("--min-area", type=float, required=True, help="um2")
    parser.add_argument("--name", default="metal")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        sys.exit(f"metal area FAIL  {error}")
    top = layout.top_cell()
    layer, datatype = (int(value) for value in args.layer.split("/"))
    index = layout.find_layer(layer, datatype)
    if index is None:
        sys.exit(f"metal area FAIL  no layer {args.layer} in {args.gds}")

    merged = db.Region(top.begin_shapes_rec(index)).merged()
    own = db.Region(top.shapes(index))
    if own.is_empty():
        sys.exit(f"metal area FAIL  the top cell holds no shape on {args.layer}")
    candidates = merged.interacting(own)
    limit = args.min_area / layout.dbu ** 2
    small = [polygon for polygon in candidates.each() if polygon.area() < limit]

    for polygon in small:
        box = polygon.bbox().to_dtype(layout.dbu)
        print(f"{args.name} area {polygon.area() * layout.dbu ** 2:.4f} um2 at "
              f"({box.left:.3f}, {box.bottom:.3f}) - ({box.right:.3f}, {box.top:.3f})")
    state = "FAIL" if small else "PASS"
    print(f"{args.name} area (merged)     {state}  {len(small)} of {candidates.count()} polygons "
          f"under {args.min_area} um2")
    sys.exit(1 if small else 0)


if __name__ == "__main__":
    main()
