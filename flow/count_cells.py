#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# count_cells.py : cell counts of a gate netlist
# ---------------------------------------------------------------------------
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")


def count(path):
    counts = {"standard cells": 0, "logic cells": 0, "buffers": 0, "ties": 0,
              "flops": 0, "pads": 0, "SRAMs": 0}
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
                continue
            cell = match.group(1)
            if cell.startswith("sg13g2_IOPad"):
                counts["pads"] += 1
            elif cell.startswith("RM_IHPSG13"):
                counts["SRAMs"] += 1
            elif cell.startswith("sg13g2_"):
                counts["standard cells"] += 1
                if re.match(r"sg13g2_buf_\d+$", cell):
                    counts["buffers"] += 1
                elif cell in ("sg13g2_tiehi", "sg13g2_tielo"):
                    counts["ties"] += 1
                else:
                    counts["logic cells"] += 1
                if re.match(r"sg13g2_s?df", cell):
                    counts["flops"] += 1
    return counts


def main():
    for name, value in count(sys.argv[1]).items():
        print(f"{name:<18} {value:>8}")


if __name__ == "__main__":
    main()
