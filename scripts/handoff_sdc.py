#!/usr/bin/env python3
# ------------------------------------------------------------------
# handoff_sdc.py
# Standalone constraints of one mode, as the block was signed off
# ------------------------------------------------------------------
#
# The mode files in constraints/ source clocks.sdc and ports.sdc, and
# ports.sdc sources sign-off's sdc.tcl, whose at_mean_arrival gives the
# words '-clock CLOCK -reference_pin PIN' for the register nearest the
# clock's mean arrival. This script inlines every source of a file in
# constraints/ and replaces each at_mean_arrival by the register that it
# picks on the final layout, with the three corners taken together: the
# register whose arrival lies nearest the mean at every corner, as
# at_mean_arrival ranks them with several corners loaded. The arrivals
# come from the report sessions of handoff_report.tcl, one corner each.
# Anything else that would need a file outside the hand-off fails.

import argparse
import os
import re
import sys

CORNERS = ("SS", "TT", "FF")
FORBIDDEN = ("source", "info script", "at_mean_arrival", "mean_clock_arrival", "{*}", "clock_tree_built")


def tcl_words(line):
    return [braced if braced else bare for braced, bare in re.findall(r"\{([^}]*)\}|(\S+)", line)]


def read_arrivals(path):
    """{clock: {pin: seconds}}, {clock: mean seconds}, {clock: pin chosen in that session}"""
    pins, means, chosen = {}, {}, {}
    with open(path) as stream:
        for line in stream:
            words = tcl_words(line)
            if not words:
                continue
            if words[0] == "pin":
                pins.setdefault(words[1], {})[words[2]] = float(words[3])
            elif words[0] == "mean":
                means[words[1]] = float(words[2])
            elif words[0] == "chosen":
                chosen[words[1]] = words[2]
    return pins, means, chosen


def choose(clock, sessions):
    """The register nearest the mean at every corner, as at_mean_arrival ranks them."""
    common = None
    for pins, _, _ in sessions.values():
        names = set(pins.get(clock, {}))
        common = names if common is None else common & names
    if not common:
        raise SystemExit(f"no register of {clock} has an arrival at every corner")
    ranked = []
    for name in common:
        off = max(abs(pins[clock][name] - means[clock]) for pins, means, _ in sessions.values())
        ranked.append((off, name))
    ranked.sort()
    return ranked[0][1]


def offsets(clock, pin, sessions):
    """Offset of the register from the mean in each session, ps."""
    found = {}
    for key, (pins, means, _) in sessions.items():
        if pin in pins.get(clock, {}):
            found[key] = (pins[clock][pin] - means[clock]) * 1e12
    return found


