#!/usr/bin/env python3
# Power of one sign-off level by unit, class, register, net and SRAM

import argparse
import collections
import json
import os
import re
import sys

CLOCK_PORTS = ("clk", "axi_aclk")
TONE_VALID = "tone_in_valid"
MACRO_PREFIX = "RM_IHPSG13_"
TOLERANCE_MW = 0.01
SHARED = "(shared and ports)"
PHYSICAL = "(fill and antenna cells)"
CLASSES = ("sequential", "clock tree", "clock gates", "combinational", "SRAM macros", "partitions")


class Failure(Exception):
    pass


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Failure(f"{path}: missing or empty")
    return path


# Power table

def read_power(path):
    rows = {}
    with open(need(path)) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not fields[0] or not fields[1]:
                raise Failure(f"{path}:{number}: cannot parse '{line.rstrip()}'")
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                raise Failure(f"{path}:{number}: cannot parse '{line.rstrip()}'")
            # A line cut inside a number still parses, so the sum is held against the total.
            if abs(internal + switching + leakage - total) > 1e-9 * max(1.0, abs(total)) + 1e-15:
                raise Failure(f"{path}:{number}: parts do not add up to total_w in '{line.rstrip()}'")
            if fields[0] in rows:
                raise Failure(f"{path}:{number}: instance {fields[0]} stands twice")
            rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        raise Failure(f"{path}: no instance")
    return rows


# Liberty

LIBERTY_TOKEN = re.compile(r"""
    (?P<space>\s+|\\\n)
  | (?P<close>\}\s*;?)
  | (?P<group>[A-Za-z_][\w]*)\s*\((?P<args>(?:"[^"]*"|[^"()])*)\)\s*\{
  | (?P<complex>[A-Za-z_][\w]*)\s*\((?:"[^"]*"|[^"()])*\)\s*;?
  | (?P<simple>[A-Za-z_][\w]*)\s*:\s*(?P<value>"(?:[^"\\]|\\[\s\S])*"|[^;{}\n"]+?)[ \t]*(?:;|(?=\n)|(?=\}))
  | (?P<stray>;)
""", re.VERBOSE)


def liberty_files(power_dir):
    script = os.path.join(power_dir, "power.tcl")
    match = re.search(r"set ::so::libs \[list ([^\]]*)\]", open(need(script)).read())
    if not match:
        raise Failure(f"{script}: no list of Liberty files")
    return [need(path) for path in re.findall(r'"([^"]+)"', match.group(1))]


def read_liberty(path, cells):
    text = re.sub(r"/\*.*?\*/", lambda comment: "\n" * comment.group(0).count("\n"), open(path).read(), flags=re.S)
    stack = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Failure(f"{path}:{line}: cannot parse '{text[position:position + 40].splitlines()[0]}'")
        position = match.end()
        kind = next(group for group in ("space", "close", "group", "complex", "simple", "stray") if match.group(group) is not None)
        if kind == "close":
            if not stack:
                raise Failure(f"{path}:{text.count(chr(10), 0, position)}: unbalanced brace")
            stack.pop()
        elif kind == "group":
            group = match.group("group")
            name = match.group("args").strip().strip('"')
            parent = stack[-1] if stack else (None, None)
            record = None
            if group == "cell":
                record = cells.setdefault(name, {"pins": {}, "sequential": False, "gate": False})
            elif group in ("pin", "bus") and parent[0] in ("cell", "bus"):
                cell = parent[1] if parent[0] == "cell" else parent[1]["cell"]
                inherited = parent[1]["direction"] if parent[0] == "bus" else None
                record = {"cell": cell, "direction": inherited, "clock": False, "function": None}
                cell["pins"][name] = record
            elif group in ("ff", "latch", "ff_bank", "latch_bank") and parent[0] == "cell":
                parent[1]["sequential"] = True
            stack.append((group, record))
        elif kind == "simple" and stack:
            group, record = stack[-1]
            attribute = match.group("simple")
            value = match.group("value").strip().strip('"')
            if group in ("pin", "bus") and record is not None:
                if attribute == "direction":
                    record["direction"] = value
                elif attribute == "clock":
                    record["clock"] = value == "true"
                elif attribute == "function":
                    record["function"] = value
            elif group == "cell" and record is not None and attribute == "clock_gating_integrated_cell":
                record["gate"] = True
    if stack:
        raise Failure(f"{path}: {len(stack)} groups left open at the end")


