#!/usr/bin/env python3
# Spare-cell share, coverage and register reach

import argparse
import csv
import math
import os
import re
import sys

from layout import ParseError, read_def, read_lefs

SPARE_NAME = re.compile(r"spare_([gcf])(\d{2})_(sdff|dff|sync|nand2|nor2|inv|aoi22|oai22|xor2|xnor2|buf|tiehi|tielo)"
                        r"_?(\d+)")
SPARE_MASTERS = {
    "sdff": "SDFH", "dff": "DFFHQN", "sync": "DFFHQN", "nand2": "NAND2", "nor2": "NOR2", "inv": "INV",
    "aoi22": "AOI22", "oai22": "OAI22", "xor2": "XOR2", "xnor2": "XNOR2", "buf": "BUF", "tiehi": "TIEHI",
    "tielo": "TIELO",
}
SPARE_FLOPS = {"sdff", "dff", "sync"}
SPARE_FLAVOR = "_R"
SYNCHRONIZER = re.compile(r"(^|\.)u_[^.]*sync[^.]*\.")

# Synchronizer stages by cell family
#   Repair resizes some stages or swaps their threshold; any plain DFFHQN stage counts as the family's
#   kind and is served by a plain spare of exactly the characterized cell on its receiving clock.
SYNC_FAMILY = re.compile(r"DFFHQNx\d+_ASAP7_75t_[A-Z]+")
SYNC_KIND = "sync:DFFHQN"
SPARE_FLOP_MASTER = "DFFHQNx1_ASAP7_75t_R"
PASS_THROUGH = re.compile(r"(BUF|HB\d|INV|CKINV)")
CLOCK_GATE = re.compile(r"ICG")
REGISTER = re.compile(r"(DFF|SDF)")
TRACE_LIMIT = 200

# Clock roots, listed registers and limits of each level
#   A root is a port, a macro pin or a clock mux; a mux is named by the set of clocks on its inputs and
#   gives the functional one of them.
LEVELS = {
    "partition": {
        "sources": {"port clk_core": "clk_core"},
        "muxes": {},
        "registers": [],
        "coverage_limit": 30.0,
    },
    "top": {
        "sources": {"port clk_ref": "clk_ref", "port clk_reg": "clk_reg", "port scan_clk": "scan_clk",
                    "pin u_pll/clk_out": "clk_core"},
        "muxes": {frozenset({"clk_core", "scan_clk"}): "clk_core", frozenset({"clk_reg", "scan_clk"}): "clk_reg"},
        "registers": [("u_reg_port.*", re.compile(r"^u_reg_port\.")),
                      ("u_pll_control.*", re.compile(r"^u_pll_control\.")),
                      ("u_realign_sender.*", re.compile(r"^u_realign_sender\.")),
                      ("u_*sync*", SYNCHRONIZER)],
        "coverage_limit": 40.0,
    },
}
SHARE_LOW = 1.5
SHARE_HIGH = 3.0
REGISTER_LIMIT = 30.0


class TraceError(Exception):
    pass


class Failures:
    def __init__(self):
        self.items = []

    def add(self, check, message):
        self.items.append((check, message))
        print(f"FAIL {check}: {message}")

    def checks(self):
        return sorted({check for check, _ in self.items})


