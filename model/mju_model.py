# ============================================================================
# mju_model.py : Nueces-MJU reference model of normalizer and join
# ============================================================================

from __future__ import annotations

import struct
from dataclasses import dataclass

# ============================================================================
# Sizes and field positions
# ============================================================================

COLUMNS       = 6
KEY_AREA      = 40
KEY_BYTES     = 48
PREFIX_BYTES  = 16
GROUP_ENTRIES = 512

BEAT_KEY_LSB  = 32
BEAT_NULL_LSB = 352
BEAT_END_BIT  = 358
BEAT_BITS     = 359

LEFT  = "left"
RIGHT = "right"

# Column types
UNSIGNED = 0
SIGNED   = 1
FLOAT    = 2
DATE     = 3
STRING   = 4

# Staging entry flags
SAME_KEY    = 1 << 0
HAS_NULL    = 1 << 1
ORDER_ERROR = 1 << 2
LAST        = 1 << 3
END         = 1 << 4

# Null markers
MARKER_NULL_FIRST = 0x00
MARKER_PRESENT    = 0x01
MARKER_NULL_LAST  = 0x02

# ============================================================================
# Configuration
# ============================================================================


@dataclass(frozen=True)
class Column:
    type: int
    width: int
    descending: bool = False
    nulls_last: bool = False
    left_offset: int = 0
    right_offset: int = 0

    def offset(self, side: str) -> int:
        return self.left_offset if side == LEFT else self.right_offset


@dataclass(frozen=True)
class Config:
    columns: tuple[Column, ...]
    enable: bool = True

    @property
    def count(self) -> int:
        return len(self.columns)


def legal_widths(column_type: int) -> range | tuple[int, ...]:
    if column_type in (UNSIGNED, SIGNED):
        return range(1, 9)
    if column_type == FLOAT:
        return (4, 8)
    if column_type == DATE:
        return (4,)
    if column_type == STRING:
        return range(1, 17)
    return ()


def check_config(config: Config) -> None:
    """Raise ValueError for a configuration whose result the hardware leaves undefined."""
    if not 1 <= config.count <= COLUMNS:
        raise ValueError(f"column count {config.count} outside 1..{COLUMNS}")

    for index, column in enumerate(config.columns):
        if column.width not in legal_widths(column.type):
            raise ValueError(f"column {index}: type {column.type} with width {column.width}")
        for side in (LEFT, RIGHT):
            offset = column.offset(side)
            if offset < 0 or offset + column.width > KEY_AREA:
                raise ValueError(f"column {index}: {side} bytes {offset}..{offset + column.width - 1} outside the key area")

    if sum(column.width for column in config.columns) > KEY_AREA:
        raise ValueError("configured widths exceed the key area")


def column_positions(config: Config) -> list[int]:
    """Key byte at which each column's marker is placed."""
    positions = []
    position = 0
    for column in config.columns:
        positions.append(position)
        position += 1 + column.width
    return positions

# ============================================================================
# Input beats
# ============================================================================


@dataclass(frozen=True)
class Beat:
    tdata: int
    last: bool = False

    @property
    def row_id(self) -> int:
        return self.tdata & 0xFFFF_FFFF

    @property
    def is_end(self) -> bool:
        return bool(self.tdata >> BEAT_END_BIT & 1)

    @property
    def null_flags(self) -> int:
        return self.tdata >> BEAT_NULL_LSB & 0x3F

    def key_area(self) -> bytes:
        area = self.tdata >> BEAT_KEY_LSB & ((1 << 8 * KEY_AREA) - 1)
        return area.to_bytes(KEY_AREA, "little")


def raw_bytes(column: Column, value) -> bytes:
    """Key-area bytes of one column value as the row source stores them (little-endian numbers)."""
    width = column.width

    # Raw patterns, such as a NaN with a payload
    if isinstance(value, (bytes, bytearray)):
        if column.type == STRING and len(value) <= width:
            return bytes(value).ljust(width, b"\x00")
        if len(value) != width:
            raise ValueError(f"{len(value)} raw bytes for a column of width {width}")
        return bytes(value)

    if column.type == UNSIGNED:
        return value.to_bytes(width, "little")
    if column.type in (SIGNED, DATE):
        return value.to_bytes(width, "little", signed=True)
    if column.type == FLOAT:
        return struct.pack("<f" if width == 4 else "<d", value)
    if column.type == STRING:
        data = value.encode("ascii")
        if len(data) > width:
            raise ValueError(f"string {value!r} longer than {width} bytes")
        return data.ljust(width, b"\x00")
    raise ValueError(f"unknown column type {column.type}")


