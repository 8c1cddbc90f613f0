# ============================================================================
# sbl_model.py : hash, SEC-DED code and verdict policy
# ============================================================================
import os
import re

MASK32 = 0xFFFF_FFFF

KEY_BITS = 98
HASH_BITS = 16
SEED_BITS = 64
WAYS = 4
ROWS = 256
DATA_BITS = 120
CHECK_BITS = 8
ENTRY_BITS = 128
STASH_ENTRIES = 8

KEY_MAC_LSB = 50
KEY_IP_LSB = 18
KEY_VLAN_LSB = 6

ENT_VALID = 98
ENT_STATIC = 99
ENT_STAMP_LSB = 100
ENT_CHECK_LSB = 120

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PACKAGE = os.path.join(REPO, "rtl", "sbl_pkg.sv")


# ----------------------------------------------------------------------------
# Package constants
# ----------------------------------------------------------------------------
def read_package(path=PACKAGE):
    with open(path) as handle:
        text = handle.read()
    banks = int(re.search(r"BANKS_PER_WAY\s*=\s*(\d+)", text).group(1))
    block = re.search(r"SBL_SEED\s*\[WAYS\]\s*=\s*'\{(.*?)\};", text, re.S).group(1)
    seeds = [int(v.replace("_", ""), 16) for v in re.findall(r"64'h([0-9a-fA-F_]+)", block)]
    if len(seeds) != WAYS:
        raise ValueError("SBL_SEED block does not hold four seeds")
    return banks, seeds


# ----------------------------------------------------------------------------
# Hash matrix expansion
# ----------------------------------------------------------------------------
def hash_mix(r, c):
    x = ((r * KEY_BITS + c) * 0x9E37_79B1 + 0x7F4A_7C15) & MASK32
    x ^= x >> 15
    x = (x * 0x85EB_CA6B) & MASK32
    x ^= x >> 13
    return x


def hash_tap_a(r, c):
    return hash_mix(r, c) & 63


def hash_tap_b(r, c):
    a = hash_mix(r, c) & 63
    b = (hash_mix(r, c) >> 6) & 63
    if b == a:
        b = (a + 1) % 64
    return b


TAPS = [[(hash_tap_a(r, c), hash_tap_b(r, c)) for c in range(KEY_BITS)]
        for r in range(HASH_BITS)]


def hash_matrix(seed):
    """Rows of M as 98-bit integers, bit c of row r is M[r][c]."""
    rows = []
    for r in range(HASH_BITS):
        value = 0
        for c in range(KEY_BITS):
            a, b = TAPS[r][c]
            if ((seed >> a) ^ (seed >> b)) & 1:
                value |= 1 << c
        rows.append(value)
    return rows


class WayHash:
    def __init__(self, seed, banks):
        self.seed = seed
        self.banks = banks
        self.rows = hash_matrix(seed)

    def raw(self, key):
        h = 0
        for r, mask in enumerate(self.rows):
            h |= ((key & mask).bit_count() & 1) << r
        return h

    def index(self, key):
        return split_hash(self.raw(key), self.banks)


def split_hash(h, banks):
    row = h & 0xFF
    field = (h >> 8) & 0xFF
    return (field * banks) >> 8, row


def bank_of_field(field, banks):
    return (field * banks) >> 8


# ----------------------------------------------------------------------------
# Key and descriptor fields
# ----------------------------------------------------------------------------
def make_key(mac, ip, vlan, port):
    return ((mac & (2**48 - 1)) << KEY_MAC_LSB) | ((ip & MASK32) << KEY_IP_LSB) \
        | ((vlan & 0xFFF) << KEY_VLAN_LSB) | (port & 0x3F)


def key_vlan(key):
    return (key >> KEY_VLAN_LSB) & 0xFFF


# ----------------------------------------------------------------------------
# Hsiao (128,120) SEC-DED
# ----------------------------------------------------------------------------
def ecc_column(i):
    if i < 56:
        weight, first = 3, 0
    elif i < 112:
        weight, first = 5, 56
    else:
        weight, first = 7, 112
    n = first
    for v in range(1, 256):
        if v.bit_count() == weight:
            if n == i:
                return v
            n += 1
    return 0


DATA_COLUMNS = [ecc_column(i) for i in range(DATA_BITS)]

# Check bit j sits at codeword bit 120 + j and has the unit column 1 << j.
COLUMNS = DATA_COLUMNS + [1 << j for j in range(CHECK_BITS)]
SYNDROME_BIT = {col: i for i, col in enumerate(COLUMNS)}
CHECK_MASKS = [sum(1 << i for i in range(DATA_BITS) if DATA_COLUMNS[i] >> j & 1)
               for j in range(CHECK_BITS)]


