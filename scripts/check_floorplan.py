#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ============================================================================
import argparse
import copy
import fnmatch
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.environ.get("PLATFORM_DIR",
                          os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
TECH_LEF = os.path.join(PLATFORM, "lef/asap7_tech_1x_201209.lef")
CELL_LEFS = [os.path.join(PLATFORM, f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
REPEATER = re.compile(r"(BUF|INV|HB|CKBUF|CKINV)")
PIN_EDGE_OF = {"west": {"R0": "west", "MX": "west", "FS": "west", "MY": "east", "R180": "east", "FN": "east",
                        "N": "west", "S": "east"}}


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def tcl_words(text):
    words, depth, word, quoted = [], 0, "", False
    for char in text:
        if char == "{" and not quoted:
            if depth:
                word += char
            depth += 1
        elif char == "}" and not quoted:
            depth -= 1
            if depth:
                word += char
            elif depth == 0:
                words.append(word)
                word = ""
        elif char.isspace() and depth == 0:
            if word:
                words.append(word)
                word = ""
        else:
            word += char
    if depth:
        raise CheckError(f"unbalanced braces in {text!r}")
    if word:
        words.append(word)
    return words


def read_settings(path):
    settings = {}
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    # A braced value may run over several lines.
    lines, pending = [], ""
    for line in text.splitlines():
        pending = f"{pending} {line.strip()}" if pending else line
        if pending.count("{") == pending.count("}"):
            lines.append(pending)
            pending = ""
    if pending:
        raise CheckError(f"{path}: unbalanced braces at the end")
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        # A loop computes its settings from files at run time. None of them is
        # a target here, and a check that needs one fails on its absence.
        if re.match(r"(foreach|for|while|if)\s", line):
            continue
        match = re.match(r"set\s+(\w+)\s+(.*)$", line)
        if not match:
            raise CheckError(f"{path}:{number}: not a plain setting: {line}")
        value = match.group(2).split(";#")[0].strip()
        # A value that the flow computes is kept as written.
        if value.startswith("["):
            settings[match.group(1)] = value
            continue
        words = tcl_words(value)
        if len(words) != 1:
            raise CheckError(f"{path}:{number}: value is not one word: {value}")
        settings[match.group(1)] = words[0]
    return settings


def read_lef(paths):
    macros, pitches = {}, {}
    for path in paths:
        macro = pin = layer = use = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and macro is None and len(words) == 2:
                    layer = words[1]
                elif words[0] == "PITCH" and layer and macro is None:
                    pitches[layer] = float(words[1])
                elif words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = {"size": None, "pins": [], "class": ""}
                elif macro and pin is None and words[0] == "CLASS":
                    macros[macro]["class"] = " ".join(w for w in words[1:] if w != ";")
                elif macro and words[0] == "SIZE":
                    macros[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin, use = words[1], "SIGNAL"
                elif macro and pin and words[0] == "USE":
                    use = words[1]
                elif macro and pin and words[0] == "RECT" and use == "SIGNAL":
                    macros[macro]["pins"].append(tuple(float(w) for w in words[1:5]))
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return macros, pitches


def read_def(path):
    design = {"components": {}, "pins": {}, "stripes": [], "nets": {}, "routed_layers": set()}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    design["dbu"] = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [int(n) for n in re.findall(r"-?\d+", stripped)]
                    design["die"] = numbers[:4]
                elif re.match(r"(COMPONENTS|PINS|SPECIALNETS|NETS) ", stripped):
                    section = stripped.split()[0]
                continue
            if stripped == f"END {section}":
                section = None
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            parse_statement(design, section, statement.strip())
            statement = ""
    if "die" not in design:
        raise CheckError(f"{path}: no DIEAREA")
    return design


def parse_statement(design, section, text):
    scale = design["dbu"]
    if section == "COMPONENTS":
        match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if not match:
            match_unplaced = re.match(r"- (\S+) (\S+)", text)
            design["components"][match_unplaced.group(1)] = {
                "master": match_unplaced.group(2), "status": "UNPLACED", "x": 0.0, "y": 0.0, "orient": "N"}
            return
        name, master, status, x, y, orient = match.groups()
        design["components"][name] = {"master": master, "status": status,
                                      "x": int(x) / scale, "y": int(y) / scale, "orient": orient}
    elif section == "PINS":
        name = text.split()[1]
        net = re.search(r"\+ NET (\S+)", text)
        use = re.search(r"\+ USE (\S+)", text)
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        design["pins"][name] = {
            "net": net.group(1) if net else name,
            "use": use.group(1) if use else "SIGNAL",
            "layers": [(layer, [int(v) / scale for v in box]) for layer, *box in layers],
            "at": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
        }
    elif section == "SPECIALNETS":
        net = text.split()[1]
        for layer, width, x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", text):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            design["stripes"].append((net, layer, int(width) / scale,
                                      int(x0) / scale, int(y0) / scale, int(x1) / scale, int(y1) / scale))
    elif section == "NETS":
        name = text.split()[1]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
        for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)", text):
            design["routed_layers"].add(layer)


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise CheckError(f"not a metal layer: {name}")
    return int(match.group(1))


def layer_range_top(text):
    return layer_number(text.split("-")[-1])


def stripe_box(stripe):
    _, _, width, x0, y0, x1, y1 = stripe
    half = width / 2
    return (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def component_box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Report:
    def __init__(self, level, pending):
        self.level = level
        self.pending = pending
        self.rows = []

    def add(self, check, ok, detail):
        key = f"floorplan_{self.level}_{check}"
        if key in self.pending:
            state = "STALE" if ok else "PENDING"
        else:
            state = "PASS" if ok else "FAIL"
        self.rows.append((check, state, detail))

    def failed(self):
        return [row for row in self.rows if row[1] in ("FAIL", "STALE")]

    def show(self):
        for check, state, detail in self.rows:
            print(f"{state:8s} {check:18s} {detail}")


def check_die(report, design, targets):
    width = (design["die"][2] - design["die"][0]) / design["dbu"]
    height = (design["die"][3] - design["die"][1]) / design["dbu"]
    want = targets["die_um"]
    ok = abs(width - want[0]) < 0.001 and abs(height - want[1]) < 0.001
    report.add("die", ok, f"{width:.3f} x {height:.3f} um, target {want[0]} x {want[1]}")


def core_box(design, settings):
    margin = float(settings["core_margin"])
    die = [v / design["dbu"] for v in design["die"]]
    return (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)


def check_utilization(report, design, settings, targets, lefs):
    core = core_box(design, settings)
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill": 0.0}
    for component in design["components"].values():
        macro = lefs.get(component["master"])
        if macro is None or not macro["size"]:
            raise CheckError(f"no LEF size for {component['master']}")
        kind = ("macros" if macro["class"].startswith("BLOCK") else "fill" if macro["class"] == "CORE SPACER"
                else "taps" if macro["class"] == "CORE WELLTAP" else "cells")
        areas[kind] += macro["size"][0] * macro["size"][1]
    area = (core[2] - core[0]) * (core[3] - core[1])

    # Fill and decap cells are left out, so that a routed layout is judged on
    # the same placed cells, taps and banks as the floorplan. After routing the
    # cells include the clock tree and the repair buffers.
    share = 100 * (areas["cells"] + areas["taps"] + areas["macros"]) / area
    bare = 100 * (areas["cells"] + areas["macros"]) / area
    want, tol = targets["utilization_pct"], targets["utilization_tol_pct"]
    report.add("utilization", abs(share - want) <= tol,
               f"cells, taps and macros {share:.1f}% of the core, target {want}% +- {tol} "
               f"(cells and macros alone {bare:.1f}%, fill and decap left out)")


def banks_of(design, targets):
    return {name: c for name, c in design["components"].items() if c["master"] == targets["bank_master"]}


def bank_pin_edge(lef_macro):
    width = lef_macro["size"][0]
    xs = [x for box in lef_macro["pins"] for x in (box[0], box[2])]
    if not xs:
        raise CheckError("bank LEF has no signal pins")
    if max(xs) < width / 2:
        return "west"
    if min(xs) > width / 2:
        return "east"
    raise CheckError("bank signal pins are not on one vertical edge")


def check_banks(report, design, targets, lefs, sizes):
    banks = banks_of(design, targets)
    report.add("bank_count", len(banks) == targets["banks"], f"{len(banks)} banks, target {targets['banks']}")
    native = bank_pin_edge(lefs[targets["bank_master"]])
    edges, problems, channels = {}, [], []
    for name, bank in banks.items():
        if bank["status"] not in ("FIXED", "FIRM", "PLACED"):
            problems.append(f"{name} is not placed")
            continue
        if native != "west" or bank["orient"] not in PIN_EDGE_OF["west"]:
            problems.append(f"{name} has orientation {bank['orient']}")
            continue
        edges[name] = (PIN_EDGE_OF["west"][bank["orient"]], component_box(bank, sizes))
    east = [(n, b) for n, (e, b) in edges.items() if e == "east"]
    west = [(n, b) for n, (e, b) in edges.items() if e == "west"]
    paired = set()
    for name, box in east:
        partner = None
        for other, other_box in west:
            gap = other_box[0] - box[2]
            if other not in paired and abs(gap - targets["channel_um"]) <= targets["channel_tol_um"] \
                    and overlaps((box[0], box[1], other_box[2], box[3]), other_box):
                partner = other
                channels.append((box[2], max(box[1], other_box[1]), other_box[0], min(box[3], other_box[3])))
                break
        if partner is None:
            problems.append(f"{name} faces no bank across a channel of {targets['channel_um']} um")
        else:
            paired.update({name, partner})
    for name, _ in west:
        if name not in paired:
            problems.append(f"{name} faces no bank across a channel of {targets['channel_um']} um")
    report.add("bank_orientation", not problems,
               "; ".join(problems) if problems else f"{len(channels)} facing pairs, channels of "
               + ", ".join(f"{c[2] - c[0]:.3f}" for c in channels) + " um")
    return edges, channels


def check_keepouts(report, design, targets, edges, channels):
    keepout = targets["pin_keepout_um"]
    regions = []
    for name, (edge, box) in edges.items():
        if edge == "east":
            regions.append((f"{name} pin strip", (box[2] - keepout, box[1], box[2], box[3])))
        else:
            regions.append((f"{name} pin strip", (box[0], box[1], box[0] + keepout, box[3])))
    regions += [(f"channel at x {c[0]:.3f}", c) for c in channels]
    hits = []
    for stripe in design["stripes"]:
        if stripe[1] != "M5" or stripe[2] == 0:
            continue
        for label, region in regions:
            if overlaps(stripe_box(stripe), region):
                hits.append(f"{stripe[0]} M5 at x {stripe[3]:.3f} in {label}")
    report.add("keepouts", bool(regions) and not hits,
               "; ".join(hits[:4]) if hits else f"no M5 strap in {len(regions)} pin strips and channels")


def check_logic_band(report, design, settings, targets, edges):
    if not edges:
        report.add("logic_band", False, "no banks")
        return
    core = core_box(design, settings)
    band = min(box[1] for _, box in edges.values()) - float(settings["bank_halo"]) - core[1]
    want, tol = targets["logic_band_um"], targets["logic_band_tol_um"]
    report.add("logic_band", abs(band - want) <= tol, f"{band:.3f} um, target {want} +- {tol}")


def check_pins(report, design, targets, pitches):
    die = [v / design["dbu"] for v in design["die"]]
    span = targets["pin_span_um"]
    problems, places = [], {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            layers = {layer for layer, _ in pin["layers"]}
            if layers != {targets["supply_pin_layer"]}:
                problems.append(f"supply pin {name} on {sorted(layers)}")
            continue
        if pin["at"] is None or not pin["layers"]:
            problems.append(f"{name} is not placed")
            continue
        layer, box = pin["layers"][0]
        x, y = pin["at"]
        if layer not in targets["pin_layers"]:
            problems.append(f"{name} on {layer}")
        shape = (x + box[0], y + box[1], x + box[2], y + box[3])
        edge = ("bottom" if shape[1] <= die[1] + 1e-6 else "top" if shape[3] >= die[3] - 1e-6
                else "left" if shape[0] <= die[0] + 1e-6 else "right" if shape[2] >= die[2] - 1e-6 else None)
        if edge != targets["pin_edge"]:
            problems.append(f"{name} at ({x:.3f}, {y:.3f}) is not on the {targets['pin_edge']} edge")
        elif not span[0] <= x <= span[1]:
            problems.append(f"{name} at x {x:.3f} lies outside {span[0]} to {span[1]} um")
        places.setdefault(layer, []).append(x)
    for layer, xs in places.items():
        xs.sort()
        spacing = targets["pin_min_tracks"] * pitches[layer]
        close = [f"{a:.3f}" for a, b in zip(xs, xs[1:]) if b - a < spacing - 1e-6]
        if close:
            problems.append(f"{len(close)} {layer} pins closer than {spacing:.3f} um, first at x {close[0]}")
    count = sum(len(xs) for xs in places.values())
    report.add("pins", count > 0 and not problems,
               "; ".join(problems[:4]) if problems else f"{count} signal pins on the {targets['pin_edge']} edge")


def check_layers(report, design, settings, limits, targets):
    routing = limits.get("routing", {})
    if "top_layer" not in routing or "top_supply_layer" not in routing:
        report.add("routing_layers", False, "the limits give no [routing] top_layer and top_supply_layer")
        return
    top, supply = layer_number(routing["top_layer"]), layer_number(routing["top_supply_layer"])
    problems = []
    for key in ("signal_layers", "clock_layers"):
        if layer_range_top(settings[key]) > top:
            problems.append(f"{key} {settings[key]} above {routing['top_layer']}")
    if settings["supply_pin_layer"] != targets["supply_pin_layer"]:
        problems.append(f"supply pins on {settings['supply_pin_layer']}")
    over = sorted({s[1] for s in design["stripes"] if layer_number(s[1]) > supply})
    if over:
        problems.append(f"supply wires on {', '.join(over)} above {routing['top_supply_layer']}")
    signal_over = sorted(layer for layer in design["routed_layers"] if layer_number(layer) > top)
    pin_over = sorted({layer for p in design["pins"].values() if p["use"] not in ("POWER", "GROUND")
                       for layer, _ in p["layers"] if layer_number(layer) > top})
    if signal_over or pin_over:
        problems.append(f"signals on {', '.join(signal_over + pin_over)} above {routing['top_layer']}")
    report.add("routing_layers", not problems,
               "; ".join(problems) if problems else
               f"signals to {routing['top_layer']}, supplies to {routing['top_supply_layer']}")


def check_chains(report, design, settings, targets):
    loads = {}
    drivers = {}
    for net, terms in design["nets"].items():
        for comp, pin in terms:
            loads.setdefault(net, []).append((comp, pin))
            drivers[(comp, pin)] = net
    components = design["components"]
    scan_flop = settings["scan_flop"]
    flops = {n for n, c in components.items() if c["master"].startswith(scan_flop)}
    no_end = tcl_words(settings["scan_no_end"])
    port_net = {name: pin["net"] for name, pin in design["pins"].items()}
    out_port = {pin["net"]: name for name, pin in design["pins"].items()
                if name.startswith(settings["scan_out_ports"] + "[")}

    def next_flop(net, seen):
        frontier = [net]
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for comp, pin in loads.get(current, []):
                if comp in flops and pin == "SI":
                    return comp, current
                master = components.get(comp, {}).get("master", "")
                if REPEATER.match(master) and (comp, "Y") in drivers:
                    frontier.append(drivers[(comp, "Y")])
        return None, None

    problems, lengths, chained = [], [], set()
    count = targets["scan_chains"]
    first = targets.get("scan_chain_first", 0)
    for chain in range(first, first + count):
        port = f"{settings['scan_in_ports']}[{chain}]"
        if port not in port_net:
            problems.append(f"no port {port}")
            continue
        net, length, last = port_net[port], 0, None
        end = None
        while True:
            # Each link gets a search of its own: a QN net can also feed logic,
            # and repair inverters on it reach nets that later links need.
            flop, _ = next_flop(net, set())
            if flop is None:
                break
            if flop in chained:
                problems.append(f"chain {chain} reaches {flop} twice")
                break
            chained.add(flop)
            length += 1
            last = flop
            net = drivers.get((flop, "QN"))
            if net is None:
                problems.append(f"chain {chain}: {flop} QN is open")
                break
            end = out_port.get(net) or end_through_buffers(net, loads, components, drivers, out_port)
            if end:
                break
        lengths.append(length)
        if end != f"{settings['scan_out_ports']}[{chain}]":
            problems.append(f"chain {chain} ends at {end or 'nothing'} after {length} flops")
        if length > targets["scan_max_length"]:
            problems.append(f"chain {chain} holds {length} flops")
        if last and any(fnmatch.fnmatchcase(last, pattern) for pattern in no_end):
            problems.append(f"chain {chain} ends on {last}")
    loose = flops - chained
    if loose:
        problems.append(f"{len(loose)} scan flops on no chain, such as {sorted(loose)[0]}")
    report.add("scan_chains", not problems,
               "; ".join(problems[:4]) if problems else
               f"{count} chains of {min(lengths)} to {max(lengths)} flops, at most {targets['scan_max_length']}")


def end_through_buffers(net, loads, components, drivers, out_port):
    frontier, seen = [net], set()
    while frontier:
        current = frontier.pop()
        if current in out_port:
            return out_port[current]
        if current in seen:
            continue
        seen.add(current)
        for comp, pin in loads.get(current, []):
            if REPEATER.match(components.get(comp, {}).get("master", "")):
                out = drivers.get((comp, "Y"))
                if out:
                    frontier.append(out)
    return None


# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
def check_partition(level, design, settings, limits, targets, lefs, pitches, pending):
    sizes = {name: macro["size"] for name, macro in lefs.items() if macro["size"]}
    report = Report(level, pending)
    check_die(report, design, targets)
    check_utilization(report, design, settings, targets, lefs)
    edges, channels = check_banks(report, design, targets, lefs, sizes)
    check_keepouts(report, design, targets, edges, channels)
    check_logic_band(report, design, settings, targets, edges)
    check_pins(report, design, targets, pitches)
    check_layers(report, design, settings, limits, targets)
    check_chains(report, design, settings, targets)
    return report


ORIENT = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180", "R0": "R0", "MY": "MY", "MX": "MX", "R180": "R180"}


def check_partitions(report, design, targets, sizes):
    die = [v / design["dbu"] for v in design["die"]]
    tol = targets["grid_tol_um"]
    boxes, problems = {}, []
    for name, (orient, vertical, horizontal) in targets["partitions"].items():
        component = design["components"].get(name)
        if component is None or component["master"] != targets["partition_master"]:
            problems.append(f"no {targets['partition_master']} instance {name}")
            continue
        box = component_box(component, sizes)
        boxes[name] = (box, vertical, horizontal)
        if ORIENT.get(component["orient"]) != orient:
            problems.append(f"{name} is {ORIENT.get(component['orient'], component['orient'])}, not {orient}")
        edge_x = box[0] - die[0] if horizontal == "west" else die[2] - box[2]
        edge_y = box[1] - die[1] if vertical == "south" else die[3] - box[3]
        if not (0 <= edge_x <= tol and 0 <= edge_y <= tol):
            problems.append(f"{name} is not in the {vertical}-{horizontal} corner")
    report.add("partitions", not problems and len(boxes) == len(targets["partitions"]),
               "; ".join(problems) if problems else "four copies at their corners and orientations")
    arms, bars = [], []
    for vertical in ("south", "north"):
        row = {h: b for b, v, h in boxes.values() if v == vertical}
        if len(row) == 2:
            arms.append(row["east"][0] - row["west"][2])
    south = [b for b, v, _ in boxes.values() if v == "south"]
    north = [b for b, v, _ in boxes.values() if v == "north"]
    if south and north:
        bars.append(min(b[1] for b in north) - max(b[3] for b in south))
    ok = len(arms) == 2 and all(0 < a <= targets["arm_max_um"] + 1e-6 for a in arms)
    report.add("arms", ok, ", ".join(f"{a:.3f}" for a in arms) + f" um, at most {targets['arm_max_um']}")
    ok = len(bars) == 1 and abs(bars[0] - targets["bar_um"]) < 1e-6
    report.add("bar", ok, (f"{bars[0]:.3f}" if bars else "no") + f" um, target {targets['bar_um']}")
    return (max(b[3] for b in south), min(b[1] for b in north)) if south and north else None


def check_pin_groups(report, design, targets, pitches, bar):
    die = [v / design["dbu"] for v in design["die"]]
    centre = (die[0] + die[2]) / 2
    problems, placed, count = [], {}, 0
    claimed = set()
    for group in targets["pins"]:
        names = [n for n, p in design["pins"].items() if p["use"] not in ("POWER", "GROUND")
                 and any(fnmatch.fnmatchcase(n, pattern) for pattern in group["patterns"])]
        if not names:
            problems.append(f"no pins match {group['patterns']}")
        for name in names:
            pin = design["pins"][name]
            claimed.add(name)
            if pin["at"] is None or not pin["layers"]:
                problems.append(f"{name} is not placed")
                continue
            layer, box = pin["layers"][0]
            x, y = pin["at"]
            shape = (x + box[0], y + box[1], x + box[2], y + box[3])
            edge = ("bottom" if shape[1] <= die[1] + 1e-6 else "top" if shape[3] >= die[3] - 1e-6
                    else "left" if shape[0] <= die[0] + 1e-6 else "right" if shape[2] >= die[2] - 1e-6 else None)
            if edge != group["edge"]:
                problems.append(f"{name} is not on the {group['edge']} edge")
            elif group.get("within") == "bar" and not (bar and bar[0] <= y <= bar[1]):
                problems.append(f"{name} at y {y:.3f} lies outside the bar")
            elif "span_um" in group and abs(x - centre) > group["span_um"] / 2 + 1e-6:
                problems.append(f"{name} at x {x:.3f} lies outside {group['span_um']} um about the centre")
            if layer not in group["layers"]:
                problems.append(f"{name} on {layer}")
            placed.setdefault((edge, layer), []).append(x if edge in ("top", "bottom") else y)
            count += 1
    others = [n for n, p in design["pins"].items() if p["use"] not in ("POWER", "GROUND") and n not in claimed]
    if others:
        problems.append(f"{len(others)} pins in no group, such as {sorted(others)[0]}")
    for (edge, layer), places in placed.items():
        places.sort()
        spacing = targets["pin_min_tracks"] * pitches[layer]
        close = [a for a, b in zip(places, places[1:]) if b - a < spacing - 1e-6]
        if close:
            problems.append(f"{len(close)} {layer} pins on the {edge} edge closer than {spacing:.3f} um")
    report.add("pins", count > 0 and not problems,
               "; ".join(problems[:4]) if problems else f"{count} signal pins in {len(targets['pins'])} groups")


def check_supply_pins(report, design, targets):
    layers = sorted({layer for p in design["pins"].values() if p["use"] in ("POWER", "GROUND")
                     for layer, _ in p["layers"]})
    report.add("supply_pins", layers == [targets["supply_pin_layer"]],
               f"on {', '.join(layers) or 'no layer'}, target {targets['supply_pin_layer']}")


def check_bar_macros(report, design, targets, lefs):
    problems, faces = [], {}
    for name, component in sorted(design["components"].items()):
        master = component["master"]
        if master not in (targets["vlan_master"], targets["queue_master"]):
            continue
        native = bank_pin_edge(lefs[master])
        edge = PIN_EDGE_OF["west"].get(component["orient"])
        if edge is None:
            problems.append(f"{name} has orientation {component['orient']}")
            continue
        if native == "east":
            edge = "west" if edge == "east" else "east"
        faces.setdefault(master, []).append((component["x"], edge, name))
    vlan = faces.get(targets["vlan_master"], [])
    if len(vlan) != 1:
        problems.append(f"{len(vlan)} instances of {targets['vlan_master']}")
    elif vlan[0][1] != targets["vlan_pins_face"]:
        problems.append(f"{vlan[0][2]} has its pins to the {vlan[0][1]}")
    queue = sorted(faces.get(targets["queue_master"], []))
    if len(queue) != 2:
        problems.append(f"{len(queue)} instances of {targets['queue_master']}")
    elif [edge for _, edge, _ in queue] != ["east", "west"]:
        problems.append(f"the queue halves face {queue[0][1]} and {queue[1][1]}, not each other")
    report.add("bar_macros", not problems,
               "; ".join(problems) if problems else
               f"VLAN table pins face {targets['vlan_pins_face']}, queue halves face each other")


def check_top(level, design, settings, limits, targets, lefs, pitches, pending):
    sizes = {name: macro["size"] for name, macro in lefs.items() if macro["size"]}
    report = Report(level, pending)
    check_die(report, design, targets)
    bar = check_partitions(report, design, targets, sizes)
    check_bar_macros(report, design, targets, lefs)
    check_pin_groups(report, design, targets, pitches, bar)
    check_supply_pins(report, design, targets)
    check_layers(report, design, settings, limits, targets)
    check_chains(report, design, settings, targets)
    return report


CHECKS = {"sbl_way": check_partition, "sbl": check_top}


def load(level, def_path, extra_lefs=()):
    settings = read_settings(os.path.join(ROOT, "flow", f"{level}.cfg.tcl"))
    with open(os.path.join(ROOT, "scripts", "floorplan_targets.toml"), "rb") as handle:
        targets = tomllib.load(handle)[level]
    with open(os.path.join(ROOT, "signoff", f"{level}.limits.toml"), "rb") as handle:
        limits = tomllib.load(handle)
    macro_lefs = [os.path.join(PLATFORM, "lef", f"{m}.lef") for m in tcl_words(settings["macro_masters"])]
    lefs, pitches = read_lef([TECH_LEF] + CELL_LEFS + macro_lefs + list(extra_lefs))
    design = read_def(def_path)
    return design, settings, limits, targets, lefs, pitches


def read_pending():
    path = os.path.join(ROOT, "signoff", "pending")
    keys = set()
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words and not words[0].startswith("#") and ":" not in words[0]:
                    keys.add(words[0])
    return keys


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# Each case spoils one thing in a copy of the design or settings and must
# make exactly its own check fail.
def run_cases(level, loaded, cases):
    design, settings, limits, targets, lefs, pitches = loaded
    failures = 0
    for expected, spoil in cases:
        copies = [copy.deepcopy(item) for item in (design, settings, targets, limits)]
        spoil(*copies)
        report = CHECKS[level](level, copies[0], copies[1], copies[3], copies[2], lefs, pitches, set())
        failed = {row[0] for row in report.failed()}
        if expected in failed:
            print(f"self-test {spoil.__name__:16s} fails {expected}, as it must")
        else:
            print(f"self-test {spoil.__name__:16s} did not fail {expected} (failed: {sorted(failed) or 'none'})")
            failures += 1
    return failures


def break_chain_of(design, settings):
    flop = next(n for n, c in sorted(design["components"].items()) if c["master"].startswith(settings["scan_flop"]))

    def break_chain(d, s, t, l):
        for net, terms in d["nets"].items():
            if (flop, "SI") in terms:
                terms.remove((flop, "SI"))
    return break_chain


def self_test(level, loaded, pending):
    if level == "sbl":
        return self_test_top(level, loaded)
    design, settings, limits, targets, lefs, pitches = loaded
    banks = sorted(banks_of(design, targets))
    signal_pins = sorted(n for n, p in design["pins"].items() if p["use"] == "SIGNAL")

    def move_pin(d, s, t, l):
        pin = d["pins"][signal_pins[0]]
        pin["at"] = (pin["at"][0], d["die"][3] / d["dbu"] - pin["layers"][0][1][3])

    def flip_bank(d, s, t, l):
        bank = d["components"][banks[0]]
        bank["orient"] = {"N": "FN", "FN": "N", "R0": "MY", "MY": "R0"}[bank["orient"]]

    def strap_in_strip(d, s, t, l):
        bank = d["components"][banks[1]]
        d["stripes"].append(("VDD", "M5", 0.12, bank["x"] + 1.0, bank["y"], bank["x"] + 1.0, bank["y"] + 80))

    def short_chains(d, s, t, l):
        t["scan_max_length"] = 100

    def high_layer(d, s, t, l):
        s["signal_layers"] = "M2-M7"

    def shrink_core(d, s, t, l):
        s["core_margin"] = "20.0"

    cases = [("pins", move_pin), ("bank_orientation", flip_bank), ("keepouts", strap_in_strip),
             ("scan_chains", break_chain_of(design, settings)), ("scan_chains", short_chains),
             ("routing_layers", high_layer), ("utilization", shrink_core)]
    return run_cases(level, loaded, cases)


def self_test_top(level, loaded):
    design, settings, limits, targets, lefs, pitches = loaded
    signal_pins = sorted(n for n, p in design["pins"].items() if p["use"] == "SIGNAL")
    east = [n for n, (_, _, h) in sorted(targets["partitions"].items()) if h == "east"]
    west = [n for n, (_, _, h) in sorted(targets["partitions"].items()) if h == "west"]

    # The east partition moves 1 um further east, past the die edge, so that
    # its arm widens to about 13 um.
    def widen_arm(d, s, t, l):
        d["components"][east[0]]["x"] += 1.0

    def flip_partition(d, s, t, l):
        way = d["components"][west[0]]
        way["orient"] = {"N": "FN", "FN": "N", "FS": "S", "S": "FS"}.get(way["orient"], "FN")

    def move_pin(d, s, t, l):
        pin = d["pins"][signal_pins[0]]
        pin["at"] = (d["die"][2] / d["dbu"] / 2, d["die"][3] / d["dbu"] - pin["layers"][0][1][3])

    def high_layer(d, s, t, l):
        s["signal_layers"] = "M2-M8"

    def turn_vlan(d, s, t, l):
        vlan = next(c for c in d["components"].values() if c["master"] == t["vlan_master"])
        vlan["orient"] = {"N": "FN", "FN": "N"}.get(vlan["orient"], "N")

    cases = [("arms", widen_arm), ("partitions", flip_partition), ("bar_macros", turn_vlan), ("pins", move_pin),
             ("scan_chains", break_chain_of(design, settings)), ("routing_layers", high_layer)]
    return run_cases(level, loaded, cases)


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF and the flow settings to the floorplan targets.")
    parser.add_argument("--level", required=True, choices=sorted(CHECKS))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block")
    parser.add_argument("--self-test", action="store_true", help="also spoil copies and expect each check to fail")
    args = parser.parse_args()
    try:
        loaded = load(args.level, args.def_path, args.lef)
        pending = read_pending()
        report = CHECKS[args.level](args.level, *loaded, pending)
        report.show()
        failures = len(report.failed())
        if args.self_test:
            failures += self_test(args.level, loaded, pending)
    except (CheckError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL     check could not run: {error}")
        return 1
    print(f"floorplan {args.level}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
