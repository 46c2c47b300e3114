#!/usr/bin/env python3
# ------------------------------------------------------------------
# coverage.py
# Line and branch coverage of the RTL over the bench runs
# ------------------------------------------------------------------

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

LINE_TARGET   = 90.0
BRANCH_TARGET = 90.0
RUN_SECONDS   = 300
BUILD_SECONDS = 1200

# Kit model of the texel bank, with the write that fakeram ORs into the old word
BANK_MODEL   = "platforms/asap7/verilog/fakeram7_256x32.v"
BANK_OR      = "(wd_in) | (mem[addr_in])"
BUFFER_MODEL = "tb/macros/fakeram7_64x256.v"

# The clock gate is modelled with a latch that opens while CLK is low
GATE_MODEL = """\
module ICGx4_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic open_latch;
  always_latch if (!CLK) open_latch = ENA | SE;
  assign GCLK = CLK & open_latch;
endmodule
"""

# ------------------------------------------------------------------
# Exclusions
# ------------------------------------------------------------------

# Each entry gives the module, a part of the text, where that text is looked for (the point's
# own line, or the first line of the statements it counts), the kinds of point and the
# reason. An entry must match at least one point.
EXCLUSIONS = [
    ("*", "return ", "statement", ("case", "if", "elsif", "else"),
     "Verilator places the count of an arm whose statement is a return after the return"),
    ("footprint_unit", "if (size == 1)", "line", ("if",),
     "every call reduces a constant row count that never leaves one row"),
    ("footprint_unit", "tail[2*digits2-2] = last2", "statement", ("if",),
     "no call has a second product with another digit count than the first"),
    ("axi_wr_manager", "default: begin", "line", ("case",), "no transition leads to an unused row state code"),
    ("fill_unit", "default: begin", "line", ("case",), "no transition leads to an unused issue state code"),
    ("tile_walker", "default: plan_state <= PLAN_IDLE", "line", ("case",),
     "no transition leads to an unused plan state code"),
    ("warp_engine", "clamp_sum[32] ?", "line", ("cond_then",),
     "CLAMP_COUNT saturates only after 2^32 clamped probes in one frame"),
]


class CoverageError(Exception):
    pass


def fail(message):
    raise CoverageError(message)


# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

def read_design(path):
    if not path.is_file():
        fail(f"missing {path}")
    design = json.loads(path.read_text())
    bench = design.get("bench") or fail("design.json has no bench")
    for name in design["files"] + bench["files"]:
        if not (ROOT / name).is_file():
            fail(f"missing {name}")
    if not design.get("clocks"):
        fail("design.json has no clock")
    return design


def write_models(out_dir, design):
    flow_home = os.environ.get("FLOW_HOME") or fail("FLOW_HOME is not set")
    known = {"fakeram7_256x32", "fakeram7_64x256"}
    unknown = set(design.get("macros") or []) - known
    if unknown:
        fail(f"no model for macro {', '.join(sorted(unknown))}")

    bank_path = Path(flow_home) / BANK_MODEL
    if not bank_path.is_file():
        fail(f"missing {bank_path}")
    bank = bank_path.read_text()
    if bank.count(BANK_OR) != 1:
        fail(f"{bank_path} no longer ORs writes as expected")
    bank = bank.replace(BANK_OR, "wd_in")
    bank = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", bank, flags=re.S | re.M)

    buffer_path = ROOT / BUFFER_MODEL
    if not buffer_path.is_file():
        fail(f"missing {buffer_path}")

    models = out_dir / "models.sv"
    models.write_text(f"`timescale 1ns/1ps\n{bank}\n`include \"{buffer_path}\"\n{GATE_MODEL}")
    return models


# ------------------------------------------------------------------
# Build and runs
# ------------------------------------------------------------------

def build(out_dir, design, models, jobs):
    bench = design["bench"]
    obj = out_dir / "obj"
    if obj.exists():
        shutil.rmtree(obj)
    command = ["verilator", "--binary", "--timing", "--coverage-line",
               "--timescale", bench.get("timescale") or "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "--top-module", bench["top"], "--Mdir", str(obj), "-o", "bench", "-j", str(jobs)]
    for folder in design.get("inc", []) + bench.get("inc", []):
        command.append(f"-I{ROOT / folder}")
    for define in (design.get("defines") or []) + (bench.get("defines") or []):
        command.append(f"-D{define}")
    command += [str(models)] + [str(ROOT / name) for name in design["files"] + bench["files"]]

    log = out_dir / "build.log"
    (out_dir / "build.cmd").write_text(" ".join(command) + "\n")
    with log.open("w") as stream:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=BUILD_SECONDS)
        except subprocess.TimeoutExpired:
            fail(f"build ran over {BUILD_SECONDS} s, see {log}")
    binary = obj / "bench"
    if result.returncode != 0 or not binary.is_file():
        fail(f"build failed, see {log}")
    return binary


