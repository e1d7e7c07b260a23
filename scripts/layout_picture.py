"""Draws a small picture of a GDS for the README (klayout -zz -r, with -rd gds=, out=, width=)."""
import klayout.db as db
import klayout.lay as lay


def fail(message):
    raise RuntimeError("layout_picture: " + message)


source = vars().get("gds")
target = vars().get("out")
width = int(vars().get("width", "1600"))
if not source or not target:
    fail("give -rd gds=FILE -rd out=PNG")

view = lay.LayoutView()
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(source, True)
layout = view.cellview(index).layout()
if layout.top_cells() == []:
    fail("no top cell in " + source)
top = layout.top_cells()[0]
view.max_hier()

# Filler, decap and diode cells would cover every row, so the cells' poly shows the logic alone.
for cell in layout.each_cell():
    if cell.name.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
        view.hide_cell(cell.cell_index(), index)

# OUTLINES
# The picture is drawn on a white die, with each SRAM filled and each slice framed. These shapes
# go into the loaded copy only.
die_layer = layout.layer(999, 0)
sram_layer = layout.layer(997, 0)
slice_layer = layout.layer(998, 0)
top.shapes(die_layer).insert(top.bbox())
srams = 0
for cell in layout.each_cell():
    if cell.name.startswith("RM_IHPSG13"):
        cell.shapes(sram_layer).insert(cell.bbox())
        srams += 1
    elif cell.name == "srch_slice" and cell.cell_index() != top.cell_index():
        cell.shapes(slice_layer).insert(cell.bbox())
if srams == 0:
    fail("no SRAM cell in " + source)

view.clear_layers()
styles = [((999, 0), 0xffffff, 0x263238, 0, 1),
          ((5, 0), 0x43a047, 0x43a047, 0, 1),
          ((997, 0), 0xef6c00, 0xef6c00, 0, 1),
          ((998, 0), 0x263238, 0x263238, 1, 3)]
for (number, datatype), fill, frame, dither, line in styles:
    properties = lay.LayerProperties()
    properties.source = "%d/%d@1" % (number, datatype)
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = line
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
box = top.bbox()
height = max(1, int(width * box.height() / box.width()))
view.save_image(target, width, height)
print("layout_picture: wrote %s (%d x %d)" % (target, width, height))
