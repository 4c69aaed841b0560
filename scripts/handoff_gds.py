# ---------------------------------------------------------------------------
# handoff_gds.py  Read-back of the hand-off layout stream
# ---------------------------------------------------------------------------
# Run by KLayout in batch mode with gds_file, lef_file, top_name, outline
# (layer/datatype of the die outline) and routing (metal layer numbers).
import re
import sys

import pya


def run(gds_file, lef_file, top_name, outline, routing):
    failures = []
    layout = pya.Layout()
    layout.read(gds_file)

    # Top cell and cells
    tops = [cell.name for cell in layout.top_cells()]
    print(f"readback gds: top cells {' '.join(tops)}")
    if tops != [top_name]:
        failures.append(f"top cells {tops}, not {top_name} alone")
        return failures
    top = layout.top_cell()
    print(f"readback gds: {layout.cells() - 1} cells below {top_name}")

    # Layers
    layers = sorted((layout.get_info(index).layer, layout.get_info(index).datatype)
                    for index in layout.layer_indexes())
    print(f"readback gds: {len(layers)} layers: {' '.join(f'{layer}/{datatype}' for layer, datatype in layers)}")
    missing = [layer for layer in routing if (layer, 0) not in layers]
    if missing:
        failures.append(f"no metal on layers {missing}")

    # Outline against the abstract
    layer, datatype = (int(part) for part in outline.split("/"))
    index = layout.find_layer(layer, datatype)
    if index is None:
        failures.append(f"no outline layer {outline}")
        return failures
    box = top.bbox_per_layer(index)
    width, height = box.width() * layout.dbu, box.height() * layout.dbu
    with open(lef_file) as handle:
        size = re.search(rf"MACRO\s+{top_name}\b.*?\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read(), re.S)
    if size is None:
        failures.append(f"no SIZE of {top_name} in {lef_file}")
        return failures
    lef_width, lef_height = float(size.group(1)), float(size.group(2))
    same = abs(width - lef_width) < layout.dbu and abs(height - lef_height) < layout.dbu and box.left == 0 \
        and box.bottom == 0
    print(f"readback gds: outline {box.left * layout.dbu:.3f} {box.bottom * layout.dbu:.3f} "
          f"{width:.3f} x {height:.3f} um, LEF SIZE {lef_width:.3f} x {lef_height:.3f} um: "
          f"{'equal' if same else 'DIFFERENT'}")
    if not same:
        failures.append("outline differs from the LEF's SIZE")

    # Top bounding box within the outline
    whole = top.bbox()
    inside = box.contains(whole.p1) and box.contains(whole.p2)
    print(f"readback gds: all shapes within the outline: {'yes' if inside else 'NO'} ({whole})")
    if not inside:
        failures.append("shapes outside the outline")
    return failures


failures = run(gds_file, lef_file, top_name, outline, [int(layer) for layer in routing.split()])  # noqa: F821
for failure in failures:
    print(f"FAIL readback gds: {failure}")
if not failures:
    print("PASS readback gds")
sys.exit(1 if failures else 0)
