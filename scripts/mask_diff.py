#!/usr/bin/env python3
# Mask layers changed by an ECO

import argparse
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

METAL = re.compile(r"^(M[1-9]|V[0-8])$")
METAL_PURPOSES = ("drawing", "pin", "label")


class MaskError(Exception):
    pass


# Read the kit's layer names, from the layer properties and then the technology's layer map
def read_layer_names(properties_path, technology_path):
    names = {}
    try:
        properties = ElementTree.parse(properties_path).getroot()
        technology = ElementTree.parse(technology_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise MaskError(f"cannot read the layer map: {error}")
    for entry in properties.iter("properties"):
        name = entry.findtext("name") or ""
        source = re.match(r"^(\d+)/(\d+)", entry.findtext("source") or "")
        text = re.sub(r"^\d+\s*/\s*\d+\s*", "", name).split()
        if source and len(text) == 2:
            names[(int(source.group(1)), int(source.group(2)))] = (text[0], text[1].lower())
    for layer_map in technology.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", layer_map.text or ""):
            base, _, purpose = name.partition(".")
            names.setdefault((int(layer), int(datatype)), (base, purpose.lower() or "drawing"))
    if not names:
        raise MaskError(f"no layer names in {properties_path} or {technology_path}")

    # The DEF reader draws placement blockages and regions on layers that it numbers itself
    marks = {}
    for key in ("placement-blockage-layer", "region-layer"):
        element = technology.find(f".//lefdef/{key}")
        if element is not None and element.text:
            marks[key] = element.text.strip()
    return names, marks


# Placement blockages and regions of a DEF, in the units of the GDS
def read_def_marks(path, dbu):
    try:
        text = open(path).read()
    except OSError as error:
        raise MaskError(f"cannot read DEF {path}: {error}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise MaskError(f"{path} gives no UNITS DISTANCE MICRONS")
    scale = 1 / (int(units.group(1)) * dbu)

    def section(name):
        start = re.search(rf"^{name} \d+ ;", text, re.M)
        if not start:
            return []
        return text[start.end():text.index(f"\nEND {name}", start.end())].split(";")

    def boxes(statements):
        region = db.Region()
        for statement in statements:
            for corners in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                left, bottom, right, top = (round(int(value) * scale) for value in corners)
                region.insert(db.Box(left, bottom, right, top))
        return region

    blockages = [statement for statement in section("BLOCKAGES") if re.match(r"\s*- PLACEMENT\b", statement)]
    return {"placement-blockage-layer": boxes(blockages), "region-layer": boxes(section("REGIONS"))}


def read_gds(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise MaskError(f"cannot read GDS {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise MaskError(f"{path} has {len(tops)} top cells, not one")
    return layout, tops[0]


# Name each layer, and mark the metal and via layers that a metal-only change may alter
def classify(number, names, marks, sides):
    if number in names:
        base, purpose = names[number]
        metal = bool(METAL.match(base)) and purpose in METAL_PURPOSES
        return f"{base} {purpose}", "metal" if metal else "base"

    # A layer that the kit does not name must hold exactly the blockages or regions of its DEF in every file that has it
    found = set()
    for layout, top, def_marks in sides:
        index = layout.find_layer(*number)
        if index is None or def_marks is None:
            continue
        if any(cell.cell_index() != top.cell_index() and not cell.bbox(index).empty() for cell in layout.each_cell()):
            return None, None
        shapes = db.Region(top.shapes(index))
        found.add(next((key for key, region in def_marks.items()
                        if not region.is_empty() and (shapes ^ region).is_empty()), None))
    if len(found) == 1 and None not in found:
        key = found.pop()
        return f"{marks.get(key, key)} (from the DEF)", "other"
    return None, None


# Find where the hierarchies differ, layer by layer
# The layouts are compared cell by cell and shape by shape. A shape or instance that differs in the top cell marks its
# box on each layer that it has shapes on, and the flattened layers can differ only inside those boxes. A difference
# inside any other cell reaches every place that the cell is used, so its layers are compared whole.
def hierarchy_differences(start, eco):
    (start_layout, start_top), (eco_layout, eco_top) = start, eco
    if start_top.name != eco_top.name:
        raise MaskError(f"the top cells differ: {start_top.name} and {eco_top.name}")
    diff = db.LayoutDiff()
    current = {}
    boxes = {}
    whole = set()
    instances = {"start": 0, "eco": 0}

    def begin_cell(start_cell, eco_cell):
        current["top"] = (start_cell or eco_cell).name == start_top.name

    def begin_layer(info, *_):
        current["layer"] = (info.layer, info.datatype)

    def shape(item, *_):
        if current["top"]:
            boxes.setdefault(current["layer"], []).append(item.bbox().enlarged(1, 1))
        else:
            whole.add(current["layer"])

    def instance(layout, side):
        def record(array, *_):
            instances[side] += 1
            for index in layout.layer_indexes():
                box = array.bbox_per_layer(layout, index)
                if box.empty():
                    continue
                info = layout.get_info(index)
                if current["top"]:
                    boxes.setdefault((info.layer, info.datatype), []).append(box.enlarged(1, 1))
                else:
                    whole.add((info.layer, info.datatype))
        return record

    diff.on_begin_cell = begin_cell
    diff.on_begin_layer = begin_layer
    for kind in ("polygon", "box", "path", "edge", "text"):
        setattr(diff, f"on_{kind}_in_a_only", shape)
        setattr(diff, f"on_{kind}_in_b_only", shape)
    diff.on_instance_in_a_only = instance(start_layout, "start")
    diff.on_instance_in_b_only = instance(eco_layout, "eco")
    diff.compare(start_layout, eco_layout, db.LayoutDiff.Verbose)
    areas = {number: db.Region(found) for number, found in boxes.items() if number not in whole}
    for area in areas.values():
        area.merge()
    return whole, areas, instances


# Shapes of one layer, flattened, within an area if one is given
def flat_shapes(layout, top, number, area):
    index = layout.find_layer(*number)
    if index is None:
        return db.RecursiveShapeIterator()
    shapes = top.begin_shapes_rec(index)
    if area is not None:
        shapes.confine_region(area)
    return shapes


# Texts of one layer with their places
def texts(layout, top, number, area):
    return Counter((text.string, text.x, text.y) for text in db.Texts(flat_shapes(layout, top, number, area)).each())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="GDS of the start revision")
    parser.add_argument("--eco", required=True, help="GDS of the ECO revision")
    parser.add_argument("--start-def", help="DEF of the start revision, for the layers that the DEF reader adds")
    parser.add_argument("--eco-def", help="DEF of the ECO revision")
    parser.add_argument("--layer-properties", required=True, help="the kit's .lyp")
    parser.add_argument("--technology", required=True, help="the kit's .lyt")
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=50.0, help="tile size in um")
    parser.add_argument("--full", action="store_true", help="XOR every layer, even where the hierarchy is equal")
    options = parser.parse_args()
    began = time.time()

    # Read the layer map and both layouts
    names, marks = read_layer_names(options.layer_properties, options.technology)
    print(f"masks: {len(names)} layer names from {options.layer_properties} and {options.technology}")
    start, eco = read_gds(options.start), read_gds(options.eco)
    if abs(start[0].dbu - eco[0].dbu) > 1e-12:
        raise MaskError(f"database units differ: {start[0].dbu} and {eco[0].dbu}")
    dbu = start[0].dbu
    print(f"masks: read {options.start} and {options.eco} in {time.time() - began:.1f} s")
    start_marks = read_def_marks(options.start_def, dbu) if options.start_def else None
    eco_marks = read_def_marks(options.eco_def, dbu) if options.eco_def else None

    # Name every layer of either file
    numbers = sorted({(info.layer, info.datatype) for layout, _ in (start, eco)
                      for info in (layout.get_info(index) for index in layout.layer_indexes())})
    layers = {}
    unknown = []
    for number in numbers:
        name, kind = classify(number, names, marks, [(*start, start_marks), (*eco, eco_marks)])
        if name is None:
            unknown.append(f"{number[0]}/{number[1]}")
        layers[number] = (name, kind)
    if unknown:
        raise MaskError(f"layers that the layer map does not name: {', '.join(unknown)}")

    # Compare the hierarchy first, and flatten only where it differs
    whole, areas, instances = hierarchy_differences(start, eco)
    print(f"masks: {instances['start']} instances only in the start, {instances['eco']} only in the ECO")
    whole |= {number for number in numbers if any(layout.find_layer(*number) is None for layout, _ in (start, eco))}
    if options.full:
        whole = set(numbers)
    compared = {number: None if number in whole else areas[number]
                for number in numbers if number in whole or number in areas}
    print(f"masks: {len(numbers) - len(compared)} layers equal in hierarchy, {len(compared)} to XOR, "
          f"{len([area for area in compared.values() if area is not None])} of them only where the hierarchy differs "
          f"({options.threads} threads, {options.tile:g} um tiles)")

    # XOR the flattened layers tile by tile, keeping what the ECO adds
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.tile_size(options.tile, options.tile)
    processor.threads = options.threads
    results = {}
    for position, (number, area) in enumerate(compared.items()):
        processor.input(f"start{position}", flat_shapes(*start, number, area))
        processor.input(f"eco{position}", flat_shapes(*eco, number, area))
        results[number] = (db.Region(), db.Region())
        processor.output(f"xor{position}", results[number][0])
        processor.output(f"added{position}", results[number][1])
        processor.queue(f"var d = start{position} ^ eco{position}; _output(xor{position}, d); "
                        f"d.is_empty || _output(added{position}, d & eco{position})")
    xor_began = time.time()
    if compared:
        processor.execute("mask XOR")
    print(f"masks: XOR took {time.time() - xor_began:.1f} s")

    # Count the changes of each layer
    rows = []
    for number in numbers:
        name, kind = layers[number]
        added_polygons = added_area = removed_polygons = removed_area = added_texts = removed_texts = 0
        if number in results:
            xor, added = results[number]
            xor.merge()
            added.merge()
            removed = xor - added
            added_polygons, added_area = added.count(), added.area() * dbu * dbu
            removed_polygons, removed_area = removed.count(), removed.area() * dbu * dbu
            start_texts, eco_texts = texts(*start, number, compared[number]), texts(*eco, number, compared[number])
            added_texts = sum((eco_texts - start_texts).values())
            removed_texts = sum((start_texts - eco_texts).values())
        differs = any((added_polygons, removed_polygons, added_texts, removed_texts))
        rows.append((number, name, kind, differs, added_polygons, added_area, removed_polygons, removed_area,
                     added_texts, removed_texts))

    # Write the report
    out = open(options.report, "w")
    out.write(f"Mask layers of {options.eco} against {options.start}\n\n")
    out.write(f"{'layer':8} {'name':32} {'class':6} {'result':8} {'added':>8} {'um2':>10} {'removed':>8} {'um2':>10} "
              f"{'texts +':>7} {'texts -':>7}\n")
    for number, name, kind, differs, *figures in rows:
        layer = f"{number[0]}/{number[1]}"
        if differs:
            out.write(f"{layer:8} {name:32} {kind:6} {'differs':8} {figures[0]:8d} {figures[1]:10.3f} {figures[2]:8d} "
                      f"{figures[3]:10.3f} {figures[4]:7d} {figures[5]:7d}\n")
        else:
            out.write(f"{layer:8} {name:32} {kind:6} {'same':8}\n")
    changed = [row for row in rows if row[3]]
    forbidden = [row for row in changed if row[2] != "metal"]
    out.write(f"\n{len(numbers)} layers, {len(changed)} differ, {len(forbidden)} of them outside metal and via\n")
    if forbidden:
        listed = ", ".join(f"{row[1]} ({row[0][0]}/{row[0][1]})" for row in forbidden)
        line = f"FAIL layers other than metal and via differ: {listed}"
    else:
        listed = ", ".join(row[1] for row in changed) or "none"
        line = f"PASS only metal and via layers differ: {listed}"
    out.write(line + "\n")
    out.write(f"runtime {time.time() - began:.1f} s with {options.threads} threads\n")
    out.close()
    for row in changed:
        print(f"masks: {row[0][0]}/{row[0][1]} {row[1]} differs, {row[4]} polygons added, {row[6]} removed, "
              f"{row[8]} texts added, {row[9]} removed")
    print(f"masks: {line}")
    print(f"masks: report in {options.report}, {time.time() - began:.1f} s")
    return 1 if forbidden else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except MaskError as error:
        print(f"masks: FAIL, {error}")
        sys.exit(1)
