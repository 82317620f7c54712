# Ranking arithmetic

from functools import lru_cache
from math import comb, factorial

BLOCK_LENGTH = 20
AMPLITUDE_VALUES = 4
BANK_COUNT = 4
BANK_WORDS = 256
COUNT_BITS = 32
RANK_BITS = 34
INDEX_BITS = 40
LENGTH_LIMIT = 40
TYPE_COUNT = comb(BLOCK_LENGTH + AMPLITUDE_VALUES - 1, AMPLITUDE_VALUES - 1)


@lru_cache(maxsize=None)
def multinomial(parts):
    if any(part < 0 for part in parts):
        return 0
    result = factorial(sum(parts))
    for part in parts:
        result //= factorial(part)
    return result


def composition(amplitudes):
    counts = [0] * AMPLITUDE_VALUES
    for amplitude in amplitudes:
        counts[amplitude] += 1
    return tuple(counts)


def remove_one(parts, position):
    reduced = list(parts)
    reduced[position] -= 1
    return tuple(reduced)


def compositions(length=BLOCK_LENGTH):
    result = []
    for n0 in range(length + 1):
        for n1 in range(length - n0 + 1):
            for n2 in range(length - n0 - n1 + 1):
                result.append((n0, n1, n2, length - n0 - n1 - n2))
    return result


# Lexicographic rank, amplitude 0 smallest, first amplitude most significant
def rank(amplitudes):
    remaining = composition(amplitudes)
    total = 0
    for amplitude in amplitudes:
        for smaller in range(amplitude):
            total += multinomial(remove_one(remaining, smaller))
        remaining = remove_one(remaining, amplitude)
    return total


def unrank(parts, value):
    remaining = tuple(parts)
    amplitudes = []
    for _ in range(sum(parts)):
        for amplitude in range(AMPLITUDE_VALUES):
            if remaining[amplitude] == 0:
                continue
            count = multinomial(remove_one(remaining, amplitude))
            if value < count:
                break
            value -= count
        amplitudes.append(amplitude)
        remaining = remove_one(remaining, amplitude)
    return amplitudes


def type_index(parts):
    n0, n1, n2, _ = parts
    value = sum(comb(22 - k, 2) for k in range(n0))
    value += sum(21 - n0 - l for l in range(n1))
    return value + n2


# Partitions into at most four and three parts
def p4(m):
    return sum(1 for s3 in range(m // 4 + 1)
               for s2 in range(s3, (m - s3) // 3 + 1)
               for s1 in range(s2, (m - s3 - s2) // 2 + 1))


def p3(n):
    return round((n + 3) ** 2 / 12)


def bank_of(m):
    return m % BANK_COUNT


def base(m):
    return sum(p4(lower) for lower in range(m % BANK_COUNT, m, BANK_COUNT))


def offset_a(m, k):
    return sum(p3(m - 4 * j) for j in range(k))


def offset_b(n, k):
    return sum((n - 3 * j) // 2 + 1 for j in range(k))


def sort_descending(parts):
    return tuple(sorted(parts, reverse=True))


def entry_of(sorted_parts):
    s0, s1, s2, s3 = sorted_parts
    m = s0 + s1 + s2 + s3
    return base(m) + offset_a(m, s3) + offset_b(m - 4 * s3, s2 - s3) + (s1 - s2)


def sorted_multisets(m):
    result = []
    for s3 in range(m // 4 + 1):
        for s2 in range(s3, (m - s3) // 3 + 1):
            for s1 in range(s2, (m - s3 - s2) // 2 + 1):
                result.append((m - s1 - s2 - s3, s1, s2, s3))
    return result


def bank_sizes():
    sizes = [0] * BANK_COUNT
    for m in range(BLOCK_LENGTH + 1):
        sizes[bank_of(m)] += p4(m)
    return sizes


def count_word(sorted_parts):
    return tuple(multinomial(remove_one(sorted_parts, j)) if sorted_parts[j] else 0
                 for j in range(AMPLITUDE_VALUES))


# Count banks: four images of 256 words, each word four counts
def count_banks():
    banks = [[(0, 0, 0, 0)] * BANK_WORDS for _ in range(BANK_COUNT)]
    for m in range(BLOCK_LENGTH + 1):
        for multiset in sorted_multisets(m):
            banks[bank_of(m)][entry_of(multiset)] = count_word(multiset)
    return banks


# Sorted position of each amplitude value, ties to the lower value
def sorted_positions(parts):
    order = sorted(range(AMPLITUDE_VALUES), key=lambda value: (-parts[value], value))
    positions = [0] * AMPLITUDE_VALUES
    for position, value in enumerate(order):
        positions[value] = position
    return positions


# Engine view of the rank, from whatever the banks hold
def bank_rank(amplitudes, banks):
    remaining = composition(amplitudes)
    total = 0
    for amplitude in amplitudes:
        m = sum(remaining)
        word = banks[bank_of(m)][entry_of(sort_descending(remaining))]
        positions = sorted_positions(remaining)
        for value in range(amplitude):
            total += word[positions[value]]
        remaining = remove_one(remaining, amplitude)
    return total
