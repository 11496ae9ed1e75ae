#!/usr/bin/env python3
# ============================================================================
#  eco_hold_wires.py    Untouched nets of a metal ECO as special wiring
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

# Held nets come out as COREWIRE. The detailed router reads a special wire
# of no shape as a path with half its width added at both ends, and one of
# any shape as the exact box, which is what the held nets' metal is.
HELD_SHAPE = "COREWIRE"

WIRE_STATUSES = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
SPECIAL_STATUSES = ("ROUTED", "FIXED", "COVER", "SHIELD")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")

# Net attributes that a special net takes as they are
CARRIED = ("USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP")


class BadInput(Exception):
    pass


def tokens_of(text):
    return re.findall(r'"[^"]*"|\S+', text)


# ----------------------------------------------------------------------------
#  Technology
# ----------------------------------------------------------------------------

class Technology:
    def __init__(self):
        self.layer_type = {}
        self.layer_order = []
        self.lef_width = {}
        self.layer_width = {}
        self.via_layers = {}
        self.lef_rules = {}
        self.rule_width = {}

    def routing(self, layer):
        return self.layer_type.get(layer) == "ROUTING"

    def width(self, layer, rule, net):
        if rule is not None:
            widths = self.rule_width.get(rule)
            if widths is None:
                raise BadInput(f"net {net}: no rule {rule} in the LEF or DEF")
            if layer in widths:
                return widths[layer]
        if layer not in self.layer_width:
            raise BadInput(f"net {net}: layer {layer} has no width in the LEF")
        return self.layer_width[layer]

    # Routing layers of a via, bottom first
    def via_metals(self, via, net):
        if via not in self.via_layers:
            raise BadInput(f"net {net}: via {via} is in neither the LEF nor the DEF")
        metals = [layer for layer in self.via_layers[via] if self.routing(layer)]
        if len(metals) != 2:
            raise BadInput(f"net {net}: via {via} does not join two routing layers")
        return sorted(metals, key=self.layer_order.index)


def lef_tokens(path):
    text = Path(path).read_text()
    tokens = []
    for found in re.finditer(r'"[^"]*"|#[^\n]*|[^\s"#]+', text):
        token = found.group()
        if token.startswith("#"):
            continue
        tokens.append(token)
    return tokens


def block_end(tokens, start, name):
    for index in range(start, len(tokens) - 1):
        if tokens[index] == "END" and tokens[index + 1] == name:
            return index
    raise BadInput(f"LEF block {name} has no END")


def statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)


def read_lef(paths, technology):
    for path in paths:
        if not Path(path).is_file():
            raise BadInput(f"{path}: no such LEF")
        tokens = lef_tokens(path)
        index = 0
        while index < len(tokens):
            keyword = tokens[index]
            if keyword in ("LAYER", "VIA", "NONDEFAULTRULE", "MACRO", "VIARULE", "SITE", "SPACING"):
                name = tokens[index + 1] if keyword != "SPACING" else "SPACING"
                end = block_end(tokens, index + 2, name)
                body = tokens[index + 2:end]
                if keyword == "LAYER":
                    lef_layer(name, body, technology)
                elif keyword == "VIA":
                    technology.via_layers[name] = [body[position + 1] for position, token in enumerate(body)
                                                   if token == "LAYER"]
                elif keyword == "NONDEFAULTRULE":
                    lef_rule(name, body, technology)
                index = end + 2
            elif keyword in ("UNITS", "PROPERTYDEFINITIONS"):
                index = block_end(tokens, index + 1, keyword) + 2
            elif keyword == "END":
                index += 2
            else:
                while index < len(tokens) and tokens[index] != ";":
                    index += 1
                index += 1


def lef_layer(name, body, technology):
    technology.layer_order.append(name)
    for statement in statements(body):
        if statement[:1] == ["TYPE"] and len(statement) == 2:
            technology.layer_type[name] = statement[1]
        if statement[:1] == ["WIDTH"] and len(statement) == 2:
            technology.lef_width.setdefault(name, float(statement[1]))


