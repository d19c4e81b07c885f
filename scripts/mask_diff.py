#!/usr/bin/env python3
"""Compares two GDS layouts of the same top cell layer by layer and lists the layers whose shapes
differ, with the kit's layer names, so that a metal-only change can be read as a list of masks."""

import argparse
import os
import re
import sys

import klayout.db as db


def layer_names(path):
    # the kit's layer properties give each source "layer/datatype" a name such as Metal1.drawing
    names = {}
    text = open(path).read()
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>([^<]*)</name>", block)
        source = re.search(r"<source>(\d+)/(\d+)(?:@\d+)?</source>", block)
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = name.group(1)
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", required=True)
    parser.add_argument("--layers", required=True, help="the kit's .lyp file")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    names = layer_names(arguments.layers)
    if not names:
        sys.exit(f"mask_diff.py: no layer names in {arguments.layers}")
    layouts = []
    for path in (arguments.before, arguments.after):
        layout = db.Layout()
        layout.read(path)
        if layout.cell(arguments.top) is None:
            sys.exit(f"mask_diff.py: no cell {arguments.top} in {path}")
        layouts.append(layout)

    keys = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
    changed = 0
    print(f"{'layer':<24} {'shapes before':>14} {'shapes after':>13} {'area differing (um2)':>21}")
    for key in keys:
        regions = []
        for layout in layouts:
            index = layout.find_layer(*key)
            store = db.DeepShapeStore()
            store.threads = arguments.threads
            if index is None:
                regions.append((db.Region(), store))
                continue
            top = layout.cell(arguments.top)
            regions.append((db.Region(db.RecursiveShapeIterator(layout, top, index), store), store))
        before, after = regions[0][0], regions[1][0]
        difference = (before ^ after).merged()
        area = difference.area() * layouts[0].dbu ** 2
        if not difference.is_empty():
            changed += 1
            name = names.get(key, "")
            print(f"{name or '-':<24} {before.count():>14} {after.count():>13} {area:>21.3f}  {key[0]}/{key[1]}")
    print(f"{changed} of {len(keys)} layers differ")


if __name__ == "__main__":
    main()
