#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_shift.py
# Scan shift simulation of a stitched netlist
# ------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import time

ROOT         = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH        = os.path.join(ROOT, "tb/scan/scan_shift_tb.v")
MACRO_MODELS = [os.path.join(ROOT, "tb/macros/fakeram7_64x256.v"),
                "$FLOW_HOME/platforms/asap7/verilog/fakeram7_256x32.v"]
CELL_MODELS  = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
                "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
                "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]

# The kit's flops and latches switch in zero time, so a flop whose clock
# passes more buffers or gates than its neighbour's takes the neighbour's
# new bit. Their outputs are given this delay in the generated models.
CLOCK_TO_OUTPUT_NS = 0.05

BURST_BITS   = 64
EXTRA_CYCLES = 16


class Failure(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Failure(f"missing file {path}")
    return path


# ------------------------------------------------------------------
# Netlist and chains
# ------------------------------------------------------------------

def read_netlist(path):
    """Instances as {name: (cell, {pin: net})}, and assigned nets."""
    text = open(need(path)).read()
    instances, aliases = {}, {}
    for match in re.finditer(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
        aliases[match.group(1).lstrip("\\")] = match.group(2).lstrip("\\")
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")
    for match in statement.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "inout", "wire"):
            continue
        pins = {pin: net.lstrip("\\") for pin, net in connection.findall(body)}
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        raise Failure(f"no instances read from {path}")
    return instances, aliases


def trace_chains(instances, aliases, outputs_of, count):
    """Follows each scan_out back through SI pins to its scan_in."""
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in outputs_of.get(cell, ()):
                drivers[net] = (name, cell, pin)

    chains = []
    for index in range(count):
        net = aliases.get(f"scan_out[{index}]", f"scan_out[{index}]")
        length, inverted, lockups, seen = 0, 0, [], set()
        while True:
            net = aliases.get(net, net)
            if net == f"scan_in[{index}]":
                break
            if net not in drivers:
                raise Failure(f"chain {index}: net {net} has no driver, {length} flops back from scan_out")
            name, cell, pin = drivers[net]
            if name in seen:
                raise Failure(f"chain {index}: loop at {name}")
            seen.add(name)
            pins = instances[name][1]
            if cell.startswith("SDFH") and pin == "QN":
                length += 1
                inverted ^= 1
                net = pins.get("SI")
            elif cell.startswith("DLL"):
                lockups.append(name)
                net = pins.get("D")
            elif cell.startswith(("BUF", "HB")):
                net = pins.get("A")
            elif cell.startswith("INV"):
                inverted ^= 1
                net = pins.get("A")
            else:
                raise Failure(f"chain {index}: {name} ({cell}) drives the chain")
        chains.append({"length": length, "inverted": inverted, "lockups": lockups})
    return chains


# ------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------

def write_cell_models(cells, flow_home, path):
    """The kit's RVT models, renamed for LVT and SLVT, with each
    primitive once and a delay on the flops' and latches' outputs."""
    model_dir = os.path.join(flow_home, "platforms/asap7/verilog/stdcell")
    modules, primitives = {}, {}
    for name in CELL_MODELS:
        text = open(need(os.path.join(model_dir, name))).read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.M | re.S):
            modules.setdefault(match.group(1), match.group(0))

    outputs_of, written, missing = {}, [], []
    for cell in sorted(cells):
        match = re.fullmatch(r"(\w+_ASAP7_75t_)(R|L|SL)", cell)
        source = match.group(1) + "R" if match else None
        if source not in modules:
            missing.append(cell)
            continue
        body = re.sub(r"^module\s+\w+", f"module {cell}", modules[source])
        if "altos_dff" in body or ("altos_latch" in body and "GCLK" not in body):
            body = re.sub(r"\bbuf\s*\((Q\w*),", rf"buf #({CLOCK_TO_OUTPUT_NS}) (\1,", body)
        outputs_of[cell] = {name for names in re.findall(r"^\s*output\s+([\w\s,]+);", body, re.M)
                            for name in re.split(r"[\s,]+", names) if name}
        written.append(body)
    if missing:
        raise Failure(f"no kit model for {', '.join(missing[:5])}")

    with open(path, "w") as handle:
        handle.write("// Generated by scripts/scan_shift.py from the ASAP7 kit's models\n")
        handle.write("`timescale 1ns/10ps\n`celldefine\n\n")
        handle.write("\n\n".join(list(primitives.values()) + written))
        handle.write("\n\n`endcelldefine\n")
    return outputs_of


def write_macro_models(flow_home, work):
    """The SRAM models without their specify blocks, whose edge-sensitive
    paths Icarus rejects. They only hold SDF placeholders."""
    paths = []
    for source in MACRO_MODELS:
        source = need(source.replace("$FLOW_HOME", flow_home))
        text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", open(source).read(), flags=re.M | re.S)
        path = os.path.join(work, os.path.basename(source))
        with open(path, "w") as handle:
            handle.write(f"// Generated by scripts/scan_shift.py from {source}\n")
            handle.write(text)
        paths.append(path)
    return paths


