#!/usr/bin/env python3
"""Reads the strict antenna deck's report and fails on any violation.

Usage: antenna_report.py REPORT.lyrdb TOPCELL

The report is KLayout's report database from the kit's antenna deck, run with
the changes that scripts/antenna_strict.sh makes. Every item in it breaks one
of the kit's antenna limits. The script lists each category with its count and
its worst ratio, and the worst gates. A cumulative metal ratio (Ant.b) of up to
220 against the kit's 200 stands, as the sign-off command's help allows for
this deck (topic closing, section ihp-sg13g2), and is listed; the script fails
on any metal ratio over 220, on an item of any other category, when the report
is missing or not the deck's (a category missing, another top cell), or when a
value can't be read.
"""

import re
import sys
import xml.etree.ElementTree as ET

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_SUMS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIA_SUMS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]

# The cumulative ratio that each category judges
RATIO_OF = {}
for metal, ratio in zip(METALS, METAL_SUMS):
    RATIO_OF[f"Ant.b_{metal}"] = ratio
    RATIO_OF[f"Ant.e_{metal}"] = ratio
for via, ratio in zip(VIAS, VIA_SUMS):
    RATIO_OF[f"Ant.d_{via}"] = ratio
    RATIO_OF[f"Ant.f_{via}"] = ratio
REQUIRED = sorted(RATIO_OF) + ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]

# Cumulative metal ratio that may stand against the kit's 200
METAL_ALLOWED = 220.0

SHAPE = re.compile(r"^(polygon|box|edge|edge-pair|path|text): ")
VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")
LIMIT = re.compile(r"(?:=|:) *([0-9]+(?:\.[0-9]+)?)\.?$")


def fail(message):
    print(f"antenna_report: FAIL: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: antenna_report.py REPORT.lyrdb TOPCELL")
    path, topcell = sys.argv[1], sys.argv[2]
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"cannot read {path}: {error}")
    if root.tag != "report-database":
        fail(f"{path} is not a report database")
    if root.findtext("top-cell") != topcell:
        fail(f"{path} is of top cell {root.findtext('top-cell')!r}, not {topcell!r}")

    limits = {}
    categories = root.find("categories")
    if categories is None:
        fail(f"{path} has no categories section")
    for category in categories.findall("category"):
        name = category.findtext("name")
        match = LIMIT.search(category.findtext("description") or "")
        limits[name] = float(match.group(1)) if match else None
    missing = [name for name in REQUIRED if name not in limits]
    if missing:
        fail(f"{path} lacks the categories {', '.join(missing)}")

    counts = {}
    worst = {}
    gates = {}
    over = 0
    items = root.find("items")
    if items is None:
        fail(f"{path} has no items section")
    for item in items.findall("item"):
        name = (item.findtext("category") or "").strip("'")
        if name not in limits:
            fail(f"item of unknown category {name!r}")
        shape = None
        values = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            if SHAPE.match(text):
                shape = text
                continue
            match = VALUE.match(text)
            if not match:
                fail(f"cannot read the value {text!r} of an item of {name}")
            values[match.group(1)] = float(match.group(2))
        if shape is None:
            fail(f"an item of {name} has no shape")
        counts[name] = counts.get(name, 0) + 1
        ratio = None
        if name in RATIO_OF:
            if RATIO_OF[name] not in values:
                fail(f"an item of {name} has no value {RATIO_OF[name]}")
            ratio = values[RATIO_OF[name]]
            worst[name] = max(worst.get(name, 0.0), ratio)
            gates[shape] = max(gates.get(shape, (0.0, ""))[0], ratio), name
        if not (name.startswith("Ant.b_") and ratio <= METAL_ALLOWED):
            over += 1
    total = sum(counts.values())
    print(f"antenna_report: {path}, top cell {topcell}, {len(limits)} categories")
    for name in sorted(counts):
        limit = limits[name]
        line = f"  {name}: {counts[name]} items, limit {limit}"
        if name in worst:
            line += f", worst ratio {worst[name]:.1f}"
        print(line)
    for shape, (ratio, name) in sorted(gates.items(), key=lambda entry: -entry[1][0])[:20]:
        print(f"  gate {shape}: ratio {ratio:.1f} ({name})")
    if over:
        fail(f"{over} of {total} items over the kit's antenna limits beyond what may stand")
    if total:
        print(f"antenna_report: {total} items over the kit's antenna limits, at {len(gates)} gates, "
              f"each a metal ratio of at most {METAL_ALLOWED:.0f}, which may stand")
    else:
        print("antenna_report: no item over the kit's antenna limits")


if __name__ == "__main__":
    main()
