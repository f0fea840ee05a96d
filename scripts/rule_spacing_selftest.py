#!/usr/bin/env python3
"""Bad copies of a routed DEF for the rule spacing check, and the judging of its reports (make rule-spacing-selftest).

    rule_spacing_selftest.py move DEF TECH_LEF OUT EXPECT LEF...   one rule net's wire moved next to a neighbour
    rule_spacing_selftest.py garble DEF OUT                        a line that the check cannot read
    rule_spacing_selftest.py judge GOOD_REPORT BAD_REPORT EXPECT   the bad report fails on the expected item alone
    rule_spacing_selftest.py drop REPORT OUT                       a base report with one violating shape left out
"""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_rule_spacing as check  # noqa: E402

LAYERS = ("M3", "M4", "M5")


def find_move(layout, library):
    """A rule net's straight wire, and a shift of one pitch across it that
    brings it closer than the rule to plain signal wires only."""
    for layer in LAYERS:
        pitch = layout.dbu(library.pitch[layer])
        shapes = layout.shapes[layer]
        spacing = {rule: entries[layer]["SPACING"] for rule, entries in layout.rules.items() if layer in entries}
        reach = max(spacing.values())
        grid = {}
        for number, shape in enumerate(shapes):
            for bx in range(shape[0] // check.BIN, shape[2] // check.BIN + 1):
                for by in range(shape[1] // check.BIN, shape[3] // check.BIN + 1):
                    grid.setdefault((bx, by), []).append(number)
        candidates = sorted((number for number, shape in enumerate(shapes) if shape[5] == "wire"),
                            key=lambda number: layout.net_names[shapes[number][4]])
        for number in candidates:
            shape = shapes[number]
            net = shape[4]
            rule = layout.net_rule[net]
            vertical = shape[3] - shape[1] > shape[2] - shape[0]
            if max(shape[2] - shape[0], shape[3] - shape[1]) < 10 * pitch:
                continue
            for step in (pitch, -pitch):
                dx, dy = (step, 0) if vertical else (0, step)
                moved = (shape[0] + dx, shape[1] + dy, shape[2] + dx, shape[3] + dy)
                close = set()
                for bx in range((moved[0] - reach) // check.BIN, (moved[2] + reach) // check.BIN + 1):
                    for by in range((moved[1] - reach) // check.BIN, (moved[3] + reach) // check.BIN + 1):
                        close.update(grid.get((bx, by), ()))
                hits = []
                clean = True
                for other in close:
                    neighbour = shapes[other]
                    if neighbour[4] == net:
                        continue
                    gap_x, gap_y = check.gap(moved, neighbour)
                    if gap_x * gap_x + gap_y * gap_y >= reach * reach:
                        continue
                    if neighbour[5] != "signal" or (gap_x, gap_y) == (0, 0):
                        clean = False
                        break
                    if gap_x * gap_x + gap_y * gap_y < spacing[rule] ** 2:
                        hits.append(other)
                if clean and hits:
                    return layer, number, shape, (dx, dy), rule
    raise check.InputError("no rule wire that one pitch brings next to plain signal wires alone")


def move(def_file, tech_lef, out, expect, lefs):
    library = check.Library()
    library.read(tech_lef)
    for path in lefs:
        library.read(path)
    layout = check.Layout(library)
    layout.read(def_file)
    layer, number, shape, (dx, dy), rule = find_move(layout, library)
    name = layout.net_names[shape[4]]
    width = layout.rules[rule][layer]["WIDTH"]
    half = width // 2
    # the DEF line that drew the shape: its centre line, less the end extensions
    if dx:
        x = (shape[0] + shape[2]) // 2
        line = re.compile(r"^(\s*(?:NEW|\+ ROUTED) %s )\( %d (\d+) \) \( \* (\d+) \)\s*$" % (layer, x))
    else:
        y = (shape[1] + shape[3]) // 2
        line = re.compile(r"^(\s*(?:NEW|\+ ROUTED) %s )\( (\d+) %d \) \( (\d+) \* \)\s*$" % (layer, y))
    in_net = False
    done = False
    with open(def_file) as source, open(out, "w") as target:
        for text in source:
            if text.startswith("    - "):
                in_net = text.split()[1] == name
            if in_net and not done:
                match = line.match(text)
                if match:
                    low, high = sorted(int(value) for value in match.groups()[1:])
                    if dx and (low - half, high + half) == (shape[1], shape[3]):
                        text = "%s( %d %d ) ( * %d )\n" % (match.group(1), x + dx, low, high)
                        done = True
                    elif dy and (low - half, high + half) == (shape[0], shape[2]):
                        text = "%s( %d %d ) ( %d * )\n" % (match.group(1), low, y + dy, high)
                        done = True
            target.write(text)
    if not done:
        raise check.InputError("net %s: no DEF line for the wire on %s" % (name, layer))
    with open(expect, "w") as handle:
        handle.write("spacing %s\n%s\n%s\n" % (rule, name, layer))
    print("rule-spacing-selftest: %s wire of %s (%s) moved by (%d, %d) on %s"
          % (layer, name, rule, dx, dy, out))
    return 0


def garble(def_file, out):
    with open(def_file) as source, open(out, "w") as target:
        for text in source:
            if text.startswith("NETS "):
                target.write("SHIELDS 1 ;\n")
            target.write(text)
    return 0


def verdicts(path):
    lines = {}
    with open(path) as handle:
        for text in handle:
            match = re.match(r"^(PASS|FAIL) \S+ (\w+(?: \S+)?): (.*)$", text.rstrip())
            if match:
                lines[match.group(2)] = (match.group(1), match.group(3))
    return lines


def violations(path):
    rows = set()
    with open(path) as handle:
        for text in handle:
            if text.startswith("  ") and " / " in text:
                rows.add(text.strip())
    return rows


def judge(good, bad, expect):
    with open(expect) as handle:
        item, net, layer = handle.read().splitlines()[:3]
    before = verdicts(good)
    after = verdicts(bad)
    problems = []
    if not before or set(before) != set(after):
        problems.append("the reports list different items")
    for key in sorted(set(before) | set(after)):
        if key == item:
            continue
        if before.get(key) != after.get(key):
            problems.append("item %s changed: %s -> %s" % (key, before.get(key), after.get(key)))
    if after.get(item, ("",))[0] != "FAIL":
        problems.append("item %s did not fail" % item)
    new_rows = violations(bad) - violations(good)
    rule = item.split()[1]
    named = [row for row in new_rows if row.startswith("%s %s %s wire " % (rule, net, layer))]
    if not named:
        problems.append("no new violation of %s's wire on %s" % (net, layer))
    for problem in problems:
        print("FAIL rule-spacing-selftest: %s" % problem)
    if problems:
        return 1
    print("PASS rule-spacing-selftest: the moved wire fails %s alone, %d new violations, e.g." % (item, len(new_rows)))
    print("  " + sorted(named)[0])
    return 0


def drop(report, out):
    with open(report) as handle:
        lines = handle.read().splitlines()
    rows = [number for number, text in enumerate(lines) if re.match(r"^  \S+ \S+ \S+ \S+ \(", text)]
    if not rows:
        print("FAIL rule-spacing-selftest: %s lists no violating shape to leave out" % report)
        return 1
    print("rule-spacing-selftest: left out of %s: %s" % (out, lines[rows[0]].strip()))
    del lines[rows[0]]
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


def main():
    if len(sys.argv) >= 7 and sys.argv[1] == "move":
        return move(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5], sys.argv[6:])
    if len(sys.argv) == 4 and sys.argv[1] == "garble":
        return garble(sys.argv[2], sys.argv[3])
    if len(sys.argv) == 4 and sys.argv[1] == "drop":
        return drop(sys.argv[2], sys.argv[3])
    if len(sys.argv) == 5 and sys.argv[1] == "judge":
        return judge(sys.argv[2], sys.argv[3], sys.argv[4])
    print(__doc__)
    return 2


if __name__ == "__main__":
    sys.exit(main())
