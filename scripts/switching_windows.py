"""Switching windows that scripts/xtalk_windows.tcl writes, folded onto the clock period."""

import re

TILE_PATH = re.compile(r"^u_tile\d+/(.+)$")


class WindowError(Exception):
    pass


def fold(low, high, period):
    """Intervals of [low, high] on the circle of one period, as [start, end) pairs."""
    if high < low:
        raise WindowError("window ends before it starts: %.2f %.2f" % (low, high))
    if high - low >= period:
        return [(0.0, period)]
    start = low % period
    end = start + (high - low)
    if end <= period:
        return [(start, end)]
    return [(start, period), (0.0, end - period)]


def merge(intervals):
    merged = []
    for start, end in sorted(intervals):
        if merged and start <= merged[-1][1]:
            merged[-1] = (merged[-1][0], max(merged[-1][1], end))
        else:
            merged.append((start, end))
    return merged


def overlap(first, second):
    """Whether two merged interval lists share an instant (closed intervals)."""
    index = other = 0
    while index < len(first) and other < len(second):
        if first[index][0] <= second[other][1] and second[other][0] <= first[index][1]:
            return True
        if first[index][1] < second[other][1]:
            index += 1
        else:
            other += 1
    return False


class Windows:
    """Per net: 'window' with merged intervals, 'constant' (never switches) or
    'none' (no arrival: switches at any time)."""

    def __init__(self, path, part="all"):
        self.path = path
        self.period = None
        self.level = None
        self.status = {}
        self.intervals = {}
        self.held = set()
        raw = {}
        try:
            handle = open(path)
        except OSError as error:
            raise WindowError("windows %s not read: %s" % (path, error))
        with handle:
            for number, line in enumerate(handle, 1):
                if line.startswith("#"):
                    match = re.match(r"# level (\w+) period ([\d.]+)", line)
                    if match:
                        self.level, self.period = match.group(1), float(match.group(2))
                    continue
                if not line.strip():
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6 or fields[1] not in ("window", "constant0", "constant1", "none"):
                    raise WindowError("windows %s line %d not parsed: %s" % (path, number, line[:80]))
                name = fields[0]
                if part != "all":
                    match = TILE_PATH.match(name)
                    if part == "tile":
                        if not match:
                            continue
                        name = match.group(1)
                    elif match:
                        continue
                raw.setdefault(name, []).append(fields[1:])
        if self.period is None:
            raise WindowError("windows %s has no period line" % path)
        if not raw:
            raise WindowError("windows %s holds no net" % path)
        # A tile net read flat takes the union over the eight instances
        for name, rows in raw.items():
            statuses = {row[0] for row in rows}
            intervals = []
            if "none" in statuses:
                status = "none"
            elif "window" in statuses:
                status = "window"
                for row in rows:
                    if row[0] != "window":
                        continue
                    for low, high in ((row[1], row[2]), (row[3], row[4])):
                        if low == "-":
                            continue
                        try:
                            intervals += fold(float(low), float(high), self.period)
                        except ValueError:
                            raise WindowError("windows %s: net %s has an unreadable window" % (path, name))
            else:
                status = "constant"
            self.status[name] = status
            self.intervals[name] = merge(intervals) if status == "window" else (
                [(0.0, self.period)] if status == "none" else [])

    def switching(self, name):
        """Intervals in which the net may switch; KeyError for a net not listed."""
        return self.intervals[name]

    def quiet(self, name):
        """Intervals in which the net holds its value, as closed [start, end].
        A net without an arrival is taken to be held at any time as well, and
        so is a net named in held."""
        busy = self.intervals[name]
        if self.status[name] != "window" or name in self.held:
            return [(0.0, self.period)]
        gaps = []
        here = 0.0
        for start, end in busy:
            if start > here:
                gaps.append((here, start))
            here = max(here, end)
        if here < self.period:
            gaps.append((here, self.period))
        return gaps
