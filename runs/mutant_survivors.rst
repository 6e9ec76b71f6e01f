Top testbench against the mutant survivors
==========================================

Release 1.1's mutant check on ``qer_top`` (run T12) caught 26 of 30 mutants
over all modules and 18 of 20 in control logic, which meets both bars, and
left six survivors. Each was read against the RTL, written by hand into a
copy of its file and run through the whole bench in the simulator. None of
the six changes anything at the top's ports that the *Velveteen-QER
interface specification* defines, so no test can catch it and the
testbench is unchanged. The check's proof of its survivors never finished on
the flattened top (record *Release 1.1*), which is why these stayed
survivors rather than proved equivalents.

.. list-table::
   :header-rows: 1
   :widths: 7 9 34 14 36

   * - Mutant
     - Draw
     - Change
     - Caught by
     - Why no port sees it
   * - 2
     - all
     - slice 0, counter macro 0: bit 45 of the held read data falls at an
       edge without a read
     - none
     - every reader takes the data in the cycle after its read
   * - 4
     - all
     - slice 5, index 243: every write-back sets ``idle[1]``
     - none
     - ``idle[0]`` is set too, and a half-1 boundary always clears
       ``idle[1]`` first
   * - 6
     - all
     - slice 7: the staged control word loads at every edge
     - none
     - the control beat is always the last beat before a slot
   * - 24
     - all
     - slice 6: the stage-11 slot register's clock gate is always open
     - none
     - it is read only for a slot in stage 11, which loaded it on entering
       in both designs
   * - 95
     - control
     - slice 0: ``recent_clear`` is not reset
     - none
     - it clears itself two edges into any reset, and no report is owed
       after one
   * - 103
     - control
     - ``u_vrd_reset`` loses its asynchronous reset, so the south band's
       reset falls one edge late
     - none
     - the south band resets synchronously and ``vrd_valid`` has its own
       synchronizer

The mutant check changes one cell of the RTL as Yosys reads it, and its
description gives only a net and a source line. The cell of each survivor was
found by reading the RTL with the check's own Yosys steps, because one line
can become several cells. Line 50 of the idle flags, for example, becomes an
OR for one half and a multiplexer for the other.

Mutant 2
--------

The cell is the hold path of the read register in
``models/fakeregfile_128x64.sv`` (lines 25 to 29), the multiplexer that keeps
``rdata_out`` when ``ren_in`` is low. With bit 45 of its hold input stuck at
0, bit 45 of the read data (byte count bit 21) falls at the first edge after
a read at which the macro is not read again. A read itself returns the right
data.

The macro is read at the edge that moves a word from stage 5 to stage 6,
when that word reads state and no older writer holds its row
(``rtl/qer_slice_forward.sv``, lines 66 to 69). The only reader of the
counter data is ``s7_read_counts`` (``rtl/qer_slice_counter.sv``, line 47),
which is clocked whenever stage 6 holds a word (``rtl/qer_slice.sv``, line
83), so it takes the data at the very next edge, before the hold path acts.
A word that did not read takes its base elsewhere, from zero for an install
or from a forwarded writer (``rtl/qer_slice_counter.sv``, lines 62 to 76 and
97), or writes and counts nothing because it found no session. Held data is
therefore never used.

Mutant 4
--------

The source line is ``next[half] = 1'b1;`` (``rtl/qer_slice_idle.sv``, line
50). For half 1 Yosys makes it an OR of the lower branch with
``wb_stamp_half``, and the mutant sticks that input at 1, so every write-back
of local index 243 (way 0, row 243, session index 0xAF3) sets ``idle[1]``.
A write stamped in half 0 now also sets ``idle[1]``, and a fresh install or
move stamped in half 0 no longer clears it. The half-0 branch is a separate
multiplexer and is unchanged, so such a write still sets ``idle[0]``.

The flags matter only when both are clear (``view_full``, line 100). The two
designs differ only in ``idle[1]`` after a write stamped in half 0, and
``idle[0]`` is then set in both. Half boundaries alternate between the
halves, and each travels with the stage-1 word of its cycle (section *Idle
handling* of the specification). After a write stamped in half 0, the next
boundary is therefore for half 1, and it clears ``idle[1]`` in both designs
before any boundary for half 0 can clear ``idle[0]``. The replay of pending
events in the same file (lines 77 to 98) applies the same events in the same
order, so the view never has both flags clear in one design and not in the
other.

Mutant 6
--------

