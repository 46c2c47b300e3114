#!/usr/bin/env python3
# ------------------------------------------------------------------
# handoff_lef.py
# Abstract of the L-shaped block from write_abstract_lef's output
# ------------------------------------------------------------------
#
# write_abstract_lef gives the signal pins as they are, but its
# obstructions follow the routing blockages of the floorplan, which
# close the notch on every layer, and its supply pins are the M9 straps
# alone. This script keeps the signal pins and writes the rest anew:
#
#   - SIZE is the bounding box of the die;
#   - VDD and VSS are pins on their M9 and M8 straps;
#   - every routing layer from M1 to M9 is obstructed over the L, with
#     each pin shape of that layer cut out by the layer's spacing, and
#     nothing over the notch;
#   - the L itself is an OVERLAP obstruction. It comes last, since the
#     kit's technology LEF has its OVERLAP layer commented out, and
#     OpenROAD then drops the obstructions that follow an unknown layer.

import argparse
import bisect
import re
import sys

OBS_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

def read_die(def_file):
    """The die polygon in microns and the DEF's database units."""
    units = None
    with open(def_file) as stream:
        for line in stream:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = int(match.group(1))
            if line.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if units is None:
                    raise SystemExit(f"{def_file}: DIEAREA before UNITS")
                return [(x / units, y / units) for x, y in points], units
            if line.startswith("COMPONENTS"):
                break
    raise SystemExit(f"{def_file}: no DIEAREA")


def l_shape(points):
    """Bounding box, the L as two rectangles and the notch, from the die polygon."""
    if len(points) != 6:
        raise SystemExit(f"the die has {len(points)} vertices, not the six of an L")
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(xs) != 3 or len(ys) != 3:
        raise SystemExit("the die is not an L")
    x0, xm, x1 = xs
    y0, ym, y1 = ys
    corners = set(points)
    # The missing corner of the bounding box is the notch's
    missing = [c for c in [(x0, y0), (x0, y1), (x1, y0), (x1, y1)] if c not in corners]
    if len(missing) != 1:
        raise SystemExit("the die is not an L")
    mx, my = missing[0]
    notch = (xm if mx == x1 else x0, ym if my == y1 else y0, x1 if mx == x1 else xm, y1 if my == y1 else ym)
    bbox = (x0, y0, x1, y1)
    # The L as the bounding box less the notch, in two rectangles
    return bbox, subtract([bbox], [notch]), notch


def read_tech_spacing(tech_lef):
    """Least spacing of each routing layer."""
    spacing = {}
    layer = None
    table = False
    with open(tech_lef) as stream:
        for line in stream:
            match = re.match(r"^LAYER\s+(\S+)", line)
            if match:
                layer, table = match.group(1), False
                continue
            if layer is None or layer in spacing:
                continue
            if re.match(r"^END\s+" + re.escape(layer), line):
                layer = None
                continue
            match = re.match(r"^\s*SPACING\s+([\d.]+)\s*;", line)
            if match:
                spacing[layer] = float(match.group(1))
                continue
            if "SPACINGTABLE" in line:
                table = True
                continue
            if table:
                match = re.match(r"^\s*WIDTH\s+[\d.]+\s+([\d.]+)", line)
                if match:
                    spacing[layer] = float(match.group(1))
    missing = [name for name in OBS_LAYERS if name not in spacing]
    if missing:
        raise SystemExit(f"{tech_lef}: no spacing for {' '.join(missing)}")
    return spacing


def read_raw(raw_lef):
    """Header lines, the macro's name, and the signal pins verbatim."""
    with open(raw_lef) as stream:
        lines = stream.readlines()
    macro = None
    pins = []
    header = []
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r"^MACRO\s+(\S+)", line)
        if match:
            macro = match.group(1)
        elif macro is None:
            header.append(line)
        match = re.match(r"^\s*PIN\s+(\S+)", line)
        if match:
            name = match.group(1)
            end = index
            while not re.match(r"^\s*END\s+" + re.escape(name) + r"\s*$", lines[end]):
                end += 1
            block = lines[index:end + 1]
            text = "".join(block)
            use = re.search(r"USE\s+(\w+)", text)
            pins.append((name, use.group(1) if use else "SIGNAL", block))
            index = end
        index += 1
    if macro is None:
        raise SystemExit(f"{raw_lef}: no MACRO")
    return header, macro, pins


