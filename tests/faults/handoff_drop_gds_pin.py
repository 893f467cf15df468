# Deliberate test fault: a GDS without the pin shapes of one pin
import sys

import klayout.db as db

source, lef, target, pin = sys.argv[1:5]
layers = {"M4": 40, "M5": 50}

# Take the pin's rectangles from the abstract
rects = []
inside = False
layer = None
for line in open(lef):
    words = line.split()
    if words[:2] == ["PIN", pin]:
        inside = True
    elif inside and words[:2] == ["END", pin]:
        inside = False
    elif inside and words and words[0] == "LAYER":
        layer = words[1]
    elif inside and words and words[0] == "RECT":
        rects.append((layer, db.DBox(*map(float, words[1:5]))))
if not rects:
    sys.exit(f"fault: no pin {pin} in {lef}")

# Erase every pin shape and label that touches them in the top cell
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
erased = 0
for layer, box in rects:
    for datatype in (251, 2):
        index = layout.find_layer(layers[layer], datatype)
        if index is None:
            continue
        shapes = top.shapes(index)
        doomed = [shape for shape in shapes.each_touching(box.to_itype(layout.dbu))]
        for shape in doomed:
            shapes.erase(shape)
        erased += len(doomed)
if not erased:
    sys.exit(f"fault: no shape of pin {pin} in {source}")
layout.write(target)
print(f"fault: {target} lacks {erased} shapes of pin {pin}")
