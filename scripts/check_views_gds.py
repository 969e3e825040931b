# Witham-BTS stream against its abstract

import pya


def record(name, measured, limit, passed):
    result = "pass" if passed else "FAIL"
    with open(rows, "a") as channel:
        channel.write("\t".join([name, measured, limit, result]) + "\n")
    print("views: %s: %s (%s) %s" % (name, measured, limit, result))


def some(names):
    shown = list(names[:3])
    if len(names) > 3:
        shown.append("and %d more" % (len(names) - 3))
    return ", ".join(shown)


# Read the kit's layer map: drawing, pin and label layer of each metal
drawing = {}
pin_layer = {}
label_layer = {}
with open(layer_map) as channel:
    for line in channel:
        fields = line.split()
        if len(fields) != 4 or line.startswith("#"):
            continue
        name, purpose, number, datatype = fields[0], fields[1], int(fields[2]), int(fields[3])
        if name == "NAME" and purpose.endswith("/PIN"):
            label_layer[purpose[:-4]] = (number, datatype)
        elif purpose.startswith("NET,"):
            drawing[name] = (number, datatype)
        elif purpose == "PIN,LEFPIN":
            pin_layer[name] = (number, datatype)
        elif name == "DIEAREA":
            outline_layer = (number, datatype)
metals = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
for metal in metals:
    if metal not in drawing or metal not in pin_layer or metal not in label_layer:
        raise RuntimeError("views: the layer map has no drawing, pin or label layer for " + metal)

# Read the abstract's shapes
pins = {}
obstructions = {}
with open(shapes) as channel:
    for line in channel:
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "outline":
            size = pya.Box(*[int(value) for value in fields[1:5]])
        elif fields[0] == "pin":
            pins.setdefault(fields[1], []).append((fields[2], pya.Box(*[int(value) for value in fields[3:7]])))
        elif fields[0] == "obstruction":
            obstructions.setdefault(fields[2], []).append(pya.Box(*[int(value) for value in fields[3:7]]))
        else:
            raise RuntimeError("views: cannot read '%s' in %s" % (line.strip(), shapes))

# Read the stream
print("views: reading " + gds)
layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
if layout.dbu != 0.001:
    raise RuntimeError("views: %s has a database unit of %g um, not 0.001" % (gds, layout.dbu))


def layer_index(pair):
    return layout.find_layer(pair[0], pair[1])


# Outline
index = layer_index(outline_layer)
outline = top.bbox_per_layer(index) if index is not None else pya.Box()
record("GDS outline", "%s um, abstract %s um" % (outline.to_dtype(layout.dbu), size.to_dtype(layout.dbu)), "equal",
       outline == size)

# A pin shape on each of the abstract's pin shapes, and a label on one of them
wrong = []
labels = {}
for metal in metals:
    index = layer_index(label_layer[metal])
    if index is None:
        continue
    for shape in top.shapes(index).each():
        if shape.is_text():
            labels.setdefault((metal, shape.text_string), []).append(shape.text_pos)
drawn = {}
for metal in metals:
    index = layer_index(pin_layer[metal])
    if index is None:
        continue
    for shape in top.shapes(index).each():
        drawn.setdefault(metal, set()).add(shape.bbox())
for name in sorted(pins):
    if any(box not in drawn.get(layer, set()) for layer, box in pins[name]):
        wrong.append(name + " (no pin shape)")
    elif not any(box.contains(position) for layer, box in pins[name] for position in labels.get((layer, name), [])):
        wrong.append(name + " (no label)")
record("GDS pins", "differ: " + some(wrong) if wrong else "%d pins with their shapes and a label" % len(pins),
       "as the abstract", not wrong and len(pins) > 0)

# Every shape of a layer under the abstract's obstructions or pins
uncovered = []
for metal in metals[:6]:
    cover = pya.Region()
    for box in obstructions.get(metal, []):
        cover.insert(box)
    for name, shapes_of in pins.items():
        for layer, box in shapes_of:
            if layer == metal:
                cover.insert(box)
    cover.merge()
    for pair in (drawing[metal], pin_layer[metal]):
        index = layer_index(pair)
        if index is None:
            continue
        extent = top.bbox_per_layer(index)
        if extent.empty():
            continue
        for gap in (pya.Region(extent) - cover).each():
            for item in top.begin_shapes_rec_overlapping(index, gap.bbox()).each():
                if item.shape().is_text():
                    continue
                region = pya.Region(item.shape().polygon.transformed(item.trans()))
                if not (region & pya.Region(gap)).is_empty():
                    uncovered.append("%s at %s um" % (metal, region.bbox().to_dtype(layout.dbu)))
                    break
record("GDS under obstructions", "uncovered: " + some(uncovered) if uncovered else "Metal1 to TopMetal1 covered",
       "every shape", not uncovered)

# Nothing on TopMetal2
count = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer == drawing["TopMetal2"][0] and not top.bbox_per_layer(index).empty():
        count += 1
record("GDS on TopMetal2", "%d layers with shapes" % count, "none", count == 0)
