#!/usr/bin/env python3
"""Compare the port traces of each bench run, release 1.2 against the new RTL.

FOLDER/ref and FOLDER/new hold, for each run, RUN.trace (a header line of the
ports, then one line per clk cycle: the cycle and each port in binary), RUN.log
(the simulator's output) and RUN.status (its exit status). Every port must
agree in every line. The only exceptions are the answers to accesses of
FULL_SCALE (0x02C), which release 1.2 refused with SLVERR: s_axi_rresp and
s_axi_rdata while a read of it has s_axi_rvalid high, and s_axi_bresp while a
write to it has s_axi_bvalid high. Each of those differences is listed.
"""

import argparse
import itertools
import json
import re
import sys

SIDES = ("ref", "new")
NAMES = {"ref": "reference", "new": "new"}
MOST_LINES = 20

# FULL_SCALE's word address. Bits [1:0] of an address are ignored.
FULL_SCALE_WORD = 0x02C >> 2
READ_PORTS = ("s_axi_rresp", "s_axi_rdata")
WRITE_PORTS = ("s_axi_bresp",)

# The release 1.2 bench's own lines for a FULL_SCALE access answered without SLVERR
READ_FAIL = re.compile(r"BENCH FAIL cycle (\d+): read of unmapped ([0-9a-f]{3}) gave ([0-9a-fxz]{8}) with response ([01xz]{2})")
WRITE_FAIL = re.compile(r"BENCH FAIL cycle (\d+): write to unmapped ([0-9a-f]{3}) answered ([01xz]{2})")


def top_ports(design_path, base):
    """Name and width of each port of the top named in DESIGN_PATH, from its ANSI header."""
    design = json.load(open(design_path))
    top = design["top"]
    for name in design["files"]:
        text = open(f"{base}/{name}").read()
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
                raise ValueError(f"{base}/{name}: cannot read the port declaration '{item}' of {top}")
            direction, high, low, port = declared.groups()
            if direction:
                width = abs(int(high) - int(low)) + 1 if high else 1
            elif width is None or high:
                raise ValueError(f"{base}/{name}: cannot read the port declaration '{item}' of {top}")
            ports[port] = width
        return ports
    raise ValueError(f"{design_path}: no module {top} in its files")


def shown(value):
    """A value as it is shown in a difference: binary when short or not all 0 and 1, else hex."""
    if len(value) <= 8 or not set(value) <= {"0", "1"}:
        return value
    return f"'h{int(value, 2):0{(len(value) + 3) // 4}x}"


def full_scale(address):
    return set(address) <= {"0", "1"} and int(address, 2) >> 2 == FULL_SCALE_WORD


class Accesses:
    """Follows the register port of one trace and tells which lines present an answer to FULL_SCALE.

    A line holds the values that stand at the next rising edge of clk. axi_aclk
    rises with every second one, at the edge after a line with axi_aclk low, so
    a handshake counts only in such a line. The slave loads its read data and
    response at the read's address handshake and its write response when the
    write is performed, and holds them until the next read or write, so an
    answer stands at the port from then until the next one replaces it.
    """

    def __init__(self, names):
        self.index = {name: position for position, name in enumerate(names)}
        self.read_address = None
        self.write_addresses = []
        self.response_address = None
        self.shown_read = None
        self.shown_write = None
        self.answers = []

    def value(self, fields, name):
        return fields[self.index[name]]

    def allowed(self, fields):
        """The ports that may differ in this line, and the access that they answer."""
        def high(name):
            return self.value(fields, name) == "1"

        if self.value(fields, "axi_aresetn") != "1":
            self.read_address = None
            self.write_addresses = []
            self.response_address = None
            self.shown_read = None
            self.shown_write = None
            return {}
        edge = self.value(fields, "axi_aclk") == "0"
        cycle = int(fields[0])
        ports = {}

        # read data of the last read, held until the next
        if self.shown_read is not None and full_scale(self.shown_read):
            ports.update({name: f"read of 0x{int(self.shown_read, 2):03x}" for name in READ_PORTS})
        if self.read_address is not None and high("s_axi_rvalid"):
            if edge and high("s_axi_rready"):
                if full_scale(self.read_address):
                    self.answers.append(("read", cycle + 1, self.read_address,
                                         self.value(fields, "s_axi_rdata"), self.value(fields, "s_axi_rresp")))
                self.read_address = None
        if edge and high("s_axi_arvalid") and high("s_axi_arready"):
            self.read_address = self.value(fields, "s_axi_araddr")
            self.shown_read = self.read_address

        # responses in the order of the write addresses
        if high("s_axi_bvalid"):
            if self.response_address is None and self.write_addresses:
                self.response_address = self.write_addresses.pop(0)
                self.shown_write = self.response_address
        if self.shown_write is not None and full_scale(self.shown_write):
            ports.update({name: f"write to 0x{int(self.shown_write, 2):03x}" for name in WRITE_PORTS})
        if high("s_axi_bvalid"):
            if edge and high("s_axi_bready"):
                if self.response_address is not None and full_scale(self.response_address):
                    self.answers.append(("write", cycle + 1, self.response_address, None,
                                         self.value(fields, "s_axi_bresp")))
                self.response_address = None
        if edge and high("s_axi_awvalid") and high("s_axi_awready"):
            self.write_addresses.append(self.value(fields, "s_axi_awaddr"))
        return ports


