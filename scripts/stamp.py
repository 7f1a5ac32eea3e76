#!/usr/bin/env python3
"""Content stamp of a stage's inputs: stamp.py STAMP [NAME=VALUE ...] FILE ..."""

import hashlib
import sys
from pathlib import Path


def digest(entries):
    total = hashlib.sha256()
    for entry in entries:
        total.update(entry.encode())
        total.update(b"\0")
        if "=" in entry and not Path(entry).exists():
            continue
        path = Path(entry)
        if not path.is_file():
            sys.exit(f"stamp.py: input {entry} is missing")
        total.update(hashlib.sha256(path.read_bytes()).digest())
    return total.hexdigest()


# The stamp is rewritten only when the digest of the inputs changes, so that make
# redoes a stage only when what it reads has changed.
def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    stamp = Path(sys.argv[1])
    entries = sys.argv[2:]
    text = digest(entries) + "\n" + "\n".join(entries) + "\n"
    if stamp.exists() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"stamp.py: {stamp} changed")


if __name__ == "__main__":
    main()
