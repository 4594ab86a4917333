#!/usr/bin/env python3
# =============================================================================
# power_sources.py  Supply feed points where the chip grid meets the block
# =============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Print the sign-off [power] sources for the TopMetal1 straps.")
parser.add_argument("def_file", help="routed DEF of the block")
parser.add_argument("--rows", default="220,620,1020", help="y of the chip's TopMetal2 straps, in um")
args = parser.parse_args()

text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
start = text.find("\nSPECIALNETS")
end = text.find("END SPECIALNETS")
if start < 0 or end < 0:
    sys.exit("no SPECIALNETS section in " + args.def_file)
rows = [float(value) for value in args.rows.split(",")]

# Vertical TopMetal1 stripes of each supply net
stripe = re.compile(r"TopMetal1 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( \1 (\d+) \)")
lines = ["[power]"]
for block in re.split(r"\n    - ", text[start:end])[1:]:
    net = block.split()[0]
    straps = sorted({(int(match.group(1)), int(match.group(2)), int(match.group(3)))
                     for match in stripe.finditer(block)})
    if not straps:
        sys.exit("net %s has no TopMetal1 strap" % net)
    points = []
    for x, y_low, y_high in straps:
        for y in rows:
            if y_low / units <= y <= y_high / units:
                points.append('["TopMetal1", %.2f, %.1f]' % (x / units, y))
    lines.append("sources.%s = [" % net)
    lines.extend("  %s," % point for point in points)
    lines.append("]")
print("\n".join(lines))
