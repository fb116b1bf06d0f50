#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# run.py : clock gates held shut or open in the netlist
# ---------------------------------------------------------------------------
import argparse
import functools
import importlib.util
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
CHECKS = {"shut": REPOSITORY / "checks" / "gate_shut" / "run.py",
          "open": REPOSITORY / "checks" / "gate_open" / "run.py"}

# Gate cell of the kit and the testbench's instance of the chip
GATE_CELL = "sg13g2_slgcp_1"
CHIP_SCOPE = "dut"

# The enable net of a gate cell can drive other logic in the netlist, and a
# force on the GATE pin reaches the whole net. The probe forces the latch
# input inside the kit's model instead, the OR of GATE and SCE.
GATE_NODE = "int_fwire_test"

CELL_LINE = re.compile(rf"^\s*{GATE_CELL}\s+(\\\S+|\w+)\s*\(", re.M)


def load(name, path):
    spec = importlib.util.spec_from_file_location(name, path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


# ---------------------------------------------------------------------------
# Probe
# ---------------------------------------------------------------------------
def netlist_cells(netlist):
    cells = [name.lstrip("\\") for name in CELL_LINE.findall(Path(netlist).read_text())]
    if not cells:
        raise ValueError(f"no {GATE_CELL} in {netlist}")
    return cells


def write_probe(cells, top, path):
    """One probe for the whole netlist, with a branch for each gate cell."""
    prefix = f"{top}.{CHIP_SCOPE}"
    lines = [
        "// Written from the netlist's gate cells for the clock gate checks",
        "`timescale 1ns/1ps",
        "",
        "module gate_netlist_probe;",
        "",
        "  string mode;",
        "  string target;",
        "  int    held      = -1;",
        "  int    edges_in  = 0;",
        "  int    edges_out = 0;",
        "  int    edges_low = 0;",
        f"  string gates [{len(cells)}];",
        "",
        "  initial begin",
    ]
    for index, cell in enumerate(cells):
        lines.append(f'    gates[{index}] = "{prefix}.{cell.rsplit(".", 1)[0]}";')
    lines.append("    if ($test$plusargs(\"gate_list\")) begin")
    for cell in cells:
        for probe in ("GATE_SHUT", "GATE_OPEN"):
            lines += [f'      $display("{probe} gate {prefix}.{cell.rsplit(".", 1)[0]}");',
                      f'      $display("{probe} cell {prefix}.{cell}");']
    lines += [
        "      #1 $finish;",
        "    end",
        "    if ($value$plusargs(\"gate_shut=%s\", target))",
        "      mode = \"GATE_SHUT\";",
        "    else if ($value$plusargs(\"gate_open=%s\", target))",
        "      mode = \"GATE_OPEN\";",
        "    foreach (gates[index])",
        "      if (mode != \"\" && gates[index] == target)",
        "        held = index;",
        "    case (held)",
    ]
    for index, cell in enumerate(cells):
        pin = f"{prefix}.\\{cell} .{GATE_NODE}"
        lines.append(f"      {index}: if (mode == \"GATE_SHUT\") force {pin} = 1'b0; else force {pin} = 1'b1;")
    lines += [
        "      default: ;",
        "    endcase",
        "    if (held >= 0)",
        "      $display(\"%s held %s\", mode, target);",
        "  end",
        "",
    ]

    # Edges of the held gate only
    for index, cell in enumerate(cells):
        scope = f"{prefix}.\\{cell} "
        lines += [f"  always @(posedge {scope}.CLK)",
                  f"    if (held == {index})",
                  "      edges_in++;",
                  "",
                  f"  always @(posedge {scope}.GCLK)",
                  f"    if (held == {index}) begin",
                  "      edges_out++;",
                  f"      if (!{scope}.SCE)",
                  "        edges_low++;",
                  "    end",
                  ""]
    lines += [
        "  final",
        "    if (held >= 0 && mode == \"GATE_SHUT\")",
        "      $display(\"GATE_SHUT edges %s %0d\", target, edges_low);",
        "    else if (held >= 0)",
        "      $display(\"GATE_OPEN edges %s %0d %0d\", target, edges_in, edges_out);",
        "",
        "endmodule",
        "",
        f"bind {top} gate_netlist_probe u_gate_netlist_probe ();",
        "",
    ]
    Path(path).write_text("\n".join(lines))


# ---------------------------------------------------------------------------
# Simulator in place of the built program
# ---------------------------------------------------------------------------
def simulate(command, arguments, log_path, root, timeout, limits=None):
    start = time.monotonic()
    with open(log_path, "w") as log:
        log.write(" ".join([*command, *arguments]) + "\n")
        log.flush()
        process = subprocess.Popen([*command, *arguments], cwd=root, stdout=log, stderr=subprocess.STDOUT,
                                   start_new_session=True, preexec_fn=limits)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
    return status, log_path.read_text(errors="replace"), time.monotonic() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", choices=sorted(CHECKS), required=True)
    parser.add_argument("--netlist", required=True, help="flat netlist of the chip")
    parser.add_argument("--simulator", required=True, help="simulator command, before the files")
    parser.add_argument("--work", required=True, help="folder of the probe and the run logs")
    parser.add_argument("--root", default=str(REPOSITORY), help="checkout whose design.json is run")
    parser.add_argument("--power-only", help="text holding the power-only table, the specification by default")
    parser.add_argument("--long-cases", help="folder of the expected values of the long runs")
    parser.add_argument("--gate", action="append", default=[], help="run only this gate, as reported")
    parser.add_argument("-j", "--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=300, help="ceiling of one run in seconds")
    parser.add_argument("--period-ns", type=float, help="clk period, the first clock of design.json by default")
    parser.add_argument("models", nargs="+", help="kit cell and macro models")
    args = parser.parse_args()
    check = load(f"gate_{args.mode}", CHECKS[args.mode])
    shut = check if args.mode == "shut" else check.shut
    label = f"gate_{args.mode}_netlist"

    root = Path(args.root).resolve()
    work = Path(args.work).resolve()
    netlist = Path(args.netlist).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        design = json.loads((root / "design.json").read_text())
        top = design["bench"]["top"]
        cells = netlist_cells(netlist)
        probe = work / "gate_netlist_probe.sv"
        write_probe(cells, top, probe)
    except (OSError, KeyError, ValueError) as error:
        print(f"{label}: FAIL\n  {error}")
        return 1
    print(f"{label}: {len(cells)} gate cells in {netlist}")

    # The checks build once and run the program. Here every run starts the
    # simulator on the netlist, the bench files and the probe.
    command = [*shlex.split(args.simulator), *(str(Path(model).resolve()) for model in args.models), str(netlist),
               *design["bench"]["files"], str(probe)]
    shut.build = lambda *unused: command
    shut.simulate = functools.partial(simulate, limits=shut.limits)

    check_args = argparse.Namespace(root=str(root), work=str(work), models=args.models, extra=[], jobs=args.jobs,
                                    timeout=args.timeout, period_ns=args.period_ns, power_only=args.power_only,
                                    long_cases=args.long_cases, gate=args.gate)
    try:
        passed = check.check(check_args)
    except shut.CheckError as error:
        print(f"{label}: FAIL\n  {error}")
        return 1
    except (OSError, KeyError, ValueError) as error:
        print(f"{label}: FAIL\n  {type(error).__name__}: {error}")
        return 1
    print(f"{label}: PASS" if passed else f"{label}: FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
