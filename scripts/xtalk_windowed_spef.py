#!/usr/bin/env python3
"""Sign-off's extraction with each coupling capacitance kept or grounded by switching windows.

A coupling capacitance between two nets whose windows share an instant stays
a coupling capacitance, which the timer then takes twice for late arrivals
and not at all for early ones (read_spef -coupling_reduction_factor). One
between nets that never switch together is written as a grounded capacitance
on the net's own node, so that it counts once, as extracted. Every net of the
SPEF must have a row in the windows file.
"""

import argparse
import sys

from switching_windows import Windows, WindowError, overlap


def unescape(name):
    return name.replace("\\", "")


class SpefError(Exception):
    pass


def read_connections(path):
    """Net names, and the net of every instance pin and port (first pass)."""
    names = {}
    net_of_id = {}
    pin_net = {}
    port_net = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if not line.startswith("*"):
                if section == "map":
                    continue
                continue
            parts = line.split()
            word = parts[0]
            if word == "*NAME_MAP":
                section = "map"
            elif section == "map" and word[1:].isdigit() and len(parts) == 2:
                names[word] = parts[1]
            elif word == "*D_NET":
                section = "net"
                current = unescape(names.get(parts[1], parts[1]))
                net_of_id[parts[1]] = current
            elif word == "*CONN":
                section = "conn"
            elif word in ("*CAP", "*RES", "*END"):
                section = "net" if word != "*END" else None
            elif section == "conn" and word == "*I":
                pin_net[parts[1]] = current
            elif section == "conn" and word == "*P":
                port_net[parts[1]] = current
            elif word in ("*PORTS", "*DEFINE", "*PDEFINE"):
                section = word
    if not net_of_id:
        raise SpefError("SPEF %s holds no net" % path)
    return names, net_of_id, pin_net, port_net


def node_net(node, net_of_id, pin_net, port_net):
    if node in pin_net:
        return pin_net[node]
    if ":" in node:
        head = node.rsplit(":", 1)[0]
        return net_of_id.get(head)
    return port_net.get(node)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--spef", required=True)
    parser.add_argument("--windows", required=True)
    parser.add_argument("--part", choices=("all", "top", "tile"), default="all",
                        help="rows of a flat windows file: the top's nets or the tile's (union over instances)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        windows = Windows(args.windows, args.part)
        names, net_of_id, pin_net, port_net = read_connections(args.spef)
    except (OSError, WindowError, SpefError) as error:
        print("FAIL windowed SPEF: %s" % error)
        return 1

    missing = set()
    unresolved = 0
    kept = grounded = 0
    kept_ff = grounded_ff = 0.0
    decided = {}
    current = None
    section = None
    c_scale = None
    try:
        with open(args.spef) as source, open(args.out, "w") as out:
            for number, line in enumerate(source, 1):
                if line.startswith("*"):
                    parts = line.split()
                    word = parts[0]
                    if word == "*C_UNIT":
                        c_scale = float(parts[1]) * {"PF": 1000.0, "FF": 1.0}[parts[2].upper()]
                    elif word == "*D_NET":
                        current = parts[1]
                        if unescape(names.get(current, current)) not in windows.status:
                            missing.add(unescape(names.get(current, current)))
                    elif word == "*CAP":
                        section = "cap"
                    elif word in ("*RES", "*CONN", "*END"):
                        section = None
                    out.write(line)
                    continue
                if section != "cap":
                    out.write(line)
                    continue
                parts = line.split()
                if len(parts) != 4:
                    out.write(line)
                    continue
                first, second = parts[1], parts[2]
                own_name = net_of_id[current]
                first_net = node_net(first, net_of_id, pin_net, port_net)
                second_net = node_net(second, net_of_id, pin_net, port_net)
                if first_net == own_name:
                    own, other = first, second_net
                elif second_net == own_name:
                    own, other = second, first_net
                else:
                    raise SpefError("line %d: neither node belongs to net %s" % (number, own_name))
                if other is None:
                    unresolved += 1
                    out.write(line)
                    continue
                key = (own_name, other) if own_name < other else (other, own_name)
                together = decided.get(key)
                if together is None:
                    try:
                        together = overlap(windows.switching(own_name), windows.switching(other))
                    except KeyError:
                        missing.update(name for name in key if name not in windows.status)
                        together = True
                    decided[key] = together
                value = float(parts[3])
                if together:
                    kept += 1
                    kept_ff += value
                    out.write(line)
                else:
                    grounded += 1
                    grounded_ff += value
                    out.write("%s %s %s\n" % (parts[0], own, parts[3]))
    except (OSError, ValueError, KeyError, SpefError) as error:
        print("FAIL windowed SPEF: %s not rewritten: %s" % (args.spef, error))
        return 1
    scale = c_scale or 0.0
    print("windowed SPEF %s: %d couplings switch together (%.1f fF), %d never do and count once (%.1f fF)" % (
        args.out, kept, kept_ff * scale, grounded, grounded_ff * scale))
    status = 0
    if c_scale is None:
        print("FAIL windowed SPEF: no C_UNIT in %s" % args.spef)
        status = 1
    if unresolved:
        print("FAIL windowed SPEF: %d couplings to a node of no net" % unresolved)
        status = 1
    if missing:
        print("FAIL windowed SPEF: %d nets without windows, first %s" % (len(missing), ", ".join(sorted(missing)[:5])))
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
