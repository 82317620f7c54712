# Reference model command line

import argparse
import collections
import sys

from . import arithmetic as arith
from . import cases
from . import selftest
from . import stream
from . import tables

TABLE_SETS = {
    "realistic": tables.realistic_code,
    "short": tables.short_code,
    "long": tables.long_code,
    "random": tables.random_tables,
}


def print_stats(arguments):
    sizes = arith.bank_sizes()
    banks = arith.count_banks()
    largest_count = max(max(word) for bank in banks for word in bank)
    largest_rank = max(arith.multinomial(parts) for parts in arith.compositions()) - 1
    print(f"compositions of {arith.BLOCK_LENGTH}: {len(arith.compositions())}")
    print(f"sorted multisets of remaining length 0..20: {sum(sizes)}")
    print("remaining length  bank  multisets  first entry")
    for m in range(arith.BLOCK_LENGTH + 1):
        print(f"{m:16d}  {arith.bank_of(m):4d}  {arith.p4(m):9d}  {arith.base(m):11d}")
    for bank, size in enumerate(sizes):
        print(f"bank {bank}: {size} entries of {arith.BANK_WORDS}")
    print(f"largest count: {largest_count:,} ({largest_count.bit_length()} bits)")
    print(f"largest rank: {largest_rank:,} ({largest_rank.bit_length()} bits)")
    rows = (arith.TYPE_COUNT + tables.MAP_BYTES_PER_ROW - 1) // tables.MAP_BYTES_PER_ROW
    print(f"class map rows in use: {rows} of {tables.MAP_ROWS}")

    realistic = tables.realistic_code()
    print(f"register writes per full load: {len(tables.full_writes(realistic))}")
    print("realistic code:")
    for name, value in realistic.notes.items():
        print(f"  {name}: {value}")
    lengths = collections.Counter(realistic.class_table[number][1] for number in range(1, len(realistic.code) + 1))
    print("  index length  classes")
    for length in sorted(lengths):
        print(f"  {length:12d}  {lengths[length]:7d}")


def write_cases(arguments):
    print(f"writing generated inputs to {arguments.out}")
    cases.generate(arguments.out)


def run_selftest(arguments):
    return 0 if selftest.run(arguments.cases) else 1


def list_realignments(arguments):
    cycles = []
    for line in selftest.read_hex(arguments.stimulus):
        control, word = int(line[0], 16), int(line[2:].replace("_", ""), 16)
        cycles.append(stream.Cycle(control & 1, control >> 1, stream.lanes_of(word)))
    realigned = stream.realignments(cycles)
    print(f"{len(cycles)} input cycles, realignments: {len(realigned)}")
    for number in realigned:
        print(f"realignment in input cycle {number}")
    print("ERROR[3] must be set" if realigned else "ERROR[3] must stay clear")
    return 0


def index_block(arguments):
    table_set = TABLE_SETS[arguments.tables]()
    amplitudes = [int(digit) for digit in arguments.amplitudes]
    if len(amplitudes) != arith.BLOCK_LENGTH or max(amplitudes) > 3:
        print("a block is 20 amplitudes, each 0..3, first amplitude first")
        return 1
    result = stream.index_block(stream.Block(0, 0, amplitudes, 0, 0), table_set)
    print(f"composition {result.parts} type {result.type_value} class {result.class_number}")
    print(f"rank {result.rank} offset 0x{result.offset:010X} raw length {result.raw_length} length {result.length}")
    print(f"index 0x{result.index:010X}")
    return 0


def main():
    parser = argparse.ArgumentParser(prog="dm_model")
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("stats", help="print the table statistics").set_defaults(action=print_stats)
    generate = commands.add_parser("cases", help="write the generated test inputs")
    generate.add_argument("--out", default="tests/cases")
    generate.set_defaults(action=write_cases)
    check = commands.add_parser("selftest", help="check the model and, with --cases, the generated inputs")
    check.add_argument("--cases", default=None)
    check.set_defaults(action=run_selftest)
    realign = commands.add_parser("realign", help="input cycles of a stimulus file that realign the frame")
    realign.add_argument("stimulus", nargs="?", default="tests/cases/vectors_stimulus.hex")
    realign.set_defaults(action=list_realignments)
    single = commands.add_parser("index", help="index of one block")
    single.add_argument("--tables", choices=sorted(TABLE_SETS), default="realistic")
    single.add_argument("amplitudes", help="20 digits 0..3, first amplitude first")
    single.set_defaults(action=index_block)
    arguments = parser.parse_args()
    return arguments.action(arguments) or 0


if __name__ == "__main__":
    sys.exit(main())
