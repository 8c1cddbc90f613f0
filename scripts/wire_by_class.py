#!/usr/bin/env python3
# ============================================================================
# wire_by_class.py : routed wire length of a DEF by net class
# ============================================================================
"""Sums the routed signal wire of a DEF by net class: scan (a net that loads
a scan input), clock (a net that loads a register, gate or macro clock pin),
nets driven by setup or hold buffers of the layout's repairs, port nets and
the rest. Wire length is the sum of the routed segments' lengths (vias
count zero). With --hpwl, a placed DEF's nets are measured instead by the
half perimeter of their pins' box, each cell's pins taken at the cell's
origin: an estimate to compare layouts before routing, not a wire length."""
import argparse
import re
import sys

CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}
TOKEN = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)|(NEW)\s+(\S+)|(ROUTED|FIXED|COVER)\s+(\S+)")


def net_class(name, pins):
    drivers = [inst for inst, pin in pins if pin in ("Y", "QN", "Q", "CON", "SN")]
    if any(pin == "SI" for _, pin in pins):
        return "scan"
    if any(pin in CLOCK_PINS or pin == "GCLK" for _, pin in pins):
        return "clock"
    if any(inst == "PIN" for inst, _ in pins):
        return "port"
    for inst in drivers:
        if inst.startswith("hold"):
            return "hold buffers"
        if inst.startswith(("rebuffer", "split")):
            return "setup buffers"
        if inst.startswith(("load_slew", "max_length", "wire")):
            return "repair_design"
    return "other"




def places(text, section):
    start = text.index(f"\n{section} ")
    end = text.index(f"\nEND {section}", start)
    found = {}
    for chunk in re.split(r"\n\s*(?=- )", text[start:end])[1:]:
        match = re.match(r"-\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", chunk, re.S)
        if match:
            found[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return found


def hpwl(pins, cells, ports):
    xs, ys = [], []
    for inst, pin in pins:
        where = ports.get(pin) if inst == "PIN" else cells.get(inst)
        if where is None:
            raise ValueError(f"no placement for {inst} {pin}")
        xs.append(where[0])
        ys.append(where[1])
    return (max(xs) - min(xs)) + (max(ys) - min(ys)) if xs else 0.0


def lengths(path, estimate=False):
    text = open(path).read()
    if estimate:
        cells = places(text, "COMPONENTS")
        ports = places(text, "PINS")
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    totals = {}
    counts = {}
    for chunk in re.split(r"\n\s*- ", text[start:end])[1:]:
        head, _, rest = chunk.partition("+ ")
        name = head.split()[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        total = 0.0
        last = None
        for match in TOKEN.finditer(rest):
            if match.group(3) or match.group(5):
                last = None
                continue
            x, y = match.group(1), match.group(2)
            if last is None:
                last = (float(x), float(y))
                continue
            nx = last[0] if x == "*" else float(x)
            ny = last[1] if y == "*" else float(y)
            total += abs(nx - last[0]) + abs(ny - last[1])
            last = (nx, ny)
        if estimate:
            total = hpwl(pins, cells, ports)
        label = net_class(name, pins)
        totals[label] = totals.get(label, 0.0) + total / units
        counts[label] = counts.get(label, 0) + 1
    return totals, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("defs", nargs="+", help="LABEL=FILE.def")
    parser.add_argument("--hpwl", action="store_true",
                        help="half-perimeter estimate from placement, for unrouted layouts")
    args = parser.parse_args()
    results = []
    for item in args.defs:
        label, _, path = item.partition("=")
        try:
            results.append((label, *lengths(path, args.hpwl)))
        except (OSError, ValueError, AttributeError, KeyError) as error:
            print(f"FAIL {path}: {error}")
            return 1
    classes = sorted({key for _, totals, _ in results for key in totals})
    print(f"{'class':16s}" + "".join(f"{label + ' um':>16s}{'nets':>8s}" for label, _, _ in results))
    for key in classes + ["all"]:
        row = f"{key:16s}"
        for _, totals, counts in results:
            value = sum(totals.values()) if key == "all" else totals.get(key, 0.0)
            count = sum(counts.values()) if key == "all" else counts.get(key, 0)
            row += f"{value:16.0f}{count:8d}"
        print(row)
    return 0


if __name__ == "__main__":
    sys.exit(main())