``g_beat[4].beat_load`` of slice 7 (``rtl/qer_slice_command.sv``, line 38) is
stuck at 1, so ``staged_control`` takes ``ctl_data`` at every edge. A slice's
``ctl_data`` changes only with a beat for that slice
(``rtl/qer_control_spine.sv``, lines 114 and 136). The command engine sends
the beats of each slot as policy words 0 to 3 and then the control word
(``rtl/qer_cmd_engine.sv``, line 543), waits in ``S_SETTLE``, sends the slot
and sends the next beats only after the slot's result has come back in
``S_WAIT``. The staged word differs only while policy beats arrive, and no
slot of that slice is then near stage 4.

Descriptors load ``s4_op``, ``s4_way``, ``s4_word`` and ``s4_th_changed``
from the staged word (``rtl/qer_slice_lookup.sv``, lines 63 to 66) but use
none of them. The decoded operations are gated by ``s4_cmd`` (lines 88 to
93), the way by ``use_way1`` (line 109), the policy half by ``op_read``, and
the threshold report by ``s10_update`` (``rtl/qer_slice_counter.sv``, line
127). The key table uses the staged word only for a slot or not at all
during the clear (``rtl/qer_slice_command.sv``, lines 150 to 163).

Mutant 24
---------

The SE pin of ``u_slice_6.g_slot_gate[11].u_gate.u_icg`` sees ``scan_en``
inverted. With ``scan_en`` low the gate is always open, so
``g_word[11].aux`` takes ``g_word[10].aux`` at every edge instead of only
when a slot enters stage 11 (``rtl/qer_slice.sv``, lines 84 and 259). The
register is read only for a lookup, or a READ of a policy half, in stage 11
(lines 525 to 533), and only into ``res_data``, which loads only while stage
11 holds a word (line 560). A slot in stage 11 loaded ``aux`` at the edge
that brought it there in both designs, and a descriptor there selects a
result of 0. Only with ``scan_en`` high would the gate differ the other way,
and the specification defines no function in scan shift, where the RTL has
no chains and the sign-off command holds ``scan_en`` at 0.

Mutant 95
---------

The reset multiplexer of slice 0's ``recent_clear``
(``rtl/qer_slice_report.sv``, lines 112 to 118) has ``rst_n`` itself as its
select, and the mutant ties it high, so the register keeps shifting in
``refill || move_valid`` during a reset. At the first reset edge
``candidate_valid`` (line 92) and the slice's stage valid bits are cleared,
so ``refill`` (line 109) and ``move_valid`` stay 0 and ``recent_clear`` is 0
two edges later. Even the shortest pulse on ``rst_n`` gives the slice two
reset edges, through the synchronizer and the north spine's two reset
registers (``rtl/qer_north_spine.sv``, lines 66 and 142). Whatever is left
after the release is shifted out by zeros. Every owed flag is then clear, so
``refill`` stays 0, and no slot can run before the 256-cycle table clear.
``recent_clear`` only holds ``refill`` back, so its value never reaches a
report.

Mutant 103
----------

``u_vrd_reset.rst_out_n`` (``rtl/qer_reset_sync.sv``, line 12) loses its
asynchronous reset and takes ``meta`` at clock edges only. The south band's
reset (``south_rst_n``) then falls at the first ``clk`` edge after ``rst_n``
falls instead of at once, and rises exactly as before. Every register it
resets, in the delay line, the verdict merge and the aggregate bank
(``rtl/qer_top.sv``, lines 542, 594 and 628), is reset synchronously, so the
band runs one more edge at the start of the reset and is then reset as
before, the meters through their registered copy one edge later
(``rtl/qer_agg_bank.sv``, lines 41 to 43). The reset lasts at least 16
cycles (section *Resets*), so all of it is cleared long before the release.

``vrd_valid`` is gated by its own synchronizer, ``u_verdict_reset``
(``rtl/qer_agg_bank.sv``, line 330), and still falls at once. ``vrd_data``
can take one more verdict in the extra edge, but its content is free while
``vrd_valid`` is low (section *Left to the implementation*). An aggregate
result raised in that edge reaches the command engine while ``east_rst_n``
holds it in ``S_IDLE``, and the engine takes a result only in ``S_WAIT``
(``rtl/qer_cmd_engine.sv``, line 271).

Runs
----

Run M5 is the sign-off command's bench check on commit c838121, pinned to
one core::

    taskset -c 14 signoff run signoff/qer_top.toml --only bench --out build/so_bench_before

