# ============================================================================
# gds.py : stream the chip with cell layouts, seal ring and fill
# ============================================================================

import argparse
import os
import re
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--seal", required=True)
parser.add_argument("--abstract", nargs="*", default=[])
parser.add_argument("--report", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

started = time.time()


def log(text):
    print(f"[{time.time() - started:6.1f} s] {text}", flush=True)


# ----------------------------------------------------------------------------
# Design from DEF
# ----------------------------------------------------------------------------

# LEF paths are made absolute: the reader takes relative ones from the DEF's
# folder, and a via it cannot resolve is dropped with only a warning.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.map_file = args.map
config.read_lef_with_def = False
config.dbu = 0.001
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_obstructions = False
config.produce_blockages = False

design = db.Layout()
design.read(args.def_file, options)
top_name = design.top_cell().name
log(f"read {args.def_file}: top cell {top_name}")

# Masters keep only their names from LEF; their layouts come from the GDS
# files. Via cells stay as the DEF reader built them.
masters = set()
for cell in design.each_cell():
    if cell.name != top_name and not cell.name.startswith("VIA_"):
        masters.add(cell.name)
        cell.clear()
for path in args.gds:
    design.read(path)
    log(f"merged {path}")

# ----------------------------------------------------------------------------
# Top cell only
# ----------------------------------------------------------------------------

layout = db.Layout()
layout.dbu = design.dbu
top = layout.create_cell(top_name)
top.copy_tree(design.cell(top_name))
design = None

missing = []
for name in masters:
    if layout.cell(name).is_empty() and name not in args.abstract:
        missing.append(name)
if missing:
    log(f"ERROR: no layout for {', '.join(sorted(missing))}")
    sys.exit(1)

# A black box keeps an empty cell, so its placement stays in the GDS while
# sign-off reads its pins from the LEF. An empty cell has no bounding box,
# so fill keeps out of its LEF outline instead.
abstract_sizes = {}
for path in args.lef:
    with open(path) as lef:
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE (\S+) BY (\S+) ;", lef.read(), re.M | re.S):
            if name in args.abstract:
                abstract_sizes[name] = db.DBox(0, 0, float(width), float(height)).to_itype(layout.dbu)

abstract_boxes = []
for name in args.abstract:
    if layout.has_cell(name):
        for instance in layout.cell(name).each_parent_inst():
            for trans in instance.child_inst().cell_inst.each_cplx_trans():
                abstract_boxes.append(abstract_sizes[name].transformed(trans))
        log(f"black box {name}: placed as an empty cell, outline {abstract_boxes[-1].to_dtype(layout.dbu)}")

# ----------------------------------------------------------------------------
# Seal ring
# ----------------------------------------------------------------------------

seal_layout = db.Layout()
seal_layout.read(args.seal)
seal = layout.create_cell("sealring")
seal.copy_tree(seal_layout.top_cell())
top.insert(db.CellInstArray(seal.cell_index(), db.Trans()))

edge_seal = db.Region(seal.begin_shapes_rec(layout.layer(39, 0))).merged()
inside_seal = edge_seal.holes()

# Fill keeps 5 um inside the ring, the ring's own space to drawn Activ.
inside_seal = inside_seal.sized(-round(5.0 / layout.dbu))
die = top.bbox()
log(f"seal ring: die {die.to_dtype(layout.dbu)}, fill inside {inside_seal.bbox().to_dtype(layout.dbu)}")

# ----------------------------------------------------------------------------
# Fill rules
# ----------------------------------------------------------------------------


def um(value):
    return round(value / layout.dbu)


# Each fill pattern: its shapes, pitch and grid origin, the drawn layers it
# keeps clear of and by how much, and the kinds of cell it may cross.
macro_kinds = ("RM_IHPSG13_", "sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad_")

# Activ squares of 4.6 x 4.8 um under a 6.2 x 4.0 um GatPoly bar with
# 0.8 um end caps. Cells, filler cells included, give about 35% Activ and
# 14.5% GatPoly against global minimums of 35% and 15%, and only the space
# outside the rows may take fill of either, so the pattern is near its
# densest.
front_rules = [{
    "name":     "Activ",
    "fill":     [((1, 22), (0.8, 0.0, 5.4, 4.8)), ((5, 22), (0.0, 0.4, 6.2, 4.4))],
    "pitch":    (7.1, 5.3),
    "clear":    [((1, 0), 1.1), ((5, 0), 1.1), ((6, 0), 1.1), ((14, 0), 1.1), ((31, 0), 1.1),
                 ((32, 0), 1.1), ((28, 0), 1.1), ((26, 0), 1.1), ((46, 21), 1.5),
                 ((1, 23), 0.0), ((5, 23), 0.0)],
    "crosses":  (),
    "cell_gap": 1.5,
    "any_cell": True,
}]

# Metal squares of 3 um at a 4.2 um pitch stay under the 5 um width limit
# and the 60% global limit. Metal5 may cross the SRAMs, which use Metal1 to
# Metal4 only.
#
# Metal2 and Metal3 carry short signal wires every few microns over the
# logic, and squares left those areas at 12 to 15% (M2Fil.h, M3Fil.h, and
# M2.j over the die). There the fill is the free space itself, 0.42 um from
# drawn metal (MFil.c), cut into cells at a 5 um pitch (MFil.a2, MFil.b),
# less any part under 1 um wide (MFil.a1). Metal3 cells are 3.5 um, since
# its wires already cover 30% of the die and 4.5 um cells took it to 59%,
# against the 60% global limit.
metal_rules = []
#
# Metal4 squares are 3.4 um: with 3 um, run 61 left the window from (800,
# 2000) to (1600, 2800), over channel A and the west SRAMs of row 1, at
# 24.999% against the 25% minimum (M4Fil.h).
free_cells = {10: 4.5, 30: 3.5}
square_sides = {50: 3.4}
for name, number in (("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)):
    free = number in free_cells
    side, pitch, clearance = (free_cells[number], 5.0, 0.42) if free else (square_sides.get(number, 3.0), 4.2, 0.6)
    rule = {
        "name":     name,
        "fill":     [((number, 22), (0.0, 0.0, side, side))],
        "pitch":    (pitch, pitch),
        "clear":    [((number, 0), clearance), ((number, 2), clearance), ((number, 23), 0.0),
                     ((160, 0), 0.0), ((26, 0), 1.0)],
        "crosses":  ("RM_IHPSG13_",) if number == 67 else (),
        "cell_gap": 1.0,
    }
    if free:
        rule["free"] = {"width": 1.0, "space": 0.42}
    metal_rules.append(rule)

# Those squares never fit between the Metal1 rails, and rows of sparse logic
# and filler cells then leave 800 um windows under the 25% minimum. Bars of
# 3 x 2 um on the row grid (3.78 um from the die origin) sit 0.67 um from
# each rail.
metal_rules.insert(1, {
    "name":     "Metal1 rows",
    "fill":     [((8, 22), (0.0, 0.0, 3.0, 2.0))],
    "pitch":    (3.6, 3.78),
    "origin":   (0.0, 0.89),
    "clear":    [((8, 0), 0.6), ((8, 2), 0.6), ((8, 22), 0.6), ((8, 23), 0.0),
                 ((160, 0), 0.0), ((26, 0), 1.0)],
    "crosses":  (),
    "cell_gap": 1.0,
})

# TopMetal fill follows the kit's own 5 x 10 um pattern.
top_rules = []
for name, number in (("TopMetal1", 126), ("TopMetal2", 134)):
    top_rules.append({
        "name":     name,
        "fill":     [((number, 22), (0.0, 0.0, 5.0, 10.0))],
        "pitch":    (8.1, 13.1),
        "clear":    [((number, 0), 3.1), ((number, 2), 3.1), ((number, 23), 0.0),
                     ((160, 0), 0.0), ((26, 0), 4.9)],
        "crosses":  ("RM_IHPSG13_",),
        "cell_gap": 3.1,
    })

rules = front_rules + metal_rules + top_rules

# ----------------------------------------------------------------------------
# Cell outlines
# ----------------------------------------------------------------------------

# Activ and GatPoly fill keep out of every cell. Metal fill keeps out of
# macros and pads, where it could meet metal that their abstracts hide. An
# outline is the bounding box of the cell's layout, so shapes that overhang
# its abstract are inside it. Each tile looks up the instances it touches.
cell_kinds = {}
for cell in layout.each_cell():
    name = cell.name
    if name.startswith("VIA_") or name == top_name or name == "sealring" or cell.parent_cells() == 0:
        continue
    kind = next((prefix for prefix in macro_kinds if name.startswith(prefix)), None)
    if kind is None and name in args.abstract:
        kind = name
    if kind is not None or name in masters:
        cell_kinds[cell.cell_index()] = kind
macro_cells = [index for index, kind in cell_kinds.items() if kind is not None]
log(f"outlines: {len(cell_kinds)} masters, {len(macro_cells)} of them macros and pads")


def keep_out(rule, box):
    region = db.Region()
    for outline in abstract_boxes:
        if outline.touches(box):
            region.insert(outline)
    for instance in top.each_touching_inst(box):
        if instance.cell_index not in cell_kinds:
            continue
        kind = cell_kinds[instance.cell_index]
        if rule.get("any_cell") or (kind is not None and kind not in rule["crosses"]):
            region.insert(instance.bbox())
    return region.sized(um(rule["cell_gap"]))


# ----------------------------------------------------------------------------
# Tiled fill
# ----------------------------------------------------------------------------

# Each tile is a grid of whole pitches from the pattern origin, and a fill shape
# goes wherever its footprint lies wholly inside the free space. Shapes
# inside the cells that a layer's fill keeps out of are not read.
tile_pitches = 60
halo = um(6.0)
fill_counts = {}


# Free-space fill: an opening drops parts narrower than the minimum width,
# but can leave two parts of one cell closer than the minimum space where it
# cut a short neck, so pieces that break either rule are dropped.
def free_fill(space, cells, limits):
    half_width = um(limits["width"] / 2)
    pieces = (space & cells).sized(-half_width).sized(half_width) & cells
    faults = pieces.space_check(um(limits["space"])).polygons(1)
    faults += pieces.width_check(um(limits["width"])).polygons(1)
    return pieces - pieces.interacting(faults)

for rule in rules:
    holder = layout.create_cell("bfd_fill_" + rule["name"].lower().replace(" ", "_"))
    top.insert(db.CellInstArray(holder.cell_index(), db.Trans()))
    pattern = [(layout.layer(*layer), db.Box(um(x0), um(y0), um(x1), um(y1)))
               for layer, (x0, y0, x1, y1) in rule["fill"]]
    footprint = db.Box()
    for _, box in pattern:
        footprint += box

    step_x, step_y = (um(value) for value in rule["pitch"])
    origin_x, origin_y = (um(value) for value in rule.get("origin", (0.0, 0.0)))
    tile_x, tile_y = step_x * tile_pitches, step_y * tile_pitches
    count = 0
    area = 0
    for y in range(die.bottom + origin_y - step_y, die.top, tile_y):
        for x in range(die.left + origin_x - step_x, die.right, tile_x):
            tile = db.Box(x, y, min(x + tile_x, die.right), min(y + tile_y, die.top))
            reach = tile.enlarged(halo, halo)
            space = (inside_seal & db.Region(tile)) - keep_out(rule, reach)
            if space.is_empty():
                continue
            for (number, datatype), spacing in rule["clear"]:
                shapes = top.begin_shapes_rec_touching(layout.layer(number, datatype), reach)
                if rule.get("any_cell"):
                    shapes.unselect_all_cells()
                    shapes.select_cells([top.cell_index(), seal.cell_index()])
                else:
                    shapes.unselect_cells(macro_cells)
                drawn = db.Region(shapes)
                if not drawn.is_empty():
                    space -= drawn.sized(um(spacing)) if spacing else drawn
            if space.is_empty():
                continue
            candidates = db.Region()
            for row in range(tile_pitches):
                for column in range(tile_pitches):
                    candidates.insert(footprint.moved(x + column * step_x, y + row * step_y))
            if "free" in rule:
                pieces = free_fill(space, candidates, rule["free"])
                holder.shapes(pattern[0][0]).insert(pieces)
                count += pieces.count()
                area += pieces.area()
                continue
            for polygon in candidates.inside(space).each():
                corner = polygon.bbox().p1 - footprint.p1
                for layer, box in pattern:
                    holder.shapes(layer).insert(box.moved(corner))
                count += 1
                area += pattern[0][1].area()

    fill_counts[rule["name"]] = (count, area)
    log(f"{rule['name']}: {count} fill shapes")

# ----------------------------------------------------------------------------
# Report and stream
# ----------------------------------------------------------------------------

with open(args.report, "w") as report:
    report.write(f"{'layer':<12} {'shapes':>9} {'fill % of die':>14}\n")
    for name, (count, area) in fill_counts.items():
        report.write(f"{name:<12} {count:9d} {100.0 * area / die.area():14.2f}\n")
with open(args.report) as report:
    print(report.read(), end="")

save = db.SaveLayoutOptions()
save.write_context_info = False
layout.write(args.out, save)
log(f"wrote {args.out}")
