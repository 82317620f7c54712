# Table sets and register images

import math
import random
from dataclasses import dataclass, field

from . import arithmetic as arith

MAP_ROWS = 64
MAP_BYTES_PER_ROW = 32
CLASS_COUNT = 256
BANK_BASE = 0x1000
MAP_BASE = 0x2000
CLASS_BASE = 0x2400

# Shaping target: Maxwell-Boltzmann over the levels 1, 3, 5, 7
SHAPING_LEVELS = (1, 3, 5, 7)
SHAPING_LAMBDA = 0.025
OUTSIDE_CLASS = 0


@dataclass
class TableSet:
    name: str
    banks: list
    class_map: list
    class_table: list
    notes: dict = field(default_factory=dict)

    def class_of(self, type_value):
        return self.class_map[type_value // MAP_BYTES_PER_ROW][type_value % MAP_BYTES_PER_ROW]

    def class_entry(self, type_value):
        return self.class_table[self.class_of(type_value)]


def empty_class_map():
    return [[OUTSIDE_CLASS] * MAP_BYTES_PER_ROW for _ in range(MAP_ROWS)]


def set_class(class_map, type_value, class_number):
    class_map[type_value // MAP_BYTES_PER_ROW][type_value % MAP_BYTES_PER_ROW] = class_number


def shaping_distribution():
    weights = [math.exp(-SHAPING_LAMBDA * level * level) for level in SHAPING_LEVELS]
    total = sum(weights)
    return [weight / total for weight in weights]


def composition_probability(parts, distribution):
    sequence = math.prod(distribution[value] ** parts[value] for value in range(arith.AMPLITUDE_VALUES))
    return arith.multinomial(parts) * sequence


# Realistic code
def realistic_code():
    distribution = shaping_distribution()
    ranked = sorted(arith.compositions(),
                    key=lambda parts: (-composition_probability(parts, distribution), parts))

    # Take the most probable compositions, one class each
    members = ranked[:CLASS_COUNT - 1]
    while True:
        covered = sum(composition_probability(parts, distribution) for parts in members)
        rank_bits = {}
        tag_bits = {}
        for parts in members:
            share = composition_probability(parts, distribution) / covered
            rank_bits[parts] = arith.multinomial(parts).bit_length() - 1
            shannon = math.ceil(-math.log2(share))
            tag_bits[parts] = min(shannon, arith.LENGTH_LIMIT - rank_bits[parts])
        kraft = sum(2.0 ** -tag_bits[parts] for parts in members)
        if kraft <= 1.0:
            break
        members = members[:-1]

    # Shorten the tags of the most probable compositions while the code stays prefix-free
    for parts in members:
        while tag_bits[parts] > 0 and kraft + 2.0 ** -tag_bits[parts] <= 1.0:
            kraft += 2.0 ** -tag_bits[parts]
            tag_bits[parts] -= 1

    # Assign canonical tags, shortest first
    order = sorted(members, key=lambda parts: (tag_bits[parts], members.index(parts)))
    class_map = empty_class_map()
    class_table = [(0, 0)] * CLASS_COUNT
    class_table[OUTSIDE_CLASS] = (0, arith.LENGTH_LIMIT)
    code = 0
    previous_bits = tag_bits[order[0]]
    for class_number, parts in enumerate(order, start=1):
        bits = tag_bits[parts]
        code <<= bits - previous_bits
        previous_bits = bits
        offset = code << rank_bits[parts]
        class_table[class_number] = (offset, bits + rank_bits[parts])
        set_class(class_map, arith.type_index(parts), class_number)
        code += 1

    lengths = [class_table[number][1] for number in range(1, len(order) + 1)]
    emitted = sum(2.0 ** -tag_bits[parts] * (tag_bits[parts] + rank_bits[parts]) for parts in order)
    notes = {
        "code classes": len(order),
        "shortest index": min(lengths),
        "longest index": max(lengths),
        "target coverage": round(covered, 4),
        "kraft sum": kraft,
        "mean index bits of coded blocks": round(emitted / kraft, 3),
        "target entropy bits per block": round(-arith.BLOCK_LENGTH * sum(p * math.log2(p) for p in distribution), 3),
    }
    table_set = TableSet("realistic", arith.count_banks(), class_map, class_table, notes)
    table_set.code = {parts: (tag_bits[parts], rank_bits[parts]) for parts in order}
    return table_set


# Short-length code: every class two bits long
def short_code(seed=2):
    generator = random.Random(seed)
    class_map = empty_class_map()
    for type_value in range(arith.TYPE_COUNT):
        set_class(class_map, type_value, type_value % CLASS_COUNT)
    class_table = [(generator.getrandbits(arith.INDEX_BITS), 2) for _ in range(CLASS_COUNT)]
    return TableSet("short", arith.count_banks(), class_map, class_table, {"index length": 2})


# Long-length code: the realistic code with raw lengths above the limit
LONG_RAW_LENGTHS = {0: 63, 1: 63, 2: 63, 3: 63, 4: 63, 5: 41, 6: 41, 7: 41, 8: 41}


def long_code():
    realistic = realistic_code()
    class_table = list(realistic.class_table)
    for class_number, raw_length in LONG_RAW_LENGTHS.items():
        class_table[class_number] = (class_table[class_number][0], raw_length)
    notes = {"raw lengths changed": LONG_RAW_LENGTHS}
    return TableSet("long", realistic.banks, realistic.class_map, class_table, notes)


# Random tables
RANDOM_COUNT_BITS = 28


def random_banks(generator):
    banks = [[None] * arith.BANK_WORDS for _ in range(arith.BANK_COUNT)]
    for m in range(arith.BLOCK_LENGTH + 1):
        for multiset in arith.sorted_multisets(m):
            # Keep equal parts equal and empty parts zero, so the engine's tie rule cannot matter
            values = {part: generator.getrandbits(RANDOM_COUNT_BITS) for part in set(multiset)}
            word = tuple(values[part] if part else 0 for part in multiset)
            banks[arith.bank_of(m)][arith.entry_of(multiset)] = word
    for bank in banks:
        for entry, word in enumerate(bank):
            if word is None:
                bank[entry] = tuple(generator.getrandbits(arith.COUNT_BITS) for _ in range(arith.AMPLITUDE_VALUES))
    return banks


def random_tables(seed=1):
    generator = random.Random(seed)
    class_map = [[generator.getrandbits(8) for _ in range(MAP_BYTES_PER_ROW)] for _ in range(MAP_ROWS)]
    class_table = [(generator.getrandbits(arith.INDEX_BITS), generator.getrandbits(6)) for _ in range(CLASS_COUNT)]
    notes = {"seed": seed, "count bits": RANDOM_COUNT_BITS}
    return TableSet("random", random_banks(generator), class_map, class_table, notes)


# Register writes, every part of every word in increasing part order
def bank_writes(banks):
    writes = []
    for bank_number, bank in enumerate(banks):
        for entry, word in enumerate(bank):
            for j, count in enumerate(word):
                writes.append((BANK_BASE + bank_number * 1024 + entry * 4 + j, count))
    return writes


def class_map_writes(class_map):
    writes = []
    for row_number, row in enumerate(class_map):
        for part in range(8):
            data = 0
            for byte in range(4):
                data |= row[part * 4 + byte] << (8 * byte)
            writes.append((MAP_BASE + row_number * 8 + part, data))
    return writes


def class_table_writes(class_table):
    writes = []
    for class_number, (offset, raw_length) in enumerate(class_table):
        writes.append((CLASS_BASE + class_number * 2, offset & 0xFFFFFFFF))
        writes.append((CLASS_BASE + class_number * 2 + 1, (raw_length << 8) | (offset >> 32)))
    return writes


def class_writes(table_set):
    return class_map_writes(table_set.class_map) + class_table_writes(table_set.class_table)


def full_writes(table_set):
    return bank_writes(table_set.banks) + class_writes(table_set)


# Rebuild table contents from a list of writes, staging parts as the partition does
def apply_writes(writes, banks, class_map, class_table):
    staging = {}
    for address, data in writes:
        if BANK_BASE <= address < BANK_BASE + 0x1000:
            offset = address - BANK_BASE
            bank_number, entry, j = offset >> 10, (offset >> 2) & 0xFF, offset & 3
            staging[("bank", j)] = data
            if j == 3:
                banks[bank_number][entry] = tuple(staging.get(("bank", part), 0) for part in range(4))
        elif MAP_BASE <= address < MAP_BASE + 0x200:
            offset = address - MAP_BASE
            row_number, part = offset >> 3, offset & 7
            staging[("map", part)] = data
            if part == 7:
                row = []
                for index in range(8):
                    value = staging.get(("map", index), 0)
                    row.extend((value >> (8 * byte)) & 0xFF for byte in range(4))
                class_map[row_number] = row
        elif CLASS_BASE <= address < CLASS_BASE + 0x200:
            offset = address - CLASS_BASE
            class_number, part = offset >> 1, offset & 1
            staging[("class", part)] = data
            if part == 1:
                low = staging.get(("class", 0), 0)
                class_table[class_number] = (((data & 0xFF) << 32) | low, (data >> 8) & 0x3F)
    return banks, class_map, class_table
