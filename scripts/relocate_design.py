#!/usr/bin/env python3
# ============================================================================
# relocate_design.py : point a copied design.json at its folder
# ============================================================================
"""Rewrite the source paths of a design.json copied into FOLDER so that they
name the copies, counted from the project's root."""
import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design", help="the copied design.json")
parser.add_argument("folder", help="the folder that holds the copied rtl/ and tb/")
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)


def moved(path):
    target = os.path.join(args.folder, path)
    if not os.path.exists(target):
        sys.exit(f"relocate_design: {target} does not exist")
    return target


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
design["model"] = moved(design["model"])

with open(args.design, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"relocate_design: {len(design['files'])} sources and {len(design['bench']['files'])} bench files under {args.folder}")
