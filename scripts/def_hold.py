#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING_STATUS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
# net options that a special net can carry as they are
SPECIAL_OPTIONS = {"USE", "SOURCE", "WEIGHT", "PROPERTY", "ORIGINAL", "PATTERN", "ESTCAP"}


class DefError(Exception):
    pass


# TECHNOLOGY

class Tech:
    def __init__(self):
        self.layers = []               # routing and cut layers, bottom up
        self.kind = {}
        self.width = {}                # microns
        self.spacing = {}
        self.extension = {}
        self.area = {}                 # square microns
        self.vias = {}                 # name -> {layer: [rects in microns]}

    def index(self, layer):
        if layer not in self.kind:
            raise DefError(f"layer {layer} is not a routing or cut layer of the LEF")
        return self.layers.index(layer)


def read_lef(paths):
    tech = Tech()
    for path in paths:
        with open(path) as handle:
            text = re.sub(r'"[^"]*"', " ", handle.read())
        block = None
        for line in text.splitlines():
            tokens = line.split("#", 1)[0].replace(";", " ; ").split()
            if not tokens:
                continue
            if block is None:
                if tokens[0] in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(tokens) > 1:
                    block = (tokens[0], tokens[1])
                    shapes = defaultdict(list)
                    shape_layer = None
                elif tokens[0] in ("UNITS", "PROPERTYDEFINITIONS"):
                    block = (tokens[0], tokens[0])
                continue
            kind, name = block
            if tokens == ["END", name]:
                if kind == "VIA":
                    tech.vias[name] = dict(shapes)
                block = None
            elif kind == "LAYER":
                value = tokens[1] if len(tokens) > 1 else ""
                number = re.fullmatch(r"[0-9.]+", value) is not None
                if tokens[0] == "TYPE" and value in ("ROUTING", "CUT") and name not in tech.kind:
                    tech.layers.append(name)
                    tech.kind[name] = value
                elif tokens[0] == "WIDTH" and number and name not in tech.width:
                    tech.width[name] = float(value)
                elif tokens[0] == "SPACING" and number and name not in tech.spacing:
                    tech.spacing[name] = float(value)
                elif tokens[0] == "WIREEXTENSION" and number:
                    tech.extension[name] = float(value)
                elif tokens[0] == "AREA" and number and name not in tech.area:
                    tech.area[name] = float(value)
            elif kind == "VIA":
                if tokens[0] == "LAYER":
                    shape_layer = tokens[1]
                elif tokens[0] == "RECT":
                    shapes[shape_layer].append([float(value) for value in tokens[1:5]])
                elif tokens[0] in ("POLYGON", "VIARULE"):
                    raise DefError(f"{path}: via {name} has {tokens[0]}, which is not taken")
    if not tech.layers:
        raise DefError("no routing layers in " + " ".join(paths))
    return tech


# DEF TEXT

