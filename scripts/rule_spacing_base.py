#!/usr/bin/env python3
"""Rule spacing of a changed layout judged on its base's report.

A violating shape of the new report passes when the base's report lists a
shape of the same net and layer at the same place; every other one fails.
A report that is missing, failed on its inputs, fails an item other than
spacing, or lists its violations only in part fails too.

    rule_spacing_base.py BASE_REPORT REPORT
"""

import collections
import re
import sys

ROW = re.compile(r"^  (\S+) (\S+) (\S+) (\S+) \((-?[\d.]+), (-?[\d.]+)\) ")


class ReportError(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ReportError("no report %s (%s)" % (path, error))
    inputs = [line for line in lines if re.match(r"^(PASS|FAIL) \S+ inputs:", line)]
    if not inputs:
        raise ReportError("%s has no inputs line" % path)
    if inputs[0].startswith("FAIL"):
        raise ReportError(inputs[0][5:])
    if any(re.match(r"^  \.\.\. \d+ more$", line) for line in lines):
        raise ReportError("%s lists its violations only in part (--limit)" % path)
    if "Violations (rule, net, layer, its shape, location of the gap in um, spacing found / rule, neighbour)" not in lines:
        raise ReportError("%s has no list of violations" % path)

    shapes = collections.Counter()
    examples = {}
    for line in lines:
        match = ROW.match(line)
        if match:
            rule, net, layer, kind, x, y = match.groups()
            key = (net, layer, x, y)
            shapes[key] += 1
            examples.setdefault(key, line.strip())
    others = [line for line in lines
              if line.startswith("FAIL ") and not re.match(r"^FAIL \S+ (inputs|spacing) ", line)]
    return shapes, examples, others


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    base_path, path = sys.argv[1:]
    try:
        base, _, _ = read(base_path)
        shapes, examples, others = read(path)
    except ReportError as error:
        print("FAIL rule-spacing-base: %s" % error)
        print("rule-spacing against the base: FAIL")
        return 1

    status = 0
    for line in others:
        print("FAIL rule-spacing-base: %s" % line[5:])
        status = 1
    added = {key: count - base[key] for key, count in shapes.items() if count > base[key]}
    total = sum(shapes.values())
    if added:
        status = 1
        print("FAIL rule-spacing-base: %d of %d violating shapes not in the base's report (%d shapes), on %d nets"
              % (sum(added.values()), total, sum(base.values()), len({key[0] for key in added})))
        for key in sorted(added):
            print("  %s" % examples[key])
    else:
        print("PASS rule-spacing-base: every one of %d violating shapes is in the base's report (%d shapes)"
              % (total, sum(base.values())))
    print("rule-spacing against the base: %s" % ("FAIL" if status else "PASS"))
    return status


if __name__ == "__main__":
    sys.exit(main())
