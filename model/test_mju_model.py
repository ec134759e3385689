# ============================================================================
# test_mju_model.py : known-answer and property tests of the model
# ============================================================================

import random
import struct
import sys
import tempfile
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases
import mju_model as model
from mju_model import LEFT, RIGHT, Column, Config

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
CASE_NAMES = ("model_a", "model_b")
CASE_SUFFIXES = ("ring", "left", "right", "pairs")

INT32 = Config((Column(model.SIGNED, 4),))
GROUP_LIMIT = 512


def column_bytes(column_type, width, value, descending=False, nulls_last=False, background=bytes(40)):
    config = Config((Column(column_type, width, descending, nulls_last),))
    beat = model.row_beat(config, LEFT, 0, [value], background=background)
    return model.row_key(config, LEFT, beat)[:1 + width]


def float_bits(bits, width):
    return struct.pack("<I" if width == 4 else "<Q", bits)


def keyed(config, side, rows, end_only=False):
    """Beats from (row ID, value) rows of a one-column configuration."""
    return model.relation(config, side, [(row_id, [value]) for row_id, value in rows], end_only)


def flags_of(config, side, beats):
    return [entry.flags for entry in model.normalize(config, side, beats)]


def nested_loop_join(config, left_beats, right_beats):
    """Pairs and dropped rows by comparing every left row with every right row."""
    left = [entry for entry in model.normalize(config, LEFT, left_beats) if not entry.is_end]
    right = [entry for entry in model.normalize(config, RIGHT, right_beats) if not entry.is_end]

    pairs = []
    dropped = 0
    counted = set()
    for left_entry, left_beat in zip(left, [beat for beat in left_beats if not beat.is_end]):
        if model.row_has_null(config, left_beat):
            continue
        group = [right_entry.row_id for right_entry in right if right_entry.key == left_entry.key]
        pairs += [(left_entry.row_id, right_id) for right_id in group[:GROUP_LIMIT]]
        if left_entry.key not in counted:
            counted.add(left_entry.key)
            dropped += max(0, len(group) - GROUP_LIMIT)
    return pairs, dropped

# ============================================================================
# Key encoding
# ============================================================================


