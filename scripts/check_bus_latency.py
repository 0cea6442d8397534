#!/usr/bin/env python3
"""Measures the through-bus on the top's RTL from the NPU's west register to
its east register.

Usage: check_bus_latency.py [--rtl DIR] [--work DIR]
"""
import argparse
import re
import sys
from pathlib import Path

from simulation import MODELS, Report, SimulationError, rtl_files, run

LIMIT = 3
BEATS = 400


def main(arguments):
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--work", default="build/checks/bus_latency")
    parser.add_argument("--seconds", type=int, default=600)
    options = parser.parse_args(arguments)
    report = Report()

    try:
        files, includes = rtl_files(options.rtl)
        output = run("bus_latency_tb", files + MODELS + ["tb/bus_latency_tb.sv"], plusargs=[f"+beats={BEATS}"],
                     includes=includes + ["tb"], seconds=options.seconds, log=Path(options.work) / "simulation.log")
    except (OSError, KeyError, ValueError, SimulationError) as error:
        report.rule("through_bus_latency", False, f"the check could not run: {error}")
        return 1

    summary = None
    for line in output.splitlines():
        if line.startswith("beat "):
            report.rule("through_bus/beat", False, line)
        elif line.startswith("through-bus "):
            summary = re.match(r"through-bus west to east: (\d+) of (\d+) beats, (\d+) to (\d+) cycles edge to edge, "
                               r"(\d+) faults$", line)
            if not summary:
                report.rule("through_bus/output", False, f"unparsed line {line!r}")
    if not summary:
        report.rule("through_bus_latency", False, "the bench gave no summary")
        return 1

    captured, launched, fastest, slowest, faults = map(int, summary.groups())
    report.rule("through_bus/beats", captured == launched == BEATS and faults == 0,
                f"{captured} of {launched} beats arrived with their data, {faults} faults")

    # the interface has one bus, west to east
    report.rule("through_bus_latency", report.failed == 0 and slowest <= LIMIT,
                f"{fastest} to {slowest} cycles edge to edge, west to east, over {captured} beats (limit {LIMIT}); "
                f"the interface has no east-to-west bus")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
