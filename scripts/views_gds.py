import re
import sys

import klayout.db as db

# the GDS view read back in KLayout against the LEF view's outline

gds_path, lef_path, empty_allowed = sys.argv[1], sys.argv[2], sys.argv[3].split()

with open(lef_path) as lef:
    text = lef.read()
match = re.search(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M)
if not match:
    sys.exit(f"views gds FAIL: {lef_path} has no macro with a size")
name, width, height = match.group(1), float(match.group(2)), float(match.group(3))

layout = db.Layout()
layout.read(gds_path)
faults = []

tops = [cell.name for cell in layout.top_cells()]
if tops != [name]:
    faults.append(f"top cells {tops}, expected {name}")
top = layout.cell(name)

# the cells' shapes reach the die edge, so the outline must equal the abstract's size to the grid
box = top.dbbox()
if abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001 or box.left != 0 or box.bottom != 0:
    faults.append(f"bounding box {box}, the LEF gives {width} x {height}")

instances = {}
for instance in top.each_inst():
    master = layout.cell(instance.cell_index).name
    instances[master] = instances.get(master, 0) + 1
empty = sorted(master for master in instances if layout.cell(master).is_empty())
unexpected = [master for master in empty if master not in empty_allowed]
if unexpected:
    faults.append(f"empty cells {unexpected}")

layers = sorted(f"{info.layer}/{info.datatype}" for info in layout.layer_infos()
                if layout.layer(info) is not None and not top.begin_shapes_rec(layout.layer(info)).at_end())
print(f"GDS: {name}, {box.width():.3f} x {box.height():.3f} um, {sum(instances.values())} instances of "
      f"{len(instances)} cells, empty {empty}, {len(layers)} layers with shapes")
for fault in faults:
    print(f"GDS fault: {fault}")
print(f"views gds {'FAIL' if faults else 'PASS'}")
sys.exit(1 if faults else 0)