class EncodingTest(unittest.TestCase):

    def test_signed_minus_one_int32(self):
        self.assertEqual(column_bytes(model.SIGNED, 4, -1).hex(), "017fffffff")

    def test_signed_widths(self):
        self.assertEqual(column_bytes(model.SIGNED, 1, -128).hex(), "0100")
        self.assertEqual(column_bytes(model.SIGNED, 1, 0).hex(), "0180")
        self.assertEqual(column_bytes(model.SIGNED, 1, 127).hex(), "01ff")
        self.assertEqual(column_bytes(model.SIGNED, 3, -2).hex(), "017ffffe")
        self.assertEqual(column_bytes(model.SIGNED, 8, -(1 << 63)).hex(), "01" + "00" * 8)
        self.assertEqual(column_bytes(model.SIGNED, 8, 1).hex(), "01" + "80" + "00" * 6 + "01")

    def test_unsigned_big_endian(self):
        self.assertEqual(column_bytes(model.UNSIGNED, 1, 0xFF).hex(), "01ff")
        self.assertEqual(column_bytes(model.UNSIGNED, 2, 0x0102).hex(), "010102")
        self.assertEqual(column_bytes(model.UNSIGNED, 8, 0x0102030405060708).hex(), "010102030405060708")

    def test_unsigned_reads_little_endian_key_area(self):
        background = bytes([0x11, 0x22, 0x33]) + bytes(37)
        config = Config((Column(model.UNSIGNED, 3),))
        beat = model.Beat(int.from_bytes(background, "little") << model.BEAT_KEY_LSB)
        self.assertEqual(model.row_key(config, LEFT, beat)[:4].hex(), "01332211")

    def test_date(self):
        self.assertEqual(column_bytes(model.DATE, 4, 0).hex(), "0180000000")
        self.assertEqual(column_bytes(model.DATE, 4, -1).hex(), "017fffffff")
        self.assertEqual(column_bytes(model.DATE, 4, 19358).hex(), "0180004b9e")

    def test_float32_points(self):
        expected = {
            0.0: "0180000000",
            -0.0: "0180000000",
            1.0: "01bf800000",
            -1.0: "01407fffff",
            2.0 ** -149: "0180000001",
            float("inf"): "01ff800000",
            float("-inf"): "01007fffff",
        }
        for value, key in expected.items():
            with self.subTest(value=value):
                self.assertEqual(column_bytes(model.FLOAT, 4, value).hex(), key)

    def test_float64_points(self):
        self.assertEqual(column_bytes(model.FLOAT, 8, 1.0).hex(), "01bff0000000000000")
        self.assertEqual(column_bytes(model.FLOAT, 8, -1.0).hex(), "01400fffffffffffff")
        self.assertEqual(column_bytes(model.FLOAT, 8, -0.0).hex(), "018000000000000000")
        self.assertEqual(column_bytes(model.FLOAT, 8, float("inf")).hex(), "01fff0000000000000")

    def test_negative_zero_equals_zero(self):
        for width in (4, 8):
            self.assertEqual(column_bytes(model.FLOAT, width, -0.0), column_bytes(model.FLOAT, width, 0.0))
            self.assertEqual(column_bytes(model.FLOAT, width, float_bits(1 << (8 * width - 1), width)),
                             column_bytes(model.FLOAT, width, float_bits(0, width)))

    def test_every_nan_is_canonical_above_infinity(self):
        patterns = {
            4: [0x7FC0_0000, 0xFFC0_0000, 0xFFC0_0001, 0x7F80_0001, 0xFFFF_FFFF],
            8: [0x7FF8_0000_0000_0000, 0xFFF0_0000_0000_0001, 0x7FFF_FFFF_FFFF_FFFF],
        }
        canonical = {4: "01ffc00000", 8: "01fff8000000000000"}
        for width, bit_patterns in patterns.items():
            infinity = column_bytes(model.FLOAT, width, float("inf"))
            for bits in bit_patterns:
                with self.subTest(width=width, bits=hex(bits)):
                    key = column_bytes(model.FLOAT, width, float_bits(bits, width))
                    self.assertEqual(key.hex(), canonical[width])
                    self.assertGreater(key, infinity)

    def test_descending_inverts_data_not_marker(self):
        self.assertEqual(column_bytes(model.SIGNED, 4, -1, descending=True).hex(), "0180000000")
        self.assertEqual(column_bytes(model.STRING, 2, "a", descending=True).hex(), "019eff")
        self.assertLess(column_bytes(model.SIGNED, 4, 1), column_bytes(model.SIGNED, 4, 2))
        self.assertGreater(column_bytes(model.SIGNED, 4, 1, descending=True),
                           column_bytes(model.SIGNED, 4, 2, descending=True))

    def test_nulls_first_and_last(self):
        noise = bytes(range(0xA0, 0xC8))
        for descending in (False, True):
            first = column_bytes(model.SIGNED, 4, None, descending, False, noise)
            last = column_bytes(model.SIGNED, 4, None, descending, True, noise)
            self.assertEqual(first.hex(), "0000000000")
            self.assertEqual(last.hex(), "0200000000")

            smallest = column_bytes(model.SIGNED, 4, -(1 << 31), descending)
            largest = column_bytes(model.SIGNED, 4, (1 << 31) - 1, descending)
            self.assertLess(first, min(smallest, largest))
            self.assertGreater(last, max(smallest, largest))

    def test_strings_zero_padded_in_stored_order(self):
        self.assertEqual(column_bytes(model.STRING, 4, "ab").hex(), "0161620000")
        self.assertEqual(column_bytes(model.STRING, 4, "ba").hex(), "0162610000")
        self.assertEqual(column_bytes(model.STRING, 4, b"ab\x00"), column_bytes(model.STRING, 4, "ab"))
        self.assertLess(column_bytes(model.STRING, 4, "ab"), column_bytes(model.STRING, 4, "ab!"))
        self.assertLess(column_bytes(model.STRING, 16, "A" * 15 + "a"), column_bytes(model.STRING, 16, "A" * 15 + "b"))

