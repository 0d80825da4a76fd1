#!/usr/bin/env python3
"""Copy of a DEF without the spare cells whose origin lies in a box, for the spare check's bad case."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--box", required=True, help="x0,y0,x1,y1 in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    x0, y0, x1, y1 = (float(value) for value in args.box.split(","))
    text = open(args.def_path, encoding="utf-8").read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    head, rest = text.split("\nCOMPONENTS ", 1)
    body, tail = rest.split("END COMPONENTS", 1)
    count_text, body = body.split(";", 1)

    kept = []
    dropped = 0
    for component in body.split(";")[:-1]:
        match = re.search(r"-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", component, re.S)
        if match and match.group(1).startswith("spare_"):
            x, y = int(match.group(2)) / units, int(match.group(3)) / units
            if x0 <= x <= x1 and y0 <= y <= y1:
                dropped += 1
                continue
        kept.append(component)
    if dropped == 0:
        print("drop_spares: no spare cell in the box")
        return 1

    with open(args.out, "w", encoding="utf-8") as out:
        out.write("%s\nCOMPONENTS %d ;%s;\nEND COMPONENTS%s" % (head, len(kept), ";".join(kept), tail))
    print("drop_spares: %d spare cells dropped, %d components kept" % (dropped, len(kept)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