class Clocks:
    """Trace clock nets back to their roots through buffers, inverters and clock gates."""

    def __init__(self, design, macros, level):
        self.design = design
        self.macros = macros
        self.level = level
        self.cache = {}
        self.roots = []

    def driver(self, net):
        drivers = []
        for instance, pin in self.design.nets.get(net, ()):
            if instance == "PIN":
                direction = self.design.pins.get(pin, ("", None))[0]
                if direction == "INPUT":
                    drivers.append(("port", pin))
                elif not direction:
                    raise ParseError(f"port {pin} on net {net} has no direction")
                continue
            component = self.design.components[instance]
            macro = self.macros[component.master]
            if pin not in macro.pins:
                raise ParseError(f"net {net} names pin {pin} of {instance}, which {component.master} lacks")
            if macro.pins[pin][0] == "OUTPUT":
                drivers.append((instance, pin))
        if len(drivers) != 1:
            raise TraceError(f"net {net} has {len(drivers)} drivers")
        return drivers[0]

    def walk(self, net, gates_allowed):
        """Return (root, gated, steps): root is ('port', name), ('pin', inst/pin) or ('cell', inst)."""
        gated = False
        for step in range(TRACE_LIMIT):
            instance, pin = self.driver(net)
            if instance == "port":
                return ("port", pin), gated, step
            component = self.design.components[instance]
            macro = self.macros[component.master]
            if macro.is_block():
                return ("pin", f"{instance}/{pin}"), gated, step
            if PASS_THROUGH.match(component.master):
                inputs = macro.signal_inputs()
                if len(inputs) != 1:
                    raise TraceError(f"buffer {instance} ({component.master}) has inputs {inputs}")
                input_pin = inputs[0]
            elif CLOCK_GATE.match(component.master) and gates_allowed:
                input_pin = "CLK"
                gated = True
            else:
                return ("cell", instance), gated, step
            net = self.design.instance_pins.get(instance, {}).get(input_pin)
            if net is None:
                raise TraceError(f"pin {input_pin} of {instance} is on no net")
        raise TraceError(f"no root within {TRACE_LIMIT} cells from net {net}")

    def clock_of(self, instance):
        """Return (clock, root text, gated) of a register's CLK pin, or raise TraceError."""
        net = self.design.instance_pins.get(instance, {}).get("CLK")
        if net is None:
            raise TraceError(f"CLK of {instance} is on no net")
        if net not in self.cache:
            self.cache[net] = self.resolve(net)
        result = self.cache[net]
        self.roots.append(f"{result[1]} -> {result[0]}")
        return result

    def resolve(self, net):
        root, gated, _ = self.walk(net, True)
        sources = self.level["sources"]
        if root[0] in ("port", "pin"):
            text = f"{root[0]} {root[1]}"
            if text not in sources:
                raise TraceError(f"root {text} is not a clock of this level")
            result = (sources[text], text, gated)
        else:
            cell = root[1]
            component = self.design.components[cell]
            clocks = set()
            for pin in self.macros[component.master].signal_inputs():
                input_net = self.design.instance_pins.get(cell, {}).get(pin)
                if input_net is None:
                    continue
                source, _, _ = self.walk(input_net, True)
                text = f"{source[0]} {source[1]}"
                if source[0] in ("port", "pin") and text in sources:
                    clocks.add(sources[text])
            clock = self.level["muxes"].get(frozenset(clocks))
            described = f"cell {cell} ({component.master}) with clocks {', '.join(sorted(clocks)) or 'none'}"
            if clock is None:
                raise TraceError(f"root {described} is not a clock mux of this level")
            result = (clock, f"mux {described}", gated)
        return result


def spare_kinds(cell, master):
    """Register kinds that a spare flip-flop can take over."""
    if cell == "sdff":
        return {"scan"}
    kinds = {SYNC_KIND} if master == SPARE_FLOP_MASTER else set()
    if cell == "dff":
        kinds.add("plain")
    return kinds


def register_kind(name, master):
    if SYNCHRONIZER.search(name):
        return SYNC_KIND if SYNC_FAMILY.fullmatch(master) else f"sync:{master}"
    if master.startswith("SDF"):
        return "scan"
    return "plain"


def row_samples(design, sites, step_limit, excluded):
    """Positions on the centre line of every row, at most step_limit apart, outside the excluded rectangles."""
    units = design.units
    samples = []
    removed = 0
    for name, site, x, y, orient, count_x, count_y, step_x, step_y in design.rows:
        if site not in sites:
            raise ParseError(f"row {name}: site {site} is in no LEF")
        width, height = sites[site]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        count_x = int(count_x or 1)
        count_y = int(count_y or 1)
        step_x = int(step_x or 0) / units
        step_y = int(step_y or 0) / units
        x0 = int(x) / units
        for index in range(count_y):
            y0 = int(y) / units + index * step_y
            centre_y = y0 + height / 2
            first = x0 + width / 2
            last = x0 + (count_x - 1) * step_x + width / 2
            length = last - first
            pieces = max(1, math.ceil(length / step_limit - 1e-9))
            for part in range(pieces + 1):
                position = first + length * part / pieces
                if any(left <= position <= right and bottom <= centre_y <= top
                       for left, bottom, right, top in excluded):
                    removed += 1
                    continue
                samples.append((position, centre_y))
    return samples, removed


