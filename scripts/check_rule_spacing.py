#!/usr/bin/env python3
"""Spacing and width of the routed nets under a non-default rule (make rule-spacing)."""

import argparse
import collections
import math
import re
import sys
import time
import traceback

BIN = 2000
SHAPE_NAMES = {"wire": "wire", "via": "via", "patch": "patch", "outside": "tapered"}
JUDGED = ("wire", "via", "patch", "outside")


class InputError(Exception):
    pass


# LEF

def lef_tokens(path):
    with open(path) as handle:
        text = "\n".join(line.split("#", 1)[0] for line in handle)
    # A quoted property string can run over several lines and hold
    # semicolons, so it is kept whole as one token.
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


def lef_statements(tokens, start, end_name):
    """Statements from START up to END END_NAME, and the index after it."""
    statements = []
    current = []
    index = start
    while index < len(tokens):
        token = tokens[index]
        if token == "END" and not current:
            following = tokens[index + 1] if index + 1 < len(tokens) else None
            if following == end_name:
                return statements, index + 2
            if following in (None, "END", "PORT", "PIN", "OBS"):
                statements.append(["END"])
                index += 1
            else:
                statements.append(["END", following])
                index += 2
            continue
        if token in ("PIN", "MACRO") and not current:
            statements.append([token, tokens[index + 1]])
            index += 2
            continue
        if token in ("PORT", "OBS") and not current:
            statements.append([token])
            index += 1
            continue
        if token == ";":
            statements.append(current)
            current = []
        else:
            current.append(token)
        index += 1
    raise InputError("no END %s" % end_name)


class Library:
    def __init__(self):
        self.layers = []
        self.layer_type = {}
        self.width = {}
        self.spacing = {}
        self.pitch = {}
        self.vias = {}
        self.macros = {}
        self.blocks = set()
        self.sites = {}
        self.units = None

    def read(self, path):
        tokens = lef_tokens(path)
        index = 0
        blocks = {"LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"}
        while index < len(tokens):
            token = tokens[index]
            if token in blocks:
                name = tokens[index + 1]
                statements, index = lef_statements(tokens, index + 2, name)
                if token == "LAYER":
                    self.add_layer(path, name, statements)
                elif token == "VIA":
                    self.add_via(path, name, statements)
                elif token == "MACRO":
                    self.add_macro(path, name, statements)
                elif token == "SITE":
                    for words in statements:
                        if words[:1] == ["SIZE"]:
                            self.sites[name] = (float(words[1]), float(words[3]))
                continue
            if token in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                statements, index = lef_statements(tokens, index + 1, token)
                for words in statements:
                    if token == "UNITS" and words[:2] == ["DATABASE", "MICRONS"]:
                        self.units = int(words[2])
                continue
            if token == "END":
                if tokens[index + 1:index + 2] == ["LIBRARY"]:
                    break
                raise InputError("%s: END %s out of place" % (path, tokens[index + 1]))
            while index < len(tokens) and not tokens[index].endswith(";"):
                index += 1
            index += 1

    def add_layer(self, path, name, statements):
        kind = None
        for words in statements:
            if words[:1] == ["TYPE"]:
                kind = words[1]
            elif words[:1] == ["WIDTH"] and len(words) == 2:
                self.width[name] = float(words[1])
            elif words[:1] == ["PITCH"]:
                self.pitch[name] = float(words[1])
            elif words[:1] == ["SPACING"] and len(words) == 2 and name not in self.spacing:
                self.spacing[name] = float(words[1])
            elif words[:2] == ["SPACINGTABLE", "PARALLELRUNLENGTH"] and name not in self.spacing:
                # the narrowest width's value at zero parallel run
                row = words.index("WIDTH")
                self.spacing[name] = float(words[row + 2])
        self.layer_type[name] = kind
        if kind == "ROUTING":
            self.layers.append(name)
            if name not in self.width or name not in self.spacing:
                raise InputError("%s: routing layer %s without its width or spacing" % (path, name))

    def add_via(self, path, name, statements):
        shapes = []
        layer = None
        for words in statements:
            if "LAYER" in words:
                layer = words[words.index("LAYER") + 1]
            elif words[:1] == ["RECT"]:
                values = [float(word) for word in words[1:5]]
                shapes.append((layer, values))
            elif words[:1] == ["POLYGON"]:
                raise InputError("%s: via %s has a polygon" % (path, name))
        self.vias[name] = ("lef", shapes)

    def add_macro(self, path, name, statements):
        size = None
        pins = {}
        uses = {}
        pin = None
        layer = None
        in_obs = False
        for words in statements:
            if words[:1] == ["SIZE"]:
                size = (float(words[1]), float(words[3]))
            elif words[:1] == ["CLASS"] and words[1] in ("BLOCK", "PAD", "RING", "COVER"):
                self.blocks.add(name)
            elif words[:1] == ["ORIGIN"] and (float(words[1]), float(words[2])) != (0.0, 0.0):
                raise InputError("%s: macro %s has an origin off zero" % (path, name))
            elif words[:1] == ["PIN"]:
                pin = words[1]
                pins[pin] = []
                uses[pin] = "SIGNAL"
                in_obs = False
            elif words[:1] == ["USE"] and pin is not None:
                uses[pin] = words[1]
            elif words[:1] == ["OBS"]:
                in_obs = True
                pin = None
            elif words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and pin is not None and not in_obs:
                values = [float(word) for word in words[-4:]]
                pins[pin].append((layer, values))
            elif words[:1] == ["POLYGON"] and pin is not None:
                raise InputError("%s: pin %s/%s has a polygon" % (path, name, pin))
            elif words[:1] == ["END"] and words[1:] == [pin]:
                pin = None
        if size is None:
            raise InputError("%s: macro %s without its size" % (path, name))
        self.macros[name] = (size, pins, uses)


