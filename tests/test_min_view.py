"""scripts/min_view.py: the min twin of a timing view, on a small view in tests/cases."""
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "min_view"
SCRIPT = ROOT / "scripts" / "min_view.py"


def run(arrivals, tmp_path):
    out = tmp_path / "min.lib"
    result = subprocess.run([sys.executable, str(SCRIPT), str(CASES / "view.lib"), str(CASES / arrivals), str(out)],
                            capture_output=True, text=True)
    return result, out


def test_shifts_clock_to_output_only(tmp_path):
    result, out = run("arrivals.txt", tmp_path)
    assert result.returncode == 0, result.stderr
    text = out.read_text()
    # rise: 500 - 950 = -450, fall: 450 - 820 = -370; transitions and checks unchanged
    assert 'values("450.00000,460.00000");' in text
    assert 'values("430.00000,435.00000");' in text
    assert 'values("20.00000,30.00000");' in text
    assert 'values("12.50000");' in text
    assert 'library ("blk_SS_min") {' in text


def test_fails_on_a_missing_edge(tmp_path):
    result, out = run("arrivals_missing_edge.txt", tmp_path)
    assert result.returncode == 1
    assert "no fall arrival" in result.stderr
    assert not out.exists()


def test_fails_on_earliest_after_latest(tmp_path):
    result, out = run("arrivals_reversed.txt", tmp_path)
    assert result.returncode == 1
    assert "earliest after its latest" in result.stderr
