#!/usr/bin/env python3
"""Verdict of the rule spacing check over both levels' reports.

A failed spacing item of a level is open, not failed, when a row of
signoff/pending names it (key rule-spacing:LEVEL:RULE, with its reason); a
missing report, a failed input or width item can never be open, and a
pending row under which nothing fails fails the check.

    rule_spacing_summary.py PENDING_FILE REPORT...
"""

import re
import sys


def main():
    if len(sys.argv) < 3:
        print(__doc__)
        return 2
    pending_file, reports = sys.argv[1], sys.argv[2:]
    pending = {}
    try:
        with open(pending_file) as handle:
            for line in handle:
                if line.startswith("rule-spacing:"):
                    key, _, reason = line.strip().partition(" ")
                    pending[key] = reason.strip()
    except OSError:
        pass
    status = 0
    failed = {}
    for path in reports:
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            print("FAIL rule-spacing: no report %s (%s)" % (path, error))
            status = 1
            continue
        if not any(re.match(r"^(PASS|FAIL) \S+ inputs:", line) for line in lines):
            print("FAIL rule-spacing: report %s has no inputs line" % path)
            status = 1
        judged = 0
        for line in lines:
            match = re.match(r"^(PASS|FAIL) (\S+) (\S+) ?(\S*): (.*)$", line)
            if not match:
                continue
            judged += 1
            verdict, level, item, rule, detail = match.groups()
            if verdict == "PASS":
                continue
            if item == "spacing" and rule:
                failed["rule-spacing:%s:%s" % (level, rule)] = detail
            else:
                print("FAIL rule-spacing: %s" % line[5:])
                status = 1
        if not judged:
            print("FAIL rule-spacing: no PASS or FAIL line in %s" % path)
            status = 1
    for key, detail in sorted(failed.items()):
        if key in pending:
            print("OPEN %s (%s): %s" % (key, pending[key], detail))
        else:
            print("FAIL %s: %s" % (key, detail))
            status = 1
    for key in sorted(pending):
        if key not in failed:
            print("FAIL %s: pending row under which nothing fails" % key)
            status = 1
    print("rule-spacing: %s" % ("FAIL" if status else ("OPEN" if failed else "PASS")))
    return status


if __name__ == "__main__":
    sys.exit(main())
