#!/usr/bin/env python3
# ------------------------------------------------------------------
# handoff_gds.py
# The hand-off GDS from the gds rule's, and its check: one top cell,
# the L outline, an empty notch and the fill
# ------------------------------------------------------------------
#
# The gds rule streams the final DEF with the layer properties that
# generate_klayout_tech.py writes, which also turn the DEF's placement
# blockages into shapes on a layer of no mask: one of them covers the
# whole notch. With --out, every layer that is neither in the layer
# properties' map nor drawn inside any cell is taken out of the top
# cell, and the rest is written unchanged. The check then reads the
# GDS and fails when it has another top cell than the design, when its
# outline (the DIEAREA layer) is not the final DEF's L, when a shape of
# any layer reaches into the notch, or when the fillers, decaps and taps
# are not those of the final layout.

import argparse
import os
import re
import sys

import klayout.db as kdb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from handoff_lef import l_shape, read_die  # noqa: E402

PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+|TAPCELL)_ASAP7_75t_")


def mapped_layers(lyt):
    """(layer, datatype) of every entry of the layer properties' DEF map."""
    with open(lyt) as stream:
        text = stream.read()
    return {(int(l), int(d)) for l, d in re.findall(r"'[^':]+ : (\d+)/(\d+)'", text)}


def outline_layer(lyt):
    with open(lyt) as stream:
        match = re.search(r"'DIEAREA : (\d+)/(\d+)'", stream.read())
    if not match:
        raise SystemExit(f"{lyt}: no DIEAREA layer in the map")
    return int(match.group(1)), int(match.group(2))


def fingerprint(layout):
    """Shapes of each cell on each layer, and instances of each cell."""
    found = {}
    for cell in layout.each_cell():
        found[(cell.name, "instances")] = cell.child_instances()
        for index in layout.layer_indexes():
            count = cell.shapes(index).size()
            if count:
                found[(cell.name, str(layout.get_info(index)))] = count
    return found


def strip(source, target, top_name, lyt):
    """Writes source less the top cell's shapes on layers of no mask; returns those layers."""
    layout = kdb.Layout()
    layout.read(source)
    top = layout.cell(top_name)
    if top is None:
        raise SystemExit(f"{source}: no cell {top_name}")
    mapped = mapped_layers(lyt)
    removed = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        in_cells = any(not cell.shapes(index).is_empty() for cell in layout.each_cell() if cell.cell_index() != top.cell_index())
        if key in mapped or in_cells or top.shapes(index).is_empty():
            continue
        removed.append((str(info), top.shapes(index).size()))
        top.shapes(index).clear()
    options = kdb.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(target, options)
    return removed, fingerprint(layout)


def check(path, def_file, top_name, counts_file, lyt, expected=None):
    die, _ = read_die(def_file)
    _, _, notch = l_shape(die)
    failures = []
    notes = []

    layout = kdb.Layout()
    layout.read(path)
    if expected is not None:
        written = fingerprint(layout)
        differ = sorted(key for key in set(written) | set(expected) if written.get(key) != expected.get(key))
        if differ:
            failures.append(f"the written GDS differs from the gds rule's beyond the layers taken out: {differ[:3]}")
        else:
            notes.append(f"written: every cell's shapes on every layer and its instances as in the gds rule's "
                         f"({len(written)} counts)")
    dbu = layout.dbu
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        failures.append(f"top cells {tops}, not [{top_name}]")
    top = layout.cell(top_name)
    if top is None:
        return [f"no cell {top_name}"], notes

    # Outline
    layer = outline_layer(lyt)
    index = layout.find_layer(*layer)
    wanted = kdb.Region(kdb.Polygon([kdb.Point(round(x / dbu), round(y / dbu)) for x, y in die]))
    if index is None:
        failures.append(f"no outline on {layer[0]}/{layer[1]}")
    else:
        outline = kdb.Region(top.begin_shapes_rec(index))
        if outline.count() == 1 and (outline ^ wanted).is_empty():
            vertices = next(outline.each()).num_points_hull()
            notes.append(f"outline: the DEF's L, {vertices} vertices, on {layer[0]}/{layer[1]}")
        else:
            failures.append(f"the outline on {layer[0]}/{layer[1]} is not the DEF's L")

    # Nothing in the notch, on any layer
    box = kdb.Box(round(notch[0] / dbu), round(notch[1] / dbu), round(notch[2] / dbu), round(notch[3] / dbu))
    notch_region = kdb.Region(box)
    layers = 0
    crowded = 0
    for index in layout.layer_indexes():
        found = kdb.Region(top.begin_shapes_rec_overlapping(index, box))
        inside = found & notch_region
        layers += 1
        if not inside.is_empty():
            crowded += 1
            bound = inside.bbox()
            failures.append(f"layer {layout.get_info(index)} has {inside.count()} shapes in the notch, within "
                            f"({bound.left * dbu:.3f}, {bound.bottom * dbu:.3f}) to "
                            f"({bound.right * dbu:.3f}, {bound.top * dbu:.3f})")
    if not crowded:
        notes.append(f"notch ({notch[0]:g}, {notch[1]:g}) to ({notch[2]:g}, {notch[3]:g}) um: "
                     f"no shape on any of {layers} layers")

    # Fill and the other physical-only cells
    placed = {}
    for inst in top.each_inst():
        match = PHYSICAL.match(inst.cell.name)
        if match:
            placed[match.group(1)] = placed.get(match.group(1), 0) + inst.size()
    counts = {}
    with open(counts_file) as stream:
        for line in stream:
            words = line.split()
            if words and words[0] in ("instances", "physical"):
                counts[words[0]] = int(words[1])
    total = sum(placed.values())
    if total != counts.get("physical"):
        failures.append(f"{total} filler, decap and tap instances, the final layout has {counts.get('physical')}")
    if not placed.get("FILLER") and not placed.get("FILLERxp5"):
        failures.append("no filler cell")
    notes.append("fill: " + ", ".join(f"{n} {k}" for k, n in sorted(placed.items()))
                 + f"; {total} in all, as in the final layout")
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    if empty:
        notes.append("empty cells (the kit has no GDS of them): " + ", ".join(empty))
    return failures, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="GDS of the gds rule")
    parser.add_argument("--out", help="hand-off GDS to write; without it, --gds is only checked")
    parser.add_argument("--lyt", required=True, help="klayout.lyt of the gds rule")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the die polygon")
    parser.add_argument("--top", default="warp_engine")
    parser.add_argument("--counts", required=True, help="netlist_counts.txt of handoff_abstract.tcl")
    args = parser.parse_args()

    path = args.gds
    if args.out:
        removed, expected = strip(args.gds, args.out + ".tmp", args.top, args.lyt)
        for name, count in removed:
            print(f"      taken out: {count} shapes on {name}, a layer of no mask (the DEF's placement blockages)")
        path = args.out + ".tmp"
    else:
        expected = None
    failures, notes = check(path, args.def_file, args.top, args.counts, args.lyt, expected)
    for note in notes:
        print(f"      {note}")
    for failure in failures[:40]:
        print(f"FAIL  {failure}")
    print(f"check_gds: {'FAIL' if failures else 'PASS'} ({len(failures)} failures) {path if not args.out else args.out}")
    if args.out and not failures:
        os.replace(path, args.out)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
