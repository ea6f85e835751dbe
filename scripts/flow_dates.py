"""Dates of the checkout's files for the physical flow's make steps.

The flow's stages up to global route and the stock route steps rebuild a
result when one of its input files is newer, and a fresh checkout gives every
file the time of the checkout. This script lets results in a kept build folder
stand when the files they were made from have not changed in content:

    flow_dates.py record STAMP    after a flow step: the SHA-256, modification
                                  time and path of every file that git tracks
    flow_dates.py restore STAMP   before a flow step: each tracked file whose
                                  content equals the STAMP's record gets that
                                  record's time back, if it is now later

A file whose content changed keeps its new time, so every stage that reads it
is rebuilt as before. With no STAMP (an empty build folder), restore does
nothing; where git cannot list the files (a copy without its repository),
record writes no STAMP and restore changes no date, so dates decide alone.
It exits 1 when a STAMP line does not parse.
"""

import hashlib
import os
import subprocess
import sys


def tracked(root):
    try:
        out = subprocess.run(["git", "-C", root, "ls-files", "-z"], check=True,
                             capture_output=True).stdout
    except (OSError, subprocess.CalledProcessError) as err:
        print(f"flow_dates: git cannot list the files ({err}), dates left to decide alone")
        return None
    return [p for p in out.decode().split("\0") if p]


def digest(path):
    h = hashlib.sha256()
    with open(path, "rb") as f:
        for block in iter(lambda: f.read(1 << 20), b""):
            h.update(block)
    return h.hexdigest()


def record(root, stamp):
    files = tracked(root)
    if files is None:
        if os.path.exists(stamp):
            os.remove(stamp)
        return
    lines = []
    for rel in files:
        path = os.path.join(root, rel)
        if os.path.isfile(path) and not os.path.islink(path):
            lines.append(f"{digest(path)} {os.stat(path).st_mtime_ns} {rel}\n")
    tmp = stamp + ".tmp"
    with open(tmp, "w") as f:
        f.writelines(lines)
    os.replace(tmp, stamp)
    print(f"flow_dates: recorded {len(lines)} files in {stamp}")


def restore(root, stamp):
    if not os.path.exists(stamp):
        print(f"flow_dates: no {stamp}, dates left as they are")
        return
    files = tracked(root)
    if files is None:
        return
    known = set(files)
    back = changed = 0
    with open(stamp) as f:
        for number, line in enumerate(f, 1):
            parts = line.rstrip("\n").split(" ", 2)
            if len(parts) != 3 or len(parts[0]) != 64 or not parts[1].isdigit():
                sys.exit(f"flow_dates: {stamp} line {number} does not parse: {line!r}")
            sha, mtime, rel = parts[0], int(parts[1]), parts[2]
            path = os.path.join(root, rel)
            if rel not in known or not os.path.isfile(path):
                continue
            if digest(path) != sha:
                changed += 1
                continue
            st = os.stat(path)
            if st.st_mtime_ns > mtime:
                os.utime(path, ns=(st.st_atime_ns, mtime))
                back += 1
    print(f"flow_dates: {back} files dated back, {changed} changed since {stamp}")


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("record", "restore"):
        sys.exit("usage: flow_dates.py record|restore STAMP")
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    stamp = os.path.abspath(sys.argv[2])
    if sys.argv[1] == "record":
        record(root, stamp)
    else:
        restore(root, stamp)


if __name__ == "__main__":
    main()
