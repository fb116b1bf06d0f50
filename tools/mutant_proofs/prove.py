#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# prove.py : equivalence proofs of surviving mutants
# ---------------------------------------------------------------------------
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
# The open formal tools' jobs stand outside tools/, since they name none of them
FORMAL = HERE.parent.parent / "checks" / "mutant_formal"
ROOT = HERE.parent.parent
# Proofs that hold, each at the level that decides it
PROOFS = [("sample_timer_bit4", "unit"),
          ("capture_ext_reset", "formal"),
          ("drain_count_mux_bit3", "formal"),
          ("lane1_test_enable", "formal")]

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"
LIBS = [KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
        KIT / "sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib",
        KIT / f"sg13g2_sram/lib/{SRAM}_slow_1p08V_125C.lib"]


def run(command, log, cwd=None, env=None):
    start = time.time()
    with open(log, "w") as out:
        status = subprocess.call(command, cwd=cwd, env=env, stdout=out, stderr=subprocess.STDOUT)
    return status, time.time() - start


def stop(message):
    print(message)
    sys.exit(1)


# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

def git_text(revision, path):
    result = subprocess.run(["git", "-C", str(ROOT), "show", f"{revision}:{path}"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        stop(f"git cannot read {path} at {revision}: {result.stderr.strip()}")
    return result.stdout


def copy_rtl(revision, folder):
    """The design's RTL files, from a revision or from the working tree."""
    folder.mkdir(parents=True)
    if revision:
        design = json.loads(git_text(revision, "design.json"))
    else:
        design = json.loads((ROOT / "design.json").read_text())
    files = []
    for name in design["files"]:
        text = git_text(revision, name) if revision else (ROOT / name).read_text()
        (folder / Path(name).name).write_text(text)
        files.append(folder / Path(name).name)
    return files


def apply_patch(patch_file, folder):
    """Blocks of '@@ FILE', then '-' lines to find and '+' lines to put in their place."""
    hunks = []
    for line in patch_file.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        if line.startswith("@@ "):
            hunks.append((line[3:].strip(), [], []))
        elif line[:1] in "-+" and hunks:
            hunks[-1][1 if line[0] == "-" else 2].append(line[1:])
        else:
            stop(f"{patch_file}: unreadable line: {line}")

    for name, old, new in hunks:
        path = folder / Path(name).name
        text = path.read_text()
        old_text = "".join(f"{line}\n" for line in old)
        count = text.count(old_text)
        if count != 1:
            stop(f"{patch_file}: a block for {name} is found {count} times, not once")
        path.write_text(text.replace(old_text, "".join(f"{line}\n" for line in new)))


def pads_to_wires(path):
    # Pad cells would stay boxes with free outputs, so the held test pins
    # would not reach the core. Signal pads become wires and supply pads go.
    text = path.read_text()

    def wire(match):
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)(?=\s*(?:,|$))", match.group(1).strip(), re.S))
        if "p2c" in pins:
            return f"assign {pins['p2c']} = {pins['pad']} ;"
        if "c2p" in pins:
            return f"assign {pins['pad']} = {pins['c2p']} ;"
        return ""

    path.write_text(re.sub(r"sg13g2_IOPad\w+\s+\S+\s*\((.*?)\)\s*;", wire, text, flags=re.S))


# ---------------------------------------------------------------------------
# Tool steps
# ---------------------------------------------------------------------------

def reference(top, files, out, threads):
    lib_flags = [word for lib in LIBS for word in ("--lib", str(lib))]
    command = ["gatesyn", "ref", "--top", top, *lib_flags, "--threads", str(threads),
               "--findings", f"{out}.findings", "-o", str(out), *map(str, files)]
    status, _ = run(command, f"{out}.log")
    if status != 0:
        stop(f"reference {out} failed, see {out}.log")
    pads_to_wires(out)


def synthesize(top, files, out, threads):
    env = dict(os.environ, FLOW_THREADS=str(threads))
    (out / "reports").mkdir(parents=True)
    if top == "sqm_chip":
        command = ["gatesyn", str(ROOT / "tools/synth.tcl"), str(out),
                   str(ROOT / "constraints/func.sdc"), *map(str, files)]
    else:
        command = ["gatesyn", str(HERE / "unit_synth.tcl"), top, str(out), *map(str, files)]
    status, _ = run(command, out / "synth.log", env=env)
    if status != 0:
        stop(f"synthesis of {top} failed, see {out / 'synth.log'}")
    pads_to_wires(out / "1_synth.v")


def prove(label, top, golden, synth, claim, work, threads):
    # The checker refuses inputs in its own folder, so they lie one below
    (work / "in").mkdir(parents=True)
    shutil.copy(golden, work / "in/golden.v")
    shutil.copy(f"{golden}.boxes", work / "in/golden.v.boxes")
    shutil.copy(synth / "1_synth.v", work / "in/candidate.v")
    shutil.copytree(synth / "stages", work / "in/stages")

    liberty = ", ".join(f"'{lib}'" for lib in LIBS)
    job = (f"input_paths:\n"
           f"  - ['in/golden.v', 'in/golden.v.boxes']\n"
           f"  - ['in/candidate.v', 'in/golden.v.boxes']\n"
           f"verilog_design1_top: '{top}'\n"
           f"verilog_design2_top: '{top}'\n"
           f"liberty_files: [{liberty}]\n"
           f"hints: ['in/stages']\n"
           f"report_json: 'report.json'\n"
           f"log_file: 'eqcheck.log'\n"
           f"trace_vcd: 'difference.vcd'\n"
           f"threads: {threads}\n")
    (work / "job.yaml").write_text(job + claim)

    status, seconds = run(["eqcheck", "--config", "job.yaml"], work / "run.log", cwd=work)
    verdict = "NONE"
    if (work / "report.json").exists():
        verdict = json.loads((work / "report.json").read_text()).get("verdict", "NONE")
    print(f"{label:40s} {verdict:16s} exit {status}  {seconds:5.0f} s  {work}")
    return status == 0 and verdict == "EQUIVALENT"


def formal_job(folder):
    # Mutants of one unit can share a job, named in the file formal_job
    named = folder / "formal_job"
    return FORMAL / (named.read_text().strip() if named.exists() else folder.name)


def prove_formal(label, folder, original, mutated, work):
    # The open formal tools read the original and the mutated module side by
    # side, so every mutated file also lies there with its module renamed.
    work.mkdir(parents=True)
    for path in original:
        shutil.copy(path, work)
    for before, after in zip(original, mutated):
        if before.read_text() != after.read_text():
            text = re.sub(rf"^module {before.stem}\b", f"module {before.stem}_mutant",
                          after.read_text(), flags=re.M)
            (work / f"{before.stem}_mutant.sv").write_text(text)
    for path in formal_job(folder).iterdir():
        shutil.copy(path, work)
    shutil.copy(FORMAL / "kit_cells.sv", work)

    # A job may read files that it shares with another check, named in the
    # file sources, one path from the repository root a line
    sources = formal_job(folder) / "sources"
    if sources.exists():
        for name in sources.read_text().split():
            shutil.copy(ROOT / name, work)

    passed = True
    for job in sorted(work.glob("*.sby")):
        status, seconds = run(["sby", "-f", job.name], work / f"{job.stem}.log", cwd=work,
                              env=dict(os.environ, TMPDIR="/tmp"))
        done = re.search(r"DONE \((\w+)", (work / f"{job.stem}.log").read_text())
        verdict = done.group(1) if done else "NONE"
        print(f"{label:40s} {verdict:16s} exit {status}  {seconds:5.0f} s  {work / job.stem}")
        passed = passed and status == 0 and verdict == "PASS"
    return passed


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def prove_mutant(name, level, revision, build, threads):
    folder = HERE / name
    if level == "formal":
        present = formal_job(folder).is_dir()
    else:
        present = (folder / f"{level}.yaml").exists()
    if not (folder / "mutant.patch").exists() or not present:
        stop(f"no {level} proof of {name} in {HERE}")

    work = build / f"{name}.{level}"
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # Original and mutated RTL
    original = copy_rtl(revision, work / "original")
    mutated = copy_rtl(revision, work / "mutated")
    apply_patch(folder / "mutant.patch", work / "mutated")
    subprocess.call("diff -u original mutated > mutant.diff", shell=True, cwd=work)

    if level == "formal":
        return prove_formal(f"{name} formal", folder, original, mutated, work / "formal")

    claim = (folder / f"{level}.yaml").read_text()
    top = re.search(r"^top:\s*(\w+)\s*$", claim, re.M).group(1)
    claim = re.sub(r"^top:.*\n", "", claim, flags=re.M)
    harness = sorted(folder.glob("*_unit.sv")) if level == "unit" else []

    # References of both, and the mutant's netlist
    reference(top, original + harness, work / "original.v", threads)
    reference(top, mutated + harness, work / "mutated.v", threads)
    synthesize(top, mutated + harness, work / "synth", threads)

    # The netlist against its own RTL, then against the original RTL
    netlist_ok = prove(f"{name} {level} netlist", top, work / "mutated.v", work / "synth",
                       claim, work / "eqcheck_netlist", threads)
    mutant_ok = prove(f"{name} {level} mutant", top, work / "original.v", work / "synth",
                      claim, work / "eqcheck_mutant", threads)
    return netlist_ok and mutant_ok


def main():
    parser = argparse.ArgumentParser(description="Equivalence proofs of surviving mutants")
    parser.add_argument("mutants", nargs="*", help="mutant folders; all proofs that hold by default")
    parser.add_argument("--level", choices=["unit", "chip", "formal"], default="unit")
    parser.add_argument("--revision", default="HEAD", help="git revision of the RTL")
    parser.add_argument("--worktree", action="store_true", help="RTL of the working tree")
    parser.add_argument("--build", default=str(ROOT / "build" / "mutant_proofs"))
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    revision = None if args.worktree else args.revision
    proofs = [(name, args.level) for name in args.mutants] or PROOFS

    # The checker refuses paths through links, so the build folder is resolved
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)

    failed = [f"{name}.{level}" for name, level in proofs
              if not prove_mutant(name, level, revision, build, args.threads)]
    if failed:
        stop(f"not proved: {' '.join(failed)}")
    print("all proved")


if __name__ == "__main__":
    main()
