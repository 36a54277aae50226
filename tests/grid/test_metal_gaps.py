# ============================================================================
# test_metal_gaps.py -- scripts/check_metal_gaps.py on small GDS cases
# ============================================================================
#
# Each fault case must fail with its rule named, the clean case must pass,
# and a missing file or top cell must end in an error, never a pass.

import os
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CHECK = os.path.join(ROOT, "scripts", "check_metal_gaps.py")
CASES = os.path.join(os.path.dirname(__file__), "make_gap_cases.py")


@pytest.fixture(scope="module")
def cases(tmp_path_factory):
    out = tmp_path_factory.mktemp("gap_cases")
    subprocess.run([sys.executable, CASES, str(out)], check=True)
    return out


def run(gds, *extra):
    return subprocess.run([sys.executable, CHECK, str(gds), *extra], capture_output=True, text=True)


def test_clean_passes(cases):
    result = run(cases / "clean.gds")
    assert result.returncode == 0, result.stdout
    assert "check_metal_gaps: PASS" in result.stdout


@pytest.mark.parametrize("case, reports", [
    ("extent_inside", ["FAIL extent M7: 1 places", "FAIL inside V7"]),
    ("tips_same", ["FAIL tips M5: 1 places", "30.0 nm"]),
    ("tips_corner", ["FAIL tips M4: 1 places", "31.0 nm"]),
    ("short", ["FAIL short M8: 1 places", "42.0 nm"]),
    ("short_both", ["FAIL short M9 both: 1 places", "44.0 nm"]),
    ("low_tip_side", ["FAIL S.2 M3: 1 places", "21.0 nm"]),
    ("low_tiny", ["FAIL S.4 M2: 1 places", "28.0 nm"]),
    ("in_cell", ["FAIL S.2 M3: 1 places", "21.0 nm"]),
])
def test_fault_fails(cases, case, reports):
    result = run(cases / f"{case}.gds")
    assert result.returncode == 1, result.stdout
    for text in reports:
        assert text in result.stdout, result.stdout


def test_missing_file_is_an_error(tmp_path):
    result = run(tmp_path / "none.gds")
    assert result.returncode == 2


def test_missing_top_cell_is_an_error(cases):
    result = run(cases / "clean.gds", "--top", "other")
    assert result.returncode == 2
