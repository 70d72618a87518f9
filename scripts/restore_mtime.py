#!/usr/bin/env python3
"""Date tracked files no later than their last commit.

A checkout writes every file anew, so make would rebuild every stage of a
build folder that outlived it. Each tracked file whose content equals HEAD
gets the time of the last commit that changed it, unless its own time is
already earlier. Edited files keep their time, so their stages are rebuilt.
"""
import os
import subprocess
import sys


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True,
                          text=True).stdout


def main():
    root = git("rev-parse", "--show-toplevel").strip()
    os.chdir(root)

    # Latest commit time of every path, newest commits first
    committed = {}
    stamp = None
    for line in git("log", "--format=@%ct", "--name-only", "HEAD").splitlines():
        if line.startswith("@"):
            stamp = int(line[1:])
        elif line and line not in committed:
            committed[line] = stamp

    # Leave edited and untracked files alone
    changed = set(git("diff", "--name-only", "HEAD").splitlines())

    moved = 0
    for path in git("ls-files").splitlines():
        if path in changed or path not in committed or not os.path.isfile(path):
            continue
        when = committed[path]
        if os.stat(path).st_mtime > when:
            os.utime(path, (when, when))
            moved += 1
    if moved:
        print(f"restore_mtime: {moved} files dated back to their last commit",
              file=sys.stderr)


if __name__ == "__main__":
    main()
