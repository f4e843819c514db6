#!/usr/bin/env python3
# ============================================================
# unit_proofs.py
# Unit proofs of release 2.1 against release 2.0
# ============================================================

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

RELEASE_2_0 = "e6deda1"
FORMAL_DIR = Path(__file__).resolve().parent
ROOT = FORMAL_DIR.parent.parent
CELL_MODEL = ROOT / "tb/models/ICGx2_ASAP7_75t_L.sv"

# Depth of the bounded check in cycles, depth of the k-induction where the miter carries lemmas, and wall-clock
# limits in seconds of each engine. A unit with "each" runs its k-induction as one task a check, with every other
# check assumed one cycle late. A unit with "merge_reads" off keeps its memory read ports free of merged flops.
UNITS = {
    "dnr_config":       {"depth": 40, "induction": None, "bmc_limit": 300, "pdr_limit": 600},
    "dnr_in_port":      {"depth": 40, "induction": None, "bmc_limit": 300, "pdr_limit": 600},
    "dnr_dct8_inverse": {"depth": 20, "induction": None, "bmc_limit": 300, "pdr_limit": 600},
    "dnr_sequencer":    {"depth": 60, "induction": 4, "bmc_limit": 400, "pdr_limit": 600},
    "dnr_fetch":        {"depth": 60, "induction": None, "bmc_limit": 400, "pdr_limit": 900},
    "dnr_drain":        {"depth": 60, "induction": None, "bmc_limit": 400, "pdr_limit": 1200},
    "dnr_temporal":     {"depth": 100, "induction": 1, "each": True, "merge_reads": False, "bmc_limit": 600,
                         "pdr_limit": 600},
}

# k-induction runs its base case and its step side by side
WEIGHTS = {"bmc": 1, "pdr": 1, "induction": 2}


def engine(task):
    """bmc, pdr or induction, also for an induction task of a single check (induction_NAME)."""
    return task.split("_", 1)[0]


# ------------------------------------------------------------
# Sources
# ------------------------------------------------------------

def release_sources(build):
    """Release 2.0 RTL from git, each changed unit renamed with the suffix _r20."""
    target = build / "release_2.0"
    shutil.rmtree(target, ignore_errors=True)
    target.mkdir(parents=True)
    archive = subprocess.run(["git", "-C", str(ROOT), "archive", RELEASE_2_0, "rtl"], check=True,
                             capture_output=True).stdout
    subprocess.run(["tar", "-x", "-C", str(target)], input=archive, check=True)
    for unit in UNITS:
        text = (target / "rtl" / f"{unit}.sv").read_text()
        text, count = re.subn(rf"^module {unit}\b", f"module {unit}_r20", text, flags=re.M)
        if count != 1:
            sys.exit(f"unit-proofs: module {unit} not found once in release 2.0")
        (target / f"{unit}_r20.sv").write_text(text)
    return target


def broken_sources(build, patch):
    """A copy of the release 2.1 RTL with the patch applied; returns the unit that it changes."""
    target = build / "broken"
    shutil.rmtree(target, ignore_errors=True)
    (target / "rtl").mkdir(parents=True)
    names = re.findall(r"^\+\+\+ b/rtl/(\w+)\.sv", patch.read_text(), flags=re.M)
    if len(names) != 1 or names[0] not in UNITS:
        sys.exit(f"unit-proofs: {patch} must change exactly one unit of {', '.join(UNITS)}")
    shutil.copy(ROOT / "rtl" / f"{names[0]}.sv", target / "rtl")
    subprocess.run(["patch", "-p1", "-d", str(target), "-i", str(patch.resolve())], check=True, capture_output=True)
    return names[0], target / "rtl" / f"{names[0]}.sv"


# ------------------------------------------------------------
# Proof files
# ------------------------------------------------------------

def check_name(name):
    return f"check_{name.split('_', 1)[1]}" if name.startswith("agree_") else f"check_{name}"


