import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tools" / "tests" / "cases" / "hold_cells"
LEVEL = "uxq_slice"
RESULTS = Path(LEVEL) / "results" / "asap7" / LEVEL / "base"
LOGS = Path(LEVEL) / "logs" / "asap7" / LEVEL / "base"

# The good build holds seven hold buffers in its final netlist: two from the setup call after the
# tree, three from its hold call, one of the two from global route and the one of the routed ECO.
GOOD_TOTAL = 7


def count(build, bar=None):
    command = ["make", "--no-print-directory", "-f", "tools/checks.mk", f"hold-cells-{LEVEL}",
               f"UXQ_BUILD={build}", f"PYTHON={sys.executable}"]
    if bar is not None:
        command.append(f"HOLD_CELLS_MAX_{LEVEL}={bar}")
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=120)
    lines = result.stdout.splitlines()
    return result.returncode, lines[-1] if lines else "", result.stdout + result.stderr


@pytest.fixture
def build(tmp_path):
    folder = tmp_path / "build"
    shutil.copytree(CASES / "good", folder)
    return folder


def replace(path, old, new):
    text = path.read_text()
    assert old in text
    path.write_text(text.replace(old, new))


# GOOD INPUT
def test_good_build_passes(build):
    status, last, output = count(build)
    assert status == 0 and last == "PASS", output
    assert "4_1_cts   setup    setup         2        2       2           2" in output
    assert "5_1_grt   design   design        1        1       0           0" in output
    assert "5_1_grt   hold     hold          2        2       2           1" in output
    assert f"total {GOOD_TOTAL}, at most 4288" in output
    assert "BUFx2_ASAP7_75t_SL" in output
    assert (build / LEVEL / "hold_cells.rpt").read_text().splitlines()[-1] == "PASS"
    listed = (build / LEVEL / "hold_cells.txt").read_text().split("\n")
    assert "hold202" not in " ".join(listed) and "load_slew200" not in " ".join(listed)


# A setup call whose own table and hold pass both inserted buffers counts its buffers as hold buffers,
# up to the hold pass's number, and the bar is judged on that upper bound.
UNATTRIBUTABLE_HIGH = 7


def test_unattributable_setup_counts_upper_bound(build):
    shutil.copytree(CASES / "unattributable", build, dirs_exist_ok=True)
    status, last, output = count(build)
    assert status == 0 and last == "PASS", output
    assert f"and {UNATTRIBUTABLE_HIGH}, at most 4288" in output
    assert "so up to 2 count as hold buffers" in output


# BAD INPUTS
def over_bar(build):
    return {"bar": GOOD_TOTAL - 1}, f"{GOOD_TOTAL} hold buffers are over {GOOD_TOTAL - 1}"


def missing_record(build):
    (build / RESULTS / "hold_cells" / "5_1_grt.hold.txt").unlink()
    return {}, "5_1_grt: record of step hold is missing"


def unattributable_setup_over_bar(build):
    shutil.copytree(CASES / "unattributable", build, dirs_exist_ok=True)
    return {"bar": UNATTRIBUTABLE_HIGH - 1}, f"{UNATTRIBUTABLE_HIGH} hold buffers are over {UNATTRIBUTABLE_HIGH - 1}"


def missing_marker(build):
    replace(build / LOGS / "5_4_eco.log", "cell record hold: end, 1 cells added\n", "")
    return {}, "record hold begins at line"


def record_marker_mismatch(build):
    replace(build / LOGS / "4_1_cts.log", "cell record hold: end, 3 cells added",
            "cell record hold: end, 4 cells added")
    return {}, "4_1_cts.hold: 4_1_cts.log counts 4 cells added, the record lists 3"


def log_count_mismatch(build):
    replace(build / LOGS / "5_1_grt.log", "Inserted 2 hold buffers.", "Inserted 3 hold buffers.")
    return {}, "5_1_grt.hold: 2 buffers added, 5_1_grt.log reports 3 hold buffers"


