#!/usr/bin/env python3
# Drop solver sources from the sign-off configuration's bump points

import sys
import tomllib

configuration, net, volts, size, output = sys.argv[1:6]
points = tomllib.load(open(configuration, "rb")).get("power", {}).get("sources", {}).get(net, [])
if not points:
    print(f"IR ESTIMATE FAIL: no sources of {net} in {configuration}")
    sys.exit(1)
with open(output, "w") as file:
    for layer, x, y in points:
        file.write(f"{x}, {y}, {size}, {volts}\n")
print(f"Wrote {len(points)} sources of {net} to {output}")
