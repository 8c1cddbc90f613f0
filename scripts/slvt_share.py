#!/usr/bin/env python3
# ============================================================================
# slvt_share.py : SLVT share of the routed cells
# ============================================================================
import argparse
import os
import re
import sys
import tempfile

VT_OF_SUFFIX = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL = re.compile(r"^\s*([A-Za-z]\w*)_ASAP7_75t_(R|L|SL)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
PHYSICAL_ONLY = re.compile(r"^(DECAP|FILLER|TAPCELL)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Counting
# ----------------------------------------------------------------------------
def count_cells(path, blocks):
    """Standard cells by threshold, and the instances of each block."""
    if not os.path.exists(path):
        raise CheckError(f"no netlist {path}")
    counts = {vt: 0 for vt in VT_OF_SUFFIX.values()}
    physical, instances, others = 0, {}, {}
    with open(path) as handle:
        for line in handle:
            match = CELL.match(line)
            if match:
                if PHYSICAL_ONLY.match(match.group(1)):
                    physical += 1
                else:
                    counts[VT_OF_SUFFIX[match.group(2)]] += 1
                continue
            match = STATEMENT.match(line)
            if match and match.group(1) not in KEYWORDS:
                master = match.group(1)
                if master in blocks:
                    instances.setdefault(master, []).append(match.group(2))
                else:
                    others[master] = others.get(master, 0) + 1
    if not sum(counts.values()):
        raise CheckError(f"{path}: no standard cells found")
    return counts, physical, instances, others


def share(counts):
    total = sum(counts.values())
    return 100.0 * counts["SLVT"] / total if total else float("nan")


def judge(way_netlist, top_netlist, macros, block, ways, limit):
    """Rows of the table and the problems found."""
    way, way_physical, _, way_others = count_cells(way_netlist, set())
    top, top_physical, instances, top_others = count_cells(top_netlist, {block})
    problems = []
    for path, others in ((way_netlist, way_others), (top_netlist, top_others)):
        unknown = sorted(set(others) - set(macros))
        if unknown:
            problems.append(f"{path}: instances of {', '.join(unknown[:4])}, neither a cell nor a known macro")
    placed = len(instances.get(block, []))
    if placed != ways:
        problems.append(f"{top_netlist}: {placed} instances of {block}, expected {ways}")
    chip = {vt: top[vt] + ways * way[vt] for vt in top}
    rows = [(block, way, way_physical), ("top cells", top, top_physical),
            (f"chip (top + {ways} x {block})", chip, top_physical + ways * way_physical)]
    for name, counts, _ in rows:
        if share(counts) > limit:
            problems.append(f"{name}: SLVT {share(counts):.1f}% of cells, over {limit}%")
    return rows, problems


def show(rows, limit):
    print(f"{'level':28s} {'cells':>7s} {'RVT':>7s} {'LVT':>7s} {'SLVT':>7s} {'SLVT %':>7s} {'physical':>9s}")
    for name, counts, physical in rows:
        print(f"{name:28s} {sum(counts.values()):7d} {counts['RVT']:7d} {counts['LVT']:7d} {counts['SLVT']:7d} "
              f"{share(counts):7.1f} {physical:9d}")
    print(f"Fill, decap and tap cells (physical) are not counted. Limit: SLVT at most {limit}% of cells.")


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
def swap_to_slvt(source, target):
    """Copy of a netlist with every RVT logic cell made SLVT."""
    with open(source) as handle, open(target, "w") as out:
        for line in handle:
            match = CELL.match(line)
            if match and match.group(2) == "R" and not PHYSICAL_ONLY.match(match.group(1)):
                line = line.replace(f"{match.group(1)}_ASAP7_75t_R ", f"{match.group(1)}_ASAP7_75t_SL ", 1)
            out.write(line)


def self_test(args, work):
    failures = 0
    spoiled = os.path.join(work, "partition_slvt.v")
    swap_to_slvt(args.way_netlist, spoiled)
    cases = [("partition with SLVT swapped in", spoiled, args.top_netlist, "SLVT"),
             ("missing partition netlist", os.path.join(work, "missing.v"), args.top_netlist, "no netlist")]
    for name, way, top, seen in cases:
        try:
            _, problems = judge(way, top, args.macro, args.block, args.ways, args.limit)
        except CheckError as error:
            problems = [str(error)]
        if any(seen in p for p in problems):
            print(f"PASS self-test {name}: fails ({problems[0]})")
        else:
            print(f"FAIL self-test {name}: did not fail on '{seen}' (saw {problems or 'nothing'})")
            failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the routed cells at each level and for the chip")
    parser.add_argument("--way-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--block", default="sbl_way")
    parser.add_argument("--ways", type=int, default=4)
    parser.add_argument("--macro", action="append",
                        default=["fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64"])
    parser.add_argument("--limit", type=float, default=32.0)
    parser.add_argument("--work", default=tempfile.gettempdir())
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    try:
        rows, problems = judge(args.way_netlist, args.top_netlist, args.macro, args.block, args.ways, args.limit)
        show(rows, args.limit)
        for problem in problems:
            print("FAIL " + problem)
        failures = len(problems)
        if args.self_test:
            os.makedirs(args.work, exist_ok=True)
            failures += self_test(args, args.work)
    except (CheckError, OSError) as error:
        print(f"FAIL check could not run: {error}")
        failures = 1
    print("SLVT SHARE " + ("SELF-TEST " if args.self_test else "") + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
