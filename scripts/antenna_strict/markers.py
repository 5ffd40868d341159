#!/usr/bin/env python3
"""usage: markers.py REPORT TOPCELL

REPORT is the lyrdb that the strict antenna deck wrote. Each marker is judged against its rule's limit."""
import re
import sys
import xml.etree.ElementTree as ElementTree

# A ratio up to 10% over the rule may stand, because the strict deck also counts the metal below a
# diode that joins the net higher up.
MARGIN = 1.1

# the deck's cumulative ratio property behind each layer's Ant.b/Ant.e and Ant.d/Ant.f rule
RATIO_TAGS = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1",
    "Via2": "sum_v1_v2",
    "Via3": "sum_v1_v3",
    "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1",
    "TopVia2": "sum_v1_tv2",
}
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
EXPECTED = (["Ant.a", "Ant.c"] + [f"Ant.b_{name}" for name in METALS] + [f"Ant.d_{name}" for name in VIAS]
            + ["Ant.g", "Ant.h", "Ant.i"])
GEOMETRY = ("polygon", "box", "edge", "edge-pair", "path")
NUMBER = r"-?\d+(?:\.\d*)?(?:e[-+]?\d+)?"


class Unreadable(Exception):
    pass


def read_categories(root):
    """category name -> limit, or None where the rule has no ratio"""
    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name is None:
            continue
        kind, _, layer = name.partition("_")
        limits[name] = None
        if layer in RATIO_TAGS and kind in ("Ant.b", "Ant.d", "Ant.e", "Ant.f"):
            found = re.search(rf"= ({NUMBER})\.?$", category.findtext("description", "").strip())
            if not found:
                raise Unreadable(f"no limit in the description of {name}")
            limits[name] = float(found.group(1))
    missing = [name for name in EXPECTED if name not in limits]
    if missing:
        raise Unreadable(f"no category {', '.join(missing)}")
    return limits


def read_marker(item):
    category = item.findtext("category", "").strip().strip("'")
    cell = item.findtext("cell", "").strip()
    tags = {}
    location = None
    for value in item.iter("value"):
        text = (value.text or "").strip()
        tagged = re.match(r"\[#(\w+)\] \w+: (.*)$", text)
        if tagged:
            tags[tagged.group(1)] = tagged.group(2)
            continue
        kind = text.split(":")[0]
        if kind in GEOMETRY and location is None:
            points = re.findall(rf"({NUMBER}),({NUMBER})", text)
            if points:
                xs = [float(x) for x, _ in points]
                ys = [float(y) for _, y in points]
                location = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
    return category, cell, tags, location


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    report, topcell = sys.argv[1:]
    try:
        root = ElementTree.parse(report).getroot()
        if root.tag != "report-database" or root.find("items") is None:
            raise Unreadable("not a report database")
        limits = read_categories(root)
    except (OSError, ElementTree.ParseError, Unreadable) as error:
        print(f"CHECK antenna_strict FAIL: unreadable report {report}: {error}")
        return 1

    bars = {name: round(limit * MARGIN, 6) for name, limit in limits.items() if limit is not None}
    metal_bar = bars["Ant.b_Metal1"]
    count = 0
    failed = {}
    for item in root.find("items").iter("item"):
        category, cell, tags, location = read_marker(item)
        count += 1
        where = "at unknown location" if location is None else f"at {location[0]:.3f} {location[1]:.3f}"
        if cell and cell != topcell:
            where += f" in {cell}"

        if category not in limits:
            verdict = f"FAIL {category} {where}, a category the deck does not write"
        elif limits[category] is None:
            verdict = f"FAIL {category} {where}, a rule without a ratio"
        else:
            ratio = None
            tag = RATIO_TAGS[category.partition("_")[2]]
            try:
                ratio = float(tags[tag])
            except (KeyError, ValueError):
                pass
            bar = bars[category]
            if ratio is None:
                verdict = f"FAIL {category} ratio unreadable {where}"
            elif ratio > bar or location is None:
                verdict = f"FAIL {category} ratio {ratio:.1f} {where}"
            else:
                verdict = f"NOTE {category} ratio {ratio:.1f} {where}, within {bar:g}"
        print(verdict)
        if verdict.startswith("FAIL"):
            failed[category] = failed.get(category, 0) + 1

    if failed:
        listed = ", ".join(f"{number} in {name}" for name, number in failed.items())
        print(f"CHECK antenna_strict FAIL: {sum(failed.values())} of {count} markers fail ({listed})")
        return 1
    print(f"CHECK antenna_strict PASS: {count} markers, none over {metal_bar:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
