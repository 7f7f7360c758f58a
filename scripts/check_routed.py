#!/usr/bin/env python3
"""Routed layout check for CI: router violations, unrouted nets, and slack against the pending list."""

import argparse
import re
import sys


def count_violations(path):
    with open(path) as report:
        return sum(1 for line in report if line.lstrip().startswith("violation type"))


def unrouted_nets(path):
    unrouted = []
    in_nets = False
    name = None
    pins = 0
    routed = False
    with open(path) as layout:
        for line in layout:
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                pins = 0
                routed = False
            pins += len(re.findall(r"\( (?!\d|\*|-\d)\S+ \S+ \)", stripped))
            if "+ ROUTED" in stripped:
                routed = True
            if stripped.endswith(";") and name is not None:
                if pins >= 2 and not routed:
                    unrouted.append(name)
                name = None
    if not in_nets:
        raise ValueError(f"no NETS section in {path}")
    return unrouted


def slack_figures(path):
    figures = {}
    with open(path) as report:
        for line in report:
            match = re.match(r"^(before|after) (setup|hold)_(slow|fast)_ps (-?[\d.]+)$", line.strip())
            if match:
                stage, kind, corner, value = match.groups()
                figures.setdefault(stage, {})[f"{kind}_{corner}"] = float(value)
    stage = "after" if "after" in figures else "before"
    if stage not in figures or len(figures[stage]) != 4:
        raise ValueError(f"no complete slack figures in {path}")
    return stage, figures[stage]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--drc", action="append", required=True)
    parser.add_argument("--timing", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    failed = False
    try:
        with open(args.pending) as pending_file:
            pending = [line.split()[0] for line in pending_file if line.strip()]

        violations = {path: count_violations(path) for path in args.drc}
        total = sum(violations.values())
        failed |= total > 0
        lines.append(f"{'FAIL' if total else 'PASS'} router violations: {total} ("
                     + ", ".join(f"{count} in {path}" for path, count in violations.items()) + ")")

        unrouted = unrouted_nets(args.layout)
        failed |= bool(unrouted)
        lines.append(f"{'FAIL' if unrouted else 'PASS'} unrouted nets: {len(unrouted)}"
                     + (f" ({', '.join(unrouted[:5])})" if unrouted else ""))

        stage, figures = slack_figures(args.timing)
        for kind in ("setup", "hold"):
            worst = min(figures[f"{kind}_slow"], figures[f"{kind}_fast"])
            # A sign-off row, or the project's own row where the stage's timing and sign-off's disagree
            listed = any(key.startswith((f"aln_engine:slack:{kind}", f"routed_slack:{kind}")) for key in pending)
            if worst >= 0:
                verdict = "PASS"
            elif listed:
                verdict = "OPEN"
            else:
                verdict = "FAIL"
                failed = True
            lines.append(f"{verdict} {kind} slack {stage} the ECO stage: slow {figures[f'{kind}_slow']:.1f} ps, "
                         f"fast {figures[f'{kind}_fast']:.1f} ps"
                         + (", listed in the pending list" if verdict == "OPEN" else ""))
    except (OSError, ValueError, IndexError) as error:
        lines.append(f"FAIL the check could not run: {error}")
        failed = True

    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
