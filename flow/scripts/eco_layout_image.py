import os
import sys

import klayout.db as db
import klayout.lay as lay

from placed_design import read_def, read_lef_sizes

base_definition, definition, picture = sys.argv[1], sys.argv[2], sys.argv[3]
lef_folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
sizes, _ = read_lef_sizes([os.path.join(lef_folder, name) for name in
                           ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
                            "fakeregfile_64x64.lef")])
base = read_def(base_definition, sizes)
design = read_def(definition, sizes)

# the ECO's cells are those that release 1.0's layout does not hold, fill aside
added = [component for name, component in design.components.items()
         if name not in base.components and not component.master.startswith(("FILLER", "TAPCELL"))]
if not added:
    sys.exit(f"eco layout image: {definition} adds no cell to {base_definition}")

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("eco")
styles = [("release 1.0 cells", 0xd0dcf0, 0), ("macros", 0x808080, 0), ("ECO cells", 0xe02000, 0),
          ("pins", 0x404040, 0), ("die", 0x000000, 1)]
layers = {name: layout.layer(index, 0) for index, (name, _, _) in enumerate(styles)}


def insert(kind, box):
    cell.shapes(layers[kind]).insert(db.DBox(*box))


for name, component in design.components.items():
    if component.master.startswith("fakeregfile"):
        insert("macros", component.box())
    elif name in base.components and not component.master.startswith("FILLER"):
        insert("release 1.0 cells", component.box())

# a new cell is a fraction of a micron wide, so each is drawn as a 1.2 um square round its centre
for component in added:
    x_min, y_min, x_max, y_max = component.box()
    x, y = (x_min + x_max) / 2, (y_min + y_max) / 2
    insert("ECO cells", (x - 0.6, y - 0.6, x + 0.6, y + 0.6))
for pin in design.pins.values():
    if pin.use == "SIGNAL" and pin.layer:
        insert("pins", (pin.x - 0.3, pin.y - 0.3, pin.x + 0.3, pin.y + 0.3))
insert("die", design.die)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier_levels = 1
view.set_config("cell-box-visible", "false")
view.clear_layers()
for index, (name, colour, pattern) in enumerate(styles):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{index}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(picture, 1100, 1000)
print(f"eco layout image: {len(added)} ECO cells marked in {picture}")
