#!/usr/bin/env python3
# ============================================================================
# subnet_fill.py : table fill by the hosts of one /21
# ============================================================================
import argparse
import random
import sys

import sbl_model as m
import sbl_learn as learn

HOSTS = 2048
BASE_IP = 0x0A14_3800
BASE_MAC = 0x02_00_5E_10_00_00
VLAN = 0x123
PORT = 17
RANDOM_SEED = 21


def host_keys(kind, rng):
    keys = []
    for v in range(HOSTS):
        ip = BASE_IP | v
        if kind == "one mac":
            mac = BASE_MAC
        elif kind == "counting mac":
            mac = BASE_MAC | v
        else:
            mac = rng.getrandbits(48)
        keys.append(m.make_key(mac, ip, VLAN, PORT))
    return keys


def fill(banks, seeds, kind):
    rng = random.Random(RANDOM_SEED)
    engine = learn.LearnEngine(seeds, banks)
    results = {}
    for key in host_keys(kind, rng):
        result, _, _ = engine.command(learn.OP_ADD, key)
        results[result] = results.get(result, 0) + 1
    subnet = dict(results)
    subnet_ways = [sum(1 for w in engine.table.words[way] if w) for way in range(m.WAYS)]
    subnet_stash = engine.stash_used()
    subnet_deepest = engine.deepest

    # random hosts on top, until the first rejection
    added = HOSTS
    while True:
        result, _, _ = engine.command(learn.OP_ADD, rng.getrandbits(m.KEY_BITS))
        if result == learn.REJECTED:
            break
        added += 1
    slots = engine.table.slots + m.STASH_ENTRIES
    return subnet, subnet_ways, subnet_stash, subnet_deepest, added, slots


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--banks", type=int, nargs="*", default=[6, 7, 8])
    args = parser.parse_args(argv)

    _, seeds = m.read_package()
    rejected = 0
    print(f"{'banks':>5} {'hosts':<13} {'ADDED':>6} {'STASHED':>7} {'REJECTED':>8} "
          f"{'fill':>6} {'way loads':<21} {'depth':>5} {'first reject':>12}")
    for banks in args.banks:
        for kind in ("one mac", "counting mac", "random mac"):
            subnet, ways, stash, deepest, added, slots = fill(banks, seeds, kind)
            rejected += subnet.get(learn.REJECTED, 0)
            fill_share = HOSTS / slots
            print(f"{banks:>5} {kind:<13} {subnet.get(learn.ADDED, 0):>6} {subnet.get(learn.STASHED, 0):>7} "
                  f"{subnet.get(learn.REJECTED, 0):>8} {fill_share:>6.1%} {' '.join(f'{w:>4}' for w in ways):<21} "
                  f"{deepest:>5} {added / slots:>12.1%}")
    if rejected:
        print(f"SUBNET FILL FAIL: {rejected} adds rejected")
        return 1
    print("SUBNET FILL PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