def lef_rule(name, body, technology):
    widths = {}
    index = 0
    while index < len(body):
        if body[index] in ("LAYER", "VIA"):
            kind, layer = body[index], body[index + 1]
            end = block_end(body, index + 2, layer)
            if kind == "LAYER":
                for statement in statements(body[index + 2:end]):
                    if statement[:1] == ["WIDTH"]:
                        widths[layer] = float(statement[1])
                    if statement[:1] == ["WIREEXTENSION"]:
                        raise BadInput(f"LEF rule {name}: WIREEXTENSION on {layer} is not handled")
            index = end + 2
        else:
            index += 1
    technology.lef_rules[name] = widths


# ----------------------------------------------------------------------------
#  DEF sections and net entries
# ----------------------------------------------------------------------------

SECTIONS = ("PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS",
            "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS")


class Design:
    def __init__(self, path):
        if not Path(path).is_file():
            raise BadInput(f"{path}: no such DEF")
        self.path = path
        self.lines = Path(path).read_text().splitlines(keepends=True)
        self.sections = {}
        self.units = None
        open_section = None
        for number, line in enumerate(self.lines):
            if line[:1].isspace() or not line.strip():
                continue
            words = line.split()
            if open_section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    self.units = int(words[3])
                elif words[0] in SECTIONS and (len(words) == 1 or len(words) == 3 and words[2] == ";"):
                    open_section = words[0]
                    self.sections[open_section] = [number, None]
            elif words[:2] == ["END", open_section]:
                self.sections[open_section][1] = number
                open_section = None
        if open_section is not None:
            raise BadInput(f"{path}: section {open_section} has no END")
        if self.units is None:
            raise BadInput(f"{path}: no UNITS DISTANCE MICRONS")
        if "NETS" not in self.sections:
            raise BadInput(f"{path}: no NETS section")

    def span(self, section):
        return self.sections.get(section)

    # Entries of a section in order: name, first and last line
    def entries(self, section):
        if section not in self.sections:
            return []
        start, end = self.sections[section]
        found = []
        first = None
        for number in range(start + 1, end):
            line = self.lines[number]
            stripped = line.strip()
            if first is None:
                if not stripped:
                    continue
                if not stripped.startswith("- "):
                    raise BadInput(f"{self.path}:{number + 1}: unparsed line in {section}: {stripped[:60]}")
                first = number
            if stripped.endswith(";"):
                found.append((self.lines[first].split()[1], first, number))
                first = None
        if first is not None:
            raise BadInput(f"{self.path}:{first + 1}: entry of {section} has no ';'")
        return found

    def text(self, first, last):
        return "".join(self.lines[first:last + 1])


def read_design_rules(design, technology):
    # LEF widths in microns to DEF units
    technology.layer_width = {layer: round(width * design.units) for layer, width in technology.lef_width.items()}
    for rule, widths in technology.lef_rules.items():
        technology.rule_width[rule] = {layer: round(width * design.units) for layer, width in widths.items()}

    for name, first, last in design.entries("NONDEFAULTRULES"):
        tokens = tokens_of(design.text(first, last))
        widths = {}
        for index, token in enumerate(tokens):
            if token == "LAYER" and tokens[index - 1] == "+":
                if tokens[index + 2] != "WIDTH":
                    raise BadInput(f"DEF rule {name}: layer {tokens[index + 1]} without WIDTH")
                widths[tokens[index + 1]] = int(tokens[index + 3])
            if token == "WIREEXT":
                raise BadInput(f"DEF rule {name}: WIREEXT is not handled")
        technology.rule_width[name] = widths
    for name, first, last in design.entries("VIAS"):
        tokens = tokens_of(design.text(first, last))
        layers = []
        for index, token in enumerate(tokens):
            if token == "LAYERS" and tokens[index - 1] == "+":
                layers.extend(tokens[index + 1:index + 4])
            if token in ("RECT", "POLYGON") and tokens[index - 1] == "+":
                layers.append(tokens[index + 1])
        technology.via_layers[name] = list(dict.fromkeys(layers))


