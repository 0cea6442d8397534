#!/usr/bin/env python3
"""Shifts a pattern through every scan chain of a level's netlist.

Usage: check_scan_shift.py LEVEL NETLIST STITCH_LOG [PART_NETLIST PART_STITCH_LOG]
"""
import argparse
import os
import re
import sys
from pathlib import Path

from simulation import Report, SimulationError, run

KIT_MODELS = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v")
MACRO_MODELS = ("tb/models/fakeram7_256x256.v", "tb/models/fakeregfile_64x64.v", "tb/models/fakeregfile_128x64.v")
CHAINS = 8
FIRST_PORT = {"lss_part": 0, "cody_lss": 32}
SPARE_CYCLES = 64


def stitched(log, first):
    lengths = {}
    for line in open(log):
        match = re.match(r"chain (\d+): (\d+) flops$", line.strip())
        if match:
            lengths[int(match[1])] = int(match[2])
    ports = range(first, first + CHAINS)
    if sorted(lengths) != list(ports):
        raise ValueError(f"{log} reports chains {sorted(lengths)}, not {ports.start} to {ports.stop - 1}")
    return lengths


# The kit's cell models come in RVT alone. The threshold flavours of a cell
# share its function, so the copy names the RVT twin.
def model_copy(netlist, copy):
    text = Path(netlist).read_text()
    copy.write_text(re.sub(r"\b(\w+)_ASAP7_75t_S?L\b", r"\1_ASAP7_75t_R", text))


def main(arguments):
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(FIRST_PORT))
    parser.add_argument("netlist")
    parser.add_argument("stitch_log")
    parser.add_argument("part_netlist", nargs="?")
    parser.add_argument("part_stitch_log", nargs="?")
    parser.add_argument("--work", default=None)
    parser.add_argument("--seconds", type=int, default=1800)
    options = parser.parse_args(arguments)
    level = options.level
    work = Path(options.work or f"build/checks/scan_shift_{level}")
    report = Report()

    try:
        expected = stitched(options.stitch_log, FIRST_PORT[level])
        netlists = [(options.netlist, level)]
        if level == "cody_lss":
            if not options.part_netlist or not options.part_stitch_log:
                raise ValueError("the top needs the partition's netlist and stitch log")
            part = stitched(options.part_stitch_log, 0)
            for port in range(4 * CHAINS):
                expected[port] = part[port % CHAINS]
            netlists.append((options.part_netlist, "lss_part"))

        work.mkdir(parents=True, exist_ok=True)
        files = ["tb/scan_shift_tb.sv"]
        for netlist, name in netlists:
            files.append(work / f"{name}.v")
            model_copy(netlist, files[-1])
        kit = Path(os.environ["PLATFORM_DIR"]) / "verilog" / "stdcell"
        files += list(MACRO_MODELS) + [kit / name for name in KIT_MODELS]

        cycles = max(expected.values()) + SPARE_CYCLES
        output = run("scan_shift_tb", files, plusargs=[f"+cycles={cycles}"],
                     defines=["SCAN_TOP"] if level == "cody_lss" else [], gates=True,
                     seconds=options.seconds, log=work / "simulation.log")
    except (OSError, KeyError, ValueError, SimulationError) as error:
        report.rule(f"scan_shift_simulation {level}", False, f"the check could not run: {error}")
        return 1

    seen, unparsed = {}, []
    for line in output.splitlines():
        match = re.match(r"chain (\d+): known after (\d+) edges, (inverting|not inverting), (\d+) of (\d+) bits match$", line)
        unknown = re.match(r"chain (\d+): unknown after \d+ edges$", line)
        if match:
            seen[int(match[1])] = (int(match[2]), match[3] == "inverting", int(match[4]), int(match[5]))
        elif unknown:
            seen[int(unknown[1])] = None
        elif line.startswith("chain "):
            unparsed.append(line)
    if unparsed:
        report.rule("scan_shift/output", False, f"unparsed line {unparsed[0]!r}")

    # every stage is an SDFH, whose QN inverts
    shifted = 0
    for port, length in sorted(expected.items()):
        found = seen.get(port)
        if found is None:
            report.rule(f"scan_shift/chain_{port}", False, f"{length} flops, no pattern at the output")
            continue
        edges, inverting, matched, bits = found
        passed = edges == length and inverting == bool(length % 2) and matched == bits >= SPARE_CYCLES
        shifted += passed
        report.rule(f"scan_shift/chain_{port}", passed,
                    f"{length} flops, pattern after {edges} edges, {'inverted' if inverting else 'not inverted'}, "
                    f"{matched} of {bits} bits")
    strangers = sorted(set(seen) - set(expected))
    if strangers:
        report.rule("scan_shift/ports", False, f"outputs {strangers} are not chains of this level")

    report.rule(f"scan_shift_simulation {level}", report.failed == 0,
                f"{shifted} of {len(expected)} chains show the pattern after exactly their length "
                f"({min(expected.values())} to {max(expected.values())} flops), {options.netlist}")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
