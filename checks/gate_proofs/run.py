#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# run.py : formal proofs of the power-only clock gates
# ---------------------------------------------------------------------------
import argparse
import concurrent.futures
import csv
import importlib.util
import json
import os
import re
import shutil
import subprocess
import sys
import time
from dataclasses import dataclass
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent

# The power-only table is read as the held-open check reads it
_spec = importlib.util.spec_from_file_location("gate_open", REPOSITORY / "checks" / "gate_open" / "run.py")
gate_open = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(gate_open)
CheckError = gate_open.CheckError

UNPROVED_LIST = HERE / "unproved.txt"
JOB_TEMPLATE = HERE / "gate_proof.sby.in"
KIT_CELLS = HERE / "gate_cells.sv"
CORE = "rtl/sqm_core.sv"


@dataclass
class Unit:
    pair: str
    rtl: list
    harness: list
    script: str = ""


# Units that hold power-only gates, with the pair that holds both copies
UNITS = {
    "reg_file": Unit("reg_file_pair",
                     ["sqm_cfg_pkg.sv", "sqm_regs_pkg.sv", "clock_gate.sv", "sync_bit.sv", "reg_file.sv"],
                     ["reg_file_pair.sv"]),
    "engine_ctrl": Unit("engine_ctrl_pair",
                        ["sqm_cfg_pkg.sv", "sqm_regs_pkg.sv", "clock_gate.sv", "engine_ctrl.sv"],
                        ["engine_ctrl_pair.sv"]),
    "readout": Unit("readout_pair",
                    ["sqm_cfg_pkg.sv", "clock_gate.sv", "readout.sv"],
                    ["readout_pair.sv"]),
    # The command bank follows the ring stage, so its proof takes the stage
    # and the ring clock with the register file
    "ring_reg_file": Unit("ring_reg_pair",
                          ["sqm_cfg_pkg.sv", "sqm_regs_pkg.sv", "clock_gate.sv", "sync_bit.sv", "reset_sync.sv",
                           "ring_stage.sv", "reg_file.sv"],
                          ["ring_reg_pair.sv"]),
    # The open copy reads the SRAM data of the design's copy, and the job
    # leaves that data undriven, so the solver chooses it
    "lane": Unit("lane_pair",
                 ["sqm_cfg_pkg.sv", "sqm_regs_pkg.sv", "clock_gate.sv", "reset_sync.sv",
                  "ca_code_gen.sv", "bin_classify.sv", "wipeoff.sv", "channel_state.sv", "prompt_corr.sv",
                  "hist_update.sv", "lane.sv"],
                 ["engine_env.sv", "hist_ram_cut.sv", "lane_pair.sv"],
                 "connect -set u_open.rd_data_i u_design.rd_data_i\n"
                 "connect -set u_open.rd_data_q u_design.rd_data_q"),
}

# Facts of a neighbouring unit that a pair assumes, each proved by its own
# job beside the gate proofs
NEIGHBOUR_JOBS = {
    "engine_proof.sby": Unit("engine_claims",
                             ["sqm_cfg_pkg.sv", "sqm_regs_pkg.sv", "clock_gate.sv", "engine_ctrl.sv"],
                             ["engine_claims.sv"]),
    # The readout's gather path runs through each lane's gate and
    # hist_update, which the job takes from the RTL
    "readout_proof.sby": Unit("readout_claims",
                              ["sqm_cfg_pkg.sv", "sqm_regs_pkg.sv", "clock_gate.sv", "clock_div2.sv", "reset_sync.sv",
                               "engine_ctrl.sv", "readout.sv", "readout_tx.sv", "hist_update.sv"],
                              ["readout_claims.sv"]),
}

# Gates whose proof needs a larger unit than the module that holds them
GATE_UNITS = {("reg_file", "u_cg_command"): "ring_reg_file"}

