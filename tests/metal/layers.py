# Which masks differ between two GDS files of one block: every layer is compared whole, cells and
# wiring together, by an XOR in hierarchical mode. Held layers must come out empty.
import sys

import pya

before_path = before
after_path = after
held_layers = [int(number) for number in held.split(",")] if held else []

layouts = []
for path in (before_path, after_path):
    layout = pya.Layout()
    layout.read(path)
    layouts.append(layout)
if layouts[0].dbu != layouts[1].dbu:
    print(f"layers: database units differ ({layouts[0].dbu} and {layouts[1].dbu})")
    sys.exit(1)

tops = []
for layout, path in zip(layouts, (before_path, after_path)):
    if len(layout.top_cells()) != 1:
        print(f"layers: {path} has {len(layout.top_cells())} top cells")
        sys.exit(1)
    tops.append(layout.top_cell())

numbers = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
store = pya.DeepShapeStore()
changed = []
failed = 0
for layer, datatype in numbers:
    regions = []
    for layout, top in zip(layouts, tops):
        index = layout.find_layer(layer, datatype)
        if index is None:
            regions.append(pya.Region())
        else:
            regions.append(pya.Region(top.begin_shapes_rec(index), store))
    difference = regions[0] ^ regions[1]
    same = difference.is_empty()
    verdict = "same" if same else "differs"
    if not same:
        changed.append(f"{layer}/{datatype}")
        area = difference.area() * layouts[0].dbu ** 2
        verdict += f", {difference.count()} polygons, {area:.4f} um2"
    if layer in held_layers and not same:
        failed += 1
        print(f"FAIL  layer {layer}/{datatype} {verdict} (held)")
    else:
        print(f"{'pass  ' if layer in held_layers else '      '}layer {layer}/{datatype} {verdict}")

print(f"layers: {len(numbers)} compared, changed {' '.join(changed) if changed else 'none'}")
print(f"layers: {'FAIL' if failed else 'PASS'}, {failed} held layers differ")
sys.exit(1 if failed else 0)
