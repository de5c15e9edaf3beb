#!/usr/bin/env python3
"""Give every tracked file whose content is unchanged the modification time
that it had when the manifest last saw it, so that make redoes a stage only
when its inputs' content changes, not when the checkout is laid anew."""

import hashlib
import os
import subprocess
import sys


def digest(path):
    with open(path, "rb") as stream:
        return hashlib.sha1(stream.read()).hexdigest()


def main(manifest):
    tracked = subprocess.run(["git", "ls-files", "-z"], check=True, capture_output=True).stdout
    paths = [name for name in tracked.decode().split("\0") if name and os.path.isfile(name)]
    known = {}
    if os.path.exists(manifest):
        with open(manifest) as stream:
            for line in stream:
                path, sha, mtime = line.rstrip("\n").rsplit(" ", 2)
                known[path] = (sha, int(mtime))
    lines = []
    for path in paths:
        sha = digest(path)
        mtime = os.stat(path).st_mtime_ns
        if path in known and known[path][0] == sha and known[path][1] < mtime:
            mtime = known[path][1]
            os.utime(path, ns=(mtime, mtime))
        lines.append(f"{path} {sha} {mtime}\n")
    os.makedirs(os.path.dirname(manifest), exist_ok=True)
    # make runs side by side under -j, so each writer has its own file
    scratch = f"{manifest}.{os.getpid()}"
    with open(scratch, "w") as stream:
        stream.writelines(lines)
    os.replace(scratch, manifest)


if __name__ == "__main__":
    main(sys.argv[1])
