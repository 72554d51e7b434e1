#!/usr/bin/env python3
"""Compare the port traces of each bench run, reference RTL against new RTL.

FOLDER/ref and FOLDER/new hold, for each run, RUN.trace (a header line of the
ports, then one line per clk cycle: the cycle and each port in binary), RUN.log
(the simulator's output) and RUN.status (its exit status). A run passes only if
both simulations exited 0 and ended in the bench's pass line, both traces are
whole and parse, and they agree in every line. The port lists of the design's
top in both RTL folders must also equal the traced ports.
"""

import argparse
import itertools
import json
import re
import sys

SIDES = ("ref", "new")
NAMES = {"ref": "reference", "new": "new"}
MOST_LINES = 20


def top_ports(folder):
    """Name and width of each port of the top named in FOLDER/design.json, from its ANSI header."""
    design = json.load(open(f"{folder}/design.json"))
    top = design["top"]
    for name in design["files"]:
        text = open(f"{folder}/{name}").read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b\s*(#\s*\([^;]*?\)\s*)?\((.*?)\)\s*;", text, re.S)
        if not match:
            continue
        ports = {}
        width = None
        for item in match.group(2).split(","):
            item = " ".join(item.split())
            declared = re.fullmatch(r"(?:(input|output|inout)\s+)?(?:(?:wire|reg|logic)\s+)?(?:signed\s+)?"
                                    r"(?:\[(\d+):(\d+)\]\s*)?(\w+)", item)
            if not declared:
                raise ValueError(f"{folder}/{name}: cannot read the port declaration '{item}' of {top}")
            direction, high, low, port = declared.groups()
            if direction:
                width = abs(int(high) - int(low)) + 1 if high else 1
            elif width is None or high:
                raise ValueError(f"{folder}/{name}: cannot read the port declaration '{item}' of {top}")
            ports[port] = width
        return ports
    raise ValueError(f"{folder}: no module {top} in the files of design.json")


def verdict(folder, run):
    """Problems with the simulation of RUN in FOLDER, as bench.mk's bench_verdict judges its log."""
    problems = []
    try:
        status = open(f"{folder}/{run}.status").read().strip()
    except OSError:
        return ["the simulation did not run (no exit status)"]
    if status == "124":
        problems.append("the simulation ran past the time-out")
    elif status != "0":
        problems.append(f"the simulation exited with status {status}")
    try:
        lines = [line for line in open(f"{folder}/{run}.log", errors="replace").read().splitlines()
                 if not line.startswith("- ")]
    except OSError:
        return problems + ["no log"]
    last = lines[-1] if lines else ""
    if last != "BENCH PASS":
        problems.append(f"the log does not end in BENCH PASS but in '{last[:120]}'")
    return problems


def shown(value):
    """A value as it is shown in a difference: binary when short or not all 0 and 1, else hex."""
    if len(value) <= 8 or not set(value) <= {"0", "1"}:
        return value
    return f"'h{int(value, 2):0{(len(value) + 3) // 4}x}"


def header(line, path):
    """Port names and widths of a trace's header line."""
    words = line.split()
    if len(words) < 2 or words[0] != "ports":
        raise ValueError(f"{path}: the first line is not a port header")
    ports = []
    for word in words[1:]:
        name, _, width = word.partition(":")
        if not width.isdigit():
            raise ValueError(f"{path}: cannot read '{word}' in the port header")
        ports.append((name, int(width)))
    return ports


def compare(folder, run, traced):
    """Cycles compared, ports compared and problems for the two traces of RUN."""
    paths = {side: f"{folder}/{side}/{run}.trace" for side in SIDES}
    try:
        files = {side: open(paths[side]) for side in SIDES}
    except OSError as error:
        return 0, 0, [f"no trace: {error.filename}"]
    heads = {side: files[side].readline().rstrip("\n") for side in SIDES}
    empty = [paths[side] for side in SIDES if not heads[side]]
    if empty:
        return 0, 0, [f"empty trace: {path}" for path in empty]
    try:
        ports = {side: header(heads[side], paths[side]) for side in SIDES}
    except ValueError as error:
        return 0, 0, [str(error)]
    problems = []
    if ports["ref"] != ports["new"]:
        return 0, 0, ["the traces' port headers differ"]
    names = [name for name, _ in ports["ref"]]
    if dict(ports["ref"]) != traced:
        problems.append("the traced ports are not the ports of the design's top")
    line_form = re.compile(r"-?\d+" + "".join(f" [01xz]{{{width}}}" for _, width in ports["ref"]))

    cycles = 0
    differing = 0
    shown_lines = 0
    lengths = {side: 0 for side in SIDES}
    for number, pair in enumerate(itertools.zip_longest(files["ref"], files["new"]), start=2):
        lines = {}
        for side, line in zip(SIDES, pair):
            if line is None:
                continue
            lengths[side] += 1
            line = line.rstrip("\n")
            if not line_form.fullmatch(line):
                problems.append(f"{paths[side]} line {number} does not parse: '{line[:80]}'")
                return cycles, len(names), problems
            lines[side] = line
        if len(lines) < 2:
            continue
        cycles += 1
        if lines["ref"] == lines["new"]:
            continue
        differing += 1
        fields = {side: lines[side].split() for side in SIDES}
        for name, ref_value, new_value in zip(["cycle"] + names, fields["ref"], fields["new"]):
            if ref_value != new_value and shown_lines < MOST_LINES:
                shown_lines += 1
                problems.append(f"cycle {fields['ref'][0]} {name}: reference {shown(ref_value)}, new {shown(new_value)}")
    if differing:
        problems.append(f"{differing} of {cycles} cycles differ")
    if lengths["ref"] == 0 or lengths["new"] == 0:
        problems.append(f"an empty trace: reference {lengths['ref']} cycles, new {lengths['new']} cycles")
    elif lengths["ref"] != lengths["new"]:
        problems.append(f"the traces differ in length: reference {lengths['ref']} cycles, new {lengths['new']} cycles")
    return cycles, len(names), problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", required=True, help="the runs' names, separated by spaces")
    parser.add_argument("--dir", required=True, help="the folder with ref/ and new/")
    parser.add_argument("--ref-rtl", required=True, help="folder of the reference design.json and rtl/")
    parser.add_argument("--new-rtl", required=True, help="folder of the new design.json and rtl/")
    arguments = parser.parse_args()

    runs = arguments.runs.split()
    failed = not runs
    if not runs:
        print("no bench runs are listed: FAIL")
    traced = {}
    try:
        top = {side: top_ports(folder) for side, folder in (("ref", arguments.ref_rtl), ("new", arguments.new_rtl))}
        if top["ref"] != top["new"]:
            print("port list: the reference and the new top differ in their ports: FAIL")
            for port in sorted(set(top["ref"]) | set(top["new"])):
                if top["ref"].get(port) != top["new"].get(port):
                    print(f"  {port}: width in the reference {top['ref'].get(port, 'none')}, "
                          f"in the new {top['new'].get(port, 'none')}")
            failed = True
        else:
            print(f"port list: {len(top['ref'])} ports, the same in both RTL folders")
        traced = top["ref"]
    except (OSError, ValueError, KeyError) as error:
        print(f"port list: FAIL: {error}")
        failed = True

    identical = 0
    for run in runs:
        problems = []
        for side in SIDES:
            problems += [f"{NAMES[side]}: {problem}" for problem in verdict(f"{arguments.dir}/{side}", run)]
        cycles, ports, differences = compare(arguments.dir, run, traced)
        problems += differences
        if problems:
            failed = True
            print(f"{run}: {cycles} cycles, {ports} ports compared, FAIL")
            for problem in problems:
                print(f"  {problem}")
        else:
            identical += 1
            print(f"{run}: {cycles} cycles, {ports} ports compared, PASS")
    print(f"port traces: {identical} of {len(runs)} runs identical")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
