#!/usr/bin/env python3
# Synchronizer MTBF table

import argparse
import json
import math
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--flop", required=True, help="flop.json of the characterization")
parser.add_argument("--timing", required=True, help="stage-to-stage report of the final layout")
parser.add_argument("--rates", required=True)
parser.add_argument("--cell", required=True, help="the stage cell that was characterized")
parser.add_argument("--periods", nargs="+", required=True, help="clock periods in ns, the reported one first")
parser.add_argument("--out", required=True)
args = parser.parse_args()

SECONDS_PER_YEAR = 365.25 * 24 * 3600


def fail(message):
    print(f"MTBF FAIL: {message}")
    sys.exit(1)


# Read the stage cell's tau and T0 for each data direction
try:
    flop = json.load(open(args.flop))
except (OSError, ValueError) as error:
    fail(f"can't read {args.flop}: {error}")
if flop.get("cell") != args.cell:
    fail(f"{args.flop} characterizes {flop.get('cell')}, not {args.cell}")
directions = flop.get("directions", [])
if len(directions) != 2 or any("tau_ps" not in item or "t0_ps" not in item for item in directions):
    fail(f"{args.flop} lacks tau or T0 for both data directions")

# Read the stage-to-stage paths of the final layout
try:
    report = open(args.timing).read()
except OSError as error:
    fail(f"can't read {args.timing}: {error}")
total = re.search(r"^SYNCHRONIZERS (\d+)$", report, re.M)
if not total:
    fail(f"{args.timing} is cut short")
blocks = re.split(r"^SYNCHRONIZER ", report, flags=re.M)[1:]
if len(blocks) != int(total.group(1)):
    fail(f"{args.timing} holds {len(blocks)} paths of {total.group(1)}")

number = r"(-?\d+\.\d+)"


def field(block, pattern, name, column=1):
    match = re.search(pattern, block, re.M)
    if not match:
        fail(f"no {name} in the path of {block.split()[0]}")
    return float(match.group(column))


paths = {}
for block in blocks:
    first, second = block.split()[:2]
    for stage in (first, second):
        cell = re.search(rf"{re.escape(stage)}/CLK \((\S+)\)", block)
        if not cell:
            fail(f"no clock pin of {stage} in its path")
        if cell.group(1) != args.cell:
            fail(f"{stage} is a {cell.group(1)}, but {args.cell} was characterized")
    edges = re.findall(rf"^\s*{number}\s+{number}\s+clock \S+ \(rise edge\)", block, re.M)
    if len(edges) != 2:
        fail(f"no launch and capture edge in the path of {first}")
    period = float(edges[1][1]) - float(edges[0][1])
    launch = field(block, rf"^\s*{number}\s+{number} [\^v] {re.escape(first)}/CLK ", "launch clock", 2)
    output = field(block, rf"^\s*{number}\s+{number} [\^v] {re.escape(first)}/QN ", "first stage output", 2)
    arrival = field(block, rf"^\s*{number}\s+data arrival time", "data arrival time")
    capture = field(block, rf"^\s*{number}\s+{number} [\^v] {re.escape(second)}/CLK ", "capture clock", 2)
    uncertainty = -field(block, rf"^\s*{number}\s+{number}\s+clock uncertainty", "clock uncertainty")
    pessimism = re.search(rf"^\s*{number}\s+{number}\s+clock reconvergence pessimism", block, re.M)
    pessimism = float(pessimism.group(1)) if pessimism else 0.0
    setup = -field(block, rf"^\s*{number}\s+{number}\s+library setup time", "library setup time")
    slack = field(block, rf"^\s*{number}\s+slack \((?:MET|VIOLATED)\)", "slack")

    # Resolution time: the period less the second stage's setup, the first stage's clock-to-output and
    # the wire between them, with the clock skew, the pessimism removed and the setup uncertainty
    skew = capture - period - launch
    resolution = period + skew + pessimism - uncertainty - setup - (output - launch) - (arrival - output)
    if abs(resolution - slack) > 0.01:
        fail(f"{first}: resolution time {resolution:.3f} ps differs from the slack {slack:.3f} ps")
    # Add the resolution times of a synchronizer's stage pairs
    stage = re.search(r"\.stage([12])", first)
    if not stage or f".stage{int(stage.group(1)) + 1}" not in second:
        fail(f"{first} to {second} is not a path from one stage to the next")
    chain = re.sub(r"\.stage[12]", ".stage1", first.replace("$_DFF_P_", ""), count=1)
    paths.setdefault(chain, {"period": period, "resolution": 0.0, "pairs": 0})
    if abs(paths[chain]["period"] - period) > 0.001:
        fail(f"{first} is timed at {period:.1f} ps, and the stage before it at {paths[chain]['period']:.1f} ps")
    paths[chain]["resolution"] += resolution
    paths[chain]["pairs"] += 1
    print(f"{first}: period {period:.1f}, clock-to-output {output - launch:.1f}, wire {arrival - output:.1f}, "
          f"setup {setup:.1f}, skew after pessimism {skew + pessimism:.1f}, resolution {resolution:.1f} ps")

