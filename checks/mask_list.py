#!/usr/bin/env python3
# Mask list of a metal-only change

import argparse
import collections
import os
import sys
import time
import xml.etree.ElementTree as xml

import klayout.db as db

# Masks that a metal-only change may touch, by the kit's layer name before the purpose
METAL_MASKS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
               "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"}
SEAL_LAYER = "EdgeSeal.drawing"
THREADS = 4
TILE_UM = 250.0


class MaskListError(Exception):
    pass


class Gds:
    def __init__(self, path, role):
        print(f"mask list: reading {role} {path}", flush=True)
        if not os.path.isfile(path):
            raise MaskListError(f"{role} file {path} is missing")
        started = time.time()
        self.role = role
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise MaskListError(f"{role} file {path} can't be read: {str(error).splitlines()[0]}")
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise MaskListError(f"{role} file {path} has {len(tops) or 'no'} top cells, exactly one expected")
        self.top = tops[0]
        self.layers = {(self.layout.get_info(index).layer, self.layout.get_info(index).datatype): index
                       for index in self.layout.layer_indexes()}
        print(f"mask list: {role} top cell {self.top.name}, die {box_text(self.top.dbbox())}, "
              f"{self.layout.cells()} cells, {len(self.layers)} layers, read in {time.time() - started:.0f} s",
              flush=True)

    def shapes(self, key):
        """Every shape of a layer in the top cell, on an empty layer where the file lacks it."""
        index = self.layers.get(key)
        if index is None:
            index = self.layout.layer(*key)
        return self.top.begin_shapes_rec(index)


def box_text(box):
    return f"({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um"


def kit_layer_names():
    path = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech",
                        "sg13g2.lyp")
    try:
        root = xml.parse(path).getroot()
    except (OSError, xml.ParseError) as error:
        raise MaskListError(f"the kit's layer properties can't be read: {error}")
    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        numbers = (entry.findtext("source") or "").split("/")
        if name and len(numbers) == 2 and all(number.isdigit() for number in numbers):
            names.setdefault((int(numbers[0]), int(numbers[1])), name)
    if not names:
        raise MaskListError(f"no layer names in {path}")
    return path, names


def seal_band(gds, seal_key):
    """The die outside the seal ring's inner edge, where every shape of the kit's seal ring lies."""
    ring = db.Region(gds.shapes(seal_key))
    holes = ring.holes()
    if ring.is_empty() or holes.count() != 1:
        raise MaskListError(f"{gds.role} file has no closed seal ring on {SEAL_LAYER} "
                            f"({ring.count()} shapes, {holes.count()} inner edges)")
    return db.Region(gds.top.bbox()) - holes


def seal_cells(gds):
    """Shapes of the cells named as a seal ring, as placed in the top cell, by layer."""
    cells = [cell for cell in gds.layout.each_cell()
             if "seal" in cell.name.lower() and cell.cell_index() != gds.top.cell_index()]
    shapes = collections.defaultdict(db.Region)
    if not cells:
        return [], shapes
    iterator = db.RecursiveShapeIterator(gds.layout, gds.top, list(gds.layers.values()))
    iterator.unselect_all_cells()
    iterator.select_cells([cell.cell_index() for cell in cells])
    while not iterator.at_end():
        shape = iterator.shape()
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            info = gds.layout.get_info(iterator.layer())
            shapes[(info.layer, info.datatype)].insert(shape.polygon.transformed(iterator.trans()))
        iterator.next()
    return sorted(cell.name for cell in cells), shapes


def xor_layer(base, new, key):
    processor = db.TilingProcessor()
    processor.threads = THREADS
    processor.dbu = base.layout.dbu
    processor.frame = base.top.dbbox()
    processor.tile_size(TILE_UM, TILE_UM)
    processor.input("base", base.shapes(key))
    processor.input("new", new.shapes(key))
    difference = db.Region()
    processor.output("difference", difference)
    processor.queue("_output(difference, base ^ new)")
    processor.execute("mask XOR")

    # Join the pieces that the tiles cut apart
    return difference.merged()


