#!/usr/bin/env python3
"""Idle standard-cell power against full load, from the testbench's idle and workload runs."""

import argparse
import os
import re
import subprocess
import time
from pathlib import Path

import netsim_common as common
import saif_pins

LIMIT_PERCENT = 15.0
CELL_GROUPS = ("Sequential", "Combinational", "Clock")


def window(log, prefix):
    start = re.search(rf"FIGURE {prefix}_start_ns (\d+)", log)
    end = re.search(rf"FIGURE {prefix}_end_ns (\d+)", log)
    if not start or not end:
        raise common.SimulationError(f"run printed no {prefix} window")
    return int(start.group(1)), int(end.group(1))


def failures_before(log, marker):
    """Testbench failures reported before the window's end marker."""
    head = log.split(marker, 1)[0]
    return [line for line in head.splitlines() if line.startswith("BENCH FAIL")]


def activity(arguments, files, test, prefix, stop_ns=None):
    """A run that finds the window and checks the testbench, then one that records the window."""
    work = Path(arguments.work)
    plusargs = [f"+test={test}", f"+seed={arguments.seed}", f"+lanes={arguments.lanes}"]
    code, log, full_seconds = common.simulate(work, test, files, "aln_engine_tb", plusargs,
                                              seed=arguments.seed, random_start=True,
                                              stop_ps=stop_ns * 1000 if stop_ns else None)
    start_ns, end_ns = window(log, prefix)
    failures = failures_before(log, f"FIGURE {prefix}_end_ns")
    later = [line for line in log.splitlines() if line.startswith("BENCH FAIL")][len(failures):]
    if failures:
        raise common.SimulationError(f"{test} run failed before its window ended: {failures[0]}")

    nets = work / f"{test}_nets.saif"
    saif = work / f"{test}.saif"
    nets.unlink(missing_ok=True)
    common.simulate(work, f"{test}_window", files, "aln_engine_tb", plusargs, seed=arguments.seed,
                    random_start=True, activity=nets, activity_from_ps=start_ns * 1000,
                    stop_ps=end_ns * 1000)
    if not nets.exists():
        raise common.SimulationError(f"no activity written for the {test} window")
    saif_pins.expand(arguments.netlist, nets, saif)
    duration = re.search(r"\(DURATION\s+(\d+)\)", saif.read_text(errors="replace")[:4000])
    recorded_ns = int(duration.group(1)) / 1000 if duration else 0
    if abs(recorded_ns - (end_ns - start_ns)) > 5:
        raise common.SimulationError(
            f"{test} activity covers {recorded_ns:.0f} ns, window is {end_ns - start_ns} ns")
    if stop_ns:
        passed = not later
        bench = f"no failure up to {stop_ns} ns, where the run was stopped"
    else:
        passed = code == 0 and "BENCH PASS" in log
        bench = "pass"
    return {
        "test": test,
        "saif": saif,
        "start_ns": start_ns,
        "end_ns": end_ns,
        "bench": bench if passed else f"fail after the window ({later[0] if later else f'exit {code}'})",
        "seconds": full_seconds,
    }


