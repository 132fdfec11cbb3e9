#!/usr/bin/env python3
"""Derive the kit's late release from the installed ASAP7 platform."""
import argparse
import collections
import fnmatch
import gzip
import os
import re
import shutil
import sys

BANNED = ["ICG*_ASAP7_75t_SL"] + [f"*xp33*_ASAP7_75t_{vt}" for vt in ("L", "R", "SL")]
CAP_SCALE = 1.1
SCALED_LAYERS = range(1, 8)
CORNERS = ("SS", "FF", "TT")
VTS = ("RVT", "LVT", "SLVT")
MACRO = "fakeram7_256x256.lib"

# the files that flow/kit.tcl and sign-off read: every family at every corner and threshold voltage, and
# of the two fast SIMPLE_RVT releases only the one that matches the others
LIBERTY = re.compile(r"^asap7sc7p5t_(?P<family>[A-Z]+)_(?P<vt>RVT|LVT|SLVT)_(?P<corner>SS|FF|TT)_nldm_2\d+\.lib(\.gz)?$")
LIBERTY_SKIPPED = {"asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407.lib.gz"}

CELL_NAME = re.compile(r"^(?P<function>[A-Z0-9]+?)x(?P<drive>p?\d+(p\d+)?f?(DC)?)_ASAP7_75t_(?P<vt>R|L|SL)$")


def fail(message):
    sys.exit(f"late release: {message}")


def banned(cell):
    return any(fnmatch.fnmatchcase(cell, pattern) for pattern in BANNED)


def split_name(cell):
    match = CELL_NAME.match(cell)
    if not match:
        fail(f"cannot split cell name {cell} into function, drive and threshold voltage")
    return match.group("function"), match.group("vt")


def open_text(path, mode):
    if path.endswith(".gz"):
        return gzip.open(path, mode + "t", compresslevel=6)
    return open(path, mode)


# liberty
def group_end(text, start):
    """Index just past the brace that closes the group whose opening brace is at start."""
    depth = 0
    for token in re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|[{}]', re.S).finditer(text, start):
        if token.group() == "{":
            depth += 1
        elif token.group() == "}":
            depth -= 1
            if depth == 0:
                return token.end()
    return -1


def strip_cells(text, path):
    cells = []
    removed = []
    pieces = []
    position = 0
    header = re.compile(r'^[ \t]*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', re.M)
    for match in header.finditer(text):
        if match.start() < position:
            fail(f"{path}: cell {match.group(1)} found inside another cell")
        name = match.group(1)
        cells.append(name)
        if not banned(name):
            continue
        end = group_end(text, match.end() - 1)
        if end < 0:
            fail(f"{path}: cell {name} has no closing brace")
        if text[end:end + 1] == "\n":
            end += 1
        pieces.append(text[position:match.start()])
        position = end
        removed.append(name)
    pieces.append(text[position:])
    if not cells:
        fail(f"{path}: no cell found")
    return "".join(pieces), cells, removed


