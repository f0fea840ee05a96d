#!/usr/bin/env python3
"""Clock coupling split by layer: neighbours on the wire's own layer against the rest (make xtalk-layers)."""

import argparse
import collections
import re
import sys
import time

BIN = 2000
SAMPLE_STEP = 40
EXCESS_SHARE = 1.2
EXCESS_FLOOR = 0.1


class InputError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# Technology and block LEFs

def read_lef(path, layers, widths, blocks):
    try:
        handle = open(path)
    except OSError as error:
        raise InputError("LEF %s not read: %s" % (path, error))
    section = None
    macro = None
    in_obs = False
    obs_layer = None
    with handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and macro is None:
                section = words[1]
            elif words[0] == "TYPE" and section is not None and macro is None:
                if words[1] == "ROUTING" and section not in layers:
                    layers.append(section)
            elif words[0] == "WIDTH" and section in layers and section not in widths and macro is None:
                widths[section] = float(words[1])
            elif words[0] == "END" and len(words) == 2 and words[1] == section:
                section = None
            elif words[0] == "MACRO":
                macro = words[1]
                size = None
                in_obs = False
            elif macro is not None and words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
                if macro in blocks:
                    blocks[macro]["size"] = size
            elif macro is not None and words[0] == "CLASS" and words[1] == "BLOCK":
                blocks[macro] = {"size": size, "obs": []}
            elif macro in blocks and words[0] == "OBS":
                in_obs = True
            elif macro in blocks and in_obs and words[0] == "LAYER":
                obs_layer = words[1]
            elif macro in blocks and in_obs and words[0] == "RECT":
                blocks[macro]["obs"].append((obs_layer, [float(value) for value in words[1:5]]))
            elif words[0] == "END" and macro is not None and words[1:] == [macro]:
                macro = None
                in_obs = False


# Extraction rules: per layer, the coupling and fringe per um against the
# spacing, for each context of layers below and above

RULE_HEADER = re.compile(r"^Metal (\d+) (OVER|UNDER|DIAGUNDER|RESOVER|OVERUNDER)(?: (\d+))?(?: UNDER (\d+))?\s*$")


def read_rules(path):
    try:
        handle = open(path)
    except OSError as error:
        raise InputError("rules %s not read: %s" % (path, error))
    tables = {}
    pattern = None
    with handle:
        lines = iter(enumerate(handle, 1))
        for number, line in lines:
            text = line.strip()
            if not text:
                continue
            match = RULE_HEADER.match(text)
            if match:
                metal, kind, first, second = match.groups()
                pattern = None
                if first is None or kind in ("DIAGUNDER", "RESOVER"):
                    continue
                metal, first = int(metal), int(first)
                if second is not None:
                    pattern = (metal, first, int(second))
                elif kind == "OVER":
                    pattern = (metal, first, None)
                else:
                    pattern = (metal, 0, first)
                continue
            if text.startswith("DIST count"):
                words = text.split()
                if len(words) != 5 or words[3] != "width":
                    raise InputError("rules %s line %d not parsed: %s" % (path, number, text))
                count, width = int(words[2]), float(words[4])
                rows = []
                for _ in range(count):
                    number, line = next(lines)
                    values = line.split()
                    if len(values) != 4:
                        raise InputError("rules %s line %d not parsed: %s" % (path, number, line.strip()))
                    spacing, coupling, fringe, _ = (float(value) for value in values)
                    rows.append((spacing, coupling, fringe))
                number, line = next(lines)
                if line.strip() != "END DIST":
                    raise InputError("rules %s line %d: END DIST expected" % (path, number))
                if pattern is not None:
                    tables.setdefault(pattern, {})[width] = sorted(rows)
                continue
            if text.startswith(("Extraction Rules", "DIAGMODEL", "LayerCount", "DensityRate",
                                "DensityModel", "END DensityModel", "WIDTH Table")):
                continue
            raise InputError("rules %s line %d not parsed: %s" % (path, number, text))
    if not tables:
        raise InputError("rules %s hold no coupling table" % path)
    return tables


