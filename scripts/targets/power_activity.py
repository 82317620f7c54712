#!/usr/bin/env python3
# Register activity from the simulation onto the routed netlists

import argparse
import re
import sys

from netlist import ParseError, fail, read_netlist

# Output pin of each sequential master family, and of the clock gate
OUTPUT_PINS = (("SDFH", "QN"), ("DFFHQN", "QN"), ("DFFLQN", "QN"), ("DLL", "Q"), ("DHL", "Q"), ("ICG", "GCLK"))
INVERTING = {"QN"}
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
SAIF_TOKEN = re.compile(r"\(|\)|[^\s()]+")


def normal_name(name):
    """Return a hierarchical name with Verilator's escapes and bracket spellings made plain."""
    name = name.replace("\\", "")
    return name.replace("__BRA__", "[").replace("__KET__", "]").replace("__DOT__", ".")


def read_saif(path, scope):
    """Return the file's duration in its time unit, and {net below scope: (T1, TC)}."""
    try:
        return parse_saif(path, scope)
    except IndexError:
        raise ParseError(f"{path}: the file ends inside an entry")


def parse_saif(path, scope):
    with open(path) as handle:
        tokens = SAIF_TOKEN.findall(handle.read())
    duration = None
    nets = {}
    stack = []
    instances = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            keyword = tokens[index + 1]
            stack.append(keyword)
            index += 2
            if keyword == "DURATION":
                duration = float(tokens[index])
            elif keyword == "INSTANCE":
                instances.append((len(stack), normal_name(tokens[index])))
                index += 1
            elif len(stack) >= 2 and stack[-2] == "NET":
                # A net entry: (NAME (T0 n) (T1 n) ... (TC n))
                name = normal_name(keyword)
                values = {}
                depth = 1
                while depth:
                    if tokens[index] == "(":
                        values[tokens[index + 1]] = tokens[index + 2]
                        index += 4
                    elif tokens[index] == ")":
                        depth -= 1
                        index += 1
                    else:
                        raise ParseError(f"{path}: unparsed value '{tokens[index]}' of net {name}")
                stack.pop()
                path_names = [instance for _, instance in instances]
                if path_names[:len(scope)] == scope:
                    below = ".".join(path_names[len(scope):] + [name])
                    try:
                        nets[below] = (float(values["T1"]), float(values["TC"]))
                    except (KeyError, ValueError):
                        raise ParseError(f"{path}: net {below} has no T1 or TC")
        elif token == ")":
            if not stack:
                raise ParseError(f"{path}: unbalanced ')'")
            if stack.pop() == "INSTANCE":
                instances.pop()
            index += 1
        else:
            index += 1
    if stack:
        raise ParseError(f"{path}: file ends inside ({stack[-1]}")
    if duration is None or duration <= 0:
        raise ParseError(f"{path}: no DURATION")
    if not nets:
        raise ParseError(f"{path}: no net below {'.'.join(scope)}")
    return duration, nets


def output_pin(master):
    for prefix, pin in OUTPUT_PINS:
        if master.startswith(prefix):
            return pin
    return None


def main():
    parser = argparse.ArgumentParser(description="activity of registers, clock gates and ports from a SAIF file")
    parser.add_argument("--saif", required=True)
    parser.add_argument("--scope", required=True, help="the design's instance in the SAIF file, such as tb.bench.dut")
    parser.add_argument("--time-unit-ns", type=float, required=True, help="the SAIF file's time unit in ns")
    parser.add_argument("--window-ns", type=float, nargs=2, required=True, metavar=("START", "END"),
                        help="the recorded window; the file counts toggles and high time from its start")
    parser.add_argument("--period-ns", type=float, required=True, help="clock period that scales the activity")
    parser.add_argument("--top", nargs=2, required=True, metavar=("MODULE", "NETLIST"))
    parser.add_argument("--block", nargs=2, required=True, metavar=("MODULE", "NETLIST"))
    parser.add_argument("--output", required=True, help="activity file: kind, name, activity per period, duty")
    parser.add_argument("--least-matched", type=float, required=True,
                        help="smallest share of registers, in percent, that must find their simulated activity")
    arguments = parser.parse_args()

    try:
        print(f"Reading {arguments.saif}")
        duration, nets = read_saif(arguments.saif, arguments.scope.split("."))
        print(f"Reading {arguments.block[1]} and {arguments.top[1]}")
        block_module = arguments.block[0]
        block = read_netlist(arguments.block[1])[block_module]
        top = read_netlist(arguments.top[1])[arguments.top[0]]
    except (ParseError, OSError) as error:
        fail(str(error))
    window_ns = arguments.window_ns[1] - arguments.window_ns[0]
    if window_ns <= 0 or duration * arguments.time_unit_ns < arguments.window_ns[1] - 1.0:
        fail(f"window {arguments.window_ns} does not fit the file's {duration * arguments.time_unit_ns:.1f} ns")
    duration = window_ns / arguments.time_unit_ns
    periods = window_ns / arguments.period_ns
    print(f"Window {window_ns:.1f} ns, {periods:.0f} clock periods, {len(nets)} simulated nets")

    # List every register and clock gate of the flat design with its output pin
    sequential = []
    copies = [name for master, name in top if master == block_module]
    for master, name in top:
        pin = output_pin(master)
        if pin:
            sequential.append((name, master, pin))
    for copy in copies:
        for master, name in block:
            pin = output_pin(master)
            if pin:
                sequential.append((f"{copy}/{name}", master, pin))
    if not copies or not sequential:
        fail("no partition copy or no register found in the netlists")

    # Match each to its register bit or clock gate output in the simulation
    lines = []
    matched = {"register": 0, "clock gate": 0}
    totals = {"register": 0, "clock gate": 0}
    missed = []
    for instance, master, pin in sequential:
        kind = "clock gate" if pin == "GCLK" else "register"
        totals[kind] += 1
        rtl = REGISTER_SUFFIX.sub("", instance).replace("/", ".")
        key = f"{rtl}.GCLK" if kind == "clock gate" else rtl
        if key not in nets:
            missed.append(instance)
            continue
        high, toggles = nets[key]
        duty = high / duration
        if pin in INVERTING:
            duty = 1.0 - duty
        lines.append(f"pin {instance}/{pin} {toggles / periods:.6f} {duty:.6f}")
        matched[kind] += 1

    # Add the top's input ports
    ports = 0
    for name, (high, toggles) in sorted(nets.items()):
        if "." in name:
            continue
        lines.append(f"port {name} {toggles / periods:.6f} {high / duration:.6f}")
        ports += 1

    with open(arguments.output, "w") as handle:
        handle.write(f"window_ns {window_ns:.3f}\n")
        handle.write("\n".join(lines) + "\n")
    for kind in totals:
        print(f"{kind}s: {matched[kind]} of {totals[kind]} take their simulated activity")
    print(f"{ports} top-level nets from the simulation, wrote {arguments.output}")
    for instance in missed[:10]:
        print(f"  no simulated activity for {instance}, its activity is propagated")
    share = 100.0 * matched["register"] / max(totals["register"], 1)
    if share < arguments.least_matched or matched["clock gate"] != totals["clock gate"]:
        fail(f"{share:.1f}% of the registers and {matched['clock gate']} of {totals['clock gate']} clock gates "
             f"matched, at least {arguments.least_matched:g}% and every clock gate needed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
