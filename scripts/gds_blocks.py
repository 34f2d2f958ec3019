import sys

import klayout.db as db

USAGE = "usage: gds_blocks.py GDS CELL COUNT [REFERENCE_GDS]"


def own_shapes(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    return shapes


def contents(layout, cell):
    children = sorted(layout.cell(index).name for index in cell.each_child_cell())
    return own_shapes(layout, cell), cell.child_instances(), children


# A block cell must be placed COUNT times in the top cell and hold layout of its own; with a
# reference, its shapes, instances and cells must be those of the block's own GDS.
def check(path, name, count, reference):
    layout = db.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        return ["%s has %d top cells" % (path, len(layout.top_cells()))]
    top = layout.top_cell()
    cell = layout.cell(name)
    if cell is None:
        return ["%s has no cell %s" % (path, name)]

    faults = []
    placed = sum(1 for instance in top.each_inst() if instance.cell.name == name)
    if placed != count:
        faults.append("%s is placed %d times in %s, expected %d" % (name, placed, top.name, count))
    shapes, instances, children = contents(layout, cell)
    print("GDS %s in %s: placed %d, %d shapes, %d instances of %d cells" % (
        name, top.name, placed, sum(shapes.values()), instances, len(children)))
    if not shapes and not instances:
        faults.append("%s has no layout in %s" % (name, path))

    if reference:
        block = db.Layout()
        block.read(reference)
        own = block.cell(name)
        if own is None:
            return faults + ["%s has no cell %s" % (reference, name)]
        if abs(block.dbu - layout.dbu) > 1e-12:
            faults.append("database units differ: %g and %g" % (layout.dbu, block.dbu))
        expected = contents(block, own)
        for label, merged, original in zip(("shapes", "instances", "cells"), (shapes, instances, children), expected):
            if merged != original:
                faults.append("the %s of %s differ from %s" % (label, name, reference))
    return faults


def main(args):
    if len(args) not in (3, 4):
        print(USAGE)
        return 2
    try:
        faults = check(args[0], args[1], int(args[2]), args[3] if len(args) == 4 else None)
    except (OSError, RuntimeError, ValueError) as error:
        print("GDS error: %s" % error)
        return 2
    for fault in faults:
        print("GDS fault: %s" % fault)
    print("GDS %s %s %s" % (args[0], args[1], "FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
