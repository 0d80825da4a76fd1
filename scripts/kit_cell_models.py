#!/usr/bin/env python3
"""Simulation models of the kit cells that gate-level netlists instantiate."""

import argparse
import os
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from scan_shift_sim import kit_models  # noqa: E402

CELL = re.compile(r"^\s*([A-Za-z_]\w*_ASAP7_75t_(?:R|L|SL))\s", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="may be given more than once")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("kit_cell_models: FLOW_HOME is not set")
    cells = set()
    for path in args.netlist:
        found = set(CELL.findall(pathlib.Path(path).read_text()))
        if not found:
            sys.exit(f"kit_cell_models: no kit cell in {path}")
        cells |= found

    pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    missing = kit_models(cells, flow_home, args.out)
    if missing:
        sys.exit(f"kit_cell_models: no model for {', '.join(sorted(missing))}")
    print(f"kit_cell_models: {len(cells)} cells in {args.out}")


if __name__ == "__main__":
    main()