def run_name(plusargs):
    return ",".join(arg.lstrip("+") for arg in plusargs.split())


def run_bench(out_dir, binary, plusargs, period_ns):
    name = run_name(plusargs)
    data = out_dir / "runs" / f"{name}.dat"
    log = out_dir / "runs" / f"{name}.log"
    command = [str(binary), "+verilator+seed+1", f"+verilator+coverage+file+{data}"]
    command += plusargs.split() + [f"+period_ns={period_ns}"]
    start = time.time()
    with log.open("w") as stream:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=RUN_SECONDS)
        except subprocess.TimeoutExpired:
            fail(f"run {name} ran over {RUN_SECONDS} s, see {log}")
    seconds = time.time() - start

    # The verdict is the last line that the simulator did not add
    lines = [line.rstrip() for line in log.read_text(errors="replace").splitlines()]
    own = [line for line in lines if line and not line.startswith("- ")]
    if result.returncode != 0:
        fail(f"run {name} exited with {result.returncode}, see {log}")
    if not own or own[-1] != "BENCH PASS" or any("BENCH FAIL" in line or "%Error" in line for line in lines):
        fail(f"run {name} did not pass, see {log}")
    if not data.is_file():
        fail(f"run {name} wrote no coverage data")
    print(f"run {name:28s} BENCH PASS  {seconds:6.1f} s")
    return data


# ------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------

FIELD = re.compile(r"\x01([^\x02]+)\x02([^\x01]*)")


def read_points(paths, rtl_files):
    """Counts per point, summed over runs and over the instances of a module."""
    points = defaultdict(int)
    for path in paths:
        for line in path.read_text(errors="replace").splitlines():
            if not line.startswith("C '"):
                continue
            body, _, count = line.rpartition("' ")
            fields = dict(FIELD.findall(body[3:]))
            if not {"f", "l", "page"} <= fields.keys() or not count.strip().isdigit():
                fail(f"unread line in {path}: {line[:80]!r}")

            # Older releases give the kind only in the page name
            fields.setdefault("t", fields["page"].split("/")[0].removeprefix("v_"))
            source = Path(fields["f"])
            if not source.is_absolute():
                source = ROOT / source
            source = source.resolve()
            if source not in rtl_files:
                continue
            module = fields["page"].split("/", 1)[1]
            key = (module, str(source.relative_to(ROOT)), int(fields["l"]), int(fields.get("n", 0)),
                   fields["t"], fields.get("o", ""), fields.get("S", ""))
            points[key] += int(count)
    return points


def kind_of(key):
    """Line points count as lines, and if, else and ?: arms and case items as branches."""
    kind, comment = key[4], key[5]
    kinds = []
    if kind == "line":
        kinds.append("lines")
    if kind == "branch" or comment == "case":
        kinds.append("branches")
    return kinds


def source_text(cache, file, line):
    if file not in cache:
        cache[file] = (ROOT / file).read_text(errors="replace").splitlines()
    lines = cache[file]
    return lines[line - 1].strip() if 0 < line <= len(lines) else ""


def statement_line(key):
    """First line of the statements that the point counts, after the point's own line."""
    lines = []
    for part in filter(None, key[6].split(",")):
        first, _, last = part.partition("-")
        if first.isdigit() and (last or first).isdigit():
            lines += range(int(first), int(last or first) + 1)
    later = [line for line in lines if line > key[2]]
    return later[0] if later else key[2]


def apply_exclusions(points):
    cache = {}
    kept = {}
    excluded = []
    used = [0] * len(EXCLUSIONS)
    for key, count in points.items():
        module, file, line, comment = key[0], key[1], key[2], key[5]
        hit = None
        for index, (pattern_module, text, place, kinds, _) in enumerate(EXCLUSIONS):
            where = statement_line(key) if place == "statement" else line
            if pattern_module in ("*", module) and comment in kinds and text in source_text(cache, file, where):
                hit = index
                break
        if hit is None:
            kept[key] = count
        else:
            used[hit] += 1
            excluded.append((key, count, EXCLUSIONS[hit][4]))
    for index, count in enumerate(used):
        if count == 0:
            fail(f"exclusion {EXCLUSIONS[index][0]} '{EXCLUSIONS[index][1]}' matches nothing")
    return kept, excluded, cache