def harness(unit, miter, model, each=False):
    """Top of the proof: one assertion for each compared output group and each lemma of the miter.

    With each set, every check is also assumed one cycle late, from the second cycle on, so that a task that keeps a
    single assertion proves that check from all of them in the cycle before. The bounded check and pdr remove these
    assumptions.
    """
    checks = re.findall(r"output\s+logic\s+((?:agree|lemma)_\w+)", miter.read_text())
    if not any(name.startswith("agree_") for name in checks):
        sys.exit(f"unit-proofs: no agree_ outputs in {miter}")
    if model == "latch":
        # clk toggles in every step, so that the gate latches are open in every other one
        lines = ["module formal_top;", "  reg clk = 1'b0;", "", "  always @($global_clock) begin",
                 "    clk <= !clk;", "  end", ""]
    else:
        lines = ["module formal_top (", "  input clk", ");", ""]
    lines += [f"  wire {name};" for name in checks]
    ports = ", ".join(f".{name}({name})" for name in checks)
    lines += ["", f"  {unit}_miter u_miter (.clk(clk), {ports});", ""]
    if each:
        lines += ["  reg started = 1'b0;"] + [f"  reg held_{name};" for name in checks]
        lines += ["", "  always @(posedge clk) begin", "    started <= 1'b1;"]
        lines += [f"    held_{name} <= {name};" for name in checks]
        lines += ["  end", ""]
    lines += ["  always @* begin"]
    lines += [f"    {check_name(name)}: assert ({name});" for name in checks]
    if each:
        lines += ["    if (started) begin"]
        lines += [f"      held_{check_name(name)}: assume (held_{name});" for name in checks]
        lines += ["    end"]
    lines += ["  end", "", "endmodule", ""]
    return "\n".join(lines), checks


def sby_file(settings, model, task, checks=(), kept=None):
    """One file a task, so that each task keeps a status database of its own.

    kept names the one check that an induction task of a unit run check by check asserts. Every other check stays
    only as its late assumption.
    """
    per_cycle = 2 if model == "latch" else 1
    options = {
        "bmc": f"mode bmc\ndepth {per_cycle * settings['depth']}\ntimeout {settings['bmc_limit']}",
        "pdr": f"mode prove\ntimeout {settings['pdr_limit']}",
        "induction": f"mode prove\ndepth {per_cycle * (settings['induction'] or 1)}\ntimeout {settings['pdr_limit']}",
    }[task]
    engine = "abc pdr" if task == "pdr" else "smtbmc yices"
    clocking = "multiclock on\n" if model == "latch" else ""
    design = "design_latch.ys" if model == "latch" else "design.il"
    read = "script design_latch.ys" if model == "latch" else "read_rtlil design.il"
    select = ""
    if kept:
        others = " ".join(f"formal_top/{check_name(name)}" for name in checks if name != kept)
        select = f"chformal -assert -remove {others}\n"
    elif checks:
        select = "chformal -assume -remove\n"
    return f"""[options]
{clocking}{options}

[engines]
{engine}

[script]
{read}
prep -top formal_top
{select}
[files]
{design}
harness.v
"""


def prepare(build, unit, release, after_source, model):
    work = build / unit
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    miter = FORMAL_DIR / f"miter_{unit.removeprefix('dnr_')}.sv"
    each = UNITS[unit].get("each", False) and model == "enable"
    text, checks = harness(unit, miter, model, each)
    (work / "harness.v").write_text(text)
    sources = [ROOT / "rtl/dnr_pkg.sv", ROOT / "rtl/dnr_clock_gate.sv", CELL_MODEL,
               release / f"{unit}_r20.sv", after_source, FORMAL_DIR / "miter_start.sv", miter]
    slang = " ".join(str(path.resolve()) for path in sources)
    read = f"read_slang -j 1 --ignore-assertions --top {unit}_miter {slang}\n" \
           f"read_verilog -formal harness.v\nhierarchy -top formal_top\n"
    if not UNITS[unit].get("merge_reads", True):
        # Memories are mapped here without memory_dff, which would copy the flop that drives a read address (the
        # head pointer, the count) into the read port. The copy starts at a free value of its own and breaks the
        # induction.
        read += "proc\nmemory -nordff\n"
    if model == "latch":
        (work / "design_latch.ys").write_text(read)
    else:
        (work / "read.ys").write_text(read)
        environment = {**os.environ, "FORMAL_READ": "read.ys", "FORMAL_OUTPUT": "design.il"}
        moved = subprocess.run(["yosys", "-q", "-l", "gate_enables.log", "-y", str(FORMAL_DIR / "gate_enables.py")],
                               cwd=work, env=environment, text=True, capture_output=True)
        (work / "gate_enables.txt").write_text(moved.stdout + moved.stderr)
        if moved.returncode != 0:
            sys.exit(f"unit-proofs: {unit}: the clock gate model failed, see {work / 'gate_enables.txt'}")
    for task in WEIGHTS:
        (work / f"{task}.sby").write_text(sby_file(UNITS[unit], model, task, checks if each else ()))
    if each:
        for name in checks:
            (work / f"induction_{name}.sby").write_text(sby_file(UNITS[unit], model, "induction", checks, name))
    return work, checks if each else []


