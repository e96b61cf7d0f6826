#!/usr/bin/env python3
"""Writes the manifest of a level's hand-off folder: each file with its size and SHA-256,
the commit of the checkout that ran the hand-off, the run's name and the hand-off key.
Fails when an expected view is missing or empty."""
import argparse
import hashlib
import pathlib
import subprocess
import sys

CORNERS = ("SS", "TT", "FF")


def expected(design):
    names = [f"{design}.gds", f"{design}.lef", f"{design}.v", f"{design}.pg.v", f"{design}.spef",
             f"{design}.func.sdc", f"{design}.shift.sdc", f"{design}_vt_mix.txt"]
    for corner in CORNERS:
        names += [f"{design}_{corner}.lib", f"{design}_{corner}.min.lib", f"{design}_{corner}.setup.lib"]
    return names


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit(repo):
    try:
        head = subprocess.run(["git", "-C", repo, "rev-parse", "HEAD"], check=True,
                              capture_output=True, text=True).stdout.strip()
        dirty = subprocess.run(["git", "-C", repo, "status", "--porcelain", "--untracked-files=no"],
                               check=True, capture_output=True, text=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"FAIL manifest: no commit for {repo}: {error}")
    return head + (" with uncommitted changes" if dirty else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="hand-off folder")
    parser.add_argument("--design", required=True)
    parser.add_argument("--run", required=True, help="name of the run that built the folder")
    parser.add_argument("--key", required=True, help="the hand-off's stage key")
    parser.add_argument("--repo", default=".")
    parser.add_argument("--out", default="MANIFEST", help="file name inside the folder")
    args = parser.parse_args()

    folder = pathlib.Path(args.folder)
    if not folder.is_dir():
        sys.exit(f"FAIL manifest: {folder} is not a folder")
    key = pathlib.Path(args.key)
    if not key.is_file():
        sys.exit(f"FAIL manifest: the key {key} is missing")

    missing = [name for name in expected(args.design)
               if not (folder / name).is_file() or (folder / name).stat().st_size == 0]
    if missing:
        sys.exit(f"FAIL manifest: {folder} lacks {', '.join(missing)}")

    files = sorted(path for path in folder.iterdir()
                   if path.is_file() and not path.name.startswith(".") and path.name != args.out)
    lines = [f"# {args.design} hand-off, written by scripts/manifest.py",
             f"# commit {commit(args.repo)}",
             f"# run {args.run}",
             f"# hand-off key {key.read_text().strip()}",
             "# file bytes sha256"]
    total = 0
    for path in files:
        size = path.stat().st_size
        total += size
        lines.append(f"{path.name} {size} {sha256(path)}")
    (folder / args.out).write_text("\n".join(lines) + "\n")
    print(f"PASS manifest: {args.design}, {len(files)} files, {total / 1e6:.1f} MB, run {args.run}")


if __name__ == "__main__":
    main()
