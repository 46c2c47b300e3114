#!/usr/bin/env python3
# ------------------------------------------------------------------
# handoff_summary.py
# One page of the hand-off's figures and checks
# ------------------------------------------------------------------
#
# Reads what the hand-off steps wrote into the hand-off folder (the
# sessions' figures, the check logs, the clock tree check of make
# signoff), makes the checks that compare views with each other, and
# writes summary.txt. Exits with 1 when any check failed or a view is
# missing; the summary is written either way.

import argparse
import datetime
import glob
import gzip
import os
import re
import statistics
import sys

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "func_aged", "shift")
REPORTS = ("SS_func_aged", "SS_func", "TT_func", "FF_func", "FF_func_aged", "FF_shift")
MODELS = ("SS_func", "TT_func", "FF_func", "SS_func_aged")
CHECKS = ("lef_overlap", "lef_kit", "lib", "pg_netlist", "sdc_func", "sdc_func_aged", "sdc_shift")
REFERENCE_LIMIT_PS = 5.0


def tcl_words(line):
    return [braced if braced else bare for braced, bare in re.findall(r"\{([^}]*)\}|(\S+)", line)]


class Summary:
    def __init__(self, handoff, flow):
        self.handoff = handoff
        self.flow = flow
        self.lines = []
        self.checks = []    # (passed, name, detail)

    def out(self, text=""):
        self.lines.append(text)

    def check(self, passed, name, detail=""):
        self.checks.append((bool(passed), name, detail))

    def path(self, *parts):
        return os.path.join(self.handoff, *parts)


def read_figures(path):
    figures = {"setup": {}, "hold": {}, "electrical": {}, "clock": {}, "reference": {}}
    if not os.path.exists(path):
        return None
    with open(path) as stream:
        for line in stream:
            words = tcl_words(line)
            if not words:
                continue
            kind = words[0]
            if kind in ("setup", "hold"):
                figures[kind][words[1]] = (float(words[2]), float(words[3]), int(words[4]), words[5])
            elif kind in ("setup_all", "hold_all"):
                figures[kind.split("_")[0]]["(all)"] = (float(words[2]), float(words[3]), int(words[4]), "")
            elif kind == "electrical":
                figures["electrical"][(words[1], words[2])] = (int(words[3]), float(words[4]), float(words[5]), words[6])
            elif kind == "clock":
                figures["clock"][words[1]] = tuple(float(w) for w in words[2:7])
            elif kind == "reference":
                figures["reference"][words[1]] = words[2]
    return figures


def liberty_delays(path):
    """The values of every cell_rise and cell_fall table of a timing model, in order."""
    values = []
    depth = None
    in_values = False
    with open(path) as stream:
        for line in stream:
            if depth is None:
                if re.match(r"^\s*(cell_rise|cell_fall)\s*\(", line):
                    depth = line.count("{") - line.count("}")
                continue
            if re.match(r"^\s*values\s*\(", line):
                in_values = True
                line = line.split("(", 1)[1]
            if in_values:
                values.extend(float(v) for v in re.findall(r'-?\d+\.?\d*(?:[eE]-?\d+)?', line))
                if ")" in line:
                    in_values = False
            depth += line.count("{") - line.count("}")
            if depth <= 0:
                depth = None
    return values


def normal_sdc(path):
    """write_sdc's output with the reference registers of the port budgets left out."""
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"-reference_pin \[get_pins \{[^}]*\}\]", "-reference_pin REGISTER", text)
    return [line for line in text.splitlines() if line and not line.startswith("#")]


def size(path):
    try:
        value = os.path.getsize(path)
    except OSError:
        return "missing"
    for unit in ("B", "kB", "MB", "GB"):
        if value < 1000 or unit == "GB":
            return f"{value:.0f} {unit}" if unit == "B" else f"{value:.1f} {unit}"
        value /= 1000.0


