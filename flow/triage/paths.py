import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

OWN = "(own)"


def unit(name, kind):
    """Module instance of a path end, with bus and bank numbers folded."""
    if "port" in kind:
        return "port " + re.sub(r"\[\d+\]$", "", name)
    parts = name.split("/")[0].split(".")
    if len(parts) == 1:
        return re.sub(r"\d+$", "*", parts[0]) if parts[0].startswith("u_") else OWN
    parts = [re.sub(r"\[\d+\]", "[*]", re.sub(r"(?<=[A-Za-z_])\d+$", "*", part)) for part in parts[:-1]]
    return ".".join(parts)


def read_paths(path):
    """Start, end, group and slack of each path of a full report_checks file."""
    text = Path(path).read_text()
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        start = re.search(r"^Startpoint: (\S+)\s*\(([^)]*)\)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)\s*\(([^)]*)\)", block, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (start or end or slack):
            continue
        if not (start and end and slack):
            raise SystemExit(f"{path}: a path without start, end or slack:\n{block[:400]}")
        group = re.search(r"^Path Group: (\S+)", block, re.M)
        paths.append({"start": unit(*start.groups()), "end": unit(*end.groups()),
                      "group": group.group(1) if group else "", "slack": float(slack.group(1))})
    return paths


def read_endpoints(path):
    """End unit and slack of every endpoint of a report_checks -format end file."""
    ends = []
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^(\S+) \(([^)]*)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", line)
        if match:
            name, cell = match.group(1), match.group(2)
            kind = "port" if cell in ("in", "out", "output", "input") else "cell"
            ends.append({"end": unit(name, kind), "slack": float(match.group(5))})
        elif re.match(r"^\S+.*\(VIOLATED\)", line):
            raise SystemExit(f"{path}: cannot read the endpoint line: {line}")
    return ends


def read_failing(path):
    """Worst late path of each register from a tab-separated list with a header line."""
    lines = Path(path).read_text().splitlines()
    if not lines:
        raise SystemExit(f"{path}: empty")
    heads = lines[0].split("\t")
    needed = {"register", "start_register", "start", "end", "slack", "allowed", "uncertainty", "setup",
              "launch", "logic", "buffer", "wire", "best_wire", "gates", "distance", "length"}
    missing = needed - set(heads)
    if missing:
        raise SystemExit(f"{path}: no column {', '.join(sorted(missing))}")
    rows = []
    for line in lines[1:]:
        values = line.split("\t")
        if len(values) != len(heads):
            raise SystemExit(f"{path}: cannot read the line: {line}")
        row = dict(zip(heads, values))
        for key in needed - {"register", "start_register", "start", "end"}:
            row[key] = float(row[key])
        rows.append(row)
    return rows


def cause(row):
    """RTL when the path misses even with the best wire, or when its buffers and wire take less than a
    tenth of the period beyond the best wire; layout otherwise."""
    least = row["launch"] + row["logic"] + row["best_wire"] + row["setup"] + row["uncertainty"]
    if least > row["allowed"]:
        return "RTL"
    excess = row["buffer"] + row["wire"] - row["best_wire"]
    return "layout" if excess > 0.1 * row["allowed"] else "RTL"


def table(rows, heads):
    widths = [max(len(str(row[i])) for row in rows + [heads]) for i in range(len(heads))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(heads, widths))]
    lines.append("  ".join("-" * width for width in widths))
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Group the worst paths of a placed or routed level by unit.")
    parser.add_argument("paths", help="report_checks output, full format, sorted by slack")
    parser.add_argument("--endpoints", help="report_checks -format end output of the failing endpoints")
    parser.add_argument("--failing", help="worst path of each register, with its time split by kind")
    parser.add_argument("--top", type=int, default=20, help="rows of each table")
    args = parser.parse_args()

    paths = read_paths(args.paths)
    if not paths:
        sys.exit(f"{args.paths}: no paths")

    pairs = defaultdict(list)
    for path in paths:
        pairs[path["start"], path["end"]].append(path["slack"])
    rows = sorted(([start, end, len(slacks), f"{min(slacks):.1f}", f"{sum(s for s in slacks if s < 0):.1f}"]
                   for (start, end), slacks in pairs.items()), key=lambda row: float(row[3]))
    print(f"{len(paths)} worst paths of {args.paths}, worst {min(p['slack'] for p in paths):.1f}\n")
    print(table(rows[:args.top], ["from", "to", "paths", "worst", "negative sum"]))

    if args.endpoints:
        ends = read_endpoints(args.endpoints)
        by_end = defaultdict(list)
        for end in ends:
            by_end[end["end"]].append(end["slack"])
        print(f"\n{len(ends)} failing endpoints, total negative slack {sum(e['slack'] for e in ends):.1f}\n")
        if ends:
            rows = sorted(([name, len(slacks), f"{min(slacks):.1f}", f"{sum(slacks):.1f}"]
                           for name, slacks in by_end.items()), key=lambda row: float(row[3]))
            print(table(rows[:args.top], ["end unit", "endpoints", "worst", "negative sum"]))

    # A path is put down to the RTL when its logic alone, with the best wire, leaves it short or when
    # the layout adds little to the best wire, and to the layout when buffers and detours take more
    # than a tenth of the period.
    if args.failing:
        failing = read_failing(args.failing)
        groups = defaultdict(list)
        for row in failing:
            kind = "port" if "/" not in row["start"] else "cell"
            end_kind = "port" if "/" not in row["end"] else "cell"
            groups[unit(row["start"], kind), unit(row["end"], end_kind)].append(row)
        rows = []
        for (start, end), members in groups.items():
            worst = min(members, key=lambda row: row["slack"])
            rows.append([start, end, len(members), f"{worst['slack']:.1f}", cause(worst),
                         f"{worst['logic']:.0f}", f"{worst['buffer']:.0f}", f"{worst['wire']:.0f}",
                         f"{worst['best_wire']:.0f}", int(worst["gates"]), f"{worst['distance']:.0f}",
                         f"{worst['length']:.0f}", worst["start_register"], worst["register"]])
        rows.sort(key=lambda row: float(row[3]))
        print(f"\n{len(failing)} registers with slack under the listing's bound, by unit pair\n")
        print(table(rows[:args.top], ["from", "to", "regs", "worst", "cause", "logic", "buffers", "wire",
                                      "best wire", "gates", "um apart", "um routed", "start register",
                                      "end register"]))


if __name__ == "__main__":
    main()
