#!/usr/bin/env python3
"""Commit records of the hand-off files, and the manifest of the hand-off folder."""

import argparse
import hashlib
import os
import subprocess
import sys


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"handoff_manifest: git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout


def record_origin(args):
    commit = git("rev-parse", "HEAD").strip()
    changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    note = f"{commit} modified" if changed else commit
    root = os.path.abspath(args.root)
    for path in args.files:
        if not os.path.isfile(path):
            sys.exit(f"handoff_manifest: {path} was not written")
        relative = os.path.relpath(os.path.abspath(path), root)
        if relative.startswith(".."):
            sys.exit(f"handoff_manifest: {path} lies outside {args.root}")
        record = os.path.join(args.records, relative + ".commit")
        os.makedirs(os.path.dirname(record), exist_ok=True)
        with open(record, "w") as handle:
            handle.write(note + "\n")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def write_manifest(args):
    manifest = os.path.abspath(args.out)
    rows = []
    unrecorded = []
    for folder, _, names in os.walk(args.root):
        for name in names:
            path = os.path.join(folder, name)
            if os.path.abspath(path) == manifest:
                continue
            relative = os.path.relpath(path, args.root)
            record = os.path.join(args.records, relative + ".commit")
            if not os.path.isfile(record):
                unrecorded.append(relative)
                continue
            commit, _, state = open(record).read().strip().partition(" ")
            rows.append((relative, os.path.getsize(path), sha256(path), commit + (" (tree modified)" if state else "")))
    # A file that no hand-off step wrote is stale or foreign, and a manifest would vouch for it.
    if unrecorded:
        sys.exit(f"handoff_manifest: no hand-off step wrote {', '.join(sorted(unrecorded))} in {args.root}")
    if not rows:
        sys.exit(f"handoff_manifest: {args.root} is empty")

    rows.sort()
    width = max(len(row[0]) for row in rows)
    lines = [f"Hand-off of {args.top}",
             "",
             "Each file with its size in bytes, its SHA-256 and the commit that was checked out when the",
             "hand-off step wrote it. A modified tree differed from that commit. The layout itself was",
             "built by the flow beforehand and records no commit.",
             "",
             f"{'file':<{width}}  {'bytes':>10}  {'sha256':<64}  commit"]
    lines += [f"{name:<{width}}  {size:>10}  {digest}  {commit}" for name, size, digest, commit in rows]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"handoff_manifest: {len(rows)} files in {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    origin = commands.add_parser("origin", help="record the checked-out commit for files just written")
    origin.add_argument("--root", required=True, help="the hand-off folder")
    origin.add_argument("--records", required=True, help="folder of the commit records")
    origin.add_argument("files", nargs="+")
    writing = commands.add_parser("write", help="write the manifest of the hand-off folder")
    writing.add_argument("--root", required=True)
    writing.add_argument("--records", required=True)
    writing.add_argument("--top", required=True)
    writing.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "origin":
        record_origin(args)
    else:
        write_manifest(args)


if __name__ == "__main__":
    main()
