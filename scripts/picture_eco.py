# Witham-BTS ECO picture
import pya

layout_file = globals()["layout"]
cells_file = globals()["cells"]
picture = globals()["picture"]
zoom_picture = globals()["zoom"]
platform = globals()["platform"]
width = 2000
line_pixels = 30
zoom_width = 400.0


def fail(message):
    raise RuntimeError("eco picture: " + message)


# Read the cell list
print("eco picture: reading " + cells_file)
die = None
changed = None
cells = {"added": [], "antenna": [], "filler": [], "removed": [], "removed_filler": []}
with open(cells_file) as listing:
    for line in listing:
        fields = line.split()
        if not fields or fields[0] == "#":
            continue
        if fields[0] == "die" and len(fields) == 5:
            die = pya.DBox(*[float(value) for value in fields[1:]])
        elif fields[0] == "changed" and len(fields) == 2:
            changed = int(fields[1])
        elif fields[0] in cells and len(fields) == 7:
            cells[fields[0]].append((fields[1], pya.DBox(*[float(value) for value in fields[3:]])))
        else:
            fail("cannot parse this line of %s: %s" % (cells_file, line.strip()))
if die is None or changed is None:
    fail(cells_file + " has no die area or no count of changed cells")
if not cells["added"]:
    fail(cells_file + " lists no added logic cells")
counts = {kind: len(entries) for kind, entries in cells.items()}
print("eco picture: %d added logic cells, %d antenna diodes, %d removed logic cells" %
      (counts["added"], counts["antenna"], counts["removed"]))

# Load the layout with the kit's colours
print("eco picture: reading " + layout_file)
view = pya.LayoutView()
view.load_layout(layout_file, True)
view.load_layer_props(platform + "/sg13g2.lyp")
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-font", "-1")
view.set_config("cell-box-visible", "false")
view.max_hier()
layout = view.cellview(0).layout()
top = view.cellview(0).cell
extent = top.dbbox()
print("eco picture: die %s, layout extent %s" % (die, extent))
if max(abs(die.left - extent.left), abs(die.bottom - extent.bottom), abs(die.right - extent.right),
       abs(die.top - extent.top)) > 1.0:
    fail("the die %s of the cell list does not match the layout's extent %s" % (die, extent))


# Blend a colour towards white
def pale(color, share):
    channels = [(color >> shift) & 0xFF for shift in (16, 8, 0)]
    channels = [int(255 - (255 - channel) * share) for channel in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


# Dim every layer of the layout
layer_iterator = view.begin_layers()
while not layer_iterator.at_end():
    properties = layer_iterator.current()
    properties.fill_color = pale(properties.eff_fill_color(), 0.35)
    properties.frame_color = pale(properties.eff_frame_color(), 0.35)
    layer_iterator.next()


# Add a marker layer on top of the layout
def marker_layer(number, name, fill, frame, pattern, line_width):
    index = layout.layer(pya.LayerInfo(number, 0, name))
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % number
    properties.name = name
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)
    return index


solid = 0
hollow = 1
hatched = 5
marks = [
    ("added", 0xFF0000, 0x800000),
    ("antenna", 0xFF9900, 0x804000),
    ("removed", 0x0040FF, 0x001080),
]
layers = {}
for number, (kind, fill, frame) in enumerate(marks):
    layers[kind + "_ring"] = marker_layer(1100 + number, kind + " ring", fill, fill, hollow, 2)
    pattern = hatched if kind == "removed" else solid
    layers[kind] = marker_layer(1000 + number, kind, fill, frame, pattern, 1)

# Add the legend's layers above the markers
legend_layers = {"background": marker_layer(1200, "legend background", 0xFFFFFF, 0xFFFFFF, solid, 1)}
for number, (kind, fill, frame) in enumerate(marks):
    pattern = hatched if kind == "removed" else solid
    legend_layers[kind] = marker_layer(1201 + number, kind + " legend", fill, frame, pattern, 1)
legend_layers["text"] = marker_layer(1300, "legend text", 0x000000, 0x000000, solid, 1)

