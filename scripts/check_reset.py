#!/usr/bin/env python3
"""Holds the top's control signals to known values after every reset at its
minimum length, from an all-X start.

Usage: check_reset.py [--rtl DIR] [--work DIR]
"""
import argparse
import re
import sys
from pathlib import Path

from simulation import MODELS, Report, SimulationError, rtl_files, run

CYCLES = 64


def main(arguments):
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--work", default="build/checks/reset")
    parser.add_argument("--seconds", type=int, default=600)
    options = parser.parse_args(arguments)
    report = Report()

    try:
        files, includes = rtl_files(options.rtl)
        output = run("reset_x_tb", files + MODELS + ["tb/reset_x_tb.sv"], plusargs=[f"+cycles={CYCLES}"],
                     includes=includes + ["tb"], seconds=options.seconds, log=Path(options.work) / "simulation.log")
    except (OSError, KeyError, ValueError, SimulationError) as error:
        report.rule("four_state_reset_check", False, f"the check could not run: {error}")
        return 1

    signals, unknown, summary = 0, [], None
    for line in output.splitlines():
        known = re.match(r"control (\S+): known$", line)
        lost = re.match(r"control (\S+): unknown in (\d+) of (\d+) cycles$", line)
        if known:
            signals += 1
        elif lost:
            signals += 1
            unknown.append(lost[1])
            report.rule(f"reset/{lost[1].removeprefix('dut.')}", False, f"unknown in {lost[2]} of {lost[3]} cycles")
        elif line.startswith("control "):
            report.rule("reset/output", False, f"unparsed line {line!r}")
        summary = re.match(r"reset check: (\d+) signals over (\d+) cycles$", line) or summary

    if not summary or int(summary[1]) != signals or int(summary[2]) < CYCLES:
        report.rule("four_state_reset_check", False, "the bench gave no complete report")
        return 1
    names = ", ".join(name.removeprefix("dut.") for name in unknown[:8]) + (" and more" if len(unknown) > 8 else "")
    report.rule("four_state_reset_check", report.failed == 0,
                f"{len(unknown)} of {signals} control signals unknown after reset" +
                (f" ({names})" if unknown else f", {summary[2]} cycles after the last release"))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
