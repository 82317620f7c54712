#!/usr/bin/env python3
# Design file of patched sources
import json
import os
import sys

if len(sys.argv) != 4:
    sys.exit("usage: eco_design.py DESIGN_JSON COPY_FOLDER OUTPUT")
design_file, copy_folder, output = sys.argv[1:]
design = json.load(open(design_file))


# Point a path under rtl/ or tb/ at the patched copy, which must hold it
def copied(path):
    if not (path.startswith("rtl/") or path.startswith("tb/")):
        return path
    new_path = os.path.join(copy_folder, path)
    if not os.path.isfile(new_path):
        sys.exit(f"eco_design: {new_path} is missing from the copy")
    return new_path


design["files"] = [copied(path) for path in design["files"]]
design["bench"]["files"] = [copied(path) for path in design["bench"]["files"]]
moved = sum(path.startswith(copy_folder) for path in design["files"] + design["bench"]["files"])
print(f"eco_design: {moved} source files of {design_file} point into {copy_folder}")

with open(output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
