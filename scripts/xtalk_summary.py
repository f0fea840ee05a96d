#!/usr/bin/env python3
"""Verdict of the crosstalk check (make xtalk) over all of its reports.

Every session report of the timing, the skew sessions and the screens must
be there, end with an END line, and hold a PASS or FAIL line for each item.
The targets are judged under switching windows; the bound without windows is
listed beside them as the upper bound and judged by no one. A failed target
item is open, not failed, when a row of signoff/pending names it (key
xtalk:LEVEL:ITEM, with its reason); a missing report, an input that failed,
a windowed cost outside its bound or an unparsed line can never be open. A
pending row under which nothing fails fails the check, as sign-off's own rows
do. With --base, the reports of an ECO are judged on the bars of its base:
a judged net over the glitch bar that the base's screen did not have over it
fails, whatever the pending list says, and the pending rows are the base's,
so a row under which nothing fails on the ECO is an open item of the base
that the ECO passes, and counts as passed. Exit 0 when nothing but open items
failed.

    xtalk_summary.py REPORTS_DIR PENDING_FILE SUMMARY [--base BASE_REPORTS_DIR]
"""

import os
import re
import sys

LEVELS = ("tile", "top", "flat")
MODES = ("func", "shift")
CORNERS = ("SS", "FF")
GLITCH_KINDS = {
    "clock": "glitch-clock",
    "clock-gate enable": "glitch-clock-gate-enable",
    "reset": "glitch-reset",
    "scan enable": "glitch-scan-enable",
    "SRAM clock and control": "glitch-sram-control",
}
VERDICT = re.compile(r"^(PASS|FAIL) (\S+) (\S+) ([^:]+): (.*)$")


def read(path, problems):
    if not os.path.exists(path):
        problems.append("no report %s" % path)
        return None
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not any(line.startswith("END ") for line in lines):
        problems.append("report %s has no END line" % path)
    return lines


def over_bar(path):
    """Judged nets over the glitch bar in a screen report: {(kind, net)}."""
    found = set()
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^OVER (\S+) ([^:]+): (\S+) ", line)
            if match:
                found.add((match.group(2), match.group(3)))
    return found


