#!/usr/bin/env python3
import argparse
import pathlib
import sys

parser = argparse.ArgumentParser(description="List the hand-off views with their size and commit.")
parser.add_argument("folder", type=pathlib.Path)
parser.add_argument("levels", nargs="+")
arguments = parser.parse_args()

rows = []
faults = []
for level in arguments.levels:
    folder = arguments.folder / level
    record = folder / "commit.txt"
    if not record.is_file():
        faults.append(f"{level}: no commit record in {folder}")
        continue
    commits = {}
    for line in record.read_text().splitlines():
        name, _, commit = line.partition(" ")
        commits[name] = commit
    views = sorted(path.name for path in folder.iterdir() if path.is_file() and path != record)
    for name in sorted(set(views) | set(commits)):
        if name not in views:
            faults.append(f"{level}/{name}: recorded but missing")
        elif name not in commits:
            faults.append(f"{level}/{name}: no commit recorded")
        else:
            rows.append((f"{level}/{name}", (folder / name).stat().st_size, commits[name]))

print(f"Hand-off views in {arguments.folder}")
if rows:
    width = max(len(row[0]) for row in rows)
    for name, size, commit in rows:
        print(f"{name:<{width}}  {size:>12d} bytes  {commit}")
for fault in faults:
    print(f"FAIL {fault}")
sys.exit(1 if faults or not rows else 0)
