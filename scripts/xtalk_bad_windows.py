#!/usr/bin/env python3
"""Bad input for the crosstalk selftest: one neighbour's window moved onto a victim's edge.

Takes the first row of the candidates that the glitch screen wrote (a held
net under the bar and the neighbour that would put it over the bar if it
switched just as the net settles), copies the level's windows files, and in
the copy of that mode and corner gives the neighbour a window of 10 ps from
the victim's edge. Prints the victim's kind and name, the neighbour, and a
bar for the selftest: the real bar where the move crosses it, else halfway
between the victim's windowed glitch and its glitch with the move.

    xtalk_bad_windows.py CANDIDATES WINDOWS_DIR LEVEL OUT_DIR
"""

import os
import sys


def main():
    if len(sys.argv) != 5:
        print(__doc__)
        return 2
    candidates, folder, level, out = sys.argv[1:]
    rows = []
    try:
        with open(candidates) as handle:
            rows = [line.rstrip("\n").split("\t") for line in handle if line.strip() and not line.startswith("#")]
    except OSError as error:
        print("no candidates: %s" % error)
        return 1
    if not rows or len(rows[0]) != 8:
        print("no candidate in %s: no held net that one neighbour could raise" % candidates)
        return 1
    victim, kind, mode, corner, edge, neighbour, before, after = rows[0]
    edge = float(edge)
    bar = float(os.environ.get("XTALK_BAR", "0.25"))
    if float(after) <= bar:
        bar = (float(before) + float(after)) / 2
    os.makedirs(out, exist_ok=True)
    moved = 0
    for name in sorted(os.listdir(folder)):
        if not (name.startswith("windows_%s_" % level) and name.endswith(".tsv")):
            continue
        with open(os.path.join(folder, name)) as handle:
            lines = handle.readlines()
        if name == "windows_%s_%s_%s.tsv" % (level, mode, corner):
            for index, line in enumerate(lines):
                if line.split("\t", 1)[0] == neighbour:
                    lines[index] = "%s\twindow\t%.2f\t%.2f\t%.2f\t%.2f\n" % (neighbour, edge, edge + 10, edge, edge + 10)
                    moved += 1
        with open(os.path.join(out, name), "w") as handle:
            handle.writelines(lines)
    if moved != 1:
        print("neighbour %s not found once in the %s %s windows" % (neighbour, mode, corner))
        return 1
    print("%s\t%s\t%s\t%.4f\t%s %s at %.2f ps, %.1f%% to %.1f%%" % (
        kind, victim, neighbour, bar, mode, corner, edge, 100 * float(before), 100 * float(after)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
