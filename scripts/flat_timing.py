#!/usr/bin/env python3
# ============================================================================
# flat_timing.py : flat timing of both levels, judged
# ============================================================================
import argparse
import concurrent.futures
import os
import re
import shlex
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SESSION_SCRIPT = os.path.join(ROOT, "scripts", "flat_timing.tcl")
PARTITIONS = ["u_way0", "u_way1", "u_way2", "u_way3"]
SECTIONS = ["design", "slack", "crossing", "inside", "clocks", "slew", "end"]
SLACK_KEYS = ["setup_wns", "setup_tns", "setup_violators", "hold_wns", "hold_tns", "hold_violators"]
CLOCK_PORTS = ["clk", "pclk"]
NUMBER = r"-?\d+(?:\.\d+)?"


class ParseError(Exception):
    pass


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def parse_number(text, where):
    if not re.fullmatch(NUMBER, text):
        raise ParseError(f"{where}: '{text}' is not a number")
    return float(text)


def parse_report(path):
    """Sections of a session's report as parsed values; raises ParseError."""
    if not os.path.isfile(path):
        raise ParseError(f"{path}: no report")
    report = {"design": {"cells": {}, "clocks": {}}, "slack": {}, "crossing": {}, "inside": {}, "clocks": [],
              "slew": []}
    seen = []
    section = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            where = f"{os.path.basename(path)} line {number}"
            words = raw.split()
            if not words:
                continue
            if words[0] == "==":
                if len(words) != 2 or words[1] not in SECTIONS:
                    raise ParseError(f"{where}: unknown section '{raw.strip()}'")
                if words[1] in seen:
                    raise ParseError(f"{where}: section {words[1]} twice")
                section = words[1]
                seen.append(section)
                continue
            if section is None or section == "end":
                raise ParseError(f"{where}: line outside a section")
            parse_line(report, section, words, where)
    missing = [name for name in SECTIONS if name not in seen]
    if missing:
        raise ParseError(f"{os.path.basename(path)}: missing section {', '.join(missing)}")
    if seen != SECTIONS:
        raise ParseError(f"{os.path.basename(path)}: sections out of order")
    check_complete(report, os.path.basename(path))
    return report


def parse_line(report, section, words, where):
    key = words[0]
    if section == "design":
        design = report["design"]
        if key in ("mode", "corner") and len(words) == 2:
            design[key] = words[1]
        elif key == "cells" and len(words) == 3:
            design["cells"][words[1]] = int(parse_number(words[2], where))
        elif key in ("unannotated_drivers", "unannotated_loaded", "partially_unannotated") and len(words) == 2:
            design[key] = int(parse_number(words[1], where))
        elif key == "clock" and len(words) == 3:
            design["clocks"][words[1]] = parse_number(words[2], where)
        else:
            raise ParseError(f"{where}: unexpected '{' '.join(words)}'")
    elif section == "slack":
        if key not in SLACK_KEYS or len(words) != 2 or key in report["slack"]:
            raise ParseError(f"{where}: unexpected '{' '.join(words)}'")
        report["slack"][key] = parse_number(words[1], where)
    elif section in ("crossing", "inside"):
        directions = ("into", "out") if section == "crossing" else ("end",)
        if len(words) not in (4, 6) or key not in PARTITIONS or words[1] not in directions \
                or words[2] not in ("setup", "hold"):
            raise ParseError(f"{where}: unexpected '{' '.join(words)}'")
        if len(words) == 4:
            if words[3] != "none":
                raise ParseError(f"{where}: unexpected '{' '.join(words)}'")
            value = None
        else:
            value = (parse_number(words[3], where), words[4], words[5])
        report[section][(key, words[1], words[2])] = value
    elif section == "clocks":
        if key != "latency" or len(words) != 5 or words[1] not in PARTITIONS or words[2] not in ("partition", "top"):
            raise ParseError(f"{where}: unexpected '{' '.join(words)}'")
        report["clocks"].append((words[1], words[2], parse_number(words[3], where), words[4]))
    elif section == "slew":
        if key != "slew" or len(words) != 5 or words[1] not in CLOCK_PORTS or "/" not in words[3]:
            raise ParseError(f"{where}: unexpected '{' '.join(words)}'")
        cell, pin = words[3].rsplit("/", 1)
        report["slew"].append((words[1], parse_number(words[2], where), cell, pin, words[4]))