def main():
    args = sys.argv[1:]
    base = None
    if "--base" in args:
        index = args.index("--base")
        if index + 1 >= len(args):
            print(__doc__)
            return 2
        base = args[index + 1]
        del args[index:index + 2]
    if len(args) != 3:
        print(__doc__)
        return 2
    folder, pending_file, summary = args
    problems = []  # never open
    failed = {}  # key -> first detail
    passed = []
    bound = []  # figures without windows

    pending = {}
    if os.path.exists(pending_file):
        with open(pending_file) as handle:
            for line in handle:
                if line.startswith("xtalk:"):
                    key, _, reason = line.strip().partition(" ")
                    pending[key] = reason.strip()

    # Timing, one report a level, mode and corner
    for level in LEVELS:
        for mode in MODES:
            for corner in CORNERS:
                path = os.path.join(folder, "timing_%s_%s_%s.txt" % (level, mode, corner))
                lines = read(path, problems)
                if lines is None:
                    continue
                judged = set()
                for line in lines:
                    figure = re.match(r"^FIGURE (\S+) (\S+) ((?:setup|hold) under the bound): (.*)$", line)
                    if figure:
                        bound.append("%s %s %s %s: %s" % (level, mode, corner, figure.group(3), figure.group(4)))
                        continue
                    match = VERDICT.match(line)
                    if not match:
                        continue
                    verdict, _, _, item, detail = match.groups()
                    judged.add(item)
                    label = "%s %s %s %s: %s" % (level, mode, corner, item, detail)
                    if verdict == "PASS":
                        passed.append(label)
                    elif item in ("setup under windows", "hold under windows"):
                        failed.setdefault("xtalk:%s:%s" % (level, item.split()[0]), label)
                    else:
                        problems.append(label)
                check = "setup" if corner == "SS" else "hold"
                for item in ("windowed cost", "%s under windows" % check):
                    if item not in judged:
                        problems.append("no %s line in %s" % (item, path))

    # Skew through the hierarchy, under windows and under the bound
    for mode in MODES:
        for corner in CORNERS:
            for kind, item in (("skew", "skew under windows"), ("skew_bound", "skew under the bound")):
                path = os.path.join(folder, "..", kind, "reports", "hier_skew_%s_%s.txt" % (mode, corner))
                lines = read(path, problems)
                if lines is None:
                    continue
                for line in lines:
                    match = VERDICT.match(line)
                    if not match:
                        continue
                    verdict, _, _, found, detail = match.groups()
                    label = "flat %s %s %s: %s" % (mode, corner, found, detail)
                    if found == "skew under the bound":
                        bound.append(label)
                    elif verdict == "PASS":
                        passed.append(label)
                    elif found == "skew under windows":
                        failed.setdefault("xtalk:flat:skew", label)
                    else:
                        problems.append(label)
                if not any(re.match(r"^(PASS|FAIL) \S+ \S+ %s:" % item, line) for line in lines):
                    problems.append("no %s in %s" % (item, path))

    # Glitch screens
    for level in ("tile", "top"):
        path = os.path.join(folder, "screen_%s.txt" % level)
        lines = read(path, problems)
        if lines is None:
            continue
        judged = set()
        for line in lines:
            if line.startswith("BOUND "):
                bound.append(line[6:])
                continue
            match = re.match(r"^(PASS|FAIL) (\S+) ([^:]+): (.*)$", line)
            if not match:
                continue
            verdict, _, item, detail = match.groups()
            judged.add(item)
            label = "%s %s: %s" % (level, item, detail)
            if verdict == "PASS":
                passed.append(label)
            elif item.startswith("glitch ") and item[7:] in GLITCH_KINDS:
                failed.setdefault("xtalk:%s:%s" % (level, GLITCH_KINDS[item[7:]]), label)
            else:
                problems.append(label)
        for kind in GLITCH_KINDS:
            if "glitch %s" % kind not in judged:
                problems.append("no glitch %s line in %s" % (kind, path))
        if not any(item.startswith("windows ") for item in judged):
            problems.append("no windows line in %s" % path)
        if base is not None:
            base_path = os.path.join(base, "screen_%s.txt" % level)
            if not os.path.exists(base_path):
                problems.append("no base report %s" % base_path)
                continue
            new = sorted(over_bar(path) - over_bar(base_path))
            if new:
                problems.append("%s: %d judged nets over the glitch bar that the base has under it: %s" % (
                    level, len(new), ", ".join("%s (%s)" % (net, kind) for kind, net in new[:5])))
            else:
                passed.append("%s: no judged net over the glitch bar that the base has under it" % level)

    out = ["Crosstalk check: %d items passed" % len(passed), ""]
    status = 0
    for problem in problems:
        out.append("FAIL %s" % problem)
        status = 1
    for key, label in sorted(failed.items()):
        if key in pending:
            out.append("OPEN %s (%s): %s" % (key, pending[key], label))
        else:
            out.append("FAIL %s: %s" % (key, label))
            status = 1
    for key in sorted(pending):
        if key in failed:
            continue
        if base is not None:
            passed.append("%s: the base's open item passes on this layout" % key)
            out.append("PASS %s: the base's open item passes on this layout" % key)
        else:
            out.append("FAIL %s: pending row under which nothing fails" % key)
            status = 1
    out[0] = "Crosstalk check: %d items passed" % len(passed)
    out.append("")
    out.append("Without windows (the upper bound, not judged):")
    out += ["  %s" % line for line in bound]
    out.append("")
    out.append("crosstalk: %s" % ("FAIL" if status else ("OPEN" if failed else "PASS")))
    with open(summary, "w") as handle:
        handle.write("# generated by scripts/xtalk_summary.py\n")
        handle.write("\n".join(out) + "\n")
    print("\n".join(out))
    return status


if __name__ == "__main__":
    sys.exit(main())
