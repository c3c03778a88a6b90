#!/usr/bin/env python3
# ============================================================================
# check_separation.py : distance between redundant copies on a layout
# ============================================================================
"""Measures every voted triple and every per-copy cell on a placed or routed DEF,
and finds the copy that each cell of the clock and reset trees serves."""

import argparse
import math
import re
import sys
from collections import defaultdict

sys.dont_write_bytecode = True
from layout_db import (Design, LayoutError, SEQUENTIAL, copy_of_name, kit_library,
                       triple_key)


def box_distance(a, b):
    dx = max(0, b[0] - a[2], a[0] - b[2])
    dy = max(0, b[1] - a[3], a[1] - b[3])
    return math.hypot(dx, dy)


class Netlist:
    """Drivers and loads of every net, by the pin directions of the LEF."""

    def __init__(self, design):
        library = design.library
        self.drivers = {}
        self.loads = defaultdict(list)
        self.port_nets = set()
        for net, terminals in design.nets.items():
            for inst, pin in terminals:
                if inst is None:
                    self.port_nets.add(net)
                    continue
                component = design.components.get(inst)
                if component is None:
                    raise LayoutError(f"net {net} names a missing component {inst}")
                direction = library.macro(component.master).pins.get(pin, {}).get("direction", "")
                if direction == "OUTPUT":
                    self.drivers[net] = (inst, pin)
                elif direction == "INPUT":
                    self.loads[net].append((inst, pin))

        self.inputs_of = defaultdict(list)
        self.outputs_of = defaultdict(list)
        for net, (inst, pin) in self.drivers.items():
            self.outputs_of[inst].append(net)
        for net, terminals in self.loads.items():
            for inst, pin in terminals:
                self.inputs_of[inst].append(net)


def reset_tree(design, netlist, owner):
    """Cells whose whole fan-out ends on reset pins of one copy's registers."""
    library = design.library
    drivers = netlist.drivers
    loads = netlist.loads
    port_nets = netlist.port_nets
    inputs_of = netlist.inputs_of
    outputs_of = netlist.outputs_of

    frontier = []
    for net, terminals in loads.items():
        for inst, pin in terminals:
            letter = owner.get(inst, "")
            master = design.components[inst].master
            if letter and SEQUENTIAL.match(master) and pin in ("RESET_B", "SET_B"):
                frontier.append((net, letter))

    candidates = {}
    seen = set()
    while frontier:
        net, letter = frontier.pop()
        if net in seen or net not in drivers:
            continue
        seen.add(net)
        inst, _ = drivers[net]
        component = design.components[inst]
        macro = library.macro(component.master)
        if macro.cls.startswith("BLOCK") or SEQUENTIAL.match(component.master) or inst in owner:
            continue
        candidates[inst] = letter
        for input_net in inputs_of[inst]:
            frontier.append((input_net, letter))

    changed = True
    while changed:
        changed = False
        for inst, letter in list(candidates.items()):
            pure = True
            for net in outputs_of[inst]:
                if net in port_nets:
                    pure = False
                    break
                for load, pin in loads[net]:
                    if candidates.get(load) == letter:
                        continue
                    if (owner.get(load) == letter and SEQUENTIAL.match(design.components[load].master)
                            and pin in ("RESET_B", "SET_B")):
                        continue
                    pure = False
                    break
                if not pure:
                    break
            if not pure:
                del candidates[inst]
                changed = True
    return candidates


# ---------------------------------------------------------------- reset trees from the ports
SHARED = "shared"
RESET_PINS = ("RESET_B", "SET_B")


def reset_owners(design, netlist, ports, owner):
    """Copies whose register resets lie below each cell between the reset
    ports and the reset pins of registers, or 'shared' for a register of no
    copy. Data pins are no part of a reset tree, and antenna diodes reset
    nothing."""
    library = design.library
    nets = []
    for port in ports:
        pin = design.pins.get(port)
        if pin is None or pin.net is None:
            raise LayoutError(f"no reset port {port} in {design.path}")
        nets.append(pin.net)

    reached = set()
    while nets:
        net = nets.pop()
        for inst, pin in netlist.loads[net]:
            if inst in reached:
                continue
            master = design.components[inst].master
            cls = library.macro(master).cls
            if SEQUENTIAL.match(master) or cls.startswith("BLOCK") or cls == "CORE ANTENNACELL":
                continue
            reached.add(inst)
            nets.extend(netlist.outputs_of[inst])

    owners = {}

    def serves(inst):
        if inst in owners:
            return owners[inst]
        found = owners[inst] = set()
        for net in netlist.outputs_of[inst]:
            for load, pin in netlist.loads[net]:
                if load in reached:
                    found |= serves(load)
                elif pin in RESET_PINS and SEQUENTIAL.match(design.components[load].master):
                    found.add(owner.get(load) or SHARED)
        return found

    for inst in reached:
        serves(inst)
    return {inst: found for inst, found in owners.items() if found}


# ---------------------------------------------------------------- clock trees
REPEATER = re.compile(r"^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|inv|clkinv|clkinvlp|clkdlybuf4s\d+"
                      r"|dlygate4sd\d|dlymetal6s\ds)_\d+$")
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_\d+$")


