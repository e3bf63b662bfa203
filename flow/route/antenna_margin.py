#!/usr/bin/env python3
# Gates near the antenna limits

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report", help="check_antennas -verbose report")
parser.add_argument("--margin", type=float, required=True, help="percent below each limit")
parser.add_argument("--targets", required=True, help="instance and pin of each gate found")
args = parser.parse_args()

# Read every gate's ratios against their limits
#
# A block is a Net line, then per gate a Pin line, then per layer a Layer line
# and pairs of a ratio line and its "Required ratio" line. A limit of zero is
# no rule.
try:
    lines = open(args.report).read().splitlines()
except OSError as error:
    print(f"antenna margin: FAIL, {error}")
    sys.exit(1)

nets = 0
pins = 0
pairs = 0
net = pin = layer = None
ratio = None
worst = {}
for number, line in enumerate(lines, 1):
    text = line.strip()
    if not text:
        continue
    words = text.split()
    if text.startswith("Net:"):
        net = words[1]
        pin = layer = ratio = None
        nets += 1
    elif text.startswith("Pin:"):
        pin = words[1]
        layer = ratio = None
        pins += 1
    elif text.startswith("Layer:"):
        layer = words[1]
        ratio = None
    elif text.startswith("Required ratio:"):
        if ratio is None or pin is None or layer is None:
            print(f"antenna margin: FAIL, line {number} has a limit without a ratio: {text}")
            sys.exit(1)
        limit = float(words[2])
        kind = text[text.index("(") + 1:text.index(")")]
        if limit > 0:
            share = ratio / limit
            if share > worst.get(pin, (0.0,))[0]:
                worst[pin] = (share, net, layer, kind, ratio, limit)
        ratio = None
        pairs += 1
    elif "ratio:" in text:
        ratio = float(text.split(":")[1].split()[0])
    else:
        print(f"antenna margin: FAIL, line {number} not understood: {text}")
        sys.exit(1)

if nets == 0 or pairs == 0:
    print(f"antenna margin: FAIL, {args.report} holds no net with ratios")
    sys.exit(1)

# List the gates above the margin
bar = 1.0 - args.margin / 100.0
found = sorted(((entry, pin) for pin, entry in worst.items() if entry[0] > bar), reverse=True)
print(f"antenna margin: {nets} nets, {pins} gates, {len(found)} gates above {bar * 100:.0f}% of a limit")
for (share, net, layer, kind, ratio, limit), pin in found[:12]:
    print(f"  {share * 100:6.1f}%  {pin}  {layer} {kind} {ratio:.2f} of {limit:.0f}  net {net}")
with open(args.targets, "w") as targets:
    for entry, pin in found:
        instance, name = pin.rsplit("/", 1)
        targets.write(f"{{{instance}}} {name}\n")
