#!/usr/bin/env python3
# ------------------------------------------------------------------
# pin_table.py
# Outline, pin and supply tables from a placed DEF
# ------------------------------------------------------------------

import argparse
import re
import sys
import textwrap
from collections import defaultdict

EDGE_ORDER = ("south", "west", "north", "east")
BLOCKS     = ("outline", "pins", "supplies")


class DefError(Exception):
    pass


# ------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------

def points_of(text):
    return [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]


def read_header(handle):
    dbu, die = None, None
    for number, line in enumerate(handle, 1):
        text = line.strip()
        if text.startswith("UNITS DISTANCE MICRONS"):
            dbu = int(text.split()[3])
        elif text.startswith("DIEAREA"):
            die = points_of(text)
        elif re.match(r"^PINS\s+\d+\s*;$", text):
            if dbu is None or die is None:
                raise DefError("PINS comes before UNITS or DIEAREA")
            return dbu, die, int(text.split()[1]), number
    raise DefError("no PINS section")


def pin_statements(handle, first_line):
    words, start = [], first_line + 1
    for number, line in enumerate(handle, first_line + 1):
        text = line.strip()
        if text.startswith("END PINS"):
            if words:
                raise DefError(f"line {start}: statement without ';' before END PINS")
            return
        for word in text.split():
            if not words:
                start = number
            if word == ";":
                yield start, words
                words = []
            elif word.endswith(";"):
                words.append(word[:-1])
                yield start, words
                words = []
            else:
                words.append(word)
    raise DefError("no END PINS")


def expect_point(words, index, line):
    if words[index:index + 1] != ["("] or words[index + 3:index + 4] != [")"]:
        raise DefError(f"line {line}: expected ( x y ) at '{' '.join(words[index:index + 4])}'")
    return (int(words[index + 1]), int(words[index + 2])), index + 4


def parse_pin(words, line):
    if len(words) < 2 or words[0] != "-":
        raise DefError(f"line {line}: pin statement does not start with '- NAME'")
    pin = {"name": words[1], "direction": None, "use": "SIGNAL", "ports": []}
    port = None
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise DefError(f"line {line}: unparsed word '{words[index]}' in pin {pin['name']}")
        keyword = words[index + 1] if index + 1 < len(words) else ""
        index += 2
        if keyword == "SPECIAL":
            continue
        if keyword == "NET":
            index += 1
        elif keyword == "DIRECTION":
            pin["direction"] = words[index]
            index += 1
        elif keyword == "USE":
            pin["use"] = words[index]
            index += 1
        elif keyword in ("PORT", "LAYER", "PLACED", "FIXED", "COVER"):
            if keyword == "PORT" or port is None:
                port = {"shapes": [], "origin": None, "orient": None}
                pin["ports"].append(port)
            if keyword == "LAYER":
                layer = words[index]
                index += 1
                while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                low, index = expect_point(words, index, line)
                high, index = expect_point(words, index, line)
                port["shapes"].append((layer, low, high))
            elif keyword != "PORT":
                port["origin"], index = expect_point(words, index, line)
                port["orient"] = words[index]
                index += 1
        else:
            raise DefError(f"line {line}: pin {pin['name']} has '+ {keyword}', which is not handled")
    return pin


def read_def(path):
    with open(path) as handle:
        dbu, die, declared, pins_line = read_header(handle)
        pins = [parse_pin(words, line) for line, words in pin_statements(handle, pins_line)]
    if len(pins) != declared:
        raise DefError(f"PINS declares {declared} pins, {len(pins)} were read")
    return dbu, die, pins


# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

