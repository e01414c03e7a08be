"""Run context shared by the steps."""

import dataclasses
import pathlib
import subprocess
import time


class StepError(RuntimeError):
    pass


class InputError(Exception):
    """Bad or unsupported input: one line naming the file and the fault."""


INPUT_ERROR_STATUS = 2
INPUT_ERROR_MARK = "INPUT ERROR: "


@dataclasses.dataclass
class StepResult:
    records: list = dataclasses.field(default_factory=list)
    report: dict = dataclasses.field(default_factory=dict)
    seconds: float = 0.0


class OpenRoad:
    """Runs one script of alruba_fin/odb in its own openroad process."""

    def __init__(self, log_folder, binary="openroad"):
        self.log_folder = pathlib.Path(log_folder)
        self.binary = binary
        self.count = 0

    def log_path(self, stem):
        """Next numbered log file of the run."""
        self.log_folder.mkdir(parents=True, exist_ok=True)
        self.count += 1
        return self.log_folder / f"{self.count:02d}_{stem}.log"

    def run(self, script, args=(), timeout=None, python=None, env=None):
        script = pathlib.Path(__file__).parent / "odb" / script
        if python is None:
            python = script.suffix == ".py"
        log = self.log_path(script.stem)
        if python:
            command = [self.binary, "-python", "-exit", "-no_init", "-no_splash",
                       str(script), *map(str, args)]
        else:
            command = [self.binary, "-exit", "-no_init", "-no_splash", str(script)]
        with open(log, "w") as handle:
            try:
                done = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                      timeout=timeout, env=env)
            except subprocess.TimeoutExpired:
                raise StepError(f"{script.name} timed out after {timeout} s, see {log}")
        if done.returncode == INPUT_ERROR_STATUS:
            faults = [line[len(INPUT_ERROR_MARK):].strip()
                      for line in log.read_text(errors="replace").splitlines()
                      if line.startswith(INPUT_ERROR_MARK)]
            if faults:
                raise InputError(faults[-1])
        if done.returncode != 0:
            raise StepError(f"{script.name} failed with status {done.returncode}, see {log}")
        return log


@dataclasses.dataclass
class Context:
    settings: object
    kit: object
    snapshot: object
    reference: object
    workdir: pathlib.Path
    openroad: OpenRoad
    deadline: float
    records: list = dataclasses.field(default_factory=list)
    # The run's timing/ folder, and a writer that replays records on a scratch
    # copy of R0: scratch_database(records, folder, gds=False) -> database path
    timing_folder: pathlib.Path = None
    scratch_database: object = None
    # R0's views as the steps plan against them: the reference with the guard's
    # all-metal timing of R0 merged in, endpoint by endpoint; and the one
    # endpoint budget that every step charges in turn
    planning: object = None
    budget: object = None
    # After recovery: R0's planning views, which keep the budget's floors
    # while the steps plan against R1, and the swaps that recovery made
    floors: object = None
    recovery_swaps: list = dataclasses.field(default_factory=list)
    recovery_prediction: dict = dataclasses.field(default_factory=dict)

    def seconds_left(self):
        return self.deadline - time.monotonic()
