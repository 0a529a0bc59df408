#!/usr/bin/env python3
"""Trace the scan chains of a placed netlist and write each chain's length and inversion."""

import argparse
import re
import sys
from collections import defaultdict

# CELL KINDS
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_\w+$")

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def split_bits(expression):
    """Bits of a pin expression, MSB first; a concatenation gives one entry a bit."""
    expression = expression.strip()
    if expression.startswith("{"):
        inner = expression[1:-1]
        return [part.strip() for part in re.split(r",(?![^\[]*\])", inner) if part.strip()]
    return [expression] if expression else []


def normalise(net):
    net = net.strip()
    if net.startswith("\\"):
        return net.split()[0]
    return net


def read_netlist(path, top):
    text = strip_comments(open(path).read())
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, flags=re.S)
    if not match:
        sys.exit(f"chains: no module {top} in {path}")
    body = match.group(1)
    instances = []
    assigns = []
    ports = {}
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            width = re.search(r"\[(\d+):(\d+)\]", statement)
            names = statement.split("]")[-1] if width else " ".join(words[1:])
            for name in names.replace(",", " ").split():
                ports[name] = (words[0], int(width.group(1)) if width else None)
            continue
        if words[0] == "assign":
            left, right = statement.split("assign", 1)[1].split("=", 1)
            assigns.append((normalise(left), normalise(right)))
            continue
        if words[0] in KEYWORDS:
            continue
        cell = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not cell:
            continue
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", cell.group(3)):
            pins[pin] = split_bits(expression)
        instances.append((cell.group(1), cell.group(2), pins))
    return instances, assigns, ports


class Graph:
    """Loads of each net, for following a chain through buffers, inverters and flops."""

    def __init__(self, instances, assigns):
        self.loads = defaultdict(list)
        self.flops = 0
        for master, name, pins in instances:
            if BUFFER.match(master) or INVERTER.match(master):
                for net in pins.get("A", []):
                    self.loads[normalise(net)].append(("gate", master, name, pins))
            elif SCAN_FLOP.match(master):
                self.flops += 1
                for net in pins.get("SI", []):
                    self.loads[normalise(net)].append(("flop", master, name, pins))
            elif master == "pbc_slice":
                for bit, net in enumerate(reversed(pins.get("scan_in", []))):
                    self.loads[normalise(net)].append(("block", master, name, pins, bit))
        for left, right in assigns:
            self.loads[right].append(("assign", left))

    def reach(self, net, inverted, seen):
        """Every chain element or net that the net reaches through buffers and inverters."""
        found = []
        found.append(("net", net, inverted))
        for load in self.loads.get(net, []):
            if load[0] == "gate":
                _, master, name, pins = load
                if name in seen:
                    continue
                seen.add(name)
                for output in pins.get("Y", []):
                    found += self.reach(normalise(output), inverted ^ bool(INVERTER.match(master)), seen)
            elif load[0] == "assign":
                found += self.reach(load[1], inverted, seen)
            else:
                found.append((load, net, inverted))
        return found


def trace(graph, chain, scan_in, scan_out, blocks):
    """Length and inversion of one chain, or an error text."""
    net = f"{scan_in}[{chain}]"
    target = f"{scan_out}[{chain}]"
    inverted = False
    length = 0
    visited = set()
    while True:
        reached = graph.reach(net, inverted, set())
        ends = [parity for item, name, parity in reached if item == "net" and name == target]
        steps = [(item, parity) for item, _, parity in reached if item != "net"]
        if len(steps) > 1:
            names = ", ".join(step[0][2] for step in steps[:4])
            return None, f"chain {chain} forks after {length} flops ({names})"
        if ends and steps:
            return None, f"chain {chain} reaches {target} and goes on after {length} flops"
        if ends:
            return (length, ends[0]), None
        if not steps:
            return None, f"chain {chain} ends after {length} flops at net {net}, short of {target}"
        load, parity = steps[0]
        name = load[2]
        if name in visited and load[0] == "flop":
            return None, f"chain {chain} loops at {name}"
        visited.add(name)
        if load[0] == "flop":
            length += 1
            inverted = not parity
            net = normalise(load[3]["QN"][0])
        else:
            bit = load[4]
            block_length, block_inverted = blocks[bit]
            length += block_length
            inverted = parity ^ block_inverted
            outputs = list(reversed(load[3]["scan_out"]))
            net = normalise(outputs[bit])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="one hex word a chain: inversion in bit 16, length below")
    parser.add_argument("--block", help="the slice's own chain file, for a top whose chains pass through slices")
    args = parser.parse_args()

    instances, assigns, ports = read_netlist(args.netlist, args.top)
    if "scan_in" not in ports or "scan_out" not in ports:
        sys.exit("chains: the netlist has no scan_in or scan_out port")
    chains = ports["scan_in"][1] + 1
    if ports["scan_out"][1] + 1 != chains:
        sys.exit("chains: scan_in and scan_out differ in width")

    blocks = {}
    if args.block:
        for bit, line in enumerate(open(args.block).read().split()):
            word = int(line, 16)
            blocks[bit] = (word & 0xFFFF, bool(word >> 16))

    graph = Graph(instances, assigns)
    blocks_in_top = sum(1 for master, _, _ in instances if master == "pbc_slice")
    if blocks_in_top and not blocks:
        sys.exit("chains: the netlist holds slices, and no slice chain file was given")
    expected = graph.flops + blocks_in_top * sum(length for length, _ in blocks.values())

    errors = []
    words = []
    total = 0
    for chain in range(chains):
        result, error = trace(graph, chain, "scan_in", "scan_out", blocks)
        if error:
            errors.append(error)
            words.append("0")
            continue
        length, inverted = result
        total += length
        words.append(f"{(int(inverted) << 16) | length:05x}")
        print(f"chain {chain}: {length} flops, {'inverting' if inverted else 'not inverting'}")

    if not errors and total != expected:
        errors.append(f"the chains hold {total} flops, and the netlist has {expected} scan flops")
    with open(args.out, "w") as out:
        out.write("\n".join(words) + "\n")
    for error in errors:
        print(f"chains: {error}", file=sys.stderr)
    print(f"{chains} chains, {total} of {expected} scan flops")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
