#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py : workload power by unit, class and hold share
# ============================================================================
import argparse
import re
from collections import defaultdict

UNITS = [
    ("Lane receivers",                r"g_lane\[\d\]\.u_rx\."),
    ("Frame buffers with tag stores", r"g_lane\[\d\]\.u_buffer\.u_frame_buffer\."),
    ("Read-modify-write engines",     r"g_lane\[\d\]\.u_buffer\.u_rmw\."),
    ("Scrubbers",                     r"g_lane\[\d\]\.u_buffer\.u_scrubber\."),
    ("Locator",                       r"u_bch\.u_locator\."),
    ("Chien search",                  r"u_bch\.u_chien\."),
    ("Corrector",                     r"u_bch\.u_corrector\."),
    ("Readout",                       r"u_readout\."),
    ("Registers",                     r"u_control\.u_regs\."),
    ("AHB slave",                     r"u_control\.u_ahb\."),
    ("Core resets and top level",     r"u_control\.u_reset\."),
]
GROUPS = [
    "Lane counters=u_regs\\.g_lane\\[\\d\\]\\.g_counter",
    "Sequence counters=u_regs\\.g_sequence_lane",
    "Mismatch counters=u_regs\\.g_unit\\[",
    "Other registers of the map=u_regs\\.(?!g_lane|g_sequence|g_unit)",
    "Engine arrival=u_rmw\\.arrival_q",
    "Engine queue=u_rmw\\.(head|tail)_q",
    "Readout arrival data=u_readout\\.data_in_q",
    "Readout pair entries=u_readout\\.(g_entry\\[\\d\\]\\.)?entry_q",
    "Tag entries=u_tag_store\\.g_entry",
    "Port 0 request=u_frame_buffer\\.port0_q",
    "Injection arrival=u_frame_buffer\\.inject_in_q",
    "Locator holding=u_locator\\.g_hold",
]
TOP = "Core resets and top level"
SRAM = "SRAM macros"
CLOCK_PINS = ("CLK", "CLK_N", "GATE_N")
OUTPUT_PINS = ("X", "Y", "Q", "Q_N", "GCLK", "HI", "LO")


def read_power(path):
    power = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            name, cell, internal, switching, leakage, _ = line.rstrip("\n").split("\t")
            power[name] = (cell, float(internal), float(switching), float(leakage))
    return power


def read_groups(path):
    groups = defaultdict(set)
    with open(path) as handle:
        for line in handle:
            match = re.match(r"GROUP (\w+) (.*)$", line.rstrip("\n"))
            if match:
                groups[match.group(1)].add(match.group(2))
    return groups


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_netlist(path):
    """Instance to cell and pin-to-net map of a flat Verilog netlist."""
    with open(path) as handle:
        text = handle.read()
    cells = {}
    pins = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    for cell, name, body in statement.findall(text):
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        name = name.lstrip("\\").strip()
        cells[name] = cell
        pins[name] = {pin: net.strip().lstrip("\\") for pin, net in connection.findall(body)}
    return cells, pins


def clock_pin_caps(liberty):
    caps = {}
    cell = pin = None
    with open(liberty) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*capacitance\s*:\s*([\d.]+)", line)
            if match and cell and pin in CLOCK_PINS + ("clk0", "clk1"):
                caps.setdefault((cell, pin), float(match.group(1)))
    return caps


