import hashlib
import re
from collections import defaultdict

import klayout.db as db


# KLayout ends with status 0 on sys.exit with a message, so a failure is raised instead.
def fail(message):
    raise RuntimeError("merge_gds: " + message)


lef_files = lefs.split()
kit_files = gds.split()
block_files = vars().get("blocks", "").split()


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
# A digest covers a cell's shapes with their properties, and its instances through the digest
# of the cell that each one places, so that two copies of a cell match whatever their names.
def content_digests(layout):
    digests = {}

    def digest(cell):
        index = cell.cell_index()
        if index not in digests:
            # The reader may hold one GDS layer under two indexes, named and unnamed.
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
            hash.update("\ninstances\n".encode())
            hash.update("\n".join(sorted(placements)).encode())
            digests[index] = hash.hexdigest()
        return digests[index]

    return digest


def base_name(name):
    return re.sub(r"\$\d+$", "", name)


# KIT CELLS
# Every version of each kit cell name, from the kit's own files. The SRAMs share many cell
# names with different content, so a name may have several versions.
kit_versions = defaultdict(set)
for path in kit_files:
    kit = db.Layout()
    kit.read(path)
    digest = content_digests(kit)
    for cell in kit.each_cell():
        kit_versions[cell.name].add(digest(cell))

# LEF AND DEF READER
# Paths are given whole, because the technology's own LEF paths count from the DEF's folder.
config = db.LEFDEFReaderConfiguration()
config.map_file = map
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_layout_files = kit_files + block_files
config.macro_resolution_mode = 2
config.produce_lef_pins = True
options = db.LoadLayoutOptions()
options.lefdef_config = config

layout = db.Layout(True)
layout.read(vars()["def"], options)
top = layout.top_cells()
if len(top) != 1:
    fail("expected one top cell, found %d" % len(top))
top = top[0]

# ONE COPY OF EACH CELL
# The reader renames a block's copy of a cell it already holds (X to X$1), so every block
# brings its own kit cells. Copies with one content are folded into the cell that keeps the
# plain name, and their instances are moved onto it. Cells of one name with different
# content stay apart, as the kit's SRAMs need.
digest = content_digests(layout)
groups = defaultdict(list)
for cell in layout.each_cell():
    groups[base_name(cell.name)].append(cell.cell_index())

replacement = {}
for name, members in groups.items():
    if len(members) < 2:
        continue
    versions = defaultdict(list)
    for index in members:
        versions[digest(layout.cell(index))].append(index)
    for copies in versions.values():
        copies.sort(key=lambda index: (layout.cell(index).name != name, layout.cell(index).name))
        for index in copies[1:]:
            replacement[index] = copies[0]

parents = {parent for index in replacement for parent in layout.cell(index).each_parent_cell()}
for parent in parents:
    if parent in replacement:
        continue
    cell = layout.cell(parent)
    moved = [instance for instance in cell.each_inst() if instance.cell_index in replacement]
    for instance in moved:
        instance.cell_index = replacement[instance.cell_index]
folded = sorted(layout.cell(index).name for index in replacement)
layout.delete_cells(list(replacement))

# Two versions of a cell that differ only in the names of their subcells fold too, which
# leaves the subcells of the one dropped without a parent. They are pruned.
orphans = [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
count = layout.cells()
for index in orphans:
    layout.prune_cell(index, -1)
pruned = count - layout.cells()

# CHECKS
# A placed cell that no GDS file holds comes out empty, and the merge fails on it. Cells
# deeper down may be empty by design, such as the SRAMs' bit-cell corners.
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() or cell.bbox().empty():
        empty.append(cell.name)
if empty:
    fail("%d cells have no layout, such as %s" % (len(empty), ", ".join(sorted(empty)[:5])))

# A cell under a kit name must be one of the kit's versions of it, so a block that carries an
# edited kit cell fails here rather than keep it beside the kit's.
foreign = []
for cell in layout.each_cell():
    name = base_name(cell.name)
    if name in kit_versions and digest(cell) not in kit_versions[name]:
        foreign.append(cell.name)
if foreign:
    fail("%d cells differ from the kit's, such as %s" % (len(foreign), ", ".join(sorted(foreign)[:5])))

# The DEF's vias become cells of their own. A stream that lost them keeps only bare wires.
vias = sum(1 for instance in top.each_inst() if instance.cell.name.startswith("VIA_"))
if vias == 0:
    fail("the top cell has no vias")

layout.write(out)
if folded:
    print("merge_gds: folded %d copies into the cells of their name, such as %s; pruned %d cells"
          % (len(folded), ", ".join(folded[:3]), pruned))
print("merge_gds: wrote %s, %d cells, %d vias in the top cell" % (out, len(top.called_cells()) + 1, vias))
