#!/usr/bin/env python3
# ============================================================================
# test_model.py : self-checks of the reference model
# ============================================================================
import itertools
import os
import random
import shutil
import subprocess
import sys
import unittest

import numpy as np

import gen_vectors
import sbl_learn as learn
import sbl_model as m
import seeds as seed_checks
import subnet_fill

BANKS, SEEDS = m.read_package()


# ----------------------------------------------------------------------------
# Hash
# ----------------------------------------------------------------------------
class HashTest(unittest.TestCase):
    def test_mix_matches_uint32_arithmetic(self):
        index = np.arange(m.HASH_BITS * m.KEY_BITS, dtype=np.uint64)
        x = (index * np.uint64(0x9E3779B1) + np.uint64(0x7F4A7C15)) & np.uint64(0xFFFFFFFF)
        x ^= x >> np.uint64(15)
        x = (x * np.uint64(0x85EBCA6B)) & np.uint64(0xFFFFFFFF)
        x ^= x >> np.uint64(13)
        for r in range(m.HASH_BITS):
            for c in range(m.KEY_BITS):
                self.assertEqual(m.hash_mix(r, c), int(x[r * m.KEY_BITS + c]))

    def test_taps_differ(self):
        for r in range(m.HASH_BITS):
            for c in range(m.KEY_BITS):
                a, b = m.TAPS[r][c]
                self.assertNotEqual(a, b)
                self.assertTrue(0 <= a < 64 and 0 <= b < 64)

    def test_linear(self):
        rng = random.Random(1)
        way = m.WayHash(SEEDS[0], BANKS)
        self.assertEqual(way.raw(0), 0)
        for _ in range(200):
            a, b = rng.getrandbits(m.KEY_BITS), rng.getrandbits(m.KEY_BITS)
            self.assertEqual(way.raw(a ^ b), way.raw(a) ^ way.raw(b))

    def test_unit_keys_give_columns(self):
        seed = SEEDS[2]
        way = m.WayHash(seed, BANKS)
        for c in range(m.KEY_BITS):
            column = 0
            for r in range(m.HASH_BITS):
                a, b = m.TAPS[r][c]
                column |= ((seed >> a ^ seed >> b) & 1) << r
            self.assertEqual(way.raw(1 << c), column)

    def test_complement_seed_same_matrix(self):
        self.assertEqual(m.hash_matrix(SEEDS[1]), m.hash_matrix(SEEDS[1] ^ (2**64 - 1)))

    def test_bank_reduction_even(self):
        for banks in (6, 7, 8):
            counts = [0] * banks
            for field in range(256):
                counts[m.bank_of_field(field, banks)] += 1
            self.assertLessEqual(max(counts) - min(counts), 1)
            self.assertEqual(sum(counts), 256)

    def test_eight_banks_use_top_field_bits(self):
        for h in range(0, 65536, 37):
            self.assertEqual(m.split_hash(h, 8), (h >> 13, h & 0xFF))


# ----------------------------------------------------------------------------
# Seeds
# ----------------------------------------------------------------------------
class SeedTest(unittest.TestCase):
    def test_package_seeds_pass(self):
        report = seed_checks.Report(show="none")
        seed_checks.check_seeds(SEEDS, report)
        seed_checks.check_reduction(report)
        self.assertEqual(report.failures, 0)

    def test_bad_seeds_fail(self):
        for seeds in seed_checks.BAD_SEEDS.values():
            report = seed_checks.Report(show="none")
            seed_checks.check_seeds(seeds, report)
            self.assertGreater(report.failures, 0)

    def test_search_writes_only_the_seed_block(self):
        found = seed_checks.search(5)
        self.assertIsNotNone(found)
        os.makedirs(os.path.join(m.REPO, "build", "model"), exist_ok=True)
        copy = os.path.join(m.REPO, "build", "model", "sbl_pkg_search.sv")
        shutil.copy(m.PACKAGE, copy)
        seed_checks.write_package(found, copy)
        self.assertEqual(m.read_package(copy), (BANKS, found))
        with open(m.PACKAGE) as a, open(copy) as b:
            changed = [x for x, y in zip(a.read().splitlines(), b.read().splitlines()) if x != y]
        self.assertEqual(len(changed), m.WAYS)

    def test_rank(self):
        self.assertEqual(seed_checks.gf2_rank([1, 2, 3]), 2)
        self.assertEqual(seed_checks.gf2_rank([1 << i for i in range(64)]), 64)


