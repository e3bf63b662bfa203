#!/usr/bin/env python3
# Strict antenna report

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("lyrdb")
args = parser.parse_args()

# Read the report database
try:
    text = open(args.lyrdb).read()
except OSError as error:
    print(f"antenna strict: FAIL, {error}")
    sys.exit(1)
if "<report-database>" not in text or "</report-database>" not in text:
    print(f"antenna strict: FAIL, {args.lyrdb} is not a complete report database")
    sys.exit(1)

# Collect each marked gate's ratios
items = re.findall(r"<item>(.*?)</item>", text, re.S)
per_category = collections.Counter()
gates = {}
for item in items:
    category = re.search(r"<category>'?([^<']*)'?</category>", item)
    polygon = re.search(r"polygon: \(([-\d.]+),([-\d.]+)", item)
    if category is None or polygon is None:
        print("antenna strict: FAIL, an item without a category or polygon")
        sys.exit(1)
    per_category[category.group(1)] += 1
    values = {name: float(value) for name, value in re.findall(r"\[#(\w+)\] float: ([-\d.eE+]+)", item)}
    sums = [value for name, value in values.items() if name.startswith("sum_")]
    where = (float(polygon.group(1)), float(polygon.group(2)))
    gates[where] = max(gates.get(where, 0.0), max(sums, default=0.0))

# Report the categories and the worst gates
print(f"antenna strict: {len(items)} items on {len(gates)} gate shapes")
for category, count in sorted(per_category.items()):
    print(f"  {category}: {count}")
for where, ratio in sorted(gates.items(), key=lambda entry: -entry[1])[:20]:
    print(f"  gate shape at ({where[0]:.2f}, {where[1]:.2f}) um, cumulative ratio {ratio:.0f}")
if items:
    print("antenna strict: FAIL")
    sys.exit(1)
print("antenna strict: PASS")
