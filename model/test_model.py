import itertools
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ec_model as ec


def random_host(rng, k, reftag_base):
    beats = []
    for s in range(ec.CHUNK_SECTORS * k):
        data = rng.randbytes(ec.SECTOR_BYTES)
        tuple_value = ec.make_tuple(ec.crc16_t10dif(data), rng.getrandbits(16), reftag_base + s)
        beats += ec.sector_beats(data, tuple_value)
    return beats


def programmed_engine(profiles):
    engine = ec.Engine()
    for index, profile in profiles.items():
        for addr, data in ec.profile_writes(index, profile):
            assert engine.write(addr, data) == ec.STATUS_OK
    return engine


def split_fragments(beats, count):
    """Group output beats by tdest into per-fragment lists of four (data, tuple) sectors."""
    fragments = [[] for _ in range(count)]
    for tdest, _, tuser, tdata in beats:
        fragments[tdest].append((tdata, tuser))
    sectors = []
    for beat_list in fragments:
        chunk = []
        for c in range(ec.CHUNK_SECTORS):
            part = beat_list[ec.SECTOR_BEATS * c:ec.SECTOR_BEATS * (c + 1)]
            data = b"".join(tdata.to_bytes(16, "little") for tdata, _ in part)
            chunk.append((data, part[-1][1]))
        sectors.append(chunk)
    return sectors


class CrcTest(unittest.TestCase):
    def test_check_value(self):
        self.assertEqual(ec.crc16_t10dif(b"123456789"), 0xD0DB)

    def test_linear_over_xor(self):
        rng = random.Random(1)
        a, b = rng.randbytes(512), rng.randbytes(512)
        self.assertEqual(ec.crc16_t10dif(ec.xor_bytes(a, b)), ec.crc16_t10dif(a) ^ ec.crc16_t10dif(b))


class GaloisFieldTest(unittest.TestCase):
    def test_tables_match_shift_and_add(self):
        for a in range(256):
            for b in range(256):
                self.assertEqual(ec.gf_mul(a, b), ec.gf_mul_slow(a, b))

    def test_identities(self):
        self.assertEqual(ec.gf_mul(0x80, 0x02), 0x1D)
        for a in range(1, 256):
            self.assertEqual(ec.gf_mul(a, 1), a)
            self.assertEqual(ec.gf_mul(a, ec.gf_inv(a)), 1)
        rng = random.Random(2)
        for _ in range(1000):
            a, b, c = (rng.getrandbits(8) for _ in range(3))
            self.assertEqual(ec.gf_mul(a, b ^ c), ec.gf_mul(a, b) ^ ec.gf_mul(a, c))

    def test_every_erasure_pattern_decodable(self):
        # Systematic code is MDS when every square submatrix of the parity rows is invertible
        matrix = ec.encode_matrix()
        self.assertEqual(matrix[0], [1] * 8)
        for size in range(1, 5):
            for rows in itertools.combinations(range(4), size):
                for cols in itertools.combinations(range(8), size):
                    ec.gf_mat_inv([[matrix[r][c] for c in cols] for r in rows])


