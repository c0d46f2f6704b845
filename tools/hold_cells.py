#!/usr/bin/env python3
import argparse
import collections
import gzip
import os
import re
import subprocess
import sys

STAGES = ("4_1_cts", "5_1_grt", "5_4_eco")
KINDS = ("setup", "hold", "design")
BUFFER_FAMILY = re.compile(r"^(BUF|HB|DLY|DEL|CKBUF|CLKBUF)", re.IGNORECASE)

# Databases compared where a build has no records: the stage's own and the one before it.
STAGE_DATABASES = {
    "4_1_cts": ("3_place.odb", "4_1_cts.odb"),
    "5_1_grt": ("4_1_cts.odb", "5_1_grt.odb"),
    "5_4_eco": ("5_3_route_before_eco.odb", "5_route.odb"),
}

# LOG MESSAGES
# Insertion messages of the repair, by what they insert. Any other line that reports inserted or
# cloned cells is not understood, and the count fails on it.
HOLD_INSERTED = re.compile(r"^\[INFO RSZ-0032\] Inserted (\d+) hold buffers\.$")
DESIGN_INSERTED = re.compile(r"^\[INFO RSZ-0038\] Inserted (\d+) buffers in (\d+) nets\.$")
SETUP_INSERTED = re.compile(r"^\[INFO RSZ-0040\] Inserted (\d+) buffers\.$")
OTHER_INSERTION = re.compile(r"Inserted \d+|Cloned \d+|[Cc]loned gates? \d+|RSZ-0049")
SETUP_HEADER = re.compile(r"^\s*Iter\s*\|\s*Removed\s*\|\s*Resized\s*\|\s*Inserted\s*\|")
SETUP_FINAL = re.compile(r"^\s*final\s*\|\s*(\d+)\s*\|\s*(\d+)\s*\|\s*(\d+)\s*\|\s*(\d+)\s*\|")
RECORD_BEGIN = re.compile(r"^cell record (\S+): begin$")
RECORD_END = re.compile(r"^cell record (\S+): end, (\d+) cells added$")
RECORD_HEADER = re.compile(r"^# stage (\S+) step (\S+) kind (\S+) cells (\d+)$")


class CountError(Exception):
    pass


def plain_name(name):
    return name.replace("\\", "")


# FINAL NETLIST
def read_final(path, level):
    if not os.path.isfile(path):
        raise CountError(f"final netlist {path} is missing")
    if path.endswith(".def"):
        return read_def(path)
    return read_verilog(path, level)


def read_verilog(path, level):
    cells = {}
    module = None
    statement = ""
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if stripped.startswith("module "):
                module = stripped.split()[1].split("(")[0]
                statement = "" if stripped.endswith(";") else "header"
                continue
            if stripped.startswith("endmodule"):
                module = None
                continue
            if module != level or not stripped or stripped.startswith("//"):
                continue
            if statement == "header":
                if stripped.endswith(";"):
                    statement = ""
                continue
            if not statement:
                first = stripped.split()[0]
                if first in ("input", "output", "inout", "wire", "assign", "reg", "tri"):
                    if not stripped.endswith(";"):
                        statement = "declaration"
                    continue
                match = re.match(r"^(\S+)\s+(\\\S+|[^\s(]+)\s*\(", stripped)
                if not match:
                    raise CountError(f"{path}: unparsed line in {level}: {stripped[:80]}")
                cells[plain_name(match.group(2))] = match.group(1)
                statement = "instance"
            if stripped.endswith(";"):
                statement = ""
    if not cells:
        raise CountError(f"{path}: no instance of module {level}")
    return cells


def read_def(path):
    cells = {}
    inside = False
    expected = None
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                inside = True
                expected = int(stripped.split()[1])
                continue
            if stripped.startswith("END COMPONENTS"):
                break
            if inside and stripped.startswith("- "):
                fields = stripped.split()
                cells[plain_name(fields[1])] = fields[2]
    if expected is None or len(cells) != expected:
        raise CountError(f"{path}: COMPONENTS section missing or short ({len(cells)} of {expected})")
    return cells


