#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

SCAN_CELL = re.compile(r"^sg13g2_sdf")
PASS_CELL = re.compile(r"^sg13g2_(buf|inv|dlygate)")
PASS_OUTPUTS = ("X", "Y")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
BLOCK = "antenna_quad"


class Netlist:
    def __init__(self, text, top):
        self.widths = {}
        self.instances = {}
        self.aliases = {}
        self.loads = defaultdict(list)
        self.ports = {}
        self.parse(text, top)

    def find(self, net):
        while self.aliases.get(net, net) != net:
            net = self.aliases[net]
        return net

    def join(self, a, b):
        a = self.find(a)
        b = self.find(b)
        if a != b:
            self.aliases[a] = b

    def parse(self, text, top):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
        if not match:
            raise ValueError(f"no module {top}")
        tokens = TOKEN.findall(match.group(1))
        statements = []
        current = []
        for token in tokens:
            if token == ";":
                statements.append(current)
                current = []
            else:
                current.append(token)
        for tokens in statements[1:]:
            if not tokens:
                continue
            head = tokens[0]
            if head in ("input", "output", "inout", "wire"):
                self.declare(tokens)
            elif head == "assign":
                left, right = self.split_assign(tokens[1:])
                for a, b in zip(self.bits(left), self.bits(right)):
                    if not b.startswith("'"):
                        self.join(a, b)
            elif len(tokens) > 2 and tokens[2] == "(":
                self.instance(tokens)
            else:
                raise ValueError("unparsed statement: " + " ".join(tokens[:12]))

    def declare(self, tokens):
        kind = tokens[0]
        rest = tokens[1:]
        low, high = 0, 0
        bus = False
        if rest and rest[0] == "[":
            close = rest.index("]")
            high, low = int(rest[1]), int(rest[3])
            bus = True
            rest = rest[close + 1:]
        for name in [token for token in rest if token != ","]:
            name = name.rstrip()
            self.widths[name] = (high, low) if bus else None
            if kind != "wire":
                self.ports[name] = kind

    def split_assign(self, tokens):
        equal = tokens.index("=")
        return tokens[:equal], tokens[equal + 1:]

    # every bit of an expression, most significant first, constants as 'b0 and 'b1

    def bits(self, tokens):
        result = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("{", "}", ","):
                index += 1
                continue
            if "'" in token:
                size, value = token.split("'")
                value = value[1:].replace("_", "")
                digits = bin(int(value, 2 if token.split("'")[1][0] in "bB" else 16))[2:]
                digits = digits.zfill(int(size))
                result.extend("'" + digit for digit in digits)
                index += 1
                continue
            name = token.rstrip()
            select = None
            if index + 1 < len(tokens) and tokens[index + 1] == "[":
                close = tokens.index("]", index)
                select = tokens[index + 2:close]
                index = close + 1
            else:
                index += 1
            if select is None:
                width = self.widths.get(name)
                if width is None:
                    result.append(name)
                else:
                    high, low = width
                    step = -1 if high >= low else 1
                    result.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
            elif len(select) == 1:
                result.append(f"{name}[{select[0]}]")
            else:
                high, low = int(select[0]), int(select[2])
                step = -1 if high >= low else 1
                result.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
        return [self.clean(bit) for bit in result]

    def clean(self, name):
        return name[1:] if name.startswith("\\") else name

    def instance(self, tokens):
        cell = tokens[0]
        name = self.clean(tokens[1].rstrip())
        pins = {}
        index = 3
        while index < len(tokens):
            if tokens[index] == ".":
                pin = tokens[index + 1]
                depth = 0
                start = index + 3
                end = start
                while True:
                    if tokens[end] == "(":
                        depth += 1
                    elif tokens[end] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                connected = self.bits(tokens[start:end])
                if len(connected) == 1:
                    pins[pin] = connected[0]
                else:
                    width = len(connected)
                    for offset, net in enumerate(connected):
                        pins[f"{pin}[{width - 1 - offset}]"] = net
                index = end + 1
            else:
                index += 1
        self.instances[name] = (cell, pins)

    def index_loads(self):
        self.outputs = defaultdict(list)
        for name, kind in self.ports.items():
            if kind == "output":
                for bit in self.bits([name]):
                    self.outputs[self.find(bit)].append(bit)
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if not net.startswith("'"):
                    self.loads[self.find(net)].append((name, pin))


# follow one net through buffers and inverters to scan inputs, block pins and ports

def successors(netlist, net):
    found = []
    inverted = {netlist.find(net): 0}
    pending = [netlist.find(net)]
    while pending:
        net = pending.pop()
        parity = inverted[net]
        for port in netlist.outputs.get(net, []):
            found.append(("port", port, parity))
        for name, pin in netlist.loads.get(net, []):
            cell, pins = netlist.instances[name]
            if SCAN_CELL.match(cell) and pin == "SCD":
                found.append(("flop", name, parity))
            elif cell == BLOCK and pin.startswith("scan_in"):
                found.append(("block", f"{name}/{pin}", parity))
            elif PASS_CELL.match(cell) and pin == "A":
                for output in PASS_OUTPUTS:
                    if output in pins:
                        following = netlist.find(pins[output])
                        if following not in inverted:
                            inverted[following] = parity ^ cell.startswith("sg13g2_inv")
                            pending.append(following)
    return found


