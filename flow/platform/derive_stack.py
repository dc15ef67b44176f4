#!/usr/bin/env python3

import argparse
import os
import re
import shutil
import sys

REMOVED_LAYERS = ["V7", "M8", "V8", "M9", "V9", "Pad"]
TECH_LEF = "lef/asap7_tech_1x_201209.lef"
WORD = re.compile(r"[A-Za-z0-9_]+")


# TECHNOLOGY LEF

def lef_statements(text):
    """Split the LEF into top-level pieces: (kind, name, text)."""
    pieces = []
    lines = text.splitlines(keepends=True)
    index = 0
    while index < len(lines):
        words = lines[index].split()
        top_level = not lines[index][:1].isspace()
        if top_level and len(words) >= 2 and words[0] in ("LAYER", "VIA", "VIARULE"):
            kind, name = words[0], words[1]
            start = index
            while not re.match(r"^\s*END\s+" + re.escape(name) + r"\s*$", lines[index]):
                index += 1
            pieces.append((kind, name, "".join(lines[start:index + 1])))
        else:
            pieces.append((None, None, lines[index]))
        index += 1
    return pieces


def block_layers(kind, body):
    """Layers that a VIA or VIARULE block draws on."""
    if kind == "LAYER":
        return set()
    return set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M))


def derive_tech_lef(text):
    kept = []
    dropped = []
    for kind, name, body in lef_statements(text):
        if kind == "LAYER" and name in REMOVED_LAYERS:
            dropped.append(f"LAYER {name}")
        elif kind in ("VIA", "VIARULE") and block_layers(kind, body) & set(REMOVED_LAYERS):
            dropped.append(f"{kind} {name}")
        else:
            kept.append(body)
    result = "".join(kept)

    # Nothing left may name a removed layer.
    for line in result.splitlines():
        if line.lstrip().startswith("#"):
            continue
        stray = set(WORD.findall(line)) & set(REMOVED_LAYERS)
        if stray:
            sys.exit(f"derive_stack: removed layer still named: {line.strip()}")
    return result, dropped


# OTHER PLATFORM FILES

def drop_lines(text, pattern):
    lines = text.splitlines(keepends=True)
    kept = [line for line in lines if not re.search(pattern, line)]
    return "".join(kept), len(lines) - len(kept)


def derive_tracks(text):
    return drop_lines(text, r"^\s*make_tracks\s+(M8|M9|Pad)\b")


def derive_rc(text):
    return drop_lines(text, r"^\s*set_layer_rc\s+-(via|layer)\s+(V7|V8|M8|M9)\b")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms", "asap7"))
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    if os.path.exists(options.out):
        shutil.rmtree(options.out)
    shutil.copytree(options.kit, options.out, symlinks=False)

    edits = [
        (TECH_LEF, derive_tech_lef),
        ("openRoad/make_tracks.tcl", derive_tracks),
        ("setRC.tcl", derive_rc),
    ]
    summary = []
    for path, derive in edits:
        target = os.path.join(options.out, path)
        with open(target) as handle:
            text = handle.read()
        result, removed = derive(text)
        with open(target, "w") as handle:
            handle.write(result)
        if isinstance(removed, list):
            summary.append(f"{path}: removed {', '.join(removed)}")
        else:
            summary.append(f"{path}: removed {removed} lines")

    # The record doubles as the make target, since the copy keeps the kit's file times.
    with open(os.path.join(options.out, "derived.txt"), "w") as handle:
        handle.write("\n".join(summary) + "\n")
    print("\n".join(summary))


if __name__ == "__main__":
    main()
