#!/usr/bin/env python3
"""Content stamp of a flow stage"""
import argparse
import hashlib
import os
import sys
import tempfile


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(
        description="Write STAMP only when the contents of its inputs or the "
        "settings differ from what it holds, so that make restarts the stage "
        "that depends on it only then.")
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("--settings", default="",
                        help="make settings that change the stage's results")
    args = parser.parse_intermixed_args()

    # Hash every input, in a fixed order
    lines = [f"settings {' '.join(args.settings.split())}"]
    missing = []
    for path in sorted(set(args.inputs)):
        if not os.path.isfile(path):
            missing.append(path)
            continue
        lines.append(f"{digest(path)} {path}")
    if missing:
        print(f"content_stamp: FAIL {args.stamp} is missing {len(missing)} "
              f"inputs: {' '.join(missing)}")
        return 1
    text = "\n".join(lines) + "\n"

    # Leave the stamp and its date alone when nothing changed
    try:
        with open(args.stamp) as stream:
            old = stream.read()
    except FileNotFoundError:
        old = None
    if old == text:
        return 0

    # Name what changed, then replace the stamp in one step
    if old is None:
        print(f"content_stamp: {args.stamp} is new")
    else:
        before = set(old.splitlines())
        changed = ["settings" if line.startswith("settings ") else line.split(" ", 1)[1]
                   for line in lines if line not in before]
        print(f"content_stamp: {args.stamp} changed in {', '.join(changed) or 'a removed input'}")
    folder = os.path.dirname(args.stamp) or "."
    os.makedirs(folder, exist_ok=True)
    handle, temporary = tempfile.mkstemp(dir=folder, prefix=".stamp.")
    with os.fdopen(handle, "w") as stream:
        stream.write(text)
    os.chmod(temporary, 0o644)
    os.replace(temporary, args.stamp)
    return 0


if __name__ == "__main__":
    sys.exit(main())