def trace(netlist, bit, ports_of_chain):
    flops = []
    parity = 0
    blocks = []
    faults = []
    net = netlist.find(f"scan_in[{bit}]")
    seen = set()
    while True:
        found = successors(netlist, net)
        flops_here = [item for item in found if item[0] == "flop"]
        blocks_here = [item for item in found if item[0] == "block"]
        ports_here = [item for item in found if item[0] == "port" and item[1] in ports_of_chain]
        if len(flops_here) + len(blocks_here) > 1:
            faults.append(f"forks after {flops[-1] if flops else 'scan_in'}")
            break
        if flops_here:
            kind, name, step = flops_here[0]
            if name in seen:
                faults.append(f"loops at {name}")
                break
            seen.add(name)
            flops.append(name)
            parity ^= step
            cell, pins = netlist.instances[name]
            output = pins.get("Q") or pins.get("Q_N")
            if output is None:
                faults.append(f"{name} drives nothing")
                break
            parity ^= "Q" not in pins
            net = netlist.find(output)
            continue
        if blocks_here:
            kind, pin, step = blocks_here[0]
            parity ^= step
            name, port = pin.split("/")
            blocks.append((pin, len(flops)))
            back = port.replace("scan_in", "scan_out")
            cell, pins = netlist.instances[name]
            if back not in pins:
                faults.append(f"{name} has no {back} connection")
                break
            net = netlist.find(pins[back])
            continue
        if ports_here:
            parity ^= ports_here[0][2]
            return flops, parity, blocks, faults
        faults.append(f"ends after {flops[-1] if flops else 'scan_in'} without reaching scan_out[{bit}]")
        break
    return flops, parity, blocks, faults


# a copy of the netlist text with the scan input of one flop tied low

def cut(text, flop):
    name = flop if re.fullmatch(r"[A-Za-z_]\w*", flop) else "\\" + flop
    pattern = re.compile(r"(\s" + re.escape(name) + r"\s*\([^;]*?\.SCD\()[^)]*\)", re.S)
    copy, count = pattern.subn(lambda match: match.group(1) + "1'b0)", text, count=1)
    if count != 1:
        raise ValueError(f"cannot cut {flop}")
    return copy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="scan bits, such as 0-3 or 0-19")
    parser.add_argument("--block-chains", default="", help="bits that pass through a hardened partition")
    parser.add_argument("--plusargs", help="write the chain lengths as simulator plusargs")
    parser.add_argument("--cut-chain", type=int, help="write a copy with this chain cut in the middle")
    parser.add_argument("--cut-out")
    args = parser.parse_args()

    def bit_list(text):
        bits = []
        for part in filter(None, text.split(",")):
            first, _, last = part.partition("-")
            bits.extend(range(int(first), int(last or first) + 1))
        return bits

    chains = bit_list(args.chains)
    through_block = set(bit_list(args.block_chains))
    with open(args.netlist) as source:
        text = source.read()
    netlist = Netlist(text, args.top)
    netlist.index_loads()

    scan_flops = {name for name, (cell, pins) in netlist.instances.items() if SCAN_CELL.match(cell)}
    on_chains = set()
    failures = 0
    plusargs = []
    lengths = {}
    for bit in chains:
        if netlist.find(f"scan_in[{bit}]") not in netlist.loads:
            print(f"scan_chains: FAIL chain {bit}: no net on scan_in[{bit}]")
            failures += 1
            continue
        flops, parity, blocks, faults = trace(netlist, bit, {f"scan_out[{bit}]"})
        lengths[bit] = flops
        on_chains.update(flops)
        if bit in through_block:
            expected = f"u_quad{bit // 4}/scan_in[{bit % 4}]"
            if [pin for pin, _ in blocks] != [expected]:
                faults.append(f"passes {[pin for pin, _ in blocks] or 'no partition'}, not {expected}")
        elif blocks:
            faults.append(f"passes {blocks[0][0]}")
        detail = f"{len(flops)} flops" + (f", through {blocks[0][0]}" if blocks else "")
        detail += ", inverted" if parity else ""
        if faults:
            failures += 1
            print(f"scan_chains: FAIL chain {bit}: {detail}; " + "; ".join(faults))
        else:
            print(f"scan_chains: ok   chain {bit}: {detail}")
        plusargs.append(f"+length{bit}={len(flops)} +invert{bit}={parity}")

    missing = scan_flops - on_chains
    if missing:
        failures += 1
        print(f"scan_chains: FAIL {len(missing)} of {len(scan_flops)} scan flops are on no chain, "
              f"such as {sorted(missing)[0]}")

    if args.plusargs:
        with open(args.plusargs, "w") as target:
            target.write(" ".join(plusargs) + "\n")

    if args.cut_chain is not None:
        flops = lengths.get(args.cut_chain) or []
        if not flops:
            print(f"scan_chains: chain {args.cut_chain} has no flop to cut")
            return 1
        victim = flops[len(flops) // 2]
        with open(args.cut_out, "w") as target:
            target.write(f"// generated by scripts/scan_chains.py: chain {args.cut_chain} cut at {victim}\n")
            target.write(cut(text, victim))
        print(f"scan_chains: wrote {args.cut_out} with the scan input of {victim} tied low")

    verdict = "FAIL" if failures else "PASS"
    print(f"scan_chains: {verdict} {args.top}, {len(chains)} chains, {len(on_chains)} of {len(scan_flops)} flops traced")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
