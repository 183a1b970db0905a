#!/usr/bin/env python3
# ------------------------------------------------------------------------
# antenna_bad_gds.py
# Gate under a large metal plate, driven only from above
# ------------------------------------------------------------------------

import sys

import klayout.db as db

LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0),
          "Via1": (19, 0), "Metal2": (10, 0)}


def main():
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("antenna_bad")

    def box(layer, x0, y0, x1, y1):
        cell.shapes(layout.layer(*LAYERS[layer])).insert(db.DBox(x0, y0, x1, y1))

    # Gate of 0.2 um2, its poly contacted in the field
    box("Activ", 0.0, 0.0, 1.0, 1.0)
    box("GatPoly", 0.4, -0.5, 0.6, 3.0)
    box("GatPoly", 0.3, 2.3, 0.7, 2.7)
    box("Cont", 0.42, 2.42, 0.58, 2.58)

    # 3,600 um2 of Metal1 on the gate, ratio 18,000
    box("Metal1", 0.0, 2.0, 60.0, 62.0)

    # A driver's diffusion reached only through Metal2
    box("Activ", 80.0, 0.0, 81.0, 1.0)
    box("Cont", 80.42, 0.42, 80.58, 0.58)
    box("Metal1", 80.0, 0.0, 81.0, 5.0)
    box("Via1", 80.4, 4.4, 80.6, 4.6)
    box("Via1", 59.4, 4.4, 59.6, 4.6)
    box("Metal2", 59.0, 4.0, 81.0, 5.0)

    layout.write(sys.argv[1])


if __name__ == "__main__":
    main()
