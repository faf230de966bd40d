import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "own"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
KIT = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref"

LIBERTY = {
    "slow": [PLATFORM / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib",
             KIT / "sg13g2_sram" / "lib" / "RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib",
             KIT / "sg13g2_sram" / "lib" / "RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib"],
    "fast": [PLATFORM / "lib" / "sg13g2_stdcell_fast_1p32V_m40C.lib",
             KIT / "sg13g2_sram" / "lib" / "RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib",
             KIT / "sg13g2_sram" / "lib" / "RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib"],
}
CORNER_NAMES = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}


class CannotRun(Exception):
    pass


class Verdict:
    def __init__(self, name):
        self.name = name
        self.failed = 0
        self.passed = 0
        self.missing = []

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if passed:
            self.passed += 1
        else:
            self.failed += 1
        return passed

    def note(self, text):
        print(f"note: {text}")

    def lack(self, what):
        self.missing.append(str(what))
        self.item("input", False, f"missing {what}")

    def finish(self):
        if self.missing:
            print(f"missing inputs: {', '.join(self.missing)}")
        if self.failed == 0 and self.passed == 0:
            print(f"{self.name}: FAIL, nothing was judged")
            return 1
        print(f"{self.name}: {'PASS' if self.failed == 0 else 'FAIL'} ({self.passed} passed, {self.failed} failed)")
        return 1 if self.failed else 0


def need_tool(name):
    if shutil.which(name) is None:
        raise CannotRun(f"{name} is not on the PATH")


def run(command, log, timeout, env=None, cwd=None):
    """Run a tool with its output in log; a time-out or a non-zero exit raises CannotRun."""
    log.parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as stream:
        try:
            result = subprocess.run([str(part) for part in command], stdout=stream, stderr=subprocess.STDOUT,
                                    env=env, cwd=cwd, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        raise CannotRun(f"{command[0]} ended with exit code {result.returncode}, see {log}")
    return log.read_text(errors="replace")


def main_guard(verdict, body):
    try:
        body(verdict)
    except CannotRun as error:
        verdict.item("run", False, f"could not run: {error}")
    except (OSError, ValueError, KeyError, IndexError) as error:
        verdict.item("run", False, f"could not run: {error!r}")
    sys.exit(verdict.finish())