class Entry:
    def __init__(self, text, special=False):
        tokens = tokens_of(text)
        if tokens[:1] != ["-"] or tokens[-1:] != [";"]:
            raise BadInput(f"net entry not of the form '- name ... ;': {text[:60]}")
        self.name = tokens[1]
        if self.name == "MUSTJOIN":
            raise BadInput("MUSTJOIN nets are not handled")
        index = 2
        self.connections = []
        while index < len(tokens) - 1 and tokens[index] == "(":
            close = tokens.index(")", index)
            self.connections.append(tuple(tokens[index + 1:close]))
            index = close + 1

        # Attributes and wiring, each a keyword with its tokens. A special
        # path's SHAPE and STYLE belong to its wiring.
        self.attributes = []
        self.wiring = []
        groups = []
        for position in range(index, len(tokens) - 1):
            token = tokens[position]
            if token == "+" and not (special and tokens[position + 1] in ("SHAPE", "STYLE")):
                groups.append([])
            elif not groups:
                raise BadInput(f"net {self.name}: unexpected {token}")
            else:
                groups[-1].append(token)
        statuses = SPECIAL_STATUSES if special else WIRE_STATUSES
        for group in groups:
            if group and group[0] in statuses:
                self.wiring.append((group[0], group[1:]))
            elif group:
                self.attributes.append((group[0], group[1:]))
        self.rule = None
        for keyword, values in self.attributes:
            if keyword == "NONDEFAULTRULE":
                self.rule = values[0]

    def pin_count(self):
        return len(self.connections)


def split_paths(tokens):
    paths = [[]]
    for token in tokens:
        if token == "NEW":
            paths.append([])
        else:
            paths[-1].append(token)
    return [path for path in paths if path]


def point_of(values, previous, where):
    if len(values) not in (2, 3):
        raise BadInput(f"{where}: point ( {' '.join(values)} ) not understood")
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    extension = None if len(values) == 2 or values[2] == "*" else int(values[2])
    return x, y, extension


def closing(path, index, where):
    try:
        return path.index(")", index)
    except ValueError:
        raise BadInput(f"{where}: '(' without ')'") from None


# ----------------------------------------------------------------------------
#  Shapes of regular and special wiring
# ----------------------------------------------------------------------------

# A shape is ("wire", layer, x1, y1, x2, y2) or ("via", name, x, y)
def segment_box(layer, width, start, end, where):
    if width % 2:
        raise BadInput(f"{where}: odd width {width} on {layer}")
    half = width // 2
    start_extension = half if start[2] is None else start[2]
    end_extension = half if end[2] is None else end[2]
    if start[1] == end[1]:
        low, high = sorted([(start[0], start_extension), (end[0], end_extension)])
        return ("wire", layer, low[0] - low[1], start[1] - half, high[0] + high[1], start[1] + half)
    if start[0] == end[0]:
        low, high = sorted([(start[1], start_extension), (end[1], end_extension)])
        return ("wire", layer, start[0] - half, low[0] - low[1], start[0] + half, high[0] + high[1])
    raise BadInput(f"{where}: diagonal segment on {layer}")


def regular_shapes(name, default_rule, wiring, technology):
    shapes = []
    for status, tokens in wiring:
        if status == "NOSHIELD":
            raise BadInput(f"net {name}: NOSHIELD wiring is not handled")
        for path in split_paths(tokens):
            where = f"net {name}"
            layer = path[0]
            rule = default_rule
            index = 1
            if path[index:index + 1] == ["TAPER"]:
                rule = None
                index += 1
            elif path[index:index + 1] == ["TAPERRULE"]:
                rule = path[index + 1]
                index += 2
            if path[index:index + 1] == ["STYLE"]:
                raise BadInput(f"{where}: STYLE wiring is not handled")
            current = None
            virtual = False
            while index < len(path):
                token = path[index]
                if token == "(":
                    close = closing(path, index, where)
                    point = point_of(path[index + 1:close], current, where)
                    if current is not None and not virtual:
                        width = technology.width(layer, rule, name)
                        shapes.append(segment_box(layer, width, current, point, where))
                    current = point
                    virtual = False
                    index = close + 1
                elif token == "VIRTUAL":
                    virtual = True
                    index += 1
                elif token == "RECT":
                    if current is None or path[index + 1] != "(" or path[index + 6] != ")":
                        raise BadInput(f"{where}: RECT not understood")
                    left, bottom, right, top = (int(value) for value in path[index + 2:index + 6])
                    shapes.append(("wire", layer, current[0] + left, current[1] + bottom,
                                   current[0] + right, current[1] + top))
                    index += 7
                elif token == "MASK":
                    raise BadInput(f"{where}: MASK on {layer} is not handled")
                else:
                    if current is None:
                        raise BadInput(f"{where}: via {token} before any point")
                    if index + 1 < len(path) and path[index + 1] in ORIENTS:
                        raise BadInput(f"{where}: rotated via {token} is not handled")
                    metals = technology.via_metals(token, name)
                    if layer not in metals:
                        raise BadInput(f"{where}: via {token} does not touch {layer}")
                    shapes.append(("via", token, current[0], current[1]))
                    layer = metals[1] if layer == metals[0] else metals[0]
                    current = (current[0], current[1], None)
                    index += 1
    return shapes


