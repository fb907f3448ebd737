#!/usr/bin/env python3
# ---------------------------------------------------------------
# scan_chain_swap.py  stitched netlist with one scan chain broken
# ---------------------------------------------------------------
import argparse
import re
import sys

INSTANCE = re.compile(r"^ (sg13g2_\w+|RM_\w+) (\\\S+ |\w+) \((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*?)\s*\)")

# Cells that repair may put on a link between two flops: buffers, hold
# delay cells and pairs of inverters
LINK_CELL = re.compile(r"^sg13g2_(buf_|dlygate|inv_)")
HOLD_CELL = re.compile(r"^sg13g2_dlygate")


def read_instances(text):
    instances = []
    for found in INSTANCE.finditer(text):
        pins = dict(PIN.findall(found.group(3)))
        instances.append({"cell": found.group(1), "name": found.group(2).strip(),
                          "pins": pins, "span": found.span(3)})
    return instances


def link_output(instance):
    return instance["pins"].get("X", instance["pins"].get("Y"))


def trace(instances, chain):
    """Flops of one chain in shift order, each with the cells on the link
    into its scan input."""
    loads = {}
    for instance in instances:
        for pin, net in instance["pins"].items():
            loads.setdefault(net, []).append((instance, pin))
    order = []
    net = "scan_in[%d]" % chain
    while True:
        reached = []
        pending = [(net, [])]
        while pending:
            source, cells = pending.pop()
            for instance, pin in loads.get(source, []):
                if pin == "SCD":
                    reached.append((instance, cells))
                elif pin == "A" and LINK_CELL.match(instance["cell"]) and len(cells) < 16:
                    pending.append((link_output(instance), cells + [instance]))
        if not reached:
            return order
        if len(reached) > 1:
            sys.exit("chain %d forks after %d flops" % (chain, len(order)))
        order.append(reached[0])
        net = reached[0][0]["pins"]["Q"]


def replace_pin(text, instance, pin, net):
    """Text with one pin of an instance moved to another net."""
    start, end = instance["span"]
    # An escaped name ends with a space.
    new = ".%s(%s%s)" % (pin, net, " " if net.startswith("\\") else "")
    pins, count = re.subn(r"\.%s\([^()]*?\s*\)" % pin, lambda found: new, text[start:end])
    if count != 1:
        sys.exit("%s has %d %s pins" % (instance["name"], count, pin))
    return text[:start] + pins + text[end:]


def swap(text, order, arguments):
    if len(order) <= arguments.second:
        sys.exit("chain %d has only %d flops" % (arguments.chain, len(order)))

    # Flop `first` then takes the chain from flop `second - 1`, and flop
    # `second` from flop `first - 1`, so the chain loses the flops between
    # them and they form a loop of their own.
    first, second = order[arguments.first][0], order[arguments.second][0]
    edits = sorted([(first, second["pins"]["SCD"]), (second, first["pins"]["SCD"])],
                   key=lambda edit: edit[0]["span"][0], reverse=True)
    for instance, net in edits:
        text = replace_pin(text, instance, "SCD", net)
    message = ("chain %d of %d flops: scan inputs of flop %d (%s) and flop %d (%s) swapped"
               % (arguments.chain, len(order), arguments.first, first["name"],
                  arguments.second, second["name"]))
    return text, message


def cut(text, order, arguments):
    # The first link from flop `first` on that passes a hold cell is cut
    # there, since such cells exist only in the repaired netlist.
    for index in range(arguments.first, len(order)):
        flop, cells = order[index]
        holds = [cell for cell in cells if HOLD_CELL.match(cell["cell"])]
        if holds:
            text = replace_pin(text, holds[0], "A", "1'b0")
            message = ("chain %d of %d flops: input of %s (%s) on the link into flop %d (%s) tied low"
                       % (arguments.chain, len(order), holds[0]["name"], holds[0]["cell"],
                          index, flop["name"]))
            return text, message
    sys.exit("chain %d has no hold cell on a link from flop %d on" % (arguments.chain, arguments.first))


def main():
    parser = argparse.ArgumentParser(description="Break one scan chain of a stitched netlist.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--fault", choices=["swap", "cut"], default="swap")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--first", type=int, default=100)
    parser.add_argument("--second", type=int, default=300)
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    order = trace(read_instances(text), arguments.chain)
    if arguments.fault == "swap":
        text, message = swap(text, order, arguments)
    else:
        text, message = cut(text, order, arguments)
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(message)
    return 0


if __name__ == "__main__":
    sys.exit(main())
