#!/usr/bin/env python3
"""Picture of the spare groups over the die, from a final DEF and the list of spares."""

import argparse
import re
import sys

try:
    import klayout.db as db
    import klayout.lay as lay
except ImportError:
    sys.exit("picture.py: this Python has no klayout module")

SPARE_COLUMNS = ["group", "site", "column", "row", "instance", "cell", "x", "y", "clock"]
USED_COLUMNS = ["instance", "cell", "pin", "net"]
ROTATED = {"E", "W", "FE", "FW"}

# colours and layers of the drawing
OUTLINE, MACRO, GROUP, USED, LABEL = range(1, 6)
GROUP_COLOUR = 0xd62728
USED_COLOUR = 0x1f4fd6


def fail(message):
    sys.exit(f"picture.py: {message}")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except UnicodeDecodeError:
        fail(f"{path} is not a text file")


def read_table(path, expected):
    lines = [line.rstrip("\n") for line in read_text(path).splitlines() if not line.startswith("#") and line.strip()]
    if not lines or lines[0].split("\t") != expected:
        fail(f"{path} does not have the columns {' '.join(expected)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(expected):
            fail(f"{path} row {number} has {len(fields)} fields, not {len(expected)}")
        rows.append(dict(zip(expected, fields)))
    if not rows:
        fail(f"{path} has no rows")
    return rows


def read_lef_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        name = None
        for line in read_text(path).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
                blocks.add(name)
            elif name and words == ["END", name]:
                name = None
    if not sizes:
        fail("the LEF files hold no cell sizes")
    return sizes, blocks


def read_def(path):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if not units or not die or start < 0 or end < 0:
        fail(f"{path} has no units, rectangular die area or components section")
    scale = int(units.group(1))
    die_box = db.DBox(*(int(value) / scale for value in die.groups()))

    components = {}
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
    for line in text[start:end].splitlines()[1:]:
        match = pattern.match(line)
        if match:
            name, cell, x, y, orientation = match.groups()
            components[name.replace("\\", "")] = (cell, int(x) / scale, int(y) / scale, orientation)
    if not components:
        fail(f"{path} has no placed components")
    return die_box, components


def footprint(component, sizes):
    cell, x, y, orientation = component
    if cell not in sizes:
        fail(f"no LEF gives the size of {cell}")
    width, height = sizes[cell]
    if orientation in ROTATED:
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


def add_layer(view, layer, fill, frame, dither, width=1):
    node = lay.LayerPropertiesNode()
    node.source = f"{layer}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the layout")
    parser.add_argument("--spares", required=True,
                        help="list of spares (group site column row instance cell x y clock)")
    parser.add_argument("--used", help="spares that a fix used (instance cell pin net)")
    parser.add_argument("--lef", action="append", required=True, help="LEF with cell and macro sizes")
    parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
    parser.add_argument("--out", required=True, help="PNG to write")
    arguments = parser.parse_args()

    spares = read_table(arguments.spares, SPARE_COLUMNS)
    used_rows = read_table(arguments.used, USED_COLUMNS) if arguments.used else []
    sizes, blocks = read_lef_sizes(arguments.lef)
    die, components = read_def(arguments.def_file)

    # spares against the layout
    groups = {}
    places = {}
    for row in spares:
        name = row["instance"]
        if name not in components:
            fail(f"{name} of {arguments.spares} is not in {arguments.def_file}")
        component = components[name]
        if component[0] != row["cell"]:
            fail(f"{name} is a {row['cell']} in the list and a {component[0]} in the layout")
        if abs(component[1] - float(row["x"])) > 0.0005 or abs(component[2] - float(row["y"])) > 0.0005:
            fail(f"{name} lies at {row['x']} {row['y']} in the list and at {component[1]} {component[2]} in the layout")
        places[name] = footprint(component, sizes)
        group = int(row["group"])
        groups[group] = groups.get(group, db.DBox()) + places[name]

    cells = {row["instance"]: row["cell"] for row in spares}
    for row in used_rows:
        if row["instance"] not in cells:
            fail(f"{row['instance']} of {arguments.used} is not in the list of spares")
        if row["cell"] != cells[row["instance"]]:
            fail(f"{row['instance']} is a {row['cell']} in {arguments.used} "
                 f"and a {cells[row['instance']]} in the list of spares")
    used = sorted({row["instance"] for row in used_rows})

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("spares")
    shapes = {layer: top.shapes(layout.layer(layer, 0)) for layer in (OUTLINE, MACRO, GROUP, USED, LABEL)}

    # die and macros
    shapes[OUTLINE].insert(die)
    for component in components.values():
        if component[0] in blocks:
            shapes[MACRO].insert(footprint(component, sizes))

    # Every mark is at least six pixels wide, because a group spans only a few
    # microns and a single used cell would vanish at this scale.
    pixel = die.width() / arguments.width
    generator = db.TextGenerator.default_generator()
    text_size = 16 * pixel / generator.dheight()
    marks = {}
    for number, box in groups.items():
        marks[number] = box.enlarged(max(3 * pixel, (6 * pixel - box.width()) / 2),
                                     max(3 * pixel, (6 * pixel - box.height()) / 2))
        shapes[GROUP].insert(marks[number])

    # Groups can overlap (the bus group sits on the first grid group), so each
    # number takes the first side of its box where it covers no other mark.
    taken = []
    for number, mark in sorted(marks.items()):
        label = generator.text(str(number), layout.dbu, text_size)
        width = label.bbox().width() * layout.dbu
        height = label.bbox().height() * layout.dbu
        gap = 2 * pixel
        corners = [(mark.right + gap, mark.bottom), (mark.left - gap - width, mark.bottom),
                   (mark.left, mark.top + gap), (mark.left, mark.bottom - gap - height)]
        others = [other for key, other in marks.items() if key != number] + taken
        for x, y in corners:
            place = db.DBox(x, y, x + width, y + height)
            if die.contains(place.p1) and die.contains(place.p2) and not any(place.overlaps(other) for other in others):
                break
        taken.append(place)
        shapes[LABEL].insert(label.moved(db.DVector(place.left, place.bottom).to_itype(layout.dbu)))
    for name in used:
        centre = places[name].center()
        shapes[USED].insert(db.DBox(centre, centre).enlarged(3 * pixel, 3 * pixel))

    # legend under the die
    legend_y = die.bottom - 30 * pixel
    entries = [(GROUP, "spare group")] + ([(USED, "used spare")] if used else [])
    x = die.left
    for layer, words in entries:
        shapes[layer].insert(db.DBox(x, legend_y, x + 12 * pixel, legend_y + 12 * pixel))
        text = generator.text(words, layout.dbu, 14 * pixel / generator.dheight())
        shapes[LABEL].insert(text.moved(db.DVector(x + 18 * pixel, legend_y).to_itype(layout.dbu)))
        x += 18 * pixel + text.bbox().width() * layout.dbu + 40 * pixel

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    add_layer(view, LABEL, 0x000000, 0x000000, 0)
    add_layer(view, USED, USED_COLOUR, USED_COLOUR, 0)
    add_layer(view, GROUP, GROUP_COLOUR, GROUP_COLOUR, 5, 2)
    add_layer(view, MACRO, 0xd0d0d0, 0x606060, 0)
    add_layer(view, OUTLINE, 0xffffff, 0x000000, 1, 2)
    view.max_hier()

    frame = db.DBox(die.left, legend_y, die.right, die.top).enlarged(10 * pixel, 10 * pixel)
    height = round(arguments.width * frame.height() / frame.width())
    try:
        view.save_image_with_options(arguments.out, arguments.width, height, 0, 1, 0, frame, False)
    except RuntimeError as error:
        fail(f"cannot write {arguments.out}: {error}")
    try:
        with open(arguments.out, "rb") as handle:
            if handle.read(8) != b"\x89PNG\r\n\x1a\n":
                fail(f"{arguments.out} is not a PNG")
    except OSError:
        fail(f"{arguments.out} was not written")
    print(f"picture: {len(groups)} spare groups, {len(used)} used spares, "
          f"{arguments.width} x {height} px in {arguments.out}")


if __name__ == "__main__":
    main()
