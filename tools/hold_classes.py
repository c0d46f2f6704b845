#!/usr/bin/env python3
import argparse
import csv
import math
import os
import pathlib
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = pathlib.Path(__file__).resolve().parent.parent
LAYPNR = os.environ.get("LAYPNR", "/usr/local/bin/laypnr")
LEVELS = ("uxq_slice", "uxq")
MODES = ("func", "shift")
CLASSES = ("scan", "register", "gate", "from_sram", "from_partition", "input", "output", "macro",
           "partition", "reset")
NEAR = 30.0


def fail(message):
    sys.exit(f"hold_classes: {message}")


def existing(path):
    path = pathlib.Path(path)
    if not path.exists():
        fail(f"missing {path}")
    return path


# SESSIONS
def libraries(build, level, signoff, reports):
    folder = build / "platform/asap7/lib/NLDM"
    sequential = folder
    if signoff:
        # Sign-off reads its own copy of the flop library, without the conditions on the clock gates' checks.
        sequential = existing(reports / f"{level}-ror/liberty") / str(folder.resolve()).lstrip("/")
    found = []
    for vt in ("LVT", "SLVT"):
        found += [folder / f"asap7sc7p5t_AO_{vt}_FF_nldm_211120.lib.gz",
                  folder / f"asap7sc7p5t_INVBUF_{vt}_FF_nldm_220122.lib.gz",
                  folder / f"asap7sc7p5t_OA_{vt}_FF_nldm_211120.lib.gz",
                  sequential / f"asap7sc7p5t_SEQ_{vt}_FF_nldm_220123.lib",
                  folder / f"asap7sc7p5t_SIMPLE_{vt}_FF_nldm_211120.lib.gz"]
    found += [folder / "fakeram_256x64.lib", folder / "fakeram7_2048x39.lib"]
    if level == "uxq":
        found.append(build / "uxq_slice/views/uxq_slice_fast.lib")
    return [existing(path) for path in found]


def written(results, stage, work):
    """The flow's own constraints of a stage, as its repair read them, less the slow library's name."""
    source = existing(results / f"{stage}.sdc")
    target = work / "constraints" / f"{results.parent.name}_{stage}.sdc"
    target.parent.mkdir(parents=True, exist_ok=True)
    text = source.read_text()
    stripped = re.sub(r"-library \S+ ", "", text)
    if "set_input_delay" not in stripped or "-library" in stripped:
        fail(f"cannot take the library names out of {source}")
    target.write_text(stripped)
    return target


def sessions(build, reports, level, work):
    results = build / f"{level}/results/asap7/{level}/base"
    spef = f"spef:{existing(reports / f'{level}-ror/parasitics/FF.spef')}"
    constraints = ROOT / "constraints" / level
    final = results / "6_final.odb"
    found = {
        "a_extract": (final, constraints / "flow.sdc", "extract", "flow", "flow"),
        "a_repair": (final, written(results, "5_route", work), "extract", "flow", "flow"),
        "b_flow": (final, constraints / "flow.sdc", spef, "flow", "flow"),
    }
    for mode in MODES:
        found[f"b_{mode}"] = (final, constraints / f"{mode}.sdc", spef, "signoff", mode)
    if level == "uxq_slice":
        found["a_global_route"] = (results / "5_1_grt.odb", constraints / "flow.sdc", "global_route", "flow", "flow")
        found["a_repair_global_route"] = (results / "5_1_grt.odb", written(results, "5_1_grt", work), "global_route",
                                          "flow", "flow")
    return found


