# Picture of the routed top

import argparse
import re
import struct
import zlib

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--sram-lef", nargs="+", required=True)
parser.add_argument("--width", type=int, default=900)
parser.add_argument("--note", default="")
args = parser.parse_args()

# Colours and names of what the picture shows, in the order of the legend
KINDS = [
    ("channels", "channels", 0xf2ead8, 0xf2ead8, 0),
    ("partitions", "partitions", 0xffffff, 0x1f3a93, 1),
    ("srams", "SRAMs", 0x9aa7b8, 0x56657a, 0),
    ("signals", "top signal wires", 0xc0392b, 0xc0392b, 0),
    ("clock", "top clock wires", 0x1a8f3c, 0x1a8f3c, 0),
    ("backing", None, 0xffffff, 0xffffff, 0),
]
ROUTE_LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")

# Take the SRAMs' outlines from their abstracts, because their cells in the GDS are empty
sram_sizes = {}
for lef in args.sram_lef:
    with open(lef) as handle:
        text = handle.read()
    for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?SIZE\s+(\S+)\s+BY\s+(\S+)", text, re.S | re.M):
        sram_sizes[name] = db.DBox(0, 0, float(width), float(height))

# Read the merged layout
print(f"top_picture: reading {args.gds}")
source = db.Layout()
source.read(args.gds)
top = source.top_cell()
dbu = source.dbu
die = top.bbox().to_dtype(dbu)

# Read placements, pins and the top's own signal routes from the DEF
print(f"top_picture: reading {args.def_file}")
placements = {}
pins = []
routes = []
section = None
with open(args.def_file) as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = words[0]
            continue
        if words[0] == "END":
            section = None
            continue
        if words[0] == "UNITS" and words[1] == "DISTANCE":
            scale = 1.0 / float(words[3])
        if section == "COMPONENTS" and words[0] == "-" and words[2].startswith("trg_"):
            at = words.index("(")
            placements[words[1]] = (words[2], float(words[at + 1]) * scale, float(words[at + 2]) * scale)
        elif section == "PINS":
            if words[0] == "-":
                pin_name = words[1]
            elif "PLACED" in words or "FIXED" in words:
                at = words.index("(")
                pins.append((pin_name, float(words[at + 1]) * scale, float(words[at + 2]) * scale))
        elif section == "NETS":
            if words[0] == "-":
                routes.append(["SIGNAL", []])
            if "USE" in words:
                routes[-1][0] = words[words.index("USE") + 1]
            if "ROUTED" in words or "NEW" in words:
                at = words.index("ROUTED") if "ROUTED" in words else words.index("NEW")
                layer = words[at + 1]
                points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", line)
                if len(points) == 2 and "RECT" not in words:
                    (x1, y1), (x2, y2) = points
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    routes[-1][1].append((layer, float(x1) * scale, float(y1) * scale,
                                         float(x2) * scale, float(y2) * scale))

# Build the picture's own layout, one layer for each kind
picture = db.Layout()
picture.dbu = 0.001
cell = picture.create_cell("picture")
layers = {name: picture.layer(number, 0) for number, (name, *_rest) in enumerate(KINDS, 1)}
labels = picture.layer(100, 0)
font = db.TextGenerator.default_generator()


def write(text, x, y, height, align="left", backed=True):
    """Draw text as polygons, since the viewer's own font does not scale with the picture."""
    shapes = font.text(text, picture.dbu, 1.0)
    box = shapes.bbox()
    scale = height / (box.height() * picture.dbu)
    shapes.transform(db.ICplxTrans(scale))
    box = shapes.bbox()
    left = {"left": x, "centre": x - box.width() * picture.dbu / 2, "right": x - box.width() * picture.dbu}[align]
    shapes.move(db.DVector(left, y - height / 2).to_itype(picture.dbu) - box.p1)
    cell.shapes(labels).insert(shapes)
    if backed:
        cell.shapes(layers["backing"]).insert(shapes.bbox().enlarged(int(height * 0.25 / picture.dbu)))


# Draw each partition's outline from its cell in the GDS, named by the DEF's placement
partition_boxes = []
sram_count = 0
for instance in top.each_inst():
    child = instance.cell
    if not child.name.startswith("trg_"):
        continue
    box = instance.dbbox()
    partition_boxes.append(box)
    cell.shapes(layers["partitions"]).insert(box)
    name = next((key for key, (master, x, y) in placements.items()
                 if master == child.name and abs(x - box.left) < 0.01 and abs(y - box.bottom) < 0.01), None)
    if name is None:
        raise SystemExit(f"FAIL  top_picture: no DEF placement of {child.name} at {box.p1}")

    # Draw the SRAMs inside it
    srams = db.Region()
    for sram in child.each_inst():
        if sram.cell.name in sram_sizes:
            outline = instance.dcplx_trans * sram.dcplx_trans * sram_sizes[sram.cell.name]
            cell.shapes(layers["srams"]).insert(outline)
            srams.insert(outline.to_itype(picture.dbu))
            sram_count += 1

    # Name it in the half that holds fewer SRAMs
    lower = db.DBox(box.left, box.bottom, box.right, box.center().y)
    upper = db.DBox(box.left, box.center().y, box.right, box.top)
    covered = [(srams & db.Region(half.to_itype(picture.dbu))).area() for half in (lower, upper)]
    half = lower if covered[0] <= covered[1] else upper
    title = name.removeprefix("u_").replace("_", " ")
    write(title, half.center().x, half.center().y, die.height() * 0.035, "centre")