# One gate of each unit that is not power-only, on which the same job must fail
DEMONSTRATIONS = {
    "u_reg_file": "u_cg_response",
    "u_engine_ctrl": "u_cg_sample",
    "u_readout": "g_dump_seq[0].u_cg_dump_seq",
    "u_lane0": "u_state.g_entry[0].u_cg_entry",
}

DONE_LINE = re.compile(r"DONE \((\w+), rc=(\d+)\)")
FAILED_STEP = re.compile(r"failed assertion .* step (\d+)")


@dataclass
class Job:
    gate: str
    instance: str
    module: str
    path: str
    parameters: dict
    wanted: str
    result: str = "error"
    message: str = ""
    depth: int = None
    seconds: float = 0.0
    job_file: str = ""


# ---------------------------------------------------------------------------
# Gates
# ---------------------------------------------------------------------------
def core_instances():
    """Instances of sqm_core, with their module and parameters."""
    text = (REPOSITORY / CORE).read_text()
    pattern = re.compile(r"^\s*(\w+)\s*(?:#\s*\((.*?)\)\s*)?(u_\w+)\s*\(", re.M | re.S)
    instances = {}
    for module, parameters, name in pattern.findall(text):
        values = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]+?)\s*\)", parameters or ""))
        instances[name] = (module, values)
    return instances


def split_gate(name, instances):
    """u_core.UNIT.GATE into the matching instances and the gate path."""
    parts = name.split(".")
    if len(parts) < 3 or parts[0] != "u_core":
        raise CheckError(f"gate {name} is not inside u_core")
    expression = re.compile(re.escape(parts[1]).replace(r"\*", r"\w+"))
    matches = sorted(instance for instance in instances if expression.fullmatch(instance))
    if not matches:
        raise CheckError(f"unit {parts[1]} of gate {name} matches no instance of sqm_core")
    return matches, ".".join(parts[2:])


def matches(pattern, gate):
    """A gate name against a table name, where * stands for one level."""
    return re.fullmatch(re.escape(pattern).replace(r"\*", r"\w+"), gate) is not None


def read_unproved(path, listed):
    """Gates given up with a reason, each one a power-only gate."""
    unproved = {}
    if not path.exists():
        return unproved
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(None, 1)
        if len(fields) < 2:
            raise CheckError(f"{path.name} line {number}: a gate without a reason")
        gate = f"u_core.{fields[0]}"
        if gate not in listed:
            raise CheckError(f"{path.name} line {number}: {fields[0]} is not a power-only gate")
        unproved[gate] = fields[1].strip()
    return unproved


# ---------------------------------------------------------------------------
# Jobs
# ---------------------------------------------------------------------------
def label(job):
    return re.sub(r"[^\w.]+", "_", f"{job.instance}.{job.path}").strip("_")


def copy_sources(unit, folder):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    sources = [REPOSITORY / "rtl" / name for name in unit.rtl] + [HERE / name for name in unit.harness]
    sources.append(KIT_CELLS)
    for source in sources:
        if not source.is_file():
            raise CheckError(f"no {source}")
        shutil.copy(source, folder)
    return sources


def prepare(job, work):
    if job.job_file:
        folder = work / Path(job.job_file).stem
        copy_sources(NEIGHBOUR_JOBS[job.job_file], folder)
        shutil.copy(HERE / job.job_file, folder / "gate_proof.sby")
        return folder

    unit = UNITS.get(GATE_UNITS.get((job.module, job.path), job.module))
    if unit is None:
        raise CheckError(f"no proof pair for module {job.module} of {job.gate}")
    folder = work / label(job)
    sources = copy_sources(unit, folder)

    # The gate is held open by a defparam on its kit cell in the open copy.
    # A path that names no cell ends the elaboration with an error.
    lines = ["module held_gate;"]
    lines += [f"  defparam {unit.pair}.{name} = {value};" for name, value in job.parameters.items()]
    lines.append(f"  defparam {unit.pair}.OPEN_GATE = \"{job.path}\";")
    lines.append(f"  defparam {unit.pair}.u_open.{job.path}.u_cell.HELD_OPEN = 1'b1;")
    lines.append("endmodule")
    (folder / "held_gate.sv").write_text("\n".join(lines) + "\n")

    files = [source.name for source in sources] + ["held_gate.sv"]
    text = JOB_TEMPLATE.read_text()
    text = text.replace("@PAIR@", unit.pair).replace("@FILES@", " ".join(files))
    text = text.replace("@SCRIPT@", unit.script).replace("@FILE_LIST@", "\n".join(files))
    (folder / "gate_proof.sby").write_text(text)
    return folder


