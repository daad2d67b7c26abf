#!/usr/bin/env python3
# Space beside wide TopMetal2 lines
#
# The kit's layout rules (section 5.25 TopMetal2, rule TM2.bR) ask for 5.0 um of space beside a TopMetal2
# line wider than 5.0 um, where the two edges face each other over a run of more than 50.0 um. The core
# ring, the straps and the pad stubs are such lines. This check measures the drawn TopMetal2 of a whole
# streamed layout, flat and in one piece, and lists each place where the space is short. It fails on a
# missing or unreadable file, on a layout with no TopMetal2, and on any marker.

import argparse
import os
import sys
import time

import klayout.db as db

TOP_METAL2 = (134, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


class CheckError(Exception):
    pass


def read_top(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"{path} can't be read: {str(error).splitlines()[0]}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops) or 'no'} top cells, exactly one expected")
    return layout, tops[0]


def markers(layout, top):
    """The edge pairs closer than SPACE_UM over a run longer than RUN_UM, where one edge is a wide line's."""
    dbu = layout.dbu
    index = layout.find_layer(*TOP_METAL2)
    if index is None:
        raise CheckError(f"the layout has no TopMetal2 layer {TOP_METAL2[0]}/{TOP_METAL2[1]}")
    metal = db.Region(top.begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        raise CheckError("the layout's TopMetal2 layer is empty")
    half = round(WIDE_UM / 2 / dbu)
    # A line of exactly WIDE_UM vanishes when shrunk by half of it, so only wider lines are left
    wide = metal.sized(-half).sized(half) & metal
    wide_edges = wide.edges()
    space = round(SPACE_UM / dbu)
    run = round(RUN_UM / dbu)
    # Every space and notch under SPACE_UM whose edges face each other over more than RUN_UM, between two
    # shapes or within one; a pair is kept where one of its edges runs along a wide line for more than RUN_UM
    close = metal.space_check(space, False, db.Metrics.Euclidian, None, run + 1, None)
    pairs = []
    for pair in close.each():
        along = [(db.Edges([edge]) & wide_edges).length() for edge in (pair.first, pair.second)]
        if max(along) > run:
            pairs.append(pair)
    return metal, wide, pairs


def main():
    parser = argparse.ArgumentParser(description="Space beside wide TopMetal2 lines (rule TM2.bR)")
    parser.add_argument("--gds", required=True, help="the streamed layout")
    parser.add_argument("--out", help="a text file that lists the markers")
    arguments = parser.parse_args()
    started = time.time()
    try:
        layout, top = read_top(arguments.gds)
        metal, wide, pairs = markers(layout, top)
    except CheckError as error:
        print(f"wide space: FAULT: {error}")
        print("wide space: FAIL")
        return 1
    dbu = layout.dbu
    print(f"wide space: {arguments.gds}, top cell {top.name}, {metal.count()} TopMetal2 shapes, "
          f"{wide.count()} wider than {WIDE_UM} um, read and checked in {time.time() - started:.0f} s")
    lines = []
    for pair in pairs:
        box = pair.bbox()
        gap = pair.distance() * dbu
        first, second = pair.first, pair.second
        run = min(first.length(), second.length()) * dbu
        lines.append(f"TM2.bR at ({box.center().x * dbu:.2f}, {box.center().y * dbu:.2f}) um: space {gap:.2f} um "
                     f"over about {run:.1f} um, box ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to "
                     f"({box.right * dbu:.2f}, {box.top * dbu:.2f})")
    lines.sort()
    for line in lines:
        print(f"wide space: {line}: FAULT")
    if arguments.out:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
        with open(arguments.out, "w") as file:
            file.write(f"# TM2.bR markers in {arguments.gds}, written by checks/wide_space.py\n")
            file.writelines(line + "\n" for line in lines)
    print(f"wide space: {len(lines)} markers of space under {SPACE_UM} um beside TopMetal2 wider than {WIDE_UM} um "
          f"over more than {RUN_UM} um")
    print(f"wide space: {'FAIL' if lines else 'PASS'}")
    return 1 if lines else 0


if __name__ == "__main__":
    sys.exit(main())