# ------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------

def simulate(netlist, models, macros, chains, cycles, work, deadline):
    started = time.time()
    binary = os.path.join(work, "scan_shift.vvp")
    compile_log = os.path.join(work, "compile.log")
    command = ["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb",
               f"-Pscan_shift_tb.CHAINS={len(chains)}", BENCH, models, *macros, netlist]
    with open(compile_log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                timeout=max(1, deadline - time.time()))
    if result.returncode:
        raise Failure(f"iverilog failed, see {compile_log}")
    compiled = time.time()

    run_log = os.path.join(work, "run.log")
    with open(run_log, "w") as log:
        result = subprocess.run(["vvp", "-n", binary, f"+cycles={cycles}", f"+burst={BURST_BITS}"], stdout=log,
                                stderr=subprocess.STDOUT, timeout=max(1, deadline - time.time()))
    lines = open(run_log).read().splitlines()
    if result.returncode or "SHIFT DONE" not in lines:
        raise Failure(f"vvp did not finish, see {run_log}")
    print(f"compiled in {compiled - started:.0f} s, simulated in {time.time() - compiled:.0f} s")

    samples = []
    width = len(chains)
    for line in lines:
        if not line.startswith("SHIFT") or line == "SHIFT DONE":
            continue
        match = re.fullmatch(rf"SHIFT (\d+) ([01]{{{width}}}) ([01xz]{{{width}}})", line)
        if not match or int(match.group(1)) != len(samples):
            raise Failure(f"unparsed line in {run_log}: {line}")
        samples.append(match.groups())
    if len(samples) != cycles:
        raise Failure(f"{len(samples)} of {cycles} cycles printed")
    return samples


def judge(chains, samples):
    """Bit k of scan_out after edge c must be bit k applied before edge
    c - L + 1, inverted for each QN and inverter on the way."""
    count = len(chains)
    applied = [[row[1][count - 1 - index] for row in samples] for index in range(count)]
    seen    = [[row[2][count - 1 - index] for row in samples] for index in range(count)]
    failures = 0
    for index, chain in enumerate(chains):
        length, flip = chain["length"], chain["inverted"]
        expected = [None] * (length - 1) + [
            str(int(bit) ^ flip) for bit in applied[index][:len(samples) - length + 1]]
        known = next((cycle for cycle, bit in enumerate(seen[index]) if bit in "01"), None)
        compared = sum(1 for bit in expected if bit is not None)
        wrong = sum(1 for want, got in zip(expected, seen[index]) if want is not None and want != got)

        # The latency actually seen, for the failure line
        latency = None
        for delay in range(1, len(samples)):
            for parity in (0, 1):
                if all(seen[index][cycle] == str(int(applied[index][cycle - delay + 1]) ^ parity)
                       for cycle in range(delay - 1, len(samples))):
                    latency = f"{delay}{' inverted' if parity else ''}"
                    break
            if latency:
                break

        passed = wrong == 0 and compared > 0 and known == length - 1
        failures += not passed
        lockups = " ".join(chain["lockups"]) or "-"
        print(f"{'PASS' if passed else 'FAIL'}  chain {index:<2}  length {length:>5}"
              f"{' inverted' if flip else '         '}  {compared} bits compared, {wrong} wrong,"
              f" {'never known' if known is None else f'known from edge {known + 1}'},"
              f" pattern {f'at {latency}' if latency else 'not found'}, lockups {lockups}")
    return failures


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True, help="folder for the generated models and logs")
    parser.add_argument("--chains", type=int, default=12)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for the whole check")
    args = parser.parse_args()

    start = time.time()
    deadline = start + args.timeout
    try:
        flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
        os.makedirs(args.work, exist_ok=True)
        macros = write_macro_models(flow_home, args.work)
        need(BENCH)

        instances, aliases = read_netlist(args.netlist)
        models = os.path.join(args.work, "cells.v")
        cells = {cell for cell, _ in instances.values() if "_ASAP7_75t_" in cell}
        outputs_of = write_cell_models(cells, flow_home, models)
        chains = trace_chains(instances, aliases, outputs_of, args.chains)
        cycles = max(chain["length"] for chain in chains) + BURST_BITS + EXTRA_CYCLES

        samples = simulate(os.path.abspath(args.netlist), models, macros, chains, cycles, args.work, deadline)
        failures = judge(chains, samples)
    except subprocess.TimeoutExpired:
        print(f"SCAN FAIL  time-out after {args.timeout} s")
        return 1
    except OSError as error:
        print(f"SCAN FAIL  {error}")
        return 1
    except Failure as failure:
        print(f"SCAN FAIL  {failure}")
        return 1

    elapsed = time.time() - start
    verdict = "SCAN FAIL" if failures else "SCAN PASS"
    print(f"{verdict}  {args.chains - failures} of {args.chains} chains, {cycles} cycles, {elapsed:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
