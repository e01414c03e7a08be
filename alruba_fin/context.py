"""Run context shared by the steps."""

import dataclasses
import pathlib
import subprocess
import time


class StepError(RuntimeError):
    pass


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

    def run(self, script, args=(), timeout=None, python=None, env=None):
        script = pathlib.Path(__file__).parent / "odb" / script
        if python is None:
            python = script.suffix == ".py"
        self.log_folder.mkdir(parents=True, exist_ok=True)
        self.count += 1
        log = self.log_folder / f"{self.count:02d}_{script.stem}.log"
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

    def seconds_left(self):
        return self.deadline - time.monotonic()
