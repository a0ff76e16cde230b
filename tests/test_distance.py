import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
BENCH = ROOT / "tests" / "distance" / "distance_tb.v"
UNITS = ("sdm_distance.v", "sdm_square.v", "sdm_csa.v", "sdm_weighted_term.v")


def run_distance_bench(rtl_dir, work, extra=()):
    sources = [str(BENCH)] + [str(rtl_dir / name) for name in UNITS] + [str(path) for path in extra]
    simulation = work / "distance.vvp"
    subprocess.run(["iverilog", "-g2005", "-o", str(simulation)] + sources, check=True)
    result = subprocess.run(["vvp", "-n", str(simulation)], capture_output=True, text=True, check=True)
    return result.stdout


# the weighted terms against min(1023, (w x (r - L)^2) >> 10) for all 256 samples, all 1,024
# weights and all four levels
def test_weighted_terms_exhaustive(tmp_path):
    output = run_distance_bench(ROOT / "rtl", tmp_path)
    assert "checked 1048576 terms, 0 mismatches" in output
    assert "DISTANCE PASS" in output


# the same bench on a copy whose sign-extension constant is wrong must fail
def test_weighted_terms_wrong_constant(tmp_path):
    rtl = tmp_path / "rtl"
    rtl.mkdir()
    for name in UNITS:
        shutil.copy(ROOT / "rtl" / name, rtl / name)
    unit = rtl / "sdm_weighted_term.v"
    text = unit.read_text()
    constant = "{1'b1, ~field[11], field[10:0]"
    assert text.count(constant) == 1
    unit.write_text(text.replace(constant, "{1'b0, ~field[11], field[10:0]"))
    output = run_distance_bench(rtl, tmp_path)
    assert "DISTANCE FAIL" in output
    assert "0 mismatches" not in output


# sign-off's mutant 12 of release 1.1 survived the bench: pin A of the 'a & c' gate of bit 20 of
# the fourth carry-save level's majority held at 1. The exhaustive bench must kill it.
def test_weighted_terms_carry_save_mutant(tmp_path):
    rtl = tmp_path / "rtl"
    rtl.mkdir()
    for name in UNITS:
        shutil.copy(ROOT / "rtl" / name, rtl / name)
    adder = (rtl / "sdm_csa.v").read_text()
    majority = "wire [25:0] majority = (a & b) | (a & c) | (b & c);"
    assert adder.count(majority) == 1
    mutant = adder.replace("module sdm_csa (", "module sdm_csa_mutant (")
    mutant = mutant.replace(majority, majority + "\n  wire [25:0] held = {5'd0, c[20], 20'd0};\n")
    mutant = mutant.replace("assign carry = {majority[24:0], 1'b0};", "assign carry = {majority[24:0] | held[24:0], 1'b0};")
    (rtl / "sdm_csa_mutant.v").write_text(mutant)
    unit = rtl / "sdm_weighted_term.v"
    text = unit.read_text()
    assert text.count("sdm_csa u_csa_4 (") == 1
    unit.write_text(text.replace("sdm_csa u_csa_4 (", "sdm_csa_mutant u_csa_4 ("))
    output = run_distance_bench(rtl, tmp_path, extra=[rtl / "sdm_csa_mutant.v"])
    assert "DISTANCE FAIL" in output
    assert "level 72" in output
