#!/usr/bin/env python3
"""Stage tables of scripts/stage_reading.tcl side by side, with each net's coupling.

Reads the nominal and the windowed stage tables, the nominal SPEFs of the top
and of the tile (the tile's nets take the tile SPEF under their instance path)
and the windowed SPEFs of the same session, and writes one line a stage: the
stage's delay nominal and windowed (late and early), the net's wire
capacitance, its coupling, the coupling that the windows keep, and its three
largest aggressors with their share of it.
"""

import argparse
import collections
import re
import sys

TILE_PATH = re.compile(r"^(u_tile\d+)/(.+)$")


def read_table(path):
    rows = collections.OrderedDict()
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or line.startswith("path\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 12:
                raise SystemExit("stage_coupling: %s: unreadable row %s" % (path, line[:60]))
            rows[(fields[0], fields[1])] = fields
    return rows


def read_coupling(path, wanted):
    """Per wanted net: ground capacitance, and coupling by neighbouring net (fF).
    A coupling's own node is the one on the net or on one of its pins."""
    names = {}
    ground = collections.defaultdict(float)
    coupling = collections.defaultdict(lambda: collections.defaultdict(float))
    scale = 1.0
    net = token = None
    own = set()
    section = None

    def name_of(node):
        head = node.split(":")[0]
        return names.get(head, head).replace("\\", "")

    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"FF": 1.0, "PF": 1e3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                token = line.split()[1]
                net = name_of(token)
                net = net if net in wanted else None
                own = {token}
                section = None
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES") or line.startswith("*END"):
                section = None
            elif section == "map" and re.match(r"^\*\d+\s+\S", line):
                key, name = line.split()[:2]
                names[key] = name
            elif section == "map" and line.startswith("*"):
                section = None
            elif section == "conn" and net is not None and line[:2] in ("*I", "*P"):
                own.add(line.split()[1])
            elif section == "cap" and net is not None:
                fields = line.split()
                if len(fields) == 3:
                    ground[net] += float(fields[2]) * scale
                elif len(fields) == 4:
                    first, second = fields[1], fields[2]
                    mine = first.split(":")[0] == token or first in own
                    other = second if mine else first
                    coupling[net][name_of(other)] += float(fields[3]) * scale
    return ground, coupling


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--nominal", required=True)
    parser.add_argument("--windowed", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--tile-spef", required=True)
    parser.add_argument("--windowed-top-spef", required=True)
    parser.add_argument("--windowed-tile-spef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    nominal = read_table(args.nominal)
    windowed = read_table(args.windowed)
    # the worst data path can differ between the two sessions: match by pin
    by_pin = {(fields[0], fields[2]): fields for fields in windowed.values()}
    top_nets, tile_nets = set(), set()
    for fields in nominal.values():
        match = TILE_PATH.match(fields[5])
        (tile_nets.add(match.group(2)) if match else top_nets.add(fields[5]))
    spefs = {}
    for key, top, tile in (("nominal", args.top_spef, args.tile_spef),
                           ("windowed", args.windowed_top_spef, args.windowed_tile_spef)):
        spefs[key] = (read_coupling(top, top_nets), read_coupling(tile, tile_nets))

    def net_figures(name, key):
        match = TILE_PATH.match(name)
        (ground, coupling) = spefs[key][1] if match else spefs[key][0]
        local = match.group(2) if match else name
        others = coupling.get(local, {})
        return ground.get(local, 0.0), others

    lines = ["# written by scripts/stage_coupling.py from %s and %s" % (args.nominal, args.windowed),
             "%-4s %-44s %-24s %7s %7s %7s %6s %6s %6s  %s" % (
                 "idx", "pin", "cell", "nom", "late", "early", "Cg", "Cc", "Cc win", "largest aggressors (fF)")]
    previous = None
    for key, fields in nominal.items():
        if fields[1] == "slack":
            lines.append("  slack nominal %s, windowed %s" % (fields[6], windowed.get(key, fields)[6]))
            continue
        other = by_pin.get((key[0], fields[2]))
        if other is None:
            lines.append("%-4s %-44s not on the windowed session's worst path" % (fields[1], fields[2][-44:]))
            previous = None
            continue
        if previous is None or previous[0][0] != key[0]:
            lines.append("")
            lines.append(key[0])
            previous = None
        try:
            late_nominal = float(fields[6])
            late = float(other[6])
            early = float(other[7])
            early_nominal = float(fields[7])
        except ValueError:
            late_nominal = late = early = early_nominal = float("nan")
        if previous is not None:
            delays = (late_nominal - previous[1], late - previous[2], early - previous[3])
        else:
            delays = (late_nominal, late, early)
        previous = (key, late_nominal, late, early)
        ground, couplings = net_figures(fields[5], "nominal")
        _, kept = net_figures(fields[5], "windowed")
        total = sum(couplings.values())
        largest = sorted(couplings.items(), key=lambda item: -item[1])[:3]
        aggressors = ", ".join("%s %.2f%s" % (name, value, "" if kept.get(name) else " (held)")
                               for name, value in largest)
        show = fields[4] == "output" or fields[1] == "0"
        early_text = "%7.1f" % delays[2] if key[0].startswith("clock:") else "%7s" % "-"
        lines.append("%-4s %-44s %-24s %7.1f %7.1f %s %6s %6s %6s  %s" % (
            fields[1], fields[2][-44:], fields[3][:24], delays[0], delays[1], early_text,
            "%.2f" % ground if show else "", "%.2f" % total if show else "",
            "%.2f" % sum(kept.values()) if show else "", aggressors if show else ""))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
