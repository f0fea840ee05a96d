#!/usr/bin/env python3
"""Verdict of the crosstalk check (make xtalk) over all of its reports.

Every session report of the timing under the bound, the skew sessions and
the screens must be there, end with an END line, and hold a PASS or FAIL
line for each item. A failed target item is open, not failed, when a row of
signoff/pending names it (key xtalk:LEVEL:ITEM, with its reason); a missing
report, an input that failed or an unparsed line can never be open. A
pending row under which nothing fails fails the check, as sign-off's own
rows do. Exit 0 when nothing but open items failed.

    xtalk_summary.py REPORTS_DIR PENDING_FILE SUMMARY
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


def read(path, problems):
    if not os.path.exists(path):
        problems.append("no report %s" % path)
        return None
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not any(line.startswith("END ") for line in lines):
        problems.append("report %s has no END line" % path)
    return lines


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        return 2
    folder, pending_file, summary = sys.argv[1:]
    problems = []  # never open
    failed = {}  # key -> first detail
    passed = []

    pending = {}
    if os.path.exists(pending_file):
        with open(pending_file) as handle:
            for line in handle:
                if line.startswith("xtalk:"):
                    key, _, reason = line.strip().partition(" ")
                    pending[key] = reason.strip()

    # Timing under the bound, one report a level, mode and corner
    for level in LEVELS:
        for mode in MODES:
            for corner in CORNERS:
                path = os.path.join(folder, "timing_%s_%s_%s.txt" % (level, mode, corner))
                lines = read(path, problems)
                if lines is None:
                    continue
                judged = 0
                for line in lines:
                    match = re.match(r"^(PASS|FAIL) (\S+) (\S+) ([^:]+): (.*)$", line)
                    if not match:
                        continue
                    judged += 1
                    verdict, _, _, item, detail = match.groups()
                    label = "%s %s %s %s: %s" % (level, mode, corner, item, detail)
                    if verdict == "PASS":
                        passed.append(label)
                    elif item in ("setup under the bound", "hold under the bound"):
                        failed.setdefault("xtalk:%s:%s" % (level, item.split()[0]), label)
                    else:
                        problems.append(label)
                if not judged:
                    problems.append("no PASS or FAIL line in %s" % path)

    # Skew through the hierarchy under the bound
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(folder, "..", "skew", "reports", "hier_skew_%s_%s.txt" % (mode, corner))
            lines = read(path, problems)
            if lines is None:
                continue
            judged = 0
            for line in lines:
                match = re.match(r"^(PASS|FAIL) (\S+) (\S+) ([^:]+): (.*)$", line)
                if not match:
                    continue
                judged += 1
                verdict, _, _, item, detail = match.groups()
                label = "flat %s %s %s: %s" % (mode, corner, item, detail)
                if verdict == "PASS":
                    passed.append(label)
                elif item == "skew under the bound":
                    failed.setdefault("xtalk:flat:skew", label)
                else:
                    problems.append(label)
            if not any("skew under the bound" in line for line in lines):
                problems.append("no skew under the bound in %s" % path)

    # Glitch screens
    for level in ("tile", "top"):
        path = os.path.join(folder, "screen_%s.txt" % level)
        lines = read(path, problems)
        if lines is None:
            continue
        judged = 0
        for line in lines:
            match = re.match(r"^(PASS|FAIL) (\S+) ([^:]+): (.*)$", line)
            if not match:
                continue
            judged += 1
            verdict, _, item, detail = match.groups()
            label = "%s %s: %s" % (level, item, detail)
            if verdict == "PASS":
                passed.append(label)
            elif item.startswith("glitch ") and item[7:] in GLITCH_KINDS:
                failed.setdefault("xtalk:%s:%s" % (level, GLITCH_KINDS[item[7:]]), label)
            else:
                problems.append(label)
        if judged < 8:
            problems.append("%d PASS or FAIL lines in %s, not all items" % (judged, path))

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
        if key not in failed:
            out.append("FAIL %s: pending row under which nothing fails" % key)
            status = 1
    out.append("")
    out.append("crosstalk: %s" % ("FAIL" if status else ("OPEN" if failed else "PASS")))
    with open(summary, "w") as handle:
        handle.write("# generated by scripts/xtalk_summary.py\n")
        handle.write("\n".join(out) + "\n")
    print("\n".join(out))
    return status


if __name__ == "__main__":
    sys.exit(main())
