#!/usr/bin/env python3
"""topmetal2_pairs.py : a small GDS of one TopMetal2 strap pair, for the
self-test of scripts/check_topmetal2.py (generated at run time, not kept).

Usage: topmetal2_pairs.py OUT.gds GAP_UM

Top cell 'pairs': two TopMetal2 straps (layer 134/0) 14 um wide and 200 um
long, GAP_UM apart, as the block's grid draws a pair. At a gap of 2 um the
pair breaks the kit's rule TM2.bR (5 um beside a line wider than 5 um over a
run of more than 50 um); at 5 um it keeps it and every other TopMetal2 rule.
"""

import sys

import klayout.db as db


def main():
    out, gap = sys.argv[1], float(sys.argv[2])
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("pairs")
    metal = layout.layer(134, 0)
    width, length = 14.0, 200.0
    top.shapes(metal).insert(db.DBox(0.0, 0.0, length, width))
    top.shapes(metal).insert(db.DBox(0.0, width + gap, length, 2 * width + gap))
    layout.write(out)


if __name__ == "__main__":
    main()
