#!/usr/bin/env python3
"""Write a stage's input hash to STAMP, touching it only when the hash changes."""

import hashlib
import os
import pathlib
import sys


def main() -> int:
    if len(sys.argv) < 2:
        print("usage: stamp.py STAMP [FILE ...] [-- SETTING ...]", file=sys.stderr)
        return 2
    stamp = pathlib.Path(sys.argv[1])
    words = sys.argv[2:]
    files = words[:words.index("--")] if "--" in words else words
    settings = words[words.index("--") + 1:] if "--" in words else []

    digest = hashlib.sha256()
    for name in sorted(set(files)):
        path = pathlib.Path(name)
        if not path.is_file():
            print(f"stamp.py: missing input {name}", file=sys.stderr)
            return 1
        digest.update(name.encode() + b"\0")
        digest.update(path.read_bytes())
    # Settings name the checkout's own folder, so that a copy elsewhere would rerun every stage
    # although nothing changed: the folder is hashed as '.'.
    root = os.getcwd()
    for setting in settings:
        digest.update(b"setting\0" + setting.replace(root, ".").encode())
    value = digest.hexdigest() + "\n"

    if stamp.is_file() and stamp.read_text() == value:
        return 0
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(value)
    return 0


if __name__ == "__main__":
    sys.exit(main())
