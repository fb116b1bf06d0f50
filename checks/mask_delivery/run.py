#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# run.py : load mask delivery proof, clean and patched
# ---------------------------------------------------------------------------
import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
KIT_CELLS = REPOSITORY / "checks" / "mutant_formal" / "kit_cells.sv"
BAD_PATCH = REPOSITORY / "tests" / "cases" / "mask_delivery" / "double_delivery.patch"

JOB = "mask_delivery.sby"
CHECK_FILES = ["mask_delivery_claims.sv", "mask_delivery_check.sv"]
RTL_FILES = ["sqm_cfg_pkg.sv", "sqm_regs_pkg.sv", "clock_gate.sv", "sync_bit.sv", "reg_file.sv"]

TASK_SECONDS = 900

DONE_LINE = re.compile(r"DONE \((\w+), rc=(\d+)\)")
FAILED_CLAIM = re.compile(r"(?:failed assertion|Assert failed in).*?u_claims\.(g_kind\[\d\]\.\w+)")


class CheckError(Exception):
    pass


# ---------------------------------------------------------------------------
# Work folders
# ---------------------------------------------------------------------------
def prepare(folder, patch=None):
    if folder.exists():
        shutil.rmtree(folder)
    (folder / "rtl").mkdir(parents=True)
    for name in RTL_FILES:
        source = REPOSITORY / "rtl" / name
        if not source.is_file():
            raise CheckError(f"no {source}")
        shutil.copy(source, folder / "rtl")
    for source in [HERE / JOB, KIT_CELLS, *(HERE / name for name in CHECK_FILES)]:
        if not source.is_file():
            raise CheckError(f"no {source}")
        shutil.copy(source, folder)

    if patch is not None:
        if not patch.is_file():
            raise CheckError(f"no {patch}")
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", str(folder), "-i", str(patch)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise CheckError(f"{patch.name} does not apply: {(result.stdout + result.stderr).strip()}")


# ---------------------------------------------------------------------------
# SBY tasks
# ---------------------------------------------------------------------------
def run_task(folder, task):
    log = folder / f"{task}.log"

    # abc hangs on a long TMPDIR, so the solvers get a short one
    env = dict(os.environ, TMPDIR="/tmp")
    start = time.time()
    with open(log, "w") as out:
        try:
            status = subprocess.call(["sby", "-f", JOB, task], cwd=folder, env=env, stdout=out,
                                     stderr=subprocess.STDOUT, timeout=TASK_SECONDS)
        except subprocess.TimeoutExpired:
            return "TIMEOUT", None, time.time() - start, log
    seconds = time.time() - start

    text = log.read_text(errors="replace")
    done = DONE_LINE.search(text)
    verdict = done.group(1) if done else "NONE"
    if done and int(done.group(2)) != status:
        verdict = "ERROR"
    claim = FAILED_CLAIM.search(text)
    return verdict, claim.group(1) if claim else None, seconds, log


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", type=Path, default=REPOSITORY / "build" / "mask_delivery")
    parser.add_argument("-j", "--jobs", type=int, default=3)
    arguments = parser.parse_args()

    if shutil.which("sby") is None or shutil.which("patch") is None:
        print("mask_delivery: sby or patch is not on PATH")
        return 1

    # Every task of the clean RTL must pass, and the bounded check of the
    # patched copy must end on a failed delivery claim
    runs = [("clean", None, "bmc", "PASS"),
            ("clean", None, "prove", "PASS"),
            ("clean", None, "cover", "PASS"),
            ("double_delivery", BAD_PATCH, "bmc", "FAIL")]

    # Tasks that share a folder share the status database of SBY, so every
    # task gets a folder of its own
    folders = [arguments.work / label / task for label, _, task, _ in runs]
    try:
        for folder, (_, patch, _, _) in zip(folders, runs):
            prepare(folder, patch)
    except CheckError as error:
        print(f"mask_delivery: {error}")
        return 1

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        results = list(pool.map(run_task, folders, [task for _, _, task, _ in runs]))

    passed = True
    print(f"{'RTL':16s} {'task':6s} {'wanted':7s} {'result':8s} {'seconds':>7s}  claim")
    for (label, _, task, wanted), (verdict, claim, seconds, log) in zip(runs, results):
        good = verdict == wanted
        if wanted == "FAIL" and claim is None:
            good = False
        print(f"{label:16s} {task:6s} {wanted:7s} {verdict:8s} {seconds:7.1f}  {claim or '-'}")
        if not good:
            print(f"mask_delivery: {label} {task} gave {verdict}, see {log}")
        passed = passed and good

    print(f"mask_delivery: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