def check_complete(report, name):
    design = report["design"]
    for key in ("mode", "corner", "unannotated_drivers", "unannotated_loaded", "partially_unannotated"):
        if key not in design:
            raise ParseError(f"{name}: no {key} in the design section")
    if "clk" not in design["clocks"]:
        raise ParseError(f"{name}: no clk period in the design section")
    for instance in PARTITIONS:
        if instance not in design["cells"]:
            raise ParseError(f"{name}: no cell count for {instance}")
    for key in SLACK_KEYS:
        if key not in report["slack"]:
            raise ParseError(f"{name}: no {key} in the slack section")
    for instance in PARTITIONS:
        for direction in ("into", "out"):
            for kind in ("setup", "hold"):
                if (instance, direction, kind) not in report["crossing"]:
                    raise ParseError(f"{name}: no {instance} {direction} {kind} line in the crossing section")
        for kind in ("setup", "hold"):
            if report["inside"].get((instance, "end", kind)) is None:
                raise ParseError(f"{name}: no {kind} path ending inside {instance}")
        for side in ("partition", "top"):
            if not any(entry[0] == instance and entry[1] == side for entry in report["clocks"]):
                raise ParseError(f"{name}: no {side} port register latency for {instance}")
    for port in CLOCK_PORTS:
        if not any(entry[0] == port for entry in report["slew"]):
            raise ParseError(f"{name}: no clock pin slew on {port}")


# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------
def skew_groups(report):
    """Per partition: both sides' latency range and the worst distance from their common mean."""
    groups = {}
    for instance in PARTITIONS:
        entries = [entry for entry in report["clocks"] if entry[0] == instance]
        times = [entry[2] for entry in entries]
        mean = sum(times) / len(times)
        worst = max(entries, key=lambda entry: abs(entry[2] - mean))
        group = {"mean": mean, "worst": abs(worst[2] - mean), "worst_pin": worst[3]}
        for side in ("partition", "top"):
            side_times = [entry[2] for entry in entries if entry[1] == side]
            group[side] = (min(side_times), max(side_times), sum(side_times) / len(side_times), len(side_times))
        group["offset"] = group["partition"][2] - group["top"][2]
        groups[instance] = group
    return groups


def slew_class(cell, pin):
    if cell.startswith("ICG"):
        return "clock gate"
    if cell.startswith("fake"):
        return "SRAM clock"
    if pin in ("CLK", "clk"):
        return "register clock"
    return "buffer"


def worst_slews(report):
    worst = {}
    for port, slew, cell, pin, name in report["slew"]:
        for key in ("all", slew_class(cell, pin)):
            if key not in worst or slew > worst[key][0]:
                worst[key] = (slew, name)
    return worst