def ecc_check_bits(data):
    data &= (1 << DATA_BITS) - 1
    check = 0
    for j, mask in enumerate(CHECK_MASKS):
        check |= ((data & mask).bit_count() & 1) << j
    return check


def ecc_encode(data):
    data &= (1 << DATA_BITS) - 1
    return data | (ecc_check_bits(data) << ENT_CHECK_LSB)


def ecc_decode(word):
    """Return (rd_data, corrected, failed) as the partition's check stage gives them."""
    data = word & ((1 << DATA_BITS) - 1)
    syndrome = ecc_check_bits(data) ^ (word >> ENT_CHECK_LSB) & 0xFF
    if syndrome == 0:
        return word, False, False
    if syndrome.bit_count() & 1:
        return word ^ (1 << SYNDROME_BIT[syndrome]), True, False
    return word, False, True


# ----------------------------------------------------------------------------
# Table entry
# ----------------------------------------------------------------------------
def entry_data(key, static, stamp):
    return (key & (2**KEY_BITS - 1)) | (1 << ENT_VALID) | (int(bool(static)) << ENT_STATIC) \
        | ((stamp & 0xFF) << ENT_STAMP_LSB)


def entry_word(key, static, stamp):
    return ecc_encode(entry_data(key, static, stamp))


def entry_fields(word):
    key = word & (2**KEY_BITS - 1)
    valid = bool(word >> ENT_VALID & 1)
    static = bool(word >> ENT_STATIC & 1)
    stamp = (word >> ENT_STAMP_LSB) & 0xFF
    return key, valid, static, stamp


def expired(epoch, stamp, limit):
    return ((epoch - stamp) & 0xFF) > limit


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
ACT_PERMIT, ACT_DROP, ACT_COPY = 0, 1, 2
RSN_NONE, RSN_HIT, RSN_MISS, RSN_EXPIRED, RSN_ECC, RSN_DHCP = 0, 1, 2, 3, 4, 5
CLASS_IPV4, CLASS_ARP, CLASS_DHCP = 1, 2, 3
VLAN_SG, VLAN_AI, VLAN_DI = 0, 1, 2

LOOKUP_HIT, LOOKUP_EXPIRED, LOOKUP_ECC, LOOKUP_MISS = "hit", "expired", "ecc", "miss"


def location(stash, way, bank, row):
    return (int(stash) << 13) | ((way & 3) << 11) | ((bank & 7) << 8) | (row & 0xFF)


def merge(stash, ways):
    """Merge one lookup.

    stash is (match, expired, index) with expired already cleared for static
    entries; ways holds (match, expired, ecc_fail, bank, row) for way 0 to 3.
    Returns (result, location)."""
    sources = [(stash[0], stash[1], False, location(1, 0, 0, stash[2]))]
    for w, (match, exp, fail, bank, row) in enumerate(ways):
        sources.append((match, exp, fail, location(0, w, bank, row)))
    for match, exp, _, loc in sources:
        if match and not exp:
            return LOOKUP_HIT, loc
    for match, exp, _, loc in sources:
        if match and exp:
            return LOOKUP_EXPIRED, loc
    if any(fail for _, _, fail, _ in sources):
        return LOOKUP_ECC, 0
    return LOOKUP_MISS, 0


def policy(klass, nibble, result):
    """Return (action, reason) for a descriptor class, its VLAN nibble and a lookup result."""
    sg = nibble >> VLAN_SG & 1
    ai = nibble >> VLAN_AI & 1
    di = nibble >> VLAN_DI & 1
    if klass == CLASS_DHCP and di:
        return ACT_COPY, RSN_DHCP
    if (klass == CLASS_IPV4 and sg) or (klass == CLASS_ARP and ai):
        return {
            LOOKUP_HIT: (ACT_PERMIT, RSN_HIT),
            LOOKUP_EXPIRED: (ACT_DROP, RSN_EXPIRED),
            LOOKUP_ECC: (ACT_COPY, RSN_ECC),
            LOOKUP_MISS: (ACT_DROP, RSN_MISS),
        }[result]
    return ACT_PERMIT, RSN_NONE


def verdict(tag, klass, nibble, result, loc):
    """Return vrd_data[35:0]."""
    action, reason = policy(klass, nibble, result)
    hit = int(result == LOOKUP_HIT)
    return ((tag & 0xFFFF) << 20) | (action << 18) | (hit << 17) | ((loc & 0x3FFF) << 3) | reason
