#!/usr/bin/env python3
# ------------------------------------------------------------------
# handoff_check_lef.py
# The abstract of the L-shaped block against its die
# ------------------------------------------------------------------
#
# Fails when the OVERLAP outline is missing or is not the die's L, when
# an obstruction or a pin covers the notch, when a signal pin lies
# outside the L, on a notch edge or on another edge or layer than the
# floorplan's, when M1 to M7 are not obstructed over the L, when an
# obstruction covers a pin of its layer, or when VDD or VSS lacks its
# M8 and M9 straps.

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from handoff_lef import l_shape, read_die, subtract  # noqa: E402

OBS_REQUIRED = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]
EPS = 0.0005


def parse_lef(path):
    """Macros with their class, size, pins and obstructions, statement by line."""
    macros = {}
    macro = None
    pin = None
    in_obs = False
    in_port = False
    layer = None
    with open(path) as stream:
        lines = [line.split("#", 1)[0].replace(";", " ; ").split() for line in stream]
    index = 0
    while index < len(lines):
        words = lines[index]
        index += 1
        if not words:
            continue
        key = words[0]
        if key in ("RECT", "POLYGON"):
            # A shape may run over several lines up to its ';'
            while ";" not in words and index < len(lines):
                words = words + lines[index]
                index += 1
            values = words[1:words.index(";")]
            if values and values[0] == "MASK":
                values = values[2:]
            shape = (key, tuple(float(v) for v in values))
            target = pin["shapes"] if pin is not None else macro["obs"] if (macro and in_obs) else None
            if target is not None:
                target.setdefault(layer, []).append(shape)
            continue
        if key == "MACRO":
            macro = {"name": words[1], "pins": {}, "obs": {}, "class": None, "size": None}
            macros[words[1]] = macro
        elif macro is None:
            continue
        elif key == "END":
            if len(words) > 1 and words[1] != ";":
                if pin is not None and words[1] == pin["name"]:
                    pin = None
                elif words[1] == macro["name"]:
                    macro = None
            elif in_port:
                in_port = False
            elif in_obs:
                in_obs = False
            layer = None
        elif key == "CLASS":
            macro["class"] = words[1]
        elif key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"name": words[1], "use": "SIGNAL", "direction": None, "shapes": {}}
            macro["pins"][words[1]] = pin
        elif key == "USE" and pin is not None:
            pin["use"] = words[1]
        elif key == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif key == "PORT":
            in_port = True
        elif key == "OBS":
            in_obs = True
        elif key == "LAYER":
            layer = words[1]
    return macros


def rects_of(shape):
    """A RECT, or a rectilinear POLYGON as disjoint rectangles."""
    kind, values = shape
    if kind == "RECT":
        x0, y0, x1, y1 = values
        return [(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))]
    points = list(zip(values[0::2], values[1::2]))
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    inside = []
    for j in range(len(ys) - 1):
        for i in range(len(xs) - 1):
            cx, cy = (xs[i] + xs[i + 1]) / 2, (ys[j] + ys[j + 1]) / 2
            if point_in_polygon(cx, cy, points):
                inside.append((xs[i], ys[j], xs[i + 1], ys[j + 1]))
    return subtract(inside, []) if inside else []


def point_in_polygon(x, y, points):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if (y0 > y) != (y1 > y):
            if x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
                crossings += 1
    return crossings % 2 == 1


def overlap_area(a, b):
    w = min(a[2], b[2]) - max(a[0], b[0])
    h = min(a[3], b[3]) - max(a[1], b[1])
    return w * h if w > EPS and h > EPS else 0.0


def inside(rect, areas):
    """Whether rect lies within the union of the areas."""
    return not subtract([rect], areas)


def area(rects):
    return sum((r[2] - r[0]) * (r[3] - r[1]) for r in rects)


def same_polygon(points, die):
    def normal(pts):
        pts = [(round(x, 3), round(y, 3)) for x, y in pts]
        return set(pts)
    return normal(points) == normal(die) and len(points) == len(die)


def edge_of(rect, bbox, notch):
    """The die edge that a pin shape touches: south, west, north, east, notch, or None."""
    x0, y0, x1, y1 = rect
    touches = []
    if abs(y0 - bbox[1]) < EPS:
        touches.append("south")
    if abs(x0 - bbox[0]) < EPS:
        touches.append("west")
    # The two notch edges lie inside the bounding box
    nx0, ny0, nx1, ny1 = notch
    vertical_notch_x = nx0 if abs(nx1 - bbox[2]) < EPS else nx1
    horizontal_notch_y = ny0 if abs(ny1 - bbox[3]) < EPS else ny1
    if abs(x1 - vertical_notch_x) < EPS and y1 > ny0 + EPS and y0 < ny1 - EPS:
        touches.append("notch")
    if abs(y1 - horizontal_notch_y) < EPS and x1 > nx0 + EPS and x0 < nx1 - EPS:
        touches.append("notch")
    if abs(x0 - vertical_notch_x) < EPS and y1 > ny0 + EPS and y0 < ny1 - EPS:
        touches.append("notch")
    if abs(y0 - horizontal_notch_y) < EPS and x1 > nx0 + EPS and x0 < nx1 - EPS:
        touches.append("notch")
    if abs(y1 - bbox[3]) < EPS:
        touches.append("north")
    if abs(x1 - bbox[2]) < EPS:
        touches.append("east")
    return touches


