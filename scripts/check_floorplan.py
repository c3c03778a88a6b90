#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : floorplan, pin, scan and layer targets
# ============================================================================
"""Holds the layout and the flow's settings to the floorplan and scan targets."""

import argparse
import math
import re
import sys
import tomllib
from collections import defaultdict

sys.dont_write_bytecode = True
from layout_db import Design, LayoutError, copy_of_name, kit_library
from report_utilization import utilization

SRAM_NAME = re.compile(r"^g_lane\[(\d+)\]\.u_buffer\.u_sram_(even|odd)\.u_macro$")
METALS = ["met1", "met2", "met3", "met4", "met5"]


class Findings:
    def __init__(self):
        self.items = []

    def expect(self, condition, group, text, key=None):
        self.items.append((bool(condition), group, text, key))
        return condition


def pending_keys(path):
    """The keys of a pending list: the first word of each row."""
    keys = set()
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line[0].isspace() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set\s+(\w+)\s+(\S+)\s*$", line.strip())
            if match:
                settings[match.group(1)] = match.group(2)
    needed = ["target_utilization", "min_channel", "macro_halo_x", "macro_halo_y", "gcell_pitch",
              "sram_top_offset", "sram_top_offset_max", "band_rows", "free_rows",
              "pin_layer_vertical", "pin_layer_horizontal", "min_routing_layer", "max_routing_layer",
              "min_clock_layer", "scan_chains", "spare_band_row"]
    missing = [name for name in needed if name not in settings]
    if missing:
        raise LayoutError(f"{path} lacks settings {missing}")
    return settings


