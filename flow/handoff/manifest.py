#!/usr/bin/env python3
# ============================================================================
# manifest.py : files, hashes and origin of a hand-off
# ============================================================================

import argparse
import hashlib
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# The recorded sign-off run rewrites its figures in the checkout before the
# hand-off is built, and that file is committed after the release. It is
# listed with its own checksum. Any other file that differs from HEAD, an
# untracked one included, stops the manifest, because the views would then
# not come from the commit that it names.
RECORDED = "runs/signoff.csv"


def git(project, *command):
    result = subprocess.run(["git", "-C", project, *command], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"manifest: git {command[0]} failed in {project}: {result.stderr.strip()}")
    return result.stdout


def origin(project):
    head = git(project, "rev-parse", "HEAD").strip()
    entries = git(project, "status", "--porcelain=v1", "-z", "--untracked-files=all").split("\0")
    changed = []
    refused = []
    position = 0
    while position < len(entries):
        entry = entries[position]
        position += 1
        if not entry:
            continue
        status, path = entry[:2], entry[3:]
        if status[0] in "RC":
            position += 1
        if path == RECORDED and "D" not in status and status != "??":
            changed.append(path)
        else:
            refused.append((status, path))
    if refused:
        for status, path in refused:
            print(f"manifest: {path} differs from commit {head} (git status '{status}')")
        sys.exit(f"manifest: FAIL, only {RECORDED} may differ from commit {head}; "
                 "build the release from a clean checkout")
    return head, changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="hand-off folder")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--project", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--source", nargs=3, action="append", default=[], metavar=("LEVEL", "KIND", "PATH"))
    args = parser.parse_args()

    head, changed = origin(args.project)
    lines = ["# Hoheria-TCC hand-off manifest",
             f"commit  {head}",
             f"run     {args.run}",
             ""]
    if changed:
        lines.append("# changed since the commit by the recorded sign-off run")
        for name in changed:
            path = os.path.join(args.project, name)
            lines.append(f"changed {sha256(path)} {os.path.getsize(path):>12} {name}")
    else:
        lines.append("# no file differs from the commit")
    lines += ["", "# sources"]
    for level, kind, path in args.source:
        if not os.path.isfile(path):
            sys.exit(f"manifest: source {path} is missing")
        lines.append(f"source  {level:<14} {kind:<12} {sha256(path)} {os.path.getsize(path):>12} {os.path.abspath(path)}")

    lines += ["", "# files"]
    count = 0
    for level in args.levels:
        folder = os.path.join(args.dir, level)
        names = sorted(os.listdir(folder)) if os.path.isdir(folder) else []
        if not names:
            sys.exit(f"manifest: {folder} holds no view")
        for name in names:
            path = os.path.join(folder, name)
            lines.append(f"file    {sha256(path)} {os.path.getsize(path):>12} {level}/{name}")
            count += 1

    with open(os.path.join(args.dir, "manifest.txt"), "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"manifest: {count} files listed in {os.path.join(args.dir, 'manifest.txt')}")


if __name__ == "__main__":
    main()