# BUFFER CELLS
def read_liberty_buffers(paths):
    """Masters whose one output is a copy of their one input."""
    buffers = set()
    known = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for cell_match in re.finditer(r"\bcell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", text):
            name = cell_match.group(1)
            known.add(name)
            start = cell_match.end()
            following = re.search(r"\bcell\s*\(", text[start:])
            body = text[start:start + following.start()] if following else text[start:]
            directions = re.findall(r"\bpin\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*(\w+)", body)
            inputs = [pin for pin, direction in directions if direction == "input"]
            outputs = [pin for pin, direction in directions if direction == "output"]
            functions = re.findall(r"\bfunction\s*:\s*\"\s*\(?\s*([^\")]+?)\s*\)?\s*\"", body)
            if len(inputs) == 1 and len(outputs) == 1 and functions == [inputs[0]]:
                buffers.add(name)
    return buffers, known


class BufferTest:
    def __init__(self, liberty):
        self.by_function = None
        if liberty:
            self.by_function, self.known = read_liberty_buffers(liberty)

    def __call__(self, master):
        if self.by_function is None:
            return bool(BUFFER_FAMILY.match(master))
        if master not in self.known:
            raise CountError(f"master {master} is in no Liberty file given")
        return master in self.by_function


# STAGE LOGS
def read_log(path):
    if not os.path.isfile(path):
        raise CountError(f"stage log {path} is missing")
    with open(path, errors="replace") as stream:
        return [line.rstrip("\n") for line in stream]


def insertion_counts(lines, where):
    """Hold, design and setup insertions of one span of a log, with the setup tables' final rows."""
    counts = {"hold": 0, "design": 0, "setup": 0, "setup_table": 0, "setup_tables": 0, "no_setup": 0}
    in_setup_table = False
    for number, line in lines:
        text = line.strip()
        if SETUP_HEADER.match(line):
            in_setup_table = True
            counts["setup_tables"] += 1
            continue
        final = SETUP_FINAL.match(line)
        if in_setup_table and final:
            counts["setup_table"] += int(final.group(3))
            in_setup_table = False
            continue
        for pattern, key in ((HOLD_INSERTED, "hold"), (DESIGN_INSERTED, "design"), (SETUP_INSERTED, "setup")):
            match = pattern.match(text)
            if match:
                counts[key] += int(match.group(1))
                break
        else:
            if "RSZ-0098" in text or "RSZ-0094" in text:
                counts["no_setup"] += 1
            elif OTHER_INSERTION.search(text) and "RSZ-" in text:
                raise CountError(f"{where} line {number}: unparsed insertion message: {text}")
    return counts


def marker_spans(lines, where):
    spans = {}
    open_step = None
    start = None
    outside = []
    for number, line in enumerate(lines, 1):
        begin = RECORD_BEGIN.match(line.strip())
        end = RECORD_END.match(line.strip())
        if begin:
            if open_step is not None:
                raise CountError(f"{where} line {number}: record {begin.group(1)} begins inside {open_step}")
            if begin.group(1) in spans:
                raise CountError(f"{where} line {number}: record {begin.group(1)} framed twice")
            open_step = begin.group(1)
            start = number
            body = []
        elif end:
            if end.group(1) != open_step:
                raise CountError(f"{where} line {number}: record {end.group(1)} ends without its begin")
            spans[open_step] = {"count": int(end.group(2)), "lines": body, "first": start}
            open_step = None
        elif open_step is not None:
            body.append((number, line))
        else:
            outside.append((number, line))
    if open_step is not None:
        raise CountError(f"{where}: record {open_step} begins at line {start} and never ends")
    return spans, outside


