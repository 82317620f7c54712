#!/usr/bin/env python3
# SLVT share of the cells

import argparse
import sys

from netlist import ParseError, fail, read_lef_classes, read_netlist

PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL"}


def count_cells(module, modules, classes, counts):
    """Add the standard cells of a module, its submodules' included, to counts {'cells', 'slvt'}."""
    for master, name in modules[module]:
        if master in modules:
            count_cells(master, modules, classes, counts)
            continue
        if master not in classes:
            raise ParseError(f"{module}/{name}: master {master} is in no LEF and no netlist")
        kind = classes[master]
        if kind.startswith("BLOCK") or kind in PHYSICAL_CLASSES or kind.startswith("ENDCAP"):
            continue
        counts["cells"] += 1
        flavor = master.rsplit("_", 1)[-1]
        counts[flavor] = counts.get(flavor, 0) + 1
        if flavor == "SL":
            counts["slvt"] += 1


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the cells, per level and over the design")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and block LEF files")
    parser.add_argument("--top", required=True, help="top netlist")
    parser.add_argument("--top-module", required=True)
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("MODULE", "NETLIST"),
                        help="netlist of a hardened block that the top instantiates")
    parser.add_argument("--limit", type=float, required=True, help="largest share in percent")
    arguments = parser.parse_args()

    try:
        print("Reading the LEF classes")
        classes = read_lef_classes(arguments.lef)
        modules = {}
        for module, path in arguments.block:
            print(f"Reading {path}")
            block_modules = read_netlist(path)
            if module not in block_modules:
                fail(f"{path} has no module {module}")
            modules.update(block_modules)
        print(f"Reading {arguments.top}")
        top_modules = read_netlist(arguments.top)
        if arguments.top_module not in top_modules:
            fail(f"{arguments.top} has no module {arguments.top_module}")
        for module in top_modules:
            if module in modules:
                fail(f"module {module} is defined in the top netlist and in a block netlist")
        modules.update(top_modules)

        # Count each level alone, the top without its blocks, then the whole design
        levels = []
        for module, _ in arguments.block:
            counts = {"cells": 0, "slvt": 0}
            count_cells(module, modules, classes, counts)
            copies = sum(1 for master, _ in modules[arguments.top_module] if master == module)
            if copies == 0:
                fail(f"{arguments.top_module} instantiates no {module}")
            levels.append((f"{module} (one of {copies} copies)", counts))
        spine = {"cells": 0, "slvt": 0}
        blocks = {module for module, _ in arguments.block}
        own = {arguments.top_module: [entry for entry in modules[arguments.top_module] if entry[0] not in blocks]}
        count_cells(arguments.top_module, {**modules, **own}, classes, spine)
        levels.append((f"{arguments.top_module} without its blocks", spine))
        design = {"cells": 0, "slvt": 0}
        count_cells(arguments.top_module, modules, classes, design)
        levels.append(("whole design", design))
    except ParseError as error:
        fail(str(error))

    failures = 0
    for label, counts in levels:
        if counts["cells"] == 0:
            fail(f"{label}: no standard cells found")
        share = 100.0 * counts["slvt"] / counts["cells"]
        verdict = "PASS" if share <= arguments.limit else "FAIL"
        failures += verdict == "FAIL"
        flavors = ", ".join(f"{name} {count}" for name, count in sorted(counts.items()) if name not in ("cells", "slvt"))
        print(f"FIGURE slvt_share_pct {share:.2f} {label}: {counts['slvt']} SLVT of {counts['cells']} cells ({flavors})")
        print(f"{verdict} slvt_share {label}: {share:.2f}% against at most {arguments.limit:g}%")
    print("SLVT TARGET " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
