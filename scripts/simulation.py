"""Runs a bench through the simulation command of the make include."""
import json
import os
import shlex
import signal
import subprocess
from pathlib import Path


class SimulationError(Exception):
    pass


class Report:
    def __init__(self):
        self.failed = 0

    def rule(self, name, passed, detail=""):
        print(f"{'PASS' if passed else 'FAIL'}  {name}{': ' + detail if detail else ''}", flush=True)
        self.failed += not passed


MODELS = ["tb/models/fakeram7_256x256.v", "tb/models/fakeregfile_64x64.v", "tb/models/fakeregfile_128x64.v",
          "tb/models/ICGx2_ASAP7_75t_L.v"]


def rtl_files(rtl="rtl", design="design.json"):
    """The top's RTL files and include folders, from a copy of rtl/ if given."""
    listed = json.load(open(design))
    files = [str(Path(rtl) / Path(name).name) if name.startswith("rtl/") else name for name in listed["files"]]
    return files, [rtl if folder == "rtl" else folder for folder in listed["inc"]]


def run(top, files, plusargs=(), defines=(), includes=(), gates=False, seconds=600, log=None):
    command = shlex.split(os.environ.get("SIMULATE_BENCH", ""))
    if not command:
        raise SimulationError("SIMULATE_BENCH names no simulation command")
    missing = [str(name) for name in files if not Path(name).is_file()]
    if missing:
        raise SimulationError(f"missing {', '.join(missing[:3])}")
    environment = dict(os.environ, SIM_DEFINES=" ".join(defines), SIM_INCLUDES=" ".join(map(str, includes)),
                       SIM_GATES="1" if gates else "0")

    # the simulator may start helpers of its own, so a time-out ends the whole group
    try:
        process = subprocess.Popen(command + [top, *map(str, files), *plusargs], env=environment, text=True,
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, start_new_session=True)
    except OSError as error:
        raise SimulationError(str(error))
    try:
        output, _ = process.communicate(timeout=seconds)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        raise SimulationError(f"no result after {seconds} s")

    if log:
        Path(log).parent.mkdir(parents=True, exist_ok=True)
        Path(log).write_text(output)
    if process.returncode != 0:
        raise SimulationError(f"the simulator exited with {process.returncode} (log {log})")
    return output
