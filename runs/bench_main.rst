Slice testbench as the slice's main bench
==========================================

The slice's sign-off took the top-level testbench as its main bench, testing
``qer_tb.dut.u_slice_0`` where it stands, and listed the slice's own testbench
as an extra bench. Run S4 reached the mutant bars only with both benches
counted, and a release run counts the main bench alone. With the top's bench
alone the slice's draw lost 17 of 30 mutants and 14 of 20 in control logic::

    note: all: 56.7% by the design's own bench alone, which is what binds at a release
    note: control: 70.0% by the design's own bench alone, which is what binds at a release

The slice's own testbench is now the bench of the slice's design file, and
the slice's configuration has no extra bench. The top's testbench still
tests every slice where it stands in the top's own sign-off, so running it
again at the slice level would only repeat that work and add figures that do
not bind at a release.

Run M0 listed the slice's five existing runs as the main bench, on the
worktree before commit 5b928bf, with no workload run. Bench and coverage
passed, and
the draw lost 26 of 30 mutants but only 13 of 20 in control logic (65%, 70%
needed). The new survivor, caught before by the top's report backpressure
run, was::

    survivor 102 (control): rtl/qer_slice_report.sv:109: '!cross_valid && !move_valid'
    stuck at 1 in '!cross_valid && !move_valid && room', in the logic of u_report.refill

With it, a refill clears the lowest owed flag in a cycle in which a crossing
enters the queue, and the deferred report is lost. The slice's reports run
drained its owed flags with no traffic, so no crossing ever met a refill. The
last twelve sessions of its crossing order now cross while the owed flags
drain. In that phase the bench accepts crossings in their own order and
deferred reports from the lowest owed index, interleaved in any way, because
the reference does not model the queue's refill timing. A build of the bench
on the RTL with this mutant written in fails the reports run at the first
deferred report after the lost one::

    qer_slice_tb: ERROR at cycle 12384: report reason 2 index 018 bytes 0,
    expected a crossing in order or reason 2 index 017 bytes 0

A workload run was added, since the power and IR checks take their activity
from the main bench's workload. It sends a descriptor word in every cycle
for 3,900 cycles on 32 sessions and four unknown keys and measures the last
3,500, then runs commands and a half boundary under full traffic, then 6,000
cycles at about one word in eight. The slice's configuration sets the power
window to that last phase, because the top counts the slice's power once for
each of its eight slices and its stream is shared among them. Every run now
prints the measured latency from word to answer.

Run M2 on commit f5121d3 passed the bench (six runs) and the mutants check
with the main bench alone, and the reports run caught mutant 102::

    PASS  bench        9 of 9 items passed
    PASS  mutants      2 of 2 items passed
    102,control,caught,test=reports,"rtl/qer_slice_report.sv:109: ..."
    figures: bench_workload_start_ns=1062 bench_workload_end_ns=4366
    bench_accepted_per_cycle=1 bench_share_start_ns=5065 bench_share_end_ns=10729
    bench_latency_cycles=9

.. list-table::
   :header-rows: 1

   * - Slice figure
     - S4, top bench alone
     - S4, both benches
     - M0, slice bench
     - M2, slice bench
   * - mutants caught, all
     - 17 of 30
     - 26 of 30
     - 26 of 30
     - 26 of 30
   * - mutants caught, control
     - 14 of 20
     - 14 of 20
     - 13 of 20
     - 14 of 20
   * - lines covered
     - 99.5%
     - 99.54%
     - 99.58% (476 of 478)
     - not run
   * - branches covered
     - 99.5%
     - 99.47%
     - 99.45% (181 of 182)
     - not run
   * - latency (cycles)
     - 17, at the top's ports
     - 17
     - 9
     - 9

The S4 coverage figures come from the top bench's runs over the whole RTL.
M0's count only the slice's RTL, and miss two lines of
``rtl/qer_slice_idle.sv`` (87 and 88).

The survivors that remain change nothing that the interface specification
defines: reset values that no later access can read (the idle flags, which
every install writes, the history shift and the report entries' data), extra
reads of a state macro whose data no word uses, a clock gate's test pin, and
``res_data`` bits of words whose result has no meaning. Both bars are met
with no margin, as in S4.

Run M4 on commit f5121d3 passed the design check (six runs, no reach into
the design, no file writes). Run M3 on the same commit passed gate-level
simulation, on the synthesized netlist of the routed slice's build and on its
final netlist, every run from three random starts and from all ones::

    PASS  gatesim      12 of 12 items passed

Not run or not rerun
--------------------

- Coverage was not rerun on commit f5121d3. The reports run changed after M0
  and the workload run was added, so M0's figures are those of the five
  older runs.
- The continuous-integration lane of the slice's source checks runs lock,
  design, bench and mutants. M4 and M2 ran the same checks but lock, with
  the lane's command and other output folders, and not through ``make``.
- The lock check was not run, because the worktree has no copy of the locked
  limits beside it. Both limits files are byte for byte the locked ones.
- The top was not rerun. Its configuration has no extra bench, and every
  source that run T2 read (its design file, the top's testbench, RTL and
  models) is unchanged, so T2's figures (26 of 30, 18 of 20, by its main
  bench) stand.
- Power and IR drop were not run with the new workload window, and the
  record check will fail until the slice's bench figures in
  ``runs/signoff.csv`` (latency 17, workload window 10,701 to 14,005 ns) are
  recorded again from a whole run.
- The planted fault in ``tests/cases/slice_bench_bad`` was not rerun on the
  new bench.
