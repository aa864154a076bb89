#!/usr/bin/env python3
# ============================================================================
# make_cases.py   Small GDS cases for checks/nested_gds_check.py
# ============================================================================
"""Write a small slice GDS and block GDS files that nest it, one good and
several damaged, into the folder given. The files are generated for the
check's bad-case tests and are not kept in the repository.

Cases:
  block.gds        the slice: cell dcr_slice with shapes on two layers, a
                   subcell and a text
  top_good.gds     two placements of the same slice
  top_moved.gds    one shape of the nested slice moved by 4 nm
  top_count.gds    one placement only
  top_subcell.gds  the slice's subcell renamed
  top_text.gds     the slice's text renamed
"""

import sys

import klayout.db as kdb

LAYERS = ((40, 0), (45, 0))


def slice_cells(layout, move=0, subcell="VIA_case", text="VDD"):
    via = layout.create_cell(subcell)
    via.shapes(layout.layer(*LAYERS[1])).insert(kdb.Box(0, 0, 96, 96))
    block = layout.create_cell("dcr_slice")
    metal = layout.layer(*LAYERS[0])
    block.shapes(metal).insert(kdb.Box(0, 0, 4000, 384))
    block.shapes(metal).insert(kdb.Box(move, 1000, 2000 + move, 1096))
    block.shapes(metal).insert(kdb.Text(text, kdb.Trans(100, 100)))
    block.insert(kdb.CellInstArray(via.cell_index(), kdb.Trans(200, 1000)))
    return block


def write_block(path):
    layout = kdb.Layout()
    layout.dbu = 0.00025
    slice_cells(layout)
    layout.write(path)


def write_top(path, placements=2, **damage):
    layout = kdb.Layout()
    layout.dbu = 0.00025
    block = slice_cells(layout, **damage)
    top = layout.create_cell("dcr_top")
    top.shapes(layout.layer(*LAYERS[0])).insert(kdb.Box(-500, -500, 5000, -100))
    for index in range(placements):
        top.insert(kdb.CellInstArray(block.cell_index(), kdb.Trans(0, index * 5000)))
    layout.write(path)


def main():
    folder = sys.argv[1]
    write_block(f"{folder}/block.gds")
    write_top(f"{folder}/top_good.gds")
    write_top(f"{folder}/top_moved.gds", move=16)
    write_top(f"{folder}/top_count.gds", placements=1)
    write_top(f"{folder}/top_subcell.gds", subcell="VIA_other")
    write_top(f"{folder}/top_text.gds", text="VSS")


if __name__ == "__main__":
    main()
