"""Writes the bad input of the strict antenna check: one transistor gate whose poly is joined
through a contact to a 100 x 100 um Metal1 plate, with no diffusion on the net, so that the
plate's antenna ratio is far over any limit of the kit's deck.

Usage: antenna_bad.py OUT.gds
"""
import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1 = (1, 0), (5, 0), (6, 0), (8, 0)


def main(out):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_bad")

    def box(layer, x1, y1, x2, y2):
        index = layout.layer(*layer)
        top.shapes(index).insert(db.DBox(x1, y1, x2, y2))

    # A 1 um wide active area crossed by a 0.13 um gate, whose poly runs on to a contact pad.
    box(ACTIV, 0.0, 0.0, 1.0, 1.0)
    box(GATPOLY, 0.435, -0.3, 0.565, 2.0)
    box(GATPOLY, 0.35, 1.5, 0.65, 1.8)
    box(CONT, 0.41, 1.56, 0.57, 1.72)
    box(METAL1, 0.3, 1.45, 100.3, 101.45)
    layout.write(out)


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