# ============================================================================
# Packing, prefix and tail
# ============================================================================


SIX_COLUMNS = Config((
    Column(model.STRING, 16, left_offset=0, right_offset=24),
    Column(model.UNSIGNED, 8, left_offset=16, right_offset=0),
    Column(model.DATE, 4, left_offset=24, right_offset=8),
    Column(model.SIGNED, 2, left_offset=28, right_offset=12),
    Column(model.FLOAT, 4, left_offset=30, right_offset=14),
    Column(model.STRING, 6, left_offset=34, right_offset=18),
))

SIX_VALUES = ["ABCDEFGHIJKLMNOP", 0x1122334455667788, -2, 0x0102, 1.0, "xyz"]

SIX_KEY = bytes.fromhex(
    "01" "4142434445464748494a4b4c4d4e4f50"
    "01" "1122334455667788"
    "01" "7ffffffe"
    "01" "8102"
    "01" "bf800000"
    "01" "78797a000000"
    "0000"
)


class PackingTest(unittest.TestCase):

    def test_six_columns_fill_46_bytes(self):
        self.assertEqual(model.column_positions(SIX_COLUMNS), [0, 17, 26, 31, 34, 39])
        beat = model.row_beat(SIX_COLUMNS, LEFT, 1, SIX_VALUES)
        self.assertEqual(model.row_key(SIX_COLUMNS, LEFT, beat), SIX_KEY)

    def test_offsets_per_side(self):
        left = model.row_beat(SIX_COLUMNS, LEFT, 1, SIX_VALUES)
        right = model.row_beat(SIX_COLUMNS, RIGHT, 1, SIX_VALUES)
        self.assertNotEqual(left.key_area(), right.key_area())
        self.assertEqual(model.row_key(SIX_COLUMNS, RIGHT, right), SIX_KEY)
        self.assertEqual(right.key_area()[0:8], bytes.fromhex("8877665544332211"))

    def test_null_column_packs_zero_data(self):
        values = list(SIX_VALUES)
        values[2] = None
        beat = model.row_beat(SIX_COLUMNS, LEFT, 1, values, background=b"\xee" * 40)
        key = model.row_key(SIX_COLUMNS, LEFT, beat)
        self.assertEqual(key[26:31].hex(), "0000000000")
        self.assertEqual(key[:26], SIX_KEY[:26])
        self.assertEqual(key[31:], SIX_KEY[31:])

    def test_fewer_columns_zero_fill(self):
        config = Config((Column(model.UNSIGNED, 2, left_offset=38),))
        beat = model.row_beat(config, LEFT, 0, [0xABCD], background=b"\x5a" * 40)
        self.assertEqual(model.row_key(config, LEFT, beat), bytes.fromhex("01abcd") + bytes(45))

    def test_ignores_unconfigured_fields(self):
        config = Config(SIX_COLUMNS.columns[:2])
        values = SIX_VALUES[:2]
        clean = model.row_beat(config, LEFT, 9, values)
        noisy = model.row_beat(config, LEFT, 9, values, background=bytes(range(100, 140)))
        noisy = model.Beat(noisy.tdata | 0b111100 << model.BEAT_NULL_LSB | 0x5A << 360)
        self.assertEqual(model.row_key(config, LEFT, clean), model.row_key(config, LEFT, noisy))
        self.assertEqual(flags_of(config, LEFT, [noisy]), [0])

    def test_prefix_tail_and_staging_words(self):
        entry = model.Entry(0x89ABCDEF, bytes(range(48)), model.SAME_KEY | model.LAST)
        self.assertEqual(entry.prefix, 0x000102030405060708090A0B0C0D0E0F)
        self.assertEqual(entry.tail >> 248, 0x10)
        self.assertEqual(entry.tail & 0xFF, 0x2F)
        self.assertEqual(entry.staging_words(), (
            0x0001020304050607,
            0x08090A0B0C0D0E0F,
            0x09_89ABCDEF,
            0x1011121314151617,
            0x18191A1B1C1D1E1F,
            0x2021222324252627,
            0x28292A2B2C2D2E2F,
        ))

    def test_illegal_configurations(self):
        illegal = [
            Config(()),
            Config(tuple(Column(model.UNSIGNED, 1, left_offset=i, right_offset=i) for i in range(7))),
            Config((Column(model.UNSIGNED, 9),)),
            Config((Column(model.FLOAT, 2),)),
            Config((Column(model.DATE, 8),)),
            Config((Column(model.STRING, 17),)),
            Config((Column(5, 4),)),
            Config((Column(model.STRING, 16), Column(model.STRING, 16), Column(model.UNSIGNED, 8, left_offset=32, right_offset=32), Column(model.UNSIGNED, 1))),
            Config((Column(model.UNSIGNED, 4, left_offset=37),)),
        ]
        for config in illegal:
            with self.subTest(config=config):
                with self.assertRaises(ValueError):
                    model.check_config(config)
        model.check_config(SIX_COLUMNS)