# ----------------------------------------------------------------------------
# SEC-DED
# ----------------------------------------------------------------------------
class EccTest(unittest.TestCase):
    def test_columns(self):
        columns = m.COLUMNS
        self.assertEqual(len(set(columns)), 128)
        self.assertTrue(all(c.bit_count() & 1 for c in columns))
        self.assertEqual([c.bit_count() for c in m.DATA_COLUMNS[:56]], [3] * 56)
        self.assertEqual([c.bit_count() for c in m.DATA_COLUMNS[56:112]], [5] * 56)
        self.assertEqual([c.bit_count() for c in m.DATA_COLUMNS[112:]], [7] * 8)
        self.assertEqual(m.DATA_COLUMNS[:3], [0x07, 0x0B, 0x0D])
        self.assertEqual(m.DATA_COLUMNS[119], 0xFE)

    def test_zero_word_is_invalid_entry(self):
        self.assertEqual(m.ecc_encode(0), 0)
        word, corrected, failed = m.ecc_decode(0)
        self.assertEqual((word, corrected, failed), (0, False, False))
        self.assertFalse(m.entry_fields(0)[1])

    def test_single_and_double_errors(self):
        rng = random.Random(2)
        for _ in range(20):
            word = m.ecc_encode(rng.getrandbits(120))
            self.assertEqual(m.ecc_decode(word), (word, False, False))
            for bit in range(128):
                self.assertEqual(m.ecc_decode(word ^ 1 << bit), (word, True, False))
            for a, b in rng.sample(list(itertools.combinations(range(128), 2)), 300):
                bad = word ^ 1 << a ^ 1 << b
                self.assertEqual(m.ecc_decode(bad), (bad, False, True))


# ----------------------------------------------------------------------------
# Merge and policy
# ----------------------------------------------------------------------------
class PolicyTest(unittest.TestCase):
    TABLE = [
        # class, nibble, result, action, reason
        (m.CLASS_DHCP, 0b0100, m.LOOKUP_MISS, m.ACT_COPY, m.RSN_DHCP),
        (m.CLASS_DHCP, 0b0011, m.LOOKUP_MISS, m.ACT_PERMIT, m.RSN_NONE),
        (m.CLASS_IPV4, 0b0001, m.LOOKUP_HIT, m.ACT_PERMIT, m.RSN_HIT),
        (m.CLASS_IPV4, 0b0001, m.LOOKUP_EXPIRED, m.ACT_DROP, m.RSN_EXPIRED),
        (m.CLASS_IPV4, 0b0001, m.LOOKUP_ECC, m.ACT_COPY, m.RSN_ECC),
        (m.CLASS_IPV4, 0b0001, m.LOOKUP_MISS, m.ACT_DROP, m.RSN_MISS),
        (m.CLASS_IPV4, 0b0110, m.LOOKUP_MISS, m.ACT_PERMIT, m.RSN_NONE),
        (m.CLASS_ARP, 0b0010, m.LOOKUP_MISS, m.ACT_DROP, m.RSN_MISS),
        (m.CLASS_ARP, 0b0010, m.LOOKUP_HIT, m.ACT_PERMIT, m.RSN_HIT),
        (m.CLASS_ARP, 0b0101, m.LOOKUP_MISS, m.ACT_PERMIT, m.RSN_NONE),
        (0, 0b1111, m.LOOKUP_MISS, m.ACT_PERMIT, m.RSN_NONE),
        (15, 0b1111, m.LOOKUP_ECC, m.ACT_PERMIT, m.RSN_NONE),
    ]

    def test_table(self):
        for klass, nibble, result, action, reason in self.TABLE:
            self.assertEqual(m.policy(klass, nibble, result), (action, reason))

    def test_merge_order(self):
        none = (False, False, False, 0, 0)
        self.assertEqual(m.merge((True, False, 3), [(True, False, False, 1, 1)] + [none] * 3),
                         (m.LOOKUP_HIT, m.location(1, 0, 0, 3)))
        self.assertEqual(m.merge((True, True, 3), [none, (True, False, False, 2, 9), none, none]),
                         (m.LOOKUP_HIT, m.location(0, 1, 2, 9)))
        self.assertEqual(m.merge((False, False, 0), [(True, True, False, 4, 4), none, none, none]),
                         (m.LOOKUP_EXPIRED, m.location(0, 0, 4, 4)))
        self.assertEqual(m.merge((False, False, 0), [(False, True, False, 4, 4), none, none, none]),
                         (m.LOOKUP_MISS, 0))
        self.assertEqual(m.merge((False, False, 0), [none, none, (False, False, True, 1, 1), none]),
                         (m.LOOKUP_ECC, 0))

    def test_verdict_fields(self):
        word = m.verdict(0xBEEF, m.CLASS_IPV4, 1, m.LOOKUP_HIT, m.location(0, 3, 7, 255))
        self.assertEqual(word >> 20, 0xBEEF)
        self.assertEqual(word >> 18 & 3, m.ACT_PERMIT)
        self.assertEqual(word >> 17 & 1, 1)
        self.assertEqual(word >> 3 & 0x3FFF, 0x1FFF)
        self.assertEqual(word & 7, m.RSN_HIT)


