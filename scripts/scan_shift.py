#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan shift simulation of a routed level
# ============================================================================
import argparse
import os
import random
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.environ.get("PLATFORM_DIR",
                          os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
CELL_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
               "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
CLOCK_GATE_MODEL = os.path.join(ROOT, "tb/cells/ICGx1_ASAP7_75t_R.v")
PACKAGE = os.path.join(ROOT, "rtl/sbl_pkg.sv")

# levels
LEVELS = {
    "sbl_way": {"clocks": ["clk"], "srams": ["fakeram_256x128"], "block": None},
    "sbl":     {"clocks": ["clk", "pclk"], "srams": ["fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64"],
                "block": "sbl_way"},
}
HELD_HIGH = ("rst_n", "presetn", "scan_en")
BLOCK_INSTANCE = "u_way{}"

MAX_LENGTH = 250
SCAN_FLOP = re.compile(r"SDFH")
PHYSICAL_ONLY = re.compile(r"^(DECAP|FILLER|TAPCELL)")
BUFFER = re.compile(r"^(BUF|HB|CKBUF|assign$)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
OUTPUT_PINS = ("Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN")
STITCH_DOMAIN = re.compile(r"^scan: (\S+) clocks (\d+) flops in (\d+) chains")
STITCH_CHAIN = re.compile(r"^scan: chain (\d+) holds (\d+) flops")
RUN_TIMEOUT_S = 900
SIMULATOR = "tools/sim/run_one.sh"


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
class Instance:
    def __init__(self, cell, name, pins, bits=None):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.bits = bits or {}


class Netlist:
    def __init__(self, module, ports, instances):
        self.module = module
        self.ports = ports
        self.instances = instances
        self.loads = {}
        self.drivers = {}
        for inst in instances:
            for pin, net in inst.pins.items():
                if net.startswith("{"):
                    continue
                if pin in OUTPUT_PINS:
                    self.drivers[net] = inst
                else:
                    self.loads.setdefault(net, []).append((inst, pin))
            for pin, net in inst.bits.items():
                self.loads.setdefault(net, []).append((inst, pin))
        self.roots = {}

    def clock_root(self, net):
        """Port behind a clock net, through buffers, inverters and clock gates."""
        path = []
        for _ in range(64):
            if net in self.roots:
                root = self.roots[net]
                break
            path.append(net)
            if net in self.ports:
                root = net
                break
            driver = self.drivers.get(net)
            if driver is None:
                root = f"undriven net {net}"
                break
            if BUFFER.match(driver.cell) or INVERTER.match(driver.cell):
                net = driver.pins.get("A", "")
            elif CLOCK_GATE.match(driver.cell):
                net = driver.pins.get("CLK", "")
            else:
                root = f"{driver.cell} {driver.name}"
                break
        else:
            root = "a clock path over 64 cells"
        for step in path:
            self.roots[step] = root
        return root


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def read_netlist(path, module):
    if not os.path.exists(path):
        raise CheckError(f"no netlist {path}")
    text = strip_comments(open(path).read())
    body = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % module, text, re.S)
    if not body:
        raise CheckError(f"{path}: no module {module}")
    ports, instances = {}, []
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("(") or re.match(r"wire\b", statement):
            continue
        declaration = re.match(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)$", statement)
        if declaration:
            direction, msb, lsb, name = declaration.groups()
            width = abs(int(msb) - int(lsb)) + 1 if msb else 1
            ports[name] = (direction, width)
            for bit in range(width if msb else 0):
                ports[f"{name}[{bit}]"] = (direction, 1)
            continue
        alias = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
        if alias:
            instances.append(Instance("assign", f"assign {alias.group(1)}",
                                      {"A": alias.group(2), "Y": alias.group(1)}))
            continue
        if statement.startswith("assign"):
            raise CheckError(f"{path}: assign statement not followed: {statement[:60]}")
        match = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise CheckError(f"{path}: unparsed statement: {statement[:80]}")
        pins, bits = {}, {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", match.group(3), re.S):
            net = net.strip()
            pins[pin] = net
            if net.startswith("{"):
                members = [m.strip() for m in net.strip("{}").split(",")]
                for k, member in enumerate(members):
                    bits[f"{pin}[{len(members) - 1 - k}]"] = member
        instances.append(Instance(match.group(1), match.group(2).strip(), pins, bits))
    return Netlist(module, ports, instances)


def package_sizes():
    """Chains of each level and partition copies, from the package."""
    text = open(PACKAGE).read()
    values = {name: int(value) for name, value in
              re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text)}
    try:
        way = values["WAY_SCAN_CHAINS"]
        return {"sbl_way": way, "sbl": values["WAYS"] * way + values["TOP_SCAN_CHAINS"], "ways": values["WAYS"]}
    except KeyError as missing:
        raise CheckError(f"{PACKAGE}: no {missing} among the package's sizes")


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------
def next_link(net, netlist, block):
    """SI pins, partition scan inputs and scan outputs reached from net through
    buffers and inverters."""
    targets = []
    seen = {net}
    frontier = [(net, 0)]
    while frontier:
        current, parity = frontier.pop()
        match = re.fullmatch(r"scan_out\[(\d+)\]", current)
        if match:
            targets.append(("port", int(match.group(1)), parity))
        for inst, pin in netlist.loads.get(current, []):
            if SCAN_FLOP.match(inst.cell) and pin == "SI":
                targets.append(("flop", inst, parity))
            elif inst.cell == block and pin.startswith("scan_in["):
                targets.append(("block", (inst, int(pin[8:-1])), parity))
            elif (BUFFER.match(inst.cell) or INVERTER.match(inst.cell)) and pin == "A":
                out = inst.pins.get("Y")
                if out and out not in seen:
                    seen.add(out)
                    frontier.append((out, parity ^ (1 if INVERTER.match(inst.cell) else 0)))
    return targets


def target_name(target):
    kind, what, _ = target
    if kind == "flop":
        return what.name
    if kind == "block":
        return f"{what[0].name}.scan_in[{what[1]}]"
    return f"scan_out[{what}]"


def trace_chains(netlist, count, block=None, block_chains=None):
    """Every chain from its scan input, complete or not, and what went wrong."""
    chains, problems = {}, []
    used_segments = {}
    for chain in range(count):
        net = f"scan_in[{chain}]"
        if net not in netlist.ports:
            problems.append(f"chain {chain}: no port {net}")
            continue
        data = {"flops": [], "segments": [], "length": 0, "inversions": 0, "clocks": set(), "end": None}
        chains[chain] = data
        members = set()
        while True:
            targets = next_link(net, netlist, block)
            if not targets:
                where = data["flops"][-1].name if data["flops"] else net
                problems.append(f"chain {chain}: cut after {where} ({data['length']} flops), no scan_out reached")
                break
            if len(targets) > 1:
                names = ", ".join(target_name(t) for t in targets)
                problems.append(f"chain {chain}: forks after {data['length']} flops into {names}")
                break
            kind, target, parity = targets[0]
            data["inversions"] += parity
            if kind == "port":
                data["end"] = target
                if target != chain:
                    problems.append(f"chain {chain}: ends at scan_out[{target}] after {data['length']} flops")
                break
            if kind == "block":
                inst, sub = target
                key = (inst.name, sub)
                if key in used_segments:
                    problems.append(f"chain {chain}: passes {inst.name} chain {sub}, "
                                    f"which chain {used_segments[key]} passes too")
                    break
                used_segments[key] = chain
                if block_chains is None or sub not in block_chains:
                    problems.append(f"chain {chain}: {inst.name} chain {sub} is not complete in the partition")
                    break
                data["segments"].append(key)
                data["length"] += block_chains[sub]["length"]
                data["inversions"] += block_chains[sub]["inversions"]
                data["clocks"].add(netlist.clock_root(inst.pins.get("clk", "")))
                net = inst.bits.get(f"scan_out[{sub}]")
                if net is None:
                    problems.append(f"chain {chain}: {inst.name} has no scan_out[{sub}] connection")
                    break
                continue
            if id(target) in members:
                problems.append(f"chain {chain}: loops back to {target.name}")
                break
            members.add(id(target))
            data["flops"].append(target)
            data["length"] += 1
            data["inversions"] += 1
            data["clocks"].add(netlist.clock_root(target.pins.get("CLK", "")))
            net = target.pins.get("QN")
            if net is None:
                problems.append(f"chain {chain}: {target.name} has no QN connection")
                break
    return chains, problems


def complete(chains):
    return {chain: data for chain, data in chains.items() if data["end"] == chain}


def read_stitch_report(path):
    """Stitched length and clock of every chain."""
    if not os.path.exists(path):
        raise CheckError(f"no stitch report {path}")
    domains, lengths = [], {}
    for line in open(path):
        match = STITCH_DOMAIN.match(line)
        if match:
            domains.append((match.group(1), int(match.group(3))))
        match = STITCH_CHAIN.match(line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    if not lengths:
        raise CheckError(f"{path}: no 'scan: chain N holds M flops' lines")
    if not domains or sum(n for _, n in domains) != len(lengths):
        raise CheckError(f"{path}: the 'scan: CLOCK clocks N flops in M chains' lines do not cover "
                         f"the {len(lengths)} chains")

    # The stitch numbers the chains from the first one up, domain by domain.
    clocks, chain = {}, min(lengths)
    for domain, count in domains:
        for _ in range(count):
            clocks[chain] = domain
            chain += 1
    return {chain: (length, clocks.get(chain)) for chain, length in lengths.items()}


def constrained_clocks(level, count):
    """Clock that times each chain's ports in the level's constraints."""
    clocks = {chain: "clk" for chain in range(count)}
    if level == "sbl":
        path = os.path.join(ROOT, "constraints", f"{level}.tcl")
        match = re.search(r"^\s*set\s+pclk_chain\s+(\d+)", open(path).read(), re.M)
        if not match:
            raise CheckError(f"{path}: no pclk_chain setting")
        clocks[int(match.group(1))] = "pclk"
    return clocks


def expected_segments(level, chain, block_count):
    if level == "sbl" and chain < package_sizes()["ways"] * block_count:
        return [(BLOCK_INSTANCE.format(chain // block_count), chain % block_count)]
    return []


def structure_problems(level, netlist, chains, problems, stitched, count, block_count=0):
    problems = list(problems)
    scan_flops = [inst for inst in netlist.instances if SCAN_FLOP.match(inst.cell)]
    chained = {id(flop) for data in complete(chains).values() for flop in data["flops"]}
    loose = [flop.name for flop in scan_flops if id(flop) not in chained]
    if loose:
        problems.append(f"{len(loose)} scan flops on no complete chain, first {loose[0]}")
    sdc_clocks = constrained_clocks(level, count)
    for chain in range(count):
        if chain not in stitched:
            problems.append(f"chain {chain}: not in the stitch report")
        if chain not in chains:
            continue
        data = chains[chain]
        if data["length"] > MAX_LENGTH:
            problems.append(f"chain {chain}: {data['length']} flops, over {MAX_LENGTH}")
        if data["end"] != chain:
            continue
        length, clock = stitched.get(chain, (None, None))
        if length is not None and length != data["length"]:
            problems.append(f"chain {chain}: {data['length']} flops traced, {length} stitched")
        if len(data["clocks"]) != 1:
            problems.append(f"chain {chain}: shifts on {', '.join(sorted(data['clocks'])) or 'no clock'}")
        elif clock is not None and data["clocks"] != {clock}:
            problems.append(f"chain {chain}: shifts on {min(data['clocks'])}, stitched as {clock}")
        elif data["clocks"] != {sdc_clocks[chain]}:
            problems.append(f"chain {chain}: shifts on {min(data['clocks'])}, ports timed on {sdc_clocks[chain]}")
        want = expected_segments(level, chain, block_count)
        if data["segments"] != want:
            seen = ", ".join(f"{n} chain {k}" for n, k in data["segments"]) or "no partition"
            problems.append(f"chain {chain}: passes {seen}, expected "
                            + (", ".join(f"{n} chain {k}" for n, k in want) or "no partition"))
    return problems


# ----------------------------------------------------------------------------
# Patterns
# ----------------------------------------------------------------------------
def chain_stream(chain, span):
    stream = [(k + chain) % 2 for k in range(span)]
    walking_one = [0] * span
    walking_one[3 + chain % (span - 8)] = 1
    walking_zero = [1] * span
    walking_zero[span - 4 - chain % (span - 8)] = 0
    generator = random.Random(1000 + chain)
    noise = [generator.randint(0, 1) for _ in range(span)]
    return stream + walking_one + walking_zero + noise


def write_vectors(directory, chains, count):
    span = max(data["length"] for data in chains.values()) + 8
    streams = {chain: chain_stream(chain, span) for chain in chains}
    cycles = 4 * span + span
    digits = (count + 3) // 4
    stimulus, expected = [], []
    for cycle in range(cycles):
        drive = value = care = 0
        for chain, data in chains.items():
            stream = streams[chain]
            if cycle < len(stream):
                drive |= stream[cycle] << chain
            source = cycle - data["length"]
            if 0 <= source < len(stream):
                value |= (stream[source] ^ (data["inversions"] & 1)) << chain
                care |= 1 << chain
        stimulus.append(f"{drive:0{digits}x}")
        expected.append(f"{(care << count) | value:0{2 * digits}x}")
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
  localparam int CHAINS = {count};

  logic                  clock = 1'b0;
  logic [CHAINS-1:0]     scan_in = '0;
  wire  [CHAINS-1:0]     scan_out;
  logic [CHAINS-1:0]     stimulus [CYCLES];
  logic [2*CHAINS-1:0]   expected [CYCLES];
  int                    checked  [CHAINS];
  int                    errors   [CHAINS];

  {top} dut (
{connections}
  );

  always #0.5 clock = ~clock;

  initial begin
    $readmemh("{directory}/stimulus.hex", stimulus);
    $readmemh("{directory}/expected.hex", expected);
    for (int k = 0; k < CHAINS; k++) begin
      checked[k] = 0;
      errors[k]  = 0;
    end
    @(negedge clock);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int k = 0; k < CHAINS; k++) begin
        if (expected[cycle][CHAINS + k]) begin
          checked[k]++;
          if (scan_out[k] !== expected[cycle][k]) begin
            if (errors[k] < 3)
              $display("MISMATCH chain %0d cycle %0d: scan_out %b, expected %b", k, cycle, scan_out[k], expected[cycle][k]);
            errors[k]++;
          end
        end
      end
      scan_in = stimulus[cycle];
      @(negedge clock);
    end
    for (int k = 0; k < CHAINS; k++)
      $display("CHAIN %0d checked %0d errors %0d", k, checked[k], errors[k]);
    $display("SCAN DONE");
    $finish;
  end
endmodule
"""


def port_connections(netlist, clocks):
    lines = []
    for name, (direction, _) in netlist.ports.items():
        if "[" in name:
            continue
        if name in ("scan_in", "scan_out"):
            value = name
        elif direction != "input":
            value = ""
        elif name in clocks:
            value = "clock"
        elif name in HELD_HIGH:
            value = "1'b1"
        else:
            value = "'0"
        lines.append(f"    .{name} ({value})")
    for name in ["scan_in", "scan_out"] + clocks:
        if name not in netlist.ports:
            raise CheckError(f"{netlist.module} has no port {name}")
    return ",\n".join(lines)


def prepare_models(directory, srams):
    models = []
    for name in CELL_MODELS:
        source = os.path.join(PLATFORM, "verilog/stdcell", name)
        if not os.path.exists(source):
            raise CheckError(f"no cell model {source}")
        text = open(source).read()
        # The project's own model of the clock gate takes the place of the
        # kit's UDP latch, as in the project's other simulations.
        text = re.sub(r"\bmodule ICGx1_ASAP7_75t_R\b.*?\bendmodule\b", "", text, flags=re.S)

        # Flops behind different clock gates race at zero delay, so that one
        # can take its neighbour's new value. A 10 ps clock-to-output delay on
        # every sequential cell keeps each capture ahead of the updates. This
        # is a known weakness of the check: it does not see a real hold race.
        text = re.sub(r"^(\s*)buf \((QN?), ", r"\1buf #(0.01) (\2, ", text, flags=re.M)
        target = os.path.join(directory, name)
        with open(target, "w") as out:
            out.write(text)
        models.append(target)
    for path in [CLOCK_GATE_MODEL] + [os.path.join(ROOT, "macros", f"{sram}.v") for sram in srams]:
        if not os.path.exists(path):
            raise CheckError(f"no model {path}")
        models.append(path)
    return models


def prepare_netlist(source, target):
    # Threshold variants share the RVT cells' function, and cells without
    # logic are left out, since the kit has no model of them.
    lines = []
    for line in open(source):
        if PHYSICAL_ONLY.match(line.strip()) and line.rstrip().endswith("();"):
            continue
        lines.append(re.sub(r"_ASAP7_75t_(SL|L)\b", "_ASAP7_75t_R", line))
    with open(target, "w") as out:
        out.writelines(lines)
    return target


def simulate(level, netlists, top, chains, count, directory, threads):
    runner = os.path.join(ROOT, SIMULATOR)
    if not os.access(runner, os.X_OK):
        raise CheckError(f"no simulator hook {runner}")
    os.makedirs(directory, exist_ok=True)
    setup = LEVELS[level]
    cycles = write_vectors(directory, chains, count)
    bench = os.path.join(directory, "scan_shift_tb.sv")
    with open(bench, "w") as out:
        out.write(TESTBENCH.format(cycles=cycles, count=count, top=top.module,
                                   connections=port_connections(top, setup["clocks"]),
                                   directory=os.path.abspath(directory)))
    sources = prepare_models(directory, setup["srams"])
    for k, path in enumerate(netlists):
        sources.append(prepare_netlist(path, os.path.join(directory, f"netlist{k}.v")))
    sources.append(bench)
    file_list = os.path.join(directory, "files.f")
    with open(file_list, "w") as out:
        out.writelines(os.path.abspath(path) + "\n" for path in sources)
    log = os.path.join(directory, "run.log")
    try:
        subprocess.run([runner, file_list, "scan_shift_tb", log], stdout=subprocess.DEVNULL,
                       stderr=subprocess.STDOUT, timeout=RUN_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation timed out after {RUN_TIMEOUT_S} s, see {log}")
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
def report_chains(chains, stitched, count):
    print(f"{'chain':>5}  {'flops':>5}  {'stitched':>8}  {'inversions':>10}  {'out vs in':>9}  "
          f"{'clock':>5}  partition")
    for chain in range(count):
        length, clock = stitched.get(chain, ("-", "-"))
        data = chains.get(chain)
        if data is None or data["end"] != chain:
            print(f"{chain:>5}  {'-':>5}  {length:>8}  {'-':>10}  {'-':>9}  {clock:>5}")
            continue
        sense = "inverted" if data["inversions"] & 1 else "true"
        through = ", ".join(f"{n} chain {k}" for n, k in data["segments"])
        print(f"{chain:>5}  {data['length']:>5}  {length:>8}  {data['inversions']:>10}  {sense:>9}  "
              f"{'/'.join(sorted(data['clocks'])):>5}  {through}")


class Level:
    """Inputs of one level: netlists, stitch reports and the partition's chains."""

    def __init__(self, args):
        sizes = package_sizes()
        self.name = args.level
        self.count = sizes[args.level]
        self.block = LEVELS[args.level]["block"]
        self.block_count = sizes[self.block] if self.block else 0
        self.ways = sizes["ways"] if self.block else 0
        self.stitch_log = args.stitch_log
        self.block_chains = None
        self.block_stitched = {}
        if self.block:
            if not args.block_netlist or not args.block_stitch_log:
                raise CheckError("the top needs --block-netlist and --block-stitch-log")
            block = read_netlist(args.block_netlist, self.block)
            self.block_stitched = read_stitch_report(args.block_stitch_log)
            chains, problems = trace_chains(block, self.block_count)
            problems = structure_problems(self.block, block, chains, problems, self.block_stitched,
                                          self.block_count)
            if problems:
                raise CheckError(f"the partition netlist {args.block_netlist} fails its own trace: "
                                 + "; ".join(problems[:3]))
            self.block_chains = complete(chains)
            print(f"partition {self.block}: {self.block_count} chains of "
                  f"{min(d['length'] for d in self.block_chains.values())} to "
                  f"{max(d['length'] for d in self.block_chains.values())} flops traced")
        self.block_netlist = args.block_netlist

    def stitched(self):
        stitched = read_stitch_report(self.stitch_log)
        for chain in range(self.ways * self.block_count):
            stitched.setdefault(chain, self.block_stitched.get(chain % self.block_count, (None, None)))
        return stitched

    def netlist_files(self, netlist):
        return ([self.block_netlist] if self.block else []) + [netlist]


def check(level, netlist_path, directory, threads, expected_chains=None, run=True):
    """Problems found by the trace and by the simulation, and the chains traced."""
    top = read_netlist(netlist_path, level.name)
    width = top.ports.get("scan_in", (None, 0))[1]
    if width != level.count:
        raise CheckError(f"{netlist_path}: scan_in is {width} bits wide, the package gives {level.count} chains")
    stitched = level.stitched()
    chains, problems = trace_chains(top, level.count, level.block, level.block_chains)
    report_chains(chains, stitched, level.count)
    trace_problems = structure_problems(level.name, top, chains, problems, stitched, level.count,
                                        level.block_count)
    reference = expected_chains if expected_chains is not None else complete(chains)
    if not run:
        return trace_problems, [], chains
    if not reference:
        return trace_problems, ["no chain to simulate"], chains
    results, sim_problems, mismatches = simulate(level.name, level.netlist_files(netlist_path), top, reference,
                                                 level.count, directory, threads)
    for line in mismatches[:6]:
        print("  " + line)
    checked = sum(c for c, _ in results.values())
    wrong = sum(e for _, e in results.values())
    print(f"simulated {len(results)} chains: {checked} bits checked, {wrong} wrong")
    return trace_problems, sim_problems, chains


def run_check(args):
    level = Level(args)
    trace_problems, sim_problems, chains = check(level, args.netlist, args.work, args.threads)
    problems = trace_problems + sim_problems
    for problem in problems:
        print("FAIL " + problem)
    lengths = [data["length"] for data in complete(chains).values()]
    if lengths:
        print(f"{len(lengths)} of {level.count} chains, {min(lengths)} to {max(lengths)} flops, "
              f"at most {MAX_LENGTH}")
    print(f"SCAN SHIFT {level.name} " + ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
def edit_pin(text, inst, pin, net):
    pattern = re.compile(r"((?<=\s)%s\s*\([^;]*?\.%s\()\s*[^()]*?\s*(\))" % (re.escape(inst.name), pin), re.S)
    text, count = pattern.subn(lambda match: match.group(1) + net + match.group(2), text, count=1)
    if count != 1:
        raise CheckError(f"self-test: could not edit pin {pin} of {inst.name}")
    return text


def swap_block_inputs(text, instance, first, second, pin="scan_in"):
    pattern = re.compile(r"(\b%s\s*\([^;]*?\.%s\(\{)([^}]*)(\})" % (re.escape(instance), pin), re.S)
    match = pattern.search(text)
    if not match:
        raise CheckError(f"self-test: no {pin} connection of {instance}")
    members = [m.strip() for m in match.group(2).split(",")]
    a, b = len(members) - 1 - first, len(members) - 1 - second
    members[a], members[b] = members[b], members[a]
    return text[:match.start(2)] + ", ".join(members) + text[match.end(2):]


def self_test_cases(level, chains):
    """Spoiled copies: a cut link, a swap between chains and two chains joined
    into one over the length limit."""
    own = sorted(c for c, data in chains.items() if data["flops"] and not data["segments"])
    longest = sorted(own, key=lambda c: -chains[c]["length"])
    cut, joined = own[len(own) // 2], longest[:2]
    if sum(chains[c]["length"] for c in joined) <= MAX_LENGTH:
        raise CheckError("self-test: no two chains long enough to join over the limit")
    middle = chains[cut]["flops"][len(chains[cut]["flops"]) // 2]
    last, head = chains[joined[0]]["flops"][-1], chains[joined[1]]["flops"][0]
    cases = [("cut", {cut}, f"chain {cut}: cut after", [("pin", middle, "SI", "1'b0")]),
             ("join", set(joined), f"chain {joined[0]}: \\d+ flops, over {MAX_LENGTH}",
              [("pin", last, "QN", "spoiled_join"), ("pin", head, "SI", "spoiled_join")])]
    if level.block:
        instance, a, b = BLOCK_INSTANCE.format(1), 2, 5
        chain_a, chain_b = level.block_count + a, level.block_count + b
        cases.append(("swap", {chain_a, chain_b}, f"chain {chain_a}: ends at scan_out\\[{chain_b}\\]",
                      [("block", instance, a, b)]))
    else:
        a, b = own[1], own[-2]
        fa, fb = chains[a]["flops"][50], chains[b]["flops"][120]
        cases.append(("swap", {a, b}, f"chain {a}: ends at scan_out\\[{b}\\]",
                      [("pin", fa, "SI", fb.pins["SI"]), ("pin", fb, "SI", fa.pins["SI"])]))

    # These faults leave every length and inversion as it was, so that only
    # the trace can see them, and they are not simulated.
    mixed = own[-2]
    clock = "pclk" if level.block else "1'b0"
    cases.append(("clock", None, f"chain {mixed}: shifts on",
                  [("pin", chains[mixed]["flops"][10], "CLK", clock)]))
    if level.block:
        instance = BLOCK_INSTANCE.format(2)
        chain_a = 2 * level.block_count + 1
        cases.append(("order", None, f"chain {chain_a}: passes {instance} chain 6, expected {instance} chain 1",
                      [("block", instance, 1, 6), ("block_out", instance, 1, 6)]))
    return cases


def spoil(netlist, out_path, edits):
    text = open(netlist).read()
    for edit in edits:
        if edit[0] == "pin":
            _, inst, pin, net = edit
            text = edit_pin(text, inst, pin, net)
            print(f"  {inst.name}.{pin} <- {net}")
        else:
            kind, instance, a, b = edit
            pin = "scan_out" if kind == "block_out" else "scan_in"
            text = swap_block_inputs(text, instance, a, b, pin)
            print(f"  {instance}.{pin}[{a}] and {pin}[{b}] swapped")
    with open(out_path, "w") as out:
        out.write(text)


def run_self_test(args):
    level = Level(args)
    failures = 0
    print("== the routed netlist")
    trace_problems, sim_problems, chains = check(level, args.netlist, os.path.join(args.work, "good"), args.threads)
    problems = trace_problems + sim_problems
    if problems or len(complete(chains)) != level.count:
        print("self-test needs a netlist that passes first")
        for problem in problems:
            print("FAIL " + problem)
        return 1
    good = complete(chains)

    for kind, affected, seen, edits in self_test_cases(level, good):
        directory = os.path.join(args.work, kind)
        os.makedirs(directory, exist_ok=True)
        spoiled = os.path.join(directory, "spoiled.v")
        print(f"\n== spoiled copy ({kind}" + (f", chains {sorted(affected)})" if affected else ")"))
        spoil(args.netlist, spoiled, edits)

        # The spoiled copy is simulated against the chains of the good netlist,
        # so that the simulation has to find the fault without the tracer.
        trace_problems, sim_problems, _ = check(level, spoiled, directory, args.threads, expected_chains=good,
                                                run=affected is not None)
        for problem in trace_problems + sim_problems:
            print("  seen: " + problem)
        simulated = {int(p.split()[1].rstrip(":")) for p in sim_problems if p.startswith("chain")}
        traced = any(re.match(seen, p) for p in trace_problems)
        if not traced:
            print(f"FAIL {kind}: the netlist trace did not report '{seen}'")
        if affected is None:
            if traced:
                print(f"PASS {kind}: the trace failed (not simulated)")
            else:
                failures += 1
            continue
        if simulated != affected:
            print(f"FAIL {kind}: simulation flagged chains {sorted(simulated)}, expected {sorted(affected)}")
        if traced and simulated == affected:
            print(f"PASS {kind}: trace and simulation both failed, on chains {sorted(simulated)}")
        else:
            failures += 1
    print(f"SCAN SHIFT SELF-TEST {level.name} " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a routed level")
    parser.add_argument("--level", choices=sorted(LEVELS), default="sbl_way")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stitch-log", required=True)
    parser.add_argument("--block-netlist", help="routed partition netlist, for the top")
    parser.add_argument("--block-stitch-log", help="partition stitch report, for the top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    try:
        if not os.path.exists(args.netlist):
            raise CheckError(f"no netlist {args.netlist}")
        return run_self_test(args) if args.self_test else run_check(args)
    except (CheckError, OSError) as error:
        print(f"FAIL {error}")
        print(f"SCAN SHIFT {args.level} FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