def read_pin_layers(settings):
    layers = {}
    with open(settings) as stream:
        for line in stream:
            match = re.match(r"^\s*set\s+pin_(south|west|north|east)_layer\s+(\S+)", line)
            if match:
                layers[match.group(1)] = match.group(2)
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the die polygon")
    parser.add_argument("--settings", required=True, help="flow/settings.tcl, for the pin layers of each edge")
    parser.add_argument("--macro", default="warp_engine")
    parser.add_argument("--ports", help="signal ports of the database, whose names the pins must match")
    args = parser.parse_args()

    die, _ = read_die(args.def_file)
    bbox, l_rects, notch = l_shape(die)
    edge_layers = read_pin_layers(args.settings)
    failures = []
    notes = []

    def fail(message):
        failures.append(message)

    macros = parse_lef(args.lef)
    macro = macros.get(args.macro)
    if macro is None:
        print(f"FAIL  no MACRO {args.macro} in {args.lef}")
        print("check_lef: FAIL")
        return 1

    if macro["class"] != "BLOCK":
        fail(f"CLASS is {macro['class']}, not BLOCK")
    size = (bbox[2] - bbox[0], bbox[3] - bbox[1])
    if macro["size"] is None or any(abs(a - b) > EPS for a, b in zip(macro["size"], size)):
        fail(f"SIZE {macro['size']} is not the die's bounding box {size}")

    # The outline
    overlap = macro["obs"].get("OVERLAP", [])
    polygons = [values for kind, values in overlap if kind == "POLYGON"]
    if not polygons:
        fail("no OVERLAP polygon: the outline of the L is missing")
    elif not any(same_polygon(list(zip(p[0::2], p[1::2])), die) for p in polygons):
        fail("the OVERLAP polygon is not the die's L")

    # Obstructions
    for layer, shapes in macro["obs"].items():
        for shape in shapes:
            for rect in rects_of(shape):
                if overlap_area(rect, notch) > 0:
                    fail(f"an obstruction on {layer} covers the notch: {shape[0]} {' '.join(map(str, shape[1]))}")
                    break
                if not inside(rect, l_rects):
                    fail(f"an obstruction on {layer} leaves the L: {rect}")
                    break
    l_area = area(l_rects)
    for layer in OBS_REQUIRED:
        covered = area([r for shape in macro["obs"].get(layer, []) for r in rects_of(shape)])
        if covered < 0.99 * l_area:
            fail(f"{layer} is obstructed over {covered:.0f} of the L's {l_area:.0f} um2")
        else:
            notes.append(f"{layer} obstructed over {100 * covered / l_area:.2f}% of the L")

    # Pins
    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    if not signals:
        fail("no signal pin")
    edges = {}
    for name, pin in sorted(signals.items()):
        if not pin["shapes"]:
            fail(f"pin {name} has no shape")
        for layer, shapes in pin["shapes"].items():
            for shape in shapes:
                for rect in rects_of(shape):
                    if overlap_area(rect, notch) > 0:
                        fail(f"pin {name} on {layer} lies in the notch")
                        continue
                    if not inside(rect, l_rects):
                        fail(f"pin {name} on {layer} lies outside the L: {rect}")
                        continue
                    touches = edge_of(rect, bbox, notch)
                    if "notch" in touches:
                        fail(f"pin {name} on {layer} lies on a notch edge")
                        continue
                    outer = [edge for edge in touches if edge in edge_layers]
                    if not outer:
                        fail(f"pin {name} on {layer} is on no edge of the floorplan's pins ({', '.join(touches) or 'inside'})")
                        continue
                    edge = outer[0]
                    if edge_layers[edge] != layer:
                        fail(f"pin {name} on the {edge} edge is on {layer}, not {edge_layers[edge]}")
                        continue
                    edges[edge] = edges.get(edge, 0) + 1
                    for obs in macro["obs"].get(layer, []):
                        if any(overlap_area(rect, r) > 0 for r in rects_of(obs)):
                            fail(f"an obstruction on {layer} covers pin {name}")
                            break
    if args.ports:
        wanted = set()
        with open(args.ports) as stream:
            for line in stream:
                wanted.add(line.replace("{", "").replace("}", "").split()[0])
        if wanted != set(signals):
            missing = sorted(wanted - set(signals))[:5]
            extra = sorted(set(signals) - wanted)[:5]
            fail(f"the pins differ from the database's ports: missing {missing}, extra {extra}")

    # Supplies
    for use, net in (("POWER", "VDD"), ("GROUND", "VSS")):
        pins = [pin for pin in macro["pins"].values() if pin["use"] == use]
        if not pins:
            fail(f"no {use} pin ({net})")
            continue
        for pin in pins:
            for layer in SUPPLY_LAYERS:
                if not pin["shapes"].get(layer):
                    fail(f"{pin['name']} has no shape on {layer}")
            for layer, shapes in pin["shapes"].items():
                for shape in shapes:
                    for rect in rects_of(shape):
                        if overlap_area(rect, notch) > 0 or not inside(rect, l_rects):
                            fail(f"{pin['name']} on {layer} leaves the L: {rect}")
            notes.append(f"{pin['name']}: " + ", ".join(f"{len(s)} shapes on {layer}"
                                                        for layer, s in sorted(pin["shapes"].items())))

    notes.append(f"{len(signals)} signal pins: " + ", ".join(f"{n} on the {e} edge" for e, n in sorted(edges.items())))
    for note in notes:
        print(f"      {note}")
    for message in failures[:40]:
        print(f"FAIL  {message}")
    if len(failures) > 40:
        print(f"FAIL  ... and {len(failures) - 40} more")
    print(f"check_lef: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