def verdict(folder, run, answers=()):
    """Problems with the simulation of RUN in FOLDER, and the bench lines accepted for the ANSWERS.

    The log must end in BENCH PASS, as bench.mk's bench_verdict asks. Where the
    trace shows FULL_SCALE answered, the bench's failure line for exactly that
    access (cycle, address, data and response) is accepted instead, and then
    the log must end in the closing line that counts exactly those failures.
    """
    problems = []
    accepted = []
    try:
        status = open(f"{folder}/{run}.status").read().strip()
    except OSError:
        return ["the simulation did not run (no exit status)"], accepted
    if status == "124":
        problems.append("the simulation ran past the time-out")
    elif status != "0":
        problems.append(f"the simulation exited with status {status}")
    try:
        lines = [line for line in open(f"{folder}/{run}.log", errors="replace").read().splitlines()
                 if not line.startswith("- ")]
    except OSError:
        return problems + ["no log"], accepted
    last = lines[-1] if lines else ""
    if last == "BENCH PASS":
        return problems, accepted

    expected = set()
    for kind, cycle, address, data, response in answers:
        if kind == "write":
            expected.add(f"BENCH FAIL cycle {cycle}: write to unmapped {int(address, 2):03x} answered {response}")
        elif set(data) <= {"0", "1"}:
            expected.add(f"BENCH FAIL cycle {cycle}: read of unmapped {int(address, 2):03x} gave "
                         f"{int(data, 2):08x} with response {response}")
    others = []
    for line in lines[:-1]:
        if line in expected:
            accepted.append(line)
            expected.discard(line)
        elif line.startswith("BENCH") or READ_FAIL.fullmatch(line) or WRITE_FAIL.fullmatch(line):
            others.append(line)
    closing = f"BENCH FAIL {run}: {len(accepted)} errors"
    if not accepted or others or last != closing:
        problems.append(f"the log does not end in BENCH PASS but in '{last[:120]}'")
        problems += [f"bench line: '{line[:120]}'" for line in others[:MOST_LINES]]
        accepted = []
    return problems, accepted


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


class Comparison:
    def __init__(self):
        self.cycles = 0
        self.ports = 0
        self.problems = []
        self.allowed = []
        self.answers = []


