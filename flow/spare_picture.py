import argparse
import re

import klayout.db as db
import klayout.lay as lay


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", macro.group(2))
            kind = re.search(r"CLASS\s+([A-Z]+(?:\s+[A-Z]+)?)", macro.group(2))
            if size:
                sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")
    return sizes


parser = argparse.ArgumentParser(description="Draw a level's cells with its spare clusters marked")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--prefix", default="spare_")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1800)
args = parser.parse_args()

sizes = read_sizes(args.lef)
text = open(args.def_file).read()
dbu = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
die = [int(v) for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]

layout = db.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("spares")
layers = {name: layout.layer(index, 0) for index, name in enumerate(["die", "block", "cell", "spare", "cluster"], 1)}
top.shapes(layers["die"]).insert(db.Box(*die))

# CELLS
clusters = {}
for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components, re.M):
    name, master, x, y, orient = match.groups()
    if master not in sizes:
        continue
    width, height, kind = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(int(x), int(y), int(x) + round(width * dbu), int(y) + round(height * dbu))
    plain = name.replace("\\", "")
    if plain.startswith(args.prefix):
        top.shapes(layers["spare"]).insert(box)
        key = plain[len(args.prefix):].split("_")[0]
        clusters[key] = clusters.get(key, db.Box()) + box
    elif kind.startswith("BLOCK"):
        top.shapes(layers["block"]).insert(box)
    elif kind.startswith("CORE") and "SPACER" not in kind and "WELLTAP" not in kind:
        top.shapes(layers["cell"]).insert(box)

# Each cluster's extent, a little enlarged so that small ones show.
margin = round(0.4 * dbu)
for box in clusters.values():
    top.shapes(layers["cluster"]).insert(box.enlarged(margin, margin))

# PICTURE
view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
styles = {
    "die": (0x000000, None, 1),
    "block": (0x8c8c8c, 0xd0d0d0, 1),
    "cell": (0x9fb7d6, 0x9fb7d6, 0),
    "cluster": (0xd00000, None, 2),
    "spare": (0xd00000, 0xd00000, 0),
}
for name in ["die", "block", "cell", "cluster", "spare"]:
    frame, fill, width = styles[name]
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(layers).index(name) + 1}/0@1"
    properties.frame_color = frame
    properties.width = width
    if fill is None:
        properties.dither_pattern = 1
    else:
        properties.fill_color = fill
        properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("cell-box-visible", "false")
view.max_hier()
view.zoom_fit()
height = round(args.width * (die[3] - die[1]) / (die[2] - die[0])) + 20
view.save_image(args.out, args.width, height)
print(f"spare_picture: {len(clusters)} clusters drawn in {args.out}")
