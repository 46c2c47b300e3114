#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_clock_tree.py
# Clock slew, skew and tree layers of the final layout
# ------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import time
from collections import defaultdict

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

SLEW_LIMIT_PS = 50.0
SKEW_LIMIT_PS = 80.0
CORNERS       = ("SS", "TT", "FF")
MODES         = ("func", "func_aged", "shift")
TRUNK_LAYERS  = ("M6", "M7")
LEAF_TOP      = 5
ACCESS_UM     = 3.0

# ------------------------------------------------------------------
# OpenROAD sessions
# ------------------------------------------------------------------

# Parasitics are extracted once, as the kit has one set of rules.
EXTRACT_TCL = r"""
source flow/settings.tcl
read_db $::env(CHECK_DB)
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(CHECK_SPEF)
puts "EXTRACTED"
"""

# One corner and one mode a session. The trees are traced from each
# clock's source port through every cell whose output carries the clock.
TIMING_TCL = r"""
source flow/settings.tcl
set corner $::env(CHECK_CORNER)
set mode   $::env(CHECK_MODE)
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}
read_db $::env(CHECK_DB)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# OpenSTA passes no edge through an ICG whose SE is held at 1, so the
# case value of shift is moved to the scan flops' SE pins, as in the
# placement check.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == SE"]
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc carries {pin clock} {
  foreach found [get_property $pin clocks] {
    if {[get_name $found] eq $clock} {
      return 1
    }
  }
  return 0
}

# Latency of a sink: the mean of its earliest and latest arrival of the
# clock's own edge, as the registers' mean arrival is taken.
proc latency {pin clock} {
  set edge_time [[sta::find_clock $clock] time rise]
  set vertex [lindex [$pin vertices] 0]
  set early {}
  set late  {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \^\S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
        lappend [expr {$side eq "min" ? "early" : "late"}] [expr {[$path arrival] - $edge_time}]
      }
    }
    $paths finish
  }
  if {![llength $early] || ![llength $late]} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$early] + [tcl::mathfunc::max {*}$late]) / 2.0 * 1e12}]
}

foreach clock_object [all_clocks] {
  set clock [get_name $clock_object]
  set queue {}
  foreach source [get_property $clock_object sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
  array unset visited
  set tree_pins {}
  set sinks {}
  set other 0
  set nets 0
  while {[llength $queue]} {
    set queue [lassign $queue net]
    incr nets
    set leaf 0
    set boxes {}
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$iterm isOutputSignal]} continue
      set pin [sta_pin $iterm]
      set through 0
      set outputs 0
      foreach output [[$iterm getInst] getITerms] {
        if {![$output isOutputSignal]} continue
        incr outputs
        if {[$output getNet] ne "NULL" && [carries [sta_pin $output] $clock]} {
          lappend tree_pins [sta_pin $output]
          if {![info exists visited([$output getNet])]} {
            set visited([$output getNet]) 1
            lappend queue [$output getNet]
          }
          set through 1
        }
      }
      if {$through} {
        lappend tree_pins $pin
      } elseif {[get_property $pin is_register_clock]} {
        lappend sinks $pin
        set leaf 1
      } elseif {[set output [[$iterm getInst] getFirstOutput]] ne "NULL" && [$output getNet] eq "NULL"} {
        lappend tree_pins $pin
      } else {
        incr other
      }
    }
    if {$::env(CHECK_LAYERS)} {
      puts "NET $clock [expr {$leaf ? "leaf" : "trunk"}] [$net getName]"
      foreach box $boxes {
        puts "BOX [$net getName] $box"
      }
    }
  }

  set worst_slew 0.0
  set worst_pin  none
  foreach pin [concat $tree_pins $sinks] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin  [get_full_name $pin]
    }
    if {$slew > $::env(CHECK_SLEW_LIMIT)} {
      puts [format "SLEW %s %.1f" [get_full_name $pin] $slew]
    }
  }

  set times {}
  set missing 0
  foreach pin $sinks {
    set time [latency $pin $clock]
    if {$time eq ""} {
      incr missing
    } else {
      lappend times $time
    }
  }
  if {[llength $times]} {
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  } else {
    lassign {0 0 0} low high mean
  }
  puts [format "RESULT %s %d %d %d %d %.2f %s %.2f %.2f %.2f" $clock $nets [llength $tree_pins] \
          [llength $sinks] $missing $worst_slew $worst_pin $low $mean $high]
}
puts "DONE"
"""


