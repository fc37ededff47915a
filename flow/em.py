#!/usr/bin/env python3
# ============================================================================
# em.py : supply current density against the kit's DC limits
# ============================================================================

import argparse
import filecmp
import math
import os
import re
import subprocess
import sys
from collections import defaultdict

import numpy as np

POWER_SCALE = 1.25
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
SHAPE_HEADER = ["kind", "layer", "x0", "y0", "x1", "y1", "type", "owner", "detail"]
EPSILON = 1e-4


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Kit limits
# ----------------------------------------------------------------------------

def read_lef(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    layers = []
    current = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.split("#")[0].strip()
            match = re.match(r"LAYER\s+(\S+)$", text)
            if match and current is None:
                current = {"name": match.group(1), "type": None, "pitch": None, "limit": None}
                continue
            if current is None:
                continue
            if re.match(r"END\s+" + re.escape(current["name"]) + r"$", text):
                layers.append(current)
                current = None
            elif match := re.match(r"TYPE\s+(\S+)\s*;", text):
                current["type"] = match.group(1)
            elif match := re.match(r"PITCH\s+([0-9.]+)", text):
                current["pitch"] = float(match.group(1))
            elif text.startswith("DCCURRENTDENSITY"):
                match = re.match(r"DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;$", text)
                if not match:
                    raise Failure(f"{path}:{number}: cannot read '{text}'")
                current["limit"] = float(match.group(1))
    return layers


# Routing layers with a limit, in order, and the cut layer between each
# pair. A routing limit is mA per um of width; the cut limits equal the
# process specification's per-via figures, so they are read per cut.
def stack_of(layers):
    routing = [layer for layer in layers if layer["type"] == "ROUTING" and layer["limit"] is not None]
    names = [layer["name"] for layer in layers]
    cuts = {}
    for lower, upper in zip(routing, routing[1:]):
        between = layers[names.index(lower["name"]) + 1:names.index(upper["name"])]
        between = [layer for layer in between if layer["type"] == "CUT"]
        if len(between) != 1 or between[0]["limit"] is None:
            raise Failure(f"no single cut layer with a DC limit between {lower['name']} and {upper['name']}")
        cuts[(lower["name"], upper["name"])] = between[0]
    return routing, cuts


# The solver merges nodes closer than its node pitch, ten tracks and at most
# 10 um, so a via's nodes can stand that far from its cuts.
def node_pitch(layer):
    return min(10.0, 10.0 * (layer["pitch"] or 1.0))


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_report(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing; it comes from make ir")
    text = open(path).read()
    scale = re.search(r"^power scale\s+([0-9.]+)$", text, re.M)
    if not scale or abs(float(scale.group(1)) - POWER_SCALE) > 1e-9:
        raise Failure(f"{path} is not solved at {POWER_SCALE} times the virus power")
    supply = re.search(r"^supply\s+([0-9.]+) V", text, re.M)
    solved = re.search(r"^core power\s+([0-9.]+) mW from the file, ([0-9.]+) mW solved", text, re.M)
    database = re.search(r"^database\s+(\S+)", text, re.M)
    if not supply or not solved or not database:
        raise Failure(f"{path} has no supply, core power or database line")
    worst = re.findall(r"^\s+([0-9.]+) mV\s+([0-9.]+)\s+([0-9.]+)\s+(\S+)\s+(\S+)$",
                       text.split("Worst ten cells")[-1], re.M) if "Worst ten cells" in text else []
    return {"supply": float(supply.group(1)), "solved_mw": float(solved.group(2)),
            "database": database.group(1),
            "worst_cells": [(name, master, float(x), float(y), float(mv)) for mv, x, y, master, name in worst]}


def read_currents(path, known):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing; make ir writes it")
    layer0, layer1, points, currents = [], [], [], []
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split(",")
        if header != CURRENT_HEADER:
            raise Failure(f"{path}: header is not the solver's current file ({','.join(header)})")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split(",")
            try:
                if len(fields) != 7 or fields[0] not in known or fields[3] not in known:
                    raise ValueError
                values = [float(fields[i]) for i in (1, 2, 4, 5, 6)]
                if not all(math.isfinite(v) for v in values) or values[4] < 0:
                    raise ValueError
            except ValueError:
                raise Failure(f"{path}:{number}: cannot parse '{line.strip()}'")
            layer0.append(fields[0])
            layer1.append(fields[3])
            points.append(values[:4])
            currents.append(values[4])
    if not currents:
        raise Failure(f"{path} holds no segment")
    return np.array(layer0), np.array(layer1), np.array(points), np.array(currents)


def read_shapes(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing; flow/em.tcl writes it")
    rows = defaultdict(list)
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != SHAPE_HEADER:
            raise Failure(f"{path}: unexpected header")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 9:
                    raise ValueError
                rect = tuple(float(v) for v in fields[2:6])
            except ValueError:
                raise Failure(f"{path}:{number}: cannot parse '{line.strip()}'")
            rows[fields[0]].append((fields[1], rect, fields[6], fields[7], fields[8]))
    for kind in ("core", "wire", "via", "inst", "feed"):
        if not rows[kind]:
            raise Failure(f"{path} has no {kind} rows")
    return rows


def read_power(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    power = {}
    with open(path) as stream:
        columns = stream.readline().rstrip("\n").split("\t")
        if "instance" not in columns or "total_w" not in columns or "switching_w" not in columns:
            raise Failure(f"{path} has no instance, switching_w and total_w columns")
        name, total, switching = (columns.index(c) for c in ("instance", "total_w", "switching_w"))
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                power[fields[name]] = (float(fields[total]), float(fields[switching]))
            except (ValueError, IndexError):
                raise Failure(f"{path}:{number}: cannot parse '{line.strip()}'")
    return power


def read_trunk(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing; flow/em.tcl writes it")
    pieces = []
    with open(path) as stream:
        if stream.readline().split() != ["net", "driver", "master", "layer", "width_um", "length_um"]:
            raise Failure(f"{path}: unexpected header")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                pieces.append((fields[0], fields[1], fields[2], fields[3], float(fields[4]), float(fields[5])))
            except (ValueError, IndexError):
                raise Failure(f"{path}:{number}: cannot parse '{line.strip()}'")
    if not pieces:
        raise Failure(f"{path} holds no trunk wire")
    return pieces


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Metal of each layer
# ----------------------------------------------------------------------------

def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# Every shape gets a group (what it is) and an owner (the pad, SRAM or cell
# it belongs to). A core strap that runs into a supply pad is that pad's
# strap to the ring.
def classify_shapes(rows, routing_names):
    feeding = {owner for layer, rect, kind_type, owner, detail in rows["feed"]}
    pads = {owner: rect for layer, rect, kind_type, owner, detail in rows["inst"] if owner in feeding}
    srams = {owner: rect for layer, rect, kind_type, owner, detail in rows["inst"]
             if detail.startswith("RM_IHPSG13")}
    shapes = defaultdict(list)
    for kind in ("wire", "landing", "pin", "feed"):
        for layer, rect, kind_type, owner, detail in rows[kind]:
            if layer not in routing_names:
                continue
            if kind == "wire":
                group, who = {"RING": "ring", "FOLLOWPIN": "rail", "DRCFILL": "landing"}.get(kind_type, "strap"), ""
                if group == "strap" and layer.startswith("TopMetal"):
                    for pad, box in pads.items():
                        if overlaps(rect, box):
                            group, who = "pad strap", pad
                if group == "strap" and layer == "Metal5":
                    group = "SRAM strap"
            elif kind == "landing":
                group, who = "landing", ""
            elif owner in srams:
                group, who = "SRAM pin", f"{plain(owner)} {detail}"
            elif kind_type.startswith("CORE"):
                group, who = "cell pin", plain(owner)
            elif kind_type == "BLOCK":
                group, who = "monitor pin", f"{plain(owner)} {detail}"
            elif kind_type.startswith("PAD") or kind_type == "COVER":
                group, who = "pad cell", plain(owner)
            else:
                group, who = f"pin of {kind_type}", plain(owner)
            shapes[layer].append((rect, group, who))
    return shapes, pads, srams


# Shapes by the bins of a square grid
class Grid:
    def __init__(self, rects, size):
        self.size = size
        self.rects = np.array(rects, dtype=float).reshape(-1, 4)
        low = np.floor(self.rects[:, :2] / size).astype(np.int64)
        high = np.floor(self.rects[:, 2:] / size).astype(np.int64)
        keys, owners = [], []
        for index, (lx, ly, hx, hy) in enumerate(np.hstack([low, high])):
            for bx in range(lx, hx + 1):
                for by in range(ly, hy + 1):
                    keys.append(bx * 100000 + by)
                    owners.append(index)
        keys = np.array(keys, dtype=np.int64)
        owners = np.array(owners, dtype=np.int64)
        order = np.argsort(keys, kind="stable")
        self.keys = keys[order]
        self.owners = owners[order]

    def key(self, x, y):
        return np.floor(x / self.size).astype(np.int64) * 100000 + np.floor(y / self.size).astype(np.int64)

    def at(self, key):
        low = np.searchsorted(self.keys, key, "left")
        high = np.searchsorted(self.keys, key, "right")
        return self.owners[low:high]

    def near(self, x0, y0, x1, y1):
        found = []
        for bx in range(int(math.floor(x0 / self.size)), int(math.floor(x1 / self.size)) + 1):
            for by in range(int(math.floor(y0 / self.size)), int(math.floor(y1 / self.size)) + 1):
                found.append(self.at(bx * 100000 + by))
        return np.unique(np.concatenate(found)) if found else np.array([], dtype=np.int64)


# Width of a segment: the current file gives only its two nodes, so the
# segment is placed on the database's metal. Every shape of the layer that
# holds both ends is a wire the segment runs in, and the width of a wire is
# its narrower side. The widest of those wires is taken: shapes overlap (a
# strap on the ring, a cell pin on its rail), and the metal there is at
# least that wide. A segment that crosses the wire rather than running
# along it is judged at the wire's width too, which can only overstate its
# density. A segment that no single shape holds is split where it crosses
# shape edges, and its narrowest piece counts.
#
# Shapes that abut end to end with the same sides form one wire: the pad
# ring's buses run through fillers 1 um long, which are not 1 um wide. A
# run keeps the group of its pieces but names no owner.
def wire_runs(shapes):
    runs = []
    for axis in (0, 1):
        across = 1 - axis
        lines = defaultdict(list)
        for rect, group, who in shapes:
            lines[(rect[across], rect[across + 2])].append((rect[axis], rect[axis + 2], group, who))
        for (low, high), pieces in lines.items():
            if len(pieces) < 2:
                continue
            pieces.sort()
            start, end, group, who = pieces[0]
            count = 1
            for piece in pieces[1:] + [(math.inf, math.inf, "", "")]:
                if piece[0] <= end + EPSILON:
                    end = max(end, piece[1])
                    count += 1
                    continue
                if count > 1:
                    rect = [0.0] * 4
                    rect[axis], rect[axis + 2], rect[across], rect[across + 2] = start, end, low, high
                    runs.append((tuple(rect), group, ""))
                start, end, group, who = piece
                count = 1
    return runs


def segment_widths(points, shapes, bin_um):
    rects = np.array([rect for rect, group, who in shapes], dtype=float)
    grid = Grid(rects, bin_um)
    ax, ay, bx, by = points.T
    wire_width = np.minimum(rects[:, 2] - rects[:, 0], rects[:, 3] - rects[:, 1])
    width = np.full(len(points), np.nan)
    chosen = np.full(len(points), -1, dtype=np.int64)
    keys = grid.key((ax + bx) / 2, (ay + by) / 2)
    order = np.argsort(keys, kind="stable")
    sorted_keys = keys[order]
    starts = np.flatnonzero(np.r_[True, sorted_keys[1:] != sorted_keys[:-1]])
    ends = np.r_[starts[1:], len(order)]
    for start, end in zip(starts, ends):
        segments = order[start:end]
        candidates = grid.at(sorted_keys[start])
        if len(candidates) == 0:
            continue
        box = rects[candidates]
        inside = np.ones((len(segments), len(candidates)), dtype=bool)
        for px, py in ((ax, ay), (bx, by)):
            sx = px[segments][:, None]
            sy = py[segments][:, None]
            inside &= (sx >= box[:, 0] - EPSILON) & (sx <= box[:, 2] + EPSILON)
            inside &= (sy >= box[:, 1] - EPSILON) & (sy <= box[:, 3] + EPSILON)
        extent = np.where(inside, wire_width[candidates][None, :], -1.0)
        best = np.argmax(extent, axis=1)
        best_width = extent[np.arange(len(segments)), best]
        held = best_width > 0
        width[segments[held]] = best_width[held]
        chosen[segments[held]] = candidates[best[held]]

    # Segments that run from one shape into another
    split = np.flatnonzero(chosen < 0)
    for index in split:
        x0, y0, x1, y1 = points[index]
        candidates = grid.near(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
        pieces = []
        for candidate in candidates:
            interval = clip(points[index], rects[candidate])
            if interval:
                pieces.append((interval, candidate))
        cuts = sorted({0.0, 1.0} | {t for (t0, t1), _ in pieces for t in (t0, t1)})
        narrowest, narrowest_shape = math.inf, -1
        for t0, t1 in zip(cuts, cuts[1:]):
            if t1 - t0 < 1e-9:
                continue
            middle = (t0 + t1) / 2
            covering = [c for (low, high), c in pieces if low <= middle <= high]
            if not covering:
                narrowest = math.nan
                break
            extents = [wire_width[c] for c in covering]
            widest = int(np.argmax(extents))
            if extents[widest] < narrowest:
                narrowest, narrowest_shape = extents[widest], covering[widest]
        if math.isfinite(narrowest):
            width[index] = narrowest
            chosen[index] = narrowest_shape
    return width, chosen, len(split)


def clip(segment, rect):
    x0, y0, x1, y1 = segment
    low, high = 0.0, 1.0
    for start, delta, lower, upper in ((x0, x1 - x0, rect[0], rect[2]), (y0, y1 - y0, rect[1], rect[3])):
        if abs(delta) < 1e-12:
            if start < lower - EPSILON or start > upper + EPSILON:
                return None
            continue
        t0 = (lower - EPSILON - start) / delta
        t1 = (upper + EPSILON - start) / delta
        if t0 > t1:
            t0, t1 = t1, t0
        low, high = max(low, t0), min(high, t1)
        if low > high:
            return None
    return (low, high)


# ----------------------------------------------------------------------------
# Via arrays
# ----------------------------------------------------------------------------

# A via of the grid generator is one array. The pad connections place one
# cut at a time, so cuts of one wire on one layer that stand closer than
# 1.5 um form one array.
def via_arrays(rows):
    arrays = []
    singles = defaultdict(list)
    for layer, rect, kind_type, wire, detail in rows["via"]:
        name, cuts = detail.rsplit(" ", 1)
        if int(cuts) > 1:
            arrays.append({"layer": layer, "rect": rect, "cuts": int(cuts), "type": kind_type})
        else:
            singles[(layer, wire, kind_type)].append(rect)
    for (layer, wire, kind_type), rects in singles.items():
        for members in clusters(rects, 1.5):
            box = np.array(members)
            arrays.append({"layer": layer, "cuts": len(members), "type": kind_type,
                           "rect": (box[:, 0].min(), box[:, 1].min(), box[:, 2].max(), box[:, 3].max())})
    return arrays


def clusters(rects, gap):
    parent = list(range(len(rects)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    grid = Grid(rects, 4.0)
    for i, rect in enumerate(rects):
        for j in grid.near(rect[0] - gap, rect[1] - gap, rect[2] + gap, rect[3] + gap):
            other = rects[j]
            apart = max(other[0] - rect[2], rect[0] - other[2], other[1] - rect[3], rect[1] - other[3])
            if j > i and apart <= gap:
                parent[root(j)] = root(i)
    groups = defaultdict(list)
    for index, rect in enumerate(rects):
        groups[root(index)].append(rect)
    return list(groups.values())


def chebyshev(rect, x, y):
    return max(rect[0] - x, x - rect[2], rect[1] - y, y - rect[3], 0.0)


# ----------------------------------------------------------------------------
# One rail
# ----------------------------------------------------------------------------

def judge_rail(rail, args, routing, cuts, lef_layers):
    report = read_report(os.path.join(args.ir_dir, f"{rail}.rpt"))
    solved = report["database"]
    if os.path.realpath(solved) != os.path.realpath(args.database):
        if not os.path.isfile(solved) or not filecmp.cmp(solved, args.database, shallow=False):
            raise Failure(f"{rail} currents were solved on {solved}, which is not {args.database}")
    routing_names = [layer["name"] for layer in routing]
    limit = {layer["name"]: layer["limit"] for layer in routing}
    by_name = {layer["name"]: layer for layer in lef_layers}
    layer0, layer1, points, currents = read_currents(os.path.join(args.ir_dir, f"{rail}.current.csv"),
                                                     set(by_name))
    rows = read_shapes(os.path.join(args.em_dir, f"{rail}.shapes.tsv"))
    shapes, pads, srams = classify_shapes(rows, routing_names)
    result = {"rail": rail, "report": report, "segments": [], "arrays": [], "problems": [],
              "pads": {}, "srams": {}, "counts": {}, "split": 0, "vias": 0}

    # Layer segments
    same = layer0 == layer1
    for name in routing_names:
        mask = same & (layer0 == name)
        indices = np.flatnonzero(mask)
        result["counts"][name] = len(indices)
        if len(indices) == 0:
            continue
        if not shapes[name]:
            result["problems"].append(f"{rail} {name} has segments but no metal in the database")
            continue
        bin_um = 10.0 if name == "Metal1" else 40.0
        shapes[name] += wire_runs(shapes[name])
        width, chosen, split = segment_widths(points[indices], shapes[name], bin_um)
        result["split"] += split
        unplaced = np.flatnonzero(chosen < 0)
        if len(unplaced):
            x0, y0, x1, y1 = points[indices[unplaced[0]]]
            result["problems"].append(f"{rail} {name}: {len(unplaced)} segments lie on no shape of the database, "
                                      f"such as ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f})")
        ratio = 1000.0 * currents[indices] / (limit[name] * width)
        for local in np.flatnonzero(chosen >= 0):
            rect, group, who = shapes[name][chosen[local]]
            x0, y0, x1, y1 = points[indices[local]]
            result["segments"].append((ratio[local], name, group, who, (x0 + x1) / 2, (y0 + y1) / 2,
                                       width[local], currents[indices[local]]))

    # Via segments
    arrays = via_arrays(rows)
    by_layer = defaultdict(list)
    for index, array in enumerate(arrays):
        by_layer[array["layer"]].append(index)
        array["current"] = 0.0
        array["segments"] = 0
    grids = {layer: Grid([arrays[i]["rect"] for i in members], 20.0) for layer, members in by_layer.items()}
    strays = defaultdict(list)
    for index in np.flatnonzero(~same):
        pair = (layer0[index], layer1[index])
        if pair not in cuts:
            pair = pair[::-1]
        if pair not in cuts:
            raise Failure(f"{rail}: a via segment joins {layer0[index]} and {layer1[index]}, which are not adjacent")
        cut = cuts[pair]["name"]
        tolerance = max(node_pitch(by_name[pair[0]]), node_pitch(by_name[pair[1]]))
        x0, y0, x1, y1 = points[index]
        best, best_distance = -1, math.inf
        if cut in grids:
            for local in grids[cut].near(min(x0, x1) - tolerance, min(y0, y1) - tolerance,
                                         max(x0, x1) + tolerance, max(y0, y1) + tolerance):
                array = by_layer[cut][local]
                rect = arrays[array]["rect"]
                distance = max(chebyshev(rect, x0, y0), chebyshev(rect, x1, y1))
                if distance < best_distance:
                    best, best_distance = array, distance
        if best < 0 or best_distance > tolerance:
            strays[cut].append((x0, y0))
            continue
        arrays[best]["current"] += currents[index]
        arrays[best]["segments"] += 1
        result["vias"] += 1
    for cut, where in strays.items():
        result["problems"].append(f"{rail} {cut}: {len(where)} via segments near no via array of the database, "
                                  f"such as ({where[0][0]:.3f}, {where[0][1]:.3f})")
    cut_limit = {layer["name"]: layer["limit"] for layer in cuts.values()}
    cut_layers = {layer["name"]: pair for pair, layer in cuts.items()}
    for layer in cut_layers:
        result["counts"][layer] = sum(1 for i in by_layer.get(layer, []) if arrays[i]["segments"])

    # Groups of arrays, from the metal they join
    layer_grids = {name: (Grid([shape[0] for shape in shapes[name]], 40.0), shapes[name])
                   for name in routing_names if shapes[name]}

    def groups_at(name, rect):
        if name not in layer_grids:
            return []
        grid, layer_shapes = layer_grids[name]
        cx, cy = (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2
        found = []
        for candidate in grid.near(cx, cy, cx, cy):
            box = layer_shapes[candidate][0]
            if box[0] - EPSILON <= cx <= box[2] + EPSILON and box[1] - EPSILON <= cy <= box[3] + EPSILON:
                found.append(layer_shapes[candidate][1:])
        return found

    for array in arrays:
        if not array["segments"]:
            continue
        lower, upper = cut_layers[array["layer"]]
        below, above = groups_at(lower, array["rect"]), groups_at(upper, array["rect"])
        names = {group for group, who in below + above}
        group, who = "strap crossing", ""
        if "pad strap" in names:
            group = "pad joint"
            who = next(w for g, w in below + above if g == "pad strap")
        elif "ring" in names:
            group = "ring"
        elif any(g == "SRAM pin" for g, w in below):
            group = "SRAM pin"
            who = next(w for g, w in below if g == "SRAM pin")
        elif "SRAM strap" in names:
            group = "SRAM strap"
        elif "monitor pin" in names:
            group = "monitor pin"
            who = next(w for g, w in below + above if g == "monitor pin")
        per_cut = array["current"] / array["cuts"]
        ratio = 1000.0 * per_cut / cut_limit[array["layer"]]
        x0, y0, x1, y1 = array["rect"]
        result["arrays"].append((ratio, array["layer"], group, who, (x0 + x1) / 2, (y0 + y1) / 2,
                                 array["cuts"], per_cut, array["current"]))

    # Supply pads. The solver joins the pin shapes of a pad through the pad's
    # own node, and those joins are not in the current file, so a pad's
    # current is taken where its strap and joint vias leave the pad cell
    # towards the core.
    cx0, cy0, cx1, cy1 = rows["core"][0][1]
    ends = points.reshape(-1, 2, 2)
    for pad, box in pads.items():
        x0, y0, x1, y1 = box
        if x1 <= cx0:
            axis, edge, outward = 0, x1, 1
        elif x0 >= cx1:
            axis, edge, outward = 0, x0, -1
        elif y1 <= cy0:
            axis, edge, outward = 1, y1, 1
        else:
            axis, edge, outward = 1, y0, -1
        inside = ((ends[:, :, 0] >= x0 - EPSILON) & (ends[:, :, 0] <= x1 + EPSILON) &
                  (ends[:, :, 1] >= y0 - EPSILON) & (ends[:, :, 1] <= y1 + EPSILON))
        beyond = outward * (ends[:, :, axis] - edge) > EPSILON
        leaving = (inside[:, 0] & beyond[:, 1]) | (inside[:, 1] & beyond[:, 0])
        straps = [entry for entry in result["segments"] if entry[2] == "pad strap" and entry[3] == pad]
        joints = [entry for entry in result["arrays"] if entry[2] == "pad joint" and entry[3] == pad]
        amps = float(currents[leaving].sum())
        result["pads"][plain(pad)] = {"current": amps, "strap": max(straps, default=None),
                                      "joint": max(joints, default=None)}
        if not straps or amps <= 0:
            result["problems"].append(f"{rail} pad {plain(pad)} has no current or strap to judge")

    # SRAMs
    for sram in srams:
        name = plain(sram)
        pins = [entry for entry in result["segments"] if entry[2] == "SRAM pin" and entry[3].split(" ")[0] == name]
        vias = [entry for entry in result["arrays"] if entry[2] == "SRAM pin" and entry[3].split(" ")[0] == name]
        result["srams"][name] = {"pin": max(pins, default=None), "via": max(vias, default=None)}
        if not pins or not vias:
            result["problems"].append(f"{rail} SRAM {name} has no supply pin segment or via array to judge")

    # Cells for the rail tables
    cells = [(plain(owner), detail, rect) for layer, rect, kind_type, owner, detail in rows["inst"]
             if kind_type == "CORE"]
    result["cells"] = cells
    return result


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# The checks write the metal in the same run; the stage has its own rule.
def extract(database, em_dir):
    os.makedirs(em_dir, exist_ok=True)
    log = os.path.join(em_dir, "shapes.log")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "em.tcl")
    environment = dict(os.environ, EM_ODB=database, EM_DIR=em_dir)
    with open(log, "w") as stream:
        status = subprocess.run([os.environ.get("OPENROAD", "openroad"), "-exit", "-no_init", "-no_splash",
                                 "-threads", "1", script], env=environment, stdout=stream,
                                stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise Failure(f"flow/em.tcl failed on {database} (status {status}), see {log}")

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--ir-dir", required=True)
    parser.add_argument("--em-dir", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--clock-mhz", type=float, default=120.0)
    parser.add_argument("--out", required=True)
    parser.add_argument("--name", default="em")
    parser.add_argument("--extract", action="store_true")
    args = parser.parse_args()

    lines = []

    def note(text=""):
        lines.append(text)

    # A crash is a failure with a verdict line like any other.
    try:
        passed, message = judge(args, note)
    except Failure as error:
        passed, message = False, str(error)
    except Exception as error:
        passed, message = False, f"the judge stopped on {type(error).__name__}: {error}"
    line = f"{'PASS' if passed else 'FAIL'} {args.name}: {message}"
    note("")
    note(line)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(line)
    sys.exit(0 if passed else 1)


def judge(args, note):
    if args.extract:
        extract(args.database, args.em_dir)
    lef_layers = read_lef(args.lef)
    routing, cuts = stack_of(lef_layers)
    power = read_power(args.power)
    trunk = read_trunk(os.path.join(args.em_dir, "trunk.tsv"))
    results = [judge_rail(rail, args, routing, cuts, lef_layers) for rail in ("VDD", "VSS")]

    routing_names = [layer["name"] for layer in routing]
    cut_names = [cuts[pair]["name"] for pair in zip(routing_names, routing_names[1:])]
    limit = {layer["name"]: layer["limit"] for layer in routing}
    limit.update({layer["name"]: layer["limit"] for layer in cuts.values()})

    note("Supply current density at 1.25 times the power virus")
    note("")
    note(f"{'database':<16} {args.database}")
    note(f"{'currents':<16} {args.ir_dir}/RAIL.current.csv, solved on {results[0]['report']['database']}")
    note(f"{'instance power':<16} {args.power}")
    note(f"{'limits':<16} {args.lef}, DCCURRENTDENSITY AVERAGE")
    for name in routing_names + cut_names:
        unit = "mA/um" if name in routing_names else "mA/cut"
        note(f"  {name:<10} {limit[name]:6.2f} {unit}")
    note("")

    failures = []
    summary = []
    for result in results:
        rail = result["rail"]
        segments = sorted(result["segments"], key=lambda s: -s[0])
        arrays = sorted(result["arrays"], key=lambda a: -a[0])
        failures += result["problems"]
        note(f"{rail} (ratio is current over the DC limit; positions and widths in um)")
        note(f"  {len(segments)} metal segments judged, {result['split']} of them across more than one shape; "
             f"{result['vias']} via segments in {len(arrays)} arrays")
        note("")

        # Per layer
        note("  Layers")
        note(f"  {'layer':<10} {'ratio':>7} {'x':>9} {'y':>9} {'width':>8} {'mA':>9}  {'segments':>8}  on")
        for name in routing_names:
            worst = next((s for s in segments if s[1] == name), None)
            if worst is None:
                failures.append(f"{rail} {name} has no segment to judge")
                note(f"  {name:<10} none")
                continue
            ratio, layer, group, who, x, y, width, amps = worst
            note(f"  {name:<10} {ratio:7.3f} {x:9.2f} {y:9.2f} {width:8.2f} {1000 * amps:9.4f}  "
                 f"{result['counts'][name]:8d}  {group} {who}".rstrip())
        note(f"  {'via layer':<10} {'ratio':>7} {'x':>9} {'y':>9} {'cuts':>8} {'mA/cut':>9}  {'arrays':>8}  at")
        for name in cut_names:
            worst = next((a for a in arrays if a[1] == name), None)
            if worst is None:
                failures.append(f"{rail} {name} has no via array to judge")
                note(f"  {name:<10} none")
                continue
            ratio, layer, group, who, x, y, count, per_cut, amps = worst
            note(f"  {name:<10} {ratio:7.3f} {x:9.2f} {y:9.2f} {count:8d} {1000 * per_cut:9.4f}  "
                 f"{result['counts'][name]:8d}  {group} {who}".rstrip())
        note("")

        # Per group
        note("  Groups of the grid")
        note(f"  {'group':<28} {'ratio':>7} {'x':>9} {'y':>9} {'w/cuts':>8} {'mA':>9}  count")
        wanted = [("ring", "TopMetal1", True), ("ring", "TopMetal2", True), ("strap", "TopMetal1", True),
                  ("strap", "TopMetal2", True), ("SRAM strap", "Metal5", True), ("rail", "Metal1", True),
                  ("cell pin", "Metal1", True), ("pad strap", None, True), ("SRAM pin", None, True),
                  ("landing", None, False), ("pad cell", None, False), ("monitor pin", None, False)]
        for group, layer, needed in wanted:
            members = [entry for entry in segments if entry[2] == group and (layer is None or entry[1] == layer)]
            label = f"{group} {layer or ''}".strip()
            if not members:
                if needed:
                    failures.append(f"{rail} {label}: no segment to judge")
                note(f"  {label:<28} none")
                continue
            ratio, name, _, who, x, y, width, amps = members[0]
            note(f"  {label:<28} {ratio:7.3f} {x:9.2f} {y:9.2f} {width:8.2f} {1000 * amps:9.4f}  "
                 f"{len(members)} on {name}")
        for group in ("strap crossing", "ring", "pad joint", "SRAM pin", "SRAM strap", "monitor pin"):
            for name in cut_names:
                members = [a for a in arrays if a[2] == group and a[1] == name]
                if not members:
                    continue
                ratio, _, _, who, x, y, count, per_cut, amps = members[0]
                note(f"  {group + ' ' + name:<28} {ratio:7.3f} {x:9.2f} {y:9.2f} {count:8d} {1000 * per_cut:9.4f}  "
                     f"{len(members)} arrays, mA a cut")
        note("")

        # Rails near the worst cells
        note("  Metal1 within 10 um of the worst cells of the IR report and of the cells of highest power")
        note(f"  {'cell':<58} {'figure':>10} {'ratio':>7} {'x':>9} {'y':>9} {'width':>6}  on")
        metal1 = [entry for entry in segments if entry[1] == "Metal1"]
        middle_x = np.array([entry[4] for entry in metal1])
        middle_y = np.array([entry[5] for entry in metal1])
        metal1_ratio = np.array([entry[0] for entry in metal1])
        cells = {name: (master, rect) for name, master, rect in result["cells"]}

        def near_line(name, figure, x, y):
            mask = (np.abs(middle_x - x) <= 10.0) & (np.abs(middle_y - y) <= 10.0)
            if not mask.any():
                failures.append(f"{rail} no Metal1 segment within 10 um of {name}")
                note(f"  {name:<58} {figure:>10} none")
                return
            best = metal1[int(np.flatnonzero(mask)[np.argmax(metal1_ratio[mask])])]
            note(f"  {name:<58} {figure:>10} {best[0]:7.3f} {best[4]:9.2f} {best[5]:9.2f} {best[6]:6.2f}  {best[2]}")

        seen = set()
        for name, master, x, y, mv in result["report"]["worst_cells"]:
            if (x, y) in seen or len(seen) == 5:
                continue
            seen.add((x, y))
            near_line(name, f"{mv:.2f} mV", x, y)
        ranked = sorted(((power.get(name, (0.0, 0.0))[0], name) for name in cells), reverse=True)[:5]
        for watts, name in ranked:
            rect = cells[name][1]
            near_line(name, f"{1e6 * POWER_SCALE * watts:.1f} uW", (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
        note("")

        # SRAMs
        note("  SRAM supply pins (worst Metal4 pin segment and worst Via4 array; mA drawn from the power file)")
        note(f"  {'SRAM':<40} {'mA':>7} {'pin':>7} {'via':>7}  worst")
        supply = result["report"]["supply"]
        for name in sorted(result["srams"]):
            entry = result["srams"][name]
            pin, via = entry["pin"], entry["via"]
            drawn = 1000 * POWER_SCALE * power.get(name, (math.nan, 0.0))[0] / supply
            worst = max([e for e in (pin, via) if e], key=lambda e: e[0], default=None)
            where = f"{worst[3].split(' ', 1)[1]} ({worst[4]:.1f}, {worst[5]:.1f}) {worst[1]}" if worst else "none"
            note(f"  {name:<40} {drawn:7.3f} {pin[0] if pin else math.nan:7.3f} "
                 f"{via[0] if via else math.nan:7.3f}  {where}")
        note("")

        # Pads
        total = sum(entry["current"] for entry in result["pads"].values())
        expected = result["report"]["solved_mw"] / result["report"]["supply"]
        note(f"  Supply pads ({1000 * total:.2f} mA leave the pads towards the core; the IR stage solved "
             f"{expected:.2f} mA of cell current)")
        note(f"  {'pad':<20} {'mA':>7} {'strap':>7} {'width':>7} {'joint':>7} {'cuts':>5}  worst")
        for name in sorted(result["pads"]):
            entry = result["pads"][name]
            strap, joint = entry["strap"], entry["joint"]
            worst = max([e for e in (strap, joint) if e], key=lambda e: e[0], default=None)
            joint_text = f"{joint[0]:7.4f} {joint[6]:5d}" if joint else f"{'none':>7} {'':>5}"
            note(f"  {name:<20} {1000 * entry['current']:7.3f} {strap[0] if strap else math.nan:7.4f} "
                 f"{strap[6] if strap else math.nan:7.2f} {joint_text}  "
                 + (f"{worst[1]} ({worst[4]:.1f}, {worst[5]:.1f})" if worst else "none"))
        if abs(1000 * total - expected) > 0.01 * expected:
            failures.append(f"{rail} pads give {1000 * total:.2f} mA against {expected:.2f} mA solved")
        note("")

        # Worst overall
        note("  Worst ten segments")
        for ratio, name, group, who, x, y, width, amps in segments[:10]:
            note(f"  {name:<10} {ratio:7.3f} {x:9.2f} {y:9.2f} {width:8.2f} {1000 * amps:9.4f}  "
                 f"{group} {who}".rstrip())
        note("  Worst ten via arrays")
        for ratio, name, group, who, x, y, count, per_cut, amps in arrays[:10]:
            note(f"  {name:<10} {ratio:7.3f} {x:9.2f} {y:9.2f} {count:8d} {1000 * per_cut:9.4f}  "
                 f"{group} {who}".rstrip())
        note("")

        over = [s for s in segments if s[0] > 1.0] + [a for a in arrays if a[0] > 1.0]
        for entry in sorted(over, key=lambda e: -e[0])[:5]:
            failures.append(f"{rail} {entry[1]} ratio {entry[0]:.3f} at ({entry[4]:.2f}, {entry[5]:.2f}), {entry[2]}")
        if len(over) > 5:
            failures.append(f"{rail} {len(over)} segments and arrays above 1 in all")
        top = max(segments[:1] + arrays[:1], key=lambda e: e[0])
        summary.append(f"{rail} worst {top[0]:.3f} on {top[1]} ({top[2]})")

    # Clock trunk estimate
    note(f"Clock trunk (estimate, not judged: C V f at {args.clock_mhz:g} MHz from the driver's switching power)")
    note(f"  {'net':<32} {'driver':<24} {'C pF':>6} {'mA':>7} {'narrowest':>18} {'ratio':>6}")
    supply = results[0]["report"]["supply"]
    nets = defaultdict(list)
    for net, driver, master, layer, width, length in trunk:
        nets[(net, driver, master)].append((layer, width, length))
    for (net, driver, master), pieces in sorted(nets.items()):
        switching = power.get(plain(driver), (0.0, None))[1]
        if switching is None:
            note(f"  {net:<32} {driver:<24} no power")
            continue
        capacitance = switching / (supply ** 2 * args.clock_mhz * 1e6)
        amps = capacitance * supply * args.clock_mhz * 1e6
        narrow = min(pieces, key=lambda p: limit.get(p[0], math.inf) * p[1])
        ratio = 1000 * amps / (limit[narrow[0]] * narrow[1])
        note(f"  {net:<32} {plain(driver):<24} {1e12 * capacitance:6.3f} {1000 * amps:7.4f} "
             f"{narrow[0] + ' ' + format(narrow[1], '.2f'):>18} {ratio:6.3f}")
    note("")

    if failures:
        return False, "; ".join(failures[:8]) + (f"; {len(failures) - 8} more" if len(failures) > 8 else "")
    judged = sum(len(r["segments"]) for r in results)
    arrays = sum(len(r["arrays"]) for r in results)
    return True, f"{'; '.join(summary)}, {judged} segments and {arrays} via arrays judged, limit 1.0"


if __name__ == "__main__":
    main()
