#!/usr/bin/env python3
"""Rewrites a stage's stamp only when the content of its inputs changes, so make reruns by content, not by date."""
import hashlib
import os
import sys


def main():
    stamp = sys.argv[1]
    words = sys.argv[2:]
    split = words.index("--") if "--" in words else len(words)
    files, settings = words[:split], words[split + 1:]
    digest = hashlib.sha256()
    for path in files:
        digest.update(path.encode() + b"\0")
        if not os.path.exists(path):
            sys.exit(f"stamp: missing input {path}")
        with open(path, "rb") as handle:
            digest.update(hashlib.sha256(handle.read()).digest())
    for setting in settings:
        digest.update(b"setting\0" + setting.encode() + b"\0")
    value = digest.hexdigest() + "\n"
    if os.path.exists(stamp) and open(stamp).read() == value:
        return
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(value)


if __name__ == "__main__":
    main()
