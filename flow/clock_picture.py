# Clock tree picture

import os
import sys

import klayout.db as db
import klayout.lay as lay

WIDTH = 1200

# Drawing order from the bottom up, with colour and frame width in pixels
STYLES = [
    ("die", "#000000", None, 2),
    ("sram", "#7f8fa6", "#e4eaf2", 1),
    ("leaf", "#c9c9c9", None, 1),
    ("added_net", "#c000c0", None, 2),
    ("branch", "#1f5fbf", None, 2),
    ("trunk", "#c0221b", None, 4),
    ("halo", "#ffffff", "#ffffff", 1),
    ("root", "#000000", "#000000", 1),
    ("tap", "#e07b00", "#e07b00", 1),
    ("gate", "#1b8a3a", "#1b8a3a", 1),
    ("added_cell", "#c000c0", "#c000c0", 1),
    ("added_flop", "#000000", "#c000c0", 1),
    ("label", "#000000", "#000000", 1),
    ("sram_label", "#7f8fa6", "#7f8fa6", 1),
]


def say(message):
    print(f"clock_picture: {message}", flush=True)


def read_shapes(path):
    if not os.path.isfile(path):
        raise RuntimeError(f"{path} is missing")
    shapes = {"die": None, "sram": [], "marker": [], "added": [], "added_nets": set(), "net_wires": {},
              "wire": {"trunk": [], "branch": [], "leaf": []}}
    nets = {"trunk": set(), "branch": set(), "leaf": set()}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            kind = words[0]
            if kind == "units" and len(words) == 2:
                shapes["units"] = int(words[1])
            elif kind == "die" and len(words) == 5:
                shapes["die"] = db.Box(*map(int, words[1:]))
            elif kind == "sram" and len(words) == 6:
                shapes["sram"].append((words[1], db.Box(*map(int, words[2:]))))
            elif kind == "marker" and len(words) == 5 and words[1] in ("added_cell", "added_flop"):
                shapes["added"].append((words[1], db.Point(int(words[3]), int(words[4]))))
            elif kind == "marker" and len(words) == 5:
                shapes["marker"].append((words[1], words[2], db.Point(int(words[3]), int(words[4]))))
            elif kind == "added_net" and len(words) == 2:
                shapes["added_nets"].add(words[1])
            elif kind == "wire" and len(words) == 8 and words[1] in nets:
                box = db.Box(*map(int, words[4:]))
                shapes["wire"][words[1]].append(box)
                shapes["net_wires"].setdefault(words[2], []).append(box)
                nets[words[1]].add(words[2])
            else:
                raise RuntimeError(f"{path}:{number}: unparsed line: {line.strip()}")
    if shapes["die"] is None or "units" not in shapes:
        raise RuntimeError(f"{path} has no die or units line")
    if not shapes["sram"]:
        raise RuntimeError(f"{path} lists no SRAM")
    kinds = [marker[0] for marker in shapes["marker"]]
    if kinds.count("root") != 1 or kinds.count("tap") != 1 or kinds.count("gate") != 6:
        raise RuntimeError(f"{path} lists {len(kinds)} markers, not the root mux, the tap and six gates")
    for name, wires in shapes["wire"].items():
        if not wires:
            raise RuntimeError(f"{path} has no {name} wire")
    unrouted = sorted(shapes["added_nets"] - set(shapes["net_wires"]))
    if unrouted:
        raise RuntimeError(f"{path} gives no wire for the clock nets of added flops: {', '.join(unrouted)}")
    shapes["nets"] = {name: len(found) for name, found in nets.items()}
    return shapes


def text(string, corner, height, units):
    generator = db.TextGenerator.default_generator()
    magnification = height / units / (generator.height() * generator.dbu())
    region = generator.text(string, 1.0 / units, magnification)
    return region.moved(corner.x, corner.y)