# ============================================================================
# Normalizer flags
# ============================================================================


class NormalizerTest(unittest.TestCase):

    def test_flags_of_a_sorted_relation(self):
        config = Config((Column(model.SIGNED, 4, nulls_last=True),))
        beats = keyed(config, LEFT, [(1, 1), (2, 1), (3, 2), (4, None), (5, None)])
        self.assertEqual(flags_of(config, LEFT, beats), [
            0,
            model.SAME_KEY,
            0,
            model.HAS_NULL,
            model.HAS_NULL | model.SAME_KEY | model.LAST,
        ])

    def test_order_error(self):
        beats = keyed(INT32, LEFT, [(1, 5), (2, 3), (3, 4), (4, 4)])
        self.assertEqual(flags_of(INT32, LEFT, beats), [
            0,
            model.ORDER_ERROR,
            0,
            model.SAME_KEY | model.LAST,
        ])

    def test_compare_restarts_after_tlast(self):
        stream = keyed(INT32, LEFT, [(1, 5), (2, 9)]) + keyed(INT32, LEFT, [(3, 9), (4, 2)]) + keyed(INT32, LEFT, [(5, 1)])
        self.assertEqual(flags_of(INT32, LEFT, stream), [
            0,
            model.LAST,
            0,
            model.ORDER_ERROR | model.LAST,
            model.LAST,
        ])

    def test_end_only_entries(self):
        beats = keyed(INT32, RIGHT, [(1, 5), (2, 5)], end_only=True)
        self.assertEqual(flags_of(INT32, RIGHT, beats), [0, model.SAME_KEY, model.END | model.LAST])
        self.assertEqual(flags_of(INT32, RIGHT, [model.end_beat()]), [model.END | model.LAST])

    def test_has_null_only_for_configured_columns(self):
        config = Config(SIX_COLUMNS.columns[:2])
        beat = model.row_beat(config, LEFT, 1, SIX_VALUES[:2])
        beat = model.Beat(beat.tdata | 1 << (model.BEAT_NULL_LSB + 4), True)
        self.assertEqual(flags_of(config, LEFT, [beat]), [model.LAST])
        beat = model.Beat(beat.tdata | 1 << (model.BEAT_NULL_LSB + 1), True)
        self.assertEqual(flags_of(config, LEFT, [beat]), [model.HAS_NULL | model.LAST])

    def test_malformed_relations(self):
        row = model.row_beat(INT32, LEFT, 1, [1])
        cases = [
            [],
            [row],
            [model.Beat(row.tdata, True), row],
            [model.Beat(model.end_beat().tdata, False), model.end_beat()],
        ]
        for beats in cases:
            with self.subTest(beats=beats):
                with self.assertRaises(ValueError):
                    model.join(INT32, beats, [model.end_beat()])

