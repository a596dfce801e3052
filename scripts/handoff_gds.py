#!/usr/bin/env python3
"""Checks that the block's GDS carries the layout of every macro and cell it places.

  handoff_gds.py GDS TOP MACRO...
"""

import sys

import klayout.db as db


def main(path, top_name, macros):
    layout = db.Layout()
    layout.read(path)
    failures = 0
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        print(f'FAIL top cells {tops}, expected {top_name}')
        failures += 1
    top = layout.cell(top_name)
    if top is None:
        print(f'FAIL no cell {top_name}')
        return 1
    placed = {layout.cell(index).name for index in top.called_cells()}
    for macro in macros:
        cell = layout.cell(macro)
        if cell is None or macro not in placed:
            print(f'FAIL {macro} is not placed in {top_name}')
            failures += 1
            continue
        shapes = sum(cell.begin_shapes_rec(layer).at_end() is False for layer in layout.layer_indexes())
        instances = sum(1 for instance in top.each_inst() if instance.cell.name == macro)
        print(f'{macro}: {instances} instances, shapes on {shapes} layers')
        if shapes == 0:
            print(f'FAIL {macro} has no layout')
            failures += 1
    # The kit's SRAM views hold a few empty cells of their own, so only the cells placed in the block are held to it.
    children = {instance.cell_index for instance in top.each_inst()}
    empty = sorted(layout.cell(index).name for index in children
                   if layout.cell(index).is_empty() or layout.cell(index).bbox().empty())
    for name in empty:
        print(f'FAIL cell {name} is empty')
    failures += len(empty)
    print(f'{len(children)} cells placed in {top_name}, {len(placed)} in its hierarchy')
    print('gds check: pass' if not failures else f'gds check: {failures} failures')
    return 1 if failures else 0


if __name__ == '__main__':
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    sys.exit(main(sys.argv[1], sys.argv[2], sys.argv[3:]))
