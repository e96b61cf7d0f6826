"""scripts/manifest.py: the hand-off manifest, on a folder of small stand-in files."""
import hashlib
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "manifest.py"
sys.path.insert(0, str(ROOT / "scripts"))
import manifest  # noqa: E402


def folder_with_views(tmp_path, skip=None):
    folder = tmp_path / "handoff"
    folder.mkdir()
    for name in manifest.expected("blk"):
        if name != skip:
            (folder / name).write_text(f"stand-in for {name}\n")
    key = tmp_path / "handoff.key"
    key.write_text("0123abcd\n")
    return folder, key


def run(folder, key):
    return subprocess.run([sys.executable, str(SCRIPT), str(folder), "--design", "blk", "--run", "test-run",
                           "--key", str(key), "--repo", str(ROOT)], capture_output=True, text=True)


def test_lists_every_file_with_its_checksum(tmp_path):
    folder, key = folder_with_views(tmp_path)
    result = run(folder, key)
    assert result.returncode == 0, result.stderr
    lines = (folder / "MANIFEST").read_text().splitlines()
    assert lines[2] == "# run test-run"
    assert lines[3] == "# hand-off key 0123abcd"
    rows = {line.split()[0]: line.split()[1:] for line in lines if not line.startswith("#")}
    assert set(rows) == set(manifest.expected("blk"))
    text = (folder / "blk.gds").read_bytes()
    assert rows["blk.gds"] == [str(len(text)), hashlib.sha256(text).hexdigest()]


def test_fails_on_a_missing_view(tmp_path):
    folder, key = folder_with_views(tmp_path, skip="blk_FF.min.lib")
    result = run(folder, key)
    assert result.returncode != 0
    assert "lacks blk_FF.min.lib" in result.stderr
    assert not (folder / "MANIFEST").exists()


def test_fails_on_an_empty_view(tmp_path):
    folder, key = folder_with_views(tmp_path)
    (folder / "blk.lef").write_text("")
    result = run(folder, key)
    assert result.returncode != 0
    assert "lacks blk.lef" in result.stderr
