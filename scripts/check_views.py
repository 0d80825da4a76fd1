#!/usr/bin/env python3
"""Check the hand-off views against the routed layout and its own timing."""

import argparse
import concurrent.futures
import filecmp
import glob
import os
import re
import subprocess
import sys
from collections import defaultdict

DESIGN = "dfr_top"
# The view's writer and OpenSTA time the block separately. At SS the writer's
# late clock latency came out about 3 ps longer (hold and late clock-to-output
# arcs), and interpolation on the load axis adds well under 1 ps.
TOLERANCE_PS = 5.0
KINDS = ("setup", "hold", "late", "early")
CHECK_TYPES = {"setup_rising": ("setup", "^"), "hold_rising": ("hold", "^"),
               "setup_falling": ("setup", "v"), "hold_falling": ("hold", "v")}
EDGE_TYPES = {"rising_edge": "^", "falling_edge": "v"}
SESSION_TIMEOUT_S = 3 * 3600


class ViewError(Exception):
    pass


# Liberty reading

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = defaultdict(list)
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text):
    tokens = liberty_tokens(text)
    position = 0

    def arguments():
        nonlocal position
        values = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                values.append(unquote(tokens[position]))
            position += 1
        position += 1
        return values

    def body(group):
        nonlocal position
        while True:
            if position >= len(tokens):
                raise ViewError("Liberty ends inside group %s" % group.kind)
            name = tokens[position]
            if name == "}":
                position += 1
                return group
            position += 1
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] != ";":
                    value.append(unquote(tokens[position]))
                    position += 1
                position += 1
                group.attributes[name] = " ".join(value)
            elif tokens[position] == "(":
                position += 1
                args = arguments()
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    group.groups.append(body(Group(name, args)))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    group.complex[name].append(args)
            else:
                raise ViewError("unexpected Liberty token %r after %r" % (tokens[position], name))

    if len(tokens) < 4 or tokens[0] != "library" or tokens[1] != "(":
        raise ViewError("not a Liberty library")
    position = 2
    args = arguments()
    if tokens[position] != "{":
        raise ViewError("library group does not open")
    position += 1
    return body(Group("library", args))


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0] if group.args else "scalar")
        self.variables = []
        self.indices = []
        for number in (1, 2, 3):
            variable = template.attributes.get("variable_%d" % number) if template else None
            if variable is None:
                break
            index = group.complex.get("index_%d" % number) or template.complex.get("index_%d" % number)
            if not index:
                raise ViewError("table %s has no index_%d" % (group.kind, number))
            self.variables.append(variable)
            self.indices.append(numbers(index[0][0]))
        rows = group.complex.get("values")
        if not rows:
            raise ViewError("table %s has no values" % group.kind)
        self.values = [numbers(row) for row in rows[0]]
        if len(self.variables) == 1 and len(self.values) == 1:
            self.values = [[value] for value in self.values[0]]
        expected = [len(index) for index in self.indices]
        if len(self.variables) == 2 and (len(self.values) != expected[0]
                                         or any(len(row) != expected[1] for row in self.values)):
            raise ViewError("table %s does not fit its index" % group.kind)
        if len(self.variables) > 2:
            raise ViewError("table %s has three axes" % group.kind)

    def at(self, point):
        if not self.variables:
            return self.values[0][0]
        coordinates = []
        for variable in self.variables:
            if variable not in point:
                raise ViewError("no value for table axis %s" % variable)
            coordinates.append(point[variable])
        if len(self.variables) == 1:
            return interpolate(self.indices[0], [row[0] for row in self.values], coordinates[0])
        column = [interpolate(self.indices[1], row, coordinates[1]) for row in self.values]
        return interpolate(self.indices[0], column, coordinates[0])


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    upper = 1
    while upper < len(index) - 1 and x > index[upper]:
        upper += 1
    x0, x1 = index[upper - 1], index[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (x - x0) / (x1 - x0)


def liberty_arcs(path):
    """Tables of the setup, hold and clock-to-output arcs, pin capacitances, and counts of other arcs."""
    with open(path) as handle:
        library = parse_liberty(handle.read())
    if library.attributes.get("time_unit", "").strip('"') != "1ps":
        raise ViewError("%s: time unit is not 1ps" % path)
    if library.complex.get("capacitive_load_unit", [[None, None]])[0] != ["1", "fF"]:
        raise ViewError("%s: capacitance unit is not 1fF" % path)
    templates = {group.args[0]: group for group in library.children("lu_table_template")}
    cells = [cell for cell in library.children("cell") if cell.args == [DESIGN]]
    if len(cells) != 1:
        raise ViewError("%s: no cell %s" % (path, DESIGN))
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins.extend(group.children("pin"))
    arcs = {}
    others = defaultdict(int)
    capacitance = {}
    for pin in pins:
        port = pin.args[0]
        capacitance[port] = float(pin.attributes.get("capacitance", "0"))
        for timing in pin.children("timing"):
            timing_type = timing.attributes.get("timing_type", "combinational")
            clock = timing.attributes.get("related_pin")
            if timing_type in CHECK_TYPES:
                kind, clock_edge = CHECK_TYPES[timing_type]
                tables = {"rise": "rise_constraint", "fall": "fall_constraint"}
            elif timing_type in EDGE_TYPES:
                kind = "early" if "sdf_cond" in timing.attributes else "late"
                clock_edge = EDGE_TYPES[timing_type]
                tables = {"rise": "cell_rise", "fall": "cell_fall"}
            else:
                others[timing_type] += 1
                continue
            for edge, table_kind in tables.items():
                for table in timing.children(table_kind):
                    key = (kind, port, clock, clock_edge, edge)
                    if key in arcs:
                        raise ViewError("%s: two %s arcs for %s" % (path, kind, " ".join(key[1:])))
                    arcs[key] = Table(table, templates)
    return arcs, capacitance, dict(others)


# LEF and DEF pins

ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


def read_lef_pins(path, units):
    pins = {}
    size = None
    macro = None
    pin = None
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro != DESIGN:
                continue
            elif words[0] == "SIZE":
                size = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif words[0] == "ORIGIN" and (float(words[1]) or float(words[2])):
                raise ViewError("%s:%d: the abstract has an origin offset" % (path, number))
            elif words[0] == "PIN":
                pin = pins.setdefault(words[1], {"shapes": [], "direction": None, "use": "SIGNAL"})
            elif pin is None:
                continue
            elif words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                values = [round(float(value) * units) for value in words[-4:]]
                pin["shapes"].append((layer, min(values[0], values[2]), min(values[1], values[3]),
                                      max(values[0], values[2]), max(values[1], values[3])))
            elif words[0] in ("POLYGON", "VIA"):
                raise ViewError("%s:%d: %s in a pin is not compared" % (path, number, words[0]))
            elif words[0] == "END" and len(words) > 1 and words[1] in pins:
                pin = None
            elif words[0] == "OBS":
                pin = None
    if size is None:
        raise ViewError("%s: no macro %s with a size" % (path, DESIGN))
    return pins, size


def read_def_pins(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        raise ViewError("%s: no units, rectangular die area or pins section" % path)
    x0, y0 = int(die.group(1)), int(die.group(2))
    pins = {}
    for statement in section.group(2).split(";"):
        words = statement.replace("(", " ").replace(")", " ").split()
        if not words:
            continue
        if words[0] != "-":
            raise ViewError("%s: unparsed pin statement %r" % (path, statement.strip()[:60]))
        name = words[1]
        pin = pins.setdefault(name, {"shapes": [], "direction": None, "use": "SIGNAL"})
        port_shapes = []
        position = 2
        while position < len(words):
            word = words[position]
            if word != "+":
                raise ViewError("%s: unparsed word %r in pin %s" % (path, word, name))
            key = words[position + 1]
            if key == "NET":
                position += 3
            elif key in ("DIRECTION", "USE"):
                pin[key.lower()] = words[position + 2]
                position += 3
            elif key == "SPECIAL":
                position += 2
            elif key == "PORT":
                port_shapes = []
                position += 2
            elif key == "LAYER":
                layer = words[position + 2]
                rest = words[position + 3:position + 7]
                if not all(re.fullmatch(r"-?\d+", value) for value in rest):
                    raise ViewError("%s: unparsed layer shape in pin %s" % (path, name))
                port_shapes.append((layer, [int(value) for value in rest]))
                position += 7
            elif key in ("PLACED", "FIXED", "COVER"):
                x, y = int(words[position + 2]), int(words[position + 3])
                turn = ORIENTATIONS[words[position + 4]]
                for layer, (ax, ay, bx, by) in port_shapes:
                    (px, py), (qx, qy) = turn(ax, ay), turn(bx, by)
                    pin["shapes"].append((layer, min(px, qx) + x - x0, min(py, qy) + y - y0,
                                          max(px, qx) + x - x0, max(py, qy) + y - y0))
                port_shapes = []
                position += 5
            else:
                raise ViewError("%s: pin %s has %s, which is not compared" % (path, name, key))
        if port_shapes:
            raise ViewError("%s: pin %s has shapes without a location" % (path, name))
    if len(pins) != int(section.group(1)):
        raise ViewError("%s: %d pins read, %s declared" % (path, len(pins), section.group(1)))
    size = (int(die.group(3)) - x0, int(die.group(4)) - y0)
    return pins, size, int(units.group(1))


def check_lef(lef_path, def_path):
    def_pins, die_size, units = read_def_pins(def_path)
    lef_pins, lef_size = read_lef_pins(lef_path, units)
    faults = []
    if lef_size != die_size:
        faults.append("size %s against the die %s (database units)" % (lef_size, die_size))
    for name in sorted(set(def_pins) - set(lef_pins)):
        faults.append("pin %s is missing from the LEF" % name)
    for name in sorted(set(lef_pins) - set(def_pins)):
        faults.append("pin %s is not in the DEF" % name)
    shapes = 0
    for name in sorted(set(def_pins) & set(lef_pins)):
        lef_pin, def_pin = lef_pins[name], def_pins[name]
        shapes += len(def_pin["shapes"])
        for key in ("direction", "use"):
            if lef_pin[key] != def_pin[key]:
                faults.append("pin %s %s %s against %s" % (name, key, lef_pin[key], def_pin[key]))
        if sorted(lef_pin["shapes"]) != sorted(def_pin["shapes"]):
            moved = sorted(set(lef_pin["shapes"]) ^ set(def_pin["shapes"]))
            faults.append("pin %s shapes differ: %s" % (name, " ".join(str(shape) for shape in moved[:4])))
    summary = "%d pins and %d shapes in the DEF, %d pins in the LEF" % (len(def_pins), shapes, len(lef_pins))
    return summary, faults


# Copies

def check_copies(views, corners, final_gds, final_netlist):
    faults = []
    for name, final in ((DESIGN + ".gds", final_gds), (DESIGN + ".v", final_netlist)):
        if not filecmp.cmp(os.path.join(views, name), final, shallow=False):
            faults.append("%s differs from %s" % (name, final))
    spefs = [os.path.join(views, "%s_%s.spef" % (DESIGN, corner)) for corner, _ in corners]
    for spef in spefs:
        with open(spef) as handle:
            header = handle.read(4096)
        if not re.search(r'^\*DESIGN "?%s"?\s*$' % DESIGN, header, re.M):
            faults.append("%s has no *DESIGN %s header" % (spef, DESIGN))
        if not filecmp.cmp(spefs[0], spef, shallow=False):
            faults.append("%s is not the extraction in %s" % (spef, spefs[0]))
    summary = "GDS and netlist equal the final layout's, %d SPEF files hold one extraction" % len(spefs)
    return summary, faults


# Sessions

def run_session(script, environment, log_path):
    env = dict(os.environ, **environment)
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(["sta", "-no_splash", "-exit", script], env=env, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            raise ViewError("%s timed out" % log_path)
    with open(log_path) as log:
        text = log.read()
    if result.returncode != 0:
        raise ViewError("%s exited with %d" % (log_path, result.returncode))
    errors = [line for line in text.splitlines() if line.startswith("Error")]
    if errors:
        raise ViewError("%s: %s" % (log_path, errors[0]))
    return text


def port_timing(script_dir, corner, libraries, netlist, sdc, spef, work):
    arcs_path = os.path.join(work, "timing_%s.txt" % corner)
    run_session(os.path.join(script_dir, "view_timing.tcl"), {
        "VIEW_LIBERTY": " ".join(libraries), "VIEW_NETLIST": netlist, "VIEW_SDC": sdc,
        "VIEW_SPEF": spef, "VIEW_ARCS": arcs_path}, os.path.join(work, "timing_%s.log" % corner))
    return arcs_path


def read_port_timing(path):
    arcs = {}
    loads = {}
    unmodelled = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if words[0] in ("setup", "hold") and len(words) == 5:
                arcs[(words[0], words[1], words[2], "^", words[3])] = float(words[4])
            elif words[0] in ("late", "early") and len(words) == 6:
                arcs[(words[0], words[1], words[2], words[3], words[4])] = float(words[5])
            elif words[0] == "load" and len(words) == 3:
                loads[words[1]] = float(words[2])
            elif words[0] in ("through", "unclocked") and len(words) == 5:
                unmodelled.append(" ".join(words))
            else:
                raise ViewError("%s:%d: unparsed line %r" % (path, number, line.strip()))
    if not arcs:
        raise ViewError("%s holds no port timing" % path)
    return arcs, loads, unmodelled


def read_accepted(path):
    """{(kind, port, clock): reason} for view arcs that the layout's constraints remove."""
    accepted = {}
    if path is None:
        return accepted
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split(None, 3)
            if len(words) < 4 or words[0] not in ("setup", "hold"):
                raise ViewError("%s:%d: a row is KIND PORT CLOCK REASON" % (path, number))
            accepted[tuple(words[:3])] = words[3].strip()
    return accepted


def check_liberty(liberty_path, timing_path, tolerance, accepted=None):
    view, capacitance, others = liberty_arcs(liberty_path)
    reference, loads, unmodelled = read_port_timing(timing_path)
    accepted = accepted or {}
    faults = ["%s is timed but has no arc in the view" % item for item in unmodelled]
    worst = {}
    counts = defaultdict(int)
    for key in sorted(set(reference) - set(view)):
        faults.append("no %s arc in the view for %s" % (key[0], " ".join(key[1:])))
    used = set()
    for key in sorted(set(view) - set(reference)):
        if key[:3] in accepted:
            used.add(key[:3])
            counts["accepted"] += 1
            continue
        faults.append("the view's %s arc %s has no path in the layout" % (key[0], " ".join(key[1:])))
    for row in sorted(set(accepted) - used):
        faults.append("the accepted %s arc %s %s no longer occurs" % row)
    for key in sorted(set(view) & set(reference)):
        kind, port = key[0], key[1]
        point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                 "input_net_transition": 0.0}
        if kind in ("late", "early"):
            if port not in loads:
                raise ViewError("%s: no load for output %s" % (timing_path, port))
            point["total_output_net_capacitance"] = capacitance[port] + loads[port]
        difference = view[key].at(point) - reference[key]
        counts[kind] += 1
        if kind not in worst or abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, key, view[key].at(point), reference[key])
        if abs(difference) > tolerance:
            faults.append("%s %s: view %.2f ps, layout %.2f ps, difference %+.2f ps"
                          % (kind, " ".join(key[1:]), view[key].at(point), reference[key], difference))
    return worst, counts, others, faults


def sdc_session(script_dir, mode, libraries, netlist, sdc, work):
    log_path = os.path.join(work, "sdc_%s.log" % mode)
    text = run_session(os.path.join(script_dir, "view_sdc.tcl"), {
        "VIEW_LIBERTY": " ".join(libraries), "VIEW_NETLIST": netlist, "VIEW_SDC": sdc}, log_path)
    return text


def check_sdc(text, log_path):
    reading = re.search(r"^== read_sdc\n(.*?)^== end read_sdc$", text, re.M | re.S)
    if not reading:
        raise ViewError("%s: the SDC was not read to its end" % log_path)
    faults = ["while reading: %s" % line.strip() for line in reading.group(1).splitlines()
              if re.match(r"\s*(Warning|Error|\[WARNING|\[ERROR)", line)]
    as_read = re.search(r"^unconstrained_as_read (\d+)$", text, re.M)
    opened = re.search(r"^unconstrained_gates_open (\d+)$", text, re.M)
    if not (as_read and opened) or "== end classification" not in text:
        raise ViewError("%s: the endpoint classification did not finish" % log_path)
    classes = defaultdict(list)
    for name, kind in re.findall(r"^endpoint (\S+) (held|bounded|free)$", text, re.M):
        classes[kind].append(name)
    if sum(len(names) for names in classes.values()) != int(opened.group(1)):
        raise ViewError("%s: %s endpoints listed, %d classified" % (
            log_path, opened.group(1), sum(len(names) for names in classes.values())))
    for name in classes["free"]:
        faults.append("unconstrained endpoint %s" % name)
    summary = ("%s unconstrained endpoints as read, %s with the clock gates passing the clock: "
               "%d held constant by the mode, %d bounded by set_max_delay, %d free"
               % (as_read.group(1), opened.group(1), len(classes["held"]), len(classes["bounded"]),
                  len(classes["free"])))
    return summary, faults


# Report

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--timing-sdc", required=True, help="SDC that the Liberty views were written from")
    parser.add_argument("--final-gds", required=True)
    parser.add_argument("--final-netlist", required=True)
    parser.add_argument("--corner", nargs=2, action="append", default=[], metavar=("NAME", "LIBERTY"),
                        help="corner name and its cell Liberty files, separated by spaces")
    parser.add_argument("--work", required=True, help="folder for sessions and their logs")
    parser.add_argument("--report", required=True)
    parser.add_argument("--only", default="copies,lef,liberty,sdc", help="comma-separated parts to check")
    parser.add_argument("--reuse-timing", help="folder with port timing of an earlier run")
    parser.add_argument("--accepted", help="view arcs that the layout's constraints remove, with reasons")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS)
    args = parser.parse_args()

    parts = set(args.only.split(","))
    if not parts or parts - {"copies", "lef", "liberty", "sdc"}:
        parser.error("--only takes copies, lef, liberty and sdc")
    if parts & {"copies", "liberty", "sdc"} and not args.corner:
        parser.error("give at least one --corner")
    os.makedirs(args.work, exist_ok=True)
    script_dir = os.path.dirname(os.path.abspath(__file__))
    views = args.views
    netlist = os.path.join(views, DESIGN + ".v")
    corners = [(name, libraries.split()) for name, libraries in args.corner]
    for name, libraries in corners:
        if not libraries:
            parser.error("corner %s has no Liberty files" % name)
    lines = []
    failed = []

    def record(title, summary, faults):
        lines.append("%s %s: %s" % ("FAIL" if faults else "PASS", title, summary))
        lines.extend("  " + fault for fault in faults[:20])
        if len(faults) > 20:
            lines.append("  ... and %d more" % (len(faults) - 20))
        if faults:
            failed.append(title)

    def broken(title, error):
        lines.append("FAIL %s: %s" % (title, error))
        failed.append(title)

    jobs = {}
    pool = concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.threads))
    if "liberty" in parts and not args.reuse_timing:
        for name, libraries in corners:
            spef = os.path.join(views, "%s_%s.spef" % (DESIGN, name))
            jobs[("timing", name)] = pool.submit(port_timing, script_dir, name, libraries, netlist,
                                                 args.timing_sdc, spef, args.work)
    modes = sorted(os.path.basename(path)[len(DESIGN) + 1:-4]
                   for path in glob.glob(os.path.join(views, DESIGN + "_*.sdc")))
    if "sdc" in parts:
        if not modes:
            broken("sdc", "no %s_MODE.sdc in %s" % (DESIGN, views))
        for mode in modes:
            jobs[("sdc", mode)] = pool.submit(sdc_session, script_dir, mode, corners[0][1], netlist,
                                              os.path.join(views, "%s_%s.sdc" % (DESIGN, mode)), args.work)

    if "copies" in parts:
        try:
            record("copies", *check_copies(views, corners, args.final_gds, args.final_netlist))
        except OSError as error:
            broken("copies", error)

    if "lef" in parts:
        try:
            record("lef", *check_lef(os.path.join(views, DESIGN + ".lef"), args.def_path))
        except (ViewError, OSError, ValueError, KeyError, IndexError) as error:
            broken("lef", error)

    if "liberty" in parts:
        for name, libraries in corners:
            title = "liberty %s" % name
            try:
                if args.reuse_timing:
                    timing_path = os.path.join(args.reuse_timing, "timing_%s.txt" % name)
                else:
                    timing_path = jobs[("timing", name)].result()
                worst, counts, others, faults = check_liberty(
                    os.path.join(views, "%s_%s.lib" % (DESIGN, name)), timing_path, args.tolerance,
                    read_accepted(args.accepted))
                summary = ", ".join("%d %s" % (counts[kind], kind) for kind in KINDS)
                record(title, summary + " arcs within %.1f ps, %d accepted without a path"
                       % (args.tolerance, counts["accepted"]), faults)
                for kind in KINDS:
                    if kind in worst:
                        difference, key, value, layout = worst[kind]
                        lines.append("  worst %-5s %+7.2f ps  %s (view %.2f, layout %.2f)"
                                     % (kind, difference, " ".join(key[1:]), value, layout))
                lines.append("  not compared: " + ", ".join("%d %s" % (count, kind)
                                                            for kind, count in sorted(others.items())))
            except (ViewError, OSError, ValueError, KeyError, IndexError) as error:
                broken(title, error)

    if "sdc" in parts:
        for mode in modes:
            title = "sdc %s" % mode
            try:
                text = jobs[("sdc", mode)].result()
                record(title, *check_sdc(text, os.path.join(args.work, "sdc_%s.log" % mode)))
            except (ViewError, OSError) as error:
                broken(title, error)
    pool.shutdown()

    verdict = "VIEWS FAIL: " + ", ".join(failed) if failed else "VIEWS PASS"
    header = ["views %s against %s" % (os.path.abspath(views), os.path.abspath(args.def_path)),
              "tolerance on Liberty arcs %.1f ps, at zero slew and each output's own load" % args.tolerance]
    if "liberty" in parts:
        for row, reason in sorted(read_accepted(args.accepted).items()):
            header.append("accepted %s: %s" % (" ".join(row), reason))
    with open(args.report, "w") as report:
        report.write("\n".join(header + lines + [verdict]) + "\n")
    print("\n".join(lines + [verdict]))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