def power(arguments, run):
    """Standard-cell and macro power of one window from the router's power report."""
    log_path = Path(arguments.work) / f"{run['test']}_power.log"
    environment = dict(os.environ)
    environment.update({
        "POWER_LIBS": arguments.libs,
        "POWER_NETLIST": str(Path(arguments.netlist).resolve()),
        "POWER_TOP": "aln_engine",
        "POWER_SDC": str(Path(arguments.sdc).resolve()),
        "POWER_SPEF": str(Path(arguments.spef).resolve()) if arguments.spef else "",
        "POWER_SCOPE": "aln_engine_tb/dut",
        "POWER_SAIF": str(run["saif"]),
        "POWER_WORK": str(Path(arguments.work).resolve()),
    })
    command = common.environment("NETSIM_POWER").split()
    command.append(str(common.PROJECT / "scripts" / "power_window.tcl"))
    start = time.monotonic()
    with open(log_path, "w") as log:
        result = subprocess.run(command, cwd=common.PROJECT, env=environment, stdout=log,
                                stderr=subprocess.STDOUT, timeout=3600)
    seconds = time.monotonic() - start
    text = log_path.read_text(errors="replace")
    groups = {}
    for line in text.splitlines():
        words = line.split()
        if len(words) >= 5 and words[0] in CELL_GROUPS + ("Macro", "Pad", "Total"):
            try:
                groups[words[0]] = float(words[4])
            except ValueError:
                continue
    if result.returncode != 0 or not all(group in groups for group in CELL_GROUPS + ("Total",)):
        raise common.SimulationError(f"power report of {run['test']} incomplete, see {log_path}")
    annotated = re.search(r"^saif\s+(\d+)\s*$", text, re.M)
    missing = re.search(r"^unannotated\s+(\d+)\s*$", text, re.M)
    run["cells_w"] = sum(groups[group] for group in CELL_GROUPS)
    run["groups"] = groups
    if not annotated or not missing:
        raise common.SimulationError(f"no activity annotation in the power report of {run['test']}")
    pins = int(annotated.group(1))
    run["annotated"] = f"{100 * pins / (pins + int(missing.group(1))):.1f}%"
    run["power_seconds"] = seconds
    return run


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--spef", default="")
    parser.add_argument("--libs", required=True, help="typical corner Liberty files, space separated")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("--idle-test", default="idle")
    parser.add_argument("--idle-window", default="idle")
    parser.add_argument("--idle-stop-ns", type=int, default=5000,
                        help="end of the idle run, after its window and before its scan part")
    arguments = parser.parse_args()

    name = "idle_power"
    title = "idle_power: idle standard-cell power against full load"
    try:
        if arguments.spef and not Path(arguments.spef).exists():
            raise common.SimulationError(f"parasitics {arguments.spef} missing")
        files = common.prepare_models(arguments.work, arguments.platform)
        files += [arguments.netlist, common.PROJECT / "tb" / "axi_index_memory.sv",
                  common.PROJECT / "tb" / "aln_engine_tb.sv"]
        idle = power(arguments, activity(arguments, files, arguments.idle_test, arguments.idle_window,
                                         arguments.idle_stop_ns or None))
        load = power(arguments, activity(arguments, files, "workload", "workload"))
    except (common.SimulationError, subprocess.TimeoutExpired) as error:
        common.fail_to_run(arguments.report, name, title, error)

    ratio = 100 * idle["cells_w"] / load["cells_w"]
    passed = ratio <= LIMIT_PERCENT
    rows = []
    for label, run in (("idle", idle), ("full load", load)):
        groups = run["groups"]
        rows.append(f"{label:<10}  {run['test'] + ' ' + str(run['start_ns']) + '-' + str(run['end_ns']) + ' ns':<28}  "
                    f"{groups['Sequential'] * 1e3:>10.3f}  {groups['Combinational'] * 1e3:>13.3f}  "
                    f"{groups['Clock'] * 1e3:>8.3f}  {run['cells_w'] * 1e3:>10.3f}  "
                    f"{groups.get('Macro', 0) * 1e3:>8.3f}  {run['annotated']:>9}")
    rule = "==========  ============================  ==========  =============  ========  ==========  ========  ========="
    lines = [
        f"Netlist: {arguments.netlist}",
        f"Parasitics: {arguments.spef or 'none (wire load of the netlist only)'}",
        "Corner: typical (TT Liberty of the kit, RVT and LVT, and the macros' own Liberty)",
        f"Activity: testbench runs {idle['test']} and workload, seed {arguments.seed}, registers "
        "started at random values, cell models without timing",
        f"Idle window: from FIGURE {arguments.idle_window}_start_ns to {arguments.idle_window}_end_ns "
        "of its run, the engine enabled with no reads loaded while AXI4-Lite reads and writes run",
        "Full load window: from FIGURE workload_start_ns to workload_end_ns, the sustained part of "
        "the workload run while reads still load",
        "",
        rule,
        "window      run and span                  seq. (mW)   combin. (mW)  clk (mW)  cells (mW)  mac (mW)  annotated",
        rule,
    ] + rows + [rule, "",
        f"Idle standard-cell power is {ratio:.1f}% of full load (limit {LIMIT_PERCENT:.0f}%).",
        "Standard-cell power is the sum of the sequential, combinational and clock groups; the "
        "macros are listed apart and not counted.",
        f"Testbench: idle run {idle['bench']}, workload run {load['bench']}.",
        f"Simulation time: idle {idle['seconds']:.0f} s and workload {load['seconds']:.0f} s for "
        "the first runs (the window runs are shorter); power reports "
        f"{idle['power_seconds']:.0f} s and {load['power_seconds']:.0f} s.",
    ]
    common.finish(arguments.report, name, title, passed, lines)


if __name__ == "__main__":
    main()
