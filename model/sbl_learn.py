# ============================================================================
# sbl_learn.py : transaction-level table, stash and learning engine
# ============================================================================
from dataclasses import dataclass

import sbl_model as m

OP_ADD, OP_DELETE = 1, 2

ADDED, UPDATED, STASHED, REJECTED, DELETED, NOT_FOUND, INVALID = range(7)
RESULT_NAMES = ["ADDED", "UPDATED", "STASHED", "REJECTED", "DELETED", "NOT_FOUND", "INVALID"]

DRAIN_INTERVAL = 8


@dataclass
class Slot:
    way: int
    bank: int
    row: int
    word: int
    match: bool
    expired: bool
    static: bool
    free: bool
    corrected: bool
    failed: bool

    @property
    def key(self):
        return self.word & (2**m.KEY_BITS - 1)

    @property
    def destination(self):
        return self.free or self.expired

    @property
    def location(self):
        return m.location(0, self.way, self.bank, self.row)


@dataclass
class StashEntry:
    key: int
    static: bool
    stamp: int


# ----------------------------------------------------------------------------
# Way table
# ----------------------------------------------------------------------------
class Table:
    def __init__(self, seeds, banks, static_expires=True):
        self.banks = banks
        self.hashes = [m.WayHash(seed, banks) for seed in seeds]
        self.words = [[0] * (banks * m.ROWS) for _ in range(m.WAYS)]
        self.epoch = 0
        self.limit = 127
        # The frozen design ages static entries as well; the ECO clears this.
        self.static_expires = static_expires

    def read(self, way, bank, row, key=None):
        word, corrected, failed = m.ecc_decode(self.words[way][bank * m.ROWS + row])
        entry_key, valid, static, stamp = m.entry_fields(word)
        good = valid and not failed
        exp = good and m.expired(self.epoch, stamp, self.limit) and (self.static_expires or not static)
        return Slot(way, bank, row, word,
                    match=good and key is not None and entry_key == key,
                    expired=exp, static=static, free=not valid and not failed,
                    corrected=corrected, failed=failed)

    def probe(self, key):
        return [self.read(w, *self.hashes[w].index(key), key=key) for w in range(m.WAYS)]

    def write(self, way, bank, row, word):
        self.words[way][bank * m.ROWS + row] = word

    def occupancy(self):
        count = 0
        for way in self.words:
            for word in way:
                if m.entry_fields(m.ecc_decode(word)[0])[1]:
                    count += 1
        return count

    @property
    def slots(self):
        return m.WAYS * self.banks * m.ROWS


