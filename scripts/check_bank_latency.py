#!/usr/bin/env python3
"""Measures the bank access from a lane's request register (E0) to its tap
input register (E6) on the top's RTL, one request at a time.

Usage: check_bank_latency.py [--rtl DIR] [--work DIR]
"""
import argparse
import re
import sys
from pathlib import Path

from simulation import MODELS, Report, SimulationError, rtl_files, run

LIMIT = 6
BANKS = 8
REQUESTS = 16


def main(arguments):
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--work", default="build/checks/bank_latency")
    parser.add_argument("--seconds", type=int, default=600)
    options = parser.parse_args(arguments)
    report = Report()

    # the bench's stand-in takes the partition's place
    try:
        files, includes = rtl_files(options.rtl)
        files = [name for name in files if Path(name).name != "lss_part.v"]
        output = run("bank_latency_tb", files + MODELS + ["tb/bank_latency_part.sv", "tb/bank_latency_tb.sv"],
                     includes=includes + ["tb"], seconds=options.seconds, log=Path(options.work) / "simulation.log")
    except (OSError, KeyError, ValueError, SimulationError) as error:
        report.rule("bank_latency", False, f"the check could not run: {error}")
        return 1

    worst, summary = {}, None
    for line in output.splitlines():
        bank = re.match(r"bank (\d+): (\d+) requests, (\d+) to (\d+) cycles from E0 to E6$", line)
        if bank:
            worst[int(bank[1])] = int(bank[4])
            report.rule(f"bank_latency/bank_{bank[1]}", int(bank[2]) == REQUESTS and int(bank[4]) <= LIMIT,
                        f"{bank[3]} to {bank[4]} cycles over {bank[2]} of {REQUESTS} requests")
        elif line.startswith("request "):
            report.rule("bank_latency/request", False, line.removeprefix("request "))
        elif line.startswith("bank "):
            summary = re.match(r"bank latency: (\d+) requests, (\d+) faults$", line)
            if not summary:
                report.rule("bank_latency/output", False, f"unparsed line {line!r}")

    if sorted(worst) != list(range(BANKS)) or not summary:
        report.rule("bank_latency/output", False, f"the bench reported banks {sorted(worst)} and "
                    f"{'a' if summary else 'no'} summary")
    figure = max(worst.values()) if worst else "no"
    report.rule("bank_latency", report.failed == 0,
                f"{figure} cycles from E0 to E6 at worst over {len(worst)} banks, from every lane to both macros "
                f"without contention (limit {LIMIT})")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