# ============================================================================
# Join
# ============================================================================


class JoinTest(unittest.TestCase):

    def run_join(self, left_rows, right_rows, config=INT32, left_end=False, right_end=False):
        left = keyed(config, LEFT, left_rows, left_end)
        right = keyed(config, RIGHT, right_rows, right_end)
        result = model.join(config, left, right)
        self.assertEqual(result.beats[-1], model.PairBeat(end=True))
        self.assertEqual(sum(beat.end for beat in result.beats), 1)
        return result

    def test_distinct_keys(self):
        result = self.run_join([(10, 1), (11, 3), (12, 5)], [(20, 3), (21, 4), (22, 5)])
        self.assertEqual(result.pairs, [(11, 20), (12, 22)])
        self.assertEqual(result.ties, 2)

    def test_duplicates_on_both_sides(self):
        result = self.run_join([(1, 2), (2, 2), (3, 2), (4, 6)], [(7, 0), (8, 2), (9, 2), (10, 6), (11, 6)])
        self.assertEqual(result.pairs, [(1, 8), (1, 9), (2, 8), (2, 9), (3, 8), (3, 9), (4, 10), (4, 11)])
        self.assertEqual(result.ties, 2)

    def test_group_of_512(self):
        right = [(1000 + i, 4) for i in range(512)] + [(5000, 5)]
        result = self.run_join([(1, 4), (2, 4), (3, 5)], right)
        expected = [(left, 1000 + i) for left in (1, 2) for i in range(512)] + [(3, 5000)]
        self.assertEqual(result.pairs, expected)
        self.assertEqual(result.dropped_rows, 0)

    def test_group_of_513(self):
        right = [(1000 + i, 4) for i in range(513)] + [(5000, 5)]
        result = self.run_join([(1, 4), (2, 4), (3, 5)], right)
        expected = [(left, 1000 + i) for left in (1, 2) for i in range(512)] + [(3, 5000)]
        self.assertEqual(result.pairs, expected)
        self.assertEqual(result.dropped_rows, 1)

    def test_unmatched_large_group_drops_nothing(self):
        result = self.run_join([(1, 3), (2, 5)], [(1000 + i, 4) for i in range(600)] + [(5000, 5)])
        self.assertEqual(result.pairs, [(2, 5000)])
        self.assertEqual(result.dropped_rows, 0)

    def test_nulls_never_match(self):
        for nulls_last in (False, True):
            config = Config((Column(model.SIGNED, 4, nulls_last=nulls_last),))
            rows = [(1, None), (2, None), (3, 0)] if not nulls_last else [(3, 0), (1, None), (2, None)]
            with self.subTest(nulls_last=nulls_last):
                result = self.run_join(rows, [(10 + row_id, value) for row_id, value in rows], config)
                self.assertEqual(result.pairs, [(3, 13)])

    def test_partial_null_never_matches(self):
        config = Config((Column(model.SIGNED, 4), Column(model.UNSIGNED, 2, left_offset=4, right_offset=4)))
        left = model.relation(config, LEFT, [(1, [7, None]), (2, [7, 3])])
        right = model.relation(config, RIGHT, [(11, [7, None]), (12, [7, None]), (13, [7, 3])])
        result = model.join(config, left, right)
        self.assertEqual(result.pairs, [(2, 13)])

    def test_empty_sides(self):
        rows = [(1, 1), (2, 2)]
        for left, right in (([], rows), (rows, []), ([], [])):
            with self.subTest(left=left, right=right):
                result = self.run_join(left, right)
                self.assertEqual(result.beats, [model.PairBeat(end=True)])
                self.assertEqual(result.rows_left, len(left))
                self.assertEqual(result.rows_right, len(right))

    def test_end_only_beat_after_rows(self):
        for left_end, right_end in ((True, False), (False, True), (True, True)):
            with self.subTest(left_end=left_end, right_end=right_end):
                result = self.run_join([(1, 1), (2, 2)], [(11, 2), (12, 3)], left_end=left_end, right_end=right_end)
                self.assertEqual(result.pairs, [(2, 11)])
                self.assertEqual((result.rows_left, result.rows_right), (2, 2))

    def test_pair_beat_fields(self):
        pair = model.PairBeat(0x11111111, 0x22222222)
        self.assertEqual((pair.tdata, pair.tkeep, pair.tlast), (0x22222222_11111111, 0xFF, False))
        end = model.PairBeat(end=True)
        self.assertEqual((end.tdata, end.tkeep, end.tlast), (0, 0x00, True))

    def test_several_joins(self):
        descending = Config((Column(model.UNSIGNED, 2, descending=True),))
        joins = [
            (INT32, keyed(INT32, LEFT, [(1, 1), (2, 2)]), keyed(INT32, RIGHT, [(3, 2)])),
            (INT32, keyed(INT32, LEFT, [(4, 1)]), keyed(INT32, RIGHT, [(5, 2)])),
            (descending, keyed(descending, LEFT, [(6, 9), (7, 8)]), keyed(descending, RIGHT, [(8, 9), (9, 8)], True)),
        ]
        results = model.join_sequence(joins)
        self.assertEqual(model.pair_port(results), [
            model.PairBeat(2, 3),
            model.PairBeat(end=True),
            model.PairBeat(end=True),
            model.PairBeat(6, 8),
            model.PairBeat(7, 9),
            model.PairBeat(end=True),
        ])
        self.assertEqual(sum(result.order_errors for result in results), 0)

    def test_prefix_tie_with_different_tails(self):
        config = Config((Column(model.UNSIGNED, 8), Column(model.UNSIGNED, 8, left_offset=8, right_offset=8)))
        left = model.relation(config, LEFT, [(1, [1, 0x100])])
        right = model.relation(config, RIGHT, [(11, [1, 0x0FF]), (12, [1, 0x100]), (13, [1, 0x101])])
        result = model.join(config, left, right)
        self.assertEqual(result.pairs, [(1, 12)])
        self.assertEqual(result.ties, 2)
        self.assertEqual(model.normalize(config, LEFT, left)[0].prefix,
                         model.normalize(config, RIGHT, right)[2].prefix)

    def test_float_zero_and_nan_groups(self):
        config = Config((Column(model.FLOAT, 4),))
        nan = [float_bits(bits, 4) for bits in (0x7FC0_0000, 0xFFFF_FFFF, 0x7F80_0001)]
        result = self.run_join([(1, -0.0), (2, nan[0])], [(11, 0.0), (12, nan[1]), (13, nan[2])], config)
        self.assertEqual(result.pairs, [(1, 11), (2, 12), (2, 13)])

    def test_unsorted_input_ends(self):
        left = [(1, 5), (2, 1), (3, 3), (4, 3)]
        right = [(11, 3), (12, 5), (13, 1), (14, 3)]
        result = self.run_join(left, right)
        self.assertGreater(result.order_errors, 0)
        reference, _ = nested_loop_join(INT32, keyed(INT32, LEFT, left), keyed(INT32, RIGHT, right))
        self.assertTrue(set(result.pairs) <= set(reference))

