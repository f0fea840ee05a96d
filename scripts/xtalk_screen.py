#!/usr/bin/env python3
"""Crosstalk glitch screen and coupling census of one routed level.

Reads sign-off's own extraction of the level (a SPEF that keeps coupling
capacitance), the net tables that scripts/xtalk_nets.tcl writes at SS and FF,
and the Liberty views of the cells, SRAM and, at the top, the tile. Writes a
report with the census and the screen and a PASS or FAIL line for each item,
and exits 1 when any item fails or any input is missing or unparsed.

Glitch estimate of a held net (the victim), at each corner, as a share of
VDD: the sum over its neighbours a of

    V_a = (R_a C_a / t_a) (1 - exp(-t_a / (R_a C_tot)))
    R_a = R_drv + (sum over coupled nodes k of R_k C_a,k) / C_a

the peak of a single-pole victim that holds C_tot through R_a and takes the
ramp of the neighbour, of full duration t_a, through C_a. R_drv is the
driver's holding resistance, from its Liberty delay tables (the steepest rise
of delay with load at the smallest input transition, divided by ln 2); R_k
the wire resistance from the driver to the node k that the SPEF puts that
coupling on, so that R_a is the coupling-weighted resistance behind which the
neighbour acts; C_tot the net's extracted wire capacitance (pin capacitance
left out, which can only raise the estimate); t_a the neighbour's fastest edge
at its driver (the early, coupling-free 10-90% transition, over 0.8). Each
term lies below both the Devgan metric (R_a C_a / t_a) and the charge-sharing
ratio (C_a / C_tot). Without windows the sum takes every neighbour to switch
the same way at the same instant, and the worse of SS and FF is the net's
glitch; that figure stays in the report as the upper bound.

Under switching windows (scripts/xtalk_windows.tcl, one file a mode and
corner) a net is held only outside its own windows, and at each instant only
the neighbours whose windows hold that instant are summed. The worst instant
of the worst mode and corner is the net's glitch, and the verdicts are taken
on it. A net without an arrival is held at any time and, as a neighbour,
switches at any time; a net held by case analysis or a tie never switches.
"""

import argparse
import bisect
import collections
import gzip
import heapq
import math
import re
import sys

from switching_windows import Windows, WindowError

PIN_KINDS = ["clock", "clock_gate_enable", "reset", "scan_enable", "sram_control", "register_data", "logic", "unread"]
KIND_LABELS = {
    "clock": "clock",
    "clock_gate_enable": "clock-gate enable",
    "reset": "reset",
    "scan_enable": "scan enable",
    "sram_control": "SRAM clock and control",
    "register_data": "register data",
    "logic": "logic only",
    "unread": "unread input",
}
JUDGED_KINDS = PIN_KINDS[:5]
# Under this share of VDD without windows, a net's windowed glitch is taken to
# be its window-less one, an upper bound
WINDOWED_FLOOR = 0.05
RAMP_PER_SLEW = 1.0 / 0.8  # 10-90% transition to full edge
LN2 = math.log(2.0)


class InputError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# Liberty

def open_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt") as handle:
                return handle.read()
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError("Liberty %s not read: %s" % (path, error))


def group_end(text, start):
    """Index just past the brace that closes the group opened at text[start] == '{'."""
    depth = 0
    index = start
    length = len(text)
    while index < length:
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise InputError("unbalanced braces")


GROUP_RE = re.compile(r'\b(cell|pin|bus|lu_table_template|timing|cell_rise|cell_fall|rise_transition|fall_transition)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')


def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", text)]


def attribute(body, name):
    match = re.search(r"\b%s\s*:\s*\"?([^;\"]*)\"?\s*;" % name, body)
    return match.group(1).strip() if match else None


def complex_values(body, name):
    match = re.search(r"\b%s\s*\(([^()]*)\)" % name, body, re.S)
    return numbers(match.group(1).replace("\\\n", " ")) if match else None


def direct_children(body, kinds):
    """Groups of the given kinds directly inside body (not nested in others)."""
    found = []
    index = 0
    while True:
        match = GROUP_RE.search(body, index)
        if not match:
            return found
        brace = match.end() - 1
        end = group_end(body, brace)
        if match.group(1) in kinds:
            found.append((match.group(1), match.group(2), body[brace + 1:end - 1]))
        index = end


