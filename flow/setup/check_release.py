#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from make_platform import WITHDRAWN, kit_folder, released  # noqa: E402

CHUNK = 1 << 22


def digest(data):
    return hashlib.sha256(data).hexdigest()


def copy_faults(kit, copy):
    if not copy.is_dir():
        return [f"{copy}: there is no copy of the platform"]
    expected, faults = {}, []
    for path in sorted(kit.rglob("*")):
        if not path.is_file():
            continue
        try:
            data = released(path)
        except ValueError as error:
            faults.append(str(error))
            continue
        if data is not None:
            expected[path.relative_to(kit)] = digest(data)
    found = {path.relative_to(copy) for path in copy.rglob("*") if not path.is_dir()}
    faults += [f"{copy / relative}: missing from the copy" for relative in sorted(expected.keys() - found)]
    faults += [f"{copy / relative}: not a file of the release" for relative in sorted(found - expected.keys())]
    for relative in sorted(expected.keys() & found):
        if digest((copy / relative).read_bytes()) != expected[relative]:
            faults.append(f"{copy / relative}: differs from the installed kit")
    return faults


def names_withdrawn(path):
    """Whether the file, or its gzip contents, holds the macro's name anywhere (a DEF component, a GDS reference)."""
    with open(path, "rb") as raw:
        packed = raw.read(2) == b"\x1f\x8b"
    word, tail = WITHDRAWN.encode(), b""
    with (gzip.open if packed else open)(path, "rb") as stream:
        while chunk := stream.read(CHUNK):
            if word in tail + chunk:
                return True
            tail = chunk[1 - len(word):]
    return False


def main():
    parser = argparse.ArgumentParser(description=f"Hold the platform copy to the installed kit, and find {WITHDRAWN} in layouts.")
    parser.add_argument("--kit", type=Path, help="installed platform (default: $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--copy", type=Path, default=Path("build/platform/asap7"), help="folder of the copy")
    parser.add_argument("designs", nargs="*", type=Path, help="netlists, DEF and GDS files, plain or gzip")
    args = parser.parse_args()
    kit = args.kit or kit_folder()

    faults = copy_faults(kit, args.copy)
    for path in args.designs:
        if not path.is_file():
            faults.append(f"{path}: no such file")
        elif names_withdrawn(path):
            faults.append(f"{path}: holds {WITHDRAWN}")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(f"release check failed: {len(faults)} faults")
    print(f"release check passed: {args.copy} equals {kit} less {WITHDRAWN}, and {len(args.designs)} design files are free of it")


if __name__ == "__main__":
    main()
