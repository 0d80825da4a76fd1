#!/usr/bin/env python3
"""Scan description of the routed block for test: chains, clock trees, test pins and sequences."""

import argparse
import hashlib
import pathlib
import re
import sys

SCAN_FLOP = re.compile(r"^SDFH")
REPEATER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
LATCH = re.compile(r"^(DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_OUT = re.compile(r"scan_out\[\d+\]")
CLOCK_MUXES = (("u_core_clock_mux.", "clk_core"), ("u_apb_clock_mux.", "pclk"))
MODES = ("func", "shift", "capture")
TEST_PINS = ("scan_mode", "scan_en", "scan_clk", "clk_core", "pclk", "core_rst_n", "presetn")
TESTER_HIGH = ("core_rst_n", "presetn")
FORMAT_VERSION = 1
HEADER_KEYS = ("format", "design", "product", "def", "def_sha256", "chains", "scan_flops", "chained_flops")

FORMAT_NOTES = """\
# Format, version 1. Lines that start with # are comments, and every other
# line is one record, named by its first word.
#   scan_flops N, chained_flops N       scan flops in the DEF, and those on chains
#   unchained NAME                      a scan flop on no chain (spares, SI and SE tied)
#   pin NAME func V shift V capture V   V is the mode's case analysis (0 or 1), clock
#                                       where the mode's SDC defines a clock on the
#                                       port, tester-1 where the tester must hold the
#                                       port at 1 that the SDC leaves free (the raw
#                                       resets in shift and capture), or unset
#   sequence MODE: TEXT                 one step of the shift or capture sequence
#   chain N in PORT out PORT length L tree T inverted yes|no lockup none|COUNT
#   flop K NAME tree T link P in P out P
#   lockup K NAME CELL                  a latch on the link into flop K
#   crossing K FROM TO                  flop K is on another clock tree than flop K-1
#   falling K                           flop K's clock path inverts, so it takes the
#                                       falling edge of scan_clk
#   tail link P                         the link from the last flop's QN to scan_out
#   end chain N
# K counts from 0 at scan_in. T is clk_core (the tree behind u_core_clock_mux),
# pclk (behind u_apb_clock_mux) or mixed. P is a parity. link 1 marks an odd
# number of inverters between the previous QN (or scan_in) and the flop's SI.
# The flop's state is the value it took at SI, and its QN shows the inverse.
# in is the parity from scan_in to the state and out from the state to
# scan_out: a flop loads scan_in XOR in, and unloads as state XOR out.
# inverted is the parity from scan_in to scan_out.
# Instance names are the netlist's, without the DEF's escapes.
"""


class DescriptionError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# LEF pin directions

def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if line.startswith("MACRO "):
                macro = words[1]
                directions.setdefault(macro, {})
            elif macro and words[0] == "PIN" and len(words) > 1:
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                directions[macro][pin] = words[1].rstrip(";")
            elif macro and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return directions


# DEF connectivity

def def_statements(lines, section):
    """The statements of one DEF section, each as its list of words up to the first '+' or ';'."""
    inside = False
    words = None
    for line in lines:
        stripped = line.strip()
        if not inside:
            if stripped.startswith(section + " "):
                inside = True
            continue
        if stripped.startswith("END " + section):
            return
        if stripped.startswith("- "):
            words = []
        if words is None:
            continue
        for word in stripped.split():
            if word in ("+", ";"):
                yield words
                words = None
                break
            words.append(word)


def read_def(path):
    text = pathlib.Path(path).read_text()
    lines = text.splitlines()
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    if not design:
        raise DescriptionError("%s has no DESIGN line" % path)

    components = {}
    for words in def_statements(lines, "COMPONENTS"):
        if len(words) < 3:
            raise DescriptionError("unparsed component: %s" % " ".join(words))
        components[unescape(words[1])] = words[2]

    ports = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise DescriptionError("%s has no PINS section" % path)
    for name, net, rest in re.findall(r"^\s*- (\S+) \+ NET (\S+)([^;]*);", section.group(1), re.M):
        direction = re.search(r"\+ DIRECTION (\w+)", rest)
        ports[unescape(name)] = (unescape(net), direction.group(1) if direction else None)

    nets = {}
    for words in def_statements(lines, "NETS"):
        name = unescape(words[1])
        pins = []
        body = " ".join(words[2:])
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body):
            pins.append((unescape(inst), unescape(pin)))
        nets[name] = pins
    if not components or not nets:
        raise DescriptionError("%s has no components or no nets" % path)
    return design.group(1), components, ports, nets


