import argparse
import sys

import klayout.db as db


def shape_count(cell):
    return sum(cell.shapes(layer).size() for layer in cell.layout().layer_indexes())


def main():
    parser = argparse.ArgumentParser(description="Check that a top's GDS holds every copy of a block with the block's own layout.")
    parser.add_argument("--top-gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block-gds", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--copies", type=int, required=True)
    args = parser.parse_args()

    faults = []
    top_layout = db.Layout()
    block_layout = db.Layout()
    try:
        top_layout.read(args.top_gds)
        block_layout.read(args.block_gds)
    except RuntimeError as error:
        print(f"gds_check: cannot read: {error}")
        return 1

    top = top_layout.cell(args.top)
    top_block = top_layout.cell(args.block)
    block = block_layout.cell(args.block)
    if top is None:
        faults.append(f"{args.top_gds} has no cell {args.top}")
    if block is None:
        faults.append(f"{args.block_gds} has no cell {args.block}")
    if top_block is None:
        faults.append(f"{args.top_gds} has no cell {args.block}")
    if faults:
        print("\n".join(f"gds_check: {fault}" for fault in faults))
        return 1

    # copies placed in the top
    copies = sum(instance.size() for instance in top.each_inst() if instance.cell_index == top_block.cell_index())
    if copies != args.copies:
        faults.append(f"{args.top} places {copies} copies of {args.block}, expected {args.copies}")

    # the block as merged against the block's own GDS
    merged = (top_block.bbox().to_dtype(top_layout.dbu), top_block.child_instances(), shape_count(top_block))
    own = (block.bbox().to_dtype(block_layout.dbu), block.child_instances(), shape_count(block))
    if top_block.is_empty() or merged[1] == 0:
        faults.append(f"{args.block} is empty in {args.top_gds}")
    for name, got, expected in zip(("outline", "instances", "shapes"), merged, own):
        if got != expected:
            faults.append(f"{args.block} {name} in the top: {got}, in its own GDS: {expected}")

    print(f"{args.block} in {args.top}: {copies} copies, outline {merged[0]}, {merged[1]} instances, {merged[2]} shapes")
    for fault in faults:
        print(f"gds_check: {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