def run_job(job, work, timeout):
    try:
        folder = prepare(job, work)
    except CheckError as error:
        job.result, job.message = "error", str(error)
        return job
    log = folder / "sby.log"

    # abc hangs on a long TMPDIR, so the solvers get a short one
    environment = dict(os.environ, TMPDIR="/tmp")
    start = time.monotonic()
    with open(log, "w") as out:
        process = subprocess.Popen(["sby", "-f", "gate_proof.sby"], cwd=folder, env=environment, stdout=out,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, 9)
            process.wait()
            status = None
    job.seconds = time.monotonic() - start

    text = log.read_text(errors="replace")
    done = DONE_LINE.search(text)
    if status is None:
        job.result, job.message = "undecided", f"no verdict after {timeout:.0f} s"
    elif not done or int(done.group(2)) != status:
        job.result, job.message = "error", f"sby ended with exit {status} without its verdict, see {log}"
    elif done.group(1) == "PASS":
        job.result, job.message = "proved", ""
    elif done.group(1) == "FAIL":
        step = FAILED_STEP.search(text)
        trace = folder / "gate_proof" / "engine_0" / "trace.vcd"
        if step and trace.is_file():
            job.result, job.depth = "failed", int(step.group(1))
            job.message = f"counterexample at step {job.depth}, {trace}"
        else:
            job.result, job.message = "error", f"a failure without a counterexample trace, see {log}"
    elif done.group(1) in ("UNKNOWN", "TIMEOUT"):
        job.result, job.message = "undecided", f"sby verdict {done.group(1)}"
    else:
        job.result, job.message = "error", f"sby verdict {done.group(1)}, see {log}"
    return job


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def make_jobs(gates, instances, wanted):
    jobs = []
    for gate in gates:
        matches, path = split_gate(gate, instances)
        for instance in matches:
            module, parameters = instances[instance]
            jobs.append(Job(f"u_core.{instance}.{path}", instance, module, path, dict(parameters), wanted))
    return jobs


def report(jobs, unproved, work, seconds, jobs_count):
    width = max([len("gate")] + [len(job.gate) for job in jobs] + [len(gate) for gate in unproved])
    lines = [f"  {'gate':<{width}}  {'unit':<12}  {'result':<10}  {'seconds':>7}  note"]
    for job in jobs:
        lines.append(f"  {job.gate:<{width}}  {job.module:<12}  {job.result:<10}  {job.seconds:7.1f}  "
                     f"{job.message[:100]}")
    for gate, reason in unproved.items():
        lines.append(f"  {gate:<{width}}  {'':<12}  {'listed':<10}  {'':>7}  {reason[:100]}")
    lines.append(f"Total {seconds:.0f} s with {jobs_count} jobs")
    (work / "gate_proofs.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    with open(work / "gate_proofs.csv", "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["gate", "unit", "wanted", "result", "depth", "seconds", "note"])
        for job in jobs:
            writer.writerow([job.gate, job.module, job.wanted, job.result, job.depth if job.depth is not None else "",
                             f"{job.seconds:.1f}", job.message])
        for gate, reason in unproved.items():
            writer.writerow([gate, "", "proved", "listed", "", "", reason])