class Layout:
    def __init__(self, def_path, lef_paths):
        self.design, self.masters, self.ports, nets = read_def(def_path)
        directions = read_lef_directions(lef_paths)
        missing = sorted({master for master in self.masters.values() if master not in directions})
        if missing:
            raise DescriptionError("no LEF for %s" % ", ".join(missing[:6]))
        self.pin_net = {}
        self.loads = {}
        self.driver = {}
        for net, pins in nets.items():
            for inst, pin in pins:
                if inst == "PIN":
                    if pin not in self.ports:
                        raise DescriptionError("net %s names port %s, which is not in PINS" % (net, pin))
                    if self.ports[pin][1] == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads.setdefault(net, []).append(("PIN", pin))
                    continue
                master = self.masters.get(inst)
                if master is None:
                    raise DescriptionError("net %s names instance %s, which is not in COMPONENTS" % (net, inst))
                self.pin_net[(inst, pin)] = net
                direction = directions[master].get(pin)
                if direction is None:
                    raise DescriptionError("%s has no pin %s in its LEF" % (master, pin))
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise DescriptionError("net %s has two drivers" % net)
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))

    def port_net(self, port):
        if port not in self.ports:
            raise DescriptionError("port %s is not in the DEF" % port)
        return self.ports[port][0]

    def scan_flops(self):
        return sorted(name for name, master in self.masters.items() if SCAN_FLOP.match(master))


# Chains, from scan_in through SI and QN to scan_out

def next_stops(layout, net):
    """SI pins, latches and output ports reached from a net through repeaters, with inverter counts."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in layout.loads.get(net, []):
            if inst == "PIN":
                if SCAN_OUT.fullmatch(pin):
                    found.append(("port", pin, inversions, None))
                continue
            master = layout.masters[inst]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", inst, inversions, None))
            elif LATCH.match(master) and pin == "D":
                found.append(("latch", inst, inversions, master))
            elif REPEATER.match(master) and pin == "A" and (inst, "Y") in layout.pin_net:
                pending.append((layout.pin_net[(inst, "Y")], inversions + bool(INVERTER.match(master))))
    return found


def trace_chain(layout, index):
    scan_in = "scan_in[%d]" % index
    net = layout.port_net(scan_in)
    flops = []
    lockups = []
    link_inversions = 0
    while True:
        stops = next_stops(layout, net)
        if len(stops) != 1:
            where = flops[-1]["name"] if flops else scan_in
            raise DescriptionError("chain %d forks or breaks after %s: %s" % (
                index, where, ", ".join(stop[1] for stop in stops[:4]) or "nothing"))
        kind, name, inversions, master = stops[0]
        link_inversions += inversions
        if kind == "latch":
            lockups.append({"position": len(flops), "name": name, "cell": master})
            net = layout.pin_net.get((name, "Q"))
            if net is None:
                raise DescriptionError("lock-up latch %s drives nothing" % name)
            continue
        if kind == "port":
            scan_out = name
            break
        if any(flop["name"] == name for flop in flops):
            raise DescriptionError("chain %d loops at %s" % (index, name))
        flops.append({"name": name, "link": link_inversions % 2})
        link_inversions = 0
        net = layout.pin_net.get((name, "QN"))
        if net is None:
            raise DescriptionError("%s on chain %d has no QN net" % (name, index))
    return {"index": index, "in": scan_in, "out": scan_out, "flops": flops, "lockups": lockups,
            "tail": link_inversions % 2}


# Clock trees, from each CLK pin back to its clock mux

def clock_tree(layout, flop, cache):
    """The clock mux behind a flop's CLK pin, and whether its path inverts the clock."""
    path = []
    net = layout.pin_net.get((flop, "CLK"))
    found = None
    while found is None:
        if net is None:
            raise DescriptionError("the clock of %s is open" % flop)
        if net in cache:
            found = cache[net]
            break
        driver = layout.driver.get(net)
        if driver is None:
            raise DescriptionError("clock net %s of %s has no driver" % (net, flop))
        inst, pin = driver
        if inst == "PIN":
            raise DescriptionError("the clock of %s comes from port %s without a clock mux" % (flop, pin))
        master = layout.masters[inst]
        path.append((net, bool(INVERTER.match(master))))
        for prefix, name in CLOCK_MUXES:
            if inst.startswith(prefix):
                found = (name, 0)
                break
        else:
            if REPEATER.match(master):
                net = layout.pin_net.get((inst, "A"))
            elif CLOCK_GATE.match(master):
                net = layout.pin_net.get((inst, "CLK"))
            else:
                raise DescriptionError("the clock of %s passes %s (%s), which is no buffer, gate or mux"
                                       % (flop, inst, master))
    tree, parity = found
    for item, inverting in reversed(path):
        parity ^= inverting
        cache[item] = (tree, parity)
    return tree, parity


