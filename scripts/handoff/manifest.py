#!/usr/bin/env python3
"""Hand-off folder and its manifest."""

import argparse
import hashlib
import json
import os
import shutil
import sys


def fail(message):
    print(f"FAIL handoff: {message}")
    sys.exit(1)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--commit", required=True, help="the commit, with -dirty where the work tree was changed")
    parser.add_argument("--commit-read", required=True, help="when the commit and the tree's state were read")
    parser.add_argument("--fresh", nargs="+", action="append", default=[], metavar="LAYOUTS REPORT",
                        help="final layouts, joined by commas, then the reports that must be newer than each of them")
    parser.add_argument("--signoff", nargs=4, action="append", default=[], metavar=("REPORT", "LAYOUT", "FOLDER", "RELEASE"),
                        help="a sign-off report.json, the layout it must have read, and where its IR summary goes")
    parser.add_argument("--count", nargs=2, action="append", default=[], metavar=("WHAT", "COUNT"),
                        help="a kind of input and how many were given; none fails unless waived")
    parser.add_argument("--waive", nargs="*", default=[], help="kinds left out on purpose, listed in the manifest")
    parser.add_argument("--file", nargs=5, action="append", required=True,
                        metavar=("DESTINATION", "SOURCE", "STAGE", "ESTIMATE", "RELEASE"),
                        help="a file of the hand-off and the releases it belongs to, joined by commas")
    parser.add_argument("--releases", nargs="+", required=True, help="every release that the folder holds")
    arguments = parser.parse_args()

    # Check the inputs before anything is copied
    problems = []
    if not arguments.commit.strip():
        problems.append("no commit given")
    for destination, source, stage, estimate, release in arguments.file:
        if not os.path.isfile(source):
            problems.append(f"{source} is missing ({stage})")
        if estimate not in ("yes", "no"):
            problems.append(f"{destination}: estimate is '{estimate}', not yes or no")
        if not release or set(release.split(",")) - set(arguments.releases):
            problems.append(f"{destination}: release '{release}' is not one of {' '.join(arguments.releases)}")
    for release in arguments.releases:
        if not any(release in entry[4].split(",") for entry in arguments.file):
            problems.append(f"no file of release {release}")
    for what, count in arguments.count:
        if int(count) == 0 and what not in arguments.waive:
            problems.append(f"no {what} given")
    unknown = set(arguments.waive) - {what for what, _ in arguments.count}
    if unknown:
        problems.append(f"waived kinds that are not inputs: {' '.join(sorted(unknown))}")
    for layouts, *reports in arguments.fresh:
        layouts = layouts.split(",")
        missing = [path for path in layouts if not os.path.isfile(path)]
        if missing:
            problems.append(f"a final layout is missing: {' '.join(missing)}")
            continue
        newest_layout = max(os.path.getmtime(path) for path in layouts)
        for report in reports:
            if os.path.isfile(report) and os.path.getmtime(report) < newest_layout:
                problems.append(f"{report} is older than the final layouts {' '.join(layouts)}")
    for report, layout, _, _ in arguments.signoff:
        if not os.path.isfile(report) or not os.path.isfile(layout):
            problems.append(f"{report} or {layout} is missing (make signoff)")
            continue
        with open(report) as handle:
            inputs = json.load(handle).get("inputs", {})
        if inputs.get(layout) is None:
            problems.append(f"{report} names no input {layout}")
        elif inputs[layout] != digest(layout):
            problems.append(f"{report} was made from another {layout}")
    if problems:
        for problem in problems:
            print(f"  {problem}")
        fail(f"{len(problems)} inputs missing or stale")

    # Copy every file and list it
    if os.path.isdir(arguments.out):
        shutil.rmtree(arguments.out)
    rows = []
    for destination, source, stage, estimate, release in arguments.file:
        target = os.path.join(arguments.out, destination)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(source, target)
        rows.append((destination, release, os.path.getsize(target), digest(target), stage, source, estimate))
        print(f"  {destination}")
    # Write the IR check of each sign-off report, with the worst drop and where it lies
    for report, layout, folder, release in arguments.signoff:
        with open(report) as handle:
            summary = json.load(handle)
        check = summary.get("checks", {}).get("ir")
        if not check or not check.get("items"):
            fail(f"{report} holds no ir check")
        destination = os.path.join(folder, f"{summary['name']}_ir_check.txt")
        target = os.path.join(arguments.out, destination)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        with open(target, "w") as handle:
            handle.write(f"{summary['name']} ir: {check['status']}, sign-off verdict {summary['verdict']}\n")
            for item in check["items"]:
                handle.write(f"{item['name']}: {item['status']}, {item['text']}\n")
            for note in check.get("notes", []):
                handle.write(f"note: {note}\n")
        rows.append((destination, release, os.path.getsize(target), digest(target), f"signoff {summary['name']} ir",
                     report, "yes"))
        print(f"  {destination}")
    destinations = [row[0] for row in rows]
    if len(set(destinations)) != len(destinations):
        fail("two files share a destination")
    with open(os.path.join(arguments.out, "MANIFEST.tsv"), "w") as handle:
        handle.write(f"# vitoria-dm hand-off, built from commit {arguments.commit}\n")
        handle.write(f"# The commit and the work tree's state were read {arguments.commit_read}. Sign-off's --record runs "
                     "rewrite runs/signoff.csv in the work tree, so a state read after them is -dirty.\n")
        for what in arguments.waive:
            handle.write(f"# Left out on purpose when this folder was built: {what}\n")
        handle.write(f"# Releases: {' '.join(arguments.releases)}\n")
        handle.write("file\trelease\tbytes\tsha256\tstage\tsource\testimate\n")
        for row in rows:
            handle.write("\t".join(str(value) for value in row) + "\n")
    for what in arguments.waive:
        print(f"  left out on purpose: {what}")
    print(f"Wrote {arguments.out} with {len(rows)} files and MANIFEST.tsv (commit {arguments.commit})")


if __name__ == "__main__":
    main()
