#!/usr/bin/env python3
"""Netlist mutant for the equivalence self-test"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)(\w+)(\s+)(\\\S+\s|[\w$.\[\]]+)(\s*\()(.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
FLOP = re.compile(r"^S?DFF?\w*_ASAP7_75t_\w+$")
AND2 = re.compile(r"^AND2(x\d+)_ASAP7_75t_(\w+)$")


# Swap the first AND2 whose output feeds a flop's D pin for the OR2 of the same drive and flavour
def mutate(text):
    instances = list(INSTANCE.finditer(text))
    data_nets = set()
    for match in instances:
        if FLOP.match(match.group(2)):
            for pin, net in PIN.findall(match.group(6)):
                if pin == "D":
                    data_nets.add(net)

    for match in instances:
        gate = AND2.match(match.group(2))
        if not gate:
            continue
        outputs = [net for pin, net in PIN.findall(match.group(6)) if pin == "Y"]
        if outputs and outputs[0] in data_nets:
            swapped = f"OR2{gate.group(1)}_ASAP7_75t_{gate.group(2)}"
            start, end = match.span(2)
            return text[:start] + swapped + text[end:], match.group(4).strip(), match.group(2), swapped
    raise ValueError("no AND2 drives a flop's D pin")


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist with one AND2 turned into an OR2.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as stream:
        text = stream.read()
    try:
        text, name, old, new = mutate(text)
    except ValueError as error:
        print(f"mutate_netlist: ERROR {error} in {args.netlist}")
        return 1
    with open(args.output, "w") as stream:
        stream.write(text)
    print(f"mutate_netlist: {name} changed from {old} to {new} in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
