#!/usr/bin/env python3
# ----------------------------------------------------------------------
# chains.py: scan chain lengths and inversions from a netlist
# ----------------------------------------------------------------------
"""Trace every scan chain of a flat netlist from scan_in[k] to scan_out[k].

A chain runs from SI to QN of each scan flip-flop, through any buffers and
inverters between them. Each SDFH stage inverts, so the parity of the
flip-flops and inverters on the path decides whether the chain inverts.
Writes a Verilog header for the bench, and optionally a list of each
chain's flip-flops in shift order, and prints one line per chain.
"""

import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]")
SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
REPEATER_PINS = ("A", "Y")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return [token if not token.startswith("\\") else token[1:] for token in TOKEN.findall(text)]


def read_expression(stream, position):
    """One net reference; returns (net or None, next position)."""
    token = stream[position]
    if token == "{":
        depth = 0
        while True:
            if stream[position] == "{":
                depth += 1
            elif stream[position] == "}":
                depth -= 1
                if depth == 0:
                    return None, position + 1
            position += 1
    if token == ")":
        return None, position
    name = token
    position += 1
    if position < len(stream) and stream[position] == "[":
        index = stream[position + 1]
        if stream[position + 2] == ":":
            return None, position + 5
        name = f"{name}[{index}]"
        position += 3
    return name, position


def parse(path):
    with open(path) as handle:
        stream = tokens(handle.read())
    instances = {}
    aliases = {}
    position = 0
    while position < len(stream):
        token = stream[position]
        if token == "endmodule":
            position += 1
        elif token in KEYWORDS - {"assign", "endmodule"}:
            while stream[position] != ";":
                position += 1
            position += 1
        elif token == "assign":
            left, position = read_expression(stream, position + 1)
            if stream[position] != "=":
                raise SystemExit(f"chains: unparsed assign near {left}")
            right, position = read_expression(stream, position + 1)
            if stream[position] != ";":
                raise SystemExit(f"chains: unparsed assign near {left}")
            position += 1
            if left and right:
                aliases[left] = right
        elif stream[position + 2] == "(":
            cell, name = token, stream[position + 1]
            position += 3
            pins = {}
            while stream[position] != ")":
                if stream[position] == ",":
                    position += 1
                    continue
                if stream[position] != ".":
                    raise SystemExit(f"chains: unparsed pin list of {name}")
                pin = stream[position + 1]
                net, position = read_expression(stream, position + 3)
                if stream[position] != ")":
                    raise SystemExit(f"chains: unparsed connection {name}/{pin}")
                position += 1
                if net:
                    pins[pin] = net
            if stream[position + 1] != ";":
                raise SystemExit(f"chains: unparsed instance {name}")
            position += 2
            instances[name] = (cell, pins)
        else:
            raise SystemExit(f"chains: unparsed text at '{' '.join(stream[position:position + 6])}'")
    return instances, aliases


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: chains.py NETLIST CHAINS HEADER [MEMBERS]")
    netlist, chain_count, header = sys.argv[1], int(sys.argv[2]), sys.argv[3]
    members_file = sys.argv[4] if len(sys.argv) == 5 else None
    instances, aliases = parse(netlist)

    def canonical(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    # Loads that carry a chain: SI of a scan flip-flop, A of a buffer or inverter
    loads = {}
    for name, (cell, pins) in instances.items():
        if SCAN_FLOP.match(cell) and "SI" in pins:
            loads.setdefault(canonical(pins["SI"]), []).append((name, "flop"))
        elif (BUFFER.match(cell) or INVERTER.match(cell)) and "A" in pins:
            loads.setdefault(canonical(pins["A"]), []).append((name, "inverter" if INVERTER.match(cell) else "buffer"))

    def reachable(net, end, depth=0):
        """Scan loads and the end port reached from net through repeaters,
        each as (kind, flop, inversions, repeaters)."""
        found = [("end", None, 0, 0)] if net == end else []
        for name, kind in loads.get(net, []):
            if kind == "flop":
                found.append(("flop", name, 0, 0))
            elif depth < 40 and "Y" in instances[name][1]:
                for target, flop, inversions, repeaters in reachable(canonical(instances[name][1]["Y"]), end, depth + 1):
                    found.append((target, flop, inversions + (kind == "inverter"), repeaters + 1))
        return found

    lengths, inverts, members, failed = [], [], [], False
    for chain in range(chain_count):
        net = canonical(f"scan_in[{chain}]")
        end = canonical(f"scan_out[{chain}]")
        flops, inversions, repeaters, visited, order = 0, 0, 0, set(), []
        problem = None
        while problem is None:
            found = reachable(net, end)
            next_flops = [item for item in found if item[0] == "flop"]
            ends = [item for item in found if item[0] == "end"]
            if ends and not next_flops:
                inversions += ends[0][2]
                repeaters += ends[0][3]
                break
            if len(next_flops) != 1 or ends:
                problem = f"{len(next_flops)} scan loads{' and the port' if ends else ''} after {flops} flip-flops at net {net}"
                break
            _, flop, extra_inversions, extra_repeaters = next_flops[0]
            if flop in visited:
                problem = f"loop at {flop}"
                break
            visited.add(flop)
            order.append(flop)
            flops += 1
            inversions += extra_inversions + 1
            repeaters += extra_repeaters
            if "QN" not in instances[flop][1]:
                problem = f"{flop} has no QN net"
                break
            net = canonical(instances[flop][1]["QN"])
        if problem:
            print(f"chain {chain}: {problem}")
            failed = True
            continue
        lengths.append(flops)
        inverts.append(inversions % 2)
        members.append(order)
        print(f"chain {chain}: {flops:6d} flip-flops  {repeaters:4d} repeaters  inverts {'yes' if inversions % 2 else 'no'}")
    if failed or len(lengths) != chain_count:
        print("FAIL")
        sys.exit(1)

    if members_file:
        with open(members_file, "w") as handle:
            for chain, order in enumerate(members):
                for position, flop in enumerate(order):
                    handle.write(f"{chain} {position} {flop}\n")

    with open(header, "w") as handle:
        handle.write("// chain lengths and inversions, written by chains.py\n")
        handle.write(f"localparam int CHAINS = {chain_count};\n")
        values = ", ".join(f"32'd{length}" for length in reversed(lengths))
        handle.write(f"localparam logic [{32 * chain_count - 1}:0] CHAIN_LENGTHS = {{{values}}};\n")
        bits = "".join(str(bit) for bit in reversed(inverts))
        handle.write(f"localparam logic [{chain_count - 1}:0] CHAIN_INVERTS = {chain_count}'b{bits};\n")


if __name__ == "__main__":
    main()
