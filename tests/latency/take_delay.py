# Take delay of the merge packer in continuous input

import argparse
import sys

# Results reach the packer in the dispatch pattern of the frame phases, since in continuous input every block has
# the same slot wait. No index is marked there, so no flush is pending.
ARRIVALS = (1, 2, 1, 2, 2)
ROW_ONE_FIRST = (False, True, True, True, True)
LONGEST = 40


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pair-limit", type=int, default=127)
    arguments = parser.parse_args()

    # Start from every frame phase, held count and age with no result waiting
    start = [(phase, held, age, ()) for phase in range(5) for held in range(64) for age in range(4)]
    seen = set(start)
    stack = list(start)
    row_one_late = []
    twice_late = []
    overflow = []
    most_left = 0

    # Follow every result length in every cycle
    while stack:
        state = stack.pop()
        phase, held, age, waiting = state
        second_lengths = range(LONGEST + 1) if ARRIVALS[phase] == 2 else (None,)
        for first_length in range(LONGEST + 1):
            for second_length in second_lengths:
                queue = list(waiting) + [first_length] + ([] if second_length is None else [second_length])

                # Take one result, or two that fit the merge
                taken = 1
                if len(queue) > 1 and held + queue[0] + queue[1] <= arguments.pair_limit:
                    taken = 2
                total = held + sum(queue[:taken])
                if len(waiting) > taken:
                    twice_late.append(state)
                if ROW_ONE_FIRST[phase] and len(waiting) + 1 > taken:
                    row_one_late.append(state)
                if row_one_late or twice_late:
                    print(f"take delay: first late result from phase {phase}, {held} bits held for {age} cycles, "
                          f"waiting {list(waiting)}, arriving {queue[len(waiting):]}")
                    print("TAKE DELAY FAIL")
                    return 1

                # Send a full word, a timeout word or nothing
                if total >= 64:
                    held_next, age_next = total - 64, 0
                elif age == 3 and total != 0:
                    held_next, age_next = 0, 0
                else:
                    held_next, age_next = total, 0 if total == 0 else min(age + 1, 3)
                left = tuple(queue[taken:])
                if held_next > 63 or len(left) > 4:
                    overflow.append(state)
                    continue
                most_left = max(most_left, len(left))
                following = ((phase + 1) % 5, held_next, age_next, left)
                if following not in seen:
                    seen.add(following)
                    stack.append(following)

    print(f"take delay: {len(seen)} packer states reached with every result length 0 to {LONGEST}, "
          f"pair limit {arguments.pair_limit}, at most {most_left} result left behind")
    print(f"take delay: {len(row_one_late)} cases of block 1, 3, 4 or 6 not taken in its first cycle, "
          f"{len(twice_late)} of a result left behind twice, {len(overflow)} of an accumulator or queue overflow")
    if overflow:
        print("TAKE DELAY FAIL")
        return 1
    print("TAKE DELAY PASS: blocks 1, 3, 4 and 6 are taken at once, every other result within one cycle")
    return 0


if __name__ == "__main__":
    sys.exit(main())
