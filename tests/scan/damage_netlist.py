#!/usr/bin/env python3
"""Damaged netlist for the scan self-test"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import trace_chains  # noqa: E402

CHAIN = 5


def connection(pin):
    return re.compile(r"(\.%s\s*\(\s*)(\\\S+\s|[^()\s]+)(\s*\))" % pin)


def rewire(text, span, pin, expression):
    start, end = span
    instance, count = connection(pin).subn(lambda match: match.group(1) + expression + match.group(3),
                                           text[start:end])
    if count != 1:
        raise SystemExit(f"damage: no single {pin} connection in {text[start:end][:80]}")
    return text[:start] + instance + text[end:]


def expression(text, span, pin):
    match = connection(pin).search(text[span[0]:span[1]])
    return match.group(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["swap", "tie-si", "tie-se"])
    parser.add_argument("netlist")
    parser.add_argument("damaged")
    arguments = parser.parse_args()

    netlist = trace_chains.Netlist(arguments.netlist)
    flops = trace_chains.trace(netlist, CHAIN)["flops"]
    middle = len(flops) // 2
    first = flops[middle]
    second = flops[middle + 5]
    text = netlist.text

    # Swap the later instance first, so that the earlier span stays valid
    if arguments.kind == "swap":
        edits = [(netlist.spans[second], expression(text, netlist.spans[first], "SI")),
                 (netlist.spans[first], expression(text, netlist.spans[second], "SI"))]
        for span, source in sorted(edits, reverse=True):
            text = rewire(text, span, "SI", source)
        print(f"damage: SI of {first} and {second} swapped (chain {CHAIN}, flops {middle} and {middle + 5})")
    elif arguments.kind == "tie-si":
        text = rewire(text, netlist.spans[first], "SI", "1'b0")
        print(f"damage: SI of {first} tied low (chain {CHAIN}, flop {middle})")
    else:
        text = rewire(text, netlist.spans[first], "SE", "1'b0")
        print(f"damage: SE of {first} tied low (chain {CHAIN}, flop {middle})")

    with open(arguments.damaged, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
