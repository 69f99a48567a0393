#!/usr/bin/env python3
"""Compare a metal-only fix's GDS with the GDS it was made on."""

import argparse
import collections
import pathlib
import sys
import time

import klayout.db as db

# ASAP7 GDS layers, from the flow's KLayout layer map
METALS = {
    "M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90,
    "V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75, "V8": 85, "V9": 95,
}
METAL_DATATYPES = {0: "", 2: " label", 251: " pin"}
POWER = {"M8", "M9", "V7", "V8"}
OUTLINES = {(100, 0): "BOUNDARY", (235, 0): "DIEAREA"}
# Layers below the first metal that the kit's cells and layer properties carry
BASE = {
    (1, 0): "well", (1, 251): "well pin", (2, 0): "fin", (3, 251): "substrate pin", (7, 0): "GATE",
    (8, 0): "dummy", (10, 0): "gate cut", (11, 0): "active", (12, 0): "n select", (13, 0): "p select",
    (16, 0): "LIG", (17, 0): "LISD", (18, 0): "V0", (29, 0): "V0 label", (88, 0): "SDT", (97, 0): "SLVT",
    (98, 0): "LVT", (99, 0): "SRAMDRC", (101, 0): "COMP", (110, 0): "SRAMVT",
}
CLASSES = ("base", "outline", "power", "metal")
DETAILS = 10
SEARCH_BOXES = 50000


def classify(key):
    """Name and class of a GDS layer; a layer outside the map has no name and is base."""
    layer, datatype = key
    for name, number in METALS.items():
        if layer == number and datatype in METAL_DATATYPES:
            return name + METAL_DATATYPES[datatype], "power" if name in POWER else "metal"
    if key in OUTLINES:
        return OUTLINES[key], "outline"
    return BASE.get(key), "base"


def describe(key):
    name = classify(key)[0]
    number = f"{key[0]}/{key[1]}"
    return f"{name} {number}" if name else f"{number} (not in the layer map)"


def change(shapes, labels):
    parts = []
    if shapes is not None:
        added, removed, added_area, removed_area = shapes
        parts.append(f"added {counted(added, 'shape')} {added_area:.4f} um2, "
                     f"removed {counted(removed, 'shape')} {removed_area:.4f} um2")
    if labels is not None:
        parts.append(f"added {counted(labels[0], 'label')}, removed {counted(labels[1], 'label')}")
    return "; ".join(parts)


def shape_counts(region):
    """Polygons of a region with their multiplicity, without the net names that the DEF merge attaches."""
    region.remove_properties()
    return collections.Counter(region.each())


