#!/usr/bin/env python3
"""Scan chain trace"""

import argparse
import json
import re
import sys
from collections import defaultdict

CHAINS = 16
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")
COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*", re.S)
MODEL = re.compile(r"\bmodule\s+(\S+?)\s*[(;](.*?)\bendmodule\b", re.S)
MODEL_PORT = re.compile(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:\[[^\]]*\])?\s*([A-Za-z_]\w*)")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
OTHER_FLOP = re.compile(r"^(DFF|ASYNC_DFF)\w*_ASAP7_75t_")
LATCH = re.compile(r"^D[HL]Lx\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_")
SHIFT_PINS = ("SI", "SE", "CLK")


class NetlistError(Exception):
    pass


class TraceError(Exception):
    pass


def blank(match):
    return re.sub(r"[^\n]", " ", match.group())


def read_models(paths):
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = COMMENT.sub(blank, handle.read())
        for name, body in MODEL.findall(text):
            outputs[name] = {pin for direction, pin in MODEL_PORT.findall(body) if direction == "output"}
    return outputs


class Netlist:
    def __init__(self, path):
        self.widths = {}
        self.cells = {}
        self.pins = {}
        self.spans = {}
        self.loads = defaultdict(list)
        with open(path) as handle:
            self.text = handle.read()
        matches = list(TOKEN.finditer(COMMENT.sub(blank, self.text)))
        self.tokens = [match.group() for match in matches]
        self.starts = [match.start() for match in matches]
        self.position = 0
        self.parse()

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position]

    def expect(self, token):
        found = self.next()
        if found != token:
            offset = self.starts[self.position - 1]
            raise NetlistError(f"netlist: expected '{token}', found '{found}' at offset {offset}")

    def span_bits(self, name, high, low):
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def bits(self):
        token = self.next()
        if token == "{":
            result = self.bits()
            while self.peek() == ",":
                self.next()
                result += self.bits()
            self.expect("}")
            return result
        if "'" in token or token.isdigit():
            width = int(token.split("'")[0]) if "'" in token else 32
            return [f"const:{token}"] * width
        if self.peek() == "[":
            self.next()
            index = int(self.next())
            if self.peek() == ":":
                self.next()
                low = int(self.next())
                self.expect("]")
                return self.span_bits(token, index, low)
            self.expect("]")
            return [f"{token}[{index}]"]
        if token in self.widths:
            return self.span_bits(token, *self.widths[token])
        return [token]

    def parse(self):
        while self.next() != "module":
            pass
        self.top = self.next()
        while self.next() != ";":
            pass
        while True:
            start = self.starts[self.position]
            token = self.next()
            if token == "endmodule":
                self.body_end = start
                return
            if token in ("input", "output", "inout", "wire"):
                span = None
                if self.peek() == "[":
                    self.next()
                    high = int(self.next())
                    self.expect(":")
                    span = (high, int(self.next()))
                    self.expect("]")
                while True:
                    name = self.next()
                    if span:
                        self.widths[name] = span
                    if self.next() == ";":
                        break
            elif token == "assign":
                target = self.bits()
                self.expect("=")
                source = self.bits()
                self.expect(";")
                if len(target) != len(source):
                    raise NetlistError(f"netlist: assign of {len(source)} bits to {len(target)}")
                for sink, driver in zip(target, source):
                    self.loads[driver].append(("assign", sink))
            elif token == "module":
                raise NetlistError("netlist: more than one module, the trace needs a flat netlist")
            else:
                self.instance(token, start)

    def instance(self, cell, start):
        if self.peek() == "#":
            raise NetlistError(f"netlist: parameters on an instance of {cell}")
        name = self.next()
        self.cells[name] = cell
        pins = {}
        self.expect("(")
        while self.peek() != ")":
            self.expect(".")
            pin = self.next()
            self.expect("(")
            pins[pin] = self.bits() if self.peek() != ")" else []
            self.expect(")")
            if self.peek() == ",":
                self.next()
        self.expect(")")
        self.expect(";")
        self.pins[name] = pins
        self.spans[name] = (start, self.starts[self.position - 1] + 1)
        for pin, nets in pins.items():
            for net in nets:
                self.loads[net].append((name, pin))

    def net(self, name, pin):
        nets = self.pins[name].get(pin, [])
        if len(nets) != 1:
            raise TraceError(f"{name} ({self.cells[name]}) has no single net on {pin}")
        return nets[0]


# Follow a net through buffers and inverters to the next chain element
def next_element(netlist, start, owner):
    found = []
    visited = set()
    frontier = [(start, 0)]
    while frontier:
        net, parity = frontier.pop()
        if net in visited:
            continue
        visited.add(net)
        if net.startswith("scan_out["):
            found.append(("port", net, parity))
        for name, pin in netlist.loads.get(net, []):
            if name == "assign":
                frontier.append((pin, parity))
                continue
            cell = netlist.cells[name]
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", name, parity))
            elif LATCH.match(cell) and pin == "D":
                found.append(("latch", name, parity))
            elif BUFFER.match(cell) and pin == "A":
                frontier.append((netlist.net(name, "Y"), parity))
            elif INVERTER.match(cell) and pin == "A":
                frontier.append((netlist.net(name, "Y"), parity ^ 1))
    if not found:
        raise TraceError(f"the chain ends at {owner}: its output reaches no SI pin, lockup latch or scan_out")
    if len(found) > 1:
        targets = ", ".join(item[1] for item in found[:4])
        raise TraceError(f"the chain forks after {owner} into {targets}")
    return found[0]