# DEF

def def_statements(handle):
    """Statements of a DEF section as word lists, up to its END."""
    words = []
    for line in handle:
        if "(" in line:
            parts = line.replace("(", " ( ").replace(")", " ) ").split()
        else:
            parts = line.split()
        if not parts:
            continue
        if not words and parts[0] == "END":
            return
        words.extend(parts)
        if words[-1] == ";":
            yield words
            words = []
    raise InputError("section without END")


def transform(orient, size, rect, x, y):
    width, height = size
    xl, yl, xh, yh = rect
    if orient == "N":
        box = (xl, yl, xh, yh)
    elif orient == "S":
        box = (width - xh, height - yh, width - xl, height - yl)
    elif orient == "FN":
        box = (width - xh, yl, width - xl, yh)
    elif orient == "FS":
        box = (xl, height - yh, xh, height - yl)
    else:
        raise InputError("orientation %s not handled" % orient)
    return (box[0] + x, box[1] + y, box[2] + x, box[3] + y)


class Layout:
    """The metal of a routed DEF, layer by layer."""

    def __init__(self, library):
        self.library = library
        self.units = None
        self.rules = {}
        self.vias = {}
        self.components = {}
        self.net_names = []
        self.net_rule = {}
        self.net_terms = {}
        self.net_kind = {}
        # per layer: list of (xl, yl, xh, yh, net, flag); flag is
        # "wire", "via", "patch", "taper", "power" or "pin"
        self.shapes = collections.defaultdict(list)
        self.wire_length = collections.Counter()
        self.taper_length = collections.Counter()
        self.pin_rects = {}
        self.block_pins = {}
        self.pieces = {}
        self.row_height = None
        self.by_macro = None

    def dbu(self, micron):
        return int(round(micron * self.units))

    def net_id(self, name):
        number = len(self.net_names)
        self.net_names.append(name)
        return number

    def read(self, path):
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "UNITS":
                    self.units = int(words[3])
                    if self.library.units and self.library.units > self.units:
                        raise InputError("DEF units %d finer than the LEF's" % self.units)
                elif key == "VIAS":
                    for statement in def_statements(handle):
                        self.add_via(statement)
                elif key == "NONDEFAULTRULES":
                    for statement in def_statements(handle):
                        self.add_rule(statement)
                elif key == "COMPONENTS":
                    for statement in def_statements(handle):
                        self.add_component(statement)
                elif key == "PINS":
                    for statement in def_statements(handle):
                        self.add_block_pin(statement)
                elif key == "SPECIALNETS":
                    for statement in def_statements(handle):
                        self.add_net(statement, special=True)
                elif key == "NETS":
                    for statement in def_statements(handle):
                        self.add_net(statement, special=False)
                elif key == "ROW":
                    if words[2] not in self.library.sites:
                        raise InputError("row %s: site %s not in the LEFs" % (words[1], words[2]))
                    self.row_height = self.dbu(self.library.sites[words[2]][1])
                elif key in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "DIEAREA",
                             "TRACKS", "GCELLGRID", "END"):
                    continue
                elif key in ("REGIONS", "BLOCKAGES", "GROUPS", "PROPERTYDEFINITIONS", "FILLS", "STYLES"):
                    for statement in def_statements(handle):
                        if key == "FILLS":
                            raise InputError("a FILLS section is not read")
                else:
                    raise InputError("DEF line not understood: %s" % line.strip()[:120])
        if self.units is None:
            raise InputError("DEF without UNITS")

    def add_via(self, words):
        name = words[1]
        fields = {}
        shapes = []
        index = 2
        while index < len(words) and words[index] != ";":
            if words[index] != "+":
                raise InputError("via %s: %s not understood" % (name, words[index]))
            key = words[index + 1]
            if key == "RECT":
                layer = words[index + 2]
                if words[index + 3] == "+":
                    raise InputError("via %s: masked rectangles not read" % name)
                values = [int(words[index + i]) for i in (4, 5, 8, 9)]
                shapes.append((layer, values))
                index += 11
                continue
            if key == "POLYGON":
                raise InputError("via %s has a polygon" % name)
            stop = index + 2
            while stop < len(words) and words[stop] not in ("+", ";"):
                stop += 1
            fields[key] = words[index + 2:stop]
            index = stop
        if "VIARULE" in fields:
            cut_w, cut_h = (int(v) for v in fields["CUTSIZE"])
            bottom, _, top = fields["LAYERS"]
            space_x, space_y = (int(v) for v in fields["CUTSPACING"])
            bx, by, tx, ty = (int(v) for v in fields["ENCLOSURE"])
            rows, cols = (int(v) for v in fields.get("ROWCOL", ["1", "1"]))
            ox, oy = (int(v) for v in fields.get("ORIGIN", ["0", "0"]))
            obx, oby, otx, oty = (int(v) for v in fields.get("OFFSET", ["0", "0", "0", "0"]))
            array_w = cols * cut_w + (cols - 1) * space_x
            array_h = rows * cut_h + (rows - 1) * space_y
            # half sizes are kept in doubled units to stay exact
            shapes.append((bottom, [ox + obx - array_w / 2 - bx, oy + oby - array_h / 2 - by,
                                    ox + obx + array_w / 2 + bx, oy + oby + array_h / 2 + by]))
            shapes.append((top, [ox + otx - array_w / 2 - tx, oy + oty - array_h / 2 - ty,
                                 ox + otx + array_w / 2 + tx, oy + oty + array_h / 2 + ty]))
        elif not shapes:
            raise InputError("via %s without geometry" % name)
        self.vias[name] = [(layer, rect) for layer, rect in shapes]

    def add_rule(self, words):
        name = words[1]
        layers = {}
        index = 2
        while index < len(words) and words[index] != ";":
            if words[index] != "+":
                raise InputError("rule %s: %s not understood" % (name, words[index]))
            key = words[index + 1]
            stop = index + 2
            while stop < len(words) and words[stop] not in ("+", ";"):
                stop += 1
            values = words[index + 2:stop]
            if key == "LAYER":
                layer = values[0]
                entry = {}
                for position in range(1, len(values) - 1, 2):
                    entry[values[position]] = int(values[position + 1])
                if "WIDTH" not in entry:
                    raise InputError("rule %s, layer %s without a width" % (name, layer))
                layers[layer] = entry
            elif key not in ("HARDSPACING", "VIA", "VIARULE", "MINCUTS", "PROPERTY"):
                raise InputError("rule %s: + %s not understood" % (name, key))
            index = stop
        self.rules[name] = layers

    def add_component(self, words):
        name, macro = words[1], words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        if place is None:
            return
        self.components[name] = (macro, place)

    def add_block_pin(self, words):
        net = None
        ports = []
        current = {"shapes": [], "place": None}
        index = 2
        while index < len(words):
            word = words[index]
            if word == "+" and words[index + 1] == "NET":
                net = words[index + 2]
            elif word == "+" and words[index + 1] == "PORT":
                if current["shapes"] or current["place"]:
                    ports.append(current)
                current = {"shapes": [], "place": None}
            elif word == "+" and words[index + 1] == "LAYER":
                layer = words[index + 2]
                at = index + 3
                while words[at] != "(":
                    at += 2 if words[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH") else 1
                values = [int(words[at + 1]), int(words[at + 2]), int(words[at + 5]), int(words[at + 6])]
                current["shapes"].append((layer, values))
                index = at + 8
                continue
            elif word == "+" and words[index + 1] == "POLYGON":
                raise InputError("pin %s has a polygon" % words[1])
            elif word == "+" and words[index + 1] in ("PLACED", "FIXED", "COVER"):
                current["place"] = (int(words[index + 3]), int(words[index + 4]), words[index + 6])
            index += 1
        ports.append(current)
        rects = []
        for port in ports:
            if not port["shapes"]:
                continue
            if port["place"] is None:
                raise InputError("pin %s not placed" % words[1])
            x, y, orient = port["place"]
            if orient != "N":
                raise InputError("pin %s: orientation %s not handled" % (words[1], orient))
            for layer, (xl, yl, xh, yh) in port["shapes"]:
                rects.append((layer, (xl + x, yl + y, xh + x, yh + y)))
        self.block_pins[words[1]] = (net, rects)

    def add_net(self, words, special):
        name = words[1]
        net = self.net_id(name)
        terms = []
        index = 2
        while index < len(words) and words[index] == "(":
            close = words.index(")", index)
            terms.append(tuple(words[index + 1:close][:2]))
            index = close + 1
        self.net_terms[net] = terms
        rule = None
        kind = "SIGNAL"
        routing = []
        while index < len(words) and words[index] != ";":
            if words[index] != "+":
                raise InputError("net %s: %s not understood" % (name, words[index]))
            key = words[index + 1]
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                stop = index + 2
                while stop < len(words) and not (words[stop] == "+" and words[stop + 1] in
                                                 ("ROUTED", "FIXED", "COVER", "NOSHIELD", "USE",
                                                  "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PROPERTY",
                                                  "ORIGINAL", "PATTERN", "FIXEDBUMP", "FREQUENCY",
                                                  "VOLTAGE", "SHIELDNET", "ESTCAP", "SUBNET",
                                                  "VPIN", "XTALK")) and words[stop] != ";":
                    stop += 1
                routing.append(words[index + 2:stop])
                index = stop
                continue
            if key == "USE":
                kind = words[index + 2]
            elif key == "NONDEFAULTRULE":
                rule = words[index + 2]
            elif key in ("SUBNET", "VPIN", "POLYGON", "RECT", "VIA"):
                raise InputError("net %s: + %s not read" % (name, key))
            elif key not in ("SOURCE", "WEIGHT", "PROPERTY", "ORIGINAL", "PATTERN", "FIXEDBUMP",
                             "FREQUENCY", "VOLTAGE", "SHIELDNET", "ESTCAP", "XTALK"):
                raise InputError("net %s: + %s not understood" % (name, key))
            index += 3
            while index < len(words) and words[index] not in ("+", ";"):
                index += 1
        if rule is not None and rule not in self.rules:
            raise InputError("net %s: unknown rule %s" % (name, rule))
        self.net_kind[net] = "power" if special or kind in ("POWER", "GROUND") else kind
        if rule is not None:
            self.net_rule[net] = rule
        for statement in routing:
            self.add_routing(net, name, rule, statement, special)

    def add_routing(self, net, name, rule, words, special):
        # split into pieces at NEW
        pieces = []
        current = []
        for word in words:
            if word == "NEW":
                pieces.append(current)
                current = []
            else:
                current.append(word)
        pieces.append(current)
        for piece in pieces:
            if not piece:
                raise InputError("net %s: empty routing piece" % name)
            self.add_piece(net, name, rule, piece, special)

    def add_piece(self, net, name, rule, words, special):
        layer = words[0]
        if layer not in self.library.layer_type:
            raise InputError("net %s: unknown layer %s" % (name, layer))
        index = 1
        tapered = False
        width_rule = rule
        if special:
            width = int(words[1])
            index = 2
            while index < len(words) and words[index] == "+":
                if words[index + 1] not in ("SHAPE", "STYLE", "MASK"):
                    raise InputError("net %s: + %s not understood" % (name, words[index + 1]))
                index += 3
        else:
            if words[index] == "TAPER":
                tapered = True
                width_rule = None
                index += 1
            elif words[index] == "TAPERRULE":
                width_rule = words[index + 1]
                tapered = True
                index += 2
            if words[index] in ("STYLE", "MASK"):
                raise InputError("net %s: %s not read" % (name, words[index]))
            width = self.rule_width(width_rule, layer, name)
        if special:
            flag = "power"
        elif rule is None:
            flag = "signal"
        else:
            flag = "taper" if tapered else "wire"
        shapes = self.shapes
        last = None
        taper_rects = [] if flag == "taper" else None
        after_via = False
        while index < len(words):
            word = words[index]
            if word == "(":
                close = index + 3 if words[index + 3] == ")" else index + 4
                x = last[0] if words[index + 1] == "*" else int(words[index + 1])
                y = last[1] if words[index + 2] == "*" else int(words[index + 2])
                ext = int(words[index + 3]) if close == index + 4 else None
                if close != index + 3 and words[close] != ")":
                    raise InputError("net %s: point not understood" % name)
                point = (x, y, ext)
                if after_via:
                    raise InputError("net %s: path through a via or patch not read" % name)
                if last is not None and words[index - 1] == ")":
                    self.add_segment(net, layer, last, point, width, flag, special, rule, taper_rects)
                last = point
                index = close + 1
            elif word == "RECT":
                values = [int(words[index + i]) for i in (2, 3, 4, 5)]
                rect = (last[0] + values[0], last[1] + values[1], last[0] + values[2], last[1] + values[3])
                patch = "power" if special else ("signal" if rule is None else ("taper" if tapered else "patch"))
                shapes[layer].append(rect + (net, patch))
                if taper_rects is not None:
                    taper_rects.append((layer, len(shapes[layer]) - 1))
                index += 7
                after_via = True
            elif word == "MASK":
                raise InputError("net %s: MASK not read" % name)
            elif word == "VIRTUAL":
                raise InputError("net %s: VIRTUAL not read" % name)
            else:
                via = word
                after_via = True
                index += 1
                if index < len(words) and words[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    if words[index] != "N":
                        raise InputError("net %s: via %s turned %s" % (name, via, words[index]))
                    index += 1
                repeat = (1, 1, 0, 0)
                if index < len(words) and words[index] == "DO":
                    repeat = (int(words[index + 1]), int(words[index + 3]),
                              int(words[index + 5]), int(words[index + 6]))
                    index += 7
                via_flag = "power" if special else ("signal" if rule is None else ("taper" if tapered else "via"))
                for layer_name, rect in self.via_shapes(via, name):
                    for column in range(repeat[0]):
                        for row in range(repeat[1]):
                            cx = last[0] + column * repeat[2]
                            cy = last[1] + row * repeat[3]
                            box = (int(math.floor(cx + rect[0])), int(math.floor(cy + rect[1])),
                                   int(math.ceil(cx + rect[2])), int(math.ceil(cy + rect[3])))
                            shapes[layer_name].append(box + (net, via_flag))
                            if taper_rects is not None:
                                taper_rects.append((layer_name, len(shapes[layer_name]) - 1))
        if taper_rects:
            self.pieces.setdefault(net, []).append((layer, tuple(words), taper_rects))

    def via_shapes(self, via, name):
        if via in self.vias:
            return [(layer, rect) for layer, rect in self.vias[via]
                    if self.library.layer_type.get(layer) == "ROUTING"]
        if via in self.library.vias:
            _, shapes = self.library.vias[via]
            return [(layer, [v * self.units for v in rect]) for layer, rect in shapes
                    if self.library.layer_type.get(layer) == "ROUTING"]
        raise InputError("net %s: unknown via %s" % (name, via))

    def rule_width(self, rule, layer, name):
        if rule is not None:
            entry = self.rules[rule].get(layer)
            if entry is None:
                raise InputError("net %s: rule %s has no layer %s" % (name, rule, layer))
            return entry["WIDTH"]
        return self.dbu(self.library.width[layer])

    def add_segment(self, net, layer, start, end, width, flag, special, rule, taper_rects):
        half = width / 2
        x1, y1, e1 = start
        x2, y2, e2 = end
        if special:
            e1 = 0 if e1 is None else e1
            e2 = 0 if e2 is None else e2
        else:
            e1 = half if e1 is None else e1
            e2 = half if e2 is None else e2
        if x1 == x2:
            low, high = (y1, e1), (y2, e2)
            if y1 > y2:
                low, high = high, low
            rect = (x1 - half, low[0] - low[1], x1 + half, high[0] + high[1])
            length = high[0] - low[0]
        elif y1 == y2:
            low, high = (x1, e1), (x2, e2)
            if x1 > x2:
                low, high = high, low
            rect = (low[0] - low[1], y1 - half, high[0] + high[1], y1 + half)
            length = high[0] - low[0]
        else:
            raise InputError("net %d: diagonal segment on %s" % (net, layer))
        rect = (int(math.floor(rect[0])), int(math.floor(rect[1])), int(math.ceil(rect[2])), int(math.ceil(rect[3])))
        self.shapes[layer].append(rect + (net, flag))
        if rule is not None:
            if flag == "taper":
                self.taper_length[(rule, layer)] += length
                taper_rects.append((layer, len(self.shapes[layer]) - 1))
            else:
                self.wire_length[(rule, layer)] += length

    def macro_pins(self):
        if self.by_macro is None:
            self.by_macro = {}
            for macro, (size, macro_pins, uses) in self.library.macros.items():
                layers = collections.defaultdict(list)
                for pin, rects in macro_pins.items():
                    kind = "power" if uses[pin] in ("POWER", "GROUND") else "pin"
                    for layer, rect in rects:
                        layers[layer].append((pin, kind, [self.dbu(v) for v in rect]))
                self.by_macro[macro] = ((self.dbu(size[0]), self.dbu(size[1])), layers)
        return self.by_macro

    def placed(self, component):
        macro, (x, y, orient) = self.components[component]
        by_macro = self.macro_pins()
        if macro not in by_macro:
            raise InputError("component %s: macro %s not in the LEFs" % (component, macro))
        if orient not in ("N", "S", "FN", "FS"):
            raise InputError("component %s: orientation %s not handled" % (component, orient))
        size, layers = by_macro[macro]
        return macro, size, layers, (x, y, x + size[0], y + size[1])

    def own_pins(self):
        """Pin shapes of every rule net, and the access regions of its pins:
        the shapes of each pin, of a cell, a block or the design, grown by one
        row. The router tapers a rule net within that reach of its pins (on
        release 1.4's tile all but 10 of 31,048 tapered shapes lay within
        264 nm of their pin, and vias up to 229 nm outside the cell's box)."""
        own = collections.defaultdict(list)
        regions = collections.defaultdict(list)
        if self.row_height is None:
            raise InputError("DEF without rows")
        grow = self.row_height
        for net in self.net_rule:
            for component, pin in self.net_terms[net]:
                if component == "PIN":
                    if pin not in self.block_pins:
                        raise InputError("net %s: pin %s not in PINS" % (self.net_names[net], pin))
                    for layer, rect in self.block_pins[pin][1]:
                        own[net].append((layer, tuple(rect)))
                        regions[net].append((rect[0] - grow, rect[1] - grow, rect[2] + grow, rect[3] + grow))
                    continue
                if component not in self.components:
                    raise InputError("net %s: component %s not placed" % (self.net_names[net], component))
                macro, size, layers, box = self.placed(component)
                x, y, orient = self.components[component][1]
                for layer, entries in layers.items():
                    for name, kind, rect in entries:
                        if name != pin:
                            continue
                        shape = transform(orient, size, rect, x, y)
                        own[net].append((layer, shape))
                        regions[net].append((shape[0] - grow, shape[1] - grow, shape[2] + grow, shape[3] + grow))
        self.classify_tapers(regions)
        return own

    def other_pins(self, wanted):
        """Pin shapes of the cells, blocks and design where WANTED says that
        rule metal is near, by layer."""
        net_of_term = {}
        for net, terms in self.net_terms.items():
            for term in terms:
                net_of_term[term] = net
        pins = collections.defaultdict(list)
        for component, (macro, (x, y, orient)) in self.components.items():
            macro, size, layers, box = self.placed(component)
            for layer, entries in layers.items():
                if not wanted(layer, box):
                    continue
                for pin, kind, rect in entries:
                    net = net_of_term.get((component, pin), -1)
                    pins[layer].append(transform(orient, size, rect, x, y) + (net, kind, component + "/" + pin))
        for pin, (net_name, rects) in self.block_pins.items():
            net = net_of_term.get(("PIN", pin), -1)
            kind = "power" if net >= 0 and self.net_kind.get(net) == "power" else "pin"
            for layer, rect in rects:
                pins[layer].append(tuple(rect) + (net, kind, "PIN " + pin))
        return pins

    def classify_tapers(self, regions):
        """A tapered shape that lies wholly within the access region of one
        of its net's pins keeps the flag taper and is not judged; any other,
        a stretch that runs on beyond the region too, is judged against the
        rule as outside."""
        self.taper_inside = collections.Counter()
        self.taper_outside = collections.Counter()
        self.piece_place = {}
        for net, pieces in self.pieces.items():
            rule = self.net_rule[net]
            boxes = regions.get(net, [])
            for number, (layer, words, members) in enumerate(pieces):
                inside = True
                for shape_layer, position in members:
                    shape = self.shapes[shape_layer][position]
                    if any(box[0] <= shape[0] and box[1] <= shape[1] and shape[2] <= box[2] and shape[3] <= box[3]
                           for box in boxes):
                        self.taper_inside[rule] += 1
                    else:
                        self.shapes[shape_layer][position] = shape[:5] + ("outside",)
                        self.taper_outside[rule] += 1
                        inside = False
                self.piece_place[(net, number)] = "inside" if inside else "outside"


def gap(a, b):
    dx = max(0, a[0] - b[2], b[0] - a[2])
    dy = max(0, a[1] - b[3], b[1] - a[3])
    return dx, dy


def check(level, layout, library, report_lines, violation_limit):
    units = layout.units
    failures = 0
    routing = list(library.layers)

    # required spacing of each rule on each layer
    rule_spacing = {}
    for rule, layers in layout.rules.items():
        for layer, entry in layers.items():
            if "SPACING" in entry:
                rule_spacing[(rule, layer)] = entry["SPACING"]

    layout.own_pins()

    # rule shapes into bins
    index = {}
    for layer in routing:
        grid = collections.defaultdict(list)
        for number, shape in enumerate(layout.shapes.get(layer, ())):
            if shape[5] not in JUDGED:
                continue
            rule = layout.net_rule[shape[4]]
            spacing = rule_spacing.get((rule, layer))
            if spacing is None:
                raise InputError("rule %s has no spacing on %s, where net %s has metal"
                                 % (rule, layer, layout.net_names[shape[4]]))
            for bx in range((shape[0] - spacing) // BIN, (shape[2] + spacing) // BIN + 1):
                for by in range((shape[1] - spacing) // BIN, (shape[3] + spacing) // BIN + 1):
                    grid[(bx, by)].append(number)
        if grid:
            index[layer] = grid

    def wanted(layer, box):
        grid = index.get(layer)
        if grid is None:
            return False
        for bx in range(box[0] // BIN, box[2] // BIN + 1):
            for by in range(box[1] // BIN, box[3] // BIN + 1):
                if (bx, by) in grid:
                    return True
        return False

    pins = layout.other_pins(wanted)

    # every other shape against the rule shapes near it
    found = {}
    near_power = collections.Counter()
    power_examples = []
    for layer, grid in index.items():
        layer_shapes = layout.shapes[layer]
        candidates = [(shape, None) for shape in layer_shapes] + [(shape[:6], shape[6]) for shape in pins.get(layer, ())]
        for shape, label in candidates:
            cells = set()
            for bx in range(shape[0] // BIN, shape[2] // BIN + 1):
                for by in range(shape[1] // BIN, shape[3] // BIN + 1):
                    cells.update(grid.get((bx, by), ()))
            for number in cells:
                target = layer_shapes[number]
                if target[4] == shape[4] or target is shape:
                    continue
                rule = layout.net_rule[target[4]]
                spacing = rule_spacing[(rule, layer)]
                dx, dy = gap(target, shape)
                if dx * dx + dy * dy >= spacing * spacing:
                    continue
                if shape[5] == "power":
                    near_power[(rule, layer)] += 1
                    if len(power_examples) < 20:
                        power_examples.append((target, shape, label, layer, dx, dy, spacing))
                    continue
                if shape[5] in JUDGED and shape[4] < target[4]:
                    key = (id(shape), id(target))
                else:
                    key = (id(target), id(shape))
                if key in found:
                    continue
                found[key] = (target, shape, label, layer, dx, dy, spacing)

    # report
    def um(value):
        return value / units

    nets_by_rule = collections.Counter(layout.net_rule.values())
    unrouted = collections.Counter()
    routed_nets = {shape[4] for layer in routing for shape in layout.shapes.get(layer, ())
                   if shape[5] in ("wire", "via", "patch", "taper")}
    for net, rule in layout.net_rule.items():
        if net not in routed_nets:
            unrouted[rule] += 1

    report_lines.append("")
    report_lines.append("Rules (spacing and width in um, LEF values in brackets)")
    report_lines.append("")
    header = "%-12s %5s %10s %11s  %s" % ("rule", "nets", "wire_um", "tapered_um", "spacing/width by layer")
    report_lines.append(header)
    for rule in sorted(layout.rules):
        cells = []
        for layer in routing:
            entry = layout.rules[rule].get(layer)
            if entry is None:
                continue
            cells.append("%s %.3f/%.3f [%.3f/%.3f]" % (layer, um(entry.get("SPACING", 0)), um(entry["WIDTH"]),
                                                       library.spacing[layer], library.width[layer]))
        wire = sum(length for (name, _), length in layout.wire_length.items() if name == rule)
        tapered = sum(length for (name, _), length in layout.taper_length.items() if name == rule)
        report_lines.append("%-12s %5d %10.1f %11.1f  %s" % (rule, nets_by_rule[rule], um(wire), um(tapered),
                                                             ", ".join(cells[:3]) + ", ..."))
    report_lines.append("")
    report_lines.append("Wire under each rule by layer (um, tapered in brackets)")
    report_lines.append("")
    used_layers = [layer for layer in routing
                   if any(key[1] == layer for key in list(layout.wire_length) + list(layout.taper_length))]
    report_lines.append("%-12s " % "rule" + " ".join("%14s" % layer for layer in used_layers))
    for rule in sorted(layout.rules):
        if not nets_by_rule[rule]:
            continue
        report_lines.append("%-12s " % rule + " ".join(
            "%14s" % ("%.1f [%.1f]" % (um(layout.wire_length[(rule, layer)]), um(layout.taper_length[(rule, layer)])))
            for layer in used_layers))

    # violations
    by_rule = collections.defaultdict(list)
    for target, shape, label, layer, dx, dy, spacing in found.values():
        by_rule[layout.net_rule[target[4]]].append((target, shape, label, layer, dx, dy, spacing))
    report_lines.append("")
    report_lines.append("Violations (rule, net, layer, its shape, location of the gap in um, spacing found / rule, neighbour)")
    report_lines.append("")
    total = 0
    for rule in sorted(by_rule):
        rows = sorted(by_rule[rule], key=lambda row: (layout.net_names[row[0][4]], row[3], row[0][:4]))
        for target, shape, label, layer, dx, dy, spacing in rows:
            total += 1
            if total > violation_limit:
                continue
            x = (max(target[0], shape[0]) + min(target[2], shape[2])) / 2
            y = (max(target[1], shape[1]) + min(target[3], shape[3])) / 2
            kind = "side" if dx == 0 or dy == 0 else "corner"
            if shape[4] < 0:
                neighbour = "%s (unconnected pin)" % label
            else:
                neighbour = layout.net_names[shape[4]]
                if label:
                    neighbour += " (pin %s)" % label
                elif shape[5] == "taper":
                    neighbour += " (tapered)"
            report_lines.append("  %s %s %s %s (%.3f, %.3f) %.3f / %.3f %s %s" % (
                rule, layout.net_names[target[4]], layer, SHAPE_NAMES[target[5]], um(x), um(y),
                um(math.hypot(dx, dy)), um(spacing), kind, neighbour))
    if total > violation_limit:
        report_lines.append("  ... %d more" % (total - violation_limit))
    if not total:
        report_lines.append("  none")

    report_lines.append("")
    report_lines.append("Not judged")
    report_lines.append("")
    report_lines.append("  tapered shapes in the access region of their net's pins: %s"
                        % (", ".join("%s %d" % (rule, count) for rule, count in sorted(layout.taper_inside.items()))
                           or "none"))
    report_lines.append("  (tapered shapes outside it, judged above: %s)"
                        % (", ".join("%s %d" % (rule, count) for rule, count in sorted(layout.taper_outside.items()))
                           or "none"))
    report_lines.append("  rule metal closer than the rule to power or ground: %s"
                        % (", ".join("%s %s %d" % (rule, layer, count)
                                     for (rule, layer), count in sorted(near_power.items())) or "none"))
    for target, shape, label, layer, dx, dy, spacing in power_examples[:5]:
        report_lines.append("    e.g. %s %s (%.3f, %.3f) %.3f / %.3f to %s" % (
            layout.net_names[target[4]], layer, um(target[0]), um(target[1]),
            um(math.hypot(dx, dy)), um(spacing), label or layout.net_names[shape[4]]))
    report_lines.append("  rule nets without routing: %s"
                        % (", ".join("%s %d" % (rule, count) for rule, count in sorted(unrouted.items())) or "none"))

    # verdicts
    results = []
    for rule in sorted(layout.rules):
        rows = by_rule.get(rule, ())
        count = len(rows)
        tapered = sum(1 for row in rows if row[0][5] == "outside")
        breaking = len({row[0][4] for row in rows})
        wire = sum(length for (name, _), length in layout.wire_length.items() if name == rule)
        verdict = "FAIL" if count else "PASS"
        results.append("%s %s spacing %s: %d violations (%d of tapered metal outside a pin's region) on %d of %d nets, "
                       "%.1f um of wire" % (verdict, level, rule, count, tapered, breaking, nets_by_rule[rule], um(wire)))
        failures += bool(count)
    for rule in sorted(layout.rules):
        widened = [layer for layer, entry in layout.rules[rule].items()
                   if layer in library.width and entry["WIDTH"] > layout.dbu(library.width[layer])]
        narrow = [layer for layer, entry in layout.rules[rule].items()
                  if layer in library.width and entry["WIDTH"] < layout.dbu(library.width[layer])]
        thin = 0
        for layer in widened:
            need = layout.rules[rule][layer]["WIDTH"]
            for shape in layout.shapes.get(layer, ()):
                if shape[5] == "wire" and layout.net_rule[shape[4]] == rule:
                    if min(shape[2] - shape[0], shape[3] - shape[1]) < need:
                        thin += 1
        if narrow or thin:
            results.append("FAIL %s width %s: %s" % (level, rule, "narrower than the LEF on " + " ".join(narrow)
                                                       if narrow else "%d wires under the rule width" % thin))
            failures += 1
        elif widened:
            results.append("PASS %s width %s: every wire at the rule width on %s" % (level, rule, " ".join(widened)))
        else:
            results.append("PASS %s width %s: the rule keeps the LEF width on every layer" % (level, rule))
    return failures, results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--report", required=True)
    parser.add_argument("--exempt", help="list of the tapered pieces")
    parser.add_argument("--limit", type=int, default=1000000)
    args = parser.parse_args()

    start = time.time()
    lines = ["Rule spacing: %s, %s" % (args.level, args.def_file)]
    try:
        library = Library()
        library.read(args.tech_lef)
        for path in args.lef:
            library.read(path)
        layout = Layout(library)
        layout.read(args.def_file)
        failures, results = check(args.level, layout, library, lines, args.limit)
        results.insert(0, "PASS %s inputs: %d nets, %d under a rule, %d routing layers"
                       % (args.level, len(layout.net_names), len(layout.net_rule), len(library.layers)))
    except (InputError, OSError, ValueError, IndexError, KeyError) as error:
        failures = 1
        results = ["FAIL %s inputs: %s: %s" % (args.level, type(error).__name__, error)]
        if not isinstance(error, (InputError, OSError)):
            traceback.print_exc()
        layout = None
    lines.append("")
    lines.extend(results)
    lines.append("run time %.1f s" % (time.time() - start))
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if args.exempt and layout is not None:
        with open(args.exempt, "w") as handle:
            handle.write("# tapered pieces of %s: net, rule, inside or outside its pins' regions, routing statement\n"
                         % args.level)
            for net in sorted(layout.pieces, key=lambda n: layout.net_names[n]):
                for number, (layer, words, members) in enumerate(layout.pieces[net]):
                    handle.write("%s %s %s %s\n" % (layout.net_names[net], layout.net_rule[net],
                                                     layout.piece_place.get((net, number), "unread"), " ".join(words)))
    for line in results:
        print(line)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
