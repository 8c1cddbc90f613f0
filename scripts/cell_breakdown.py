#!/usr/bin/env python3
# ============================================================================
# cell_breakdown.py : cells added by each layout stage, by kind
# ============================================================================
import argparse
import csv
import os
import re
import signal
import sys

STAGES = ["1_floorplan", "2_place", "3_grt", "4_cts", "5_route", "5_eco", "6_finish"]
STANDARD_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL|SRAM)$")
VERILOG_KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri",
                    "parameter", "localparam", "defparam", "endmodule"}
OUTPUT_PINS = {"Y", "Q", "QN", "H", "L", "CON", "SN", "GCLK"}

OWN_CLOCK_CELL = re.compile(r"^(clock_root|macro_clock|clock_delay|partition_clock|sram_clock|partition_delay|"
                            r"sram_delay|register_delay)")
TREE_CELL = re.compile(r"^(clkbuf|clkload|clkinv)")
PORT_BUFFER = re.compile(r"^(input_buffer|port_buffer|input\d+$|output\d+$)")
DESIGN_REPAIR = re.compile(r"^(load_slew|max_length|max_cap|fanout|wire)\d+$")
SETUP_BUFFER = re.compile(r"^(rebuffer|split)\d+$")
SETUP_LOGIC = re.compile(r"^(remap|clone)\d+$")
HOLD_BUFFER = re.compile(r"^hold\d+$")
SCAN_CELL = re.compile(r"(lockup|scan_mux)", re.IGNORECASE)

# Rows in print order: key, label, counted by the sign-off
KINDS = [
    ("synthesized", "synthesized cells", True),
    ("scan", "scan stitching (drivers of tied scan outputs)", True),
    ("tie", "tie cells, one per load", True),
    ("spare", "spare gates and flops", True),
    ("spare_tie", "tie cells of the spares", True),
    ("port", "port buffers (input_buffer, port_buffer)", True),
    ("design_repair", "repair_design (load_slew, max_length, wire)", True),
    ("setup_buffer", "setup buffers (rebuffer, split)", True),
    ("setup_logic", "setup logic rebuilt (remap, clone)", True),
    ("hold", "hold buffers (hold)", True),
    ("tree", "clock tree builder (clkbuf, clkload)", True),
    ("own_clock", "flow's clock cells (roots, branches, delays)", True),
    ("gate_clone", "clock gate clones", True),
    ("other", "other", True),
    ("tap", "tap cells", False),
    ("decap", "decap cells", False),
    ("fill", "filler cells", False),
    ("block", "macros and partitions", False),
    ("other_physical", "other, not counted", False),
]


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def unescape(name):
    return name.replace("\\", "")


def read_def(path, design):
    """Instance name to master from the COMPONENTS section of a DEF."""
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    instances = {}
    declared = None
    section = False
    seen_design = None
    ended = False
    statement = []
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if not section:
                if words[0] == "DESIGN" and len(words) >= 2:
                    seen_design = words[1]
                elif words[0] == "COMPONENTS":
                    if declared is not None:
                        raise InputError(f"{path}:{number}: a second COMPONENTS section")
                    try:
                        declared = int(words[1])
                    except (IndexError, ValueError):
                        raise InputError(f"{path}:{number}: COMPONENTS without a count")
                    section = True
                elif words[:2] == ["END", "DESIGN"]:
                    ended = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                if statement:
                    raise InputError(f"{path}:{number}: component statement without ';'")
                section = False
                continue
            statement.extend(words)
            if statement[-1] != ";" and not statement[-1].endswith(";"):
                continue
            master = statement[2].rstrip(";") if len(statement) >= 3 else ""
            if statement[0] != "-" or not re.match(r"^[A-Za-z_][\w$]*$", master):
                raise InputError(f"{path}:{number}: cannot read component '{' '.join(statement[:4])}'")
            name = unescape(statement[1])
            if name in instances:
                raise InputError(f"{path}:{number}: instance {name} twice")
            instances[name] = master
            statement = []
    if seen_design is None:
        raise InputError(f"{path}: no DESIGN statement")
    if seen_design != design:
        raise InputError(f"{path}: design {seen_design}, expected {design}")
    if declared is None:
        raise InputError(f"{path}: no COMPONENTS section")
    if section:
        raise InputError(f"{path}: COMPONENTS section not closed (file cut short?)")
    if not ended:
        raise InputError(f"{path}: no END DESIGN (file cut short?)")
    if len(instances) != declared:
        raise InputError(f"{path}: {len(instances)} components read, {declared} declared")
    return instances


