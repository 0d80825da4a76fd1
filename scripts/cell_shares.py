#!/usr/bin/env python3
"""Hold-buffer area share, SLVT share and row utilization of a placed DEF."""

import argparse
import glob
import os
import re
import sys

PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def platform_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    names = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram_256x128.lef", "fakeram7_256x256.lef"]
    return [os.path.join(platform, "lef", name) for name in names]


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "CLASS" and macro:
                    sizes.setdefault(macro, {})["class"] = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes.setdefault(macro, {})["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def statements(text):
    for statement in text.split(";"):
        words = statement.split()
        if words:
            yield words


def section(text, name):
    match = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s\b" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise SystemExit("cell_shares: FAIL, %s has no DEF units" % path)
    units = float(units.group(1))

    rows = []
    for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append({"site": site, "x": int(x), "y": int(y), "count": int(count_x) * int(count_y),
                     "step": int(step_x)})

    components = []
    for words in statements(section(text, "COMPONENTS")):
        if words[0] != "-":
            continue
        component = {"name": words[1], "master": words[2], "placed": None, "halo": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                component["placed"] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            elif word == "HALO":
                component["halo"] = tuple(int(value) for value in words[index + 1:index + 5])
        components.append(component)

    blockages = []
    for words in statements(section(text, "BLOCKAGES")):
        if "PLACEMENT" not in words or "SOFT" in words or "PARTIAL" in words:
            continue
        numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
        for index in range(0, len(numbers) - 3, 4):
            x1, y1, x2, y2 = numbers[index:index + 4]
            blockages.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return units, rows, components, blockages


def subtract(intervals, low, high):
    left = []
    for start, end in intervals:
        if high <= start or low >= end:
            left.append((start, end))
            continue
        if start < low:
            left.append((start, low))
        if high < end:
            left.append((high, end))
    return left


def measure(def_path, lef_paths, hold_prefixes):
    sizes = read_lef_sizes(lef_paths)
    units, rows, components, blockages = read_def(def_path)

    missing = sorted({component["master"] for component in components} - set(sizes))
    if missing:
        raise SystemExit("cell_shares: FAIL, no LEF size for " + ", ".join(missing[:5]))

    site_height = None
    keepouts = list(blockages)
    cell_area = 0.0
    cell_count = 0
    slvt_count = 0
    hold_area = 0.0
    hold_count = 0
    hold_by_prefix = {prefix: 0 for prefix in hold_prefixes}
    spare_count = 0
    spare_area = 0.0
    for component in components:
        master = component["master"]
        width, height = sizes[master]["size"]
        if sizes[master].get("class") == "BLOCK":
            if component["placed"]:
                x, y, orient = component["placed"]
                if orient in ("N", "S", "FN", "FS"):
                    box_width, box_height = width * units, height * units
                else:
                    box_width, box_height = height * units, width * units
                left, bottom, right, top = component["halo"] or (0, 0, 0, 0)
                keepouts.append((x - left, y - bottom, x + box_width + right, y + box_height + top))
            continue
        if PHYSICAL_ONLY.match(master):
            continue
        area = width * height
        cell_area += area
        cell_count += 1
        site_height = site_height or height
        if master.endswith("_SL"):
            slvt_count += 1
        # Spares are standard cells in both shares and never hold buffers.
        if component["name"].startswith("spare_"):
            spare_count += 1
            spare_area += area
            continue
        prefix = next((prefix for prefix in hold_prefixes if component["name"].startswith(prefix)), None)
        if prefix is not None and master.startswith("BUF"):
            hold_area += area
            hold_count += 1
            hold_by_prefix[prefix] += 1

    if cell_count == 0 or not rows:
        raise SystemExit("cell_shares: FAIL, the DEF has no standard cells or no rows")

    row_height = (site_height or 0.27) * units
    row_area = 0.0
    for row in rows:
        free = [(row["x"], row["x"] + row["count"] * row["step"])]
        for x1, y1, x2, y2 in keepouts:
            if y1 < row["y"] + row_height and y2 > row["y"]:
                free = subtract(free, x1, x2)
        row_area += sum(end - start for start, end in free) * row_height / (units * units)

    figures = {
        "cells": cell_count,
        "cell_area_um2": cell_area,
        "hold_buffers": hold_count,
        "hold_area_um2": hold_area,
        "hold_area_pct": 100.0 * hold_area / cell_area,
        "spare_cells": spare_count,
        "spare_area_um2": spare_area,
        "slvt_cells": slvt_count,
        "slvt_pct": 100.0 * slvt_count / cell_count,
        "row_area_um2": row_area,
        "utilization_pct": 100.0 * cell_area / row_area if row_area else float("inf"),
    }
    for prefix, count in hold_by_prefix.items():
        figures["hold_buffers_%s" % prefix] = count
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", help="cell and macro LEFs (default: the platform's)")
    parser.add_argument("--hold-prefix", action="append",
                        help="instance name prefix of buffers inserted for hold (default: hold, the repair's "
                             "buffers in the clock tree stage and the ECO, scan_clock_delay, the ECO's delay "
                             "buffers on the APB scan clock, and capture_hold, its delay buffers between the "
                             "clock trees)")
    parser.add_argument("--hold-limit", type=float, default=10.0, help="percent of standard-cell area")
    parser.add_argument("--slvt-limit", type=float, default=25.0, help="percent of cells")
    parser.add_argument("--utilization-limit", type=float, default=70.0,
                        help="percent of the rows outside macro halos and placement blockages")
    parser.add_argument("--out", help="file for the key value summary")
    args = parser.parse_args()

    if not os.path.exists(args.def_path):
        print("cell_shares: FAIL, no DEF at %s" % args.def_path)
        return 2
    prefixes = args.hold_prefix or ["hold", "scan_clock_delay", "capture_hold"]
    figures = measure(args.def_path, args.lef or platform_lefs(), prefixes)

    checks = [
        ("hold_area", figures["hold_area_pct"] < args.hold_limit,
         "hold buffers %d (%s*), %.1f um2, %.2f%% of standard-cell area %.1f um2 (%d spare cells, %.1f um2, "
         "included), limit under %g%%"
         % (figures["hold_buffers"], "*, ".join(prefixes), figures["hold_area_um2"], figures["hold_area_pct"],
            figures["cell_area_um2"], figures["spare_cells"], figures["spare_area_um2"], args.hold_limit)),
        ("slvt", figures["slvt_pct"] <= args.slvt_limit,
         "SLVT cells %d of %d (spare cells included), %.2f%%, limit %g%%"
         % (figures["slvt_cells"], figures["cells"], figures["slvt_pct"], args.slvt_limit)),
        ("utilization", figures["utilization_pct"] <= args.utilization_limit,
         "utilization %.1f%% of %.1f um2 of rows outside macro halos and blockages, limit %g%%"
         % (figures["utilization_pct"], figures["row_area_um2"], args.utilization_limit)),
    ]
    lines = []
    for key, value in figures.items():
        lines.append("%s %s" % (key, ("%.2f" % value) if isinstance(value, float) else value))
    failed = 0
    for name, passed, text in checks:
        print("%s %s" % ("PASS" if passed else "FAIL", text))
        lines.append("check_%s %s" % (name, "pass" if passed else "fail"))
        failed += not passed
    lines.append("cell_shares %s" % ("fail" if failed else "pass"))
    print("\n".join(lines))
    if args.out:
        with open(args.out, "w") as out:
            out.write("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