def interpolate(rows, spacing):
    if spacing <= rows[0][0]:
        return rows[0][1]
    for (low, low_value, _), (high, high_value, _) in zip(rows, rows[1:]):
        if spacing <= high:
            return low_value + (high_value - low_value) * (spacing - low) / (high - low)
    return 0.0


# DEF: wire rectangles by layer, the clock nets and the blocks

class Layout:
    def __init__(self, layers, widths, blocks):
        self.layers = layers
        self.widths = widths
        self.blocks = blocks
        self.units = None
        self.rules = {}
        self.names = []
        self.clock = set()
        self.net_rule = {}
        # per layer: rectangles (xl, yl, xh, yh, net); net -1 is power or a block
        self.shapes = collections.defaultdict(list)
        self.net_shapes = collections.defaultdict(list)
        self.placed_blocks = []
        self.odd_width = collections.Counter()

    def read(self, path):
        try:
            handle = open(path)
        except OSError as error:
            raise InputError("DEF %s not read: %s" % (path, error))
        section = None
        net = None
        rule = None
        with handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                try:
                    if section is None:
                        if words[0] == "UNITS":
                            self.units = int(words[3])
                        elif words[0] in ("NONDEFAULTRULES", "COMPONENTS", "SPECIALNETS", "NETS"):
                            section = words[0]
                        continue
                    if words[0] == "END" and words[1:] == [section]:
                        section = None
                        continue
                    if section == "NONDEFAULTRULES":
                        if words[0] == "-":
                            rule = words[1]
                            self.rules[rule] = {}
                        elif words[:2] == ["+", "LAYER"]:
                            self.rules[rule][words[2]] = int(words[words.index("WIDTH") + 1])
                    elif section == "COMPONENTS":
                        if words[0] == "-" and words[2] in self.blocks:
                            at = words.index("(")
                            self.placed_blocks.append((words[2], int(words[at + 1]), int(words[at + 2]), words[at + 4]))
                    elif section == "SPECIALNETS":
                        if words[0] in ("+", "NEW"):
                            self.special_wire(words)
                    else:
                        if words[0] == "-":
                            net = len(self.names)
                            self.names.append(unescape(words[1]))
                            self.net_header(net, words)
                        elif words[0] == "NEW" or words[:2] == ["+", "ROUTED"]:
                            self.wire(net, words)
                        elif words[0] in ("(", "+"):
                            self.net_header(net, words)
                        else:
                            raise ValueError("unknown statement")
                except (ValueError, IndexError, KeyError) as error:
                    raise InputError("DEF %s line %d not parsed (%s): %s" % (path, number, error, line.strip()[:100]))
        if self.units is None or not self.names:
            raise InputError("DEF %s without units or nets" % path)
        for name, x, y, orient in self.placed_blocks:
            width, height = self.blocks[name]["size"]
            for layer, (xl, yl, xh, yh) in self.blocks[name]["obs"]:
                if layer not in self.layers:
                    continue
                if orient in ("FN", "S"):
                    xl, xh = width - xh, width - xl
                if orient in ("FS", "S"):
                    yl, yh = height - yh, height - yl
                if orient not in ("N", "FN", "FS", "S"):
                    raise InputError("block %s turned %s" % (name, orient))
                self.shapes[layer].append((x + self.dbu(xl), y + self.dbu(yl), x + self.dbu(xh), y + self.dbu(yh), -1))

    def dbu(self, micron):
        return int(round(micron * self.units))

    def net_header(self, net, words):
        if "USE" in words and words[words.index("USE") + 1] == "CLOCK":
            self.clock.add(net)
        if "NONDEFAULTRULE" in words:
            self.net_rule[net] = words[words.index("NONDEFAULTRULE") + 1]

    def points(self, words, start):
        points = []
        index = start
        while index < len(words) and words[index] == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            last = points[-1] if points else None
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) == 3 else None
            points.append((x, y, extension))
            index = close + 1
        return points, index

    def wire(self, net, words):
        layer = words[2] if words[0] == "+" else words[1]
        index = 3 if words[0] == "+" else 2
        taper = words[index] == "TAPER"
        if taper:
            index += 1
        if layer not in self.layers:
            raise ValueError("layer %s" % layer)
        points, index = self.points(words, index)
        if not points:
            raise ValueError("no point")
        rest = words[index:]
        if len(points) == 1:
            # a via, or a patch of metal at the point; patches are left out
            if rest and rest[0] not in ("RECT", ";") and not re.match(r"^[A-Za-z]\w*$", rest[0]):
                raise ValueError("via or patch")
            return
        if rest[-1:] == [";"]:
            rest = rest[:-1]
        if len(rest) > 1 or (rest and not re.match(r"^[A-Za-z]\w*$", rest[0])):
            raise ValueError("after the path: %s" % " ".join(rest))
        rule = self.net_rule.get(net)
        if rule is not None and not taper:
            width = self.rules[rule][layer]
        else:
            width = self.dbu(self.widths[layer])
        for start, end in zip(points, points[1:]):
            self.add_segment(layer, net, start, end, width, width / 2)

    def special_wire(self, words):
        layer = words[2] if words[0] == "+" else words[1]
        index = 3 if words[0] == "+" else 2
        if layer not in self.layers:
            return
        width = int(words[index])
        while words[index] != "(":
            index += 1
        points, index = self.points(words, index)
        if width and len(points) >= 2:
            for start, end in zip(points, points[1:]):
                self.add_segment(layer, -1, start, end, width, 0)

    def add_segment(self, layer, net, start, end, width, extension):
        half = width / 2
        x1, y1, e1 = start
        x2, y2, e2 = end
        e1 = extension if e1 is None else e1
        e2 = extension if e2 is None else e2
        if x1 == x2 and y1 == y2:
            return
        if x1 == x2:
            if y1 > y2:
                y1, y2, e1, e2 = y2, y1, e2, e1
            rect = (int(x1 - half), int(y1 - e1), int(x1 + half), int(y2 + e2), net)
        elif y1 == y2:
            if x1 > x2:
                x1, x2, e1, e2 = x2, x1, e2, e1
            rect = (int(x1 - e1), int(y1 - half), int(x2 + e2), int(y1 + half), net)
        else:
            raise ValueError("diagonal segment")
        self.shapes[layer].append(rect)
        if net >= 0:
            self.net_shapes[net].append((layer, len(self.shapes[layer]) - 1, width))


