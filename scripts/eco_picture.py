#!/usr/bin/env python3
"""Picture of the ECO revision's layout with the new cells outlined.

Usage: eco_picture.py GDS CELLS BANK DIE_PNG ZOOM_PNG

CELLS lists one new cell a line: name and its box in um. The first picture shows the whole die, the
second the new cells of BANK (a name prefix such as g_bank[0]) with 8 um around them. Runs in the
Python that has the klayout module.
"""
import sys

import klayout.db as kdb
import klayout.lay as lay

MARK_LAYER = (1000, 0)
GROW_UM = 0.6  # the outline stands this far out from the cell, so a cell of one site stays visible


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    gds, cells_file, bank, die_png, zoom_png = sys.argv[1:]
    cells = []
    for line in open(cells_file):
        words = line.split()
        if len(words) != 5:
            sys.exit(f"{cells_file}: cannot read '{line.strip()}'")
        cells.append((words[0].replace("\\", ""), [float(v) for v in words[1:]]))
    if not cells:
        sys.exit(f"no cells in {cells_file}")

    view = lay.LayoutView()
    index = view.load_layout(gds, True)
    layout = view.cellview(index).layout()
    top = view.cellview(index).cell
    mark = layout.layer(*MARK_LAYER)
    dbu = layout.dbu
    for _, (x1, y1, x2, y2) in cells:
        box = kdb.DBox(x1 - GROW_UM, y1 - GROW_UM, x2 + GROW_UM, y2 + GROW_UM)
        top.shapes(mark).insert(kdb.Box.from_dbox(box.transformed(kdb.DCplxTrans(1 / dbu))))
    view.add_missing_layers()
    view.max_hier()

    # Drawn layers are dimmed, the outlines drawn solid on top
    iterator = view.begin_layers()
    while not iterator.at_end():
        props = iterator.current().dup()
        if (props.source_layer, props.source_datatype) == MARK_LAYER:
            props.fill_color = 0xFF2020
            props.frame_color = 0xFF2020
            props.dither_pattern = 0
            props.width = 3
        else:
            props.transparent = True
            props.dither_pattern = 1
        view.set_layer_properties(iterator, props)
        iterator.next()
    # The outline layer is drawn last, above the others
    view.set_config("background-color", "#000000")

    view.zoom_box(top.dbbox())
    view.save_image(die_png, 800, 540)

    boxes = [box for name, box in cells if name.startswith(bank + ".")]
    if not boxes:
        sys.exit(f"no new cell of {bank}")
    area = kdb.DBox(min(b[0] for b in boxes) - 8, min(b[1] for b in boxes) - 8,
                    max(b[2] for b in boxes) + 8, max(b[3] for b in boxes) + 8)
    view.zoom_box(area)
    view.save_image(zoom_png, 800, int(800 * area.height() / area.width()))
    print(f"eco_picture: {len(cells)} cells outlined, {len(boxes)} of {bank} close up")


if __name__ == "__main__":
    main()