def run_session(args, name, script, env_extra):
    path = os.path.join(args.out, f"{name}.tcl")
    with open(path, "w") as handle:
        handle.write(script)
    env = dict(os.environ, CHECK_DB=args.db, CHECK_SPEF=args.spef,
               CHECK_SLEW_LIMIT=str(args.slew_limit), CHECK_LAYERS="0")
    env.update(env_extra)
    log = os.path.join(args.out, f"{name}.log")
    start = time.time()
    with open(log, "w") as handle:
        code = subprocess.run([args.openroad, "-no_init", "-exit", "-threads", str(args.threads), path],
                              stdout=handle, stderr=subprocess.STDOUT, env=env,
                              timeout=args.timeout).returncode
    with open(log) as handle:
        lines = handle.read().splitlines()
    return code, lines, time.time() - start


# ------------------------------------------------------------------
# Layers from the final DEF
# ------------------------------------------------------------------

def net_wiring(def_file, names):
    """Wire segments and vias of the named nets, by layer, in DBU."""
    wiring = {}
    inside = False
    statement = []
    with open(def_file) as handle:
        for line in handle:
            text = line.strip()
            if not inside:
                inside = bool(re.match(r"^NETS\s+\d+\s*;", text))
                continue
            if text.startswith("END NETS"):
                break
            statement.append(text)
            if not text.endswith(";"):
                continue
            joined = " ".join(statement)
            statement = []
            name = joined.split()[1]
            if name not in names:
                continue
            wires, vias = [], []
            for part in re.split(r"\b(?:ROUTED|FIXED|COVER|NEW)\b", joined)[1:]:
                tokens = re.findall(r"\(\s*[^)]*\)|[A-Za-z_][\w\[\]\\.]*|\S", part)
                layer = tokens[0]
                points = []
                for token in tokens[1:]:
                    if token.startswith("("):
                        values = token.strip("() ").split()
                        if len(values) == 4 and points:
                            x, y = points[-1]
                            box = [int(v) for v in values]
                            wires.append((layer, x + box[0], y + box[1], x + box[2], y + box[3]))
                            continue
                        x = points[-1][0] if values[0] == "*" and points else int(values[0])
                        y = points[-1][1] if values[1] == "*" and points else int(values[1])
                        if points:
                            wires.append((layer, *points[-1], x, y))
                        points.append((x, y))
                    elif token in ("RECT", "MASK", "VIRTUAL", "TAPER", "STYLE", "SHAPE", "+", ";"):
                        continue
                    elif re.match(r"^[A-Za-z]", token) and points:
                        vias.append((token, *points[-1]))
            wiring[name] = (wires, vias)
    return wiring


def def_units(def_file):
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                return int(line.split()[3])
            if line.startswith("COMPONENTS"):
                break
    raise ValueError(f"{def_file} gives no DEF units")