def special_shapes(entry, technology):
    shapes = []
    for keyword, values in entry.attributes:
        if keyword == "RECT":
            if len(values) != 9 or values[1] != "(" or values[5] != "(":
                raise BadInput(f"net {entry.name}: + RECT not understood")
            x1, y1, x2, y2 = (int(values[position]) for position in (2, 3, 6, 7))
            shapes.append(("wire", values[0], min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif keyword in ("POLYGON", "VIA"):
            raise BadInput(f"net {entry.name}: special + {keyword} is not handled")
    for status, tokens in entry.wiring:
        if status == "SHIELD":
            tokens = tokens[1:]
        for path in split_paths(tokens):
            where = f"special net {entry.name}"
            layer, width = path[0], int(path[1])
            index = 2
            while path[index:index + 1] == ["+"]:
                if path[index + 1] == "STYLE":
                    raise BadInput(f"{where}: STYLE wiring is not handled")
                index += 3
            current = None
            while index < len(path):
                token = path[index]
                if token == "(":
                    close = closing(path, index, where)
                    point = point_of(path[index + 1:close], current, where)
                    if current is not None and (point[0], point[1]) != (current[0], current[1]):
                        # The reader takes no half width at the ends of a
                        # special path
                        flush_start = (current[0], current[1], current[2] or 0)
                        flush_end = (point[0], point[1], point[2] or 0)
                        shapes.append(segment_box(layer, width, flush_start, flush_end, where))
                    current = point
                    index = close + 1
                elif token == "MASK":
                    raise BadInput(f"{where}: MASK is not handled")
                else:
                    if current is None:
                        raise BadInput(f"{where}: via {token} before any point")
                    columns, rows, step_x, step_y = 1, 1, 0, 0
                    following = index + 1
                    if path[following:following + 1] == ["DO"]:
                        columns, rows = int(path[following + 1]), int(path[following + 3])
                        step_x, step_y = int(path[following + 5]), int(path[following + 6])
                        following += 7
                    for column in range(columns):
                        for row in range(rows):
                            shapes.append(("via", token, current[0] + column * step_x, current[1] + row * step_y))
                    metals = technology.via_metals(token, entry.name)
                    if layer in metals:
                        layer = metals[1] if layer == metals[0] else metals[0]
                    index = following
    return shapes


def special_wiring(shapes, status, entry_name, technology):
    lines = []
    for shape in shapes:
        if shape[0] == "via":
            _, via, x, y = shape
            layer = technology.via_metals(via, entry_name)[0]
            path = f"{layer} 0 + SHAPE {HELD_SHAPE} ( {x} {y} ) {via}"
        else:
            _, layer, x1, y1, x2, y2 = shape
            across_x, across_y = x2 - x1, y2 - y1
            if across_x <= 0 or across_y <= 0:
                raise BadInput(f"net {entry_name}: empty shape on {layer}")
            if across_y % 2 == 0 and (across_y <= across_x or across_x % 2):
                middle = (y1 + y2) // 2
                path = f"{layer} {across_y} + SHAPE {HELD_SHAPE} ( {x1} {middle} ) ( {x2} {middle} )"
            elif across_x % 2 == 0:
                middle = (x1 + x2) // 2
                path = f"{layer} {across_x} + SHAPE {HELD_SHAPE} ( {middle} {y1} ) ( {middle} {y2} )"
            else:
                raise BadInput(f"net {entry_name}: shape of odd width and length on {layer} "
                               f"({x1} {y1}) ({x2} {y2})")
        lines.append(path)
    if not lines:
        return []
    return [f"      + {status} {lines[0]}\n"] + [f"      NEW {line}\n" for line in lines[1:]]


def read_touched(path):
    if not Path(path).is_file():
        raise BadInput(f"{path}: no such list of touched nets")
    names = []
    for line in Path(path).read_text().splitlines():
        line = line.split("#")[0].strip()
        if line:
            names.append(line)
    if not names:
        raise BadInput(f"{path}: no touched nets listed")
    return names


# Touched names as the DEF writes them, with escaped brackets where needed
def match_touched(names, known, where):
    matched = []
    for name in names:
        if name in known:
            matched.append(name)
            continue
        escaped = re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)
        if escaped not in known:
            raise BadInput(f"{where}: touched net {name} is not in NETS")
        matched.append(escaped)
    return matched


def technology_of(lefs, design):
    technology = Technology()
    read_lef(lefs, technology)
    read_design_rules(design, technology)
    return technology


# ----------------------------------------------------------------------------
#  Scratch DEF
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="patched", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        design = Design(args.patched)
        technology = technology_of(args.lef, design)
        entries = design.entries("NETS")
        touched = set(match_touched(read_touched(args.touched), {name for name, _, _ in entries}, args.patched))

        held = []
        kept = []
        open_nets = []
        shape_count = 0
        ruled = 0
        for name, first, last in entries:
            text = design.text(first, last)
            entry = Entry(text)
            if name in touched:
                if entry.wiring:
                    raise BadInput(f"touched net {name} still carries wiring in {args.patched}")
                kept.append(text)
                continue
            if not entry.wiring:
                # A net of one pin or none needs no wire; it stays a
                # regular net without wiring, which the routers pass over
                if entry.pin_count() > 1:
                    open_nets.append(name)
                kept.append(text)
                continue
            for keyword, _ in entry.attributes:
                if keyword not in CARRIED and keyword != "NONDEFAULTRULE":
                    raise BadInput(f"net {name}: + {keyword} is not handled")
            connections = " ".join(f"( {' '.join(connection)} )" for connection in entry.connections)
            lines = [f"    - {name} {connections}".rstrip() + "\n"]
            carried = [f"+ {keyword} {' '.join(values)}".rstrip() for keyword, values in entry.attributes
                       if keyword in CARRIED]
            if carried:
                lines.append(f"      {' '.join(carried)}\n")
            for status in dict.fromkeys(status for status, _ in entry.wiring):
                wiring = [(wire_status, tokens) for wire_status, tokens in entry.wiring if wire_status == status]
                shapes = regular_shapes(name, entry.rule, wiring, technology)
                shape_count += len(shapes)
                lines.extend(special_wiring(shapes, status, name, technology))
            # A held net keeps its rule's widths. The router spaces new
            # wires from fixed shapes by the layer's own rules, so a held
            # net's wider rule spacing is not kept to them.
            ruled += entry.rule is not None
            lines.append("      ;\n")
            held.append("".join(lines))
        if open_nets:
            raise BadInput(f"{len(open_nets)} untouched nets of several pins carry no wiring, "
                           f"such as {', '.join(open_nets[:3])}")

        # Every other section as it is
        output = []
        special_span = design.span("SPECIALNETS")
        nets_start, nets_end = design.span("NETS")
        specials = design.entries("SPECIALNETS")
        for number, line in enumerate(design.lines):
            if number == nets_start:
                if special_span is None:
                    output.append(f"SPECIALNETS {len(held)} ;\n")
                    output.extend(held)
                    output.append("END SPECIALNETS\n")
                output.append(f"NETS {len(kept)} ;\n")
                output.extend(kept)
                output.append("END NETS\n")
                continue
            if nets_start < number <= nets_end:
                continue
            if special_span is not None and number == special_span[0]:
                output.append(f"SPECIALNETS {len(specials) + len(held)} ;\n")
                continue
            if special_span is not None and number == special_span[1]:
                output.extend(held)
            output.append(line)
        Path(args.output).write_text("".join(output))
    except BadInput as fault:
        print(f"FAIL eco_hold_wires: {fault}", file=sys.stderr)
        return 2

    single = len(kept) - len(touched)
    print(f"eco_hold_wires: {len(held)} nets held as special wiring ({shape_count} shapes, {ruled} with a rule), "
          f"{len(touched)} touched nets left to route, {single} nets of one pin left unrouted")
    return 0


if __name__ == "__main__":
    sys.exit(main())