class EngineTest(unittest.TestCase):
    def setUp(self):
        self.rng = random.Random(3)
        self.encode = ec.Profile(6, 2, False, ec.padded_matrix(ec.encode_matrix(), 6, 2, self.rng))

    def test_rebuild_recovers_data_and_tags(self):
        k, lost = 6, [1, 4]
        decode = ec.decode_matrix(self.encode.coef, k, lost, [0, 1])
        rebuild = ec.Profile(k, 2, True, ec.padded_matrix(decode, k, 2, self.rng))
        engine = programmed_engine({0: self.encode, 1: rebuild})

        row = 0x1234567
        src, par = engine.run_stripe(ec.descriptor(1000, row, 0), random_host(self.rng, k, 1000))
        sources = split_fragments(src, k)
        parities = split_fragments(par, 2)

        inputs = [sources[f] for f in range(k) if f not in lost] + parities
        host = []
        for s in range(ec.CHUNK_SECTORS * k):
            data, tuple_value = inputs[s % k][s // k]
            host += ec.sector_beats(data, tuple_value)
        src, par = engine.run_stripe(ec.descriptor(0, row, 1), host)

        self.assertEqual(src, [])
        self.assertEqual(split_fragments(par, 2), [sources[f] for f in lost])
        self.assertEqual(engine.counters, [0, 0, 0, 0, 2])

    def test_corrupted_sector_is_detected(self):
        engine = programmed_engine({0: self.encode})
        host = random_host(self.rng, 6, 0)
        tdata, tuser, tlast = host[7 * 32 + 3]
        host[7 * 32 + 3] = (tdata ^ (1 << 77), tuser, tlast)
        src, par = engine.run_stripe(ec.descriptor(0, 5, 0), host)

        self.assertEqual(engine.counters, [1, 0, 0, 1, 1])
        sources = split_fragments(src, 6)
        for f in range(6):
            for c in range(4):
                data, tuple_value = sources[f][c]
                guard = ec.split_tuple(tuple_value)[0]
                crc = ec.crc16_t10dif(data)
                self.assertEqual(guard, crc ^ 0xFFFF if (f, c) == (1, 1) else crc)
        for r, chunk in enumerate(split_fragments(par, 2)):
            for c, (data, tuple_value) in enumerate(chunk):
                guard = ec.split_tuple(tuple_value)[0]
                crc = ec.crc16_t10dif(data)
                self.assertEqual(guard, crc ^ 0xFFFF if c == 1 else crc)

    def test_framing_and_reference_tag(self):
        engine = programmed_engine({0: self.encode})
        host = random_host(self.rng, 6, 0xFFFFFFFE)
        tdata, tuser, _ = host[2 * 32 + 31]
        host[2 * 32 + 31] = (tdata, tuser, 0)
        tdata, tuser, tlast = host[9 * 32 + 31]
        host[9 * 32 + 31] = (tdata, tuser ^ 1, tlast)
        src, par = engine.run_stripe(ec.descriptor(0xFFFFFFFE, 0, 0), host)
        self.assertEqual(engine.counters, [0, 1, 1, 0, 1])

        # Good guards, so only the failed sectors and their chunk sectors leave inverted
        sources = split_fragments(src, 6)
        self.assertEqual(ec.split_tuple(sources[2][0][1])[0], ec.crc16_t10dif(sources[2][0][0]) ^ 0xFFFF)
        self.assertEqual(ec.split_tuple(sources[3][1][1])[0], ec.crc16_t10dif(sources[3][1][0]) ^ 0xFFFF)
        self.assertEqual(ec.split_tuple(sources[3][2][1])[0], ec.crc16_t10dif(sources[3][2][0]))
        for chunk in split_fragments(par, 2):
            inverted = [ec.split_tuple(t)[0] != ec.crc16_t10dif(d) for d, t in chunk]
            self.assertEqual(inverted, [True, True, False, False])

    def test_row0_prediction_only_for_ones_below_k(self):
        k = 5
        base = ec.padded_matrix(ec.encode_matrix(), k, 2, self.rng)
        beyond = [row[:] for row in base]
        beyond[0][k:] = [0x02] * (8 - k)
        general = [row[:] for row in base]
        general[0][3] = 0x02
        for coef, predicted in ((beyond, True), (general, False)):
            profile = ec.Profile(k, 2, False, coef)
            self.assertEqual(profile.row0_ones(), predicted)
            engine = programmed_engine({0: profile})
            host = random_host(self.rng, k, 0)
            tdata, tuser, tlast = host[6 * 32 + 31]
            host[6 * 32 + 31] = (tdata, tuser ^ (1 << 50), tlast)
            _, par = engine.run_stripe(ec.descriptor(0, 9, 0), host)
            self.assertEqual(engine.counters, [1, 0, 0, int(predicted), 1])
            inverted = [ec.split_tuple(t)[0] != ec.crc16_t10dif(d) for d, t in split_fragments(par, 2)[1]]
            self.assertEqual(inverted, [False, True, False, False])

    def test_stripe_without_parity(self):
        profile = ec.Profile(3, 0, False, ec.padded_matrix(ec.encode_matrix(), 3, 0, self.rng))
        engine = programmed_engine({2: profile})
        host = random_host(self.rng, 3, 77)
        src, par = engine.run_stripe(ec.descriptor(77, 4, 2), host)
        self.assertEqual(par, [])
        self.assertEqual(len(src), len(host))
        self.assertEqual(engine.counters, [0, 0, 0, 0, 1])

    def test_commit_rules(self):
        engine = ec.Engine()
        self.assertEqual(engine.write(0x10F, 1), ec.STATUS_ERROR)
        for addr, data in ec.profile_writes(0, self.encode)[:-1]:
            engine.write(addr, data)
        self.assertEqual(engine.write(0x10F, 1), ec.STATUS_OK)
        self.assertEqual(engine.read(0x10F), (ec.STATUS_OK, 0x800001FF))
        self.assertEqual(engine.write(0x100, 0x49), ec.STATUS_OK)
        self.assertEqual(engine.write(0x10F, 1), ec.STATUS_ERROR)
        self.assertEqual(engine.write(0x000, 0), ec.STATUS_ERROR)


if __name__ == "__main__":
    unittest.main()
