#!/usr/bin/env python3
# Identification tie pairs
import argparse
import re
import sys

TIE_PATH = "u_reg_port.gen_id[{bit}].u_id_tie."
READ_REGISTER = re.compile(r"^u_reg_port\.reg_rdata\[(\d+)\]")
OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "GCLK", "CON", "SN"}
REGISTER_CELLS = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
DEPTH_LIMIT = 12


def parse_value(rtl_file):
    text = open(rtl_file).read()
    match = re.search(r"IDENTIFICATION\s*=\s*32'h([0-9A-Fa-f_]+)", text)
    if not match:
        sys.exit(f"ID TIES FAIL: no IDENTIFICATION parameter in {rtl_file}")
    return int(match.group(1).replace("_", ""), 16)


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def parse_netlist(path):
    """Return the cells as {instance: (cell, {pin: net})}."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    cells = {}
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\)\s*;", re.M | re.S)
    for match in instance.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
            if net:
                pins[pin] = unescape(net)
        cells[unescape(name)] = (cell, pins)
    return cells


def main():
    parser = argparse.ArgumentParser(description="Check the identification tie pairs of a flat netlist of the top")
    parser.add_argument("netlist")
    parser.add_argument("--rtl", required=True, help="register port source that gives IDENTIFICATION")
    arguments = parser.parse_args()

    value = parse_value(arguments.rtl)
    print(f"Checking the ID tie pairs of {arguments.netlist} against ID 0x{value:08X}")
    cells = parse_netlist(arguments.netlist)
    if not cells:
        sys.exit(f"ID TIES FAIL: no cell read from {arguments.netlist}")

    # Index the loads of every net
    loads = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((name, pin))

    # Follow a net through logic to the registers that it reaches
    def reached_registers(net):
        registers = set()
        frontier = [net]
        seen = {net}
        for _ in range(DEPTH_LIMIT):
            following = []
            for current in frontier:
                for name, pin in loads.get(current, []):
                    cell, pins = cells[name]
                    if REGISTER_CELLS.match(cell):
                        registers.add(f"{name}/{pin}")
                        continue
                    for output_pin, output_net in pins.items():
                        if output_pin in OUTPUT_PINS and output_net not in seen:
                            seen.add(output_net)
                            following.append(output_net)
            frontier = following
        if frontier:
            registers.add(f"(more than {DEPTH_LIMIT} levels of logic)")
        return registers

    # Check each bit's pair
    errors = 0
    print("bit value tie-high                               tie-low                                used net   load")
    for bit in range(32):
        prefix = TIE_PATH.format(bit=bit)
        pair = {cell[:5]: (name, pins) for name, (cell, pins) in cells.items()
                if name.startswith(prefix) and cell.startswith("TIE")}
        members = [name for name in cells if name.startswith(prefix)]
        bit_value = (value >> bit) & 1
        if set(pair) != {"TIEHI", "TIELO"} or len(members) != 2:
            print(f"error: bit {bit}: expected one tie-high and one tie-low cell under {prefix}, found {sorted(members)}")
            errors += 1
            continue
        used_kind, open_kind = ("TIEHI", "TIELO") if bit_value else ("TIELO", "TIEHI")
        used_name, used_pins = pair[used_kind]
        open_name, open_pins = pair[open_kind]
        used_net = used_pins.get("H" if bit_value else "L")
        open_net = open_pins.get("L" if bit_value else "H")
        load_text = " ".join(f"{name}/{pin} ({cells[name][0]})" for name, pin in loads.get(used_net, []))
        print(f"{bit:3d} {bit_value:5d} {pair['TIEHI'][0]:38s} {pair['TIELO'][0]:38s} {used_net:10s} {load_text}")
        if open_net is not None and loads.get(open_net):
            print(f"error: bit {bit}: the open cell {open_name} drives {loads[open_net]}")
            errors += 1
        if used_net is None or not loads.get(used_net):
            print(f"error: bit {bit}: the cell of its value, {used_name}, drives nothing")
            errors += 1
            continue
        registers = reached_registers(used_net)
        targets = {READ_REGISTER.match(register) for register in registers}
        if None in targets or {int(match.group(1)) for match in targets} != {bit}:
            print(f"error: bit {bit}: {used_name} reaches {sorted(registers)}, not reg_rdata[{bit}] alone")
            errors += 1

    if errors:
        print(f"ID TIES FAIL: {errors} errors")
        sys.exit(1)
    print("ID TIES PASS: 32 pairs, each bit on the tie cell of its value and the other cell open")


if __name__ == "__main__":
    main()
