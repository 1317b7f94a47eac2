#!/usr/bin/env python3
"""Content stamps for flow stages.

check: exit 0 when the stage's stamp matches the hash of its inputs; otherwise keep the new
hash beside the stamp and exit 1. commit: make that hash the stamp once the stage has passed.
"""
import argparse
import hashlib
import sys
from pathlib import Path


def digest(files, settings):
    sha = hashlib.sha256(settings.encode())
    for name in files:
        sha.update(name.encode() + b"\0")
        path = Path(name)
        if not path.is_file():
            sha.update(b"missing\0")
            continue
        with path.open("rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["check", "commit"])
    parser.add_argument("stamp", type=Path)
    parser.add_argument("--settings", default="")
    parser.add_argument("files", nargs="*")
    args = parser.parse_intermixed_args()
    pending = args.stamp.with_suffix(".new")

    if args.action == "commit":
        pending.replace(args.stamp)
        return 0

    current = digest(args.files, args.settings)
    if args.stamp.is_file() and args.stamp.read_text().strip() == current:
        print(f"{args.stamp}: up to date")
        return 0
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    pending.write_text(current + "\n")
    return 1


if __name__ == "__main__":
    sys.exit(main())
