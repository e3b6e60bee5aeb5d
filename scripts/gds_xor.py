#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_xor.py
# Layer by layer comparison of two GDS releases
# ----------------------------------------------------------------------------
"""XOR of two layouts, flattened from the top cell, on every layer/datatype
that either holds, with the labels compared by string and place.

A metal-only ECO may change the metal and via layers of the block's stack
(M1 to M9, V0 to V8) with every purpose that the layer map gives them. A
layer that the layer map does not name counts as another layer. The script
exits 1 when any other layer differs, unless --any-layer is given for an ECO
that adds cells, and also when a file cannot be read or lacks the top cell.
"""

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METAL_LAYERS = re.compile(r"^(M[1-9]|V[0-8])$")
TILE_SIZE = 25.0  # um
XOR_GDS_LIMIT = 200e6


def fail(message):
    print(f"gds_xor: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Layer names
# ----------------------------------------------------------------------------

def layer_names(flow_home):
    """(layer, datatype) to name, from the display properties first and then
    from the LEF/DEF layer map of the technology file."""
    folder = os.path.join(flow_home, "platforms", "asap7", "KLayout")
    names = {}
    for properties in ElementTree.parse(os.path.join(folder, "asap7.lyp")).getroot().iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", properties.findtext("source") or "")
        name = re.match(r"\s*\d+\s*/\s*\d+\s+(.+?)\s*$", properties.findtext("name") or "")
        if source and name:
            names.setdefault((int(source.group(1)), int(source.group(2))), name.group(1))

    technology = ElementTree.parse(os.path.join(folder, "asap7.lyt")).getroot()
    for layer_map in technology.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", layer_map.text or ""):
            names.setdefault((int(layer), int(datatype)), name)
    return names


def is_metal(name):
    return bool(name) and bool(METAL_LAYERS.match(re.split(r"[\s.]", name)[0]))


# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------

def read_layout(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"no cell {top_name} in {path}")
    return layout, top


def flat_counts(layout, top):
    """Flat polygon and text counts per (layer, datatype) under the top cell,
    from the number of placements of each cell."""
    placements = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if placements[index] == 0:
            continue
        for instance in layout.cell(index).each_inst():
            placements[instance.cell_index] += placements[index] * instance.cell_inst.size()

    polygons, texts = collections.Counter(), collections.Counter()
    for info_index in layout.layer_indexes():
        info = layout.get_info(info_index)
        key = (info.layer, info.datatype)
        for index, count in placements.items():
            shapes = layout.cell(index).shapes(info_index)
            if count == 0 or shapes.is_empty():
                continue
            labels = sum(1 for _ in shapes.each(db.Shapes.STexts))
            polygons[key] += count * (shapes.size() - labels)
            texts[key] += count * labels
    return polygons, texts


def flat_texts(layout, top, key):
    iterator = top.begin_shapes_rec(layout.layer(*key))
    iterator.shape_flags = db.Shapes.STexts
    found = collections.Counter()
    for text in db.Texts(iterator).each():
        found[(text.string, text.x, text.y)] += 1
    return found


def stream_size(differences, label_changes):
    """Bytes that the XOR shapes and changed labels take in GDS, counted
    until the limit is passed."""
    size = 0
    for key, region in differences.items():
        for changes in label_changes.get(key, ()):
            size += sum(count * (44 + len(text[0])) for text, count in changes.items())
        for polygon in region.each():
            size += 24 + 8 * (polygon.num_points() + 1)
            if size > XOR_GDS_LIMIT:
                return size
    return size


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--any-layer", action="store_true",
                        help="an ECO with new cells: list every layer that differs, and fail on none")
    arguments = parser.parse_args()

    started = time.time()
    names = layer_names(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    old, old_top = read_layout(arguments.old, arguments.top)
    new, new_top = read_layout(arguments.new, arguments.top)
    if old.dbu != new.dbu:
        fail(f"database units differ: {old.dbu} um in {arguments.old}, {new.dbu} um in {arguments.new}")
    dbu = old.dbu
    print(f"gds_xor: read both layouts in {time.time() - started:.0f} s")

    keys = sorted({(info.layer, info.datatype) for layout in (old, new)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})
    old_polygons, old_texts = flat_counts(old, old_top)
    new_polygons, new_texts = flat_counts(new, new_top)

    # XOR of the merged layers, tile by tile
    step = time.time()
    processor = db.TilingProcessor()
    processor.threads = arguments.threads
    processor.dbu = dbu
    processor.tile_size(TILE_SIZE, TILE_SIZE)
    differences = {}
    for number, key in enumerate(keys):
        processor.input(f"old{number}", old_top.begin_shapes_rec(old.layer(*key)))
        processor.input(f"new{number}", new_top.begin_shapes_rec(new.layer(*key)))
        differences[key] = db.Region()
        processor.output(f"xor{number}", differences[key])
        processor.queue(f"_output(xor{number}, old{number} ^ new{number})")
    processor.execute("gds_xor")
    for region in differences.values():
        region.merge()
    print(f"gds_xor: XOR of {len(keys)} layers in {time.time() - step:.0f} s with {arguments.threads} threads")

    # Labels by string and place
    step = time.time()
    label_changes = {}
    for key in keys:
        if old_texts[key] or new_texts[key]:
            before = flat_texts(old, old_top, key)
            after = flat_texts(new, new_top, key)
            label_changes[key] = (before - after, after - before)
    print(f"gds_xor: labels compared in {time.time() - step:.0f} s")

    # Layer table
    rows = []
    differing, forbidden = [], []
    for key in keys:
        name = names.get(key, "")
        removed, added = label_changes.get(key, (collections.Counter(), collections.Counter()))
        text_changes = sum(removed.values()) + sum(added.values())
        area = differences[key].area() * dbu * dbu
        count = differences[key].count()
        verdict = "differs" if count or text_changes else "same"
        note = ""
        if verdict == "differs" and not count:
            note = "text only"
        elif verdict == "same" and old_polygons[key] != new_polygons[key]:
            note = "shape count only"
        label = f"{name or 'unnamed'} ({key[0]}/{key[1]})"
        if verdict == "differs":
            differing.append(label)
            if not is_metal(name):
                forbidden.append(label)
        rows.append([f"{key[0]}/{key[1]}", name or "-", "metal" if is_metal(name) else "other",
                     str(old_polygons[key]), str(new_polygons[key]), str(old_texts[key]), str(new_texts[key]),
                     f"{area:.4f}", str(count), str(text_changes), verdict, note])

    # XOR shapes and changed labels for a picture
    os.makedirs(arguments.out, exist_ok=True)
    size = stream_size(differences, label_changes)
    xor_path = os.path.join(arguments.out, "xor.gds")
    if size > XOR_GDS_LIMIT:
        if os.path.exists(xor_path):
            os.remove(xor_path)
        xor_note = f"no xor.gds, since it would take over {XOR_GDS_LIMIT / 1e6:.0f} MB"
    else:
        picture = db.Layout()
        picture.dbu = dbu
        cell = picture.create_cell(f"{arguments.top}_xor")
        for key in keys:
            layer = picture.layer(*key)
            cell.shapes(layer).insert(differences[key])
            for changes in label_changes.get(key, ()):
                for (string, x, y), count in changes.items():
                    for _ in range(count):
                        cell.shapes(layer).insert(db.Text(string, x, y))
        picture.write(xor_path)
        xor_note = f"XOR shapes in xor.gds, about {size} bytes"
    print(f"gds_xor: {xor_note}")

    header = ["layer", "name", "class", "polygons_old", "polygons_new", "texts_old", "texts_new",
              "xor_area_um2", "xor_polygons", "text_changes", "verdict", "note"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    with open(os.path.join(arguments.out, "layers.txt"), "w") as table:
        table.write(f"# old {arguments.old}\n# new {arguments.new}\n# top {arguments.top}\n# {xor_note}\n")
        for row in [header] + rows:
            table.write("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() + "\n")
        table.write(f"differ: {', '.join(differing) if differing else 'none'}\n")

    print(f"gds_xor: differ: {', '.join(differing) if differing else 'none'}")
    print(f"gds_xor: done in {time.time() - started:.0f} s")
    if forbidden:
        if arguments.any_layer:
            print(f"gds_xor: layers other than metal and via differ, as new cells change them: {', '.join(forbidden)}")
        else:
            fail(f"layers other than metal and via differ: {', '.join(forbidden)}")


if __name__ == "__main__":
    main()
