#!/usr/bin/env python3
"""Write the design description of a patched source copy, with paths from the project's root."""
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design", help="design.json of the patched copy")
parser.add_argument("prefix", help="the copy's folder, relative to the project's root")
args = parser.parse_args()

with open(args.design) as stream:
    design = json.load(stream)

# COPIED PATHS
def moved(path):
    return f"{args.prefix}/{path}"

design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]

# The case run reads the copy's own case files.
bench["plusargs"] = [f"{entry} +cases={args.prefix}/tests/cases/" if "+test=cases" in entry.split() else entry
                     for entry in bench["plusargs"]]

json.dump(design, sys.stdout, indent=2)
print()
