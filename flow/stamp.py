#!/usr/bin/env python3
# Content stamp of a flow stage

import argparse
import hashlib
import sys
from pathlib import Path


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("--files", nargs="*", default=[])
    parser.add_argument("--settings", nargs="*", default=[])
    args = parser.parse_args()

    # Hash every input and setting
    missing = [name for name in args.files if not Path(name).is_file()]
    if missing:
        sys.exit(f"stamp: {args.stamp}: missing input {', '.join(missing)}")
    lines = [f"file {digest(name)} {name}" for name in sorted(set(args.files))]
    lines += [f"setting {setting}" for setting in args.settings]
    text = "\n".join(lines) + "\n"

    # Rewrite the stamp only when something changed, so make sees a new date only then
    stamp = Path(args.stamp)
    old = stamp.read_text().splitlines() if stamp.is_file() else []
    if old == text.splitlines():
        return
    changed = sorted(set(text.splitlines()) - set(old))
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    for line in changed[:8]:
        print(f"stamp: {stamp.name}: changed {line.split()[-1] if line.startswith('file') else line}")
    if len(changed) > 8:
        print(f"stamp: {stamp.name}: and {len(changed) - 8} more")


if __name__ == "__main__":
    main()
