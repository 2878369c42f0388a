# ===========================================================================
# test_handoff_equivalence.py  Handoff unit against its previous version
# ===========================================================================

import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
BENCH = ROOT / "tests" / "handoff"

SOURCES = [
    BENCH / "handoff_equivalence_tb.sv",
    BENCH / "bfd_handoff_previous.v",
    ROOT / "rtl" / "bfd_handoff.v",
    ROOT / "sim" / "fakeram_256x128.v",
]

# Each seed runs every directed job and then random jobs, about 12 s in Icarus
SEEDS = [1, 2]
CYCLES = 60000

pytestmark = pytest.mark.skipif(shutil.which("iverilog") is None, reason="iverilog not installed")


@pytest.fixture(scope="module")
def bench(tmp_path_factory):
    image = tmp_path_factory.mktemp("handoff") / "handoff_equivalence.vvp"
    build = subprocess.run(["iverilog", "-g2012", "-o", str(image), *map(str, SOURCES)],
                           capture_output=True, text=True)
    assert build.returncode == 0, build.stdout + build.stderr
    return image


@pytest.mark.parametrize("seed", SEEDS)
def test_handoff_equivalence(bench, seed):
    run = subprocess.run(["vvp", "-n", str(bench), f"+seed={seed}", f"+cycles={CYCLES}"],
                         capture_output=True, text=True, timeout=120)
    output = run.stdout + run.stderr
    assert run.returncode == 0, output

    # The unit's own assertions print ERROR lines through Icarus
    faults = [line for line in output.splitlines() if line.startswith(("DIFFERENCE", "ERROR", "FAIL"))]
    assert not faults, "\n".join(faults[:20])
    assert f"PASS seed {seed}: {CYCLES} cycles" in output, output
