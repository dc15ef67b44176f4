#!/usr/bin/env python3

import argparse
import re
import sys

LAYERS = {"M6": ("Y", 0.032, 0.072), "M7": ("X", 0.032, 0.072)}   # track axis, least width, wide spacing
LIMIT = 0.30


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    tracks = {}
    for axis, start, count, step, layer in re.findall(r"TRACKS (X|Y) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text):
        if layer in LAYERS and LAYERS[layer][0] == axis:
            tracks[layer] = (int(start), int(count), int(step))
    special = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
    straps = []
    for layer, width, x1, y1, x2, y2 in re.findall(
            r"(?:ROUTED|NEW) (M6|M7) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", special):
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        straps.append((layer, int(width), int(x1), int(y1), int(x2), int(y2)))
    return units, die, tracks, straps


def shares(units, die, tracks, straps):
    result = {}
    for layer, (axis, least, spacing) in LAYERS.items():
        start, count, step = tracks[layer]
        positions = [start + index * step for index in range(count)]
        span = die[2] - die[0] if axis == "Y" else die[3] - die[1]
        total = count * span
        metal = 0
        blocked = 0
        reach = lambda width: width / 2 + (spacing + least / 2) * units
        for strap_layer, width, x1, y1, x2, y2 in straps:
            if strap_layer != layer:
                continue
            centre, length = ((y1 + y2) / 2, abs(x2 - x1)) if axis == "Y" else ((x1 + x2) / 2, abs(y2 - y1))
            metal += width * length / step
            blocked += length * sum(1 for position in positions if abs(position - centre) < reach(width))
        result[layer] = (metal / total, blocked / total)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--limit", type=float, default=LIMIT)
    options = parser.parse_args()

    failed = False
    for layer, (metal, blocked) in shares(*read_def(options.def_file)).items():
        verdict = "ok" if blocked <= options.limit else "FAIL"
        failed |= blocked > options.limit
        print(f"{layer}: grid metal {metal:6.1%} of the tracks, tracks taken {blocked:6.1%}, "
              f"limit {options.limit:.0%}  {verdict}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