def pin_rects(block):
    """{layer: [rect]} of one PIN block."""
    shapes = {}
    layer = None
    for line in block:
        match = re.match(r"^\s*LAYER\s+(\S+)", line)
        if match:
            layer = match.group(1)
        match = re.match(r"^\s*RECT\s+(?:MASK\s+\d+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", line)
        if match:
            shapes.setdefault(layer, []).append(tuple(float(v) for v in match.groups()))
    return shapes


# ------------------------------------------------------------------
# Rectilinear geometry on a grid of the rectangles' own coordinates
# ------------------------------------------------------------------

def subtract(areas, holes):
    """The union of areas less the union of holes, as disjoint rectangles."""
    key = lambda v: round(v * 1000)
    xs = sorted({key(v) for r in areas + holes for v in (r[0], r[2])})
    ys = sorted({key(v) for r in areas + holes for v in (r[1], r[3])})
    filled = [[False] * (len(xs) - 1) for _ in range(len(ys) - 1)]

    def mark(rect, value):
        i0 = bisect.bisect_left(xs, key(rect[0]))
        i1 = bisect.bisect_left(xs, key(rect[2]))
        j0 = bisect.bisect_left(ys, key(rect[1]))
        j1 = bisect.bisect_left(ys, key(rect[3]))
        for j in range(j0, j1):
            row = filled[j]
            for i in range(i0, i1):
                row[i] = value

    for rect in areas:
        mark(rect, True)
    for rect in holes:
        mark(rect, False)

    # Runs along each row, then runs of equal extent merged upwards
    result = []
    open_rects = {}
    for j in range(len(ys) - 1):
        runs = []
        i = 0
        while i < len(xs) - 1:
            if filled[j][i]:
                start = i
                while i < len(xs) - 1 and filled[j][i]:
                    i += 1
                runs.append((xs[start], xs[i]))
            else:
                i += 1
        still = {}
        for run in runs:
            if run in open_rects:
                still[run] = open_rects.pop(run)
            else:
                still[run] = ys[j]
        for (x0, x1), y0 in open_rects.items():
            result.append((x0, y0, x1, ys[j]))
        open_rects = still
    for (x0, x1), y0 in open_rects.items():
        result.append((x0, y0, x1, ys[-1]))
    return sorted((x0 / 1000, y0 / 1000, x1 / 1000, y1 / 1000) for x0, y0, x1, y1 in result)


def bloat(rect, amount, clip):
    return (max(rect[0] - amount, clip[0]), max(rect[1] - amount, clip[1]),
            min(rect[2] + amount, clip[2]), min(rect[3] + amount, clip[3]))


def fmt(value):
    text = f"{value:.3f}".rstrip("0").rstrip(".")
    return text if text not in ("-0", "") else "0"


def rect_line(rect, indent):
    return indent + "RECT " + " ".join(fmt(v) for v in rect) + " ;\n"