print(f"top_picture: {len(partition_boxes)} partitions and {sram_count} SRAMs")
if not partition_boxes or not sram_count:
    raise SystemExit("FAIL  top_picture: no partition or no SRAM found in the GDS")

# Shade what the partitions leave of the die: the channels and strips
channels = db.Region(die.to_itype(picture.dbu)) - db.Region([box.to_itype(picture.dbu) for box in partition_boxes])
cell.shapes(layers["channels"]).insert(channels)

# Draw the top's signal and clock routes
counts = {}
for use, segments in routes:
    for layer_name, x1, y1, x2, y2 in segments:
        if layer_name not in ROUTE_LAYERS:
            continue
        kind = "clock" if use == "CLOCK" else "signals"
        path = db.DPath([db.DPoint(x1, y1), db.DPoint(x2, y2)], 0.1)
        cell.shapes(layers[kind]).insert(path)
        counts[kind] = counts.get(kind, 0) + 1
print("top_picture: route segments " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))
if not counts.get("signals") or not counts.get("clock"):
    raise SystemExit("FAIL  top_picture: the DEF holds no routes of the top")

# Name the port groups beside their pins, inside the die
text_height = die.height() * 0.03
inset = die.width() * 0.025
groups = [("events", r"^ev_"), ("fires", r"^fire_"), ("AHB and resets", r"^(h(?!clk)|rst_n$)"),
          ("clk", r"^clk$")]
for title, pattern in groups:
    found = [(x, y) for name, x, y in pins if re.match(pattern, name)]
    if not found:
        raise SystemExit(f"FAIL  top_picture: no pin of {title} in the DEF")
    x = sum(point[0] for point in found) / len(found)
    y = sum(point[1] for point in found) / len(found)
    print(f"top_picture: {len(found)} pins of {title} about ({x:.1f}, {y:.1f})")
    if x < die.left + 1:
        write(title, x + inset, y, text_height)
    elif x > die.right - 1:
        write(title, x - inset, y, text_height, "right")
    elif title == "clk":
        write(title, x + inset * 0.4, y + text_height * 3.2, text_height)
    else:
        write(title, die.left + inset * 0.4, y + text_height * 1.5, text_height)

# Legend under the die, each entry as wide as its text
legend_height = die.height() * 0.1
shown = [(name, title) for name, title, *_colours in KINDS if title]
size = text_height * 0.8
widths = [size * 2.0 + font.text(title, picture.dbu, 1.0).bbox().width() * size
          / font.text(title, picture.dbu, 1.0).bbox().height() for _name, title in shown]
gap = (die.width() - sum(widths)) / (len(shown) - 1)
left = die.left
middle = die.bottom - legend_height * 0.55
for (name, title), width in zip(shown, widths):
    swatch = db.DBox(left, middle - size * 0.6, left + size * 1.3, middle + size * 0.6)
    cell.shapes(layers[name]).insert(swatch)
    write(title, swatch.right + size * 0.6, middle, size, backed=False)
    left += width + gap

# Draw with the last layer of the list on top, then save
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(picture)
view.select_cell(view.cellview(index).layout().cell("picture").cell_index(), index)
order = [(name, number, fill, frame, pattern) for number, (name, _title, fill, frame, pattern) in enumerate(KINDS, 1)]
order.append(("labels", 100, 0x000000, 0x000000, 0))
for name, number, fill, frame, pattern in order:
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@{index + 1}"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = 2 if name == "partitions" else 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
margin = die.width() * 0.01
view.zoom_box(db.DBox(die.left - margin, die.bottom - legend_height - margin, die.right + margin, die.top + margin))
height = int(args.width * (die.height() + legend_height + 2 * margin) / (die.width() + 2 * margin))
view.save_image(args.out, args.width, height)

# Name the generator in a text chunk after the header
with open(args.out, "rb") as handle:
    image = handle.read()
if args.note:
    body = b"Comment\0" + args.note.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    header_end = 8 + 8 + 13 + 4
    image = image[:header_end] + chunk + image[header_end:]
    with open(args.out, "wb") as handle:
        handle.write(image)
print(f"top_picture: wrote {args.out}, {args.width} x {height}")