class Flattener:
    def __init__(self, folder, references, note):
        self.folder = os.path.abspath(folder)
        self.references = references      # clock -> words
        self.note = note                  # clock -> comment lines
        self.aliases = {}                 # variable -> folder
        self.arrival_vars = {}            # variable -> clock
        self.propagated = False
        self.sources = []

    def resolve(self, expression, where):
        path = expression
        path = path.replace("[file dirname [info script]]", self.folder)
        for name, value in self.aliases.items():
            path = path.replace("$" + name, value).replace("${" + name + "}", value)
        if "$" in path or "[" in path:
            raise SystemExit(f"{where}: cannot resolve 'source {expression}'")
        return os.path.normpath(path)

    def flatten(self, path, depth=0):
        if depth > 8:
            raise SystemExit(f"{path}: sources nest too deep")
        rel = os.path.relpath(path, os.path.dirname(self.folder))
        self.sources.append(rel)
        out = [f"# {'-' * 66}\n", f"# from {rel}\n", f"# {'-' * 66}\n"]
        with open(path) as stream:
            lines = stream.readlines()
        for number, line in enumerate(lines, 1):
            where = f"{rel}:{number}"
            code = line.split("#", 1)[0] if line.lstrip().startswith("#") else line
            stripped = code.strip()
            if not stripped:
                out.append(line)
                continue
            match = re.match(r"^source\s+(.+?)\s*$", stripped)
            if match:
                target = self.resolve(match.group(1), where)
                if os.path.dirname(target) == self.folder:
                    out.extend(self.flatten(target, depth + 1))
                    out.append(f"# {'-' * 66}\n# back in {rel}\n# {'-' * 66}\n")
                elif os.path.basename(target) == "sdc.tcl":
                    out.append(f"# ({rel} sources sign-off's {target}, whose at_mean_arrival is resolved below)\n")
                else:
                    raise SystemExit(f"{where}: sources {target}, outside {self.folder}")
                continue
            match = re.match(r"^set\s+(\w+)\s+\[file dirname \[info script\]\]\s*$", stripped)
            if match:
                self.aliases[match.group(1)] = self.folder
                continue
            match = re.match(r"^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$", stripped)
            if match:
                variable, clock = match.groups()
                if clock not in self.references:
                    raise SystemExit(f"{where}: no register chosen for {clock}")
                self.arrival_vars[variable] = clock
                if not self.propagated:
                    out.append("# The clocks are propagated once the tree is built, as sdc.tcl makes them.\n")
                    out.append("set_propagated_clock [all_clocks]\n")
                    self.propagated = True
                out.append(f"# {variable}: at_mean_arrival {clock} on the final layout\n")
                out.extend(self.note[clock])
                continue
            for variable, clock in self.arrival_vars.items():
                line = line.replace("{*}$" + variable, self.references[clock])
                if re.search(r"\$" + variable + r"\b", line):
                    raise SystemExit(f"{where}: ${variable} is used other than as {{*}}${variable}")
            code = line.split("#", 1)[0]
            for word in FORBIDDEN:
                if word in code:
                    raise SystemExit(f"{where}: '{word}' is left in '{line.strip()}'")
            out.append(line)
        return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--work", required=True, help="folder of the sessions' arrivals_CORNER_MODE.txt")
    parser.add_argument("--choose-mode", default="func", help="mode whose arrivals pick the registers")
    parser.add_argument("--source-id", default="", help="revision of the constraints, for the header")
    parser.add_argument("--out", required=True)
    parser.add_argument("--references", help="file to list the chosen registers and their offsets in")
    args = parser.parse_args()

    sessions = {}
    for corner in CORNERS:
        path = os.path.join(args.work, f"arrivals_{corner}_{args.choose_mode}.txt")
        sessions[corner] = read_arrivals(path)
    others = {}
    for name in sorted(os.listdir(args.work)):
        match = re.match(r"arrivals_(\w+?)_(\w+)\.txt$", name)
        if match:
            others[f"{match.group(1)} {match.group(2)}"] = read_arrivals(os.path.join(args.work, name))

    references, note, listing = {}, {}, []
    for clock in ("clk", "pclk"):
        pin = choose(clock, sessions)
        references[clock] = f"-clock {clock} -reference_pin [get_pins {{{pin}}}]"
        off = offsets(clock, pin, sessions)
        note[clock] = [
            f"# {pin},\n",
            "# off the mean arrival by " + ", ".join(f"{off[c]:+.2f} ps at {c}" for c in CORNERS) + ".\n",
            "# Sign-off, with one corner loaded, takes the register nearest the mean\n",
            "# at that corner: " + ", ".join(f"{sessions[c][2].get(clock, '?')} at {c}" for c in CORNERS) + ".\n",
        ]
        for key, value in sorted(offsets(clock, pin, others).items()):
            listing.append(f"reference {clock} {{{pin}}} {key} {value:.3f}")
        for corner in CORNERS:
            own = sessions[corner][2].get(clock)
            if own:
                own_off = offsets(clock, own, {corner: sessions[corner]}).get(corner, float("nan"))
                listing.append(f"signoff_reference {clock} {{{own}}} {corner} {own_off:.3f}")

    folder = os.path.abspath(args.constraints)
    flattener = Flattener(folder, references, note)
    body = flattener.flatten(os.path.join(folder, f"{args.mode}.sdc"))
    name = os.path.basename(args.out)
    header = [
        f"# {'-' * 66}\n",
        f"# {name}\n",
        f"# Standalone constraints of warp_engine in mode {args.mode}, as signed off\n",
        f"# {'-' * 66}\n",
        "#\n",
        f"# Generated by scripts/handoff_sdc.py{' at ' + args.source_id if args.source_id else ''} from\n",
        f"# {', '.join(flattener.sources)}, inlined in the order they are sourced.\n",
        "# Times are in ps and capacitances in fF, the units of the kit's Liberty.\n",
        "# The port budgets count from the mean clock arrival at the registers:\n",
        "# each at_mean_arrival of sign-off's sdc.tcl is replaced by the register\n",
        "# that it picks on the final layout with the three corners taken together.\n",
        "\n",
    ]
    text = "".join(header + body)
    for word in FORBIDDEN:
        for line in text.splitlines():
            if word in line.split("#", 1)[0]:
                raise SystemExit(f"'{word}' is left in the output: {line}")
    with open(args.out, "w") as stream:
        stream.write(text)
    if args.references:
        with open(args.references, "w") as stream:
            stream.write("\n".join(listing) + "\n")
    print(f"{args.out}: {len(flattener.sources)} files inlined, reference registers "
          + ", ".join(f"{c} {p.split('{')[-1].rstrip('}]')}" for c, p in references.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