def l_shape(die):
    if len(die) != 6:
        raise DefError(f"DIEAREA has {len(die)} points, an L has 6")
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    box = (xs[0], ys[0], xs[-1], ys[-1])
    for index, (x, y) in enumerate(die):
        nx, ny = die[(index + 1) % 6]
        if x != nx and y != ny:
            raise DefError(f"DIEAREA edge from ({x}, {y}) to ({nx}, {ny}) is not rectilinear")
    inner = [(x, y) for x, y in die if x not in (box[0], box[2]) and y not in (box[1], box[3])]
    missing = [corner for corner in ((box[0], box[1]), (box[2], box[1]), (box[2], box[3]), (box[0], box[3]))
               if corner not in die]
    if len(inner) != 1 or len(missing) != 1:
        raise DefError("DIEAREA is not an L with one notch at a corner")
    (ix, iy), (cx, cy) = inner[0], missing[0]
    notch = (min(ix, cx), min(iy, cy), max(ix, cx), max(iy, cy))
    corner = ("north" if cy == box[3] else "south") + "-" + ("east" if cx == box[2] else "west")

    # Name each edge by the side of the box it lies on, or of the notch
    edges = []
    for index, (x, y) in enumerate(die):
        nx, ny = die[(index + 1) % 6]
        if y == ny:
            if y in (box[1], box[3]):
                name = "south" if y == box[1] else "north"
            else:
                name = "notch " + ("south" if y == notch[1] else "north")
        else:
            if x in (box[0], box[2]):
                name = "west" if x == box[0] else "east"
            else:
                name = "notch " + ("west" if x == notch[0] else "east")
        edges.append((name, (x, y), (nx, ny)))
    return {"box": box, "notch": notch, "corner": corner, "edges": edges}


def overlaps(rect, other):
    return rect[0] < other[2] and other[0] < rect[2] and rect[1] < other[3] and other[1] < rect[3]


def inside_l(rect, shape):
    box = shape["box"]
    within = box[0] <= rect[0] and rect[2] <= box[2] and box[1] <= rect[1] and rect[3] <= box[3]
    return within and not overlaps(rect, shape["notch"])


def edges_touched(rect, shape):
    names = []
    for name, (x, y), (nx, ny) in shape["edges"]:
        if y == ny:
            along = min(x, nx) <= rect[0] and rect[2] <= max(x, nx)
            if along and y in (rect[1], rect[3]):
                names.append(name)
        else:
            along = min(y, ny) <= rect[1] and rect[3] <= max(y, ny)
            if along and x in (rect[0], rect[2]):
                names.append(name)
    return names


# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

def placed_shapes(pin):
    shapes = []
    for port in pin["ports"]:
        if port["origin"] is None:
            raise DefError(f"pin {pin['name']} is not placed")
        if port["orient"] != "N":
            raise DefError(f"pin {pin['name']} has orientation {port['orient']}, only N is handled")
        ox, oy = port["origin"]
        for layer, (x1, y1), (x2, y2) in port["shapes"]:
            shapes.append((layer, (ox + min(x1, x2), oy + min(y1, y2), ox + max(x1, x2), oy + max(y1, y2))))
    if not shapes:
        raise DefError(f"pin {pin['name']} has no shape")
    return shapes


