#!/usr/bin/env python3
# ============================================================================
# check_handoff_views.py : hand-off views of both levels against the layout
# ============================================================================
import argparse
import bisect
import contextlib
import io
import os
import re
import shutil
import signal
import sys
import traceback
from decimal import Decimal, InvalidOperation

LEVELS = ("sbl_way", "sbl")
CORNERS = ("slow", "fast")
GRID_UM = Decimal("0.000001")
SHOWN = 4
SUPPLY_USES = {"POWER", "GROUND"}
SPOIL_SHIFT_UM = Decimal("0.048")
SPOIL_SIZE_UM = Decimal("0.054")


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Tokens
# ----------------------------------------------------------------------------
def read_text(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    with open(path, errors="replace") as handle:
        return handle.read()


def unescape(name):
    return name.replace("\\", "")


class Cursor:
    """Tokens of one file, with their kinds and offsets for line numbers."""

    def __init__(self, path, text, pattern, skipped=("space",)):
        self.path = path
        self.text = text
        self.values, self.kinds, self.offsets = [], [], []
        for match in pattern.finditer(text):
            kind = match.lastgroup
            if kind in skipped:
                continue
            if kind == "bad":
                raise InputError(f"{path}:{self.line_at(match.start())}: "
                                 f"cannot read the character {match.group()!r}")
            self.values.append(match.group())
            self.kinds.append(kind)
            self.offsets.append(match.start())
        self.index = 0

    def line_at(self, offset):
        if not hasattr(self, "newlines"):
            self.newlines = [match.start() for match in re.finditer("\n", self.text)]
        return bisect.bisect_right(self.newlines, offset - 1) + 1

    def line(self, index=None):
        index = self.index if index is None else index
        if index >= len(self.offsets):
            return self.line_at(len(self.text))
        return self.line_at(self.offsets[index])

    def error(self, message, index=None):
        return InputError(f"{self.path}:{self.line(index)}: {message}")

    def done(self):
        return self.index >= len(self.values)

    def peek(self):
        return None if self.done() else self.values[self.index]

    def take(self, where):
        if self.done():
            raise InputError(f"{self.path}: file ends {where} (cut short?)")
        self.index += 1
        return self.values[self.index - 1]

    def statement(self, where):
        """Words up to the next ';', which is consumed."""
        start = self.index
        while not self.done() and self.values[self.index] != ";":
            self.index += 1
        if self.done():
            raise InputError(f"{self.path}:{self.line(start)}: statement {where} not closed by ';' (cut short?)")
        self.index += 1
        return self.values[start:self.index - 1]


def number(cursor, word, where):
    try:
        return Decimal(word)
    except InvalidOperation:
        raise cursor.error(f"{where}: '{word}' is not a number", cursor.index - 1)


def on_grid(value):
    return value.quantize(GRID_UM)


def box(layer, mask, x0, y0, x1, y1):
    return (layer, mask, on_grid(min(x0, x1)), on_grid(min(y0, y1)), on_grid(max(x0, x1)), on_grid(max(y0, y1)))


def show_box(shape):
    layer, mask, *corners = shape
    text = " ".join(format(value.normalize(), "f") for value in corners)
    return f"{layer}{f' MASK {mask}' if mask else ''} ({text})"


# ----------------------------------------------------------------------------
# DEF reader
# ----------------------------------------------------------------------------
def def_point(words, index, where):
    if words[index:index + 1] != ["("] or words[index + 3:index + 4] != [")"]:
        raise InputError(f"{where}: expected a point '( x y )' at '{' '.join(words[index:index + 4])}'")
    try:
        return int(words[index + 1]), int(words[index + 2])
    except ValueError:
        raise InputError(f"{where}: point '{' '.join(words[index:index + 4])}' is not in integers")


def place_shape(orient, point, corners, where):
    """A pin shape moved by its placement. The rotated orientations are refused, to avoid a guessed sign."""
    px, py = point
    x0, y0, x1, y1 = corners
    if orient == "N":
        return px + x0, py + y0, px + x1, py + y1
    if orient == "S":
        return px - x1, py - y1, px - x0, py - y0
    if orient == "FN":
        return px - x1, py + y0, px - x0, py + y1
    if orient == "FS":
        return px + x0, py - y1, px + x1, py - y0
    raise InputError(f"{where}: pin orientation {orient} is not handled by this check (N, S, FN, FS only)")


def parse_def_pin(words, where):
    if len(words) < 3 or words[0] != "-" or words[-1] != ";":
        raise InputError(f"{where}: cannot read pin statement '{' '.join(words[:6])}'")
    name = unescape(words[1])
    where = f"{where}: pin {name}"
    pin = {"direction": None, "use": "SIGNAL", "ports": []}
    ports = pin["ports"]
    index = 2
    end = len(words) - 1
    while index < end:
        if words[index] != "+":
            raise InputError(f"{where}: unexpected '{words[index]}'")
        key = words[index + 1] if index + 1 < end else ""
        stop = index + 2
        while stop < end and words[stop] != "+":
            stop += 1
        values = words[index + 2:stop]
        index = stop
        if key in ("NET", "DIRECTION", "USE") and len(values) != 1:
            raise InputError(f"{where}: + {key} {' '.join(values)} is not one word")
        if key == "NET":
            continue
        if key == "SPECIAL" and not values:
            continue
        if key == "DIRECTION":
            pin["direction"] = values[0].upper()
        elif key == "USE":
            pin["use"] = values[0].upper()
        elif key == "PORT" and not values:
            ports.append({"shapes": [], "place": None})
        elif key == "LAYER" and values:
            if not ports:
                ports.append({"shapes": [], "place": None})
            layer, mask, rest = values[0], None, values[1:]
            while rest and rest[0] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                if len(rest) < 2:
                    raise InputError(f"{where}: + LAYER {layer} {rest[0]} without a value")
                mask = rest[1] if rest[0] == "MASK" else mask
                rest = rest[2:]
            if len(rest) != 8:
                raise InputError(f"{where}: cannot read + LAYER {' '.join(values)}")
            ports[-1]["shapes"].append((layer, mask, def_point(rest, 0, where) + def_point(rest, 4, where)))
        elif key in ("PLACED", "FIXED", "COVER"):
            if not ports:
                ports.append({"shapes": [], "place": None})
            if len(values) != 5:
                raise InputError(f"{where}: cannot read + {key} {' '.join(values)}")
            if ports[-1]["place"] is not None:
                raise InputError(f"{where}: a second placement in one port")
            ports[-1]["place"] = (def_point(values, 0, where), values[4])
        elif key in ("POLYGON", "VIA"):
            raise InputError(f"{where}: + {key} shapes are not handled by this check")
        elif key in ("NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY") or key.startswith("ANTENNA"):
            continue
        else:
            raise InputError(f"{where}: cannot read '+ {key} {' '.join(values)}'")
    return name, pin


def read_def(path, design):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    seen_design = scale = die = declared = None
    pins = {}
    section = properties = ended = False
    statement, start = [], 0
    with open(path, errors="replace") as handle:
        for line_number, line in enumerate(handle, 1):
            if section:
                words = line.split()
                if words[:2] == ["END", "PINS"]:
                    if statement:
                        raise InputError(f"{path}:{start}: pin statement not closed by ';'")
                    section = False
                    continue
                if not words:
                    continue
                if not statement:
                    start = line_number
                statement.extend(words)
                if statement[-1] == ";":
                    name, pin = parse_def_pin(statement, f"{path}:{start}")
                    if name in pins:
                        raise InputError(f"{path}:{start}: pin {name} twice")
                    pins[name] = pin
                    statement = []
                continue
            if properties:
                properties = line.split()[:2] != ["END", "PROPERTYDEFINITIONS"]
                continue
            if not line.startswith(("DESIGN", "UNITS", "DIEAREA", "PINS", "END", "PROPERTYDEFINITIONS")):
                continue
            words = line.split()
            if words[0] == "PROPERTYDEFINITIONS":
                properties = True
                continue
            where = f"{path}:{line_number}"
            if words[0] in ("DESIGN", "UNITS", "DIEAREA", "PINS") and words[-1] != ";":
                raise InputError(f"{where}: {words[0]} statement not on one line")
            if words[0] == "DESIGN":
                if len(words) != 3 or seen_design is not None:
                    raise InputError(f"{where}: cannot read '{line.strip()}'")
                seen_design = words[1]
            elif words[0] == "UNITS":
                if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) != 5 or not words[3].isdigit():
                    raise InputError(f"{where}: cannot read '{line.strip()}'")
                scale = int(words[3])
            elif words[0] == "DIEAREA":
                if len(words) != 10:
                    raise InputError(f"{where}: DIEAREA is not one rectangle: '{line.strip()}'")
                die = def_point(words, 1, where) + def_point(words, 5, where)
            elif words[0] == "PINS":
                if declared is not None or len(words) != 3 or not words[1].isdigit():
                    raise InputError(f"{where}: cannot read '{line.strip()}'")
                declared = int(words[1])
                section = True
            elif words[:2] == ["END", "DESIGN"]:
                ended = True
    if seen_design is None:
        raise InputError(f"{path}: no DESIGN statement")
    if seen_design != design:
        raise InputError(f"{path}: design {seen_design}, expected {design}")
    for value, what in ((scale, "UNITS DISTANCE MICRONS"), (die, "DIEAREA"), (declared, "PINS section")):
        if value is None:
            raise InputError(f"{path}: no {what}")
    if section:
        raise InputError(f"{path}: PINS section not closed (cut short?)")
    if not ended:
        raise InputError(f"{path}: no END DESIGN (cut short?)")
    if len(pins) != declared:
        raise InputError(f"{path}: {len(pins)} pins read, {declared} declared")

    units = Decimal(scale)
    for name, pin in pins.items():
        shapes = []
        for port in pin["ports"]:
            if port["shapes"] and port["place"] is None:
                raise InputError(f"{path}: pin {name} has a port with shapes but no placement")
            for layer, mask, corners in port["shapes"]:
                point, orient = port["place"]
                placed = place_shape(orient, point, corners, f"{path}: pin {name}")
                shapes.append(box(layer, mask, *(Decimal(value) / units for value in placed)))
        pin["shapes"] = sorted(shapes)
        del pin["ports"]
    return {"path": path, "die": tuple(Decimal(value) / units for value in die), "pins": pins}


