import gzip
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = Path(os.environ.get("UXQ_BUILD", ROOT / "build"))
CASES = ROOT / "tests" / "cases"


def check(*files):
    result = subprocess.run([sys.executable, "flow/setup/check_release.py", "--copy", str(BUILD / "platform" / "asap7"),
                             *map(str, files)], cwd=ROOT, capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


# The platform copy and a netlist without the withdrawn macro pass.
def test_clean_netlist_passes():
    status, output = check(CASES / "checks" / "reset_good.v")
    assert status == 0 and "release check passed" in output, output


# A netlist that places the macro fails, plain and packed, and so does a file that is missing.
def test_withdrawn_macro_fails(tmp_path):
    packed = tmp_path / "withdrawn_sram.gds.gz"
    packed.write_bytes(gzip.compress(b"\x00" * 5000 + (CASES / "withdrawn_sram.v").read_bytes()))
    missing = tmp_path / "absent.def"
    status, output = check(CASES / "checks" / "reset_good.v", CASES / "withdrawn_sram.v", packed, missing)
    assert status != 0, output
    assert f"FAIL {CASES / 'withdrawn_sram.v'}: holds fakeram_256x128" in output
    assert f"FAIL {packed}: holds fakeram_256x128" in output
    assert f"FAIL {missing}: no such file" in output
    assert "3 faults" in output