def signal_rows(pins, shape, dbu):
    problems, located = [], []
    for pin in pins:
        (layer, rect), *others = placed_shapes(pin)
        if pin["direction"] is None:
            problems.append(f"{pin['name']} has no direction")
            continue
        if others:
            problems.append(f"{pin['name']} has {len(others) + 1} shapes, one is expected")
            continue
        touched = edges_touched(rect, shape)
        if not inside_l(rect, shape):
            problems.append(f"{pin['name']} lies outside the L at {um_rect(rect, dbu)}")
        elif not touched:
            problems.append(f"{pin['name']} lies on no edge of the L at {um_rect(rect, dbu)}")
        elif any(name.startswith("notch") for name in touched):
            problems.append(f"{pin['name']} lies on the {touched[0]} edge at {um_rect(rect, dbu)}")
        else:
            edge = touched[0]
            along = (rect[0] + rect[2]) / 2 if edge in ("south", "north") else (rect[1] + rect[3]) / 2
            located.append({"name": pin["name"], "direction": pin["direction"], "edge": edge,
                            "layer": layer, "position": along / dbu,
                            "size": ((rect[2] - rect[0]) / dbu, (rect[3] - rect[1]) / dbu)})
    if problems:
        raise DefError("misplaced pins:\n  " + "\n  ".join(problems))

    # Bus bits in order, on one edge and layer, form one row
    buses = defaultdict(list)
    rows = []
    for pin in located:
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
        if match:
            buses[match.group(1)].append((int(match.group(2)), pin))
        else:
            rows.append(dict(pin, first=pin["position"], last=pin["position"]))
    for base, bits in buses.items():
        bits.sort(key=lambda bit: bit[0])
        run = [bits[0]]
        for bit in bits[1:] + [None]:
            if bit is not None and joins(run, bit):
                run.append(bit)
                continue
            low, high = run[0], run[-1]
            name = f"{base}[{high[0]}:{low[0]}]" if len(run) > 1 else f"{base}[{low[0]}]"
            rows.append(dict(low[1], name=name, first=low[1]["position"], last=high[1]["position"]))
            run = [bit]
    rows.sort(key=lambda row: (EDGE_ORDER.index(row["edge"]), min(row["first"], row["last"])))
    return rows, located


def joins(run, bit):
    index, pin = bit
    last_index, last = run[-1]
    if index != last_index + 1:
        return False
    if (pin["direction"], pin["edge"], pin["layer"]) != (last["direction"], last["edge"], last["layer"]):
        return False
    if len(run) == 1:
        return pin["position"] != last["position"]
    rising = run[1][1]["position"] > run[0][1]["position"]
    return (pin["position"] > last["position"]) == rising and pin["position"] != last["position"]


def supply_rows(pins, shape, dbu):
    groups = defaultdict(list)
    for pin in pins:
        for layer, rect in placed_shapes(pin):
            if not inside_l(rect, shape):
                raise DefError(f"supply pin {pin['name']} has a shape outside the L at {um_rect(rect, dbu)}")
            groups[(pin["name"], layer, rect[2] - rect[0], rect[1], rect[3])].append((rect[0] + rect[2]) / 2)
    rows = []
    for (name, layer, width, low, high), centres in sorted(groups.items(), key=lambda item: (item[0][0], min(item[1]))):
        centres.sort()
        pitches = {round(b - a) for a, b in zip(centres, centres[1:])}
        if len(pitches) > 1:
            raise DefError(f"supply pin {name} straps on {layer} are not evenly spaced")
        rows.append({"name": name, "layer": layer, "count": len(centres), "width": width / dbu,
                     "first": centres[0] / dbu, "last": centres[-1] / dbu,
                     "pitch": pitches.pop() / dbu if pitches else None,
                     "low": low / dbu, "high": high / dbu})
    return rows


# ------------------------------------------------------------------
# Text
# ------------------------------------------------------------------

def um(value):
    return f"{value:.3f}"


def um_point(x, y, dbu):
    return f"({um(x / dbu)}, {um(y / dbu)})"


def um_rect(rect, dbu):
    return f"{um_point(rect[0], rect[1], dbu)} to {um_point(rect[2], rect[3], dbu)}"


def um_size(rect, dbu):
    return f"{um((rect[2] - rect[0]) / dbu)} x {um((rect[3] - rect[1]) / dbu)}"


def prose(text):
    return textwrap.wrap(text, 76, break_on_hyphens=False) + [""]


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def outline_text(shape, dbu, source):
    box, notch = shape["box"], shape["notch"]
    lines = prose(f"The outline below is generated by ``scripts/pin_table.py`` from {source}. "
                  f"Coordinates are in um from the south-west corner of the die, and the "
                  f"vertices of the L are in the order of the DEF.")
    rows = [("Die bounding box", um_rect(box, dbu)), ("Die size", um_size(box, dbu))]
    rows += [(f"L vertex {index}", um_point(x, y, dbu)) for index, (_, (x, y), _) in enumerate(shape["edges"], 1)]
    rows += [(f"Notch, {shape['corner']} corner", um_rect(notch, dbu)), ("Notch size", um_size(notch, dbu))]
    return lines + table(("Item", "Coordinates (um)"), rows)