# ------------------------------------------------------------
# Runs and results
# ------------------------------------------------------------

class Cores:
    """Counts the engine processes running at once."""

    def __init__(self, count):
        self.free = count
        self.condition = threading.Condition()

    def take(self, weight):
        with self.condition:
            self.condition.wait_for(lambda: self.free >= weight)
            self.free -= weight

    def give(self, weight):
        with self.condition:
            self.free += weight
            self.condition.notify_all()


def run_task(cores, work, unit, task, limit):
    started = time.monotonic()
    log = work / f"{task}.log"
    try:
        with open(log, "w") as handle:
            try:
                subprocess.run(["sby", "-f", f"{task}.sby"], cwd=work, stdout=handle,
                               stderr=subprocess.STDOUT, timeout=limit + 120)
            except subprocess.TimeoutExpired:
                handle.write("unit-proofs: sby overran its limit and was stopped\n")
    finally:
        cores.give(WEIGHTS[engine(task)])
    return read_result(log.read_text(), task, time.monotonic() - started)


def read_result(text, task, seconds):
    result = {"task": task, "seconds": round(seconds), "status": "ERROR", "steps": 0, "failed": [], "step": None}
    done = re.findall(r"DONE \((\w+), rc=\d+\)", text)
    if done:
        result["status"] = done[-1]
    if "overran its limit" in text:
        result["status"] = "TIMEOUT"
    # a step is done once the next one starts or the run passes
    checked = [int(step) for step in re.findall(r"Checking assertions in step (\d+)\.\.", text)]
    if checked:
        result["steps"] = max(checked) + 1 if result["status"] == "PASS" else max(checked)
    result["failed"] = sorted(set(re.findall(r"Assert failed in formal_top: (\w+)", text)))
    steps = re.findall(r"failed assertion \S+ at \S+ step (\d+)", text)
    if steps:
        result["step"] = int(steps[0])
    return result


def property_states(work, task):
    """Outcome of each assertion of a task, from its status database."""
    listed = subprocess.run(["sby", "--status", f"{task}.sby"], cwd=work, text=True, capture_output=True).stdout
    return dict(re.findall(r"^formal_top\.(\w+) (\w+)$", listed, flags=re.M))


def merge_checks(results):
    """One induction result of a unit run check by check: closed when every check closed."""
    parts = {task.removeprefix("induction_"): results.pop(task) for task in list(results)
             if task.startswith("induction_")}
    if not parts:
        return
    states = [part["status"] for part in parts.values()]
    status = "PASS" if set(states) == {"PASS"} else "FAIL" if "FAIL" in states \
        else next(state for state in states if state != "PASS")
    results["induction"] = {"task": "induction", "seconds": sum(part["seconds"] for part in parts.values()),
                            "status": status, "steps": min(part["steps"] for part in parts.values()),
                            "failed": sorted({name for part in parts.values() for name in part["failed"]}),
                            "step": None, "checks": {name: part["status"] for name, part in parts.items()}}


def verdict(results):
    failed = [name for result in results.values() if result["status"] == "FAIL" for name in result["failed"]]
    if any(not name.startswith("check_lemma_") for name in failed):
        return "COUNTEREXAMPLE"
    if failed or any(result["status"] == "FAIL" for result in results.values()):
        # a lemma that fails is a wrong lemma, not a difference at the ports
        return "UNDECIDED"
    closed = [task for task in ("pdr", "induction") if results.get(task, {}).get("status") == "PASS"]
    if closed and results["bmc"]["status"] in ("PASS", "TIMEOUT"):
        return "PROVED"
    return "UNDECIDED"


def summary_line(unit, results, state, per_cycle):
    bmc = results["bmc"]
    if bmc["status"] == "FAIL":
        text = f"bmc counterexample in cycle {(bmc['step'] or 0) // per_cycle} at {','.join(bmc['failed'])}"
    else:
        text = f"bmc clean to {bmc['steps'] // per_cycle} cycles ({bmc['status'].lower()})"
    text += f" {bmc['seconds']} s"
    for task in ("pdr", "induction"):
        if task in results:
            result = results[task]
            outcome = {"PASS": "closed", "FAIL": "counterexample at " + ",".join(result["failed"])}
            text += f"; {task} {outcome.get(result['status'], 'not closed (' + result['status'].lower() + ')')}"
            if "checks" in result:
                text += f" ({len(result['checks'])} checks one by one, {result['seconds']} s in all)"
            else:
                text += f" {result['seconds']} s"
    return f"{unit:17s} {state:14s} {text}"


