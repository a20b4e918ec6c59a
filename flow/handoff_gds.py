# Hand-off GDS check: python3 flow/handoff_gds.py GDS DESIGN [DEF PARTITION PARTITION_GDS]
import re
import sys

import klayout.db as db


def fail(message):
    print(f"handoff GDS: {message}")
    sys.exit(1)


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} can't be read: {error}")
    return layout


gds_path, design = sys.argv[1:3]
layout = read(gds_path)
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    fail(f"{gds_path} has the top cells {tops}, not {design} alone")
top = layout.cell(design)
if top.bbox().empty():
    fail(f"{gds_path}: {design} has no shapes")
print(f"{gds_path}: {design}, {top.bbox().width() * layout.dbu:.2f} x {top.bbox().height() * layout.dbu:.2f} um")

if len(sys.argv) == 6:
    def_path, partition, partition_gds = sys.argv[3:6]

    # Every partition of the final database must be placed in the stream.
    with open(def_path) as file:
        placed = len(re.findall(rf"^\s*-\s+\S+\s+{partition}\b", file.read(), re.MULTILINE))
    cell = layout.cell(partition)
    if cell is None:
        fail(f"{gds_path} holds no {partition}")
    streamed = sum(1 for inst in top.each_inst() if inst.cell_index == cell.cell_index())
    if placed == 0 or streamed != placed:
        fail(f"{gds_path} places {partition} {streamed} times, {def_path} {placed} times")

    # The top's stream took the partition from an earlier GDS, which must be the one handed off with it.
    own = read(partition_gds)
    diff = db.LayoutDiff()
    flags = db.LayoutDiff.Silent | db.LayoutDiff.SmartCellMapping
    if not diff.compare(cell, own.cell(partition), flags):
        fail(f"{partition} in {gds_path} differs from {partition_gds} (make top-final streams it again)")
    print(f"{gds_path}: {streamed} instances of {partition}, each the same as {partition_gds}")
