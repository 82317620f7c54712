#!/usr/bin/env python3
# Functional patch from the resynthesized netlist

"""Find the registers whose next state differs between the resynthesized netlist and the final 1.0
netlist, and write the edits that copy their fan-in cones into the 1.0 database.

Both netlists are simulated from the same random values on their common leaves (register outputs,
ports, macro outputs), so every net carries a signature of its function. A cone is copied from the
new netlist gate by gate until it reaches a net whose function the 1.0 netlist already has; that net
is reused, through an inverter where only its complement exists. The sign-off equivalence check then
proves the patched netlist against the new one.
"""

import argparse
import functools
import gzip
import os
import random
import subprocess
import re
import sys
from collections import defaultdict

WIDTH = 2048
MASK = (1 << WIDTH) - 1


# Read a Liberty file's cells: pin directions, output functions and the kind of cell
def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        start = match.end()
        depth = 1
        position = start
        while depth > 0:
            next_open = text.find("{", position)
            next_close = text.find("}", position)
            if next_open != -1 and next_open < next_close:
                depth += 1
                position = next_open + 1
            else:
                depth -= 1
                position = next_close + 1
        body = text[start:position]
        cell = {"inputs": [], "outputs": {}, "kind": "logic"}
        if re.search(r"\bff\s*\(", body):
            cell["kind"] = "register"
        elif re.search(r"\blatch\s*\(", body):
            cell["kind"] = "latch"
        elif "clock_gating_integrated_cell" in body:
            cell["kind"] = "clock_gate"
        for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)\s*\{", body):
            pin_name = pin.group(2)
            segment = body[pin.end():pin.end() + 4000]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", segment)
            if not direction:
                continue
            if direction.group(1) == "output":
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", segment.split("pin (")[0].split("pin(")[0])
                cell["outputs"][pin_name] = function.group(1) if function else None
            elif direction.group(1) == "input":
                cell["inputs"].append(pin_name)
        if cell["kind"] == "logic" and any(f is None for f in cell["outputs"].values()):
            cell["kind"] = "macro"
        cells[name] = cell


# Turn a Liberty function into a Python expression over pin values
@functools.lru_cache(maxsize=None)
def compile_function(function):
    function = function.replace("VDD", "1").replace("VSS", "0")
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    expression = expression.replace("v['1']", "MASK").replace("v['0']", "0")
    expression = re.sub(r"(?<![\w'])1(?![\w'])", "MASK", expression)
    return compile(f"({expression}) & MASK", function, "eval")


# Split a netlist into tokens, keeping escaped names whole
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens_of(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def plain(name):
    return name[1:] if name.startswith("\\") else name


# Read a flat structural netlist: vectors, ports and instances with their pin connections
def read_netlist(path, cells):
    tokens = tokens_of(path)
    vectors = {}
    ports = {}
    instances = {}
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        token = take()
        if token == "{":
            items = []
            while True:
                items.extend(expression())
                token = take()
                if token == "}":
                    return items
        if re.match(r"\d+'", token):
            width = int(token.split("'")[0])
            base = token.split("'")[1][0]
            digits = token.split("'")[1][1:].replace("_", "")
            value = int(digits, {"b": 2, "h": 16, "d": 10}[base])
            return ["1'b%d" % ((value >> bit) & 1) for bit in reversed(range(width))]
        name = plain(token)
        if tokens[position] == "[":
            take()
            index = take()
            take()
            return [f"{name}[{index}]"]
        if name in vectors:
            high, low = vectors[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    while position < len(tokens):
        token = take()
        if token in ("module", "endmodule"):
            if token == "module":
                while take() != ";":
                    pass
            continue
        if token in ("input", "output", "inout", "wire"):
            high = low = None
            if tokens[position] == "[":
                take()
                high = int(take())
                take()
                low = int(take())
                take()
            while True:
                name = plain(take())
                if high is not None:
                    vectors[name] = (high, low)
                if token != "wire":
                    ports[name] = token
                separator = take()
                if separator == ";":
                    break
            continue
        if token == "assign":
            raise SystemExit(f"{path}: assign statements are not expected in a mapped netlist")
        cell = token
        name = plain(take())
        if take() != "(":
            raise SystemExit(f"{path}: cannot read instance {name} of {cell}")
        pins = {}
        while True:
            token = take()
            if token == ")":
                break
            if token == ",":
                continue
            if token != ".":
                raise SystemExit(f"{path}: cannot read a pin of {name}")
            pin = take()
            take()
            if tokens[position] == ")":
                take()
                continue
            nets = expression()
            take()
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for offset, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
        take()
        instances[name] = (cell, pins)
    return ports, vectors, instances


# Turn a Liberty function into an SMT-LIB term over the pins' terms
def smt_function(function, terms):
    items = re.findall(r"[A-Za-z_]\w*|[01]|[()!*+^]", function.replace("VDD", "1").replace("VSS", "0"))
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def primary():
        nonlocal position
        token = items[position]
        position += 1
        if token == "(":
            term = disjunction()
            position += 1
            return term
        if token == "!":
            return f"(not {primary()})"
        if token == "1":
            return "true"
        if token == "0":
            return "false"
        return terms[token]

    def conjunction():
        nonlocal position
        parts = [primary()]
        while peek() == "*" or (peek() is not None and peek() not in ("+", ")", "^")):
            if peek() == "*":
                position += 1
            parts.append(primary())
        return parts[0] if len(parts) == 1 else "(and " + " ".join(parts) + ")"

    def exclusive():
        nonlocal position
        parts = [conjunction()]
        while peek() == "^":
            position += 1
            parts.append(conjunction())
        return parts[0] if len(parts) == 1 else "(xor " + " ".join(parts) + ")"

    def disjunction():
        nonlocal position
        parts = [exclusive()]
        while peek() == "+":
            position += 1
            parts.append(exclusive())
        return parts[0] if len(parts) == 1 else "(or " + " ".join(parts) + ")"

    return disjunction()


# Prove pairs of nets equal, each pair a miter over the shared leaves with only its own cones defined
def prove_equal(pairs, designs, workdir):
    leaf_names = {}
    header = []
    queries = []

    def leaf(key):
        if key not in leaf_names:
            leaf_names[key] = f"leaf{len(leaf_names)}"
            header.append(f"(declare-const {leaf_names[key]} Bool)")
        return leaf_names[key]

    def term(design, tag, net, defined, lines):
        stack = [net]
        while stack:
            current = stack[-1]
            name = f"|{tag}:{current}|"
            if name in defined:
                stack.pop()
                continue
            if current.startswith("1'b"):
                lines.append(f"(define-const {name} Bool {'true' if current.endswith('1') else 'false'})")
            elif current in design.leaf_key:
                lines.append(f"(define-const {name} Bool {leaf(design.leaf_key[current])})")
            elif current not in design.driver:
                lines.append(f"(define-const {name} Bool {leaf(('undriven', tag, current))})")
            else:
                instance, pin = design.driver[current]
                cell, pins = design.instances[instance]
                info = design.cells[cell]
                missing = [pins[p] for p in info["inputs"] if p in pins and f"|{tag}:{pins[p]}|" not in defined]
                if missing:
                    stack.extend(missing)
                    continue
                terms = {p: (f"|{tag}:{pins[p]}|" if p in pins else "false") for p in info["inputs"]}
                lines.append(f"(declare-const {name} Bool)")
                lines.append(f"(assert (= {name} {smt_function(info['outputs'][pin], terms)}))")
            defined.add(name)
            stack.pop()
        return f"|{tag}:{net}|"

    for (design_a, net_a), (design_b, net_b), inverted in pairs:
        defined = set()
        lines = ["(push)"]
        a = term(designs[design_a], design_a, net_a, defined, lines)
        b = term(designs[design_b], design_b, net_b, defined, lines)
        b = f"(not {b})" if inverted else b
        lines.append(f"(assert (not (= {a} {b})))(check-sat)(pop)")
        queries.append("\n".join(lines))
    script = workdir + "/proof.smt2"
    with open(script, "w") as handle:
        handle.write("\n".join(header + queries) + "\n")
    result = subprocess.run(["z3", "-T:1200", script], capture_output=True, text=True)
    answers = result.stdout.split()
    if len(answers) != len(pairs) or any(a not in ("sat", "unsat") for a in answers):
        raise SystemExit(f"cone patch: the solver gave {len(answers)} answers for {len(pairs)} queries: {result.stdout[-500:]} {result.stderr[-500:]}")
    return [a == "unsat" for a in answers]


class Design:
    def __init__(self, path, cells, leaves):
        self.ports, self.vectors, self.instances = read_netlist(path, cells)
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.leaf_key = {}
        for name, kind in self.ports.items():
            bits = [name]
            if name in self.vectors:
                high, low = self.vectors[name]
                bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            for bit in bits:
                if kind == "input":
                    self.driver[bit] = ("port", bit)
                    self.leaf_key[bit] = ("port", bit)
        for name, (cell, pins) in self.instances.items():
            info = cells.get(cell)
            for pin, net in pins.items():
                base = pin.split("[")[0]
                is_output = info is not None and (pin in info["outputs"] or base in info["outputs"])
                if is_output:
                    self.driver[net] = (name, pin)
                    if info is None or info["kind"] != "logic":
                        self.leaf_key[net] = (self.register_name(name), pin)
                else:
                    self.loads[net].append((name, pin))
        self.values = {}

    @staticmethod
    def register_name(name):
        return name

    def is_register(self, name):
        cell = self.instances[name][0]
        return self.cells.get(cell, {}).get("kind") == "register"

    def evaluate(self, net, leaf_value):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current.startswith("1'b"):
                self.values[current] = MASK if current.endswith("1") else 0
                stack.pop()
                continue
            if current in self.leaf_key:
                self.values[current] = leaf_value(self.leaf_key[current])
                stack.pop()
                continue
            if current not in self.driver:
                self.values[current] = leaf_value(("undriven", current))
                stack.pop()
                continue
            name, pin = self.driver[current]
            cell, pins = self.instances[name]
            info = self.cells[cell]
            missing = [pins[p] for p in info["inputs"] if p in pins and pins[p] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            values = {p: self.values[pins[p]] if p in pins else 0 for p in info["inputs"]}
            function = info["outputs"][pin]
            if function is None:
                raise SystemExit(f"{cell}/{pin} has no function")
            values["MASK"] = MASK
            self.values[current] = eval(compile_function(function), {"MASK": MASK}, {"v": values})
            stack.pop()
        return self.values[net]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True, help="resynthesized netlist")
    parser.add_argument("--final", required=True, help="final netlist of the start database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--scan-cell", required=True, help="scan flip-flop for new registers in chains")
    parser.add_argument("--plain-pattern", default=r"\.u_sync", help="new registers that stay plain")
    parser.add_argument("--inverter", required=True)
    parser.add_argument("--prefix", default="eco_realign")
    parser.add_argument("--prove", default=".", help="registers whose equal signatures are proved as well")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)
    leaves = {name: [pin for pin in cell["outputs"]] for name, cell in cells.items()}
    print(f"cone patch: {len(cells)} cells read from Liberty")

    new = Design(arguments.synth, cells, leaves)
    old = Design(arguments.final, cells, leaves)
    print(f"cone patch: {len(new.instances)} instances in the new netlist, {len(old.instances)} in the final one")

    # Give every common leaf the same random value
    generator = random.Random(1)
    leaf_values = {}

    def leaf_value(key):
        if key not in leaf_values:
            leaf_values[key] = generator.getrandbits(WIDTH)
        return leaf_values[key]

    new_registers = sorted(n for n in new.instances if new.is_register(n) and n not in old.instances)
    common_registers = sorted(n for n in new.instances if new.is_register(n) and n in old.instances)
    missing = sorted(n for n in old.instances if old.is_register(n) and n not in new.instances)
    print(f"cone patch: {len(common_registers)} registers in both, {len(new_registers)} new, {len(missing)} only in the final netlist")
    for name in missing:
        print(f"cone patch: register {name} is missing from the new netlist")

    # Compare the next state of every common register: different signatures differ, equal ones are proved
    designs = {"new": new, "old": old}
    workdir = os.path.dirname(os.path.abspath(arguments.tcl))
    changed = []
    to_prove = []
    for name in common_registers:
        new_net = new.instances[name][1].get("D")
        old_net = old.instances[name][1].get("D")
        if new_net is None or old_net is None:
            raise SystemExit(f"register {name} has no D pin in one netlist")
        if new.evaluate(new_net, leaf_value) != old.evaluate(old_net, leaf_value):
            changed.append(name)
        elif re.match(arguments.prove, name):
            to_prove.append((name, new_net, old_net))
    proved = prove_equal([(("new", n), ("old", o), False) for _, n, o in to_prove], designs, workdir)
    for (name, _, _), equal in zip(to_prove, proved):
        if not equal:
            changed.append(name)
    changed.sort()
    print(f"cone patch: {len(changed)} registers with a new next state ({len(to_prove)} matching {arguments.prove} proved or refuted by the solver)")

    # Require every macro, clock gate and output port to keep its input functions
    endpoint_faults = []
    endpoint_pairs = []
    for name, (cell, pins) in new.instances.items():
        if cell in cells and cells[cell]["kind"] == "logic":
            continue
        if new.is_register(name):
            continue
        if name not in old.instances:
            endpoint_faults.append(f"{name}: new instance of {cell} that is not a register")
            continue
        for pin, net in pins.items():
            if net in new.driver and new.driver[net] == (name, pin):
                continue
            if "CLK" in pin or pin.startswith(("clk", "scan_in")) or pin in ("GCLK", "SE", "SI"):
                continue
            old_net = old.instances[name][1].get(pin)
            if old_net is None:
                continue
            endpoint_pairs.append((f"{name}/{pin}", net, old_net))
    for name, kind in new.ports.items():
        if kind != "output":
            continue
        bits = [name]
        if name in new.vectors:
            high, low = new.vectors[name]
            bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        for bit in bits:
            if bit.startswith("scan_out") or bit in ("clk_fec", "clk_dm"):
                continue
            if bit in new.driver and bit in old.driver:
                endpoint_pairs.append((f"port {bit}", bit, bit))
    proved = prove_equal([(("new", n), ("old", o), False) for _, n, o in endpoint_pairs], designs, workdir)
    for (label, _, _), equal in zip(endpoint_pairs, proved):
        if not equal:
            endpoint_faults.append(f"{label}: input function differs")
    for fault in endpoint_faults:
        print(f"cone patch: {fault}")
    if endpoint_faults:
        raise SystemExit("cone patch: a change reaches a macro, clock gate or output port, which the patch does not handle")

    # Index the final netlist's nets by function, nets that no buffer drives first
    by_value = defaultdict(list)
    for net in list(old.driver) + [n for n in old.loads if n not in old.driver]:
        if net.startswith("1'b"):
            continue
        value = old.evaluate(net, leaf_value)
        driver = old.driver.get(net)
        buffered = 0
        if driver is not None and driver[0] != "port":
            buffered = 1 if old.instances[driver[0]][0].startswith(("BUF", "HB")) else 0
        by_value[value].append((buffered, net))
    for value in by_value:
        by_value[value].sort()

    plain_pattern = re.compile(arguments.plain_pattern)
    rejected = set()
    refuted_nets = set()
    proven = set()

    # Copy each target's cone until it meets a function that the final netlist has, then prove every
    # reused net and copy further where a proof fails
    for attempt in range(1, 20):
        edits = []
        added = []
        copied = {}
        used = []
        counter = [0]

        def new_name(kind):
            counter[0] += 1
            return f"{arguments.prefix}_{kind}_{counter[0]}"

        register_nets = {}
        for name in new_registers:
            register_nets[name] = new_name("net")
            edits.append(("net", register_nets[name]))

        def candidate(net, value, inverted):
            if net in refuted_nets:
                return None
            for _, old_net in by_value.get(value, []):
                if (net, old_net, inverted) not in rejected:
                    return old_net
            return None

        def cover(net):
            if net in copied:
                return copied[net]
            driver = new.driver.get(net)
            if driver is not None and driver[0] in register_nets:
                copied[net] = register_nets[driver[0]]
                return copied[net]
            value = new.evaluate(net, leaf_value)
            match = candidate(net, value, False)
            if match is not None:
                used.append((net, match, False))
                copied[net] = match
                return match
            match = candidate(net, ~value & MASK, True)
            if match is not None:
                used.append((net, match, True))
                output = new_name("net")
                instance = new_name("inv")
                edits.append(("net", output))
                edits.append(("inst", instance, arguments.inverter, {"A": match, "Y": output}))
                added.append((instance, arguments.inverter, f"inverts {match}"))
                copied[net] = output
                return output
            if driver is None or driver[0] == "port":
                raise SystemExit(f"cone patch: net {net} has no driver and no match")
            name, pin = driver
            cell, pins = new.instances[name]
            if cells[cell]["kind"] != "logic":
                raise SystemExit(f"cone patch: net {net} comes from {name} ({cell}), which the final netlist lacks")
            output = new_name("net")
            copied[net] = output
            connections = {pin: output}
            for input_pin in cells[cell]["inputs"]:
                if input_pin in pins:
                    connections[input_pin] = cover(pins[input_pin])
            instance = new_name("gate")
            edits.append(("net", output))
            edits.append(("inst", instance, cell, connections))
            added.append((instance, cell, f"copy of {name}"))
            return output

        targets = []
        for name in changed:
            targets.append(("reconnect", name, cover(new.instances[name][1]["D"])))
        for name in new_registers:
            cell, pins = new.instances[name]
            source = cover(pins["D"])
            scan = plain_pattern.search(name) is None
            master = arguments.scan_cell if scan else cell
            edits.append(("inst", name, master, {"D": source, "QN": register_nets[name]}))
            edits.append(("register", name, "scan" if scan else "plain", plain(pins["CLK"])))
            added.append((name, master, "new register" + (" in a scan chain" if scan else ", synchronizer stage")))

        unproven = [pair for pair in used if pair not in proven]
        if not unproven:
            break
        results = prove_equal([(("new", n), ("old", o), i) for n, o, i in unproven], designs, workdir)
        failed = 0
        for pair, equal in zip(unproven, results):
            if equal:
                proven.add(pair)
            else:
                rejected.add(pair)
                refuted_nets.add(pair[0])
                failed += 1
        print(f"cone patch: attempt {attempt}, {len(unproven)} reused nets proved, {failed} refuted")
        if failed == 0:
            break
    else:
        raise SystemExit("cone patch: the reused nets did not settle")

    # Write the edits as Tcl on the open database
    with open(arguments.tcl, "w") as handle:
        handle.write("# Generated by eco/cone_patch.py from the resynthesized netlist; do not edit\n")
        handle.write("set eco_new_instances {}\nset eco_new_registers {}\nset eco_reconnected {}\n")
        for edit in edits:
            if edit[0] == "net":
                handle.write(f"eco_add_net {{{edit[1]}}}\n")
            elif edit[0] == "inst":
                _, name, master, connections = edit
                pairs = " ".join(f"{{{pin}}} {{{net}}}" for pin, net in sorted(connections.items()))
                handle.write(f"eco_add_instance {{{name}}} {master} {{{pairs}}}\n")
            elif edit[0] == "register":
                handle.write(f"eco_mark_register {{{edit[1]}}} {edit[2]} {{{edit[3]}}}\n")
        for _, name, source in targets:
            handle.write(f"eco_reconnect {{{name}}} D {{{source}}}\n")
        domains = sorted({plain(new.instances[name][1]["CLK"]) for name in new_registers})
        for domain in domains:
            members = [name for name in common_registers if plain(new.instances[name][1].get("CLK", "")) == domain]
            handle.write(f"eco_clock_domain {{{domain}}} {{" + " ".join(f"{{{m}}}" for m in members) + "}\n")

    with open(arguments.report, "w") as handle:
        handle.write(f"changed registers: {len(changed)}\n")
        for name in changed:
            handle.write(f"  {name}\n")
        handle.write(f"new registers: {len(new_registers)}\n")
        for name in new_registers:
            handle.write(f"  {name}\n")
        handle.write(f"cells to add: {len(added)}\n")
        for name, cell, why in added:
            handle.write(f"  {name:40s} {cell:28s} {why}\n")
    print(open(arguments.report).read(), end="")


if __name__ == "__main__":
    main()
