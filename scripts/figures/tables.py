#!/usr/bin/env python3
# Tables of the next release's figures

import argparse
import collections
import csv
import os
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cells import KINDS  # noqa: E402

LEVELS = ["partition", "top"]
HOLD_CAUSES = ["scan shift path", "SRAM input pin", "partition pin", "chip port", "register to register", "other"]
POWER_GROUPS = [
    ("clock tree", {"clock buffer", "clock logic"}),
    ("registers", {"scan flip-flop", "other register"}),
    ("clock gates", {"clock gate"}),
    ("combinational logic", {"logic", "repair gate", "port buffer", "tie cell"}),
    ("hold buffers", {"hold buffer"}),
    ("repair buffers", {"repair buffer"}),
    ("SRAMs", {"SRAM"}),
    ("PLL", {"PLL"}),
]
SLACK_BINS = [(None, 0), (0, 50), (50, 100), (100, 150), (150, 200), (200, 300), (300, 500), (500, None)]


class InputError(Exception):
    pass


def read_table(folder, name):
    path = os.path.join(folder, name)
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise InputError(f"{path} has no rows")
    return rows


def number(text):
    try:
        return float(text)
    except (TypeError, ValueError):
        return None


def median(values):
    values = [value for value in values if value is not None]
    return f"{statistics.median(values):.1f}" if values else "--"