def clock_owners(design, netlist, ports, owner):
    """Owners of the sinks below each cell of the clock trees, from the clock
    ports down: copy letters, or 'shared' for a sink of no copy. Buffers,
    inverters and delay cells pass the clock on, and clock gates from CLK.
    Antenna diodes clock nothing and are no sinks."""
    nets = []
    for port in ports:
        pin = design.pins.get(port)
        if pin is None or pin.net is None:
            raise LayoutError(f"no clock port {port} in {design.path}")
        nets.append(pin.net)

    order = []
    reached = set()
    index = 0
    while index < len(nets):
        net = nets[index]
        index += 1
        for inst, pin in netlist.loads[net]:
            if inst in reached:
                continue
            master = design.components[inst].master
            if REPEATER.match(master) or (CLOCK_GATE.match(master) and pin == "CLK"):
                reached.add(inst)
                order.append(inst)
                nets.extend(netlist.outputs_of[inst])

    # A cell is reached after its driver, so the reverse order sees every
    # cell's loads before the cell.
    owners = {}
    for inst in reversed(order):
        found = set()
        for net in netlist.outputs_of[inst]:
            if net in netlist.port_nets:
                found.add(SHARED)
            for load, pin in netlist.loads[net]:
                if design.library.macro(design.components[load].master).cls == "CORE ANTENNACELL":
                    continue
                if load in owners:
                    found |= owners[load]
                else:
                    found.add(owner.get(load) or SHARED)
        owners[inst] = found
    return owners


