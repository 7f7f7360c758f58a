#!/usr/bin/env python3
"""Four-state reset simulation: no control output unknown after both resets, through the first index reads."""

import argparse
import re
from pathlib import Path

import netsim_common as common

RESET_CYCLES = 40
CHECK_FROM = 12
TRAFFIC_FROM = 60
RUN_CYCLES = 3000
MIN_RESPONSES = 8


def run(label, files, work, seed):
    plusargs = [f"+reset_cycles={RESET_CYCLES}", f"+check_from={CHECK_FROM}",
                f"+traffic_from={TRAFFIC_FROM}", f"+run_cycles={RUN_CYCLES}"]
    code, log, seconds = common.simulate(work, label, files, "reset_x_tb", plusargs, seed=seed)
    outputs = re.findall(r"RESETX output (\S+) unknown (\d+) first (-?\d+) last (-?\d+) "
                         r"counted_from (-?\d+)", log)
    traffic = re.search(r"RESETX traffic configured (\d+) beats (\d+) of (\d+) index_reads (\d+) "
                        r"responses (\d+) records (\d+) memory_errors (\d+)", log)
    done = "RESETX DONE" in log and code == 0
    return done, outputs, traffic, seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--no-rtl", action="store_true", help="netlist only")
    arguments = parser.parse_args()

    name = "reset_x"
    title = "reset_x: control outputs after reset, four states from unknown"
    bench = [common.PROJECT / "tb" / "axi_index_memory.sv", common.PROJECT / "tb" / "reset_x_tb.sv"]
    try:
        models = common.prepare_models(arguments.work, arguments.platform)
        runs = [("netlist", models + [arguments.netlist] + bench)]
        if not arguments.no_rtl:
            runs.append(("rtl", models + common.rtl_files() + bench))
        results = []
        for label, files in runs:
            results.append((label,) + run(label, files, arguments.work, arguments.seed))
    except common.SimulationError as error:
        common.fail_to_run(arguments.report, name, title, error)

    passed = True
    lines = [
        f"Netlist: {arguments.netlist}",
        "Start: every register and macro word unknown (no random start), cell models without "
        "timing, so delays are zero",
        f"Stimulus: rst_n and cfg_rst_n low from time 0 for {RESET_CYCLES} core cycles, "
        f"then high; functional mode, every other input idle at 0 until core cycle "
        f"{TRAFFIC_FROM}; then the small index is programmed and enabled, the first batch of "
        f"the misses case streams in, and the index memory model serves the index reads; "
        f"{RUN_CYCLES} core cycles",
        f"Rule: every control output is 0 or 1 at each falling clk edge from core cycle "
        f"{CHECK_FROM} after both resets are applied to the end of the run, and the traffic "
        f"reaches at least {MIN_RESPONSES} index read responses",
        "Control outputs: cfg_phase, s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axi_arvalid, "
        "m_axi_rready, s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, "
        "s_axil_rvalid, mbist_done, mbist_fail",
        "",
    ]
    for label, done, outputs, traffic, seconds in results:
        lines.append(f"{label}: simulation {seconds:.1f} s")
        if not done or len(outputs) != 13 or not traffic:
            passed = False
            lines.append(f"{label}: run did not complete, see {Path(arguments.work) / label}.log")
            continue
        configured, beats, beat_total, reads, responses, records, errors = map(int, traffic.groups())
        lines.append(f"{label}: index programmed {'yes' if configured else 'no'}, {beats} of "
                     f"{beat_total} read stream beats taken, {reads} index reads, {responses} "
                     f"responses, {records} result records, {errors} index memory errors")
        if not configured or responses < MIN_RESPONSES:
            passed = False
            lines.append(f"{label}: the traffic did not reach {MIN_RESPONSES} index read responses")
        rule = "================  =================  ==================  =================  ================="
        lines += ["", rule,
                  "output            unknown samples    first unknown at    last unknown at    first counted at",
                  rule]
        for output, unknown, first, last, counted in outputs:
            lines.append(f"{output:<16}  {unknown:<17}  {first:<18}  {last:<17}  {counted}")
            if int(unknown) > 0:
                passed = False
        lines += [rule, ""]
    lines.append(f"Cycles are core cycles from the start; -1 means never unknown. Unknown samples "
                 f"are counted from core cycle {CHECK_FROM}.")
    common.finish(arguments.report, name, title, passed, lines)


if __name__ == "__main__":
    main()
