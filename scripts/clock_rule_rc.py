#!/usr/bin/env python3
"""Wire R and C per micron of clock nets under a routing rule, from a routed DEF and its SPEF."""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"clock_rule_rc: {message}")


def read_def_nets(path, rule):
    """Routed length (um) and pin count of every clock net under RULE."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    nets_section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not units or not nets_section:
        fail(f"{path} has no UNITS or NETS section")
    dbu = int(units.group(1))

    lengths = {}
    for statement in nets_section.group(1).split(";\n"):
        statement = statement.strip()
        if not statement.startswith("- "):
            continue
        head = statement.split("+ ROUTED", 1)[0]
        if "+ USE CLOCK" not in head or f"+ NONDEFAULTRULE {rule}" not in head:
            continue
        name = head.split()[1].replace("\\", "")
        pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", head))
        length = 0
        for segment in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment.split("RECT")[0])
            x = y = None
            for px, py in points:
                nx = x if px == "*" else int(px)
                ny = y if py == "*" else int(py)
                if x is not None:
                    length += abs(nx - x) + abs(ny - y)
                x, y = nx, ny
        lengths[name] = (length / dbu, pins)
    if not lengths:
        fail(f"{path} has no clock net under the rule {rule}")
    return lengths


def read_spef_nets(path, wanted):
    """Wire capacitance (fF, coupling counted whole) and resistance (ohm) of the wanted nets."""
    names = {}
    totals = {}
    net = None
    section = None
    c_scale = r_scale = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*C_UNIT":
                c_scale = float(fields[1]) * {"PF": 1e3, "FF": 1.0}[fields[2].upper()]
            elif key == "*R_UNIT":
                r_scale = float(fields[1]) * {"OHM": 1.0, "KOHM": 1e3}[fields[2].upper()]
            elif key == "*NAME_MAP":
                section = "map"
            elif section == "map" and key.startswith("*") and key[1:].isdigit():
                names[key] = fields[1].replace("\\", "")
            elif key == "*D_NET":
                section = None
                name = names.get(fields[1], fields[1]).replace("\\", "")
                net = name if name in wanted else None
                if net:
                    totals[net] = [0.0, 0.0]
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                net = section = None
            elif net and section == "*CAP":
                if len(fields) not in (3, 4):
                    fail(f"{path}:{number}: unparsed capacitance line")
                totals[net][0] += float(fields[-1]) * c_scale
            elif net and section == "*RES":
                if len(fields) != 4:
                    fail(f"{path}:{number}: unparsed resistance line")
                totals[net][1] += float(fields[-1]) * r_scale
    if c_scale is None or r_scale is None:
        fail(f"{path} has no *C_UNIT or *R_UNIT")
    missing = sorted(set(wanted) - set(totals))
    if missing:
        fail(f"{path} lacks {len(missing)} of the rule's clock nets, such as {missing[0]}")
    return totals


def fit(rows):
    """Least squares of value = a * length + b * pins."""
    shh = sum(h * h for h, _, _ in rows)
    svv = sum(v * v for _, v, _ in rows)
    shv = sum(h * v for h, v, _ in rows)
    shy = sum(h * y for h, _, y in rows)
    svy = sum(v * y for _, v, y in rows)
    determinant = shh * svv - shv * shv
    if determinant <= 0:
        fail("the nets' lengths and pin counts cannot be told apart")
    return (shy * svv - svy * shv) / determinant, (svy * shh - shy * shv) / determinant


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--rule", default="xtalk_clock")
    parser.add_argument("--min-um", type=float, default=20.0)
    parser.add_argument("--level", required=True)
    args = parser.parse_args()

    lengths = read_def_nets(args.def_file, args.rule)
    lengths = {name: row for name, row in lengths.items() if row[0] >= args.min_um}
    if len(lengths) < 4:
        fail(f"only {len(lengths)} clock nets of {args.min_um} um or more under {args.rule}")
    totals = read_spef_nets(args.spef, lengths)

    rows_c = [(*lengths[name], totals[name][0]) for name in lengths]
    rows_r = [(*lengths[name], totals[name][1]) for name in lengths]
    c_wire, c_pin = fit(rows_c)
    r_wire, r_pin = fit(rows_r)
    wire = sum(row[0] for row in lengths.values())
    pins = sum(row[1] for row in lengths.values())
    capacitance = sum(total[0] for total in totals.values())
    resistance = sum(total[1] for total in totals.values())
    if min(c_wire, r_wire) <= 0:
        fail(f"a fitted value is not positive (C {c_wire:.4f} fF/um, R {r_wire:.2f} ohm/um)")
    print(f"{args.level}: {len(lengths)} clock nets under {args.rule}, {wire:.0f} um, {pins} pins, "
          f"{capacitance:.1f} fF, {resistance:.0f} ohm")
    print(f"{args.level}: mean {capacitance / wire:.4f} fF/um, {resistance / wire:.2f} ohm/um")
    print(f"{args.level}: fit {c_wire:.4f} fF/um and {c_pin:.3f} fF a pin, {r_wire:.2f} ohm/um and {r_pin:.1f} ohm a pin")
    print(f"{args.level}: set_wire_rc -clock -resistance {r_wire / 1000:.5f} -capacitance {c_wire:.5f}")


if __name__ == "__main__":
    main()
