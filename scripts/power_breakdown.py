#!/usr/bin/env python3
"""Sum sign-off's per-instance power by cell class and by unit."""

import argparse
import collections
import csv
import re
import sys

CLOCK_TREE = re.compile(r"^(clkbuf|clkload|clock_|macro_clock|macro_feed|sched_|scan_clock)")
UNIT = re.compile(r"^(g_slice\[\d+\]\.u_slice_monitor|u_\w+?)[.\\]")
COUNTER = re.compile(r"\.(u_\w*counter|g_tcm\[\d+\]\.u_tcm_monitor\.u_\w*counter)\.")


def cell_class(name, cell):
    if cell.startswith("fakeram"):
        return "macros"
    if cell.startswith(("DFF", "SDF")):
        return "flops"
    if cell.startswith("ICG"):
        return "clock gates"
    if name.startswith("hold"):
        return "hold buffers"
    if CLOCK_TREE.match(name):
        return "clock buffers and inverters"
    if name.startswith(("input", "output")):
        return "port buffers"
    return "other logic"


def unit_of(name):
    match = UNIT.match(name)
    if not match:
        return "(layout and glue)"
    unit = match.group(1)
    if unit.startswith("g_slice"):
        unit = "slice monitors"
        if COUNTER.search(name):
            unit = "slice monitors, counters"
    return unit


def read_instances(path):
    rows = []
    with open(path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None or header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise SystemExit("power_breakdown: FAIL, %s has no instance table header" % path)
        total = header.index("total_w")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(header):
                raise SystemExit("power_breakdown: FAIL, %s line %d has %d fields" % (path, number, len(row)))
            rows.append((row[0], row[1], float(row[total])))
    if not rows:
        raise SystemExit("power_breakdown: FAIL, %s lists no instance" % path)
    return rows


def table(title, sums, counts, order=None):
    lines = [title, "%-44s %10s %8s" % ("", "mW", "cells")]
    keys = order or sorted(sums, key=lambda key: -sums[key])
    for key in keys:
        lines.append("%-44s %10.3f %8d" % (key, sums[key] * 1e3, counts[key]))
    lines.append("%-44s %10.3f %8d" % ("total", sum(sums.values()) * 1e3, sum(counts.values())))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--macro-mw", type=float, default=0.0,
                        help="power that sign-off adds to each macro beyond its Liberty, in mW")
    parser.add_argument("--out", help="report file (default: standard output)")
    args = parser.parse_args()

    rows = read_instances(args.instances)
    class_sums = collections.defaultdict(float)
    class_counts = collections.Counter()
    unit_sums = collections.defaultdict(float)
    unit_counts = collections.Counter()
    flops_by_unit = collections.defaultdict(float)
    flop_counts = collections.Counter()
    for name, cell, watts in rows:
        kind = cell_class(name, cell)
        if kind == "macros":
            watts += args.macro_mw * 1e-3
        class_sums[kind] += watts
        class_counts[kind] += 1
        if kind != "macros":
            unit = unit_of(name)
            unit_sums[unit] += watts
            unit_counts[unit] += 1
            if kind == "flops":
                flops_by_unit[unit] += watts
                flop_counts[unit] += 1

    lines = ["power_breakdown: %s (%d instances, %.1f mW added to each macro)"
             % (args.instances, len(rows), args.macro_mw), ""]
    lines += table("By cell class", class_sums, class_counts)
    lines += [""]
    lines += table("Outside the macros, by unit", unit_sums, unit_counts)
    lines += [""]
    lines += table("Flops, by unit", flops_by_unit, flop_counts)
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