# ----------------------------------------------------------------------------
# Learning engine
# ----------------------------------------------------------------------------
class Watched(learn.LearnEngine):
    """Checks after every write that no bound key has become invisible."""

    def __init__(self, *args, **kwargs):
        super().__init__(*args, **kwargs)
        self.watch = set()

    def write(self, way, bank, row, word):
        super().write(way, bank, row, word)
        for key in self.watch:
            result, _ = self.lookup(key)
            if result == m.LOOKUP_MISS:
                raise AssertionError(f"false miss of {key:x} after a write")


class LearnTest(unittest.TestCase):
    def test_basic_commands(self):
        engine = learn.LearnEngine(SEEDS, BANKS)
        key = m.make_key(0x0200_5E00_0001, 0x0A00_0001, 5, 3)
        self.assertEqual(engine.command(learn.OP_ADD, key, tag=1)[0], learn.ADDED)
        self.assertEqual(engine.lookup(key)[0], m.LOOKUP_HIT)
        result, loc, status = engine.command(learn.OP_ADD, key, static=True, tag=2)
        self.assertEqual(result, learn.UPDATED)
        self.assertEqual(status >> 24, 2)
        self.assertEqual(status >> 20 & 0xF, learn.UPDATED)
        self.assertEqual(status & 0x3FFF, loc)
        self.assertEqual(engine.command(learn.OP_DELETE, key)[0], learn.DELETED)
        self.assertEqual(engine.lookup(key)[0], m.LOOKUP_MISS)
        self.assertEqual(engine.command(learn.OP_DELETE, key)[0], learn.NOT_FOUND)
        self.assertEqual(engine.command(0, key)[:2], (learn.INVALID, 0))
        self.assertEqual(engine.command(3, key)[:2], (learn.INVALID, 0))

    def test_fill_keeps_every_binding(self):
        rng = random.Random(3)
        engine = Watched(SEEDS, BANKS)
        bound = []
        fill = int(engine.table.slots * 0.86)
        for step in range(fill + 2000):
            if step > fill and rng.random() < 0.5:
                key = bound.pop(rng.randrange(len(bound)))
                engine.watch.discard(key)
                self.assertEqual(engine.command(learn.OP_DELETE, key)[0], learn.DELETED)
            else:
                key = rng.getrandbits(m.KEY_BITS)
                result = engine.command(learn.OP_ADD, key)[0]
                self.assertIn(result, (learn.ADDED, learn.STASHED))
                bound.append(key)
            if step % 500 == 0:
                engine.watch = set(rng.sample(bound, min(20, len(bound))))
        self.assertEqual(sorted(engine.bindings()), sorted(bound))
        for key in bound:
            self.assertEqual(engine.lookup(key)[0], m.LOOKUP_HIT)
        self.assertEqual(engine.deepest, 2)

    def test_stash_and_drain(self):
        engine = learn.LearnEngine(SEEDS, BANKS, aging=False)
        rng = random.Random(4)
        for _ in range(int(engine.table.slots * 0.93)):
            engine.command(learn.OP_ADD, rng.getrandbits(m.KEY_BITS))
        stashed = [e.key for e in engine.stash if e is not None]
        self.assertGreater(len(stashed), 0)
        for key in stashed:
            self.assertEqual(engine.lookup(key)[0], m.LOOKUP_HIT)

        # deletes free slots; drains run after every eighth command
        ways = [k for k in engine.bindings() if k not in stashed]
        before = engine.stash_used()
        drains = engine.drains
        for key in ways[:400]:
            engine.command(learn.OP_DELETE, key)
        # one attempt per eight commands until the stash is empty
        self.assertTrue(engine.drains - drains == 50 or engine.stash_used() == 0)
        self.assertLess(engine.stash_used(), before)
        for key in stashed:
            self.assertEqual(engine.lookup(key)[0], m.LOOKUP_HIT)

    def test_stash_full_rejects(self):
        engine = learn.LearnEngine(SEEDS, BANKS, aging=False)
        rng = random.Random(5)
        results = set()
        while learn.REJECTED not in results:
            results.add(engine.command(learn.OP_ADD, rng.getrandbits(m.KEY_BITS))[0])
        self.assertEqual(engine.stash_used(), m.STASH_ENTRIES)

    def test_aging_frozen_and_eco(self):
        for static_expires in (True, False):
            engine = learn.LearnEngine(SEEDS, BANKS, static_expires=static_expires)
            engine.set_limit(100)
            engine.set_epoch(10)
            dynamic = m.make_key(1, 1, 1, 1)
            static = m.make_key(2, 2, 2, 2)
            engine.command(learn.OP_ADD, dynamic)
            engine.command(learn.OP_ADD, static, static=True)
            engine.set_epoch(110)
            self.assertEqual(engine.lookup(dynamic)[0], m.LOOKUP_HIT)
            engine.set_epoch(111)
            self.assertEqual(engine.lookup(dynamic)[0], m.LOOKUP_EXPIRED)
            self.assertEqual(engine.lookup(static)[0],
                             m.LOOKUP_EXPIRED if static_expires else m.LOOKUP_HIT)
            engine.idle(m.ROWS * BANKS)
            self.assertEqual(engine.lookup(dynamic)[0], m.LOOKUP_MISS)
            self.assertEqual(engine.lookup(static)[0],
                             m.LOOKUP_MISS if static_expires else m.LOOKUP_HIT)

    def test_stash_expiry_dynamic_only(self):
        engine = learn.LearnEngine(SEEDS, BANKS, aging=False)
        engine.set_limit(5)
        for index, static in enumerate((False, True)):
            engine.stash[index] = learn.StashEntry(m.make_key(9, index, 9, 9), static, 0)
            engine.order.append(index)
        engine.set_epoch(6)
        self.assertEqual(engine.lookup(m.make_key(9, 0, 9, 9))[0], m.LOOKUP_EXPIRED)
        self.assertEqual(engine.lookup(m.make_key(9, 1, 9, 9))[0], m.LOOKUP_HIT)
        engine.aging = True
        engine.idle(8)
        self.assertEqual(engine.lookup(m.make_key(9, 0, 9, 9))[0], m.LOOKUP_MISS)
        self.assertEqual(engine.lookup(m.make_key(9, 1, 9, 9))[0], m.LOOKUP_HIT)

    def test_double_error_never_moved(self):
        engine = learn.LearnEngine(SEEDS, BANKS, aging=False)
        key = m.make_key(0x0200_0000_0001, 0x0A00_0001, 7, 1)
        slots = engine.table.probe(key)
        occupants = []
        for slot in slots:
            other = self.find_key_for(engine, slot.way, slot.bank, slot.row)
            word = m.entry_word(other, False, 0)
            if slot.way == 0:
                word ^= 0b11
            engine.table.write(slot.way, slot.bank, slot.row, word)
            occupants.append(word)
        result, loc, _ = engine.command(learn.OP_ADD, key)
        self.assertNotEqual(loc, slots[0].location)
        self.assertEqual(engine.table.words[0][slots[0].bank * m.ROWS + slots[0].row], occupants[0])
        for _, way, bank, row, word in engine.log:
            self.assertNotEqual(word & (2**m.KEY_BITS - 1), occupants[0] & (2**m.KEY_BITS - 1))
        self.assertEqual(engine.lookup(key)[0], m.LOOKUP_HIT)

    @staticmethod
    def find_key_for(engine, way, bank, row):
        rng = random.Random(way * 1000 + row)
        while True:
            key = rng.getrandbits(m.KEY_BITS)
            if engine.table.hashes[way].index(key) == (bank, row):
                return key

    def test_subnet_no_rejection(self):
        subnet, _, _, _, _, _ = subnet_fill.fill(BANKS, SEEDS, "one mac")
        self.assertEqual(subnet, {learn.ADDED: subnet_fill.HOSTS})


