#!/usr/bin/env python3
"""Sort the setup endpoints written by setup_endpoints.tcl into classes by unit and path kind."""
import argparse
import re
import sys
from collections import defaultdict


def unit_of(name):
    if "/" not in name and "." not in name:
        return "ports"
    match = re.match(r"(g_slice\[\d+\]\.)?(u_[a-z_]+)", name)
    if match:
        return match.group(2)
    return "dfr_top"


def kind_of(cell, pin_name):
    if cell == "port":
        return "port"
    if cell.startswith("fakeram"):
        return "macro"
    if cell.startswith("ICG"):
        return "gate"
    if re.match(r"(S?DFF|SDF)", cell):
        return "reg"
    return "cell"


def read_endpoints(path):
    endpoints = []
    period = None
    with open(path) as report:
        for line in report:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "period":
                period = float(fields[1])
            elif fields[0] == "endpoint":
                endpoints.append({"slack": float(fields[1]), "start": fields[2], "end": fields[3], "points": []})
            elif fields[0] == "point":
                if not endpoints:
                    sys.exit(f"point before any endpoint: {line.strip()}")
                endpoints[-1]["points"].append((float(fields[1]), fields[2], fields[3], fields[4]))
            else:
                sys.exit(f"unparsed line: {line.strip()}")
    if period is None:
        sys.exit(f"{path}: no period line")
    return period, endpoints


def describe(endpoint):
    points = endpoint["points"]
    if len(points) < 2:
        sys.exit(f"endpoint {endpoint['end']} has {len(points)} points")
    cell_delay = 0.0
    wire_delay = 0.0
    depth = 0
    for (arrival, direction, _, _), (next_arrival, next_direction, _, _) in zip(points, points[1:]):
        if direction == "input" and next_direction == "output":
            cell_delay += next_arrival - arrival
            depth += 1
        else:
            wire_delay += next_arrival - arrival
    start_kind = kind_of(points[0][2], points[0][3])
    end_kind = kind_of(points[-1][2], points[-1][3])
    if start_kind == "reg" and points[0][3].endswith("/QN") is False and points[0][2] == "port":
        start_kind = "port"
    return {
        "unit": unit_of(endpoint["end"]),
        "path": f"{start_kind}->{end_kind}",
        "depth": depth,
        "cell": cell_delay,
        "wire": wire_delay,
        "launch": points[0][0],
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("endpoints")
    parser.add_argument("--slack-max", type=float, default=0.0)
    args = parser.parse_args()

    period, endpoints = read_endpoints(args.endpoints)
    chosen = [e for e in endpoints if e["slack"] <= args.slack_max]
    print(f"clk_core {period:g} ps, {len(chosen)} endpoints at or below {args.slack_max:g} ps "
          f"(of {len(endpoints)} read)")
    classes = defaultdict(list)
    for endpoint in chosen:
        info = describe(endpoint)
        info["slack"] = endpoint["slack"]
        info["name"] = endpoint["end"]
        info["start"] = endpoint["start"]
        classes[(info["unit"], info["path"])].append(info)

    print(f"{'unit':18} {'path':12} {'count':>5} {'worst':>8} {'total':>9} {'depth':>7} {'cell ps':>8} "
          f"{'wire ps':>8}  worst endpoint")
    for (unit, path), members in sorted(classes.items(), key=lambda item: min(m["slack"] for m in item[1])):
        worst = min(members, key=lambda m: m["slack"])
        total = sum(min(m["slack"], 0.0) for m in members)
        depths = [m["depth"] for m in members]
        print(f"{unit:18} {path:12} {len(members):5d} {worst['slack']:8.1f} {total:9.1f} "
              f"{min(depths):3d}-{max(depths):<3d} {worst['cell']:8.1f} {worst['wire']:8.1f}  "
              f"{worst['start']} -> {worst['name']}")
    failing = [e for e in chosen if e["slack"] < 0]
    print(f"failing {len(failing)}, worst {min((e['slack'] for e in endpoints), default=0):.1f} ps, "
          f"total negative {sum(e['slack'] for e in failing):.1f} ps")


if __name__ == "__main__":
    main()
