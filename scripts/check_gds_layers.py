# ============================================================================
# check_gds_layers.py -- no shape on M8, M9, V7 or V8
# ============================================================================
# $PYTHON_EXE scripts/check_gds_layers.py LAYOUT.gds
#
# Shown to fail on a scratch GDS, made with klayout.db, that holds
# one M8 box beside an M7 box, and to pass on the same file without the M8 box.

import faulthandler
import gzip
import sys

try:
    import klayout.db as db
except ImportError:
    print(f"GDS LAYERS FAIL: no klayout module in {sys.executable}")
    sys.exit(1)

# Layer numbers of the kit's KLayout technology (platforms/asap7/KLayout/
# asap7.lyt, layer_map), the same as in its DRC deck (drc/asap7.lydrc).
# Labels use datatype 2 and pins 251, so every datatype is checked.
REMOVED = [
    ("M8", 80),
    ("V7", 75),
    ("V8", 85),
    ("M9", 90),
]
TIME_LIMIT = 900


def fail(message):
    print(f"GDS LAYERS FAIL: {message}")
    sys.exit(1)


def placements(layout):
    # Flat count of every cell, arrays included, from the top cells down
    count = {index: 0 for index in range(layout.cells())}
    for cell in layout.top_cells():
        count[cell.cell_index()] = 1
    for index in layout.each_cell_top_down():
        for instance in layout.cell(index).each_inst():
            count[instance.cell_index] += count[index] * instance.cell_inst.size()
    return count


def main():
    if len(sys.argv) != 2:
        fail("usage: check_gds_layers.py LAYOUT.gds")
    path = sys.argv[1]

    # The watchdog thread is native, so it also ends a read stuck inside
    # KLayout, with exit status 1.
    faulthandler.dump_traceback_later(TIME_LIMIT, exit=True)

    # Read
    try:
        # A GDSII stream opens with a HEADER record (length 6, type 0, data 2)
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rb") as handle:
            if handle.read(4) != b"\x00\x06\x00\x02":
                fail(f"{path} is not a GDSII stream")
        layout = db.Layout()
        layout.read(path)
    except (OSError, RuntimeError) as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if not tops:
        fail(f"{path} has no top cell")
    print(f"check_gds_layers: {path}")
    names = ", ".join(cell.name for cell in tops[:4]) + (", ..." if len(tops) > 4 else "")
    print(f"check_gds_layers: top cells {names} ({len(tops)}), cells {layout.cells()}")

    # Count shapes flat per layer
    count = placements(layout)
    shapes = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        total = sum(count[index] * layout.cell(index).shapes(layer).size() for index in count)
        shapes[(info.layer, info.datatype)] = total
    if sum(shapes.values()) == 0:
        fail(f"{path} holds no shapes")

    # Removed layers
    print("check_gds_layers: removed layers, shapes counted flat")
    found = []
    for name, number in REMOVED:
        total = sum(value for (layer, _), value in shapes.items() if layer == number)
        print(f"  {name:<4} {number:>3}/*  {total:>12}")
        if total:
            found.append(f"{total} on {name}")

    print("check_gds_layers: layers present, shapes counted flat")
    for (layer, datatype), total in sorted(shapes.items()):
        print(f"  {layer:>3}/{datatype:<3}  {total:>12}")

    faulthandler.cancel_dump_traceback_later()
    if found:
        fail(f"shapes on removed layers: {', '.join(found)}")
    print("GDS LAYERS PASS: no shape on M8, M9, V7 or V8")


if __name__ == "__main__":
    main()
