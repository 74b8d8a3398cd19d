#!/usr/bin/env python3
# ============================================================================
# power_report.py -- idle and simple-only power targets, unit table
# ============================================================================

import json
import pathlib
import re
import sys

MACROS = {"fakeram_256x64": "store macros", "fakeregfile_64x64": "queue macros"}
STORE_MACRO = "fakeram_256x64"
FINAL_ODB = "build/pnr/final.odb"
CORE_PERIOD_NS = 1.176

IDLE_LIMIT = 0.15
SEQUENCER_LIMIT = 0.10
SEQUENCER = "u_sequencer/"

# Window of each workload, as the bench's FIGURE names
WINDOWS = {
    "full_load": ("test=full_load", "workload_from_ns", "workload_to_ns"),
    "simple_only": ("test=simple_only", "simple_from_ns", "simple_to_ns"),
    "idle": ("test=idle", "idle_from_ns", "idle_to_ns"),
}

CLOCK_TREE = re.compile(r"(clkbuf_|delaybuf_|clkload\d)")
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# One sign-off power run
# ----------------------------------------------------------------------------

class Run:
    def __init__(self, workload, folder):
        self.workload = workload
        self.folder = pathlib.Path(folder)
        self.problems = []
        self.instances = {}
        self.window_ns = None
        try:
            self.read()
        except Unreadable as error:
            self.problems.append(str(error))
            self.instances = {}

    def file(self, *parts):
        path = self.folder.joinpath(*parts)
        if not path.is_file():
            raise Unreadable(f"no {path}")
        return path

    def read(self):
        status = self.file("exit_status").read_text().strip()
        if status != "0":
            self.problems.append(f"signoff exited with {status or 'nothing'}")

        try:
            report = json.loads(self.file("report.json").read_text())
        except ValueError as error:
            raise Unreadable(f"{self.folder}/report.json unparsed: {error}")
        power = report.get("checks", {}).get("power")
        if not power or power.get("status") != "pass":
            texts = [item["text"] for item in (power or {}).get("items", []) if item.get("status") != "pass"]
            self.problems.append("power check " + (power or {}).get("status", "missing") + (": " + texts[0] if texts else ""))
        if FINAL_ODB not in report.get("inputs", {}):
            self.problems.append(f"not measured on {FINAL_ODB}")
        self.check_window(power or {})

        table = self.file("power", "instances.tsv").read_text().splitlines()
        if not table or table[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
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
            self.instances[name] = (cell, internal, total)
        if not self.instances:
            raise Unreadable(f"{self.folder}/power/instances.tsv lists no instance")

    # Activity must come from this workload over its own FIGURE window
    def check_window(self, power):
        run, start_name, end_name = WINDOWS[self.workload]
        texts = [item.get("text", "") for item in power.get("items", [])] + power.get("notes", [])
        if not any(f"on the run {run}," in text for text in texts):
            self.problems.append(f"power was not measured on the run {run}")
        log = self.file("activity", "run.log").read_text()
        figures = dict(re.findall(r"^FIGURE (\w+) (\S+)$", log, re.MULTILINE))
        counted = [re.search(r"activity is counted from (\S+) to (\S+) ns", text) for text in texts]
        counted = [match for match in counted if match]
        if start_name not in figures or end_name not in figures or not counted:
            self.problems.append(f"no window from {start_name} to {end_name} in the run")
            return
        start, end = float(figures[start_name]), float(figures[end_name])
        if abs(float(counted[0][1]) - start) > 0.5 or abs(float(counted[0][2]) - end) > 0.5:
            self.problems.append(f"counted from {counted[0][1]} to {counted[0][2]} ns, not {start} to {end}")
        self.window_ns = end - start

    def cell_power(self, prefix=""):
        return sum(total for name, (cell, _, total) in self.instances.items()
                   if cell not in MACROS and name.startswith(prefix))

    def sequencer_with_tree(self):
        return self.cell_power(SEQUENCER) + sum(
            total for name, (_, _, total) in self.instances.items()
            if name == "u_gate_sequencer" or name.startswith("u_gate_sequencer/")
            or (CLOCK_TREE.match(name) and ("sequencer_gclk" in name or "_u_sequencer/" in name)))

    def count(self, prefix):
        return sum(1 for name, (cell, _, _) in self.instances.items() if cell not in MACROS and name.startswith(prefix))

    # Store macro enables from the activity file: (macro, high fraction, toggles per second)
    def store_enables(self):
        stores = {name.replace("/", ".") + ".ce_in" for name, (cell, _, _) in self.instances.items() if cell == STORE_MACRO}
        found = {}
        for number, line in enumerate(self.file("activity", "activity.tcl").read_text().splitlines(), 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY_LINE.match(line)
            if not match:
                raise Unreadable(f"activity.tcl line {number} unparsed: {line[:80]!r}")
            pin = match[1].replace("\\", "")
            if pin in stores:
                found[pin] = (float(match[3]), float(match[2]))
        if not stores or found.keys() != stores:
            raise Unreadable(f"activity.tcl gives {len(found)} of {len(stores)} store macro enables")
        return found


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
    if len(sys.argv) != 4:
        sys.exit("usage: power_report.py FULL_LOAD_DIR SIMPLE_ONLY_DIR IDLE_DIR")
    full, simple, idle = (Run(workload, folder) for workload, folder in zip(WINDOWS, sys.argv[1:4]))
    results = []

    def judge(name, ok, text, runs=()):
        failed_runs = [run.workload for run in runs if run.problems]
        ok = ok and not failed_runs
        if failed_runs:
            text += f"; from the failed run {' and '.join(failed_runs)}"
        results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'}  {name:<22} {text}")

    for run in (full, simple, idle):
        judge(f"run_{run.workload}", not run.problems,
              "; ".join(run.problems) if run.problems else f"{run.folder}, {len(run.instances)} instances, "
              f"window {run.window_ns:.1f} ns, cells {1e3 * run.cell_power():.3f} mW")

    # Cells only: the specification counts cell power with the clock tree,
    # so the macros' own power, clock pins included, is left out.
    if full.instances and idle.instances and full.cell_power() > 0:
        ratio = idle.cell_power() / full.cell_power()
        judge("idle_cell_power", ratio <= IDLE_LIMIT,
              f"{1e3 * idle.cell_power():.3f} mW idle against {1e3 * full.cell_power():.3f} mW full load, "
              f"{100 * ratio:.1f}% (at most {100 * IDLE_LIMIT:.0f}%)", (full, idle))
    else:
        judge("idle_cell_power", False, "no cell power for full load or idle")

    # Judged on the cells under u_sequencer. The figure with the root gate
    # and the tree buffers of its gated clocks is shown beside it.
    if full.count(SEQUENCER) and simple.count(SEQUENCER) and full.cell_power(SEQUENCER) > 0:
        ratio = simple.cell_power(SEQUENCER) / full.cell_power(SEQUENCER)
        with_tree = simple.sequencer_with_tree() / full.sequencer_with_tree()
        judge("sequencer_simple_only", ratio <= SEQUENCER_LIMIT,
              f"{1e3 * simple.cell_power(SEQUENCER):.3f} mW simple-only against "
              f"{1e3 * full.cell_power(SEQUENCER):.3f} mW full load over {full.count(SEQUENCER)} cells, "
              f"{100 * ratio:.1f}% (at most {100 * SEQUENCER_LIMIT:.0f}%); {100 * with_tree:.1f}% with its clock tree", (full, simple))
    else:
        judge("sequencer_simple_only", False, f"no cells under {SEQUENCER} in both runs")

    try:
        enables = simple.store_enables()
        cycles = sum(high for high, _ in enables.values()) * (simple.window_ns or 0.0) / CORE_PERIOD_NS
        toggling = sorted(pin for pin, (high, toggles) in enables.items() if high > 0 or toggles > 0)
        internal = sum(internal for cell, internal, _ in simple.instances.values() if cell == STORE_MACRO)
        judge("store_enables_simple", not toggling,
              f"{len(toggling)} of {len(enables)} store macros enabled, {cycles:.1f} macro-cycles in the window, "
              f"store internal power {1e6 * internal:.2f} uW" + (f"; first {toggling[0]}" if toggling else ""), (simple,))
    except Unreadable as error:
        judge("store_enables_simple", False, str(error))

    if all(run.instances for run in (full, simple, idle)):
        print("\n".join(unit_table([full, simple, idle])))
    else:
        judge("unit_table", False, "a run has no instance power")

    failed = results.count(False)
    print(f"\n{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
