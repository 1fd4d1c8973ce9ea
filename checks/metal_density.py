import json
import sys

import klayout.db as db

gds, layer_map, rules_file = sys.argv[1:4]
metals = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# drawing and filler layers from the layer map
# The map has no slit purpose. The kit's density deck takes slits from
# datatype 24 and subtracts them.
drawing = {}
filler = {}
with open(layer_map) as lines:
    for line in lines:
        fields = line.split()
        if len(fields) < 4 or line.startswith("#") or fields[0] not in metals:
            continue
        purposes = fields[1].split(",")
        if "NET" in purposes:
            drawing[fields[0]] = (int(fields[2]), int(fields[3]))
        elif purposes == ["FILL"]:
            filler[fields[0]] = (int(fields[2]), int(fields[3]))
missing = [name for name in metals if name not in drawing]
if missing:
    sys.exit(f"metal-density: {layer_map} has no drawing layer for {' '.join(missing)}")

# global density rules of the kit's DRC deck
with open(rules_file) as text:
    rules = json.load(text)["drc_rules"]
rule_names = {"Metal1": ("M1_j", "M1_k"), "TopMetal1": ("TM1_c", "TM1_d"), "TopMetal2": ("TM2_c", "TM2_d")}

layout = db.Layout()
layout.read(gds)
top = layout.top_cells()
if len(top) != 1:
    sys.exit(f"metal-density: {gds} has {len(top)} top cells")
top = top[0]
square = layout.dbu ** 2

# The die is the prBoundary where one is drawn, else the layout's extent, as
# in the kit's density deck.
boundary = layout.find_layer(189, 0)
if boundary is not None and not db.Region(top.begin_shapes_rec(boundary)).is_empty():
    die = db.Region(top.begin_shapes_rec(boundary)).merged()
    die_source = "prBoundary"
else:
    die = db.Region(top.bbox())
    die_source = "extent"
die_area = die.area() * square

# macro boxes
macro_cells = set()
macro_count = 0
macros = db.Region()
for inst in top.each_inst():
    if inst.cell.name.startswith("RM_IHPSG13_"):
        macro_cells.add(inst.cell_index)
        macro_count += 1
        macros.insert(inst.bbox())
macros.merge()
outside_area = (die - macros).area() * square

# Shapes inside the macros are merged in a hierarchical store, because the
# flat bit-cell arrays take minutes. The area outside the macros comes from
# the standard cells and the routing alone, with the macro boxes cut out.
store = db.DeepShapeStore()
store.threads = 4
rows = []
for name in metals:
    metal = db.Region()
    routing = db.Region()
    for number, datatype in [drawing[name]] + ([filler[name]] if name in filler else []):
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        metal += db.Region(top.begin_shapes_rec(index), store)
        outside = top.begin_shapes_rec(index)
        outside.unselect_cells(list(macro_cells))
        routing += db.Region(outside, store)
    slit_index = layout.find_layer(drawing[name][0], 24)
    if slit_index is not None:
        slits = db.Region(top.begin_shapes_rec(slit_index), store)
        metal -= slits
        routing -= slits
    area = metal.merged().area() * square
    routing_area = (routing - macros).merged().area() * square
    low, high = rule_names.get(name, ("Mn_j", "Mn_k"))
    rows.append((name, area, 100.0 * area / die_area, 100.0 * routing_area / outside_area,
                 100.0 * rules[low], 100.0 * rules[high]))

print(f"{top.name} in {gds}: die {die_area:.0f} um2 ({die_source}), "
      f"{macro_count} macros {die_area - outside_area:.0f} um2, outside the macros {outside_area:.0f} um2")
print(f"{'layer':<10} {'area um2':>12} {'die %':>7} {'outside macros %':>17} {'kit global %':>13}")
for name, area, density, routing_density, low, high in rows:
    print(f"{name:<10} {area:>12.0f} {density:>7.2f} {routing_density:>17.2f} {low:>6.0f} to {high:.0f}")