# ------------------------------------------------------------------
# Output
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--raw", required=True, help="write_abstract_lef's output")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the die polygon")
    parser.add_argument("--tech", required=True, help="technology LEF, for the layers' spacing")
    parser.add_argument("--ports", required=True, help="signal ports of the database (handoff_abstract.tcl)")
    parser.add_argument("--supply", required=True, help="M8 and M9 supply straps (handoff_abstract.tcl)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, _ = read_die(args.def_file)
    bbox, l_rects, notch = l_shape(die)
    spacing = read_tech_spacing(args.tech)
    header, macro, raw_pins = read_raw(args.raw)

    # The raw abstract's signal pins must be the database's ports
    database = {}
    with open(args.ports) as stream:
        for line in stream:
            fields = line.replace("{", "").replace("}", "").split()
            name, _, layer = fields[:3]
            database.setdefault(name, []).append((layer, tuple(float(v) for v in fields[3:7])))
    signals = [(name, block) for name, use, block in raw_pins if use not in ("POWER", "GROUND")]
    raw_names = {name for name, _ in signals}
    if raw_names != set(database):
        only_raw = sorted(raw_names - set(database))[:5]
        only_db = sorted(set(database) - raw_names)[:5]
        raise SystemExit(f"the raw abstract's pins differ from the database's ports: {only_raw} {only_db}")
    holes = {}
    for name, block in signals:
        shapes = pin_rects(block)
        listed = sorted((layer, tuple(round(v, 3) for v in rect)) for layer, rects in shapes.items() for rect in rects)
        wanted = sorted((layer, tuple(round(v, 3) for v in rect)) for layer, rect in database[name])
        if listed != wanted:
            raise SystemExit(f"pin {name}: the raw abstract has {listed}, the database {wanted}")
        for layer, rects in shapes.items():
            holes.setdefault(layer, []).extend(rects)

    supply = {}
    with open(args.supply) as stream:
        for line in stream:
            net, use, layer, *values = line.split()
            supply.setdefault((net, use), {}).setdefault(layer, []).append(tuple(float(v) for v in values))
            holes.setdefault(layer, []).append(tuple(float(v) for v in values))
    for (net, _), layers in supply.items():
        for layer in ("M9", "M8"):
            if layer not in layers:
                raise SystemExit(f"{net} has no strap on {layer}")

    out = []
    out.append("# Abstract of warp_engine: signal pins from write_abstract_lef; supply pins,\n")
    out.append("# obstructions and the OVERLAP outline by scripts/handoff_lef.py.\n")
    out.append("# The notch (x %s to %s, y %s to %s um) holds no pin and no obstruction.\n"
               % tuple(fmt(v) for v in (notch[0], notch[2], notch[1], notch[3])))
    out.append("# The OVERLAP layer is commented out in the kit's technology LEF: define it\n")
    out.append("# (LAYER OVERLAP TYPE OVERLAP ; END OVERLAP) to read the outline.\n")
    out.extend(line for line in header if not line.startswith("#"))
    out.append(f"MACRO {macro}\n")
    out.append("  CLASS BLOCK ;\n")
    out.append(f"  FOREIGN {macro} 0 0 ;\n")
    out.append("  ORIGIN 0 0 ;\n")
    out.append(f"  SIZE {fmt(bbox[2] - bbox[0])} BY {fmt(bbox[3] - bbox[1])} ;\n")
    for _, block in signals:
        out.extend(block)
    for (net, use), layers in sorted(supply.items()):
        out.append(f"  PIN {net}\n")
        out.append("    DIRECTION INOUT ;\n")
        out.append(f"    USE {use} ;\n")
        out.append("    PORT\n")
        for layer in ("M9", "M8"):
            out.append(f"      LAYER {layer} ;\n")
            for rect in sorted(layers[layer]):
                out.append(rect_line(rect, "        "))
        out.append("    END\n")
        out.append(f"  END {net}\n")
    out.append("  OBS\n")
    for layer in OBS_LAYERS:
        cut = [bloat(rect, spacing[layer], bbox) for rect in holes.get(layer, [])]
        rects = subtract(l_rects, cut)
        out.append(f"    LAYER {layer} ;\n")
        for rect in rects:
            out.append(rect_line(rect, "      "))
    out.append("    LAYER OVERLAP ;\n")
    out.append("      POLYGON " + " ".join(f"{fmt(x)} {fmt(y)}" for x, y in die) + " ;\n")
    out.append("  END\n")
    out.append(f"END {macro}\n\n")
    out.append("END LIBRARY\n")
    with open(args.out, "w") as stream:
        stream.writelines(out)
    print(f"{args.out}: {len(signals)} signal pins, {len(supply)} supply pins, "
          f"obstructions on {OBS_LAYERS[0]} to {OBS_LAYERS[-1]} and the OVERLAP outline")
    return 0


if __name__ == "__main__":
    sys.exit(main())
