#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : seeded random join cases for the testbench
# ============================================================================

from __future__ import annotations

import argparse
import random
import struct
import sys
from dataclasses import dataclass
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import mju_model as model

MAX_BEATS      = 4096
MAX_PAIR_BEATS = 16384

BEAT_WORD_DIGITS = 96
PAIR_WORD_DIGITS = 17
RING_WORD_DIGITS = 8

BEAT_SENTINEL = 1 << 383
PAIR_SENTINEL = 1 << 67
RING_SENTINEL = 0xFFFF_FFFF

NULL_PROBABILITY = 0.05

# ============================================================================
# Configurations
# ============================================================================


def place_columns(rng: random.Random, widths: list[int]) -> list[int]:
    """Offsets of non-overlapping columns in a shuffled order with random gaps."""
    order = list(range(len(widths)))
    rng.shuffle(order)

    spare = model.KEY_AREA - sum(widths)
    cuts = sorted(rng.randint(0, spare) for _ in range(len(widths)))
    gaps = [cuts[0]] + [cuts[i] - cuts[i - 1] for i in range(1, len(cuts))]

    offsets = [0] * len(widths)
    position = 0
    for index, gap in zip(order, gaps):
        position += gap
        offsets[index] = position
        position += widths[index]
    return offsets


def random_width(rng: random.Random, column_type: int) -> int:
    return rng.choice(list(model.legal_widths(column_type)))


def random_config(rng: random.Random, count: int) -> model.Config:
    """Mixed types, both directions and both null orders where the count allows."""
    while True:
        types = [rng.randrange(5) for _ in range(count)]
        widths = [random_width(rng, column_type) for column_type in types]
        descending = [rng.random() < 0.5 for _ in range(count)]
        nulls_last = [rng.random() < 0.5 for _ in range(count)]
        if sum(widths) > model.KEY_AREA:
            continue
        if count >= 3 and len(set(types)) < 3:
            continue
        if count >= 2 and (len(set(descending)) < 2 or len(set(nulls_last)) < 2):
            continue
        break
    return build_config(rng, types, widths, descending, nulls_last)


def build_config(rng, types, widths, descending, nulls_last) -> model.Config:
    left_offsets = place_columns(rng, widths)
    right_offsets = place_columns(rng, widths)
    columns = tuple(
        model.Column(types[i], widths[i], descending[i], nulls_last[i], left_offsets[i], right_offsets[i])
        for i in range(len(types))
    )
    config = model.Config(columns)
    model.check_config(config)
    return config

# ============================================================================
# Value domains
# ============================================================================

FLOAT_SPECIALS = {
    4: [float("-inf"), -3.4028234663852886e38, -1.5, -2.0 ** -149, -0.0, 0.0, 2.0 ** -149, 1.0, 3.25, float("inf")],
    8: [float("-inf"), -1.7976931348623157e308, -1.5, -5e-324, -0.0, 0.0, 5e-324, 1.0, 3.25, float("inf")],
}

NAN_PATTERNS = {
    4: [0x7FC0_0000, 0xFFC0_0001, 0x7F80_0001, 0xFFFF_FFFF],
    8: [0x7FF8_0000_0000_0000, 0xFFF8_0000_0000_0001, 0x7FF0_0000_0000_0001, 0xFFFF_FFFF_FFFF_FFFF],
}


def random_value(rng: random.Random, column: model.Column, base: bytes):
    width = column.width
    bits = 8 * width

    if column.type == model.UNSIGNED:
        return rng.getrandbits(bits)
    if column.type == model.SIGNED:
        return rng.getrandbits(bits) - (1 << (bits - 1))
    if column.type == model.DATE:
        return rng.randint(-50000, 50000)
    if column.type == model.FLOAT:
        return rng.randint(-4000, 4000) / 16
    common_length = rng.randint(0, width)
    return base[:common_length] + bytes(rng.randint(0x20, 0x7E) for _ in range(width - common_length))


