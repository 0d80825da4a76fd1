#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan and scan targets."""

import argparse
import gzip
import os
import re
import sys
from collections import defaultdict

MIN_ROW_WIDTH_UM = 14.0
MAX_UTILIZATION_PCT = 75.0
UTILIZATION_TOLERANCE_PCT = 3.0
TWO_TRACKS_UM = {"M4": 0.096, "M6": 0.128, "M5": 0.096, "M7": 0.128}
SIDES = {
    "west": ["rx_data", "rx_valid", "thru_out", "bwd_*", "clk_core"],
    "east": ["pl_*", "thru_in"],
    "south": ["apb_*", "irq", "pclk", "presetn", "core_rst_n", "scan_*"],
}
# DEF orientations: R0 = N, MY = FN, MX = FS, R180 = S. Sixteen narrow macros
# stand in facing pairs; eight wide ones all turn their pins west.
BANK_ORIENTATIONS = {16: {"south": ("FN", "N"), "north": ("S", "FS")},
                     8: {"south": ("N", "N"), "north": ("FS", "FS")}}
BANK_SLICES = {"north": (0, 1), "south": (2, 3)}


def read_config(path):
    settings = {}
    depth = 0
    with open(path) as handle:
        for line in handle:
            depth += bool(re.match(r"\s*if(n?eq|n?def)\b", line)) - bool(re.match(r"\s*endif\b", line))
            include = re.match(r"\s*include\s+.*?([\w.]+\.mk)\s*$", line)
            if include and depth == 0:
                settings.update(read_config(os.path.join(os.path.dirname(path), include.group(1))))
                continue
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            macro = None
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def statements(text, section):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.M | re.S)
    if not match:
        return []
    return [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die
    design["rows"] = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        design["rows"].append((x / units, y / units, count_x * step_x / units))
    design["components"] = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        location = (int(place.group(1)) / units, int(place.group(2)) / units, place.group(3)) if place else None
        design["components"][words[1]] = (words[2], location)
    design["pins"] = {}
    for statement in statements(text, "PINS"):
        name = statement.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        net = re.search(r"\+ NET (\S+)", statement)
        design["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "location": (int(place.group(1)) / units, int(place.group(2)) / units) if place else None,
            "net": net.group(1) if net else None,
        }
    design["blockages"] = []
    for statement in statements(text, "BLOCKAGES"):
        if "PLACEMENT" in statement and "SOFT" not in statement and "PARTIAL" not in statement:
            for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                design["blockages"].append([int(v) / units for v in box])
    design["nets"] = {}
    for statement in statements(text, "NETS"):
        name = statement.split()[1]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", statement)
    return design


def port_group(name):
    return re.sub(r"\[\d+\]$", "", name)


def matches(group, pattern):
    return group == pattern or (pattern.endswith("*") and group.startswith(pattern[:-1]))


class Checker:
    def __init__(self, design, settings, sizes):
        self.design = design
        self.settings = settings
        self.sizes = sizes
        self.results = []
        self.margin = float(settings.get("FLOORPLAN_MARGIN", "0"))
        llx, lly, urx, ury = design["die"]
        self.core = (llx + self.margin, lly + self.margin, urx - self.margin, ury - self.margin)
        self.macro = settings["HISTORY_MACRO"]
        self.count = int(settings["HISTORY_MACROS"])
        self.macros = {name: entry for name, entry in design["components"].items() if entry[0] == self.macro}

    def record(self, name, passed, detail):
        self.results.append((name, passed, detail))

    def macro_box(self, location):
        width, height = self.sizes[self.macro]
        return (location[0], location[1], location[0] + width, location[1] + height)

    def check_layers(self):
        low = self.settings.get("MIN_ROUTING_LAYER")
        high = self.settings.get("MAX_ROUTING_LAYER")
        self.record("routing_layers", (low, high) == ("M1", "M7"), f"signal layers {low}..{high}")

    def banks(self):
        middle = (self.core[1] + self.core[3]) / 2
        banks = {"north": [], "south": []}
        for name, (_, location) in self.macros.items():
            bank = "north" if location[1] > middle else "south"
            banks[bank].append((location[0], name, location))
        return {bank: sorted(entries) for bank, entries in banks.items()}

    def check_macros(self):
        problems = []
        per_bank = self.count // 2
        if len(self.macros) != self.count:
            problems.append(f"{len(self.macros)} macros")
        for bank, entries in self.banks().items():
            if len(entries) != per_bank:
                problems.append(f"{bank} bank holds {len(entries)}")
                continue
            for index, (_, name, location) in enumerate(entries):
                box = self.macro_box(location)
                flush = box[3] if bank == "north" else box[1]
                edge = self.core[3] if bank == "north" else self.core[1]
                if abs(flush - edge) > 0.001:
                    problems.append(f"{name} not flush with the {bank} core edge")
                if location[2] != BANK_ORIENTATIONS[self.count][bank][index % 2]:
                    problems.append(f"{name} is {location[2]}")
                slice_row = re.search(r"u_ram_s(\d)_[rp](\d)", name)
                expected = BANK_SLICES[bank][index // (per_bank // 2)]
                if not slice_row or int(slice_row.group(1)) != expected:
                    problems.append(f"{name} at position {index} of the {bank} bank")
        self.record("macros", not problems,
                    "; ".join(problems[:6]) or f"{self.count} macros in two banks, pins toward the band")

    def channels(self):
        result = []
        for bank, entries in self.banks().items():
            if self.count == 16:
                for first in range(0, len(entries) - 1, 2):
                    left = self.macro_box(entries[first][2])
                    right = self.macro_box(entries[first + 1][2])
                    result.append((left[2], left[1], right[0], left[3]))
                continue
            west = self.core[0]
            for _, _, location in entries:
                box = self.macro_box(location)
                result.append((west, box[1], box[0], box[3]))
                west = box[2]
        return result

    def check_channels(self):
        problems = []
        for box in self.channels():
            if box[2] - box[0] < 1.0:
                problems.append(f"channel at x {box[0]:.2f} is {box[2] - box[0]:.2f} um")
            covered = any(b[0] <= box[0] + 1e-3 and b[2] >= box[2] - 1e-3 and b[1] <= box[1] + 1e-3
                          and b[3] >= box[3] - 1e-3 for b in self.design["blockages"])
            if not covered:
                problems.append(f"no placement blockage over the channel at x {box[0]:.2f}")
            for name, (master, location) in self.design["components"].items():
                if master != self.macro and location and box[0] < location[0] < box[2] and box[1] < location[1] < box[3]:
                    problems.append(f"{name} in the channel at x {box[0]:.2f}")
                    break
        self.record("channel_keepouts", not problems and len(self.channels()) == 8,
                    "; ".join(problems[:6]) or f"{len(self.channels())} channels blocked and empty")

    def check_rows(self):
        narrow = [row for row in self.design["rows"] if row[2] < MIN_ROW_WIDTH_UM]
        halo = float(self.settings.get("MACRO_ROWS_HALO_Y", "0"))
        inside = []
        for row in self.design["rows"]:
            for _, location in self.macros.values():
                box = self.macro_box(location)
                if row[0] < box[2] and row[0] + row[2] > box[0] and row[1] < box[3] + halo and row[1] + 0.27 > box[1] - halo:
                    inside.append(row)
                    break
        narrowest = min((row[2] for row in self.design["rows"]), default=0)
        self.record("rows", not narrow and not inside and self.design["rows"],
                    f"{len(self.design['rows'])} rows, narrowest {narrowest:.2f} um, "
                    f"{len(narrow)} under {MIN_ROW_WIDTH_UM} um, {len(inside)} inside a halo")

    def check_utilization(self):
        row_area = sum(row[2] * 0.27 for row in self.design["rows"])
        cell_area = 0.0
        unknown = set()
        for master, _ in self.design["components"].values():
            if master == self.macro or master.startswith("TAPCELL"):
                continue
            if master not in self.sizes:
                unknown.add(master)
                continue
            width, height = self.sizes[master]
            cell_area += width * height
        if unknown or row_area == 0:
            self.record("utilization", False, f"cannot measure: {len(unknown)} unknown masters, row area {row_area}")
            return
        measured = 100 * cell_area / row_area
        target = 100 * float(self.settings["FLOORPLAN_ROW_UTILIZATION"])
        minimum_channel = float(self.settings.get("FLOORPLAN_MIN_CHANNEL", "4"))
        bank_width = self.count // 2 * self.sizes[self.macro][0]
        bank_limited = self.core[2] - self.core[0] < bank_width + 4 * minimum_channel + 0.06
        low_ok = measured >= target - UTILIZATION_TOLERANCE_PCT or bank_limited
        note = ", the banks set the outline" if bank_limited else ""
        self.record("utilization", low_ok and measured <= MAX_UTILIZATION_PCT,
                    f"{measured:.1f}% of {row_area:.0f} um2 of rows outside the halos "
                    f"(target {target:.0f}% at the floorplan, at most {MAX_UTILIZATION_PCT:.0f}% placed{note})")

    def check_pins(self):
        problems = []
        llx, lly, urx, ury = self.design["die"]
        band = (self.core[1] + self.sizes[self.macro][1], self.core[3] - self.sizes[self.macro][1])
        by_edge_layer = defaultdict(list)
        for name, pin in self.design["pins"].items():
            if name in ("VDD", "VSS"):
                continue
            group = port_group(name)
            side = next((side for side, patterns in SIDES.items() if any(matches(group, p) for p in patterns)), None)
            if side is None:
                problems.append(f"{name} has no side")
                continue
            if pin["location"] is None:
                problems.append(f"{name} is not placed")
                continue
            x, y = pin["location"]
            edge = "west" if x <= llx + 0.5 else "east" if x >= urx - 0.5 else "south" if y <= lly + 0.5 else "north"
            if edge != side:
                problems.append(f"{name} on the {edge} edge")
            if side in ("west", "east"):
                if not band[0] <= y <= band[1]:
                    problems.append(f"{name} outside the band")
                if pin["layer"] not in ("M4", "M6"):
                    problems.append(f"{name} on {pin['layer']}")
            by_edge_layer[(edge, pin["layer"])].append(y if edge in ("west", "east") else x)
        for (edge, layer), coordinates in by_edge_layer.items():
            coordinates.sort()
            gaps = [b - a for a, b in zip(coordinates, coordinates[1:])]
            if gaps and min(gaps) < TWO_TRACKS_UM.get(layer, 0) - 1e-6:
                problems.append(f"{edge} {layer} pins {min(gaps):.3f} um apart")
        clock = self.design["pins"].get("clk_core", {}).get("location")
        if clock and abs(clock[1] - (band[0] + band[1]) / 2) > 0.1 * (band[1] - band[0]):
            problems.append("clk_core is not in the middle of the west edge")
        self.record("pin_sides", not problems, "; ".join(problems[:6]) or
                    f"{len(self.design['pins']) - 2} pins on their sides, two tracks apart")

    def check_chains(self):
        count = int(self.settings.get("SCAN_CHAINS", "16"))
        components = self.design["components"]
        pins_of = defaultdict(list)
        for net, terminals in self.design["nets"].items():
            for instance, pin in terminals:
                pins_of[(instance, pin)].append(net)
        flops = {name for name, (master, _) in components.items() if master.startswith("SDFH")}
        seen = {}
        problems = []

        # Repairs put buffers and inverter pairs into the chain nets, so the walk
        # looks through them for the next SI pin or the scan_out port.
        def following(net):
            loads, at_port, frontier, visited = set(), False, [net], {net}
            for _ in range(12):
                next_frontier = []
                for current in frontier:
                    for inst, pin in self.design["nets"].get(current, []):
                        if pin == "SI":
                            loads.add(inst)
                        elif inst == "PIN" and pin.startswith("scan_out["):
                            at_port = True
                        elif pin == "A" and re.match(r"(BUF|HB|INV)", components.get(inst, ("",))[0]):
                            for out in pins_of.get((inst, "Y"), []):
                                if out not in visited:
                                    visited.add(out)
                                    next_frontier.append(out)
                frontier = next_frontier
            return sorted(loads), at_port

        for chain in range(count):
            net = self.design["pins"].get(f"scan_in[{chain}]", {}).get("net")
            if net is None:
                problems.append(f"scan_in[{chain}] unconnected")
                continue
            length = 0
            while True:
                loads, at_port = following(net)
                if len(loads) > 1:
                    problems.append(f"chain {chain} forks")
                    break
                if not loads:
                    if not at_port:
                        problems.append(f"chain {chain} does not reach a scan_out port")
                    break
                flop = loads[0]
                if flop in seen:
                    problems.append(f"{flop} on chains {seen[flop]} and {chain}")
                    break
                seen[flop] = chain
                length += 1
                qn = pins_of.get((flop, "QN"), [])
                if not qn:
                    problems.append(f"chain {chain} ends at {flop}, whose QN is open")
                    break
                net = qn[0]
            if length == 0:
                problems.append(f"chain {chain} is empty")
        missing = len(flops - set(seen))
        if missing:
            problems.append(f"{missing} scan flops on no chain")
        self.record("scan_chains", not problems, "; ".join(problems[:6]) or
                    f"{count} chains, {len(seen)} flops, each on exactly one")

    def run(self):
        for check in (self.check_layers, self.check_macros, self.check_channels, self.check_rows,
                      self.check_utilization, self.check_pins, self.check_chains):
            try:
                check()
            except Exception as error:  # a check that cannot run fails
                self.record(check.__name__.replace("check_", ""), False, f"could not run: {error!r}")
        return all(passed for _, passed, _ in self.results)


def lef_paths(settings):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    tags = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
    vts = settings.get("ASAP7_USE_VT", "RVT").split()
    paths = [os.path.join(platform, f"asap7sc7p5t_28_{tags[vt]}_1x_220121a.lef") for vt in vts]
    return paths + [os.path.join(platform, f"{settings['HISTORY_MACRO']}.lef")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()
    settings = read_config(args.config)
    checker = Checker(read_def(args.def_file), settings, read_lef_sizes(lef_paths(settings)))
    passed = checker.run()
    lines = [f"{'PASS' if ok else 'FAIL'} {name}: {detail}" for name, ok, detail in checker.results]
    lines.append("floorplan check " + ("passed" if passed else "FAILED"))
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
