#!/usr/bin/env python3
# ============================================================================
# mask_layers.py : layer XOR of two GDS files by mask class
# ============================================================================

import argparse
import collections
import os
import re
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METAL = re.compile(r"^M[1-9]$")
VIA = re.compile(r"^V[1-9]$")


def fail(message):
    print(f"mask_layers: {message}", file=sys.stderr)
    sys.exit(2)


def note(message):
    print(f"mask_layers: {message}", file=sys.stderr, flush=True)


# ============================================================================
# Layer names
# ============================================================================

def read_layer_map(path, names):
    """Stream layer map of the kit: name, purpose, layer, datatype."""
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read the layer map: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
                fail(f"{path}:{number}: unparsed line '{text}'")
            add_name(names, (int(fields[2]), int(fields[3])), fields[0], f"{fields[0]} {fields[1]}", path)
    if not names:
        fail(f"{path}: no layer named")


def read_tech_map(path, names):
    """Names the DEF reader of a KLayout technology gives its layers."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the technology: {error}")
    found = root.find("reader-options/lefdef/layer-map")
    if found is None or not found.text:
        fail(f"{path}: no DEF layer map")
    body = re.fullmatch(r"\s*layer_map\((.*)\)\s*", found.text, re.S)
    if not body:
        fail(f"{path}: unparsed DEF layer map")
    for entry in body.group(1).split(";"):
        match = re.fullmatch(r"\s*'([A-Za-z0-9_.]+)\s*:\s*(\d+)/(\d+)'\s*", entry)
        if not match:
            fail(f"{path}: unparsed DEF layer map entry {entry.strip()}")
        layer_name = match.group(1)
        # Only pairs that the stream layer map leaves unnamed are taken,
        # because the two files name some pairs differently (101/0).
        pair = (int(match.group(2)), int(match.group(3)))
        if pair not in names:
            add_name(names, pair, layer_name.split(".")[0], layer_name, path)


def add_name(names, pair, mask, label, source):
    known = names.get(pair)
    if known and known[0] != mask:
        fail(f"{source}: {pair[0]}/{pair[1]} is both {known[0]} and {mask}")
    if not known:
        names[pair] = (mask, label)


# Pin, label, net and blockage datatypes of a metal belong to that metal.
# Block pins are partly drawn on the pin datatype alone, so the mask data
# of the metal takes them in. A label is a text with no geometry of its
# own and can never touch a base mask.
# V0 counts as base. It joins M1 to the local interconnect inside the
# cells, below the point at which a metal ECO's base wafers are held.
def mask_class(mask):
    if METAL.match(mask):
        return "metal"
    if VIA.match(mask):
        return "via"
    return "base"


# ============================================================================
# Inputs
# ============================================================================

def read_gds(path):
    if not os.path.isfile(path):
        fail(f"no such file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path}: {len(tops)} top cells, expected exactly one")
    if tops[0].bbox().empty():
        fail(f"{path}: top cell {tops[0].name} is empty")
    return layout, tops[0]


def layer_pairs(layout):
    pairs = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.is_named():
            fail(f"layer '{info.name}' has no layer and datatype")
        pairs[(info.layer, info.datatype)] = index
    return pairs


def layer_index(layout, pairs, pair):
    if pair not in pairs:
        pairs[pair] = layout.insert_layer(db.LayerInfo(*pair))
    return pairs[pair]


# ============================================================================
# Comparison
# ============================================================================

def xor_layers(layouts, tops, indexes, threads, tile_um):
    """Tiled XOR of every pair at once, merged into whole polygons."""
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = layouts[0].dbu
    processor.tile_size(tile_um, tile_um)
    results = {}
    for number, (pair, (first, second)) in enumerate(sorted(indexes.items())):
        processor.input(f"a{number}", tops[0].begin_shapes_rec(first))
        processor.input(f"b{number}", tops[1].begin_shapes_rec(second))
        results[pair] = db.Region()
        processor.output(f"o{number}", results[pair])
        processor.queue(f"_output(o{number}, a{number} ^ b{number})")
    processor.execute("mask layer XOR")
    for region in results.values():
        region.merge()
    return results


def layer_texts(top, index):
    flat = db.Texts(top.begin_shapes_rec(index))
    return collections.Counter((text.string, text.x, text.y) for text in flat.each())


def text_differences(tops, indexes):
    counts = {}
    for pair, (first, second) in indexes.items():
        reference = layer_texts(tops[0], first)
        changed = layer_texts(tops[1], second)
        counts[pair] = sum(((reference - changed) + (changed - reference)).values())
    return counts


# ============================================================================
# Report
# ============================================================================

def write_report(rows, files, allow_identical):
    print(f"Mask layers of {files[1]} against {files[0]}")
    print()
    header = ("Layer", "Name", "Class", "Polygons", "Area (um2)", "Texts")
    widths = (9, 18, 7, 10, 14, 8)
    print("  ".join(title.ljust(width) for title, width in zip(header, widths)).rstrip())
    print("  ".join("-" * width for width in widths))
    for row in rows:
        cells = (f"{row['pair'][0]}/{row['pair'][1]}", row["label"], row["class"],
                 str(row["polygons"]), f"{row['area']:.6f}", str(row["texts"]))
        print("  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip())
    print()

    differing = [row for row in rows if row["polygons"] or row["texts"]]
    masks = []
    for row in differing:
        if row["mask"] not in masks:
            masks.append(row["mask"])
    print(f"Layers compared: {len(rows)}, differing: {len(differing)}")
    print(f"Masks to remake: {', '.join(masks) if masks else 'none'}")

    offending = [row for row in differing if row["class"] == "base"]
    if offending:
        names = ", ".join(f"{row['pair'][0]}/{row['pair'][1]} {row['label']} (base)" for row in offending)
        print(f"Offending layers: {names}")
        print("Check: FAIL, base layers differ, so the change is not metal-only")
        return 1
    if not differing:
        if allow_identical:
            print("Check: PASS, the files are identical, which --allow-identical permits")
            return 0
        print("Check: FAIL, no layer differs, so the changed file holds no ECO")
        return 1
    print("Check: PASS, every differing layer is a metal or via layer")
    return 0


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Layer XOR of two GDS files by mask class.")
    parser.add_argument("reference", help="GDS of the released layout")
    parser.add_argument("changed", help="GDS of the changed layout")
    parser.add_argument("--layer-map", required=True, help="stream layer map of the kit")
    parser.add_argument("--tech", required=True, help="KLayout technology whose DEF layer map names the rest")
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--tile-um", type=float, default=20.0)
    parser.add_argument("--allow-identical", action="store_true", help="pass when no layer differs")
    options = parser.parse_args()
    if options.threads < 1 or options.tile_um <= 0:
        fail("threads and tile size must be positive")

    names = {}
    read_layer_map(options.layer_map, names)
    read_tech_map(options.tech, names)

    start = time.monotonic()
    files = (options.reference, options.changed)
    layouts, tops = zip(*(read_gds(path) for path in files))
    if layouts[0].dbu != layouts[1].dbu:
        fail(f"database units differ: {layouts[0].dbu} and {layouts[1].dbu}")
    if tops[0].name != tops[1].name:
        fail(f"top cells differ: {tops[0].name} and {tops[1].name}")
    note(f"read both files in {time.monotonic() - start:.1f} s")

    pairs = [layer_pairs(layout) for layout in layouts]
    every_pair = sorted(set(pairs[0]) | set(pairs[1]))
    unknown = [f"{layer}/{datatype}" for layer, datatype in every_pair if (layer, datatype) not in names]
    if unknown:
        fail(f"layers the kit's maps do not name: {', '.join(unknown)}")
    indexes = {pair: (layer_index(layouts[0], pairs[0], pair), layer_index(layouts[1], pairs[1], pair))
               for pair in every_pair}

    step = time.monotonic()
    regions = xor_layers(layouts, tops, indexes, options.threads, options.tile_um)
    note(f"XOR of {len(every_pair)} layers in {time.monotonic() - step:.1f} s at {options.threads} threads")

    step = time.monotonic()
    texts = text_differences(tops, indexes)
    note(f"texts compared in {time.monotonic() - step:.1f} s")

    rows = []
    for pair in every_pair:
        mask, label = names[pair]
        rows.append({"pair": pair, "mask": mask, "label": label, "class": mask_class(mask),
                     "polygons": regions[pair].count(), "area": regions[pair].area() * layouts[0].dbu ** 2,
                     "texts": texts[pair]})
    status = write_report(rows, files, options.allow_identical)
    note(f"total {time.monotonic() - start:.1f} s")
    return status


# A crash exits with 2 like any other error, so that it can never be read
# as the failed check that the negative target expects (status 1).
if __name__ == "__main__":
    try:
        status = main()
    except Exception:
        traceback.print_exc()
        status = 2
    sys.exit(status)
