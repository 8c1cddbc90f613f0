#!/usr/bin/env python3
# ============================================================================
# seeds.py : rank and spread checks of the hash seeds
# ============================================================================
import argparse
import contextlib
import io
import os
import random
import re
import sys

import sbl_model as m

MAC_LOW = [m.KEY_MAC_LSB + j for j in range(16)]
IP_LOW = [m.KEY_IP_LSB + j for j in range(16)]

# With 8 banks the index is row h[7:0] and bank h[15:13].
INDEX_ROWS = list(range(8)) + [13, 14, 15]
COUNT_BITS = 11
COUNT_KEYS = 1 << COUNT_BITS

# Keys of a set can only share a slot when 2,048 of them outnumber the slots
# of a way, so at 6 and 7 banks the least possible is two keys per slot.
def load_bound(banks):
    slots = banks * m.ROWS
    return -(-COUNT_KEYS // slots)


SEARCH_SEED = 20250202
SPREAD_BASES = 4
SPREAD_SEED = 98


# ----------------------------------------------------------------------------
# GF(2) helpers
# ----------------------------------------------------------------------------
def gf2_rank(vectors):
    basis = {}
    rank = 0
    for v in vectors:
        while v:
            top = v.bit_length() - 1
            if top in basis:
                v ^= basis[top]
            else:
                basis[top] = v
                rank += 1
                break
    return rank


def restrict(rows, columns):
    out = []
    for row in rows:
        value = 0
        for j, c in enumerate(columns):
            value |= (row >> c & 1) << j
        out.append(value)
    return out


def restrict_pair(rows, columns_a, columns_b):
    return [a ^ b for a, b in zip(restrict(rows, columns_a), restrict(rows, columns_b))]


# ----------------------------------------------------------------------------
# Key sets
# ----------------------------------------------------------------------------
def counting_sets():
    mac = [m.KEY_MAC_LSB + j for j in range(COUNT_BITS)]
    ip = [m.KEY_IP_LSB + j for j in range(COUNT_BITS)]
    return {
        "mac": lambda v: sum((v >> j & 1) << c for j, c in enumerate(mac)),
        "ip": lambda v: sum((v >> j & 1) << c for j, c in enumerate(ip)),
        "mac+ip": lambda v: sum((v >> j & 1) << c for j, c in enumerate(mac))
        | sum((v >> j & 1) << c for j, c in enumerate(ip)),
    }


def spread_bases():
    rng = random.Random(SPREAD_SEED)
    bases = [0]
    clear = 0
    for c in range(COUNT_BITS):
        clear |= 1 << (m.KEY_MAC_LSB + c) | 1 << (m.KEY_IP_LSB + c)
    for _ in range(SPREAD_BASES - 1):
        bases.append(rng.getrandbits(m.KEY_BITS) & ~clear)
    return bases


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Report:
    def __init__(self, show="all"):
        self.failures = 0
        self.show = show

    def check(self, name, ok, detail):
        if not ok:
            self.failures += 1
        if self.show == "all" or (self.show == "failures" and not ok):
            print(f"{'PASS' if ok else 'FAIL'}  {name:<34} {detail}")


def check_way_ranks(w, rows, report):
    rank = gf2_rank(restrict(rows, MAC_LOW))
    report.check(f"way {w} rank on key[65:50]", rank == 16, f"{rank} of 16")
    rank = gf2_rank(restrict(rows, IP_LOW))
    report.check(f"way {w} rank on key[33:18]", rank == 16, f"{rank} of 16")

    index = [rows[r] for r in INDEX_ROWS]
    mac = MAC_LOW[:COUNT_BITS]
    ip = IP_LOW[:COUNT_BITS]
    for name, vectors in (("mac", restrict(index, mac)),
                          ("ip", restrict(index, ip)),
                          ("mac+ip", restrict_pair(index, mac, ip))):
        rank = gf2_rank(vectors)
        report.check(f"way {w} index rank, low 11 {name}", rank == COUNT_BITS,
                     f"{rank} of {COUNT_BITS}")


def check_spread(w, seed, report):
    sets = counting_sets()
    bases = spread_bases()
    for banks in (6, 7, 8):
        bound = load_bound(banks)
        way = m.WayHash(seed, banks)
        for name, build in sets.items():
            worst_load = 0
            fewest = COUNT_KEYS
            for base in bases:
                load = {}
                for v in range(COUNT_KEYS):
                    slot = way.index(base | build(v))
                    load[slot] = load.get(slot, 0) + 1
                worst_load = max(worst_load, max(load.values()))
                fewest = min(fewest, len(load))
            report.check(f"{banks} banks way {w} spread, {name}", worst_load <= bound,
                         f"{fewest} slots, at most {worst_load} keys per slot (bound {bound})")


def check_seeds(seeds, report):
    matrices = [m.hash_matrix(s) for s in seeds]

    stacked = gf2_rank([row for rows in matrices for row in rows])
    report.check("stacked rank", stacked == 64, f"{stacked} of 64")

    for w, rows in enumerate(matrices):
        check_way_ranks(w, rows, report)
    for w, seed in enumerate(seeds):
        check_spread(w, seed, report)


def check_reduction(report):
    for banks in (6, 7, 8):
        counts = [0] * banks
        for field in range(256):
            counts[m.bank_of_field(field, banks)] += 1
        even = max(counts) - min(counts) <= 1 and max(counts) == -(-256 // banks)
        report.check(f"{banks} banks field reduction", even,
                     "field values per bank " + " ".join(str(c) for c in counts))


def random_load(seeds, keys=65536, sample_seed=7):
    rng = random.Random(sample_seed)
    sample = [rng.getrandbits(m.KEY_BITS) for _ in range(keys)]
    rows = []
    for banks in (6, 7, 8):
        way = m.WayHash(seeds[0], banks)
        counts = [0] * banks
        for key in sample:
            counts[way.index(key)[0]] += 1
        rows.append((banks, counts))
    return rows


# ----------------------------------------------------------------------------
# Seed search and package update
# ----------------------------------------------------------------------------
# Each way is drawn until its own ranks pass, because a random 16x16 matrix
# has full rank with a probability of only 0.29. The set is then checked whole.
def search(tries):
    rng = random.Random(SEARCH_SEED)
    print(f"searching with random.Random({SEARCH_SEED})")
    for attempt in range(tries):
        seeds = []
        for w in range(m.WAYS):
            while True:
                seed = rng.getrandbits(m.SEED_BITS)
                report = Report(show="none")
                check_way_ranks(w, m.hash_matrix(seed), report)
                if report.failures == 0:
                    break
            seeds.append(seed)
        report = Report(show="none")
        check_seeds(seeds, report)
        if report.failures == 0:
            print(f"attempt {attempt}: seeds pass")
            return seeds
    return None


def write_package(seeds, path=m.PACKAGE):
    with open(path) as handle:
        text = handle.read()
    lines = ",\n".join(f"    64'h{s >> 48:04x}_{s >> 32 & 0xFFFF:04x}_{s >> 16 & 0xFFFF:04x}_{s & 0xFFFF:04x}"
                       for s in seeds)
    text = re.sub(r"(SBL_SEED\s*\[WAYS\]\s*=\s*'\{\n).*?(\n\s*\};)",
                  lambda g: g.group(1) + lines + g.group(2), text, count=1, flags=re.S)
    with open(path, "w") as handle:
        handle.write(text)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
# Each matrix is linear in its seed, so in the second set the matrix of way 2
# is the sum of those of ways 0 and 1 and the stacked rank drops to 48.
BAD_SEEDS = {
    "few set bits": [0x0000_0000_0000_0001, 0x0000_0000_0000_0003,
                     0x0000_0000_0000_0007, 0x8000_0000_0000_0001],
    "sum of two ways": [0x854a_6c62_0544_84e9, 0x0b3d_4baf_cab2_804e,
                        0x854a_6c62_0544_84e9 ^ 0x0b3d_4baf_cab2_804e, 0x14ee_13fe_56dc_9cdd],
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seeds", help="four comma-separated hex seeds instead of the package's")
    parser.add_argument("--self-test", action="store_true",
                        help="run the checks on seeds with few set bits, which must fail")
    parser.add_argument("--search", type=int, metavar="TRIES",
                        help="search for passing seeds and write them into the package")
    parser.add_argument("--report", action="store_true",
                        help="write the checks and the /21 fill into model/seeds_report.txt")
    args = parser.parse_args()

    if args.report:
        return write_report()

    if args.search:
        seeds = search(args.search)
        if seeds is None:
            print("no passing seeds found")
            return 1
        write_package(seeds)
        print("SBL_SEED updated: " + " ".join(f"{s:016x}" for s in seeds))
        return 0

    if args.self_test:
        accepted = 0
        for name, seeds in BAD_SEEDS.items():
            print(f"self-test, {name}: " + " ".join(f"{s:016x}" for s in seeds))
            report = Report(show="failures")
            check_seeds(seeds, report)
            print(f"{report.failures} checks rejected the seeds")
            accepted += report.failures == 0
        if accepted:
            print("SELF-TEST FAIL: the checks accepted a bad seed set")
            return 1
        print("SELF-TEST PASS")
        return 0

    return run_checks(args.seeds, parser)


def run_checks(seed_text=None, parser=None):
    banks, seeds = m.read_package()
    if seed_text:
        seeds = [int(s, 16) for s in seed_text.split(",")]
        if len(seeds) != m.WAYS:
            parser.error("four seeds needed")
    print("seeds: " + " ".join(f"{s:016x}" for s in seeds) + f" (package BANKS_PER_WAY {banks})")

    report = Report()
    check_reduction(report)
    check_seeds(seeds, report)
    for n, counts in random_load(seeds):
        print(f"INFO  {n} banks, 65536 random keys, way 0 bank loads: " + " ".join(str(c) for c in counts))

    if report.failures:
        print(f"SEEDS FAIL: {report.failures} checks failed")
        return 1
    print("SEEDS PASS")
    return 0


REPORT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "seeds_report.txt")


def report_text():
    import subnet_fill
    buffer = io.StringIO()
    with contextlib.redirect_stdout(buffer):
        seeds_status = run_checks()
        print()
        fill_status = subnet_fill.main([])
    lines = ["Generated by python3 model/seeds.py --report from rtl/sbl_pkg.sv; do not edit by hand.", ""]
    return seeds_status | fill_status, "\n".join(lines) + "\n" + buffer.getvalue()


def write_report():
    status, text = report_text()
    with open(REPORT, "w") as handle:
        handle.write(text)
    print(text, end="")
    return status


if __name__ == "__main__":
    sys.exit(main())
