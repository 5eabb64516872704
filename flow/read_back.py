# ======================================================================
# read_back.py: hand-off GDS read back in KLayout
# ======================================================================

import re

import pya

# sky130 GDS layers: (drawing, pin, label) datatypes share the layer number
METALS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
DRAWING, PIN, LABEL = 20, 16, 5

# A DEF streamed without its technology file's LEFs loses its vias with
# only a warning, so the DEF's via cells must draw every cut layer.
CUTS = {"mcon": (67, 44), "via": (68, 44), "via2": (69, 44), "via3": (70, 44), "via4": (71, 44)}

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------

with open(lef) as lef_file:
    lef_text = lef_file.read()
macro = re.search(r"^MACRO (\S+)", lef_text, re.M).group(1)
width, height = (float(value) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", lef_text).groups())

lef_pins = {}
for name, body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", lef_text, re.M | re.S):
    rects = []
    layer = None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            rects.append((layer, pya.DBox(*(float(word) for word in words[1:5]))))
    lef_pins[name] = rects

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

layout = pya.Layout()
layout.read(gds)
top_cells = layout.top_cells()
top = top_cells[0]
box = top.dbbox()


def top_level(layer, datatype):
    """Shapes and texts drawn in the top cell itself on one layer."""
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region(), []
    region = pya.Region(top.shapes(index))
    texts = [(shape.text_string, shape.dtext.trans.disp) for shape in top.shapes(index).each() if shape.is_text()]
    return region, texts


present = sorted({(layout.get_info(index).layer, layout.get_info(index).datatype)
                  for index in layout.layer_indexes() if not top.bbox_per_layer(index).empty()})
drawn = [name for name, number in METALS.items() if (number, DRAWING) in present]
via_cells = [cell for cell in layout.each_cell() if cell.name.startswith("VIA_")]
cuts = [name for name, key in CUTS.items()
        if layout.find_layer(*key) is not None
        and any(not cell.shapes(layout.find_layer(*key)).is_empty() for cell in via_cells)]

print(f"GDS: top cells {[cell.name for cell in top_cells]}, {len(present)} layers, metals {' '.join(drawn)}, "
      f"cuts of the routing {' '.join(cuts)}")
print(f"GDS: bounding box ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um, "
      f"LEF {macro} SIZE {width:.3f} BY {height:.3f}")

problems = []
if len(top_cells) != 1 or top.name != macro:
    problems.append(f"top cell is not {macro} alone")
if abs(box.left) > 0.001 or abs(box.bottom) > 0.001:
    problems.append("origin is not at the LEF's (0, 0)")
if abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
    problems.append("bounding box differs from the LEF's SIZE")
if len(drawn) != len(METALS) or len(cuts) != len(CUTS):
    problems.append("a metal or cut layer is missing")

# ----------------------------------------------------------------------
# Pins of the abstract against pin shapes and labels
# ----------------------------------------------------------------------

pin_shapes = {}
labels = {}
for name, number in METALS.items():
    region, _ = top_level(number, PIN)
    pin_shapes[name] = region
    _, texts = top_level(number, LABEL)
    labels[name] = texts

matched = 0
for name, rects in sorted(lef_pins.items()):
    if not rects:
        problems.append(f"{name}: no shape in the abstract")
        continue
    uncovered = 0
    labelled = False
    for layer, rect in rects:
        shape = pya.Region(rect.to_itype(layout.dbu))
        if not (shape - pin_shapes.get(layer, pya.Region())).is_empty():
            uncovered += 1
        for text, point in labels.get(layer, []):
            if text == name and rect.enlarged(0.001, 0.001).contains(point):
                labelled = True
    if uncovered:
        problems.append(f"{name}: {uncovered} of {len(rects)} shapes of the abstract not on a pin layer of the GDS")
    if not labelled:
        problems.append(f"{name}: no label in the GDS inside the abstract's shapes")
    if not uncovered and labelled:
        matched += 1

layers = sorted({layer for rects in lef_pins.values() for layer, _ in rects})
print(f"GDS: {matched} of {len(lef_pins)} pins of the abstract have pin shapes and a label there "
      f"(layers {' '.join(layers)})")

if problems:
    for problem in problems[:20]:
        print(f"GDS read-back: {problem}")
    raise RuntimeError(f"GDS read-back: {len(problems)} problems")
print("GDS read-back: top cell, origin, size and every pin match the abstract, and every metal and cut is drawn")
