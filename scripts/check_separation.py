#!/usr/bin/env python3
# ============================================================================
# check_separation.py : distance between redundant copies on a layout
# ============================================================================
"""Measures every voted triple and every per-copy cell on a placed or routed DEF."""

import argparse
import math
import sys
from collections import defaultdict

sys.dont_write_bytecode = True
from layout_db import (Design, LayoutError, SEQUENTIAL, copy_of_name, kit_library,
                       triple_key)


def box_distance(a, b):
    dx = max(0, b[0] - a[2], a[0] - b[2])
    dy = max(0, b[1] - a[3], a[1] - b[3])
    return math.hypot(dx, dy)


def reset_tree(design, owner):
    """Cells whose whole fan-out ends on reset pins of one copy's registers."""
    library = design.library
    drivers = {}
    loads = defaultdict(list)
    port_nets = set()
    for net, terminals in design.nets.items():
        for inst, pin in terminals:
            if inst is None:
                port_nets.add(net)
                continue
            component = design.components.get(inst)
            if component is None:
                raise LayoutError(f"net {net} names a missing component {inst}")
            direction = library.macro(component.master).pins.get(pin, {}).get("direction", "")
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
            elif direction == "INPUT":
                loads[net].append((inst, pin))

    inputs_of = defaultdict(list)
    outputs_of = defaultdict(list)
    for net, (inst, pin) in drivers.items():
        outputs_of[inst].append(net)
    for net, terminals in loads.items():
        for inst, pin in terminals:
            inputs_of[inst].append(net)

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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("views_dir")
    parser.add_argument("--minimum", type=float, default=10.0)
    parser.add_argument("--report")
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
        tree = reset_tree(design, owner)
        per_copy = dict(owner)
        per_copy.update(tree)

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

    except (LayoutError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"CHECK FAIL separation: cannot run: {error}")
        return 1

    counts = defaultdict(int)
    for letter in per_copy.values():
        counts[letter] += 1
    lines = [
        f"layout            {args.def_file}",
        f"minimum           {args.minimum:.2f} um",
        f"triples           {len(triples)} ({len(incomplete)} incomplete)",
        f"per-copy cells    a {counts['a']}, b {counts['b']}, c {counts['c']} ({len(tree)} of them in reset trees)",
        f"closest triple    {worst_triple[0]:.2f} um ({worst_triple[1]})",
        f"closest copies    {worst_cell[0]:.2f} um ({worst_cell[1]} and {worst_cell[2]})",
        f"close pairs       {len(close_pairs)}",
    ]
    lines += failures[:100]
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        print(f"CHECK FAIL separation: {len(failures)} findings under {args.minimum:.2f} um or incomplete")
        return 1
    print("CHECK PASS separation")
    return 0


if __name__ == "__main__":
    sys.exit(main())
