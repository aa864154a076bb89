#!/usr/bin/env python3
# ============================================================================
# nested_gds_check.py   The block's GDS holds the signed-off slice unchanged
# ============================================================================
"""Compare the slice cell inside the block's GDS with the slice's own GDS.

The block's sign-off traces each slice only to its pins for wells, and
judges shapes inside the kit's macros once the slice is nested, which the
slice's own run leaves out. The slice's own run stands in for those items
only if the block's GDS holds that slice unchanged. This check reads both
files and fails unless:

- the block's top cell places the slice cell the expected number of times,
  every placement on the grid's unit orientation or a mirror of it;
- every layer of the slice cell, flattened with its subcells, equals the
  same layer of the slice's own GDS (an XOR of the two is empty);
- the texts of both agree (string and position on each layer);
- the slice cell has the same subcell names in both files.

A missing file, a missing cell or an unreadable layout fails the check.

Usage:
  python3 checks/nested_gds_check.py --top-gds TOP.gds --block-gds SLICE.gds
      --cell dcr_slice --instances 8
"""

import argparse
import sys

try:
    import klayout.db as kdb
except ImportError as error:  # the check cannot run without KLayout
    print(f"FAIL nested_gds: the klayout module is missing ({error})")
    sys.exit(1)


def fail(message):
    print(f"FAIL nested_gds: {message}")
    sys.exit(1)


def read_layout(path):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except Exception as error:  # KLayout raises RuntimeError on a bad file
        fail(f"{path} could not be read ({error})")
    return layout


def layer_keys(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


def flat_region(layout, cell, index):
    region = kdb.Region(cell.begin_shapes_rec(index))
    region.merge()
    return region


def flat_texts(layout, cell, index):
    texts = set()
    iterator = cell.begin_shapes_rec(index)
    while not iterator.at_end():
        shape = iterator.shape()
        if shape.is_text():
            text = shape.text.transformed(iterator.trans())
            texts.add((text.string, text.x, text.y))
        iterator.next()
    return texts


def subcell_names(layout, cell):
    return sorted(layout.cell(index).name for index in cell.called_cells())


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top-gds", required=True)
    parser.add_argument("--block-gds", required=True)
    parser.add_argument("--cell", default="dcr_slice")
    parser.add_argument("--instances", type=int, required=True)
    args = parser.parse_args()

    top_layout = read_layout(args.top_gds)
    block_layout = read_layout(args.block_gds)
    if top_layout.dbu != block_layout.dbu:
        fail(f"database units differ: {top_layout.dbu} and {block_layout.dbu}")

    top_cells = top_layout.top_cells()
    if len(top_cells) != 1:
        fail(f"{args.top_gds} has {len(top_cells)} top cells")
    top = top_cells[0]
    nested = top_layout.cell(args.cell)
    if nested is None:
        fail(f"{args.top_gds} has no cell {args.cell}")
    block_cells = block_layout.top_cells()
    if len(block_cells) != 1 or block_cells[0].name != args.cell:
        fail(f"{args.block_gds} does not have {args.cell} as its only top cell")
    block = block_cells[0]

    placements = [instance for instance in top.each_inst()
                  if instance.cell_index == nested.cell_index()]
    count = sum(instance.size() for instance in placements)
    if count != args.instances:
        fail(f"{top.name} places {args.cell} {count} times, expected {args.instances}")
    for instance in placements:
        trans = instance.dcplx_trans
        if trans.is_mag() or trans.angle % 90 != 0:
            fail(f"{args.cell} placed with a magnification or angle: {trans}")

    top_names = subcell_names(top_layout, nested)
    block_names = subcell_names(block_layout, block)
    if top_names != block_names:
        only_top = sorted(set(top_names) - set(block_names))[:5]
        only_block = sorted(set(block_names) - set(top_names))[:5]
        fail(f"subcells differ: only in the block's GDS {only_top}, only in the slice's {only_block}")

    top_keys = layer_keys(top_layout)
    block_keys = layer_keys(block_layout)
    layers = sorted(set(top_keys) | set(block_keys))
    failures = []
    compared = 0
    for key in layers:
        empty_top = key not in top_keys
        empty_block = key not in block_keys
        region_top = kdb.Region() if empty_top else flat_region(top_layout, nested, top_keys[key])
        region_block = kdb.Region() if empty_block else flat_region(block_layout, block, block_keys[key])
        difference = region_top ^ region_block
        if not difference.is_empty():
            box = difference.bbox().to_dtype(top_layout.dbu)
            failures.append(f"layer {key[0]}/{key[1]}: {difference.count()} polygons differ, "
                            f"within {box}")
        texts_top = set() if empty_top else flat_texts(top_layout, nested, top_keys[key])
        texts_block = set() if empty_block else flat_texts(block_layout, block, block_keys[key])
        if texts_top != texts_block:
            failures.append(f"layer {key[0]}/{key[1]}: {len(texts_top ^ texts_block)} texts differ")
        if not region_block.is_empty() or texts_block:
            compared += 1
    if compared == 0:
        fail(f"{args.block_gds} has no shape on any layer")
    for line in failures:
        print(f"  {line}")
    if failures:
        fail(f"{args.cell} in {args.top_gds} differs from {args.block_gds} on {len(failures)} items")
    print(f"nested_gds: {count} placements of {args.cell}, {len(block_names)} subcells, "
          f"{compared} layers with shapes, XOR empty on all {len(layers)} layers")
    print(f"PASS nested_gds: {args.cell} in {args.top_gds} equals {args.block_gds}")


if __name__ == "__main__":
    main()
