#!/usr/bin/env python3
# ------------------------------------------------------------------
# handoff_liberty.py
# Run-time copies of the kit's Liberty files for the hand-off sessions
# ------------------------------------------------------------------
#
# --scale F: every cell_rise and cell_fall table scaled by F, and the
# library renamed with --suffix. write_timing_model moves every
# set_timing_derate aside while it builds the model, so a model written
# with the func_aged constraints equals the one written with func. The
# aging derate (4% on late cell delays: 1.092 / 1.05 on cells, 1.144 /
# 1.10 on the SRAMs) goes into copies that serve max analysis only.
# Transition tables and timing checks stay as they are, as the derate
# leaves them.
#
# --model FILE --pg NAME=TYPE ...: a timing model of write_timing_model
# with its supply ports, which it writes as plain input pins, turned into
# pg_pin groups of the given pg_type, and a voltage_map for each (the
# model's nominal voltage for power, 0 for ground). It is rewritten in
# place.
#
# --free-clock-gates: the 'when' of the open gate, (ENA) + (!ENA * SE),
# dropped from the CLK to GCLK arc of the ICG cells. OpenSTA passes no edge through an ICG whose SE is held
# at 1, which leaves the registers behind the clock gates untimed in
# shift; sign-off reads the same change in its own copies of the SEQ
# libraries.

import argparse
import gzip
import os
import re
import sys

TABLE_START = re.compile(r"^\s*(cell_rise|cell_fall)\s*\(")
LIBRARY     = re.compile(r"^(\s*library\s*\(\s*)([^)\s]+)(\s*\))")
CELL        = re.compile(r"^\s*cell\s*\(\s*\"?([^\")\s]+)")
PIN         = re.compile(r"^\s*pin\s*\(\s*\"?([^\")\s]+)")
# The condition of the gate's open state, on its CLK to GCLK fall arc
OPEN_WHEN   = re.compile(r'^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;')
GROUP       = re.compile(r"^\s*(\w+)\s*\([^)]*\)\s*\{")
NUMBER      = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def scale_line(line, factor):
    """Scales the numbers between the quotes of one values line."""
    def scale_quoted(match):
        return '"' + NUMBER.sub(lambda n: "%.6g" % (float(n.group(0)) * factor), match.group(1)) + '"'
    return re.sub(r'"([^"]*)"', scale_quoted, line)


def copy(source, target, factor, suffix, free_gates):
    opener = gzip.open if source.endswith(".gz") else open
    tables = dropped = 0
    renamed = suffix == ""
    depth = None
    in_values = False
    cell = pin = group = None
    with opener(source, "rt") as inp, open(target, "w") as out:
        for line in inp:
            if not renamed:
                if LIBRARY.match(line):
                    line = LIBRARY.sub(lambda m: m.group(1) + m.group(2) + suffix + m.group(3), line, count=1)
                    renamed = True
            match = CELL.match(line)
            if match:
                cell, pin = match.group(1), None
            match = PIN.match(line)
            if match:
                pin = match.group(1)
            match = GROUP.match(line)
            if match:
                group = match.group(1)
            if free_gates and cell and cell.startswith("ICG") and pin == "GCLK" and group == "timing" \
                    and OPEN_WHEN.match(line):
                out.write(line[:len(line) - len(line.lstrip())] + "\n")
                dropped += 1
                continue
            if factor != 1.0:
                if depth is None:
                    if TABLE_START.match(line):
                        depth = line.count("{") - line.count("}")
                        tables += 1
                else:
                    if re.match(r"^\s*values\s*\(", line):
                        in_values = True
                    if in_values:
                        line = scale_line(line, factor)
                        if ")" in line.split('"')[-1]:
                            in_values = False
                    depth += line.count("{") - line.count("}")
                    if depth <= 0:
                        depth = None
                        in_values = False
            out.write(line)
    if not renamed:
        raise SystemExit(f"{source}: no library statement")
    if factor != 1.0 and not tables:
        raise SystemExit(f"{source}: no cell_rise or cell_fall table")
    return tables, dropped


def supply_pins(path, supplies):
    """Turns the model's plain supply pins into pg_pin groups."""
    with open(path) as stream:
        text = stream.read()
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)\s*;", text)
    if not voltage:
        raise SystemExit(f"{path}: no nom_voltage")
    maps = ""
    for name, pg_type in supplies:
        pattern = re.compile(r'( *)pin\("' + re.escape(name) + r'"\) \{\n\s*direction : \w+;\n'
                             r'\s*capacitance : [\d.]+;\n\s*\}\n')
        match = pattern.search(text)
        if not match:
            raise SystemExit(f"{path}: no plain pin {name} to turn into a pg_pin")
        indent = match.group(1)
        group = (f'{indent}pg_pin("{name}") {{\n{indent}  pg_type : {pg_type};\n'
                 f'{indent}  voltage_name : {name};\n{indent}}}\n')
        text = text[:match.start()] + group + text[match.end():]
        level = voltage.group(1) if pg_type.endswith("power") else "0"
        maps += f"  voltage_map({name}, {level});\n"
    text = text.replace(voltage.group(0), voltage.group(0) + "\n" + maps.rstrip("\n"), 1)
    with open(path, "w") as stream:
        stream.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", help="timing model whose supply pins become pg_pin groups, in place")
    parser.add_argument("--pg", action="append", default=[], metavar="NAME=TYPE",
                        help="a supply port of the model and its pg_type")
    parser.add_argument("--scale", type=float, default=1.0, help="factor on every cell delay table")
    parser.add_argument("--suffix", default="", help="added to each library's name")
    parser.add_argument("--free-clock-gates", action="store_true",
                        help="drop the 'when' of the ICG cells' CLK to GCLK arcs")
    parser.add_argument("--out", help="folder of the copies")
    parser.add_argument("libs", nargs="*")
    args = parser.parse_args()

    if args.model:
        supplies = [tuple(item.split("=", 1)) for item in args.pg]
        if not supplies:
            raise SystemExit("--model needs --pg NAME=TYPE")
        supply_pins(args.model, supplies)
        print(f"{args.model}: " + ", ".join(f"{n} is a pg_pin of {t}" for n, t in supplies))
        return 0
    if not args.out or not args.libs:
        raise SystemExit("copies need --out and the libraries")

    os.makedirs(args.out, exist_ok=True)
    dropped_all = 0
    for lib in args.libs:
        name = os.path.basename(lib)
        if name.endswith(".gz"):
            name = name[:-3]
        target = os.path.join(args.out, name)
        tables, dropped = copy(lib, target + ".tmp", args.scale, args.suffix, args.free_clock_gates)
        os.replace(target + ".tmp", target)
        dropped_all += dropped
        print(f"{name}: {tables} delay tables scaled by {args.scale:g}, {dropped} clock gate conditions dropped")
    if args.free_clock_gates and not dropped_all:
        raise SystemExit("no condition of an ICG cell's GCLK arcs found")
    return 0


if __name__ == "__main__":
    sys.exit(main())
