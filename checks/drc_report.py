#!/usr/bin/env python3
"""Count the markers of a KLayout report database written by one of the kit's rule decks.

Usage: drc_report.py NAME REPORT [MIN_RULES]

Prints one line starting PASS or FAIL. It fails on any marker, on a report that cannot be read,
and on one that lists fewer than MIN_RULES rules (default 1), which means the deck stopped early.
"""
import sys
import xml.etree.ElementTree as ElementTree


def main(arguments):
    if len(arguments) not in (2, 3):
        print("FAIL drc report: usage: drc_report.py NAME REPORT [MIN_RULES]")
        return 1
    name, path = arguments[0], arguments[1]
    min_rules = int(arguments[2]) if len(arguments) == 3 else 1
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"FAIL {name}: cannot read {path} ({error})")
        return 1
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        print(f"FAIL {name}: {path} has no categories or no items section")
        return 1
    rules = [category.findtext("name", "").strip("'") for category in categories.findall("category")]
    counts = {}
    for item in items.findall("item"):
        rule = item.findtext("category", "").strip("'")
        if rule not in rules:
            print(f"FAIL {name}: marker of an unknown rule '{rule}' in {path}")
            return 1
        counts[rule] = counts.get(rule, 0) + 1
    if len(rules) < min_rules:
        print(f"FAIL {name}: {len(rules)} rules in {path}, fewer than the {min_rules} of a whole run")
        return 1
    total = sum(counts.values())
    if total:
        detail = ", ".join(f"{rule} {count}" for rule, count in sorted(counts.items()))
        print(f"FAIL {name}: {total} markers over {len(rules)} rules ({detail})")
        return 1
    print(f"PASS {name}: no marker over {len(rules)} rules")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
