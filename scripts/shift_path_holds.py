#!/usr/bin/env python3
# ============================================================================
# shift_path_holds.py : hold buffers on scan-shift paths of a routed DEF
# ============================================================================
"""Counts the hold buffers of the layout's repairs (instances holdN) that
stand on shift paths: a buffer counts when every load that its chain of hold
buffers ends at is a scan input (SI). A diagnosis, not a check: it passes no
verdict. With --ends it also lists the scan inputs that such chains end at.

    shift_path_holds.py LABEL=FILE.def [LABEL=FILE.def ...] [--ends]
"""
import argparse
import re
import sys

NET = re.compile(r"^\s*- (\S+)(.*?);", re.S | re.M)
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
HOLD = re.compile(r"^hold\d+$")


def read_nets(path):
    """Each net's pins as (instance, pin), and the net each hold buffer drives."""
    text = open(path).read()
    if "\nNETS" not in text:
        raise SystemExit(f"{path}: no NETS section")
    nets_text = text.split("\nNETS", 1)[1].split("END NETS")[0]
    pins, driven = {}, {}
    for match in NET.finditer(nets_text):
        body = match.group(2).split("+ ROUTED")[0].split("+ USE")[0]
        pins[match.group(1)] = PIN.findall(body)
        for inst, pin in pins[match.group(1)]:
            if HOLD.match(inst) and pin == "Y":
                driven[inst] = match.group(1)
    return pins, driven


def chain_ends(buffer, pins, driven, seen=None):
    """The (instance, pin) loads at which the chain of hold buffers from buffer ends."""
    seen = set() if seen is None else seen
    seen.add(buffer)
    ends = set()
    for inst, pin in pins[driven[buffer]]:
        if inst == buffer:
            continue
        if HOLD.match(inst) and pin == "A" and inst in driven:
            if inst not in seen:
                ends |= chain_ends(inst, pins, driven, seen)
        else:
            ends.add((inst, pin))
    return ends


def count(path):
    pins, driven = read_nets(path)
    shift, ends = 0, set()
    for buffer in driven:
        loads = chain_ends(buffer, pins, driven)
        if loads and all(pin == "SI" for _, pin in loads):
            shift += 1
            ends |= {inst for inst, _ in loads}
    return len(driven), shift, ends


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("defs", nargs="+", help="LABEL=FILE.def")
    parser.add_argument("--ends", action="store_true", help="list the scan inputs that the chains end at")
    args = parser.parse_args()
    print(f"{'label':20} {'hold buffers':>12} {'on shift paths':>15} {'scan inputs':>12}")
    for item in args.defs:
        if "=" not in item:
            sys.exit(f"expected LABEL=FILE.def, got {item}")
        label, path = item.split("=", 1)
        total, shift, ends = count(path)
        print(f"{label:20} {total:12d} {shift:15d} {len(ends):12d}")
        if args.ends:
            for inst in sorted(ends):
                print(f"  {inst}")


if __name__ == "__main__":
    main()
