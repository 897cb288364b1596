#!/usr/bin/env python3
"""List the GDS layers that differ between two layouts of one top cell, as the masks of an order."""
import argparse
import sys

import klayout.db as db

# sky130 GDS layer numbers, drawing and cut purposes as the router writes them
LAYER_NAMES = {
    (64, 20): "nwell", (65, 20): "diff", (65, 44): "tap", (66, 20): "poly", (66, 44): "licon1",
    (67, 20): "li1", (67, 44): "mcon", (68, 20): "met1", (68, 44): "via", (69, 20): "met2",
    (69, 44): "via2", (70, 20): "met3", (70, 44): "via3", (71, 20): "met4", (71, 44): "via4",
    (72, 20): "met5", (76, 20): "pad", (81, 4): "areaid.standardc", (93, 44): "nsdm", (94, 20): "psdm",
    (95, 20): "npc", (78, 44): "hvtp", (125, 44): "hvntm",
}
PURPOSES = {5: "label", 16: "pin", 20: "drawing", 44: "drawing"}

# Layers from mcon to met4 may carry the change; every other layer must be equal.
WIRING = {(67, 44), (68, 20), (68, 44), (69, 20), (69, 44), (70, 20), (70, 44), (71, 20)}


def layer_name(layer, datatype):
    name = LAYER_NAMES.get((layer, datatype))
    if name:
        return f"{name} ({layer}/{datatype})"
    base = LAYER_NAMES.get((layer, 20)) or LAYER_NAMES.get((layer, 44))
    if base and datatype in PURPOSES:
        return f"{base}.{PURPOSES[datatype]} ({layer}/{datatype})"
    return f"{layer}/{datatype}"


def wiring_layer(layer, datatype):
    # Labels and pins of the wiring metals go with their drawing layers.
    return (layer, datatype) in WIRING or (layer in (68, 69, 70, 71) and datatype in (5, 16))


def texts(cell, index):
    if index is None:
        return []
    return sorted((shape.text_string, shape.text_pos.x, shape.text_pos.y)
                  for shape in cell.shapes(index).each(db.Shapes.STexts))


def instances(cell):
    found = {}
    for inst in cell.each_inst():
        key = (inst.cell.name, str(inst.cplx_trans), inst.na, inst.nb, str(inst.a), str(inst.b))
        found[key] = found.get(key, 0) + 1
    return found


def cell_layers(layout, cell, cache):
    """Every layer that a cell holds, its children's included."""
    if cell.cell_index() in cache:
        return cache[cell.cell_index()]
    found = set()
    for index in layout.layer_indexes():
        if not cell.shapes(index).is_empty():
            info = layout.get_info(index)
            found.add((info.layer, info.datatype))
    for child in cell.each_child_cell():
        found |= cell_layers(layout, layout.cell(child), cache)
    cache[cell.cell_index()] = found
    return found


def layer_map(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index for index in layout.layer_indexes()}


