MASK32 = 0xFFFFFFFF
SECTOR_BYTES = 512
BEAT_BYTES = 16
SECTOR_BEATS = 32
CHUNK_SECTORS = 4
CHUNK_BEATS = SECTOR_BEATS * CHUNK_SECTORS

STATUS_OK = 0
STATUS_ERROR = 1

# GF(2^8) ARITHMETIC

GF_POLY = 0x11D

GF_EXP = [0] * 512
GF_LOG = [0] * 256
_value = 1
for _power in range(255):
    GF_EXP[_power] = _value
    GF_LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= GF_POLY
for _power in range(255, 512):
    GF_EXP[_power] = GF_EXP[_power - 255]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return GF_EXP[GF_LOG[a] + GF_LOG[b]]


def gf_inv(a):
    if a == 0:
        raise ZeroDivisionError("zero has no inverse in GF(2^8)")
    return GF_EXP[255 - GF_LOG[a]]


def gf_mul_slow(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a & 0x100:
            a ^= GF_POLY
    return product


# One 256-byte translation table per coefficient, so a whole chunk is scaled by bytes.translate
GF_SCALE = [bytes(gf_mul(c, x) for x in range(256)) for c in range(256)]


def gf_scale(coef, data):
    return data.translate(GF_SCALE[coef])


def xor_bytes(a, b):
    return (int.from_bytes(a, "little") ^ int.from_bytes(b, "little")).to_bytes(len(a), "little")


def gf_mat_inv(matrix):
    size = len(matrix)
    work = [list(row) + [1 if i == j else 0 for j in range(size)] for i, row in enumerate(matrix)]
    for col in range(size):
        pivot = next((i for i in range(col, size) if work[i][col]), None)
        if pivot is None:
            raise ValueError("matrix is singular")
        work[col], work[pivot] = work[pivot], work[col]
        scale = gf_inv(work[col][col])
        work[col] = [gf_mul(scale, x) for x in work[col]]
        for i in range(size):
            if i != col and work[i][col]:
                factor = work[i][col]
                work[i] = [x ^ gf_mul(factor, y) for x, y in zip(work[i], work[col])]
    return [row[size:] for row in work]


def cauchy_matrix(rows, cols, row_points, col_points, ones_row0=True):
    matrix = [[gf_inv(row_points[r] ^ col_points[c]) for c in range(cols)] for r in range(rows)]
    if ones_row0:
        # Column scaling keeps every square submatrix nonsingular
        for c in range(cols):
            scale = gf_inv(matrix[0][c])
            for r in range(rows):
                matrix[r][c] = gf_mul(matrix[r][c], scale)
    return matrix


def encode_matrix():
    """4 x 8 systematic parity matrix, row 0 all ones, every square submatrix nonsingular."""
    return cauchy_matrix(4, 8, [0, 1, 2, 3], [4, 5, 6, 7, 8, 9, 10, 11])


def decode_matrix(parity, k, lost, parity_rows):
    """Rows that rebuild the lost source fragments from the survivors then the given parity rows."""
    survivors = [f for f in range(k) if f not in lost]
    inputs = []
    for f in survivors:
        inputs.append([1 if col == f else 0 for col in range(k)])
    for r in parity_rows:
        inputs.append([parity[r][col] for col in range(k)])
    if len(inputs) != k:
        raise ValueError("need exactly k inputs")
    inverse = gf_mat_inv(inputs)
    return [inverse[f] for f in lost]


# CRC-16 T10-DIF

CRC_POLY = 0x8BB7

CRC_TABLE = []
for _byte in range(256):
    _crc = _byte << 8
    for _ in range(8):
        _crc = ((_crc << 1) ^ CRC_POLY) if _crc & 0x8000 else (_crc << 1)
    CRC_TABLE.append(_crc & 0xFFFF)


def crc16_t10dif(data, crc=0):
    for byte in data:
        crc = ((crc << 8) & 0xFFFF) ^ CRC_TABLE[(crc >> 8) ^ byte]
    return crc


# TUPLES AND BEATS

def make_tuple(guard, apptag, reftag):
    return ((guard & 0xFFFF) << 48) | ((apptag & 0xFFFF) << 32) | (reftag & MASK32)


def split_tuple(tuser):
    return (tuser >> 48) & 0xFFFF, (tuser >> 32) & 0xFFFF, tuser & MASK32


def apptag_code(coefs, tags):
    high = 0
    low = 0
    for coef, tag in zip(coefs, tags):
        high ^= gf_mul(coef, tag >> 8)
        low ^= gf_mul(coef, tag & 0xFF)
    return (high << 8) | low


def sector_beats(data, tuple_value, tlast=None, filler=None):
    """Host beats (tdata, tuser, tlast) of one sector. tlast and filler tuser may be overridden."""
    beats = []
    for b in range(SECTOR_BEATS):
        tdata = int.from_bytes(data[BEAT_BYTES * b:BEAT_BYTES * (b + 1)], "little")
        if b == SECTOR_BEATS - 1:
            tuser = tuple_value
        else:
            tuser = filler[b] if filler else 0
        last = tlast[b] if tlast else int(b == SECTOR_BEATS - 1)
        beats.append((tdata, tuser, last))
    return beats


def beats_data(beats):
    return b"".join(tdata.to_bytes(BEAT_BYTES, "little") for tdata, _, _ in beats)


def descriptor(reftag_base, row, profile):
    return ((profile & 3) << 62) | ((row & 0x3FFFFFFF) << 32) | (reftag_base & MASK32)


def drive_reftag(row, chunk_sector):
    return (4 * row + chunk_sector) & MASK32


# PROFILES

class Profile:
    def __init__(self, k, m, rebuild, coef):
        self.k = k
        self.m = m
        self.rebuild = rebuild
        self.coef = [list(row) for row in coef]

    def words(self):
        config = self.k | (self.m << 4) | (int(self.rebuild) << 8)
        coef_words = []
        for w in range(8):
            r, h = divmod(w, 2)
            coef_words.append(sum(self.coef[r][4 * h + i] << (8 * i) for i in range(4)))
        return [config] + coef_words

    def row0_ones(self):
        return all(self.coef[0][f] == 1 for f in range(self.k))


def profile_writes(index, profile):
    base = 0x100 + 16 * index
    writes = [(base + w, word) for w, word in enumerate(profile.words())]
    writes.append((base + 0xF, 1))
    return writes


def padded_matrix(matrix, k, m, rng):
    """4 x 8 coefficient array with the used k x m corner from matrix and random bytes elsewhere."""
    coef = [[rng.getrandbits(8) for _ in range(8)] for _ in range(4)]
    for r in range(m):
        for f in range(k):
            coef[r][f] = matrix[r][f]
    return coef


# ENGINE

COUNTER_NAMES = ["GUARD_ERRORS", "REFTAG_ERRORS", "FRAME_ERRORS", "PREDICT_ERRORS", "STRIPES_DONE"]


class Engine:
    def __init__(self):
        self.words = [[0] * 9 for _ in range(4)]
        self.written = [[False] * 9 for _ in range(4)]
        self.valid = [False] * 4
        self.counters = [0] * 5

    # REGISTERS

    def write(self, addr, data):
        data &= MASK32
        if 0x010 <= addr <= 0x014:
            self.counters[addr - 0x010] = 0
            return STATUS_OK
        if 0x100 <= addr < 0x140:
            p, w = divmod(addr - 0x100, 16)
            if w <= 8:
                self.words[p][w] = data
                self.written[p][w] = True
                self.valid[p] = False
                return STATUS_OK
            if w == 0xF:
                k = self.words[p][0] & 0xF
                m = (self.words[p][0] >> 4) & 0x7
                if all(self.written[p]) and 1 <= k <= 8 and m <= 4:
                    self.valid[p] = True
                    return STATUS_OK
                self.valid[p] = False
                return STATUS_ERROR
        return STATUS_ERROR

    def read(self, addr):
        if addr == 0x000:
            return STATUS_OK, 0xEC0E0001
        if addr == 0x001:
            valid_bits = sum(int(v) << p for p, v in enumerate(self.valid))
            return STATUS_OK, valid_bits << 4
        if 0x010 <= addr <= 0x014:
            return STATUS_OK, self.counters[addr - 0x010]
        if 0x100 <= addr < 0x140:
            p, w = divmod(addr - 0x100, 16)
            if w <= 8:
                return STATUS_OK, self.words[p][w]
            if w == 0xF:
                flags = sum(int(f) << i for i, f in enumerate(self.written[p]))
                return STATUS_OK, flags | (int(self.valid[p]) << 31)
        return STATUS_ERROR, 0

    def profile(self, p):
        if not self.valid[p]:
            raise ValueError("profile %d is not valid" % p)
        config = self.words[p][0]
        coef = [[0] * 8 for _ in range(4)]
        for w in range(8):
            r, h = divmod(w, 2)
            for i in range(4):
                coef[r][4 * h + i] = (self.words[p][1 + w] >> (8 * i)) & 0xFF
        return Profile(config & 0xF, (config >> 4) & 0x7, bool((config >> 8) & 1), coef)

    def count(self, index, amount=1):
        self.counters[index] = min(MASK32, self.counters[index] + amount)

    # STRIPE

    def run_stripe(self, desc, host_beats):
        """Consume one stripe of host beats and return the src and par beats it produces.

        src beats are (tdest, tlast, tuser, tdata), par beats the same with the row as tdest.
        """
        p = (desc >> 62) & 3
        row = (desc >> 32) & 0x3FFFFFFF
        reftag_base = desc & MASK32
        profile = self.profile(p)
        k, m = profile.k, profile.m
        if len(host_beats) != CHUNK_BEATS * k:
            raise ValueError("stripe needs %d host beats" % (CHUNK_BEATS * k))

        chunks = [bytearray() for _ in range(k)]
        apptags = [[0] * k for _ in range(CHUNK_SECTORS)]
        guard_xor = [0] * CHUNK_SECTORS
        poison = [False] * CHUNK_SECTORS
        src = []

        # Sector checks
        for s in range(CHUNK_SECTORS * k):
            f, c = s % k, s // k
            beats = host_beats[SECTOR_BEATS * s:SECTOR_BEATS * (s + 1)]
            data = beats_data(beats)
            guard, apptag, reftag = split_tuple(beats[-1][1])
            crc = crc16_t10dif(data)

            expected_reftag = drive_reftag(row, c) if profile.rebuild else (reftag_base + s) & MASK32
            guard_bad = guard != crc
            reftag_bad = reftag != expected_reftag
            frame_bad = any(last for _, _, last in beats[:-1]) or not beats[-1][2]
            failed = guard_bad or reftag_bad or frame_bad
            self.count(0, int(guard_bad))
            self.count(1, int(reftag_bad))
            self.count(2, int(frame_bad))

            chunks[f] += data
            apptags[c][f] = apptag
            guard_xor[c] ^= guard
            poison[c] |= failed

            if not profile.rebuild:
                out_guard = (~crc & 0xFFFF) if failed else guard
                out_tuple = make_tuple(out_guard, apptag, drive_reftag(row, c))
                for b, (tdata, _, _) in enumerate(beats):
                    last = b == SECTOR_BEATS - 1
                    src.append((f, int(last), out_tuple if last else 0, tdata))

        # Parity rows
        outputs = []
        for r in range(m):
            total = bytes(CHUNK_BEATS * BEAT_BYTES)
            for f in range(k):
                if profile.coef[r][f]:
                    total = xor_bytes(total, gf_scale(profile.coef[r][f], bytes(chunks[f])))
            outputs.append(total)

        guards = [[crc16_t10dif(outputs[r][SECTOR_BYTES * c:SECTOR_BYTES * (c + 1)])
                   for c in range(CHUNK_SECTORS)] for r in range(m)]

        # Row 0 prediction
        if m >= 1 and profile.row0_ones():
            for c in range(CHUNK_SECTORS):
                if guards[0][c] != guard_xor[c]:
                    self.count(3)
                    poison[c] = True

        par = []
        for j in range(CHUNK_BEATS):
            c, b = divmod(j, SECTOR_BEATS)
            last = b == SECTOR_BEATS - 1
            for r in range(m):
                tdata = int.from_bytes(outputs[r][BEAT_BYTES * j:BEAT_BYTES * (j + 1)], "little")
                tuser = 0
                if last:
                    guard = guards[r][c] ^ (0xFFFF if poison[c] else 0)
                    tuser = make_tuple(guard, apptag_code(profile.coef[r][:k], apptags[c]), drive_reftag(row, c))
                par.append((r, int(last), tuser, tdata))

        self.count(4)
        return src, par


# HEX FORMATS

def ring_line(addr, data):
    return "%04x%08x" % (addr & 0xFFFF, data & MASK32)


def desc_line(desc):
    return "%016x" % desc


def host_line(beat):
    tdata, tuser, tlast = beat
    return "%049x" % ((tlast << 192) | (tuser << 128) | tdata)


def out_line(beat):
    tdest, tlast, tuser, tdata = beat
    return "%049x" % ((tdest << 193) | (tlast << 192) | (tuser << 128) | tdata)
