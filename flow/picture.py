# ============================================================================
# picture.py : placement picture coloured by unit
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay


UNITS = [
    ("u_fetch",   "#1f77b4"),
    ("u_bbox",    "#17becf"),
    ("u_halo",    "#2ca02c"),
    ("u_sampler", "#bcbd22"),
    ("u_mac",     "#d62728"),
    ("u_psum",    "#ff7f0e"),
    ("u_requant", "#9467bd"),
    ("u_stream",  "#e377c2"),
    ("u_seq",     "#8c564b"),
    ("u_config",  "#7f7f7f"),
]
OTHER_COLOUR = "#c7c7c7"
MACRO_COLOUR = "#404040"
MARK_COLOUR  = "#000000"
MARK_SIZE    = 5.0


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def read_def(path):
    units = 1000
    die = None
    components = []
    pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    in_components = False
    statement = ""
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                statement += line
                if statement.rstrip().endswith(";"):
                    match = pattern.search(statement)
                    if match:
                        name, master, x, y, orientation = match.groups()
                        components.append((name, master, int(x) / units, int(y) / units, orientation))
                    statement = ""
    if die is None:
        sys.exit(f"{path}: no DIEAREA")
    return die, components


def main():
    parser = argparse.ArgumentParser(description="Draw the placement of a DEF by unit.")
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--mark", help="cells whose instance name matches this expression, drawn as squares")
    arguments = parser.parse_args()

    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
    lefs = [os.path.join(lef_dir, name) for name in os.listdir(lef_dir)
            if name.startswith("asap7sc7p5t_28_") or name in ("fakeram_256x64.lef", "fakeregfile_64x64.lef")]
    sizes = lef_sizes(lefs)
    die, components = read_def(arguments.def_file)
    if not components:
        sys.exit(f"{arguments.def_file}: no placed components")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("dce")
    layers = {unit: layout.layer(index + 1, 0) for index, (unit, _) in enumerate(UNITS)}
    other = layout.layer(100, 0)
    macros = layout.layer(101, 0)
    outline = layout.layer(102, 0)
    marks = layout.layer(103, 0)
    marked = 0

    # Die outline
    top.shapes(outline).insert(db.DBox(die[0], die[1], die[2], die[3]))

    # Cells by unit, macros apart
    for name, master, x, y, orientation in components:
        if master not in sizes:
            sys.exit(f"{master}: no size in the kit's LEF")
        width, height = sizes[master]
        if orientation in ("W", "E", "FW", "FE"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        if master.startswith("fake"):
            top.shapes(macros).insert(box)
            continue
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        unit = name.replace("\\", "").split(".")[0].split("/")[0]
        top.shapes(layers.get(unit, other)).insert(box)

        # Marked cells are drawn larger than they are, to be seen at all
        if arguments.mark and re.search(arguments.mark, name.replace("\\", "")):
            centre = box.center()
            half = MARK_SIZE / 2
            top.shapes(marks).insert(db.DBox(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
            marked += 1
    if arguments.mark and marked == 0:
        sys.exit(f"{arguments.def_file}: no cell matches {arguments.mark}")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.clear_layers()
    colours = [(layers[unit], colour) for unit, colour in UNITS]
    colours += [(other, OTHER_COLOUR), (macros, MACRO_COLOUR), (marks, MARK_COLOUR), (outline, "#000000")]
    for layer, colour in colours:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 0 if layer != outline else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(die[0], die[1], die[2], die[3]))
    height = int(arguments.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(arguments.png, arguments.width, height)


if __name__ == "__main__":
    main()