# ============================================================================
# Register ring
# ============================================================================


class RingTest(unittest.TestCase):

    def test_register_fields(self):
        column = Column(model.FLOAT, 8, descending=True, nulls_last=True, left_offset=3, right_offset=32)
        self.assertEqual(model.column_register(column), 0x372)
        self.assertEqual(model.offset_register(column), 0x2003)
        self.assertEqual(model.column_register(Column(model.STRING, 16)), 0x0F4)

    def test_ring_writes(self):
        config = Config((Column(model.SIGNED, 4, left_offset=4), Column(model.STRING, 3, True, True, 0, 9)))
        self.assertEqual(model.ring_writes(config), [
            (0x001, 2),
            (0x010, 0x031), (0x011, 0x0004),
            (0x012, 0x324), (0x013, 0x0900),
            (0x014, 0), (0x015, 0),
            (0x016, 0), (0x017, 0),
            (0x018, 0), (0x019, 0),
            (0x01A, 0), (0x01B, 0),
            (0x000, 1),
            (0x002, 1),
        ])

    def test_register_round_trip(self):
        rng = random.Random(7)
        for count in range(1, 7):
            config = gen_cases.random_config(rng, count)
            registers = dict(model.ring_writes(config))
            self.assertEqual(model.config_from_registers(registers), config)

    def test_config_vector(self):
        config = Config((Column(model.DATE, 4, True, False, 5, 39), Column(model.UNSIGNED, 1)))
        column = model.DATE | 3 << 3 | 1 << 7 | 5 << 9 | 39 << 15
        self.assertEqual(model.config_vector(config), 1 | 2 << 1 | column << 4)
        self.assertLess(model.config_vector(SIX_COLUMNS), 1 << 130)

    def test_command_word_and_counters(self):
        self.assertEqual(model.ring_command(True, 5, 0x123), 0xA923)
        self.assertEqual(model.ring_command(False, 7, 0x02E, answered=True), 0x782E)
        self.assertEqual(model.counter_address(6), (0x02C, 0x02D))
        self.assertEqual(model.LONGEST_TIE, 0x02E)

