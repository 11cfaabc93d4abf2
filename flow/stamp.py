#!/usr/bin/env python3
"""Run a flow stage unless its inputs have changed by content since its last good run.

A stage's key hashes its scripts and sources, the variables that steer it and the
outputs of the stages before it. File dates play no part, since the checkout is laid
anew, and a stage that is rerun with the same result leaves the later ones standing.
"""

import argparse
import fcntl
import hashlib
import os
import subprocess
import sys
import time

VERSION_FLAGS = {"yosys": "-V", "openroad": "-version"}


def file_digest(paths):
    digest = hashlib.sha256()
    for path in paths:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    return digest.hexdigest()


def stage_key(args):
    digest = hashlib.sha256()
    digest.update(f"stage {args.stage}\n".encode())
    for path in args.inputs:
        digest.update(f"file {path}\n".encode())
        digest.update(file_digest([path]).encode())
    for name in args.vars:
        digest.update(f"var {name}={os.environ.get(name, '')}\n".encode())
    for tool in args.tools:
        version = subprocess.run([tool, VERSION_FLAGS[tool]], capture_output=True, text=True)
        digest.update(f"tool {tool} {version.stdout.strip()}\n".encode())
    for stage in args.after:
        path = os.path.join(args.dir, f"{stage}.key")
        if not os.path.exists(path):
            sys.exit(f"{args.stage}: stage {stage} has not been built")
        # The second line of a key file is the digest of that stage's outputs.
        with open(path) as handle:
            lines = handle.read().split()
        digest.update(f"after {stage} {lines[-1]}\n".encode())
    digest.update(f"command {' '.join(args.command)}\n".encode())
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("stage")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--vars", nargs="*", default=[])
    parser.add_argument("--after", nargs="*", default=[])
    parser.add_argument("--tools", nargs="*", default=[], choices=sorted(VERSION_FLAGS))
    parser.add_argument("--outputs", nargs="*", default=[])
    if "--" not in sys.argv:
        sys.exit("stamp.py: no command after --")
    split = sys.argv.index("--")
    args = parser.parse_args(sys.argv[1:split])
    args.command = sys.argv[split + 1:]

    os.makedirs(os.path.join(args.dir, "logs"), exist_ok=True)

    # Two builds in one folder take turns at a stage, and the second then finds it done.
    lock = open(os.path.join(args.dir, f"{args.stage}.lock"), "w")
    fcntl.flock(lock, fcntl.LOCK_EX)

    key_path = os.path.join(args.dir, f"{args.stage}.key")
    key = stage_key(args)
    if os.path.exists(key_path) and all(os.path.exists(path) for path in args.outputs):
        with open(key_path) as handle:
            if handle.read().split()[:1] == [key]:
                print(f"{args.stage}: up to date")
                return

    # A stage that fails or is stopped leaves no key, so the next run repeats it.
    if os.path.exists(key_path):
        os.remove(key_path)
    log_path = os.path.join(args.dir, "logs", f"{args.stage}.log")
    start = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(args.command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            sys.stdout.write(line)
        status = process.wait()
    elapsed = time.time() - start
    if status != 0:
        sys.exit(f"{args.stage}: failed with status {status} after {elapsed:.0f} s, log in {log_path}")
    missing = [path for path in args.outputs if not os.path.exists(path)]
    if missing:
        sys.exit(f"{args.stage}: finished without {' '.join(missing)}")
    with open(key_path, "w") as handle:
        handle.write(f"{key}\n{file_digest(args.outputs)}\n")
    print(f"{args.stage}: done in {elapsed:.0f} s, log in {log_path}")


if __name__ == "__main__":
    main()
