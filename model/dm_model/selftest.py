# Model self-test

import itertools
import random
import tempfile
from pathlib import Path

from . import arithmetic as arith
from . import cases
from . import stream
from . import tables


class CheckFailed(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise CheckFailed(message)


# Every sequence of a composition, in lexicographic order
def sequences_of(parts):
    if sum(parts) == 0:
        return [()]
    result = []
    for value in range(arith.AMPLITUDE_VALUES):
        if parts[value]:
            result.extend((value,) + tail for tail in sequences_of(arith.remove_one(parts, value)))
    return result


def check_partitions():
    expect([arith.p4(m) for m in range(21)] ==
           [1, 1, 2, 3, 5, 6, 9, 11, 15, 18, 23, 27, 34, 39, 47, 54, 64, 72, 84, 94, 108], "p4 differs")
    expect([arith.p3(n) for n in range(21)] ==
           [1, 1, 2, 3, 4, 5, 7, 8, 10, 12, 14, 16, 19, 21, 24, 27, 30, 33, 37, 40, 44], "p3 differs")
    for n in range(21):
        counted = sum(1 for s2 in range(n // 3 + 1) for s1 in range(s2, (n - s2) // 2 + 1))
        expect(counted == arith.p3(n), f"p3({n}) is not the count of partitions")


def check_bank_layout():
    sizes = arith.bank_sizes()
    expect(sizes == [227, 136, 165, 189], f"bank sizes {sizes}")
    expect(sum(sizes) == 717, "717 sorted multisets")
    used = [set() for _ in range(arith.BANK_COUNT)]
    for m in range(arith.BLOCK_LENGTH + 1):
        for multiset in arith.sorted_multisets(m):
            bank = arith.bank_of(m)
            entry = arith.entry_of(multiset)
            expect(entry not in used[bank], f"entry {entry} of bank {bank} used twice")
            used[bank].add(entry)
    for bank in range(arith.BANK_COUNT):
        expect(used[bank] == set(range(sizes[bank])), f"bank {bank} entries are not 0..{sizes[bank] - 1}")


def check_counts(banks):
    largest = 0
    for m in range(arith.BLOCK_LENGTH + 1):
        for multiset in arith.sorted_multisets(m):
            word = banks[arith.bank_of(m)][arith.entry_of(multiset)]
            expected = arith.count_word(multiset)
            expect(tuple(word) == expected,
                   f"bank {arith.bank_of(m)} entry {arith.entry_of(multiset)} holds {word}, expected {expected}")
            largest = max(largest, *word)
    expect(largest == 2_933_186_256, f"largest count {largest}")
    expect(largest < 1 << arith.COUNT_BITS, "a count exceeds 32 bits")


def check_ranks(banks):
    largest = max(arith.multinomial(parts) for parts in arith.compositions()) - 1
    expect(largest == 11_732_745_023, f"largest rank {largest}")
    expect(largest < 1 << arith.RANK_BITS, "the largest rank exceeds 34 bits")
    for parts in [(0, 0, 0, 20), (17, 1, 1, 1), (16, 2, 2, 0), (1, 0, 0, 19), (2, 16, 1, 1)]:
        ranks = [arith.rank(sequence) for sequence in sequences_of(parts)]
        expect(ranks == list(range(arith.multinomial(parts))), f"ranks of {parts} are not 0..M-1 in order")
        sample = sequences_of(parts)[:: max(1, len(ranks) // 50)]
        expect(all(arith.bank_rank(list(sequence), banks) == arith.rank(sequence) for sequence in sample),
               f"bank lookup rank differs for {parts}")
    generator = random.Random(3)
    for parts in arith.compositions():
        value = generator.randrange(arith.multinomial(parts))
        sequence = arith.unrank(parts, value)
        expect(arith.composition(sequence) == parts, f"unrank of {parts} has the wrong composition")
        expect(arith.rank(sequence) == value, f"rank of unrank differs for {parts}")
        expect(arith.bank_rank(sequence, banks) == value, f"bank lookup rank differs for {parts}")


def check_type_index():
    values = sorted(arith.type_index(parts) for parts in arith.compositions())
    expect(values == list(range(arith.TYPE_COUNT)), "type index is not a bijection onto 0..1770")


def check_realistic_code(table_set):
    code = table_set.code
    expect(len(code) <= tables.CLASS_COUNT - 1, "more classes than the class table holds")
    tags = []
    for parts, (tag_bits, rank_bits) in code.items():
        class_number = table_set.class_of(arith.type_index(parts))
        offset, raw_length = table_set.class_table[class_number]
        expect(class_number != tables.OUTSIDE_CLASS, f"{parts} maps to the outside class")
        expect(raw_length == tag_bits + rank_bits <= arith.LENGTH_LIMIT, f"class {class_number} length {raw_length}")
        expect(1 << rank_bits <= arith.multinomial(parts), f"class {class_number} uses more ranks than {parts} has")
        expect(offset % (1 << rank_bits) == 0, f"class {class_number} offset is not aligned")
        tags.append((tag_bits, offset >> rank_bits, class_number))
    classes = [class_number for _, _, class_number in tags]
    expect(len(set(classes)) == len(classes), "two code compositions share a class")

    # Tags read from the most significant bit must form a prefix-free code
    tags.sort()
    for (short_bits, short_tag, short_class), (long_bits, long_tag, long_class) in itertools.combinations(tags, 2):
        expect(long_tag >> (long_bits - short_bits) != short_tag,
               f"tag of class {short_class} is a prefix of the tag of class {long_class}")
    expect(sum(2.0 ** -bits for bits, _, _ in tags) <= 1.0, "Kraft sum above 1")


def check_images():
    sets = [tables.realistic_code(), tables.short_code(), tables.long_code(), tables.random_tables()]
    for table_set in sets:
        writes = tables.full_writes(table_set)
        expect(len(writes) == 5120, f"{table_set.name} load has {len(writes)} writes")
        expect(all(0 <= data < 1 << 32 and 0x1000 <= address < 0x2600 for address, data in writes),
               f"{table_set.name} write out of range")
        banks, class_map, class_table = tables.apply_writes(
            writes, [[None] * 256 for _ in range(4)], tables.empty_class_map(), [None] * 256)
        expect(banks == [[tuple(word) for word in bank] for bank in table_set.banks],
               f"{table_set.name} count banks do not survive their register image")
        expect(class_map == table_set.class_map, f"{table_set.name} class map does not survive its register image")
        expect(class_table == list(table_set.class_table),
               f"{table_set.name} class table does not survive its register image")
    long_lengths = [raw_length for _, raw_length in sets[2].class_table]
    expect(63 in long_lengths, "the long code has no raw length 63")
    expect(all(raw_length == 2 for _, raw_length in sets[1].class_table), "the short code has a length other than 2")


def check_stream():
    lanes = list(range(4)) * 8
    cycles = [stream.Cycle(1, 0, lanes), stream.Cycle(1, 1, lanes), stream.Cycle(1, 0, lanes), stream.Cycle(0, 1, lanes),
              stream.Cycle(1, 1, lanes), stream.Cycle(1, 0, lanes), stream.Cycle(1, 0, lanes), stream.Cycle(1, 0, lanes),
              stream.Cycle(1, 0, lanes), stream.Cycle(1, 0, lanes), stream.Cycle(0, 0, lanes)]
    blocks = stream.dispatch(stream.capture(cycles))
    expect([block.partition for block in blocks] == [0, 1, 2] + [3, 4, 5, 6, 7, 0, 1, 2, 3],
           "round-robin dispatch order differs")
    expect([block.marked for block in blocks].count(True) == 2 and blocks[2].marked and blocks[-1].marked,
           "marks differ")
    expect([block.first_cycle for block in blocks][3:] == [4, 4, 5, 5, 6, 7, 7, 8, 9], "block first cycles differ")
    expect(len(stream.bit_stream([stream.index_block(block, tables.short_code()) for block in blocks])) == 24,
           "stream length differs")

    # Clamp raw lengths above 40 and clear the bits above the length
    random_set = tables.random_tables()
    results = stream.run(cases.stimulus(), random_set)
    expect(all(result.length == min(result.raw_length, 40) and result.index >> result.length == 0
               for result in results), "a random-table index exceeds its length")
    expect(any(result.raw_length > 40 for result in results), "no random-table block has a raw length above 40")


def check_realignments():
    lanes = list(range(4)) * 8

    def cycles_of(pattern):
        kinds = {"-": (0, 0), "v": (1, 0), "s": (1, 1), "x": (0, 1)}
        return [stream.Cycle(*kinds[symbol], lanes) for symbol in pattern]

    # First alignment, then a cut at each of the phases 1 to 4
    for phase in range(1, stream.PHASES):
        pattern = "-vs" + "v" * (phase - 1) + "s" + "vvvv"
        expect(stream.realignments(cycles_of(pattern)) == [2 + phase], f"cut at phase {phase} is not a realignment")

    # A block start at phase 0, after a whole frame, and the first alignment
    expect(stream.realignments(cycles_of("vvsvvvvsvvvv")) == [], "a block start at phase 0 is a realignment")
    expect(stream.realignments(cycles_of("svvvv" "svvvv" "vvvvv" "svvvv")) == [], "a frame with and without block start differs")
    expect(stream.realignments(cycles_of("v-vs")) == [], "the first alignment is a realignment")

    # Idle cycles and a block start without valid leave the phase alone
    expect(stream.realignments(cycles_of("sv--vx-s")) == [7], "idle cycles move the phase")
    expect(stream.realignments(cycles_of("svvvv-x-s")) == [], "a block start without valid counts")
    expect(stream.realignments(cycles_of("ssss")) == [1, 2, 3], "consecutive block starts differ")

    # Dispatch stays as before, and each cut drops the incomplete block of its frame
    for phase in range(1, stream.PHASES):
        cycles = cycles_of("s" + "v" * (phase - 1) + "s" + "vvvv")
        blocks = stream.dispatch(stream.capture(cycles))
        realigned = []
        expect(stream.dispatch(stream.capture(cycles, realigned)) == blocks, "collecting realignments changes dispatch")
        expect(realigned == [phase], f"cut at phase {phase} collected as {realigned}")
        expect(len(blocks) == [1, 3, 4, 6][phase - 1] + 8, f"cut at phase {phase} dispatches {len(blocks)} blocks")


def read_hex(path):
    lines = []
    for line in Path(path).read_text().splitlines():
        text = line.split("//")[0].strip()
        if text:
            lines.append(text)
    return lines


def check_case_files(directory):
    directory = Path(directory)
    with tempfile.TemporaryDirectory() as scratch:
        cases.generate(scratch, report=lambda text: None)
        for generated in sorted(Path(scratch).iterdir()):
            committed = directory / generated.name
            expect(committed.exists(), f"{committed} is missing")
            expect(committed.read_text() == generated.read_text(), f"{committed} differs from its generator")


# Decode the full load and the vectors independently of the generator
def check_case_contents(directory):
    directory = Path(directory)
    writes = [(int(line[:4], 16), int(line[5:], 16)) for line in read_hex(directory / "load_realistic.hex")]
    banks, class_map, class_table = tables.apply_writes(
        writes, [[(0, 0, 0, 0)] * 256 for _ in range(4)], tables.empty_class_map(), [(0, 0)] * 256)
    check_counts(banks)
    decoded = tables.TableSet("decoded", banks, class_map, class_table)

    stimulus = []
    for line in read_hex(directory / "vectors_stimulus.hex"):
        control, word = int(line[0], 16), int(line[2:].replace("_", ""), 16)
        stimulus.append(stream.Cycle(control & 1, control >> 1, stream.lanes_of(word)))
    expected = read_hex(directory / "vectors_expected.hex")
    results = stream.run(stimulus, decoded)
    realigned = stream.realignments(stimulus)
    expect(realigned == [26], f"the stimulus realigns in cycles {realigned}, expected the restart in cycle 26 only")
    expect(len(results) == len(expected), f"{len(results)} blocks, {len(expected)} expected")
    for result, line in zip(results, expected):
        partition, mark, length, index = (int(field, 16) for field in line.split("_"))
        expect(arith.rank(result.block.amplitudes) == result.rank, f"block {result.block.sequence} rank differs")
        expect((partition, mark, length, index) ==
               (result.block.partition, int(result.block.marked), result.length, result.index),
               f"block {result.block.sequence} differs from vectors_expected.hex")


def run(cases_directory=None, report=print):
    checks = [
        ("partition counts p3 and p4", check_partitions),
        ("bank layout 227/136/165/189, unique dense entries", check_bank_layout),
        ("count bank contents and largest count", lambda: check_counts(arith.count_banks())),
        ("ranks, unrank and bank lookup", lambda: check_ranks(arith.count_banks())),
        ("type index bijection", check_type_index),
        ("realistic code classes and tags", lambda: check_realistic_code(tables.realistic_code())),
        ("register images of every table set", check_images),
        ("capture, dispatch and marks", check_stream),
        ("realignments: cut at phase 1 to 4, start at phase 0, first alignment", check_realignments),
    ]
    if cases_directory:
        checks.append((f"{cases_directory} matches its generator", lambda: check_case_files(cases_directory)))
        checks.append((f"{cases_directory} load and vectors", lambda: check_case_contents(cases_directory)))
    failures = 0
    for name, check in checks:
        try:
            check()
            report(f"check {name}: ok")
        except CheckFailed as failure:
            failures += 1
            report(f"check {name}: FAILED, {failure}")
    report("SELFTEST PASS" if failures == 0 else f"SELFTEST FAIL: {failures} check(s) failed")
    return failures == 0