# ============================================================================
# Random properties
# ============================================================================


def random_raw(rng, column):
    """Stored bytes of a random value, biased towards edge values."""
    width = column.width
    if column.type == model.FLOAT:
        specials = [0, 1 << (8 * width - 1)]
        exponent = 0xFF if width == 4 else 0x7FF
        shift = 23 if width == 4 else 52
        specials += [exponent << shift, (exponent << shift) | 1, (exponent << shift) | 1 << (8 * width - 1)]
        bits = rng.choice(specials) if rng.random() < 0.3 else rng.getrandbits(8 * width)
        return bits.to_bytes(width, "little")
    if column.type == model.STRING:
        length = rng.randint(0, width)
        return bytes(rng.choice([0, 1, 0x41, 0x7F, 0x80, 0xFF, rng.getrandbits(8)]) for _ in range(length)).ljust(width, b"\x00")
    if rng.random() < 0.3:
        return rng.choice([bytes(width), b"\xff" * width, b"\x7f" + b"\xff" * (width - 1), b"\x80" + bytes(width - 1)])[::-1]
    return rng.randbytes(width)


def reference_rank(column, raw):
    """Sort position of a stored value in its own type's ascending order."""
    if column.type == model.UNSIGNED:
        return int.from_bytes(raw, "little")
    if column.type in (model.SIGNED, model.DATE):
        return int.from_bytes(raw, "little", signed=True)
    if column.type == model.FLOAT:
        value = struct.unpack("<f" if column.width == 4 else "<d", raw)[0]
        return (1, 0.0) if value != value else (0, value)
    return raw


def compare(a, b):
    return (a > b) - (a < b)


def random_relation(rng, config, side, pool, end_only):
    rows = []
    for values in pool:
        rows += [values] * rng.choice([0, 0, 1, 1, 1, 2, 3])
    keyed_rows = sorted(((model.row_key(config, side, model.row_beat(config, side, 0, values)), values) for values in rows),
                        key=lambda item: item[0])
    row_ids = rng.sample(range(1 << 32), len(keyed_rows))
    return model.relation(config, side, list(zip(row_ids, [values for _, values in keyed_rows])), end_only)


