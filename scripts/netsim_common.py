"""Simulator runs, model sets and reports shared by the netlist simulation scripts."""

import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
MACROS = ["fakeram7_256x256", "fakeram7_256x32", "fakeram_256x128", "fakeram_256x64"]
CELL_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]


class SimulationError(Exception):
    pass


def environment(name):
    value = os.environ.get(name, "").strip()
    if not value:
        raise SimulationError(f"{name} is not set (make variables of the tool include)")
    return value


def prepare_models(work, platform):
    """Cell models in the build folder, and the testbench's macro models.

    The kit models only RVT cells, so the LVT names are copies with the
    suffix changed. The macros take the testbench's models, which sign-off
    also uses, since the benches plant faults and count accesses in them.
    """
    models = Path(work) / "models"
    models.mkdir(parents=True, exist_ok=True)
    cells = Path(platform) / "verilog" / "stdcell"
    files = []
    for group in CELL_GROUPS:
        found = sorted(cells.glob(f"asap7sc7p5t_{group}_RVT_*.v"))
        if len(found) != 1:
            raise SimulationError(f"no single {group} cell model in {cells}")
        source = found[0]
        files.append(source)
        text = source.read_text()
        copy = models / source.name.replace("_RVT_", "_LVT_")
        copy.write_text(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_L", text))
        files.append(copy)
    macro_models = PROJECT / "tb" / "macro_models.sv"
    text = macro_models.read_text() if macro_models.exists() else ""
    for macro in MACROS:
        if not re.search(rf"^module {macro}\b", text, re.M):
            raise SimulationError(f"no model of {macro} in {macro_models}")
    files.append(macro_models)
    return files


def macro_instances(netlist):
    """Macro instances of a flat netlist in their order there, as (name, master)."""
    masters = "|".join(MACROS)
    found = re.findall(rf"^\s*({masters})\s+(\\\S+|[A-Za-z_]\w*)\s*\(",
                       Path(netlist).read_text(), re.M)
    if not found:
        raise SimulationError(f"no macro instances in {netlist}")
    return [(name.lstrip("\\"), master) for master, name in found]


def macro_lines(log, tag, instance, pattern, macros):
    """Figures of the lines that a bound checker prints for each macro.

    Each line begins with tag, and its hierarchical name ends with the bound
    instance inside the macro under the testbench's dut. Every macro of the
    netlist must have exactly one line that parses.
    """
    shape = re.compile(rf"^{re.escape(tag)} {pattern} at \w+\.dut\.(\S+)\.{re.escape(instance)}$")
    figures = {}
    for line in log.splitlines():
        if not line.startswith(tag + " "):
            continue
        match = shape.match(line.strip())
        if not match:
            raise SimulationError(f"unreadable line: {line.strip()}")
        name = match.groups()[-1]
        if name in figures:
            raise SimulationError(f"two lines for {name}: {line.strip()}")
        figures[name] = [int(value) for value in match.groups()[:-1]]
    names = [name for name, master in macros]
    missing = [name for name in names if name not in figures]
    extra = sorted(set(figures) - set(names))
    if missing:
        raise SimulationError(f"no '{tag}' line for {len(missing)} of {len(names)} macros "
                              f"(first {missing[0]})")
    if extra:
        raise SimulationError(f"'{tag}' line for {extra[0]}, not a macro of the netlist")
    return figures


SHIFT_ACCESS = r"reads (\d+) writes (\d+) unknown_we (\d+) unknown_ce (\d+)"


def shift_accesses(log, macros):
    """Per macro: reads, writes, unknown write enable and unknown ce_in edges while scan_en is high."""
    return macro_lines(log, "MACRO SHIFT ACCESS", "u_shift_monitor", SHIFT_ACCESS, macros)


def rtl_files():
    """RTL of design.json, or of the design description that NETSIM_DESIGN names."""
    import json
    import os
    design = json.loads((PROJECT / os.environ.get("NETSIM_DESIGN", "design.json")).read_text())
    return [PROJECT / name for name in design["files"]]


def write_file_list(path, files):
    for name in files:
        if not Path(name).exists():
            raise SimulationError(f"input {name} missing")
    Path(path).write_text("".join(f"{Path(name).resolve()}\n" for name in files))
    return path


def simulate(work, name, files, top, plusargs, seed=1, random_start=False,
             activity=None, activity_from_ps=None, stop_ps=None, timeout_s=3600):
    """One simulator run from the project folder; returns (exit code, log text, seconds)."""
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    file_list = write_file_list(work / f"{name}.f", files)
    values = {
        "work": str(work),
        "files": str(file_list),
        "top": top,
        "seed": str(seed),
        "saif": str(activity) if activity else "",
        "scope": f"{top}.dut",
        "from_ps": str(activity_from_ps or 0),
        "stop_ps": str(stop_ps or 0),
    }
    command = environment("NETSIM_COMMAND").format(**values)
    if random_start:
        command += " " + environment("NETSIM_RANDOM_START").format(**values)
    if activity:
        command += " " + environment("NETSIM_ACTIVITY").format(**values)
    if stop_ps:
        command += " " + environment("NETSIM_STOP").format(**values)
    command += " " + " ".join(shlex.quote(argument) for argument in plusargs)
    log_path = work / f"{name}.log"
    start = time.monotonic()
    with open(log_path, "w") as log:
        log.write(command + "\n")
        log.flush()
        try:
            result = subprocess.run(shlex.split(command), cwd=PROJECT, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=timeout_s)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
    seconds = time.monotonic() - start
    text = log_path.read_text(errors="replace")
    if code is None:
        raise SimulationError(f"{name}: no end after {timeout_s} s (log {log_path})")
    return code, text, seconds


def write_report(path, name, title, verdict, lines):
    path = Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    body = [title, "=" * len(title), ""] + lines + ["", f"{verdict} {name}"]
    path.write_text("\n".join(body) + "\n")
    print("\n".join(body))


def finish(report, name, title, passed, lines):
    write_report(report, name, title, "PASS" if passed else "FAIL", lines)
    sys.exit(0 if passed else 1)


def fail_to_run(report, name, title, error):
    write_report(report, name, title, "FAIL", [f"could not run: {error}"])
    sys.exit(1)
