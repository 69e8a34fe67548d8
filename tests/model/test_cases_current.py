import os
import subprocess
import sys

from conftest import ROOT


def test_committed_cases_match_generator():
    script = os.path.join(ROOT, "tests", "cases", "gen_cases.py")
    run = subprocess.run([sys.executable, script, "--check"], capture_output=True, text=True, timeout=300)
    assert run.returncode == 0, run.stdout + run.stderr