def compare(arguments):
    path, names = kit_layer_names()
    print(f"mask list: {len(names)} layer names from the kit's {path}")
    base = Gds(arguments.base, "base")
    new = Gds(arguments.new, "new")

    # Match the top cells
    if base.top.name != new.top.name:
        raise MaskListError(f"top cells differ: {base.top.name} in the base, {new.top.name} in the new file")
    if abs(base.layout.dbu - new.layout.dbu) > 1e-12:
        raise MaskListError(f"database units differ: {base.layout.dbu} um in the base, {new.layout.dbu} um "
                            "in the new file")
    if base.top.bbox() != new.top.bbox():
        raise MaskListError(f"die boxes differ: {box_text(base.top.dbbox())} in the base, "
                            f"{box_text(new.top.dbbox())} in the new file")

    # Find the seal ring in both files
    seal_key = next((key for key, name in names.items() if name == SEAL_LAYER), None)
    if seal_key is None:
        raise MaskListError(f"the kit names no {SEAL_LAYER} layer")
    band = seal_band(base, seal_key) + seal_band(new, seal_key)
    dbu = base.layout.dbu
    print(f"mask list: seal ring on {SEAL_LAYER} {seal_key[0]}/{seal_key[1]}, "
          f"{band.merged().area() * dbu * dbu:,.0f} um2 at the die edge", flush=True)

    # Compare the seal ring cells shape by shape, where the files keep the ring as a cell
    base_cells, base_seal = seal_cells(base)
    new_cells, new_seal = seal_cells(new)
    seal_changed = {key for key in set(base_seal) | set(new_seal)
                    if not (base_seal[key] ^ new_seal[key]).is_empty()}
    print(f"mask list: seal ring cells {', '.join(base_cells) or 'none'} in the base, "
          f"{', '.join(new_cells) or 'none'} in the new file, "
          f"{len(seal_changed)} layers of them differ", flush=True)

    # XOR each layer of either file
    keys = sorted(set(base.layers) | set(new.layers))
    print(f"mask list: comparing {len(keys)} layers in {TILE_UM:.0f} um tiles on {THREADS} threads", flush=True)
    rows = []
    for number, key in enumerate(keys, 1):
        started = time.time()
        name = names.get(key, "not in the kit")
        difference = xor_layer(base, new, key)
        shapes = difference.count()
        area = difference.area() * dbu * dbu
        faults = []
        if shapes and name.split(".")[0] not in METAL_MASKS:
            faults.append("not allowed")
        if key in seal_changed or not (difference & band).is_empty():
            faults.append("seal ring")
        verdict = ", ".join(faults) or ("allowed" if shapes else "unchanged")
        rows.append((name, key, shapes, area, verdict))
        change = "unchanged" if verdict == "unchanged" else f"{shapes} shapes, {area:.3f} um2 changed, {verdict}"
        print(f"  {number}/{len(keys)} {name} {key[0]}/{key[1]}: {change} ({time.time() - started:.1f} s)",
              flush=True)

    # Write the report
    if arguments.out:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
        with open(arguments.out, "w") as handle:
            handle.write("name\tlayer\tdatatype\tchanged_shapes\tarea_um2\tverdict\n")
            for name, key, shapes, area, verdict in rows:
                handle.write(f"{name}\t{key[0]}\t{key[1]}\t{shapes}\t{area:.3f}\t{verdict}\n")
        print(f"mask list: report in {arguments.out}")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Prove that a new GDS differs from its base only on metal "
                                                 "and via masks, with the seal ring unchanged.")
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--out", help="write the layer table here")
    arguments = parser.parse_args()

    started = time.time()
    try:
        rows = compare(arguments)
    except MaskListError as error:
        print(f"MASK LIST FAIL: {error}")
        return 1
    except Exception as error:
        print(f"MASK LIST FAIL: the check stopped: {type(error).__name__}: {error}")
        return 1

    # List the changed layers
    changed = [row for row in rows if row[4] != "unchanged"]
    if changed:
        print("changed layers:")
    for name, key, shapes, area, verdict in changed:
        print(f"  {name:22s} {key[0]:3d}/{key[1]:<3d} {shapes:9d} shapes {area:16.3f} um2  {verdict}")
    print(f"mask list: {len(rows)} layers compared, {len(rows) - len(changed)} unchanged, {len(changed)} changed, "
          f"in {time.time() - started:.0f} s")

    # Judge the change
    reasons = []
    outside = [f"{name} {key[0]}/{key[1]}" for name, key, _, _, verdict in changed if "not allowed" in verdict]
    if outside:
        reasons.append(f"{', '.join(outside)} changed outside the metal and via masks")
    seal = [f"{name} {key[0]}/{key[1]}" for name, key, _, _, verdict in changed if "seal ring" in verdict]
    if seal:
        reasons.append(f"the seal ring differs on {', '.join(seal)}")
    if reasons:
        print(f"MASK LIST FAIL: {'; '.join(reasons)}")
        return 1
    masks = sorted({row[0].split(".")[0] for row in changed})
    print(f"MASK LIST PASS: {', '.join(masks) + ' changed' if masks else 'no mask changed'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
