#!/usr/bin/env python3
# ---------------------------------------------------------------
# scan_chain_swap.py  stitched netlist with two scan inputs swapped
# ---------------------------------------------------------------
import argparse
import re
import sys

INSTANCE = re.compile(r"^ (sg13g2_\w+|RM_\w+) (\\\S+ |\w+) \((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*?)\s*\)")


def read_instances(text):
    instances = []
    for found in INSTANCE.finditer(text):
        pins = dict(PIN.findall(found.group(3)))
        instances.append({"cell": found.group(1), "name": found.group(2).strip(),
                          "pins": pins, "span": found.span(3)})
    return instances


def trace(instances, chain):
    """Flops of one chain in shift order, through buffers on the links."""
    loads = {}
    for instance in instances:
        for pin, net in instance["pins"].items():
            loads.setdefault(net, []).append((instance, pin))
    order = []
    net = "scan_in[%d]" % chain
    while True:
        reached = []
        pending = [net]
        while pending:
            for instance, pin in loads.get(pending.pop(), []):
                if pin == "SCD":
                    reached.append(instance)
                elif instance["cell"].startswith("sg13g2_buf_") and pin == "A":
                    pending.append(instance["pins"]["X"])
        if not reached:
            return order
        if len(reached) > 1:
            sys.exit("chain %d forks after %d flops" % (chain, len(order)))
        order.append(reached[0])
        net = reached[0]["pins"]["Q"]


def main():
    parser = argparse.ArgumentParser(description="Swap the scan inputs of two flops of one chain.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--first", type=int, default=100)
    parser.add_argument("--second", type=int, default=300)
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    order = trace(read_instances(text), arguments.chain)
    if len(order) <= arguments.second:
        sys.exit("chain %d has only %d flops" % (arguments.chain, len(order)))

    # Flop `first` then takes the chain from flop `second - 1`, and flop
    # `second` from flop `first - 1`, so the chain loses the flops between
    # them and they form a loop of their own.
    first, second = order[arguments.first], order[arguments.second]
    edits = sorted([(first, second["pins"]["SCD"]), (second, first["pins"]["SCD"])],
                   key=lambda edit: edit[0]["span"][0], reverse=True)
    for instance, net in edits:
        start, end = instance["span"]
        # An escaped name ends with a space.
        pin = ".SCD(%s%s)" % (net, " " if net.startswith("\\") else "")
        pins, count = re.subn(r"\.SCD\([^()]*?\s*\)", lambda found: pin, text[start:end])
        if count != 1:
            sys.exit("%s has %d SCD pins" % (instance["name"], count))
        text = text[:start] + pins + text[end:]
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print("chain %d of %d flops: scan inputs of flop %d (%s) and flop %d (%s) swapped"
          % (arguments.chain, len(order), arguments.first, first["name"],
             arguments.second, second["name"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
