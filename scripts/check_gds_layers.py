import sys

import klayout.db as db

# ASAP7 GDS layer numbers from the platform's KLayout layer properties
# (V7 75, M8 80, V8 85, M9 90). Every datatype counts: drawing, pin, label,
# net and blockage.
REMOVED_LAYERS = {75: "V7", 80: "M8", 85: "V8", 90: "M9"}


def fail(message):
    print(f"FAIL gds_layers: {message}")
    sys.exit(1)


def flat_counts(layout):
    # Each cell is counted once per placement in the flattened layout, so the
    # multiplicity of a cell is the sum over its parents' placements.
    multiplicity = {cell.cell_index(): 0 for cell in layout.each_cell()}
    for top in layout.each_top_cell():
        multiplicity[top] = 1
    for cell_index in layout.each_cell_top_down():
        count = multiplicity[cell_index]
        if count == 0:
            continue
        for instance in layout.cell(cell_index).each_inst():
            multiplicity[instance.cell_index] += count * instance.cell_inst.size()

    counts = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        total = 0
        for cell in layout.each_cell():
            total += multiplicity[cell.cell_index()] * cell.shapes(layer_index).size()
        if total > 0:
            key = (info.layer, info.datatype)
            counts[key] = counts.get(key, 0) + total
    return counts


def main():
    if len(sys.argv) != 2:
        fail("usage: $PYTHON_EXE scripts/check_gds_layers.py FILE.gds")
    path = sys.argv[1]

    # KLayout reads other formats too, so a GDSII header record is required.
    try:
        with open(path, "rb") as stream:
            header = stream.read(4)
    except OSError as error:
        fail(f"{path}: unreadable: {error}")
    if header != b"\x00\x06\x00\x02":
        fail(f"{path}: not a GDSII stream")

    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"{path}: unreadable: {error}")
    if layout.cells() == 0:
        fail(f"{path}: no cells")

    counts = flat_counts(layout)
    if not counts:
        fail(f"{path}: no shapes")

    # LAYER TABLE
    print(f"{'layer':>9} {'shapes':>12}")
    for (layer, datatype), count in sorted(counts.items()):
        name = REMOVED_LAYERS.get(layer, "")
        print(f"{layer:>5}/{datatype:<3} {count:>12} {name}".rstrip())

    removed = [
        f"{REMOVED_LAYERS[layer]} {layer}/{datatype} {count}"
        for (layer, datatype), count in sorted(counts.items())
        if layer in REMOVED_LAYERS
    ]
    total = sum(counts.values())
    if removed:
        fail(f"{path}: shapes on removed layers: {', '.join(removed)}")
    print(f"PASS gds_layers: {path}: {total} shapes on {len(counts)} layers, none on V7, M8, V8 or M9")


if __name__ == "__main__":
    main()
