#!/usr/bin/env python3
# Idle standard-cell power of the whole design

import argparse
import sys

WINDOWS = ("full", "idle")
GROUPS = ("sequential", "combinational", "clock", "macro", "pad", "cells", "spares")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_results(path, level):
    """Return {(window, group): mW} of one level, failing on any line that does not parse."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"can't read {path}: {error}")
    values = {}
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 4 or fields[0] != level or fields[1] not in WINDOWS or fields[2] not in GROUPS:
            fail(f"{path} line {number} does not parse: {line!r}")
        try:
            values[fields[1], fields[2]] = float(fields[3])
        except ValueError:
            fail(f"{path} line {number} has no figure: {line!r}")
    for window in WINDOWS:
        for group in GROUPS:
            if (window, group) not in values:
                fail(f"{path} has no {group} power of the {window} window")
    return values


def main():
    parser = argparse.ArgumentParser(description="idle standard-cell power against full load")
    parser.add_argument("--top", required=True, help="results of the top's own cells")
    parser.add_argument("--partition", required=True, help="results of one partition copy")
    parser.add_argument("--copies", type=int, required=True)
    parser.add_argument("--limit", type=float, required=True, help="largest idle share of full load, in percent")
    arguments = parser.parse_args()

    # Add the spine's cells and every partition copy, each counted from u_partition0's activity
    top = read_results(arguments.top, "top")
    partition = read_results(arguments.partition, "partition")
    totals = {}
    for window in WINDOWS:
        spine = top[window, "cells"]
        copy = partition[window, "cells"]
        totals[window] = spine + arguments.copies * copy
        print(f"{window}: spine {spine:.3f} mW, partition copy {copy:.4f} mW, "
              f"{arguments.copies} copies, standard cells {totals[window]:.3f} mW")
    for window in WINDOWS:
        spares = top[window, "spares"] + arguments.copies * partition[window, "spares"]
        share = 100.0 * spares / totals[window] if totals[window] > 0 else 0.0
        print(f"FIGURE {window}_spare_power_mw {spares:.4f} ({share:.2f}% of the {window} window's standard cells, "
              f"spine {top[window, 'spares']:.4f}, partition copy {partition[window, 'spares']:.4f})")
    if totals["full"] <= 0:
        fail(f"full-load power is {totals['full']:.3f} mW")

    # Judge the idle share
    ratio = 100.0 * totals["idle"] / totals["full"]
    print(f"FIGURE full_load_cell_power_mw {totals['full']:.3f}")
    print(f"FIGURE idle_cell_power_mw {totals['idle']:.3f}")
    print(f"FIGURE idle_power_ratio_pct {ratio:.2f} (tt)")
    verdict = "PASS" if ratio <= arguments.limit else "FAIL"
    print(f"{verdict} idle_power: idle {totals['idle']:.3f} mW is {ratio:.2f}% of full load "
          f"{totals['full']:.3f} mW, at most {arguments.limit:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
