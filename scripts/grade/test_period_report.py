# ==========================================================================
# test_period_report.py
# Period report on good and bad logs
# ==========================================================================

import os
import subprocess
import sys

import pytest

GRADE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(GRADE))
CASES = os.path.join(ROOT, "tests", "cases", "grade")
REPORTED, ERROR = 0, 2

sys.path.insert(0, GRADE)
import period_report  # noqa: E402


def run(*logs):
    arguments = [f"{level}={os.path.join(CASES, name)}" for level, name in logs]
    command = [sys.executable, os.path.join(GRADE, "period_report.py")]
    for argument in arguments:
        command += ["--parse", argument]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


# ==========================================================================
# Classes of real end names
# ==========================================================================
@pytest.mark.parametrize("level, start, end, clocks, expected", [
    ("flat", "ret3_type[1]", "u_enc3/u_port.a_type_q[1]$_DFF_P_/D", ("clk", "clk"), "retirement input"),
    ("flat", "u_enc1/u_port.ret_ready$_SDFF_PP0_/QN", "ret1_ready", ("clk", "clk"), "retirement ready"),
    ("partition", "u_port.ret_ready$_SDFF_PP0_/QN", "ret_ready", ("clk", "clk"), "retirement ready"),
    ("flat", "ret1_valid", "u_reg_clk.reserved[1]$_SDFF_PP0_/D", ("clk", "clk"), "retirement to counters"),
    ("partition", "pkt_ready", "u_fifo.g_entry[14].u_gate.u_icg/ENA", ("clk", "clk"), "pkt_ready to FIFO gates"),
    ("flat", "u_spine.g_lane[2].u_lane.pkt_ready$_DFF_P_/QN", "u_enc2/u_fifo.g_entry[3].u_gate.u_icg/ENA",
     ("clk", "clk"), "pkt_ready to FIFO gates"),
    ("flat", "u_reg_axi.write_strobe[3]$_DFFE_PP_/QN", "u_reg_clk.g_core[2].u_reserved.count[24]$_SDFFE_PP0P_/D",
     ("axi_clk", "clk"), "clk/axi_clk crossing"),
    ("flat", "u_reset.rst_unit_n[2]$_DFF_P_/QN", "u_enc2/u_shadow.valid_q[7]$_DFF_P_/D", ("clk", "clk"), "resets"),
    ("flat", "u_spine.inv_rx_valid[1]$_DFF_P_/QN", "u_enc0/u_shadow.valid_q[7]$_DFF_P_/D", ("clk", "clk"),
     "spine to partition"),
    ("partition", "cfg_enable", "u_resync.resync_count_q[0]$_SDFFE_PP0P_/D", ("clk", "clk"), "spine to partition"),
    ("flat", "u_enc0/u_fifo.head_q[1]$_DFF_P_/QN", "u_spine.g_lane[0].u_lane.g_entry[1].stored[15]$_DFF_P_/D",
     ("clk", "clk"), "partition to spine"),
    ("partition", "u_fifo.head_q[1]$_DFF_P_/QN", "pkt_data[12]", ("clk", "clk"), "partition to spine"),
    ("partition", "u_val_way1.u_macro/clk", "u_packet.value_q[3]$_DFF_P_/D", ("clk", "clk"), "lookup and macros"),
    ("flat", "u_enc1/u_port.a_addr[9]$_DFF_P_/QN", "u_enc1/u_tag_way0.u_macro/addr_in[3]", ("clk", "clk"),
     "lookup and macros"),
    ("partition", "u_packet.kind_q[0]$_DFF_P_/QN", "u_packet.u_delta.base_q[3]$_DFF_P_/D", ("clk", "clk"), "u_delta"),
    ("partition", "u_port.a_valid_q$_DFF_P_/QN", "u_shadow.valid_q[7]$_DFF_P_/D", ("clk", "clk"), "u_shadow"),
    ("flat", "u_tbuf_lo.u_ram/clk", "u_funnel.g_skid[0].stored[3]$_DFF_P_/D", ("clk", "clk"), "trace buffer and ECC"),
    ("flat", "u_tbuf.drain_valid$_DFF_P_/QN", "u_funnel.skid_count[1]$_DFFE_PP_/D", ("clk", "clk"), "funnel port"),
    ("flat", "fnl_ready", "u_funnel.word_taken$_SDFF_PP0_/D", ("clk", "clk"), "funnel port"),
    ("flat", "u_spine.g_lane[0].u_lane.push_delayed$_DFF_P_/QN",
     "u_reg_clk.g_core[0].u_packets.count[27]$_SDFFE_PP0P_/D", ("clk", "clk"), "register block"),
    ("flat", "u_merge.item_valid$_DFFE_PP_/QN", "u_packer.fill[1]$_DFFE_PP_/D", ("clk", "clk"), "packer"),
    ("flat", "u_enc3/u_fifo.head_q[0]$_DFF_P_/QN", "u_merge.u_order.storage[7]$_DFFE_PP_/D", ("clk", "clk"),
     "partition to spine"),
    ("flat", "u_enable.enable$_DFFE_PP_/QN", "u_merge.sync_pending$_DFFE_PP_/D", ("clk", "clk"), "spine and merge"),
    ("flat", "u_enc0/u_fifo.head_q[0]$_DFF_P_/QN", "u_enc1/u_fifo.head_q[0]$_DFF_P_/D", ("clk", "clk"), "other"),
    ("flat", "u_spine.cfg_enable$_DFF_P_/QN", "scan_out[3]", ("clk", "clk"), "other"),
])
def test_classes(level, start, end, clocks, expected):
    instances = [f"u_enc{index}" for index in range(4)]
    assert period_report.classify(level, start, end, *clocks, instances) == expected


# ==========================================================================
# Logs
# ==========================================================================
def test_both_levels_reported():
    code, output = run(("flat", "flat_good.log"), ("partition", "partition_good.log"))
    assert code == REPORTED, output
    setup = output.split("Hold at the fast corner")[0].splitlines()
    rows = {line[2:28].strip(): line[28:].split() for line in setup if line.startswith("  ")}
    assert rows["retirement input"] == ["2", "1", "-33.9", "-55.3", "33.9", "0"] + ["0", "0", "-", "0.0", "0.0", "0"]
    assert rows["pkt_ready to FIFO gates"][6:] == ["1", "1", "-9.2", "-9.2", "9.2", "0"]
    assert rows["other"][:2] == ["1", "1"]
    assert "-2.500  u_spine.cfg_enable$_DFF_P_/QN -> scan_out[3]" in output
    assert "period report: failing ends flat setup 5, flat hold 0, partition setup 3, partition hold 0" in output


@pytest.mark.parametrize("log, message", [
    ("flat_unparsed.log", "flat, line 7: cannot read 'PERIOD_END check=setup corner=slow slack=-21.353 end_clock"),
    ("flat_short_list.log", "6 setup ends listed, the summary says 7"),
    ("flat_tns.log", "the listed setup ends add up to -84.594 ps, the tool's total negative slack is -105.947 ps"),
    ("flat_error.log", "the run reported '[ERROR STA-0164]"),
    ("flat_no_hold.log", "no hold summary in the log"),
    ("flat_unannotated.log", "2 unannotated drivers (at most 0)"),
    ("flat_unconstrained.log", "nothing was timed for hold"),
])
def test_bad_log_fails(log, message):
    code, output = run(("flat", log))
    assert code == ERROR, output
    assert message in output
    assert "period report FAIL (not measured)" in output


def test_missing_log_fails():
    code, output = run(("flat", "no_such.log"))
    assert code == ERROR, output
    assert "missing" in output
