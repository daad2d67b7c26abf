#!/usr/bin/env python3
# Layouts for the self-test of the wide TopMetal2 space check (checks/wide_space.py)
#
# Writes a small GDS whose TopMetal2 (134/0) holds pairs of lines side by side. The "bad" layout holds
# three pairs that break the rule and the "good" layout their neighbours that keep it, each pair 200 um
# from the next:
#   bad:  two 10 um lines 3.0 um apart over 100 um (the old core ring's gap)
#         a 10 um line and a 2 um line 4.9 um apart over 60 um
#         two 6 um lines 4.0 um apart over 51 um
#         one 30 um line with a slot 3 um wide and 100 um long in it (two wide fingers)
#   good: two 10 um lines 5.0 um apart over 1,000 um (the TopMetal2 gap that rule asks for)
#         two 10 um lines 3.0 um apart over 50 um (the run is not longer than 50 um)
#         two 5 um lines 3.0 um apart over 100 um (neither is wider than 5 um)
#         one 30 um line with a slot 3 um wide and 40 um long in it
#         a 2 um line ending 1 um short of a 10 um line (no parallel run)

import argparse

import klayout.db as db

DBU = 0.001


def um(value):
    return int(round(value / DBU))


def pair(shapes, x, width_a, width_b, gap, run):
    """Two upright lines, the first at x, side by side over their whole length."""
    shapes.insert(db.Box(um(x), 0, um(x + width_a), um(run)))
    left = x + width_a + gap
    shapes.insert(db.Box(um(left), 0, um(left + width_b), um(run)))


def slotted(shapes, x, depth):
    """A 30 um line 200 um long with a slot 3 um wide and depth long, open at its top end."""
    line = db.Region(db.Box(um(x), 0, um(x + 30), um(200)))
    slot = db.Region(db.Box(um(x + 10), um(200 - depth), um(x + 13), um(200)))
    shapes.insert(line - slot)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kind", choices=("bad", "good"), required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    layout = db.Layout()
    layout.dbu = DBU
    top = layout.create_cell("wide_space_case")
    shapes = top.shapes(layout.layer(134, 0))
    if arguments.kind == "bad":
        pair(shapes, 0, 10, 10, 3.0, 100)
        pair(shapes, 200, 10, 2, 4.9, 60)
        pair(shapes, 400, 6, 6, 4.0, 51)
        slotted(shapes, 600, 100)
    else:
        pair(shapes, 0, 10, 10, 5.0, 1000)
        pair(shapes, 200, 10, 10, 3.0, 50)
        pair(shapes, 400, 5, 5, 3.0, 100)
        slotted(shapes, 600, 40)
        shapes.insert(db.Box(um(800), 0, um(810), um(100)))
        shapes.insert(db.Box(um(804), um(101), um(806), um(300)))
    layout.write(arguments.out)
    print(f"wide space case: wrote {arguments.kind} layout {arguments.out}")


if __name__ == "__main__":
    main()
