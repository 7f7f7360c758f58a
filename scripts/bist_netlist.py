#!/usr/bin/env python3
"""Memory BIST of the final netlist with the self-checking testbench."""

import argparse
import re
from pathlib import Path

import netsim_common as common

MACRO_ORDER = ([f"cache data bank {bank}" for bank in range(8)]
               + [f"cache tag bank {bank}" for bank in range(8)])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lanes", type=int, default=2)
    arguments = parser.parse_args()

    name = "bist_netlist"
    title = "bist_netlist: March C- on every macro of the final netlist"
    macros = MACRO_ORDER + [f"stack lane {lane}" for lane in range(arguments.lanes)]
    macros += [f"read store lane {lane}" for lane in range(arguments.lanes)]
    try:
        files = common.prepare_models(arguments.work, arguments.platform)
        files += [arguments.netlist, common.PROJECT / "tb" / "axi_index_memory.sv",
                  common.PROJECT / "tb" / "aln_engine_tb.sv"]
        plusargs = ["+test=bist", f"+seed={arguments.seed}", f"+lanes={arguments.lanes}"]
        code, log, seconds = common.simulate(arguments.work, "bist", files, "aln_engine_tb",
                                             plusargs, seed=arguments.seed)
    except common.SimulationError as error:
        common.fail_to_run(arguments.report, name, title, error)

    # The bench checks done, fail, MBIST_RESULT and a zero fail map
    passed = code == 0 and "BENCH PASS" in log and "BENCH FAIL" not in log
    cycles = re.search(r"FIGURE mbist_cycles (\d+)", log)
    failures = [line for line in log.splitlines() if line.startswith("BENCH FAIL")]
    fail_map = re.search(r"register 064 reads ([0-9a-fA-F]+)", log)
    lines = [
        f"Netlist: {arguments.netlist}",
        f"Run: testbench run bist, seed {arguments.seed}, four states from unknown, cell models "
        "without timing",
        f"Macros: {len(macros)} ({', '.join(macros)})",
        f"BIST cycles to mbist_done: {cycles.group(1) if cycles else 'not reached'}",
        f"Simulation time: {seconds:.0f} s (exit code {code})",
        "",
    ]
    if fail_map:
        value = int(fail_map.group(1), 16)
        failing = [macros[index] for index in range(len(macros)) if value >> index & 1]
        lines.append(f"Failing macros (MBIST_FAIL_MAP {value:#x}): {', '.join(failing)}")
    lines += failures[:20] or ["mbist_done high, mbist_fail low, MBIST_RESULT done, fail map 0"]
    common.finish(arguments.report, name, title, passed, lines)


if __name__ == "__main__":
    main()