def run_session(build, reports, work, level, name, threads, detail):
    database, sdc, wires, settings, mode = sessions(build, reports, level, work)[name]
    results = build / f"{level}/results/asap7/{level}/base"
    environment = dict(os.environ)
    environment.update({
        "UXQ_ROOT": str(ROOT),
        "PLATFORM_DIR": str(existing(build / "platform/asap7")),
        "RCX_RULES": str(existing(build / "platform/asap7/rcx_patterns.rules")),
        "UXQ_HOLD_DB": str(existing(database)),
        "UXQ_HOLD_SDC": str(existing(sdc)),
        "UXQ_HOLD_WIRES": wires,
        "UXQ_HOLD_SETTINGS": settings,
        "UXQ_HOLD_MODE": mode,
        "UXQ_HOLD_LIBS": " ".join(str(path) for path in libraries(build, level, settings == "signoff", reports)),
        "UXQ_HOLD_GUIDES": str(results / "route.guide"),
        "UXQ_HOLD_OUT": str(work / level / name),
        "UXQ_HOLD_DETAIL": str(detail) if detail else "",
    })
    (work / level).mkdir(parents=True, exist_ok=True)
    log = work / level / f"{name}.log"
    with open(log, "w") as stream:
        code = subprocess.call([LAYPNR, "-no_splash", "-threads", str(threads), "-exit",
                                str(ROOT / "tools/hold_classes.tcl")], env=environment, stdout=stream,
                               stderr=subprocess.STDOUT)
    text = log.read_text()
    if code or "ends written" not in text or "paths written" not in text:
        fail(f"session {level} {name} failed (exit {code}), see {log}")
    return f"{level} {name}"


# TABLES
def read_view(path):
    rows = {}
    with open(existing(path)) as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader)
        for number, fields in enumerate(reader, 2):
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields against {len(header)}")
            row = dict(zip(header, fields))
            try:
                row["slack"] = float(row["slack"])
            except ValueError:
                fail(f"{path}:{number}: slack {row['slack']!r}")
            name = row["end"].replace("\\", "")
            if name not in rows or row["slack"] < rows[name]["slack"]:
                rows[name] = row
    if not rows:
        fail(f"{path} holds no end")
    return rows


def read_signoff(path):
    """Every hold end of sign-off's own run, from its table of facts (slack in ns)."""
    rows = {}
    worst = None
    with open(existing(path)) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == "min":
                if len(fields) != 7:
                    fail(f"{path}:{number}: slack line with {len(fields)} fields")
                slack = float(fields[4]) * 1000
                name = fields[5].replace("\\", "")
                if name not in rows or slack < rows[name]:
                    rows[name] = slack
            elif fields[0] == "worst" and fields[1] == "min":
                worst = float(fields[2]) * 1000
    if not rows or worst is None:
        fail(f"{path} holds no hold slack")
    if abs(min(rows.values()) - worst) > 0.01:
        fail(f"{path}: worst hold {worst:.2f} ps against {min(rows.values()):.2f} ps over its ends")
    return rows


def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


def low(values):
    return percentile(values, 0.05)


def high(values):
    return percentile(values, 0.95)


def number(value):
    return "" if value is None else f"{value:+.1f}"