def nearest_two(samples, groups):
    """For each sample, the nearest and the second nearest group with their distances."""
    points = [(name, x, y) for name, (x, y) in groups.items()]
    result = []
    for sx, sy in samples:
        best = second = math.inf
        best_name = second_name = None
        for name, gx, gy in points:
            distance = abs(sx - gx) + abs(sy - gy)
            if distance < best:
                second, second_name = best, best_name
                best, best_name = distance, name
            elif distance < second:
                second, second_name = distance, name
        result.append((best, best_name, second, second_name))
    return result


def print_table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    for row in [header] + rows:
        print("  " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())


def judge(arguments, failures):
    """Run every check; return the figures that a caller may want."""
    level = LEVELS[arguments.level]
    coverage_limit = level["coverage_limit"]
    figures = {}

    print(f"spares: reading {len(arguments.lef)} LEF files")
    macros, sites = read_lefs(arguments.lef)
    print(f"spares: reading {arguments.def_file}")
    design = read_def(arguments.def_file, macros)
    components = design.components
    print(f"spares: design {design.name}, {len(components)} instances besides {design.physical} fill and tap cells, "
          f"{len(design.rows)} rows, {len(design.nets)} nets")
    if design.unplaced:
        failures.add("placement", f"{len(design.unplaced)} instances are unplaced, such as {design.unplaced[0]}")

    # Sort the instances into macros, cells and spares
    blocks = [component for component in components.values() if macros[component.master].is_block()]
    cells = [component for component in components.values() if not macros[component.master].is_block()]
    spares = {}
    groups = {}
    for component in cells:
        if not component.name.startswith("spare_"):
            continue
        match = SPARE_NAME.fullmatch(component.name)
        if not match:
            failures.add("naming", f"{component.name} does not follow spare_<group>_<cell><n>")
            continue
        group = match.group(1) + match.group(2)
        cell = match.group(3)
        if not component.master.startswith(SPARE_MASTERS[cell]):
            failures.add("naming", f"{component.name} has master {component.master}, not a {SPARE_MASTERS[cell]} cell")
        if not component.master.endswith(SPARE_FLAVOR):
            failures.add("naming", f"{component.name} has master {component.master}, not a regular-threshold cell")
        elif cell in ("dff", "sync") and component.master != SPARE_FLOP_MASTER:
            failures.add("naming", f"{component.name} has master {component.master}, not {SPARE_FLOP_MASTER}")
        if component.x is None:
            continue
        spares[component.name] = (group, cell, component)
        groups.setdefault(group, []).append(component)
    if not cells:
        failures.add("nothing", "the DEF holds no standard cells")
        return figures

    # Share of the level's cells
    share = 100.0 * len(spares) / len(cells)
    figures["share"] = share
    print(f"spares: {len(spares)} spare cells in {len(groups)} groups among {len(cells)} cells "
          f"({len(blocks)} macros, fill and taps not counted)")
    if not SHARE_LOW <= share <= SHARE_HIGH:
        failures.add("share", f"{share:.2f}% spare cells ({len(spares)} of {len(cells)}), "
                              f"outside {SHARE_LOW:g}% to {SHARE_HIGH:g}%")

    # Clock of every spare flip-flop
    clocks = Clocks(design, macros, level)
    spare_clock = {}
    for name, (group, cell, component) in sorted(spares.items()):
        if cell not in SPARE_FLOPS:
            continue
        try:
            clock, root, gated = clocks.clock_of(name)
        except TraceError as error:
            failures.add("clocks", f"spare {name}: {error}")
            continue
        spare_clock[name] = clock
        if gated:
            failures.add("clocks", f"spare {name} hangs on {clock} behind a clock gate, not on its ungated net")

    # Groups and their centres
    centres = {}
    group_rows = []
    for group in sorted(groups):
        members = groups[group]
        points = [member.centre(macros[member.master]) for member in members]
        centre = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        centres[group] = centre
        flops = sum(1 for member in members if spares[member.name][1] in SPARE_FLOPS)
        spread = max(abs(x - centre[0]) + abs(y - centre[1]) for x, y in points)
        group_clocks = sorted({spare_clock[member.name] for member in members if member.name in spare_clock})
        group_rows.append((group, len(members), flops, ", ".join(group_clocks) or "-", f"{centre[0]:.1f}",
                           f"{centre[1]:.1f}", f"{spread:.1f}"))
    if group_rows:
        print("spares: groups")
        print_table(("group", "cells", "flip-flops", "clock", "x_um", "y_um", "spread_um"), group_rows)

    # Row positions and their distance to the nearest logic group
    excluded = []
    for block in blocks:
        x0, y0, x1, y1 = block.outline(macros[block.master])
        if block.halo:
            left, bottom, right, top = block.halo
            x0, y0, x1, y1 = x0 - left, y0 - bottom, x1 + right, y1 + top
        excluded.append((x0, y0, x1, y1))
    excluded.extend(design.blockages)
    if arguments.level == "top":
        pll = components.get(arguments.pll_instance)
        if pll is None or pll not in blocks:
            failures.add("nothing", f"no macro {arguments.pll_instance} for the PLL halo")
        else:
            x0, y0, x1, y1 = pll.outline(macros[pll.master])
            halo = arguments.pll_halo
            excluded.append((x0 - halo, y0 - halo, x1 + halo, y1 + halo))
    samples, removed = row_samples(design, sites, arguments.sample_step, excluded)
    print(f"spares: {len(samples)} row positions at most {arguments.sample_step:g} um apart, "
          f"{removed} left out under macros, blockages and the halo")
    logic = {group: centre for group, centre in centres.items() if group[0] in "gc"}
    if not samples:
        failures.add("nothing", "no row position to judge")
    elif not logic:
        failures.add("coverage", "no spare logic group")
    else:
        nearest = nearest_two(samples, logic)
        worst_index = max(range(len(samples)), key=lambda index: nearest[index][0])
        worst, worst_group = nearest[worst_index][0], nearest[worst_index][1]
        figures["coverage"] = worst
        position = samples[worst_index]
        print(f"spares: worst row position ({position[0]:.2f}, {position[1]:.2f}) is {worst:.2f} um from "
              f"group {worst_group}")
        if worst > coverage_limit:
            beyond = sum(1 for entry in nearest if entry[0] > coverage_limit)
            failures.add("coverage", f"row position ({position[0]:.2f}, {position[1]:.2f}) is {worst:.2f} um from "
                                     f"the nearest logic group {worst_group}, over {coverage_limit:g} um "
                                     f"({beyond} of {len(samples)} positions over the limit)")

        # Worst distance with each group left out, from the second nearest group
        without = {}
        for group in logic:
            without[group] = max((entry[2] if entry[1] == group else entry[0]) for entry in nearest)
        needed = sorted(group for group, distance in without.items() if distance > coverage_limit)
        figures["without"] = without
        most = max(without, key=without.get)
        if worst <= coverage_limit:
            print(f"spares: {len(needed)} of {len(logic)} logic groups are each needed for {coverage_limit:g} um; "
                  f"without {most} the worst position is {without[most]:.2f} um")

    # Listed registers and the nearest spare flip-flop of their clock and kind
    register_rows = []
    worst_register = 0.0
    for label, pattern in level["registers"]:
        if not any(pattern.search(component.name) and REGISTER.match(component.master) for component in cells):
            failures.add("registers", f"no register matches {label}")
    listed = {}
    for component in cells:
        if not REGISTER.match(component.master) or component.name in spares:
            continue
        if any(pattern.search(component.name) for _, pattern in level["registers"]):
            listed[component.name] = component
    for name in sorted(listed):
        component = listed[name]
        kind = register_kind(name, component.master)
        try:
            clock, root, _ = clocks.clock_of(name)
        except TraceError as error:
            failures.add("registers", f"{name}: {error}")
            continue
        x, y = component.centre(macros[component.master])
        best = math.inf
        best_name = best_master = "-"
        for spare, (group, cell, spare_component) in spares.items():
            if cell not in SPARE_FLOPS or spare_clock.get(spare) != clock:
                continue
            if kind not in spare_kinds(cell, spare_component.master):
                continue
            sx, sy = spare_component.centre(macros[spare_component.master])
            distance = abs(x - sx) + abs(y - sy)
            if distance < best:
                best, best_name, best_master = distance, spare, spare_component.master
        verdict = "PASS" if best <= REGISTER_LIMIT else "FAIL"
        shown = f"{best:.2f}" if best < math.inf else "none"
        register_rows.append((name, component.master, kind, clock, best_name, best_master, shown, verdict))
        if verdict == "FAIL":
            nearest_text = f"nearest {best_name} at {shown} um" if best < math.inf else "none in the level"
            failures.add("registers", f"{name} ({clock}, {kind}) has no spare flip-flop of its clock and kind "
                                      f"within {REGISTER_LIMIT:g} um ({nearest_text})")
        else:
            worst_register = max(worst_register, best)
    roots = {}
    for text in clocks.roots:
        roots[text] = roots.get(text, 0) + 1
    for text, count in sorted(roots.items()):
        print(f"spares: clock root {text}: {count} registers")
    stages = [component.master for name, component in listed.items() if SYNCHRONIZER.search(name)]
    if stages:
        resized = {}
        for master in stages:
            if master != SPARE_FLOP_MASTER:
                resized[master] = resized.get(master, 0) + 1
        masters = ", ".join(f"{count} {master}" for master, count in sorted(resized.items())) or "none"
        print(f"spares: {len(stages)} synchronizer stages are matched by cell family: any DFFHQN stage, resized "
              f"or of another threshold, is served by a {SPARE_FLOP_MASTER} spare of its receiving clock "
              f"(stages not of {SPARE_FLOP_MASTER}: {masters})")
    if register_rows:
        print("spares: listed registers")
        print_table(("register", "master", "served kind", "clock", "spare", "spare master", "um", "verdict"),
                    register_rows)
    figures["registers"] = (len(register_rows), sum(1 for row in register_rows if row[-1] == "FAIL"), worst_register)

    # Spare list for the hand-off
    if arguments.csv:
        print(f"spares: writing {arguments.csv}")
        temporary = arguments.csv + ".tmp"
        with open(temporary, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(("instance", "master", "kind", "group", "x_um", "y_um", "clock"))
            for name, (group, cell, component) in sorted(spares.items(), key=lambda item: (item[1][0], item[0])):
                x, y = component.centre(macros[component.master])
                writer.writerow((name, component.master, cell, group, f"{x:.3f}", f"{y:.3f}",
                                 spare_clock.get(name, "")))
        os.replace(temporary, arguments.csv)

    # Summary
    print("spares: summary")
    summary = [("share", f"{share:.2f}%", f"{SHARE_LOW:g}% to {SHARE_HIGH:g}%",
                "FAIL" if "share" in failures.checks() else "PASS")]
    coverage = f"{figures['coverage']:.2f} um" if "coverage" in figures else "none"
    summary.append(("coverage", coverage, f"{coverage_limit:g} um",
                    "FAIL" if "coverage" in failures.checks() or "coverage" not in figures else "PASS"))
    count, failed, worst = figures["registers"]
    met = f", worst met {worst:.2f} um" if count > failed else ""
    family = ", synchronizer stages by family" if stages else ""
    summary.append(("registers", f"{count} listed, {failed} without a spare{met}",
                    f"{REGISTER_LIMIT:g} um{family}", "FAIL" if "registers" in failures.checks() else "PASS"))
    flops = sum(1 for _, cell, _ in spares.values() if cell in SPARE_FLOPS)
    summary.append(("clocks", f"{len(spare_clock)} of {flops} spare flip-flops traced", "ungated, known root",
                    "FAIL" if "clocks" in failures.checks() else "PASS"))
    for check in ("naming", "placement", "nothing"):
        if check in failures.checks():
            summary.append((check, "", "", "FAIL"))
    print_table(("check", "figure", "limit", "verdict"), summary)
    return figures


def main():
    parser = argparse.ArgumentParser(description="Spare-cell share, coverage and register reach of a placed level")
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or finished DEF of the level")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--pll-instance", default="u_pll")
    parser.add_argument("--pll-halo", type=float, help="cell-free halo round the PLL in um (top)")
    parser.add_argument("--sample-step", type=float, default=1.0, help="largest step between row positions in um")
    parser.add_argument("--csv", help="spare list to write")
    arguments = parser.parse_args()
    if arguments.level == "top" and arguments.pll_halo is None:
        parser.error("--pll-halo is needed at the top")
    if not 0 < arguments.sample_step <= 1.0:
        parser.error("--sample-step must be above 0 and at most 1 um")

    failures = Failures()
    try:
        judge(arguments, failures)
    except ParseError as error:
        failures.add("parse", str(error))
    label = f"{arguments.level} {arguments.def_file}"
    if failures.items:
        print(f"SPARES FAIL {label}: {len(failures.items)} failures in {', '.join(failures.checks())}")
        return 1
    print(f"SPARES PASS {label}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
