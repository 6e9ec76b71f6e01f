"""Scan shift against its bad cases."""

import pathlib
import subprocess

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "scan_bad"


def test_cut_chain_fails(tmp_path):
    run = subprocess.run(
        ["make", "--no-print-directory", "scan-shift-run", "SCAN_TOP=chain_pair",
         f"SCAN_NETLISTS={CASE / 'chain_pair.v'}", "SCAN_CLOCKS=clk", f"SCAN_OUT={tmp_path / 'work'}", "THREADS=4"],
        capture_output=True, text=True, cwd=ROOT)
    print(run.stdout, run.stderr)
    assert run.returncode != 0

    # The whole chain shifts, the cut one never returns the pattern
    assert "scan: chain 0: 3 flops, inverting, flop_0_0 to flop_0_2" in run.stdout
    assert "scan: chain 0: pattern out after 3 edges, PASS" in run.stdout
    assert "scan: FAIL chain 1: chain_pair: the chain stops at a constant 0 before flop_1_1" in run.stdout
    assert "scan: FAIL chain 1: no structural length; the pattern never comes out" in run.stdout


def test_gate_off_scan_en_fails(tmp_path):
    run = subprocess.run(
        ["make", "--no-print-directory", "scan-shift-run", "SCAN_TOP=chain_gates",
         f"SCAN_NETLISTS={CASE / 'chain_gates.v'}", "SCAN_CLOCKS=clk", f"SCAN_OUT={tmp_path / 'work'}", "THREADS=4"],
        capture_output=True, text=True, cwd=ROOT)
    print(run.stdout, run.stderr)
    assert run.returncode != 0

    # Gates enabled by scan_en pass the chain, one enabled by another input stops it
    assert "scan: chain 0: 2 flops, not inverting, flop_0_0 to flop_0_1" in run.stdout
    assert "scan: chain 0: pattern out after 2 edges, PASS" in run.stdout
    assert "scan: FAIL chain 1: chain_gates: gate out_gate_1 on the chain is not enabled by scan_en" in run.stdout


def test_closed_clock_gate_fails(tmp_path):
    run = subprocess.run(
        ["make", "--no-print-directory", "scan-shift-run", "SCAN_TOP=chain_clock_gate",
         f"SCAN_NETLISTS={CASE / 'chain_clock_gate.v'}", "SCAN_CLOCKS=clk", f"SCAN_OUT={tmp_path / 'work'}",
         "THREADS=4"],
        capture_output=True, text=True, cwd=ROOT)
    print(run.stdout, run.stderr)
    assert run.returncode != 0

    # Both chains trace, but only the one whose clock gate takes scan_en shifts
    assert "scan: chain 1: 2 flops, not inverting, flop_1_0 to flop_1_1" in run.stdout
    assert "scan: chain 0: pattern out after 2 edges, PASS" in run.stdout
    assert "scan: FAIL chain 1: 201 of 201 bits differ from the pattern after 2 edges; the pattern never comes out" \
        in run.stdout


def test_cell_without_model_fails(tmp_path):
    run = subprocess.run(
        ["make", "--no-print-directory", "scan-shift-run", "SCAN_TOP=chain_unknown_cell",
         f"SCAN_NETLISTS={CASE / 'chain_unknown_cell.v'}", "SCAN_CLOCKS=clk", f"SCAN_OUT={tmp_path / 'work'}",
         "THREADS=4"],
        capture_output=True, text=True, cwd=ROOT)
    print(run.stdout, run.stderr)
    assert run.returncode != 0
    assert "scan: FAIL no model for SDFHx9_ASAP7_75t_R" in run.stdout
    assert "PASS" not in run.stdout
