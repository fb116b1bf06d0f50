#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_shift.py : scan chain trace and shift simulation of a netlist
# ---------------------------------------------------------------------------
import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import time

CHAINS = 8
SCAN_FLOP = re.compile(r"sg13g2_sdf")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)|assign$")
INVERTER = re.compile(r"sg13g2_inv_")
SCAN_OUTPUT = re.compile(r"u_test_mux_(\d+)\.u_cell$")
DECLARATION = re.compile(r"(module|input|output|inout|wire)\b")
ASSIGN = re.compile(r"assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s=]+)")
INSTANCE = re.compile(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]+)?\s*\)")


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "").strip()


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
def read_netlist(path):
    """Cells with their pin connections, and the loads of every net."""
    if not os.path.isfile(path):
        raise CheckError(f"no netlist at {path}")
    text = re.sub(r"//[^\n]*", "", open(path).read())
    cells = {}
    for statement in text.split(";"):
        statement = re.sub(r"\bendmodule\b", "", statement).strip()
        if not statement or DECLARATION.match(statement):
            continue
        # An assignment joins two nets like a buffer
        match = ASSIGN.fullmatch(statement)
        if match:
            cells[f"assign {len(cells)}"] = ("assign", {"A": plain(match.group(2)), "X": plain(match.group(1))})
            continue
        match = INSTANCE.fullmatch(statement)
        if not match:
            raise CheckError(f"unparsed statement in {path}: {statement[:120]}")
        cell, name, body = match.groups()
        if PIN.sub("", body).replace(",", "").strip():
            raise CheckError(f"unparsed pins of {plain(name)} in {path}")
        pins = {}
        for pin, net in PIN.findall(body):
            if net.startswith("{"):
                bits = [plain(bit) for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                pins[pin] = plain(net)
        cells[plain(name)] = (cell, pins)
    if not cells:
        raise CheckError(f"no cells in {path}")
    loads = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    return cells, loads


def pin_net(cells, name, pin):
    net = cells[name][1].get(pin)
    if net is None:
        raise CheckError(f"{name} has no {pin} connection")
    return net


def scan_loads(cells, loads, net):
    """Scan inputs and scan outputs reached from a net through buffers and
    inverters, each with the number of inversions on the way."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in loads.get(current, []):
            cell = cells[name][0]
            if SCAN_OUTPUT.search(name) and pin == "A1":
                found.append((name, inversions))
            elif SCAN_FLOP.match(cell) and pin == "SCD":
                found.append((name, inversions))
            elif BUFFER.match(cell) and pin == "A":
                pending.append((pin_net(cells, name, "X"), inversions))
            elif INVERTER.match(cell) and pin == "A":
                pending.append((pin_net(cells, name, "Y"), inversions + 1))
    return found


def trace_chain(cells, loads, chain, on_chain):
    """Flops from a scan input pad to a scan output, and the faults on the way."""
    pad = f"u_pad_adc_i_{chain}"
    if pad not in cells:
        return [], 0, [f"chain {chain}: no instance {pad}"]
    net = pin_net(cells, pad, "p2c")
    flops = []
    inversions = 0
    while True:
        where = flops[-1] if flops else pad
        found = scan_loads(cells, loads, net)
        if not found:
            return flops, inversions, [f"chain {chain}: cut after {where} ({len(flops)} flops)"]
        if len(found) > 1:
            names = ", ".join(name for name, _ in found[:3])
            return flops, inversions, [f"chain {chain}: {where} drives {len(found)} scan inputs ({names})"]
        name, steps = found[0]
        inversions += steps
        output = SCAN_OUTPUT.search(name)
        if output:
            if int(output.group(1)) != chain:
                return flops, inversions, [f"chain {chain}: ends at scan output {output.group(1)} after {len(flops)} flops"]
            return flops, inversions, []
        if name in on_chain:
            return flops, inversions, [f"chain {chain}: {name} is reached twice"]
        on_chain.add(name)
        flops.append(name)
        net = pin_net(cells, name, "Q")


# ---------------------------------------------------------------------------
# Stitching report
# ---------------------------------------------------------------------------
def read_report(path):
    if not os.path.isfile(path):
        raise CheckError(f"no chain report at {path}")
    rows = {}
    for line in open(path):
        words = line.split()
        if not words or words[0] == "chain":
            continue
        if len(words) != 5 or not all(word.isdigit() for word in words[:3]):
            raise CheckError(f"unparsed line in {path}: {line.strip()}")
        rows[int(words[0])] = {"length": int(words[2]), "head": plain(words[3]), "tail": plain(words[4])}
    if sorted(rows) != list(range(CHAINS)):
        raise CheckError(f"{path} lists chains {sorted(rows)}, not 0 to {CHAINS - 1}")
    return rows


def compare(chain, flops, row):
    faults = []
    if len(flops) != row["length"]:
        faults.append(f"chain {chain}: {len(flops)} flops traced, {row['length']} in the report")
    elif flops[0] != row["head"] or flops[-1] != row["tail"]:
        faults.append(f"chain {chain}: head or tail differs from the report")
    return faults


# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------
def run(command, log, timeout):
    # A process group of its own lets a time-out end the simulator's children too
    process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
    try:
        return process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        raise


def simulate(args, lengths, inverted):
    os.makedirs(args.work, exist_ok=True)
    plusargs = []
    for chain in range(CHAINS):
        plusargs += [f"+length{chain}={lengths[chain]}", f"+invert{chain}={inverted[chain]}"]
    command = shlex.split(args.simulator) + args.models + [args.netlist, args.bench] + plusargs
    log_path = os.path.join(args.work, "simulation.log")
    start = time.time()
    with open(log_path, "w") as log:
        log.write(shlex.join(command) + "\n")
        log.flush()
        try:
            status = run(command, log, args.timeout)
        except subprocess.TimeoutExpired:
            return [f"simulation ran past {args.timeout} s, see {log_path}"]
        except OSError as error:
            return [f"simulation did not start: {error}"]
    seconds = time.time() - start
    lines = open(log_path).read().splitlines()
    reported = [line for line in lines if re.search(r"shift( chain \d+)?:", line)]
    for line in reported or lines[-10:]:
        print(re.sub(r"^.*?(shift( chain \d+)?:)", r"\1", line))
    print(f"simulation: {seconds:.0f} s, log in {log_path}")
    if status != 0:
        return [f"simulation failed (exit {status})"]
    if not any(line.startswith("shift: PASS") for line in lines):
        return ["no PASS line from the testbench"]
    return []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--bench", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                        "scan_shift_tb.sv"))
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("models", nargs="+")
    args = parser.parse_args()

    try:
        for model in args.models:
            if not os.path.isfile(model):
                raise CheckError(f"no cell model at {model}")
        start = time.time()
        cells, loads = read_netlist(args.netlist)
        rows = read_report(args.report)

        # Trace against the report
        faults = []
        on_chain = set()
        inverted = []
        for chain in range(CHAINS):
            flops, inversions, trace_faults = trace_chain(cells, loads, chain, on_chain)
            faults += trace_faults or compare(chain, flops, rows[chain])
            inverted.append(inversions % 2)
            print(f"chain {chain}: {len(flops)} flops traced, {rows[chain]['length']} in the report")
        # Spare flops have every input tied and join no chain until an ECO
        # uses them
        every_flop = {name for name, (cell, _) in cells.items()
                      if SCAN_FLOP.match(cell) and not name.startswith("spare_")}
        missing = sorted(every_flop - on_chain)
        if missing:
            faults.append(f"{len(missing)} scan flops are on no chain, for example {missing[0]}")
        print(f"trace: {time.time() - start:.0f} s")

        # The report's lengths are simulated even where the trace failed, so
        # that the shift shows what such a fault does.
        faults += simulate(args, [rows[chain]["length"] for chain in range(CHAINS)], inverted)
    except CheckError as error:
        faults = [str(error)]

    if faults:
        print("scan shift: FAIL")
        for fault in faults:
            print(f"  {fault}")
        return 1
    print("scan shift: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
