#!/usr/bin/env python3
# Usage: make_bad_netlist.py GOOD.v scan_chains.txt BAD.v
# Writes a copy of a stitched netlist with two faults that scan_flush.py must
# report: the first listed chain is cut at its middle flop, whose scan input
# is tied low, and the last listed chain skips its middle flop, so it is one
# flop shorter than listed.

import re
import sys

good, listing, bad = sys.argv[1:4]

chains = {}
with open(listing) as handle:
    for line in handle:
        chain, position, name = line.split()
        chains.setdefault(int(chain), []).append(name.replace("\\", ""))
first = chains[min(chains)]
last = chains[max(chains)]

with open(good) as handle:
    text = handle.read()


def scan_input(name):
    """Span and net of the SCD connection of flop NAME."""
    start = re.search(r"\s\\?" + re.escape(name) + r"\s+\(", text)
    if not start:
        sys.exit(f"make_bad_netlist: no instance {name}")
    end = text.index(");", start.end())
    pin = re.compile(r"\.SCD\((.*?)\)").search(text, start.end(), end)
    return pin.span(1), pin.group(1)


# CUT
cut = first[len(first) // 2]
(begin, end), _ = scan_input(cut)
text = text[:begin] + "1'b0" + text[end:]

# SKIP
skipped = last[len(last) // 2]
_, net = scan_input(skipped)
(begin, end), _ = scan_input(last[len(last) // 2 + 1])
text = text[:begin] + net + text[end:]

with open(bad, "w") as handle:
    handle.write(text)
print(f"make_bad_netlist: chain {min(chains)} cut at {cut}, chain {max(chains)} skips {skipped}")