def trace(netlist, chain):
    port = f"scan_in[{chain}]"
    flops = []
    latches = []
    parity = 0
    net = port
    owner = port
    seen = set()
    while True:
        kind, name, step_parity = next_element(netlist, net, owner)
        parity ^= step_parity
        if kind == "port":
            if name != f"scan_out[{chain}]":
                raise TraceError(f"{port} arrives at {name}")
            return {"chain": chain, "flops": flops, "latches": latches, "inverting": parity}
        if name in seen:
            raise TraceError(f"the chain from {port} loops at {name}")
        seen.add(name)
        if kind == "flop":
            flops.append(name)
            parity ^= 1
            net = netlist.net(name, "QN")
        else:
            latches.append(name)
            net = netlist.net(name, "Q")
        owner = name


# Keep the fan-in of every scan flop's SI, SE and CLK, of every latch and of scan_out
def shift_cone(netlist, outputs):
    drivers = defaultdict(list)
    for name, pins in netlist.pins.items():
        for pin, nets in pins.items():
            if pin in outputs[netlist.cells[name]]:
                for net in nets:
                    drivers[net].append(name)
    aliases = {}
    for driver, loads in netlist.loads.items():
        for name, sink in loads:
            if name == "assign":
                aliases[sink] = driver

    kept = set()
    pending = []
    for name, cell in netlist.cells.items():
        if SCAN_FLOP.match(cell) or LATCH.match(cell):
            pending.append(name)
    nets = [f"scan_out[{chain}]" for chain in range(CHAINS)]
    while pending or nets:
        if pending:
            name = pending.pop()
            if name in kept:
                continue
            kept.add(name)
            cell = netlist.cells[name]
            for pin, pin_nets in netlist.pins[name].items():
                if pin in outputs[cell] or (SCAN_FLOP.match(cell) and pin not in SHIFT_PINS):
                    continue
                nets.extend(pin_nets)
        else:
            net = nets.pop()
            while net in aliases:
                net = aliases[net]
            pending.extend(drivers.get(net, []))
    return kept


def write_cone(netlist, kept, path):
    removed = sorted(netlist.spans[name] for name in netlist.cells if name not in kept)
    with open(path, "w") as handle:
        position = 0
        for start, end in removed:
            handle.write(netlist.text[position:start])
            position = end
        handle.write(netlist.text[position:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True, help="Verilog models of every cell")
    parser.add_argument("--include", required=True, help="chain table for the testbench")
    parser.add_argument("--json", required=True, help="flop order of every chain")
    parser.add_argument("--cone", help="write the logic that shift depends on to this file")
    arguments = parser.parse_args()

    print(f"trace: reading {arguments.netlist}", flush=True)
    try:
        outputs = read_models(arguments.models)
        netlist = Netlist(arguments.netlist)
        unmodelled = sorted({cell for cell in netlist.cells.values() if cell not in outputs})
        if unmodelled:
            raise NetlistError(f"no model for {', '.join(unmodelled)}")
    except (NetlistError, OSError, IndexError, ValueError) as error:
        print(f"SCAN ERROR: {error}")
        return 2
    scan_flops = {name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell)}
    other_flops = sorted({cell for cell in netlist.cells.values() if OTHER_FLOP.match(cell)})
    print(f"trace: {len(netlist.cells)} instances, {len(scan_flops)} scan flops", flush=True)
    for cell in other_flops:
        count = sum(1 for other in netlist.cells.values() if other == cell)
        print(f"trace: {count} {cell} without a scan input stay off the chains")

    # Trace every chain from its scan_in
    chains = []
    for chain in range(CHAINS):
        try:
            chains.append(trace(netlist, chain))
        except TraceError as error:
            print(f"SCAN FAIL: chain {chain}: {error}")
            return 1

    # Check that every scan flop sits on exactly one chain
    failures = []
    chained = [name for chain in chains for name in chain["flops"]]
    if len(chained) != len(set(chained)):
        failures.append("a scan flop appears on two chains")
    missing = sorted(scan_flops - set(chained))
    if missing:
        failures.append(f"{len(missing)} scan flops are on no chain, for example {', '.join(missing[:3])}")

    # Check the balance
    lengths = [len(chain["flops"]) for chain in chains]
    if max(lengths) - min(lengths) > 1:
        failures.append(f"chain lengths range from {min(lengths)} to {max(lengths)}, more than one flop apart")

    print("trace: chain  length  latches  inverting")
    for chain in chains:
        print(f"trace: {chain['chain']:5d}  {len(chain['flops']):6d}  {len(chain['latches']):7d}  "
              f"{'yes' if chain['inverting'] else 'no':>9s}")
    print(f"trace: {len(chained)} flops on {CHAINS} chains of {min(lengths)} to {max(lengths)}, "
          f"{sum(len(chain['latches']) for chain in chains)} lockup latches")

    with open(arguments.include, "w") as handle:
        handle.write(f"// Generated by tests/scan/trace_chains.py from {arguments.netlist}\n")
        for chain in chains:
            index = chain["chain"]
            handle.write(f"chain_length[{index}] = {len(chain['flops'])}; "
                         f"chain_inverting[{index}] = {chain['inverting']}; "
                         f"chain_latches[{index}] = {len(chain['latches'])};\n")
    with open(arguments.json, "w") as handle:
        json.dump({"netlist": arguments.netlist, "chains": chains}, handle, indent=1)

    if arguments.cone:
        kept = shift_cone(netlist, outputs)
        write_cone(netlist, kept, arguments.cone)
        print(f"trace: {len(kept)} of {len(netlist.cells)} instances drive the chains, their enables or "
              f"their clocks, written to {arguments.cone}")

    for failure in failures:
        print(f"SCAN FAIL: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