def read_netlist(path, design):
    """Instances, and the nets on their pins, of one module of a flat netlist."""
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    with open(path, errors="replace") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    match = re.search(r"\bmodule\s+" + re.escape(design) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise InputError(f"{path}: no module {design} closed by endmodule")
    body = match.group(1)
    header_end = body.find(";")
    if header_end < 0:
        raise InputError(f"{path}: module {design} has no port list")

    instances, pins = {}, {}
    for statement in body[header_end + 1:].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        first = statement.split(None, 1)[0]
        if first in VERILOG_KEYWORDS:
            continue
        parsed = re.match(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if not parsed:
            raise InputError(f"{path}: cannot read statement '{statement[:60]}'")
        master, name, connections = parsed.groups()
        name = unescape(name)
        if name in instances:
            raise InputError(f"{path}: instance {name} twice")
        instances[name] = master
        pins[name] = [(pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)",
                                                                   connections)]
    if not instances:
        raise InputError(f"{path}: module {design} holds no instance")
    return instances, pins


def read_figure(path, key):
    if not os.path.isfile(path):
        return None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] == key:
                try:
                    return int(float(words[1]))
                except ValueError:
                    return None
    return None


# ----------------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------------
def base_of(master):
    match = STANDARD_CELL.match(master)
    return match.group(1) if match else None


def is_counted(master):
    """The sign-off counts row cells that have signal pins, so taps, fill and decap are left out."""
    base = base_of(master)
    return base is not None and not base.startswith(("TAPCELL", "DECAP", "FILLER"))


def kind_of_added(name, master):
    base = base_of(master)
    if base is None:
        return "other_physical"
    if base.startswith("TAPCELL"):
        return "tap"
    if base.startswith("DECAP"):
        return "decap"
    if base.startswith("FILLER"):
        return "fill"
    if name.startswith("spare_"):
        return "spare_tie" if name.endswith("_tie") else "spare"
    if base.startswith(("TIEHI", "TIELO")):
        return "tie"
    if SCAN_CELL.search(name):
        return "scan"
    if base.startswith("ICG"):
        return "gate_clone"
    if TREE_CELL.match(name):
        return "tree"
    if OWN_CLOCK_CELL.match(name):
        return "own_clock"
    if PORT_BUFFER.match(name):
        return "port"
    if HOLD_BUFFER.match(name):
        return "hold"
    if DESIGN_REPAIR.match(name):
        return "design_repair"
    if SETUP_BUFFER.match(name):
        return "setup_buffer"
    if SETUP_LOGIC.match(name):
        return "setup_logic"
    return "other"


def scan_cone(removed, synth, pins, scan_out):
    """Removed synthesized cells that only drove tied scan outputs, and the cells behind them."""
    port_bit = re.compile(r"^" + re.escape(scan_out) + r"(\[\d+\])?$")
    loads = {}
    for name, connections in pins.items():
        for pin, net in connections:
            if pin not in OUTPUT_PINS or base_of(synth[name]) is None:
                loads.setdefault(net, set()).add(name)
    outputs = {name: [net for pin, net in pins.get(name, []) if pin in OUTPUT_PINS] for name in removed}
    cone = {name for name, nets in outputs.items() if nets and any(port_bit.match(net) for net in nets)}
    grown = True
    while grown:
        grown = False
        for name, nets in outputs.items():
            if name in cone or not nets:
                continue
            if all(loads.get(net) and loads[net] <= cone for net in nets):
                cone.add(name)
                grown = True
    return cone


