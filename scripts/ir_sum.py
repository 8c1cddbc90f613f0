#!/usr/bin/env python3
# ============================================================================
# ir_sum.py : static IR drop of both levels summed
# ============================================================================
import argparse
import copy
import json
import math
import os
import re
import sys
import tempfile
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RAIL_ITEM = re.compile(r"^drop/(\S+)$")
RAIL_TEXT = re.compile(r"^\s*([0-9.]+)\s*%")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def level_share(level):
    path = os.path.join(ROOT, "signoff", f"{level}.limits.toml")
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    value = limits.get("limits", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)):
        raise CheckError(f"{path}: no [limits] ir_drop_pct")
    return float(value)


def split_level(spec):
    """LEVEL or LEVEL=NAME: the design level, whose limits give its share, and
    the configuration whose report is read (the ECO's, say). The name must
    begin with the level's."""
    level, _, name = spec.partition("=")
    name = name or level
    if not level or not (name == level or name.startswith(level + "_")):
        raise CheckError(f"report name {name!r} is not of level {level!r}")
    return level, name


def read_report(path, spec):
    """Worst drop of the level and the drop on each rail, in percent."""
    level, name = split_level(spec)
    if not os.path.exists(path):
        raise CheckError(f"{level}: no sign-off report {path}")
    with open(path) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise CheckError(f"{path}: not JSON ({error})")
    return parse_report(report, path, name)


def parse_report(report, path, name):
    if not isinstance(report, dict):
        raise CheckError(f"{path}: not a report object")
    if report.get("name") != name:
        raise CheckError(f"{path}: report of {report.get('name')!r}, not {name}")
    if "ir" in (report.get("not_run") or []):
        raise CheckError(f"{path}: the IR check did not run")
    figure = (report.get("figures") or {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)) or isinstance(figure, bool) or not math.isfinite(figure) \
            or figure < 0:
        raise CheckError(f"{path}: no figure ir_drop_pct (found {figure!r})")
    section = (report.get("checks") or {}).get("ir")
    if not isinstance(section, dict) or not isinstance(section.get("items"), list):
        raise CheckError(f"{path}: no checks.ir section with items")
    rails = {}
    for item in section["items"]:
        match = RAIL_ITEM.match(str(item.get("name", "")))
        if not match:
            continue
        text = RAIL_TEXT.match(str(item.get("text", "")))
        if not text:
            raise CheckError(f"{path}: unparsed IR item {item.get('name')}: {item.get('text')!r}")
        rails[match.group(1)] = float(text.group(1))
    if not rails:
        raise CheckError(f"{path}: checks.ir gives no drop/RAIL item")

    # The items are rounded in their text, so the figure is matched loosely.
    if abs(max(rails.values()) - figure) > max(0.001, 0.01 * figure):
        raise CheckError(f"{path}: ir_drop_pct {figure:.4f} is not the worst rail "
                         f"({', '.join(f'{r} {v:.4f}' for r, v in rails.items())})")
    return figure, rails, section.get("status")


# ----------------------------------------------------------------------------
# Sum
# ----------------------------------------------------------------------------
def judge(reports, limit):
    """Table rows and the problems found. The sum of the worst rails of the
    levels is judged, which bounds the sum on every rail."""
    rows, figures, rails = [], [], {}
    for spec, path in reports:
        figure, level_rails, status = read_report(path, spec)
        level, name = split_level(spec)
        rows.append((name, figure, level_share(level), level_rails, status))
        figures.append(figure)
        for rail, value in level_rails.items():
            rails.setdefault(rail, []).append(value)
    total = sum(figures)
    problems = []
    if total > limit:
        problems.append(f"IR drop of the levels sums to {total:.3f}%, over {limit}%")
    missing = [rail for rail, values in rails.items() if len(values) != len(reports)]
    if missing:
        problems.append(f"rails {', '.join(missing)} are not reported at every level")
    return rows, total, {rail: sum(values) for rail, values in rails.items()}, problems


def show(rows, total, rails, limit):
    print(f"{'level':12s} {'drop %':>8s} {'share %':>8s}  sign-off  rails")
    for level, figure, level_share_pct, level_rails, status in rows:
        print(f"{level:12s} {figure:8.3f} {level_share_pct:8.1f}  {str(status):8s}  "
              + ", ".join(f"{r} {v:.3f}" for r, v in sorted(level_rails.items())))
    print(f"{'sum':12s} {total:8.3f} {limit:8.1f}            "
          + ", ".join(f"{r} {v:.3f}" for r, v in sorted(rails.items())))


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
def self_test(reports, limit, work):
    originals = []
    for level, path in reports:
        with open(path) as handle:
            originals.append(json.load(handle))

    def over_sum(top):
        top["figures"]["ir_drop_pct"] = limit
        for item in top["checks"]["ir"]["items"]:
            if RAIL_ITEM.match(item.get("name", "")):
                item["text"] = f"{limit} % (spoiled)"

    def no_figure(top):
        del top["figures"]["ir_drop_pct"]

    def no_section(top):
        del top["checks"]["ir"]

    def not_run(top):
        top["not_run"] = ["ir"]

    def other_name(top):
        top["name"] = "other"

    cases = [(over_sum, "sums to"), (no_figure, "no figure ir_drop_pct"), (no_section, "no checks.ir"),
             (not_run, "did not run"), (other_name, "report of 'other'"), (None, "no sign-off report")]
    failures = 0
    for spoil, seen in cases:
        name = spoil.__name__ if spoil else "missing_report"
        spoiled = []
        for (level, _), report in zip(reports, originals):
            path = os.path.join(work, f"{name}.{level.replace('=', '.')}.json")
            if level == reports[-1][0]:
                report = copy.deepcopy(report)
                if spoil is None:
                    path = os.path.join(work, "missing.json")
                    if os.path.exists(path):
                        os.remove(path)
                    spoiled.append((level, path))
                    continue
                spoil(report)
            with open(path, "w") as out:
                json.dump(report, out)
            spoiled.append((level, path))
        try:
            _, _, _, problems = judge(spoiled, limit)
        except CheckError as error:
            problems = [str(error)]
        if any(seen in p for p in problems):
            print(f"PASS self-test {name}: fails ({problems[0]})")
        else:
            print(f"FAIL self-test {name}: did not fail on '{seen}' (saw {problems or 'nothing'})")
            failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of the partition and the top, summed")
    parser.add_argument("--report", nargs=2, action="append", metavar=("LEVEL", "JSON"), required=True,
                        help="a level's sign-off report, partition first; LEVEL=NAME reads the report "
                             "of configuration NAME (an ECO's) against the level's share")
    parser.add_argument("--limit", type=float, default=3.0)
    parser.add_argument("--work", default=tempfile.gettempdir())
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    try:
        rows, total, rails, problems = judge(args.report, args.limit)
        show(rows, total, rails, args.limit)
        for problem in problems:
            print("FAIL " + problem)
        failures = len(problems)
        if args.self_test:
            os.makedirs(args.work, exist_ok=True)
            failures += self_test(args.report, args.limit, args.work)
    except (CheckError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL check could not run: {error}")
        failures = 1
    print("IR SUM " + ("SELF-TEST " if args.self_test else "") + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
