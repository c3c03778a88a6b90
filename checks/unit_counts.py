#!/usr/bin/env python3
# ============================================================================
# unit_counts.py : cells and area of a flat netlist by unit
# ============================================================================
import re
import sys
from collections import defaultdict

UNITS = [
    ("Lane receivers",           r"g_lane\[\d\]\.u_rx\."),
    ("Frame buffers",            r"g_lane\[\d\]\.u_buffer\.u_frame_buffer\."),
    ("Read-modify-write engines", r"g_lane\[\d\]\.u_buffer\.u_rmw\."),
    ("Scrubbers",                r"g_lane\[\d\]\.u_buffer\.u_scrubber\."),
    ("Locator",                  r"u_bch\.u_locator\."),
    ("Chien search",             r"u_bch\.u_chien\."),
    ("Corrector",                r"u_bch\.u_corrector\."),
    ("Readout",                  r"u_readout\."),
    ("Registers",                r"u_control\.u_regs\."),
    ("AHB slave",                r"u_control\.u_ahb\."),
    ("Core resets",              r"u_control\.u_reset\."),
]


def cell_areas(liberty_files):
    areas = {}
    for path in liberty_files:
        name = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    name = match.group(1)
                    continue
                match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
                if match and name and name not in areas:
                    areas[name] = float(match.group(1))
    return areas


def instances(netlist):
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
    with open(netlist) as handle:
        text = handle.read()
    for cell, name in pattern.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        yield cell, name.lstrip("\\")


def main():
    netlist, liberty_files = sys.argv[1], sys.argv[2:]
    areas = cell_areas(liberty_files)
    counts = defaultdict(int)
    flops = defaultdict(int)
    area = defaultdict(float)
    unknown = set()
    rules = [(label, re.compile(prefix)) for label, prefix in UNITS]
    for cell, name in instances(netlist):
        if cell not in areas:
            unknown.add(cell)
            continue
        if cell.startswith("sky130_sram"):
            label = "SRAM macros"
        else:
            label = next((label for label, rule in rules if rule.match(name)), "Top level")
        counts[label] += 1
        area[label] += areas[cell]
        if re.match(r"sky130_fd_sc_hd__(s?df|sdff|edf|dlx)", cell):
            flops[label] += 1
    if unknown:
        sys.exit("cells without Liberty: " + " ".join(sorted(unknown)))

    order = [label for label, _ in UNITS] + ["Top level", "SRAM macros"]
    print(f"{'Unit':28s} {'Cells':>8s} {'Flops':>8s} {'Area um2':>12s}")
    for label in order:
        print(f"{label:28s} {counts[label]:8d} {flops[label]:8d} {area[label]:12.1f}")
    cells = sum(counts[label] for label in order if label != "SRAM macros")
    cell_area = sum(area[label] for label in order if label != "SRAM macros")
    print(f"{'Standard cells':28s} {cells:8d} {sum(flops.values()):8d} {cell_area:12.1f}")


if __name__ == "__main__":
    main()
