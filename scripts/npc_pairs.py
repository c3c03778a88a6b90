#!/usr/bin/env python3
"""List pairs of standard cells whose NPC shapes break npc.2 when they abut.

Usage: $PYTHON_EXE scripts/npc_pairs.py LAYOUT.def [SPACING_UM]

Every master that the DEF places is read from the kit's cell GDS. Each
ordered pair (left, right) is set side by side in one row, as legalization
abuts them, and the merged NPC layer (95/20) is checked for spacing and
notches under SPACING_UM (0.27 um, rule npc.2) within 0.3 um of the shared
edge. Rows flip whole, so a pair in a flipped row gives the same result.
The output names the masters that need placement padding (flow/config.tcl).
Exit status 1 if a master of the DEF is missing from the GDS.
"""
import os
import re
import sys

import klayout.db as db

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", "sky130_fd_sc_hd")
NPC = (95, 20)


def masters_of(def_path):
    names = set()
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*- \S+ (\S+)", line)
                if match:
                    names.add(match.group(1))
    return sorted(names)


def widths():
    text = open(os.path.join(KIT, "lef", "sky130_fd_sc_hd.lef")).read()
    result = {}
    for match in re.finditer(r"MACRO (\S+)(.*?)END \1", text, re.S):
        size = re.search(r"SIZE ([\d.]+) BY", match.group(2))
        if size:
            result[match.group(1)] = float(size.group(1))
    return result


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    spacing = float(sys.argv[2]) if len(sys.argv) > 2 else 0.27
    layout = db.Layout()
    layout.read(os.path.join(KIT, "gds", "sky130_fd_sc_hd.gds"))
    npc = layout.layer(*NPC)
    dbu = layout.dbu
    width = widths()
    shapes = {}
    missing = []
    for name in masters_of(sys.argv[1]):
        if not name.startswith("sky130_fd_sc_hd__"):
            continue
        cell = layout.cell(name)
        if cell is None or name not in width:
            missing.append(name)
            continue
        region = db.Region(cell.begin_shapes_rec(npc))
        region.merge()
        if not region.is_empty():
            shapes[name] = region
    limit = int(round(spacing / dbu))
    reach = int(round(0.3 / dbu))
    pairs = []
    for left, left_region in shapes.items():
        edge = int(round(width[left] / dbu))
        window = db.Box(edge - reach, -10 * limit, edge + reach, int(round(3.0 / dbu)))
        for right, right_region in shapes.items():
            merged = left_region + right_region.moved(edge, 0)
            merged.merge()
            hits = [pair for pair in merged.space_check(limit).each() if pair.bbox().overlaps(window)]
            if hits:
                pairs.append((left, right))
    print(f"# {len(shapes)} placed masters with NPC shapes; pairs that leave NPC under {spacing} um")
    for left, right in pairs:
        print(f"left {left}  right {right}")
    counts = {}
    for left, right in pairs:
        counts[left] = counts.get(left, 0) + 1
        counts[right] = counts.get(right, 0) + 1
    print("# masters by number of bad pairs: " + ", ".join(f"{name} {count}" for name, count in
                                                         sorted(counts.items(), key=lambda item: -item[1])))
    if missing:
        print(f"error: {len(missing)} masters not in the kit's GDS or LEF, first {missing[0]}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
