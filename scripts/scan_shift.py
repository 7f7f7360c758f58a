#!/usr/bin/env python3
"""Scan shift simulation of the final netlist through every chain."""

import argparse
import random
import re
import sys
from pathlib import Path

import netsim_common as common
import saif_pins

CHAINS = 16
GROUPS = 4
FIRST_PULSE_EDGE = 10
TEST_CLOCK_NS = 2.5
START_EDGE = 60
FLUSH = (0, 0, 1, 1)


def read_chains(path):
    lengths = {}
    groups = {}
    lockups = {}
    counted = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) < 3 or words[0] != "chain":
            continue
        chain = int(words[1])
        if words[2] == "flop":
            counted[chain] = counted.get(chain, 0) + 1
        elif words[2] == "group":
            summary = re.match(r"chain (\d+) group (\d+) length (\d+) lockups (\d+)", line)
            if not summary:
                raise common.SimulationError(f"unreadable chain line: {line}")
            groups[chain] = int(summary.group(2))
            lengths[chain] = int(summary.group(3))
            lockups[chain] = int(summary.group(4))
    if sorted(lengths) != list(range(CHAINS)):
        raise common.SimulationError(f"chain list names chains {sorted(lengths)}, expected 0 to {CHAINS - 1}")
    for chain in range(CHAINS):
        if counted.get(chain, 0) != lengths[chain]:
            raise common.SimulationError(
                f"chain {chain}: {counted.get(chain, 0)} flops listed, length {lengths[chain]}")
        if groups[chain] != chain // (CHAINS // GROUPS):
            raise common.SimulationError(f"chain {chain} is in group {groups[chain]}")
    return lengths, lockups


def chain_streams(lengths, shifts, seed):
    """Flush pattern for one chain length, then random bits, then flush again."""
    generator = random.Random(seed)
    streams = []
    for chain in range(CHAINS):
        length = lengths[chain]
        stream = []
        for shift in range(shifts):
            if length <= shift < 2 * length:
                stream.append(generator.getrandbits(1))
            else:
                stream.append(FLUSH[shift % len(FLUSH)])
        streams.append(stream)
    return streams


