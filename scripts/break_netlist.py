#!/usr/bin/env python3
"""Broken copies of a flat netlist, the bad inputs of the scan and reset simulations."""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


def fail(message):
    print(f"break_netlist: FAIL {message}")
    sys.exit(1)


def instances(text):
    found = {}
    for match in INSTANCE.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        found[match.group(2).lstrip("\\")] = (match.group(1), pins, match.span(3))
    return found


def reconnect(text, cells, name, pin, net):
    """Text with one pin of one instance moved to another net."""
    start, end = cells[name][2]
    body = text[start:end]
    changed, count = re.subn(r"\." + pin + r"\(\s*(\\\S+\s|[^()\s]+)\s*\)", "." + pin + "(" + net.replace("\\", "\\\\") + " )",
                             body)
    if count != 1:
        fail(f"{name} has {count} pins {pin}")
    return text[:start] + changed + text[end:]


def swap_scan_inputs(text, cells, chain_file, chain):
    order = []
    with open(chain_file) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) != 2:
                fail(f"unparsed line in {chain_file}: {line.strip()}")
            if int(fields[0]) == chain:
                order.append(fields[1].replace("\\", ""))
    if len(order) < 8:
        fail(f"chain {chain} has {len(order)} flops")
    first = order[len(order) // 3]
    second = order[2 * len(order) // 3]
    for name in (first, second):
        if name not in cells:
            fail(f"{name} of chain {chain} is not in the netlist")
    first_net = cells[first][1]["SI"]
    second_net = cells[second][1]["SI"]
    # the later instance first, so that the earlier one's span stays valid
    for name, net in sorted([(first, second_net), (second, first_net)], key=lambda item: -cells[item[0]][2][0]):
        text = reconnect(text, cells, name, "SI", net)
    print(f"break_netlist: chain {chain}: SI of {first} (flop {len(order) // 3}) and {second} "
          f"(flop {2 * len(order) // 3}) swapped")
    return text


def drop_reset(text, cells, port):
    drivers = {}
    for name, (master, pins, _) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
    net = port
    for _ in range(8):
        if net not in drivers:
            fail(f"nothing drives {net}")
        name = drivers[net]
        master, pins, _ = cells[name]
        if master.startswith("SDFH"):
            text = reconnect(text, cells, name, "D", pins["QN"])
            print(f"break_netlist: {name} ({master}) behind {port}: D tied to its own QN, its reset lost")
            return text
        if not re.match(r"(BUF|INV|HB)", master):
            fail(f"{port} is driven through {master} {name}, not a flop")
        net = pins["A"]
    fail(f"no flop within 8 buffers of {port}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--swap-chain", type=int)
    parser.add_argument("--chains")
    parser.add_argument("--drop-reset")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    cells = instances(text)
    if not cells:
        fail(f"no instances in {args.netlist}")
    if args.swap_chain is not None:
        text = swap_scan_inputs(text, cells, args.chains, args.swap_chain)
    elif args.drop_reset:
        text = drop_reset(text, cells, args.drop_reset)
    else:
        fail("nothing to break")
    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
