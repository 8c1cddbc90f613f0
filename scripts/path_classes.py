#!/usr/bin/env python3
# ============================================================================
# path_classes.py : worst top-level slack by path class
# ============================================================================
"""Reads the endpoint table that a sign-off timing run of the top leaves
(timing/MODE/CORNER/sta.tsv) and prints the worst setup and hold slack of
each path class, with the path that sets it."""
import argparse
import sys

PORT_CLASSES = [
    ("descriptor", ("desc_",)),
    ("verdict", ("vrd_",)),
    ("learn", ("lrn_", "lst_")),
    ("APB", ("apb_", "presetn")),
    ("reset", ("rst_n",)),
    ("scan", ("scan_",)),
]
ORDER = ["top internal", "into partitions", "out of partitions", "descriptor", "verdict",
         "learn", "APB", "reset", "scan", "port to port"]


def is_port(name):
    return "/" not in name


def port_class(name):
    for label, prefixes in PORT_CLASSES:
        if name.startswith(prefixes):
            return label
    return None


def classify(end, start):
    if is_port(start) and is_port(end):
        return "port to port"
    for name in (start, end):
        if is_port(name):
            label = port_class(name)
            if label is None:
                raise ValueError(f"port {name} has no class")
            return label
    if start.startswith("u_way"):
        return "out of partitions"
    if end.startswith("u_way"):
        return "into partitions"
    return "top internal"


def read_worst(path, side):
    worst = {}
    count = 0
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != side:
                continue
            if len(fields) != 7:
                raise ValueError(f"{path}: slack line with {len(fields)} fields")
            slack, end, start = float(fields[4]) * 1000.0, fields[5], fields[6]
            label = classify(end, start)
            count += 1
            if label not in worst or slack < worst[label][0]:
                worst[label] = (slack, start, end)
    if not count:
        raise ValueError(f"{path}: no {side} slack lines")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--setup", required=True, help="sta.tsv of the slow corner")
    parser.add_argument("--hold", required=True, help="sta.tsv of the fast corner")
    parser.add_argument("--title", default="")
    args = parser.parse_args()
    try:
        setup = read_worst(args.setup, "max")
        hold = read_worst(args.hold, "min")
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    if args.title:
        print(args.title)
    print(f"{'class':18s} {'setup ps':>9s} {'hold ps':>8s}  worst setup path")
    for label in ORDER:
        if label not in setup and label not in hold:
            continue
        s = setup.get(label)
        h = hold.get(label)
        path = f"{s[1]} -> {s[2]}" if s else "-"
        print(f"{label:18s} {s[0] if s else float('nan'):9.1f} {h[0] if h else float('nan'):8.1f}  {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
