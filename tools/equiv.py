#!/usr/bin/env python3
"""Prove a gate netlist of dfr_top equal to the RTL with eqcheck."""

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

LIBRARY_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
THRESHOLDS = ["LVT", "RVT", "SLVT"]
LIBRARY_FILES = [
    "asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib",
    "asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_SIMPLE_{vt}_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_AO_{vt}_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_OA_{vt}_SS_nldm_211120.lib.gz",
]
CLOCKS = ["clk_core", "pclk", "scan_clk"]
UNKNOWN_FINDINGS = ("x", "undriven", "full_case", "parallel_case")


def libraries(macro):
    files = [os.path.join(LIBRARY_DIR, name.format(vt=vt)) for vt in THRESHOLDS for name in LIBRARY_FILES]
    return files + [os.path.join(LIBRARY_DIR, macro + ".lib")]


def drop_output(text, port):
    """Turn an output port of the top into a plain wire."""
    header = re.search(r"module\s+dfr_top\s*\((.*?)\);", text, re.S)
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"equiv: the netlist has no port {port}")
    kept = ", ".join(name for name in ports if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    declaration = re.compile(r"\boutput\s+(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;")
    if not declaration.search(text):
        sys.exit(f"equiv: no output declaration of {port} in the netlist")
    return declaration.sub(lambda match: "wire " + (match.group(1) or "") + port + ";", text, count=1)


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True, help="working folder, emptied first")
    parser.add_argument("--stages", help="stages folder of the synthesis run, as hints")
    parser.add_argument("--rtl", nargs="+", default=sorted(glob.glob("rtl/*.sv")))
    parser.add_argument("--tcm-levels", help="TCM_LEVELS, when not the RTL default")
    parser.add_argument("--define", action="append", default=[], help="a name for the RTL's `ifdef")
    parser.add_argument("--macro", default="fakeram_256x128", help="history macro cell")
    parser.add_argument("--scan", action="store_true", help="the netlist has stitched scan chains")
    parser.add_argument("--budget", type=int, default=3600, help="wall-clock budget in seconds")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    # eqcheck refuses paths through links, so everything lies in the real folder
    work = os.path.realpath(args.work)
    netlist = os.path.realpath(args.netlist)
    if not os.path.isfile(netlist):
        sys.exit(f"equiv: no netlist at {args.netlist}")
    shutil.rmtree(work, ignore_errors=True)
    inputs = os.path.join(work, "in")
    os.makedirs(inputs)

    # Reference from the RTL
    command = ["gatesyn", "ref", "--top", "dfr_top", "-o", os.path.join(inputs, "ref.v"),
               "--findings", os.path.join(inputs, "ref.findings")]
    for library in libraries(args.macro):
        command += ["--lib", library]
    if args.tcm_levels is not None:
        command += ["-G", f"TCM_LEVELS={args.tcm_levels}"]
    for name in args.define:
        command += ["-D", f"{name}=1"]
    if args.scan:
        command += ["--remove-port", "scan_out"]
    command += [os.path.realpath(path) for path in args.rtl]
    with open(os.path.join(work, "ref.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"equiv: the reference was not written, see {work}/ref.log")

    # Candidate
    with open(netlist) as source:
        text = source.read()
    if args.scan:
        text = drop_output(text, "scan_out")
    with open(os.path.join(inputs, "net.v"), "w") as copy:
        copy.write(text)

    # An x in the RTL may take any value, as in synthesis
    with open(os.path.join(inputs, "ref.findings")) as findings:
        kinds = {line.split()[0] for line in findings if line.strip() and not line.startswith("/*")}
    unknowns = sorted(kinds.intersection(UNKNOWN_FINDINGS))

    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: 'dfr_top'",
        "verilog_design2_top: 'dfr_top'",
        f"liberty_files: {quoted(libraries(args.macro))}",
        "mode: replace",
        f"golden_x: {'dont_care' if unknowns else 'free'}",
        "coarse_cells: true",
        f"clock: {quoted(CLOCKS)}",
        # Several clocks: glitches and crossings are left to the crossing check
        "control_rule: off",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if args.scan:
        job += ["constants: {scan_en: 0}",
                "ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']"]
    if args.stages:
        shutil.copytree(os.path.realpath(args.stages), os.path.join(inputs, "stages"))
        job.append("hints: ['in/stages']")
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")
    if unknowns:
        print(f"equiv: the RTL holds {', '.join(unknowns)}, so golden_x is dont_care")

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(work, "run.log"), "w") as log:
        log.write(result.stdout)
    verdict = [line for line in result.stdout.splitlines() if "Verdict:" in line]
    print(verdict[-1].split("[eqcheck] ")[-1] if verdict else f"equiv: no verdict, see {work}/run.log")
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