def check(args):
    if shutil.which("sby") is None:
        raise CheckError("sby is not on PATH")
    spec = Path(args.spec or REPOSITORY / json.loads((REPOSITORY / "design.json").read_text())["spec"])
    listed = gate_open.read_power_only(spec)
    instances = core_instances()
    unproved = read_unproved(Path(args.unproved), set(listed))

    if args.demonstrations:
        for instance, path in DEMONSTRATIONS.items():
            if any(matches(gate, f"u_core.{instance}.{path}") for gate in listed):
                raise CheckError(f"demonstration gate {instance}.{path} is a power-only gate")
        gates = [f"u_core.{instance}.{path}" for instance, path in DEMONSTRATIONS.items()]
        jobs = make_jobs(gates, instances, "failed")
        unproved = {}
    else:
        chosen = [gate for gate in listed if args.all or gate not in unproved]
        if args.gate:
            chosen = [gate for gate in chosen if any(re.search(pattern, gate) for pattern in args.gate)]
            if not chosen:
                raise CheckError("no power-only gate matches --gate")
        unproved = {gate: reason for gate, reason in unproved.items()
                    if not args.gate or any(re.search(pattern, gate) for pattern in args.gate)}
        jobs = make_jobs(chosen, instances, "proved")
        if args.instance:
            jobs = [job for job in jobs if re.fullmatch(args.instance, job.instance)]
        if any(job.module == "lane" for job in jobs):
            jobs += [Job(f"facts for the lanes ({name})", "u_core", unit.pair, "", {}, "proved",
                         job_file=name) for name, unit in NEIGHBOUR_JOBS.items()]

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    print(f"gate_proofs: {len(jobs)} jobs from the power-only table of {spec}, {args.jobs} at a time, "
          f"time-out {args.timeout:.0f} s")
    start = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        jobs = list(pool.map(lambda job: run_job(job, work, args.timeout), jobs))
    seconds = time.monotonic() - start

    # A listed gate that is run anyway may stay undecided, but a proof of it
    # means the list is stale
    listed_jobs = [job for job in jobs if any(matches(gate, job.gate) for gate in unproved)]
    shown = {gate: reason for gate, reason in unproved.items() if not any(matches(gate, job.gate) for job in jobs)}
    report(jobs, shown, work, seconds, args.jobs)

    bad = [job for job in jobs if job.result != job.wanted and job not in listed_jobs]
    for job in bad:
        print(f"gate_proofs: {job.gate} is {job.result}, wanted {job.wanted}: {job.message}")
    stale = [job for job in listed_jobs if job.result == "proved"]
    for job in stale:
        print(f"gate_proofs: {job.gate} is proved but listed in {Path(args.unproved).name}")
    errors = [job for job in listed_jobs if job.result in ("error", "failed")]
    for job in errors:
        print(f"gate_proofs: listed gate {job.gate} is {job.result}: {job.message}")
    failed = len(bad) + len(stale) + len(errors)
    print(f"gate_proofs: {len(jobs) - failed} passed, {failed} failed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=str(REPOSITORY / "build" / "gate_proofs"), help="build folder")
    parser.add_argument("--spec", help="text holding the power-only table, the specification by default")
    parser.add_argument("--unproved", default=str(UNPROVED_LIST), help="gates given up, with reasons")
    parser.add_argument("--demonstrations", action="store_true",
                        help="run the job on one gate of each unit that is not power-only, each must fail")
    parser.add_argument("--all", action="store_true", help="also run the gates listed as unproved")
    parser.add_argument("--gate", action="append", default=[], help="run only gates matching this expression")
    parser.add_argument("--instance", help="run only units of sqm_core whose instance name matches")
    parser.add_argument("-j", "--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=2400, help="time-out of one proof in seconds")
    args = parser.parse_args()
    try:
        passed = check(args)
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"gate_proofs: FAIL\n  {type(error).__name__}: {error}")
        return 1
    print("gate_proofs: PASS" if passed else "gate_proofs: FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
