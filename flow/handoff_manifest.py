"""Manifest of the hand-off folder: every view with its size, checksum and source commit."""

import argparse
import hashlib
import os
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True)
parser.add_argument("--source", required=True, help="folder of the recovered database")
parser.add_argument("files", nargs="+", help="views, by name in the folder")
args = parser.parse_args()


def git(*words):
    run = subprocess.run(["git", *words], capture_output=True, text=True)
    if run.returncode != 0:
        sys.exit(f"handoff_manifest: git {' '.join(words)} failed: {run.stderr.strip()}")
    return run.stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# The SPEF writer puts the time of writing on its *DATE line, so the file changes on every
# rebuild. Its checksum without that line tells a rebuild from a change.
def dated_line(path):
    with open(path, "rb") as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith(b"*DATE"):
                return number
            if number >= 20:
                break
    sys.exit(f"handoff_manifest: no *DATE line in the header of {path}")


def sha256_without(path, skipped):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for number, line in enumerate(handle, 1):
            if number != skipped:
                digest.update(line)
    return digest.hexdigest()


commit = git("rev-parse", "HEAD").strip()
changed = [line[3:] for line in git("status", "--porcelain").splitlines()]
lines = ["loden_spmv hand-off views", "", f"Collected from {args.source} at commit {commit}."]
if changed:
    lines.append(f"The working tree differed from this commit in {len(changed)} files when the views "
                 f"were collected: {' '.join(changed)}")
lines += ["", f"{'file':24s} {'bytes':>11s}  sha256"]
dated = []
for name in args.files:
    path = os.path.join(args.dir, name)
    if not os.path.isfile(path):
        sys.exit(f"handoff_manifest: {path} is missing")
    lines.append(f"{name:24s} {os.path.getsize(path):11d}  {sha256(path)}")
    if name.endswith(".spef"):
        skipped = dated_line(path)
        dated.append(f"{name} carries the time that it was written on line {skipped} (*DATE), which changes on "
                     f"every rebuild. Without that line its sha256 is {sha256_without(path, skipped)}.")

lines += [""] + dated
lines.append("The GDS is written without library and structure dates, so its checksum repeats for the same commit.")

with open(os.path.join(args.dir, "MANIFEST"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