def check_log(path, marker):
    """(passed, detail) of a check log that ends in a PASS or FAIL verdict line."""
    if not os.path.exists(path):
        return False, "no log"
    with open(path) as stream:
        text = stream.read()
    fails = [line[6:].strip() for line in text.splitlines() if line.startswith("FAIL ") or line.startswith("CHECK FAIL")]
    verdict = re.search(marker, text)
    return (verdict is not None and not fails), (fails[0] if fails else (verdict.group(0) if verdict else "no verdict"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--flow", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    s = Summary(args.handoff, args.flow)

    figures = {name: read_figures(s.path("work", f"figures_{name}.txt")) for name in REPORTS}
    for name, found in figures.items():
        s.check(found is not None, f"report session {name}", "figures written" if found else "no figures")

    # ------------------------------------------------------------
    # Header and views
    # ------------------------------------------------------------
    layout_hash = "?"
    stamp = os.path.join(args.flow, "stamps", "handoff_layout")
    if os.path.exists(stamp):
        with open(stamp) as stream:
            for line in stream:
                if line.strip().endswith("6_final.odb"):
                    layout_hash = line.split()[0][:12]
    s.out("warp_engine hand-off summary")
    s.out(f"Final layout {args.flow}/6_final.* (odb sha256 {layout_hash}), "
          f"summary of {datetime.datetime.now().strftime('%Y-%m-%d %H:%M')}")
    s.out("Times in ps. One corner loaded in each session, parasitics of 6_final.spef.")
    s.out("")

    views = [
        ("gds/warp_engine.gds", "GDS, fill in, notch empty", "checks/gds.log", r"check_gds: PASS"),
        ("lef/warp_engine.lef", "abstract: pins, L obstructions, OVERLAP", "checks/lef.log", r"check_lef: PASS"),
    ]
    for model in MODELS:
        views.append((f"lib/warp_engine_{model}.lib", f"timing model {model.replace('_', ' ', 1)}", "checks/lib.log",
                      rf"CHECK PASS warp_engine_{model} cell warp_engine"))
    views += [
        ("netlist/warp_engine.v", "netlist, no physical-only cells", "checks/sdc_func.log",
         r"CHECK PASS warp_engine\.v instances"),
        ("netlist/warp_engine.pg.v", "the same with supply pins", "checks/pg_netlist.log",
         r"CHECK PASS warp_engine\.pg\.v instances"),
    ]
    for corner in CORNERS:
        views.append((f"spef/warp_engine_{corner}.spef.gz", f"parasitics, {corner} extraction", "checks/sdc_func.log",
                      r"CHECK PASS warp_engine_SS\.spef\.gz annotates" if corner == "SS"
                      else rf"CHECK PASS warp_engine_{corner}\.spef\.gz"))
    for mode in MODES:
        views.append((f"sdc/warp_engine_{mode}.sdc", f"constraints of {mode}, standalone", f"checks/sdc_{mode}.log",
                      rf"CHECK PASS warp_engine_{mode}\.sdc reads"))
    s.out(f"{'View (in ' + os.path.basename(args.handoff) + '/)':38s} {'size':>9s}  check")
    for rel, what, log, marker in views:
        full = s.path(rel)
        present = os.path.exists(full) and os.path.getsize(full) > 0
        passed, detail = check_log(s.path(log), marker) if present else (False, "missing or empty")
        if present and os.path.exists(s.path(log)):
            with open(s.path(log)) as stream:
                text = stream.read()
            passed = re.search(marker, text) is not None and ("CHECK FAIL" not in text) and \
                not re.search(r"^FAIL ", text, re.M)
        s.check(present and passed, f"view {rel}", what if passed else detail)
        s.out(f"  {rel:36s} {size(full):>9s}  {'pass' if present and passed else 'FAIL'}  {what}")
    s.out("")

    # ------------------------------------------------------------
    # Setup, hold
    # ------------------------------------------------------------
    aged = figures.get("SS_func_aged")
    if aged:
        s.out("Setup at SS in func_aged (aging derate in), by path group")
        s.out(f"  {'group':12s} {'WNS':>9s} {'TNS':>10s} {'failing':>8s}  worst endpoint")
        for group, (wns, tns, failing, endpoint) in aged["setup"].items():
            if group == "(all)":
                continue
            s.out(f"  {group:12s} {wns:9.1f} {tns:10.1f} {failing:8d}  {endpoint}")
        wns, tns, failing, _ = aged["setup"]["(all)"]
        s.out(f"  {'all':12s} {wns:9.1f} {tns:10.1f} {failing:8d}  (report: reports/setup_paths_SS_func_aged.rpt)")
        func = figures.get("SS_func")
        if func:
            wns, tns, failing, _ = func["setup"]["(all)"]
            s.out(f"  and in func at SS: WNS {wns:.1f}, TNS {tns:.1f}, {failing} failing endpoints")
        s.out("")
    s.out("Hold at FF        WNS        TNS  failing  worst endpoint")
    for mode in MODES:
        found = figures.get(f"FF_{mode}")
        if not found:
            continue
        wns, tns, failing, _ = found["hold"]["(all)"]
        worst = min((v for k, v in found["hold"].items() if k != "(all)"), key=lambda v: v[0])
        s.out(f"  {mode:10s} {wns:9.1f} {tns:10.1f} {failing:8d}  {worst[3]}")
    s.out("")

    # ------------------------------------------------------------
    # Transition and capacitance
    # ------------------------------------------------------------
    s.out("Pins over the limit (func)   slew: data  clock   cap: data  clock   worst data slew")
    for corner in CORNERS:
        found = figures.get(f"{corner}_func")
        if not found:
            continue
        e = found["electrical"]
        worst = e.get(("slew", "data"), (0, 0, 0, "-"))
        worst_text = f"{worst[1]:.0f} ps (limit {worst[2]:.0f}) at {worst[3]}" if worst[0] else "-"
        s.out(f"  {corner:27s} {e[('slew', 'data')][0]:10d} {e[('slew', 'clock')][0]:6d} "
              f"{e[('cap', 'data')][0]:10d} {e[('cap', 'clock')][0]:6d}   {worst_text}")
    s.out("")

    # ------------------------------------------------------------
    # Clocks
    # ------------------------------------------------------------
    s.out("Clock insertion delay at the registers (func; mean of early and late arrival)")
    s.out("  corner clock  registers     min    mean     max   skew")
    for corner in CORNERS:
        found = figures.get(f"{corner}_func")
        if not found:
            continue
        for clock in ("clk", "pclk"):
            count, low, mean, high, skew = found["clock"][clock]
            s.out(f"  {corner:6s} {clock:5s} {count:10.0f} {low:7.1f} {mean:7.1f} {high:7.1f} {skew:6.1f}")

    # The clock tree check of make signoff, quoted
    tree = s.path("reports", "clock_tree_check.log")
    if os.path.exists(tree):
        with open(tree) as stream:
            text = stream.read()
        s.out("Clock tree pins (scripts/check_clock_tree.py of make signoff, worst slew, func):")
        for corner in CORNERS:
            parts = []
            for clock in ("clk", "pclk"):
                match = re.search(rf"^(PASS|FAIL)\s+{corner} func {clock} slew\s+([\d.]+) ps, limit (\d+)", text, re.M)
                if match:
                    parts.append(f"{clock} {match.group(2)} ({match.group(1).lower()})")
            s.out(f"  {corner}: " + ", ".join(parts) + ", limit 50")
        verdict = re.search(r"^check_clock_tree: .*$", text, re.M)
        s.out(f"  {verdict.group(0) if verdict else 'no verdict'}; reports/clock_tree_check.log")
        s.check(verdict is not None, "clock tree check quoted", verdict.group(0) if verdict else "no verdict")
    else:
        s.check(False, "clock tree check quoted", "reports/clock_tree_check.log missing")
    s.out("")

    # ------------------------------------------------------------
    # Checks that compare views
    # ------------------------------------------------------------

    # The standalone SDC holds what the timer held from constraints/ in
    # every session of its mode, but for the registers of the budgets
    for mode in MODES:
        standalone = s.path("work", f"standalone_{mode}.sdc")
        sessions = [name for name in REPORTS if name.split("_", 1)[1] == mode]
        for name in sessions:
            effective = s.path("work", f"effective_{name}.sdc")
            if not (os.path.exists(standalone) and os.path.exists(effective)):
                s.check(False, f"sdc {mode} equals the constraints of {name}", "file missing")
                continue
            a, b = normal_sdc(standalone), normal_sdc(effective)
            differ = [line for line in set(a) ^ set(b)]
            s.check(a == b, f"sdc {mode} equals the constraints of {name}",
                    "same but for the reference registers" if a == b else f"{len(differ)} lines differ: {differ[:1]}")

    # The reference registers lie near the mean in every session
    s.out("Reference registers of the port budgets in the standalone SDC (off the mean, ps)")
    for mode in MODES:
        path = s.path("work", f"references_{mode}.txt")
        if not os.path.exists(path):
            s.check(False, f"sdc {mode} reference registers", "no list")
            continue
        worst = {}
        pins = {}
        with open(path) as stream:
            for line in stream:
                words = tcl_words(line)
                if words and words[0] == "reference":
                    clock, pin, corner, session_mode, off = words[1], words[2], words[3], words[4], float(words[5])
                    pins[clock] = pin
                    worst.setdefault(clock, []).append((abs(off), f"{corner} {session_mode}"))
        for clock in ("clk", "pclk"):
            largest = max(worst.get(clock, [(99.0, "none")]))
            s.check(largest[0] <= REFERENCE_LIMIT_PS, f"sdc {mode} {clock} register near the mean",
                    f"{largest[0]:.2f} ps at most ({largest[1]}), limit {REFERENCE_LIMIT_PS}")
            if mode == "func":
                s.out(f"  {clock:5s} {pins.get(clock, '?')}: at most {largest[0]:.2f} ps ({largest[1]}) "
                      f"over the {len(worst.get(clock, []))} sessions")
    s.out("")

    # The aged model: aging in its delays, and the aged libraries equal
    # func_aged's derate
    func_lib = s.path("lib", "warp_engine_SS_func.lib")
    aged_lib = s.path("lib", "warp_engine_SS_func_aged.lib")
    if os.path.exists(func_lib) and os.path.exists(aged_lib):
        a, b = liberty_delays(func_lib), liberty_delays(aged_lib)
        ratios = [y / x for x, y in zip(a, b) if abs(x) > 1.0]
        median = statistics.median(ratios) if ratios and len(a) == len(b) else 0.0
        s.check(len(a) == len(b) and 1.035 <= median <= 1.045, "aged model's delays 4% over func's",
                f"median ratio {median:.4f} over {len(ratios)} values")
    else:
        s.check(False, "aged model's delays 4% over func's", "model missing")
    model = s.path("work", "model_SS_func_aged.txt")
    if os.path.exists(model) and aged:
        with open(model) as stream:
            rows = {w[1]: (float(w[2]), float(w[3])) for w in (l.split() for l in stream) if w[0] == "model_setup"}
        for group in ("clk", "pclk"):
            if group in rows and group in aged["setup"]:
                # The delay calculator reads the scaled tables for the
                # drivers' effective load too, so the wires differ a little
                # from a derate's: 2 ps and a tenth of the TNS are allowed.
                dw = abs(rows[group][0] - aged["setup"][group][0])
                dt = abs(rows[group][1] - aged["setup"][group][1])
                s.check(dw <= 2.0 and dt <= 0.1 * abs(aged["setup"][group][1]) + 1.0,
                        f"aged libraries give func_aged's setup ({group})",
                        f"WNS {rows[group][0]:.2f} against {aged['setup'][group][0]:.2f}, "
                        f"TNS {rows[group][1]:.2f} against {aged['setup'][group][1]:.2f}")
    else:
        s.check(False, "aged libraries give func_aged's setup", "figures missing")

    # The SPEF is the final extraction
    spef = s.path("spef", "warp_engine_SS.spef.gz")
    if os.path.exists(spef):
        with gzip.open(spef, "rb") as packed, open(os.path.join(args.flow, "6_final.spef"), "rb") as plain:
            same = True
            while True:
                x, y = packed.read(1 << 22), plain.read(1 << 22)
                if x != y:
                    same = False
                    break
                if not x:
                    break
        s.check(same, "SPEF is 6_final.spef", "same bytes" if same else "differs")

    # The read-back sessions and the LEF check's own failure on the raw abstract
    for name in CHECKS:
        path = s.path("checks", f"{name}.log")
        if not os.path.exists(path):
            s.check(False, f"read-back {name}", "no log")
            continue
        with open(path) as stream:
            text = stream.read()
        lines = [line for line in text.splitlines() if line.startswith("CHECK ")]
        done = re.search(r"^CHECK done \S+: 0 failures", text, re.M)
        fails = [line for line in lines if line.startswith("CHECK FAIL")]
        s.check(done and not fails, f"read-back {name}",
                f"{len(lines) - 1} items" if done and not fails else (fails[0] if fails else "did not finish"))
    passed_raw, _ = check_log(s.path("checks", "lef_raw.log"), r"check_lef: PASS")
    s.check(os.path.exists(s.path("checks", "lef_raw.log")) and not passed_raw,
            "LEF check fails on write_abstract_lef's output", "fails, as it must")

    # ------------------------------------------------------------
    # Checks, run times
    # ------------------------------------------------------------
    failed = [c for c in s.checks if not c[0]]
    s.out(f"Checks: {len(s.checks) - len(failed)} passed, {len(failed)} failed (all in checks.txt)")
    for _, name, detail in failed:
        s.out(f"  FAIL {name}: {detail}")
    times = []
    for path in sorted(glob.glob(s.path("work", "*.time"))):
        with open(path) as stream:
            match = re.search(r"^([\d.]+) s (\d+) kB", stream.read(), re.M)
        if match:
            times.append((os.path.basename(path)[:-5], float(match.group(1)), int(match.group(2)) / 1e6))
    if times:
        total = sum(t for _, t, _ in times)
        s.out(f"Run time: {total / 60:.1f} min over {len(times)} steps, at most "
              f"{max(m for _, _, m in times):.1f} GB; each step in work/*.time")
    with open(args.out, "w") as stream:
        stream.write("\n".join(s.lines) + "\n")
    with open(s.path("checks.txt"), "w") as stream:
        for passed, name, detail in s.checks:
            stream.write(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}\n")
        for name, seconds, gigabytes in times:
            stream.write(f"TIME  {name}: {seconds:.0f} s, {gigabytes:.1f} GB\n")
    print(f"{args.out}: {len(s.checks) - len(failed)} checks passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
