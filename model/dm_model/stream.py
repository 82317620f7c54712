# Input capture, dispatch and output stream

from dataclasses import dataclass

from . import arithmetic as arith

LANES = 32
PHASES = 5
BLOCKS_PER_FRAME = 8
PARTITIONS = 8


@dataclass
class Cycle:
    valid: int
    block_start: int
    amplitudes: list


@dataclass
class Block:
    sequence: int
    partition: int
    amplitudes: list
    first_cycle: int
    last_cycle: int
    marked: bool = False


@dataclass
class Result:
    block: Block
    parts: tuple
    type_value: int
    class_number: int
    rank: int
    offset: int
    raw_length: int
    length: int
    index: int


def lanes_of(word):
    return [(word >> (2 * lane)) & 3 for lane in range(LANES)]


def word_of(amplitudes):
    word = 0
    for lane, amplitude in enumerate(amplitudes):
        word |= amplitude << (2 * lane)
    return word


# Capture: frame alignment, block assembly, drops and restarts
# A block start while aligned at phase 1 to 4 cuts the frame short, and its cycle goes into realigned.
def capture(cycles, realigned=None):
    dispatching = []
    aligned = False
    phase = 0
    frame = []
    first_cycles = []
    for number, cycle in enumerate(cycles):
        completed = []
        if cycle.valid and cycle.block_start:
            if aligned and phase != 0 and realigned is not None:
                realigned.append(number)
            aligned = True
            phase = 0
        if cycle.valid and aligned:
            if phase == 0:
                frame = []
                first_cycles = []
            for lane, amplitude in enumerate(cycle.amplitudes):
                position = phase * LANES + lane
                frame.append(amplitude)
                first_cycles.append(number)
                if position % arith.BLOCK_LENGTH == arith.BLOCK_LENGTH - 1:
                    start = position - (arith.BLOCK_LENGTH - 1)
                    completed.append((frame[start:position + 1], first_cycles[start], number))
            phase = (phase + 1) % PHASES
        dispatching.append(completed)
    return dispatching


# Input cycles that set ERROR[3]
def realignments(cycles):
    realigned = []
    capture(cycles, realigned)
    return realigned


# Round-robin dispatch, marking the last block before a cycle with no dispatch
def dispatch(dispatching, ends_idle=True):
    blocks = []
    pointer = 0
    for number, completed in enumerate(dispatching):
        for amplitudes, first_cycle, last_cycle in completed:
            blocks.append(Block(len(blocks), pointer, amplitudes, first_cycle, last_cycle))
            pointer = (pointer + 1) % PARTITIONS
        following = dispatching[number + 1] if number + 1 < len(dispatching) else None
        if completed and (following == [] or (following is None and ends_idle)):
            blocks[-1].marked = True
    return blocks


# Index of one block from the loaded tables
def index_block(block, table_set):
    parts = arith.composition(block.amplitudes)
    type_value = arith.type_index(parts)
    class_number = table_set.class_of(type_value)
    offset, raw_length = table_set.class_table[class_number]
    rank = arith.bank_rank(block.amplitudes, table_set.banks)
    length = min(raw_length, arith.LENGTH_LIMIT)
    index = ((offset + rank) % (1 << arith.INDEX_BITS)) & ((1 << length) - 1)
    return Result(block, parts, type_value, class_number, rank, offset, raw_length, length, index)


def run(cycles, table_set, ends_idle=True):
    blocks = dispatch(capture(cycles), ends_idle)
    return [index_block(block, table_set) for block in blocks]


# Output bits in dispatch order, least significant bit of each index first
def bit_stream(results):
    bits = []
    for result in results:
        bits.extend((result.index >> bit) & 1 for bit in range(result.length))
    return bits
