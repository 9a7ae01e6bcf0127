#!/usr/bin/env python3
# GDS differences by layer

import argparse
import collections
import os
import re
import sys

import klayout.db as db

DEFAULT_LAYER_NAMES = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "KLayout",
                                   "asap7.lyp")


def report(message):
    print(f"gds_layer_diff: {message}", flush=True)


class ReadError(Exception):
    pass


# Read the layer names of the kit's layer properties, as "19/0" -> "M1 drawing"
def read_layer_names(path):
    try:
        text = open(path, encoding="utf-8").read()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error}")
    names = {}
    for name, source in re.findall(r"<name>\s*\d+\s*/\s*\d+\s+([^<]*?)\s*</name>\s*<source>(\d+/\d+)@", text):
        names[source] = name
    if not names:
        raise ReadError(f"no layer names in {path}")
    return names


def read_layout(path):
    if not os.path.isfile(path):
        raise ReadError(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise ReadError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ReadError(f"{path} has {len(tops)} top cells, expected one")
    return layout, tops[0]


# Shapes of one cell, layer by layer, as sorted lists of their text
def cell_shapes(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        items = sorted(str(shape) for shape in cell.shapes(index).each())
        if items:
            shapes[f"{info.layer}/{info.datatype}"] = items
    return shapes


# Layers that a cell draws on, its children included
def cell_layers(layout, cell):
    layers = set()
    for index in layout.layer_indexes():
        if not cell.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            layers.add(f"{info.layer}/{info.datatype}")
    return layers


def main():
    parser = argparse.ArgumentParser(description="List the layers on which two GDS files of one block differ.")
    parser.add_argument("before", help="GDS of the start layout")
    parser.add_argument("after", help="GDS of the changed layout")
    parser.add_argument("--layer-names", default=DEFAULT_LAYER_NAMES, help="the kit's KLayout layer properties")
    arguments = parser.parse_args()

    try:
        names = read_layer_names(arguments.layer_names)
        report(f"reading {arguments.before}")
        before, before_top = read_layout(arguments.before)
        report(f"reading {arguments.after}")
        after, after_top = read_layout(arguments.after)
    except ReadError as error:
        report(f"FAIL {error}")
        return 1

    changed = collections.defaultdict(list)

    # Compare every cell but the top by name and by its own shapes
    before_cells = {cell.name: cell for cell in before.each_cell() if cell.cell_index() != before_top.cell_index()}
    after_cells = {cell.name: cell for cell in after.each_cell() if cell.cell_index() != after_top.cell_index()}
    report(f"{len(before_cells)} and {len(after_cells)} cells below the top")
    for name in sorted(set(before_cells) | set(after_cells)):
        if name not in before_cells or name not in after_cells:
            where = before_cells.get(name) or after_cells.get(name)
            layout = before if name in before_cells else after
            for layer in cell_layers(layout, where):
                changed[layer].append(f"cell {name} only in one file")
            continue
        old, new = cell_shapes(before, before_cells[name]), cell_shapes(after, after_cells[name])
        for layer in sorted(set(old) | set(new)):
            if old.get(layer) != new.get(layer):
                changed[layer].append(f"cell {name} drawn again")

    # Compare the top cell's own shapes
    old, new = cell_shapes(before, before_top), cell_shapes(after, after_top)
    for layer in sorted(set(old) | set(new)):
        if old.get(layer) != new.get(layer):
            removed = len(set(old.get(layer, [])) - set(new.get(layer, [])))
            added = len(set(new.get(layer, [])) - set(old.get(layer, [])))
            changed[layer].append(f"top shapes: {removed} removed, {added} added")

    # Compare the top cell's placements, child by child, and charge a change to the child's layers
    def placements(layout, top):
        found = collections.defaultdict(list)
        for instance in top.each_inst():
            found[instance.cell.name].append(str(instance.dcplx_trans) + f" {instance.na}x{instance.nb}")
        return {name: sorted(items) for name, items in found.items()}

    old_places, new_places = placements(before, before_top), placements(after, after_top)
    report(f"{sum(map(len, old_places.values()))} and {sum(map(len, new_places.values()))} placements in the top cell")
    for name in sorted(set(old_places) | set(new_places)):
        if old_places.get(name) != new_places.get(name):
            layout, cell = (after, after_cells[name]) if name in after_cells else (before, before_cells[name])
            count_old, count_new = len(old_places.get(name, [])), len(new_places.get(name, []))
            for layer in cell_layers(layout, cell):
                changed[layer].append(f"placements of {name}: {count_old} before, {count_new} after")

    layers = sorted(set(cell_layers(before, before_top)) | set(cell_layers(after, after_top)),
                    key=lambda text: tuple(int(part) for part in text.split("/")))
    print(f"{'layer':<8} {'name':<22} state", flush=True)
    for layer in layers:
        state = "changed" if layer in changed else "unchanged"
        print(f"{layer:<8} {names.get(layer, '(not in the layer properties)'):<22} {state}", flush=True)
        for reason in changed.get(layer, [])[:4]:
            print(f"         {reason}", flush=True)
        if len(changed.get(layer, [])) > 4:
            print(f"         and {len(changed[layer]) - 4} more", flush=True)
    report(f"done: {len(changed)} of {len(layers)} layers changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