# Read the data rates
try:
    rates = tomllib.load(open(args.rates, "rb"))
except (OSError, ValueError) as error:
    fail(f"can't read {args.rates}: {error}")
listed = {item["first"]: item for item in rates.get("synchronizer", [])}
if set(listed) != set(paths):
    fail(f"rates list {sorted(set(listed) - set(paths))} without a path and paths "
         f"{sorted(set(paths) - set(listed))} without a rate")
clock_mhz = rates.get("clock_mhz", {})

# Hold each synchronizer to its listed stage count
for first, path in paths.items():
    stages = listed[first].get("stages")
    if stages is None:
        fail(f"{first} has no stage count in {args.rates}")
    if path["pairs"] + 1 != stages:
        fail(f"{first} has {path['pairs'] + 1} stages in the layout, but {stages} are listed")
reported_period = float(args.periods[0])
if abs(paths[next(iter(paths))]["period"] - reported_period * 1000) > 0.001:
    fail(f"the report is timed at {paths[next(iter(paths))]['period']:.1f} ps, not {reported_period} ns")


# Take the worse data direction at the resolution time, and give MTBF as a power of ten in years
def log10_mtbf(resolution_ps, clock_hz, data_hz):
    worst = None
    for item in directions:
        log10_rate = (math.log10(item["t0_ps"] * 1e-12 * clock_hz * data_hz)
                      - resolution_ps / item["tau_ps"] / math.log(10))
        if worst is None or log10_rate > worst[0]:
            worst = (log10_rate, item)
    return -worst[0] - math.log10(SECONDS_PER_YEAR), worst[1]


rows = []
sums = {}
for first, path in sorted(paths.items()):
    entry = listed[first]
    row = [first, entry["from"], entry["source"], f"{entry['rate_mhz']:g}", str(entry["stages"])]
    for period in args.periods:
        if period not in clock_mhz:
            fail(f"no clock rate for {period} ns in {args.rates}")
        resolution = path["resolution"] + path["pairs"] * (float(period) - reported_period) * 1000
        value, item = log10_mtbf(resolution, clock_mhz[period] * 1e6, entry["rate_mhz"] * 1e6)
        sums.setdefault(period, 0.0)
        sums[period] += 10 ** (-value) if value < 300 else 0.0
        if period == args.periods[0]:
            row += [f"{item['tau_ps']:.2f}", f"{item['t0_ps']:.2f}"]
        row += [f"{resolution:.1f}", f"{10 ** value:.2g}" if value < 300 else "above 1e300"]
    rows.append(row)

# Write the table
heading = ["Synchronizer (first stage)", "From", "Source clock", "Data rate (MHz)", "Stages", "tau (ps)", "T0 (ps)"]
for period in args.periods:
    heading += [f"t_r at {period} ns (ps)", f"MTBF at {period} ns (years)"]
widths = [max(len(heading[column]), *(len(row[column]) for row in rows)) for column in range(len(heading))]
rule = "  ".join("=" * width for width in widths)
lines = [rule, "  ".join(text.ljust(width) for text, width in zip(heading, widths)), rule]
lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)) for row in rows]
lines.append(rule)
with open(args.out, "w") as file:
    file.write("\n".join(lines) + "\n")
print("\n".join(lines))
for period in args.periods:
    combined = f"{1 / sums[period]:.2g}" if sums[period] > 0 else "above 1e300"
    print(f"All {len(rows)} synchronizers together at {period} ns: MTBF {combined} years")
print(f"Stage cell {args.cell} at {flop['corner']}, {flop['vdd']} V, {flop['temperature']} C: " + ", ".join(
    f"data {item['data']} tau {item['tau_ps']:.2f} ps, T0 {item['t0_ps']:.2f} ps" for item in directions))
print(f"Wrote {args.out}")
