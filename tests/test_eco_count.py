"""ECO count against an ECO that changes too much."""

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "eco_count.py"
CASE = ROOT / "tests" / "cases" / "eco_count_bad"


def count(start, final):
    run = subprocess.run([sys.executable, str(SCRIPT), str(start), str(final), "--level", "case"],
                         capture_output=True, text=True, cwd=ROOT)
    print(run.stdout, run.stderr)
    figures = {}
    for line in run.stdout.splitlines():
        words = line.split()
        if len(words) == 5 and words[3] in ("added", "resized", "moved", "removed"):
            figures[words[3]] = int(words[4])
    return run, figures


def write_def(path, cells):
    lines = ["VERSION 5.8 ;", "DESIGN case ;", "UNITS DISTANCE MICRONS 1000 ;", f"COMPONENTS {len(cells)} ;"]
    for name, master, x in cells:
        lines.append(f"    - {name} {master} + PLACED ( {x} 540 ) N ;")
    lines += ["END COMPONENTS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


def test_broken_eco_fails():
    run, figures = count(CASE / "start.def", CASE / "final.def")
    assert run.returncode == 1
    assert figures == {"added": 2, "resized": 1, "moved": 1, "removed": 1}
    assert "12 instances in the start" in run.stdout
    assert "resized cells that also moved: 0" in run.stdout
    assert run.stdout.splitlines()[-1] == "eco count case: FAIL, 5 changed instances exceed 3% of 12"


def test_three_percent_passes(tmp_path):
    cells = [(f"_{index}_", "NAND2x1_ASAP7_75t_R", 432 * index) for index in range(100)]
    fillers = [(f"FILLER_{index}", "FILLER_ASAP7_75t_R", 50000 + 216 * index) for index in range(20)]
    write_def(tmp_path / "start.def", cells + fillers)
    changed = list(cells)
    changed[3] = ("_3_", "NAND2x2_ASAP7_75t_R", 432 * 3 + 54)
    changed[7] = ("_7_", "NAND2x1_ASAP7_75t_R", 432 * 7 + 216)
    changed.append(("eco_b0_hold_1", "BUFx2_ASAP7_75t_R", 60000))
    write_def(tmp_path / "final.def", changed)
    run, figures = count(tmp_path / "start.def", tmp_path / "final.def")
    assert run.returncode == 0
    assert figures == {"added": 1, "resized": 1, "moved": 1, "removed": 0}
    assert "resized cells that also moved: 1" in run.stdout
    assert run.stdout.splitlines()[-1] == "eco count case: PASS"


def test_unreadable_layout_fails(tmp_path):
    text = (CASE / "final.def").read_text()
    (tmp_path / "cut.def").write_text(text[: text.index("END COMPONENTS")])
    run, _ = count(CASE / "start.def", tmp_path / "cut.def")
    assert run.returncode == 1
    assert "cannot read the layouts" in run.stdout