It passed in 164 s, the ten runs taking 31.6 s of simulation in all. Run M6
is the same check, with ``--out build/so_bench``, on commit aedf593, whose
bench sources are those of c838121. It passed in 127 s with 29.8 s of
simulation, the same figures and the same cycles in every run. The times of
single runs differ by up to 0.7 s between the two, with the same bench::

    PASS  bench        14 of 14 items passed, 127 s
    figures: bench_workload_start_ns=10701 bench_workload_end_ns=14005 bench_accepted_per_cycle=1 bench_latency_cycles=17

.. list-table::
   :header-rows: 1

   * - Run of the bench
     - Seconds in M5
     - Seconds in M6
     - Cycles
   * - ``+test=workload``
     - 3.5
     - 2.8
     - 18,119
   * - ``+test=forward``
     - 4.2
     - 3.7
     - 22,087
   * - ``+test=aggregate``
     - 2.6
     - 2.0
     - 13,686
   * - ``+test=commands``
     - 2.6
     - 2.5
     - 17,793
   * - ``+test=reports``
     - 2.8
     - 3.0
     - 18,868
   * - ``+test=idle``
     - 4.5
     - 4.6
     - 30,569
   * - ``+test=reset_core``
     - 1.7
     - 1.9
     - 11,127
   * - ``+test=reset_cfg``
     - 1.9
     - 2.3
     - 12,190
   * - ``+test=meters``
     - 5.7
     - 5.1
     - 33,262
   * - ``+test=random +seed=1``
     - 2.2
     - 2.0
     - 11,735

Each mutant was then written into a copy of its file under ``build/mutants/``,
active only in the instance that the check names, which the copy finds from
its own hierarchical name. Each copy also counted how often the changed
signal differed from the unchanged design. The ten runs were run one at a
time on the same core in the simulator, as ``SIM_RUN`` in ``tools/tools.mk``
runs a file list, on the bench's files with the copy in place of the
original, the platform's model of the clock-gate cell and the design's
timescale of 1 ns. With no mutant, every run passed in the simulator too.
Eight runs took as many cycles as in M5, the workload run 6 more and the
random run 474 more, and the workload, commands, reset_cfg and random runs
accepted up to 182 descriptors more or fewer than in M5. Every mutant run
below ended with the same summary line as its run without a mutant, with the
same numbers of descriptors, commands, reports by reason and cycles::

    qer_tb: idle: 2003 descriptors, 117 commands, reports 56/16/0 by reason, 30569 cycles
    BENCH PASS

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Mutant
     - Ten runs
     - What the copy counted
   * - 2
     - all pass
     - 3,267 reads of the macro, the held bit cleared 8 times (in the idle
       run)
   * - 4
     - all pass
     - the flags of index 0xAF3 never differ, because its session is
       installed in half 1
   * - 6
     - all pass
     - 248 cycles with a different staged word, 18 descriptors and none of
       71 slots loaded meanwhile
   * - 24
     - all pass
     - 10,951 to 33,166 extra edges of the gated clock a run
   * - 95
     - all pass
     - 778 reset edges, ``recent_clear`` never set at one
   * - 103
     - all pass
     - four resets after the first, three in the reset_core run and one in
       the meters run, each with one extra edge of the band

Four scratch variants of the bench, not committed, drove the mutants further
than the bench does. Each passed on the unchanged RTL and with its mutant,
with the same summary line in both.

.. list-table::
   :header-rows: 1
   :widths: 42 10 48

   * - Variant
     - Mutant
     - Result
   * - idle run reading back the counter word of all 40 sessions of its
       last phase
     - 2
     - pass, 9 held bits cleared
   * - idle run with session ``a`` at index 0xAF3, through the natural half
       crossing, the longest refill and the full wrap
     - 4
     - pass, flags different for 1,516 cycles and read once at stage 6
   * - idle run with session ``c`` at index 0xAF3, through both idle flags
       clear
     - 4
     - pass, flags different for 1,248 cycles and read once at stage 6
   * - reports run with a core reset 10, 30 and 40 cycles into the drain of
       deferred reports
     - 95
     - pass, ``recent_clear`` set at 2 reset edges in each

As a control, a copy in which bit 45 falls in the data that a read loads,
rather than in the held data, failed the idle run as it should::

    qer_tb: ERROR at cycle 70498: crossing of index 040 (reason 1, 2228190 bytes) never reported
    BENCH FAIL

What was not run
----------------

- The mutant check itself, which needs over 40 GB on the flattened top. Its
  draw and verdicts are T12's.
- Any proof of equivalence. The reasons above come from reading the RTL, and
  the runs only agree with them.
- The mutants in Verilator. The simulator ran them, and the sign-off command
  runs the same bench in Verilator.
- Coverage and gate-level simulation, since neither the RTL nor the bench
  changed.
