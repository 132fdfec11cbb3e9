#!/usr/bin/env python3
"""Feed points of the tile's supply bumps on the block's M9 straps, as power.sources for sign-off."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file", nargs="?", default="build/snoop_filter/final.def")
parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of each rail, um")
parser.add_argument("--first", type=float, default=25.0, help="VDD bump nearest the die's lower left corner, um from it in x and y")
parser.add_argument("--layer", default="M9")
args = parser.parse_args()

units = None
die = None
straps = {"VDD": [], "VSS": []}
net = None
in_special = False
stripe = re.compile(r"(?:ROUTED|NEW)\s+" + args.layer + r"\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                    r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")
try:
    with open(args.def_file) as lines:
        for line in lines:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                    continue
                shape = stripe.search(line)
                if shape and net in straps:
                    width, x1, y1, x2, y2 = shape.groups()
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    if x1 == x2:
                        straps[net].append((int(x1), min(int(y1), int(y2)), max(int(y1), int(y2))))
except OSError as error:
    sys.exit(f"cannot read {args.def_file}: {error}")
if units is None or die is None:
    sys.exit(f"{args.def_file} has no UNITS or DIEAREA")
for name, found in straps.items():
    if not found:
        sys.exit(f"{args.def_file} has no vertical {args.layer} stripe on {name}")

die_width = (die[2] - die[0]) / units
die_height = (die[3] - die[1]) / units
offsets = {"VDD": args.first, "VSS": args.first + args.pitch / 2}


def lattice(offset, length):
    position = offset % args.pitch
    while position < length:
        yield position
        position += args.pitch


print(f"# {args.pitch:g} um per rail, a VDD bump at ({args.first:g}, {args.first:g}) um, "
      f"VSS offset by {args.pitch / 2:g} um in x and y")
for name, offset in offsets.items():
    # a bump centred on the outline is left to the neighbour
    columns = [x for x in lattice(offset, die_width) if x > 0]
    rows = [y for y in lattice(offset, die_height) if y > 0]

    lines = []
    for bump_x in columns:
        points = []
        for bump_y in rows:
            centre, bottom, top = min(straps[name], key=lambda strap: abs(strap[0] / units - bump_x))
            if not bottom / units <= bump_y <= top / units:
                sys.exit(f"{name} bump at ({bump_x}, {bump_y}) is off the nearest strap's length")
            points.append(f'["{args.layer}", {centre / units:.2f}, {bump_y:g}]')
        lines.append("  " + ", ".join(points) + ",")

    print(f"sources.{name} = [")
    print("\n".join(lines))
    print("]")
