#!/usr/bin/env python3
"""Bad copies of a SPEF, for seeing the crosstalk screen fail (make xtalk-selftest).

    xtalk_bad_spef.py raise NET FACTOR IN OUT   every coupling capacitance in NET's
                                                section multiplied by FACTOR
    xtalk_bad_spef.py ground - 0 IN OUT         every coupling capacitance grounded
                                                at its first node
"""

import sys


def main():
    if len(sys.argv) != 6 or sys.argv[1] not in ("raise", "ground"):
        print(__doc__)
        return 2
    action, net, factor, source, target = sys.argv[1:]
    factor = float(factor)
    names = {}
    section = None
    current = None
    changed = 0
    with open(source) as handle, open(target, "w") as out:
        for line in handle:
            words = line.split()
            if words[:1] == ["*NAME_MAP"]:
                section = "map"
            elif words[:1] == ["*D_NET"]:
                current = names.get(words[1], words[1]).replace("\\", "")
                section = "net"
            elif words[:1] == ["*CAP"]:
                section = "cap"
            elif words[:1] in (["*RES"], ["*CONN"], ["*END"]):
                section = "net"
            elif section == "map" and len(words) == 2 and words[0].startswith("*"):
                names[words[0]] = words[1]
            elif section == "cap" and len(words) == 4:
                if action == "raise" and current == net:
                    line = "%s %s %s %g\n" % (words[0], words[1], words[2], float(words[3]) * factor)
                    changed += 1
                elif action == "ground":
                    line = "%s %s %s\n" % (words[0], words[1], words[3])
                    changed += 1
            out.write(line)
    print("%s: %d coupling capacitances changed into %s" % (action, changed, target))
    return 0 if changed else 1


if __name__ == "__main__":
    sys.exit(main())
