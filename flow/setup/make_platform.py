#!/usr/bin/env python3
import argparse
import gzip
import os
import shutil
import sys
from pathlib import Path

WITHDRAWN = "fakeram_256x128"


def kit_folder():
    home = os.environ.get("FLOW_HOME")
    if not home:
        sys.exit("FLOW_HOME is not set, so the installed ASAP7 platform cannot be found")
    return Path(home) / "platforms" / "asap7"


def released(path):
    """The bytes that the release holds for one file of the kit, or None for a withdrawn view."""
    if WITHDRAWN in path.name:
        return None
    data = path.read_bytes()
    packed = data[:2] == b"\x1f\x8b"
    text = gzip.decompress(data) if packed else data
    if WITHDRAWN.encode() not in text:
        return data

    # A text file that names the withdrawn macro keeps every other line.
    if b"\0" in text:
        raise ValueError(f"{path} is binary and names {WITHDRAWN}, so its lines cannot be dropped")
    kept = b"".join(line for line in text.splitlines(keepends=True) if WITHDRAWN.encode() not in line)
    return gzip.compress(kept, mtime=0) if packed else kept


def main():
    parser = argparse.ArgumentParser(description=f"Copy the installed ASAP7 platform without the {WITHDRAWN} views.")
    parser.add_argument("--kit", type=Path, help="installed platform (default: $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--out", type=Path, default=Path("build/platform/asap7"), help="folder of the copy")
    args = parser.parse_args()
    kit = args.kit or kit_folder()
    if not (kit / "lef").is_dir():
        sys.exit(f"{kit} holds no platform")

    staging = args.out.with_name(args.out.name + ".partial")
    shutil.rmtree(staging, ignore_errors=True)
    dropped, edited, copied = [], [], 0
    for path in sorted(kit.rglob("*")):
        if path.is_dir():
            continue
        relative = path.relative_to(kit)
        data = released(path)
        if data is None:
            dropped.append(relative)
            continue
        target = staging / relative
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_bytes(data)
        shutil.copymode(path, target)
        if data != path.read_bytes():
            edited.append(relative)
        copied += 1

    # Swap the finished copy in, so that an interrupted run leaves no half platform behind.
    shutil.rmtree(args.out, ignore_errors=True)
    staging.rename(args.out)

    print(f"{args.out}: {copied} files from {kit}")
    for relative in dropped:
        print(f"  left out {relative}")
    for relative in edited:
        print(f"  dropped the lines naming {WITHDRAWN} from {relative}")
    if not dropped:
        sys.exit(f"no {WITHDRAWN} view was found in {kit}; check that this is the expected kit")


if __name__ == "__main__":
    main()
