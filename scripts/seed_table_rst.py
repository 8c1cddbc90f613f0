#!/usr/bin/env python3
# ============================================================================
# seed_table_rst.py : the table of scripts/seed_table.sh as an RST table
# ============================================================================
# Usage: scripts/seed_table_rst.py TABLE.csv
#
# One row a bench, test and period, one column a seed, each cell the run's
# verdict (P for BENCH PASS, F for anything else). A row or a cell missing
# from the table, or a line that does not parse, stops the script with
# exit status 1; so does a missing seed.
import csv
import sys

SEEDS = [str(s) for s in range(1, 11)]


def main(path):
    rows = {}
    with open(path, newline="") as f:
        reader = csv.DictReader(f)
        need = {"bench", "test", "period_ns", "seed", "verdict", "seconds"}
        if not need.issubset(reader.fieldnames or []):
            sys.exit("seed_table_rst: %s lacks the columns %s" % (path, sorted(need)))
        for r in reader:
            if r["verdict"] not in ("PASS", "FAIL") or r["seed"] not in SEEDS:
                sys.exit("seed_table_rst: unparsed row %s" % r)
            key = (r["bench"], r["test"], r["period_ns"])
            rows.setdefault(key, {})[r["seed"]] = (r["verdict"], int(r["seconds"]))
    if not rows:
        sys.exit("seed_table_rst: no runs in %s" % path)
    head = ["Bench", "Test", "Period"] + ["s%s" % s for s in SEEDS] + ["Seconds"]
    body = []
    fails = 0
    for key in sorted(rows, key=lambda k: (k[0] != "top", k[0], k[1], -float(k[2]))):
        cells = rows[key]
        missing = [s for s in SEEDS if s not in cells]
        if missing:
            sys.exit("seed_table_rst: %s has no run for seeds %s" % (key, missing))
        marks = ["P" if cells[s][0] == "PASS" else "F" for s in SEEDS]
        fails += marks.count("F")
        seconds = sum(cells[s][1] for s in SEEDS)
        bench = "top" if key[0] == "top" else "partition"
        body.append([bench, key[1], key[2] + " ns"] + marks + [str(seconds)])
    widths = [max(len(x) for x in col) for col in zip(head, *body)]
    rule = "  ".join("=" * w for w in widths)
    out = [rule, "  ".join(h.ljust(w) for h, w in zip(head, widths)), rule]
    out += ["  ".join(c.ljust(w) for c, w in zip(row, widths)) for row in body]
    out.append(rule)
    print("\n".join(line.rstrip() for line in out))
    print()
    print("%d runs, %d failed" % (len(rows) * len(SEEDS), fails))


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__ or "usage: seed_table_rst.py TABLE.csv")
    main(sys.argv[1])
