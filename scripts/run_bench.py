#!/usr/bin/env python3
"""Runs tests of the top's testbench in the four-state simulator: those that
stream whole frames, which are too long for the sign-off command's bench
list, and bench runs with the unit rules compiled in, which that list may
not hold since they reach inside the design.

Usage: run_bench.py TEST... [--rtl DIR] [--work DIR] [--seconds N]
                    [--define NAME]... [--check NAME]
"""
import argparse
import json
import sys
from pathlib import Path

from simulation import MODELS, Report, SimulationError, rtl_files, run


def main(arguments):
    parser = argparse.ArgumentParser()
    parser.add_argument("tests", nargs="+")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--work", default="build/checks/bench")
    parser.add_argument("--seconds", type=int, default=1200)
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--check", default="bench")
    options = parser.parse_args(arguments)
    report = Report()

    # the clock period that the sign-off bench check gives each run
    try:
        design = json.load(open("design.json"))
        period = design["clocks"][0]["period_ns"]
        files, includes = rtl_files(options.rtl)
        bench = design["bench"]
    except (OSError, KeyError, IndexError, ValueError) as error:
        report.rule(options.check, False, f"the design file could not be read: {error}")
        return 1

    for test in options.tests:
        log = Path(options.work) / f"{test}.log"
        try:
            output = run(bench["top"], files + MODELS + bench["files"], includes=includes + bench["inc"],
                         plusargs=[f"+test={test}", f"+period_ns={period}"], defines=options.define,
                         seconds=options.seconds, log=log)
        except (OSError, SimulationError) as error:
            report.rule(f"{options.check}/{test}", False, f"the run could not finish: {error}")
            continue

        # the verdict is the run's last line
        lines = output.strip().splitlines()
        last = lines[-1] if lines else ""
        failures = [line for line in lines if line.startswith("BENCH FAIL")]
        passed = last == "BENCH PASS" and not failures
        report.rule(f"{options.check}/{test}", passed, last if passed else (failures[0] if failures else f"last line {last!r}"))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
