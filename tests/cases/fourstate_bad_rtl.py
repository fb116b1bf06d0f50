#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# fourstate_bad_rtl.py : RTL copy without the reset of rd_valid
# ---------------------------------------------------------------------------
import os
import shutil
import sys

RESET_BRANCH = "    if (!out_rst_n) begin\n"
RESET_LINE = "      rd_valid <= 1'b0;\n"


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: fourstate_bad_rtl.py FOLDER RTL_FILE...")
    folder, sources = sys.argv[1], sys.argv[2:]
    for source in sources:
        target = os.path.join(folder, source)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(source, target)

    # The output register block of readout_tx loses its rd_valid reset
    path = os.path.join(folder, "rtl", "readout_tx.sv")
    text = open(path).read()
    if text.count(RESET_BRANCH + RESET_LINE) != 1:
        sys.exit(f"{path}: the reset of rd_valid was not found exactly once")
    open(path, "w").write(text.replace(RESET_BRANCH + RESET_LINE, RESET_BRANCH))
    print(f"{path}: rd_valid keeps its value through rst_n")


if __name__ == "__main__":
    main()
