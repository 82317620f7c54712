#!/usr/bin/env python3
# Zero-delay cell models from Liberty

import argparse
import gzip
import re
import sys

from netlist import ParseError, read_netlist

NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_]*")
BRACE = re.compile(r"[{}]")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def groups(text, keyword):
    """Yield (argument, body) of each group 'keyword (argument) { body }' at the top of text."""
    pattern = re.compile(r"\b" + keyword + r"\s*\(([^)]*)\)\s*\{")
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        depth = 1
        index = match.end()
        for brace in BRACE.finditer(text, match.end()):
            depth += 1 if brace.group(0) == "{" else -1
            if depth == 0:
                index = brace.end()
                break
        if depth:
            raise ValueError(f"group {keyword} ({match.group(1)}) has no closing brace")
        yield match.group(1).strip().strip('"'), text[match.end():index - 1]
        position = index


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def expression(function, names):
    """Translate a Liberty function into a Verilog expression over known names."""
    text = function.strip()
    if text in ("0", "1"):
        return "1'b" + text
    for name in NAME.findall(text):
        if name not in names:
            raise ValueError(f"function '{function}' names {name}, which is no pin or state of the cell")
    if re.search(r"[^A-Za-z0-9_!*+^()\s]", text):
        raise ValueError(f"function '{function}' has an operator this reader does not take")
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


def cell_model(name, body):
    """Return the Verilog module of one cell, or None for a cell without signal pins."""
    pins = []
    for pin_name, pin_body in groups(body, "pin"):
        pins.append((pin_name, attribute(pin_body, "direction"), pin_body))
    signal_pins = [(pin, direction, text) for pin, direction, text in pins if direction in ("input", "output")]
    if not signal_pins:
        return None
    inputs = [pin for pin, direction, _ in signal_pins if direction == "input"]
    outputs = [(pin, text) for pin, direction, text in signal_pins if direction == "output"]
    lines = [f"module {name} ({', '.join(pin for pin, _, _ in signal_pins)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin, _ in outputs]
    states = set()

    # Flip-flop: state updated on the clock's rising edge
    for argument, ff_body in groups(body, "ff"):
        state, inverse = [part.strip() for part in argument.split(",")]
        clock = attribute(ff_body, "clocked_on")
        next_state = attribute(ff_body, "next_state")
        if attribute(ff_body, "clear") or attribute(ff_body, "preset") or not NAME.fullmatch(clock or ""):
            raise ValueError(f"flip-flop of {name} is not a plain rising-edge register")
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  always @(posedge {clock}) {state} <= {expression(next_state, inputs)};")
        states.update((state, inverse))

    # Latch: transparent while its enable is true
    for argument, latch_body in groups(body, "latch"):
        state, inverse = [part.strip() for part in argument.split(",")]
        enable = expression(attribute(latch_body, "enable"), inputs)
        data = expression(attribute(latch_body, "data_in"), inputs)
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  always_latch if ({enable}) {state} = {data};")
        states.update((state, inverse))

    # Integrated clock gate: enable latched while the clock is low
    if attribute(body, "clock_gating_integrated_cell"):
        if attribute(body, "clock_gating_integrated_cell") != "latch_posedge_precontrol":
            raise ValueError(f"clock gate {name} is not of the latch_posedge_precontrol kind")
        role = {}
        for pin, _, text in signal_pins:
            for kind in ("clock", "enable", "test", "out"):
                if re.search(rf"\bclock_gate_{kind}_pin\s*:\s*true", text):
                    role[kind] = pin
        if set(role) != {"clock", "enable", "test", "out"}:
            raise ValueError(f"clock gate {name} lacks a clock, enable, test or output pin")
        lines.append("  reg enabled;")
        lines.append(f"  always_latch if (~{role['clock']}) enabled = {role['enable']} | {role['test']};")
        lines.append(f"  assign {role['out']} = {role['clock']} & enabled;")
        outputs = [(pin, text) for pin, text in outputs if pin != role["out"]]
    elif attribute(body, "statetable") or "statetable" in body:
        raise ValueError(f"cell {name} has a state table this reader does not take")

    # Outputs
    for pin, text in outputs:
        function = attribute(text, "function")
        if function is None:
            raise ValueError(f"output {pin} of {name} has no function")
        lines.append(f"  assign {pin} = {expression(function, set(inputs) | states)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="zero-delay Verilog models of the cells in Liberty files")
    parser.add_argument("--output", required=True)
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--macros", nargs="*", default=[], help="masters that have models of their own")
    parser.add_argument("--liberty", nargs="+", required=True)
    arguments = parser.parse_args()

    # Collect the masters that the netlists use
    needed = set()
    defined = set()
    for path in arguments.netlists:
        print(f"Reading {path}")
        try:
            modules = read_netlist(path)
        except (OSError, ParseError) as error:
            fail(str(error))
        defined.update(modules)
        for instances in modules.values():
            needed.update(master for master, _ in instances)
    needed -= defined | set(arguments.macros)
    models = {}
    for path in arguments.liberty:
        print(f"Reading {path}")
        try:
            for name, body in groups(read_text(path), "cell"):
                if name in needed and name not in models:
                    models[name] = cell_model(name, body)
        except (OSError, ValueError) as error:
            fail(f"{path}: {error}")

    # Give physical cells without Liberty, such as fillers and taps, empty models
    #   A master without Liberty is taken as physical only where none of its instances connects a pin.
    missing = sorted(needed - set(models))
    texts = [open(path).read() for path in arguments.netlists]
    for master in missing:
        connected = re.compile(r"^\s*" + re.escape(master) + r"\s+\S+\s*\(\s*\.", re.M)
        if any(connected.search(text) for text in texts):
            fail(f"no Liberty cell for {master}, whose instances connect pins")
        models[master] = None
    with open(arguments.output, "w") as handle:
        handle.write("// Generated by scripts/targets/cell_models.py from the corner's Liberty\n")
        handle.write("`timescale 1ns/1ps\n")
        for name in sorted(models):
            if models[name]:
                handle.write(models[name] + "\n")
            else:
                handle.write(f"module {name};\nendmodule\n")
    print(f"Wrote {len(models)} cell models to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