def layer_level(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else 0


def via_levels(name):
    """Metal levels that a via joins, from names such as VIA56 or M5_M6."""
    match = re.search(r"M(\d)\D+M?(\d)", name) or re.search(r"(\d)(\d)", name)
    if not match:
        raise ValueError(f"via {name} names no metal levels")
    return [int(match.group(1)), int(match.group(2))]


def near(box_list, x, y, reach):
    return any(x0 - reach <= x <= x1 + reach and y0 - reach <= y <= y1 + reach
               for x0, y0, x1, y1 in box_list)


def check_layers(def_file, nets, boxes, dbu, report):
    names = {name for _, _, name in nets}
    wiring = net_wiring(def_file, names)
    reach = ACCESS_UM * dbu
    high_leaves, low_trunks, unrouted = [], [], []
    counts = defaultdict(int)
    for clock, kind, name in nets:
        counts[kind] += 1
        if name not in wiring:
            unrouted.append(name)
            continue
        wires, vias = wiring[name]
        if kind == "leaf":
            top = max([layer_level(layer) for layer, *_ in wires] +
                      [max(via_levels(via) or [0]) for via, *_ in vias] + [0])
            if top > LEAF_TOP:
                high_leaves.append(f"{name} (M{top})")
        else:
            for layer, x0, y0, x1, y1 in wires:
                if layer in TRUNK_LAYERS or (x0 == x1 and y0 == y1):
                    continue
                if not (near(boxes[name], x0, y0, reach) and near(boxes[name], x1, y1, reach)):
                    low_trunks.append(f"{name} ({layer} {abs(x1 - x0 + y1 - y0) / dbu:.1f} um)")
                    break
    report.check(not unrouted, "every clock net in the DEF", ", ".join(unrouted[:3]))
    report.check(not high_leaves, f"leaf nets on M2 to M{LEAF_TOP}",
                 f"{counts['leaf']} leaf nets, {len(high_leaves)} above: " + ", ".join(high_leaves[:3]))
    report.check(not low_trunks, f"trunk nets on {' and '.join(TRUNK_LAYERS)}",
                 f"{counts['trunk']} trunk nets, {len(low_trunks)} with wire below "
                 f"beyond {ACCESS_UM} um of a pin: " + ", ".join(low_trunks[:3]))


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, label, detail=""):
        print(f"{'PASS' if passed else 'FAIL'}  {label:<30} {detail}")
        self.failures += 0 if passed else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", default="build/flow/rtl/6_final.odb")
    parser.add_argument("--def", dest="def_file", default="build/flow/rtl/6_final.def")
    parser.add_argument("--spef", help="parasitics of the layout; extracted afresh when not given")
    parser.add_argument("--out", default="build/check_clock_tree")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--slew-limit", type=float, default=SLEW_LIMIT_PS)
    parser.add_argument("--skew-limit", type=float, default=SKEW_LIMIT_PS)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    report = Report()
    for path in (args.db, args.def_file):
        if not os.path.exists(path):
            report.check(False, "inputs", f"{path} is missing")
    if report.failures:
        print("check_clock_tree: FAIL")
        return 1

    try:
        if not args.spef:
            args.spef = os.path.join(args.out, "final.spef")
            code, lines, seconds = run_session(args, "extract", EXTRACT_TCL, {})
            if code or "EXTRACTED" not in lines:
                report.check(False, "extraction", f"see {args.out}/extract.log")
                print("check_clock_tree: FAIL")
                return 1
            print(f"extracted parasitics in {seconds:.0f} s")

        dbu = def_units(args.def_file)
        for index, (corner, mode) in enumerate((c, m) for c in args.corners for m in args.modes):
            code, lines, seconds = run_session(args, f"{corner}_{mode}", TIMING_TCL,
                                               {"CHECK_CORNER": corner, "CHECK_MODE": mode,
                                                "CHECK_LAYERS": "1" if index == 0 else "0"})
            results = [line.split() for line in lines if line.startswith("RESULT ")]
            if code or "DONE" not in lines or not results:
                report.check(False, f"{corner} {mode}", f"session failed, see {args.out}/{corner}_{mode}.log")
                continue
            for fields in results:
                if len(fields) != 11:
                    report.check(False, f"{corner} {mode}", f"unparsed line: {' '.join(fields)}")
                    continue
                clock, nets, pins, sinks, missing = fields[1], *map(int, fields[2:6])
                slew, worst_pin = float(fields[6]), fields[7]
                low, mean, high = map(float, fields[8:11])
                skew = high - low
                label = f"{corner} {mode} {clock}"
                print(f"      {label:<24} {nets} nets, {pins} tree pins, {sinks} sinks; "
                      f"latency {low:.1f} to {high:.1f} ps, mean {mean:.1f}; "
                      f"worst slew {slew:.1f} ps at {worst_pin}  ({seconds:.0f} s)")
                report.check(sinks > 0 and not missing, f"{label} sinks clocked",
                             f"{missing} of {sinks} without a clock arrival")
                report.check(slew <= args.slew_limit, f"{label} slew",
                             f"{slew:.1f} ps, limit {args.slew_limit:.0f}")
                report.check(skew <= args.skew_limit, f"{label} skew",
                             f"{skew:.1f} ps, limit {args.skew_limit:.0f}")
            for line in lines:
                if line.startswith("SLEW "):
                    print(f"      over the slew limit: {line[5:]}")
            if index == 0:
                nets = [tuple(line.split()[1:4]) for line in lines if line.startswith("NET ")]
                boxes = defaultdict(list)
                for line in lines:
                    if line.startswith("BOX "):
                        fields = line.split()
                        boxes[fields[1]].append(tuple(int(v) for v in fields[2:6]))
                if not nets:
                    report.check(False, "tree layers", "no clock nets traced")
                else:
                    check_layers(args.def_file, nets, boxes, dbu, report)
    except (OSError, subprocess.TimeoutExpired, ValueError) as error:
        report.check(False, "run", str(error))

    print(f"check_clock_tree: {'FAIL' if report.failures else 'PASS'} ({report.failures} failures)")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
