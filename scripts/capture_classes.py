#!/usr/bin/env python3
"""Sort the capture-mode hold ends of capture_paths.tcl into classes by trees, unit and kind."""
import argparse
import re
import sys
from collections import defaultdict

SYNC_FIRST = re.compile(r"u_(req|ack|ready|irq)_sync\.meta")
RESET_FIRST = re.compile(r"u_\w*reset_sync\.sample_first")
RESET_SYNC = re.compile(r"u_\w*reset_sync\.")
TREES = ("core", "apb", "none")


class ReportError(Exception):
    pass


def unit_of(name):
    if "/" not in name and "." not in name and "$" not in name:
        return "ports"
    match = re.match(r"(g_slice\[\d+\]\.)?(u_[a-z0-9_]+)", name)
    return match.group(2) if match else "dfr_top"


def kind_of(end):
    start, stop = end["start"], end["end"]
    if end["end_kind"] != "port" and stop.endswith("/SI"):
        return "scan link (SI)"
    if end["end_kind"] == "port" or end["start_kind"] == "port":
        return "port"
    if end["end_kind"].startswith("ICG"):
        return "clock-gate enable"
    if end["end_kind"].startswith("fakeram"):
        return "macro pin"
    if SYNC_FIRST.search(stop):
        return "synchronizer first stage"
    if RESET_FIRST.search(stop) or RESET_SYNC.search(stop):
        return "reset synchronizer"
    if end["launch"] == "apb" and end["capture"] == "core":
        return "configuration into the core"
    if end["launch"] == "core" and end["capture"] == "apb":
        return "status into the CSR"
    if end["start_kind"].startswith("fakeram"):
        return "macro output"
    return "same tree"


def read_report(path):
    trees = {}
    ends = []
    corner = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "corner" and len(fields) == 4:
                corner = fields[1]
            elif fields[0] == "tree" and len(fields) == 12:
                trees[fields[1]] = {key: float(value) for key, value in zip(fields[2::2], fields[3::2])}
            elif fields[0] in ("hold", "setup") and len(fields) == 9:
                check, slack, launch, capture, start_kind, end_kind, start, stop, delay = fields
                if launch not in TREES or capture not in TREES:
                    raise ReportError(f"{path}:{number}: unknown tree in: {line.strip()}")
                ends.append({"check": check, "slack": float(slack), "launch": launch, "capture": capture,
                             "start_kind": start_kind, "end_kind": end_kind, "start": start, "end": stop,
                             "delay": float(delay)})
            else:
                raise ReportError(f"{path}:{number}: unparsed line: {line.strip()}")
    if corner is None:
        raise ReportError(f"{path}: no corner line")
    if set(trees) != {"core", "apb"}:
        raise ReportError(f"{path}: tree lines for {sorted(trees)}, not apb and core")
    if not any(end["check"] == "setup" for end in ends):
        raise ReportError(f"{path}: no setup ends")
    return corner, trees, ends


def classify(ends, check, bound):
    classes = defaultdict(lambda: {"count": 0, "failing": 0, "worst": None, "example": None})
    for end in ends:
        if end["check"] != check or end["slack"] > bound:
            continue
        key = (f"{end['launch']}->{end['capture']}", kind_of(end), unit_of(end["end"]))
        entry = classes[key]
        entry["count"] += 1
        if end["slack"] < 0:
            entry["failing"] += 1
        if entry["worst"] is None or end["slack"] < entry["worst"]:
            entry["worst"] = end["slack"]
            entry["example"] = end
    return classes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="capture_paths.tcl outputs, one a corner")
    parser.add_argument("--hold-max", type=float, default=50.0, help="hold ends at or below this slack (ps)")
    parser.add_argument("--cross-min", type=float, default=0.0,
                        help="least hold slack (ps) of an end between the trees, at every corner")
    parser.add_argument("--worst", type=int, default=5, help="worst cross-tree hold paths listed per corner")
    args = parser.parse_args()

    failing = 0
    short_total = 0
    for path in args.reports:
        try:
            corner, trees, ends = read_report(path)
        except (OSError, ReportError) as error:
            sys.exit(f"capture_classes: {error}")
        print(f"corner {corner}")
        print("  tree   flops   mux ps   min ps  mean ps   max ps")
        for tree in ("core", "apb"):
            figures = trees[tree]
            print(f"  {tree:5} {int(figures['flops']):6} {figures['mux']:8.1f} {figures['min']:8.1f}"
                  f" {figures['mean']:8.1f} {figures['max']:8.1f}")
        print(f"  core mean minus apb mean: {trees['core']['mean'] - trees['apb']['mean']:.1f} ps")
        classes = classify(ends, "hold", args.hold_max)
        print(f"  hold ends at or below {args.hold_max:g} ps")
        print(f"  {'trees':10} {'kind':30} {'unit':22} {'count':>6} {'failing':>7} {'worst':>7}")
        for key in sorted(classes, key=lambda key: classes[key]["worst"]):
            entry = classes[key]
            print(f"  {key[0]:10} {key[1]:30} {key[2]:22} {entry['count']:6} {entry['failing']:7}"
                  f" {entry['worst']:7.1f}")
            failing += entry["failing"]
        cross = sorted((end for end in ends if end["check"] == "hold" and end["launch"] != end["capture"]
                        and "none" not in (end["launch"], end["capture"])), key=lambda end: end["slack"])
        short = [end for end in cross if end["slack"] < args.cross_min]
        if short:
            print(f"  {len(short)} ends between the trees below {args.cross_min:g} ps")
            short_total += len(short)
        print(f"  worst cross-tree hold paths ({len(cross)} at or below {args.hold_max:g} ps)")
        for end in cross[:args.worst]:
            print(f"    {end['slack']:7.1f} {end['launch']}->{end['capture']} data {end['delay']:6.1f}"
                  f" {end['start']} -> {end['end']}")
        setups = [end for end in ends if end["check"] == "setup"]
        worst_setup = min(setups, key=lambda end: end["slack"])
        cross_setup = [end for end in setups if end["launch"] != end["capture"] and "none" not in
                       (end["launch"], end["capture"])]
        print(f"  setup: worst {worst_setup['slack']:.1f} ps ({worst_setup['start']} -> {worst_setup['end']}),"
              f" worst cross-tree {min(end['slack'] for end in cross_setup):.1f} ps over {len(cross_setup)} ends"
              if cross_setup else f"  setup: worst {worst_setup['slack']:.1f} ps, no cross-tree end")
    verdict = "FAIL" if failing or short_total else "PASS"
    print(f"CAPTURE CLASSES {verdict}: {failing} hold ends below 0,"
          f" {short_total} ends between the trees below {args.cross_min:g} ps")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
