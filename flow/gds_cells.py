# ---------------------------------------------------------------------------
# gds_cells.py  Cell list of the block's layout stream
# ---------------------------------------------------------------------------
# Run by KLayout in batch mode; the make file passes every name with -rd.
import re
import sys

import pya


def run(gds_file, top_name, allow_empty, list_file):
    layout = pya.Layout()
    layout.read(gds_file)
    top = layout.cell(top_name)
    if top is None:
        print(f"cells: {gds_file} holds no cell {top_name}")
        return 1

    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        placed[name] = placed.get(name, 0) + instance.size()

    allowed = re.compile(allow_empty)
    empty = []
    rows = []
    for cell in sorted(layout.each_cell(), key=lambda each: each.name):
        if cell.cell_index() == top.cell_index():
            continue
        if cell.is_empty():
            empty.append(cell.name)
        shapes = sum(cell.shapes(index).size() for index in layout.layer_indexes())
        rows.append((cell.name, placed.get(cell.name, 0), shapes, "empty" if cell.is_empty() else ""))

    with open(list_file, "w") as out:
        out.write(f"Cells of {gds_file} below top cell {top_name}: {len(rows)}\n")
        out.write("The fakeregfile_* cells are empty, because the kit ships no layout for the\n")
        out.write("register files. Their abstracts give the outline and pins only.\n\n")
        out.write(f"{'cell':<32} {'placed in top':>13} {'shapes':>8}  note\n")
        for name, count, shapes, note in rows:
            out.write(f"{name:<32} {count:>13} {shapes:>8}  {note}\n")

    unexpected = [name for name in empty if not allowed.match(name)]
    for name in unexpected:
        print(f"cells: {name} is empty and may not be")
    print(f"cells: {len(rows)} cells below {top_name}, {len(empty)} empty, wrote {list_file}")
    return 1 if unexpected else 0


sys.exit(run(gds_file, top_name, allow_empty, list_file))  # noqa: F821