# ----------------------------------------------------------------------------
# Breakdown
# ----------------------------------------------------------------------------
def breakdown(build, level, stages, scan_out, folder=None, synth_netlist=None):
    folder = folder or os.path.join(build, level)
    synth, pins = read_netlist(synth_netlist or os.path.join(folder, "synth", f"{level}.v"), level)
    layouts = [(stage, read_def(os.path.join(folder, f"{stage}.def"), level)) for stage in stages]

    columns = ["synthesis"] + stages
    table = {key: {column: 0 for column in columns} for key, _, _ in KINDS}
    for name, master in synth.items():
        table["synthesized" if base_of(master) else "block"]["synthesis"] += 1

    origin = {name: "synthesis" for name in synth}
    resized = {stage: {"scan swap": 0, "sizing or threshold": 0} for stage in stages}
    gross = {stage: {"added": 0, "removed": 0} for stage in stages}
    counted = {"synthesis": sum(is_counted(master) for master in synth.values())}
    others = []
    removed_synth = {}
    previous = synth
    for stage, current in layouts:
        for name, master in current.items():
            if name not in previous:
                kind = kind_of_added(name, master)
                table[kind][stage] += 1
                gross[stage]["added"] += 1
                origin[name] = stage
                if kind in ("other", "other_physical"):
                    others.append((stage, name, master))
            elif previous[name] != master:
                old, new = base_of(previous[name]) or "", base_of(master) or ""
                swap = old.startswith("DFF") and new.startswith("SDF")
                resized[stage]["scan swap" if swap else "sizing or threshold"] += 1
        for name, master in previous.items():
            if name in current:
                continue
            gross[stage]["removed"] += 1
            if origin[name] == "synthesis":
                removed_synth[name] = stage
                continue
            table[kind_of_added(name, master)][stage] -= 1
        counted[stage] = sum(is_counted(master) for master in current.values())
        previous = current

    cone = scan_cone(set(removed_synth), synth, pins, scan_out)
    for name, stage in removed_synth.items():
        if not base_of(synth[name]):
            table["block"][stage] -= 1
        else:
            table["scan" if name in cone else "synthesized"][stage] -= 1

    figures = {stage: read_figure(os.path.join(folder, f"{stage}.figures"), "cells") for stage in stages}
    return {"columns": columns, "table": table, "counted": counted, "figures": figures,
            "resized": resized, "gross": gross, "others": others, "instances": len(previous)}


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
def show(level, build, result):
    columns = result["columns"]
    table = result["table"]
    width = max(len(label) for _, label, _ in KINDS) + 2
    heads = [column if column == "synthesis" else column.split("_", 1)[-1] for column in columns]
    sizes = [max(8, len(head) + 1) for head in heads]

    def line(label, values):
        cells = [("." if value == 0 else str(value)) if isinstance(value, int) else value for value in values]
        return f"{label:<{width}}" + "".join(f"{cell:>{size}}" for cell, size in zip(cells, sizes + [9]))

    print(f"Cells of {level} by kind and stage ({os.path.join(build, level)})")
    print("Each stage column gives the change at that stage, and routed is the sum.")
    print()
    print(line("kind", heads + ["routed"]))
    for section, flag in (("counted as cells by the sign-off", True), ("not counted (physical only, blocks)", False)):
        print(f"-- {section}")
        for key, label, counted in KINDS:
            if counted != flag:
                continue
            values = [table[key][column] for column in columns]
            if key in ("other", "other_physical") or any(values):
                print(line(label, values + [sum(values)]))
    print()
    print(line("cells after the stage", [result["counted"][column] for column in columns]
               + [result["counted"][columns[-1]]]))
    figures = [result["figures"][column] for column in columns[1:]]
    print(line("stage figure 'cells'", ["."] + ["?" if value is None else value for value in figures] + [""]))
    print(line("instances added", [0] + [result["gross"][stage]["added"] for stage in columns[1:]] + [""]))
    print(line("instances removed", [0] + [-result["gross"][stage]["removed"] for stage in columns[1:]] + [""]))
    for key in ("scan swap", "sizing or threshold"):
        print(line(f"resized, {key}", [0] + [result["resized"][stage][key] for stage in columns[1:]] + [""]))
    print(line("instances in the database", [""] * len(columns) + [result["instances"]]))

    mismatched = [stage for stage in columns[1:]
                  if result["figures"][stage] is not None and result["figures"][stage] != result["counted"][stage]]
    if mismatched:
        print(f"note: the counted cells differ from the stage figure at {', '.join(mismatched)}")
    print()
    print(f"other cells: {len(result['others'])}")
    for stage, name, master in result["others"]:
        print(f"  {stage:12s} {name}  {master}")


def write_csv(path, level, result):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "kind", "counted"] + result["columns"] + ["routed"])
        for key, label, counted in KINDS:
            values = [result["table"][key][column] for column in result["columns"]]
            writer.writerow([level, label, int(counted)] + values + [sum(values)])


