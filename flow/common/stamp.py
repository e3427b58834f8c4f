#!/usr/bin/env python3
"""Rewrite a stamp file only when the content of its inputs changes.

Make compares dates, and every checkout gives the sources new ones, so a stage
depends on its stamp and the stamp keeps its date until an input's content,
or a setting passed with --text, is different.
"""

import argparse
import hashlib
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("stamp", type=pathlib.Path)
    parser.add_argument("inputs", nargs="*", type=pathlib.Path)
    parser.add_argument("--text", action="append", default=[],
                        help="a setting that counts as an input")
    parser.add_argument("--data", action="append", default=[], type=pathlib.Path,
                        help="a file that counts by its content alone, wherever it lies")
    args = parser.parse_args()

    digest = hashlib.sha256()
    for text in args.text:
        digest.update(b"text\0" + text.encode() + b"\0")
    for path in args.inputs:
        try:
            content = path.read_bytes()
        except OSError as error:
            sys.exit(f"stamp: cannot read {path}: {error.strerror}")
        digest.update(str(path).encode() + b"\0")
        digest.update(hashlib.sha256(content).digest())
    for path in args.data:
        try:
            content = path.read_bytes()
        except OSError as error:
            sys.exit(f"stamp: cannot read {path}: {error.strerror}")
        digest.update(b"data\0" + hashlib.sha256(content).digest())
    value = digest.hexdigest() + "\n"

    try:
        if args.stamp.read_text() == value:
            return
    except OSError:
        pass
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    args.stamp.write_text(value)
    print(f"stamp: {args.stamp} changed")


if __name__ == "__main__":
    main()
