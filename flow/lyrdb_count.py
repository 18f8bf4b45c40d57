#!/usr/bin/env python3
"""Counts the markers of a KLayout report database by category; fails on any marker, and on a report that
is missing, unreadable or has no rule categories, so that a run that did not finish never passes."""
import sys
import xml.etree.ElementTree as ET


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: lyrdb_count.py REPORT.lyrdb")
    try:
        root = ET.parse(sys.argv[1]).getroot()
    except (OSError, ET.ParseError) as error:
        sys.exit(f"lyrdb_count: cannot read {sys.argv[1]}: {error}")
    listed = root.find("categories")
    categories = [] if listed is None else [category.findtext("name") for category in listed.iter("category")]
    if not categories:
        sys.exit(f"lyrdb_count: {sys.argv[1]} has no rule categories")
    items = root.find("items")
    if items is None:
        sys.exit(f"lyrdb_count: {sys.argv[1]} has no item list")
    counts = {}
    for item in items.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        counts[category] = counts.get(category, 0) + 1
    for category, count in sorted(counts.items()):
        print(f"{category}: {count} markers")
    print(f"{len(categories)} rule categories, {sum(counts.values())} markers")
    sys.exit(1 if counts else 0)


if __name__ == "__main__":
    main()