# RECORDS
def read_record(path, stage, step):
    with open(path) as stream:
        lines = [line.rstrip("\n") for line in stream]
    if not lines:
        raise CountError(f"{path}: empty record")
    header = RECORD_HEADER.match(lines[0])
    if not header:
        raise CountError(f"{path}: unparsed header: {lines[0]}")
    if header.group(1) != stage or header.group(2) != step:
        raise CountError(f"{path}: header names stage {header.group(1)} step {header.group(2)}")
    kind = header.group(3)
    if kind not in KINDS:
        raise CountError(f"{path}: unknown kind {kind}")
    cells = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 2:
            raise CountError(f"{path} line {number}: unparsed: {line}")
        cells[plain_name(fields[0])] = fields[1]
    if len(cells) != int(header.group(4)):
        raise CountError(f"{path}: header gives {header.group(4)} cells, the record lists {len(cells)}")
    return kind, cells


def records_of_stage(folder, stage):
    found = {}
    if os.path.isdir(folder):
        for name in sorted(os.listdir(folder)):
            match = re.match(rf"^{re.escape(stage)}\.([^.]+)\.txt$", name)
            if match:
                found[match.group(1)] = os.path.join(folder, name)
    return found


class Result:
    def __init__(self):
        self.rows = []
        self.faults = []
        self.hold_cells = {}
        self.unseparated = {}
        self.low = 0
        self.high = 0
        self.exact = True
        self.notes = []

    def fault(self, text):
        self.faults.append(text)


def count_recorded_stage(stage, log_path, folder, final, is_buffer, result):
    where = os.path.basename(log_path)
    lines = read_log(log_path)
    spans, outside = marker_spans(lines, where)
    records = records_of_stage(folder, stage)
    if not records and not spans:
        result.fault(f"{stage}: no record and no record marker in {where}")
        return

    # Repairs outside every frame
    loose = insertion_counts(outside, where)
    for key in ("hold", "design", "setup"):
        if loose[key]:
            result.fault(f"{stage}: {where} reports {loose[key]} {key} insertions outside every record frame")

    for step in sorted(set(spans) - set(records)):
        result.fault(f"{stage}: record of step {step} is missing ({where} line {spans[step]['first']} frames it)")
    for step in sorted(set(records) - set(spans)):
        result.fault(f"{stage}: record {os.path.basename(records[step])} has no marker in {where}")

    for step in sorted(set(records) & set(spans), key=lambda step: spans[step]["first"]):
        kind, cells = read_record(records[step], stage, step)
        span = spans[step]
        label = f"{stage}.{step}"
        if span["count"] != len(cells):
            result.fault(f"{label}: {where} counts {span['count']} cells added, the record lists {len(cells)}")
        counts = insertion_counts(span["lines"], where)
        buffers = {name: master for name, master in cells.items() if is_buffer(master)}
        others = len(cells) - len(buffers)
        counted = {}
        if kind == "hold":
            if counts["design"] or counts["setup"] or counts["setup_table"]:
                result.fault(f"{label}: hold repair frame also reports other buffer insertion")
            if len(buffers) != counts["hold"]:
                result.fault(f"{label}: {len(buffers)} buffers added, {where} reports {counts['hold']} hold buffers")
            if others:
                result.fault(f"{label}: hold repair added {others} cells that are no buffers")
            counted = buffers
        elif kind == "setup":
            setup_buffers = max(counts["setup"], counts["setup_table"])
            if not counts["setup_tables"] and not counts["no_setup"] and cells:
                result.fault(f"{label}: no setup table in {where} for a repair that added cells")
            if setup_buffers and counts["hold"]:
                # The frame cannot tell the two kinds apart, so its buffers count as hold buffers up to
                # the hold pass's number, and the bar is judged on that upper bound.
                result.notes.append(f"{label}: setup table inserted {setup_buffers} buffers and the hold pass "
                                    f"{counts['hold']}, so up to {counts['hold']} count as hold buffers")
                candidates = {name: final[name] for name in buffers if name in final}
                high = min(len(candidates), counts["hold"])
                result.unseparated.update(candidates)
                result.high += high
                result.exact = False
                result.rows.append((stage, step, kind, len(cells), len(buffers), counts["hold"], f"0..{high}"))
                continue
            elif counts["hold"]:
                if len(buffers) != counts["hold"]:
                    result.fault(f"{label}: {len(buffers)} buffers added, {where} reports "
                                 f"{counts['hold']} hold buffers")
                counted = buffers
            elif len(buffers) != setup_buffers:
                result.fault(f"{label}: {len(buffers)} buffers added, the setup table inserted {setup_buffers}")
        else:
            if counts["hold"]:
                result.fault(f"{label}: design repair frame reports {counts['hold']} hold buffers")
            if len(cells) != counts["design"]:
                result.fault(f"{label}: {len(cells)} cells added, {where} reports {counts['design']} buffers")
        present = {name: final[name] for name in counted if name in final}
        result.hold_cells.update(present)
        result.low += len(present)
        result.high += len(present)
        result.rows.append((stage, step, kind, len(cells), len(buffers), len(counted), len(present)))


