#!/usr/bin/env python3
"""Cells that the late release bans, in a Verilog netlist and a DEF."""
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--banned", required=True, help="banned.txt of the late release")
parser.add_argument("--netlist", required=True, help="Verilog netlist")
parser.add_argument("--def", dest="layout", required=True, help="DEF of the same design")
args = parser.parse_args()


def fail(message):
    print(f"BANNED FAIL {message}")
    sys.exit(1)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


banned = set()
for number, line in enumerate(read(args.banned).splitlines(), 1):
    words = line.split()
    if not words or words[0].startswith("#") or words[0] in {"function", "total", "stranded"}:
        continue
    if words[0] != "cell" or len(words) != 2:
        fail(f"{args.banned}:{number}: line not understood: {line}")
    banned.add(words[1])
if not banned:
    fail(f"no banned cell listed in {args.banned}")

# netlist
text = re.sub(r"/\*.*?\*/", "", re.sub(r"//[^\n]*", "", read(args.netlist)), flags=re.S)
keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
netlist = []
for statement in text.split(";"):
    instance = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(", statement)
    if instance and instance.group(1) not in keywords:
        netlist.append((instance.group(2).lstrip("\\"), instance.group(1)))
if not netlist:
    fail(f"no instance found in {args.netlist}")

# layout
text = read(args.layout)
section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
if not section:
    fail(f"no COMPONENTS section in {args.layout}")
layout = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
if len(layout) != int(section.group(1)):
    fail(f"{len(layout)} components read in {args.layout}, the section declares {section.group(1)}")
layout = [(name.replace("\\", ""), master) for name, master in layout]

found = []
for source, instances in (("netlist", netlist), ("layout", layout)):
    masters = collections.Counter(master for _, master in instances)
    hits = [(name, master) for name, master in instances if master in banned]
    print(f"{source}: {len(instances)} instances of {len(masters)} masters, {len(hits)} banned")
    for name, master in hits:
        print(f"  {source} {master} {name}")
    found += hits

if found:
    fail(f"{len(found)} banned instances ({len(banned)} cells banned)")
print(f"BANNED PASS no instance of the {len(banned)} banned cells")