# Test pins per mode, from the SDCs

def sdc_modes(paths):
    values = {}
    timing = {}
    for mode, path in paths.items():
        text = re.sub(r"\\\n", " ", pathlib.Path(path).read_text())
        settings = {}
        for line in text.splitlines():
            line = line.split("#", 1)[0].strip()
            case = re.match(r"set_case_analysis\s+(\S+)\s+\[get_ports\s+(\{[^}]*\}|\S+?)\]", line)
            clock = re.match(r"create_clock\b.*-period\s+(\S+).*\[get_ports\s+(\{[^}]*\}|\S+?)\]", line)
            budget = re.match(r"set_(input|output)_delay\b.*-max\s+(\S+)\s+\$chain_(in|out)\b", line)
            if case:
                for port in case.group(2).strip("{}").split():
                    settings[port] = case.group(1)
            elif clock:
                for port in clock.group(2).strip("{}").split():
                    settings[port] = "clock"
                    if re.fullmatch(r"[\d.]+", clock.group(1)):
                        timing[(mode, port)] = float(clock.group(1))
            elif budget and re.fullmatch(r"[\d.]+", budget.group(2)):
                timing[(mode, "scan_" + budget.group(3))] = float(budget.group(2))
        if not settings:
            raise DescriptionError("%s sets no case analysis and no clock" % path)
        values[mode] = settings
    for key in (("shift", "scan_clk"), ("shift", "scan_in"), ("shift", "scan_out")):
        if key not in timing:
            raise DescriptionError("the %s SDC gives %s no period or budget" % key)
    pins = {pin: {mode: values[mode].get(pin, "unset") for mode in MODES} for pin in TEST_PINS}
    # The SDCs bound the raw resets without a hold check in every mode, which
    # is safe in the test modes only while the tester holds them inactive.
    for pin in TESTER_HIGH:
        for mode in ("shift", "capture"):
            if pins[pin][mode] == "unset":
                pins[pin][mode] = "tester-1"
    return pins, timing


def sequences(pins, timing, longest):
    """Shift and capture steps, with the pin values and budgets taken from the SDCs (ps)."""
    def value(pin, mode):
        return pins[pin][mode]

    period = timing[("shift", "scan_clk")]
    shift = [
        "Set scan_mode = %s and scan_en = %s, with clk_core = %s and pclk = %s. u_core_clock_mux and "
        "u_apb_clock_mux give scan_clk to both clock trees." % (
            value("scan_mode", "shift"), value("scan_en", "shift"), value("clk_core", "shift"),
            value("pclk", "shift")),
        "scan_mode holds every reset_sync output inactive, so core_rst_n and presetn reset nothing.",
        "scan_en selects SI on every scan flop and opens every clock gate through its test enable.",
        "scan_clk runs with a %g ns period (%g MHz). scan_in has %g ns and scan_out %g ns of input and "
        "output delay against it." % (period / 1000, 1e6 / period, timing[("shift", "scan_in")] / 1000,
                                       timing[("shift", "scan_out")] / 1000),
        "Each rising edge of scan_clk moves every chain by one flop. A full load or unload takes %d edges "
        "(the longest chain)." % longest,
    ]
    capture = [
        "Load every chain in shift mode.",
        "Set scan_en = %s and keep scan_mode = %s, a full scan_clk period ahead of the capture edge, because "
        "scan_en reaches every flop and clock gate and is not timed as a switching signal. Every scan flop "
        "selects D, and every clock gate follows its functional enable." % (
            value("scan_en", "capture"), value("scan_mode", "capture")),
        "Pulse scan_clk once, with clk_core = %s and pclk = %s. Every flop behind an open clock gate takes "
        "its D input, and a flop behind a closed one keeps its loaded value." % (
            value("clk_core", "capture"), value("pclk", "capture")),
        "Hold core_rst_n and presetn at 1 through shift and capture. scan_mode holds the synchronized "
        "resets inactive, and the raw resets have no hold check against scan_clk.",
        "The history macros are on no chain and their contents are not loaded, so treat the macro read "
        "data as unknown in capture.",
        "Set scan_en = %s a full scan_clk period after the capture edge and unload in shift mode, which "
        "loads the next pattern at the same time." % value("scan_en", "shift"),
    ]
    return shift, capture