def derive_liberty(kit, out):
    source_dir = os.path.join(kit, "lib", "NLDM")
    target_dir = os.path.join(out, "lib", "NLDM")
    os.makedirs(target_dir, exist_ok=True)
    names = sorted(name for name in os.listdir(source_dir) if LIBERTY.match(name) and name not in LIBERTY_SKIPPED)
    found = collections.Counter((LIBERTY.match(name).group("vt"), LIBERTY.match(name).group("corner")) for name in names)
    families = {LIBERTY.match(name).group("family") for name in names}
    for vt in VTS:
        for corner in CORNERS:
            if found[(vt, corner)] != len(families):
                fail(f"{found[(vt, corner)]} Liberty files for {vt} at {corner}, against {len(families)} families")

    cells_by_corner = collections.defaultdict(set)
    removed_by_corner = collections.defaultdict(set)
    for name in names:
        corner = LIBERTY.match(name).group("corner")
        with open_text(os.path.join(source_dir, name), "r") as stream:
            text = stream.read()
        derived, cells, removed = strip_cells(text, name)
        with open_text(os.path.join(target_dir, name), "w") as stream:
            stream.write(f"/* late release: {name} of the installed kit without the banned cells, written by eco/late_release.py */\n")
            stream.write(derived)
        cells_by_corner[corner].update(cells)
        removed_by_corner[corner].update(removed)

        # the written file must hold no banned cell
        with open_text(os.path.join(target_dir, name), "r") as stream:
            left = [cell for cell in re.findall(r'^[ \t]*cell\s*\(\s*"?([^")\s]+)', stream.read(), re.M) if banned(cell)]
        if left:
            fail(f"{name}: banned cells left after removal: {' '.join(left)}")
        print(f"{name}: {len(cells)} cells, {len(removed)} removed")

    reference = cells_by_corner[CORNERS[0]]
    for corner in CORNERS[1:]:
        if cells_by_corner[corner] != reference or removed_by_corner[corner] != removed_by_corner[CORNERS[0]]:
            fail(f"the cells at {corner} differ from those at {CORNERS[0]}")

    # the macro is unchanged, and kit.tcl reads it from the same folder as the cells
    macro = os.path.join(target_dir, MACRO)
    if os.path.lexists(macro):
        os.remove(macro)
    os.symlink(os.path.join(os.path.abspath(source_dir), MACRO), macro)
    return sorted(reference), sorted(removed_by_corner[CORNERS[0]]), len(names)


