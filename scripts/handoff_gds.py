#!/usr/bin/env python3
"""The top's GDS holds each block with the block's own geometry"""

import argparse
import sys

import klayout.db as db


def census(layout, cell):
    """Shapes per layer in the cell itself, and its instances per child cell"""
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    children = {}
    for instance in cell.each_inst():
        name = instance.cell.name
        children[name] = children.get(name, 0) + instance.size()
    return shapes, children


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="GDS of the top with its blocks merged")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--block-gds", required=True, help="the block's own GDS")
    parser.add_argument("--copies", type=int, required=True)
    args = parser.parse_args()

    merged = db.Layout()
    merged.read(args.gds)
    own = db.Layout()
    own.read(args.block_gds)
    failures = []

    top = merged.cell(args.top)
    block = merged.cell(args.block)
    if top is None or block is None:
        print(f"handoff_gds: FAIL {args.gds} has no cell {args.top if top is None else args.block}")
        return 1
    tops = [cell.name for cell in merged.top_cells()]
    if tops != [args.top]:
        failures.append(f"top cells {', '.join(tops)}, not {args.top} alone")

    # Count the copies of the block in the top
    copies = sum(instance.size() for instance in top.each_inst() if instance.cell.name == args.block)
    print(f"handoff_gds: {args.top} holds {copies} instances of {args.block}")
    if copies != args.copies:
        failures.append(f"{copies} instances of {args.block}, not {args.copies}")

    # Compare the block's cell with the block's own GDS, level by level
    reference = own.cell(args.block)
    if reference is None:
        print(f"handoff_gds: FAIL {args.block_gds} has no cell {args.block}")
        return 1
    shapes, children = census(merged, block)
    own_shapes, own_children = census(own, reference)
    print(f"handoff_gds: {args.block} in {args.gds}: {sum(shapes.values())} shapes on {len(shapes)} layers, "
          f"{sum(children.values())} instances of {len(children)} cells; in {args.block_gds}: "
          f"{sum(own_shapes.values())} shapes, {sum(own_children.values())} instances")
    if not shapes and not children:
        failures.append(f"{args.block} is an empty cell")
    if shapes != own_shapes:
        differing = sorted(set(shapes) ^ set(own_shapes) | {key for key in shapes if shapes[key] != own_shapes.get(key)})
        failures.append(f"{args.block}'s shapes differ from its own GDS on layers {differing[:6]}")
    if children != own_children:
        differing = sorted(set(children) ^ set(own_children)
                           | {key for key in children if children[key] != own_children.get(key)})
        failures.append(f"{args.block}'s instances differ from its own GDS for {', '.join(differing[:6])}")
    if merged.cell(args.block).dbbox() != reference.dbbox():
        failures.append(f"{args.block} spans {block.dbbox()}, its own GDS {reference.dbbox()}")

    # Every cell below the block must hold geometry, unless it is empty in
    # the block's own GDS as well
    empty = sorted(merged.cell(index).name for index in block.called_cells() if merged.cell(index).is_empty())
    own_empty = sorted(own.cell(index).name for index in reference.called_cells() if own.cell(index).is_empty())
    if empty:
        print(f"handoff_gds: cells without geometry in {args.block}: {', '.join(empty)}"
              f"{' (as in its own GDS)' if empty == own_empty else ''}")
    if empty != own_empty:
        failures.append(f"cells without geometry {', '.join(empty)}, in the block's own GDS {', '.join(own_empty) or 'none'}")

    for failure in failures:
        print(f"handoff_gds: FAIL {failure}")
    if failures:
        return 1
    print(f"handoff_gds: PASS {args.gds} holds {copies} copies of {args.block} with the geometry of {args.block_gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