def marker_shape(kind, centre, size):
    half = size // 2
    if kind == "root":
        return db.Polygon(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
    if kind == "tap":
        points = [(0, half), (half, 0), (0, -half), (-half, 0)]
    else:
        points = [(-half, -half), (half, -half), (0, half)]
    return db.Polygon([db.Point(centre.x + x, centre.y + y) for x, y in points])


def draw(shapes, title):
    units = shapes["units"]
    die = shapes["die"]
    micron = units
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("clock_tree")
    layers = {name: layout.layer(index + 1, 0) for index, (name, *_) in enumerate(STYLES)}

    # Die, SRAMs and wires
    top.shapes(layers["die"]).insert(die)
    label_height = 22 * micron
    for name, box in shapes["sram"]:
        top.shapes(layers["sram"]).insert(box)
        corner = db.Point(box.left + 8 * micron, box.bottom + 8 * micron)
        top.shapes(layers["sram_label"]).insert(text(name.split(".")[0], corner, label_height * 0.8, units))
    for name, wires in shapes["wire"].items():
        for box in wires:
            top.shapes(layers[name]).insert(box)
    for net in shapes["added_nets"]:
        for box in shapes["net_wires"][net]:
            top.shapes(layers["added_net"]).insert(box)

    # Cells that an ECO added, under the tree's own markers
    for kind, centre in shapes["added"]:
        half = (7 if kind == "added_flop" else 3) * micron
        top.shapes(layers[kind]).insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))

    # Markers, then each label on the side that hides the fewest planned wires
    size = 30 * micron
    planned = db.Region()
    for name in ("trunk", "branch"):
        for box in shapes["wire"][name]:
            planned.insert(box)
    taken = [db.Box(centre, centre).enlarged(size // 2, size // 2) for _, _, centre in shapes["marker"]]
    for kind, name, centre in shapes["marker"]:
        top.shapes(layers[kind]).insert(marker_shape(kind, centre, size))
        shape = text(name, db.Point(0, 0), label_height, units)
        width = shape.bbox().width()
        corners = [
            db.Point(centre.x + size, centre.y - label_height // 2),
            db.Point(centre.x - size - width, centre.y - label_height // 2),
            db.Point(centre.x - width // 2, centre.y + size),
            db.Point(centre.x - width // 2, centre.y - size - label_height),
            db.Point(centre.x + size, centre.y + size),
            db.Point(centre.x - size - width, centre.y + size),
            db.Point(centre.x + size, centre.y - size - label_height),
            db.Point(centre.x - size - width, centre.y - size - label_height),
        ]
        choices = []
        for order, corner in enumerate(corners):
            box = shape.bbox().moved(corner.x, corner.y).enlarged(4 * micron, 4 * micron)
            if not die.contains(box.p1) or not die.contains(box.p2) or any(box.overlaps(other) for other in taken):
                continue
            hidden = planned.interacting(db.Region(box)).count()
            choices.append((hidden, order, corner, box))
        if not choices:
            raise RuntimeError(f"no free place for the label {name}")
        _, _, corner, box = min(choices)
        taken.append(box)
        top.shapes(layers["halo"]).insert(box)
        top.shapes(layers["label"]).insert(shape.moved(corner.x, corner.y))

    # Title above the die and legend below it
    margin = 40 * micron
    top.shapes(layers["label"]).insert(text(title, db.Point(die.left, die.top + margin // 2), 28 * micron, units))
    nets = shapes["nets"]
    entries = [
        ("trunk", f"trunk ({nets['trunk']} nets)"),
        ("branch", f"branches ({nets['branch']} nets)"),
        ("leaf", f"leaf nets ({nets['leaf']})"),
        ("root", "root mux"),
        ("tap", "tap"),
        ("gate", "regional gate"),
    ]
    x = die.left
    y = die.bottom - margin - label_height
    for kind, caption in entries:
        if kind in ("trunk", "branch", "leaf"):
            top.shapes(layers[kind]).insert(db.Box(x, y + label_height // 2, x + 2 * size, y + label_height // 2))
        else:
            top.shapes(layers[kind]).insert(marker_shape(kind, db.Point(x + size, y + label_height // 2), size))
        shape = text(caption, db.Point(x + 3 * size, y), label_height, units)
        top.shapes(layers["label"]).insert(shape)
        x = shape.bbox().right + 2 * size

    # Second legend row for an ECO's cells
    if shapes["added"]:
        flops = sum(1 for kind, _ in shapes["added"] if kind == "added_flop")
        entries = [
            ("added_flop", f"added flop ({flops})"),
            ("added_cell", f"added logic cell ({len(shapes['added']) - flops})"),
            ("added_net", f"leaf net of an added flop ({len(shapes['added_nets'])})"),
        ]
        x = die.left
        y -= 2 * label_height
        for kind, caption in entries:
            if kind == "added_net":
                top.shapes(layers[kind]).insert(db.Box(x, y + label_height // 2, x + 2 * size, y + label_height // 2))
            else:
                half = (7 if kind == "added_flop" else 3) * micron
                centre = db.Point(x + size, y + label_height // 2)
                top.shapes(layers[kind]).insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
            shape = text(caption, db.Point(x + 3 * size, y), label_height, units)
            top.shapes(layers["label"]).insert(shape)
            x = shape.bbox().right + 2 * size

    # Render
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for index, (name, frame, fill, width) in enumerate(STYLES):
        properties = lay.LayerProperties()
        properties.source = f"{index + 1}/0"
        properties.frame_color = int(frame[1:], 16)
        properties.width = width
        if fill is None:
            properties.dither_pattern = 1
        else:
            properties.fill_color = int(fill[1:], 16)
            properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    frame = top.bbox().enlarged(margin, margin)
    view.zoom_box(frame.to_dtype(layout.dbu))
    height = round(WIDTH * frame.height() / frame.width())
    return view, height


def main():
    if len(sys.argv) not in (3, 4):
        raise SystemExit("usage: clock_picture.py SHAPES PNG [TITLE]")
    shapes_path, image_path = sys.argv[1:3]
    title = sys.argv[3] if len(sys.argv) == 4 else "clk_core clock tree"
    say(f"reading {shapes_path}")
    shapes = read_shapes(shapes_path)
    for name, count in shapes["nets"].items():
        say(f"{name}: {count} nets, {len(shapes['wire'][name])} segments")
    if shapes["added"]:
        say(f"added: {len(shapes['added'])} cells, {len(shapes['added_nets'])} clock nets of added flops")
    view, height = draw(shapes, title)
    view.save_image(image_path, WIDTH, height)
    if not os.path.isfile(image_path):
        raise RuntimeError(f"{image_path} was not written")
    say(f"wrote {image_path}, {WIDTH} x {height} pixels")


if __name__ == "__main__":
    try:
        main()
    except RuntimeError as problem:
        say(f"FAIL {problem}")
        sys.exit(1)
