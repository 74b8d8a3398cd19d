#!/usr/bin/env python3
# ============================================================================
# power_report.py -- power, store enable and IR drop targets
# ============================================================================

import argparse
import json
import pathlib
import re
import sys
import tomllib

MACROS = {"fakeram_256x64": "store macros", "fakeregfile_64x64": "queue macros"}
STORE_MACRO = "fakeram_256x64"
STORE_MACROS = 8
CORE_PERIOD_NS = 1.176

IDLE_LIMIT = 0.15
SEQUENCER_LIMIT = 0.10

# Release 1.1 targets: full-load cell power 10% under release 1.0's
# 11.076 mW, and the sequencer's share under its limit
FULL_CELL_TARGET_MW = 9.97

# Largest negative power of one cell that is read as zero, in W
ROUNDING_W = 1e-18
SEQUENCER_TARGET = 0.09
STORE_ENABLE_LIMIT = 4

# Drop at 1.25 times full load, against the specification's 3%
IR_SCALE = 1.25
IR_SCALED_LIMIT = 3.0

LIMITS = "signoff/polecat_ms.limits.toml"
BUMPS = "signoff/polecat_ms_bumps.toml"
ESTIMATE = "*"

# Units in the order of the data flow, then the rest
UNIT_ORDER = ["u_input", "u_steer", "g_simple[*]", "u_complex", "u_sequencer", "u_store", "u_merge", "u_queue",
              "u_control", "u_bist", "root clock gates", "top-level clock buffers", "top-level cells"]

# The expanders and the patch table are instances inside the sequencer
SEQUENCER = "u_sequencer/"

# Window of each workload, as the bench's FIGURE names
WINDOWS = {
    "full_load": ("test=full_load", "workload_from_ns", "workload_to_ns"),
    "simple_only": ("test=simple_only", "simple_from_ns", "simple_to_ns"),
    "idle": ("test=idle", "idle_from_ns", "idle_to_ns"),
}

CLOCK_TREE = re.compile(r"(clkbuf_|delaybuf_|clkload\d)")
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
STORE_ENABLE = re.compile(r"\.ce_in$")
ROOT_GATE = re.compile(r"^(u_gate_\w+|u_input\.g_entry\[\d\]\.u_gate_capture)\.gate\.GCLK$")
TSV_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# One sign-off power run
# ----------------------------------------------------------------------------