def judge(report, mode, corner, skew_limit):
    faults = []
    design = report["design"]
    if design["mode"] != mode or design["corner"] != corner:
        faults.append(f"report is of {design['mode']}/{design['corner']}, not {mode}/{corner}")
    for instance, cells in design["cells"].items():
        if cells <= 0:
            faults.append(f"{instance} holds no cells")
    if design["unannotated_loaded"] or design["partially_unannotated"]:
        faults.append(f"parasitics missing on {design['unannotated_loaded']} loaded drivers "
                      f"and in part on {design['partially_unannotated']}")
    slack = report["slack"]
    for kind in ("setup", "hold"):
        if slack[f"{kind}_wns"] < 0 or slack[f"{kind}_tns"] < 0 or slack[f"{kind}_violators"] > 0:
            faults.append(f"{kind} slack {slack[f'{kind}_wns']:.2f} ps, TNS {slack[f'{kind}_tns']:.2f} ps, "
                          f"{int(slack[f'{kind}_violators'])} violating endpoints")
    for key, value in sorted(report["crossing"].items()):
        if value is None:
            faults.append(f"no register-to-register path {' '.join(key)}")
    for instance, group in skew_groups(report).items():
        if group["worst"] > skew_limit:
            faults.append(f"{instance} port registers {group['worst']:.1f} ps from their mean "
                          f"({group['worst_pin']}), {skew_limit:.0f} ps allowed")
    return faults


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
def session_env(args, mode, corner, out, sdc, way_spef=None):
    env = dict(os.environ)
    env.update({
        "PLATFORM_DIR": args.platform,
        "FLOW_DIR": os.path.join(ROOT, "flow"),
        "FLAT_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_OUT": os.path.abspath(out),
        "FLAT_PARTITIONS": " ".join(PARTITIONS),
        "FLAT_THREADS": str(args.threads),
        "FLAT_TOP_NETLIST": os.path.abspath(args.top_netlist),
        "FLAT_TOP_SPEF": os.path.abspath(args.top_spef),
        "FLAT_WAY_NETLIST": os.path.abspath(args.way_netlist),
        "FLAT_WAY_SPEF": os.path.abspath(way_spef or args.way_spef),
        "FLAT_SDC": os.path.abspath(sdc),
    })
    return env


def run_session(args, mode, corner, out, sdc, way_spef=None, timeout=None):
    """Runs one session; returns (faults, report or None)."""
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    command = shlex.split(args.session) + [SESSION_SCRIPT]
    log_path = os.path.join(out, "session.log")
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, cwd=ROOT, env=session_env(args, mode, corner, out, sdc, way_spef),
                                    stdout=log, stderr=subprocess.STDOUT, timeout=timeout or args.timeout).returncode
        except subprocess.TimeoutExpired:
            return [f"session timed out after {timeout or args.timeout} s (log {log_path})"], None
        except OSError as error:
            return [f"session could not start: {error}"], None
    if status != 0:
        return [f"session ended with status {status}: {last_error(log_path)}"], None
    try:
        report = parse_report(os.path.join(out, "flat_timing.rpt"))
    except ParseError as error:
        return [f"report: {error}"], None
    return [], report


def last_error(log_path):
    with open(log_path, errors="replace") as handle:
        lines = [line.strip() for line in handle if line.strip()]
    errors = [line for line in lines if line.startswith("Error")]
    return (errors or lines or ["empty log"])[-1]


def missing_inputs(args):
    names = {"top netlist": args.top_netlist, "top SPEF": args.top_spef,
             "partition netlist": args.way_netlist, "partition SPEF": args.way_spef}
    for mode in args.modes:
        names[f"{mode} constraints"] = mode_sdc(args, mode)
    return [f"{label} {path} is missing" for label, path in names.items() if not os.path.isfile(path)]


def mode_sdc(args, mode):
    """The mode's constraints at the speed grade: the functional mode has a
    file for each grade (sbl.func.sdc, sbl_1125.func.sdc), shift one for both."""
    level = f"sbl{args.grade}" if mode == "func" else "sbl"
    return os.path.join(args.sdc_dir, f"{level}.{mode}.sdc")


# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
def table(rows):
    widths = [max(len(str(row[k])) for row in rows) for k in range(len(rows[0]))]
    lines = []
    for index, row in enumerate(rows):
        lines.append("  ".join(str(cell).rjust(width) if re.fullmatch(NUMBER, str(cell)) else str(cell).ljust(width)
                               for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def worst_path(report, section, kind):
    values = [value for key, value in report[section].items() if key[2] == kind and value is not None]
    return min(values, key=lambda value: value[0]) if values else None


def summary_lines(results, skew_limit):
    rows = [["mode", "corner", "setup", "TNS", "viol", "hold", "TNS", "viol", "cross setup", "cross hold",
             "way setup", "way hold", "port skew", "clock slew", "result"]]
    details = []
    for (mode, corner), (faults, report) in results.items():
        verdict = "FAIL" if faults else "pass"
        if report is None:
            rows.append([mode, corner] + ["-"] * 12 + [verdict])
        else:
            slack = report["slack"]
            paths = [worst_path(report, section, kind) for section in ("crossing", "inside") for kind in ("setup", "hold")]
            groups = skew_groups(report)
            slews = worst_slews(report)
            rows.append([mode, corner, f"{slack['setup_wns']:.1f}", f"{slack['setup_tns']:.1f}",
                         int(slack["setup_violators"]), f"{slack['hold_wns']:.1f}", f"{slack['hold_tns']:.1f}",
                         int(slack["hold_violators"]),
                         *[f"{path[0]:.1f}" if path else "none" for path in paths],
                         f"{max(group['worst'] for group in groups.values()):.1f}",
                         f"{slews['all'][0]:.1f}", verdict])
            details += detail_lines(mode, corner, report, groups, slews)
        for fault in faults:
            details.append(f"FAIL {mode}/{corner}: {fault}")
    lines = ["Flat timing of sbl with u_way0 to u_way3 as routed, in ps. Cross is the worst register-to-register",
             "path across a partition boundary, way the worst path ending inside a partition. Port skew is the",
             f"worst distance of a port register from the mean of its group, {skew_limit:.0f} ps allowed. Clock slew is",
             "reported only.", ""]
    return lines + table(rows) + [""] + details


def detail_lines(mode, corner, report, groups, slews):
    lines = [f"== {mode}/{corner}", "", "Worst register-to-register paths across each boundary:", ""]
    rows = [["instance", "direction", "kind", "slack", "startpoint", "endpoint"]]
    for (instance, direction, kind), value in sorted(report["crossing"].items()):
        if value is None:
            rows.append([instance, direction, kind, "none", "", ""])
        else:
            rows.append([instance, direction, kind, f"{value[0]:.1f}", value[1], value[2]])
    lines += table(rows) + ["", "Worst paths ending inside each partition:", ""]
    rows = [["instance", "kind", "slack", "startpoint", "endpoint"]]
    for (instance, _, kind), value in sorted(report["inside"].items()):
        rows.append([instance, kind, f"{value[0]:.1f}", value[1], value[2]])
    lines += table(rows) + ["", "Clock latency at the port registers, from the clk port:", ""]
    rows = [["instance", "side", "registers", "min", "max", "mean", "offset", "worst", "worst register"]]
    for instance, group in groups.items():
        for side in ("partition", "top"):
            low, high, mean, count = group[side]
            rows.append([instance, side, count, f"{low:.1f}", f"{high:.1f}", f"{mean:.1f}",
                         f"{group['offset']:.1f}" if side == "partition" else "",
                         f"{group['worst']:.1f}" if side == "partition" else "",
                         group["worst_pin"] if side == "partition" else ""])
    lines += table(rows) + ["", "Worst clock pin slew:", ""]
    rows = [["pins", "slew", "pin"]]
    for key in ("buffer", "clock gate", "register clock", "SRAM clock", "all"):
        if key in slews:
            rows.append([key, f"{slews[key][0]:.1f}", slews[key][1]])
    return lines + table(rows) + [""]


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def run_check(args):
    missing = missing_inputs(args)
    if missing:
        for line in missing:
            print(f"FAIL {line}")
        return 1
    os.makedirs(args.work, exist_ok=True)
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for mode in args.modes:
            for corner in args.corners:
                out = os.path.join(args.work, f"{mode}_{corner}")
                jobs[(mode, corner)] = pool.submit(run_session, args, mode, corner, out, mode_sdc(args, mode))
    results = {}
    for (mode, corner), job in jobs.items():
        faults, report = job.result()
        if report is not None:
            faults += judge(report, mode, corner, args.skew_limit)
        results[(mode, corner)] = (faults, report)
    lines = summary_lines(results, args.skew_limit)
    inputs = [f"top netlist {args.top_netlist}", f"top SPEF {args.top_spef}",
              f"partition netlist {args.way_netlist}", f"partition SPEF {args.way_spef}"]
    inputs += [f"{mode} constraints {mode_sdc(args, mode)}" for mode in args.modes]
    with open(os.path.join(args.work, "flat_timing.txt"), "w") as handle:
        handle.write("\n".join(["Inputs:"] + ["  " + line for line in inputs] + [""] + lines) + "\n")
    print("\n".join(lines))
    failed = any(faults for faults, _ in results.values())
    print(f"flat timing: {'FAIL' if failed else 'pass'} (report {os.path.join(args.work, 'flat_timing.txt')})")
    return 1 if failed else 0


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# Each bad input must fail, and for the reason it was made for.
def doctor(text, old, new, count=1):
    result = re.sub(old, new, text, count=count, flags=re.M)
    if result == text:
        raise RuntimeError(f"self-test: pattern '{old}' not found in the report")
    return result


def judge_text(text, path, mode, corner, skew_limit):
    with open(path, "w") as handle:
        handle.write(text)
    try:
        report = parse_report(path)
    except ParseError as error:
        return [f"report: {error}"]
    return judge(report, mode, corner, skew_limit)


def tightened_sdc(args, folder, scale):
    os.makedirs(folder, exist_ok=True)
    for name in os.listdir(args.sdc_dir):
        if (name.startswith("sbl.") or name.startswith("sbl_1125.")) and (name.endswith(".sdc") or name.endswith(".tcl")):
            shutil.copy(os.path.join(args.sdc_dir, name), folder)
    path = os.path.join(folder, os.path.basename(mode_sdc(args, "func")))
    text = open(path).read()
    match = re.search(r"^set core_period ([\d.]+)", text, re.M)
    if not match:
        raise RuntimeError("self-test: no core_period in the functional constraints")
    period = float(match.group(1)) * scale
    with open(path, "w") as handle:
        handle.write(text[:match.start()] + f"set core_period {period:.1f}" + text[match.end():])
    return path, period


def thinned_spef(source, path):
    """Copy of a SPEF that keeps every other net."""
    net = 0
    keep = True
    with open(source) as handle, open(path, "w") as out:
        for line in handle:
            if line.startswith("*D_NET"):
                net += 1
                keep = net % 2 == 1
            if keep:
                out.write(line)


def run_self_test(args):
    missing = missing_inputs(args)
    if missing:
        for line in missing:
            print(f"FAIL {line}")
        return 1
    work = args.work
    os.makedirs(work, exist_ok=True)
    mode, corner = "func", "slow"
    outcomes = []

    def expect(name, faults, pattern):
        hit = [fault for fault in faults if re.search(pattern, fault)]
        ok = bool(hit)
        outcomes.append((name, ok, hit[0] if hit else (faults[0] if faults else "passed")))

    # base session on the real inputs
    faults, report = run_session(args, mode, corner, os.path.join(work, "base"), mode_sdc(args, mode))
    if report is None:
        print(f"FAIL self-test: the base session gave no report: {faults}")
        return 1
    base = open(os.path.join(work, "base", "flat_timing.rpt")).read()
    doctored = os.path.join(work, "doctored.rpt")
    limit = args.skew_limit

    # doctored reports
    text = doctor(base, r"^setup_wns \S+", "setup_wns -12.50")
    expect("negative setup slack", judge_text(text, doctored, mode, corner, limit), r"^setup slack -12\.50")
    text = doctor(base, r"^hold_violators \S+", "hold_violators 3")
    expect("hold violators", judge_text(text, doctored, mode, corner, limit), r"^hold slack .* 3 violating")
    text = doctor(base, r"^== crossing\n(?:(?!==).*\n)*", "")
    expect("missing crossing section", judge_text(text, doctored, mode, corner, limit), r"missing section crossing")
    text = doctor(base, r"^== end\n", "")
    expect("missing end", judge_text(text, doctored, mode, corner, limit), r"missing section end")
    text = doctor(base, r"^setup_tns \S+", "setup_tns n/a")
    expect("unparsable slack", judge_text(text, doctored, mode, corner, limit), r"is not a number")
    text = doctor(base, r"^(u_way2 out hold) .*$", r"\1 none")
    expect("no crossing path", judge_text(text, doctored, mode, corner, limit), r"no register-to-register path u_way2")
    text = doctor(base, r"^latency u_way1 partition \S+", "latency u_way1 partition 999.00")
    expect("port register skew", judge_text(text, doctored, mode, corner, limit), r"^u_way1 port registers")
    text = doctor(base, r"^unannotated_loaded \S+", "unannotated_loaded 12")
    expect("unannotated loads", judge_text(text, doctored, mode, corner, limit), r"parasitics missing on 12")
    text = doctor(base, r"^corner \S+", "corner fast")
    expect("report of another corner", judge_text(text, doctored, mode, corner, limit), r"not func/slow")

    # tightened clock
    sdc, period = tightened_sdc(args, os.path.join(work, "sdc_tight"), args.tight_scale)
    faults, report = run_session(args, mode, corner, os.path.join(work, "tight"), sdc)
    if report is not None:
        faults += judge(report, mode, corner, limit)
    expect(f"clk period {period:.1f} ps", faults, r"^setup slack -")

    # partition SPEF that lost half its nets
    spef = os.path.join(work, "thinned.spef")
    thinned_spef(args.way_spef, spef)
    faults, report = run_session(args, mode, corner, os.path.join(work, "no_parasitics"), mode_sdc(args, mode),
                                 way_spef=spef)
    if report is not None:
        faults += judge(report, mode, corner, limit)
    expect("partition SPEF with half its nets", faults, r"^parasitics missing on [1-9]")

    # missing SPEF reaches the session
    faults, report = run_session(args, mode, corner, os.path.join(work, "missing_spef"), mode_sdc(args, mode),
                                 way_spef=os.path.join(work, "absent.spef"))
    expect("missing partition SPEF", faults, r"^session ended with status")

    # session over its time
    faults, report = run_session(args, mode, corner, os.path.join(work, "timeout"), mode_sdc(args, mode), timeout=1)
    expect("session time-out", faults, r"^session timed out")

    rows = [["bad input", "check", "reason"]]
    for name, ok, reason in outcomes:
        rows.append([name, "failed" if ok else "PASSED", reason])
    lines = table(rows)
    with open(os.path.join(work, "self_test.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    bad = [name for name, ok, _ in outcomes if not ok]
    if bad:
        print(f"flat timing self-test: FAIL, the check passed or failed for another reason on: {', '.join(bad)}")
        return 1
    print(f"flat timing self-test: pass ({len(outcomes)} bad inputs, each failed)")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--session", required=True, help="command that runs a timing session script")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--way-netlist", required=True)
    parser.add_argument("--way-spef", required=True)
    parser.add_argument("--sdc-dir", default=os.path.join(ROOT, "constraints"))
    parser.add_argument("--grade", default="", choices=["", "_1125"],
                        help="speed grade of the functional constraints: '' for 941 ps, _1125 for 889 ps")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--skew-limit", type=float, default=30.0)
    parser.add_argument("--tight-scale", type=float, default=0.5)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    return run_self_test(args) if args.self_test else run_check(args)


if __name__ == "__main__":
    sys.exit(main())
