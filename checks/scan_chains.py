#!/usr/bin/env python3
# Chain lists merged for the scan shift testbench, with a probe on every flop

import argparse
import collections
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True, help="merged chain list")
parser.add_argument("--probes", required=True, help="include file for the testbench")
parser.add_argument("lists", nargs="+", metavar="FILE[:INSTANCE:OFFSET]")
arguments = parser.parse_args()

rows = []
sources = {}
for entry in arguments.lists:
    path, instance, offset = (entry.split(":") + ["", "0"])[:3]
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit() or not fields[2]:
            sys.exit(f"{path}:{number}: cannot parse '{line.rstrip()}'")
        chain = int(fields[0]) + int(offset)
        if sources.setdefault(chain, entry) != entry:
            sys.exit(f"{path}:{number}: chain {chain} is also in {sources[chain]}")
        rows.append((chain, int(fields[1]), f"{instance}/{fields[2]}" if instance else fields[2]))

# Positions must run from 0 in every chain, and a flop may stand only once.
length = collections.Counter()
seen = set()
for chain, position, flop in rows:
    if position != length[chain]:
        sys.exit(f"chain {chain}: position {position} of {flop} out of order")
    if flop in seen:
        sys.exit(f"chain {chain}: {flop} stands twice")
    length[chain] += 1
    seen.add(flop)
if not rows:
    sys.exit("no chain in " + " ".join(arguments.lists))

with open(arguments.out, "w") as out:
    out.write("# chain\tposition\tinstance\n")
    for row in rows:
        out.write("%d\t%d\t%s\n" % row)

# Each flop's leaf name is escaped, since the netlists keep the dots and
# brackets of the RTL's register names.
with open(arguments.probes, "w") as out:
    out.write(f"localparam int PROBED_FLOPS = {len(rows)};\n")
    out.write(f"localparam int PROBE_DEPTH = {max(length.values())};\n")
    out.write("wire scan_probe [SCAN_WIDTH][PROBE_DEPTH];\n")
    for chain, position, flop in rows:
        *scopes, leaf = flop.split("/")
        path = ".".join(["dut", *scopes, "\\" + leaf + " "])
        out.write(f"assign scan_probe[{chain}][{position}] = {path}.Q;\n")

print(f"{len(rows)} flops in {len(length)} chains, longest {max(length.values())}")