def row_beat(config: Config, side: str, row_id: int, values, last: bool = False,
             background: bytes = bytes(KEY_AREA)) -> Beat:
    """Row beat with one value per configured column, None for a null.

    Key-area bytes that no present column covers keep the background, so a
    testbench can fill them with noise that the normalizer must ignore.
    """
    if len(values) != config.count:
        raise ValueError(f"{len(values)} values for {config.count} columns")

    area = bytearray(background)
    nulls = 0
    for index, (column, value) in enumerate(zip(config.columns, values)):
        if value is None:
            nulls |= 1 << index
            continue
        offset = column.offset(side)
        area[offset:offset + column.width] = raw_bytes(column, value)

    tdata = row_id & 0xFFFF_FFFF
    tdata |= int.from_bytes(area, "little") << BEAT_KEY_LSB
    tdata |= nulls << BEAT_NULL_LSB
    return Beat(tdata, last)


def end_beat() -> Beat:
    return Beat(1 << BEAT_END_BIT, True)


def relation(config: Config, side: str, rows, end_only: bool = False) -> list[Beat]:
    """Beats of one relation from (row ID, values) pairs, tlast on the final beat.

    With end_only the rows are followed by an end-only beat that carries tlast,
    which is also the only way to send a relation without rows.
    """
    beats = [row_beat(config, side, row_id, values) for row_id, values in rows]
    if end_only or not beats:
        beats.append(end_beat())
    else:
        beats[-1] = Beat(beats[-1].tdata, True)
    return beats


def check_relation(beats: list[Beat]) -> None:
    """Raise ValueError unless the beats form exactly one relation."""
    if not beats or not beats[-1].last:
        raise ValueError("a relation ends with a tlast beat")
    for beat in beats[:-1]:
        if beat.last:
            raise ValueError("tlast before the final beat")
        if beat.is_end:
            raise ValueError("end-only beat without tlast")

# ============================================================================
# Key encoding
# ============================================================================


def canonical_float(bits: int, width: int) -> int:
    size = 8 * width
    sign = 1 << (size - 1)
    mantissa_bits = 23 if width == 4 else 52
    exponent = (sign - 1) ^ ((1 << mantissa_bits) - 1)
    quiet_nan = exponent | 1 << (mantissa_bits - 1)

    if bits == sign:
        return 0
    if bits & exponent == exponent and bits & ((1 << mantissa_bits) - 1):
        return quiet_nan
    return bits


def encode_value(column: Column, raw: bytes) -> bytes:
    """Data bytes of a present value, most significant first."""
    width = column.width

    if column.type == STRING:
        data = bytes(raw)
    else:
        value = int.from_bytes(raw, "little")
        sign = 1 << (8 * width - 1)
        if column.type in (SIGNED, DATE):
            value ^= sign
        elif column.type == FLOAT:
            value = canonical_float(value, width)
            if value & sign:
                value ^= (1 << 8 * width) - 1
            else:
                value ^= sign
        data = value.to_bytes(width, "big")

    if column.descending:
        data = bytes(byte ^ 0xFF for byte in data)
    return data


def encode_column(column: Column, raw: bytes, null: bool) -> bytes:
    """Marker byte and data bytes of one column."""
    if null:
        marker = MARKER_NULL_LAST if column.nulls_last else MARKER_NULL_FIRST
        return bytes([marker]) + bytes(column.width)
    return bytes([MARKER_PRESENT]) + encode_value(column, raw)


def row_key(config: Config, side: str, beat: Beat) -> bytes:
    """48-byte normalized key of a row beat."""
    area = beat.key_area()
    key = bytearray()
    for index, column in enumerate(config.columns):
        offset = column.offset(side)
        raw = area[offset:offset + column.width]
        key += encode_column(column, raw, bool(beat.null_flags >> index & 1))
    return bytes(key.ljust(KEY_BYTES, b"\x00"))


def row_has_null(config: Config, beat: Beat) -> bool:
    return bool(beat.null_flags & ((1 << config.count) - 1))

# ============================================================================
# Normalizer and staging entries
# ============================================================================


