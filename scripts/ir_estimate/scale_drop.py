#!/usr/bin/env python3
# Static drop estimate at the grade's clock, scaled from sign-off's drop

import argparse
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--baseline", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    print(f"IR ESTIMATE FAIL: {message}")
    sys.exit(1)


try:
    baseline = tomllib.load(open(args.baseline, "rb"))
except (OSError, ValueError) as error:
    fail(f"can't read {args.baseline}: {error}")


def figure(*keys):
    value = baseline
    for key in keys:
        if not isinstance(value, dict) or key not in value:
            fail(f"{args.baseline} has no {'.'.join(keys)}")
        value = value[key]
    return value


nominal = figure("nominal_v")
clock_ratio = figure("grade", "clock_ghz") / figure("clock_ghz")

# Scale the partition: Liberty power with the clock, the SRAM figures replaced by the grade's
#   Leakage is scaled with the clock too, which overstates the current a little.
partition_old = figure("partition", "power_mw")
sram_new = sum(figure("grade", "sram_mw", name) * figure("grade", "sram_count", name)
               for name in figure("grade", "sram_mw"))
partition_new = (partition_old - figure("partition", "specification_macro_mw")) * clock_ratio + sram_new
copies = figure("top", "partition_copies")
top_old = copies * partition_old + figure("top", "spine_mw")
top_new = copies * partition_new + figure("top", "spine_mw") * clock_ratio

# Scale the PLL: its Liberty internal power with the clock, the specification's figure replaced by the grade's
pll_old = figure("pll", "liberty_leakage_mw") + figure("pll", "liberty_internal_mw") + figure("pll", "specification_mw")
pll_new = (figure("pll", "liberty_leakage_mw") + figure("pll", "liberty_internal_mw") * clock_ratio
           + figure("grade", "pll_ma") * nominal)

print(f"Scaling sign-off's drop of run {figure('run')} by the ratio of total currents "
      f"(clock {figure('clock_ghz')} to {figure('grade', 'clock_ghz')} GHz)")
print(f"  partition {partition_old:.2f} to {partition_new:.2f} mW (SRAM figures {figure('partition', 'specification_macro_mw')} "
      f"to {sram_new:.3f} mW), top {top_old:.1f} to {top_new:.1f} mW, PLL {pll_old:.2f} to {pll_new:.2f} mW")
rows = []
failures = 0
for level, ratio in (("partition", partition_new / partition_old), ("top", top_new / top_old),
                     ("pll", pll_new / pll_old)):
    limit_pct = figure(level, "limit_pct")
    for net, drop_old in figure(level, "drop_mv").items():
        drop_new = drop_old * ratio
        percent = drop_new / (nominal * 1000) * 100
        verdict = "meets" if percent <= limit_pct else "over"
        failures += verdict == "over"
        rows.append([net, level.replace("pll", "top"), f"{ratio:.3f}", f"{drop_old:.2f}", f"{drop_new:.2f}",
                     f"{percent:.2f}", f"{limit_pct:g}", verdict, figure(level, "worst", net)])

# Write the table
heading = ["Net", "Level", "Current ratio", "Sign-off drop (mV)", "Estimate (mV)", "Estimate (%)", "Limit (%)",
           "Verdict", "Worst drop, as in sign-off's run"]
widths = [max(len(heading[column]), *(len(row[column]) for row in rows)) for column in range(len(heading))]
rule = "  ".join("=" * width for width in widths)
lines = [rule, "  ".join(text.ljust(width) for text, width in zip(heading, widths)), rule]
lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)) for row in rows]
lines.append(rule)
with open(args.out, "w") as file:
    file.write("\n".join(lines) + "\n")
print("\n".join(lines))
print(f"Wrote {args.out}")
if failures:
    print(f"IR ESTIMATE OVER: {failures} nets above their share")
    sys.exit(1)