class Liberty:
    """Output resistance and function of the cells that a level uses."""

    def __init__(self, paths, needed):
        self.resistance = {}  # (cell, pin) -> kohm
        self.function = {}  # (cell, pin) -> function of an output
        self.inputs = {}  # cell -> input pin names
        self.found = set()
        for path in paths:
            self.read(path, needed)

    def read(self, path, needed):
        text = re.sub(r"/\*.*?\*/", "", open_text(path), flags=re.S)
        time_unit = attribute(text, "time_unit") or "1ns"
        cap_match = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
        if not cap_match:
            raise InputError("Liberty %s: no capacitive_load_unit" % path)
        time_scale = {"1ps": 1.0, "1ns": 1000.0, "10ps": 10.0, "100ps": 100.0}.get(time_unit.replace('"', ""))
        cap_scale = float(cap_match.group(1)) * {"ff": 1.0, "pf": 1000.0}.get(cap_match.group(2).lower(), 0.0)
        if time_scale is None or not cap_scale:
            raise InputError("Liberty %s: units %s and %s not understood" % (path, time_unit, cap_match.group(0)))
        lower = float(attribute(text, "slew_lower_threshold_pct_rise") or 10.0)
        upper = float(attribute(text, "slew_upper_threshold_pct_rise") or 90.0)
        self.slew_log = math.log((100.0 - lower) / (100.0 - upper))
        templates = {}
        for match in re.finditer(r"lu_table_template\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            body = text[match.end():group_end(text, match.end() - 1) - 1]
            templates[match.group(1)] = body
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in needed or name in self.found:
                continue
            self.found.add(name)
            body = text[match.end():group_end(text, match.end() - 1) - 1]
            self.read_cell(name, body, templates, time_scale, cap_scale, path)

    def read_cell(self, cell, body, templates, time_scale, cap_scale, path):
        self.inputs[cell] = []
        for kind, name, pin_body in direct_children(body, ("pin", "bus")):
            members = [name]
            if kind == "bus":
                inner = direct_children(pin_body, ("pin",))
                members = [member for _, member, _ in inner] or [name]
                for _, member, member_body in inner:
                    self.read_pin(cell, member, member_body, pin_body, templates, time_scale, cap_scale, path)
                if inner:
                    continue
            self.read_pin(cell, name, pin_body, "", templates, time_scale, cap_scale, path)

    def read_pin(self, cell, name, body, outer, templates, time_scale, cap_scale, path):
        direction = attribute(body, "direction") or attribute(outer, "direction")
        if direction == "input":
            self.inputs[cell].append(name)
            return
        if direction != "output":
            return
        function = attribute(body, "function")
        if function:
            self.function[(cell, name)] = function
        timings = direct_children(body, ("timing",)) or direct_children(outer, ("timing",))
        by_delay = []
        by_transition = []
        for _, _, timing in timings:
            for table_kind, template, table in direct_children(timing, ("cell_rise", "cell_fall", "rise_transition", "fall_transition")):
                slope = self.table_slope(table, templates.get(template, ""), time_scale, cap_scale)
                if slope is None:
                    continue
                # a delay is read at half the swing, a transition between the slew marks
                if table_kind.startswith("cell"):
                    by_delay.append(slope / LN2)
                else:
                    by_transition.append(slope / self.slew_log)
        # A model whose delay does not grow with load (the SRAM's) is read by its transitions
        if by_delay and max(by_delay) > 0:
            self.resistance[(cell, name)] = max(by_delay)
        elif by_transition and max(by_transition) > 0:
            self.resistance[(cell, name)] = max(by_transition)

    @staticmethod
    def table_slope(table, template, time_scale, cap_scale):
        """Steepest delay per load (ps/fF = kohm) at the smallest input transition."""
        variables = [attribute(template, "variable_%d" % index) for index in (1, 2)]
        index_1 = complex_values(table, "index_1") or complex_values(template, "index_1")
        index_2 = complex_values(table, "index_2") or complex_values(template, "index_2")
        values = complex_values(table, "values")
        if not values or not index_1:
            return None
        if variables[0] == "total_output_net_capacitance":
            loads = index_1
            row = values[:len(loads)] if not index_2 else values[0::len(index_2)][:len(loads)]
        elif variables[1] == "total_output_net_capacitance" and index_2:
            loads = index_2
            row = values[:len(loads)]
        else:
            return None
        if len(loads) < 2 or len(row) != len(loads):
            return None
        slopes = []
        for index in range(len(loads) - 1):
            step = (loads[index + 1] - loads[index]) * cap_scale
            if step > 0:
                slopes.append((row[index + 1] - row[index]) * time_scale / step)
        return max(slopes) if slopes else None

    def is_repeater(self, cell):
        """A buffer or an inverter: one input, one output whose function is that input."""
        inputs = self.inputs.get(cell, [])
        outputs = [pin for (owner, pin) in self.function if owner == cell]
        if len(inputs) != 1 or len(outputs) != 1:
            return False
        function = self.function[(cell, outputs[0])].replace(" ", "").replace("(", "").replace(")", "")
        return function in (inputs[0], "!" + inputs[0], inputs[0] + "'")


# SPEF

class Net:
    __slots__ = ("name", "ground", "coupling", "resistors", "driver", "loads", "nodes", "rwire", "raw", "weighted")

    def __init__(self, name):
        self.name = name
        self.ground = 0.0
        self.coupling = collections.defaultdict(float)  # other node (raw) -> fF
        self.resistors = []
        self.driver = None  # ("port", name) or ("pin", instance, pin, master)
        self.loads = []  # ("port", name) or ("pin", instance, pin, master)
        self.nodes = set()
        self.rwire = 0.0
        self.raw = []  # (own node, other node, value)
        self.weighted = {}  # other net -> sum of R(node) * C_c over the coupled nodes (kohm fF)


def read_spef(path):
    try:
        handle = open(path)
    except OSError as error:
        raise InputError("SPEF %s not read: %s" % (path, error))
    names = {}
    nets = {}
    net_ids = {}
    pin_net = {}
    port_net = {}
    ports = {}
    units = {"C": None, "R": None}
    section = None
    net = None
    count = 0
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            try:
                if line.startswith("*"):
                    word = line.split(None, 1)[0]
                    if word == "*C_UNIT":
                        value, unit = line.split()[1:3]
                        units["C"] = float(value) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
                        continue
                    if word == "*R_UNIT":
                        value, unit = line.split()[1:3]
                        units["R"] = float(value) * {"OHM": 1e-3, "KOHM": 1.0}[unit.upper()]
                        continue
                    if word == "*NAME_MAP":
                        section = "map"
                        continue
                    if word == "*D_NET":
                        parts = line.split()
                        raw = parts[1]
                        name = unescape(names.get(raw, raw))
                        net = Net(name)
                        nets[name] = net
                        if raw.startswith("*"):
                            net_ids[raw[1:]] = name
                        else:
                            net_ids[raw] = name
                        section = "d_net"
                        count += 1
                        continue
                    if word == "*PORTS":
                        section = "ports"
                        continue
                    if section == "ports" and word == "*P":
                        parts = line.split()
                        ports[unescape(parts[1])] = parts[2]
                        continue
                    if word in ("*CONN", "*CAP", "*RES"):
                        section = word[1:].lower()
                        continue
                    if word == "*END":
                        section = None
                        net = None
                        continue
                    if section == "map" and re.match(r"^\*\d+$", word):
                        key, value = line.split(None, 1)
                        names[key] = value
                        continue
                    if section == "conn":
                        parts = line.split()
                        if parts[0] == "*P":
                            port = unescape(parts[1])
                            port_net[port] = net.name
                            entry = ("port", port)
                            if parts[2] == "I":
                                net.driver = entry
                            else:
                                net.loads.append(entry)
                        elif parts[0] == "*I":
                            instance_raw, pin = parts[1].rsplit(":", 1)
                            instance = unescape(names.get(instance_raw, instance_raw))
                            master = parts[parts.index("*D") + 1] if "*D" in parts else None
                            entry = ("pin", instance, pin, master)
                            pin_net[(instance, pin)] = net.name
                            if parts[2] == "O":
                                net.driver = entry
                            else:
                                net.loads.append(entry)
                        continue
                    if section in ("d_net", "map", None):
                        continue
                parts = line.split()
                if section == "ports":
                    if parts[0] == "*P":
                        parts = parts[1:]
                    ports[unescape(parts[0])] = parts[1]
                    continue
                if section == "cap":
                    if len(parts) == 3:
                        net.ground += float(parts[2])
                    elif len(parts) == 4:
                        own, other = parts[1], parts[2]
                        if not owns(net, own, names, pin_net):
                            own, other = other, own
                        net.raw.append((own, other, float(parts[3])))
                    else:
                        raise ValueError("cap line")
                elif section == "res":
                    if len(parts) != 4:
                        raise ValueError("res line")
                    net.resistors.append((parts[1], parts[2], float(parts[3])))
                elif section == "map":
                    continue
                else:
                    raise ValueError("line outside a section")
            except (ValueError, IndexError, KeyError, AttributeError) as error:
                raise InputError("SPEF %s line %d not parsed (%s): %s" % (path, number, error, line[:80]))
    if not count:
        raise InputError("SPEF %s holds no net" % path)
    if units["C"] is None or units["R"] is None:
        raise InputError("SPEF %s has no C_UNIT or R_UNIT" % path)
    return names, nets, net_ids, pin_net, port_net, ports, units


def owns(net, node, names, pin_net):
    """Whether a SPEF node belongs to the net whose section is being read."""
    if ":" in node:
        head, tail = node.rsplit(":", 1)
        resolved = unescape(names.get(head, head))
        if (resolved, tail) in pin_net:
            return pin_net[(resolved, tail)] == net.name
        return resolved == net.name
    return unescape(node) == net.name or ("port", unescape(node)) in (net.driver, *net.loads)


def node_net(node, names, net_ids, pin_net, port_net):
    if ":" in node:
        head, tail = node.rsplit(":", 1)
        resolved = unescape(names.get(head, head))
        if (resolved, tail) in pin_net:
            return pin_net[(resolved, tail)]
        key = head[1:] if head.startswith("*") else head
        return net_ids.get(key)
    return port_net.get(unescape(node))


def driver_node(net, names):
    if net.driver is None:
        return None
    if net.driver[0] == "port":
        return net.driver[1]
    return (net.driver[1], net.driver[2])


def node_key(node, names):
    if ":" in node:
        head, tail = node.rsplit(":", 1)
        return (unescape(names.get(head, head)), tail)
    return unescape(node)


def wire_resistance(net, names, r_scale):
    """Resistance from the driver to each node of the net (kohm), by node key."""
    if not net.resistors or net.driver is None:
        return {}
    graph = collections.defaultdict(list)
    key = lambda node: node_key(node, names)

    for first, second, value in net.resistors:
        a, b = key(first), key(second)
        graph[a].append((b, value))
        graph[b].append((a, value))
    start = driver_node(net, names)
    if start not in graph:
        return {}
    distance = {start: 0.0}
    queue = [(0.0, start)]
    while queue:
        here, node = heapq.heappop(queue)
        if here > distance.get(node, float("inf")):
            continue
        for neighbour, value in graph[node]:
            candidate = here + value
            if candidate < distance.get(neighbour, float("inf")):
                distance[neighbour] = candidate
                heapq.heappush(queue, (candidate, neighbour))
    return {node: value * r_scale for node, value in distance.items()}


def windowed_peak(name, terms, window, missing):
    """Worst instant of a held net: the largest sum of the neighbours' terms
    whose windows hold an instant at which the net itself is quiet."""
    try:
        quiet = window.quiet(name)
    except KeyError:
        missing.add(name)
        quiet = [(0.0, window.period)]
    if not quiet:
        return 0.0, None, []
    # Closed intervals: at one instant starts count before the reading, ends after it
    events = []
    for index, (term, other, _, _) in enumerate(terms):
        try:
            intervals = window.switching(other)
        except KeyError:
            missing.add(other)
            intervals = [(0.0, window.period)]
        for start, end in intervals:
            events.append((start, 0, index))
            events.append((end, 2, index))
    starts = [start for start, _ in quiet]
    for start, end in quiet:
        events.append((start, 1, -1))
        events.append((end, 1, -1))
    for time, kind, _ in list(events):
        if kind == 0:
            events.append((time, 1, -1))
    events.sort()
    active = set()
    total = 0.0
    best = (0.0, None)
    for time, kind, index in events:
        if kind == 0:
            active.add(index)
            total += terms[index][0]
        elif kind == 2:
            active.discard(index)
            total -= terms[index][0]
        else:
            slot = bisect.bisect_right(starts, time) - 1
            if slot >= 0 and quiet[slot][0] <= time <= quiet[slot][1] and total > best[0] + 1e-12:
                best = (total, time, sorted(active))
    if best[1] is None:
        return 0.0, None, []
    peak, instant, members = best
    active_terms = sorted((terms[index] for index in members), reverse=True)
    return sum(term for term, _, _, _ in active_terms), instant, active_terms[:3]


def instant_sum(terms, window, time):
    """Sum of the terms whose neighbours may switch at an instant, and their indices."""
    total = 0.0
    members = set()
    for index, (term, other, _, _) in enumerate(terms):
        for start, end in window.intervals.get(other, [(0.0, window.period)]):
            if start <= time <= end:
                total += term
                members.add(index)
                break
    return total, members


def write_candidates(path, nets, kinds, windowed, all_terms, windows, bar):
    """Judged nets with windows, at the end of one of their own windows (the
    edge after which they are held), with the neighbour that switches
    elsewhere and whose term raises the net's windowed glitch most there."""
    rows = []
    for name, entry in windowed.items():
        if kinds.get(name) not in JUDGED_KINDS or entry["glitch"] > bar:
            continue
        for (mode, corner), window in windows.items():
            if window.status.get(name) != "window":
                continue
            terms = all_terms.get((name, corner), [])
            for start, _ in window.quiet(name):
                if start == 0.0:
                    continue
                total, members = instant_sum(terms, window, start)
                for index, (term, other, _, _) in enumerate(terms):
                    if index in members or window.status.get(other) == "constant":
                        continue
                    if total + term > entry["glitch"]:
                        rows.append((total + term - entry["glitch"], name, KIND_LABELS[kinds[name]], mode, corner,
                                     start, other, entry["glitch"], total + term))
    rows.sort(reverse=True)
    with open(path, "w") as handle:
        handle.write("# victim, kind, mode, corner, edge (ps), neighbour, windowed glitch, glitch with the neighbour moved;"
                     " written by scripts/xtalk_screen.py\n")
        for _, name, kind, mode, corner, start, other, before, after in rows[:50]:
            handle.write("%s\t%s\t%s\t%s\t%.2f\t%s\t%.4f\t%.4f\n" % (name, kind, mode, corner, start, other, before, after))


# Net tables of xtalk_nets.tcl

def read_table(path):
    rows = {}
    try:
        handle = open(path)
    except OSError as error:
        raise InputError("net table %s not read: %s" % (path, error))
    with handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            parts = line.rstrip("\n").split("\t")
            if len(parts) != 8:
                raise InputError("net table %s line %d not parsed" % (path, number))
            name, sigtype, driver, clock, edge, slack, layers, rule = parts
            lengths = {}
            for item in filter(None, layers.split(",")):
                layer, length = item.split(":")
                lengths[layer] = float(length)
            rows[unescape(name)] = {
                "sigtype": sigtype,
                "clock": clock == "1",
                "edge": None if edge == "-" else float(edge),
                "slack": None if slack == "-" else float(slack),
                "lengths": lengths,
                "rule": rule,
            }
    if not rows:
        raise InputError("net table %s holds no net" % path)
    return rows


# Kinds of load pins

SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|ASYNC)")


