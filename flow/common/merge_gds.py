import klayout.db as db


# KLayout ends with status 0 on sys.exit with a message, so a failure is raised instead.
def fail(message):
    raise RuntimeError("merge_gds: " + message)


lef_files = lefs.split()
gds_files = gds.split()

# LEF AND DEF READER
# Paths are given whole, because the technology's own LEF paths count from the DEF's folder.
config = db.LEFDEFReaderConfiguration()
config.map_file = map
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_layout_files = gds_files
config.macro_resolution_mode = 2
config.produce_lef_pins = True
options = db.LoadLayoutOptions()
options.lefdef_config = config

layout = db.Layout()
layout.read(vars()["def"], options)
top = layout.top_cells()
if len(top) != 1:
    fail("expected one top cell, found %d" % len(top))
top = top[0]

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

# The DEF's vias become cells of their own. A stream that lost them keeps only bare wires.
vias = sum(1 for instance in top.each_inst() if instance.cell.name.startswith("VIA_"))
if vias == 0:
    fail("the top cell has no vias")

layout.write(out)
print("merge_gds: wrote %s, %d cells, %d vias in the top cell" % (out, len(top.called_cells()) + 1, vias))