def dump_database(laypnr, database, output, threads):
    script = output + ".tcl"
    with open(script, "w") as stream:
        stream.write(
            "read_db {%s}\n"
            "set out [open {%s} w]\n"
            "foreach inst [[ord::get_db_block] getInsts] {\n"
            "  set clock 0\n"
            "  foreach iterm [$inst getITerms] {\n"
            "    set net [$iterm getNet]\n"
            "    if {$net ne \"NULL\" && [$iterm getIoType] eq \"OUTPUT\" && [$net getSigType] eq \"CLOCK\"} {\n"
            "      set clock 1\n"
            "    }\n"
            "  }\n"
            "  set location [join [$inst getLocation]]\n"
            "  puts $out \"[$inst getName] [[$inst getMaster] getName] $clock $location\"\n"
            "}\n"
            "close $out\n" % (database, output + ".part"))
    completed = subprocess.run([laypnr, "-no_init", "-no_splash", "-threads", str(threads), "-exit", script],
                               capture_output=True, text=True, timeout=1800)
    if completed.returncode != 0 or not os.path.isfile(output + ".part"):
        raise CountError(f"reading {database} failed: {completed.stdout[-400:]}{completed.stderr[-400:]}")
    os.replace(output + ".part", output)


def read_dump(path):
    cells = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 5 or fields[2] not in ("0", "1"):
                raise CountError(f"{path} line {number}: unparsed: {line.strip()}")
            cells[plain_name(fields[0])] = (fields[1], fields[2] == "1")
    return cells


