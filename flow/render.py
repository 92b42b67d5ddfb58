# ============================================================================
# render.py : layout picture of the final GDS
# ============================================================================
import argparse
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--lyp", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--size", type=int, default=600)
parser.add_argument("--layers", default="M2 M3 M4 M5 M6 M7 M8 M9")
args = parser.parse_args()

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(args.gds, True)
view.load_layer_props(args.lyp)
view.max_hier()

# Only the metal layers, so the picture shows the routing and power grid
# rather than the cells' inner layers.
wanted = set(args.layers.split())
shown = 0
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    words = node.name.split()
    node.visible = len(words) >= 5 and words[3] in wanted and words[4] == "drawing"
    shown += node.visible
    iterator.next()
if shown == 0:
    sys.exit(f"render: none of the layers {sorted(wanted)} is in {args.lyp}")

view.zoom_fit()
view.save_image(args.out, args.size, args.size)
print(f"render: {args.out} ({args.size} px, {shown} layers)")
