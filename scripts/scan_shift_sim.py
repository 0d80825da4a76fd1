#!/usr/bin/env python3
"""Scan shift simulation of the stitched netlist: every chain's length and contents."""

import argparse
import os
import pathlib
import random
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
KIT_MODELS = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDFH")
REPEATER = re.compile(r"^(BUF|HB\d|INV)")
IDENTIFIER = r"(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"


class ChainError(Exception):
    pass


def read_netlist(path, top):
    text = pathlib.Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    body = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule" % re.escape(top), text, re.S)
    if not body:
        raise ChainError("module %s is not in %s" % (top, path))
    body = body.group(1)

    ports = []
    for statement in body.split(";"):
        match = re.match(r"\s*(input|output|inout)\s+(\[\s*\d+\s*:\s*\d+\s*\])?\s*([\w\s,]+)$", statement)
        if match:
            direction, width, names = match.groups()
            for name in names.split(","):
                ports.append((direction, (width or "").replace(" ", ""), name.strip()))

    instances = []
    for statement in body.split(";"):
        match = re.match(r"\s*([A-Za-z_]\w*)\s+" + IDENTIFIER + r"\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        cell, name, connections = match.groups()
        if cell in ("input", "output", "inout", "wire", "assign", "reg"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\s*\[\s*\d+\s*\])?)?\s*\)", connections):
            if net:
                pins[pin] = re.sub(r"\s+", "", net) if not net.startswith("\\") else net.strip()
        instances.append((cell, name.strip(), pins))

    assigns = re.findall(r"\bassign\s+" + IDENTIFIER + r"\s*=\s*" + IDENTIFIER + r"\s*;", body)
    return ports, instances, assigns


