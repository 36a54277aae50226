# ============================================================================
# test_gaps_open.py -- scripts/gaps_open.py on small reports
# ============================================================================

import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SCRIPT = os.path.join(ROOT, "scripts", "gaps_open.py")
FAILED = """check_metal_gaps: M1 smallest gap at edges of 36 nm or less: 18.0 nm
check_metal_gaps: FAIL S.2 M1: 3 places, gaps 18.0 to 24.0 nm
  at (1.000, 2.000) um, 18.0 nm
check_metal_gaps: FAIL short M8 both: 1 places, gaps 44.0 to 44.0 nm
check_metal_gaps: FAIL, 4 places fail
"""
PENDING = "# rows\nmetal_gaps:M1:S.2   reason\nmetal_gaps:M8:short reason\n"


def run(tmp_path, report, pending):
    (tmp_path / "report.txt").write_text(report)
    (tmp_path / "pending").write_text(pending)
    return subprocess.run([sys.executable, SCRIPT, str(tmp_path / "report.txt"), str(tmp_path / "pending")],
                          capture_output=True, text=True)


def test_all_listed_is_open(tmp_path):
    result = run(tmp_path, FAILED, PENDING)
    assert result.returncode == 0, result.stdout
    assert "metal_gaps:M1:S.2 metal_gaps:M8:short" in result.stdout


def test_unlisted_item_fails(tmp_path):
    result = run(tmp_path, FAILED, "metal_gaps:M1:S.2   reason\n")
    assert result.returncode == 1
    assert "metal_gaps:M8:short has no row" in result.stdout


def test_pass_or_error_is_never_open(tmp_path):
    assert run(tmp_path, "check_metal_gaps: PASS, 0 places fail\n", PENDING).returncode == 1
    assert run(tmp_path, "check_metal_gaps: ERROR, cannot read x.gds\n", PENDING).returncode == 1


def test_cut_off_report_is_never_open(tmp_path):
    result = run(tmp_path, FAILED.rsplit("check_metal_gaps: FAIL,", 1)[0], PENDING)
    assert result.returncode == 1
