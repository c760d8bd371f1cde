# one M1 rectangle more in the top cell of release 2.2's GDS, as a change that touched M1 would
# leave, over the first spare group
import sys

import pya

path = gds if "gds" in globals() else "build/prc_1500_metal/final.gds"
layout = pya.Layout()
layout.read(path)
top = layout.top_cell()
layer = layout.layer(19, 0)
box = top.bbox()
x = box.left + (box.width() // 4)
y = box.bottom + (box.height() // 4)
top.shapes(layer).insert(pya.Box(x, y, x + int(0.018 / layout.dbu), y + int(0.2 / layout.dbu)))
layout.write(path)
print(f"gds_m1_shape: one M1 rectangle added at ({x * layout.dbu:.3f}, {y * layout.dbu:.3f}) in {path}")