def unparsed_record(build):
    record = build / RESULTS / "hold_cells" / "4_1_cts.hold.txt"
    record.write_text(record.read_text().replace("hold103 BUFx4_ASAP7_75t_L", "hold103"))
    return {}, "4_1_cts.hold.txt line 3: unparsed: hold103"


def unframed_repair(build):
    replace(build / LOGS / "5_4_eco.log", "slew and hold buffers added: 1",
            "[INFO RSZ-0032] Inserted 4 hold buffers.")
    return {}, "5_4_eco: 5_4_eco.log reports 4 hold insertions outside every record frame"


def unknown_insertion(build):
    replace(build / LOGS / "4_1_cts.log", "[INFO RSZ-0043] Swapped pins on 1 instances.",
            "[INFO RSZ-0049] Cloned 2 instances.")
    return {}, "unparsed insertion message: [INFO RSZ-0049] Cloned 2 instances."


def missing_log(build):
    (build / LOGS / "5_1_grt.log").unlink()
    return {}, "5_1_grt.log is missing"


def hold_repair_adds_other_cells(build):
    record = build / RESULTS / "hold_cells" / "5_4_eco.hold.txt"
    record.write_text("# stage 5_4_eco step hold kind hold cells 2\nhold300 BUFx2_ASAP7_75t_L\n"
                      "split301 NAND2xp5_ASAP7_75t_L\n")
    replace(build / LOGS / "5_4_eco.log", "cell record hold: end, 1 cells added",
            "cell record hold: end, 2 cells added")
    return {}, "5_4_eco.hold: hold repair added 1 cells that are no buffers"


@pytest.mark.parametrize("fault", [over_bar, missing_record, unattributable_setup_over_bar, missing_marker,
                                   record_marker_mismatch, log_count_mismatch, unparsed_record, unframed_repair,
                                   unknown_insertion, missing_log, hold_repair_adds_other_cells],
                         ids=lambda fault: fault.__name__)
def test_bad_input_fails(build, fault):
    options, expected = fault(build)
    status, last, output = count(build, **options)
    assert status != 0 and last == "FAIL", output
    assert expected in output


def test_missing_final_netlist_fails(build):
    (build / RESULTS / "6_final.v").unlink()
    status, _, output = count(build)
    assert status != 0
    assert "6_final.v is missing" in output


# BUILD WITHOUT RECORDS
# The stage databases are stood in for by their cell lists, which the script reads in place of the
# router's output while they are newer than the databases.
def derive(tmp_path, stages):
    results = tmp_path / "results"
    work = tmp_path / "work"
    results.mkdir()
    shutil.copytree(CASES / "derived" / "work", work)
    for database in ("3_place.odb", "4_1_cts.odb", "5_1_grt.odb"):
        (results / database).write_text("")
        os.utime(results / database, (1, 1))
    command = [sys.executable, str(ROOT / "tools" / "hold_cells.py"), LEVEL, str(results),
               str(CASES / "derived" / LOGS), str(CASES / "good" / RESULTS / "6_final.v"), "--max", "4288",
               "--report", str(tmp_path / "report.txt"), "--derive", str(work), "--laypnr", "/nonexistent",
               "--stages", *stages]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout


def test_derived_stage_with_hold_repair_alone_passes(tmp_path):
    status, output = derive(tmp_path, ["4_1_cts"])
    assert status == 0, output
    assert "4_1_cts   derived  stage         2        2       2           2" in output
    assert "total 2, at most 4288" in output


def test_derived_stage_with_design_repair_fails(tmp_path):
    status, output = derive(tmp_path, ["4_1_cts", "5_1_grt"])
    assert status == 1, output
    assert ("5_1_grt: cannot separate the buffers: 5_1_grt.log reports 2 hold buffers and 1 other buffers "
            "(1 design, 0 setup); hold buffers in the final netlist between 1 and 2") in output
    assert output.splitlines()[-1] == "FAIL"