def value_domain(rng: random.Random, column: model.Column, size: int) -> list:
    """Edge values of a column and random ones, size in all."""
    width = column.width
    bits = 8 * width
    base = bytes(rng.randint(0x20, 0x7E) for _ in range(width))

    if column.type == model.UNSIGNED:
        top = (1 << bits) - 1
        edges = [0, 1, top, top - 1]
    elif column.type == model.SIGNED:
        edges = [-(1 << (bits - 1)), -1, 0, 1, (1 << (bits - 1)) - 1]
    elif column.type == model.DATE:
        edges = [-(1 << 31), -1, 0, 1, 19358, (1 << 31) - 1]
    elif column.type == model.FLOAT:
        pack = "<I" if width == 4 else "<Q"
        edges = FLOAT_SPECIALS[width] + [struct.pack(pack, NAN_PATTERNS[width][0])]
    else:
        edges = [base, base[:-1], bytes(width), b"\xff" * width]
        if width > 1:
            edges.append(base[:-1] + bytes([base[-1] ^ 0x01]))
            edges.append(base[:-1] + b"\xff")

    # Keyed by repr, because -0.0 and 0.0 compare equal and both are wanted
    domain = {}
    for value in rng.sample(edges, min(len(edges), (size + 1) // 2)):
        domain[repr(value)] = value
    for _ in range(50 * size):
        if len(domain) >= size:
            break
        value = random_value(rng, column, base)
        domain[repr(value)] = value
    return list(domain.values())


def equivalent_value(rng: random.Random, column: model.Column, value):
    """Another stored form of the same key value, where the type has one."""
    if column.type != model.FLOAT:
        return value
    if isinstance(value, float) and value == 0.0:
        return rng.choice([0.0, -0.0])
    if isinstance(value, bytes):
        pack = "<I" if column.width == 4 else "<Q"
        return struct.pack(pack, rng.choice(NAN_PATTERNS[column.width]))
    return value

# ============================================================================
# Relations
# ============================================================================


@dataclass
class Case:
    name: str
    seed: int
    config: model.Config
    left: list[model.Beat]
    right: list[model.Beat]
    result: model.JoinResult


def random_multiplicity(rng: random.Random) -> int:
    roll = rng.random()
    if roll < 0.30:
        return 0
    if roll < 0.75:
        return 1
    if roll < 0.90:
        return 2
    if roll < 0.97:
        return rng.randint(3, 4)
    return rng.randint(5, 8)


def key_pool(rng: random.Random, config: model.Config, domain_sizes: list[int], size: int) -> list[tuple]:
    """Value tuples with distinct keys, so that every group size is chosen explicitly."""
    domains = [value_domain(rng, column, count) for column, count in zip(config.columns, domain_sizes)]
    pool = {}
    for _ in range(50 * size):
        if len(pool) >= size:
            break
        values = tuple(None if rng.random() < NULL_PROBABILITY else rng.choice(domain) for domain in domains)
        key = model.row_key(config, model.LEFT, model.row_beat(config, model.LEFT, 0, values))
        pool.setdefault(key, values)
    return list(pool.values())


def variant(rng: random.Random, config: model.Config, values: tuple) -> tuple:
    return tuple(None if value is None else equivalent_value(rng, column, value)
                 for column, value in zip(config.columns, values))


def side_beats(rng: random.Random, config: model.Config, side: str, rows: list[tuple], end_only: bool) -> list[model.Beat]:
    """Sorted beats of one side, with noise in every field the normalizer must ignore."""
    sortable = []
    for values in rows:
        probe = model.row_beat(config, side, 0, values)
        sortable.append((model.row_key(config, side, probe), values))
    rng.shuffle(sortable)
    sortable.sort(key=lambda item: item[0])

    row_ids = rng.sample(range(1 << 32), len(sortable))
    spare_null_lsb = model.BEAT_NULL_LSB + config.count
    spare_null_bits = model.COLUMNS - config.count

    beats = []
    for row_id, (_, values) in zip(row_ids, sortable):
        beat = model.row_beat(config, side, row_id, values, background=rng.randbytes(model.KEY_AREA))
        noise = rng.getrandbits(spare_null_bits) << spare_null_lsb if spare_null_bits else 0
        beats.append(model.Beat(beat.tdata | noise))

    if end_only or not beats:
        beats.append(model.Beat(rng.getrandbits(model.BEAT_END_BIT) | 1 << model.BEAT_END_BIT, True))
    else:
        beats[-1] = model.Beat(beats[-1].tdata, True)
    return beats


def build_case(name: str, seed: int, rng: random.Random, config: model.Config, domain_sizes: list[int],
               pool_size: int, big_group: tuple[int, int], end_side: str | None) -> Case:
    pool = key_pool(rng, config, domain_sizes, pool_size)

    # One large group on both sides, on a key without nulls
    group_key = next(values for values in pool if None not in values)
    left_rows = [variant(rng, config, group_key) for _ in range(big_group[0])]
    right_rows = [variant(rng, config, group_key) for _ in range(big_group[1])]

    for values in pool:
        if values == group_key:
            continue
        left_rows += [variant(rng, config, values) for _ in range(random_multiplicity(rng))]
        right_rows += [variant(rng, config, values) for _ in range(random_multiplicity(rng))]

    left = side_beats(rng, config, model.LEFT, left_rows, end_side == model.LEFT)
    right = side_beats(rng, config, model.RIGHT, right_rows, end_side == model.RIGHT)
    result = model.join(config, left, right)

    if result.order_errors:
        raise RuntimeError(f"{name}: generated rows are not sorted")
    if max(len(left), len(right)) > MAX_BEATS or len(result.beats) > MAX_PAIR_BEATS:
        raise RuntimeError(f"{name}: case exceeds the testbench arrays")
    return Case(name, seed, config, left, right, result)


def case_a(seed: int) -> Case:
    """Random configuration of three to five columns, end-only beat on one side."""
    rng = random.Random(f"{seed}:model_a")
    config = random_config(rng, rng.randint(3, 5))
    domain_sizes = [rng.randint(2, 4) for _ in range(config.count - 2)] + [24, 24]
    end_side = rng.choice([model.LEFT, model.RIGHT])
    return build_case("model_a", seed, rng, config, domain_sizes, 800, (3, 40), end_side)


def case_b(seed: int) -> Case:
    """Six columns filling the 40-byte key area, and a right group over 512 rows."""
    rng = random.Random(f"{seed}:model_b")
    types = [model.STRING, model.FLOAT, model.DATE, model.SIGNED, model.FLOAT, model.STRING]
    widths = [16, 8, 4, 2, 4, 6]
    descending = [False, True, False, True, True, False]
    nulls_last = [True, False, False, True, True, False]
    config = build_config(rng, types, widths, descending, nulls_last)
    domain_sizes = [3, 5, 3, 4, 6, 5]
    return build_case("model_b", seed, rng, config, domain_sizes, 900, (2, 520), None)

# ============================================================================
# Case files
# ============================================================================


def write_words(path: Path, seed: int, words: list[int], digits: int) -> None:
    lines = [f"// generated by model/gen_cases.py --seed {seed}; do not edit"]
    lines += [f"{word:0{digits}x}" for word in words]
    path.write_text("\n".join(lines) + "\n")


def write_case(case: Case, out: Path) -> None:
    ring = [address << 16 | data for address, data in model.ring_writes(case.config)]
    write_words(out / f"{case.name}_ring.mem", case.seed, ring + [RING_SENTINEL], RING_WORD_DIGITS)

    for side, beats in ((model.LEFT, case.left), (model.RIGHT, case.right)):
        words = [beat.tdata | int(beat.last) << model.BEAT_BITS for beat in beats]
        write_words(out / f"{case.name}_{side}.mem", case.seed, words + [BEAT_SENTINEL], BEAT_WORD_DIGITS)

    pairs = [beat.tdata | int(beat.end) << 64 for beat in case.result.beats]
    write_words(out / f"{case.name}_pairs.mem", case.seed, pairs + [PAIR_SENTINEL], PAIR_WORD_DIGITS)


def generate(seed: int, out: Path) -> list[Case]:
    out.mkdir(parents=True, exist_ok=True)
    cases = [case_a(seed), case_b(seed)]
    for case in cases:
        write_case(case, out)
    return cases


def main(argv: list[str] | None = None) -> int:
    parser = argparse.ArgumentParser(description="Write seeded random join cases for the testbench.")
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args(argv)

    for case in generate(arguments.seed, arguments.out):
        result = case.result
        print(f"{case.name}: columns {case.config.count}, rows {result.rows_left} left and {result.rows_right} right, "
              f"pairs {len(result.pairs)}, ties {result.ties}, dropped rows {result.dropped_rows}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
