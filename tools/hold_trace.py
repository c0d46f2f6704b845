#!/usr/bin/env python3
import argparse
import collections
import csv
import os
import statistics
import sys

HOP_KINDS = ("same leaf", "same group, other leaf", "between groups", "between levels")
CLASSES = tuple(f"scan hop, {kind}" for kind in HOP_KINDS) + (
    "register to register", "input ports", "output ports", "macro pins, SRAM", "macro pins, block",
    "other ends", "untimed")


def read_rows(path):
    if not os.path.isfile(path):
        sys.exit(f"trace table {path} is missing")
    with open(path, newline="") as stream:
        return list(csv.DictReader(stream, delimiter="\t"))


def is_hop(row):
    end_kind, end_pin = row["end_kind"], row["end_pin"]
    if end_kind == "register":
        return end_pin == "SI"
    if end_kind == "port":
        return row["end"].startswith("scan_out")
    if end_kind == "macro":
        return end_pin.startswith("scan_in")
    return False


def hop_kind(row):
    if row["start_kind"] != "register" or row["end_kind"] != "register":
        return "between levels"
    if row["launch_leaf"] and row["launch_leaf"] == row["capture_leaf"]:
        return "same leaf"
    if row["launch_group"] and row["launch_group"] == row["capture_group"]:
        return "same group, other leaf"
    return "between groups"


def macro_class(master):
    return "macro pins, SRAM" if master.startswith("fakeram") else "macro pins, block"


def path_class(row):
    if row is None or row.get("start") == "untimed":
        return "untimed"
    if is_hop(row):
        return f"scan hop, {hop_kind(row)}"
    if row["start_kind"] == "macro" or row["end_kind"] == "macro":
        master = row["end_master"] if row["end_kind"] == "macro" else row["start_master"]
        return macro_class(master)
    if row["end_kind"] == "port":
        return "output ports"
    if row["end_kind"] == "register":
        return "input ports" if row["start_kind"] == "port" else "register to register"
    return "other ends"


def figure(values, function):
    return f"{function(values):+.1f}" if values else "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("folder", help="folder of the trace tables")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    shift = read_rows(os.path.join(args.folder, f"{args.level}.shift.buffers.tsv"))
    func = {row["buffer"]: row for row in read_rows(os.path.join(args.folder, f"{args.level}.func.buffers.tsv"))}
    hops = read_rows(os.path.join(args.folder, f"{args.level}.shift.hops.tsv"))

    # BUFFERS BY CLASS
    # A buffer takes the class of the worst path through it in shift, or in the functional mode where
    # shift times none.
    buffers = collections.Counter()
    candidates = collections.Counter()
    ends = collections.defaultdict(dict)
    for row in shift:
        chosen = row if row["start"] != "untimed" else func.get(row["buffer"])
        if chosen is not None and chosen["start"] == "untimed":
            chosen = None
        name = path_class(chosen)
        if row["status"] == "hold":
            buffers[name] += 1
            if chosen is not None:
                ends[name][chosen["end"]] = (float(chosen["slack"]), float(chosen["buffer_delay"]))
        else:
            candidates[name] += 1
    total = sum(buffers.values())
    if total == 0:
        sys.exit("no hold buffer in the trace")

    out = [f"hold buffers of {args.level} by path, worst hold path through each at FF", ""]
    header = f"{'paths':<32} {'buffers':>8} {'share':>7} {'ends':>6} {'slack':>8} {'without':>8}"
    if candidates:
        header += f" {'unattributed':>13}"
    out.append(header)
    for name in CLASSES:
        if not buffers[name] and not candidates[name]:
            continue
        slacks = [slack for slack, _ in ends[name].values()]
        without = [slack - delay for slack, delay in ends[name].values()]
        line = (f"{name:<32} {buffers[name]:>8} {100.0 * buffers[name] / total:>6.1f}% {len(ends[name]):>6} "
                f"{figure(slacks, statistics.median):>8} {figure(without, statistics.median):>8}")
        if candidates:
            line += f" {candidates[name]:>13}"
        out.append(line)
    out.append(f"{'total':<32} {total:>8} {'100.0%':>7}" + (f" {sum(candidates.values()):>36}" if candidates else ""))
    out.append("")
    out.append("slack and without: medians over the ends, in ps; without takes the hold buffers' own delay off")
    out.append("")

    # SCAN HOPS BY KIND
    kinds = collections.defaultdict(list)
    for row in hops:
        slack = float(row["slack"])
        kinds[hop_kind(row)].append((slack, slack - float(row["buffer_delay"]), int(row["buffers"])))
    out.append(f"scan hops of {args.level} in shift at FF (ps)")
    out.append(f"{'kind':<24} {'hops':>6} {'buffered':>9} {'min':>8} {'median':>8} {'min w/o':>8} {'median w/o':>11}")
    for kind in HOP_KINDS:
        rows = kinds.get(kind, [])
        if not rows:
            continue
        slacks = [slack for slack, _, _ in rows]
        without = [bare for _, bare, _ in rows]
        buffered = sum(1 for _, _, count in rows if count)
        out.append(f"{kind:<24} {len(rows):>6} {buffered:>9} {figure(slacks, min):>8} "
                   f"{figure(slacks, statistics.median):>8} {figure(without, min):>8} "
                   f"{figure(without, statistics.median):>11}")
    text = "\n".join(out) + "\n"
    with open(args.report, "w") as stream:
        stream.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