# ----------------------------------------------------------------------------
# Learning engine
# ----------------------------------------------------------------------------
class LearnEngine:
    def __init__(self, seeds, banks, static_expires=True, aging=True):
        self.table = Table(seeds, banks, static_expires)
        self.stash = [None] * m.STASH_ENTRIES
        self.order = []
        self.aging = aging
        self.commands = 0
        self.age_step = 0
        self.probes = 0
        self.writes = 0
        self.deepest = 0
        self.drains = 0
        self.aged = 0
        self.log = []

    # epoch and limit
    def set_epoch(self, epoch):
        self.table.epoch = epoch & 0xFF

    def set_limit(self, limit):
        if not 0 <= limit <= 127:
            raise ValueError("lease limit is 7 bits")
        self.table.limit = limit

    # table access
    def probe(self, key):
        self.probes += 1
        return self.table.probe(key)

    def write(self, way, bank, row, word):
        self.writes += 1
        self.log.append(("write", way, bank, row, word))
        self.table.write(way, bank, row, word)

    def stash_find(self, key):
        for index, entry in enumerate(self.stash):
            if entry is not None and entry.key == key:
                return index
        return None

    def stash_expired(self, entry):
        return not entry.static and m.expired(self.table.epoch, entry.stamp, self.table.limit)

    def stash_clear(self, index):
        self.stash[index] = None
        self.order.remove(index)

    def stash_used(self):
        return len(self.order)

    # ------------------------------------------------------------------------
    # Path search
    # ------------------------------------------------------------------------
    def search(self, key, slots):
        """Find a move path for key from its probed slots.

        Returns a list of (word, source slot or None, destination slot),
        deepest move first, or None when depth two finds nothing."""
        for slot in slots:
            if slot.destination:
                return [(None, None, slot)]

        first = []
        for slot in slots:
            if slot.failed:
                continue
            first.append((slot, self.probe(slot.key)))
        for slot, alternates in first:
            for alt in alternates:
                if alt.way != slot.way and alt.destination:
                    self.deepest = max(self.deepest, 1)
                    return [(slot.word, slot, alt), (None, None, slot)]

        for slot, alternates in first:
            for alt in alternates:
                if alt.way == slot.way or alt.failed:
                    continue
                for far in self.probe(alt.key):
                    if far.way != alt.way and far.destination:
                        self.deepest = max(self.deepest, 2)
                        return [(alt.word, alt, far), (slot.word, slot, alt), (None, None, slot)]
        return None

    def apply(self, path, word):
        # Each write waits for the previous one's acc_done, so the destination
        # always holds the moved entry before its source is overwritten.
        for moved, _, dest in path:
            self.write(dest.way, dest.bank, dest.row, word if moved is None else moved)
        return path[-1][2]

    # ------------------------------------------------------------------------
    # Commands
    # ------------------------------------------------------------------------
    def add(self, key, static):
        slots = self.probe(key)
        stamp = self.table.epoch
        for slot in slots:
            if slot.match:
                self.write(slot.way, slot.bank, slot.row, m.entry_word(key, static, stamp))
                return UPDATED, slot.location
        index = self.stash_find(key)
        if index is not None:
            self.stash[index] = StashEntry(key, bool(static), stamp)
            return UPDATED, m.location(1, 0, 0, index)

        path = self.search(key, slots)
        if path is not None:
            dest = self.apply(path, m.entry_word(key, static, stamp))
            return ADDED, dest.location
        if None in self.stash:
            index = self.stash.index(None)
            self.stash[index] = StashEntry(key, bool(static), stamp)
            self.order.append(index)
            return STASHED, m.location(1, 0, 0, index)
        return REJECTED, 0

    def delete(self, key):
        for slot in self.probe(key):
            if slot.match:
                self.write(slot.way, slot.bank, slot.row, 0)
                return DELETED, slot.location
        index = self.stash_find(key)
        if index is not None:
            self.stash_clear(index)
            return DELETED, m.location(1, 0, 0, index)
        return NOT_FOUND, 0

    def command(self, op, key, static=False, tag=0):
        if op == OP_ADD:
            result, loc = self.add(key, static)
        elif op == OP_DELETE:
            result, loc = self.delete(key)
        else:
            result, loc = INVALID, 0
        status = ((tag & 0xFF) << 24) | (result << 20) | (loc & 0x3FFF)

        self.commands += 1
        if self.aging:
            self.aging_step()
        if self.commands % DRAIN_INTERVAL == 0 and self.order:
            self.drain()
        return result, loc, status

    # ------------------------------------------------------------------------
    # Stash drain
    # ------------------------------------------------------------------------
    def drain(self):
        self.drains += 1
        index = self.order[0]
        entry = self.stash[index]
        if self.stash_expired(entry):
            self.stash_clear(index)
            return "expired"
        slots = self.probe(entry.key)
        word = m.entry_word(entry.key, entry.static, entry.stamp)
        path = None
        for slot in slots:
            if slot.match:
                path = [(None, None, slot)]
        if path is None:
            path = self.search(entry.key, slots)
        if path is None:
            self.order.append(self.order.pop(0))
            return "rotated"
        self.apply(path, word)
        self.stash_clear(index)
        return "reinserted"

    # ------------------------------------------------------------------------
    # Aging pass
    # ------------------------------------------------------------------------
    def aging_step(self):
        step = self.age_step
        bank = (step // m.ROWS) % self.table.banks
        row = step % m.ROWS
        for way in range(m.WAYS):
            slot = self.table.read(way, bank, row)
            if slot.expired and not slot.failed:
                self.write(way, bank, row, 0)
                self.aged += 1
        index = step % m.STASH_ENTRIES
        entry = self.stash[index]
        if entry is not None and self.stash_expired(entry):
            self.stash_clear(index)
            self.aged += 1
        self.age_step = (step + 1) % (m.ROWS * self.table.banks)

    def idle(self, steps):
        for _ in range(steps):
            self.aging_step()

    # ------------------------------------------------------------------------
    # Lookup as the merge sees it
    # ------------------------------------------------------------------------
    def lookup(self, key):
        index = self.stash_find(key)
        if index is None:
            stash = (False, False, 0)
        else:
            stash = (True, self.stash_expired(self.stash[index]), index)
        ways = [(s.match, s.expired, s.failed, s.bank, s.row) for s in self.table.probe(key)]
        return m.merge(stash, ways)

    def bindings(self):
        """Every valid key held by the ways and the stash."""
        keys = []
        for way in range(m.WAYS):
            for word in self.table.words[way]:
                decoded, _, failed = m.ecc_decode(word)
                key, valid, _, _ = m.entry_fields(decoded)
                if valid and not failed:
                    keys.append(key)
        keys.extend(e.key for e in self.stash if e is not None)
        return keys
