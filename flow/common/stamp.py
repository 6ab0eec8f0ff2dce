#!/usr/bin/env python3
# Content stamp for make stages
#
# Usage: stamp.py STAMP [FILE ...] [-- NAME=VALUE ...]
# STAMP is rewritten only when the digest of the files' contents and the values
# changes, so a stage that depends on it reruns on content, never on dates.

import hashlib
import os
import sys


def digest(paths, values):
    total = hashlib.sha256()
    for path in sorted(set(paths)):
        total.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            total.update(hashlib.sha256(handle.read()).digest())
    for value in values:
        total.update(b"=" + value.encode() + b"\0")
    return total.hexdigest()


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: stamp.py STAMP [FILE ...] [-- NAME=VALUE ...]")
    stamp = sys.argv[1]
    arguments = sys.argv[2:]
    if "--" in arguments:
        split = arguments.index("--")
        paths, values = arguments[:split], arguments[split + 1:]
    else:
        paths, values = arguments, []

    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        sys.exit(f"stamp.py: missing input {' '.join(missing)}")

    new = digest(paths, values) + "\n"
    old = None
    if os.path.exists(stamp):
        with open(stamp) as handle:
            old = handle.read()
    if new == old:
        return
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(new)
    print(f"stamp: {stamp} changed")


if __name__ == "__main__":
    main()