def main():
    parser = argparse.ArgumentParser(description="Unit proofs of release 2.1 against release 2.0")
    parser.add_argument("--build", default="build/formal")
    parser.add_argument("--jobs", type=int, default=4, help="engine processes at once")
    parser.add_argument("--units", nargs="*", default=list(UNITS))
    parser.add_argument("--broken", type=Path, help="patch of one unit, which must give a counterexample")
    parser.add_argument("--model", choices=("enable", "latch"), default="enable",
                        help="clock gates as register enables, or as the cell's latch with a clock of two steps")
    parser.add_argument("--bmc-limit", type=int, help="seconds, in place of each unit's own")
    parser.add_argument("--pdr-limit", type=int, help="seconds, in place of each unit's own")
    arguments = parser.parse_args()
    for settings in UNITS.values():
        settings["bmc_limit"] = arguments.bmc_limit or settings["bmc_limit"]
        settings["pdr_limit"] = arguments.pdr_limit or settings["pdr_limit"]

    build = Path(arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    release = release_sources(build)
    if arguments.model == "latch":
        build = build / "latch"

    after = {unit: ROOT / "rtl" / f"{unit}.sv" for unit in UNITS}
    units = arguments.units
    if arguments.broken:
        unit, source = broken_sources(build, arguments.broken)
        after[unit] = source
        units = [unit]
        build = build / "broken_run"
        build.mkdir(exist_ok=True)

    # longest engines first
    work = {}
    tasks = []
    for unit in units:
        work[unit], each = prepare(build, unit, release, after[unit], arguments.model)
        tasks.append((UNITS[unit]["pdr_limit"], unit, "pdr"))
        tasks.append((UNITS[unit]["bmc_limit"], unit, "bmc"))
        if UNITS[unit]["induction"]:
            tasks += [(UNITS[unit]["pdr_limit"], unit, f"induction_{name}") for name in each] \
                or [(UNITS[unit]["pdr_limit"], unit, "induction")]
    tasks.sort(key=lambda task: -task[0])

    cores = Cores(arguments.jobs)
    results = {unit: {} for unit in units}
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(tasks)) as pool:
        futures = {}
        for limit, unit, task in tasks:
            # started in order, each once its cores are free
            cores.take(WEIGHTS[engine(task)])
            futures[pool.submit(run_task, cores, work[unit], unit, task, limit)] = (unit, task)
        for future in concurrent.futures.as_completed(futures):
            unit, task = futures[future]
            results[unit][task] = future.result()
    for unit in units:
        merge_checks(results[unit])

    per_cycle = 2 if arguments.model == "latch" else 1
    counts = {"PROVED": 0, "UNDECIDED": 0, "COUNTEREXAMPLE": 0}
    for unit in units:
        state = verdict(results[unit])
        counts[state] += 1
        results[unit]["state"] = state
        print(summary_line(unit, results[unit], state, per_cycle))
        if state == "UNDECIDED":
            states = property_states(work[unit], "pdr")
            results[unit]["pdr_properties"] = states
            proved = sorted(name for name, outcome in states.items() if outcome == "PASS")
            open_checks = sorted(name for name, outcome in states.items() if outcome != "PASS")
            print(f"{'':32s} pdr proved {', '.join(proved) or 'none'}; open {', '.join(open_checks) or 'none'}")
            checks = results[unit].get("induction", {}).get("checks")
            if checks:
                closed = sorted(check_name(name) for name, outcome in checks.items() if outcome == "PASS")
                left = sorted(check_name(name) for name, outcome in checks.items() if outcome != "PASS")
                print(f"{'':32s} induction closed {', '.join(closed) or 'none'}; open {', '.join(left) or 'none'}")
    (build / "results.json").write_text(json.dumps(results, indent=2) + "\n")

    if arguments.broken:
        found = counts["COUNTEREXAMPLE"] == 1
        print(f"unit-proofs-bad: {arguments.broken.name} on {units[0]}: "
              + ("counterexample found" if found else "NO counterexample found"))
        return 0 if found else 1
    print(f"unit-proofs: {counts['PROVED']} proved, {counts['UNDECIDED']} undecided, "
          f"{counts['COUNTEREXAMPLE']} with a counterexample, of {len(units)} units")
    return 0 if counts["PROVED"] == len(units) else 1


if __name__ == "__main__":
    sys.exit(main())