class Run:
    def __init__(self, workload, folder, layout):
        self.workload = workload
        self.folder = pathlib.Path(folder)
        self.layout = layout
        self.problems = {"activity": [], "power": []}
        self.instances = {}
        self.power = {}
        self.report = {}
        self.figures = {}
        self.window_ns = None
        self.enables = {}
        self.clocks = {}
        for part, step in (("activity", self.read_report), ("activity", self.read_activity_run),
                           ("power", self.read_instances), ("activity", self.read_activity)):
            try:
                step()
            except Unreadable as error:
                self.problems[part].append(str(error))

    def file(self, *parts):
        path = self.folder.joinpath(*parts)
        if not path.is_file():
            raise Unreadable(f"no {path}")
        return path

    # Problems of the activity, or of either part
    def failed(self, power=True):
        return self.problems["activity"] + (self.problems["power"] if power else [])

    # The full-load run also holds the IR check, whose result is judged on
    # its own, so only another failure makes a bad exit a power problem.
    def read_report(self):
        status = self.file("exit_status").read_text().strip()
        try:
            report = json.loads(self.file("report.json").read_text())
        except ValueError as error:
            raise Unreadable(f"{self.folder}/report.json unparsed: {error}")
        failing = {name for name, check in report.get("checks", {}).items() if check.get("status") != "pass"}
        if status != "0" and (failing - {"ir"} or not failing):
            self.problems["power"].append(f"signoff exited with {status or 'nothing'}")
        if self.layout not in report.get("inputs", {}):
            raise Unreadable(f"not measured on {self.layout}")
        self.report = report
        self.figures = report.get("figures", {})
        self.power = report.get("checks", {}).get("power") or {}
        if self.power.get("status") != "pass":
            texts = [item.get("text", "") for item in self.power.get("items", []) if item.get("status") != "pass"]
            self.problems["power"].append("power check " + self.power.get("status", "missing") + (": " + texts[0] if texts else ""))
            return
        texts = [item.get("text", "") for item in self.power.get("items", [])]
        if not any(f"on the run {WINDOWS[self.workload][0]}," in text for text in texts):
            self.problems["power"].append(f"power was not measured on the run {WINDOWS[self.workload][0]}")

    # Activity must come from this workload's run over its own FIGURE window.
    # The simulator's command line gives the run and the window as used, and
    # the power check's note repeats the window with six significant digits.
    def read_activity_run(self):
        run, start_name, end_name = WINDOWS[self.workload]
        log = self.file("activity", "run.log").read_text()
        if not re.search(r"^BENCH PASS$", log, re.MULTILINE):
            raise Unreadable(f"the run {run} did not pass on the netlist")
        figures = dict(re.findall(r"^FIGURE (\w+) (\S+)$", log, re.MULTILINE))
        if start_name not in figures or end_name not in figures:
            raise Unreadable(f"the run prints no {start_name} and {end_name}")
        start, end = float(figures[start_name]), float(figures[end_name])

        def differs(given, wanted):
            return abs(float(given) - wanted) > max(0.5, 1e-5 * wanted)

        words = self.file("activity", "run.log.cmd").read_text().split()
        given = dict(re.findall(r"^\+so_(from|to)_ns=(\S+)$", "\n".join(words), re.MULTILINE))
        if f"+{run}" not in words:
            raise Unreadable(f"the activity does not come from the run {run}")
        if given.keys() != {"from", "to"} or differs(given["from"], start) or differs(given["to"], end):
            raise Unreadable(f"activity counted from {given.get('from')} to {given.get('to')} ns, not {start} to {end}")
        counted = [match for note in self.power.get("notes", [])
                   if (match := re.search(r"activity is counted from (\S+) to (\S+) ns", note))]
        if counted and (differs(counted[0][1], start) or differs(counted[0][2], end)):
            raise Unreadable(f"power counted from {counted[0][1]} to {counted[0][2]} ns, not {start} to {end}")
        if not counted and self.power.get("status") == "pass":
            self.problems["power"].append(f"the power check states no window from {start_name} to {end_name}")
        self.window_ns = end - start

    def read_instances(self):
        table = self.file("power", "instances.tsv").read_text().splitlines()
        if not table or table[0].split("\t") != TSV_HEADER:
            raise Unreadable(f"{self.folder}/power/instances.tsv has no header")
        for number, line in enumerate(table[1:], 2):
            fields = line.split("\t")
            try:
                name, cell = fields[0], fields[1]
                internal, switching, leakage, total = (float(value) for value in fields[2:6])
            except (ValueError, IndexError):
                raise Unreadable(f"instances.tsv line {number} unparsed: {line[:80]!r}")
            # The timer's sums can leave a cell's internal power a rounding
            # step under zero (-1.9e-28 W); anything larger is an error.
            if len(fields) != 6 or min(internal, switching, leakage, total) < -ROUNDING_W:
                raise Unreadable(f"instances.tsv line {number} unparsed: {line[:80]!r}")
            internal, total = max(internal, 0.0), max(total, 0.0)
            self.instances[name.replace("\\", "")] = (cell, internal, total)
        if not self.instances:
            raise Unreadable(f"{self.folder}/power/instances.tsv lists no instance")

    # Store macro enables and root gate clocks from the activity file, each
    # {pin: (high fraction, toggles per second)}. Only the store macros have
    # a ce_in pin.
    def read_activity(self):
        for number, line in enumerate(self.file("activity", "activity.tcl").read_text().splitlines(), 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY_LINE.match(line)
            if not match:
                raise Unreadable(f"activity.tcl line {number} unparsed: {line[:80]!r}")
            pin, rate = match[1].replace("\\", ""), (float(match[3]), float(match[2]))
            if STORE_ENABLE.search(pin):
                self.enables[pin] = rate
            elif ROOT_GATE.match(pin) or pin == "core_clk":
                self.clocks[pin] = rate
        if len(self.enables) != STORE_MACROS:
            raise Unreadable(f"activity.tcl gives {len(self.enables)} of {STORE_MACROS} store macro enables")
        if self.instances:
            stores = {name.replace("/", ".") + ".ce_in" for name, (cell, _, _) in self.instances.items() if cell == STORE_MACRO}
            if stores != self.enables.keys():
                raise Unreadable("the store enables of activity.tcl are not the store macros of instances.tsv")
        if "core_clk" not in self.clocks or self.clocks["core_clk"][1] <= 0:
            raise Unreadable("activity.tcl gives no toggles on core_clk")

    # Share of core_clk edges that pass a root or capture gate
    def gate_share(self, pin):
        return self.clocks[pin][1] / self.clocks["core_clk"][1] if pin in self.clocks else None

    # Macro power with the sign-off's adder, as its total counts it
    def macro_power(self, adders, prefix=""):
        return sum(total + adders[cell] for name, (cell, _, total) in self.instances.items()
                   if cell in MACROS and name.startswith(prefix))

    def cell_power(self, prefix=""):
        return sum(total for name, (cell, _, total) in self.instances.items()
                   if cell not in MACROS and name.startswith(prefix))

    def sequencer_with_tree(self):
        return self.cell_power(SEQUENCER) + sum(
            total for name, (_, _, total) in self.instances.items()
            if name.startswith("u_gate_sequencer/")
            or (CLOCK_TREE.match(name) and ("sequencer_gclk" in name or "_u_sequencer/" in name)))

    def count(self, prefix):
        return sum(1 for name, (cell, _, _) in self.instances.items() if cell not in MACROS and name.startswith(prefix))

    # Macros enabled per cycle, averaged over the window
    def mean_enabled(self):
        return sum(high for high, _ in self.enables.values())



# ----------------------------------------------------------------------------
# IR drop of one sign-off run
# ----------------------------------------------------------------------------

DROP_ITEM = re.compile(r"^(\S+) % \(at most (\S+)\), (\S+) mV at (\S+) \((\S+), (\S+)\)$")
FEED_NOTE = re.compile(r"(VDD|VSS) at the (\d+) points of power\.sources")


class Drop:
    def __init__(self, folder, layout):
        self.folder = pathlib.Path(folder)
        self.problems = []
        self.nets = {}
        self.points = {}
        self.supply_v = None
        self.database = None
        try:
            self.read(layout)
        except (Unreadable, OSError) as error:
            self.problems.append(str(error))

    # Each rail's drop as a share of the VDD supply that the solver used,
    # which the check also takes for the ground rail
    def read(self, layout):
        path = self.folder / "report.json"
        try:
            report = json.loads(path.read_text())
        except ValueError as error:
            raise Unreadable(f"{path} unparsed: {error}")
        self.database = report.get("inputs", {}).get(layout)
        if not self.database:
            raise Unreadable(f"{self.folder} was not measured on {layout}")
        check = report.get("checks", {}).get("ir")
        if not check:
            raise Unreadable(f"{self.folder} holds no ir check")
        for item in check.get("items", []):
            match = DROP_ITEM.match(item.get("text", ""))
            if not item.get("name", "").startswith("drop/") or not match:
                raise Unreadable(f"ir item {item.get('name')} unparsed: {item.get('text', '')[:80]!r}")
            self.nets[item["name"].removeprefix("drop/")] = {
                "share": float(match[1]), "limit": float(match[2]), "status": item.get("status"),
                "place": f"{match[4]} ({match[5]}, {match[6]})"}
        if set(self.nets) != {"VDD", "VSS"}:
            raise Unreadable(f"ir check of {self.folder} gives {sorted(self.nets)}, not VDD and VSS")
        self.points = {net: int(count) for note in check.get("notes", []) for net, count in FEED_NOTE.findall(note)}
        log = (self.folder / "ir" / "VDD.log").read_text()
        supply = re.search(r"^Supply voltage\s*:\s*(\S+) V$", log, re.MULTILINE)
        if not supply or float(supply[1]) <= 0:
            raise Unreadable(f"{self.folder}/ir/VDD.log states no supply voltage")
        self.supply_v = float(supply[1])

    def millivolts(self, net):
        return self.nets[net]["share"] / 100 * self.supply_v * 1e3


# Bumps and their feed points, {net: [(centre, [point, ...]), ...]}, from
# the comments and entries that flow/bumps.tcl writes
def bump_feeds(path):
    feeds, net = {}, None
    for line in pathlib.Path(path).read_text().splitlines():
        if match := re.match(r"^(VDD|VSS) = \[", line):
            net = match[1]
            feeds.setdefault(net, [])
        elif net and (match := re.match(r"^\s*# bump at \((\S+), (\S+)\)$", line)):
            feeds[net].append(((float(match[1]), float(match[2])), []))
        elif net and feeds[net] and (match := re.match(r'^\s*\["M9",\s*(\S+),\s*(\S+)\],$', line)):
            feeds[net][-1][1].append((float(match[1]), float(match[2])))
    return feeds


# ----------------------------------------------------------------------------
# Store enables of the gate-level bench runs
# ----------------------------------------------------------------------------

ENABLE_LINE = re.compile(r"^STORE_ENABLES macros (\d+) most (\d+) active (\d+) enables (\d+) unknown (\d+)$", re.MULTILINE)


# {run name: (counts or None, problems)}, the name being the test plusarg
def read_enables(folder):
    folder = pathlib.Path(folder)
    if (folder / "failed").is_file():
        raise Unreadable((folder / "failed").read_text().strip())
    logs = sorted(folder.glob("run_*.log"), key=lambda path: int(re.sub(r"\D", "", path.name)))
    if not logs:
        raise Unreadable(f"no bench run in {folder}")
    runs = {}
    for log in logs:
        text = log.read_text()
        plusargs = text.splitlines()[0] if text else ""
        name = re.sub(r"^\+test=(\w+).*$", r"\1", plusargs)
        problems = []
        if not re.search(r"^BENCH PASS$", text, re.MULTILINE):
            problems.append("the bench did not pass")
        if not re.search(r"^exit 0$", text, re.MULTILINE):
            problems.append("the simulation did not end well")
        match = ENABLE_LINE.search(text)
        counts = dict(zip(("macros", "most", "active", "enables", "unknown"), map(int, match.groups()))) if match else None
        if not counts:
            problems.append(f"{log.name} gives no STORE_ENABLES line")
        elif counts["macros"] != STORE_MACROS:
            problems.append(f"{counts['macros']} of {STORE_MACROS} store macros probed")
        runs[name] = (counts, problems)
    return runs


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# Top-level instances of the synthesized netlist, whose unit hierarchy the
# final netlist keeps in its names, as {instance: row}
def netlist_units(path):
    text = pathlib.Path(path).read_text()
    top = re.search(r"^module polecat_ms\s*\(.*?^endmodule", text, re.MULTILINE | re.DOTALL)
    if not top:
        raise Unreadable(f"no module polecat_ms in {path}")
    names = re.findall(r"^\s*\\\S+\$polecat_ms\.\S+\s+\\?(\S+)\s*\(", top[0], re.MULTILINE)
    if not names:
        raise Unreadable(f"no unit instances in the polecat_ms module of {path}")
    return {name: "root clock gates" if name.startswith("u_gate_") else re.sub(r"^(g_\w+)\[\d+\]\..*$", r"\1[*]", name)
            for name in names}


# Clock tree buffers sit at the top, named after the net that they drive
# (clkbuf_0_u_sequencer/_1664_), so a slash doesn't place them in a unit.
def unit_of(name, cell, units):
    if CLOCK_TREE.match(name):
        return "top-level clock buffers"
    unit = units.get(name.split("/")[0], "top-level cells")
    return f"{unit} macros {ESTIMATE}" if cell in MACROS else unit


def power_table(title, rows, runs):
    lines = ["", title, ""]
    lines.append(f"{'':<30}" + "".join(f"{run.workload:>13}" for run in runs))
    for label, values in rows:
        lines.append(f"{label:<30}" + "".join(f"{1e3 * value:13.3f}" for value in values))
    return lines


def unit_table(runs, units, adders):
    power = {}
    for run in runs:
        for name, (cell, _, total) in run.instances.items():
            row = power.setdefault(unit_of(name, cell, units), {})
            row[run.workload] = row.get(run.workload, 0.0) + total + adders.get(cell, 0.0)
    order = sorted(power, key=lambda unit: (unit.endswith(f" {ESTIMATE}"), UNIT_ORDER.index(unit) if unit in UNIT_ORDER else len(UNIT_ORDER), unit))
    rows = [(unit, [power[unit].get(run.workload, 0.0) for run in runs]) for unit in order]
    rows.append((f"total {ESTIMATE}", [sum(row[run.workload] for row in power.values()) for run in runs]))
    return power_table("Power by unit in mW (cells, and macros with the sign-off adder)", rows, runs)


def workload_table(runs, adders):
    def figure(run, name):
        return run.figures.get(name, float("nan")) / 1e3

    rows = [
        (f"total {ESTIMATE}", [figure(run, "power_mw") for run in runs]),
        ("standard cells", [run.cell_power() for run in runs]),
        ("  of which clock tree", [figure(run, "clock_power_mw") for run in runs]),
        (f"macros {ESTIMATE}", [run.macro_power(adders) for run in runs]),
        (f"  u_store, 8 {ESTIMATE}", [run.macro_power(adders, "u_store/") for run in runs]),
        (f"  u_queue, 6 {ESTIMATE}", [run.macro_power(adders, "u_queue/") for run in runs]),
    ]
    return power_table("Power by workload in mW (sign-off power check, TT)", rows, runs)


# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Power, store enable and IR drop targets from the sign-off runs")
    parser.add_argument("full_load", help="sign-off run of power and ir on the full-load workload")
    parser.add_argument("simple_only")
    parser.add_argument("idle")
    parser.add_argument("--ir-125", required=True, help="sign-off ir run at 1.25 times the full-load current")
    parser.add_argument("--enables", required=True, help="folder of the gate-level store enable runs")
    parser.add_argument("--netlist", default="build/synth/polecat_ms.v", help="synthesized netlist, for the units")
    parser.add_argument("--layout", default="final", help="layout stage that was measured (default final)")
    args = parser.parse_args()
    layout = f"build/pnr/{args.layout}.odb"
    full, simple, idle = (Run(workload, folder, layout) for workload, folder in
                          zip(WINDOWS, (args.full_load, args.simple_only, args.idle)))
    runs = (full, simple, idle)
    limits = tomllib.loads(pathlib.Path(LIMITS).read_text())
    adders = {cell: limits["power"]["macro_mw"][cell] / 1e3 for cell in MACROS}
    drop_limit = limits["limits"]["ir_drop_pct"]
    results = []
    tables = []

    def judge(name, ok, text, runs=(), power=True):
        failed_runs = [run.workload for run in runs if run.failed(power)]
        ok = ok and not failed_runs
        if failed_runs:
            text += f"; from the failed run {' and '.join(failed_runs)}"
        results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'}  {name:<26} {text}")

    if args.layout != "final":
        print(f"NOTE  measured on {layout}, not on the routed database that the targets name\n")

    for run in runs:
        judge(f"activity_{run.workload}", not run.failed(False),
              "; ".join(run.failed(False)) or f"{run.folder}, window {run.window_ns:.1f} ns")
        judge(f"power_{run.workload}", not run.problems["power"],
              "; ".join(run.problems["power"]) or f"{len(run.instances)} instances, cells {1e3 * run.cell_power():.3f} mW")

    # The adders are read from the limits, so the sum must give the
    # sign-off's own total.
    for run in runs:
        if run.instances and run.figures.get("power_mw"):
            total = 1e3 * (run.cell_power() + run.macro_power(adders))
            judge(f"power_sum_{run.workload}", abs(total - run.figures["power_mw"]) <= 1e-3 * run.figures["power_mw"],
                  f"cells and macros with the adder {total:.3f} mW, sign-off total {run.figures['power_mw']:.3f} mW", (run,))
        else:
            judge(f"power_sum_{run.workload}", False, "no instance power or no sign-off total", (run,))

    # Cells only: the specification counts cell power with the clock tree,
    # so the macros' own power, clock pins included, is left out.
    if full.instances and idle.instances and full.cell_power() > 0:
        ratio = idle.cell_power() / full.cell_power()
        judge("idle_cell_power", ratio <= IDLE_LIMIT,
              f"{1e3 * idle.cell_power():.3f} mW idle against {1e3 * full.cell_power():.3f} mW full load, "
              f"{100 * ratio:.1f}% (at most {100 * IDLE_LIMIT:.0f}%)", (full, idle))
    else:
        judge("idle_cell_power", False, "no cell power for full load or idle")

    if full.instances and full.cell_power() > 0:
        judge("target_full_cell_power", 1e3 * full.cell_power() <= FULL_CELL_TARGET_MW,
              f"{1e3 * full.cell_power():.3f} mW of cells and clock tree at full load "
              f"(release 1.1 target at most {FULL_CELL_TARGET_MW:.2f} mW)", (full,))
    else:
        judge("target_full_cell_power", False, "no cell power for full load")

    # Judged on the cells under u_sequencer, expanders included. The figure
    # with the root gate and the tree buffers of its gated clocks is shown
    # beside it.
    if full.count(SEQUENCER) and simple.count(SEQUENCER) and full.cell_power(SEQUENCER) > 0:
        ratio = simple.cell_power(SEQUENCER) / full.cell_power(SEQUENCER)
        with_tree = simple.sequencer_with_tree() / full.sequencer_with_tree()
        judge("sequencer_simple_only", ratio <= SEQUENCER_LIMIT,
              f"{1e3 * simple.cell_power(SEQUENCER):.3f} mW simple-only against "
              f"{1e3 * full.cell_power(SEQUENCER):.3f} mW full load over {full.count(SEQUENCER)} cells, "
              f"{100 * ratio:.1f}% (at most {100 * SEQUENCER_LIMIT:.0f}%); {100 * with_tree:.1f}% with its clock tree", (full, simple))
    else:
        judge("sequencer_simple_only", False, f"no cells under {SEQUENCER} in both runs")

    if full.count(SEQUENCER) and simple.count(SEQUENCER) and full.cell_power(SEQUENCER) > 0:
        ratio = simple.cell_power(SEQUENCER) / full.cell_power(SEQUENCER)
        judge("target_sequencer", ratio <= SEQUENCER_TARGET,
              f"{100 * ratio:.1f}% (release 1.1 target at most {100 * SEQUENCER_TARGET:.0f}%)", (full, simple))
    else:
        judge("target_sequencer", False, f"no cells under {SEQUENCER} in both runs")

    # No store macro may be enabled in the simple-only stream
    if simple.enables:
        toggling = sorted(pin for pin, (high, toggles) in simple.enables.items() if high > 0 or toggles > 0)
        cycles = simple.mean_enabled() * (simple.window_ns or 0.0) / CORE_PERIOD_NS
        internal = sum(internal for cell, internal, _ in simple.instances.values() if cell == STORE_MACRO)
        judge("store_enables_simple", not toggling,
              f"{len(toggling)} of {len(simple.enables)} store macros enabled, {cycles:.1f} macro-cycles in the window"
              + (f", store internal power {1e6 * internal:.2f} uW" if simple.instances else "")
              + (f"; first {toggling[0]}" if toggling else ""), (simple,), power=False)
    else:
        judge("store_enables_simple", False, "no store macro enables in the simple-only activity")

    # Mean over the power window, from the sign-off's activity
    for run in runs:
        if run.enables:
            busiest = max(high for high, _ in run.enables.values())
            judge(f"store_mean_{run.workload}", run.mean_enabled() <= STORE_ENABLE_LIMIT,
                  f"{run.mean_enabled():.3f} store macros enabled per cycle on average "
                  f"(at most {STORE_ENABLE_LIMIT}), busiest macro {100 * busiest:.1f}% of cycles", (run,), power=False)
        else:
            judge(f"store_mean_{run.workload}", False, "no store macro enables in the activity")

    # Largest count at one clock edge, from the bench's own runs on the
    # final netlist with a probe on each store macro
    try:
        enables = read_enables(args.enables)
        for run in runs:
            if run.workload not in enables:
                judge(f"store_cycle_{run.workload}", False, f"no gate-level run of test={run.workload} in {args.enables}")
    except Unreadable as error:
        enables = {}
        judge("store_cycle", False, str(error))
    for name, (counts, problems) in enables.items():
        ok = not problems and counts["most"] <= STORE_ENABLE_LIMIT and counts["unknown"] == 0
        if name == "simple_only" and counts and counts["enables"]:
            ok, problems = False, problems + ["store macros enabled in the simple-only stream"]
        text = "; ".join(problems) if problems else ""
        if counts:
            text = (f"at most {counts['most']} store macros enabled at one edge (at most {STORE_ENABLE_LIMIT}), "
                    f"{counts['active']} edges with any, {counts['enables']} macro enables, "
                    f"{counts['unknown']} unknown" + (f"; {text}" if text else ""))
        judge(f"store_cycle_{name}", ok, text)

    # IR drop at full load, and at 1.25 times full load from the run whose
    # currents are all 1.25 times as large
    drop, scaled = Drop(args.full_load, layout), Drop(args.ir_125, layout)
    feeds = bump_feeds(BUMPS)
    for run, name in ((drop, "ir"), (scaled, "ir_125")):
        if run.problems:
            judge(name, False, "; ".join(run.problems))
    if not drop.problems and not scaled.problems:
        same = drop.database == scaled.database
        counted = {net: sum(len(points) for _, points in bumps) for net, bumps in feeds.items()}
        judge("ir_feeds", same and drop.points == counted == scaled.points,
              f"feed points VDD {counted.get('VDD')} and VSS {counted.get('VSS')} in {BUMPS}; "
              f"the full-load run used {drop.points}, the 1.25 times run {scaled.points}"
              + ("" if same else "; the two runs read different databases"))
        for net in ("VDD", "VSS"):
            full_mv, scaled_mv = drop.millivolts(net), scaled.millivolts(net)
            share = drop.nets[net]["share"]
            scaled_share = 100 * scaled_mv / (1e3 * drop.supply_v)
            judge(f"ir_{net}", drop.nets[net]["status"] == "pass" and share <= drop_limit,
                  f"{share:.3f}% {ESTIMATE} ({full_mv:.2f} mV) at full load (at most {drop_limit}%), at {drop.nets[net]['place']}")
            judge(f"ir_125_{net}", scaled_share <= IR_SCALED_LIMIT,
                  f"{scaled_share:.3f}% {ESTIMATE} ({scaled_mv:.2f} mV of {1e3 * drop.supply_v:.0f} mV) at 1.25 times full load "
                  f"(at most {IR_SCALED_LIMIT}%), at {scaled.nets[net]['place']}")
            ratio = scaled_mv / full_mv if full_mv > 0 else 0.0
            judge(f"ir_scale_{net}", abs(ratio / IR_SCALE - 1) <= 0.01,
                  f"drop {ratio:.4f} times that of full load (1.25 within 1%), supply {scaled.supply_v} V against {drop.supply_v} V")
        tables += ["", f"Static IR drop {ESTIMATE} in % of {1e3 * drop.supply_v:.0f} mV (sign-off ir check)", "",
                   f"{'Rail':<6}{'full load':>12}{'mV':>9}{'1.25 times':>12}{'mV':>9}   Worst point at full load"]
        for net in ("VDD", "VSS"):
            tables.append(f"{net:<6}{drop.nets[net]['share']:12.3f}{drop.millivolts(net):9.2f}"
                          f"{100 * scaled.millivolts(net) / (1e3 * drop.supply_v):12.3f}{scaled.millivolts(net):9.2f}"
                          f"   {drop.nets[net]['place']}")
        tables.append(f"{'Limit':<6}{drop_limit:12.3f}{'':>9}{IR_SCALED_LIMIT:12.3f}")

    tables += ["", f"Bumps and feed points of the IR figures, block coordinates in um ({BUMPS})", "",
               f"{'Rail':<6}{'Bump centre':<22}Feed points on M9"]
    for net in ("VDD", "VSS"):
        for centre, points in feeds.get(net, []):
            tables.append(f"{net:<6}{'(%.3f, %.3f)' % centre:<22}" + " ".join("(%.3f, %.3f)" % point for point in points))
    if set(feeds) != {"VDD", "VSS"} or not all(feeds.values()):
        judge("bumps", False, f"{BUMPS} gives no bumps for {sorted({'VDD', 'VSS'} - set(feeds))}")

    gates = sorted({pin for run in runs for pin in run.clocks if pin != "core_clk"})
    if gates:
        tables += ["", "Root and capture gate clocks, % of core_clk edges passed", ""]
        tables.append(f"{'Gate':<34}" + "".join(f"{run.workload:>13}" for run in runs))
        for pin in gates:
            shares = [run.gate_share(pin) for run in runs]
            tables.append(f"{pin.removesuffix('.gate.GCLK'):<34}" + "".join(
                f"{100 * share:13.1f}" if share is not None else f"{'-':>13}" for share in shares))

    if all(run.instances for run in runs):
        tables += workload_table(runs, adders)
        try:
            tables += unit_table(runs, netlist_units(args.netlist), adders)
        except (Unreadable, OSError) as error:
            judge("unit_table", False, str(error))
    else:
        judge("unit_table", False, "a run has no instance power")

    print("\n".join(tables))
    print(f"\n{ESTIMATE} rests on the macros' typical-only Liberty and on the {1e3 * adders[STORE_MACRO]:g} and "
          f"{1e3 * adders['fakeregfile_64x64']:g} mW that the sign-off adds to each macro, so it is an estimate.")
    failed = results.count(False)
    print(f"\n{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