# ----------------------------------------------------------------------------
# Hold buffer target
# ----------------------------------------------------------------------------
def hold_buffers(result):
    return sum(result["table"]["hold"].values())


def hold_verdict(level, result, limit):
    """PASS or FAIL line of the hold buffer target, and whether it passed."""
    count = hold_buffers(result)
    if count > limit:
        return f"FAIL hold buffers of {level}: {count}, over the target of {limit}", False
    return f"PASS hold buffers of {level}: {count}, target at most {limit}", True


def spoil_with_hold_buffers(source, work, level, stages, extra):
    """A copy of the level's stage files in which the last stage's DEF holds extra hold buffers."""
    folder = os.path.join(work, level)
    os.makedirs(os.path.join(folder, "synth"), exist_ok=True)
    for name in [f"synth/{level}.v"] + [f"{stage}.{ext}" for stage in stages for ext in ("def", "figures")]:
        target = os.path.join(folder, name)
        if os.path.lexists(target):
            os.remove(target)
        if name != f"{stages[-1]}.def" and os.path.exists(os.path.join(source, name)):
            os.symlink(os.path.abspath(os.path.join(source, name)), target)
    with open(os.path.join(source, f"{stages[-1]}.def")) as handle:
        text = handle.read()
    match = re.search(r"^COMPONENTS (\d+) ;\n", text, re.M)
    if not match:
        raise InputError(f"{source}/{stages[-1]}.def: no COMPONENTS section")
    added = "".join(f"    - hold{900000 + k} BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;\n" for k in range(extra))
    text = (text[:match.start()] + f"COMPONENTS {int(match.group(1)) + extra} ;\n" + added
            + text[match.end():])
    with open(os.path.join(folder, f"{stages[-1]}.def"), "w") as handle:
        handle.write(text)


def self_test(args):
    """The target must fail on a copy with hold buffers over it, and on a limit under the count."""
    failures = []
    result = breakdown(args.build, args.level, args.stages, args.scan_out, args.folder, args.synth)
    count = hold_buffers(result)
    line, passed = hold_verdict(args.level, result, count - 1)
    print(f"self-test, limit one under the count: {line}")
    if passed:
        failures.append("a limit under the count passed")
    extra = max(1, args.max_hold - count + 1)
    source = args.folder or os.path.join(args.build, args.level)
    spoil_with_hold_buffers(source, args.work, args.level, args.stages, extra)
    synth = args.synth or os.path.join(source, "synth", f"{args.level}.v")
    spoiled = breakdown(args.work, args.level, args.stages, args.scan_out, None, synth)
    line, passed = hold_verdict(args.level, spoiled, args.max_hold)
    print(f"self-test, {extra} hold buffers added to {args.stages[-1]}: {line}")
    if passed or hold_buffers(spoiled) != count + extra:
        failures.append("the copy with added hold buffers did not fail as it should")
    for failure in failures:
        print(f"FAIL self-test: {failure}")
    if not failures:
        print("PASS self-test: the hold buffer target fails on both bad inputs")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Cells added at each layout stage of a level, by kind.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--build", default="build")
    parser.add_argument("--stages", nargs="+", default=STAGES)
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--csv")
    parser.add_argument("--max-hold", type=int, help="fail if the routed hold buffers exceed this count")
    parser.add_argument("--self-test", action="store_true", help="check that the hold target fails on bad inputs")
    parser.add_argument("--work", default="build/owncheck/hold_buffers")
    parser.add_argument("--folder", help="stage files of the level (default BUILD/LEVEL)")
    parser.add_argument("--synth", help="synthesized netlist (default FOLDER/synth/LEVEL.v)")
    args = parser.parse_args()
    signal.signal(signal.SIGPIPE, signal.SIG_DFL)
    try:
        if args.self_test:
            if args.max_hold is None:
                raise InputError("--self-test needs --max-hold")
            return self_test(args)
        result = breakdown(args.build, args.level, args.stages, args.scan_out, args.folder, args.synth)
    except (InputError, OSError, UnicodeDecodeError) as error:
        print(f"cell_breakdown: {error}", file=sys.stderr)
        return 1
    show(args.level, args.build, result)
    if args.csv:
        write_csv(args.csv, args.level, result)
    if args.max_hold is not None:
        line, passed = hold_verdict(args.level, result, args.max_hold)
        print(line)
        return 0 if passed else 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