@dataclass(frozen=True)
class Entry:
    row_id: int
    key: bytes
    flags: int

    @property
    def prefix(self) -> int:
        return int.from_bytes(self.key[:PREFIX_BYTES], "big")

    @property
    def tail(self) -> int:
        return int.from_bytes(self.key[PREFIX_BYTES:], "big")

    @property
    def is_end(self) -> bool:
        return bool(self.flags & END)

    @property
    def is_last(self) -> bool:
        return bool(self.flags & LAST)

    def staging_words(self) -> tuple[int, ...]:
        """The seven 64-bit macro words, word 0 first."""
        mask = (1 << 64) - 1
        return (
            self.prefix >> 64,
            self.prefix & mask,
            self.flags << 32 | self.row_id,
            self.tail >> 192,
            self.tail >> 128 & mask,
            self.tail >> 64 & mask,
            self.tail & mask,
        )


def normalize(config: Config, side: str, beats: list[Beat]) -> list[Entry]:
    """Staging entries of a stream of beats, which may hold several relations."""
    entries = []
    previous = None

    for beat in beats:
        # End-only beats carry no row, so key and ID are left at zero
        if beat.is_end:
            entries.append(Entry(0, bytes(KEY_BYTES), END | LAST))
            previous = None
            continue

        key = row_key(config, side, beat)
        flags = 0
        if previous is not None and key == previous:
            flags |= SAME_KEY
        if previous is not None and key < previous:
            flags |= ORDER_ERROR
        if row_has_null(config, beat):
            flags |= HAS_NULL
        if beat.last:
            flags |= LAST
        entries.append(Entry(beat.row_id, key, flags))

        # Compare restarts with each relation
        previous = None if beat.last else key

    return entries

# ============================================================================
# Merge
# ============================================================================


class _Cursor:
    """Read position in one side's entries of one join."""

    def __init__(self, entries: list[Entry]):
        self.entries = entries
        self.index = 0
        self.done = False

    @property
    def head(self) -> Entry:
        return self.entries[self.index]

    def advance(self) -> Entry:
        entry = self.head
        self.index += 1
        if entry.is_last:
            self.done = True
        return entry

    def continues_group(self) -> bool:
        return not self.done and bool(self.head.flags & SAME_KEY)


@dataclass(frozen=True)
class MergeResult:
    pairs: list[tuple[int, int]]
    ties: int
    dropped_rows: int


def merge(left_entries: list[Entry], right_entries: list[Entry]) -> MergeResult:
    """Pairs of one join in the cursor's order, from each side's entries."""
    left = _Cursor(left_entries)
    right = _Cursor(right_entries)
    pairs = []
    ties = 0
    dropped_rows = 0

    while not (left.done and right.done):

        # Drain the side still open
        if left.done:
            right.advance()
            continue
        if right.done:
            left.advance()
            continue

        # End-only entries
        if left.head.is_end:
            left.advance()
            continue
        if right.head.is_end:
            right.advance()
            continue

        # Prefix compare
        if left.head.prefix < right.head.prefix:
            left.advance()
            continue
        if left.head.prefix > right.head.prefix:
            right.advance()
            continue

        # Tie on prefix, full compare
        ties += 1
        if left.head.tail < right.head.tail:
            left.advance()
            continue
        if left.head.tail > right.head.tail:
            right.advance()
            continue

        # Equal keys carry equal markers, so both rows are null or neither is
        if left.head.flags & HAS_NULL:
            left.advance()
            continue

        # Group fill
        group = [right.advance().row_id]
        while right.continues_group():
            row_id = right.advance().row_id
            if len(group) < GROUP_ENTRIES:
                group.append(row_id)
            else:
                dropped_rows += 1

        # One job per left row of the group
        while True:
            left_id = left.advance().row_id
            pairs.extend((left_id, right_id) for right_id in group)
            if not left.continues_group():
                break

    return MergeResult(pairs, ties, dropped_rows)

# ============================================================================
# Join and pair port
# ============================================================================


@dataclass(frozen=True)
class PairBeat:
    left_id: int = 0
    right_id: int = 0
    end: bool = False

    @property
    def tdata(self) -> int:
        return 0 if self.end else self.right_id << 32 | self.left_id

    @property
    def tkeep(self) -> int:
        return 0x00 if self.end else 0xFF

    @property
    def tlast(self) -> bool:
        return self.end


@dataclass(frozen=True)
class JoinResult:
    beats: list[PairBeat]
    rows_left: int
    rows_right: int
    ties: int
    dropped_rows: int
    order_errors: int

    @property
    def pairs(self) -> list[tuple[int, int]]:
        return [(beat.left_id, beat.right_id) for beat in self.beats if not beat.end]