def classify_cells(cells):
    for cell in cells.values():
        inputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "input"]
        outputs = [pin for pin in cell["pins"].values() if pin["direction"] == "output"]
        function = re.sub(r"[\s()]", "", outputs[0]["function"] or "") if len(outputs) == 1 else ""
        cell["buffer"] = (len(inputs) == 1 and not cell["sequential"] and not cell["gate"]
                          and function in (inputs[0], "!" + inputs[0], inputs[0] + "'"))
        cell["clock_pins"] = {name for name, pin in cell["pins"].items() if pin["clock"]}


# Netlist

NETLIST_TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<name>\\\S+|[A-Za-z_][\w$]*)
  | (?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<mark>[()\[\]{},;.:=])
""", re.VERBOSE | re.S)


def tokens(path):
    text = open(need(path)).read()
    found = []
    line = 1
    position = 0
    while position < len(text):
        match = NETLIST_TOKEN.match(text, position)
        if not match:
            raise Failure(f"{path}:{line}: cannot parse '{text[position:position + 40].splitlines()[0]}'")
        kind = match.lastgroup
        if kind != "space":
            value = match.group(0)
            found.append((kind, value[1:] if value.startswith("\\") else value, line))
        line += match.group(0).count("\n")
        position = match.end()
    return found


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.parse(tokens(path), cells)

    def fail(self, token, what):
        raise Failure(f"{self.path}:{token[2]}: {what}, found '{token[1]}'")

    def parse(self, stream, cells):
        self.stream = stream
        self.index = 0
        self.expect("module")
        self.take()
        self.skip_to(";")
        while True:
            token = self.take()
            if token[1] == "endmodule":
                break
            if token[1] in ("input", "output", "inout", "wire"):
                self.declaration(token[1])
            elif token[0] == "name":
                self.instance(token, cells)
            else:
                self.fail(token, "expected a declaration or an instance")
        if self.index != len(stream):
            self.fail(stream[self.index], "text after endmodule")
        for port, direction in self.ports.items():
            for net in self.bits(port):
                if direction == "input":
                    self.drive(net, ("port", port))
                else:
                    self.loads[net].append(("port", port))

    def take(self):
        if self.index >= len(self.stream):
            raise Failure(f"{self.path}: ends inside a statement")
        token = self.stream[self.index]
        self.index += 1
        return token

    def peek(self):
        return self.stream[self.index][1] if self.index < len(self.stream) else None

    def expect(self, value):
        token = self.take()
        if token[1] != value:
            self.fail(token, f"expected '{value}'")
        return token

    def skip_to(self, value):
        while self.take()[1] != value:
            pass

    def vector_range(self):
        if self.peek() != "[":
            return None
        self.take()
        high = int(self.take()[1])
        self.expect(":")
        low = int(self.take()[1])
        self.expect("]")
        return high, low

    def declaration(self, kind):
        width = self.vector_range()
        while True:
            name = self.take()
            if name[0] != "name":
                self.fail(name, "expected a name")
            if width:
                self.vectors[name[1]] = width
            if kind != "wire":
                self.ports[name[1]] = kind
            separator = self.take()
            if separator[1] == ";":
                return
            if separator[1] != ",":
                self.fail(separator, "expected ',' or ';'")

    def bits(self, name):
        if name not in self.vectors:
            return [name]
        high, low = self.vectors[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def expression(self):
        token = self.take()
        if token[1] == ")":
            self.index -= 1
            return []
        if token[1] == "{":
            nets = []
            while True:
                nets += self.expression()
                separator = self.take()
                if separator[1] == "}":
                    return nets
                if separator[1] != ",":
                    self.fail(separator, "expected ',' or '}'")
        if token[0] == "number":
            return [None]
        if token[0] != "name":
            self.fail(token, "expected a net")
        if self.peek() == "[":
            self.take()
            bit = self.take()
            if bit[0] != "number":
                self.fail(bit, "expected a bit index")
            self.expect("]")
            return [f"{token[1]}[{bit[1]}]"]
        return self.bits(token[1])

    def instance(self, cell_token, cells):
        cell = cell_token[1]
        name = self.take()
        if name[0] != "name":
            self.fail(name, "expected an instance name")
        if cell not in cells:
            self.fail(cell_token, "cell not in the Liberty files")
        pins = cells[cell]["pins"]
        connections = {}
        self.expect("(")
        while self.peek() != ")":
            self.expect(".")
            pin = self.take()
            if pin[1] not in pins:
                self.fail(pin, f"no pin of {cell}")
            self.expect("(")
            nets = self.expression()
            self.expect(")")
            connections[pin[1]] = nets
            if self.peek() == ",":
                self.take()
        self.expect(")")
        self.expect(";")
        if name[1] in self.instances:
            self.fail(name, "instance stands twice")
        self.instances[name[1]] = (cell, connections)
        for pin, nets in connections.items():
            direction = pins[pin]["direction"]
            for position, net in enumerate(nets):
                if net is None:
                    continue
                label = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - position}]"
                if direction == "output":
                    self.drive(net, (name[1], label))
                elif direction == "input":
                    self.loads[net].append((name[1], label))
                else:
                    raise Failure(f"{self.path}:{name[2]}: pin {pin} of {cell} is {direction}")

    def drive(self, net, driver):
        if net in self.drivers:
            raise Failure(f"{self.path}: net {net} has two drivers, {self.drivers[net][0]} and {driver[0]}")
        self.drivers[net] = driver

    def outputs(self, instance, cells):
        cell, connections = self.instances[instance]
        pins = cells[cell]["pins"]
        return [net for pin, nets in connections.items() if pins[pin]["direction"] == "output" for net in nets if net]


# Placement

def read_placement(path):
    places = {}
    scale = None
    inside = False
    statement = ""
    expected = 0
    with open(need(path)) as lines:
        for number, line in enumerate(lines, 1):
            if scale is None and line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            if not inside:
                match = re.match(r"COMPONENTS (\d+) ;", line)
                if match:
                    inside = True
                    expected = int(match.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if not statement.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*);\s*$", statement, re.S)
            if not match:
                raise Failure(f"{path}:{number}: cannot parse '{statement.strip()}'")
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(3))
            if place:
                places[re.sub(r"\\(.)", r"\1", match.group(1))] = (int(place.group(1)), int(place.group(2)))
            statement = ""
    if scale is None or not inside or not places:
        raise Failure(f"{path}: no units or no placed components")
    if statement.strip():
        raise Failure(f"{path}: components end inside a statement")
    if expected and len(places) > expected:
        raise Failure(f"{path}: {len(places)} placed components of {expected}")
    return {name: (x / scale, y / scale) for name, (x, y) in places.items()}


# Activity

ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    rates = {}
    tail = []
    with open(need(path)) as lines:
        for number, line in enumerate(lines, 1):
            line = line.rstrip("\n")
            if line.startswith("set ") and not tail:
                match = ACTIVITY_LINE.match(line)
                try:
                    rates[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
                except (AttributeError, ValueError):
                    raise Failure(f"{path}:{number}: cannot parse '{line}'")
            elif line.startswith("set "):
                raise Failure(f"{path}:{number}: activity after the closing script, '{line}'")
            else:
                tail.append(line)
    # The file ends in the few lines of Tcl that apply the figures.
    if not rates or not any(line.startswith("foreach") for line in tail):
        raise Failure(f"{path}: not a complete activity file")
    for port in ("clk", TONE_VALID):
        if port not in rates:
            raise Failure(f"{path}: no activity for the port {port}")
    return rates


# Clock nets

def trace_clocks(netlist, cells):
    """Buffers, inverters and gates on the clock nets, and each clock pin reached with whether a
    gate stands in front of it."""
    tree = set()
    gates = set()
    sinks = {}
    other_loads = 0
    roots = [port for port in CLOCK_PORTS if port in netlist.ports]
    if not roots:
        raise Failure(f"{netlist.path}: none of the clock ports {', '.join(CLOCK_PORTS)}")
    frontier = [(port, False) for port in roots]
    seen = set(roots)
    while frontier:
        following = []
        for net, gated in frontier:
            for instance, pin in netlist.loads.get(net, []):
                if instance == "port":
                    continue
                cell = cells[netlist.instances[instance][0]]
                base_pin = pin.split("[")[0]
                if cell["gate"] and base_pin in cell["clock_pins"]:
                    gates.add(instance)
                    passed = True
                elif cell["buffer"]:
                    tree.add(instance)
                    passed = gated
                elif base_pin in cell["clock_pins"]:
                    sinks[instance] = sinks.get(instance, False) or gated
                    continue
                else:
                    other_loads += 1
                    continue
                for output in netlist.outputs(instance, cells):
                    if output not in seen:
                        seen.add(output)
                        following.append((output, passed))
        frontier = following
    return tree, gates, sinks, other_loads


# Units

# The unit is the first level of the RTL hierarchy, past a generate scope such as dual.
def unit_of_name(instance):
    if "." not in instance:
        return None
    parts = instance.split(".")
    for part in parts[:-1]:
        if part.startswith("u_"):
            return part
    return parts[0]


def attribute_units(netlist, cells, blocks):
    units = {name: unit_of_name(name) for name in netlist.instances}
    units.update({name: name for name in blocks})
    named = {name: unit for name, unit in units.items() if unit}
    # Unnamed cell: unit of the first named flop, gate, macro or block ahead (breadth first), shared if a port or two units
    for instance in netlist.instances:
        if units[instance]:
            continue
        frontier = netlist.outputs(instance, cells)
        seen = set(frontier)
        found = set()
        while frontier and not found:
            following = []
            for net in frontier:
                for load, _ in netlist.loads.get(net, []):
                    if load == "port":
                        found.add(SHARED)
                    elif load in named:
                        found.add(named[load])
                    else:
                        for output in netlist.outputs(load, cells):
                            if output not in seen:
                                seen.add(output)
                                following.append(output)
            frontier = following
        units[instance] = found.pop() if len(found) == 1 else SHARED
    return units


def port_of_buffer(netlist, cells, instance, towards_input):
    """Port bits behind an input buffer or ahead of an output buffer, through hold buffers."""
    found = []
    frontier = [instance]
    seen = set(frontier)
    while frontier and not found:
        following = []
        for name in frontier:
            cell, connections = netlist.instances[name]
            pins = cells[cell]["pins"]
            if towards_input:
                nets = [net for pin, nets in connections.items() if pins[pin]["direction"] == "input" for net in nets if net]
                neighbours = [netlist.drivers.get(net, ("", ""))[0] for net in nets]
                found += [net for net in nets if netlist.drivers.get(net, ("", ""))[0] == "port"]
            else:
                nets = netlist.outputs(name, cells)
                neighbours = [load for net in nets for load, _ in netlist.loads.get(net, [])]
                found += [net for net in nets if any(load == "port" for load, _ in netlist.loads.get(net, []))]
            for neighbour in neighbours:
                if neighbour in netlist.instances and neighbour not in seen and cells[netlist.instances[neighbour][0]]["buffer"]:
                    seen.add(neighbour)
                    following.append(neighbour)
        frontier = following
    return found


# Tables

def list_table(caption, header, rows):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for position, cell in enumerate(row):
            text = str(cell).replace("*", "\\*") if str(cell) else "\\-"
            lines.append(("   * - " if position == 0 else "     - ") + text)
    return "\n".join(lines) + "\n"


def mw(watts):
    return f"{round(watts * 1e3, 3) + 0.0:.3f}"


def register_group(instance):
    return re.sub(r"\[\d+\]", "", instance.split("$")[0])


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off level by unit and class")
    parser.add_argument("--level-dir", required=True, help="sign-off output folder of one level")
    parser.add_argument("--title", help="heading above the tables")
    arguments = parser.parse_args()
    level_dir = arguments.level_dir.rstrip("/")

    # Inputs
    power_path = os.path.join(level_dir, "power", "instances.tsv")
    netlist_path = os.path.join(level_dir, "layout", "final.v")
    activity_path = os.path.join(level_dir, "activity", "activity.tcl")
    placement_path = os.path.join(level_dir, "layout", "final.def")
    report_path = os.path.join(level_dir, "report.json")
    power = read_power(power_path)
    try:
        report = json.load(open(need(report_path)))
        report_mw = float(report["figures"]["power_mw"])
    except (ValueError, KeyError, TypeError) as error:
        raise Failure(f"{report_path}: no power_mw figure ({error})")
    cells = {}
    libraries = liberty_files(os.path.join(level_dir, "power"))
    for path in libraries:
        read_liberty(path, cells)
    classify_cells(cells)
    netlist = Netlist(netlist_path, cells)
    rates = read_activity(activity_path)
    places = read_placement(placement_path)
    frequency = rates["clk"][0] / 2
    tones = rates[TONE_VALID][1] * frequency

    # Power table against the netlist
    missing = [name for name in netlist.instances if name not in power]
    if missing:
        raise Failure(f"{len(missing)} instances of the netlist have no power, {missing[0]} first")
    physical = set()
    for name, (cell, *_rest) in power.items():
        if name in netlist.instances and netlist.instances[name][0] != cell:
            raise Failure(f"{name} is {cell} in the power table and {netlist.instances[name][0]} in the netlist")
        if cell in cells and not any(pin["direction"] == "output" for pin in cells[cell]["pins"].values()):
            physical.add(name)
        elif name not in netlist.instances:
            raise Failure(f"{name} ({cell}) is in the power table only")

    # Hardened blocks count with the power of their own sign-off run, as in the report.
    blocks = {}
    for name, (cell, *_rest, total) in power.items():
        block_report = os.path.join(os.path.dirname(level_dir), cell, "report.json")
        if cell.startswith(MACRO_PREFIX) or name not in netlist.instances or not os.path.isfile(block_report):
            continue
        if total != 0.0:
            raise Failure(f"{name} ({cell}) has power in the table and a sign-off run of its own")
        try:
            blocks[name] = float(json.load(open(block_report))["figures"]["power_mw"]) * 1e-3
        except (ValueError, KeyError, TypeError) as error:
            raise Failure(f"{block_report}: no power_mw figure ({error})")

    tree, gates, sinks, other_clock_loads = trace_clocks(netlist, cells)
    units = attribute_units(netlist, cells, blocks)
    units.update({name: PHYSICAL for name in physical})

    def class_of(name):
        cell = power[name][0]
        if name in blocks:
            return "partitions"
        if cell.startswith(MACRO_PREFIX):
            return "SRAM macros"
        if cells[cell]["gate"]:
            return "clock gates"
        if cells[cell]["sequential"]:
            return "sequential"
        if name in tree:
            return "clock tree"
        return "combinational"

    def toggles(pin):
        if pin not in rates:
            raise Failure(f"{activity_path}: no activity for {pin}")
        return rates[pin][0]

    def duty(pin):
        toggles(pin)
        return rates[pin][1]

    def per_kilocycle(rate):
        return f"{rate * 1e3 / frequency:.1f}"

    def clock_label(states):
        return {frozenset([True]): "gated", frozenset([False]): "free"}.get(frozenset(states), "mixed")

    # Sums by unit and class
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    flops = collections.Counter()
    class_totals = collections.defaultdict(float)
    for name, (cell, internal, switching, leakage, total) in power.items():
        unit = units[name]
        kind = class_of(name)
        dynamic = blocks.get(name, internal + switching)
        by_unit[unit][kind] += dynamic
        by_unit[unit]["leakage"] += leakage
        by_unit[unit]["cells"] += 1
        class_totals[kind] += dynamic + leakage
        if kind == "sequential":
            flops[unit] += 1
    classes = [kind for kind in CLASSES if any(values[kind] for values in by_unit.values())]

    def unit_total(values):
        return sum(values[kind] for kind in classes) + values["leakage"]

    grand = sum(unit_total(values) for values in by_unit.values())
    own = sum(row[4] for row in power.values())

    title = arguments.title or report.get("name", os.path.basename(level_dir))
    print(title)
    print("-" * len(title))
    print()
    print(f"Read from {level_dir}: power/instances.tsv ({len(power)} instances), layout/final.v "
          f"({len(netlist.instances)} instances), layout/final.def ({len(places)} placed cells), activity/activity.tcl "
          f"({len(rates)} pins and ports) and report.json, with the Liberty files that power/power.tcl names "
          f"({', '.join(os.path.basename(path) for path in libraries)}).")
    print()

    order = sorted(by_unit, key=lambda unit: (unit.startswith("("), -unit_total(by_unit[unit])))
    rows = [[unit, int(by_unit[unit]["cells"]), flops[unit]] + [mw(by_unit[unit][kind]) for kind in classes]
            + [mw(by_unit[unit]["leakage"]), mw(unit_total(by_unit[unit]))] for unit in order]
    rows.append(["Total", sum(int(values["cells"]) for values in by_unit.values()), sum(flops.values())]
                + [mw(sum(values[kind] for values in by_unit.values())) for kind in classes]
                + [mw(sum(values["leakage"] for values in by_unit.values())), mw(grand)])
    print(list_table(f"Power by unit and class in mW, {title}",
                     ["Unit", "Cells", "Flops"] + [kind[0].upper() + kind[1:] for kind in classes] + ["Leakage", "Total"],
                     rows))

    # Totals check
    if abs(grand * 1e3 - report_mw) > TOLERANCE_MW:
        raise Failure(f"total {grand * 1e3:.3f} mW differs from the report's power_mw {report_mw:.3f} mW")
    print(f"The total of {grand * 1e3:.3f} mW matches the report's power_mw of {report_mw:.3f} mW within {TOLERANCE_MW} mW.")
    if blocks:
        print(f"Own cells {own * 1e3:.3f} mW, and {len(blocks)} hardened blocks {sum(blocks.values()) * 1e3:.3f} mW "
              f"from their own runs.")
    print("Class columns hold internal and switching power, and leakage stands in its own column.")
    print(f"Clock nets traced from {', '.join(port for port in CLOCK_PORTS if port in netlist.ports)}: "
          f"{len(tree)} buffers and inverters, {len(gates)} clock gates, {len(sinks)} clock pins reached, "
          f"{sum(sinks.values())} of them behind a gate, {other_clock_loads} other loads.")
    named = [name for name in netlist.instances if re.match(r"(clkbuf|clk_|cts)", name) and name not in tree]
    if named:
        print(f"{len(named)} cells are named as clock buffers but stand off the traced clock nets, {named[0]} first.")
    print(f"Workload activity: clock {frequency / 1e6:.3f} MHz, {tones / 1e6:.3f} M tones/s on {TONE_VALID}.")
    print()

    # Classes against the report
    figures = report["figures"]
    comparison = [["Sequential", class_totals["sequential"], "sequential_power_mw"],
                  ["Clock tree and clock gates", class_totals["clock tree"] + class_totals["clock gates"], "clock_power_mw"],
                  ["Combinational", class_totals["combinational"], "combinational_power_mw"],
                  ["SRAM macros and hardened blocks", class_totals["SRAM macros"] + class_totals["partitions"], "macro_power_mw"]]
    rows = [[label, mw(value), f"{figures[key]:.3f}" if isinstance(figures.get(key), (int, float)) else "not in the report"]
            for label, value, key in comparison]
    print(list_table(f"Classes with leakage against the report in mW, {title}", ["Class", "This breakdown", "Report"], rows))

    # Register groups
    groups = collections.defaultdict(lambda: {"flops": 0, "power": 0.0, "clock": set(), "toggles": 0.0})
    for name, (cell, *_rest, total) in power.items():
        if class_of(name) != "sequential":
            continue
        group = groups[register_group(name)]
        group["flops"] += 1
        group["power"] += total
        group["clock"].add(sinks.get(name))
        output = f"{name}.Q" if f"{name}.Q" in rates else f"{name}.Q_N"
        group["toggles"] += toggles(output)

    def group_row(name, group):
        return [name, group["flops"], clock_label(group["clock"]), mw(group["power"]),
                f"{group['power'] * 1e6 / group['flops']:.2f}", f"{group['toggles'] / group['flops'] / tones:.2f}"]

    header = ["Register", "Flops", "Clock", "mW", "uW per flop", "Toggles per flop per tone"]
    ranked = sorted(groups.items(), key=lambda item: -item[1]["power"])
    print(list_table(f"Register groups with the most power, {title}", header,
                     [group_row(name, group) for name, group in ranked[:15]]))
    idle = [(name, group) for name, group in ranked
            if group["clock"] == {False} and group["toggles"] / group["flops"] <= tones]
    print(list_table(f"Free-running register groups that change at most once a tone, {title}", header,
                     [group_row(name, group) for name, group in idle[:15]]))
    print(f"All {len(idle)} such groups: {sum(group['flops'] for _, group in idle)} flops, "
          f"{mw(sum(group['power'] for _, group in idle))} mW.")
    print()

    # Nets
    def net_rows(names):
        rows = []
        for name in names:
            nets = netlist.outputs(name, cells)
            fanout = sum(len(netlist.loads.get(net, [])) for net in nets)
            rows.append([", ".join(nets), name, power[name][0], units[name], fanout, mw(power[name][2])])
        return rows

    header = ["Net", "Driver", "Cell", "Unit", "Fanout", "mW"]
    driven = sorted((name for name in netlist.instances if power[name][2] > 0), key=lambda name: -power[name][2])
    print(list_table(f"Nets with the most switching power, {title}", header, net_rows(driven[:15])))
    data = [name for name in driven if name not in tree and name not in gates]
    print(list_table(f"Data nets with the most switching power, {title}", header, net_rows(data[:15])))

    # SRAM macros
    macros = sorted(name for name in netlist.instances if power[name][0].startswith(MACRO_PREFIX))
    if not macros:
        print(f"No SRAM macro in {title}.\n")
    rows = []
    for name in macros:
        cell, *_rest, total = power[name]
        wrapper = name.rsplit(".", 1)[0] + "." if "." in name else None
        members = [flop for flop in power if wrapper and flop.startswith(wrapper) and class_of(flop) == "sequential"]
        rows.append([name, cell, units[name], mw(total), f"{duty(name + '.A_MEN') * 100:.1f}", len(members),
                     mw(sum(power[flop][4] for flop in members)), clock_label({sinks.get(flop) for flop in members})])
    if rows:
        print(list_table(f"SRAM macros and their wrappers' flops, {title}",
                         ["Instance", "Cell", "Unit", "Macro mW", "Enabled, % of cycles", "Wrapper flops",
                          "Wrapper flops mW", "Wrapper clock"], rows))
    rows = []
    for name in macros:
        cell, connections = netlist.instances[name]
        row = [name]
        for pin in ("A_MEN", "A_WEN", "A_ADDR", "A_DIN", "A_BM"):
            width = len(connections.get(pin, []))
            if not width:
                raise Failure(f"{netlist_path}: {name} has no {pin}")
            bits = [pin] if width == 1 else [f"{pin}[{bit}]" for bit in range(width)]
            row.append(per_kilocycle(sum(toggles(f"{name}.{bit}") for bit in bits) / width))
        drivers = {netlist.drivers[net][0] for pin in ("A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN", "A_BM")
                   for net in connections.get(pin, []) if net and net in netlist.drivers}
        row.append(mw(sum(power[driver][2] for driver in drivers if driver in power)))
        rows.append(row)
    if rows:
        print(list_table(f"SRAM inputs in toggles per bit per 1000 cycles, {title}",
                         ["Instance", "A_MEN", "A_WEN", "A_ADDR", "A_DIN", "A_BM", "Input nets mW"], rows))
        print("Input nets mW is the switching power of the whole nets on the macro's functional inputs.")
        print()

    # Port buffers
    buffers = collections.defaultdict(lambda: {"cells": 0, "power": 0.0, "switching": 0.0, "units": collections.Counter(),
                                               "rate": 0.0, "loads": collections.Counter(), "distance": [], "ports": 0})
    for name in netlist.instances:
        kind = re.match(r"(input|output)\d+$", name)
        if not kind:
            continue
        ports = port_of_buffer(netlist, cells, name, kind.group(1) == "input")
        port = ports[0].split("[")[0] if ports else "(no port)"
        entry = buffers[(kind.group(1), port)]
        entry["cells"] += 1
        entry["power"] += power[name][4]
        entry["switching"] += power[name][2]
        entry["units"][units[name]] += 1
        if ports:
            entry["rate"] += toggles(ports[0])
            entry["ports"] += 1
        for net in netlist.outputs(name, cells):
            for load, _ in netlist.loads.get(net, []):
                if load == "port":
                    entry["loads"]["port"] += 1
                    continue
                load_cell = power[load][0]
                entry["loads"][register_group(load) if class_of(load) == "sequential" else load_cell] += 1
                if name in places and load in places:
                    entry["distance"].append(abs(places[name][0] - places[load][0]) + abs(places[name][1] - places[load][1]))

    def counted(counter):
        return ", ".join(f"{key} ({count})" for key, count in counter.most_common(2)) + (", ..." if len(counter) > 2 else "")

    rows = [[kind, port, entry["cells"], counted(entry["units"]), counted(entry["loads"]),
             f"{sum(entry['distance']) / len(entry['distance']):.0f}" if entry["distance"] else "\\-",
             per_kilocycle(entry["rate"] / entry["ports"]) if entry["ports"] else "\\-",
             mw(entry["switching"]), mw(entry["power"])]
            for (kind, port), entry in sorted(buffers.items(), key=lambda item: -item[1]["power"])]
    if rows:
        rows.append(["Total", "", sum(entry["cells"] for entry in buffers.values()), "", "", "", "",
                     mw(sum(entry["switching"] for entry in buffers.values())),
                     mw(sum(entry["power"] for entry in buffers.values()))])
        print(list_table(f"Port buffers by port, {title}",
                         ["Buffer", "Port", "Cells", "Unit", "Loads", "Distance to loads, um",
                          "Port toggles per bit per 1000 cycles", "Switching mW", "mW"], rows))
        print("Distance is the mean over the buffers' load pins, from cell origin to cell origin, in x plus y.")


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        sys.exit(f"FAIL {error}")
