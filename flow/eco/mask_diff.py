# ---------------------------------------------------------------------------
# mask_diff.py : layer-by-layer comparison of two releases' GDS
# ---------------------------------------------------------------------------
# Run with the KLayout Python module:
#   python3 flow/eco/mask_diff.py --old OLD.gds --new NEW.gds --top CELL --report FILE
# Exits 1 when a layer below mcon differs, or when nothing could be compared.
# Cells are matched by name below the top cell of each file.

import argparse
import re
import sys

import klayout.db as db

# Metal-only changes may touch mcon (67/44) and every layer from met1 (68)
# up; all others are base layers.
def is_metal(key):
    return key == (67, 44) or 68 <= key[0] <= 72


LAYER_NAMES = {}


def read_layer_names(path):
    text = open(path).read()
    for match in re.finditer(r"<name>([^<]*?) - (\d+)/(\d+)</name>", text):
        LAYER_NAMES[(int(match.group(2)), int(match.group(3)))] = match.group(1)


def layer_name(key):
    return LAYER_NAMES.get(key, f"{key[0]}/{key[1]}")


def text_set(cell, index, own=False):
    texts = set()
    if index is None:
        return texts
    if own:
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            texts.add((shape.text.string, shape.text.x, shape.text.y))
        return texts
    shapes = cell.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        texts.add((text.string, text.x, text.y))
        shapes.next()
    return texts


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--layer-names", help="KLayout layer properties that name the layers")
    options = parser.parse_args()

    if options.layer_names:
        read_layer_names(options.layer_names)
    old_layout = read(options.old)
    new_layout = read(options.new)
    old_top = old_layout.cell(options.top)
    new_top = new_layout.cell(options.top)
    if old_top is None or new_top is None:
        sys.exit(f"mask_diff: no cell {options.top} in both files")
    if old_layout.dbu != new_layout.dbu:
        sys.exit("mask_diff: the files have different database units")

    # Labels are texts and carry no area, so they are compared as text sets.
    keys = set()
    for layout in (old_layout, new_layout):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    # A cell differs where its own shapes, texts or child instances differ.
    # A cell that does not differ changes the masks only through children
    # that do, so each differing cell is compared flat and exactly, and a
    # layer has changed where any of them changed it. Each differing cell
    # counts once, however often it is placed.
    def instances(layout, cell):
        placed = {}
        for instance in cell.each_inst():
            entry = (layout.cell(instance.cell_index).name, str(instance.cplx_trans),
                     instance.na, instance.nb, str(instance.a), str(instance.b))
            placed[entry] = placed.get(entry, 0) + 1
        return placed

    def below(layout, top):
        return {layout.cell(index).name: layout.cell(index) for index in top.called_cells()} | {top.name: top}

    old_cells = below(old_layout, old_top)
    new_cells = below(new_layout, new_top)
    differing = []
    for name in sorted(set(old_cells) & set(new_cells)):
        old_cell = old_cells[name]
        new_cell = new_cells[name]
        same = instances(old_layout, old_cell) == instances(new_layout, new_cell)
        for key in keys if same else ():
            old_index = old_layout.find_layer(*key)
            new_index = new_layout.find_layer(*key)
            old_shapes = db.Region(old_cell.shapes(old_index)) if old_index is not None else db.Region()
            new_shapes = db.Region(new_cell.shapes(new_index)) if new_index is not None else db.Region()
            if not (old_shapes ^ new_shapes).is_empty() or \
                    text_set(old_cell, old_index, True) != text_set(new_cell, new_index, True):
                same = False
                break
        if not same:
            differing.append(name)

    polygons = {key: 0 for key in keys}
    area = {key: 0.0 for key in keys}
    texts = {key: 0 for key in keys}
    for name in differing:
        old_cell = old_cells[name]
        new_cell = new_cells[name]
        for key in keys:
            old_index = old_layout.find_layer(*key)
            new_index = new_layout.find_layer(*key)
            old_shapes = db.Region(old_cell.begin_shapes_rec(old_index)) if old_index is not None else db.Region()
            new_shapes = db.Region(new_cell.begin_shapes_rec(new_index)) if new_index is not None else db.Region()
            difference = old_shapes ^ new_shapes
            polygons[key] += difference.count()
            area[key] += difference.area() * old_layout.dbu * old_layout.dbu
            texts[key] += len(text_set(old_cell, old_index) ^ text_set(new_cell, new_index))

    rows = []
    for key in sorted(keys):
        changed = polygons[key] > 0 or texts[key] > 0
        rows.append((key, changed, polygons[key], area[key], texts[key]))

    if not rows:
        sys.exit("mask_diff: no layer to compare")

    base_changes = [row for row in rows if row[1] and not is_metal(row[0])]
    with open(options.report, "w") as report:
        report.write(f"Layer comparison of {options.top}\n")
        report.write(f"old: {options.old}\nnew: {options.new}\n\n")
        report.write(f"differing cells, each compared flat: {', '.join(differing) if differing else 'none'}\n\n")
        report.write(f"{'layer':<22} {'gds':>7} {'class':<6} {'changed':<7} {'xor polygons':>12} "
                     f"{'xor area um2':>13} {'texts':>6}\n")
        for key, changed, polygon_count, xor_area, text_change in rows:
            kind = "metal" if is_metal(key) else "base"
            report.write(f"{layer_name(key):<22} {key[0]:>3}/{key[1]:<3} {kind:<6} {'yes' if changed else 'no':<7} "
                         f"{polygon_count:>12} {xor_area:>13.3f} {text_change:>6}\n")
        changed_names = [layer_name(row[0]) for row in rows if row[1]]
        report.write(f"\nchanged layers: {', '.join(changed_names) if changed_names else 'none'}\n")
        verdict = "FAIL" if base_changes else "PASS"
        report.write(f"base layers changed: {len(base_changes)}\n{verdict}\n")
    print(f"mask_diff: {options.top}: changed layers: {', '.join(changed_names) if changed_names else 'none'}")
    print(f"mask_diff: {len(base_changes)} base layers changed")
    for row in base_changes:
        print(f"mask_diff: base layer {layer_name(row[0])} differs in {row[2]} polygons, {row[4]} texts")
    return 1 if base_changes else 0


if __name__ == "__main__":
    sys.exit(main())
