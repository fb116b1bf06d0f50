#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# readout_cycles.py : measure dump and block cycles of the readout on the RTL
# ---------------------------------------------------------------------------
# Builds the top-level testbench with the probe readout_cycles.sv bound into
# the RTL, in a copy of the committed checkout (git archive HEAD) under
# --work, runs +test=exact_cycles and
# +test=workload at 8.333 ns, and prints, in clk cycles:
#   - for each dump from an idle bus, the clk_rd edge that the transmitter's
#     clock gate passes and that launches its header, counted from the end of
#     its S0 cycle M, and beside them the testbench's own count of the same
#     dumps (its INFO lines);
#   - for each block header written with no dump near, how many clk edges
#     before the launch of the previous block's last word it entered the
#     buffer, by the lane of that block;
#   - the most clk edges from a dump's header entering the buffer (its
#     DUMP_PENDING bit reads 0 from then) to the launch of that header.
# It is a measurement for the documents and judges nothing.
#
#   python3 tests/cases/probe/readout_cycles.py --work build/probe
import argparse
import json
import re
import shutil
import subprocess
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
PERIOD_PS = 8333
MODELS = ["sg13g2_stdcell/verilog/sg13g2_udp.v", "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
          "sg13g2_io/verilog/sg13g2_io.v", "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
          "sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"]


def events(path):
    found = []
    for line in open(path):
        match = re.match(r"PROBE (\w+) (\d+)(.*)", line)
        if match:
            found.append((match.group(1), int(match.group(2)), match.group(3).strip()))
    return found


def edges(later, earlier):
    return round((later - earlier) / PERIOD_PS)


def own_launches(found):
    """Launch of each header that enters the packet buffer, by its index in found.

    The buffer is sent in order, so the n-th header written (a dump's or a
    block's) is launched by the n-th LAUNCH_HDR. A launch with no header
    written before it, or a header left unlaunched, fails the pairing.
    """
    waiting, result = [], {}
    for index, (kind, time, _) in enumerate(found):
        if kind in ("CAPTURE_END", "BLKHDR_END"):
            waiting.append(index)
        elif kind == "LAUNCH_HDR":
            if not waiting:
                raise ValueError(f"header launched at {time} with none buffered")
            result[waiting.pop(0)] = time
    if waiting:
        raise ValueError(f"{len(waiting)} buffered headers never launched")
    return result


def idle_dumps(found, channel):
    """Header launch of each dump of a channel from an idle bus, after the end of M.

    A dump finds the bus idle when no packet is launched from 200 edges
    before M up to its own launch.
    """
    lane, slot = divmod(channel, 4)
    result = Counter()
    launched = own_launches(found)
    launches = [time for kind, time, _ in found if kind == "LAUNCH_HDR"]
    last_m = None
    for index, (kind, time, rest) in enumerate(found):
        if kind == "M_END" and f"u_lane{lane}." in rest and rest.endswith(f"slot {slot}"):
            last_m = time
        elif kind == "CAPTURE_END" and rest == f"ch {channel}" and last_m is not None:
            launch = launched[index]
            if any(last_m - 200 * PERIOD_PS <= other < launch for other in launches):
                continue
            result[edges(launch, last_m)] += 1
    return result


def block_headers(found):
    """Edges from a block header entering the buffer to the previous block's last word."""
    result = Counter()
    captures = [time for kind, time, _ in found if kind == "CAPTURE_END"]
    for index, (kind, time, rest) in enumerate(found):
        if kind != "BLKHDR_END":
            continue
        channel = int(rest.split()[1])
        if channel == 0 or any(abs(edges(capture, time)) < 60 for capture in captures):
            continue
        last = next((t for k, t, _ in found[index + 1:] if k == "LAUNCH_LAST"), None)
        if last is not None:
            result[((channel - 1) // 4, edges(last, time))] += 1
    return result


def capture_to_launch(found):
    result = Counter()
    launched = own_launches(found)
    for index, (kind, time, _) in enumerate(found):
        if kind == "CAPTURE_END":
            result[edges(launched[index], time)] += 1
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("-j", "--jobs", type=int, default=8)
    args = parser.parse_args()
    work = Path(args.work).resolve()
    source = work / "source"
    shutil.rmtree(work, ignore_errors=True)
    source.mkdir(parents=True)
    archive = subprocess.run(["git", "archive", "HEAD"], cwd=ROOT, check=True, capture_output=True).stdout
    subprocess.run(["tar", "-x", "-C", str(source)], input=archive, check=True)
    probe = source / "tests" / "cases" / "probe"
    probe.mkdir(parents=True, exist_ok=True)
    shutil.copy(ROOT / "tests" / "cases" / "probe" / "readout_cycles.sv", probe)
    design = json.load(open(source / "design.json"))
    design["bench"]["files"].append("tests/cases/probe/readout_cycles.sv")
    json.dump(design, open(source / "design.json", "w"), indent=2)
    kit = Path(subprocess.run(["bash", "-c", "echo $PDK_ROOT"], capture_output=True, text=True).stdout.strip())
    models = [str(kit / "ihp-sg13g2" / "libs.ref" / model) for model in MODELS]
    build = subprocess.run([sys.executable, "checks/saturation/build.py", "--root", ".", "--work", str(work / "bench"),
                            "-j", str(args.jobs), *models], cwd=source, capture_output=True, text=True)
    if build.returncode != 0:
        print(build.stdout + build.stderr)
        print("readout_cycles: the bench does not build")
        return 1
    logs = {}
    for test in ("exact_cycles", "workload"):
        log = work / f"{test}.log"
        with open(log, "w") as out:
            status = subprocess.run([str(work / "bench" / "obj" / "bench"), "+verilator+seed+1", f"+test={test}",
                                     "+period_ns=8.333"], cwd=source, stdout=out, stderr=subprocess.STDOUT).returncode
        text = log.read_text()
        if status != 0 or "BENCH PASS" not in text:
            print(f"readout_cycles: run {test} did not pass, see {log}")
            return 1
        logs[test] = events(log)
        if test == "exact_cycles":
            bench_counts = [line.strip() for line in text.splitlines() if "dump header from an idle bus" in line]
    try:
        idle = idle_dumps(logs["exact_cycles"], 6)
        blocks = block_headers(logs["workload"])
        captures = capture_to_launch(logs["workload"])
    except ValueError as error:
        print(f"readout_cycles: {error}")
        return 1
    if not idle or not blocks or not captures or not bench_counts:
        print("readout_cycles: a measurement found no event")
        return 1
    for offset, count in sorted(idle.items()):
        print(f"idle-bus dump of channel 6: header launched by the edge that ends cycle M + {offset}, {count} dumps")
    for line in bench_counts:
        print(f"testbench: {line}")
    for (lane, offset), count in sorted(blocks.items()):
        print(f"block of lane {lane}: next header into the buffer at the edge {offset} before its last word's launch "
              f"(cycle L - {offset + 1}), {count} blocks")
    print(f"dump header into the buffer to its launch: at most {max(captures)} clk edges "
          f"({sum(captures.values())} dumps)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
