#!/bin/sh
# Proves a netlist of aln_engine equal to the RTL in functional mode with eqcheck.
# Usage: eqcheck_job.sh SYNTH_DIR WORK_DIR THREADS LIBERTY...
# EQUIVALENCE_UNGATED names a synthesis of the same RTL by the same script
# with clock gating off, and EQUIVALENCE_NETLIST the netlist to prove (by
# default the synthesized one). EQUIVALENCE_STEPS limits the run to some of
# the steps rtl_ungated, ungated_gated, gated_unbalanced and balance, and
# EQUIVALENCE_EXPECT_DIFFERENCE turns the run into the refusal of a faulty
# netlist. EQUIVALENCE_WRONG_ENABLE names a clock gate whose enable stands
# in for the second shared gate's in the balance step, as its faulty case.
# Only exit code 0 passes.
#
# eqcheck finds no register relation between the RTL and a netlist with
# inferred clock gates, so the ungated netlist bridges the gates. Its
# registers match those of the gated netlist one to one, which lets that
# step compare register by register. It is proved on both sides, so nothing
# in it is trusted.
set -e
synth=$(realpath "$1")
work=$(mkdir -p "$2" && realpath "$2")
threads=$3
shift 3
scripts=$(realpath "$(dirname "$0")/../scripts")
steps=${EQUIVALENCE_STEPS:-rtl_ungated ungated_gated gated_unbalanced balance}
budget=${EQUIVALENCE_BUDGET:-1200}
ungated=$(realpath "${EQUIVALENCE_UNGATED:?names no ungated synthesis}")
netlist=$(realpath "${EQUIVALENCE_NETLIST:-$synth/aln_engine.v}")

libs=""
for lib in "$@"; do
  libs="$libs${libs:+, }'$lib'"
done

