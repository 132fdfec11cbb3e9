#!/usr/bin/env python3
"""Each replacement network computes the function of the banned cell that it replaces."""
import argparse
import glob
import gzip
import itertools
import os
import re
import sys

from late_release import group_end

VTS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
SUFFIX = "_ASAP7_75t_"


def fail(message):
    print(f"NETWORKS FAIL {message}")
    sys.exit(1)


def closed_group_end(text, start):
    end = group_end(text, start)
    if end < 0:
        fail(f"unbalanced braces after offset {start}")
    return end


def read_cells(folder, vt):
    """Inputs and output functions of every cell in the TT Liberty files of one threshold voltage."""
    paths = sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_*_{VTS[vt]}_TT_nldm_2*.lib*")))
    if not paths:
        fail(f"no TT Liberty for {VTS[vt]} in {folder}")
    cells = {}
    for path in paths:
        with (gzip.open(path, "rt") if path.endswith(".gz") else open(path)) as stream:
            text = stream.read()
        for header in re.finditer(r'^[ \t]*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text, re.M):
            body = text[header.end():closed_group_end(text, header.end() - 1)]
            inputs = set()
            outputs = {}
            for pin in re.finditer(r'^[ \t]*pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', body, re.M):
                pin_body = body[pin.end():closed_group_end(body, pin.end() - 1)]
                # direction and function precede the nested timing groups
                head = pin_body.split("{")[0]
                direction = re.search(r"^\s*direction\s*:\s*\"?(\w+)", head, re.M)
                function = re.search(r'^\s*function\s*:\s*"([^"]*)"', head, re.M)
                if direction and direction.group(1) == "input":
                    inputs.add(pin.group(1))
                elif direction and direction.group(1) == "output" and function:
                    outputs[pin.group(1)] = function.group(1)
            cells[header.group(1)] = (inputs, outputs)
    return cells


def evaluate(function, values):
    expression = function
    if not re.fullmatch(r"[A-Za-z0-9_!*+^() ]*", expression):
        fail(f"function not understood: {function}")
    expression = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")
    try:
        return bool(eval(expression, {"__builtins__": {}}, dict(values)))
    except (NameError, SyntaxError) as error:
        fail(f"function {function}: {error}")


def parse_networks(path):
    networks = {}
    for number, line in enumerate(open(path).read().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = re.fullmatch(r"(\w+):\s*(.+)", line)
        if not match:
            fail(f"{path}:{number}: line not understood: {line}")
        cells = []
        for part in match.group(2).split(";"):
            words = part.split()
            if len(words) < 2 or not all(re.fullmatch(r"\w+=\w+", word) for word in words[1:]):
                fail(f"{path}:{number}: cell not understood: {part.strip()}")
            cells.append((words[0], dict(word.split("=") for word in words[1:])))
        if match.group(1) in networks:
            fail(f"{path}:{number}: second network for {match.group(1)}")
        networks[match.group(1)] = cells
    return networks


def simulate(network, cells, vt, values):
    nets = dict(values)
    pending = list(network)
    while pending:
        ready = [cell for cell in pending if all(net in nets for pin, net in cell[1].items()
                                                 if pin in cells[cell[0] + SUFFIX + vt][0])]
        if not ready:
            fail(f"network loops or reads an undriven net: {network}")
        for master, pins in ready:
            inputs, outputs = cells[master + SUFFIX + vt]
            local = {pin: nets[pins[pin]] for pin in inputs}
            for pin, function in outputs.items():
                nets[pins[pin]] = evaluate(function, local)
            pending.remove((master, pins))
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--networks", required=True)
    parser.add_argument("--release", required=True, help="the derived release, with banned.txt and lib/NLDM")
    parser.add_argument("--kit", required=True, help="the installed platform, for the banned cells' functions")
    args = parser.parse_args()

    stranded = None
    for line in open(os.path.join(args.release, "banned.txt")):
        if line.startswith("stranded "):
            stranded = set(line.split()[2:])
    if not stranded:
        fail(f"no stranded functions listed in {args.release}/banned.txt")
    networks = parse_networks(args.networks)
    if set(networks) != stranded:
        fail(f"networks for {sorted(set(networks) - stranded)} that the release keeps, "
             f"none for {sorted(stranded - set(networks))}")

    for vt in VTS:
        kit = read_cells(os.path.join(args.kit, "lib", "NLDM"), vt)
        release = read_cells(os.path.join(args.release, "lib", "NLDM"), vt)
        for function, network in sorted(networks.items()):
            banned = f"{function}xp33{SUFFIX}{vt}"
            if banned not in kit or banned in release:
                fail(f"{banned} is not a cell of the kit that the release removes")
            inputs, outputs = kit[banned]
            if list(outputs) != ["Y"]:
                fail(f"{banned} has outputs {sorted(outputs)}, not Y alone")
            driven = []
            for master, pins in network:
                cell = master + SUFFIX + vt
                if cell not in release:
                    fail(f"{function}: {cell} is not in the release")
                cell_pins = release[cell][0] | set(release[cell][1])
                if set(pins) != cell_pins:
                    fail(f"{function}: {cell} has pins {sorted(cell_pins)}, the network connects {sorted(pins)}")
                driven += [pins[pin] for pin in release[cell][1]]
                for net in pins.values():
                    if net not in inputs and net != "Y" and not re.fullmatch(r"n\d+", net):
                        fail(f"{function}: net {net} is neither a pin of {banned} nor internal")
            if sorted(driven) != sorted(set(driven)) or "Y" not in driven or set(driven) & inputs:
                fail(f"{function}: outputs {driven} must drive Y and internal nets once each")
            used = {net for _, pins in network for net in pins.values()}
            if not inputs <= used:
                fail(f"{function}: inputs {sorted(inputs - used)} of {banned} left open")
            names = sorted(inputs)
            for bits in itertools.product((False, True), repeat=len(names)):
                values = dict(zip(names, bits))
                if simulate(network, release, vt, values)["Y"] != evaluate(outputs["Y"], values):
                    fail(f"{function} at {vt}: network differs from {banned} at "
                         + " ".join(f"{name}={int(value)}" for name, value in values.items()))
        print(f"{VTS[vt]}: {len(networks)} networks match their banned cells on every input")
    print(f"NETWORKS PASS {len(networks)} functions at L, R and SL")


if __name__ == "__main__":
    main()
