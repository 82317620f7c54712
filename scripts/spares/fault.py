#!/usr/bin/env python3
# Spare-cell check on a copy of a DEF without one spare group

import argparse
import os
import re
import subprocess
import sys

import check
from layout import ParseError

COMPONENTS = re.compile(r"\s*COMPONENTS\s+(\d+)\s*;")
NETS = re.compile(r"\s*NETS\s+(\d+)\s*;")
FAILED = re.compile(r"FAIL (\w+):")


def fail(message):
    print(f"SPARES FAULT FAIL: {message}")
    sys.exit(1)


def remove_group(source, target, group):
    """Copy a DEF without the cells of one spare group and without their pins on any net."""
    prefix = f"spare_{group}_"
    cell = re.compile(r"-\s+" + re.escape(prefix) + r"\S+\s")
    pin = re.compile(r"\(\s*" + re.escape(prefix) + r"\S+\s+\S+\s*\)\s?")
    word = re.compile(r"(?<!\S)" + re.escape(prefix) + r"\S+\s?")
    removed = 0
    with open(source) as handle:
        section = None
        for line in handle:
            stripped = line.strip()
            if COMPONENTS.fullmatch(stripped):
                section = "COMPONENTS"
            elif stripped == "END COMPONENTS":
                break
            elif section and cell.match(stripped + " "):
                removed += 1
    if removed == 0:
        fail(f"{source} holds no cell of group {group}")
    section = None
    pins = 0
    inside = False
    with open(source) as handle, open(target, "w") as output:
        for line in handle:
            stripped = line.strip()
            match = COMPONENTS.fullmatch(line.rstrip("\n"))
            if match:
                output.write(f"COMPONENTS {int(match.group(1)) - removed} ;\n")
                section = "COMPONENTS"
                continue
            if stripped.startswith("END "):
                section = None
            elif stripped.split(" ")[0] in ("NETS", "SPECIALNETS", "GROUPS") and stripped.endswith(";"):
                section = stripped.split(" ")[0]
            if section == "COMPONENTS":
                # A component can run over several lines up to its ';'
                if inside or cell.match(stripped + " "):
                    inside = not stripped.endswith(";")
                    continue
            elif section in ("NETS", "SPECIALNETS"):
                line, count = pin.subn("", line)
                pins += count
            elif section == "GROUPS":
                line = word.sub("", line)
            output.write(line)
    return removed, pins


def main():
    parser = argparse.ArgumentParser(description="The spare-cell check must fail on a copy without one group")
    parser.add_argument("--level", choices=sorted(check.LEVELS), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pll-instance", default="u_pll")
    parser.add_argument("--pll-halo", type=float)
    parser.add_argument("--group", help="group to remove; by default the logic group whose loss is worst")
    parser.add_argument("--expect", default="coverage", help="check that must fail on the copy")
    parser.add_argument("--work", required=True, help="folder for the copy and its log")
    arguments = parser.parse_args()
    arguments.sample_step = 1.0
    arguments.csv = None
    if arguments.level == "top" and arguments.pll_halo is None:
        parser.error("--pll-halo is needed at the top")

    # Judge the original first, which must pass the expected check
    print(f"spares fault: judging the original {arguments.def_file}")
    failures = check.Failures()
    try:
        figures = check.judge(arguments, failures)
    except ParseError as error:
        fail(f"the original cannot be read: {error}")
    if arguments.expect in failures.checks() or "parse" in failures.checks():
        fail(f"the original already fails {', '.join(failures.checks())}, so a fault in {arguments.expect} "
             f"would show nothing")
    others = [check for check in failures.checks() if check != arguments.expect]
    print(f"spares fault: the original passes {arguments.expect}"
          + (f" and fails {', '.join(others)}, which does not bear on it" if others else ""))
    group = arguments.group
    if group is None:
        without = figures.get("without")
        if not without:
            fail("the original has no spare logic group to remove")
        group = max(without, key=without.get)
        print(f"spares fault: removing {group}, whose loss is worst ({without[group]:.2f} um)")

    # Write the copy and judge it in a process of its own
    os.makedirs(arguments.work, exist_ok=True)
    copy = os.path.join(arguments.work, f"without_{group}.def")
    removed, pins = remove_group(arguments.def_file, copy, group)
    print(f"spares fault: {copy} lacks the {removed} cells of {group} and {pins} of their pins on nets")
    command = [sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "check.py"),
               "--level", arguments.level, "--def", copy, "--pll-instance", arguments.pll_instance,
               "--lef", *arguments.lef]
    if arguments.pll_halo is not None:
        command += ["--pll-halo", str(arguments.pll_halo)]
    result = subprocess.run(command, capture_output=True, text=True)
    log = os.path.join(arguments.work, f"without_{group}.log")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    print(result.stdout, end="")
    if result.stderr:
        print(result.stderr, end="")
    failed = sorted({match.group(1) for match in FAILED.finditer(result.stdout)})
    if result.returncode == 0:
        fail(f"the check passed the copy without {group}")
    if "parse" in failed:
        fail(f"the check could not read the copy without {group}: {', '.join(failed)}")
    if arguments.expect not in failed:
        fail(f"the check failed the copy without {group} in {', '.join(failed) or 'nothing named'}, "
             f"not in {arguments.expect}")
    print(f"SPARES FAULT PASS: without {group} the check fails in {', '.join(failed)} (expected {arguments.expect}); "
          f"the original passes {arguments.expect}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
