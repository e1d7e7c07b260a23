#!/usr/bin/env python3
"""Checks that every cell of a level's GDS is owned by the kit, the slice or the level itself."""
import argparse
import hashlib
import os
import re
import sys
from collections import defaultdict

import klayout.db as db


def fail(message):
    print("check_gds_cells: FAIL: " + message)
    sys.exit(2)


def read(path):
    if not os.path.isfile(path):
        fail("missing input: " + path)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {str(error).splitlines()[0]}")
    if layout.cells() == 0:
        fail(f"cannot read {path}: no cells")
    return layout


def base_name(name):
    return re.sub(r"\$\d+$", "", name)


# Boxes and polygons compare as polygons, because the DEF reader and a GDS file that is read
# back hold one rectangle in different kinds of shape.
def shape_text(shape):
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon():
        text = "polygon " + str(shape.polygon)
    elif shape.is_path():
        text = "path " + str(shape.path)
    elif shape.is_text():
        text = "text " + str(shape.text)
    else:
        text = str(shape)
    return text + " " + repr(sorted(shape.properties().items()))


# CELL CONTENT
# Shapes are compared per GDS layer and datatype with their properties, and instances through
# the content of the cell they place, so that a copy matches whatever its subcells are called.
def content_digests(layout):
    digests = {}

    def digest(cell):
        index = cell.cell_index()
        if index not in digests:
            lines = defaultdict(list)
            for layer in layout.layer_indexes():
                info = layout.get_info(layer)
                lines[(info.layer, info.datatype)] += [shape_text(shape) for shape in cell.shapes(layer).each()]
            hash = hashlib.sha256()
            for key in sorted(key for key in lines if lines[key]):
                hash.update(("layer %d/%d\n" % key).encode())
                hash.update("\n".join(sorted(lines[key])).encode())
            placements = []
            for instance in cell.each_inst():
                array = ""
                if instance.is_regular_array():
                    array = f" {instance.a} {instance.b} {instance.na} {instance.nb}"
                placements.append(digest(instance.cell) + " " + str(instance.cplx_trans) + array)
            hash.update(b"\ninstances\n")
            hash.update("\n".join(sorted(placements)).encode())
            digests[index] = hash.hexdigest()
        return digests[index]

    return digest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True, help="the level's own top cell")
    parser.add_argument("--kit", nargs="+", required=True, help="the kit's cell and SRAM GDS files")
    parser.add_argument("--block", nargs="*", default=[], help="GDS files of the blocks the level places")
    parser.add_argument("--list", help="write every cell and its owner here")
    args = parser.parse_args()

    # KIT AND BLOCK CELLS
    # The kit's SRAMs share cell names with different content, so a kit name may have several
    # versions. A block's own cells are those of its file that carry no kit name.
    kit = defaultdict(dict)
    for path in args.kit:
        layout = read(path)
        digest = content_digests(layout)
        for cell in layout.each_cell():
            kit[cell.name][digest(cell)] = os.path.basename(path)
    block = {}
    for path in args.block:
        layout = read(path)
        digest = content_digests(layout)
        for cell in layout.each_cell():
            if cell.name not in kit:
                block[cell.name] = (digest(cell), os.path.basename(path))

    layout = read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        fail(f"{args.gds}: top cells {', '.join(sorted(tops))}, expected {args.top} alone")
    top = layout.cell(args.top)
    placed_by_top = set(top.each_child_cell())
    digest = content_digests(layout)

    failures = []

    # OWNERS
    # The top owns its own cell and the via cells that the DEF reader writes for its wiring:
    # leaf cells named VIA_*, placed in the top cell itself, that no kit or block file holds.
    owners = []
    copies = defaultdict(list)
    for cell in layout.each_cell():
        name, base = cell.name, base_name(cell.name)
        if name == args.top:
            owners.append((name, "top", "top cell"))
            continue
        content = digest(cell)
        if base in kit:
            if content in kit[base]:
                owner, note = "kit", kit[base][content]
            else:
                owner, note = None, f"differs from every version of {base} in the kit"
        elif base in block and block[base][0] == content:
            owner, note = "slice", block[base][1]
        elif name.startswith("VIA_") and cell.is_leaf() and cell.cell_index() in placed_by_top:
            owner, note = "top", "via of the top's wiring"
        elif base in block:
            owner, note = None, f"differs from {base} in {block[base][1]}"
        else:
            owner, note = None, "is owned by neither the kit, the slice nor the top"
        owners.append((name, owner or "none", note))
        if owner is None:
            failures.append(f"{args.top}: {name} {note}")
        copies[(base, content)].append(name)

    # One content under two names of one base is a second copy, such as a block's own copy
    # of a kit cell that the merge renamed instead of sharing.
    for (base, _), names in sorted(copies.items()):
        if len(names) > 1:
            names.sort(key=lambda name: (name != base, name))
            kind = "kit cell" if base in kit else "cell"
            for name in names[1:]:
                failures.append(f"{args.top}: {name} is a second copy of {kind} {names[0]}")

    if args.list:
        with open(args.list, "w") as stream:
            stream.write("cell\towner\tnote\n")
            for row in sorted(owners):
                stream.write("\t".join(row) + "\n")

    counts = defaultdict(int)
    for _, owner, _ in owners:
        counts[owner] += 1
    summary = ", ".join(f"{owner} {counts[owner]}" for owner in ("kit", "slice", "top", "none"))
    for line in failures:
        print("check_gds_cells: FAIL: " + line)
    if failures:
        print(f"check_gds_cells: FAIL, {len(failures)} faults in {args.gds} ({len(owners)} cells: {summary})")
        sys.exit(1)
    print(f"check_gds_cells: PASS: {args.gds}, {len(owners)} cells: {summary}")


if __name__ == "__main__":
    main()
