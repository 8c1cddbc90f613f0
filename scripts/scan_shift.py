#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan shift simulation of the routed partition
# ============================================================================
import argparse
import os
import random
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.environ.get("PLATFORM_DIR",
                          os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
CELL_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
               "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
CLOCK_GATE_MODEL = os.path.join(ROOT, "tb/cells/ICGx1_ASAP7_75t_R.v")
SRAM_MODELS = [os.path.join(ROOT, "macros/fakeram_256x128.v")]

TOP = "sbl_way"
CHAINS = 8
MAX_LENGTH = 250
SCAN_FLOP = re.compile(r"SDFH")
PHYSICAL_ONLY = re.compile(r"^(DECAP|FILLER|TAPCELL)")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
STITCH_LINE = re.compile(r"^scan: chain (\d+) holds (\d+) flops")
SIM_TIMEOUT_S = 600


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def read_netlist(path):
    text = strip_comments(open(path).read())
    body = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % TOP, text, re.S)
    if not body:
        raise CheckError(f"{path}: no module {TOP}")
    instances = []
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire|assign)\b", statement):
            if statement.startswith("assign"):
                raise CheckError(f"{path}: assign statements are not followed: {statement[:60]}")
            continue
        if statement.startswith("("):
            continue
        match = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise CheckError(f"{path}: unparsed statement: {statement[:80]}")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", match.group(3), re.S):
            pins[pin] = net.strip()
        instances.append(Instance(match.group(1), match.group(2).strip(), pins))
    return instances


def net_loads(instances):
    loads = {}
    for inst in instances:
        for pin, net in inst.pins.items():
            if pin in ("Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN") or net.startswith("{"):
                continue
            loads.setdefault(net, []).append((inst, pin))
    return loads


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------
def next_link(net, loads):
    """SI pins and scan outputs reached from net through buffers and inverters."""
    targets = []
    seen = {net}
    frontier = [(net, 0)]
    while frontier:
        current, parity = frontier.pop()
        match = re.fullmatch(r"scan_out\[(\d+)\]", current)
        if match:
            targets.append(("port", int(match.group(1)), parity))
        for inst, pin in loads.get(current, []):
            if SCAN_FLOP.match(inst.cell) and pin == "SI":
                targets.append(("flop", inst, parity))
            elif (BUFFER.match(inst.cell) or INVERTER.match(inst.cell)) and pin == "A":
                out = inst.pins.get("Y")
                if out and out not in seen:
                    seen.add(out)
                    frontier.append((out, parity ^ (1 if INVERTER.match(inst.cell) else 0)))
    return targets


def trace_chains(instances):
    loads = net_loads(instances)
    chains, problems = {}, []
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        flops, inversions = [], 0
        while True:
            targets = next_link(net, loads)
            if not targets:
                where = flops[-1].name if flops else f"scan_in[{chain}]"
                problems.append(f"chain {chain}: cut after {where} ({len(flops)} flops), no scan_out reached")
                break
            if len(targets) > 1:
                names = ", ".join(t[1].name if t[0] == "flop" else f"scan_out[{t[1]}]" for t in targets)
                problems.append(f"chain {chain}: forks after {len(flops)} flops into {names}")
                break
            kind, target, parity = targets[0]
            inversions += parity
            if kind == "port":
                if target != chain:
                    problems.append(f"chain {chain}: ends at scan_out[{target}]")
                else:
                    chains[chain] = {"flops": flops, "inversions": inversions}
                break
            if any(target is flop for flop in flops):
                problems.append(f"chain {chain}: loops back to {target.name}")
                break
            flops.append(target)
            inversions += 1
            net = target.pins.get("QN")
            if net is None:
                problems.append(f"chain {chain}: {target.name} has no QN connection")
                break
    return chains, problems