def compare(start_path, final_path, top_name):
    start = db.Layout()
    start.read(start_path)
    final = db.Layout()
    final.read(final_path)
    # Each difference found cell by cell is kept as the boxes of the top cell where it lies.
    differs = {}

    def note(key, why, boxes):
        entry = differs.setdefault(key, ([], []))
        entry[0].append(why)
        entry[1].extend(boxes)

    start_layers = layer_map(start)
    final_layers = layer_map(final)
    start_cache = {}
    final_cache = {}
    start_cells = {cell.name: cell for cell in start.each_cell()}
    final_cells = {cell.name: cell for cell in final.each_cell()}
    if top_name not in start_cells or top_name not in final_cells:
        raise SystemExit(f"mask diff: no top cell {top_name} in both layouts")
    top_box = start_cells[top_name].bbox()

    for name in sorted(set(start_cells) & set(final_cells)):
        start_cell = start_cells[name]
        final_cell = final_cells[name]
        # Below the top, a changed cell changes the mask wherever it is placed, so the whole top counts.
        where = None if name == top_name else [top_box]
        for key in sorted(set(start_layers) | set(final_layers)):
            before = db.Region(start_cell.shapes(start_layers[key])) if key in start_layers else db.Region()
            after = db.Region(final_cell.shapes(final_layers[key])) if key in final_layers else db.Region()
            change = before ^ after
            if not change.is_empty() or texts(start_cell, start_layers.get(key)) != texts(final_cell, final_layers.get(key)):
                boxes = where or [polygon.bbox() for polygon in change.each()] or [top_box]
                note(key, f"shapes of cell {name}", boxes)
        before = instances(start_cell)
        after = instances(final_cell)
        if before == after:
            continue
        for key in set(before) | set(after):
            if before.get(key, 0) == after.get(key, 0):
                continue
            child = key[0]
            layers = set()
            if child in start_cells:
                layers |= cell_layers(start, start_cells[child], start_cache)
            if child in final_cells:
                layers |= cell_layers(final, final_cells[child], final_cache)
            if where:
                boxes = where
            else:
                layout = final if child in final_cells else start
                child_box = layout.cell(layout.cell_by_name(child)).bbox()
                boxes = [child_box.transformed(db.ICplxTrans.from_s(key[1]))]
            for layer in layers:
                note(layer, f"placements of {child} in {name}", boxes)

    # MASKS
    # A difference in the cells need not change the mask: a via's pad that lies inside a pin of the
    # same layer adds nothing to it. Each layer is compared flat within the boxes of its differences.
    masks = {}
    for key, (reasons, boxes) in differs.items():
        region = db.Region()
        for box in boxes:
            region.insert(box)
        region.merge()
        changed = False
        for box in (polygon.bbox() for polygon in region.each()):
            clip = db.Region(box)
            before = db.Region()
            after = db.Region()
            if key in start_layers:
                before = db.Region(start_cells[top_name].begin_shapes_rec_touching(start_layers[key], box)) & clip
            if key in final_layers:
                after = db.Region(final_cells[top_name].begin_shapes_rec_touching(final_layers[key], box)) & clip
            if not (before ^ after).is_empty():
                changed = True
                break
        masks[key] = (changed, reasons)
    return masks


def add_met5(path, out, top_name):
    """The bad case: a met5 rectangle of 1 by 10 um added at the middle of the top."""
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(layout.cell_by_name(top_name))
    centre = top.bbox().center()
    size = int(round(1 / layout.dbu))
    top.shapes(layout.layer(72, 20)).insert(db.Box(centre.x, centre.y, centre.x + size, centre.y + 10 * size))
    layout.write(out)
    print(f"mask diff bad case: met5 rectangle added at {centre}")
    return 0


def move_one(path, out, top_name):
    """The bad case: the first standard cell of the top moved one site east."""
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(layout.cell_by_name(top_name))
    for inst in top.each_inst():
        if inst.cell.name.startswith("sky130_fd_sc_hd__") and not any(word in inst.cell.name for word in ("fill", "tap", "decap")):
            name = inst.cell.name
            inst.transform(db.Trans(db.Vector(int(round(0.46 / layout.dbu)), 0)))
            layout.write(out)
            print(f"mask diff bad case: {name} at {inst.trans} moved one site east")
            return 0
    raise SystemExit("mask diff bad case: no standard cell in the top")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("compare")
    check.add_argument("start", help="GDS of the released layout")
    check.add_argument("final", help="GDS of the changed layout")
    check.add_argument("--top", required=True)
    check.add_argument("--label", default="final")
    for name in ("move", "met5"):
        bad = commands.add_parser(name)
        bad.add_argument("gds")
        bad.add_argument("--top", required=True)
        bad.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "move":
        return move_one(args.gds, args.out, args.top)
    if args.command == "met5":
        return add_met5(args.gds, args.out, args.top)

    masks = compare(args.start, args.final, args.top)
    differs = sorted(key for key, (changed, _) in masks.items() if changed)
    print(f"mask diff {args.label}: {len(differs)} masks differ from {args.start}")
    for key in sorted(masks):
        changed, reasons = masks[key]
        more = f" and {len(reasons) - 1} more" if len(reasons) > 1 else ""
        verdict = "mask differs" if changed else "mask equal"
        print(f"  {layer_name(*key)}: {reasons[0]}{more}: {verdict}")
    front = [key for key in differs if not wiring_layer(*key)]
    if not differs:
        print(f"FAIL mask diff {args.label}: no layer differs, where the change must show")
        return 1
    if front:
        print(f"FAIL mask diff {args.label}: {', '.join(layer_name(*key) for key in front)} differ, "
              f"where only mcon to met4 may")
        return 1
    print(f"PASS mask diff {args.label}: masks to order: {', '.join(layer_name(*key) for key in differs)}; "
          f"li1 and every layer below it, via4 and met5 unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
