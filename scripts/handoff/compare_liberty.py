#!/usr/bin/env python3
"""Boundary arcs of the top's Liberty against flat timing of the same ports."""

import argparse
import csv
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|\\\n|[^\s{}();:,"]+')


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def parse_groups(text):
    """Return the Liberty text as nested groups: (kind, arguments, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    tokens = [t for t in TOKEN.findall(text) if t != "\\\n"]
    position = 0

    def group(kind, arguments):
        nonlocal position
        attributes = {}
        children = []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return (kind, arguments, attributes, children)
            name = token
            position += 1
            if tokens[position] == ":":
                attributes[name] = tokens[position + 1].strip('"')
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                position += 1
                values = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if tokens[position] == "{":
                    position += 1
                    children.append(group(name, values))
                else:
                    attributes.setdefault(name, values)
                    if tokens[position] == ";":
                        position += 1
            else:
                fail(f"unparsed Liberty token '{name}' near '{' '.join(tokens[position - 3:position + 3])}'")
        fail("Liberty text ends inside a group")

    if tokens[:1] != ["library"]:
        fail("the file does not start with a library group")
    position = 1
    while tokens[position] != "{":
        position += 1
    position += 1
    return group("library", [])


def numbers(values):
    return [[float(v) for v in row.split(",")] for row in values]


def interpolate(axis, values, point):
    """Linear interpolation along one axis, extrapolated at the ends."""
    if len(axis) == 1:
        return values[0]
    for index in range(len(axis) - 1):
        if point <= axis[index + 1] or index == len(axis) - 2:
            low, high = axis[index], axis[index + 1]
            share = (point - low) / (high - low)
            return values[index] + share * (values[index + 1] - values[index])
    return values[-1]


def table_value(table, templates, variables):
    """Value of a table at the given point of each template variable."""
    kind, arguments, attributes, _ = table
    rows = numbers(attributes["values"])
    if arguments[0] == "scalar":
        return rows[0][0]
    template = templates.get(arguments[0])
    if template is None:
        fail(f"table template {arguments[0]} is not defined")
    axes = []
    for number in (1, 2):
        variable = template.get(f"variable_{number}")
        if variable is None:
            continue
        if variable not in variables:
            fail(f"no point given for template variable {variable}")
        index = attributes.get(f"index_{number}") or template[f"index_{number}"]
        axes.append(([float(v) for v in index[0].split(",")], variables[variable]))
    if len(axes) == 1:
        line = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        return interpolate(axes[0][0], line, axes[0][1])
    first, second = axes
    return interpolate(first[0], [interpolate(second[0], row, second[1]) for row in rows], first[1])


def liberty_arcs(path, load):
    """Worst boundary figures of the model's pins, keyed by port, check and related pin."""
    with open(path) as handle:
        library = parse_groups(handle.read())
    templates = {}
    for kind, arguments, attributes, _ in library[3]:
        if kind == "lu_table_template":
            templates[arguments[0]] = {key: value for key, value in attributes.items()}
    cells = [child for child in library[3] if child[0] == "cell"]
    if len(cells) != 1:
        fail(f"{path} holds {len(cells)} cells, not one")
    pins = []
    for child in cells[0][3]:
        if child[0] == "pin":
            pins.append(child)
        elif child[0] == "bus":
            pins.extend(grandchild for grandchild in child[3] if grandchild[0] == "pin")
    # Ports are driven and loaded as in the constraints the views came from: no driving cell, so
    # every input and clock edge is ideal, and the output load of the budget.
    points = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
              "input_net_transition": 0.0, "total_output_net_capacitance": load}
    arcs = {}
    for _, (name,), _, children in pins:
        for kind, _, attributes, tables in children:
            if kind != "timing":
                continue
            related = attributes.get("related_pin")
            timing_type = attributes.get("timing_type")
            early = "sdf_cond" in attributes
            if timing_type in ("setup_rising", "hold_rising"):
                check = "setup" if timing_type == "setup_rising" else "hold"
                names = ("rise_constraint", "fall_constraint")
                pick = max
            elif timing_type == "rising_edge":
                check = "delay_min" if early else "delay_max"
                names = ("cell_rise", "cell_fall")
                pick = min if early else max
            elif timing_type == "combinational":
                # Forwarded clocks are measured flat at their rising edge, the one that the neighbours
                # time against, so only that edge's table is compared.
                check = "delay_min" if early else "delay_max"
                names = ("cell_rise",)
                pick = min if early else max
            else:
                continue
            values = [table_value(table, templates, points) for table in tables if table[0] in names]
            if not values:
                fail(f"{name}: {timing_type} arc against {related} has no table")
            key = (name, check, related)
            value = pick(values)
            arcs[key] = pick(arcs[key], value) if key in arcs else value
    return arcs


def flat_figures(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        fail(f"{path} holds no figures")
    return {(row["port"], row["check"], row["reference"]): float(row["ps"]) for row in rows}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "LIBERTY", "FLAT"),
                        help="a corner, the top's Liberty and the flat figures of its ports")
    parser.add_argument("--load", type=float, default=10.0, help="output load of the budgets in fF")
    parser.add_argument("--limit", type=float, required=True, help="largest difference allowed in ps")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines = ["corner,port,check,related_pin,liberty_ps,flat_ps,difference_ps"]
    worst = None
    for corner, liberty, flat in arguments.corner:
        print(f"Comparing {liberty} with {flat} ({corner})")
        model = liberty_arcs(liberty, arguments.load)
        measured = flat_figures(flat)
        compared = {key: value for key, value in model.items() if key[2] in {key[2] for key in measured}}
        missing = sorted(set(measured) - set(compared))
        extra = sorted(set(compared) - set(measured))
        if missing or extra:
            for port, check, related in missing[:10]:
                print(f"  missing in the Liberty: {port} {check} against {related}")
            for port, check, related in extra[:10]:
                print(f"  missing in the flat timing: {port} {check} against {related}")
            fail(f"{corner}: {len(missing)} figures missing in the Liberty, {len(extra)} in the flat timing")
        largest = None
        for key in sorted(measured):
            difference = compared[key] - measured[key]
            lines.append(f"{corner},{key[0]},{key[1]},{key[2]},{compared[key]:.2f},{measured[key]:.2f},{difference:.2f}")
            if largest is None or abs(difference) > abs(largest[0]):
                largest = (difference, key)
        difference, (port, check, related) = largest
        print(f"FIGURE liberty_difference_ps {difference:.2f} ({corner}, {port} {check} against {related}, "
              f"{len(measured)} figures)")
        if worst is None or abs(difference) > abs(worst[0]):
            worst = (difference, corner, port, check, related)

    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    difference, corner, port, check, related = worst
    print(f"Wrote {arguments.report}")
    verdict = "PASS" if abs(difference) <= arguments.limit else "FAIL"
    print(f"{verdict} liberty against flat: largest difference {difference:.2f} ps at {corner}, {port} {check} "
          f"against {related} (limit {arguments.limit} ps)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