# extraction rules
def derive_rules(kit, out):
    source = os.path.join(kit, "rcx_patterns.rules")
    lines = open(source).read().split("\n")
    written = []
    metal = None
    pattern = None
    rows_left = 0
    scaled = 0
    tables = collections.Counter()
    for number, line in enumerate(lines, 1):
        words = line.split()
        header = re.match(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\b", line)
        if header:
            metal = int(header.group(1))
            pattern = header.group(2)
            # "Metal 3 OVER 1 UNDER 5" is an over-under table
            if re.match(r"^Metal \d+ OVER \d+ UNDER \d+$", line):
                pattern = "OVERUNDER"
            written.append(line)
            continue
        count = re.match(r"^DIST count (\d+) width [0-9.]+$", line)
        if count:
            if rows_left:
                fail(f"{source}:{number}: table started with {rows_left} rows of the last one unread")
            rows_left = int(count.group(1))
            tables[(metal, pattern)] += 1
            written.append(line)
            continue
        if len(words) == 4 and all(re.match(r"^-?[0-9.]+(e[-+]?\d+)?$", word) for word in words):
            if not rows_left:
                fail(f"{source}:{number}: value row outside a table")
            rows_left -= 1
            # separation, coupling, fringe, resistance; in a RESOVER table the first three are spacings
            if pattern != "RESOVER" and metal in SCALED_LAYERS:
                separation, coupling, fringe, resistance = words
                words = [separation, f"{float(coupling) * CAP_SCALE:.6g}", f"{float(fringe) * CAP_SCALE:.6g}", resistance]
                line = " ".join(words)
                scaled += 1
            written.append(line)
            continue
        if line == "END DIST":
            if rows_left:
                fail(f"{source}:{number}: table ended with {rows_left} rows missing")
        elif not (line == "" or re.match(r"^(Extraction Rules for OpenRCX|DIAGMODEL (ON|OFF)|LayerCount \d+|DensityRate .*"
                                          r"|DensityModel \d+|END DensityModel \d+|WIDTH Table \d+ entries: .*)$", line)):
            fail(f"{source}:{number}: line not understood: {line}")
        written.append(line)
    if rows_left:
        fail(f"{source}: file ended inside a table")
    for metal_index in SCALED_LAYERS:
        for kind in ("OVER", "UNDER", "DIAGUNDER"):
            if not tables[(metal_index, kind)]:
                fail(f"{source}: no {kind} table for metal {metal_index}")
    with open(os.path.join(out, "rcx_patterns.rules"), "w") as stream:
        stream.write("\n".join(written))
    return scaled, sum(tables.values())


# layer rc for the flow
def derive_layer_rc(kit, out):
    source = os.path.join(kit, "setRC.tcl")
    written = ["# late release: the kit's setRC.tcl with the capacitance of M1 to M7 and of the signal and clock wires",
               f"# times {CAP_SCALE}, written by eco/late_release.py"]
    layers = set()
    for number, line in enumerate(open(source).read().split("\n"), 1):
        layer = re.match(r"^set_layer_rc -layer M(\d+) -resistance (\S+) -capacitance (\S+)$", line)
        wire = re.match(r"^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)$", line)
        if layer and int(layer.group(1)) in SCALED_LAYERS:
            line = (f"set_layer_rc -layer M{layer.group(1)} -resistance {layer.group(2)} "
                    f"-capacitance {float(layer.group(3)) * CAP_SCALE:.6g}")
            layers.add(int(layer.group(1)))
        elif wire:
            line = f"set_wire_rc -{wire.group(1)} -resistance {wire.group(2)} -capacitance {float(wire.group(3)) * CAP_SCALE:.6g}"
            layers.add(wire.group(1))
        elif not (line == "" or line.startswith("#") or re.match(r"^set_layer_rc -(via V\d+|layer M(8|9)) ", line)):
            fail(f"{source}:{number}: line not understood: {line}")
        written.append(line)
    if layers != set(SCALED_LAYERS) | {"signal", "clock"}:
        fail(f"{source}: capacitance set for {sorted(map(str, layers))}, not for M1 to M7 and both wire kinds")
    with open(os.path.join(out, "setRC.tcl"), "w") as stream:
        stream.write("\n".join(written))


# banned cells by function and threshold voltage
def write_banned(out, cells, removed, files):
    by_function = collections.defaultdict(collections.Counter)
    allowed = collections.defaultdict(set)
    for cell in cells:
        function, vt = split_name(cell)
        if cell in removed:
            by_function[function][vt] += 1
        else:
            allowed[function].add(cell)
    stranded = sorted(function for function in by_function if not allowed[function])

    lines = [f"# late release, written by eco/late_release.py: {len(removed)} of the {len(cells)} cells of each corner removed",
             f"# from {files} Liberty files, by the patterns {' '.join(BANNED)}",
             "# function, then banned cells at L, R and SL"]
    for function in sorted(by_function):
        counts = by_function[function]
        lines.append(f"function {function} {counts['L']} {counts['R']} {counts['SL']}")
    totals = collections.Counter(split_name(cell)[1] for cell in removed)
    lines.append(f"total {totals['L']} {totals['R']} {totals['SL']}")
    lines.append("# functions with no cell left at any drive strength or threshold voltage")
    lines.append(f"stranded {len(stranded)} {' '.join(stranded)}")
    lines += [f"cell {cell}" for cell in removed]
    with open(os.path.join(out, "banned.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return by_function, stranded, totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="the installed platform, $FLOW_HOME/platforms/asap7")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if not os.path.isdir(args.kit):
        fail(f"no platform at {args.kit}")
    # the folder also holds the make target's content hash, so only the release's own files are cleared
    os.makedirs(args.out, exist_ok=True)
    shutil.rmtree(os.path.join(args.out, "lib"), ignore_errors=True)
    for name in ("banned.txt", "rcx_patterns.rules", "setRC.tcl"):
        if os.path.exists(os.path.join(args.out, name)):
            os.remove(os.path.join(args.out, name))

    cells, removed, files = derive_liberty(args.kit, args.out)
    scaled, tables = derive_rules(args.kit, args.out)
    derive_layer_rc(args.kit, args.out)
    by_function, stranded, totals = write_banned(args.out, cells, removed, files)

    print(f"liberty: {files} files, {len(removed)} of the {len(cells)} cells of each corner removed "
          f"(L {totals['L']}, R {totals['R']}, SL {totals['SL']}) in {len(by_function)} functions")
    print(f"functions with no cell left: {len(stranded)}: {' '.join(stranded)}")
    print(f"extraction rules: {scaled} rows of M1 to M7 scaled by {CAP_SCALE} in {tables} tables")
    print(f"layer rc: M1 to M7, signal and clock wire capacitance scaled by {CAP_SCALE}")


if __name__ == "__main__":
    main()