def edge_time_ps(edge):
    return int(round((TEST_CLOCK_NS / 2 + TEST_CLOCK_NS * (edge - 1)) * 1000))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--saif", required=True)
    parser.add_argument("--monitor", required=True,
                        help="bench file that binds the macro access monitor")
    parser.add_argument("--max-macro-accesses", type=int, default=None,
                        help="fail above this many macro accesses while shifting")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--warm-shifts", type=int, default=64)
    arguments = parser.parse_args()

    title = "scan_shift: staggered scan shift of the final netlist"
    try:
        lengths, lockups = read_chains(arguments.chains)
        macros = common.macro_instances(arguments.netlist)
        longest = max(lengths.values())
        shifts = 3 * longest
        streams = chain_streams(lengths, shifts, arguments.seed)

        # pattern file, chain 15 first in each line
        work = Path(arguments.work)
        work.mkdir(parents=True, exist_ok=True)
        pattern_path = work / "pattern.txt"
        seen_path = work / "seen.txt"
        seen_path.unlink(missing_ok=True)
        lines = []
        for shift in range(shifts):
            lines.append("".join(str(streams[chain][shift]) for chain in reversed(range(CHAINS))))
        pattern_path.write_text("\n".join(lines) + "\n")

        # activity from group 0's pulse after the warm shifts to the end
        window_edge = START_EDGE + FIRST_PULSE_EDGE + GROUPS * arguments.warm_shifts
        window_start_ps = edge_time_ps(window_edge) - 500
        Path(arguments.saif).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.saif).unlink(missing_ok=True)
        files = common.prepare_models(work, arguments.platform)
        files += [arguments.monitor, arguments.netlist, common.PROJECT / "tb" / "scan_shift_tb.sv"]
        plusargs = [f"+pattern={pattern_path}", f"+seen={seen_path}", f"+shifts={shifts}",
                    f"+start_edge={START_EDGE}"]
        nets = work / "shift_nets.saif"
        nets.unlink(missing_ok=True)
        code, log, seconds = common.simulate(work, "shift", files, "scan_shift_tb", plusargs,
                                             seed=arguments.seed, activity=nets,
                                             activity_from_ps=window_start_ps)
        if nets.exists():
            saif_pins.expand(arguments.netlist, nets, arguments.saif)
    except common.SimulationError as error:
        common.fail_to_run(arguments.report, "scan_shift", title, error)

    # shift results
    problems = []
    if code != 0 or "SHIFT DONE" not in log:
        problems.append(f"simulation ended with exit code {code} before the last shift")
    if not seen_path.exists():
        common.finish(arguments.report, "scan_shift", title, False,
                      problems + ["no chain outputs written"])
    seen_lines = seen_path.read_text().split()
    if len(seen_lines) != shifts:
        problems.append(f"{len(seen_lines)} output lines for {shifts} shifts")

    # Every flop inverts (QN only), so the output after shift s is the input
    # bit of shift s - L + 1, inverted when the length L is odd.
    table = ["======  =====  ======  =======  ============  ============  ==========",
             "chain   group  length  lockups  flush errors  random errs   unknown",
             "======  =====  ======  =======  ============  ============  =========="]
    total_errors = 0
    for chain in range(CHAINS):
        length = lengths[chain]
        invert = length & 1
        flush_errors = 0
        random_errors = 0
        unknown = 0
        first = None
        column = CHAINS - 1 - chain
        for shift in range(length - 1, min(shifts, len(seen_lines))):
            expected = streams[chain][shift - length + 1] ^ invert
            value = seen_lines[shift][column]
            if value == str(expected):
                continue
            if value not in "01":
                unknown += 1
            source = shift - length + 1
            if length <= source < 2 * length:
                random_errors += 1
            else:
                flush_errors += 1
            if first is None:
                first = shift
        total_errors += flush_errors + random_errors
        table.append(f"{chain:<6}  {chain // 4:<5}  {length:<6}  {lockups[chain]:<7}  "
                     f"{flush_errors:<12}  {random_errors:<12}  {unknown}")
        if first is not None:
            problems.append(f"chain {chain}: first wrong output after shift {first + 1}")
    table.append(table[0])

    # macro accesses, from the monitor's line for each macro
    try:
        accesses = common.shift_accesses(log, macros)
    except common.SimulationError as error:
        accesses = None
        problems.append(f"macro access monitor: {error}")
    if accesses is None:
        access_line = "not counted, the monitor's lines are missing or unreadable"
        access_table = []
    else:
        reads, writes, unknown_we, unknown_ce = (sum(figures[column] for figures in accesses.values())
                                                 for column in range(4))
        touched = sum(1 for figures in accesses.values() if any(figures[:3]))
        access_line = (f"{reads + writes + unknown_we} at {touched} of {len(macros)} macros "
                       f"({reads} reads, {writes} writes, {unknown_we} with we_in unknown) and "
                       f"{unknown_ce} clock edges with ce_in unknown, counted at each macro clock "
                       "edge with ce_in high while scan_en is high")
        access_table = ["=================================  ================  ========  ========  "
                        "==========  ==========",
                        "macro                              type              reads     writes    "
                        "we unknown  ce unknown",
                        "=================================  ================  ========  ========  "
                        "==========  =========="]
        for name, master in macros:
            figures = accesses[name]
            access_table.append(f"{name:<33}  {master:<16}  {figures[0]:<8}  {figures[1]:<8}  "
                                f"{figures[2]:<10}  {figures[3]}")
        access_table.append(access_table[0])
        limit = arguments.max_macro_accesses
        if limit is not None and reads + writes + unknown_we > limit:
            problems.append(f"{reads + writes + unknown_we} macro accesses while shifting, {limit} allowed")

    saif = Path(arguments.saif)
    if not saif.exists() or saif.stat().st_size == 0:
        problems.append(f"no activity written to {saif}")
    window_ns = (edge_time_ps(START_EDGE + FIRST_PULSE_EDGE + GROUPS * shifts) - window_start_ps) / 1000
    report = [
        f"Netlist: {arguments.netlist}",
        f"Chains: {arguments.chains}",
        f"Shifts: {shifts} per chain at test_clk {TEST_CLOCK_NS} ns, one pulse per group in four "
        f"test_clk cycles, group 0 on edge {FIRST_PULSE_EDGE} after scan_en rises",
        f"Pattern: 0011 flush for one chain length, random (seed {arguments.seed}) for one chain "
        f"length, then flush; every output from shift L on is compared",
        f"Start: four-state from unknown, resets applied for 30 core cycles",
        f"Activity: {saif}, from {window_start_ps / 1000:.1f} ns (group 0 pulse after "
        f"{arguments.warm_shifts} shifts) to the end of shifting, about {window_ns:.0f} ns",
        f"Macro accesses while shifting: {access_line}",
        f"Simulation time: {seconds:.0f} s",
        "",
    ] + table + [""] + access_table + ([""] if access_table else []) + (
        problems or ["every chain returned the flush and the random pattern"])
    common.finish(arguments.report, "scan_shift", title, not problems and total_errors == 0, report)


if __name__ == "__main__":
    main()
