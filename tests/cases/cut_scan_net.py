#!/usr/bin/env python3
"""Writes a copy of a netlist with the scan input of the last flop of one chain left open."""
import re
import sys

netlist, chain_report, chain, output = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]

# First and last flop of the chain, from the chain tracer's report
row = [line.split() for line in open(chain_report) if line.split() and line.split()[0] == str(chain)]
if not row:
    sys.exit("cut: no chain %d in %s" % (chain, chain_report))
last = row[0][-1]

text = open(netlist).read()
name = last if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", last) else "\\" + last
found = re.search(r"\s" + re.escape(name) + r"\s+\(", text)
if not found:
    sys.exit("cut: no instance %s in %s" % (last, netlist))
start = found.start()
end = text.find(";", start)
instance = text[start:end]
cut, count = re.subn(r"\.SI\([^)]*\)", ".SI()", instance)
if count != 1:
    sys.exit("cut: %s has %d SI pins" % (last, count))
open(output, "w").write(text[:start] + cut + text[end:])
print("cut: scan input of %s, the last flop of chain %d, left open" % (last, chain))
