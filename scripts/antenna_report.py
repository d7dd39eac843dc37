#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# antenna_report.py   Strict antenna markers, by gate and ratio
# ----------------------------------------------------------------------------
"""Reads the report database of the strict antenna deck and lists every
marker. Cumulative metal ratios (Ant.b) above the acceptance fail, and
those from the rule's own value up to it are listed. Any other marker
fails (exit 1). A report without the deck's categories or a marker whose
ratio cannot be read stops the check (exit 2).

Usage: antenna_report.py REPORT.lyrdb [--accept 220] [--cells CELLS.txt]
       antenna_report.py REPORT.lyrdb --points

CELLS.txt, when given, holds one line per marker, 'x y name' with the
instance under the marker's gate, and the table shows the name.
"""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

METAL_STEPS = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}
VIA_STEPS = {
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}
EXPECTED = {"Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"} \
    | {"Ant.b_" + step for step in METAL_STEPS} | {"Ant.d_" + step for step in VIA_STEPS}
POLYGON = re.compile(r"polygon: \(([-0-9.,;]+)\)")
VALUE = re.compile(r"\[#(\w+)\] float: (\S+)")
RULE_VALUE = re.compile(r"= ([0-9]+(?:\.[0-9]+)?)\.?$")


def fail(message):
    print("antenna-strict: FAIL: " + message)
    sys.exit(2)


def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail("cannot read %s (%s)" % (path, error))

    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        description = category.findtext("description") or ""
        if name is None:
            continue
        match = RULE_VALUE.search(description.strip())
        limits[name] = float(match.group(1)) if match else None
    missing = sorted(EXPECTED - set(limits))
    if missing:
        fail("report lacks the categories " + " ".join(missing))

    markers = []
    items = root.find("items")
    if items is None:
        fail("report has no item list")
    for item in items.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        polygon = None
        values = {}
        for value in item.iter("value"):
            text = value.text or ""
            match = POLYGON.match(text)
            if match:
                points = [tuple(map(float, p.split(","))) for p in match.group(1).split(";")]
                polygon = (sum(p[0] for p in points) / len(points),
                           sum(p[1] for p in points) / len(points))
                continue
            match = VALUE.match(text)
            if match:
                values[match.group(1)] = float(match.group(2))
        if polygon is None:
            fail("marker of %s without a polygon" % category)
        markers.append((category, polygon, values))
    return limits, markers


def read_cells(path):
    cells = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3:
                cells[(round(float(fields[0]), 3), round(float(fields[1]), 3))] = fields[2]
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("report")
    parser.add_argument("--accept", type=float, default=220.0)
    parser.add_argument("--cells")
    parser.add_argument("--points", action="store_true",
                        help="print the marker centres, one 'x y' a line, and stop")
    args = parser.parse_args()

    limits, markers = read_report(args.report)
    if args.points:
        for where in sorted({where for _, where, _ in markers}):
            print("%.3f %.3f" % where)
        return
    cells = read_cells(args.cells) if args.cells else {}

    # Worst ratio of each gate over the metal steps
    worst = {}
    others = []
    for category, where, values in markers:
        step = category.split("_", 1)[1] if "_" in category else None
        if category.startswith("Ant.b_"):
            key = METAL_STEPS[step]
        elif category.startswith("Ant.d_"):
            key = VIA_STEPS[step]
        else:
            others.append((category, where, None))
            continue
        if key not in values:
            fail("marker of %s at %.3f %.3f without %s" % (category, where[0], where[1], key))
        ratio = values[key]
        if category.startswith("Ant.d_"):
            others.append((category, where, ratio))
            continue
        if where not in worst or ratio > worst[where][1]:
            worst[where] = (step, ratio)

    rule = limits["Ant.b_Metal1"]
    failed = 0
    print("%-12s %10s %10s  %-9s %8s  %s" % ("verdict", "x", "y", "layer", "ratio", "cell"))
    for where, (step, ratio) in sorted(worst.items(), key=lambda entry: -entry[1][1]):
        verdict = "FAIL" if ratio > args.accept else "listed"
        failed += ratio > args.accept
        name = cells.get((round(where[0], 3), round(where[1], 3)), "")
        print("%-12s %10.3f %10.3f  %-9s %8.1f  %s" % (verdict, where[0], where[1], step, ratio, name))
    for category, where, ratio in others:
        failed += 1
        name = cells.get((round(where[0], 3), round(where[1], 3)), "")
        shown = "%8.1f" % ratio if ratio is not None else "%8s" % "-"
        print("%-12s %10.3f %10.3f  %-9s %s  %s" % ("FAIL", where[0], where[1], category, shown, name))

    print("antenna-strict: %d gates with a metal ratio of %.0f or more, %d above %.0f, "
          "%d other markers" % (len(worst), rule, sum(r > args.accept for _, r in worst.values()),
                                args.accept, len(others)))
    if failed:
        print("antenna-strict: FAIL: %d markers" % failed)
        sys.exit(1)
    print("antenna-strict: PASS")


if __name__ == "__main__":
    main()