# ----------------------------------------------------------------------------
# Vectors
# ----------------------------------------------------------------------------
class VectorTest(unittest.TestCase):
    def test_vectors_current(self):
        for name, lines in gen_vectors.generate().items():
            with open(f"{gen_vectors.CASES}/{name}") as handle:
                self.assertEqual(handle.read(), "\n".join(lines) + "\n", name)


# ----------------------------------------------------------------------------
# Package functions in the simulator
# ----------------------------------------------------------------------------
class PackageTest(unittest.TestCase):
    BUILD = os.path.join(m.REPO, "build", "model", "pkg")

    def test_package_matches_vectors(self):
        self.assertIsNotNone(shutil.which("verilator"), "verilator is needed for this check")
        os.makedirs(self.BUILD, exist_ok=True)
        build = subprocess.run(
            ["verilator", "--binary", "-j", "4", "--top-module", "pkg_vectors_tb", "-Mdir", self.BUILD,
             "rtl/sbl_pkg.sv", "model/pkg_vectors_tb.sv"],
            cwd=m.REPO, capture_output=True, text=True)
        self.assertEqual(build.returncode, 0, build.stderr[-2000:])
        binary = os.path.join(self.BUILD, "Vpkg_vectors_tb")

        run = subprocess.run([binary], cwd=m.REPO, capture_output=True, text=True)
        self.assertEqual(run.returncode, 0, run.stdout + run.stderr)
        self.assertIn("PKG VECTORS PASS", run.stdout)

        # one corrupted hash line must be caught
        bad = os.path.join(self.BUILD, "bad")
        os.makedirs(bad, exist_ok=True)
        for name in ("model_hash.hex", "model_ecc.hex"):
            shutil.copy(os.path.join(gen_vectors.CASES, name), bad)
        path = os.path.join(bad, "model_hash.hex")
        with open(path) as handle:
            lines = handle.read().splitlines()
        target = len(lines) - 1
        lines[target] = ("1" if lines[target][0] != "1" else "2") + lines[target][1:]
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        run = subprocess.run([binary, f"+cases={bad}"], cwd=m.REPO, capture_output=True, text=True)
        self.assertNotEqual(run.returncode, 0, run.stdout)


if __name__ == "__main__":
    sys.exit(0 if unittest.main(exit=False, verbosity=1).result.wasSuccessful() else 1)
