#!/usr/bin/env python3
"""Bad inputs for the layer census selftest: a DEF with its clock wires moved one track, or rules without one metal."""

import re
import sys


def shift_clock(source, target, pitches):
    """Every routing point of the USE CLOCK nets moves one pitch of its layer
    in x and in y, onto the tracks of the neighbours."""
    moved = 0
    clock = False
    section = None
    with open(source) as handle, open(target, "w") as out:
        for line in handle:
            words = line.split()
            if words[:1] == ["NETS"]:
                section = "NETS"
            elif words[:2] == ["END", "NETS"]:
                section = None
            elif section == "NETS" and words[:1] == ["-"]:
                clock = False
            if section == "NETS" and "USE" in words and words[words.index("USE") + 1] == "CLOCK":
                clock = True
            if section == "NETS" and clock and (words[:1] == ["NEW"] or words[:2] == ["+", "ROUTED"]):
                layer = words[2] if words[0] == "+" else words[1]
                step = pitches[layer]

                def move(match):
                    values = [value if value == "*" else str(int(value) + step) for value in match.group(1, 2)]
                    return "( %s %s%s )" % (values[0], values[1], match.group(3) or "")
                line = re.sub(r"\( (\S+) (\S+)( -?\d+)? \)", move, line)
                moved += 1
            out.write(line)
    if not moved:
        sys.exit("no clock wire moved in %s" % source)
    print("%d clock routing lines moved" % moved)


def drop_metal(source, target, metal):
    """The rules without any table of one metal layer."""
    dropped = 0
    keep = True
    with open(source) as handle, open(target, "w") as out:
        for line in handle:
            match = re.match(r"^Metal (\d+) ", line)
            if match:
                keep = match.group(1) != metal
            elif line.startswith("END DensityModel"):
                keep = True
            if keep:
                out.write(line)
            else:
                dropped += 1
    if not dropped:
        sys.exit("no table of metal %s in %s" % (metal, source))
    print("%d lines of metal %s dropped" % (dropped, metal))


def pitches_of(lef):
    pitches = {}
    layer = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif words[:1] == ["PITCH"] and layer not in pitches:
                pitches[layer] = int(round(float(words[1]) * 1000))
    return pitches


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "shift-clock":
        shift_clock(sys.argv[2], sys.argv[4], pitches_of(sys.argv[3]))
    elif len(sys.argv) == 5 and sys.argv[1] == "drop-metal":
        drop_metal(sys.argv[2], sys.argv[4], sys.argv[3])
    else:
        sys.exit("usage: xtalk_bad_layers.py shift-clock DEF TECH_LEF OUT | drop-metal RULES METAL OUT")