# ----------------------------------------------------------------------------
# LEF reader
# ----------------------------------------------------------------------------
LEF_TOKEN = re.compile(r'(?P<space>\s+|#[^\n]*)|(?P<string>"[^"\n]*")|(?P<word>;|[^\s;"]+)|(?P<bad>.)')
LEF_NAMED_BLOCKS = {"LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE", "MACRO"}
LEF_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING"}
MACRO_SKIPPED = {"CLASS", "SYMMETRY", "SITE", "EEQ", "LEQ", "SOURCE", "FIXEDMASK", "POWER", "PROPERTY"}
PIN_SKIPPED = {"SHAPE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "TAPERRULE", "PROPERTY"}


def skip_lef_block(cursor, name, start):
    while not cursor.done():
        if cursor.take("") == "END" and cursor.peek() == name:
            cursor.take("")
            return
    raise cursor.error(f"block {name} not closed by END {name} (cut short?)", start)


def read_lef_port(cursor, pin_name, shapes):
    layer = None
    while True:
        word = cursor.take(f"inside a PORT of PIN {pin_name}")
        if word == "END":
            return
        words = cursor.statement(f"{word} of PIN {pin_name}")
        if word == "LAYER":
            if not words:
                raise cursor.error(f"PIN {pin_name}: LAYER without a name", cursor.index - 1)
            layer = words[0]
        elif word == "RECT":
            mask = None
            if words[:1] == ["MASK"] and len(words) > 1:
                mask, words = words[1], words[2:]
            if len(words) != 4 or layer is None:
                raise cursor.error(f"PIN {pin_name}: cannot read RECT {' '.join(words)}", cursor.index - 1)
            shapes.append(box(layer, mask, *(number(cursor, word, f"PIN {pin_name}") for word in words)))
        elif word in ("POLYGON", "PATH", "VIA"):
            raise cursor.error(f"PIN {pin_name}: {word} shapes are not handled by this check", cursor.index - 1)
        elif word not in ("WIDTH", "CLASS"):
            raise cursor.error(f"PIN {pin_name}: cannot read {word} in a PORT", cursor.index - 1)


def read_lef_pin(cursor, name):
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    while True:
        word = cursor.take(f"inside PIN {name}")
        if word == "END":
            closing = cursor.take(f"at the END of PIN {name}")
            if closing != name:
                raise cursor.error(f"END {closing} inside PIN {name}", cursor.index - 1)
            pin["shapes"].sort()
            return pin
        if word == "PORT":
            read_lef_port(cursor, name, pin["shapes"])
            continue
        words = cursor.statement(f"{word} of PIN {name}")
        if word in ("DIRECTION", "USE"):
            if not words:
                raise cursor.error(f"PIN {name}: {word} without a value", cursor.index - 1)
            pin[word.lower()] = words[0].upper()
        elif word not in PIN_SKIPPED and not word.startswith("ANTENNA"):
            raise cursor.error(f"PIN {name}: cannot read statement {word}", cursor.index - 1)


def skip_lef_statements(cursor, block, allowed):
    while True:
        word = cursor.take(f"inside {block}")
        if word == "END":
            return
        if word not in allowed:
            raise cursor.error(f"cannot read {word} in {block}", cursor.index - 1)
        cursor.statement(f"{word} of {block}")


def read_lef_macro(cursor, name):
    macro = {"size": None, "origin": None, "foreign": None, "pins": {}}
    while True:
        word = cursor.take(f"inside MACRO {name}")
        if word == "END":
            closing = cursor.take(f"at the END of MACRO {name}")
            if closing != name:
                raise cursor.error(f"END {closing} inside MACRO {name}", cursor.index - 1)
            return macro
        if word == "PIN":
            pin_start = cursor.index - 1
            pin_name = unescape(cursor.take("after PIN"))
            if pin_name in macro["pins"]:
                raise cursor.error(f"PIN {pin_name} twice in MACRO {name}", pin_start)
            macro["pins"][pin_name] = read_lef_pin(cursor, pin_name)
            continue
        if word == "OBS":
            skip_lef_statements(cursor, "OBS", ("LAYER", "RECT", "POLYGON", "PATH", "VIA", "WIDTH"))
            continue
        if word == "DENSITY":
            skip_lef_statements(cursor, "DENSITY", ("LAYER", "RECT"))
            continue
        words = cursor.statement(f"{word} of MACRO {name}")
        if word == "SIZE":
            if len(words) != 3 or words[1] != "BY" or macro["size"]:
                raise cursor.error(f"MACRO {name}: cannot read SIZE {' '.join(words)}", cursor.index - 1)
            macro["size"] = (number(cursor, words[0], "SIZE"), number(cursor, words[2], "SIZE"))
        elif word == "ORIGIN":
            if len(words) != 2 or macro["origin"]:
                raise cursor.error(f"MACRO {name}: cannot read ORIGIN {' '.join(words)}", cursor.index - 1)
            macro["origin"] = (number(cursor, words[0], "ORIGIN"), number(cursor, words[1], "ORIGIN"))
        elif word == "FOREIGN":
            if len(words) not in (1, 3, 4) or macro["foreign"]:
                raise cursor.error(f"MACRO {name}: cannot read FOREIGN {' '.join(words)}", cursor.index - 1)
            point = tuple(number(cursor, value, "FOREIGN") for value in words[1:3]) or (Decimal(0), Decimal(0))
            macro["foreign"] = (words[0], point)
        elif word not in MACRO_SKIPPED:
            raise cursor.error(f"MACRO {name}: cannot read statement {word}", cursor.index - 1)


def read_lef(path, macro_name):
    cursor = Cursor(path, read_text(path), LEF_TOKEN)
    found = None
    while not cursor.done():
        start = cursor.index
        word = cursor.take("")
        if word == "MACRO":
            name = cursor.take("after MACRO")
            if name != macro_name:
                skip_lef_block(cursor, name, start)
            elif found:
                raise cursor.error(f"MACRO {name} twice", start)
            else:
                found = read_lef_macro(cursor, name)
        elif word in LEF_NAMED_BLOCKS:
            skip_lef_block(cursor, cursor.take(f"after {word}"), start)
        elif word in LEF_BLOCKS:
            skip_lef_block(cursor, word, start)
        elif word == "END":
            if cursor.take("after END") != "LIBRARY":
                raise cursor.error("END outside a block", start)
            if not cursor.done():
                raise cursor.error("text after END LIBRARY")
        else:
            cursor.statement(word)
    if found is None:
        raise InputError(f"{path}: no MACRO {macro_name}")
    if found["size"] is None:
        raise InputError(f"{path}: MACRO {macro_name} has no SIZE")
    return found


# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------
LIBERTY_TOKEN = re.compile(r'(?P<space>\s+|\\[ \t]*\r?\n|/\*.*?\*/)|(?P<string>"(?:[^"\\]|\\.)*")|'
                           r'(?P<punct>[(){}:;,])|(?P<word>(?:[^\s(){}:;,"\\/]|/(?!\*))+)|(?P<bad>.)', re.S)


class Group:
    __slots__ = ("kind", "names", "attributes", "groups", "start", "end", "line")

    def __init__(self, kind, names, start, line):
        self.kind, self.names, self.start, self.line = kind, names, start, line
        self.attributes, self.groups, self.end = {}, [], None

    def attribute(self, name):
        """Value and value offsets of a simple attribute, or None."""
        values = self.attributes.get(name)
        return values[0] if values else None


def unquote(word):
    return word[1:-1] if len(word) >= 2 and word[0] == '"' and word[-1] == '"' else word


def read_liberty_body(cursor, group):
    while True:
        if cursor.done():
            if group.kind is None:
                return
            raise InputError(f"{cursor.path}: file ends inside {group.kind} ({', '.join(group.names)}) "
                             f"opened at line {group.line} (cut short?)")
        start = cursor.index
        word = cursor.take("")
        if word == "}":
            if group.kind is None:
                raise cursor.error("'}' outside every group", start)
            group.end = cursor.offsets[start] + 1
            return
        if cursor.kinds[start] != "word":
            raise cursor.error(f"unexpected '{word}' where a statement starts", start)
        mark = cursor.take(f"after {word}")
        if mark == ":":
            values = []
            while True:
                value_index = cursor.index
                value = cursor.take(f"in attribute {word}")
                if value == ";":
                    break
                if cursor.kinds[value_index] == "punct":
                    raise cursor.error(f"attribute {word} not closed by ';'", start)
                values.append((unquote(value), cursor.offsets[value_index], cursor.offsets[value_index] + len(value)))
            if not values:
                raise cursor.error(f"attribute {word} without a value", start)
            group.attributes.setdefault(word, []).append(values[0] if len(values) == 1 else
                                                         (" ".join(value for value, _, _ in values),
                                                          values[0][1], values[-1][2]))
        elif mark == "(":
            names, current = [], ""
            while True:
                value = cursor.take(f"in the arguments of {word}")
                if value == ")":
                    break
                if value == ",":
                    names.append(current)
                    current = ""
                elif value in ("{", "}", ";", "("):
                    raise cursor.error(f"arguments of {word} not closed by ')'", start)
                else:
                    current += unquote(value)
            if current or names:
                names.append(current)
            if cursor.peek() == "{":
                cursor.take("")
                child = Group(word, names, cursor.offsets[start], cursor.line(start))
                read_liberty_body(cursor, child)
                group.groups.append(child)
            elif cursor.peek() == ";":
                cursor.take("")
        else:
            raise cursor.error(f"statement {word} followed by '{mark}'", start)


def read_liberty(path):
    text = read_text(path)
    cursor = Cursor(path, text, LIBERTY_TOKEN)
    root = Group(None, [], 0, 1)
    read_liberty_body(cursor, root)
    if len(root.groups) != 1 or root.groups[0].kind != "library" or root.attributes:
        raise InputError(f"{path}: not one library group")
    return root.groups[0], text


def bus_bits(group, types, path):
    name = group.names[0]
    bus_type = group.attribute("bus_type")
    if bus_type is None:
        raise InputError(f"{path}:{group.line}: bus {name} has no bus_type")
    if bus_type[0] not in types:
        raise InputError(f"{path}:{group.line}: bus {name} has the unknown bus_type {bus_type[0]}")
    first, last = types[bus_type[0]]
    return [f"{name}[{bit}]" for bit in range(min(first, last), max(first, last) + 1)]


def bit_names(name, bus_name, bits, path, line):
    match = re.fullmatch(r"(.*?)\[(\d+)(?::(\d+))?\]", name)
    if not match or match.group(1) not in ("", bus_name):
        raise InputError(f"{path}:{line}: pin {name} inside bus {bus_name} is not one of its bits")
    first = int(match.group(2))
    last = int(match.group(3)) if match.group(3) else first
    names = [f"{bus_name}[{bit}]" for bit in range(min(first, last), max(first, last) + 1)]
    for bit in names:
        if bit not in bits:
            raise InputError(f"{path}:{line}: pin {bit} is outside the range of bus {bus_name}")
    return names


def read_types(group, path):
    types = {}
    for child in group.groups:
        if child.kind != "type":
            continue
        ends = []
        for key in ("bit_from", "bit_to"):
            value = child.attribute(key)
            if value is None or not value[0].isdigit():
                raise InputError(f"{path}:{child.line}: type {' '.join(child.names)} has no integer {key}")
            ends.append(int(value[0]))
        width = child.attribute("bit_width")
        if width and width[0] != str(abs(ends[0] - ends[1]) + 1):
            raise InputError(f"{path}:{child.line}: type {child.names[0]} bit_width disagrees with its range")
        types[child.names[0]] = tuple(ends)
    return types


def liberty_cell(path, cell_name):
    library, text = read_liberty(path)
    cells = [group for group in library.groups if group.kind == "cell" and group.names[:1] == [cell_name]]
    if not cells:
        raise InputError(f"{path}: no cell {cell_name}")
    if len(cells) > 1:
        raise InputError(f"{path}: cell {cell_name} twice")
    cell = cells[0]
    types = read_types(library, path)
    types.update(read_types(cell, path))

    signals, supplies, buses, scalar_groups = {}, [], 0, []

    def add(name, direction, line):
        if name in signals or name in supplies:
            raise InputError(f"{path}:{line}: pin {name} twice in cell {cell_name}")
        signals[name] = direction

    for group in cell.groups:
        direction = group.attribute("direction")
        direction = direction[0].lower() if direction else None
        if group.kind == "pin":
            for name in group.names:
                add(name, direction, group.line)
            scalar_groups.append(group)
        elif group.kind == "bus":
            buses += 1
            bits = dict.fromkeys(bus_bits(group, types, path), direction)
            for inner in group.groups:
                if inner.kind != "pin":
                    continue
                inner_direction = inner.attribute("direction")
                for inner_name in inner.names:
                    for bit in bit_names(inner_name, group.names[0], bits, path, inner.line):
                        if inner_direction:
                            bits[bit] = inner_direction[0].lower()
            for bit, bit_direction in bits.items():
                add(bit, bit_direction, group.line)
        elif group.kind == "pg_pin":
            for name in group.names:
                if name in signals or name in supplies:
                    raise InputError(f"{path}:{group.line}: pin {name} twice in cell {cell_name}")
                supplies.append(name)
        elif group.kind == "bundle":
            raise InputError(f"{path}:{group.line}: bundle {group.names[0]} is not handled by this check")
    return {"signals": signals, "supplies": supplies, "buses": buses, "scalar_groups": scalar_groups,
            "text": text}


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------
VERILOG_TOKEN = re.compile(r'(?P<space>\s+|//[^\n]*|/\*.*?\*/)|(?P<escaped>\\\S+)|(?P<string>"(?:[^"\\\n]|\\.)*")|'
                           r"(?P<word>[A-Za-z_][\w$]*)|(?P<number>\d[\w']*|'[sS]?[bBoOdDhH][\w?]+)|"
                           r"(?P<directive>`\w+)|(?P<punct>.)", re.S)
DIRECTIONS = ("input", "output", "inout")
NET_TYPES = {"wire", "reg", "logic", "tri", "wand", "wor", "supply0", "supply1", "uwire"}


def verilog_name(cursor, index):
    kind, value = cursor.kinds[index], cursor.values[index]
    if kind == "escaped":
        return value[1:]
    if kind == "word":
        return value
    return None


def verilog_range(cursor, where):
    """Bits of an optional [msb:lsb] at the cursor, or None."""
    if cursor.peek() != "[":
        return None
    start = cursor.index
    words = [cursor.take(where) for _ in range(5)]
    if words[2] != ":" or words[4] != "]" or not (words[1].isdigit() and words[3].isdigit()):
        raise cursor.error(f"{where}: cannot read the range {''.join(words)}", start)
    first, last = int(words[1]), int(words[3])
    return range(min(first, last), max(first, last) + 1)


def verilog_declaration(cursor, direction, ports, where, ansi):
    """One direction's names; in a header, stop before the next direction or ')'."""
    while cursor.peek() in NET_TYPES or cursor.peek() == "signed":
        cursor.take(where)
    bits = verilog_range(cursor, where)
    while True:
        index = cursor.index
        name = verilog_name(cursor, index) if not cursor.done() else None
        if name is None or name in DIRECTIONS:
            raise cursor.error(f"{where}: expected a port name at '{cursor.peek()}'", index)
        cursor.take(where)
        expanded = [f"{name}[{bit}]" for bit in bits] if bits is not None else [name]
        if name in ports:
            raise cursor.error(f"{where}: port {name} declared twice", index)
        ports[name] = (direction, expanded)
        mark = cursor.take(where)
        if mark == (")" if ansi else ";"):
            return mark
        if mark != ",":
            raise cursor.error(f"{where}: unexpected '{mark}' in the declaration of {name}", cursor.index - 1)
        if ansi and cursor.peek() in DIRECTIONS:
            return mark


def netlist_ports(path, module):
    cursor = Cursor(path, read_text(path), VERILOG_TOKEN)
    while True:
        while not cursor.done() and cursor.peek() != "module":
            cursor.index += 1
        if cursor.done():
            raise InputError(f"{path}: no module {module}")
        cursor.take("")
        if not cursor.done() and verilog_name(cursor, cursor.index) == module:
            break
    start = cursor.index
    cursor.take("")
    where = f"module {module}"

    if cursor.peek() == "#":
        cursor.take(where)
        depth = 0
        while True:
            word = cursor.take(f"in the parameters of {where}")
            depth += {"(": 1, ")": -1}.get(word, 0)
            if depth == 0:
                break
    header, ports = [], {}
    if cursor.peek() == "(":
        cursor.take(where)
        if cursor.peek() in DIRECTIONS:
            while True:
                direction = cursor.take(where)
                if direction not in DIRECTIONS:
                    raise cursor.error(f"{where}: expected a direction at '{direction}'", cursor.index - 1)
                names_before = len(ports)
                mark = verilog_declaration(cursor, direction, ports, f"port list of {where}", ansi=True)
                header.extend(list(ports)[names_before:])
                if mark == ")":
                    break
        elif cursor.peek() == ")":
            cursor.take(where)
        else:
            while True:
                index = cursor.index
                name = verilog_name(cursor, index) if not cursor.done() else None
                if name is None:
                    raise cursor.error(f"{where}: port list entry '{cursor.peek()}' is not handled", index)
                cursor.take(where)
                header.append(name)
                mark = cursor.take(f"in the port list of {where}")
                if mark == ")":
                    break
                if mark != ",":
                    raise cursor.error(f"{where}: unexpected '{mark}' in the port list", cursor.index - 1)
    if cursor.take(where) != ";":
        raise cursor.error(f"{where}: port list not followed by ';'", cursor.index - 1)

    statement_start = True
    while True:
        word = cursor.take(f"inside {where} before endmodule")
        if word == "endmodule" and cursor.kinds[cursor.index - 1] == "word":
            break
        if statement_start and word in DIRECTIONS and cursor.kinds[cursor.index - 1] == "word":
            verilog_declaration(cursor, word, ports, f"{where} line {cursor.line(cursor.index - 1)}", ansi=False)
            continue
        statement_start = word == ";"

    if len(set(header)) != len(header):
        raise InputError(f"{path}:{cursor.line(start)}: {where} lists a port twice")
    undeclared = [name for name in header if name not in ports]
    unlisted = [name for name in ports if name not in header]
    if undeclared or unlisted:
        raise InputError(f"{path}:{cursor.line(start)}: {where}: ports without a direction "
                         f"{undeclared[:SHOWN]}, declarations outside the port list {unlisted[:SHOWN]}")
    return {bit: direction for name in header for direction, bits in [ports[name]] for bit in bits}


# ----------------------------------------------------------------------------
# Comparisons
# ----------------------------------------------------------------------------
class Result:
    """Verdict and summary of one hand-off file of one level."""

    def __init__(self, level, label):
        self.level, self.label = level, label
        self.summary = ""
        self.counts = {}
        self.details = []
        self.error = None
        self.internal = False

    def differ(self, kind, names, describe=None):
        names = sorted(names) if describe is None else names
        self.counts[kind] = self.counts.get(kind, 0) + len(names)
        if names:
            shown = [describe(name) if describe else name for name in names[:SHOWN]]
            more = f" (and {len(names) - SHOWN} more)" if len(names) > SHOWN else ""
            self.details.append(f"{kind}: {', '.join(shown)}{more}")

    def ok(self):
        return self.error is None and not any(self.counts.values())

    def show(self):
        verdict = "ok  " if self.ok() else "FAIL"
        if self.error:
            print(f"  {verdict} {self.label}: {self.error}")
            return
        differing = ", ".join(f"{count} {kind}" for kind, count in self.counts.items())
        print(f"  {verdict} {self.label}: {self.summary}; differing: {differing}")
        for line in self.details:
            print(f"         {line}")


def outline_text(values):
    return " ".join(format(value.normalize(), "f") for value in values)


def compare_lef(result, level, layout, macro):
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    size = macro["size"]
    origin = macro["origin"] or (Decimal(0), Decimal(0))
    problems = []
    if die[0] != 0 or die[1] != 0:
        problems.append(f"DIEAREA starts at {outline_text(die[:2])}")
    if abs(size[0] - width) > GRID_UM or abs(size[1] - height) > GRID_UM:
        problems.append(f"SIZE {outline_text(size)} against DIEAREA {outline_text((width, height))}")
    if origin != (0, 0):
        problems.append(f"ORIGIN {outline_text(origin)}")
    if macro["foreign"] and (macro["foreign"][0] != level or macro["foreign"][1] != (0, 0)):
        problems.append(f"FOREIGN {macro['foreign'][0]} {outline_text(macro['foreign'][1])}")
    result.differ("outline", problems, str)

    layout_pins, lef_pins = layout["pins"], macro["pins"]
    common = sorted(set(layout_pins) & set(lef_pins))
    result.differ("only in LEF", set(lef_pins) - set(layout_pins))
    result.differ("only in DEF", set(layout_pins) - set(lef_pins))
    for key, label in (("direction", "direction"), ("use", "use")):
        names = [name for name in common if lef_pins[name][key] != layout_pins[name][key]]
        result.differ(label, names, lambda name, key=key: f"{name} (LEF {lef_pins[name][key]}, "
                                                          f"DEF {layout_pins[name][key]})")

    def shape_difference(name):
        lef_shapes, def_shapes = list(lef_pins[name]["shapes"]), list(layout_pins[name]["shapes"])
        for shape in list(lef_shapes):
            if shape in def_shapes:
                lef_shapes.remove(shape)
                def_shapes.remove(shape)
        lef_text = show_box(lef_shapes[0]) if lef_shapes else "none"
        def_text = show_box(def_shapes[0]) if def_shapes else "none"
        return f"{name} (LEF {lef_text}, DEF {def_text})"

    result.differ("shapes", [name for name in common if lef_pins[name]["shapes"] != layout_pins[name]["shapes"]],
                  shape_difference)
    shapes = sum(len(layout_pins[name]["shapes"]) for name in common)
    result.summary = (f"SIZE {' x '.join(outline_text([value]) for value in size)} um, ORIGIN "
                      f"{outline_text(origin)}{'' if macro['origin'] else ' (default)'}; "
                      f"{len(common)} pins and {shapes} DEF shapes compared")


def compare_netlist(result, layout_signals, ports, module):
    result.differ("only in netlist", set(ports) - set(layout_signals))
    result.differ("only in DEF", set(layout_signals) - set(ports))
    names = [name for name in sorted(set(ports) & set(layout_signals))
             if ports[name].upper() != layout_signals[name]]
    result.differ("direction", names, lambda name: f"{name} (netlist {ports[name]}, DEF {layout_signals[name]})")
    result.summary = f"module {module}, {len(set(ports) & set(layout_signals))} ports compared with the DEF"


def compare_liberty(result, level, layout, layout_signals, cell, ports):
    signals = cell["signals"]
    result.differ("only in Liberty", set(signals) - set(layout_signals))
    result.differ("only in DEF", set(layout_signals) - set(signals))
    if ports is None:
        result.details.append("not compared with the netlist, which could not be read")
    else:
        result.differ("not in netlist", set(signals) - set(ports))
        result.differ("only in netlist", set(ports) - set(signals))
    common = sorted(set(signals) & set(layout_signals))
    names = [name for name in common if (signals[name] or "none").upper() != layout_signals[name]]
    result.differ("direction", names, lambda name: f"{name} (Liberty {signals[name]}, DEF {layout_signals[name]})")
    layout_supplies = sorted(name for name, pin in layout["pins"].items() if pin["use"] in SUPPLY_USES)
    if sorted(cell["supplies"]) != layout_supplies:
        result.differ("pg_pin", [f"Liberty {' '.join(cell['supplies']) or 'none'}, "
                                 f"DEF {' '.join(layout_supplies) or 'none'}"], str)
    else:
        result.counts["pg_pin"] = 0
    result.summary = (f"cell {level}, {len(common)} signal pins compared ({cell['buses']} buses), "
                      f"pg_pin {' '.join(cell['supplies']) or 'none'}")


def guarded(result, work):
    try:
        work()
    except InputError as error:
        result.error = str(error)
    except Exception as error:
        result.error = f"internal error {type(error).__name__}: {error}"
        result.internal = True
        traceback.print_exc(file=sys.stderr)


def check_level(level, folder, def_path):
    results = []
    layout = {}
    layout_result = Result(level, os.path.basename(def_path))
    guarded(layout_result, lambda: layout.update(read_def(def_path, level)))
    if layout_result.error:
        return [layout_result]
    pins = layout["pins"]
    layout_signals = {name: pin["direction"] or "none" for name, pin in pins.items() if pin["use"] not in SUPPLY_USES}
    print(f"{level}: {def_path}, die {outline_text(layout['die'])} um, {len(pins)} pins "
          f"({len(layout_signals)} signal, {len(pins) - len(layout_signals)} supply)")

    lef = Result(level, f"{level}.lef")
    guarded(lef, lambda: compare_lef(lef, level, layout, read_lef(os.path.join(folder, f"{level}.lef"), level)))
    results.append(lef)

    netlist = Result(level, f"{level}.v")
    ports = {}
    guarded(netlist, lambda: ports.update(netlist_ports(os.path.join(folder, f"{level}.v"), level)))
    if not netlist.error:
        guarded(netlist, lambda: compare_netlist(netlist, layout_signals, ports, level))
    results.append(netlist)

    for corner in CORNERS:
        liberty = Result(level, f"{level}_{corner}.lib")
        path = os.path.join(folder, f"{level}_{corner}.lib")
        guarded(liberty, lambda: compare_liberty(liberty, level, layout, layout_signals, liberty_cell(path, level),
                                                 None if netlist.error else ports))
        results.append(liberty)
    for result in results:
        result.show()
    return results


def run_check(handoff, way_def, top_def):
    """Results of every file of both levels; prints the summary and the verdict."""
    results = []
    for level, def_path in (("sbl_way", way_def), ("sbl", top_def)):
        level_results = check_level(level, os.path.join(handoff, level), def_path)
        if len(level_results) == 1 and level_results[0].error:
            print(f"{level}:")
            level_results[0].show()
        results.extend(level_results)
    passed = all(result.ok() for result in results)
    print("PASS" if passed else "FAIL")
    return results, passed


# ----------------------------------------------------------------------------
# Spoiled copies
# ----------------------------------------------------------------------------
def macro_span(text, level, path):
    start = re.search(rf"^\s*MACRO\s+{re.escape(level)}\s*$", text, re.M)
    end = re.search(rf"^\s*END\s+{re.escape(level)}\s*$", text[start.end():] if start else "", re.M)
    if not start or not end:
        raise InputError(f"{path}: no MACRO {level} block to spoil")
    return start.end(), start.end() + end.start()


def move_rectangle(text, level, path):
    first, last = macro_span(text, level, path)
    pin = re.compile(r"^\s*PIN\s+(\S+)\s*$", re.M).search(text, first, last)
    rect = re.compile(r"^(\s*RECT\s+(?:MASK\s+\S+\s+)?)(\S+)(\s+)(\S+)(\s+)(\S+)(\s+)(\S+)", re.M)
    found = rect.search(text, pin.end(), last) if pin else None
    if not found:
        raise InputError(f"{path}: no pin rectangle to spoil")
    parts = list(found.groups())
    for index in (1, 5):
        parts[index] = format((Decimal(parts[index]) + SPOIL_SHIFT_UM).normalize(), "f")
    spoiled = text[:found.start()] + "".join(parts) + text[found.end():]
    return spoiled, f"rectangle of pin {pin.group(1)} moved by {SPOIL_SHIFT_UM} um"


def change_size(text, level, path):
    first, last = macro_span(text, level, path)
    found = re.compile(r"^(\s*SIZE\s+)(\S+)", re.M).search(text, first, last)
    if not found:
        raise InputError(f"{path}: no SIZE to spoil")
    width = format((Decimal(found.group(2)) + SPOIL_SIZE_UM).normalize(), "f")
    return text[:found.start(2)] + width + text[found.end(2):], f"SIZE width {found.group(2)} to {width}"


def first_signal_pin(path, level):
    cell = liberty_cell(path, level)
    for group in cell["scalar_groups"]:
        direction = group.attribute("direction")
        if direction and direction[0] in ("input", "output"):
            return cell["text"], group, direction
    raise InputError(f"{path}: no scalar input or output pin to spoil")


def remove_pin(path, level):
    text, group, _ = first_signal_pin(path, level)
    return text[:group.start] + text[group.end:], f"pin {group.names[0]} removed"


def flip_direction(path, level):
    text, group, (value, first, last) = first_signal_pin(path, level)
    flipped = "output" if value == "input" else "input"
    return text[:first] + flipped + text[last:], f"direction of pin {group.names[0]} {value} to {flipped}"


def cut_short(path, level):
    text = read_text(path)
    cut = text.rfind("\n", 0, len(text) // 2) + 1
    return text[:cut], f"cut short at line {text.count(chr(10), 0, cut) + 1} of {text.count(chr(10))}"


SPOILS = [
    ("a", "sbl_way", "sbl_way.lef", "shapes", lambda path, level: move_rectangle(read_text(path), level, path)),
    ("b", "sbl", "sbl.lef", "outline", lambda path, level: change_size(read_text(path), level, path)),
    ("c", "sbl_way", "sbl_way_fast.lib", "only in DEF", remove_pin),
    ("d", "sbl", "sbl_slow.lib", "direction", flip_direction),
    ("e", "sbl_way", "sbl_way_slow.lib", None, cut_short),
]


def build_spoiled(handoff, folder, level, label, spoil):
    """A hand-off copy of links to the real files, with one spoiled file."""
    if os.path.lexists(folder):
        shutil.rmtree(folder)
    for each in LEVELS:
        os.makedirs(os.path.join(folder, each))
        for name in (f"{each}.lef", f"{each}.v") + tuple(f"{each}_{corner}.lib" for corner in CORNERS):
            if (each, name) != (level, label):
                os.symlink(os.path.abspath(os.path.join(handoff, each, name)), os.path.join(folder, each, name))
    source = os.path.join(handoff, level, label)
    spoiled, description = spoil(source, level)
    if spoiled == read_text(source):
        raise InputError(f"{source}: the spoil changed nothing")
    with open(os.path.join(folder, level, label), "w") as handle:
        handle.write(spoiled)
    return description


def self_test(args):
    print("self-test on the real inputs")
    results, passed = run_check(args.handoff, args.way_def, args.top_def)
    if not passed:
        print("FAIL self-test: the real inputs do not pass")
        return 1
    failures = []
    for case, level, label, kind, spoil in SPOILS:
        folder = os.path.join(args.work, f"spoiled_{case}")
        try:
            description = build_spoiled(args.handoff, folder, level, label, spoil)
            output = io.StringIO()
            with contextlib.redirect_stdout(output):
                results, passed = run_check(folder, args.way_def, args.top_def)
            with open(os.path.join(folder, "check.log"), "w") as handle:
                handle.write(output.getvalue())
        except Exception as error:
            print(f"case ({case}) {level}/{label}: could not be run: {type(error).__name__}: {error}")
            failures.append(case)
            continue
        target = [result for result in results if result.level == level and result.label == label]
        others = [result for result in results if result not in target and not result.ok()]
        if kind is None:
            caught = bool(target) and target[0].error is not None and not target[0].internal
            reason = target[0].error if caught else "no read error"
        else:
            caught = bool(target) and target[0].error is None and target[0].counts.get(kind, 0) > 0
            reason = f"{target[0].counts.get(kind, 0)} {kind}" if target and not target[0].error else \
                (target[0].error if target else "file not checked")
        internal = any(result.internal for result in results)
        good = not passed and caught and not others and not internal
        verdict = "FAIL as it should" if good else "NOT CAUGHT"
        print(f"case ({case}) {level}/{label}, {description}: check {'PASS' if passed else 'FAIL'}, "
              f"{verdict} ({reason}{'; other files fail too' if others else ''})")
        if not good:
            failures.append(case)
    print("FAIL self-test" if failures else "PASS self-test")
    return 1 if failures else 0


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
class Parser(argparse.ArgumentParser):
    def error(self, message):
        self.print_usage(sys.stderr)
        print(f"check_handoff_views: {message}", file=sys.stderr)
        print("FAIL")
        sys.exit(1)


def main():
    parser = Parser(description="Abstract, timing views and netlist of both levels' hand-off against the layout.")
    parser.add_argument("--handoff", default="build/handoff", help="hand-off folder holding sbl/ and sbl_way/")
    parser.add_argument("--way-def", default="build/sbl_way_eco/final.def", help="final DEF of sbl_way")
    parser.add_argument("--top-def", default="build/sbl/final.def", help="final DEF of sbl")
    parser.add_argument("--work", default="build/handoff/work/view_check", help="folder of the spoiled copies")
    parser.add_argument("--self-test", action="store_true", help="check that spoiled copies of the views fail")
    args = parser.parse_args()
    signal.signal(signal.SIGPIPE, signal.SIG_DFL)
    try:
        if args.self_test:
            return self_test(args)
        results, passed = run_check(args.handoff, args.way_def, args.top_def)
        return 0 if passed else 1
    except Exception as error:
        traceback.print_exc(file=sys.stderr)
        print(f"check_handoff_views: {type(error).__name__}: {error}")
        print("FAIL self-test" if args.self_test else "FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
