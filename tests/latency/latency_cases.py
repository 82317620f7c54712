# Worst-case latency stimulus

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from dm_model import arithmetic as arith  # noqa: E402
from dm_model import stream  # noqa: E402
from dm_model import tables  # noqa: E402

GAPS = (1, 2, 3, 4)
GAP_PHASES = (0, 1, 2, 3, 4)
DRAIN_CYCLES = 64

# Index lengths by class: the short code's map and offsets, with a long or empty index on some classes
LONG_LENGTH = 40
CLASS_LENGTHS = (LONG_LENGTH, LONG_LENGTH, 0, 2, 2, 2, 2, 2)

# Sweeps: name, frames before the gap, frames after it, index lengths to draw from
MIXED_LENGTHS = (LONG_LENGTH, 2, 0)
SWEEPS = (
    ("short", (1, 2, 3, 4), 8, (2,)),
    ("mixed", (1,), 60, MIXED_LENGTHS),
)
TWO_GAP_FRAMES = 14


def read_writes(path):
    writes = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            value = int(line.replace("_", ""), 16)
            writes.append((value >> 32, value & 0xFFFFFFFF))
    return writes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--short-classes", default="tests/cases/classes_short.hex")
    parser.add_argument("--seed", type=int, default=7)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # Take the short code from the model, checked against its case file, and set the class lengths
    table_set = tables.short_code()
    if read_writes(arguments.short_classes) != tables.class_writes(table_set):
        print(f"LATENCY CASES FAIL: {arguments.short_classes} differs from the model's short code")
        return 1
    table_set.class_table = [(offset, CLASS_LENGTHS[number % len(CLASS_LENGTHS)])
                             for number, (offset, _) in enumerate(table_set.class_table)]

    # Draw blocks of random amplitudes whose index has the wanted length
    generator = random.Random(arguments.seed)

    def block_of_length(length):
        while True:
            amplitudes = [generator.randrange(4) for _ in range(arith.BLOCK_LENGTH)]
            entry = table_set.class_entry(arith.type_index(arith.composition(amplitudes)))
            if min(entry[1], arith.LENGTH_LIMIT) == length:
                return amplitudes

    cycles = []
    case_of_line = []
    cases = []

    def frame_cycles(number, lengths, phases=range(stream.PHASES), frame=None):
        if frame is None:
            frame = []
            for _ in range(stream.BLOCKS_PER_FRAME):
                frame.extend(block_of_length(generator.choice(lengths)))
        for phase in phases:
            cycles.append(stream.Cycle(1, int(phase == 0), frame[phase * stream.LANES:(phase + 1) * stream.LANES]))
            case_of_line.append(number)
        return frame

    def idle_cycles(number, count):
        for _ in range(count):
            cycles.append(stream.Cycle(0, 0, [generator.randrange(4) for _ in range(stream.LANES)]))
            case_of_line.append(number)

    # Build every case: frames, a gap after one frame phase, continuous frames, then idle
    for sweep, frames_before, frames_after, lengths in SWEEPS:
        for gap in GAPS:
            for gap_phase in GAP_PHASES:
                for before in frames_before:
                    number = len(cases)
                    cases.append((sweep, gap, gap_phase, before))
                    for _ in range(before - 1):
                        frame_cycles(number, lengths)
                    frame = frame_cycles(number, lengths, range(gap_phase + 1))
                    idle_cycles(number, gap)
                    frame_cycles(number, lengths, range(gap_phase + 1, stream.PHASES), frame)
                    for _ in range(frames_after):
                        frame_cycles(number, lengths)
                    idle_cycles(number, DRAIN_CYCLES)

    # Add a second gap after six frames, which shortens or lengthens the slot wait that the first one set
    for first_gap in GAPS:
        for second_gap in GAPS:
            for second_phase in (1, 3, 4):
                number = len(cases)
                cases.append(("two gaps", first_gap, second_phase, second_gap))
                for frame_number in range(TWO_GAP_FRAMES):
                    frame = frame_cycles(number, MIXED_LENGTHS, range(0))
                    gap_phase, gap = (4, first_gap) if frame_number == 1 else (second_phase, second_gap)
                    if frame_number not in (1, 6):
                        gap_phase = stream.PHASES
                    frame_cycles(number, MIXED_LENGTHS, range(min(gap_phase + 1, stream.PHASES)), frame)
                    if gap_phase < stream.PHASES:
                        idle_cycles(number, gap)
                        frame_cycles(number, MIXED_LENGTHS, range(gap_phase + 1, stream.PHASES), frame)
                idle_cycles(number, DRAIN_CYCLES)

    # Rank every block with the model
    results = stream.run(cycles, table_set)
    valid_before = [0]
    for cycle in cycles:
        valid_before.append(valid_before[-1] + cycle.valid)

    stimulus = [f"{cycle.block_start << 1 | cycle.valid:01X}_{stream.word_of(cycle.amplitudes):016X}" for cycle in cycles]
    expected = []
    for result in results:
        block = result.block
        idle = (block.last_cycle - block.first_cycle) - (valid_before[block.last_cycle + 1] - valid_before[block.first_cycle + 1])
        number = case_of_line[block.first_cycle]
        sweep, gap, gap_phase, before = cases[number]
        sweep_number = [name for name, *_ in SWEEPS].index(sweep) if sweep != "two gaps" else len(SWEEPS)
        expected.append(f"{sweep_number:01X}{gap:01X}{gap_phase:01X}{before:01X}_"
                        f"{number:04X}_{block.first_cycle:06X}_{idle:02X}_{result.length:02X}_{result.index:010X}")
    classes = [f"{address:04X}_{data:08X}" for address, data in tables.class_writes(table_set)]

    (out / "stimulus.hex").write_text("\n".join(stimulus) + "\n")
    (out / "expected.hex").write_text("\n".join(expected) + "\n")
    (out / "classes.hex").write_text("\n".join(classes) + "\n")
    print(f"latency cases: {len(cases)} cases, {len(cycles)} input cycles, {len(results)} blocks in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
