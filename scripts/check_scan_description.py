#!/usr/bin/env python3
"""Scan description against the scan shift simulation: ports, length, order and inversion of every chain."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from scan_description import DescriptionError, read_description  # noqa: E402

LISTED = 20


def read_observed(path):
    chains = {}
    unplaced = []
    chain = None
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = re.fullmatch(r"chain (\d+) in (\S+) out (\S+) length (\d+) measured (\S+)", line)
        if match:
            measured = re.fullmatch(r"(\d+)(_inverted)?", match.group(5))
            chain = {"in": match.group(2), "out": match.group(3), "length": int(match.group(4)),
                     "measured": int(measured.group(1)) if measured else None,
                     "inverted": bool(measured and measured.group(2)), "positions": {}}
            chains[int(match.group(1))] = chain
            continue
        match = re.fullmatch(r"flop (\d+) (\S+) in ([01])", line)
        if match and chain is not None:
            chain["positions"].setdefault(int(match.group(1)), []).append((match.group(2), int(match.group(3))))
            continue
        match = re.fullmatch(r"end chain (\d+)", line)
        if match and chain is not None:
            chain = None
            continue
        match = re.fullmatch(r"unplaced (\S+)", line)
        if match and chain is None:
            unplaced.append(match.group(1))
            continue
        raise DescriptionError("%s:%d: unparsed line: %s" % (path, number, line[:80]))
    if not chains:
        raise DescriptionError("%s holds no chain" % path)
    return chains, unplaced


def compare(header, described, observed, unplaced):
    differences = []
    if int(header["chains"]) != len(described):
        differences.append("description: chains %s, but %d chain sections" % (header["chains"], len(described)))
    for index in sorted(set(described) | set(observed)):
        if index not in described:
            differences.append("chain %d: in the simulation, not in the description" % index)
            continue
        if index not in observed:
            differences.append("chain %d: in the description, not in the simulation" % index)
            continue
        chain = described[index]
        seen = observed[index]
        for end in ("in", "out"):
            if chain[end] != seen[end]:
                differences.append("chain %d %s port: description %s, simulation %s" % (
                    index, end, chain[end], seen[end]))
        flops = chain["flops"]
        if chain["length"] != len(flops):
            differences.append("chain %d: description gives length %d but lists %d flops" % (
                index, chain["length"], len(flops)))
        if seen["measured"] is None:
            differences.append("chain %d: the simulation measured no shift through the chain" % index)
        else:
            if chain["length"] != seen["measured"]:
                differences.append("chain %d length: description %d, simulation %d" % (
                    index, chain["length"], seen["measured"]))
            if chain["inverted"] != seen["inverted"]:
                differences.append("chain %d inversion: description %s, simulation %s" % (
                    index, "inverted" if chain["inverted"] else "not inverted",
                    "inverted" if seen["inverted"] else "not inverted"))
        for position in range(max(len(flops), max(seen["positions"], default=-1) + 1)):
            names = seen["positions"].get(position, [])
            expected = flops[position] if position < len(flops) else None
            if len(names) > 1:
                differences.append("chain %d position %d: simulation places %s there" % (
                    index, position, ", ".join(name for name, parity in names)))
            elif not names:
                differences.append("chain %d position %d: description %s, simulation nothing" % (
                    index, position, expected["name"] if expected else "nothing"))
            elif expected is None:
                differences.append("chain %d position %d: description nothing, simulation %s" % (
                    index, position, names[0][0]))
            elif names[0][0] != expected["name"]:
                differences.append("chain %d position %d: description %s, simulation %s" % (
                    index, position, expected["name"], names[0][0]))
            elif names[0][1] != expected["in"]:
                differences.append("chain %d position %d inversion from scan_in: description %d, simulation %d" % (
                    index, position, expected["in"], names[0][1]))
    off_chain = set(header.get("unchained", []))
    if off_chain != set(unplaced):
        extra = sorted(set(unplaced) - off_chain)
        missing = sorted(off_chain - set(unplaced))
        differences.append("flops on no chain: description only %s, simulation only %s" % (
            ", ".join(missing[:4]) or "none", ", ".join(extra[:4]) or "none"))
    return differences


def check(args):
    try:
        header, described = read_description(args.description)
        observed, unplaced = read_observed(args.observed)
    except (DescriptionError, OSError) as error:
        message = "check_scan_description: FAIL, %s" % error
        print(message)
        if args.report:
            pathlib.Path(args.report).write_text(message + "\n")
        return 2
    differences = compare(header, described, observed, unplaced)
    flops = sum(len(chain["flops"]) for chain in described.values())
    if differences:
        lines = ["check_scan_description: FAIL, %d differences between %s and the shift simulation" % (
            len(differences), args.description)]
        lines += ["  " + difference for difference in differences[:LISTED]]
        if len(differences) > LISTED:
            lines.append("  and %d more" % (len(differences) - LISTED))
    else:
        lengths = ", ".join("%d" % described[index]["length"] for index in sorted(described))
        lines = ["check_scan_description: PASS, %d chains and %d flops in the order, polarity and ports "
                 "that the shift simulation saw" % (len(described), flops),
                 "  lengths by chain: %s" % lengths]
    print("\n".join(lines))
    if args.report:
        pathlib.Path(args.report).write_text("\n".join(lines) + "\n")
    return 1 if differences else 0


def swap(args):
    """A copy of a description with the names of two flops of one chain exchanged."""
    lines = pathlib.Path(args.description).read_text().splitlines()
    chain = None
    found = {}
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["chain"]:
            chain = int(words[1])
        elif words[:1] == ["flop"] and chain == args.chain and int(words[1]) in args.positions:
            found[int(words[1])] = number
    if len(found) != 2:
        print("check_scan_description: chain %d has no flops at positions %s" % (args.chain, args.positions))
        return 2
    first, second = (found[position] for position in args.positions)
    words_first = lines[first].split()
    words_second = lines[second].split()
    words_first[2], words_second[2] = words_second[2], words_first[2]
    lines[first] = " ".join(words_first)
    lines[second] = " ".join(words_second)
    pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print("chain %d: flops %d and %d exchanged in %s" % (args.chain, args.positions[0], args.positions[1], args.out))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    checking = commands.add_parser("check", help="compare a description with the simulation's flop order")
    checking.add_argument("--description", required=True)
    checking.add_argument("--observed", required=True, help="flop order file of scan_shift_sim.py --order")
    checking.add_argument("--report")
    swapping = commands.add_parser("swap", help="copy a description with two flops exchanged")
    swapping.add_argument("--description", required=True)
    swapping.add_argument("--chain", type=int, required=True)
    swapping.add_argument("--positions", type=int, nargs=2, required=True)
    swapping.add_argument("--out", required=True)
    args = parser.parse_args()
    return check(args) if args.command == "check" else swap(args)


if __name__ == "__main__":
    sys.exit(main())