def grid_of(shapes):
    grid = collections.defaultdict(list)
    for number, (xl, yl, xh, yh, _) in enumerate(shapes):
        for bx in range(xl // BIN, xh // BIN + 1):
            for by in range(yl // BIN, yh // BIN + 1):
                grid[(bx, by)].append(number)
    return grid


def near(grid, xl, yl, xh, yh):
    found = set()
    for bx in range(xl // BIN, xh // BIN + 1):
        for by in range(yl // BIN, yh // BIN + 1):
            found.update(grid.get((bx, by), ()))
    return found


# SPEF: coupling of each net to each other net

def read_spef(path):
    try:
        handle = open(path)
    except OSError as error:
        raise InputError("SPEF %s not read: %s" % (path, error))
    names = {}
    units = None
    nets = {}
    pin_net = {}
    raw = collections.defaultdict(list)
    ground = collections.Counter()
    current = None
    section = None
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            try:
                if key == "*C_UNIT":
                    units = float(words[1]) * {"PF": 1e3, "FF": 1.0}[words[2]]
                elif key == "*NAME_MAP":
                    section = "names"
                elif key in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                    section = None
                elif key == "*D_NET":
                    current = unescape(names.get(words[1], words[1]))
                    nets[current] = words[1]
                    section = "net"
                elif key in ("*CONN", "*CAP", "*RES"):
                    section = key
                elif key == "*END":
                    current = None
                    section = None
                elif section == "names":
                    names[key] = words[1]
                elif section == "*CONN" and key in ("*I", "*P"):
                    if key == "*I":
                        instance, pin = words[1].rsplit(":", 1)
                        pin_net[(unescape(names.get(instance, instance)), pin)] = current
                    else:
                        pin_net[(unescape(names.get(words[1], words[1])), None)] = current
                elif section == "*CAP":
                    if len(words) == 4:
                        raw[current].append((words[2], float(words[3])))
                    elif len(words) == 3:
                        ground[current] += float(words[2])
                    else:
                        raise ValueError("capacitance")
                elif section in ("*RES", None) or key.startswith("*"):
                    continue
                else:
                    raise ValueError("unknown line")
            except (ValueError, IndexError, KeyError) as error:
                raise InputError("SPEF %s line %d not parsed (%s): %s" % (path, number, error, line.strip()[:100]))
    if units is None or not nets:
        raise InputError("SPEF %s without units or nets" % path)
    # Each coupling capacitance is written under both of its nets with the same
    # order of nodes, so it is taken where its far node is the other net's, and
    # added to both.
    net_ids = {raw_id.lstrip("*"): name for name, raw_id in nets.items()}
    coupling = {name: collections.Counter() for name in nets}
    listed = collections.Counter()
    unresolved = 0
    for name, entries in raw.items():
        for node, value in entries:
            if ":" in node:
                head, tail = node.rsplit(":", 1)
                other = pin_net.get((unescape(names.get(head, head)), tail)) or net_ids.get(head.lstrip("*"))
            else:
                other = pin_net.get((unescape(node), None))
            if other is None:
                unresolved += 1
                continue
            if other != name and value > 0:
                coupling[name][other] += value * units
                coupling[other][name] += value * units
                listed[name] += value * units
    for name in nets:
        ground[name] *= units
    return coupling, ground, listed, unresolved


# Same-layer estimate

class Estimator:
    def __init__(self, layout, tables):
        self.layout = layout
        self.number = {layer: index + 1 for index, layer in enumerate(layout.layers)}
        self.used = {layer for layer, shapes in layout.shapes.items() if shapes}
        self.grids = {}
        self.tables = tables
        self.reach = {}
        for layer in layout.layers:
            metal = self.number[layer]
            rows = [row for (level, _, _), by_width in tables.items() if level == metal
                    for table in by_width.values() for row in table if row[1] > 0]
            if rows:
                self.reach[layer] = layout.dbu(max(row[0] for row in rows))
        self.context_count = collections.Counter()

    def grid(self, layer):
        if layer not in self.grids:
            self.grids[layer] = grid_of(self.layout.shapes.get(layer, ()))
        return self.grids[layer]

    def table(self, layer, width, below, above):
        metal = self.number[layer]
        by_width = self.tables.get((metal, below, above))
        if by_width is None:
            raise InputError("rules hold no table for M%d over %d under %s" % (metal, below, above or "nothing"))
        nearest = min(by_width, key=lambda value: abs(value - width))
        if abs(nearest - width) > 0.0005:
            self.layout.odd_width[layer] += 1
        return by_width[nearest]

    def coverage(self, layer, rect, horizontal):
        """Share of the wire's run that metal on LAYER covers."""
        if layer not in self.used:
            return 0.0
        shapes = self.layout.shapes[layer]
        xl, yl, xh, yh = rect[:4]
        spans = []
        for number in near(self.grid(layer), xl, yl, xh, yh):
            other = shapes[number]
            if other[0] >= xh or other[2] <= xl or other[1] >= yh or other[3] <= yl:
                continue
            if horizontal:
                spans.append((max(xl, other[0]), min(xh, other[2])))
            else:
                spans.append((max(yl, other[1]), min(yh, other[3])))
        covered = 0
        end = None
        for low, high in sorted(spans):
            if end is None or low > end:
                covered += high - low
                end = high
            elif high > end:
                covered += high - end
                end = high
        run = (xh - xl) if horizontal else (yh - yl)
        return covered / run

    def contexts(self, layer, rect, horizontal, width):
        """Tables of the wire's context, weighted by the share of its run
        that has metal on the next layer down and the next layer up. Where
        the next layer is bare, the one beyond it is taken for the plane."""
        metal = self.number[layer]
        layers = self.layout.layers
        below_layer = layers[metal - 2] if metal >= 2 else None
        above_layer = layers[metal] if metal < len(layers) else None
        down = self.coverage(below_layer, rect, horizontal) if below_layer else 0.0
        up = self.coverage(above_layer, rect, horizontal) if above_layer else 0.0
        far_below = metal - 2 if metal >= 3 and layers[metal - 3] in self.used else 0
        far_above = metal + 2 if metal + 2 <= len(layers) and layers[metal + 1] in self.used else None
        options = []
        for below, share_below in ((metal - 1 if metal >= 2 else 0, down), (far_below, 1 - down)):
            for above, share_above in ((metal + 1 if above_layer in self.used else None, up), (far_above, 1 - up)):
                share = share_below * share_above
                if share > 1e-9:
                    options.append((share, self.table(layer, width, below, above)))
                    self.context_count[(layer, below, above)] += share
        return options

    def net(self, net):
        """Estimated lateral coupling (fF) of NET to each other net, and its
        metal over other nets' wires on the same layer."""
        layout = self.layout
        pairs = collections.Counter()
        by_layer = collections.Counter()
        shorts = 0
        for layer, position, width in layout.net_shapes.get(net, ()):
            reach = self.reach.get(layer)
            if reach is None:
                raise InputError("rules hold no coupling for layer %s" % layer)
            shapes = layout.shapes[layer]
            xl, yl, xh, yh, _ = shapes[position]
            horizontal = (xh - xl) >= (yh - yl)
            if (xh - xl) == (yh - yl):
                continue
            sides = ([], [])
            for number in near(self.grid(layer), xl - reach, yl - reach, xh + reach, yh + reach):
                if number == position:
                    continue
                other = shapes[number]
                if horizontal:
                    low, high = max(xl, other[0]), min(xh, other[2])
                    before, after = yl - other[3], other[1] - yh
                else:
                    low, high = max(yl, other[1]), min(yh, other[3])
                    before, after = xl - other[2], other[0] - xh
                if high <= low:
                    continue
                if before < 0 and after < 0:
                    if other[4] not in (net, -1):
                        shorts += 1
                    continue
                if before >= 0 and before <= reach:
                    sides[0].append((before, low, high, other[4]))
                elif after >= 0 and after <= reach:
                    sides[1].append((after, low, high, other[4]))
            if not sides[0] and not sides[1]:
                continue
            options = self.contexts(layer, shapes[position], horizontal, width / layout.units)
            for side in sides:
                # the nearest wire on each side holds the field: one behind it couples nothing
                edges = sorted({value for _, low, high, _ in side for value in (low, high)})
                for low, high in zip(edges, edges[1:]):
                    covering = [(spacing, other) for spacing, start, stop, other in side if start <= low and stop >= high]
                    if not covering:
                        continue
                    spacing, other = min(covering)
                    if other in (net, -1):
                        continue
                    per_um = sum(share * interpolate(rows, spacing / layout.units) for share, rows in options)
                    value = per_um * 1e3 * (high - low) / layout.units
                    pairs[other] += value
                    by_layer[layer] += value
        return pairs, by_layer, shorts


# Report

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--block-lef", nargs="*", default=[])
    parser.add_argument("--rules", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--list", type=int, default=15)
    args = parser.parse_args()

    started = time.time()
    lines = []
    verdicts = []

    def note(text=""):
        lines.append(text)

    def verdict(passed, item, detail):
        verdicts.append(passed)
        note("%s %s %s: %s" % ("PASS" if passed else "FAIL", args.level, item, detail))

    def finish():
        note()
        note("run time %.1f s" % (time.time() - started))
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        for line in lines:
            if line.startswith(("PASS", "FAIL")):
                print(line)
        return 0 if verdicts and all(verdicts) else 1

    note("Clock coupling by layer: %s" % args.level)
    note("layout %s, parasitics %s, rules %s" % (args.def_file, args.spef, args.rules))
    note()
    try:
        layers, widths, blocks = [], {}, {}
        read_lef(args.tech_lef, layers, widths, blocks)
        for path in args.block_lef:
            read_lef(path, layers, widths, blocks)
        if not layers:
            raise InputError("no routing layer in %s" % args.tech_lef)
        tables = read_rules(args.rules)
        layout = Layout(layers, widths, blocks)
        layout.read(args.def_file)
        coupling, ground, listed, unresolved = read_spef(args.spef)
        estimator = Estimator(layout, tables)
        wired = {layer for shapes in layout.net_shapes.values() for layer, _, _ in shapes}
        for layer in layers:
            if layer in wired and layer not in estimator.reach:
                raise InputError("rules hold no coupling for %s, which has wires" % layer)
        index = {name: number for number, name in enumerate(layout.names)}
        clock = sorted(layout.clock, key=lambda net: layout.names[net])
        estimates = {net: estimator.net(net) for net in clock}

        # signal nets: every SAMPLE_STEP-th net with coupling, by name
        signal = [name for name in sorted(coupling) if name in index and index[name] not in layout.clock
                  and sum(coupling[name].values()) > 0 and layout.net_shapes.get(index[name])]
        sample = signal[::SAMPLE_STEP]
        for name in sample:
            estimates[index[name]] = estimator.net(index[name])
    except (InputError, ValueError, TypeError, KeyError, IndexError) as error:
        verdict(False, "inputs", "%s: %s" % (type(error).__name__, error))
        return finish()
    note("parsed in %.1f s: %d nets in the layout, %d in the SPEF" % (time.time() - started, len(layout.names), len(coupling)))
    note()

    clock_names = {layout.names[net] for net in clock}
    ruled = {layout.names[net] for net, rule in layout.net_rule.items() if rule in ("xtalk_clock", "xtalk_clock_leaf", "CTS_NDR_0")}
    missing = sorted(name for name in clock_names if name not in coupling)
    verdict(unresolved == 0, "coupling nodes", "%d coupling capacitances whose far node names no net" % unresolved)
    verdict(bool(clock) and not missing, "clock nets",
            "%d nets marked USE CLOCK in the layout, %d of them not in the SPEF%s" % (
                len(clock), len(missing), (", first " + ", ".join(missing[:3])) if missing else ""))
    verdict(ruled <= clock_names, "clock rules",
            "%d nets under xtalk_clock, xtalk_clock_leaf or CTS_NDR_0, %d of them not marked USE CLOCK" % (len(ruled), len(ruled - clock_names)))

    # Clock nets
    rows = []
    layer_same = collections.Counter()
    layer_pairs_outside = collections.Counter()
    shorts = 0
    over_total = []
    pair_count = pair_over = 0
    pair_excess = 0.0
    outside_total = 0.0
    for net in clock:
        name = layout.names[net]
        pairs, by_layer, net_shorts = estimates[net]
        shorts += net_shorts
        spef = coupling[name]
        total = sum(spef.values())
        inside = sum(value for other, value in pairs.items() if layout.names[other] in spef)
        outside = sum(pairs.values()) - inside
        outside_total += outside
        for other, value in pairs.items():
            if layout.names[other] in spef:
                pair_count += 1
                extracted = spef[layout.names[other]]
                if value > EXCESS_SHARE * extracted + EXCESS_FLOOR:
                    pair_over += 1
                pair_excess += max(0.0, value - extracted)
        if inside > total:
            over_total.append((name, inside, total))
        same = min(inside, total)
        scale = same / inside if inside > 0 else 0.0
        # the estimate on the pairs that the SPEF holds, spread by layer in
        # the proportion of the net's whole estimate
        whole = sum(by_layer.values())
        for layer, value in by_layer.items():
            layer_same[layer] += same * value / whole if whole else 0.0
        rows.append((total, name, same, total - same, ground[name], by_layer, scale))

    total = sum(row[0] for row in rows)
    same = sum(row[2] for row in rows)
    other = total - same
    wire = total + sum(row[4] for row in rows)

    def share(part, whole):
        return 100.0 * part / whole if whole else 0.0

    note()
    note("Clock nets: the %d nets that the layout marks USE CLOCK (the clock port's net and every net of the tree)" % len(rows))
    note("coupling %.1f fF of %.1f fF of wire capacitance (%.1f%%)" % (total, wire, share(total, wire)))
    own_only = sum(listed[layout.names[net]] for net in clock)
    note("of which written under the clock net itself %.1f fF (%.1f%% of its wire capacitance), the rest under its neighbours" % (
        own_only, share(own_only, own_only + wire - total)))
    note("same layer %.1f fF (%.1f%%), other layers %.1f fF (%.1f%%)" % (same, share(same, total), other, share(other, total)))
    note("estimate to neighbours that the SPEF does not couple to the net (under its 0.1 fF, grounded there): %.1f fF, left out" % outside_total)
    note()

    # By layer: the other-layer part of a net is given to its layers in
    # proportion to its routed length on each
    layer_length = collections.Counter()
    layer_other = collections.Counter()
    for total_net, name, same_net, other_net, _, _, _ in rows:
        lengths = collections.Counter()
        for layer, position, _ in layout.net_shapes[index[name]]:
            xl, yl, xh, yh, _ = layout.shapes[layer][position]
            lengths[layer] += max(xh - xl, yh - yl) / layout.units
        run = sum(lengths.values())
        for layer, length in lengths.items():
            layer_length[layer] += length
            layer_other[layer] += other_net * length / run if run else 0.0
    note("By layer (fF; the other-layer part of each net is spread over its layers by routed length)")
    note()
    note("%-6s %10s %11s %11s %11s %8s %8s" % ("layer", "length_um", "coupling", "same_layer", "other", "same_%", "other_%"))
    for layer in layers:
        if not layer_length[layer]:
            continue
        part = layer_same[layer] + layer_other[layer]
        note("%-6s %10.1f %11.2f %11.2f %11.2f %8.1f %8.1f" % (
            layer, layer_length[layer], part, layer_same[layer], layer_other[layer],
            share(layer_same[layer], part), share(layer_other[layer], part)))
    note("%-6s %10.1f %11.2f %11.2f %11.2f %8.1f %8.1f" % (
        "all", sum(layer_length.values()), total, same, other, share(same, total), share(other, total)))

    groups = [("clknet_0_*", r"^clknet_0_"), ("clknet_1_*", r"^clknet_1_"), ("other clock nets", None)]
    note()
    note("By group of clock nets (fF)")
    note()
    note("%-18s %5s %10s %10s %10s %8s %8s" % ("group", "nets", "coupling", "same", "other", "same_%", "other_%"))
    for title, pattern in groups:
        members = [row for row in rows if (pattern and re.match(pattern, row[1])) or
                   (pattern is None and not re.match(r"^clknet_[01]_", row[1]))]
        if not members:
            continue
        part, own = sum(row[0] for row in members), sum(row[2] for row in members)
        note("%-18s %5d %10.2f %10.2f %10.2f %8.1f %8.1f" % (title, len(members), part, own, part - own,
                                                            share(own, part), share(part - own, part)))

    note()
    note("The %d clock nets with the most coupling (fF; same-layer estimate by layer)" % args.list)
    note()
    note("%-28s %9s %9s %9s %7s  %s" % ("net", "coupling", "same", "other", "same_%", "estimate by layer"))
    for total_net, name, same_net, other_net, _, by_layer, _ in sorted(rows, reverse=True)[:args.list]:
        note("%-28s %9.2f %9.2f %9.2f %7.1f  %s" % (name, total_net, same_net, other_net, share(same_net, total_net),
                                                   " ".join("%s %.2f" % (layer, value) for layer, value in sorted(by_layer.items()))))

    # Checks of the estimate
    note()
    note("Checks of the estimate")
    note()
    note("clock nets whose estimate exceeds their SPEF coupling (other part set to 0): %d of %d%s" % (
        len(over_total), len(rows), "".join(", %s %.2f > %.2f" % item for item in sorted(over_total, key=lambda item: item[2] - item[1])[:5])))
    note("clock net pairs that the SPEF holds: %d, of which %d estimated over %.1f times their extracted coupling + %.1f fF;"
         " summed excess over the pair's extracted coupling %.2f fF" % (pair_count, pair_over, EXCESS_SHARE, EXCESS_FLOOR, pair_excess))
    note("clock wire on another net's wire of the same layer: %d overlaps" % shorts)

    signal_rows = []
    for name in sample:
        pairs, _, _ = estimates[index[name]]
        extracted = sum(coupling[name].values())
        inside = sum(value for other, value in pairs.items() if layout.names[other] in coupling[name])
        signal_rows.append((inside / extracted, name, inside, extracted))
    signal_over = [row for row in signal_rows if row[2] > EXCESS_SHARE * row[3] + EXCESS_FLOOR]
    ratios = sorted(row[0] for row in signal_rows)
    note()
    note("signal nets, every %dth of the %d with coupling by name: %d nets; same-layer estimate against their SPEF coupling" % (
        SAMPLE_STEP, len(signal), len(sample)))
    if ratios:
        note("  estimate / SPEF: median %.2f, 90th percentile %.2f, largest %.2f; summed %.1f of %.1f fF (%.1f%%)" % (
            ratios[len(ratios) // 2], ratios[int(0.9 * (len(ratios) - 1))], ratios[-1],
            sum(row[2] for row in signal_rows), sum(row[3] for row in signal_rows),
            share(sum(row[2] for row in signal_rows), sum(row[3] for row in signal_rows))))
    for ratio, name, inside, extracted in sorted(signal_rows, reverse=True)[:5]:
        note("  %-40s estimate %.2f fF, SPEF %.2f fF" % (name, inside, extracted))

    note()
    note("Contexts of the clock and sampled wires (share of the run against each table, by layer)")
    for layer in layers:
        items = [(key, value) for key, value in estimator.context_count.items() if key[0] == layer]
        whole = sum(value for _, value in items)
        if whole:
            note("  %s: %s" % (layer, ", ".join("over %d under %s %.0f%%" % (below, above or "-", share(value, whole))
                                                for (_, below, above), value in sorted(items, key=lambda item: -item[1]))))
    if layout.odd_width:
        note("  wires whose width is not the table's: %s" % ", ".join("%s %d" % item for item in sorted(layout.odd_width.items())))

    note()
    verdict(shorts == 0, "clock wires", "%d overlaps of clock wires with other nets' wires on their layer" % shorts)
    clock_over = [item for item in over_total if item[1] > EXCESS_SHARE * item[2] + EXCESS_FLOOR]
    verdict(len(clock_over) <= 0.05 * len(rows), "clock estimate",
            "%d of %d clock nets estimated over %.1f times their SPEF coupling + %.1f fF (at most 5%%)" % (
                len(clock_over), len(rows), EXCESS_SHARE, EXCESS_FLOOR))
    verdict(bool(sample) and len(signal_over) <= 0.05 * len(sample), "signal estimate",
            "%d of %d sampled signal nets estimated over %.1f times their SPEF coupling + %.1f fF (at most 5%%)" % (
                len(signal_over), len(sample), EXCESS_SHARE, EXCESS_FLOOR))
    return finish()


if __name__ == "__main__":
    sys.exit(main())