# Inputs
# eqcheck refuses inputs in its working folder and paths through links, so
# they are copied one folder below the real working folder.
rm -rf "$work/in" "$work"/*.yaml "$work"/*.json "$work"/*.log "$work"/*.out
mkdir -p "$work/in"
cp "$synth/reference.v.boxes" "$work/in/"
cp -r "$ungated/hints" "$work/in/ungated_hints"

# Scan outputs off every design
# The RTL ties scan_out low and the layout drives it from the chain ends.
# The port carries only chain data, so no copy keeps it as an output.
python3 - "$work/in" "$synth/reference.v" reference.v "$ungated/aln_engine.v" ungated.v \
  "$synth/aln_engine.v" gated.v "$netlist" netlist.v <<'PY'
import re
import sys

folder = sys.argv[1]
for source, name in zip(sys.argv[2::2], sys.argv[3::2]):
    text = open(source).read()
    header_end = text.index(');') + 2
    header = text[:header_end]
    body = text[header_end:]
    header, count = re.subn(r'\s*\bscan_out\s*,', '', header, count=1)
    if count == 0:
        header, count = re.subn(r',\s*\bscan_out\s*(?=\))', '', header, count=1)
    declaration = re.search(r'^\s*output\s+(\[[^\]]*\]\s*)?scan_out\s*;[ \t]*$', body, re.M)
    if count != 1 or declaration is None:
        sys.exit('%s: no output port scan_out' % source)
    if re.search(r'^\s*wire\s+(\[[^\]]*\]\s*)?scan_out\s*;', body, re.M):
        wire = ''
    else:
        wire = '\n  wire %sscan_out;' % (declaration.group(1) or '')
    body = body[:declaration.start()] + wire + body[declaration.end():]
    open('%s/%s' % (folder, name), 'w').write(header + body)
PY

# Functional mode
# test_mode and scan_en are low in functional mode. That holds the scan flops
# on their data inputs and the root clock switch on clk, while test_clk runs
# free as a clock of its own. mbist_mode stays free, so self-test, which
# keeps both pins low, is proved too. Shift and capture are not: the scan
# shift simulation and sign-off's checks of those modes cover them. The
# golden's root clock is a switch of two gated clocks, which the pulse guard
# cannot judge, so the guard is off.
prove() {
  step=$1
  golden=$2
  candidate=$3
  shift 3
  case " $steps " in
    *" $step "*) ;;
    *) echo "$step: not run"; return 0 ;;
  esac
  cat > "$work/$step.yaml" <<JOB
input_paths:
  - ['in/$golden', 'in/reference.v.boxes']
  - ['in/$candidate', 'in/reference.v.boxes']
verilog_design1_top: 'aln_engine'
verilog_design2_top: 'aln_engine'
liberty_files: [$libs]
clock: ['clk', 'test_clk']
constants: {test_mode: 0, scan_en: 0}
control_rule: off
report_json: $step.json
log_file: $step.log
threads: $threads
budget_wall_s: $budget
JOB
  for key in "$@"; do
    echo "$key" >> "$work/$step.yaml"
  done

  echo "$step: $golden against $candidate"
  (cd "$work" && eqcheck --config "$step.yaml" > "$step.out" 2>&1) && status=0 || status=$?
  grep -v 'search is at work' "$work/$step.out" | tail -1
  if [ -n "${EQUIVALENCE_EXPECT_DIFFERENCE:-}" ]; then
    expect_difference "$step" $status
  elif [ $status -ne 0 ]; then
    exit $status
  fi
}

# Refusal of a netlist with a known fault
# EQUIVALENCE_EXPECT_DIFFERENCE names the flop or the output port behind the
# fault. The step must end NOT EQUIVALENT (exit 1), or without an answer
# (exit 2) where the report names that flop's data, or that port, as
# differing, as eqcheck does when a paired register's data or an output
# differs while some registers find no partner. Any other end, a pass
# included, fails the job.
expect_difference() {
  case $2 in
    1|2) ;;
    *) echo "$1: exit $2, where a difference was expected"; exit 1 ;;
  esac
  python3 - "$work/$1.json" "$EQUIVALENCE_EXPECT_DIFFERENCE" $2 <<'PY'
import json
import sys

report, flop, status = sys.argv[1], sys.argv[2], int(sys.argv[3])
data = json.load(open(report))
named = [reason["detail"] for reason in data.get("reasons", [])
         if flop + ":data differs" in reason["detail"] or reason["detail"].startswith(flop + " differs")]
if status == 1 or named:
    print("%s: refused, %s" % (data["verdict"], named[0] if named else "a difference was proved"))
    sys.exit(0)
sys.exit("%s: %s without naming %s" % (data["verdict"], data.get("why", ""), flop))
PY
}

# RTL against the ungated netlist
# Registers that no reset sets power up as whatever serves. The reference
# holds x only where the RTL leaves a value open, so any value passes there.
prove rtl_ungated reference.v ungated.v \
  "mode: replace" \
  "reset: {rst_n: 0, cfg_rst_n: 0}" \
  "reset_cycles: 16" \
  "golden_x: dont_care" \
  "coarse_cells: true" \
  "hints: ['in/ungated_hints']"

# Ungated against gated netlist
prove ungated_gated ungated.v gated.v \
  "registers: paired" \
  "clock_gates: as_enables"

# Routed netlist
# The layout's group balance moves flops and synthesized gates between the
# groups' shared gates, and the scan chains add lockup latches. A copy of
# the routed netlist with every move undone pairs register by register with
# the gated netlist, to which the routed netlist's lockup latches are added
# unread. The balance itself is proved last.
if [ "$netlist" != "$synth/aln_engine.v" ]; then
  python3 "$scripts/equivalence_netlists.py" lockups "$work/in/gated.v" "$work/in/netlist.v" \
    "$work/in/gated_lockups.v"
  python3 "$scripts/equivalence_netlists.py" unbalance "$work/in/gated.v" "$work/in/netlist.v" \
    "$work/in/unbalanced.v" "$work/moves.txt"

  prove gated_unbalanced gated_lockups.v unbalanced.v \
    "registers: paired" \
    "clock_gates: as_enables"

  # Group balance
  # The balance moves units between the groups' shared gates only, which
  # unbalance checks. Outside shift, all four gates are to open on one
  # enable from one clock. The script checks that their clocks come from one
  # source through buffers, and the proof shows their enables equal in every
  # state, with the first gate's enable and each gate's own brought out as
  # ports of two copies of the routed netlist. From the first low phase of
  # the clock on, a unit then sees the same pulses on any of the four gates,
  # so the routed netlist acts as the copy with the moves undone. A search
  # for a register relation between those two netlists after the reset
  # ended without an answer in 460 to 635 s, since every gate's latch powers
  # up free.
  if grep -qv '^#' "$work/moves.txt"; then
    python3 "$scripts/equivalence_netlists.py" enables "$work/in/netlist.v" \
      "$work/in/enables_each.v" "$work/in/enables_first.v" \
      ${EQUIVALENCE_WRONG_ENABLE:+--wrong-enable "$EQUIVALENCE_WRONG_ENABLE"}
    prove balance enables_first.v enables_each.v \
      "registers: paired" \
      "clock_gates: as_enables"
  else
    echo "balance: no unit moved, so the copy with the balance undone is the routed netlist"
  fi
fi