def read_stitch_report(path):
    if not os.path.exists(path):
        raise CheckError(f"no stitch report {path}")
    lengths = {}
    for line in open(path):
        match = STITCH_LINE.match(line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    if not lengths:
        raise CheckError(f"{path}: no 'scan: chain N holds M flops' lines")
    return lengths


def structure_problems(instances, chains, problems, stitched):
    problems = list(problems)
    scan_flops = [inst for inst in instances if SCAN_FLOP.match(inst.cell)]
    chained = {id(flop) for chain in chains.values() for flop in chain["flops"]}
    loose = [flop.name for flop in scan_flops if id(flop) not in chained]
    if loose:
        problems.append(f"{len(loose)} scan flops on no complete chain, first {loose[0]}")
    for chain in range(CHAINS):
        if chain not in stitched:
            problems.append(f"chain {chain}: not in the stitch report")
        if chain not in chains:
            continue
        length = len(chains[chain]["flops"])
        if length > MAX_LENGTH:
            problems.append(f"chain {chain}: {length} flops, over {MAX_LENGTH}")
        if chain in stitched and stitched[chain] != length:
            problems.append(f"chain {chain}: {length} flops traced, {stitched[chain]} stitched")
    return problems


# ----------------------------------------------------------------------------
# Patterns
# ----------------------------------------------------------------------------
def chain_stream(chain, span):
    stream = [(k + chain) % 2 for k in range(span)]
    walking_one = [0] * span
    walking_one[3 + chain] = 1
    walking_zero = [1] * span
    walking_zero[span - 4 - chain] = 0
    generator = random.Random(1000 + chain)
    noise = [generator.randint(0, 1) for _ in range(span)]
    return stream + walking_one + walking_zero + noise


def write_vectors(directory, chains):
    span = max(len(chain["flops"]) for chain in chains.values()) + 8
    streams = {chain: chain_stream(chain, span) for chain in chains}
    cycles = 4 * span + span
    stimulus, expected = [], []
    for cycle in range(cycles):
        drive = value = care = 0
        for chain, data in chains.items():
            stream = streams[chain]
            if cycle < len(stream):
                drive |= stream[cycle] << chain
            source = cycle - len(data["flops"])
            if 0 <= source < len(stream):
                value |= (stream[source] ^ (data["inversions"] & 1)) << chain
                care |= 1 << chain
        stimulus.append(f"{drive:02x}")
        expected.append(f"{care:02x}{value:02x}")
    with open(os.path.join(directory, "stimulus.hex"), "w") as out:
        out.write("\n".join(stimulus) + "\n")
    with open(os.path.join(directory, "expected.hex"), "w") as out:
        out.write("\n".join(expected) + "\n")
    return cycles


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
TESTBENCH = """\
`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CYCLES = {cycles};

  logic         clk = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;
  logic [7:0]   stimulus [CYCLES];
  logic [15:0]  expected [CYCLES];
  int           checked  [8];
  int           errors   [8];

  {top} dut (
    .clk (clk), .rst_n (1'b1), .scan_en (1'b1), .scan_in (scan_in), .scan_out (scan_out),
    .acc_valid (1'b0), .acc_write (1'b0), .acc_bank ('0), .acc_row ('0), .acc_wdata ('0),
    .srch_valid (1'b0), .srch_probe (1'b0), .srch_key ('0),
    .cfg_epoch ('0), .cfg_lease_limit ('0), .cfg_seed ('0),
    .acc_done (), .init_done (), .rd_valid (), .rd_data (), .res_valid (), .res_probe (),
    .res_match (), .res_expired (), .res_static (), .res_free (), .res_bank (), .res_row (),
    .res_ecc_corr (), .res_ecc_fail ()
  );

  always #0.5 clk = ~clk;

  initial begin
    $readmemh("{directory}/stimulus.hex", stimulus);
    $readmemh("{directory}/expected.hex", expected);
    for (int k = 0; k < 8; k++) begin
      checked[k] = 0;
      errors[k]  = 0;
    end
    @(negedge clk);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int k = 0; k < 8; k++) begin
        if (expected[cycle][8 + k]) begin
          checked[k]++;
          if (scan_out[k] !== expected[cycle][k]) begin
            if (errors[k] < 3)
              $display("MISMATCH chain %0d cycle %0d: scan_out %b, expected %b", k, cycle, scan_out[k], expected[cycle][k]);
            errors[k]++;
          end
        end
      end
      scan_in = stimulus[cycle];
      @(negedge clk);
    end
    for (int k = 0; k < 8; k++)
      $display("CHAIN %0d checked %0d errors %0d", k, checked[k], errors[k]);
    $display("SCAN DONE");
    $finish;
  end
endmodule
"""


def prepare_models(directory):
    models = []
    for name in CELL_MODELS:
        source = os.path.join(PLATFORM, "verilog/stdcell", name)
        if not os.path.exists(source):
            raise CheckError(f"no cell model {source}")
        text = open(source).read()
        # The kit's clock gate is a UDP latch that Verilator gets wrong, so the
        # project's own model takes its place.
        text = re.sub(r"\bmodule ICGx1_ASAP7_75t_R\b.*?\bendmodule\b", "", text, flags=re.S)

        # Flops behind different clock gates race at zero delay, so that one
        # can take its neighbour's new value. A 10 ps clock-to-output delay on
        # every sequential cell keeps each capture ahead of the updates.
        text = re.sub(r"^(\s*)buf \((QN?), ", r"\1buf #(0.01) (\2, ", text, flags=re.M)
        target = os.path.join(directory, name)
        with open(target, "w") as out:
            out.write(text)
        models.append(target)
    for path in [CLOCK_GATE_MODEL] + SRAM_MODELS:
        if not os.path.exists(path):
            raise CheckError(f"no model {path}")
        models.append(path)
    return models


def prepare_netlist(source, directory):
    # Threshold variants share the RVT cells' function, and cells without
    # logic are left out, since the kit has no model of them.
    lines = []
    for line in open(source):
        if PHYSICAL_ONLY.match(line.strip()) and line.rstrip().endswith("();"):
            continue
        lines.append(re.sub(r"_ASAP7_75t_(SL|L)\b", "_ASAP7_75t_R", line))
    target = os.path.join(directory, "netlist.v")
    with open(target, "w") as out:
        out.writelines(lines)
    return target


def simulate(netlist, chains, directory, threads):
    if not shutil.which("verilator"):
        raise CheckError("verilator is not on PATH")
    os.makedirs(directory, exist_ok=True)
    cycles = write_vectors(directory, chains)
    bench = os.path.join(directory, "scan_shift_tb.sv")
    with open(bench, "w") as out:
        out.write(TESTBENCH.format(cycles=cycles, top=TOP, directory=os.path.abspath(directory)))
    sources = prepare_models(directory) + [prepare_netlist(netlist, directory), bench]
    build = os.path.join(directory, "obj")
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
               "-CFLAGS", "-O1", "--top-module", "scan_shift_tb", "--Mdir", build, "-o", "scan_shift_tb"] + sources
    log = os.path.join(directory, "build.log")
    with open(log, "w") as out:
        try:
            built = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=SIM_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            raise CheckError(f"build timed out after {SIM_TIMEOUT_S} s, see {log}")
    if built.returncode != 0:
        raise CheckError(f"build failed, see {log}")
    log = os.path.join(directory, "run.log")
    with open(log, "w") as out:
        try:
            subprocess.run([os.path.join(build, "scan_shift_tb"), "+verilator+rand+reset+2", "+verilator+seed+7"],
                           stdout=out, stderr=subprocess.STDOUT, timeout=SIM_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            raise CheckError(f"simulation timed out after {SIM_TIMEOUT_S} s, see {log}")
    return read_results(log, chains)


def read_results(log, chains):
    results, done, mismatches = {}, False, []
    for line in open(log):
        match = re.match(r"CHAIN (\d+) checked (\d+) errors (\d+)", line)
        if match:
            results[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
        elif line.startswith("MISMATCH"):
            mismatches.append(line.strip())
        elif line.startswith("SCAN DONE"):
            done = True
    if not done:
        raise CheckError(f"simulation did not finish, see {log}")
    problems = []
    for chain in chains:
        checked, errors = results.get(chain, (0, 0))
        if checked == 0:
            problems.append(f"chain {chain}: no cycle checked")
        elif errors:
            problems.append(f"chain {chain}: {errors} of {checked} shifted bits wrong")
    return results, problems, mismatches


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def report_chains(chains, stitched):
    print(f"{'chain':>5}  {'flops':>5}  {'stitched':>8}  {'inversions':>10}  {'out vs in':>9}")
    for chain in range(CHAINS):
        if chain not in chains:
            print(f"{chain:>5}  {'-':>5}  {stitched.get(chain, '-'):>8}  {'-':>10}  {'-':>9}")
            continue
        data = chains[chain]
        sense = "inverted" if data["inversions"] & 1 else "true"
        print(f"{chain:>5}  {len(data['flops']):>5}  {stitched.get(chain, '-'):>8}  "
              f"{data['inversions']:>10}  {sense:>9}")


def check(netlist, stitch_log, directory, threads, expected_chains=None):
    """Problems found by the trace and by the simulation, and the chains traced."""
    instances = read_netlist(netlist)
    stitched = read_stitch_report(stitch_log)
    chains, problems = trace_chains(instances)
    report_chains(chains, stitched)
    trace_problems = structure_problems(instances, chains, problems, stitched)
    reference = expected_chains if expected_chains is not None else chains
    if not reference:
        return trace_problems, ["no chain to simulate"], chains
    results, sim_problems, mismatches = simulate(netlist, reference, directory, threads)
    for line in mismatches[:6]:
        print("  " + line)
    for chain in sorted(results):
        checked, errors = results[chain]
        print(f"simulated chain {chain}: {checked} bits checked, {errors} wrong")
    return trace_problems, sim_problems, chains


def run_check(args):
    trace_problems, sim_problems, _ = check(args.netlist, args.stitch_log, args.work, args.threads)
    problems = trace_problems + sim_problems
    for problem in problems:
        print("FAIL " + problem)
    print("SCAN SHIFT " + ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
def spoil(netlist, out_path, kind, chains):
    """Copy of the netlist with one link cut or two links swapped."""
    text = open(netlist).read()
    if kind == "cut":
        flop = chains[3]["flops"][80]
        edits = [(flop, "1'b0")]
    else:
        first, second = chains[1]["flops"][50], chains[6]["flops"][120]
        edits = [(first, second.pins["SI"]), (second, first.pins["SI"])]
    for flop, net in edits:
        pattern = re.compile(r"(%s\s*\([^;]*?\.SI\()\s*[^()]*?\s*(\))" % re.escape(flop.name), re.S)
        text, count = pattern.subn(lambda match: match.group(1) + net + match.group(2), text, count=1)
        if count != 1:
            raise CheckError(f"self-test: could not edit the SI pin of {flop.name}")
    with open(out_path, "w") as out:
        out.write(text)
    edited = ", ".join(f"{flop.name}.SI <- {net}" for flop, net in edits)
    print(f"spoiled copy ({kind}): {edited}")


def run_self_test(args):
    failures = 0
    print("== the routed netlist")
    trace_problems, sim_problems, chains = check(args.netlist, args.stitch_log,
                                                 os.path.join(args.work, "good"), args.threads)
    problems = trace_problems + sim_problems
    if problems or len(chains) != CHAINS:
        print("self-test needs a netlist that passes first")
        for problem in problems:
            print("FAIL " + problem)
        return 1

    for kind, affected in (("cut", {3}), ("swap", {1, 6})):
        directory = os.path.join(args.work, kind)
        os.makedirs(directory, exist_ok=True)
        spoiled = os.path.join(directory, "spoiled.v")
        print(f"\n== one link {'cut' if kind == 'cut' else 'swapped between chains 1 and 6'}")
        spoil(args.netlist, spoiled, kind, chains)

        # The spoiled copy is simulated against the chains of the good netlist,
        # so that the simulation has to find the fault without the tracer.
        trace_problems, sim_problems, _ = check(spoiled, args.stitch_log, directory, args.threads,
                                                expected_chains=chains)
        for problem in trace_problems + sim_problems:
            print("  seen: " + problem)
        simulated = {int(p.split()[1].rstrip(":")) for p in sim_problems if p.startswith("chain")}
        if not trace_problems:
            print(f"FAIL {kind}: the netlist trace passed")
            failures += 1
        if simulated != affected:
            print(f"FAIL {kind}: simulation flagged chains {sorted(simulated)}, expected {sorted(affected)}")
            failures += 1
        else:
            print(f"PASS {kind}: trace and simulation both failed, on chains {sorted(simulated)}")
    print("SCAN SHIFT SELF-TEST " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of the routed partition")
    parser.add_argument("--netlist", default=os.path.join(ROOT, "build/sbl_way/6_finish.v"))
    parser.add_argument("--stitch-log", default=os.path.join(ROOT, "build/sbl_way/logs/2_place.log"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build/owncheck/scan_shift"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    try:
        if not os.path.exists(args.netlist):
            raise CheckError(f"no netlist {args.netlist}")
        return run_self_test(args) if args.self_test else run_check(args)
    except CheckError as error:
        print(f"FAIL {error}")
        print("SCAN SHIFT FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
