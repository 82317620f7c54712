#!/usr/bin/env python3
"""Inputs of the sign-off runs, unchanged since make signoff judged them."""

import hashlib
import json
import os
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    if len(sys.argv) < 2:
        print("usage: release_inputs.py REPORT.json ...")
        sys.exit(2)
    problems = 0
    for report in sys.argv[1:]:
        if not os.path.isfile(report):
            print(f"FAIL {report} is missing: run make signoff first")
            problems += 1
            continue
        with open(report) as handle:
            summary = json.load(handle)
        inputs = summary.get("inputs")
        if not inputs:
            print(f"FAIL {report} lists no inputs")
            problems += 1
            continue

        # Compare every input with the digest that the run recorded
        changed = [path for path, recorded in sorted(inputs.items())
                   if not os.path.isfile(path) or digest(path) != recorded]
        for path in changed[:10]:
            print(f"  {path} is missing or changed since {report}")
        if changed:
            print(f"FAIL {summary.get('name')}: {len(changed)} of {len(inputs)} inputs changed since make signoff")
            problems += 1
        else:
            print(f"PASS {summary.get('name')}: {len(inputs)} inputs as make signoff judged them "
                  f"(verdict {summary.get('verdict')})")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
