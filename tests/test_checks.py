# ==========================================================================
# test_checks.py
# Project checks on good and bad inputs
# ==========================================================================

import json
import os
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECKS = os.path.join(ROOT, "scripts", "checks")
CASES = os.path.join(ROOT, "tests", "cases", "checks")
PASS, FAIL, ERROR = 0, 1, 2


def run(script, *arguments):
    result = subprocess.run([sys.executable, os.path.join(CHECKS, script), *arguments],
                            capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def case(name):
    return os.path.join(CASES, name)


def simulator():
    return os.environ.get("CHECK_SIM", f"bash {os.path.join(ROOT, 'tools', 'sim_run.sh')}")


# ==========================================================================
# Generated cases
# ==========================================================================
@pytest.mark.parametrize("generator", ["make_scan_cases.py", "make_slvt_cases.py", "make_report_cases.py"])
def test_cases_match_their_generator(generator, tmp_path):
    copy = tmp_path / "cases"
    shutil.copytree(CASES, copy)
    subprocess.run([sys.executable, str(copy / generator)], check=True)
    for name in sorted(os.listdir(copy)):
        with open(copy / name, "rb") as fresh, open(case(name), "rb") as kept:
            assert fresh.read() == kept.read(), f"{name} differs from what {generator} writes"


# ==========================================================================
# SLVT share
# ==========================================================================
@pytest.mark.parametrize("arguments, status, message", [
    (["--partition", "slvt_partition.v", "--top", "slvt_top.v"], PASS, "whole             9       36   25.00%  ok"),
    (["--partition", "slvt_partition.def"], PASS, "partition         1        4   25.00%  ok"),
    (["--partition", "slvt_partition_heavy.v", "--top", "slvt_top.v"], FAIL, "37.50%  FAIL"),
    (["--partition", "slvt_unparsed.v"], ERROR, "slvt_unparsed.v:23: cannot read"),
    (["--partition", "slvt_broken.def"], ERROR, "cannot read the component '- g2 ;'"),
    (["--partition", "slvt_partition.v", "--top", "slvt_top_three.v"], ERROR, "3 instances of dte_encoder"),
    (["--top", "no_such_top.v"], ERROR, "no such file"),
])
def test_slvt_share(arguments, status, message):
    arguments = [case(word) if word.endswith((".v", ".def")) else word for word in arguments]
    code, output = run("slvt_share.py", *arguments)
    assert code == status, output
    assert message in output


# ==========================================================================
# IR drop across levels
# ==========================================================================
@pytest.mark.parametrize("partition, top, status, message", [
    ("ir_partition.json", "ir_top.json", PASS, "VDD          0.920%   1.380%   2.300%   ok"),
    ("ir_partition_over.json", "ir_top.json", FAIL, "partition over its share, sum over the limit"),
    ("ir_partition.json", "ir_top_over.json", FAIL, "VSS          0.710%   1.640%   2.350%   FAIL: top over its share"),
    ("ir_partition.json", "ir_top_no_figure.json", ERROR, "no figure ir_drop_pct"),
    ("ir_partition.json", "ir_top_unread.json", ERROR, "cannot read the drop of VSS"),
    ("ir_partition.json", "no_such_report.json", ERROR, "no such report"),
])
def test_ir_total(partition, top, status, message):
    code, output = run("ir_total.py", "--partition", case(partition), "--top", case(top))
    assert code == status, output
    assert message in output


# ==========================================================================
# Macro power against its estimate
# ==========================================================================
@pytest.mark.parametrize("table, status, message", [
    ("macro_power.tsv", PASS, "macro floor: PASS, 0 below the estimate"),
    ("macro_power_below.tsv", FAIL, "counted  2.800  estimate  3.0 mW  BELOW"),
    ("macro_power_unparsed.tsv", ERROR, "macro_power_unparsed.tsv:2: unparsed power"),
    ("macro_power_none.tsv", ERROR, "no macro instances"),
    ("no_such.tsv", ERROR, "No such file"),
])
def test_macro_floor(table, status, message):
    code, output = run("macro_floor.py", case(table), "--config", case("macro_adders.toml"))
    assert code == status, output
    assert message in output


# ==========================================================================
# Counter mutants
# ==========================================================================
@pytest.mark.parametrize("counter, status, message", [
    ("rtl/top/dte_counter.sv", PASS, "counter mutants: PASS"),
    ("tests/cases/checks/counter_open_when_saturated.sv", FAIL,
     "sum_carry_stuck_0          one-bit increment  FAIL     expected PASS"),
    ("rtl/common/dte_clock_gate.sv", ERROR, "found 0 times in the counter"),
])
def test_counter_mutants(counter, status, message, tmp_path):
    code, output = run("counter_mutants.py", os.path.join(ROOT, counter),
                       "--gate", os.path.join(ROOT, "rtl", "common", "dte_clock_gate.sv"), "--work", str(tmp_path))
    assert code == status, output
    assert message in output


# ==========================================================================
# Invalidation latency
# ==========================================================================
@pytest.mark.parametrize("log, status, message", [
    ("inv_good.log", PASS, "worst 7 cycles"),
    ("inv_slow.log", FAIL, "   3    0       8   FAIL"),
    ("inv_missing_pair.log", ERROR, "1 of 12 pairs not measured: 1->3"),
    ("inv_unparsed.log", ERROR, "cannot read 'INVALIDATION core_from=0 core_to=1 cycles=?'"),
    ("inv_empty.log", ERROR, "12 of 12 pairs not measured"),
    ("no_such.log", ERROR, "No such file"),
])
def test_inv_latency(log, status, message):
    code, output = run("inv_latency.py", case(log))
    assert code == status, output
    assert message in output


# ==========================================================================
# Flat timing report
# ==========================================================================
@pytest.mark.parametrize("logs, options, status, message", [
    (["func=flat_func.log", "shift=flat_shift.log"], ["--hold-min-ps", "0"], PASS, "flat timing PASS"),
    (["func=flat_func.log"], [], FAIL, "func   slow        12.4       3.1   FAIL"),
    (["func=flat_func_margin.log"], [], PASS, "flat timing PASS"),
    (["func=flat_func_negative.log"], ["--hold-min-ps", "0"], FAIL, "func   slow        -7.9       3.1   FAIL"),
    (["func=flat_func_hold.log"], ["--hold-min-ps", "0"], FAIL, "func   fast       310.8      -1.5   FAIL"),
    (["func=flat_func_unparsed.log"], [], ERROR, "cannot read 'FLAT_TIMING mode=func corner=fast"),
    (["func=flat_func_one_corner.log"], [], ERROR, "no result for setup at fast, hold at fast"),
    (["func=flat_func_unconstrained.log"], [], ERROR, "nothing was timed for setup at slow"),
    (["func=flat_func_unannotated.log"], [], ERROR, "42371 unannotated drivers"),
    (["func=flat_func_error.log"], [], ERROR, "the run reported '[ERROR STA-1670]"),
    (["func=flat_func_dangling.log"], ["--hold-min-ps", "0"], PASS, "flat timing PASS"),
    (["func=flat_func_dangling_short.log"], [], ERROR, "1 unannotated drivers"),
    (["shift=flat_func.log"], [], ERROR, "unexpected result"),
    (["func=no_such.log"], [], ERROR, "missing"),
])
def test_flat_timing_report(logs, options, status, message):
    modes = []
    for entry in logs:
        mode, name = entry.split("=")
        modes += ["--mode", f"{mode}={case(name)}"]
    code, output = run("flat_timing.py", "--parse", *modes, *options)
    assert code == status, output
    assert message in output


def test_flat_timing_missing_inputs(tmp_path):
    code, output = run("flat_timing.py", "--sta", "true", "--mode", f"func={case('flat_func.log')}",
                       "--top-netlist", str(tmp_path / "final.v"), "--top-spef", str(tmp_path / "final.spef"),
                       "--partition-netlist", case("scan_good.v"), "--partition-spef", case("flat_func.log"),
                       "--libs-slow", case("flat_func.log"), "--libs-fast", case("flat_func.log"))
    assert code == ERROR, output
    assert "final.v" in output and "final.spef" in output


# ==========================================================================
# Four-state reset
# ==========================================================================
# The patched copies of releases 1.3 and 1.4, which make reset-src writes
def release_files(tmp_path, copy):
    with open(os.path.join(ROOT, "designs", "dte_top_1g_reset.json")) as handle:
        files = [os.path.join(ROOT, path.replace("build/reset/src", copy)) for path in json.load(handle)["files"]]
    missing = [path for path in files if not os.path.isfile(path)]
    assert not missing, f"make reset-src first: missing {missing[0]}"
    listing = tmp_path / "files.txt"
    listing.write_text("\n".join(files) + "\n")
    return str(listing)


def test_reset_x_rtl(tmp_path):
    listing = release_files(tmp_path, "build/reset/src")
    code, output = run("reset_x.py", "--sim", simulator(), "--files", listing, "--work", str(tmp_path / "work"))
    assert code == PASS, output
    assert "RESET_X PASS" in output


def test_reset_x_catches_a_valid_in_the_first_cycle(tmp_path):
    listing = release_files(tmp_path, "build/lp/src")
    code, output = run("reset_x.py", "--sim", simulator(), "--files", listing, "--work", str(tmp_path / "work"))
    assert code == FAIL, output
    assert "RESET_X FAIL cycle 2: s_axi_bvalid is x" in output


def test_reset_x_catches_an_unreset_register(tmp_path):
    with open(os.path.join(ROOT, "designs", "dte_top.json")) as handle:
        files = [os.path.join(ROOT, path) for path in json.load(handle)["files"]]
    broken = tmp_path / "dte_reg_axi.sv"
    shutil.copy(os.path.join(ROOT, "rtl", "top", "dte_reg_axi.sv"), broken)
    subprocess.run(["patch", "-s", str(broken), case("reset_x_bvalid_unreset.patch")], check=True)
    listing = tmp_path / "files.txt"
    listing.write_text("\n".join(str(broken) if path.endswith("dte_reg_axi.sv") else path for path in files) + "\n")
    code, output = run("reset_x.py", "--sim", simulator(), "--files", str(listing), "--work", str(tmp_path / "work"))
    assert code == FAIL, output
    assert "RESET_X FAIL cycle 4: s_axi_bvalid is x" in output


def test_reset_x_missing_file(tmp_path):
    listing = tmp_path / "files.txt"
    listing.write_text(str(tmp_path / "final.v") + "\n")
    code, output = run("reset_x.py", "--sim", simulator(), "--files", str(listing), "--netlist",
                       "--work", str(tmp_path / "work"))
    assert code == ERROR, output
    assert "missing" in output


# ==========================================================================
# Scan shift
# ==========================================================================
@pytest.mark.parametrize("netlist, status, message", [
    ("scan_good.v", PASS, "SCAN_SHIFT PASS 3 chains, 84 bits checked"),
    ("scan_broken_link.v", FAIL, "f0_1.QN reaches no scan flop"),
    ("scan_enable_tied.v", FAIL, "SCAN_SHIFT FAIL chain 0 bit"),
    ("scan_gate_test_off.v", FAIL, "SCAN_SHIFT FAIL chain 1 bit"),
    ("scan_spare_untied.v", FAIL, "1 scan flops are on no chain, such as spare_compare_0"),
    ("no_such.v", FAIL, "missing"),
])
def test_scan_shift(netlist, status, message, tmp_path):
    code, output = run("scan_shift.py", case(netlist), "--top", "scan_tiny", "--sim", simulator(),
                       "--work", str(tmp_path))
    assert code == status, output
    assert message in output


def test_scan_shift_traces_polarity(tmp_path):
    code, output = run("scan_shift.py", case("scan_good.v"), "--top", "scan_tiny", "--sim", simulator(),
                       "--work", str(tmp_path))
    assert code == PASS, output
    assert "    0      3       yes" in output
    assert "    1      4        no" in output
    assert "    2      3        no" in output


def test_scan_shift_length_limit(tmp_path):
    code, output = run("scan_shift.py", case("scan_good.v"), "--top", "scan_tiny", "--max-length", "3",
                       "--sim", simulator(), "--work", str(tmp_path))
    assert code == FAIL, output
    assert "chain 1 has 4 flops, more than 3" in output


# ==========================================================================
# Abstract pins
# ==========================================================================
@pytest.mark.parametrize("lef, status, message", [
    ("abstract_clear.lef", PASS, "block              3 pins      2 signal shapes      0 in obstructions  ok"),
    ("abstract_pin_covered.lef", FAIL, "pin data_out on M4 at 19.5 6 lies in an obstruction"),
    ("abstract_no_pin.lef", ERROR, "macro block has no pin"),
    ("abstract_unparsed.lef", ERROR, "abstract_unparsed.lef:13: cannot read"),
    ("no_such.lef", ERROR, "No such file"),
])
def test_abstract_pins(lef, status, message):
    code, output = run("abstract_pins.py", case(lef))
    assert code == status, output
    assert message in output


# ==========================================================================
# Make targets
# ==========================================================================
@pytest.mark.parametrize("target, setting", [
    ("check-slvt", "SLVT_PARTITION"),
    ("check-ir", "IR_PARTITION_REPORT"),
    ("check-flat-timing", "FLAT_PARTITION_NETLIST"),
    ("check-scan-shift", "SCAN_SHIFT_DEF"),
    ("check-inv-latency", "INV_LATENCY_LOG"),
    ("check-reset-x", "RESET_X_FILES"),
])
def test_make_target_needs_its_input(target, setting, tmp_path):
    makefile = tmp_path / "checks.mk"
    makefile.write_text("include Makefile\ninclude scripts/checks/checks.mk\n")
    result = subprocess.run(["make", "-s", "-f", str(makefile), target, f"{setting}={tmp_path}/absent",
                             f"CHECK_WORK={tmp_path}/work"], capture_output=True, text=True, cwd=ROOT)
    assert result.returncode != 0
    assert f"{target}: missing {tmp_path}/absent" in result.stderr