def join(config: Config, left_beats: list[Beat], right_beats: list[Beat]) -> JoinResult:
    """Pair-port beats of one join: its pairs, then one end beat."""
    check_config(config)
    check_relation(left_beats)
    check_relation(right_beats)

    left = normalize(config, LEFT, left_beats)
    right = normalize(config, RIGHT, right_beats)
    merged = merge(left, right)

    beats = [PairBeat(left_id, right_id) for left_id, right_id in merged.pairs]
    beats.append(PairBeat(end=True))

    return JoinResult(
        beats=beats,
        rows_left=sum(not entry.is_end for entry in left),
        rows_right=sum(not entry.is_end for entry in right),
        ties=merged.ties,
        dropped_rows=merged.dropped_rows,
        order_errors=sum(bool(entry.flags & ORDER_ERROR) for entry in left + right),
    )


def join_sequence(joins) -> list[JoinResult]:
    """Results of back-to-back joins, each given as (config, left beats, right beats)."""
    return [join(config, left, right) for config, left, right in joins]


def pair_port(results: list[JoinResult]) -> list[PairBeat]:
    return [beat for result in results for beat in result.beats]

# ============================================================================
# Register ring
# ============================================================================

CONTROL      = 0x000
COLUMN_COUNT = 0x001
COMMIT       = 0x002
STATUS       = 0x003
SNAPSHOT     = 0x004
COLUMN_BASE  = 0x010
OFFSET_BASE  = 0x011
COUNTER_BASE = 0x020
LONGEST_TIE  = 0x02E

COUNTER_NAMES = (
    "rows_left",
    "rows_right",
    "pairs",
    "ties",
    "dropped_rows",
    "order_errors",
    "stall_cycles",
)


def column_address(index: int) -> int:
    return COLUMN_BASE + 2 * index


def offset_address(index: int) -> int:
    return OFFSET_BASE + 2 * index


def counter_address(index: int) -> tuple[int, int]:
    """Addresses of counter k's low and high halves."""
    return COUNTER_BASE + 2 * index, COUNTER_BASE + 2 * index + 1


def column_register(column: Column) -> int:
    return (column.type
            | (column.width - 1) << 4
            | int(column.descending) << 8
            | int(column.nulls_last) << 9)


def offset_register(column: Column) -> int:
    return column.left_offset | column.right_offset << 8


def ring_writes(config: Config) -> list[tuple[int, int]]:
    """Register writes, as (address, data), that load a configuration and commit it.

    Unused columns are written with zero so that a sequence of joins never
    depends on what an earlier one left in the registers.
    """
    writes = [(COLUMN_COUNT, config.count)]
    for index in range(COLUMNS):
        if index < config.count:
            column = config.columns[index]
            writes.append((column_address(index), column_register(column)))
            writes.append((offset_address(index), offset_register(column)))
        else:
            writes.append((column_address(index), 0))
            writes.append((offset_address(index), 0))
    writes.append((CONTROL, int(config.enable)))
    writes.append((COMMIT, 1))
    return writes


def config_from_registers(registers: dict[int, int]) -> Config:
    """Configuration held by a register file, given as address to value."""
    count = registers.get(COLUMN_COUNT, 1) & 0x7
    columns = []
    for index in range(count):
        column_value = registers.get(column_address(index), 0)
        offset_value = registers.get(offset_address(index), 0)
        columns.append(Column(
            type=column_value & 0x7,
            width=(column_value >> 4 & 0xF) + 1,
            descending=bool(column_value >> 8 & 1),
            nulls_last=bool(column_value >> 9 & 1),
            left_offset=offset_value & 0x3F,
            right_offset=offset_value >> 8 & 0x3F,
        ))
    return Config(tuple(columns), enable=bool(registers.get(CONTROL, 0) & 1))


def config_vector(config: Config) -> int:
    """The 130-bit configuration set that the normalizers load."""
    vector = int(config.enable) | config.count << 1
    for index, column in enumerate(config.columns):
        fields = (column.type
                  | (column.width - 1) << 3
                  | int(column.descending) << 7
                  | int(column.nulls_last) << 8
                  | column.left_offset << 9
                  | column.right_offset << 15)
        vector |= fields << (4 + 21 * index)
    return vector


def ring_command(write: bool, unit: int, address: int, answered: bool = False) -> int:
    """16-bit command word of a ring frame."""
    return int(write) << 15 | int(answered) << 14 | (unit & 0x7) << 11 | (address & 0x7FF)
