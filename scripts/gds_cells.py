#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_cells.py  Cell hierarchy of a merged GDS
# ----------------------------------------------------------------------------

# The top must hold the block and every cell that its DEF places with
# content, while the memories are allowed to stay empty. An empty cell
# that is not on that list, or a missing block, fails.

import argparse
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--empty", nargs="*", default=[])
    options = parser.parse_args()

    layout = kdb.Layout()
    layout.read(options.gds)
    tops = [cell.name for cell in layout.top_cells()]
    failures = []
    if tops != [options.top]:
        failures.append(f"top cells {tops}, not [{options.top}]")
    block = layout.cell(options.block)
    if block is None or block.is_empty():
        failures.append(f"no content for {options.block}")

    for cell in sorted(layout.each_cell(), key=lambda cell: cell.name):
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        state = "empty" if cell.is_empty() else f"{shapes} shapes, {cell.child_instances()} instances"
        print(f"{cell.name:<40} {state}")
        if cell.is_empty() and cell.name not in options.empty:
            failures.append(f"{cell.name} is empty")

    for failure in failures:
        print(f"FAIL gds  {failure}")
    if not failures:
        print(f"PASS gds  {options.top} holds {options.block}; empty: {' '.join(options.empty) or 'none'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