def percent(hit, total):
    return 100.0 * hit / total if total else 100.0


def report(points, excluded, cache, out_dir):
    table = defaultdict(lambda: {"lines": [0, 0], "branches": [0, 0]})
    for key, count in points.items():
        for kind in kind_of(key):
            table[key[0]][kind][1] += 1
            table[key[0]][kind][0] += count > 0
            table["total"][kind][1] += 1
            table["total"][kind][0] += count > 0

    print()
    print(f"{'module':20s} {'lines':>15s} {'':>7s} {'branches':>15s}")
    for module in sorted(name for name in table if name != "total") + ["total"]:
        lines, branches = table[module]["lines"], table[module]["branches"]
        print(f"{module:20s} {lines[0]:6d} of {lines[1]:5d} {percent(*lines):6.1f}% "
              f"{branches[0]:6d} of {branches[1]:5d} {percent(*branches):6.1f}%")

    with (out_dir / "uncovered.txt").open("w") as stream:
        for key in sorted(key for key, count in points.items() if count == 0):
            module, file, line, column, kind, comment, _ = key
            stream.write(f"{file}:{line}: {module} {kind} {comment}: {source_text(cache, file, line)}\n")
        for key, count, reason in sorted(excluded):
            module, file, line, column, kind, comment, _ = key
            stream.write(f"excluded {file}:{line}: {module} {kind} {comment} ({count}): {reason}\n")
    if excluded:
        print(f"{len(excluded)} points excluded, listed in {out_dir / 'uncovered.txt'}")
    return table["total"]


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="RTL line and branch coverage over every bench run")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "coverage")
    parser.add_argument("--design", type=Path, default=ROOT / "design.json")
    parser.add_argument("--lines", type=float, default=LINE_TARGET, help="line target, percent")
    parser.add_argument("--branches", type=float, default=BRANCH_TARGET, help="branch target, percent")
    parser.add_argument("--jobs", type=int, default=min(8, os.cpu_count() or 1))
    parser.add_argument("--reuse", action="store_true", help="score the data of the last runs again")
    args = parser.parse_args()

    try:
        if shutil.which("verilator") is None:
            fail("missing tool verilator")
        version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.strip()
        print(f"{shutil.which('verilator')}: {version}")
        design = read_design(args.design.resolve())
        rtl_files = {(ROOT / name).resolve() for name in design["files"]}
        out_dir = args.out.resolve()
        runs_dir = out_dir / "runs"
        plusargs = design["bench"]["plusargs"]
        if not plusargs:
            fail("design.json lists no bench run")

        if args.reuse:
            data = [runs_dir / f"{run_name(entry)}.dat" for entry in plusargs]
            for path in data:
                if not path.is_file():
                    fail(f"missing {path}")
        else:
            out_dir.mkdir(parents=True, exist_ok=True)
            if runs_dir.exists():
                shutil.rmtree(runs_dir)
            runs_dir.mkdir()
            start = time.time()
            binary = build(out_dir, design, write_models(out_dir, design), args.jobs)
            print(f"build {time.time() - start:.0f} s")
            period_ns = design["clocks"][0]["period_ns"]
            data = [run_bench(out_dir, binary, entry, period_ns) for entry in plusargs]

        points = read_points(data, rtl_files)
        if not points:
            fail("no coverage point in the RTL")
        if not any(key[5].startswith("cond_") for key in points):
            fail(f"{version} gives no ?: arms, so the branch figure would leave them out")
        missing = {str(path.relative_to(ROOT)) for path in rtl_files} - {key[1] for key in points}
        points, excluded, cache = apply_exclusions(points)
        total = report(points, excluded, cache, out_dir)
        if missing:
            print(f"files with no point: {', '.join(sorted(missing))}")
    except CoverageError as error:
        print(f"COVERAGE FAIL ({error})")
        return 1

    line_figure = percent(*total["lines"])
    branch_figure = percent(*total["branches"])
    short = []
    if line_figure < args.lines:
        short.append(f"lines {line_figure:.1f}% below {args.lines:g}%")
    if branch_figure < args.branches:
        short.append(f"branches {branch_figure:.1f}% below {args.branches:g}%")
    if short:
        print(f"COVERAGE FAIL ({', '.join(short)})")
        return 1
    print(f"COVERAGE PASS (lines {line_figure:.1f}%, branches {branch_figure:.1f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
