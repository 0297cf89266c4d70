"""Picture of a routed level from its GDS: every layer below M8 (GDS layers under 80), the grid's M8 and M9 and the
bump landings hidden so that the signal wires show. Run with the kit's Python that has the klayout module:
$PYTHON_EXE scripts/gds_image.py GDS PNG [WIDTH HEIGHT]"""
import sys

import klayout.lay as lay

if len(sys.argv) not in (3, 5):
    sys.exit("usage: gds_image.py GDS PNG [WIDTH HEIGHT]")
width, height = (int(sys.argv[3]), int(sys.argv[4])) if len(sys.argv) == 5 else (1400, 613)
view = lay.LayoutView()
view.load_layout(sys.argv[1], True)
view.max_hier()
layers = view.begin_layers()
shown = 0
while not layers.at_end():
    props = layers.current()
    if props.source_layer >= 80:
        props.visible = False
        view.set_layer_properties(layers, props)
    else:
        shown += 1
    layers.next()
if shown == 0:
    sys.exit("gds_image: no layer under 80 in " + sys.argv[1])
view.zoom_fit()
view.save_image(sys.argv[2], width, height)
