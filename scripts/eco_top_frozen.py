#!/usr/bin/env python3
# ============================================================================
# eco_top_frozen.py : top layout unchanged by the partition ECO
# ============================================================================
import argparse
import hashlib
import os
import sys


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def cell_content(layout, cell):
    shapes = []
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        for shape in cell.shapes(layer_index).each():
            shapes.append((info.layer, info.datatype, str(shape)))
    instances = []
    for instance in cell.each_inst():
        instances.append((layout.cell(instance.cell_index).name, str(instance.trans), instance.size()))
    return sorted(shapes), sorted(instances)


def compare_gds(frozen_gds, eco_gds, changed_cell):
    import klayout.db as db

    frozen = db.Layout()
    frozen.read(frozen_gds)
    eco = db.Layout()
    eco.read(eco_gds)
    problems = []
    compared = 0
    changed_seen = False
    for cell in frozen.each_cell():
        if cell.name == changed_cell:
            changed_seen = True
            continue
        other = eco.cell(cell.name)
        if other is None:
            problems.append(f"cell {cell.name} is missing from the ECO GDS")
            continue
        if cell_content(frozen, cell) != cell_content(eco, other):
            problems.append(f"cell {cell.name} differs")
        compared += 1
    for cell in eco.each_cell():
        if frozen.cell(cell.name) is None:
            problems.append(f"cell {cell.name} is new in the ECO GDS")
    if not changed_seen:
        problems.append(f"no cell {changed_cell} in {frozen_gds}")
    return compared, problems


def check(frozen_def, eco_def, frozen_gds, eco_gds, changed_cell):
    for path in (frozen_def, eco_def, frozen_gds, eco_gds):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            print(f"eco top frozen: {path} is missing or empty")
            return 2
    problems = []
    def_equal = digest(frozen_def) == digest(eco_def)
    if not def_equal:
        problems.append(f"{eco_def} differs from {frozen_def}")
    compared, gds_problems = compare_gds(frozen_gds, eco_gds, changed_cell)
    problems += gds_problems
    print(f"database: {eco_def} against {frozen_def}: {'equal' if def_equal else 'different'}")
    print(f"GDS: {compared} cells compared outside {changed_cell}, {len(gds_problems)} differ")
    for problem in problems[:20]:
        print(f"  {problem}")
    print("ECO TOP FROZEN " + ("PASS" if not problems else "FAIL"))
    return 0 if not problems else 1


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# A DEF with one component moved and a GDS with one shape added in the top
# cell must each fail.
def self_test(args):
    work = args.work
    os.makedirs(work, exist_ok=True)
    failures = 0

    moved_def = os.path.join(work, "moved.def")
    with open(args.eco_def) as source, open(moved_def, "w") as target:
        done = False
        for line in source:
            if not done and " + PLACED ( " in line:
                head, tail = line.split(" + PLACED ( ", 1)
                x_text, rest = tail.split(" ", 1)
                line = f"{head} + PLACED ( {int(x_text) + 54} {rest}"
                done = True
            target.write(line)
    if not done:
        print("self-test: no placed component found to move")
        return 1
    status = check(args.frozen_def, moved_def, args.frozen_gds, args.eco_gds, args.changed_cell)
    print(f"self-test moved component: exit {status}")
    failures += status != 1

    import klayout.db as db
    layout = db.Layout()
    layout.read(args.eco_gds)
    top = layout.cell(args.top_cell)
    top.shapes(layout.layer(19, 0)).insert(db.Box(0, 0, 1000, 1000))
    spoiled_gds = os.path.join(work, "spoiled.gds")
    layout.write(spoiled_gds)
    status = check(args.frozen_def, args.eco_def, args.frozen_gds, spoiled_gds, args.changed_cell)
    print(f"self-test added shape: exit {status}")
    failures += status != 1

    print("ECO TOP FROZEN SELF-TEST " + ("PASS" if failures == 0 else "FAIL"))
    return 0 if failures == 0 else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--frozen-gds", required=True)
    parser.add_argument("--eco-gds", required=True)
    parser.add_argument("--changed-cell", default="sbl_way")
    parser.add_argument("--top-cell", default="sbl")
    parser.add_argument("--work", default="build/owncheck_eco/eco_top_frozen")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        status = check(args.frozen_def, args.eco_def, args.frozen_gds, args.eco_gds, args.changed_cell)
        if status != 0:
            print("self-test needs the layouts to pass first")
            return 1
        return self_test(args)
    return check(args.frozen_def, args.eco_def, args.frozen_gds, args.eco_gds, args.changed_cell)


if __name__ == "__main__":
    sys.exit(main())