# Description file

def describe(layout, chain_count, sdc_paths):
    chains = [trace_chain(layout, index) for index in range(chain_count)]
    cache = {}
    for chain in chains:
        for flop in chain["flops"]:
            flop["tree"], flop["falling"] = clock_tree(layout, flop["name"], cache)
        parity = 0
        for position, flop in enumerate(chain["flops"]):
            parity = flop["link"] if position == 0 else parity ^ 1 ^ flop["link"]
            flop["in"] = parity
        total = (parity ^ 1 ^ chain["tail"]) if chain["flops"] else chain["tail"]
        chain["inverted"] = total
        for flop in chain["flops"]:
            flop["out"] = total ^ flop["in"]
        trees = {flop["tree"] for flop in chain["flops"]}
        chain["tree"] = trees.pop() if len(trees) == 1 else "mixed"
    pins, timing = sdc_modes(sdc_paths)
    return chains, pins, timing


def write_description(path, layout, chains, pins, timing, def_path, product):
    longest = max(len(chain["flops"]) for chain in chains)
    shift, capture = sequences(pins, timing, longest)
    script = "scripts/" + pathlib.Path(__file__).name
    lines = [
        "# Scan description of %s, %s" % (layout.design, product),
        "# Generated by %s (make scan-description) from %s." % (script, def_path),
        "# Edits are lost at the next run.",
        FORMAT_NOTES.rstrip("\n"),
        "format %d" % FORMAT_VERSION,
        "design %s" % layout.design,
        "product %s" % product,
        "def %s" % def_path,
        "def_sha256 %s" % hashlib.sha256(pathlib.Path(def_path).read_bytes()).hexdigest(),
        "chains %d" % len(chains),
        "scan_flops %d" % len(layout.scan_flops()),
        "chained_flops %d" % sum(len(chain["flops"]) for chain in chains),
    ]
    chained = {flop["name"] for chain in chains for flop in chain["flops"]}
    lines += ["unchained %s" % name for name in layout.scan_flops() if name not in chained]
    lines.append("")
    for pin in TEST_PINS:
        lines.append("pin %s %s" % (pin, " ".join("%s %s" % (mode, pins[pin][mode]) for mode in MODES)))
    lines.append("")
    lines += ["sequence shift: %s" % step for step in shift]
    lines += ["sequence capture: %s" % step for step in capture]
    for chain in chains:
        lines.append("")
        lines.append("chain %d in %s out %s length %d tree %s inverted %s lockup %s" % (
            chain["index"], chain["in"], chain["out"], len(chain["flops"]), chain["tree"],
            "yes" if chain["inverted"] else "no", len(chain["lockups"]) or "none"))
        lockups = {lockup["position"]: lockup for lockup in chain["lockups"]}
        previous = None
        for position, flop in enumerate(chain["flops"]):
            if position in lockups:
                lines.append("lockup %d %s %s" % (position, lockups[position]["name"], lockups[position]["cell"]))
            if previous and previous != flop["tree"]:
                lines.append("crossing %d %s %s" % (position, previous, flop["tree"]))
            previous = flop["tree"]
            if flop["falling"]:
                lines.append("falling %d" % position)
            lines.append("flop %d %s tree %s link %d in %d out %d" % (
                position, flop["name"], flop["tree"], flop["link"], flop["in"], flop["out"]))
        if len(chain["flops"]) in lockups:
            lockup = lockups[len(chain["flops"])]
            lines.append("lockup %d %s %s" % (len(chain["flops"]), lockup["name"], lockup["cell"]))
        lines.append("tail link %d" % chain["tail"])
        lines.append("end chain %d" % chain["index"])
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def read_description(path):
    """Chains of a description file, as the check reads them."""
    chains = {}
    chain = None
    header = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "chain":
            match = re.fullmatch(r"chain (\d+) in (\S+) out (\S+) length (\d+) tree (\S+) inverted (yes|no) "
                                 r"lockup (\S+)", line)
            if not match:
                raise DescriptionError("%s:%d: unparsed chain line" % (path, number))
            index = int(match.group(1))
            chain = {"index": index, "in": match.group(2), "out": match.group(3),
                     "length": int(match.group(4)), "tree": match.group(5),
                     "inverted": match.group(6) == "yes", "lockup": match.group(7), "flops": []}
            chains[index] = chain
        elif key == "flop" and chain is not None:
            match = re.fullmatch(r"flop (\d+) (\S+) tree (\S+) link ([01]) in ([01]) out ([01])", line)
            if not match or int(match.group(1)) != len(chain["flops"]):
                raise DescriptionError("%s:%d: unparsed or misnumbered flop line" % (path, number))
            chain["flops"].append({"name": match.group(2), "tree": match.group(3), "link": int(match.group(4)),
                                   "in": int(match.group(5)), "out": int(match.group(6))})
        elif key == "end" and chain is not None:
            chain = None
        elif key in ("lockup", "crossing", "falling", "tail") and chain is not None:
            continue
        elif key in HEADER_KEYS and chain is None:
            header[key] = " ".join(words[1:])
        elif key == "unchained" and chain is None:
            header.setdefault("unchained", []).append(words[1])
        elif key in ("pin", "sequence") and chain is None:
            continue
        else:
            raise DescriptionError("%s:%d: unparsed line: %s" % (path, number, line[:80]))
    if "chains" not in header:
        raise DescriptionError("%s has no chains line" % path)
    return header, chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF with pin directions (repeatable)")
    parser.add_argument("--func-sdc", required=True)
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--capture-sdc", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--product", required=True, help="product name for the header")
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", help="file for the per-chain summary table (reStructuredText)")
    args = parser.parse_args()

    try:
        layout = Layout(args.def_path, args.lef)
        chains, pins, timing = describe(layout, args.chains,
                                {"func": args.func_sdc, "shift": args.shift_sdc, "capture": args.capture_sdc})
    except (DescriptionError, OSError) as error:
        print("scan_description: FAIL, %s" % error)
        return 2
    pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    write_description(args.out, layout, chains, pins, timing, args.def_path, args.product)

    rows = []
    for chain in chains:
        trees = sorted({flop["tree"] for flop in chain["flops"]})
        tree = "``%s``" % chain["tree"] if chain["tree"] != "mixed" else "mixed (%s)" % ", ".join(
            "``%s``" % name for name in trees)
        falling = sum(flop["falling"] for flop in chain["flops"])
        if falling:
            tree += ", %d on the falling edge" % falling
        rows.append((str(chain["index"]), "``%s``, ``%s``" % (chain["in"], chain["out"]), str(len(chain["flops"])),
                     tree, "inverted" if chain["inverted"] else "as shifted in",
                     ", ".join("``%s``" % lockup["name"] for lockup in chain["lockups"]) or "none"))
    headings = ("Chain", "Ports", "Flops", "Clock tree", "Data at ``scan_out``", "Lock-up elements")
    print("  ".join(headings).replace("``", ""))
    for row in rows:
        print("  ".join(row).replace("``", ""))
    chained = sum(len(chain["flops"]) for chain in chains)
    print("scan_description: %d chains, %d flops chained of %d scan flops, written to %s" % (
        len(chains), chained, len(layout.scan_flops()), args.out))
    if args.summary:
        table = [".. list-table::", "   :header-rows: 1", "   :widths: 8 30 8 18 18 18", ""]
        for row in (headings,) + tuple(rows):
            table.append("   * - %s" % row[0])
            table += ["     - %s" % cell for cell in row[1:]]
        pathlib.Path(args.summary).write_text("\n".join(table) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
