#!/usr/bin/env python3
import argparse
import sys

import klayout.db as kdb

# GDS layer numbers of the kit's layer map (every datatype counts)
REMOVED = {75: "V7", 80: "M8", 85: "V8", 90: "M9", 95: "V9"}


def count_removed(path):
    layout = kdb.Layout()
    layout.read(path)
    if layout.top_cells() == []:
        raise ValueError(f"{path}: no top cell")
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in REMOVED:
            continue
        shapes = 0
        for top in layout.top_cells():
            iterator = layout.begin_shapes(top.cell_index(), index)
            while not iterator.at_end():
                shapes += 1
                iterator.next()
        if shapes:
            found[f"{REMOVED[info.layer]} {info.layer}/{info.datatype}"] = shapes
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    arguments = parser.parse_args()
    try:
        found = count_removed(arguments.gds)
    except Exception as error:
        print(f"FAIL: cannot read {arguments.gds}: {error}")
        return 1
    for name, shapes in sorted(found.items()):
        print(f"FAIL: {shapes} shapes on {name}")
    if found:
        return 1
    print(f"PASS: no shape on {', '.join(sorted(REMOVED.values()))} in {arguments.gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
