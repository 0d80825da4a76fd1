#!/usr/bin/env python3
"""Sources and case files for the testbench at another TCM_LEVELS setting."""

import argparse
import json
import os
import re
import shutil
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import make_cases  # noqa: E402

DEFAULT_LINE = re.compile(r"^(\s*parameter\s+int\s+TCM_LEVELS\s*=\s*)2(\s*,)$", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--levels", type=int, required=True, choices=(0, 1, 2))
    parser.add_argument("--out", required=True, help="variant folder, emptied first")
    parser.add_argument("--break", dest="broken", nargs=3, metavar=("FILE", "OLD", "NEW"),
                        help="replace OLD by NEW in a copy of FILE, for the check's own test")
    args = parser.parse_args()

    with open(os.path.join(ROOT, "design.json")) as handle:
        files = json.load(handle)["files"]
    out = os.path.abspath(args.out)
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(os.path.join(out, "rtl"), exist_ok=True)
    copies = {}

    # dfr_top with its own default changed
    with open(os.path.join(ROOT, "rtl", "dfr_top.sv")) as handle:
        text, count = DEFAULT_LINE.subn(rf"\g<1>{args.levels}\g<2>", handle.read())
    if count != 1:
        sys.exit(f"tcm_variant: expected one TCM_LEVELS default of 2 in rtl/dfr_top.sv, found {count}")
    copies["rtl/dfr_top.sv"] = text

    if args.broken:
        name, old, new = args.broken
        original = copies.get(name)
        if original is None:
            with open(os.path.join(ROOT, name)) as handle:
                original = handle.read()
        if original.count(old) != 1:
            sys.exit(f"tcm_variant: {old!r} is not in {name} exactly once")
        copies[name] = original.replace(old, new)

    for name, text in copies.items():
        with open(os.path.join(out, "rtl", os.path.basename(name)), "w") as handle:
            handle.write(text)

    # the bench reads its case from tests/cases below the folder it runs in
    make_cases.main([os.path.join(out, "tests", "cases"), str(args.levels)])

    with open(os.path.join(out, "sources.f"), "w") as handle:
        for name in files:
            path = os.path.join(out, "rtl", os.path.basename(name)) if name in copies else os.path.join(ROOT, name)
            handle.write(path + "\n")
    print(f"tcm_variant: {out} at TCM_LEVELS = {args.levels}, copies of {', '.join(sorted(copies))}")


if __name__ == "__main__":
    main()