# Draw each cell's outline and a ring that stays visible in the whole view
ring = 8.0
for kind, fill, frame in marks:
    for name, box in cells[kind]:
        top.shapes(layers[kind]).insert(box)
        top.shapes(layers[kind + "_ring"]).insert(box.enlarged(ring, ring))


# Write a legend line of polygon text at a given height in microns
def legend_text(text, x, y, size):
    generator = pya.TextGenerator.default_generator()
    region = generator.text(text, layout.dbu, size / generator.dheight())
    top.shapes(legend_layers["text"]).insert(region.moved(pya.Point(int(x / layout.dbu), int(y / layout.dbu))))


# Draw one window with the legend in a strip below it
def draw(window, lines, path, rings):
    for index in legend_layers.values():
        top.shapes(index).clear()
    margin = window.width() * 0.01
    frame = window.enlarged(margin, margin)
    scale = frame.width() / width
    line = line_pixels * scale
    strip = line * (len(lines) + 1)
    frame = pya.DBox(frame.left, frame.bottom - strip, frame.right, frame.top)
    top.shapes(legend_layers["background"]).insert(pya.DBox(frame.left, frame.bottom, frame.right, window.bottom))
    for number, (kind, text) in enumerate(lines):
        y = window.bottom - line * (number + 1.5)
        if kind:
            swatch = pya.DBox(window.left, y, window.left + line * 1.6, y + line * 0.7)
            top.shapes(legend_layers[kind]).insert(swatch)
        legend_text(text, window.left + (line * 2.2 if kind else 0.0), y, line * 0.7)
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current()
        if properties.name.endswith(" ring"):
            properties.visible = rings
        iterator.next()
    view.zoom_box(frame)
    view.save_image(path, width, round(frame.height() / scale))
    print("eco picture: " + path)


# Draw the whole block
summary = [
    (None, "Witham-BTS release 1.1, the level-mask ECO on release 1.0's routed layout"),
    ("added", "%d logic cells added, filled red and ringed" % counts["added"]),
    ("antenna", "%d antenna diodes added, filled orange and ringed" % counts["antenna"]),
    ("removed", "%d logic cells removed, their former places hatched blue and ringed" % counts["removed"]),
    (None, "Not drawn: %d fillers added (ECO_FILLER_), %d of 1.0's fillers removed, %d kept cells moved or resized" %
     (counts["filler"], counts["removed_filler"], changed)),
]
draw(die, summary, picture, True)


# Make a box of a given width and half its height around a point
def window_around(point, window_width):
    return pya.DBox(point.x - window_width / 2, point.y - window_width / 4,
                    point.x + window_width / 2, point.y + window_width / 4)


# Find the window with the most added logic cells
centres = [box.center() for name, box in cells["added"]]
best = max(centres, key=lambda centre: sum(1 for point in centres if window_around(centre, zoom_width).contains(point)))

# Widen it to every marked cell of that cluster
# The cluster's east end (the output register's removed cells) lies outside a
# fixed window, so the window grows to every marked cell near the densest spot.
near = window_around(best, 2 * zoom_width)
cluster = pya.DBox()
for kind, fill, frame in marks:
    for name, box in cells[kind]:
        if near.contains(box.center()):
            cluster += box
cluster = cluster.enlarged(10.0, 10.0)
window = window_around(cluster.center(), max(zoom_width, cluster.width(), 2 * cluster.height()))
shown = {kind: sum(1 for name, box in cells[kind] if window.overlaps(box)) for kind in ("added", "antenna", "removed")}
print("eco picture: zoom on %s holds %d of %d added logic cells" % (window, shown["added"], counts["added"]))

# Draw the zoomed window
draw(window, [
    (None, "Witham-BTS release 1.1, %.0f by %.0f um from (%.0f, %.0f) um" %
     (window.width(), window.height(), window.left, window.bottom)),
    ("added", "%d of the %d added logic cells" % (shown["added"], counts["added"])),
    ("antenna", "%d of the %d added antenna diodes" % (shown["antenna"], counts["antenna"])),
    ("removed", "%d of the %d removed logic cells, their former places" % (shown["removed"], counts["removed"])),
], zoom_picture, False)
