# Generates every case folder under tests/cases from the reference model.
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ec_model as ec

CASES_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")


# SECTORS

class Sector:
    def __init__(self, data, guard, apptag, reftag):
        self.data = bytearray(data)
        self.guard = guard
        self.apptag = apptag
        self.reftag = reftag
        self.tlast = None

    def beats(self, rng, filler):
        # Non-last tuser is ignored on input, so random filler checks that it is dropped
        junk = [rng.getrandbits(64) for _ in range(ec.SECTOR_BEATS)] if filler else None
        return ec.sector_beats(bytes(self.data), ec.make_tuple(self.guard, self.apptag, self.reftag),
                               self.tlast, junk)


def random_sector(rng, reftag):
    data = rng.randbytes(ec.SECTOR_BYTES)
    return Sector(data, ec.crc16_t10dif(data), rng.getrandbits(16), reftag)


def encode_sectors(rng, k, reftag_base):
    return [random_sector(rng, (reftag_base + s) & ec.MASK32) for s in range(ec.CHUNK_SECTORS * k)]


def host_beats(rng, sectors, filler=True):
    beats = []
    for sector in sectors:
        beats += sector.beats(rng, filler)
    return beats


# DRIVE CONTENTS FOR REBUILDS

def drive_fragments(rng, matrix, k, m, row):
    """Source and parity fragments as stored on the drives, each a list of four sectors."""
    sources = []
    for f in range(k):
        sources.append([random_sector(rng, ec.drive_reftag(row, c)) for c in range(ec.CHUNK_SECTORS)])

    parities = []
    for r in range(m):
        chunk = []
        for c in range(ec.CHUNK_SECTORS):
            data = bytes(ec.SECTOR_BYTES)
            for f in range(k):
                data = ec.xor_bytes(data, ec.gf_scale(matrix[r][f], bytes(sources[f][c].data)))
            apptag = ec.apptag_code(matrix[r][:k], [sources[f][c].apptag for f in range(k)])
            chunk.append(Sector(data, ec.crc16_t10dif(data), apptag, ec.drive_reftag(row, c)))
        parities.append(chunk)
    return sources, parities


