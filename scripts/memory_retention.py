#!/usr/bin/env python3
"""Macro contents of the final netlist across one full scan load and unload."""

import argparse
import random
import re
from pathlib import Path

import netsim_common as common
from scan_shift import CHAINS, FLUSH, START_EDGE, read_chains

RETENTION = r"filled (\d+) words (\d+) changed (\d+) unknown (\d+) first (-?\d+)"


def load_streams(lengths, shifts, seed):
    """Random bits for one load of the longest chain, then flush while it unloads."""
    generator = random.Random(seed)
    longest = max(lengths.values())
    streams = []
    for chain in range(CHAINS):
        stream = []
        for shift in range(shifts):
            if shift < longest:
                stream.append(generator.getrandbits(1))
            else:
                stream.append(FLUSH[shift % len(FLUSH)])
        streams.append(stream)
    return streams


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--bench", required=True, help="retention testbench with its bound checkers")
    parser.add_argument("--monitor", required=True,
                        help="bench file that binds the macro access monitor")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    name = "memory_retention"
    title = "memory_retention: macro contents across a scan load and unload of the final netlist"
    try:
        lengths, _ = read_chains(arguments.chains)
        macros = common.macro_instances(arguments.netlist)
        shifts = 2 * max(lengths.values())
        streams = load_streams(lengths, shifts, arguments.seed)

        # pattern file, chain 15 first in each line
        work = Path(arguments.work)
        work.mkdir(parents=True, exist_ok=True)
        pattern_path = work / "pattern.txt"
        seen_path = work / "seen.txt"
        seen_path.unlink(missing_ok=True)
        lines = ["".join(str(streams[chain][shift]) for chain in reversed(range(CHAINS)))
                 for shift in range(shifts)]
        pattern_path.write_text("\n".join(lines) + "\n")

        files = common.prepare_models(work, arguments.platform)
        files += [arguments.monitor, arguments.bench, arguments.netlist]
        plusargs = [f"+pattern={pattern_path}", f"+seen={seen_path}", f"+shifts={shifts}",
                    f"+start_edge={START_EDGE}"]
        code, log, seconds = common.simulate(work, "retention", files, "memory_retention_tb",
                                             plusargs, seed=arguments.seed)
    except common.SimulationError as error:
        common.fail_to_run(arguments.report, name, title, error)

    problems = []
    if code != 0 or "RETENTION DONE" not in log:
        problems.append(f"simulation ended with exit code {code} before the compare")
    for line in log.splitlines():
        if line.startswith("RETENTION FAIL"):
            problems.append(line.strip())
    for step in ("filled", "checked"):
        count = re.search(rf"^RETENTION {step} (\d+) macros", log, re.M)
        if not count or int(count.group(1)) != len(macros):
            problems.append(f"{count.group(1) if count else 'no'} macros {step}, "
                            f"the netlist has {len(macros)}")

    # The load must come out again, or the compare would show a shift that never ran.
    seen_lines = seen_path.read_text().split() if seen_path.exists() else []
    if len(seen_lines) != shifts:
        problems.append(f"{len(seen_lines)} chain output lines for {shifts} shifts")
    compared = 0
    wrong = 0
    for chain in range(CHAINS):
        length = lengths[chain]
        column = CHAINS - 1 - chain
        for shift in range(length - 1, len(seen_lines)):
            expected = streams[chain][shift - length + 1] ^ (length & 1)
            compared += 1
            if seen_lines[shift][column] != str(expected):
                wrong += 1
    if wrong:
        problems.append(f"{wrong} of {compared} chain outputs wrong, so the load did not shift through")

    try:
        retention = common.macro_lines(log, "MEMORY RETENTION", "u_retention_check", RETENTION, macros)
    except common.SimulationError as error:
        retention = None
        problems.append(f"retention checkers: {error}")
    try:
        accesses = common.shift_accesses(log, macros)
    except common.SimulationError as error:
        accesses = None
        problems.append(f"macro access monitor: {error}")

    table = ["=================================  ================  =======  =======  ==========  "
             "========  ========",
             "macro                              type              changed  unknown  first word  "
             "reads     writes",
             "=================================  ================  =======  =======  ==========  "
             "========  ========"]
    changed_total = 0
    changed_macros = 0
    for macro, master in macros:
        row = f"{macro:<33}  {master:<16}  "
        if retention is None:
            row += f"{'-':<7}  {'-':<7}  {'-':<10}  "
        else:
            filled, words, changed, unknown, first = retention[macro]
            if filled != 1 or words != 256:
                problems.append(f"{macro}: filled {filled}, {words} words compared")
            changed_total += changed
            changed_macros += 1 if changed else 0
            row += f"{changed:<7}  {unknown:<7}  {first if changed else '-':<10}  "
        if accesses is None:
            row += "-         -"
        else:
            row += f"{accesses[macro][0]:<8}  {accesses[macro][1]}"
        table.append(row)
    table.append(table[0])

    passed = not problems and retention is not None and changed_total == 0
    words_line = (f"{changed_total} of {256 * len(macros)} words changed in {changed_macros} of "
                  f"{len(macros)} macros" if retention is not None else "not compared")
    report = [
        f"Netlist: {arguments.netlist}",
        f"Chains: {arguments.chains}",
        f"Fill: known words written into every macro model's array as scan_en rises",
        f"Shifts: {shifts} per chain, staggered by group as in the scan shift test, random load "
        f"(seed {arguments.seed}) for the longest chain, then flush while it unloads",
        "Compare: every word of every macro after scan_en falls and the next falling test_clk edge",
        f"Chain outputs: {compared - wrong} of {compared} as loaded",
        f"Words: {words_line}",
        f"Simulation time: {seconds:.0f} s",
        "",
    ] + table + [""] + (problems or (["every macro kept its contents"] if passed else
                                     [f"contents lost in {changed_macros} macros"]))
    common.finish(arguments.report, name, title, passed, report)


if __name__ == "__main__":
    main()