def pins_text(rows, located, source):
    sizes = sorted({(pin["layer"], pin["edge"], pin["size"]) for pin in located})
    size_text = ", ".join(f"{um(w)} x {um(h)} um on {layer} at the {edge} edge" for layer, edge, (w, h) in sizes)
    lines = prose(f"The signal pins below are generated by ``scripts/pin_table.py`` from {source}. "
                  f"Each position is that of the pin centre along its edge, in um from the south-west "
                  f"corner. A bus is given with the positions of its lowest and its highest bit. "
                  f"Pin shapes are {size_text}, each with one side on the die edge.")
    body = []
    for row in rows:
        axis = "x" if row["edge"] in ("south", "north") else "y"
        where = f"{axis} {um(row['first'])}"
        if row["last"] != row["first"]:
            where += f" to {um(row['last'])}"
        body.append((f"``{row['name']}``", row["direction"].lower(), row["edge"], row["layer"], where))
    return lines + table(("Pin", "Direction", "Edge", "Layer", "Position (um)"), body)


def supplies_text(rows, source):
    lines = prose(f"The supply pins below are generated by ``scripts/pin_table.py`` from {source}. "
                  f"Each row is a set of vertical straps of one width, given by their centres in x "
                  f"and their extent in y, in um.")
    body = []
    for row in rows:
        centres = f"{um(row['first'])} to {um(row['last'])}" if row["count"] > 1 else um(row["first"])
        pitch = um(row["pitch"]) if row["pitch"] else "-"
        body.append((row["name"], row["layer"], str(row["count"]), um(row["width"]), centres, pitch,
                     f"{um(row['low'])} to {um(row['high'])}"))
    return lines + table(("Net", "Layer", "Straps", "Width", "Centres, x", "Pitch", "Extent, y"), body)


def replace_blocks(path, blocks):
    with open(path) as handle:
        text = handle.read()
    for name, lines in blocks.items():
        begin, end = f".. pin_table.py {name} begin\n", f".. pin_table.py {name} end\n"
        if text.count(begin) != 1 or text.count(end) != 1 or text.index(begin) > text.index(end):
            raise DefError(f"{path} needs exactly one '{begin.strip()}' and one '{end.strip()}'")
        head, rest = text.split(begin)
        _, tail = rest.split(end)
        text = head + begin + "\n" + "\n".join(lines) + "\n\n" + end + tail
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description="Outline, pin and supply tables of a placed DEF.")
    parser.add_argument("def_path", help="placed or final DEF")
    parser.add_argument("--source", required=True,
                        help="how the text names the DEF, for example \"run R17's placed DEF\"")
    parser.add_argument("--into", help="replace the generated blocks of this .rst file instead of printing")
    args = parser.parse_args()

    try:
        dbu, die, pins = read_def(args.def_path)
        shape = l_shape(die)
        signals = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
        supplies = [pin for pin in pins if pin["use"] in ("POWER", "GROUND")]
        rows, located = signal_rows(signals, shape, dbu)
        if not supplies:
            raise DefError("no supply pin")
        blocks = {"outline": outline_text(shape, dbu, args.source),
                  "pins": pins_text(rows, located, args.source),
                  "supplies": supplies_text(supply_rows(supplies, shape, dbu), args.source)}
        if args.into:
            replace_blocks(args.into, blocks)
        else:
            for name in BLOCKS:
                print(f".. pin_table.py {name} begin\n")
                print("\n".join(blocks[name]) + "\n")
                print(f".. pin_table.py {name} end\n")
    except (DefError, OSError, ValueError, IndexError) as error:
        print(f"pin_table.py: {error}", file=sys.stderr)
        return 1
    print(f"pin_table.py: {len(signals)} signal pins in {len(rows)} rows, {len(supplies)} supply pins",
          file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
