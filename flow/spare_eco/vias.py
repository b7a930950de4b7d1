import argparse
import os
import re
import sys

import klayout.db as db


def counts(path):
    """Shapes on each layer of the top cell, counted through every instance."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        total = 0
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            total += 1
            shapes.next()
        if total:
            found[(info.layer, info.datatype)] = total
    return found


def layer_names(platform):
    """Layer names by number and datatype, from the DEF layer map of the platform's technology file."""
    with open(f"{platform}/KLayout/asap7.lyt") as file:
        text = file.read()
    return {(int(number), int(datatype)): name
            for name, number, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text)}


def main():
    parser = argparse.ArgumentParser(description="Compares the shape count of each GDS layer.")
    parser.add_argument("start", help="released GDS")
    parser.add_argument("patched", help="patched GDS")
    parser.add_argument("--changes", type=int, required=True,
                        help="most shapes that the change may add or take away on one layer")
    arguments = parser.parse_args()

    names = layer_names(os.environ["PLATFORM_DIR"])
    before = counts(arguments.start)
    after = counts(arguments.patched)
    faults = 0
    for key in sorted(set(before) | set(after)):
        old, new = before.get(key, 0), after.get(key, 0)
        mark = ""
        if abs(new - old) > arguments.changes:
            mark = "  more than the change accounts for"
            faults += 1
        if new != old or mark:
            name = names.get(key, f"{key[0]}/{key[1]}")
            print(f"GDS {name}: {old} shapes released, {new} patched ({new - old:+d}){mark}")
    print(f"GDS {sum(before.values())} shapes released, {sum(after.values())} patched")
    if faults:
        sys.exit(f"GDS FAIL: {faults} layers changed by more than {arguments.changes} shapes")


if __name__ == "__main__":
    main()