def closest_across_copies(design, cells):
    """Nearest pair of cells that serve different copies."""
    best = (math.inf, None, None)
    items = sorted(cells.items(), key=lambda item: design.components[item[0]].box[0])
    units = design.units
    for first, (name, letter) in enumerate(items):
        box = design.components[name].box
        for other, other_letter in items[first + 1:]:
            other_box = design.components[other].box
            if (other_box[0] - box[2]) / units >= best[0]:
                break
            if other_letter == letter:
                continue
            distance = box_distance(box, other_box) / units
            if distance < best[0]:
                best = (distance, name, other)
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("views_dir")
    parser.add_argument("--minimum", type=float, default=10.0)
    parser.add_argument("--report")
    parser.add_argument("--clock-ports", nargs="+", default=[],
                        help="ports whose clock trees must serve one copy a cell")
    parser.add_argument("--reset-ports", nargs="+", default=[],
                        help="ports whose reset trees must serve one copy a cell")
    args = parser.parse_args()

    try:
        design = Design(args.def_file, kit_library(args.views_dir))
        if "COMPONENTS" not in design.sections or "NETS" not in design.sections:
            raise LayoutError(f"{args.def_file} has no COMPONENTS or NETS")
        units = design.units

        owner = {}
        for name, component in design.components.items():
            letter = copy_of_name(name)
            if letter:
                owner[name] = letter
        netlist = Netlist(design)
        tree = reset_tree(design, netlist, owner)
        per_copy = dict(owner)
        per_copy.update(tree)

        # Clock cells that serve one copy are separated like its other cells
        clock = clock_owners(design, netlist, args.clock_ports, per_copy)
        clock_cells = {}
        shared_clock = []
        mixed_clock = []
        for name, found in clock.items():
            if len(found) > 1:
                mixed_clock.append(name)
            elif found == {SHARED}:
                shared_clock.append(name)
            elif found:
                clock_cells[name] = next(iter(found))
        for name, letter in clock_cells.items():
            per_copy.setdefault(name, letter)

        unplaced = [n for n in per_copy if design.components[n].status == "UNPLACED"]
        if unplaced:
            raise LayoutError(f"{len(unplaced)} per-copy cells are unplaced, first {unplaced[0]}")
        if not owner:
            raise LayoutError("no per-copy cell found by name")

        failures = []

        # Triples by name
        triples = defaultdict(dict)
        for name, letter in owner.items():
            triples[triple_key(name)][letter] = name
        incomplete = [key for key, members in triples.items() if len(members) != 3]
        for key in incomplete[:20]:
            failures.append(f"incomplete triple {key}: copies {''.join(sorted(triples[key]))}")
        worst_triple = (math.inf, None)
        for key, members in triples.items():
            if len(members) != 3:
                continue
            boxes = [design.components[members[letter]].box for letter in "abc"]
            for i, j in ((0, 1), (1, 2), (0, 2)):
                distance = box_distance(boxes[i], boxes[j]) / units
                if distance < worst_triple[0]:
                    worst_triple = (distance, key)
                if distance < args.minimum:
                    failures.append(f"triple {key}: copies {'abc'[i]} and {'abc'[j]} {distance:.2f} um apart")

        # Every per-copy cell against every cell of another copy
        bucket = round(max(args.minimum, 20.0) * units)
        grid = defaultdict(list)
        for name, letter in per_copy.items():
            box = design.components[name].box
            for gx in range(box[0] // bucket, box[2] // bucket + 1):
                for gy in range(box[1] // bucket, box[3] // bucket + 1):
                    grid[(gx, gy)].append(name)
        reach = round(args.minimum * units)
        worst_cell = (math.inf, None, None)
        close_pairs = set()
        for name, letter in per_copy.items():
            box = design.components[name].box
            for gx in range((box[0] - reach) // bucket, (box[2] + reach) // bucket + 1):
                for gy in range((box[1] - reach) // bucket, (box[3] + reach) // bucket + 1):
                    for other in grid.get((gx, gy), ()):
                        if per_copy[other] == letter or other <= name:
                            continue
                        distance = box_distance(box, design.components[other].box) / units
                        if distance < worst_cell[0]:
                            worst_cell = (distance, name, other)
                        if distance < args.minimum:
                            close_pairs.add((distance, name, other))
        for distance, name, other in sorted(close_pairs)[:50]:
            failures.append(f"cells {name} ({per_copy[name]}) and {other} ({per_copy[other]}) {distance:.2f} um apart")

        reset = reset_owners(design, netlist, args.reset_ports, owner)
        shared_reset = sorted(name for name, found in reset.items() if len(found - {SHARED}) > 1)
        reset_failures = []
        for name in shared_reset[:50]:
            found = ", ".join(sorted(reset[name]))
            reset_failures.append(f"reset cell {name} ({design.components[name].master}) serves {found}")

        closest_clock = closest_across_copies(design, clock_cells)
        clock_failures = []
        for name in sorted(mixed_clock)[:50]:
            found = ", ".join(sorted(clock[name]))
            clock_failures.append(f"clock cell {name} ({design.components[name].master}) drives {found}")

    except (LayoutError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"CHECK FAIL separation: cannot run: {error}")
        return 1

    spare_triples = sum(1 for key in triples if key.startswith("spares."))
    counts = defaultdict(int)
    for letter in per_copy.values():
        counts[letter] += 1
    lines = [
        f"layout            {args.def_file}",
        f"minimum           {args.minimum:.2f} um",
        f"triples           {len(triples)} ({len(incomplete)} incomplete, {spare_triples} of spare cells)",
        f"per-copy cells    a {counts['a']}, b {counts['b']}, c {counts['c']} ({len(tree)} of them in reset trees)",
        f"closest triple    {worst_triple[0]:.2f} um ({worst_triple[1]})",
        f"closest copies    {worst_cell[0]:.2f} um ({worst_cell[1]} and {worst_cell[2]})",
        f"close pairs       {len(close_pairs)}",
    ]
    if args.clock_ports:
        repeaters = defaultdict(int)
        gates = defaultdict(int)
        for name, letter in list(clock_cells.items()) + [(name, SHARED) for name in shared_clock]:
            if CLOCK_GATE.match(design.components[name].master):
                gates[letter] += 1
            else:
                repeaters[letter] += 1
        built = any(not CLOCK_GATE.match(design.components[name].master) for name in clock)
        lines += [
            f"clock ports       {', '.join(args.clock_ports)}",
            f"clock trees       {'built' if built else 'none yet, the ports drive their sinks and gates directly'}",
        ]
        for letter in ("a", "b", "c", SHARED):
            lines.append(f"clock cells {letter:<6}{repeaters[letter]:>6} buffers, inverters and delay cells,"
                         f" {gates[letter]} clock gates")
        if closest_clock[1] is None:
            lines.append("closest clocks    no clock cells of two copies")
        else:
            lines.append(f"closest clocks    {closest_clock[0]:.2f} um ({closest_clock[1]} and {closest_clock[2]})")
        lines.append(f"mixed clock cells {len(mixed_clock)}")
    if args.reset_ports:
        served = defaultdict(int)
        for found in reset.values():
            if len(found - {SHARED}) > 1:
                served["copies"] += 1
            elif len(found) > 1:
                served["mixed"] += 1
            else:
                served[next(iter(found))] += 1
        lines += [
            f"reset ports       {', '.join(args.reset_ports)}",
            f"reset tree cells  a {served['a']}, b {served['b']}, c {served['c']}, no copy {served[SHARED]},"
            f" a copy and no copy {served['mixed']}, more than one copy {served['copies']}",
        ]
    lines += failures[:100]
    lines += clock_failures
    lines += reset_failures
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    status = 0
    if failures:
        print(f"CHECK FAIL separation: {len(failures)} findings under {args.minimum:.2f} um or incomplete")
        status = 1
    else:
        print("CHECK PASS separation")
    if args.clock_ports:
        if mixed_clock:
            print(f"CHECK FAIL clock ownership: {len(mixed_clock)} clock cells drive sinks of more than one copy"
                  " or of a copy and no copy")
            status = 1
        else:
            print("CHECK PASS clock ownership")
    if args.reset_ports:
        if shared_reset:
            print(f"CHECK FAIL reset ownership: {len(shared_reset)} reset-tree cells serve more than one copy,"
                  f" first {shared_reset[0]}")
            status = 1
        else:
            print("CHECK PASS reset ownership")
    return status


if __name__ == "__main__":
    sys.exit(main())
