#!/usr/bin/env python3
"""Markers of KLayout's antenna report, one line each.

Usage: antenna_strict.py REPORT.lyrdb GATES.tsv

Prints '# category cell x_um y_um ratio' and then one tab-separated line
per marker: the rule, the cell, the centre of the marker's box in um and,
for a cumulative rule (Ant.b, Ant.d), the gate's cumulative ratio up to
the rule's layer. GATES.tsv takes one line per marked gate: its centre,
the lowest layer's rule that marked it with the ratio there, and the
highest ratio with its rule. Any item whose category, shape or ratio
can't be read stops the script with exit 1, and so does a report without
its categories or items sections: a report that is not understood is
never taken for a clean one.
"""

import re
import sys
import xml.etree.ElementTree as ET

POINT = re.compile(r"(-?[0-9.]+(?:e-?[0-9]+)?),(-?[0-9.]+(?:e-?[0-9]+)?)")
SHAPE = re.compile(r"^(polygon|box|edge|edge-pair|path):\s*\((.*)\)$")
VALUE = re.compile(r"^\[#(\w+)\] float: (-?[0-9.]+(?:e-?[0-9]+)?)$")

# The cumulative ratio that each rule compares, as the kit's deck names it
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_KEYS = ["m1", "m2", "m3", "m4", "m5", "tm1", "tm2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_KEYS = ["v1", "v2", "v3", "v4", "tv1", "tv2"]
RATIO = {"Ant.b_Metal1": (0, "m1_ratio"), "Ant.d_Via1": (10, "sum_v1")}
for index in range(1, len(METALS)):
    RATIO["Ant.b_" + METALS[index]] = (index, "sum_m1_" + METAL_KEYS[index])
for index in range(1, len(VIAS)):
    RATIO["Ant.d_" + VIAS[index]] = (10 + index, "sum_v1_" + VIA_KEYS[index])


def fail(message):
    sys.stderr.write("antenna_strict.py: %s\n" % message)
    sys.exit(1)


def centre(text):
    """Centre of the box round a shape's points."""
    match = SHAPE.match(text.strip())
    if not match:
        return None
    points = [(float(x), float(y)) for x, y in POINT.findall(match.group(2))]
    if not points:
        return None
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return (min(xs) + max(xs)) / 2.0, (min(ys) + max(ys)) / 2.0


def shown(ratio):
    return "-" if ratio is None else "%.1f" % ratio


def main():
    if len(sys.argv) != 3:
        fail("usage: antenna_strict.py REPORT.lyrdb GATES.tsv")
    try:
        root = ET.parse(sys.argv[1]).getroot()
    except (OSError, ET.ParseError) as error:
        fail("report not read: %s" % error)
    if root.tag != "report-database":
        fail("not a KLayout report database: <%s>" % root.tag)
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        fail("report has no categories or items section")
    known = set()
    for category in categories.iter("category"):
        name = category.findtext("name")
        if name:
            known.add(name)

    print("# category\tcell\tx_um\ty_um\tratio")
    gates = {}
    for item in items.findall("item"):
        name = (item.findtext("category") or "").strip().strip("'")
        if name not in known:
            fail("item of unknown category '%s'" % name)
        cell = (item.findtext("cell") or "").strip()
        values = item.find("values")
        if values is None:
            fail("item of %s without values" % name)
        where = None
        ratios = {}
        for value in values.findall("value"):
            text = (value.text or "").strip()
            found = centre(text)
            if found is not None and where is None:
                where = found
                continue
            match = VALUE.match(text)
            if match:
                ratios[match.group(1)] = float(match.group(2))
        if where is None:
            fail("item of %s without a shape" % name)

        order, ratio = 100, None
        if name in RATIO:
            order, key = RATIO[name]
            if key not in ratios:
                fail("item of %s without its ratio %s" % (name, key))
            ratio = ratios[key]
        print("%s\t%s\t%.3f\t%.3f\t%s" % (name, cell, where[0], where[1], shown(ratio)))

        key = "%.3f\t%.3f" % where
        gate = gates.setdefault(key, {"first": (order, name, ratio), "worst": (ratio, name)})
        if order < gate["first"][0]:
            gate["first"] = (order, name, ratio)
        if ratio is not None and (gate["worst"][0] is None or ratio > gate["worst"][0]):
            gate["worst"] = (ratio, name)

    with open(sys.argv[2], "w") as out:
        out.write("# x_um\ty_um\tfirst_rule\tratio\tworst_rule\tworst_ratio\n")
        for key in sorted(gates):
            first, worst = gates[key]["first"], gates[key]["worst"]
            out.write("%s\t%s\t%s\t%s\t%s\n" % (key, first[1], shown(first[2]), worst[1], shown(worst[0])))


if __name__ == "__main__":
    main()