def unit_of(name, rules):
    return next((label for label, rule in rules if rule.match(name)), None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="folder of a finished sign-off run")
    parser.add_argument("--clock-only", required=True, help="register power with data pins quiet")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--macro-mw", type=float, default=5.0)
    parser.add_argument("--period-ns", type=float, default=12.5)
    parser.add_argument("--group", action="append", metavar="LABEL=REGEX",
                        help="registers whose names match REGEX, summed under LABEL")
    args = parser.parse_args()
    args.group = args.group or GROUPS

    power = read_power(f"{args.run}/power/instances.tsv")
    clock_only = read_power(args.clock_only)
    groups = read_groups(f"{args.run}/power/clocks.log")
    activity = read_activity(f"{args.run}/activity/activity.tcl")
    cells, pins = read_netlist(f"{args.run}/layout/final.v")
    caps = clock_pin_caps(args.liberty)
    caps.update({(cell, pin): 0.00689 for cell, pin in [("sky130_sram_1kbyte_1rw1r_32x256_8", "clk0"),
                                                          ("sky130_sram_1kbyte_1rw1r_32x256_8", "clk1")]})
    rules = [(label, re.compile(prefix)) for label, prefix in UNITS]
    physical = re.compile(r"sky130_fd_sc_hd__(fill|tapvpwrvgnd|decap|fakediode)_")
    missing = [name for name in power if name not in cells and not physical.match(power[name][0])]
    if missing:
        raise SystemExit(f"{len(missing)} instances of the power table are not in the netlist, first {missing[0]}")

    # ---------------------------------------------------------------- nets
    driver = {}
    sinks = defaultdict(list)
    for name, connections in pins.items():
        for pin, net in connections.items():
            if pin in OUTPUT_PINS or pin.startswith("dout"):
                driver[net] = name
            else:
                sinks[net].append((name, pin))

    # ---------------------------------------------------------------- units of unnamed cells
    units = {}
    for name in cells:
        if cells[name].startswith("sky130_sram"):
            units[name] = SRAM
        else:
            units[name] = unit_of(name, rules)

    def traced_unit(name, depth=0):
        if units.get(name):
            return units[name]
        if depth > 30:
            return TOP
        for pin, net in pins[name].items():
            if pin in OUTPUT_PINS:
                continue
            source = driver.get(net)
            if source and source != name:
                return traced_unit(source, depth + 1)
        for pin, net in pins[name].items():
            if pin in OUTPUT_PINS:
                for sink, _ in sinks.get(net, []):
                    if units.get(sink):
                        return units[sink]
        return TOP

    # ---------------------------------------------------------------- clock tree loads by unit
    clock_cells = groups["clock"]
    registers = groups["sequential"]
    below = {}

    def loads(name):
        if name in below:
            return below[name]
        total = defaultdict(float)
        below[name] = total
        for pin, net in pins[name].items():
            if pin not in OUTPUT_PINS:
                continue
            for sink, sink_pin in sinks.get(net, []):
                if sink in clock_cells and sink not in registers:
                    for unit, weight in loads(sink).items():
                        total[unit] += weight
                elif sink_pin in CLOCK_PINS + ("clk0", "clk1"):
                    unit = units[sink] if units[sink] == SRAM else traced_unit(sink)
                    total[(unit, sink)] += caps.get((cells[sink], sink_pin), 0.0018)
        return total

    # ---------------------------------------------------------------- hold share of each register
    clock_rate = 2e9 / args.period_ns

    def hold_fraction(name):
        connections = pins[name]
        clock_pin = next((pin for pin in CLOCK_PINS if pin in connections), None)
        edges = activity.get(f"{name}.{clock_pin}", (0.0, 0.0))[0] / 2
        output = next((pin for pin in ("Q", "Q_N", "GCLK") if pin in connections), None)
        changes = activity.get(f"{name}.{output}", (0.0, 0.0))[0] if output else 0.0
        if edges <= 0:
            return edges, 1.0
        return edges, max(0.0, min(1.0, 1 - changes / edges))

    sink_tree = defaultdict(float)
    rows = defaultdict(lambda: defaultdict(float))
    classes = defaultdict(lambda: defaultdict(float))
    for name, (cell, internal, switching, leakage) in power.items():
        if name not in cells:
            rows[TOP]["logic"] += internal + switching
            rows[TOP]["leakage"] += leakage
            classes["Fill, tap and decap cells"]["internal"] += internal
            classes["Fill, tap and decap cells"]["switching"] += switching
            classes["Leakage"]["leakage"] += leakage
        elif units[name] == SRAM:
            rows[SRAM]["sram"] += internal + switching + args.macro_mw * 1e-3
            rows[SRAM]["leakage"] += leakage
            classes["SRAM, Liberty"]["internal"] += internal
            classes["SRAM, Liberty"]["switching"] += switching
            classes["SRAM, added estimate"]["internal"] += args.macro_mw * 1e-3
            classes["Leakage"]["leakage"] += leakage
        elif name in registers and name in clock_only and not cells[name].startswith("sky130_fd_sc_hd__dl"):
            unit = traced_unit(name)
            clock_part = clock_only[name][1]
            edges, hold = hold_fraction(name)
            row = rows[unit]
            row["flops"] += 1
            row["free"] += any(abs(edges - rate) < 0.01 * rate for rate in (clock_rate / 2, clock_rate / 4))
            row["flop_clock"] += clock_part
            row["flop_clock_hold"] += clock_part * hold
            row["flop_data"] += internal - clock_part
            row["flop_switching"] += switching
            row["leakage"] += leakage
            classes["Flip-flop clock pins"]["internal"] += clock_part
            classes["Flip-flop data, internal"]["internal"] += internal - clock_part
            classes["Flip-flop outputs, switching"]["switching"] += switching
            classes["Leakage"]["leakage"] += leakage
        elif name in registers:
            unit = traced_unit(name)
            rows[unit]["latch"] += internal + switching
            rows[unit]["leakage"] += leakage
            classes["Latches"]["internal"] += internal
            classes["Latches"]["switching"] += switching
            classes["Leakage"]["leakage"] += leakage
        elif name in clock_cells:
            weights = loads(name)
            total = sum(weights.values())
            share = defaultdict(float)
            for (unit, sink), weight in weights.items():
                share[unit] += weight / total if total else 0.0
            if not total:
                share[TOP] = 1.0
            for (unit, sink), weight in weights.items():
                sink_tree[sink] += (internal + switching) * weight / total
            for unit, fraction in share.items():
                rows[unit]["tree"] += (internal + switching) * fraction
                rows[unit]["leakage"] += leakage * fraction
            held = 0.0
            for (unit, sink), weight in weights.items():
                if sink in registers and sink in clock_only:
                    held += weight / total * hold_fraction(sink)[1]
                    rows[unit]["tree_hold"] += (internal + switching) * weight / total * hold_fraction(sink)[1]
            classes["Clock tree cells and wires"]["internal"] += internal
            classes["Clock tree cells and wires"]["switching"] += switching
            classes["Leakage"]["leakage"] += leakage
        else:
            unit = traced_unit(name)
            rows[unit]["logic"] += internal + switching
            rows[unit]["leakage"] += leakage
            classes["Combinational and repair cells"]["internal"] += internal
            classes["Combinational and repair cells"]["switching"] += switching
            classes["Leakage"]["leakage"] += leakage

    def mw(value):
        return f"{value * 1e3:8.2f}"

    # ---------------------------------------------------------------- class table
    print("CLASSES (mW)")
    print(f"{'Class':34s} {'Internal':>8s} {'Switch':>8s} {'Leakage':>8s} {'Total':>8s}")
    grand = 0.0
    for label, parts in classes.items():
        total = parts["internal"] + parts["switching"] + parts["leakage"]
        grand += total
        print(f"{label:34s} {mw(parts['internal'])} {mw(parts['switching'])} {mw(parts['leakage'])} {mw(total)}")
    print(f"{'Total':34s} {'':8s} {'':8s} {'':8s} {mw(grand)}")

    # ---------------------------------------------------------------- unit table
    print()
    print("UNITS (mW)")
    header = ("Unit", "Flops", "Free", "Tree", "FF clk", "FF data", "FF sw", "Logic", "Latch", "SRAM", "Leak", "Total",
              "Held %", "Tree held")
    print("{:30s} {:>6s} {:>6s} {:>8s} {:>8s} {:>8s} {:>8s} {:>8s} {:>8s} {:>8s} {:>8s} {:>8s} {:>7s} {:>9s}".format(*header))
    order = [label for label, _ in UNITS] + [SRAM]
    for unit in order:
        row = rows[unit]
        total = sum(row[key] for key in ("tree", "flop_clock", "flop_data", "flop_switching", "logic", "latch", "sram",
                                         "leakage"))
        held = 100 * row["flop_clock_hold"] / row["flop_clock"] if row["flop_clock"] else 0.0
        print(f"{unit:30s} {int(row['flops']):6d} {int(row['free']):6d} {mw(row['tree'])} {mw(row['flop_clock'])} "
              f"{mw(row['flop_data'])} {mw(row['flop_switching'])} {mw(row['logic'])} {mw(row['latch'])} "
              f"{mw(row['sram'])} {mw(row['leakage'])} {mw(total)} {held:7.1f} {mw(row['tree_hold'])}")

    # ---------------------------------------------------------------- register groups
    if args.group:
        print()
        print("GROUPS (mW)")
        print(f"{'Group':34s} {'Flops':>6s} {'Free':>6s} {'Tree':>8s} {'FF clk':>8s} {'Held %':>7s} {'Held mW':>8s}")
        for item in args.group:
            label, pattern = item.split("=", 1)
            rule = re.compile(pattern)
            flops = free = 0
            tree = clock = held = 0.0
            for name in clock_only:
                if not rule.search(name) or cells[name].startswith("sky130_fd_sc_hd__dl"):
                    continue
                edges, hold = hold_fraction(name)
                flops += 1
                free += any(abs(edges - rate) < 0.01 * rate for rate in (clock_rate / 2, clock_rate / 4))
                tree += sink_tree[name]
                clock += clock_only[name][1]
                held += (sink_tree[name] + clock_only[name][1]) * hold
            share = 100 * held / (tree + clock) if tree + clock else 0.0
            print(f"{label:34s} {flops:6d} {free:6d} {mw(tree)} {mw(clock)} {share:7.1f} {mw(held)}")

    # ---------------------------------------------------------------- SRAM ports
    print()
    print("SRAM PORTS")
    print(f"{'Macro':44s} {'Port':>4s} {'Selected %':>10s} {'Idle edges %':>12s} {'Clock mW':>8s}")
    for name in sorted(n for n in cells if units[n] == SRAM):
        for port in ("0", "1"):
            edges = activity.get(f"{name}.clk{port}", (0.0, 0.0))[0] / 2
            deselected = activity.get(f"{name}.csb{port}", (0.0, 1.0))[1]
            clock_mw = power[name][1] * 1e3 / 2
            print(f"{name:44s} {port:>4s} {100 * (1 - deselected):10.1f} {100 * deselected:12.1f} {clock_mw:8.3f}"
                  f"  ({edges / 1e6:.2f} M edges/s)")


if __name__ == "__main__":
    main()
