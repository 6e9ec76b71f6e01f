"""Four-state reset bench against a top with unreset state."""

import pathlib
import subprocess

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "four_state_bad"


def test_unreset_top_fails(tmp_path):
    run = subprocess.run(
        ["make", "--no-print-directory", "four-state", f"FOUR_STATE_SOURCES={CASE / 'qer_top.sv'}",
         f"FOUR_STATE_OUT={tmp_path}"],
        capture_output=True, text=True, cwd=ROOT)
    print(run.stdout, run.stderr)
    assert run.returncode != 0
    assert "vrd_valid is unknown" in run.stdout
    assert "aggregate meters with unknown state after the table clear" in run.stdout
    assert "four_state: PASS" not in run.stdout


NETLIST_CASE = ROOT / "tests" / "cases" / "four_state_netlist_bad"


def run_netlist(netlists, out):
    return subprocess.run(
        ["make", "--no-print-directory", "four-state-netlist", f"FOUR_STATE_NETLISTS={' '.join(map(str, netlists))}",
         f"FOUR_STATE_NETLIST_OUT={out}"],
        capture_output=True, text=True, cwd=ROOT)


def test_netlist_with_cut_reset_fails(tmp_path):
    run = run_netlist([NETLIST_CASE / "qer_top.v"], tmp_path)
    print(run.stdout, run.stderr)
    assert run.returncode != 0

    # Only the verdict valid stays unknown, the other control outputs come out of reset
    assert "four_state: cycle 2: vrd_valid is unknown" in run.stdout
    for output in ("desc_ready", "rpt_valid", "scan_out", "cfg_ack"):
        assert f"{output} is unknown" not in run.stdout
    assert "four_state: FAIL" in run.stdout
    assert "four_state: PASS" not in run.stdout


def test_missing_netlist_fails(tmp_path):
    run = run_netlist([tmp_path / "qer_slice.v", NETLIST_CASE / "qer_top.v"], tmp_path / "out")
    print(run.stdout, run.stderr)
    assert run.returncode != 0
    assert f"four_state: FAIL missing file {tmp_path / 'qer_slice.v'}" in run.stdout
    assert "four_state: PASS" not in run.stdout


def test_unreadable_netlist_fails(tmp_path):
    netlist = tmp_path / "qer_top.v"
    text = (NETLIST_CASE / "qer_top.v").read_text()
    netlist.write_text(text.replace(" wire tie_low;", " wire tie_low;\n this line is no Verilog;"))
    run = run_netlist([netlist], tmp_path / "out")
    print(run.stdout, run.stderr)
    assert run.returncode != 0
    assert "error:" in run.stdout
    assert "four_state: PASS" not in run.stdout