def table(header, rows):
    """Return a reStructuredText simple table."""
    columns = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[index]) for row in columns) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in columns[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def hold_cause(row, level):
    """Return the cause of an endpoint's hold repair from its pin and its worst hold path."""
    if row["end_kind"] == "SRAM":
        return "SRAM input pin"
    if row["end_pin"] == "SI":
        return "scan shift path"
    master_kinds = {"dm_partition"}
    if level == "partition" and (row["end_kind"] == "port" or row["start_kind"] == "port"):
        return "partition pin"
    if level == "top" and (row["end_kind"] in master_kinds or row["start_kind"] in master_kinds):
        return "partition pin"
    if level == "top" and (row["end_kind"] == "port" or row["start_kind"] == "port"):
        return "chip port"
    if row["end_kind"] == "register" and row["start_kind"] == "register":
        return "register to register"
    return "other"


def hold_rows(folder, cells, power, level, scenes):
    """Return the hold repair rows of one level, endpoints and buffers by cause, and the buffers' power share.

    An endpoint counts where a hold buffer stands on its worst hold path, in the worst of the scenes, and a
    buffer counts for the cause of most of the endpoints whose worst path it is on."""
    buffers = set()
    endpoints = {}
    for scene in scenes:
        for row in read_table(folder, f"{scene}_hold_fanout.tsv"):
            buffers.add(row["buffer"])
        for row in read_table(folder, f"{scene}_hold_endpoints.tsv"):
            slack = number(row["slack_ps"])
            if slack is None or not row["hold_buffers"]:
                continue
            known = endpoints.get(row["endpoint"])
            if known is None or slack < number(known["slack_ps"]):
                endpoints[row["endpoint"]] = row
    causes = {name: hold_cause(row, level) for name, row in endpoints.items()}
    votes = collections.defaultdict(collections.Counter)
    for name, row in endpoints.items():
        for buffer in row["hold_buffers"].split(","):
            votes[buffer.rsplit("/", 1)[-1]][causes[name]] += 1
    unknown = [name for name in votes if name not in buffers]
    if unknown:
        raise InputError(f"{level}: {unknown[0]} stands on a worst hold path but is in no fanout list")
    missing = [name for name in buffers if name not in cells]
    if missing:
        raise InputError(f"{len(missing)} hold buffers of {level} are not in its cell list, such as {missing[0]}")
    buffer_cause = {}
    for name in buffers:
        if not votes[name]:
            buffer_cause[name] = "on no worst path"
            continue
        best = max(votes[name].values())
        buffer_cause[name] = next(cause for cause in HOLD_CAUSES if votes[name][cause] == best)

    def row(label, ends, members):
        area = sum(cells[name]["area"] for name in members)
        full = sum(power["full"].get(name, 0.0) for name in members)
        idle = sum(power["idle"].get(name, 0.0) for name in members)
        return [level, label, len(ends), len(members), f"{area:.1f}", f"{full * 1e3:.3f}", f"{idle * 1e3:.4f}",
                median(number(end["slack_ps"]) for end in ends),
                median(number(end["hold_buffer_delay_ps"]) for end in ends),
                median(number(end["skew_ps"]) for end in ends)]

    rows = []
    for cause in HOLD_CAUSES + ["on no worst path"]:
        ends = [end for name, end in endpoints.items() if causes[name] == cause]
        members = [name for name, value in buffer_cause.items() if value == cause]
        if ends or members:
            rows.append(row(cause, ends, members))
    rows.append(row("all", list(endpoints.values()), list(buffers)))
    shares = []
    for window in ("full", "idle"):
        level_power = sum(watts for name, watts in power[window].items()
                          if cells.get(name, {}).get("kind") not in ("SRAM", "PLL", "partition"))
        shares.append(100 * sum(power[window].get(name, 0.0) for name in buffers) / level_power)

    # Split the chip ports' endpoints by port
    ports = collections.defaultdict(lambda: [0, set(), []])
    for name, end in endpoints.items():
        if causes[name] != "chip port":
            continue
        port = end["start"] if end["start_kind"] == "port" else end["end"]
        entry = ports[port.split("[", 1)[0]]
        entry[0] += 1
        entry[1].update(buffer.rsplit("/", 1)[-1] for buffer in end["hold_buffers"].split(","))
        entry[2].append(number(end["hold_buffer_delay_ps"]))
    port_rows = [[port, count, len(members), median(delays)] for port, (count, members, delays) in sorted(ports.items())]
    return rows, shares, port_rows


def kind_power(cells, power):
    """Return {group: W} of one level and window, and the instances that no cell list names."""
    groups = collections.Counter()
    unknown = []
    for name, watts in power.items():
        if name not in cells:
            unknown.append(name)
            continue
        kind = cells[name]["kind"]
        for group, kinds in POWER_GROUPS:
            if kind in kinds:
                groups[group] += watts
                break
        else:
            groups["other"] += watts
    return groups, unknown


def bin_label(low, high):
    if low is None:
        return f"< {high}"
    if high is None:
        return f">= {low}"
    return f"{low} to {high}"


def limit_of(row):
    """Name what limits a setup path, from its kinds, clock skew and wire share."""
    kinds = {row["start_kind"], row["end_kind"]}
    if "SRAM" in kinds:
        return "SRAM access" if row["start_kind"] == "SRAM" else "SRAM setup"
    if "port" in kinds or "dm_partition" in kinds or "dm_pll" in kinds:
        return "port budget"
    skew = number(row["skew_ps"]) or 0.0
    cell = number(row["cell_delay_ps"]) or 0.0
    wire = number(row["wire_delay_ps"]) or 0.0
    if skew < -40:
        return "clock-tree imbalance"
    if cell + wire > 0 and wire / (cell + wire) > 0.25:
        return "wire"
    return f"logic depth ({row['cells']} cells)"


def unit(row, side):
    """Return the unit of a path's start or end, the port's name for a port."""
    if row[f"{side}_unit"] == "port":
        name = row["start" if side == "start" else "end"]
        return name.split("[", 1)[0]
    return row[f"{side}_unit"]


def main():
    parser = argparse.ArgumentParser(description="tables of the next release's figures")
    parser.add_argument("--input", required=True, help="folder of the figure scripts' files")
    parser.add_argument("--copies", type=int, required=True, help="partition copies in the top")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    folder = arguments.input
    out = []

    try:
        # Cells, areas and power of each level
        cells = {}
        power = {}
        for level in LEVELS:
            cells[level] = {row["instance"]: {"kind": row["kind"], "flavour": row["flavour"],
                                              "area": float(row["area_um2"]), "master": row["master"]}
                            for row in read_table(folder, f"cells_{level}.tsv")}
            power[level] = {}
            for window in ("full", "idle"):
                power[level][window] = {row["instance"]: float(row["total_w"])
                                        for row in read_table(folder, f"power_{level}_{window}.tsv")}
        copies = arguments.copies

        # Cells by kind
        rows = []
        for kind in KINDS + ["tap cell", "SRAM", "PLL"]:
            counts = {level: sum(1 for cell in cells[level].values() if cell["kind"] == kind) for level in LEVELS}
            areas = {level: sum(cell["area"] for cell in cells[level].values() if cell["kind"] == kind) for level in LEVELS}
            total = counts["partition"] * copies + counts["top"]
            total_area = areas["partition"] * copies + areas["top"]
            if total:
                rows.append([kind, counts["partition"], f"{areas['partition']:.1f}", counts["top"], f"{areas['top']:.1f}",
                             total, f"{total_area:.1f}"])
        standard = {level: [cell for cell in cells[level].values() if cell["kind"] in KINDS] for level in LEVELS}
        rows.append(["standard cells", len(standard["partition"]), f"{sum(c['area'] for c in standard['partition']):.1f}",
                     len(standard["top"]), f"{sum(c['area'] for c in standard['top']):.1f}",
                     len(standard["partition"]) * copies + len(standard["top"]),
                     f"{sum(c['area'] for c in standard['partition']) * copies + sum(c['area'] for c in standard['top']):.1f}"])
        out.append("Cells by kind\n\n" + table(["kind", "partition", "um2", "top", "um2", f"design ({copies} copies)", "um2"], rows))

        # Threshold flavours of the standard cells
        rows = []
        for level in LEVELS + ["design"]:
            if level == "design":
                members = [(cell, copies) for cell in standard["partition"]] + [(cell, 1) for cell in standard["top"]]
            else:
                members = [(cell, 1) for cell in standard[level]]
            count = sum(weight for _, weight in members)
            area = sum(cell["area"] * weight for cell, weight in members)
            row = [level]
            for flavour in ("R", "L", "SL"):
                flavour_count = sum(weight for cell, weight in members if cell["flavour"] == flavour)
                flavour_area = sum(cell["area"] * weight for cell, weight in members if cell["flavour"] == flavour)
                row += [flavour_count, f"{100 * flavour_count / count:.1f}", f"{flavour_area:.1f}",
                        f"{100 * flavour_area / area:.1f}"]
            rows.append(row)
        out.append("Threshold flavours of the standard cells\n\n" + table(
            ["level", "R", "%", "R um2", "%", "L", "%", "L um2", "%", "SL", "%", "SL um2", "%"], rows))

        # Hold and repair buffers by stage
        rows = []
        for level in LEVELS:
            changes = collections.defaultdict(dict)
            for row in read_table(folder, f"stages_{level}.tsv"):
                if row["kind"] in ("hold buffer", "repair buffer"):
                    changes[row["stage"]][(row["kind"], row["change"])] = row["count"]
            for stage, counts in changes.items():
                rows.append([level, stage] + [counts.get((kind, change), "") for kind in ("hold buffer", "repair buffer")
                                              for change in ("added", "removed", "resized")])
        out.append("Hold and repair buffers by stage\n\n" + table(
            ["level", "stage", "hold added", "removed", "resized", "repair added", "removed", "resized"], rows))

        # Hold repair by cause
        rows = []
        shares = {}
        port_rows = []
        for level, scenes in (("partition", ["partition-func-ff"]), ("top", ["top-func-ff", "top-shift-ff"])):
            level_rows, shares[level], level_ports = hold_rows(folder, cells[level], power[level], level, scenes)
            rows += level_rows
            port_rows += level_ports
        out.append("Hold buffers by cause (FF; power at TT per partition copy or for the spine)\n\n" + table(
            ["level", "cause", "endpoints", "buffers", "um2", "full mW", "idle mW", "slack ps", "buffer ps", "skew ps"], rows))
        out.append("Hold buffers on the worst hold paths of the chip ports\n\n" + table(
            ["port", "endpoints", "buffers", "buffer ps"], port_rows))
        out.append("\n".join(f"Hold buffers' share of the {level}'s standard-cell power: {shares[level][0]:.1f}% at full load, "
                             f"{shares[level][1]:.1f}% idle" for level in LEVELS))

        # Setup slack distribution of clk_core endpoints
        rows = []
        distributions = {}
        for label in ("partition-func-ss", "top-func-ss", "flat-func-ss"):
            slacks = [number(row["slack_ps"]) for row in read_table(folder, f"{label}_setup.tsv")
                      if row["clock"] == "clk_core" and number(row["slack_ps"]) is not None]
            distributions[label] = slacks
        for low, high in SLACK_BINS:
            row = [bin_label(low, high)]
            for label, slacks in distributions.items():
                row.append(sum(1 for slack in slacks if (low is None or slack >= low) and (high is None or slack < high)))
            rows.append(row)
        rows.append(["endpoints"] + [len(slacks) for slacks in distributions.values()])
        out.append("Setup slack of clk_core endpoints at SS (ps)\n\n" + table(
            ["slack ps", "partition", "top", "flat"], rows))

        # Worst flat paths
        rows = []
        for row in read_table(folder, "flat-func-ss_paths.tsv"):
            rows.append([row["rank"], row["slack_ps"], unit(row, "start"), unit(row, "end"), row["cells"], row["cell_delay_ps"],
                         row["hold_buffer_delay_ps"], row["wire_delay_ps"], row["skew_ps"], limit_of(row)])
        out.append("Twenty worst flat setup paths at SS\n\n" + table(
            ["rank", "slack ps", "start", "end", "cells", "cell ps", "hold buffer ps", "wire ps", "skew ps", "limit"], rows))

        # First failing period of each clock
        rows = []
        for label in ("partition-func-ss", "partition-shift-ss", "top-func-ss", "top-shift-ss", "flat-func-ss"):
            for row in read_table(folder, f"{label}_clocks.tsv"):
                slack = number(row["slack_ps"])
                period = number(row["period_ps"])
                rows.append([label.split("-")[0], label.split("-")[1], row["clock"], row["paths"], row["period_ps"], row["slack_ps"],
                             f"{period - slack:.1f}", f"{unit(row, 'start')} to {unit(row, 'end')}", row["cells"],
                             row["wire_delay_ps"], row["skew_ps"], limit_of(row)])
        out.append("Period at which the first path fails (SS, same OCV and uncertainty)\n\n" + table(
            ["level", "mode", "clock", "paths", "period ps", "slack ps", "fails below ps", "path", "cells", "wire ps", "skew ps",
             "limit"], rows))

        # Power by group at full load and idle
        rows = []
        totals = {}
        unknown_all = []
        for window in ("full", "idle"):
            groups = {}
            for level in LEVELS:
                groups[level], unknown = kind_power(cells[level], power[level][window])
                unknown_all += unknown
            totals[window] = sum(groups["partition"].values()) * copies + sum(groups["top"].values())
            for group, _ in POWER_GROUPS + [("other", None)]:
                part = groups["partition"].get(group, 0.0)
                spine = groups["top"].get(group, 0.0)
                whole = part * copies + spine
                if whole == 0 and group == "other":
                    continue
                rows.append([window, group, f"{part * 1e3:.3f}", f"{part * copies * 1e3:.2f}", f"{spine * 1e3:.3f}",
                             f"{whole * 1e3:.2f}", f"{100 * whole / totals[window]:.1f}"])
            rows.append([window, "total", f"{sum(groups['partition'].values()) * 1e3:.3f}",
                         f"{sum(groups['partition'].values()) * copies * 1e3:.2f}", f"{sum(groups['top'].values()) * 1e3:.3f}",
                         f"{totals[window] * 1e3:.2f}", "100.0"])
        out.append("Power at TT by group (mW)\n\n" + table(
            ["window", "group", "partition copy", f"{copies} copies", "spine", "design", "%"], rows))
        if unknown_all:
            raise InputError(f"{len(unknown_all)} powered instances are in no cell list, such as {unknown_all[0]}")

        # Clock gate enables at full load
        rows = []
        for level in LEVELS:
            idle = {row["clock_gate"]: row for row in read_table(folder, f"enables_{level}_idle.tsv")}
            for row in read_table(folder, f"enables_{level}_full.tsv"):
                rows.append([level, row["clock_gate"], row["enable_high"], row["enable_toggles_per_cycle"],
                             row["gated_clock_toggles_per_cycle"], idle[row["clock_gate"]]["enable_high"]])
        out.append("Clock gate enables (high time and toggles per cycle)\n\n" + table(
            ["level", "clock gate", "full high", "full toggles", "gated clock toggles", "idle high"], rows))
    except InputError as error:
        print(f"FAIL {error}")
        sys.exit(1)

    text = "\n\n".join(out) + "\n"
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(text)
    print(f"Wrote {arguments.output}")


if __name__ == "__main__":
    main()
