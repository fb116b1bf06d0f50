#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# build.py : the design's own testbench, built for the saturation run
# ---------------------------------------------------------------------------
import argparse
import importlib.util
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]

# The build of the gate checks sets the testbench's long processes aside,
# which the compiler otherwise optimizes for most of an hour
_spec = importlib.util.spec_from_file_location("gate_shut", REPOSITORY / "checks" / "gate_shut" / "run.py")
shut = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(shut)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True, help="checkout whose design.json is built")
    parser.add_argument("--work", required=True, help="build folder, the program lands in its obj")
    parser.add_argument("-j", "--jobs", type=int, default=3)
    parser.add_argument("models", nargs="+", help="kit cell and macro models")
    arguments = parser.parse_args()
    root = Path(arguments.root).resolve()
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    models = [str(Path(path).resolve()) for path in arguments.models]
    try:
        design = shut.read_design(root)
        program = shut.build(design, root, work, models, [], arguments.jobs, None)
    except (shut.CheckError, OSError, KeyError) as error:
        print(f"saturation: the bench does not build, {error}")
        return 1
    print(f"saturation: bench built at {program}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