def edge_of(pin, die):
    x, y = pin.x, pin.y
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def bits(name):
    match = re.match(r"^(\w+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


def check_settings(findings, settings, limits):
    top = limits["routing"]["top_layer"]
    findings.expect(settings["max_routing_layer"] == top, "layers",
                    f"flow's top routing layer {settings['max_routing_layer']} (limit {top})")
    for key in ("min_routing_layer", "min_clock_layer", "pin_layer_vertical", "pin_layer_horizontal"):
        findings.expect(METALS.index(settings[key]) <= METALS.index(top), "layers",
                        f"flow's {key} {settings[key]} at or below {top}")
    findings.expect(float(settings["target_utilization"]) == 0.43, "utilization",
                    f"flow's target utilization {settings['target_utilization']} (0.43)")
    findings.expect(float(settings["min_channel"]) >= 60.0, "macros",
                    f"flow's least SRAM channel {settings['min_channel']} um (60)")
    findings.expect(int(settings["scan_chains"]) == 8, "scan", f"flow's scan chains {settings['scan_chains']} (8)")


def check_utilization(findings, floorplan, placed, limits, target, miss_key=None):
    # The target is the revision's utilization at the floorplan: 43% for
    # revision A, which sized the outline, and the figure that the
    # specification (section 16) gives for revision B in that frozen outline.
    # A miss of it may stand only as a row of the pending list (miss_key).
    figures = utilization(floorplan)
    findings.expect(target - 0.5 <= figures["utilization"] <= target + 0.5, "utilization",
                    f"floorplan utilization {figures['utilization']:.2f} % ({target:g} +- 0.5)", miss_key)
    die = floorplan.die
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    goal = next(g for g in limits["goal"] if g["figure"] == "die_aspect_ratio")
    findings.expect(goal["min"] <= aspect <= goal["max"], "utilization",
                    f"die aspect {aspect:.4f} ({goal['min']} to {goal['max']})")
    placed_figures = utilization(placed)
    findings.expect(True, "utilization",
                    f"placed utilization {placed_figures['utilization']:.2f} %, row density {placed_figures['row_density']:.2f} %")


SPARE = re.compile(r"^spares\.(s\d+)\.copy_([abc])\.(\w+)$")
KIT_PREFIX = "sky130_fd_sc_hd__"


def spare_mix(config_path):
    """The cells of one spare group, by name suffix, from the flow's settings."""
    with open(config_path) as handle:
        text = handle.read()
    match = re.search(r"^set spare_logic_mix\s+\{([^}]*)\}", text, re.M)
    flop = re.search(r"^set spare_flop\s+(\S+)", text, re.M)
    tie = re.search(r"^set tie_master\s+(\S+)", text, re.M)
    if not (match and flop and tie):
        raise LayoutError(f"{config_path} lacks the spare cell settings")
    words = match.group(1).split()
    cells = {}
    for kind, count in zip(words[0::2], words[1::2]):
        for index in range(int(count)):
            cells[f"{kind.removeprefix(KIT_PREFIX)}_{index}"] = kind
    cells[f"{flop.group(1).removeprefix(KIT_PREFIX)}_0"] = flop.group(1)
    for use in ("tie", "free"):
        cells[f"{tie.group(1).removeprefix(KIT_PREFIX)}_{use}"] = tie.group(1)
    return cells


def check_spares(findings, floorplan, placed, settings, mix, required):
    """Spare groups of revision B: complete sites, fixed on their copy's band
    row, inputs tied, flops clocked, reset and enabled for scan."""
    spares = {n: c for n, c in placed.components.items() if n.startswith("spares.")}
    if not required:
        findings.expect(not spares, "spares", f"no spare cells in this revision ({len(spares)} found)")
        return
    if not findings.expect(bool(spares), "spares", "spare cells present"):
        return
    units = placed.units
    core = placed.core()
    row_height = round(placed.library.sites["unithd"][1] * units)
    step = (int(settings["band_rows"]) + int(settings["free_rows"])) * row_height
    period = 3 * step
    band_row = int(settings["spare_band_row"])

    sites = defaultdict(lambda: defaultdict(dict))
    for name, component in spares.items():
        match = SPARE.match(name)
        if not findings.expect(match is not None, "spares", f"{name} named as a spare of a site and copy"):
            continue
        site, letter, cell = match.groups()
        sites[site][letter][cell] = component

    pins = defaultdict(dict)
    for net, terminals in placed.nets.items():
        for owner, pin in terminals:
            if owner in spares:
                pins[owner][pin] = net

    bad_sites = bad_places = bad_ties = 0
    area = 0.0
    for site, copies in sites.items():
        if sorted(copies) != ["a", "b", "c"]:
            bad_sites += 1
            continue
        without_flop = {c: m for c, m in mix.items() if not c.startswith("sdf")}
        if len({frozenset(cells) for cells in copies.values()}) != 1:
            bad_sites += 1
            continue
        for letter, cells in copies.items():
            if {c: cells[c].master for c in cells} not in (mix, without_flop):
                bad_sites += 1
                continue
            index = "abc".index(letter)
            rows = {(c.y - core[1] - index * step - band_row * row_height) % period for c in cells.values()}
            if rows != {0} or any(c.status != "FIXED" for c in cells.values()):
                bad_places += 1
            prefix = f"spares.{site}.copy_{letter}"
            for cell, component in cells.items():
                area += placed.library.macro(component.master).area()
                connected = pins[component.name]
                if cell.startswith("sdf"):
                    # scan_en reaches SCE through its buffer tree (check_scan traces it)
                    tied = connected.get("D") == f"{prefix}.tie_lo"
                    tied = tied and all(connected.get(pin) not in (None, f"{prefix}.tie_lo") for pin in ("CLK", "RESET_B", "SCE"))
                elif cell.endswith("_tie"):
                    tied = connected == {"LO": f"{prefix}.tie_lo"}
                elif cell.endswith("_free"):
                    tied = not connected
                else:
                    macro = placed.library.macro(component.master)
                    inputs = [p for p, d in macro.pins.items() if d["direction"] == "INPUT" and d["use"] == "SIGNAL"]
                    tied = all(connected.get(pin) == f"{prefix}.tie_lo" for pin in inputs)
                    tied = tied and not any(pin not in inputs for pin in connected)
                if not tied:
                    bad_ties += 1
    flops = sum(1 for n in spares if ".sdf" in n)
    findings.expect(bad_sites == 0, "spares",
                    f"{len(sites)} sites, each with a full group for copies a, b and c, {flops} of them flops ({bad_sites} not)")
    findings.expect(bad_places == 0, "spares", f"every group fixed on row {band_row} of its copy's band ({bad_places} not)")
    findings.expect(bad_ties == 0, "spares",
                    f"spare inputs tied low, outputs open, flops clocked and reset with scan enabled ({bad_ties} cells not)")
    figures = utilization(floorplan)
    findings.expect(True, "spares",
                    f"{len(spares)} spare cells, {area:.0f} um2: floorplan utilization {figures['utilization']:.2f} % "
                    f"without them, {figures['utilization'] + 100.0 * area / figures['core']:.2f} % with them")


def check_macros(findings, design, settings):
    units = design.units
    core = design.core()
    srams = {}
    for name, component in design.components.items():
        if design.library.macro(component.master).cls.startswith("BLOCK"):
            match = SRAM_NAME.match(name)
            if not findings.expect(match, "macros", f"block {name} is a lane SRAM"):
                continue
            srams[2 * int(match.group(1)) + (match.group(2) == "odd")] = component
    if not findings.expect(sorted(srams) == list(range(8)), "macros", f"eight lane SRAMs ({len(srams)} found)"):
        return srams
    ordered = [srams[i] for i in range(8)]
    for component in ordered:
        findings.expect(component.orient == "N", "macros", f"{component.name} unrotated (N), is {component.orient}")
        findings.expect(component.status in ("FIXED", "PLACED", "FIRM"), "macros", f"{component.name} placed")
        findings.expect(component.x % 5 == 0 and component.y % 5 == 0, "macros",
                        f"{component.name} on the 0.005 um grid")
        box = component.box
        findings.expect(box[0] >= core[0] and box[2] <= core[2] and box[1] >= core[1] and box[3] <= core[3],
                        "macros", f"{component.name} inside the core")
    findings.expect(len({c.y for c in ordered}) == 1, "macros", "all SRAMs in one row")
    channels = [(ordered[i + 1].box[0] - ordered[i].box[2]) / units for i in range(7)]
    findings.expect(all(c > 0 for c in channels), "macros", "SRAMs west to east in lane order, even before odd")
    findings.expect(min(channels) >= float(settings["min_channel"]), "macros",
                    f"least channel {min(channels):.2f} um (at least {settings['min_channel']})")
    middle = (core[1] + core[3]) / 2
    row_middle = (ordered[0].box[1] + ordered[0].box[3]) / 2
    findings.expect(abs(row_middle - middle) / units < 0.1 * (core[3] - core[1]) / units, "macros",
                    f"SRAM row {abs(row_middle - middle) / units:.1f} um from the middle of the core")
    pitch = float(settings["gcell_pitch"])
    top = ordered[0].box[3] / units
    offset = top - pitch * math.floor(top / pitch)
    low = float(settings["sram_top_offset"])
    high = float(settings["sram_top_offset_max"])
    findings.expect(low - 0.001 <= offset <= high + 0.001, "macros",
                    f"SRAM top edge {offset:.3f} um over a {pitch} um routing cell line ({low} to {high})")
    return srams


def check_keepouts(findings, design, settings, srams):
    if len(srams) != 8:
        return
    units = design.units
    halo_x = round(float(settings["macro_halo_x"]) * units)
    halo_y = round(float(settings["macro_halo_y"]) * units)
    zones = [(c.box[0] - halo_x, c.box[1] - halo_y, c.box[2] + halo_x, c.box[3] + halo_y) for c in srams.values()]
    intruders = []
    for component in design.components.values():
        if component.status == "UNPLACED" or design.library.macro(component.master).cls.startswith("BLOCK"):
            continue
        box = component.box
        for zone in zones:
            if box[0] < zone[2] and box[2] > zone[0] and box[1] < zone[3] and box[3] > zone[1]:
                intruders.append(component.name)
                break
    findings.expect(not intruders, "keepouts",
                    f"no cell within the SRAM halos ({len(intruders)} found{', first ' + intruders[0] if intruders else ''})")
    ordered = [srams[i] for i in range(8)]
    soft = [b["box"] for b in design.blockages if b["kind"] == "PLACEMENT" and b["soft"]]
    for i in range(7):
        channel = (ordered[i].box[2] + halo_x, ordered[i].box[1], ordered[i + 1].box[0] - halo_x, ordered[i].box[3])
        covered = any(b[0] <= channel[0] and b[2] >= channel[2] and b[1] <= channel[1] and b[3] >= channel[3]
                      for b in soft)
        findings.expect(covered, "keepouts", f"soft blockage over channel {i} between SRAMs {i} and {i + 1}")


def check_pins(findings, design, settings, srams):
    die = design.die
    units = design.units
    centre = (die[0] + die[2]) / 2
    vertical = settings["pin_layer_vertical"]
    horizontal = settings["pin_layer_horizontal"]
    sides = {}
    for name, pin in design.pins.items():
        if pin.use in ("POWER", "GROUND"):
            continue
        if not findings.expect(pin.x is not None and pin.shapes, "pins", f"{name} placed"):
            continue
        base, _ = bits(name)
        if base in ("elink_data", "clk", "rst_n"):
            side = "south"
        elif base.startswith("agg_"):
            side = "north"
        elif base.startswith("scan_"):
            side = "east"
        elif base.startswith("h") or base == "uncorrectable_error":
            side = "west"
        else:
            findings.expect(False, "pins", f"{name} belongs to a known interface")
            continue
        sides[name] = side
        edge = edge_of(pin, die)
        layer = pin.layers[0]
        wanted_layer = vertical if side in ("south", "north") else horizontal
        findings.expect(edge == side and layer == wanted_layer, "pins",
                        f"{name} on the {side} edge on {wanted_layer} (is {edge}, {layer})")
    for name, side in sides.items():
        pin = design.pins[name]
        base, index = bits(name)
        if base == "elink_data" and len(srams) == 8:
            lane = index // 8
            x0 = srams[2 * lane].box[0]
            x1 = srams[2 * lane + 1].box[2]
            findings.expect(x0 <= pin.x <= x1, "pins", f"{name} under lane {lane}'s SRAM pair")
        elif base in ("clk", "rst_n"):
            findings.expect(abs(pin.x - centre) <= 50 * units, "pins", f"{name} within 50 um of the south centre")
        elif side == "north":
            findings.expect(abs(pin.x - centre) <= 400 * units, "pins", f"{name} within 400 um of the north centre")
    for name, pin in design.pins.items():
        for layer in pin.layers:
            findings.expect(layer in METALS and METALS.index(layer) <= 3, "layers", f"pin {name} on {layer}, met4 or below")


def check_layers(findings, design):
    for layer in sorted(design.special_layers | design.route_layers):
        if layer in METALS:
            findings.expect(METALS.index(layer) <= 3, "layers", f"wiring on {layer}, met4 or below")
    findings.expect("met5" not in design.special_layers, "layers", "no supply wiring on met5")


def check_bands(findings, design, settings):
    units = design.units
    core = design.core()
    row_height = round(design.library.sites["unithd"][1] * units)
    band = int(settings["band_rows"])
    free = int(settings["free_rows"])
    step = (band + free) * row_height
    period = 3 * step
    for index, letter in enumerate("abc"):
        region = design.regions.get(f"copy_{letter}")
        if not findings.expect(region is not None, "bands", f"region copy_{letter} present"):
            continue
        findings.expect(region["type"] in ("FENCE", "EXCLUSIVE"), "bands", f"region copy_{letter} is a fence ({region['type']})")
        wanted = []
        y = core[1] + index * step
        while y < core[3]:
            wanted.append((core[0], y, core[2], min(y + band * row_height, core[3])))
            y += period
        findings.expect(sorted(region["boxes"]) == wanted, "bands",
                        f"copy_{letter} bands of {band} rows every {period / units:.2f} um from row {index * (band + free)}")
    members = {}
    for name, group in design.groups.items():
        for member in group["members"]:
            members[member] = name
    stray = [n for n in design.components if copy_of_name(n) and members.get(n) != f"copy_{copy_of_name(n)}"]
    findings.expect(not stray, "bands",
                    f"every per-copy cell in its copy's group ({len(stray)} outside{', first ' + stray[0] if stray else ''})")


def check_scan(findings, design, settings):
    library = design.library
    direction = {}
    drivers = {}
    loads = defaultdict(list)
    port_of_net = defaultdict(list)
    for net, terminals in design.nets.items():
        for inst, pin in terminals:
            if inst is None:
                port_of_net[net].append(pin)
                continue
            kind = library.macro(design.components[inst].master).pins.get(pin, {}).get("direction", "")
            if kind == "OUTPUT":
                drivers[net] = (inst, pin)
            elif kind == "INPUT":
                loads[net].append((inst, pin))
    net_of = {}
    for net, terminals in design.nets.items():
        for inst, pin in terminals:
            net_of[(inst, pin)] = net
    pin_net = {p.name: p.net for p in design.pins.values()}

    def through_buffers(net):
        """Loads of a net, followed through buffers, with the inversion count."""
        found = []
        stack = [(net, 0)]
        visited = set()
        while stack:
            current, inversions = stack.pop()
            if current in visited:
                continue
            visited.add(current)
            for inst, pin in loads.get(current, []):
                master = design.components[inst].master
                buffer = re.match(r"^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf|inv|clkinv)", master)
                if buffer:
                    out = net_of.get((inst, "X")) or net_of.get((inst, "Y"))
                    if out:
                        stack.append((out, inversions + (1 if "inv" in master else 0)))
                    continue
                found.append((inst, pin, inversions))
            for port in port_of_net.get(current, []):
                found.append((None, port, inversions))
        return found

    def clock_root(inst):
        """The port or cell that a register's clock comes from, through buffers and gates."""
        net = net_of.get((inst, "CLK")) or net_of.get((inst, "CLK_N"))
        for _ in range(64):
            if net is None:
                return "open"
            if port_of_net.get(net):
                return port_of_net[net][0]
            if net not in drivers:
                return "undriven"
            cell, _pin = drivers[net]
            master = design.components[cell].master
            if re.match(r"^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|s?dlclkp)", master):
                net = net_of.get((cell, "A")) or net_of.get((cell, "CLK"))
                continue
            return cell
        return "deep"

    scan_flops = {n for n, c in design.components.items() if re.match(r"^sky130_fd_sc_hd__s(e?df)", c.master)}
    plain_flops = [n for n, c in design.components.items() if re.match(r"^sky130_fd_sc_hd__e?df", c.master)]
    findings.expect(not plain_flops, "scan", f"every flip-flop is a scan flip-flop ({len(plain_flops)} are not)")

    enable_net = pin_net.get("scan_en")
    reached = through_buffers(enable_net) if enable_net else []
    enabled = {inst for inst, pin, inversions in reached if pin == "SCE" and inversions % 2 == 0}
    inverted = {inst for inst, pin, inversions in reached if pin == "SCE" and inversions % 2 == 1}
    gates = {n for n, c in design.components.items() if re.match(r"^sky130_fd_sc_hd__sdlclkp", c.master)}
    findings.expect(enabled >= scan_flops, "scan",
                    f"scan_en reaches every scan flip-flop's SCE ({len(scan_flops - enabled)} not reached)")
    findings.expect(enabled >= gates, "scan",
                    f"scan_en reaches every clock gate's SCE ({len(gates - enabled)} not reached)")
    findings.expect(not inverted, "scan", f"no SCE pin takes scan_en inverted ({len(inverted)} do)")

    chained = defaultdict(int)
    chains = int(settings["scan_chains"])
    lengths = []
    for chain in range(chains):
        start = pin_net.get(f"scan_in[{chain}]")
        end_port = f"scan_out[{chain}]"
        if not findings.expect(start is not None and end_port in design.pins, "scan", f"chain {chain} has its ports"):
            continue
        net = start
        length = 0
        last = None
        ended = False
        latched = False
        unlatched_crossings = 0
        for _ in range(len(scan_flops) + 100):
            hops = [(inst, pin) for inst, pin, _ in through_buffers(net)
                    if inst is None or pin == "SCD" or re.match(r"^sky130_fd_sc_hd__dlx", design.components[inst].master)]
            ports = [pin for inst, pin in hops if inst is None]
            cells = [(inst, pin) for inst, pin in hops if inst is not None]
            if end_port in ports and not cells:
                ended = True
                break
            if len(cells) != 1:
                findings.expect(False, "scan", f"chain {chain} forks or stops after {length} flip-flops at net {net}")
                break
            inst, pin = cells[0]
            if pin == "D":
                latched = True
                net = net_of.get((inst, "Q"))
                continue
            if last is not None and not latched and clock_root(last) != clock_root(inst):
                unlatched_crossings += 1
            latched = False
            chained[inst] += 1
            length += 1
            last = inst
            net = net_of.get((inst, "Q"))
            if net is None:
                findings.expect(False, "scan", f"chain {chain} stops at {inst}, whose Q is open")
                break
        lengths.append(length)
        findings.expect(ended, "scan", f"chain {chain} runs from scan_in[{chain}] to {end_port} ({length} flip-flops)")
        findings.expect(unlatched_crossings == 0, "scan",
                        f"chain {chain} changes clock only through lockup latches ({unlatched_crossings} without)")
        if last is not None:
            findings.expect(not re.search(r"sync[^.]*\.stage1", last), "scan",
                            f"chain {chain} does not end on a synchronizer's first stage ({last})")
    missing = scan_flops - set(chained)
    repeated = [n for n, count in chained.items() if count > 1]
    findings.expect(not missing, "scan", f"every scan flip-flop in a chain ({len(missing)} left out)")
    findings.expect(not repeated, "scan", f"every scan flip-flop in one chain only ({len(repeated)} repeated)")
    if lengths:
        findings.expect(max(lengths) - min(lengths) <= max(2, 0.02 * max(lengths)), "scan",
                        f"chain lengths balanced ({min(lengths)} to {max(lengths)})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--utilization", type=float, required=True,
                        help="the revision's utilization at the floorplan, in percent")
    parser.add_argument("--spares", action="store_true", help="the revision carries spare cells")
    parser.add_argument("--pending", help="pending list whose rows may hold a listed miss")
    parser.add_argument("--utilization-miss", metavar="KEY",
                        help="row of the pending list under which a miss of the utilization target stands")
    parser.add_argument("--verbose", action="store_true")
    args = parser.parse_args()

    findings = Findings()
    try:
        settings = read_settings(args.config)
        with open(args.limits, "rb") as handle:
            limits = tomllib.load(handle)
        library = kit_library(args.views)
        floorplan = Design(args.floorplan, library)
        placed = Design(args.placed, library)
        for design in (floorplan, placed):
            for section in ("COMPONENTS", "PINS", "NETS"):
                if section not in design.sections:
                    raise LayoutError(f"{design.path} has no {section}")
        check_settings(findings, settings, limits)
        listed = set()
        if args.utilization_miss:
            if not args.pending:
                raise LayoutError("--utilization-miss needs --pending")
            listed = pending_keys(args.pending)
        check_utilization(findings, floorplan, placed, limits, args.utilization, args.utilization_miss)
        srams = check_macros(findings, placed, settings)
        check_keepouts(findings, placed, settings, srams)
        check_pins(findings, placed, settings, srams)
        check_layers(findings, placed)
        check_bands(findings, placed, settings)
        check_scan(findings, placed, settings)
        check_spares(findings, floorplan, placed, settings, spare_mix(args.config), args.spares)
    except (LayoutError, OSError, ValueError, IndexError, KeyError, StopIteration, tomllib.TOMLDecodeError) as error:
        print(f"CHECK FAIL floorplan: cannot run: {error}")
        return 1

    # A failed item whose key is a row of the pending list is a listed miss:
    # printed, and not counted as a failure. A row whose item passes must go.
    summary = defaultdict(lambda: [0, 0, 0])
    misses = []
    for passed, group, text, key in findings.items:
        if key and key in listed and passed:
            passed, text = False, f"{text}: met, but row {key} of {args.pending} lists it as a miss"
            key = None
        if not passed and key and key in listed:
            summary[group][2] += 1
            misses.append(key)
            print(f"MISS  {group:<12} {text}, listed in {args.pending} as {key}")
            continue
        if not passed and key:
            text = f"{text}, not listed in {args.pending or 'a pending list'} as {key}"
        summary[group][0 if passed else 1] += 1
        if not passed or (args.verbose and group != "pins"):
            print(f"{'pass' if passed else 'FAIL'}  {group:<12} {text}")
    for group, (good, bad, missed) in summary.items():
        print(f"{group:<12} {good:>5} passed {bad:>5} failed" + (f" {missed:>5} listed as missed" if missed else ""))
    failed = sum(bad for good, bad, missed in summary.values())
    if failed:
        print(f"CHECK FAIL floorplan: {failed} items")
        return 1
    if misses:
        print(f"CHECK OPEN floorplan: {len(misses)} missed, listed in {args.pending} as {', '.join(misses)}")
        return 0
    print("CHECK PASS floorplan")
    return 0


if __name__ == "__main__":
    sys.exit(main())