def rebuild_sectors(inputs):
    k = len(inputs)
    sectors = []
    for s in range(ec.CHUNK_SECTORS * k):
        stored = inputs[s % k][s // k]
        sectors.append(Sector(stored.data, stored.guard, stored.apptag, stored.reftag))
    return sectors


def check_rebuilt(par, lost_fragments, clean_sectors):
    m = len(lost_fragments)
    for index, (r, last, tuser, tdata) in enumerate(par):
        j = index // m
        c, b = divmod(j, ec.SECTOR_BEATS)
        expected = lost_fragments[r][c]
        assert tdata == int.from_bytes(expected.data[16 * b:16 * (b + 1)], "little")
        if last and c in clean_sectors:
            assert ec.split_tuple(tuser) == (expected.guard, expected.apptag, expected.reftag)


# CASE WRITER

class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.engine = ec.Engine()
        self.ring = []
        self.ring2 = []
        self.desc = []
        self.host = []
        self.src = []
        self.par = []
        self.stripes = []
        self.passes = 1

    def program(self, index, profile, late=False):
        writes = ec.profile_writes(index, profile)
        for addr, data in writes:
            assert self.engine.write(addr, data) == ec.STATUS_OK
        (self.ring2 if late else self.ring).extend(writes)

    def stripe(self, desc, beats):
        src, par = self.engine.run_stripe(desc, beats)
        self.stripes.append((desc, beats))
        self.desc.append(desc)
        self.host += beats
        self.src += src
        self.par += par
        return src, par

    def repeat(self, passes):
        """The bench sends the stripes so far that many times back to back. Every pass
        must give the same beats and counts, because the files hold one pass."""
        single = list(self.engine.counters)
        for _ in range(passes - 1):
            src, par = [], []
            for desc, beats in self.stripes:
                stripe_src, stripe_par = self.engine.run_stripe(desc, beats)
                src += stripe_src
                par += stripe_par
            assert src == self.src and par == self.par
        assert self.engine.counters == [min(ec.MASK32, passes * value) for value in single]
        self.engine.counters = single
        self.passes = passes

    def random_row(self):
        return self.rng.getrandbits(30)

    def write(self):
        folder = os.path.join(CASES_DIR, self.name)
        os.makedirs(folder, exist_ok=True)
        files = [
            ("ring.hex", [ec.ring_line(a, d) for a, d in self.ring]),
            ("desc.hex", [ec.desc_line(d) for d in self.desc]),
            ("host.hex", [ec.host_line(b) for b in self.host]),
            ("src.hex", [ec.out_line(b) for b in self.src]),
            ("par.hex", [ec.out_line(b) for b in self.par]),
            ("ring2.hex", [ec.ring_line(a, d) for a, d in self.ring2]),
        ]
        sizes = ["%08x" % len(lines) for _, lines in files] + ["%08x" % self.passes]
        counts = ["%08x" % value for value in self.engine.counters]
        for name, lines in files + [("sizes.hex", sizes), ("counts.hex", counts)]:
            with open(os.path.join(folder, name), "w", newline="\n") as handle:
                handle.write("".join(line + "\n" for line in lines))


def encode_profile(rng, k, m, matrix=None):
    return ec.Profile(k, m, False, ec.padded_matrix(matrix or ec.encode_matrix(), k, m, rng))


def encode_stripe(case, profile_index, k, reftag_base=None):
    rng = case.rng
    if reftag_base is None:
        reftag_base = rng.getrandbits(32)
    sectors = encode_sectors(rng, k, reftag_base)
    desc = ec.descriptor(reftag_base, case.random_row(), profile_index)
    return case.stripe(desc, host_beats(rng, sectors))


# CASES

# Rate cases hold one period of stripes, which the bench sends back to back for the
# given number of passes. At constant k the period is three stripes, so that the two
# contexts, which alternate, never see the same stripe twice in a row.

def case_workload():
    case = Case("workload", 101)
    case.program(0, encode_profile(case.rng, 8, 4))
    for n in range(3):
        # One stripe starts its reference tags just below the wrap
        encode_stripe(case, 0, 8, 0xFFFFFFF0 if n == 2 else None)
    case.repeat(9)
    return case


def case_latency():
    case = Case("latency", 102)
    case.program(0, encode_profile(case.rng, 4, 4))
    encode_stripe(case, 0, 4)
    return case


def case_rate(k):
    case = Case("rate_k%d" % k, 110 + k)
    case.program(0, encode_profile(case.rng, k, 4))
    for _ in range(3):
        encode_stripe(case, 0, k)
    case.repeat(9)
    return case


# Two stripes in flight share k - 4 banks.
def case_alternate(k):
    case = Case("rate_k4_k%d" % k, 200 + k)
    case.program(0, encode_profile(case.rng, 4, 4))
    case.program(1, encode_profile(case.rng, k, 4))
    encode_stripe(case, 0, 4)
    encode_stripe(case, 1, k)
    case.repeat(13)
    return case


def case_mixed():
    case = Case("mixed", 120)
    ks = [4, 5, 7, 8]
    for p, k in enumerate(ks):
        case.program(p, encode_profile(case.rng, k, 4))
    for p in [0, 2, 1, 3, 3, 0, 2, 1, 0, 3]:
        encode_stripe(case, p, ks[p])
    case.repeat(3)
    return case


def case_rebuild_single():
    case = Case("rebuild_single", 130)
    rng = case.rng
    k, lost = 6, 2
    matrix = ec.encode_matrix()
    coef = ec.padded_matrix([[1] * k], k, 1, rng)
    case.program(0, ec.Profile(k, 1, True, coef))

    for n in range(2):
        row = case.random_row()
        sources, parities = drive_fragments(rng, matrix, k, 2, row)
        inputs = [sources[f] for f in range(k) if f != lost] + [parities[0]]
        sectors = rebuild_sectors(inputs)
        clean = set(range(ec.CHUNK_SECTORS))
        if n == 1:
            # Reference tag error on chunk sector 1, stale guard on chunk sector 3
            sectors[1 * k + 4].reftag ^= 0x00010000
            sectors[3 * k + 0].guard ^= 0x0400
            clean -= {1, 3}
        desc = ec.descriptor(rng.getrandbits(32), row, 0)
        _, par = case.stripe(desc, host_beats(rng, sectors))
        check_rebuilt(par, [sources[lost]], clean)
    return case


def case_rebuild_double():
    case = Case("rebuild_double", 140)
    rng = case.rng
    k, lost = 6, [1, 4]
    matrix = ec.encode_matrix()
    decode = ec.decode_matrix(matrix, k, lost, [0, 1])
    assert any(x != 1 for x in decode[0])
    case.program(3, ec.Profile(k, 2, True, ec.padded_matrix(decode, k, 2, rng)))

    for _ in range(2):
        row = case.random_row()
        sources, parities = drive_fragments(rng, matrix, k, 2, row)
        inputs = [sources[f] for f in range(k) if f not in lost] + parities
        desc = ec.descriptor(rng.getrandbits(32), row, 3)
        _, par = case.stripe(desc, host_beats(rng, rebuild_sectors(inputs)))
        check_rebuilt(par, [sources[f] for f in lost], set(range(ec.CHUNK_SECTORS)))
    return case


def case_errors():
    case = Case("errors", 150)
    rng = case.rng
    k = 4
    case.program(0, encode_profile(rng, k, 2))

    # Stripe 0: corrupted data byte on s 5, wrong reference tag on s 10
    base = rng.getrandbits(32)
    sectors = encode_sectors(rng, k, base)
    sectors[5].data[100] ^= 0x20
    sectors[10].reftag ^= 0x80000000
    case.stripe(ec.descriptor(base, case.random_row(), 0), host_beats(rng, sectors))

    # Stripe 1: early tlast on s 3, missing tlast on s 14
    base = rng.getrandbits(32)
    sectors = encode_sectors(rng, k, base)
    sectors[3].tlast = [int(b in (12, ec.SECTOR_BEATS - 1)) for b in range(ec.SECTOR_BEATS)]
    sectors[14].tlast = [0] * ec.SECTOR_BEATS
    case.stripe(ec.descriptor(base, case.random_row(), 0), host_beats(rng, sectors))

    assert case.engine.counters == [1, 1, 2, 1, 2]
    return case


def case_reload():
    case = Case("reload", 160)
    rng = case.rng
    matrix_b = ec.cauchy_matrix(2, 4, [0x21, 0x43], [0x65, 0x87, 0xA9, 0xCB], ones_row0=False)
    case.program(1, encode_profile(rng, 5, 3))
    case.program(2, encode_profile(rng, 4, 2))

    encode_stripe(case, 1, 5)
    encode_stripe(case, 1, 5)
    case.program(2, encode_profile(rng, 4, 2, matrix_b), late=True)
    encode_stripe(case, 2, 4)
    return case


# ROW 0 PREDICTION

def general_value(rng):
    """A coefficient other than 0x01."""
    return rng.choice([0x00] + list(range(0x02, 0x100)))


def predict_profile(rng, k, m, rebuild, column=None):
    """Row 0 is 0x01 below k, except at column when one is given. Columns at and above k are never 0x01."""
    coef = [[rng.getrandbits(8) for _ in range(8)] for _ in range(4)]
    for f in range(8):
        if f < k and f != column:
            coef[0][f] = 0x01
        else:
            coef[0][f] = general_value(rng)
    profile = ec.Profile(k, m, rebuild, coef)
    assert profile.row0_ones() == (column is None)
    return profile


def stripe_sectors(case, profile, row):
    """Clean host sectors of one stripe and the reference tag base for its descriptor."""
    rng = case.rng
    base = rng.getrandbits(32)
    if profile.rebuild:
        sectors = [random_sector(rng, ec.drive_reftag(row, s // profile.k))
                   for s in range(ec.CHUNK_SECTORS * profile.k)]
    else:
        sectors = encode_sectors(rng, profile.k, base)
    return sectors, base


def case_predict(phase):
    case = Case("predict_%d" % phase, 170 + phase)
    rng = case.rng
    profiles = []
    for p in range(4):
        if phase < 8:
            # Every profile meets a general value in each column over the eight phases
            column = (phase + 3 * p) % 8
            k = min(8, column + 1 + (phase + p) % 2)
        else:
            column = None
            k = [[1, 3, 5, 7], [2, 4, 6, 7]][phase - 8][p]
        m = 1 + (phase + p) % 4
        profile = predict_profile(rng, k, m, (phase + p) % 3 == 2, column)
        case.program(p, profile)
        profiles.append(profile)

    for p in ([0, 1, 2, 3] if phase % 2 == 0 else [3, 2, 1, 0]):
        profile = profiles[p]
        row = case.random_row()
        sectors, base = stripe_sectors(case, profile, row)
        # One stale guard a stripe: counted, and caught by the prediction only for row 0 of ones
        sectors[rng.randrange(len(sectors))].guard ^= 1 << rng.randrange(16)
        case.stripe(ec.descriptor(base, row, p), host_beats(rng, sectors))

    guard, _, _, predict, done = case.engine.counters
    assert guard == 4 and done == 4
    assert predict == (4 if phase >= 8 else 0)
    return case


# STRIPES WITHOUT PARITY

def case_mixed_m():
    case = Case("mixed_m", 190)
    rng = case.rng
    profiles = [
        encode_profile(rng, 2, 4),
        ec.Profile(3, 0, False, ec.padded_matrix(ec.encode_matrix(), 3, 0, rng)),
        ec.Profile(8, 0, True, ec.padded_matrix(ec.encode_matrix(), 8, 0, rng)),
        encode_profile(rng, 5, 2),
    ]
    for p, profile in enumerate(profiles):
        case.program(p, profile)

    # A stripe without parity follows one with parity on each context
    order = [0, 1, 0, 1, 1, 3, 2, 0, 3, 1, 2, 3]
    for n, p in enumerate(order):
        profile = profiles[p]
        row = case.random_row()
        sectors, base = stripe_sectors(case, profile, row)
        if n == 3:
            sectors[4].tlast = [0] * ec.SECTOR_BEATS
        if n == 6:
            sectors[9].reftag ^= 0x00000100
        if n == 10:
            sectors[30].data[7] ^= 0x01
        case.stripe(ec.descriptor(base, row, p), host_beats(rng, sectors))

    assert case.engine.counters == [1, 1, 1, 0, len(order)]
    return case


def main():
    cases = [case_workload(), case_latency()]
    cases += [case_rate(k) for k in (4, 5, 6, 7)]
    cases += [case_alternate(k) for k in (7, 6, 5)]
    cases += [case_mixed(), case_rebuild_single(), case_rebuild_double(), case_errors(), case_reload()]
    cases += [case_predict(phase) for phase in range(10)]
    cases += [case_mixed_m()]
    for case in cases:
        case.write()
        print("%-16s %5d host %5d src %5d par %3d passes  counts %s" % (
            case.name, len(case.host), len(case.src), len(case.par), case.passes,
            " ".join(str(v) for v in case.engine.counters)))


if __name__ == "__main__":
    main()
