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


# HEAD, marked dirty when the checkout has any change, untracked files
# included, since the views were built from the files on disk.
def commit(project):
    head = subprocess.run(["git", "-C", project, "rev-parse", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        sys.exit(f"manifest: {project} is not a git checkout: {head.stderr.strip()}")
    status = subprocess.run(["git", "-C", project, "status", "--porcelain"], capture_output=True, text=True,
                            check=True)
    return head.stdout.strip() + ("-dirty" if status.stdout.strip() else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="hand-off folder")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--project", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--source", nargs=3, action="append", default=[], metavar=("LEVEL", "KIND", "PATH"))
    args = parser.parse_args()

    lines = ["# Hoheria-TCC hand-off manifest",
             f"commit  {commit(args.project)}",
             f"run     {args.run}",
             "",
             "# sources"]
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
