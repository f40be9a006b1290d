#!/usr/bin/env python3
"""Reads the report of the strict antenna deck (scripts/antenna_strict.sh).

usage: antenna_report.py REPORT.lyrdb [POINTS]

Prints each category's count of gates over the limit, then each gate once,
the worst first, with its location, the lowest layer whose rule it fails
and the ratio there. With POINTS, also writes each such gate's cell and
location (x y in um), one a line, for an ECO that puts diodes beside them. Last line ANTENNA_STRICT PASS with
exit status 0 when the report lists no item, ANTENNA_STRICT FAIL: reason
with exit status 1 otherwise. A missing or unreadable report, an item of an
unknown category or an item without its ratio fails too.
"""
import re
import sys
import xml.etree.ElementTree as ET

# the value that each category's rule compares against its limit
RATIOS = {
    "Ant.a": None, "Ant.c": None,
    "Ant.b_Metal1": "m1_ratio", "Ant.e_Metal1": "m1_ratio",
    "Ant.b_Metal2": "sum_m1_m2", "Ant.e_Metal2": "sum_m1_m2",
    "Ant.b_Metal3": "sum_m1_m3", "Ant.e_Metal3": "sum_m1_m3",
    "Ant.b_Metal4": "sum_m1_m4", "Ant.e_Metal4": "sum_m1_m4",
    "Ant.b_Metal5": "sum_m1_m5", "Ant.e_Metal5": "sum_m1_m5",
    "Ant.b_TopMetal1": "sum_m1_tm1", "Ant.e_TopMetal1": "sum_m1_tm1",
    "Ant.b_TopMetal2": "sum_m1_tm2", "Ant.e_TopMetal2": "sum_m1_tm2",
}
for via in ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"):
    for rule in ("Ant.d", "Ant.f"):
        RATIOS[f"{rule}_{via}"] = {
            "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3",
            "Via4": "sum_v1_v4", "TopVia1": "sum_v1_tv1",
            "TopVia2": "sum_v1_tv2"}[via]


def fail(reason, code=1):
    print(f"ANTENNA_STRICT FAIL: {reason}")
    sys.exit(code)


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: antenna_report.py REPORT.lyrdb [POINTS]", 2)
    try:
        root = ET.parse(sys.argv[1]).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"report unreadable: {error}", 2)
    items = root.find("items")
    if items is None:
        fail("report has no items section", 2)
    found = []
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        if category not in RATIOS:
            fail(f"item of unknown category {category!r}", 2)
        values = {}
        polygon = None
        for value in item.iter("value"):
            text = value.text or ""
            match = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif text.startswith("polygon: "):
                polygon = text[len("polygon: "):]
            else:
                fail(f"unparsed value {text!r} in {category}", 2)
        if polygon is None:
            fail(f"item of {category} without its gate polygon", 2)
        points = [tuple(map(float, p.split(",")))
                  for p in polygon.strip("()").split(";")]
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        key = RATIOS[category]
        if key is not None and key not in values:
            fail(f"item of {category} without its ratio {key}", 2)
        ratio = values[key] if key is not None else float("nan")
        found.append((ratio, category, x, y, item.findtext("cell")))
    counts = {}
    for ratio, category, x, y, cell in found:
        counts[category] = counts.get(category, 0) + 1
    for category in sorted(counts):
        print(f"{category}: {counts[category]} gates")
    gates = {}
    for ratio, category, x, y, cell in found:
        # the first result of a gate is its lowest layer, as the deck
        # writes them from Metal1 upwards
        gates.setdefault((cell, round(x, 3), round(y, 3)), (ratio, category))
    listed = sorted(gates.items(), key=lambda g: -g[1][0] if g[1][0] == g[1][0] else 0)
    print(f"{len(listed)} gates over the limit")
    if len(sys.argv) == 3:
        with open(sys.argv[2], "w") as points:
            for (cell, x, y), _ in listed:
                points.write(f"{cell} {x:.3f} {y:.3f}\n")
    for (cell, x, y), (ratio, category) in listed[:60]:
        print(f"  gate at ({x:.3f}, {y:.3f}) um in {cell}: {category} ratio {ratio:.1f}")
    if len(listed) > 60:
        print(f"  ... and {len(listed) - 60} more")
    if found:
        worst = max((f for f in found if f[0] == f[0]), default=None, key=lambda f: f[0])
        text = f", worst {worst[0]:.1f} ({worst[1]})" if worst else ""
        fail(f"{len(found)} rule results over the limit{text}")
    print("ANTENNA_STRICT PASS")


if __name__ == "__main__":
    main()