def trace_chains(instances, assigns, chains):
    """Each chain as a list of flops from scan_in[i] to scan_out[i], with its inversion count."""
    loads = {}
    for cell, name, pins in instances:
        for pin, net in pins.items():
            if pin not in ("Y", "QN", "Q", "GCLK", "rd_out"):
                loads.setdefault(net, []).append((cell, name, pin, pins))
    aliases = {}
    for left, right in assigns:
        aliases.setdefault(right, []).append(left)

    def reach(net, inversions):
        """The scan inputs and chain outputs reached from a net through repeaters alone."""
        found = []
        pending = [(net, inversions)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.fullmatch(r"scan_out\[\d+\]", net):
                found.append(("out", net, inversions))
            for alias in aliases.get(net, []):
                pending.append((alias, inversions))
            for cell, name, pin, pins in loads.get(net, []):
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", name, inversions))
                elif REPEATER.match(cell) and pin == "A" and "Y" in pins:
                    pending.append((pins["Y"], inversions + (1 if cell.startswith("INV") else 0)))
        return found

    outputs = {name: pins.get("QN") for cell, name, pins in instances if SCAN_FLOP.match(cell)}
    traced = []
    for index in range(chains):
        net = "scan_in[%d]" % index
        flops = []
        inversions = 0
        while True:
            found = reach(net, 0)
            if len(found) != 1:
                raise ChainError("chain %d forks or breaks after %s: %s" % (
                    index, flops[-1] if flops else net, [item[1] for item in found][:4]))
            kind, name, path_inversions = found[0]
            inversions += path_inversions
            if kind == "out":
                if name != "scan_out[%d]" % index:
                    raise ChainError("chain %d ends on %s" % (index, name))
                break
            if name in flops:
                raise ChainError("chain %d loops at %s" % (index, name))
            flops.append(name)
            inversions += 1
            net = outputs[name]
        traced.append({"flops": flops, "inversions": inversions})
    # Spare flops stay off the chains, with SI and SE tied, until a fix stitches one in.
    spares = {name for name in outputs if name.lstrip("\\").startswith("spare_")}
    return traced, set(outputs) - spares, spares


def kit_models(netlist_cells, flow_home, out_path):
    folder = pathlib.Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"
    modules = {}
    primitives = {}
    for name in KIT_MODELS:
        text = (folder / name).read_text()
        for kind, item, body in re.findall(r"\b(module|primitive)\s+(\w+)(.*?)\bend\1\b", text, re.S):
            if kind == "primitive":
                primitives.setdefault(item, "primitive %s%sendprimitive\n" % (item, body))
            else:
                modules[VT_SUFFIX.sub("", item)] = (item, body)
    lines = ["`timescale 1ns/10ps"] + list(primitives.values())
    missing = []
    for cell in sorted(netlist_cells):
        base = VT_SUFFIX.sub("", cell)
        if base == cell:
            continue
        if base not in modules:
            # Tap, filler and decap cells have no ports and no function.
            if re.match(r"^(TAPCELL|FILLER|DECAP)", base):
                lines.append("module %s;\nendmodule" % cell)
            else:
                missing.append(cell)
            continue
        item, body = modules[base]
        # The kit's models have no delays, so behind a buffered clock tree a
        # flop on a later branch would take its neighbor's new output in the
        # same time step. The run-time copy gives flop outputs 10 ps.
        if "altos_dff" in body:
            body = re.sub(r"\bbuf\s*\(\s*(QN?)\s*,", r"buf #(0.01) (\1,", body)
        lines.append("`celldefine\nmodule %s%sendmodule\n`endcelldefine" % (cell, body))
    pathlib.Path(out_path).write_text("\n".join(lines) + "\n")
    return missing


def probe_reference(name):
    """Hierarchical reference to a flop's QN, as an escaped name so that any netlist name fits."""
    return "dut.\\%s .QN" % name.lstrip("\\")


def harness(ports, top, cycles, chains, probes=()):
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;"]
    held = {"scan_mode": 1, "scan_en": 1, "core_rst_n": 1, "presetn": 1}
    connections = []
    for direction, width, name in ports:
        if direction == "input":
            value = held.get(name, 0)
            lines.append("  logic %s %s = %d;" % (width, name, value) if width else
                         "  logic %s = %d;" % (name, value))
        else:
            lines.append("  wire %s %s;" % (width, name) if width else "  wire %s;" % name)
        connections.append(".%s(%s)" % (name, name))
    lines += [
        "  %s dut (%s);" % (top, ", ".join(connections)),
        "  logic [%d:0] pattern [0:%d];" % (chains - 1, cycles - 1),
        "  integer cycle;",
        "  integer out_file;",
        "  initial begin",
        "    string pattern_file;",
        "    string out_name;",
    ] + (["    string probe_name;", "    integer probe_file;"] if probes else []) + [
        "    if (!$value$plusargs(\"pattern=%s\", pattern_file)) $fatal(1, \"no +pattern\");",
        "    if (!$value$plusargs(\"out=%s\", out_name)) $fatal(1, \"no +out\");",
        "    $readmemh(pattern_file, pattern);",
        "    out_file = $fopen(out_name, \"w\");",
    ]
    if probes:
        lines += [
            "    if (!$value$plusargs(\"probe=%s\", probe_name)) $fatal(1, \"no +probe\");",
            "    probe_file = $fopen(probe_name, \"w\");",
        ]
    lines += [
        "    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles,
        "      scan_in = pattern[cycle];",
        "      #4;",
        "      $fwrite(out_file, \"%b\\n\", scan_out);",
    ]
    # Every flop's QN beside scan_out, in groups, so that no statement gets too wide
    group = 256
    for first in range(0, len(probes), group):
        part = probes[first:first + group]
        lines.append("      $fwrite(probe_file, \"%s\", %s);" % ("%b" * len(part), ", ".join(
            probe_reference(name) for name in part)))
    if probes:
        lines.append("      $fwrite(probe_file, \"\\n\");")
    lines += [
        "      scan_clk = 1;",
        "      #5;",
        "      scan_clk = 0;",
        "      #1;",
        "    end",
        "    $fclose(out_file);",
    ] + (["    $fclose(probe_file);"] if probes else []) + [
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def observe_order(probe_text, probes, pattern, chains, window):
    """Each flop's chain, position and parity from its QN stream: position k repeats the
    chain's scan_in k + 1 cycles late."""
    rows = probe_text.split()
    cycles = len(pattern)
    if len(rows) != cycles or any(len(row) != len(probes) for row in rows):
        raise ChainError("the probe file has %d rows for %d cycles and %d flops" % (len(rows), cycles, len(probes)))
    sent = ["".join(str((word >> index) & 1) for word in pattern) for index in range(chains)]
    mask = (1 << window) - 1
    keys = {}
    for index in range(chains):
        for lag in range(1, cycles - window + 1):
            key = int(sent[index][cycles - window - lag:cycles - lag], 2)
            if key in keys or key ^ mask in keys:
                raise ChainError("the pattern repeats a %d-cycle window; use another seed" % window)
            keys[key] = (index, lag)
    placed = {}
    unplaced = []
    for name, stream in zip(probes, ("".join(column) for column in zip(*rows))):
        if "x" in stream or "z" in stream:
            unplaced.append(name)
            continue
        key = int(stream[cycles - window:], 2)
        hit = None
        for flip in (0, 1):
            if key ^ (mask if flip else 0) in keys:
                hit = keys[key ^ (mask if flip else 0)] + (flip,)
        if hit is None:
            unplaced.append(name)
            continue
        index, lag, flip = hit
        expected = sent[index][:cycles - lag]
        if flip:
            expected = expected.translate(str.maketrans("01", "10"))
        if stream[lag:] != expected:
            unplaced.append(name)
            continue
        # QN shows the flop's state inverted, so an unflipped stream means an inverted state.
        placed.setdefault(index, {}).setdefault(lag - 1, []).append((name.lstrip("\\"), flip ^ 1))
    return placed, unplaced


def write_order(path, traced, measured, placed, unplaced):
    lines = ["# Scan chains as the shift simulation saw them: each flop placed by the stream on its QN",
             "# flop POSITION NAME in PARITY, PARITY from scan_in to the flop's state"]
    for index, chain in enumerate(traced):
        lines.append("chain %d in scan_in[%d] out scan_out[%d] length %d measured %s" % (
            index, index, index, len(chain["flops"]), measured[index].replace(" ", "_")))
        for position in sorted(placed.get(index, {})):
            for name, parity in placed[index][position]:
                lines.append("flop %d %s in %d" % (position, name, parity))
        lines.append("end chain %d" % index)
    lines += ["unplaced %s" % name.lstrip("\\") for name in unplaced]
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True, help="build folder for the simulation")
    parser.add_argument("--top", default="dfr_top")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--extra", type=int, default=64, help="cycles past the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--macro-model", default=str(ROOT / "tb" / "models" / "fakeram_256x128.sv"),
                        help="simulation model of the history macro")
    parser.add_argument("--simulator", default=os.environ.get("VERILATOR", "verilator"))
    parser.add_argument("--chain-report", help="the stitching step's chain report, held against the netlist")
    parser.add_argument("--out", help="file for the key value summary")
    parser.add_argument("--order", help="file for the flop order seen on every flop's QN in the simulation")
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    if args.order:
        pathlib.Path(args.order).unlink(missing_ok=True)
    try:
        ports, instances, assigns = read_netlist(args.netlist, args.top)
        traced, scan_flops, spare_flops = trace_chains(instances, assigns, args.chains)
    except (ChainError, OSError) as error:
        print("scan_shift_sim: FAIL, %s" % error)
        return 2
    chained = [flop for chain in traced for flop in chain["flops"]]
    unchained = scan_flops - set(chained)
    planned = {}
    if args.chain_report:
        for line in pathlib.Path(args.chain_report).read_text().splitlines():
            match = re.match(r"chain (\d+) \S+ length (\d+) first (\S+) last (\S+)", line)
            if match:
                # The report escapes brackets in names, the netlist escapes whole names.
                planned[int(match.group(1))] = (int(match.group(2)), match.group(3).replace("\\", ""),
                                                match.group(4).replace("\\", ""))

    # Simulation
    cells = {cell for cell, name, pins in instances}
    missing = kit_models(cells, os.environ.get("FLOW_HOME", "/opt/orfs/flow"), work / "cells.v")
    own = [args.macro_model]
    missing = [cell for cell in missing if not any(cell in path for path in own)]
    if missing:
        print("scan_shift_sim: FAIL, no model for %s" % ", ".join(missing))
        return 2
    longest = max(len(chain["flops"]) for chain in traced)
    cycles = longest + args.extra
    probes = []
    if args.order:
        probes = chained + sorted((scan_flops | spare_flops) - set(chained))
    (work / "scan_shift_tb.sv").write_text(harness(ports, args.top, cycles, args.chains, probes))
    generator = random.Random(args.seed)
    pattern = [generator.getrandbits(args.chains) for _ in range(cycles)]
    (work / "pattern.hex").write_text("".join("%04x\n" % word for word in pattern))

    build = [args.simulator, "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--x-assign", "unique", "--x-initial", "unique", "--top-module", "scan_shift_tb",
             "-Mdir", str(work / "obj"), "-j", "4", "-CFLAGS", "-O1",
             str(work / "cells.v"), *own, str(pathlib.Path(args.netlist).resolve()),
             str(work / "scan_shift_tb.sv")]
    result = subprocess.run(build, capture_output=True, text=True)
    (work / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print("scan_shift_sim: FAIL, the simulation did not build (see %s)" % (work / "build.log"))
        return 2
    probe_option = ["+probe=%s" % (work / "probe.txt")] if probes else []
    result = subprocess.run([str(work / "obj" / "Vscan_shift_tb"), "+verilator+rand+reset+2",
                             "+verilator+seed+%d" % args.seed, "+pattern=%s" % (work / "pattern.hex"),
                             "+out=%s" % (work / "scan_out.txt"), *probe_option], capture_output=True, text=True)
    (work / "run.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not (work / "scan_out.txt").exists():
        print("scan_shift_sim: FAIL, the simulation did not run (see %s)" % (work / "run.log"))
        return 2
    observed = (work / "scan_out.txt").read_text().split()

    # Each chain must give back the bits it took, exactly its length later and
    # inverted once per SDFH and per inverter on the way.
    lines = []
    failed = 0
    measured_lags = []
    print("chain  flops  inverted  measured  result")
    for index, chain in enumerate(traced):
        length = len(chain["flops"])
        inverted = chain["inversions"] % 2
        column = args.chains - 1 - index
        stream = [word[column] for word in observed]
        sent = [(word >> index) & 1 for word in pattern]
        measured = "none"
        for lag in range(cycles - args.extra // 2):
            for flip in (0, 1):
                if all(stream[t] == str(sent[t - lag] ^ flip) for t in range(lag, cycles)):
                    measured = "%d%s" % (lag, " inverted" if flip else "")
                    break
            if measured != "none":
                break
        measured_lags.append(measured)
        expected = "%d%s" % (length, " inverted" if inverted else "")
        passed = measured == expected
        note = ""
        if args.chain_report:
            ends = (length, chain["flops"][0].lstrip("\\") if length else "",
                    chain["flops"][-1].lstrip("\\") if length else "")
            if planned.get(index) != ends:
                passed = False
                note = " (chain report: %s)" % (planned.get(index),)
        failed += not passed
        print("%5d  %5d  %8s  %8s  %s%s" % (index, length, "yes" if inverted else "no", measured,
                                            "PASS" if passed else "FAIL", note))
        lines.append("chain_%d_length %d" % (index, length))
        lines.append("chain_%d_measured %s" % (index, measured.replace(" ", "_")))
    everyone = not unchained
    print("%s every scan flop on a chain: %d of %d chained" % ("PASS" if everyone else "FAIL",
                                                                len(scan_flops & set(chained)), len(scan_flops)))
    failed += not everyone
    lines += ["scan_flops %d" % len(scan_flops), "chained_flops %d" % len(chained),
              "spare_flops_off_chains %d" % len(spare_flops - set(chained)),
              "spare_flops_on_chains %d" % len(spare_flops & set(chained)), "cycles %d" % cycles,
              "scan_shift_sim %s" % ("fail" if failed else "pass")]
    print("\n".join(lines[-6:]))
    if args.order:
        try:
            placed, unplaced = observe_order((work / "probe.txt").read_text(), probes, pattern, args.chains,
                                             min(args.extra, 64))
        except (ChainError, OSError) as error:
            print("scan_shift_sim: FAIL, %s" % error)
            return 2
        write_order(args.order, traced, measured_lags, placed, unplaced)
        seen = sum(len(names) for chain in placed.values() for names in chain.values())
        print("observed_flops %d unplaced %d, order in %s" % (seen, len(unplaced), args.order))
    if args.out:
        pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
