#!/usr/bin/env python3
"""Check that every n-well of a GDS reaches a well tap, through the whole cell hierarchy.

A well tap is n+ active inside the n-well: NWELL (1/0) with ACTIVE (2/0) under NSELECT
(12/0), which in the ASAP7 library only the tap cell draws. The n-wells are merged across
cells, so a well that runs through a row of abutting cells counts once. Wells inside the
hardened tiles are counted apart from the top's own, since they are the tiles' own cells.

Usage: $PYTHON_EXE scripts/well_taps.py GDS [--macro lane_tile] [--remove-taps] [--out DIR]
Prints 'Well taps: PASS' or 'Well taps: FAIL' as its last line, and exits 1 on a failure.
--remove-taps deletes the tap cells' n+ implant before the check, to show it failing.
"""

import argparse
import sys

import klayout.db as db

NWELL = (1, 0)
ACTIVE = (2, 0)
NSELECT = (12, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--macro", default="lane_tile")
    parser.add_argument("--remove-taps", action="store_true")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    if top is None:
        print("Well taps: FAIL (no single top cell in %s)" % args.gds)
        return 1
    layers = {}
    for name, (number, datatype) in (("nwell", NWELL), ("active", ACTIVE), ("nselect", NSELECT)):
        index = layout.find_layer(number, datatype)
        if index is None:
            print("Well taps: FAIL (layer %d/%d missing from %s)" % (number, datatype, args.gds))
            return 1
        layers[name] = index

    tap_cells = [cell for cell in layout.each_cell() if cell.name.startswith("TAPCELL")]
    if args.remove_taps:
        for cell in tap_cells:
            cell.shapes(layers["nselect"]).clear()
        print("Well taps: n+ implant removed from %d tap cell kinds" % len(tap_cells))

    store = db.DeepShapeStore()
    nwell = db.Region(top.begin_shapes_rec(layers["nwell"]), store).merged()
    active = db.Region(top.begin_shapes_rec(layers["active"]), store)
    nselect = db.Region(top.begin_shapes_rec(layers["nselect"]), store)
    taps = active & nselect & nwell
    untapped = nwell.not_interacting(taps)

    macro_boxes = db.Region()
    macro = layout.cell(args.macro) if layout.cell(args.macro) is not None and top.name != args.macro else None
    if macro is not None:
        for instance in top.each_inst():
            if instance.cell_index == macro.cell_index():
                macro_boxes.insert(instance.bbox())
    flat_untapped = untapped.dup()
    flat_untapped.flatten()
    inside = flat_untapped.interacting(macro_boxes) if macro is not None else db.Region()
    wells = nwell.count()
    count = flat_untapped.count()
    print("Well taps: %s, top cell %s, %d merged n-wells, %d tap shapes, %d n-wells without a tap "
          "(%d inside %s instances)" % (args.gds, top.name, wells, taps.count(), count,
                                        inside.count(), args.macro))
    for index, polygon in enumerate(flat_untapped.each()):
        if index >= 10:
            print("  and %d more" % (count - 10))
            break
        box = polygon.bbox()
        print("  untapped n-well at %.3f, %.3f um" % (box.left * layout.dbu, box.bottom * layout.dbu))
    if wells == 0:
        print("Well taps: FAIL (no n-well found)")
        return 1
    if count:
        print("Well taps: FAIL")
        return 1
    print("Well taps: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
