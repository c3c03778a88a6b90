#!/usr/bin/env python3
# ============================================================================
# report_utilization.py : cell, tap and SRAM area over the core
# ============================================================================
"""Utilization of DEF files, as the placer and sign-off count it."""

import sys

sys.dont_write_bytecode = True
from layout_db import Design, LayoutError, is_filler, is_tap, kit_library


def utilization(design):
    """Areas in um2: cells, taps, macros, fillers, core, and the share."""
    scale = design.units * design.units
    core = design.core()
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / scale
    cells = taps = macros = fillers = spares = 0.0
    counts = {"cells": 0, "taps": 0, "macros": 0, "spares": 0}
    for component in design.components.values():
        macro = design.library.macro(component.master)
        area = macro.area()
        if component.name.startswith("spares."):
            spares += area
            counts["spares"] += 1
        if macro.cls.startswith("BLOCK"):
            macros += area
            counts["macros"] += 1
        elif is_tap(component.master):
            taps += area
            counts["taps"] += 1
        elif is_filler(component.master):
            fillers += area
        else:
            cells += area
            counts["cells"] += 1
    if core_area <= 0 or counts["macros"] == 0:
        raise LayoutError(f"{design.path}: no core or no SRAM")
    return {
        "cells": cells, "taps": taps, "macros": macros, "fillers": fillers, "spares": spares,
        "core": core_area, "counts": counts,
        "utilization": 100.0 * (cells + taps + macros) / core_area,
        "row_density": 100.0 * (cells + taps) / (core_area - macros),
        "without_spares": 100.0 * (cells - spares + taps + macros) / core_area,
    }


def main():
    if len(sys.argv) < 3:
        print("CHECK FAIL utilization: usage: report_utilization.py VIEWS_DIR DEF [DEF ...]")
        return 1
    try:
        library = kit_library(sys.argv[1])
        rows = []
        for path in sys.argv[2:]:
            design = Design(path, library)
            if "COMPONENTS" not in design.sections:
                raise LayoutError(f"{path} has no COMPONENTS")
            rows.append((path, utilization(design)))
    except (LayoutError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"CHECK FAIL utilization: cannot run: {error}")
        return 1

    print(f"{'layout':<40} {'cells':>8} {'cell um2':>11} {'taps um2':>10} {'SRAM um2':>11} {'core um2':>11} {'util %':>7} {'rows %':>7}"
          f" {'spares':>7} {'spare um2':>10} {'util % without':>15}")
    for path, figures in rows:
        print(f"{path:<40} {figures['counts']['cells']:>8} {figures['cells']:>11.0f} {figures['taps']:>10.0f} "
              f"{figures['macros']:>11.0f} {figures['core']:>11.0f} {figures['utilization']:>7.2f} {figures['row_density']:>7.2f}"
              f" {figures['counts']['spares']:>7} {figures['spares']:>10.0f} {figures['without_spares']:>15.2f}")
    print("CHECK PASS utilization: report written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
