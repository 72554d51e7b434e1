#!/usr/bin/env python3
# Every cell of a gate-level netlist against the simulation models

import argparse
import collections
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def models(paths):
    """Module names of the model files, each with whether it has an output."""
    found = {}
    for path in paths:
        name = None
        for line in open(path, errors="replace"):
            line = line.split("//")[0]
            match = MODULE.match(line)
            if match:
                name = match.group(1)
                found[name] = False
            if name is None:
                continue
            if re.search(r"\boutput\b", line):
                found[name] = True
            if re.match(r"^\s*endmodule\b", line):
                name = None
    return found


def netlist_cells(paths):
    defined = set()
    used = collections.Counter()
    for path in paths:
        inside = False
        for number, line in enumerate(open(path), 1):
            match = MODULE.match(line)
            if match:
                defined.add(match.group(1))
                inside = True
                continue
            if re.match(r"^\s*endmodule\b", line):
                inside = False
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                if not inside:
                    sys.exit(f"{path}:{number}: an instance outside any module")
                used[match.group(1)] += 1
    return defined, used


def layout_masters(paths):
    used = collections.Counter()
    for path in paths:
        inside = False
        for line in open(path):
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    used[match.group(2)] += 1
    return used


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", action="append", required=True)
parser.add_argument("--model", action="append", required=True)
parser.add_argument("--layout", action="append", default=[])
arguments = parser.parse_args()

modelled = models(arguments.model)
defined, used = netlist_cells(arguments.netlist)
if not used:
    sys.exit("no cell instance found in " + " ".join(arguments.netlist))

failed = 0
missing = sorted(cell for cell in used if cell not in defined and cell not in modelled)
for cell in missing:
    print(f"FAIL {cell}: {used[cell]} instances and no model")
    failed += 1

# Cells without an output are only there for the layout. Their models are
# empty, and they are counted here so that the run shows them.
physical = sorted(cell for cell in used if cell in modelled and not modelled[cell])
print(f"netlist: {sum(used.values())} instances of {len(used)} cells, "
      f"{sum(used[cell] for cell in physical)} of them without outputs "
      f"({', '.join(f'{cell} {used[cell]}' for cell in physical) or 'none'})")

# The export leaves out cells without signal pins. Each of those must have
# a model without outputs, or the netlist has lost logic.
if arguments.layout:
    placed = layout_masters(arguments.layout)
    if not placed:
        sys.exit("no component found in " + " ".join(arguments.layout))
    left_out = sorted(cell for cell in placed if cell not in used and cell not in defined)
    for cell in left_out:
        if cell not in modelled:
            print(f"FAIL {cell}: {placed[cell]} in the layout, not in the netlist, and no model")
            failed += 1
        elif modelled[cell]:
            print(f"FAIL {cell}: {placed[cell]} in the layout with outputs, not in the netlist")
            failed += 1
    print(f"layout only: {sum(placed[cell] for cell in left_out)} instances "
          f"({', '.join(f'{cell} {placed[cell]}' for cell in left_out) or 'none'})")

print(f"cell models: {len(used) - len(missing)} passed, {failed} failed")
sys.exit(1 if failed else 0)
