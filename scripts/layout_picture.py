"""Draws a small picture of a GDS for the README (klayout -zz -r, with -rd gds=, out=, width=, lyp=)."""
import klayout.db as db
import klayout.lay as lay


def fail(message):
    raise RuntimeError("layout_picture: " + message)


source = vars().get("gds")
target = vars().get("out")
width = int(vars().get("width", "1200"))
if not source or not target:
    fail("give -rd gds=FILE -rd out=PNG")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(source, True)
properties = vars().get("lyp")
if properties:
    view.load_layer_props(properties)
layout = view.cellview(index).layout()
if layout.top_cells() == []:
    fail("no top cell in " + source)

# Supply straps on the top metals would hide the rest, so only the lower layers and the
# SRAMs' outlines are drawn.
hidden = {(8, 0), (67, 0), (126, 0), (134, 0)}
view.max_hier()
for layer in view.each_layer():
    if (layer.source_layer, layer.source_datatype) in hidden:
        layer.visible = False
view.zoom_fit()
box = layout.top_cells()[0].bbox()
height = max(1, int(width * box.height() / box.width()))
view.save_image(target, width, height)
print("layout_picture: wrote %s (%d x %d)" % (target, width, height))
