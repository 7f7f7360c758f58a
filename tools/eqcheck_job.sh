#!/bin/sh
# Writes the eqcheck job for the synthesized netlist against the RTL and runs it.
# Usage: eqcheck_job.sh SYNTH_DIR WORK_DIR THREADS LIBERTY...
# eqcheck refuses inputs in its working folder and paths through links, so the
# inputs are copied one folder below the real working folder.
set -e
synth=$1
work=$(mkdir -p "$2" && realpath "$2")
threads=$3
shift 3

rm -rf "$work/in" "$work/report.json"
mkdir -p "$work/in"
cp "$synth/reference.v" "$synth/reference.v.boxes" "$synth/aln_engine.v" "$work/in/"
cp -r "$synth/hints" "$work/in/hints"

libs=""
for lib in "$@"; do
  libs="$libs${libs:+, }'$lib'"
done

# The reference holds x where the RTL leaves a value open (findings x), so
# any value passes there. Both clocks tick, so the pulse guard is off and
# crossings are not judged here. Inferred clock gates count as enables.
# Both resets are held with test mode off, whose reset bypass would
# otherwise let the netlist start in states that the RTL never reaches.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/aln_engine.v', 'in/reference.v.boxes']
verilog_design1_top: 'aln_engine'
verilog_design2_top: 'aln_engine'
liberty_files: [$libs]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'test_clk']
reset: {rst_n: 0, cfg_rst_n: 0, test_mode: 0}
reset_cycles: 16
control_rule: off
clock_gates: as_enables
hints: ['in/hints']
report_json: report.json
log_file: eqcheck.log
threads: $threads
budget_wall_s: ${EQCHECK_BUDGET:-600}
JOB

cd "$work"
eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$?
tail -5 run.log
exit $status