def count_derived_stage(stage, log_path, results, work, laypnr, threads, final, is_buffer, result):
    """Cells new in the stage's database, for a build that has no records."""
    where = os.path.basename(log_path)
    lines = read_log(log_path)
    dumps = []
    for database in STAGE_DATABASES[stage]:
        path = os.path.join(results, database)
        if not os.path.isfile(path):
            raise CountError(f"{stage}: database {path} is missing")
        dump = os.path.join(work, database.replace(".odb", ".cells"))
        if not os.path.isfile(dump) or os.path.getmtime(dump) < os.path.getmtime(path):
            dump_database(laypnr, path, dump, threads)
        dumps.append(read_dump(dump))
    before, after = dumps
    new = {name: master for name, (master, clock) in after.items() if name not in before and not clock}
    buffers = {name: master for name, master in new.items() if is_buffer(master)}
    counts = insertion_counts(list(enumerate(lines, 1)), where)
    other = counts["design"] + max(counts["setup"], counts["setup_table"])
    present = {name: final[name] for name in buffers if name in final}
    if counts["hold"] and other:
        result.exact = False
        low = max(0, len(present) - other)
        high = min(len(present), counts["hold"])
        result.fault(f"{stage}: cannot separate the buffers: {where} reports {counts['hold']} hold buffers and "
                     f"{other} other buffers ({counts['design']} design, "
                     f"{max(counts['setup'], counts['setup_table'])} setup); hold buffers in the final netlist "
                     f"between {low} and {high}")
        result.low += low
        result.high += high
        result.unseparated.update(present)
        result.rows.append((stage, "derived", "stage", len(new), len(buffers), counts["hold"], f"{low}..{high}"))
        return
    if len(buffers) != counts["hold"] + other:
        result.fault(f"{stage}: {len(buffers)} buffers new in the database, {where} reports "
                     f"{counts['hold']} hold and {other} other buffers")
    counted = present if counts["hold"] else {}
    result.hold_cells.update(counted)
    result.low += len(counted)
    result.high += len(counted)
    result.rows.append((stage, "derived", "stage", len(new), len(buffers), counts["hold"], len(counted)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("results", help="the level's results folder")
    parser.add_argument("logs", help="the level's logs folder")
    parser.add_argument("final", help="final netlist, 6_final.v or 6_final.def")
    parser.add_argument("--max", type=int, required=True, help="most hold buffers allowed")
    parser.add_argument("--report", required=True)
    parser.add_argument("--stages", nargs="+", default=list(STAGES))
    parser.add_argument("--records", help="record folder (default RESULTS/hold_cells)")
    parser.add_argument("--log", action="append", default=[], metavar="STAGE=FILE",
                        help="log of a stage other than LOGS/STAGE.log")
    parser.add_argument("--liberty", nargs="*", default=[], help="tell buffers by Liberty function")
    parser.add_argument("--derive", metavar="WORK",
                        help="derive the records of stages that have none from the stage databases")
    parser.add_argument("--laypnr", default="/usr/local/bin/laypnr")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--list", help="write the counted instances and their masters to this file")
    args = parser.parse_args()

    records = args.records or os.path.join(args.results, "hold_cells")
    logs = {stage: os.path.join(args.logs, f"{stage}.log") for stage in args.stages}
    for item in args.log:
        stage, _, path = item.partition("=")
        if stage not in logs or not path:
            parser.error(f"--log {item}: no such stage")
        logs[stage] = path

    result = Result()
    try:
        final = read_final(args.final, args.level)
        is_buffer = BufferTest(args.liberty)
        for stage in args.stages:
            if stage not in STAGE_DATABASES:
                raise CountError(f"unknown stage {stage}")
            if args.derive and not records_of_stage(records, stage):
                os.makedirs(args.derive, exist_ok=True)
                count_derived_stage(stage, logs[stage], args.results, args.derive, args.laypnr, args.threads,
                                    final, is_buffer, result)
            else:
                count_recorded_stage(stage, logs[stage], records, final, is_buffer, result)
        for name, master in result.hold_cells.items():
            if not is_buffer(master):
                result.fault(f"hold buffer {name} is a {master} in the final netlist")
    except CountError as error:
        result.fault(str(error))

    # REPORT
    out = [f"hold buffers of {args.level}: {args.final}", ""]
    out.append(f"{'stage':<9} {'step':<8} {'kind':<7} {'added':>7} {'buffers':>8} {'hold':>7} {'final':>11}")
    for stage, step, kind, added, buffers, counted, present in result.rows:
        out.append(f"{stage:<9} {step:<8} {kind:<7} {added:>7} {buffers:>8} {counted:>7} {present!s:>11}")
    out.append("")
    masters = collections.Counter(result.hold_cells.values())
    out.append("masters in the final netlist" + ("" if result.exact else " (separated steps only)"))
    for master, number in sorted(masters.items(), key=lambda item: (-item[1], item[0])):
        out.append(f"  {master:<24} {number:>7}")
    out.append("")
    if result.low == result.high:
        out.append(f"total {result.low}, at most {args.max}")
    else:
        out.append(f"total between {result.low} and {result.high}, at most {args.max}")
    if result.high > args.max:
        result.fault(f"{result.high} hold buffers are over {args.max}")
    for note in result.notes:
        out.append(f"note: {note}")
    for fault in result.faults:
        out.append(f"fault: {fault}")
    out.append("FAIL" if result.faults else "PASS")
    text = "\n".join(out) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as stream:
        stream.write(text)
    if args.list:
        with open(args.list, "w") as stream:
            for name in sorted(result.hold_cells):
                stream.write(f"{name} {result.hold_cells[name]} hold\n")
            for name in sorted(result.unseparated):
                stream.write(f"{name} {result.unseparated[name]} unseparated\n")
    sys.stdout.write(text)
    return 1 if result.faults else 0


if __name__ == "__main__":
    sys.exit(main())
