#!/usr/bin/env python3
# Generates the small layouts of the mask list self-test

import argparse
import os

import klayout.db as db

# Kit layer numbers (layer, datatype)
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
METAL2_FILLER = (10, 22)
VIA1 = (19, 0)
EDGESEAL = (39, 0)
TOPMETAL2 = (134, 0)
BOUNDARY = (189, 4)

DIE_UM = (2540.0, 1720.0)
ARRAY = (200, 100)
TOP = "oatmeal_chip"


def box(cell, layer, left, bottom, right, top):
    cell.shapes(cell.layout().layer(*layer)).insert(db.DBox(left, bottom, right, top))


def ring(cell, layer, inset, width):
    """A closed ring of four boxes, inset from the die edge."""
    right, top = DIE_UM[0] - inset, DIE_UM[1] - inset
    box(cell, layer, inset, inset, right, inset + width)
    box(cell, layer, inset, top - width, right, top)
    box(cell, layer, inset, inset, inset + width, top)
    box(cell, layer, right - width, inset, right, top)


def build(variant):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("oatmeal_chip_eco" if variant == "top_name" else TOP)
    box(top, BOUNDARY, 0.0, 0.0, *DIE_UM)

    # Seal ring at the die edge, in a cell of its own or flat in the top cell as the flow streams it
    flat = variant.startswith("flat")
    seal = top if flat else layout.create_cell("sealring")
    for layer in (EDGESEAL, ACTIV, METAL1, METAL2, TOPMETAL2):
        ring(seal, layer, 2.0, 3.0)
    ring(seal, VIA1, 3.0, 1.0)
    if not flat:
        top.insert(db.CellInstArray(seal.cell_index(), db.Trans()))

    # Change the seal ring inside its inner edge, or between it and the die edge
    if variant == "seal_metal":
        box(seal, METAL2, 40.0, 5.0, 44.0, 6.0)
    elif variant == "flat_seal_metal":
        box(seal, METAL2, 40.0, 0.5, 44.0, 1.5)

    # Array of inverters across many of the check's tiles
    inverter = layout.create_cell("inverter")
    box(inverter, ACTIV, 0.0, 0.0, 4.0, 2.0)
    box(inverter, GATPOLY, 1.8, -0.5, 2.2, 2.5)
    box(inverter, CONT, 3.3, 0.8, 3.46, 0.96)
    contact = 1.3 if variant == "cont" else 0.8
    box(inverter, CONT, 0.5, contact, 0.66, contact + 0.16)
    box(inverter, METAL1, 0.3, 0.6, 0.9, 1.7)
    box(inverter, METAL1, 3.1, 0.6, 3.7, 1.2)
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(db.DVector(20.0, 100.0)),
                                 db.DVector(5.0, 0.0), db.DVector(0.0, 4.0), *ARRAY))

    # Wiring and fill of the top cell
    box(top, METAL1, 15.0, 30.0, 70.0 if variant == "metal_only" else 60.0, 30.6)
    box(top, VIA1, 30.2, 30.2, 30.4, 30.4)
    box(top, METAL2, 30.0, 25.0, 30.6, 50.0)
    box(top, TOPMETAL2, 60.0, 40.0, 100.0, 60.0)
    if variant != "metal_only":
        box(top, METAL2_FILLER, 80.0, 10.0, 85.0, 15.0)

    # Apply the variant's change
    if variant == "metal_only":
        box(top, VIA1, 65.2, 30.2, 65.4, 30.4)
        box(top, METAL2, 65.0, 30.0, 65.6, 60.6)
        box(top, METAL2, 65.0, 60.0, 2465.0, 60.6)
    elif variant == "activ":
        box(top, ACTIV, 50.0, 50.0, 54.0, 52.0)
    elif variant == "die_box":
        box(top, TOPMETAL2, 2530.0, 1710.0, 2545.0, 1725.0)
    return layout


def main():
    parser = argparse.ArgumentParser(description="Write the mask list check's test layouts.")
    parser.add_argument("folder")
    arguments = parser.parse_args()

    os.makedirs(arguments.folder, exist_ok=True)
    for variant in ("base", "metal_only", "activ", "cont", "seal_metal", "top_name", "die_box", "flat",
                    "flat_seal_metal"):
        path = os.path.join(arguments.folder, f"{variant}.gds")
        build(variant).write(path)
        print(f"mask list cases: wrote {path}")

    # Write a file that is not GDS
    path = os.path.join(arguments.folder, "not_gds.gds")
    with open(path, "w") as handle:
        handle.write("not a stream file\n")
    print(f"mask list cases: wrote {path}")


if __name__ == "__main__":
    main()
