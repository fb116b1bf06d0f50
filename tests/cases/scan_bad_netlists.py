#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_bad_netlists.py : broken scan netlists for the shift check
# ---------------------------------------------------------------------------
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..",
                                "checks", "scan_shift"))
import scan_shift  # noqa: E402

SIMPLE_NAME = re.compile(r"[A-Za-z_]\w*")


def written(name):
    return name if SIMPLE_NAME.fullmatch(name) else f"\\{name} "


def reconnect(text, instance, pin, net):
    """Text with one pin of one instance moved to another net."""
    start = re.search(r"\s" + re.escape(written(instance)) + r"\s*\(", text)
    if not start:
        sys.exit(f"no instance {instance}")
    end = text.index(";", start.end())
    statement = text[start.start():end]
    changed, count = re.subn(r"\." + pin + r"\(\s*(\\\S+\s|[^()\s]+)\s*\)",
                             lambda match: f".{pin}({written(net)})", statement)
    if count != 1:
        sys.exit(f"{instance} has {count} {pin} pins")
    return text[:start.start()] + changed + text[end:]


def add_tie_low(text):
    """Text with a tie-low cell on a new net, declared ahead of its use."""
    first_wire = text.index("\n wire ")
    text = text[:first_wire] + "\n wire case_tie_low;" + text[first_wire:]
    last = text.rindex("endmodule")
    return text[:last] + " sg13g2_tielo case_tie (.L_LO(case_tie_low));\n" + text[last:]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scan_bad_netlists.py NETLIST FOLDER")
    netlist, folder = sys.argv[1:]
    cells, loads = scan_shift.read_netlist(netlist)
    chains = []
    on_chain = set()
    for chain in range(scan_shift.CHAINS):
        flops, _, faults = scan_shift.trace_chain(cells, loads, chain, on_chain)
        if faults:
            sys.exit(f"{netlist} is broken already: {faults[0]}")
        chains.append(flops)
    original = open(netlist).read()
    os.makedirs(folder, exist_ok=True)
    cases = []

    # Two SCD connections swapped between chains 2 and 5
    first, second = chains[2][300], chains[5][1000]
    text = reconnect(original, first, "SCD", cells[second][1]["SCD"])
    text = reconnect(text, second, "SCD", cells[first][1]["SCD"])
    cases.append(("scd_swap", text, "chain 2: ends at scan output 5"))

    # Chain 6 cut at its 700th flop
    text = reconnect(add_tie_low(original), chains[6][700], "SCD", "case_tie_low")
    cases.append(("chain_cut", text, "chain 6: cut after"))

    # A rising-edge flop of chain 1 moved onto the falling-edge clock of the
    # chain head, so that a bit passes two flops in one cycle
    falling_clock = cells[chains[1][0]][1]["CLK"]
    moved = next(name for name in chains[1][700:] if cells[name][1]["CLK"] != falling_clock)
    text = reconnect(original, moved, "CLK", falling_clock)
    cases.append(("falling_flop", text, "shift chain 1: .* bits wrong"))

    # Scan enable of one flop of chain 4 tied low
    text = reconnect(add_tie_low(original), chains[4][500], "SCE", "case_tie_low")
    cases.append(("scan_enable", text, "shift chain 4: .* bits wrong"))

    with open(os.path.join(folder, "cases.txt"), "w") as listing:
        for name, text, expected in cases:
            with open(os.path.join(folder, f"{name}.v"), "w") as out:
                out.write(text)
            listing.write(f"{name}\t{expected}\n")
            print(f"{name}: expected fault '{expected}'")


if __name__ == "__main__":
    main()
