#!/usr/bin/env python3
# Placed cells by kind and threshold flavour

import argparse
import collections
import os
import re
import sys

MACRO_KINDS = {"dm_partition": "partition", "dm_pll": "PLL"}
HOLD_NAME = re.compile(r"(hold|buf)\d+$")
REPAIR_NAME = re.compile(r"(rebuffer|load_slew|split|wire|max_cap|max_length)\d+$")
PORT_NAME = re.compile(r"(input|output)\d+$")
REMAP_NAME = re.compile(r"remap\d+$")

# Kinds in the order of the tables, placed cells first
KINDS = ["logic", "repair gate", "scan flip-flop", "other register", "clock gate", "clock buffer",
         "clock logic", "hold buffer", "repair buffer", "port buffer", "tie cell"]
OTHER_KINDS = ["tap cell", "SRAM", "PLL", "partition"]


class InputError(Exception):
    pass


def read_lefs(paths):
    """Return {master: (width, height, {pin: direction})} of the LEF macros."""
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"LEF {path} is missing")
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = [0.0, 0.0, {}]
                elif name and words[0] == "SIZE":
                    masters[name][0] = float(words[1])
                    masters[name][1] = float(words[3])
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name][2][pin] = words[1]
                elif name and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


def read_def(path, masters):
    """Return the placed components {name: master} and the clock-driving instances of a DEF."""
    if not os.path.isfile(path):
        raise InputError(f"DEF {path} is missing")
    components = {}
    clock_drivers = set()
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            head = line.lstrip()
            if head.startswith("COMPONENTS "):
                section = "components"
                continue
            if head.startswith("NETS "):
                section = "nets"
                continue
            if head.startswith("END COMPONENTS") or head.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                match = re.match(r"-\s+(\S+)\s+(\S+)", head)
                if match:
                    components[match.group(1).replace("\\", "")] = match.group(2)
            elif section == "nets":
                if head.startswith("- "):
                    statement = [head]
                elif statement:
                    statement.append(head)
                else:
                    continue
                text = " ".join(statement)
                if "+ ROUTED" in text or ";" in text or "NEW " in text:
                    header = re.split(r"\+ ROUTED|NEW ", text)[0]
                    if "+ USE CLOCK" in header:
                        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header):
                            instance = instance.replace("\\", "")
                            master = components.get(instance)
                            if master and masters.get(master, (0, 0, {}))[2].get(pin) == "OUTPUT":
                                clock_drivers.add(instance)
                    statement = []
    if not components:
        raise InputError(f"no components in {path}")
    return components, clock_drivers


def kind_of(name, master, clock_drivers):
    """Return the kind of a placed instance, or None for fillers."""
    if master in MACRO_KINDS:
        return MACRO_KINDS[master]
    if master.startswith("fakeram"):
        return "SRAM"
    if master.startswith(("FILLER", "DECAP")):
        return None
    if master.startswith("TAPCELL"):
        return "tap cell"
    if master.startswith("TIE"):
        return "tie cell"
    if master.startswith("ICG"):
        return "clock gate"
    if master.startswith("SDF"):
        return "scan flip-flop"
    if master.startswith(("DFF", "DLL", "DHL", "DLH")):
        return "other register"
    base = name.rsplit("/", 1)[-1]
    if HOLD_NAME.match(base) and master.startswith("BUF"):
        return "hold buffer"
    if name in clock_drivers:
        return "clock buffer" if master.startswith(("BUF", "INV")) else "clock logic"
    if REPAIR_NAME.match(base):
        return "repair buffer"
    if PORT_NAME.match(base):
        return "port buffer"
    if REMAP_NAME.match(base):
        return "repair gate"
    return "logic"


def flavour(master):
    """Return the threshold flavour of an ASAP7 cell from its name."""
    suffix = master.rsplit("_", 1)[-1]
    return suffix if suffix in ("R", "L", "SL") else "-"


def area(master, masters):
    if master not in masters:
        raise InputError(f"master {master} is in no LEF")
    width, height, _ = masters[master]
    return width * height


def stage_changes(before, after, clock_drivers):
    """Count the added, removed and resized instances of a stage by kind."""
    changes = collections.Counter()
    for name, master in after.items():
        kind = kind_of(name, master, clock_drivers)
        if kind is None:
            continue
        if name not in before:
            changes[("added", kind)] += 1
        elif before[name] != master:
            changes[("resized", kind)] += 1
    for name, master in before.items():
        kind = kind_of(name, master, set())
        if kind is not None and name not in after:
            changes[("removed", kind)] += 1
    return changes


def main():
    parser = argparse.ArgumentParser(description="placed cells by kind and flavour, and each stage's changes")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--stages", nargs="+", required=True, help="stage DEFs in flow order, the final one last")
    parser.add_argument("--output", required=True, help="folder for the tables")
    arguments = parser.parse_args()

    try:
        masters = read_lefs(arguments.lef)
        print(f"{arguments.level}: {len(masters)} LEF macros")
        os.makedirs(arguments.output, exist_ok=True)

        # Compare each stage with the one before
        rows = []
        previous = None
        for path in arguments.stages:
            stage = os.path.basename(path).rsplit(".", 1)[0]
            components, clock_drivers = read_def(path, masters)
            print(f"{arguments.level}: read {path}, {len(components)} components, {len(clock_drivers)} clock drivers")
            if previous is not None:
                changes = stage_changes(previous, components, clock_drivers)
                for (change, kind), count in sorted(changes.items()):
                    rows.append((stage, change, kind, count))
                    if kind in ("hold buffer", "repair buffer", "clock buffer"):
                        print(f"FIGURE stage_{change} {arguments.level} {stage} {kind}: {count}")
            previous = components
        with open(os.path.join(arguments.output, f"stages_{arguments.level}.tsv"), "w") as handle:
            handle.write("stage\tchange\tkind\tcount\n")
            for row in rows:
                handle.write("\t".join(str(field) for field in row) + "\n")

        # List every instance of the final stage with its kind, flavour and area
        counts = collections.Counter()
        areas = collections.Counter()
        with open(os.path.join(arguments.output, f"cells_{arguments.level}.tsv"), "w") as handle:
            handle.write("instance\tmaster\tkind\tflavour\tarea_um2\n")
            for name, master in sorted(previous.items()):
                kind = kind_of(name, master, clock_drivers)
                if kind is None:
                    continue
                size = area(master, masters)
                handle.write(f"{name}\t{master}\t{kind}\t{flavour(master)}\t{size:.4f}\n")
                counts[kind] += 1
                areas[kind] += size
        for kind in KINDS + OTHER_KINDS:
            if counts[kind]:
                print(f"FIGURE cells {arguments.level} {kind}: {counts[kind]}, {areas[kind]:.1f} um2")
        placed = sum(counts[kind] for kind in KINDS)
        if placed == 0:
            raise InputError(f"no standard cells in {arguments.stages[-1]}")
        print(f"FIGURE cells {arguments.level} standard cells: {placed}")
    except InputError as error:
        print(f"FAIL {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