def tie_stand_in(master):
    """A tie cell has no delay table: its holding transistor is taken to be
    that of the smallest inverter of the same threshold flavour."""
    return ("INVx1_" + master.split("_", 1)[1], "Y")


def pin_kind(master, pin, level, tile_kinds, liberty):
    if master is None:
        return "logic"
    if master.startswith("ICG"):
        return "clock" if pin == "CLK" else "clock_gate_enable" if pin in ("ENA", "SE") else "logic"
    if SEQUENTIAL.match(master):
        if pin == "CLK":
            return "clock"
        if pin == "SE":
            return "scan_enable"
        return "register_data"
    if master.startswith("fakeram"):
        if pin.startswith("wd_in"):
            return "register_data"
        return "sram_control"
    if master == "ttr_tile":
        if pin not in tile_kinds:
            raise InputError("tile pin %s has no kind from the tile's screen" % pin)
        return tile_kinds[pin]
    return None  # combinational: decided by what it drives


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--level", required=True, choices=("tile", "top"))
    parser.add_argument("--spef", required=True)
    parser.add_argument("--table-ss", required=True)
    parser.add_argument("--table-ff", required=True)
    parser.add_argument("--libs-ss", required=True, nargs="+")
    parser.add_argument("--libs-ff", required=True, nargs="+")
    parser.add_argument("--port-driver", default="BUFx2_ASAP7_75t_R:Y")
    parser.add_argument("--tile-kinds", help="port kinds from the tile's screen (top only)")
    parser.add_argument("--write-kinds", help="write the port nets' kinds here (tile)")
    parser.add_argument("--windows", nargs="+", default=[], metavar="MODE:CORNER:FILE",
                        help="switching windows of the level, one file a mode and corner")
    parser.add_argument("--rule-spacing", nargs="*", default=["xtalk_clock=3", "xtalk_quiet=3", "CTS_NDR_0=2"],
                        metavar="RULE=TIMES", help="spacing of each non-default rule, in times the layer's")
    parser.add_argument("--write-candidates", help="for the selftest: held nets under the bar that one neighbour moved onto their edge would put over it")
    parser.add_argument("--held", help="file of nets, one a line, held at every instant as victims"
                        " whatever their windows (for a layout step's screen)")
    parser.add_argument("--bar", type=float, default=0.25, help="glitch bar as a share of VDD")
    parser.add_argument("--report", required=True)
    parser.add_argument("--list", type=int, default=15)
    args = parser.parse_args()

    lines = []
    verdicts = []

    def note(text=""):
        lines.append(text)

    def verdict(passed, item, detail):
        verdicts.append(passed)
        note("%s %s %s: %s" % ("PASS" if passed else "FAIL", args.level, item, detail))

    try:
        names, nets, net_ids, pin_net, port_net, ports, units = read_spef(args.spef)
        tables = {"SS": read_table(args.table_ss), "FF": read_table(args.table_ff)}
        tile_kinds = {}
        if args.level == "top":
            if not args.tile_kinds:
                raise InputError("the top needs the tile's port kinds")
            try:
                with open(args.tile_kinds) as handle:
                    for line in handle:
                        if line.strip() and not line.startswith("#"):
                            port, kind = line.split()
                            tile_kinds[port] = kind
            except (OSError, ValueError) as error:
                raise InputError("tile kinds %s not read: %s" % (args.tile_kinds, error))
        masters = {entry[3] for net in nets.values() for entry in [net.driver, *net.loads]
                   if entry and entry[0] == "pin" and entry[3]}
        port_cell, port_pin = args.port_driver.split(":")
        masters.add(port_cell)
        masters |= {tie_stand_in(master)[0] for master in masters if master.startswith("TIE")}
        liberty = {corner: Liberty(paths, masters) for corner, paths in (("SS", args.libs_ss), ("FF", args.libs_ff))}
        windows = {}
        for item in args.windows:
            mode, corner, path = item.split(":", 2)
            if corner not in ("SS", "FF"):
                raise InputError("windows %s: corner %s" % (item, corner))
            try:
                windows[(mode, corner)] = Windows(path)
            except WindowError as error:
                raise InputError(str(error))
        if {corner for _, corner in windows} != {"SS", "FF"}:
            raise InputError("windows for both SS and FF are needed, given %s" % ", ".join(args.windows or ["none"]))
        if args.held:
            try:
                with open(args.held) as handle:
                    held = {line.strip() for line in handle if line.strip()}
            except OSError as error:
                raise InputError("held nets %s not read: %s" % (args.held, error))
            for window in windows.values():
                window.held = held
    except InputError as error:
        note("FAIL %s inputs: %s" % (args.level, error))
        write(args.report, lines, False)
        return 1

    c_scale = units["C"]
    r_scale = units["R"]
    rule_spacing = {}
    for item in args.rule_spacing:
        name, _, times = item.partition("=")
        rule_spacing[name] = float(times)

    # Couplings by neighbouring net
    unresolved = 0
    total_pairs = 0
    for net in nets.values():
        distance = wire_resistance(net, names, r_scale)
        net.rwire = max(distance.values()) if distance else 0.0
        by_net = collections.defaultdict(float)
        weighted = collections.defaultdict(float)
        for own, node, value in net.raw:
            other = node_net(node, names, net_ids, pin_net, port_net)
            if other is None or other == net.name:
                unresolved += 1
                continue
            # a node that the resistor network does not reach counts at the far end
            resistance = distance.get(node_key(own, names), net.rwire)
            by_net[other] += value * c_scale
            weighted[other] += resistance * value * c_scale
        net.raw = []
        net.coupling = {other: value for other, value in by_net.items() if value > 0}
        net.weighted = {other: weighted[other] for other in net.coupling}
        total_pairs += len(net.coupling)
        net.ground *= c_scale
    note("Crosstalk screen and census of %s" % args.level)
    note("parasitics %s (sign-off's extraction), %d nets, %d coupled pairs" % (args.spef, len(nets), total_pairs // 2))
    note("net tables %s and %s; glitch bar %.0f%% of VDD" % (args.table_ss, args.table_ff, 100 * args.bar))
    note()
    verdict(unresolved == 0, "coupling nodes", "%d coupling capacitances whose far node names no net" % unresolved)
    verdict(total_pairs > 0, "coupling present", "%d coupled net pairs in the SPEF" % (total_pairs // 2))

    # Every extracted net must be in both tables, and the other way round
    for corner, table in tables.items():
        missing = [name for name in nets if name not in table]
        extra = [name for name, row in table.items() if name not in nets and row["lengths"]]
        detail = "%d extracted nets not in the %s table, %d routed nets of the table not extracted" % (len(missing), corner, len(extra))
        if missing or extra:
            detail += ", first " + ", ".join((missing + extra)[:3])
        verdict(not missing and not extra, "net table %s" % corner, detail)

    # Kinds: a net takes the most severe kind of its loads; a buffer or an
    # inverter passes on the kind of the net that it drives
    driven_by = {}
    for net in nets.values():
        if net.driver and net.driver[0] == "pin":
            driven_by[net.driver[1]] = net.name
    any_lib = liberty["SS"]
    kinds = {}

    def kind_of(name, stack=()):
        if name in kinds:
            return kinds[name]
        if name in stack:
            return "logic"
        net = nets[name]
        found = set()
        for entry in net.loads:
            if entry[0] == "port":
                found.add("register_data")
                continue
            _, instance, pin, master = entry
            kind = pin_kind(master, pin, args.level, tile_kinds, any_lib)
            if kind is None:
                if any_lib.is_repeater(master) and instance in driven_by:
                    kind = kind_of(driven_by[instance], stack + (name,))
                else:
                    kind = "logic"
            found.add(kind)
        result = min(found, key=PIN_KINDS.index) if found else "logic"
        kinds[name] = result
        return result

    try:
        for name in nets:
            kind_of(name)
    except InputError as error:
        verdict(False, "kinds", str(error))
        write(args.report, lines, False)
        return 1
    # Reset: the reset port and the reset registers' outputs, through repeaters
    if args.level == "top":
        seeds = [port_net[port] for port in ("rst_n",) if port in port_net]
        seeds += [net.name for net in nets.values() if net.driver and net.driver[0] == "pin"
                  and re.match(r"^u_enable_reset\.\w*_reset", net.driver[1])]
        if len(seeds) < 2:
            verdict(False, "reset nets", "reset port or reset registers not found")
        queue = list(seeds)
        while queue:
            name = queue.pop()
            if kinds.get(name) in ("clock", "clock_gate_enable"):
                continue
            kinds[name] = "reset"
            for entry in nets[name].loads:
                if entry[0] == "pin" and any_lib.is_repeater(entry[3]) and entry[1] in driven_by:
                    queue.append(driven_by[entry[1]])
    clock_nets = {name for name in nets if tables["SS"].get(name, {}).get("clock") or kinds[name] == "clock"}
    for name in clock_nets:
        if kinds[name] != "clock" and tables["SS"][name]["clock"]:
            kinds[name] = "clock"
    if args.write_kinds:
        with open(args.write_kinds, "w") as handle:
            handle.write("# kind of each port net of %s, written by scripts/xtalk_screen.py\n" % args.level)
            for port, direction in sorted(ports.items()):
                if direction != "I":
                    continue
                name = port_net.get(port)
                if name is not None and nets[name].driver == ("port", port):
                    handle.write("%s %s\n" % (port, kinds[name]))
                else:
                    handle.write("%s unread\n" % port)

    # Glitch of each net at each corner
    fastest = {}
    for corner in ("SS", "FF"):
        edges = [row["edge"] for row in tables[corner].values() if row["edge"]]
        fastest[corner] = min(edges)
    quiet = collections.Counter()
    missing_r = set()
    missing_windows = set()
    results = {}
    windowed = {}
    all_terms = {}
    for name, net in nets.items():
        if net.driver is None:
            continue
        worst = None
        for corner in ("SS", "FF"):
            lib = liberty[corner]
            if net.driver[0] == "port":
                hold = lib.resistance.get((port_cell, port_pin))
                driver_label = "port (%s)" % port_cell
            else:
                key = (net.driver[3], net.driver[2])
                if key[0].startswith("TIE"):
                    key = tie_stand_in(key[0])
                hold = lib.resistance.get(key)
                if hold is None and "[" in key[1]:
                    # a bus whose timing stands on the bus, not on its bits
                    hold = lib.resistance.get((key[0], key[1].split("[")[0]))
                driver_label = "%s/%s (%s)" % (net.driver[1], net.driver[2], net.driver[3])
            if hold is None:
                missing_r.add("%s:%s" % ((port_cell, port_pin) if net.driver[0] == "port" else key))
                continue
            ctot = net.ground + sum(net.coupling.values())
            if ctot <= 0:
                continue
            total = 0.0
            terms = []
            for other, cc in net.coupling.items():
                row = tables[corner].get(other)
                edge = row["edge"] if row else None
                if edge is None:
                    aggressor = nets.get(other)
                    driver = aggressor.driver if aggressor else None
                    if driver is None or (driver[0] == "pin" and driver[3] and driver[3].startswith("TIE")):
                        quiet[corner] += 1
                        continue
                    edge = fastest[corner]
                ramp = edge * RAMP_PER_SLEW
                resistance = hold + net.weighted[other] / cc
                term = resistance * cc / ramp * (1.0 - math.exp(-ramp / (resistance * ctot)))
                total += term
                terms.append((term, other, cc, edge))
            terms.sort(reverse=True)
            result = {"corner": corner, "glitch": total, "hold": hold, "rwire": net.rwire, "ctot": ctot,
                      "terms": terms[:3], "driver": driver_label}
            if worst is None or total > worst["glitch"]:
                worst = result
            all_terms[(name, corner)] = terms
            for (mode, window_corner), window in sorted(windows.items()):
                if window_corner != corner:
                    continue
                if total < WINDOWED_FLOOR:
                    peak, instant, active = total, None, terms[:3]
                else:
                    peak, instant, active = windowed_peak(name, terms, window, missing_windows)
                entry = {"mode": mode, "corner": corner, "glitch": peak, "instant": instant,
                         "terms": active, "bound": total}
                if name not in windowed or peak > windowed[name]["glitch"]:
                    windowed[name] = entry
        if worst:
            results[name] = worst
    verdict(not missing_r, "driver resistance", "%d driver pins without a Liberty delay table%s" % (
        len(missing_r), (", first " + ", ".join(sorted(missing_r)[:4])) if missing_r else ""))
    for (mode, corner), window in sorted(windows.items()):
        counts = collections.Counter(window.status.get(name, "missing") for name in nets)
        note("windows %s %s (%s): %d nets with windows, %d constant, %d without an arrival" % (
            mode, corner, window.path, counts["window"], counts["constant"], counts["none"]))
        held = collections.Counter(kinds[name] for name in nets if window.status.get(name) == "constant")
        note("  held by case analysis or a tie, by kind: %s" % (
            ", ".join("%s %d" % (KIND_LABELS[kind], held[kind]) for kind in PIN_KINDS if held[kind]) or "none"))
        loose = sorted(name for name in nets if window.status.get(name) == "none")
        if loose:
            note("  without an arrival, taken to switch at any time: %s" % ", ".join(loose[:10]))
        absent = sorted(name for name in nets if name not in window.status)
        detail = "%d extracted nets of %d without a row in %s" % (len(absent), len(nets), window.path)
        if absent:
            detail += ", first " + ", ".join(absent[:3])
        verdict(not absent, "windows %s %s" % (mode, corner), detail)
    verdict(not missing_windows, "windows of neighbours", "%d nets without windows met as victim or neighbour%s" % (
        len(missing_windows), (", first " + ", ".join(sorted(missing_windows)[:3])) if missing_windows else ""))

    # Census
    def total_length(name):
        return sum(value for layer, value in tables["SS"].get(name, {}).get("lengths", {}).items() if "@" not in layer)

    def layer_text(name):
        lengths = {layer: value for layer, value in tables["SS"].get(name, {}).get("lengths", {}).items() if "@" not in layer}
        return " ".join("%s:%.0f" % (layer, value) for layer, value in sorted(lengths.items(), key=lambda item: -item[1]) if value >= 0.5)

    def share(net):
        coupled = sum(net.coupling.values())
        total = net.ground + coupled
        return coupled / total if total > 0 else 0.0

    note()
    note("Census: nets by the coupling share of their wire capacitance")
    note("%-12s %7s %7s %9s %9s %9s   %7s %7s %9s" % ("share", "signal", "median", "wire", "coupling", "", "clock", "median", "coupling"))
    note("%-12s %7s %7s %9s %9s %9s   %7s %7s %9s" % ("", "nets", "um", "mm", "pF", "", "nets", "um", "pF"))
    bins = [(low / 10.0, (low + 1) / 10.0) for low in range(10)]
    all_coupled = 0.0
    all_total = 0.0
    for low, high in bins:
        rows = {"signal": [], "clock": []}
        for name, net in nets.items():
            value = share(net)
            if low <= value < high or (high == 1.0 and value == 1.0):
                rows["clock" if name in clock_nets else "signal"].append(name)
        cells = []
        for group in ("signal", "clock"):
            members = rows[group]
            lengths = sorted(total_length(name) for name in members)
            median = lengths[len(lengths) // 2] if lengths else 0.0
            coupled = sum(sum(nets[name].coupling.values()) for name in members) / 1000.0
            cells.append((len(members), median, sum(lengths) / 1000.0, coupled))
        note("%3.0f-%3.0f%%     %7d %7.1f %9.2f %9.3f %9s   %7d %7.1f %9.3f" % (
            100 * low, 100 * high, cells[0][0], cells[0][1], cells[0][2], cells[0][3], "", cells[1][0], cells[1][1], cells[1][3]))
    for net in nets.values():
        all_coupled += sum(net.coupling.values())
        all_total += net.ground + sum(net.coupling.values())
    clock_coupled = sum(sum(nets[name].coupling.values()) for name in clock_nets)
    clock_total = sum(nets[name].ground + sum(nets[name].coupling.values()) for name in clock_nets)
    note()
    note("coupling is %.1f%% of all wire capacitance (%.3f of %.3f pF); on the %d clock nets %.1f%% (%.3f of %.3f pF)" % (
        100 * all_coupled / all_total, all_coupled / 1000, all_total / 1000, len(clock_nets),
        100 * clock_coupled / max(clock_total, 1e-9), clock_coupled / 1000, clock_total / 1000))
    layer_totals = collections.Counter()
    layer_clock = collections.Counter()
    for name in nets:
        for layer, value in tables["SS"].get(name, {}).get("lengths", {}).items():
            if "@" not in layer:
                (layer_clock if name in clock_nets else layer_totals)[layer] += value
    note("routed length by layer (mm), signal: %s" % ", ".join("%s %.2f" % (layer, value / 1000) for layer, value in sorted(layer_totals.items())))
    note("routed length by layer (mm), clock:  %s" % ", ".join("%s %.2f" % (layer, value / 1000) for layer, value in sorted(layer_clock.items())))

    # Wire under the non-default rules, and the tracks that their spacing
    # takes: a wire that keeps K times the layer's spacing to either side
    # blocks about 2 (K - 1) s / p more tracks than a plain one, where s is
    # the spacing and p the pitch (s / p is one half on M2 to M7)
    rules = collections.defaultdict(lambda: [0, 0.0])
    for name in nets:
        row = tables["SS"].get(name, {})
        if row.get("rule", "-") != "-":
            rules[row["rule"]][0] += 1
            rules[row["rule"]][1] += total_length(name)
    note()
    if rules:
        for rule, (count, length) in sorted(rules.items()):
            spacing = rule_spacing.get(rule)
            extra = "" if spacing is None else ", about %.1f mm of tracks more than plain wires" % (
                length / 1000 * (spacing - 1))
            note("non-default rule %s: %d nets, %.2f mm of wire%s" % (rule, count, length / 1000, extra))
    else:
        note("no net has a non-default rule")

    # The coupling that neither level's extraction holds: top M7 over a tile
    # and the tile's M6 beneath, bounded by a wire's capacitance to a full
    # plane on the next layer (extraction rules: M7 over M6, 0.0639 fF/um, and
    # M6 under M7, 0.0611 fF/um, at the widest spacing)
    gap_layer, gap_per_um = ("M7@tile", 0.0639) if args.level == "top" else ("M6", 0.0611)
    gap = []
    for name, net in nets.items():
        length = tables["SS"].get(name, {}).get("lengths", {}).get(gap_layer, 0.0)
        if length > 0:
            extracted = net.ground + sum(net.coupling.values())
            gap.append((length * gap_per_um, length, extracted, name))
    gap.sort(reverse=True)
    note()
    note("Left out by the hierarchical extraction: coupling between the top's M7 over a tile and the tile's M6")
    note("bound %.4f fF/um of %s; %d nets, %.1f um, at most %.2f fF in all" % (
        gap_per_um, gap_layer, len(gap), sum(item[1] for item in gap), sum(item[0] for item in gap)))
    if gap:
        note("%-44s %8s %9s %12s %7s" % ("net", "um", "bound fF", "extracted fF", "share"))
        for bound, length, extracted, name in gap[:args.list]:
            note("%-44s %8.1f %9.2f %12.2f %6.0f%%" % (name[:44], length, bound, extracted, 100 * bound / max(extracted, 1e-9)))

    def net_row(name):
        net = nets[name]
        coupled = sum(net.coupling.values())
        top = max(net.coupling.items(), key=lambda item: item[1]) if net.coupling else ("-", 0.0)
        return "%-44s %-17s %7.1f %7.2f %7.2f %5.0f%%  %-44s %6.2f  %s" % (
            name[:44], KIND_LABELS[kinds[name]], total_length(name), net.ground, coupled, 100 * share(net),
            top[0][:44], top[1], layer_text(name))

    header = "%-44s %-17s %7s %7s %7s %6s  %-44s %6s  %s" % ("net", "kind", "um", "Cg fF", "Cc fF", "share", "largest neighbour", "fF", "layers (um)")
    for title, members in (("signal", [name for name in nets if name not in clock_nets]), ("clock", sorted(clock_nets))):
        note()
        note("Largest coupling capacitance, %s nets" % title)
        note(header)
        for name in sorted(members, key=lambda item: -sum(nets[item].coupling.values()))[:args.list]:
            note(net_row(name))
        note()
        note("Highest coupling share, %s nets of 20 um or more" % title)
        note(header)
        long_nets = [name for name in members if total_length(name) >= 20.0]
        for name in sorted(long_nets, key=lambda item: -share(nets[item]))[:args.list]:
            note(net_row(name))

    # Screen
    by_kind = collections.defaultdict(list)
    bound_kind = collections.defaultdict(list)
    for name, result in results.items():
        bound_kind[kinds[name]].append((result["glitch"], name))
        by_kind[kinds[name]].append((windowed[name]["glitch"] if name in windowed else result["glitch"], name))
    note()
    note("Glitch screen: peak estimate as a share of VDD, bar %.0f%%; under windows the worst instant of" % (100 * args.bar))
    note("the worst mode and corner, without windows (the bound) the worse of SS and FF")
    note("%-24s %7s %9s %9s %9s %9s %9s  %s" % ("kind of load pin", "nets", "worst %", "over bar", "over half",
                                               "bound %", "bound over", "worst net"))
    for kind in PIN_KINDS:
        members = sorted(by_kind.get(kind, []), reverse=True)
        bound_members = sorted(bound_kind.get(kind, []), reverse=True)
        over = sum(1 for glitch, _ in members if glitch > args.bar)
        half = sum(1 for glitch, _ in members if glitch > args.bar / 2)
        bound_over = sum(1 for glitch, _ in bound_members if glitch > args.bar)
        note("%-24s %7d %9.1f %9d %9d %9.1f %9d  %s" % (
            KIND_LABELS[kind], len(members), 100 * members[0][0] if members else 0.0, over, half,
            100 * bound_members[0][0] if bound_members else 0.0, bound_over, members[0][1] if members else "-"))
    note("aggressors taken as quiet (tie cells and undriven nets): SS %d, FF %d couplings" % (quiet["SS"], quiet["FF"]))
    note("nets under %.0f%% without windows take that figure under windows too" % (100 * WINDOWED_FLOOR))

    def glitch_row(name):
        result = results[name]
        entry = windowed.get(name, {"glitch": result["glitch"], "mode": "-", "corner": result["corner"],
                                    "instant": None, "terms": result["terms"]})
        top = entry["terms"][0] if entry["terms"] else (0.0, "-", 0.0, 0.0)
        instant = "-" if entry["instant"] is None else "%.0f" % entry["instant"]
        return "%-44s %-17s %6.1f%% %6.1f%% %-5s %s %6s %6.2f %6.2f %7.2f  %-40s %6.2f %6.1f" % (
            name[:44], KIND_LABELS[kinds[name]], 100 * entry["glitch"], 100 * result["glitch"], entry["mode"],
            entry["corner"], instant, result["hold"], result["rwire"], result["ctot"], top[1][:40], top[2], top[3])

    glitch_header = "%-44s %-17s %7s %7s %-5s %s %6s %6s %6s %7s  %-40s %6s %6s" % (
        "net", "kind", "glitch", "bound", "mode", "at", "ps", "Rdrv", "Rwire", "Ctot fF", "largest aggressor then", "Cc fF", "edge ps")
    for kind in PIN_KINDS:
        members = sorted(by_kind.get(kind, []), reverse=True)[:args.list if kind in JUDGED_KINDS else 5]
        if not members:
            continue
        note()
        note("Worst glitches under windows, %s (R in kohm)" % KIND_LABELS[kind])
        note(glitch_header)
        for _, name in members:
            note(glitch_row(name))
        bound_members = sorted(bound_kind.get(kind, []), reverse=True)[:args.list if kind in JUDGED_KINDS else 5]
        if kind in JUDGED_KINDS and [name for _, name in bound_members] != [name for _, name in members]:
            note()
            note("Worst glitches without windows, %s" % KIND_LABELS[kind])
            note(glitch_header)
            for _, name in bound_members:
                note(glitch_row(name))

    # Register data and logic over the bar, with their timing under the bound
    glitch_of = {name: glitch for members in by_kind.values() for glitch, name in members}
    flagged = sorted(((glitch_of[name], name) for name in results
                      if kinds[name] in ("register_data", "logic") and glitch_of[name] > args.bar), reverse=True)
    note()
    note("Register data and logic nets over the bar under windows: %d" % len(flagged))
    if flagged:
        note("%-44s %-17s %7s %7s %12s %12s" % ("net", "kind", "glitch", "bound", "setup SS ps", "hold FF ps"))
        for glitch, name in flagged:
            setup = tables["SS"].get(name, {}).get("slack")
            hold = tables["FF"].get(name, {}).get("slack")
            note("%-44s %-17s %6.1f%% %6.1f%% %12s %12s" % (name[:44], KIND_LABELS[kinds[name]], 100 * glitch,
                                                           100 * results[name]["glitch"],
                                                           "-" if setup is None else "%.1f" % setup,
                                                           "-" if hold is None else "%.1f" % hold))
    note()
    for kind in JUDGED_KINDS:
        for label, source in (("BOUND", bound_kind), ("", by_kind)):
            members = source.get(kind, [])
            over = sorted(((glitch, name) for glitch, name in members if glitch > args.bar), reverse=True)
            worst = max(members) if members else (0.0, "-")
            detail = "%d nets, worst %.1f%% of VDD (%s), %d over the bar of %.0f%%" % (
                len(members), 100 * worst[0], worst[1], len(over), 100 * args.bar)
            if over:
                detail += ": " + ", ".join(name for _, name in over[:5])
            if label:
                note("BOUND %s glitch %s without windows: %s" % (args.level, KIND_LABELS[kind], detail))
            else:
                for glitch, name in over:
                    note("OVER %s %s: %s %.1f%%" % (args.level, KIND_LABELS[kind], name, 100 * glitch))
                verdict(not over, "glitch %s" % KIND_LABELS[kind], detail)

    if args.write_candidates:
        write_candidates(args.write_candidates, nets, kinds, windowed, all_terms, windows, args.bar)

    passed = all(verdicts)
    write(args.report, lines, passed)
    print("\n".join(line for line in lines if line.startswith(("PASS", "FAIL"))))
    return 0 if passed else 1


def write(path, lines, passed):
    with open(path, "w") as handle:
        handle.write("# generated by scripts/xtalk_screen.py\n")
        handle.write("\n".join(lines) + "\n")
        handle.write("END %s\n" % ("PASS" if passed else "FAIL"))


if __name__ == "__main__":
    sys.exit(main())