def counted(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


class Report:
    """Lines to stdout, and the report written whole at the end."""

    def __init__(self, path):
        self.path = pathlib.Path(path)
        self.path.parent.mkdir(parents=True, exist_ok=True)
        self.path.unlink(missing_ok=True)
        self.lines = []
        self.failed = False

    def line(self, text):
        self.lines.append(text)
        print(text, flush=True)

    def judge(self, key, passed, text):
        self.line(f"{'ok  ' if passed else 'MISS'} {key}  {text}")
        self.failed |= not passed

    def miss(self, text):
        self.line(f"MISS {text}")
        self.failed = True

    def finish(self):
        self.line(f"gds_compare {'FAIL' if self.failed else 'PASS'}")
        self.path.write_text("\n".join(self.lines) + "\n")
        sys.exit(1 if self.failed else 0)


class Stream:
    """One GDS file, its layers by GDS number and its routing-only cells."""

    def __init__(self, report, side, path, top_name):
        self.side = side
        self.layout = db.Layout()
        self.top = None
        self.read = False
        path = pathlib.Path(path)
        if not path.is_file():
            report.miss(f"{side}: no file {path}")
            return
        try:
            self.layout.read(str(path))
        except RuntimeError as error:
            report.miss(f"{side}: {path} cannot be read: {error}")
            return
        self.read = True
        layout = self.layout
        self.dbu = layout.dbu
        self.layers = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index
        self.names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
        if layout.has_cell(top_name):
            self.top = layout.cell(top_name)
        self.other_tops = sorted(cell.name for cell in layout.top_cells() if cell.name != top_name)

        # Via cells of the DEF merge hold routing layers alone. They are compared
        # by content and placement, and as geometry of the cells that place them.
        routing = {index for key, index in self.layers.items() if classify(key)[1] in ("metal", "power")}
        self.wiring = set()
        for index in layout.each_cell_bottom_up():
            cell = layout.cell(index)
            carried = [layer for layer in layout.layer_indexes() if not cell.shapes(layer).is_empty()]
            if carried and set(carried) <= routing and all(child in self.wiring for child in cell.each_child_cell()):
                self.wiring.add(index)
        self.placed = [index for index in self.names if index not in self.wiring]
        self.signatures = {}

        report.line(f"{side}: {path}, {counted(len(self.names), 'cell')}, "
                    f"{counted(len(self.wiring), 'routing-only cell')} (vias), database unit {self.dbu:g} um")

    def cell(self, name):
        return self.layout.cell(name) if self.layout.has_cell(name) else None

    def own(self, cell, key):
        index = self.layers.get(key)
        if index is None or cell.shapes(index).is_empty():
            return collections.Counter(), collections.Counter()
        shapes = cell.shapes(index)
        texts = db.Texts(shapes).each()
        return shape_counts(db.Region(shapes)), collections.Counter((text.string, text.trans) for text in texts)

    def flat(self, cell, key, box, flags):
        """A cell's own shapes on a layer and those of its via cells, near a box."""
        index = self.layers.get(key)
        if index is None:
            return None
        iterator = db.RecursiveShapeIterator(self.layout, cell, index, box)
        iterator.unselect_cells([other for other in self.placed if other != cell.cell_index()])
        iterator.shape_flags = flags
        return iterator

    def region(self, cell, key, box):
        iterator = self.flat(cell, key, box, db.Shapes.SRegions)
        return db.Region() if iterator is None else db.Region(iterator)

    def texts(self, cell, key, box):
        iterator = self.flat(cell, key, box, db.Shapes.STexts)
        if iterator is None:
            return collections.Counter()
        return collections.Counter((text.string, text.trans) for text in db.Texts(iterator).each())

    def instances(self, cell):
        """Placed cells by name and via cells by content, each with its transformation."""
        placed = collections.Counter()
        vias = collections.Counter()
        for instance in cell.each_inst():
            index = instance.cell_index
            if instance.is_regular_array():
                transformations = list(instance.cell_inst.each_cplx_trans())
            else:
                transformations = [instance.cplx_trans]
            for trans in transformations:
                if index in self.wiring:
                    vias[(self.signatures[index], trans)] += 1
                else:
                    placed[(self.names[index], trans)] += 1
        return placed, vias

    def children(self, cell):
        return {self.names[index] for index in cell.each_child_cell() if index not in self.wiring}


class Vias:
    """Via cells of both files by content, so that equal vias match whatever their names."""

    def __init__(self, streams):
        self.numbers = {}
        self.layers = []
        self.boxes = []
        for stream in streams:
            layout = stream.layout
            for index in stream.wiring:
                cell = layout.cell(index)
                content = []
                for key, layer in sorted(stream.layers.items()):
                    shapes = db.RecursiveShapeIterator(layout, cell, layer)
                    polygons = sorted(str(polygon) for polygon in shape_counts(db.Region(shapes)).elements())
                    shapes = db.RecursiveShapeIterator(layout, cell, layer)
                    labels = sorted(str(text) for text in db.Texts(shapes).each())
                    if polygons or labels:
                        content.append((key, tuple(polygons), tuple(labels)))
                content = tuple(content)
                if content not in self.numbers:
                    self.numbers[content] = len(self.layers)
                    self.layers.append({key for key, _, _ in content})
                    self.boxes.append(cell.bbox())
                stream.signatures[index] = self.numbers[content]


def placement(trans, dbu):
    mirror = " mirrored" if trans.is_mirror() else ""
    return f"({trans.disp.x * dbu:.3f}, {trans.disp.y * dbu:.3f}) r{trans.angle:g}{mirror}"


class Comparison:
    """Differences by class of layer, cell by cell."""

    def __init__(self, before, after, keys):
        self.before = before
        self.after = after
        self.keys = keys
        self.vias = Vias((before, after))
        self.dbu = before.dbu
        self.differences = {name: [] for name in CLASSES + ("instances", "cells")}
        self.changed = []
        self.refractured = []
        self.moved = 0

    def note(self, group, text):
        self.differences[group].append(text)

    def cell(self, name, is_top):
        """Compares one cell of each file; true where they differ."""
        before_cell = self.before.cell(name)
        after_cell = self.after.cell(name)
        before_placed, before_vias = self.before.instances(before_cell)
        after_placed, after_vias = self.after.instances(after_cell)
        changed = False

        # Boxes around every difference in own shapes, labels or vias, by layer.
        # Shapes common to both files cancel, so the flat geometry is compared
        # only where these boxes are.
        boxes = collections.defaultdict(db.Region)
        for signature, trans in list(before_vias - after_vias) + list(after_vias - before_vias):
            for key in self.vias.layers[signature]:
                boxes[key].insert((trans * self.vias.boxes[signature]).enlarged(1, 1))
        for key in self.keys:
            before_shapes, before_texts = self.before.own(before_cell, key)
            after_shapes, after_texts = self.after.own(after_cell, key)
            for polygon in list(before_shapes - after_shapes) + list(after_shapes - before_shapes):
                boxes[key].insert(polygon.bbox().enlarged(1, 1))
            for _, trans in list(before_texts - after_texts) + list(after_texts - before_texts):
                boxes[key].insert(db.Box(db.Point(trans.disp), db.Point(trans.disp)).enlarged(1, 1))

        for key in self.keys:
            if key not in boxes:
                continue

            # A search over many boxes is slower than a flat pass over their bounding box.
            if boxes[key].count() > SEARCH_BOXES:
                boxes[key] = db.Region(boxes[key].bbox())
            layer = describe(key)
            group = classify(key)[1]
            shapes = self.layer(name, before_cell, after_cell, key, boxes[key])
            labels = self.labels(before_cell, after_cell, key, boxes[key])
            if shapes is None and labels is None:
                continue
            changed = True
            if is_top and group == "metal":
                self.changed.append((key, layer, shapes, labels))
                continue
            if group != "metal":
                self.note(group, f"{name} {layer}: {change(shapes, labels)}")
            if not is_top:
                self.note("cells", f"{name} {layer}: {change(shapes, labels)}")

        if before_placed != after_placed:
            changed = True
            only_before = before_placed - after_placed
            only_after = after_placed - before_placed
            self.moved += sum(only_before.values()) + sum(only_after.values())
            self.note("instances", f"{name}: {sum(only_before.values())} instances only in before, "
                                   f"{sum(only_after.values())} only in after")
            for side, only in (("before", only_before), ("after", only_after)):
                ordered = sorted(only.items(), key=lambda item: (item[0][0], item[0][1].disp.x, item[0][1].disp.y))
                for (child, trans), count in ordered[:DETAILS]:
                    self.note("instances", f"{name}: {child} at {placement(trans, self.dbu)} only in {side}"
                                           + (f" ({count} times)" if count > 1 else ""))
            if not is_top:
                self.note("cells", f"{name}: placed cells differ")
        return changed, sum(before_placed.values())

    def layer(self, name, before_cell, after_cell, key, box):
        """Shape counts and area added and removed near the boxes, or None where the geometry is equal."""
        before_region = self.before.region(before_cell, key, box)
        after_region = self.after.region(after_cell, key, box)
        before_shapes = shape_counts(before_region)
        after_shapes = shape_counts(after_region)
        if before_shapes == after_shapes:
            return None

        # Shapes cut up differently, or one drawn over another, can cover the
        # same area, which is no change.
        if (before_region ^ after_region).is_empty():
            self.refractured.append(f"{name} {describe(key)}")
            return None
        area = self.dbu * self.dbu
        return (sum((after_shapes - before_shapes).values()), sum((before_shapes - after_shapes).values()),
                (after_region - before_region).area() * area, (before_region - after_region).area() * area)

    def labels(self, before_cell, after_cell, key, box):
        before_texts = self.before.texts(before_cell, key, box)
        after_texts = self.after.texts(after_cell, key, box)
        if before_texts == after_texts:
            return None
        return sum((after_texts - before_texts).values()), sum((before_texts - after_texts).values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="GDS the fix was made on")
    parser.add_argument("--after", required=True, help="GDS of the fix")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    start = time.monotonic()
    report = Report(args.report)

    # Inputs
    before = Stream(report, "before", args.before, args.top)
    after = Stream(report, "after", args.after, args.top)
    for stream in (before, after):
        if stream.read and stream.top is None:
            report.miss(f"{stream.side}: no cell {args.top}")
    if before.top is None or after.top is None:
        report.finish()
    if before.dbu != after.dbu:
        report.miss(f"database units differ: {before.dbu:g} um before, {after.dbu:g} um after")
        report.finish()
    for stream in (before, after):
        if stream.other_tops:
            report.miss(f"{stream.side}: top cells besides {args.top} are not compared: {', '.join(stream.other_tops)}")
    if before.top.is_empty() and after.top.is_empty():
        report.miss(f"{args.top} holds no shapes and no instances in either file, nothing to compare")
        report.finish()

    # Layers
    keys = sorted(set(before.layers) | set(after.layers), key=lambda key: (CLASSES.index(classify(key)[1]), key))
    for group in CLASSES:
        names = [describe(key) for key in keys if classify(key)[1] == group]
        report.line(f"{group} layers: {', '.join(names) if names else 'none'}")
    for key in keys:
        if classify(key)[0] is None:
            report.line(f"layer {key[0]}/{key[1]} is not in the layer map and is compared as a base layer")

    # Cells from the top down, each name once
    comparison = Comparison(before, after, keys)
    queue = [args.top]
    seen = set(queue)
    differing = []
    instance_count = 0
    while queue:
        name = queue.pop()
        changed, placed = comparison.cell(name, name == args.top)
        instance_count += placed
        if changed and name != args.top:
            differing.append(name)
        for child in sorted(before.children(before.cell(name)) & after.children(after.cell(name))):
            if child not in seen:
                seen.add(child)
                queue.append(child)
    report.line(f"compared {counted(len(seen), 'cell')} by name from {args.top} down, "
                f"{counted(instance_count, 'placed instance')} before (via cells as geometry), "
                f"on {counted(len(keys), 'layer')}")
    for text in comparison.refractured:
        report.line(f"shapes differ, geometry equal: {text}")

    # Verdicts
    subjects = {
        "base": "layers below the first metal",
        "outline": "cell boundaries and die area",
        "power": "M8, M9, V7 and V8 with their labels and pins",
    }
    for group, text in subjects.items():
        found = comparison.differences[group]
        report.judge(f"gds_compare_{group}", not found,
                     f"{text}: " + (f"{counted(len(found), 'difference')}" if found else "unchanged in every cell"))
        for detail in found[:DETAILS]:
            report.line(f"  {detail}")
    found = comparison.differences["instances"]
    moved = f"{counted(comparison.moved, 'instance')} in one file only"
    report.judge("gds_compare_instances", not found,
                 f"placed cells by name and transformation: {moved if found else 'unchanged in every cell'}")
    for detail in found[:4 * DETAILS]:
        report.line(f"  {detail}")
    report.judge("gds_compare_cells", not differing,
                 f"{counted(len(seen) - 1, 'child cell')} of {args.top}: "
                 + (f"{len(differing)} differ: {', '.join(sorted(differing)[:DETAILS])}" if differing else "identical"))
    for detail in comparison.differences["cells"][:DETAILS]:
        report.line(f"  {detail}")

    # Metal and via masks of the fix
    metal_keys = [key for key in keys if classify(key)[1] == "metal"]
    changed = comparison.changed
    report.judge("gds_compare_metal", True,
                 f"{len(changed)} of {len(metal_keys)} metal and via layers changed in {args.top}"
                 + (": " + ", ".join(classify(key)[0] for key, _, _, _ in changed) if changed else ""))
    for key, layer, shapes, labels in changed:
        report.line(f"  changed {layer}: {change(shapes, labels)}")

    failed = sum(len(comparison.differences[group]) for group in ("base", "outline", "power"))
    report.line(f"summary: {counted(len(seen), 'cell')} and {counted(len(keys), 'layer')} compared in "
                f"{time.monotonic() - start:.0f} s; {counted(len(changed), 'metal or via layer')} changed in "
                f"{args.top}; changes on base, outline or power layers {failed}, instances in one file only "
                f"{comparison.moved}, child cells that differ {len(differing)}")
    report.finish()


if __name__ == "__main__":
    main()