def compare(folder, run, traced):
    """Compare the two traces of RUN."""
    result = Comparison()
    paths = {side: f"{folder}/{side}/{run}.trace" for side in SIDES}
    try:
        files = {side: open(paths[side]) for side in SIDES}
    except OSError as error:
        result.problems.append(f"no trace: {error.filename}")
        return result
    heads = {side: files[side].readline().rstrip("\n") for side in SIDES}
    empty = [paths[side] for side in SIDES if not heads[side]]
    if empty:
        result.problems += [f"empty trace: {path}" for path in empty]
        return result
    try:
        ports = {side: header(heads[side], paths[side]) for side in SIDES}
    except ValueError as error:
        result.problems.append(str(error))
        return result
    if ports["ref"] != ports["new"]:
        result.problems.append("the traces' port headers differ")
        return result
    names = [name for name, _ in ports["ref"]]
    result.ports = len(names)
    if dict(ports["ref"]) != traced:
        result.problems.append("the traced ports are not the ports of the design's top")
    line_form = re.compile(r"-?\d+" + "".join(f" [01xz]{{{width}}}" for _, width in ports["ref"]))
    accesses = {side: Accesses(["cycle"] + names) for side in SIDES}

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
                result.problems.append(f"{paths[side]} line {number} does not parse: '{line[:80]}'")
                return result
            lines[side] = line
        if len(lines) < 2:
            continue
        result.cycles += 1
        fields = {side: lines[side].split() for side in SIDES}
        allowed = {side: accesses[side].allowed(fields[side]) for side in SIDES}
        if lines["ref"] == lines["new"]:
            continue

        # a port may differ only where both traces present the same FULL_SCALE answer
        differs = False
        for name, ref_value, new_value in zip(["cycle"] + names, fields["ref"], fields["new"]):
            if ref_value == new_value:
                continue
            text = f"cycle {fields['ref'][0]} {name}: reference {shown(ref_value)}, new {shown(new_value)}"
            access = allowed["ref"].get(name)
            if access is not None and access == allowed["new"].get(name):
                result.allowed.append(f"{text} ({access})")
                continue
            differs = True
            if shown_lines < MOST_LINES:
                shown_lines += 1
                result.problems.append(text)
        differing += differs
    result.answers = accesses["new"].answers
    if differing:
        result.problems.append(f"{differing} of {result.cycles} cycles differ outside the answers to FULL_SCALE")
    if lengths["ref"] == 0 or lengths["new"] == 0:
        result.problems.append(f"an empty trace: reference {lengths['ref']} cycles, new {lengths['new']} cycles")
    elif lengths["ref"] != lengths["new"]:
        result.problems.append(f"the traces differ in length: reference {lengths['ref']} cycles, "
                               f"new {lengths['new']} cycles")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", required=True, help="the runs' names, separated by spaces")
    parser.add_argument("--dir", required=True, help="the folder with ref/ and new/")
    parser.add_argument("--ref-design", required=True, help="design.json of the reference RTL")
    parser.add_argument("--ref-base", required=True, help="folder that the reference's file names start from")
    parser.add_argument("--new-design", required=True, help="design.json of the new RTL")
    parser.add_argument("--new-base", required=True, help="folder that the new file names start from")
    arguments = parser.parse_args()

    runs = arguments.runs.split()
    failed = not runs
    if not runs:
        print("no bench runs are listed: FAIL")
    traced = {}
    try:
        top = {"ref": top_ports(arguments.ref_design, arguments.ref_base),
               "new": top_ports(arguments.new_design, arguments.new_base)}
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
    answered = 0
    allowed_total = 0
    for run in runs:
        result = compare(arguments.dir, run, traced)
        problems, _ = verdict(f"{arguments.dir}/ref", run)
        problems = [f"reference: {problem}" for problem in problems]
        new_problems, accepted = verdict(f"{arguments.dir}/new", run, result.answers)
        problems += [f"new: {problem}" for problem in new_problems] + result.problems
        extra = ""
        if result.allowed or accepted:
            extra = f", {len(result.allowed)} allowed differences, {len(accepted)} bench lines accepted"
        if problems:
            failed = True
            print(f"{run}: {result.cycles} cycles, {result.ports} ports compared{extra}, FAIL")
            for problem in problems:
                print(f"  {problem}")
        elif extra:
            answered += 1
            print(f"{run}: {result.cycles} cycles, {result.ports} ports compared{extra}, PASS")
        else:
            identical += 1
            print(f"{run}: {result.cycles} cycles, {result.ports} ports compared, PASS")
        for difference in result.allowed:
            print(f"  allowed: {difference}")
        for line in accepted:
            print(f"  accepted on the new side: {line}")
        allowed_total += len(result.allowed)
    print(f"port traces: {identical} of {len(runs)} runs identical, {answered} equal but for the answers to "
          f"FULL_SCALE, {len(runs) - identical - answered} failed, {allowed_total} allowed differences in all")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