class PropertyTest(unittest.TestCase):

    def test_encoding_preserves_order(self):
        rng = random.Random(11)
        for column_type in range(5):
            for width in model.legal_widths(column_type):
                for descending in (False, True):
                    for nulls_last in (False, True):
                        column = Column(column_type, width, descending, nulls_last)
                        for _ in range(40):
                            a = None if rng.random() < 0.1 else random_raw(rng, column)
                            b = None if rng.random() < 0.1 else random_raw(rng, column)
                            key_a = model.encode_column(column, a or bytes(width), a is None)
                            key_b = model.encode_column(column, b or bytes(width), b is None)
                            if a is None or b is None:
                                expected = compare(a is not None, b is not None) * (-1 if nulls_last else 1)
                            else:
                                expected = compare(reference_rank(column, a), reference_rank(column, b))
                                expected *= -1 if descending else 1
                            self.assertEqual(compare(key_a, key_b), expected, (column, a, b))

    def test_merge_matches_nested_loop(self):
        rng = random.Random(2024)
        for trial in range(250):
            config = gen_cases.random_config(rng, rng.randint(1, 6))
            domains = [gen_cases.value_domain(rng, column, rng.randint(1, 4)) for column in config.columns]
            pool = [tuple(None if rng.random() < 0.1 else rng.choice(domain) for domain in domains)
                    for _ in range(rng.randint(0, 12))]
            if trial % 25 == 0 and pool and None not in pool[0]:
                pool += [pool[0]] * 3
                right_pool = pool + [pool[0]] * rng.randint(505, 515)
            else:
                right_pool = pool

            left = random_relation(rng, config, LEFT, pool, rng.random() < 0.2)
            right = random_relation(rng, config, RIGHT, right_pool, rng.random() < 0.2)
            result = model.join(config, left, right)
            pairs, dropped = nested_loop_join(config, left, right)

            with self.subTest(trial=trial):
                self.assertEqual(result.order_errors, 0)
                self.assertEqual(result.pairs, pairs)
                self.assertEqual(result.dropped_rows, dropped)
                self.assertEqual(result.beats[-1], model.PairBeat(end=True))

    def test_unsorted_input_terminates(self):
        rng = random.Random(5)
        for _ in range(100):
            left = keyed(INT32, LEFT, [(i, rng.randint(0, 5)) for i in range(rng.randint(0, 30))])
            right = keyed(INT32, RIGHT, [(100 + i, rng.randint(0, 5)) for i in range(rng.randint(0, 30))])
            result = model.join(INT32, left, right)
            reference, _ = nested_loop_join(INT32, left, right)
            self.assertEqual([beat.end for beat in result.beats].count(True), 1)
            self.assertTrue(result.beats[-1].end)
            self.assertTrue(set(result.pairs) <= set(reference))

# ============================================================================
# Committed case files
# ============================================================================


class CaseFileTest(unittest.TestCase):

    def test_committed_cases_match_generator(self):
        header = (CASES_DIR / "model_a_ring.mem").read_text().splitlines()[0]
        self.assertTrue(header.startswith("// generated by model/gen_cases.py --seed "), header)
        seed = int(header.split("--seed ")[1].split(";")[0])

        with tempfile.TemporaryDirectory() as scratch:
            gen_cases.generate(seed, Path(scratch))
            for name in CASE_NAMES:
                for suffix in CASE_SUFFIXES:
                    file_name = f"{name}_{suffix}.mem"
                    with self.subTest(file=file_name):
                        expected = (Path(scratch) / file_name).read_bytes()
                        self.assertEqual((CASES_DIR / file_name).read_bytes(), expected)

    def test_case_files_within_testbench_limits(self):
        total = 0
        for name in CASE_NAMES:
            for suffix in CASE_SUFFIXES:
                path = CASES_DIR / f"{name}_{suffix}.mem"
                total += path.stat().st_size
                words = [int(line, 16) for line in path.read_text().splitlines()[1:]]
                limit = gen_cases.MAX_PAIR_BEATS if suffix == "pairs" else gen_cases.MAX_BEATS
                self.assertLessEqual(len(words) - 1, limit)
                sentinel = {"ring": gen_cases.RING_SENTINEL, "pairs": gen_cases.PAIR_SENTINEL}.get(suffix, gen_cases.BEAT_SENTINEL)
                self.assertEqual(words[-1], sentinel)
                self.assertTrue(all(word != sentinel for word in words[:-1]))
        self.assertLess(total, 3 << 20)


if __name__ == "__main__":
    unittest.main()
