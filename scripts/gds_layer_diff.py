#!/usr/bin/env python3
"""Layer by layer comparison of two GDS files of one block, for the mask list of a change

Each layer and datatype of the flattened top cells is compared by XOR. A layer that is in only one
file counts as changed. The names come from the kit's layer properties file.
"""

import argparse
import re
import sys

import klayout.db as db


def layer_names(path):
    names = {}
    if path:
        text = open(path).read()
        for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>(\d+/\d+)@", text):
            names[source] = " ".join(name.split()[3:]) or name.strip()
    return names


def load(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds layer diff: {path} has {len(tops)} top cells")
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--layers", help="the kit's .lyp, for layer names")
    args = parser.parse_args()

    names = layer_names(args.layers)
    before, before_top = load(args.before)
    after, after_top = load(args.after)
    keys = sorted({(info.layer, info.datatype) for layout in (before, after) for info in layout.layer_infos()})
    store = db.DeepShapeStore()
    changed = 0
    print(f"{'layer':>8} {'name':<24} {'shapes before':>14} {'shapes after':>13} {'differing area um2':>19}")
    for layer, datatype in keys:
        regions = []
        for layout, top in ((before, before_top), (after, after_top)):
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        counts = [region.count() for region in regions]
        difference = regions[0] ^ regions[1]
        area = difference.area() * before.dbu * before.dbu
        state = "changed" if not difference.is_empty() else "same"
        if not difference.is_empty():
            changed += 1
        name = names.get(f"{layer}/{datatype}", "")
        print(f"{layer:>4}/{datatype:<3} {name:<24} {counts[0]:>14} {counts[1]:>13} {area:>19.4f}  {state}")
    print(f"gds layer diff: {changed} of {len(keys)} layers changed")


if __name__ == "__main__":
    main()
