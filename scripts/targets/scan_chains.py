#!/usr/bin/env python3
# Scan chain lengths and balance

import argparse
import re
import sys

from netlist import ParseError, fail, read_netlist

HEADER = re.compile(r"chain (\S+) (\S+) (\d+)$")
BLOCK_ENTRY = re.compile(r"(\S+) (scan_in\[\d+\]) (scan_out\[\d+\])$")
SINGLE = re.compile(r"\S+$")


def read_chains(path):
    """Return [(input, output, [member, ...])] with each member ('cell', name) or ('block', instance, in, out)."""
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            header = HEADER.fullmatch(line)
            if header:
                chains.append((header.group(1), header.group(2), int(header.group(3)), []))
                continue
            if not line.startswith("  ") or not chains:
                raise ParseError(f"{path}:{number}: unparsed line '{line}'")
            body = line[2:]
            entry = BLOCK_ENTRY.fullmatch(body)
            if entry:
                chains[-1][3].append(("block", entry.group(1), entry.group(2), entry.group(3)))
            elif SINGLE.fullmatch(body):
                chains[-1][3].append(("cell", body.replace("\\[", "[").replace("\\]", "]")))
            else:
                raise ParseError(f"{path}:{number}: unparsed line '{line}'")
    if not chains:
        raise ParseError(f"{path}: no chain")
    for input_port, _, count, members in chains:
        if count != len(members):
            raise ParseError(f"{path}: chain from {input_port} lists {len(members)} members, its header says {count}")
    return [(input_port, output_port, members) for input_port, output_port, _, members in chains]


def classify(members, masters, label, seen):
    """Count a chain's flip-flops and lockup latches by the netlist's masters, and list its block entries."""
    flops = 0
    latches = 0
    entries = []
    for member in members:
        if member[0] == "block":
            entries.append(member[1:])
            continue
        name = member[1]
        if name not in masters:
            raise ParseError(f"{label}: chain member {name} is not in the netlist")
        if name in seen:
            raise ParseError(f"{label}: chain member {name} is in two chains")
        seen.add(name)
        master = masters[name]
        if master.startswith("SDF"):
            flops += 1
        elif master.startswith("DLL") or master.startswith("DHL"):
            latches += 1
        else:
            raise ParseError(f"{label}: chain member {name} is a {master}, neither a scan flip-flop nor a latch")
    return flops, latches, entries


def judge(label, lengths, tolerance):
    """Print the spread of a set of chain lengths against the mean and return 1 on a miss."""
    mean = sum(lengths) / len(lengths)
    spread = 100.0 * max(abs(length - mean) for length in lengths) / mean
    verdict = "PASS" if spread <= tolerance else "FAIL"
    print(f"FIGURE scan_chain_spread_pct {spread:.2f} {label}: {len(lengths)} chains, "
          f"{min(lengths)} to {max(lengths)} flip-flops, mean {mean:.1f}")
    print(f"{verdict} scan_balance {label}: largest distance from the mean {spread:.2f}%, at most {tolerance:g}%")
    return verdict == "FAIL"


def cover(label, masters, seen):
    """Print whether every scan flip-flop of the netlist is in a chain and return 1 on a miss."""
    scan = {name for name, master in masters.items() if master.startswith("SDF")}
    outside = sorted(scan - seen)
    verdict = "PASS" if not outside else "FAIL"
    first = f", first {outside[0]}" if outside else ""
    print(f"{verdict} scan_cover {label}: {len(scan) - len(outside)} of {len(scan)} scan flip-flops in a chain{first}")
    return verdict == "FAIL"


def main():
    parser = argparse.ArgumentParser(description="scan chain lengths at both levels")
    parser.add_argument("--block", nargs=4, required=True, metavar=("MODULE", "CHAINS", "NETLIST", "COUNT"),
                        help="hardened block: module name, chain list, routed netlist and planned chain count")
    parser.add_argument("--top", nargs=4, required=True, metavar=("MODULE", "CHAINS", "NETLIST", "COUNT"))
    parser.add_argument("--tolerance", type=float, required=True, help="largest distance from the mean in percent")
    arguments = parser.parse_args()
    block_module, block_list, block_netlist, block_count = arguments.block
    top_module, top_list, top_netlist, top_count = arguments.top

    failures = 0
    try:
        # Block chains
        print(f"Reading {block_netlist}")
        block_masters = {name: master for master, name in read_netlist(block_netlist)[block_module]}
        print(f"Reading {block_list}")
        block_chains = read_chains(block_list)
        if len(block_chains) != int(block_count):
            fail(f"{block_module}: {len(block_chains)} chains listed, {block_count} planned")
        block_lengths = {}
        seen = set()
        for input_port, output_port, members in block_chains:
            flops, latches, entries = classify(members, block_masters, f"{block_module} {input_port}", seen)
            if entries:
                fail(f"{block_module} {input_port}: a block chain enters another block")
            block_lengths[(input_port, output_port)] = flops
            print(f"FIGURE scan_chain_length {flops} {block_module} {input_port} to {output_port}, {latches} lockup latches")
        failures += cover(block_module, block_masters, seen)
        failures += judge(block_module, list(block_lengths.values()), arguments.tolerance)

        # Top chains, the spine segment alone and then with the block chains that each runs through
        print(f"Reading {top_netlist}")
        top_masters = {name: master for master, name in read_netlist(top_netlist)[top_module]}
        print(f"Reading {top_list}")
        top_chains = read_chains(top_list)
        if len(top_chains) != int(top_count):
            fail(f"{top_module}: {len(top_chains)} chains listed, {top_count} planned")
        segments = []
        totals = []
        used = set()
        seen = set()
        for input_port, output_port, members in top_chains:
            flops, latches, entries = classify(members, top_masters, f"{top_module} {input_port}", seen)
            total = flops
            for instance, block_input, block_output in entries:
                if top_masters.get(instance) != block_module:
                    fail(f"{top_module} {input_port}: {instance} is not a {block_module}")
                if (block_input, block_output) not in block_lengths:
                    fail(f"{top_module} {input_port}: {block_module} has no chain {block_input} to {block_output}")
                if (instance, block_input) in used:
                    fail(f"{top_module} {input_port}: {instance} {block_input} is in two top chains")
                used.add((instance, block_input))
                total += block_lengths[(block_input, block_output)]
            segments.append(flops)
            totals.append(total)
            print(f"FIGURE scan_chain_length {total} {top_module} {input_port} to {output_port}: {flops} spine "
                  f"flip-flops, {latches} lockup latches, then {', '.join(f'{i} {b}' for i, b, _ in entries)}")
        instances = [name for name, master in top_masters.items() if master == block_module]
        missing = [(instance, chain[0]) for instance in instances for chain in block_lengths
                   if (instance, chain[0]) not in used]
        if missing:
            fail(f"{len(missing)} block chains are in no top chain, first {missing[0][0]} {missing[0][1]}")
        failures += cover(top_module, top_masters, seen)
        failures += judge(f"{top_module} spine segments", segments, arguments.tolerance)
        failures += judge(f"{top_module} full chains", totals, arguments.tolerance)
    except ParseError as error:
        fail(str(error))

    print("SCAN CHAIN TARGET " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
