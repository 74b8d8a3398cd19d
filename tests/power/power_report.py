#!/usr/bin/env python3
# ============================================================================
# power_report.py -- idle, simple-only and store enable targets
# ============================================================================

import argparse
import json
import pathlib
import re
import sys

MACROS = {"fakeram_256x64": "store macros", "fakeregfile_64x64": "queue macros"}
STORE_MACRO = "fakeram_256x64"
STORE_MACROS = 8
CORE_PERIOD_NS = 1.176

IDLE_LIMIT = 0.15
SEQUENCER_LIMIT = 0.10
STORE_ENABLE_LIMIT = 4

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

    def read_report(self):
        status = self.file("exit_status").read_text().strip()
        if status != "0":
            self.problems["power"].append(f"signoff exited with {status or 'nothing'}")

        try:
            report = json.loads(self.file("report.json").read_text())
        except ValueError as error:
            raise Unreadable(f"{self.folder}/report.json unparsed: {error}")
        if self.layout not in report.get("inputs", {}):
            raise Unreadable(f"not measured on {self.layout}")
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
            if len(fields) != 6 or min(internal, switching, leakage, total) < 0:
                raise Unreadable(f"instances.tsv line {number} unparsed: {line[:80]!r}")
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
# Units
# ----------------------------------------------------------------------------

# Clock tree buffers sit at the top, named after the net that they drive
# (clkbuf_0_u_sequencer/_1664_), so a slash doesn't place them in a unit.
def unit_of(name, cell):
    if cell in MACROS:
        return MACROS[cell]
    if CLOCK_TREE.match(name):
        return "clock tree"
    if "/" not in name:
        return "top level"
    unit = re.sub(r"^g_\w+\[\d+\]\.", "", name.split("/")[0])
    return "root clock gates" if unit.startswith("u_gate_") else unit


def unit_table(runs):
    units = {}
    for run in runs:
        for name, (cell, _, total) in run.instances.items():
            units.setdefault(unit_of(name, cell), {}).setdefault(run.workload, 0.0)
            units[unit_of(name, cell)][run.workload] += total
    lines = ["", "Power by unit in mW (macros at their Liberty power, without the sign-off adder)", ""]
    lines.append(f"{'Unit':<18}" + "".join(f"{run.workload:>13}" for run in runs))
    order = sorted(units, key=lambda unit: (unit in MACROS.values(), -units[unit].get("full_load", 0.0)))
    for unit in order:
        lines.append(f"{unit:<18}" + "".join(f"{1e3 * units[unit].get(run.workload, 0.0):13.3f}" for run in runs))
    lines.append(f"{'cells':<18}" + "".join(f"{1e3 * run.cell_power():13.3f}" for run in runs))
    lines.append(f"{'total':<18}" + "".join(f"{1e3 * sum(total for _, _, total in run.instances.values()):13.3f}" for run in runs))
    return lines


# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Power targets from three sign-off power runs")
    parser.add_argument("full_load")
    parser.add_argument("simple_only")
    parser.add_argument("idle")
    parser.add_argument("--layout", default="final", help="layout stage that was measured (default final)")
    args = parser.parse_args()
    layout = f"build/pnr/{args.layout}.odb"
    full, simple, idle = (Run(workload, folder, layout) for workload, folder in
                          zip(WINDOWS, (args.full_load, args.simple_only, args.idle)))
    results = []

    def judge(name, ok, text, runs=(), power=True):
        failed_runs = [run.workload for run in runs if run.failed(power)]
        ok = ok and not failed_runs
        if failed_runs:
            text += f"; from the failed run {' and '.join(failed_runs)}"
        results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'}  {name:<22} {text}")

    if args.layout != "final":
        print(f"NOTE  measured on {layout}, not on the routed database that the targets name\n")

    for run in (full, simple, idle):
        judge(f"activity_{run.workload}", not run.failed(False),
              "; ".join(run.failed(False)) or f"{run.folder}, window {run.window_ns:.1f} ns")
        judge(f"power_{run.workload}", not run.problems["power"],
              "; ".join(run.problems["power"]) or f"{len(run.instances)} instances, cells {1e3 * run.cell_power():.3f} mW")

    # Cells only: the specification counts cell power with the clock tree,
    # so the macros' own power, clock pins included, is left out.
    if full.instances and idle.instances and full.cell_power() > 0:
        ratio = idle.cell_power() / full.cell_power()
        judge("idle_cell_power", ratio <= IDLE_LIMIT,
              f"{1e3 * idle.cell_power():.3f} mW idle against {1e3 * full.cell_power():.3f} mW full load, "
              f"{100 * ratio:.1f}% (at most {100 * IDLE_LIMIT:.0f}%)", (full, idle))
    else:
        judge("idle_cell_power", False, "no cell power for full load or idle")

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

    # Activity gives each enable's share of the window, so only the mean
    # count per cycle is measured here. The bound in every cycle is the
    # four-macro assertion in microcode_store, which every bench run on RTL
    # carries.
    for run in (full, simple, idle):
        if run.enables:
            busiest = max(high for high, _ in run.enables.values())
            judge(f"store_mean_{run.workload}", run.mean_enabled() <= STORE_ENABLE_LIMIT,
                  f"{run.mean_enabled():.3f} store macros enabled per cycle on average "
                  f"(at most {STORE_ENABLE_LIMIT}), busiest macro {100 * busiest:.1f}% of cycles", (run,), power=False)
        else:
            judge(f"store_mean_{run.workload}", False, "no store macro enables in the activity")

    gates = sorted({pin for run in (full, simple, idle) for pin in run.clocks if pin != "core_clk"})
    if gates:
        print("\nRoot and capture gate clocks, % of core_clk edges passed\n")
        print(f"{'Gate':<34}" + "".join(f"{run.workload:>13}" for run in (full, simple, idle)))
        for pin in gates:
            shares = [run.gate_share(pin) for run in (full, simple, idle)]
            print(f"{pin.removesuffix('.gate.GCLK'):<34}" + "".join(
                f"{100 * share:13.1f}" if share is not None else f"{'-':>13}" for share in shares))
        print()

    if all(run.instances for run in (full, simple, idle)):
        print("\n".join(unit_table([full, simple, idle])))
    else:
        judge("unit_table", False, "a run has no instance power")

    failed = results.count(False)
    print(f"\n{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
