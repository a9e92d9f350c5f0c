#!/usr/bin/env python3
"""Minimum-area markers of the top's DRC, measured on the full layout.

The sign-off command's DRC of the top reads each hardened partition copy as clipped metal beside its pins. Where the
clip cuts a partition polygon, the kit's minimum-area rules (M1.d to M5.d) can flag the piece that is left. This check
stands in for those markers only: it reads them from the sign-off run's marker databases and measures, in the full
merged GDS, each polygon of the same layer that the marker lies on. The minimum comes from the marker's category text
("Min. Metal4 area (um2) = 0.144").

It passes when every such polygon meets its minimum. It fails when a marker database or the GDS is missing, when a
marker or a category text cannot be read, when a marker lies on no polygon, and when any polygon is under its minimum.
Markers of other rules are counted and left to the sign-off run. Run with the Python that has the klayout module.
"""

import argparse
import re
import sys
import xml.etree.ElementTree as ET
from pathlib import Path

import klayout.db as db

AREA_RULE = re.compile(r"^M([1-5])\.d$")
AREA_TEXT = re.compile(r"Min\.\s+(Metal[1-5])\s+area.*=\s*([0-9.]+)")
LAYER = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
NUMBER = r"-?[0-9.]+"


class CheckError(Exception):
    pass


def read_points(text):
    """Points of a marker value such as 'polygon: (x,y;x,y;...)' or 'box: (x,y;x,y)'."""
    match = re.fullmatch(r"\s*(polygon|box):\s*\(([^)]*)\)\s*", text or "")
    if not match:
        raise CheckError(f"marker value not read: {text!r}")
    points = []
    for pair in match.group(2).split(";"):
        xy = re.fullmatch(rf"\s*({NUMBER}),\s*({NUMBER})\s*", pair)
        if not xy:
            raise CheckError(f"marker point not read: {pair!r} in {text!r}")
        points.append(db.DPoint(float(xy.group(1)), float(xy.group(2))))
    if match.group(1) == "box":
        if len(points) != 2:
            raise CheckError(f"marker box not read: {text!r}")
        return db.DPolygon(db.DBox(points[0], points[1]))
    if len(points) < 3:
        raise CheckError(f"marker polygon has {len(points)} points: {text!r}")
    return db.DPolygon(points)


def read_markers(path):
    """(rule, minimum, layer name, polygon) for each area marker, and a count of the others."""
    root = ET.parse(path).getroot()
    minimum = {}
    for category in root.iter("category"):
        name = (category.findtext("name") or "").strip("'")
        if AREA_RULE.match(name):
            text = AREA_TEXT.search(category.findtext("description") or "")
            if not text:
                raise CheckError(f"{path}: no minimum read from the text of {name}")
            minimum[name] = (text.group(1), float(text.group(2)))
    items = root.find("items")
    if items is None:
        raise CheckError(f"{path}: no items section")
    markers, others = [], {}
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        if not AREA_RULE.match(rule):
            others[rule] = others.get(rule, 0) + 1
            continue
        if rule not in minimum:
            raise CheckError(f"{path}: marker of {rule} without its category")
        values = item.find("values")
        if values is None or values.find("value") is None:
            raise CheckError(f"{path}: marker of {rule} without a value")
        layer_name, limit = minimum[rule]
        for value in values.findall("value"):
            markers.append((rule, limit, layer_name, read_points(value.text)))
    return markers, others


def polygons_under(layout, top, layer, marker):
    """Merged polygons of a layer that the marker lies on, each whole: the window grows until none reaches its edge."""
    marker_box = marker.bbox().to_itype(layout.dbu)
    marker_region = db.Region(marker.to_itype(layout.dbu))
    margin = 5000
    while True:
        window = marker_box.enlarged(db.Vector(margin, margin))
        shapes = db.Region(top.begin_shapes_rec_touching(layer, window)).merged()
        found = list(shapes.interacting(marker_region).each())
        inside = all(p.bbox().left > window.left and p.bbox().right < window.right and
                     p.bbox().bottom > window.bottom and p.bbox().top < window.top for p in found)
        if inside or (window.contains(top.bbox().p1) and window.contains(top.bbox().p2)):
            return found
        margin *= 4


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True, help="the full merged GDS of the top")
    parser.add_argument("--top", required=True, help="its top cell")
    parser.add_argument("--reports", required=True, nargs="+", help="marker databases (*.lyrdb) of the sign-off run")
    args = parser.parse_args()

    try:
        if not Path(args.gds).is_file():
            raise CheckError(f"no GDS at {args.gds}")
        reports = [Path(r) for r in args.reports]
        missing = [str(r) for r in reports if not r.is_file()]
        if missing or not reports:
            raise CheckError(f"marker database missing: {' '.join(missing) or 'none given'}")

        markers, others = [], {}
        for report in reports:
            found, rest = read_markers(report)
            markers += found
            for rule, count in rest.items():
                others[rule] = others.get(rule, 0) + count
        print(f"read {len(reports)} marker databases: {len(markers)} minimum-area markers, "
              f"{sum(others.values())} of other rules")
        for rule, count in sorted(others.items()):
            print(f"not judged here: {count} markers of {rule} (left to the sign-off run)")

        layout = db.Layout()
        layout.read(args.gds)
        top = layout.cell(args.top)
        if top is None:
            raise CheckError(f"no cell {args.top} in {args.gds}")

        failed = 0
        for rule, limit, layer_name, marker in markers:
            layer = layout.find_layer(LAYER[layer_name], 0)
            found = polygons_under(layout, top, layer, marker) if layer is not None else []
            where = f"{rule} marker at {marker.bbox()} ({marker.area():.4f} um2)"
            if not found:
                print(f"FAIL {where}: no {layer_name} polygon there in the full layout")
                failed += 1
                continue
            for polygon in found:
                area = polygon.area() * layout.dbu ** 2
                verdict = "ok  " if area >= limit - 1e-9 else "FAIL"
                failed += verdict == "FAIL"
                print(f"{verdict} {where}: the full {layer_name} polygon {polygon.bbox().to_dtype(layout.dbu)} "
                      f"has {area:.4f} um2 against {limit}")
    except CheckError as error:
        print(f"Error: {error}")
        print("drc-min-area: FAIL")
        return 1

    print(f"{len(markers)} markers, {failed} under the minimum in the full layout")
    print("drc-min-area: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
