#!/usr/bin/env python3
# ============================================================================
# breakdown.py -- power by unit, clock tree level and threshold
# ============================================================================

import argparse
import collections
import hashlib
import json
import pathlib
import re
import sys
import tomllib

from power_report import LIMITS, MACROS, TSV_HEADER, UNIT_ORDER, Unreadable, netlist_units, unit_of

WORKLOADS = {"full_load": "test=full_load", "simple_only": "test=simple_only", "idle": "test=idle"}
CLOCK_HEADER = ["instance", "cell", "clock", "level", "gates_above", "sinks", "role", "chain_end"]

# Clock tree levels from the root down, as clock_cells.tcl names them
LEVELS = {
    "root_buffer": "root buffer",
    "trunk": "trunk buffers",
    "delay_buffer": "delay buffers",
    "root_gate": "root and capture gates",
    "unit_gate": "unit clock gates",
    "macro_gate": "macro clock gates",
    "branch_buffer": "branch buffers",
    "leaf_buffer": "leaf buffers",
    "port_pad": "port register pads",
    "dummy_load": "dummy loads",
    "unloaded_buffer": "unloaded buffers",
}
FABRIC = "fab_clk tree"

# Hold repair (repair_timing -hold) names its buffers hold<N>
HOLD = re.compile(r"(^|/)hold\d+$")
FLAVOURS = ("L", "R", "SL")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
UNROUTED = "extraction found no routed net"


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_table(path, header):
    path = pathlib.Path(path)
    if not path.is_file():
        raise Unreadable(f"no {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != header:
        raise Unreadable(f"{path} has no header {' '.join(header)}")
    rows = [line.split("\t") for line in lines[1:]]
    if not rows or any(len(row) != len(header) for row in rows):
        raise Unreadable(f"{path} is empty or has a short line")
    return rows


# Instance power of one workload: sign-off's own table, or for an unrouted
# stage the estimate from sign-off's activity, as {name: (cell, parts)}
def read_run(folder, workload, database, stage):
    folder = pathlib.Path(folder)
    report = json.loads(read_text(folder / "report.json"))
    digest = hashlib.sha256(pathlib.Path(database).read_bytes()).hexdigest()
    if report.get("inputs", {}).get(database) != digest:
        raise Unreadable(f"{folder} was not measured on {database} as it stands")
    log = read_text(folder / "activity" / "run.log")
    command = read_text(folder / "activity" / "run.log.cmd").split()
    if "BENCH PASS" not in log.splitlines() or f"+{WORKLOADS[workload]}" not in command:
        raise Unreadable(f"{folder} has no passing run {WORKLOADS[workload]}")
    power = report.get("checks", {}).get("power", {})
    if power.get("status") == "pass":
        table, source = folder / "power" / "instances.tsv", "sign-off, extracted wires"
    elif any(UNROUTED in item.get("text", "") for item in power.get("items", [])) and stage:
        table, source = pathlib.Path(stage) / workload / "instances.tsv", "estimate, sign-off activity on estimated wires"
    else:
        raise Unreadable(f"the power check of {folder} reads {power.get('status', 'nothing')}")
    instances = {}
    for row in read_table(table, TSV_HEADER):
        instances[row[0].replace("\\", "")] = (row[1], [float(value) for value in row[2:6]])
    return instances, f"{table} ({source})"


def read_text(path):
    if not path.is_file():
        raise Unreadable(f"no {path}")
    return path.read_text()


# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

def group_of(name, cell, clock_cells, units):
    if name in clock_cells:
        clock, role = clock_cells[name]
        return FABRIC if clock == "fab_clk" else LEVELS[role]
    if HOLD.search(name):
        return "hold buffers"
    if cell in MACROS:
        return f"{MACROS[cell]} (Liberty)"
    unit = unit_of(name, cell, units)
    return "rest" if unit == "top-level cells" else unit


def order(groups):
    fixed = [unit for unit in UNIT_ORDER if unit in groups] + ["hold buffers", "rest"]
    fixed += list(LEVELS.values()) + [FABRIC] + [f"{name} (Liberty)" for name in MACROS.values()]
    return [group for group in fixed if group in groups] + sorted(set(groups) - set(fixed))


def milliwatts(values):
    return "".join(f"{1e3 * value:11.3f}" for value in values)


def main():
    parser = argparse.ArgumentParser(description="Power of one layout by unit, clock tree level and threshold")
    parser.add_argument("runs", nargs=3, help="sign-off power runs of full_load, simple_only and idle")
    parser.add_argument("--layout", required=True, help="layout stage, as -D layout= of the runs")
    parser.add_argument("--clock-cells", required=True, help="table of clock_cells.tcl")
    parser.add_argument("--stage", help="estimates of stage_power.tcl, one folder per workload")
    parser.add_argument("--netlist", default="build/synth/polecat_ms.v", help="synthesized netlist, for the units")
    args = parser.parse_args()
    database = f"build/pnr/{args.layout}.odb"

    try:
        units = netlist_units(args.netlist)
        clock_rows = read_table(args.clock_cells, CLOCK_HEADER)
        clock_cells = {row[0]: (row[2], row[6]) for row in clock_rows}
        always_on = {row[0] for row in clock_rows if row[4] == "0"}
        if unknown := {role for _, role in clock_cells.values()} - LEVELS.keys():
            raise Unreadable(f"{args.clock_cells} has unknown roles {sorted(unknown)}")
        runs = {}
        for workload, folder in zip(WORKLOADS, args.runs):
            runs[workload] = read_run(folder, workload, database, args.stage)
            if missing := clock_cells.keys() - runs[workload][0].keys():
                raise Unreadable(f"{len(missing)} clock cells are not in the {workload} power table, first {min(missing)}")
    except (Unreadable, OSError, ValueError) as error:
        print(f"FAIL  {error}")
        sys.exit(1)

    adders = tomllib.loads(pathlib.Path(LIMITS).read_text())["power"]["macro_mw"]
    print(f"Written by tests/power/breakdown.py (make power-breakdown POWER_LAYOUT={args.layout})\n")
    print(f"Power of {database} at TT, in mW")
    for workload, (_, source) in runs.items():
        print(f"  {workload:<12} {source}")

    # Units and clock tree of each workload
    groups = {}
    cells = collections.defaultdict(collections.Counter)
    for name, (cell, _) in runs["full_load"][0].items():
        group = group_of(name, cell, clock_cells, units)
        groups[name] = group
        cells[group][cell] += 1
    tree = set(LEVELS.values()) | {FABRIC}
    header = f"{'':<26}{'cells':>7}{'internal':>11}{'switching':>11}{'leakage':>11}{'total':>11}"
    totals = {}
    for workload, (instances, _) in runs.items():
        power = collections.defaultdict(lambda: [0.0] * 4)
        for name, (cell, parts) in instances.items():
            group = groups.get(name) or group_of(name, cell, clock_cells, units)
            power[group] = [sum(pair) for pair in zip(power[group], parts)]
        totals[workload] = power
        for title, wanted in (("Cells and macros by unit", lambda group: group not in tree), ("Clock tree by level", tree.__contains__)):
            print(f"\n{title}, {workload}\n\n{header}")
            shown = [group for group in order(power) if wanted(group)]
            for group in shown:
                print(f"{group:<26}{sum(cells[group].values()):7d}{milliwatts(power[group])}")
            subtotal = [sum(power[group][part] for group in shown) for part in range(4)]
            print(f"{'sum':<26}{sum(sum(cells[group].values()) for group in shown):7d}{milliwatts(subtotal)}")
            if title.startswith("Clock"):
                on = [sum(instances[name][1][part] for name in always_on) for part in range(4)]
                print(f"{'  of which ungated':<26}{len(always_on):7d}{milliwatts(on)}")
        macros = sum(adders.get(cell, 0.0) * count for group in cells for cell, count in cells[group].items()) / 1e3
        everything = sum(values[3] for values in power.values())
        print(f"\nTotal {1e3 * everything:.3f} mW, cells {1e3 * sum(values[3] for group, values in power.items() if '(Liberty)' not in group):.3f} mW, "
              f"with the sign-off's macro adder {1e3 * (everything + macros):.3f} mW")

    # Workloads side by side
    print(f"\nTotal power by group and workload\n\n{'':<26}" + "".join(f"{workload:>13}" for workload in runs))
    for group in order(totals["full_load"]):
        print(f"{group:<26}" + "".join(f"{1e3 * totals[workload][group][3]:13.3f}" for workload in runs))
    for label, wanted in (("cells", lambda group: "(Liberty)" not in group), ("clock tree", tree.__contains__), ("total", bool)):
        print(f"{label:<26}" + "".join(f"{1e3 * sum(values[3] for group, values in totals[workload].items() if wanted(group)):13.3f}"
                                       for workload in runs))

    # Delay buffers by what lies below them
    chains = collections.defaultdict(list)
    for row in clock_rows:
        if row[6] == "delay_buffer":
            chains[(row[7], row[4] == "0")].append(row[0])
    print(f"\nDelay buffers by the first other clock cells below them\n\n{'':<60}{'cells':>7}{'ungated':>9}"
          + "".join(f"{workload:>13}" for workload in runs))
    for (end, ungated), names in sorted(chains.items(), key=lambda item: -len(item[1])):
        print(f"{end[:58]:<60}{len(names):7d}{'yes' if ungated else 'no':>9}"
              + "".join(f"{1e3 * sum(runs[workload][0][name][1][3] for name in names):13.3f}" for workload in runs))

    print("\nCell types of the clock tree\n")
    for group in order(cells):
        if group in tree:
            print(f"{group:<26}" + ", ".join(f"{count} {cell.replace('_ASAP7_75t', '')}" for cell, count in cells[group].most_common()))
    print(f"{'hold buffers':<26}" + ", ".join(f"{count} {cell.replace('_ASAP7_75t', '')}" for cell, count in cells["hold buffers"].most_common()))

    # Threshold flavours, leakage at full load
    print(f"\nThreshold flavours by group, leakage in full load\n\n{'':<26}{'cells':>7}"
          + "".join(f"{'% ' + flavour:>7}" for flavour in FLAVOURS) + f"{'leakage':>11}" + "".join(f"{'% ' + flavour:>7}" for flavour in FLAVOURS))
    instances = runs["full_load"][0]
    flavour_rows = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0]))
    for name, (cell, parts) in instances.items():
        if match := FLAVOUR.search(cell):
            for group in (groups[name], "all cells") + (("clock tree",) if groups[name] in tree else ()):
                flavour_rows[group][match[1]][0] += 1
                flavour_rows[group][match[1]][1] += parts[2]
    for group in order(set(flavour_rows) - {"clock tree", "all cells"}) + ["clock tree", "all cells"]:
        row = flavour_rows[group]
        count, leakage = sum(row[f][0] for f in FLAVOURS), sum(row[f][1] for f in FLAVOURS)
        print(f"{group:<26}{count:7d}" + "".join(f"{100 * row[f][0] / count:7.1f}" for f in FLAVOURS)
              + f"{1e3 * leakage:11.4f}" + "".join(f"{100 * row[f][1] / leakage if leakage else 0:7.1f}" for f in FLAVOURS))


if __name__ == "__main__":
    main()