SECTIONS = ("VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "GROUPS")


class DefFile:
    def __init__(self, path):
        self.path = path
        with open(path, newline="") as handle:
            self.lines = handle.readlines()
        self.sections = {}
        self.units = None
        self.design = None
        for number, line in enumerate(self.lines):
            head = line.split(None, 2)
            if not head:
                continue
            if head[0] in SECTIONS and len(head) > 1 and head[1].isdigit():
                self.sections[head[0]] = [number, None, int(head[1])]
            elif head[0] == "END" and len(head) > 1 and head[1] in self.sections and head[1] in SECTIONS:
                self.sections[head[1]][1] = number
            elif head[0] == "UNITS":
                self.units = int(line.split()[3])
            elif head[0] == "DESIGN" and self.design is None:
                self.design = line.split()[1]
        for name, (start, end, count) in self.sections.items():
            if end is None:
                raise DefError(f"{path}: section {name} has no END")
        if self.units is None:
            raise DefError(f"{path}: no UNITS line")

    def statements(self, section):
        """(first line, last line, tokens) of each statement in a section."""
        if section not in self.sections:
            return []
        start, end, count = self.sections[section]
        found = []
        number = start + 1
        while number < end:
            tokens = self.lines[number].split()
            if not tokens:
                number += 1
                continue
            if tokens[0] != "-":
                raise DefError(f"{self.path}:{number + 1}: expected a statement in {section}")
            first = number
            collected = []
            while True:
                if number >= end:
                    raise DefError(f"{self.path}:{first + 1}: statement in {section} runs past END")
                tokens = self.lines[number].split()
                if ";" in tokens[:-1]:
                    raise DefError(f"{self.path}:{number + 1}: more than one statement on a line")
                collected.extend(tokens)
                number += 1
                if tokens and tokens[-1] == ";":
                    break
            found.append((first, number - 1, collected))
        if len(found) != count:
            raise DefError(f"{self.path}: {section} declares {count} statements and holds {len(found)}")
        return found


# NETS

class Net:
    def __init__(self, tokens):
        self.name = tokens[1]
        self.connections = []
        self.options = []              # (keyword, tokens) other than wiring
        self.wiring = []               # (status, tokens) of each wiring statement
        position = 2
        while tokens[position] == "(":
            close = tokens.index(")", position)
            self.connections.append(tuple(tokens[position + 1 : close]))
            position = close + 1
        if tokens[position] == "MUSTJOIN":
            raise DefError(f"net {self.name}: MUSTJOIN is not taken")
        while tokens[position] != ";":
            if tokens[position] != "+":
                raise DefError(f"net {self.name}: unexpected {tokens[position]}")
            keyword = tokens[position + 1]
            following = position + 2
            while tokens[following] not in ("+", ";"):
                following += 1
            if keyword in WIRING_STATUS:
                self.wiring.append((keyword, tokens[position + 2 : following]))
            else:
                self.options.append((keyword, tokens[position + 2 : following]))
            position = following

    def option(self, keyword):
        for name, values in self.options:
            if name == keyword:
                return values
        return None


def read_rules(def_file):
    rules = {}
    for first, last, tokens in def_file.statements("NONDEFAULTRULES"):
        name = tokens[1]
        layers = {}
        position = 2
        while tokens[position] != ";":
            if tokens[position : position + 2] == ["+", "LAYER"]:
                layer = tokens[position + 2]
                entry = {}
                position += 3
                while tokens[position] not in ("+", ";"):
                    entry[tokens[position]] = int(tokens[position + 1])
                    position += 2
                layers[layer] = entry
            elif tokens[position] == "+":
                position += 1
                while tokens[position] not in ("+", ";"):
                    position += 1
            else:
                raise DefError(f"rule {name}: unexpected {tokens[position]}")
        rules[name] = layers
    return rules


def read_def_vias(def_file, tech):
    """Metal and cut rectangles of each via of the VIAS section, in DEF units."""
    vias = {}
    for first, last, tokens in def_file.statements("VIAS"):
        name = tokens[1]
        fields = defaultdict(list)
        position = 2
        while tokens[position] != ";":
            if tokens[position] != "+":
                raise DefError(f"via {name}: unexpected {tokens[position]}")
            keyword = tokens[position + 1]
            following = position + 2
            while tokens[following] not in ("+", ";"):
                following += 1
            fields[keyword].append(tokens[position + 2 : following])
            position = following
        shapes = defaultdict(list)
        for values in fields.get("RECT", []):
            numbers = [int(value) for value in values[1:] if value not in "()"]
            shapes[values[0]].append(numbers)
        if "POLYGON" in fields:
            raise DefError(f"via {name}: POLYGON vias are not taken")
        if "VIARULE" in fields:
            shapes = generated_via(name, fields)
        vias[name] = {"text": tokens, "shapes": dict(shapes)}
    return vias


def generated_via(name, fields):
    def numbers(keyword, count, default=None):
        if keyword not in fields:
            if default is None:
                raise DefError(f"via {name}: no {keyword}")
            return default
        values = [int(value) for value in fields[keyword][0]]
        if len(values) != count:
            raise DefError(f"via {name}: {keyword} wants {count} values")
        return values

    bottom, cut, top = fields["LAYERS"][0]
    cut_x, cut_y = numbers("CUTSIZE", 2)
    space_x, space_y = numbers("CUTSPACING", 2)
    bottom_x, bottom_y, top_x, top_y = numbers("ENCLOSURE", 4)
    rows, columns = numbers("ROWCOL", 2, [1, 1])
    origin_x, origin_y = numbers("ORIGIN", 2, [0, 0])
    offsets = numbers("OFFSET", 4, [0, 0, 0, 0])
    if "PATTERN" in fields:
        raise DefError(f"via {name}: cut PATTERN is not taken")
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    shapes = {}
    for layer, enclosure_x, enclosure_y, offset_x, offset_y in (
            (bottom, bottom_x, bottom_y, offsets[0], offsets[1]), (top, top_x, top_y, offsets[2], offsets[3])):
        shapes[layer] = [[origin_x + offset_x - half_x - enclosure_x, origin_y + offset_y - half_y - enclosure_y,
                          origin_x + offset_x + half_x + enclosure_x, origin_y + offset_y + half_y + enclosure_y]]
    shapes[cut] = [[origin_x - half_x, origin_y - half_y, origin_x + half_x, origin_y + half_y]]
    return shapes


class Context:
    """Layers, widths and vias of one DEF against the LEF."""

    def __init__(self, def_file, tech):
        self.tech = tech
        self.units = def_file.units
        self.rules = read_rules(def_file)
        self.def_vias = read_def_vias(def_file, tech)

    def microns(self, value):
        result = round(value * self.units)
        if abs(result - value * self.units) > 1e-6:
            raise DefError(f"{value} um is off the DEF grid")
        return result

    def default_width(self, layer):
        if self.tech.kind.get(layer) != "ROUTING":
            raise DefError(f"{layer} is not a routing layer")
        return self.microns(self.tech.width[layer])

    def via_layers(self, name):
        shapes = self.via_shapes(name)
        return sorted((layer for layer in shapes if layer in self.tech.kind), key=self.tech.index)

    def via_shapes(self, name):
        if name in self.def_vias:
            return self.def_vias[name]["shapes"]
        if name in self.tech.vias:
            return {layer: [[self.microns(value) for value in rect] for rect in rects]
                    for layer, rects in self.tech.vias[name].items()}
        raise DefError(f"via {name} is in neither the VIAS section nor the LEF")


# WIRING
# A piece is ("wire", layer, width, (x1, y1, x2, y2), mask, taper) with the
# extensions already in the end points, so that it reads as special wiring
# with flush ends, or ("via", layer, name, (x, y), mask, taper).

def point(tokens, position, previous):
    if tokens[position] != "(":
        raise DefError(f"expected a point at {' '.join(tokens[position:position + 4])}")
    close = tokens.index(")", position)
    values = tokens[position + 1 : close]
    if len(values) not in (2, 3):
        raise DefError(f"bad point ( {' '.join(values)} )")
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    extension = int(values[2]) if len(values) == 3 else None
    return (x, y), extension, close + 1


def segment(layer, width, start, start_extension, end, end_extension, where):
    if width % 2:
        raise DefError(f"{where}: odd width {width} on {layer} has no centre line on the grid")
    (x1, y1), (x2, y2) = start, end
    if x1 != x2 and y1 != y2:
        raise DefError(f"{where}: diagonal segment on {layer}")
    if (x1, y1) == (x2, y2):
        if start_extension != width // 2 or end_extension != width // 2:
            raise DefError(f"{where}: zero-length segment on {layer} with extension other than half the width")
        return (x1 - width // 2, y1, x1 + width // 2, y1)
    if y1 == y2:
        if x1 > x2:
            (x1, start_extension), (x2, end_extension) = (x2, end_extension), (x1, start_extension)
        return (x1 - start_extension, y1, x2 + end_extension, y2)
    if y1 > y2:
        (y1, start_extension), (y2, end_extension) = (y2, end_extension), (y1, start_extension)
    return (x1, y1 - start_extension, x2, y2 + end_extension)


def rectangle_piece(layer, box, mask, taper, where, inner=False):
    # A flush special segment needs an even width for its centre line. The
    # even side is taken as the width, even where it is the longer one,
    # because patches such as 24 by 13 are common.
    x1, y1, x2, y2 = box
    across_x, across_y = x2 - x1, y2 - y1
    if across_x <= 0 or across_y <= 0:
        raise DefError(f"{where}: empty RECT on {layer}")
    if across_x % 2 and across_y % 2:
        if not inner:
            raise DefError(f"{where}: RECT of odd width and height on {layer}")
        # New wiring is only measured, never written as special wiring, so
        # such a patch may lose its last unit to the grid.
        x2, across_x = x2 - 1, across_x - 1
    horizontal = across_y % 2 == 0 and (across_x % 2 == 1 or across_x >= across_y)
    if horizontal:
        return ("wire", layer, across_y, (x1, (y1 + y2) // 2, x2, (y1 + y2) // 2), mask, taper)
    return ("wire", layer, across_x, ((x1 + x2) // 2, y1, (x1 + x2) // 2, y2), mask, taper)


def regular_pieces(net, context, counts, inner=False, sources=None):
    """Pieces of a net's regular wiring. With a list as sources, the text of
    each piece as a regular path of its own is appended to it, in step with
    the pieces."""
    rule_name = net.option("NONDEFAULTRULE")
    rule = None
    if rule_name is not None:
        rule = context.rules.get(rule_name[0])
        if rule is None:
            raise DefError(f"net {net.name}: rule {rule_name[0]} is not in NONDEFAULTRULES")
    pieces = []
    for status, tokens in net.wiring:
        counts["wiring " + status] += 1
        paths = [[]]
        for token in tokens:
            if token == "NEW":
                paths.append([])
            else:
                paths[-1].append(token)
        for path in paths:
            pieces.extend(regular_path(net, path, rule, context, counts, inner, sources))
    return pieces


def regular_path(net, path, rule, context, counts, inner=False, sources=None):
    where = f"net {net.name}"
    layer = path[0]
    position = 1
    taper = False
    if path[position] == "TAPER":
        taper = True
        position += 1
        counts["taper paths"] += 1
    elif path[position] in ("TAPERRULE", "STYLE"):
        raise DefError(f"{where}: {path[position]} is not taken")

    def width_of(layer):
        if rule is not None and not taper and layer in rule and "WIDTH" in rule[layer]:
            return rule[layer]["WIDTH"]
        return context.default_width(layer)

    def extension_of(layer, width):
        if rule is not None and not taper and layer in rule and "WIREEXT" in rule[layer]:
            return rule[layer]["WIREEXT"]
        if layer in context.tech.extension:
            return context.microns(context.tech.extension[layer])
        return width // 2

    pieces = []
    previous = None
    previous_extension = None
    mask = None
    points = 0
    while position < len(path):
        token = path[position]
        width = width_of(layer)
        if token == "(":
            here, extension, position = point(path, position, previous)
            if extension is None:
                extension = extension_of(layer, width)
            else:
                counts["explicit extensions"] += 1
            if previous is not None:
                box = segment(layer, width, previous, previous_extension, here, extension, where)
                pieces.append(("wire", layer, width, box, mask, taper))
                if sources is not None:
                    sources.append(f"{layer}{' TAPER' if taper else ''} ( {previous[0]} {previous[1]} "
                                   f"{previous_extension} ) {'MASK ' + mask + ' ' if mask else ''}"
                                   f"( {here[0]} {here[1]} {extension} )")
                counts["segments"] += 1
                mask = None
            previous, previous_extension = here, extension
            points += 1
        elif token == "MASK":
            mask = path[position + 1]
            counts["masks"] += 1
            position += 2
        elif token == "VIRTUAL":
            here, extension, position = point(path, position + 1, previous)
            previous, previous_extension = here, extension_of(layer, width) if extension is None else extension
            counts["virtual points"] += 1
        elif token == "RECT":
            if previous is None or path[position + 1] != "(" or path[position + 6] != ")":
                raise DefError(f"{where}: bad RECT")
            dx1, dy1, dx2, dy2 = (int(value) for value in path[position + 2 : position + 6])
            box = (previous[0] + dx1, previous[1] + dy1, previous[0] + dx2, previous[1] + dy2)
            pieces.append(rectangle_piece(layer, box, mask, taper, where, inner))
            if sources is not None:
                sources.append(f"{layer}{' TAPER' if taper else ''} ( {previous[0]} {previous[1]} ) "
                               f"{'MASK ' + mask + ' ' if mask else ''}RECT ( {dx1} {dy1} {dx2} {dy2} )")
            counts["rects"] += 1
            mask = None
            position += 7
        else:
            if previous is None:
                raise DefError(f"{where}: via {token} without a point")
            if position + 1 < len(path) and path[position + 1] in ORIENTS:
                raise DefError(f"{where}: rotated via {token} is not taken")
            layers = [name for name in context.via_layers(token) if context.tech.kind[name] == "ROUTING"]
            if layer not in layers or len(layers) != 2:
                raise DefError(f"{where}: via {token} does not land on {layer}")
            pieces.append(("via", layer, token, previous, mask, taper))
            if sources is not None:
                sources.append(f"{layer}{' TAPER' if taper else ''} ( {previous[0]} {previous[1]} ) "
                               f"{'MASK ' + mask + ' ' if mask else ''}{token}")
            counts["vias"] += 1
            mask = None
            layer = layers[1] if layer == layers[0] else layers[0]
            previous_extension = extension_of(layer, width_of(layer))
            position += 1
    if points > 2:
        counts["paths of more than two points"] += 1
    if mask is not None:
        raise DefError(f"{where}: MASK with nothing after it")
    return pieces


def special_text(piece):
    kind, layer, value, where, mask, taper = piece
    mask_text = f"+ MASK {mask} " if mask is not None and kind == "wire" else ""
    if kind == "wire":
        x1, y1, x2, y2 = where
        return f"{layer} {value} {mask_text}( {x1} {y1} ) ( {x2} {y2} )"
    via_mask = f"MASK {mask} " if mask is not None else ""
    return f"{layer} 0 ( {where[0]} {where[1]} ) {via_mask}{value}"


def piece_boxes(piece, context):
    """Rectangles of a piece by layer, for keep-outs and comparisons."""
    kind, layer, value, where, mask, taper = piece
    if kind == "wire":
        x1, y1, x2, y2 = where
        half = value // 2
        if y1 == y2:
            return [(layer, (x1, y1 - half, x2, y2 + half))]
        return [(layer, (x1 - half, y1, x2 + half, y2))]
    boxes = []
    for via_layer, rects in context.via_shapes(value).items():
        for rect in rects:
            boxes.append((via_layer, (where[0] + rect[0], where[1] + rect[1], where[0] + rect[2], where[1] + rect[3])))
    return boxes


def special_pieces(tokens, context, where):
    """Pieces of special wiring, for comparing held nets after routing."""
    paths = [[]]
    for token in tokens:
        if token == "NEW":
            paths.append([])
        else:
            paths[-1].append(token)
    pieces = []
    for path in paths:
        layer = path[0]
        width = int(path[1])
        position = 2
        mask = None
        while position < len(path) and path[position] == "+":
            if path[position + 1] == "SHAPE":
                position += 3
            elif path[position + 1] == "MASK":
                mask = path[position + 2]
                position += 3
            else:
                raise DefError(f"{where}: special wiring option {path[position + 1]} is not taken")
        previous = None
        while position < len(path):
            token = path[position]
            if token == "(":
                here, extension, position = point(path, position, previous)
                if extension:
                    raise DefError(f"{where}: special wiring with an extension is not compared")
                if previous is not None:
                    box = segment(layer, width, previous, 0, here, 0, where) if previous != here else None
                    if box is None:
                        raise DefError(f"{where}: zero-length special segment")
                    pieces.append(("wire", layer, width, box, mask, False))
                previous = here
            elif token == "MASK":
                mask = path[position + 1]
                position += 2
            else:
                layers = [name for name in context.via_layers(token) if context.tech.kind[name] == "ROUTING"]
                pieces.append(("via", layer, token, previous, mask, False))
                layer = layers[1] if layer == layers[0] else layers[0]
                position += 1
    return pieces


def comparable(pieces, context):
    shapes = Counter()
    for piece in pieces:
        if piece[0] == "via":
            shapes[("via", piece[2], piece[3], piece[4])] += 1
        else:
            for layer, box in piece_boxes(piece, context):
                shapes[(layer, box, piece[4])] += 1
    return shapes


# HOLD

def read_names(path):
    with open(path) as handle:
        names = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    if not names:
        raise DefError(f"{path} lists no nets")
    repeated = [name for name, count in Counter(names).items() if count > 1]
    if repeated:
        raise DefError(f"{path} lists {repeated[0]} more than once")
    return names


def net_statement(net, keep_rule=True):
    text = ["    - " + net.name]
    text.extend("( " + " ".join(connection) + " )" for connection in net.connections)
    for keyword, values in net.options:
        if keyword == "NONDEFAULTRULE" and not keep_rule:
            continue
        text.append(" ".join(["+", keyword] + values))
    return " ".join(text)


def keepouts(net, pieces, context):
    """Layer blockages that keep new wires at the held net's rule spacing."""
    rule = context.rules[net.option("NONDEFAULTRULE")[0]]
    blocks = defaultdict(list)
    for piece in pieces:
        if piece[5]:
            continue
        for layer, box in piece_boxes(piece, context):
            if context.tech.kind.get(layer) != "ROUTING" or "SPACING" not in rule.get(layer, {}):
                continue
            extra = rule[layer]["SPACING"] - context.microns(context.tech.spacing[layer])
            if extra <= 0:
                continue
            x1, y1, x2, y2 = box
            blocks[layer].append((x1 - extra, y1 - extra, x2 + extra, y2 + extra))
    return blocks


def hold(args):
    tech = read_lef(args.lef)
    patched = DefFile(args.patched)
    context = Context(patched, tech)
    route = read_names(args.route)
    route_set = set(route)
    counts = Counter()

    nets = patched.statements("NETS")
    names = {tokens[1] for first, last, tokens in nets}
    missing = [name for name in route if name not in names]
    if missing:
        raise DefError(f"{len(missing)} listed nets are not in NETS, such as {missing[0]}")

    kept = []
    held = []
    blockages = []
    for first, last, tokens in nets:
        net = Net(tokens)
        if net.name in route_set:
            if net.wiring and args.keep_wiring:
                kept.append("".join(patched.lines[first : last + 1]))
                counts["listed nets with their wiring kept"] += 1
            else:
                if net.wiring:
                    counts["listed nets stripped of wiring"] += 1
                kept.append(net_statement(net) + " ;\n")
            counts["nets to route"] += 1
            continue
        if not net.wiring:
            if len(net.connections) > 1:
                raise DefError(f"net {net.name} has {len(net.connections)} pins, no wiring and is not listed")
            held.append(net_statement(net, keep_rule=False) + " ;\n")
            counts["held nets without wiring"] += 1
            continue
        for keyword, values in net.options:
            if keyword not in SPECIAL_OPTIONS and keyword != "NONDEFAULTRULE":
                raise DefError(f"net {net.name}: option {keyword} has no special-net form")
        pieces = regular_pieces(net, context, counts)
        if not pieces:
            raise DefError(f"net {net.name}: wiring without shapes")
        lines = [net_statement(net, keep_rule=False) + "\n"]
        for number, piece in enumerate(pieces):
            lines.append(("      + ROUTED " if number == 0 else "      NEW ") + special_text(piece) + "\n")
        lines.append("      ;\n")
        held.append("".join(lines))
        counts["held nets"] += 1
        if net.option("NONDEFAULTRULE") is not None:
            counts["held nets with a rule"] += 1
            if not args.rule_keepouts:
                continue
            for layer, boxes in keepouts(net, pieces, context).items():
                width = context.default_width(layer)
                rects = " ".join(f"RECT ( {x1} {y1} ) ( {x2} {y2} )" for x1, y1, x2, y2 in boxes)
                blockages.append(f"    - LAYER {layer} + DESIGNRULEWIDTH {width} {rects} ;\n")
                counts["rule keep-out rectangles"] += len(boxes)

    special_start, special_end, special_count = patched.sections["SPECIALNETS"]
    nets_start, nets_end, nets_count = patched.sections["NETS"]
    if not special_end < nets_start:
        raise DefError("SPECIALNETS must come before NETS")
    lines = patched.lines
    out = []
    if blockages:
        if "BLOCKAGES" in patched.sections:
            start, end, count = patched.sections["BLOCKAGES"]
            before = lines[:start] + [f"BLOCKAGES {count + len(blockages)} ;\n"] + lines[start + 1 : end]
            before += blockages + lines[end : special_start]
        else:
            before = lines[:special_start] + [f"BLOCKAGES {len(blockages)} ;\n"] + blockages + ["END BLOCKAGES\n"]
    else:
        before = lines[:special_start]
    out.extend(before)
    out.append(f"SPECIALNETS {special_count + len(held)} ;\n")
    out.extend(lines[special_start + 1 : special_end])
    out.extend(held)
    out.extend(lines[special_end : nets_start])
    out.append(f"NETS {len(kept)} ;\n")
    out.extend(kept)
    out.extend(lines[nets_end:])
    with open(args.output, "w", newline="") as handle:
        handle.writelines(out)
    report(counts)


# SPLICE

def layer_check(pieces, context, top):
    """Layers and vias of new wiring above the top layer, and M1 use."""
    top_index = context.tech.index(top)
    above = []
    lowest = Counter()
    for piece in pieces:
        if piece[0] == "via":
            layers = context.via_layers(piece[2])
            if max(context.tech.index(layer) for layer in layers) > top_index:
                above.append(f"via {piece[2]} at {piece[3]}")
        else:
            if context.tech.index(piece[1]) > top_index:
                above.append(f"{piece[1]} wire {piece[3]}")
            lowest[piece[1]] += 1
    return above, lowest


def rule_spacing(new_pieces, patched, context, route_set):
    """New shapes closer to a held net with a rule than the rule's spacing."""
    bin_size = 2000
    grid = defaultdict(list)
    for first, last, tokens in patched.statements("NETS"):
        if "NONDEFAULTRULE" not in tokens:
            continue
        net = Net(tokens)
        if net.name in route_set or not net.wiring:
            continue
        rule = context.rules[net.option("NONDEFAULTRULE")[0]]
        for piece in regular_pieces(net, context, Counter()):
            if piece[5]:
                continue
            for layer, box in piece_boxes(piece, context):
                spacing = rule.get(layer, {}).get("SPACING")
                if spacing is None or context.tech.kind.get(layer) != "ROUTING":
                    continue
                for column in range((box[0] - spacing) // bin_size, (box[2] + spacing) // bin_size + 1):
                    for row in range((box[1] - spacing) // bin_size, (box[3] + spacing) // bin_size + 1):
                        grid[(layer, column, row)].append((box, spacing, net.name))
    close = []
    for name, pieces in new_pieces.items():
        for piece in pieces:
            for layer, box in piece_boxes(piece, context):
                seen = set()
                for column in range(box[0] // bin_size, box[2] // bin_size + 1):
                    for row in range(box[1] // bin_size, box[3] // bin_size + 1):
                        for other, spacing, owner in grid.get((layer, column, row), []):
                            if (other, owner) in seen:
                                continue
                            seen.add((other, owner))
                            gap_x = max(0, other[0] - box[2], box[0] - other[2])
                            gap_y = max(0, other[1] - box[3], box[1] - other[3])
                            gap = (gap_x ** 2 + gap_y ** 2) ** 0.5
                            if gap < spacing:
                                close.append(f"{name} on {layer} at {box} is {gap:.0f} from {owner}, rule {spacing}")
    return close


def splice(args):
    tech = read_lef(args.lef)
    patched = DefFile(args.patched)
    routed = DefFile(args.routed)
    context = Context(patched, tech)
    routed_context = Context(routed, tech)
    route = read_names(args.route)
    route_set = set(route)
    counts = Counter()
    failures = []

    # listed nets
    routed_nets = {tokens[1]: (first, last, tokens) for first, last, tokens in routed.statements("NETS")}
    new_text = {}
    used_vias = set()
    layer_use = Counter()
    new_pieces = {}
    for name in route:
        if name not in routed_nets:
            failures.append(f"listed net {name} is not a regular net of the routed DEF")
            continue
        first, last, tokens = routed_nets[name]
        net = Net(tokens)
        if not net.wiring:
            failures.append(f"listed net {name} has no wiring in the routed DEF")
            continue
        pieces = regular_pieces(net, routed_context, counts, inner=True)
        above, lowest = layer_check(pieces, routed_context, args.top_layer)
        failures.extend(f"net {name}: {shape} is above {args.top_layer}" for shape in above)
        layer_use.update(lowest)
        used_vias.update(piece[2] for piece in pieces if piece[0] == "via")
        new_text[name] = (net, "".join(routed.lines[first : last + 1]))
        new_pieces[name] = pieces

    # other regular nets stay without wiring, held nets stay as they were
    for name, (first, last, tokens) in routed_nets.items():
        if name not in route_set and Net(tokens).wiring:
            failures.append(f"net {name} is not listed and has wiring in the routed DEF")
    routed_special = {tokens[1]: tokens for first, last, tokens in routed.statements("SPECIALNETS")}
    patched_special = {tokens[1]: tokens for first, last, tokens in patched.statements("SPECIALNETS")}
    for name, tokens in patched_special.items():
        if name not in routed_special:
            failures.append(f"special net {name} is missing from the routed DEF")
        elif not args.fast and comparable(special_pieces(special_wiring(tokens), context, name), context) != \
                comparable(special_pieces(special_wiring(routed_special[name]), routed_context, name), routed_context):
            failures.append(f"special net {name} changed in the routed DEF")
        counts["special nets compared"] += 0 if args.fast else 1

    replaced = []
    for first, last, tokens in patched.statements("NETS"):
        net = Net(tokens)
        if net.name in route_set:
            replaced.append((first, last, net))
            continue
        if net.name not in routed_special and net.name not in routed_nets:
            failures.append(f"net {net.name} is missing from the routed DEF")
            continue
        if args.fast or not net.wiring:
            continue
        if net.name not in routed_special:
            failures.append(f"wired net {net.name} was not held as a special net")
            continue
        before = comparable(regular_pieces(net, context, Counter()), context)
        after = comparable(special_pieces(special_wiring(routed_special[net.name]), routed_context, net.name),
                           routed_context)
        if before != after:
            failures.append(f"held net {net.name} differs from its wiring in the patched DEF")
        counts["held nets compared"] += 1

    for name, (net, text) in new_text.items():
        original = next(item[2] for item in replaced if item[2].name == name)
        if sorted(original.connections) != sorted(net.connections):
            failures.append(f"net {name}: pins differ between the patched and the routed DEF")
        if [option for option in original.options] != [option for option in net.options]:
            failures.append(f"net {name}: options differ between the patched and the routed DEF")

    # A pin on a held net is written with + SPECIAL, which nothing else changes.
    def unflagged(tokens):
        return [token for number, token in enumerate(tokens)
                if not (token == "SPECIAL" and tokens[number - 1] == "+")
                and not (token == "+" and tokens[number + 1 : number + 2] == ["SPECIAL"])]

    for section in ("COMPONENTS", "PINS"):
        before = [unflagged(tokens) for first, last, tokens in patched.statements(section)]
        after = [unflagged(tokens) for first, last, tokens in routed.statements(section)]
        if sorted(before) != sorted(after):
            failures.append(f"{section} differ between the patched and the routed DEF")

    close = rule_spacing(new_pieces, patched, context, route_set)
    counts["new shapes inside a rule's spacing"] = len(close)
    for line in close[:10]:
        print("splice: " + line, file=sys.stderr)
    if close:
        failures.append(f"{len(close)} new shapes lie closer to a net with a rule than its spacing")

    # vias that the router generated
    added_vias = []
    for name in sorted(used_vias):
        if name in context.def_vias or name in tech.vias:
            if name in context.def_vias and name in routed_context.def_vias and \
                    context.def_vias[name]["text"] != routed_context.def_vias[name]["text"]:
                failures.append(f"via {name} is defined differently in the routed DEF")
            continue
        added_vias.append(name)

    if failures:
        for failure in failures[:40]:
            print("splice: " + failure, file=sys.stderr)
        raise DefError(f"{len(failures)} failures, nothing written")

    lines = patched.lines
    out = []
    cursor = 0
    if added_vias:
        start, end, count = patched.sections["VIAS"]
        out.extend(lines[:start])
        out.append(f"VIAS {count + len(added_vias)} ;\n")
        out.extend(lines[start + 1 : end])
        for name in added_vias:
            first, last, tokens = next(item for item in routed.statements("VIAS") if item[2][1] == name)
            out.extend(routed.lines[first : last + 1])
        cursor = end
        counts["vias added to VIAS"] = len(added_vias)
    for first, last, net in replaced:
        out.extend(lines[cursor:first])
        out.append(new_text[net.name][1])
        cursor = last + 1
        counts["nets spliced"] += 1
    out.extend(lines[cursor:])
    with open(args.output, "w", newline="") as handle:
        handle.writelines(out)
    for layer in sorted(layer_use, key=tech.index):
        counts[f"new wire pieces on {layer}"] = layer_use[layer]
    report(counts)


def special_wiring(tokens):
    """Wiring tokens of a special net, from the first ROUTED, FIXED or COVER on."""
    wiring = []
    position = 0
    while position < len(tokens):
        if tokens[position] == "+" and tokens[position + 1] in ("ROUTED", "FIXED", "COVER"):
            following = position + 2
            while following < len(tokens) and tokens[following] != ";" and not (
                    tokens[following] == "+" and tokens[following + 1] not in ("SHAPE", "MASK")):
                following += 1
            if wiring:
                wiring.append("NEW")
            wiring.extend(tokens[position + 2 : following])
            position = following
        elif tokens[position] == "+" and tokens[position + 1] in ("RECT", "POLYGON", "VIA", "SHIELD"):
            raise DefError(f"special net {tokens[1]}: + {tokens[position + 1]} is not compared")
        else:
            position += 1
    return wiring


def report(counts):
    width = max(len(key) for key in counts) if counts else 0
    for key in sorted(counts):
        print(f"{key:<{width}} {counts[key]:>9}")


def main():
    parser = argparse.ArgumentParser(description="Hold routed nets as special wiring, and splice routed nets back.")
    commands = parser.add_subparsers(dest="command", required=True)
    lef_default = os.environ.get("TECH_LEF", "").split()

    hold_parser = commands.add_parser("hold", help="write a scratch DEF with every unlisted wired net special")
    hold_parser.add_argument("patched")
    hold_parser.add_argument("--route", required=True, help="nets to route, one DEF name a line")
    hold_parser.add_argument("--lef", nargs="+", default=lef_default, help="technology LEF (default $TECH_LEF)")
    hold_parser.add_argument("--rule-keepouts", action="store_true",
                             help="add layer blockages that keep new wires at a held net's rule spacing")
    hold_parser.add_argument("--keep-wiring", action="store_true",
                             help="listed nets keep their wiring as regular wiring, for the router to join")
    hold_parser.add_argument("-o", "--output", required=True)

    splice_parser = commands.add_parser("splice", help="take the listed nets' wiring from the routed scratch DEF")
    splice_parser.add_argument("patched")
    splice_parser.add_argument("routed")
    splice_parser.add_argument("--route", required=True)
    splice_parser.add_argument("--lef", nargs="+", default=lef_default)
    splice_parser.add_argument("--top-layer", default="M4", help="highest layer for new wiring (default M4)")
    splice_parser.add_argument("--fast", action="store_true",
                               help="skip the shape-by-shape comparison of held and special nets")
    splice_parser.add_argument("-o", "--output", required=True)

    args = parser.parse_args()
    if not args.lef:
        parser.error("give --lef or set TECH_LEF")
    try:
        hold(args) if args.command == "hold" else splice(args)
    except DefError as error:
        print(f"def_hold {args.command}: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
