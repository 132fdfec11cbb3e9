#!/usr/bin/env python3
"""Count the hold buffers of a netlist by the pin class of the endpoints that their chains reach."""
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}


def parse(path):
    text = open(path).read()
    body = text[text.index(";") + 1:]
    drivers = {}
    loads = collections.defaultdict(list)
    masters = {}
    for match in INSTANCE.finditer(body):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "inout", "assign"):
            continue
        masters[name] = master
        for pin, net in CONNECTION.findall(pins):
            if not net:
                continue
            if pin in OUTPUTS or pin.startswith("rd_out"):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return masters, drivers, loads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--prefix", default="hold")
    args = parser.parse_args()
    masters, drivers, loads = parse(args.netlist)
    if not masters:
        sys.exit(f"{args.netlist}: no instances read")
    is_hold = {name for name in masters if re.fullmatch(rf"{args.prefix}\d+", name)}
    outputs = {}
    for net, (name, pin) in drivers.items():
        if name in is_hold:
            outputs[name] = net

    # each buffer is charged to the endpoint pins at the end of its chain
    classes = collections.Counter()
    for name in is_hold:
        seen = set()
        frontier = [outputs.get(name)]
        pins = set()
        while frontier:
            net = frontier.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for load, pin in loads.get(net, []):
                if load in is_hold:
                    frontier.append(outputs.get(load))
                elif masters[load].startswith("fakeram"):
                    pins.add("macro")
                elif pin == "SI":
                    pins.add("scan input (SI)")
                elif pin == "SE":
                    pins.add("scan enable (SE)")
                elif pin == "D":
                    pins.add("data (D)")
                elif masters[load].startswith("ICG"):
                    pins.add("clock-gate enable")
                else:
                    pins.add("logic")
        classes[" + ".join(sorted(pins)) or "unloaded"] += 1
    total = sum(classes.values())
    print(f"hold buffers: {total} of {len(masters)} instances")
    for name, count in classes.most_common():
        print(f"{count:8d}  {100 * count / max(total, 1):5.1f}%  {name}")


if __name__ == "__main__":
    main()