def summary(work, reports, level, write):
    views = {name: read_view(path) for name, path in
             ((path.stem, path) for path in sorted((work / level).glob("*.tsv")))}
    for name in ("a_extract", "b_flow", "b_func", "b_shift"):
        if name not in views:
            fail(f"no table of view {name} for {level}")
    signoff = {mode: read_signoff(reports / f"{level}-ror/timing/{mode}/FF/sta.tsv") for mode in MODES}
    lines = [f"# {level}, hold at FF (ps)", ""]

    # Ends that one view has and another lacks are counted, never dropped in silence.
    for mode in MODES:
        ours = set(views[f"b_{mode}"])
        theirs = set(signoff[mode])
        lines.append(f"{mode}: {len(ours)} ends in b, {len(theirs)} in sign-off, {len(ours & theirs)} in both, "
                     f"{len(ours - theirs)} in b alone, {len(theirs - ours)} in sign-off alone")
    lines.append(f"flow: {len(views['a_extract'])} ends in a, {len(views['b_flow'])} on sign-off's wires")
    lines.append("")

    header = ("class", "view", "ends", "worst a", "p5 a", "worst b", "p5 b", "worst c", "p5 c",
              "a-b worst", "a-b p95", "b-c worst", "b-c p95", "a-c worst", "a-c p95", "near", "a-c near")
    lines.append("\t".join(header))
    records = []
    for mode in MODES:
        b = views[f"b_{mode}"]
        c = signoff[mode]
        for reference in ("a_repair", "a_extract", "a_repair_global_route", "a_global_route", "b_flow"):
            if reference not in views:
                continue
            a = views[reference]
            for group in CLASSES:
                ends = [end for end, row in b.items() if row["class"] == group and end in a and end in c]
                if not ends:
                    continue
                slack_a = [a[end]["slack"] for end in ends]
                slack_b = [b[end]["slack"] for end in ends]
                slack_c = [c[end] for end in ends]
                ab = [a[end]["slack"] - b[end]["slack"] for end in ends]
                bc = [b[end]["slack"] - c[end] for end in ends]
                ac = [a[end]["slack"] - c[end] for end in ends]
                # The loss that sets a margin is the one of the ends that a repair reaches.
                near = [a[end]["slack"] - c[end] for end in ends if a[end]["slack"] < NEAR]
                record = (group, f"{reference}/{mode}", len(ends), min(slack_a), low(slack_a), min(slack_b),
                          low(slack_b), min(slack_c), low(slack_c), max(ab), high(ab), max(bc), high(bc),
                          max(ac), high(ac))
                lines.append("\t".join([record[0], record[1], str(record[2])] +
                                       [number(value) for value in record[3:]] +
                                       [str(len(near)), number(max(near) if near else None)]))
    lines.append("")

    # Worst ends of each class in sign-off, with the same end in every view.
    lines.append("worst ends by class in sign-off, slack in each view")
    names = list(views)
    lines.append("\t".join(["mode", "class", "end", "start"] + names + ["signoff"]))
    listed = set()
    for mode in MODES:
        b = views[f"b_{mode}"]
        c = signoff[mode]
        for group in CLASSES:
            ends = sorted((end for end, row in b.items() if row["class"] == group and end in c), key=c.get)[:3]
            for end in ends:
                listed.add(end)
                lines.append("\t".join([mode, group, end, b[end]["start"]] +
                                       [number(views[name][end]["slack"]) if end in views[name] else "-"
                                        for name in names] + [number(c[end])]))
    text = "\n".join(lines) + "\n"
    if write:
        (work / f"{level}_summary.txt").write_text(text)
        (work / f"{level}_detail.txt").write_text("\n".join(sorted(listed)) + "\n")
    return text


def main():
    parser = argparse.ArgumentParser(description="hold slack at FF by class of endpoint")
    parser.add_argument("action", choices=("run", "summary"))
    parser.add_argument("--build", type=pathlib.Path, required=True, help="build folder of the release")
    parser.add_argument("--reports", type=pathlib.Path, required=True, help="sign-off's run of record")
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--levels", nargs="+", default=LEVELS, choices=LEVELS)
    parser.add_argument("--views", nargs="+", help="sessions to run; all by default")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--detail", action="store_true", help="report the ends listed by the last summary in full")
    arguments = parser.parse_args()

    if arguments.action == "run":
        jobs = []
        for level in arguments.levels:
            names = arguments.views or list(sessions(arguments.build, arguments.reports, level, arguments.work))
            detail = existing(arguments.work / f"{level}_detail.txt") if arguments.detail else None
            for name in names:
                if name not in sessions(arguments.build, arguments.reports, level, arguments.work):
                    continue
                jobs.append((arguments.build, arguments.reports, arguments.work, level, name, arguments.threads, detail))
        with ThreadPoolExecutor(arguments.jobs) as pool:
            for done in pool.map(lambda job: run_session(*job), jobs):
                print(f"done {done}", flush=True)
    else:
        for level in arguments.levels:
            print(summary(arguments.work, arguments.reports, level, True))


if __name__ == "__main__":
    main()
