#!/usr/bin/env python3
"""SRAM clock-pin power from the workload's real reads and writes, beside the power check's figure"""

import argparse
import re
import sys
from pathlib import Path

PORTS = {"": "A_CLK", "BIST_": "A_BIST_CLK"}


def fail(message):
    sys.exit(f"macro power: FAIL: {message}")


# Clock-pin energy of each enable state, in pJ per rising edge
def clock_energies(liberty, pin):
    text = Path(liberty).read_text()
    start = text.find(f"pin({pin})")
    if start < 0:
        fail(f"{liberty} has no pin {pin}")
    end = text.find("pin(", start + 5)
    body = text[start:end if end > 0 else len(text)]
    energies = {}
    for when, rise in re.findall(r'when\s*:\s*"([^"]+)"\s*;\s*rise_power\("scalar"\)\s*\{\s*values\s*\(([-0-9.eE]+)\)', body):
        state = tuple(not term.strip().startswith("!") for term in when.split("&"))
        if len(state) != 3:
            fail(f"{pin}: unexpected condition {when}")
        energies[state] = float(rise)
    if len(energies) != 8:
        fail(f"{liberty} {pin}: {len(energies)} of 8 enable states found")
    return energies


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("foreach "):
            break
        match = pattern.match(line)
        if not match:
            fail(f"{path}:{number}: unparsed line")
        activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    else:
        fail(f"{path}: the activity table has no end")
    return activity


def level_power(level, cells):
    activity = read_activity(level / "activity" / "activity.tcl")
    rows = [line.split("\t") for line in (level / "power" / "instances.tsv").read_text().splitlines()[1:]]
    if any(len(row) != 6 for row in rows):
        fail(f"{level}: instances.tsv has a line without six fields")
    if "clk" not in activity:
        fail(f"{level}: no activity on clk")
    edges = activity["clk"][0] / 2.0
    level_checked = sum(float(row[5]) for row in rows) * 1e3

    macros = [row for row in rows if row[1] in cells]
    if not macros:
        fail(f"{level}: no SRAM instance in instances.tsv")
    print(f"{level.name}")
    print(f"  {'instance':32s} {'reads':>7s} {'writes':>7s} {'idle':>7s} {'checked':>8s} {'counted':>8s}  mW")
    checked_total = 0.0
    counted_total = 0.0
    for instance, cell, *power in macros:
        checked = float(power[3]) * 1e3
        counted = checked
        shares = []
        for port, energies in cells[cell].items():
            duty = {}
            for enable in ("MEN", "WEN", "REN"):
                key = f"{instance}.A_{port}{enable}"
                if key not in activity:
                    fail(f"no activity on {key}")
                duty[enable] = activity[key][1]

            # As the power check weighs the states, each enable on its own
            independent = 0.0
            for state, energy in energies.items():
                probability = 1.0
                for enable, high in zip(("MEN", "WEN", "REN"), state):
                    probability *= duty[enable] if high else 1.0 - duty[enable]
                independent += probability * energy

            # As the macro is used: a write has MEN and WEN high, a read MEN high and WEN low with
            # REN high, and the rest of REN and WEN falls in idle cycles.
            # The activity gives each duty to six significant digits, so the three duties
            # here can disagree by up to 1.5e-6 from rounding alone. One read cycle of the
            # workload is a duty of about 4e-4.
            writes = min(duty["WEN"], duty["MEN"])
            reads = duty["MEN"] - writes
            if duty["REN"] < reads - 1e-5:
                fail(f"{instance} {port or 'functional '}port: REN is high less often than its reads")
            idle_read_enable = duty["REN"] - reads
            idle_write_enable = duty["WEN"] - writes
            used = (writes * energies[(True, True, False)] + reads * energies[(True, False, True)]
                    + idle_read_enable * energies[(False, False, True)]
                    + idle_write_enable * energies[(False, True, False)])
            counted += (used - independent) * edges * 1e-9
            shares.append((reads, writes, 1.0 - duty["MEN"]))
        reads = sum(share[0] for share in shares)
        writes = sum(share[1] for share in shares)
        idle = min(share[2] for share in shares)
        print(f"  {instance:32s} {reads:7.4f} {writes:7.4f} {idle:7.4f} {checked:8.3f} {counted:8.3f}")
        checked_total += checked
        counted_total += counted
    level_counted = level_checked + counted_total - checked_total
    print(f"  {'SRAMs':32s} {'':7s} {'':7s} {'':7s} {checked_total:8.3f} {counted_total:8.3f}")
    print(f"  {'level, own cells':32s} {'':7s} {'':7s} {'':7s} {level_checked:8.3f} {level_counted:8.3f}")
    return level_checked, level_counted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-dir", required=True, help="sign-off output folder of the top")
    parser.add_argument("--partition-dir", required=True, help="sign-off output folder of the partition")
    parser.add_argument("--partitions", type=int, required=True, help="placements of the partition in the top")
    parser.add_argument("--goal-mw", type=float, required=True, help="the whole design's power goal")
    parser.add_argument("--liberty", required=True, action="append", help="typical Liberty of an SRAM, once per macro")
    args = parser.parse_args()

    cells = {}
    for liberty in args.liberty:
        name = re.search(r"(RM_IHPSG13_\w+?)_typ", Path(liberty).name)
        if not name:
            fail(f"{liberty} is not a typical SRAM view")
        cells[name.group(1)] = {port: clock_energies(liberty, pin) for port, pin in PORTS.items()}

    top_checked, top_counted = level_power(Path(args.top_dir), cells)
    part_checked, part_counted = level_power(Path(args.partition_dir), cells)
    whole_checked = top_checked + args.partitions * part_checked
    whole_counted = top_counted + args.partitions * part_counted
    print(f"whole design: power check {whole_checked:.2f} mW, with the SRAMs counted {whole_counted:.2f} mW, goal {args.goal_mw:.1f} mW")
    if whole_counted > args.goal_mw:
        fail(f"{whole_counted:.2f} mW with the SRAMs counted is over the goal")
    print("macro power: PASS")


if __name__ == "__main__":
    main()
