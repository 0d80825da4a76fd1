#!/usr/bin/env python3
"""Copies of the hand-off views with one known fault each, on which the view check must fail."""

import argparse
import os
import re
import shutil
import sys

DESIGN = "dfr_top"
MOVED_PIN = "irq"
PIN_SHIFT_UM = 0.144
CHANGED_ARC = ("rx_valid", "setup_rising")
ARC_CHANGE_PS = 20.0
MISSPELLED_PORT = ("irq", "irq_n")


def move_pin(text):
    block = re.search(r"^  PIN %s\n(.*?)^  END %s\n" % (MOVED_PIN, MOVED_PIN), text, re.M | re.S)
    if not block:
        sys.exit("no pin %s in the LEF" % MOVED_PIN)
    rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", block.group(1))
    if not rect:
        sys.exit("pin %s has no rectangle" % MOVED_PIN)
    x1, y1, x2, y2 = (float(value) for value in rect.groups())
    moved = "RECT  %.3f %.3f %.3f %.3f ;" % (x1 + PIN_SHIFT_UM, y1, x2 + PIN_SHIFT_UM, y2)
    start = block.start(1) + rect.start()
    return text[:start] + moved + text[block.start(1) + rect.end():]


def change_arc(text):
    port, timing_type = CHANGED_ARC
    pin = text.find('pin("%s")' % port)
    group = text.find("timing_type : %s;" % timing_type, pin)
    values = re.compile(r'values\((.*?)\);', re.S).search(text, group)
    if pin < 0 or group < 0 or not values:
        sys.exit("no %s arc on %s in the Liberty" % (timing_type, port))

    def shifted(number):
        return "%.2f" % (float(number.group(0)) + ARC_CHANGE_PS)

    body = re.sub(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", shifted, values.group(1))
    return text[:values.start(1)] + body + text[values.end(1):]


def misspell_port(text):
    right, wrong = MISSPELLED_PORT
    pattern = re.compile(r"(get_ports \{[^}]*)\b%s\b" % re.escape(right))
    if not pattern.search(text):
        sys.exit("no get_ports with %s in the SDC" % right)
    return pattern.sub(r"\g<1>%s" % wrong, text, count=1)


def broken_copy(views, folder, name, change):
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    for entry in sorted(os.listdir(views)):
        if entry != name:
            os.symlink(os.path.abspath(os.path.join(views, entry)), os.path.join(folder, entry))
    with open(os.path.join(views, name)) as handle:
        text = handle.read()
    changed = change(text)
    if changed == text:
        sys.exit("%s was not changed" % name)
    with open(os.path.join(folder, name), "w") as handle:
        handle.write(changed)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--sdc", default=DESIGN + "_func.sdc", help="the mode SDC to break")
    args = parser.parse_args()
    broken_copy(args.views, os.path.join(args.out, "lef"), DESIGN + ".lef", move_pin)
    broken_copy(args.views, os.path.join(args.out, "liberty"), DESIGN + "_slow.lib", change_arc)
    broken_copy(args.views, os.path.join(args.out, "sdc"), args.sdc, misspell_port)


if __name__ == "__main__":
    main()
