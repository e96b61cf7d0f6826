#!/usr/bin/env python3
import argparse
import hashlib
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("--text", action="append", default=[],
                        help="settings that are not files, such as tool versions")
    args = parser.parse_args()

    digest = hashlib.sha256()
    for text in args.text:
        digest.update(b"text\0" + text.encode() + b"\0")
    for name in sorted(set(args.inputs)):
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp: input {name} is missing")
        digest.update(b"file\0" + name.encode() + b"\0")
        with path.open("rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    line = digest.hexdigest() + "\n"

    stamp = pathlib.Path(args.stamp)
    if stamp.is_file() and stamp.read_text() == line:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(line)


if __name__ == "__main__":
    main()
