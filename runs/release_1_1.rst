Release 1.1: the balanced top clock and B0 made again
=====================================================

Release 1.1 is commit 9a7e7ab. It was cloned into an empty checkout, with
``build/`` a link to an empty folder, and built and judged by one command,
without ``--record``, so that the sign-off command's ``record`` check compares
every figure with those that ``runs/signoff.csv`` holds at that commit::

    make signoff

The command ran from 08:33 to 10:06 on 22 December (1 h 33 min, eight threads
a level on cores 7 to 14), with ``scripts/memory_watch.sh`` logging the five
largest processes every 15 s beside it; the kernel's log was read for
out-of-memory kills afterwards. It rebuilt both levels from the RTL to GDS,
ran the sign-off command on ``qer_slice``, ``qer_top``, ``qer_slice_b0`` and
``qer_top_b0``, the project's own checks on both revisions, and B0's ECOs on
the A0 databases and their sign-off parasitics, and it exited with status 0.
Against 123c2b9, the commit of the second run below, 9a7e7ab changes only run
records, the recorded figures in ``runs/signoff.csv`` and ``signoff/pending``
(removed, since nothing is open), so its flow, constraints, RTL and checks are
123c2b9's.

Three runs of ``make signoff`` on clean checkouts were made for release 1.1:

- on 181d2c8, from 23:38 on 21 December (section *First run: commit
  181d2c8*): every configuration passed the sign-off command, but the B0
  top's core clock skew missed the flow's 25 ps, so the run ended with an
  error;
- on 123c2b9, from 05:34 to 07:40 on 22 December, with ``--record`` (section
  *Second run: commit 123c2b9*), whose build was lost when the machine was
  replaced;
- on 9a7e7ab, the release run that this record gives first.

.. list-table::
   :header-rows: 1
   :widths: 10 26 20 44

   * - Run
     - What
     - Verdict
     - Main figures
   * - R51, R52
     - slice and top layouts, A0
     - built
     - top: flow setup +1.0 ps, hold +7.2 ps, overflow 2 tracks, no router
       violation; the closing touch-up's second round found no net over 140 ps
   * - S20
     - sign-off of ``qer_slice``
     - SIGNOFF PASS, 29 checks
     - setup +33.9 ps SS, hold +5.0 ps FF, IR 0.56%, record 20 of 20
   * - T22
     - sign-off of ``qer_top``
     - SIGNOFF PASS, 30 checks
     - setup +8.3 ps SS, hold +5.0 ps FF, slew 131.0 ps, IR 1.42% VDD,
       1.55% VSS, 623.8 mW, record 19 of 19
   * - B30
     - slice B0 ECO on R51 with S20's extraction
     - built
     - 6 instances changed, 0.02% (3 added, 2 resized, 1 moved); flow
       +24.4 ps setup, +7.3 ps hold
   * - B31
     - top B0 ECO on R52 with T22's extraction and B30's views
     - built
     - 1,445 instances changed, 2.89% of 49,957 (``scripts/eco_count.py``:
       933 added, 484 resized, 28 moved); 393 touch-up repeaters, one driven
       by another; flow +0.3 ps setup, +5.0 ps hold
   * - S21
     - sign-off of ``qer_slice_b0``
     - SIGNOFF PASS, 30 checks
     - setup +33.9 ps SS, hold +6.5 ps FF, slew 92.9 ps (at most 110)
   * - T23
     - sign-off of ``qer_top_b0``
     - SIGNOFF PASS, 31 checks
     - setup +2.3 ps SS, hold +3.8 ps FF, slew 101.3 ps (at most 110),
       623.9 mW
   * - own A0
     - ``make signoff-scripts`` on R51, R52
     - PASS
     - layout and clock targets, flat timing, four-state reset on the RTL
       and the netlists, scan shift
   * - own B0
     - ``make signoff-scripts-b0`` on B30, B31
     - PASS
     - the same on B0; the top's clock skew 19.7 ps SS and 20.9 ps FF
   * - S22
     - ``--release`` on ``qer_slice``
     - SIGNOFF PASS, 29 checks
     - record: 20 of 20 items passed against runs/signoff.csv
   * - S23
     - ``--release`` on ``qer_slice_b0``
     - SIGNOFF PASS, 30 checks
     - record: 20 of 20 items passed
   * - T24
     - ``--release`` on ``qer_top``
     - SIGNOFF PASS, 30 checks
     - record: 19 of 19 items passed; levels read S22's verdict
   * - T25
     - ``--release`` on ``qer_top_b0``
     - SIGNOFF PASS, 31 checks
     - record: 19 of 19 items passed

Sign-off command
----------------

The verdict lines::

    SIGNOFF PASS qer_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS qer_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS qer_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS qer_top_b0: 31 passed; not applicable: antenna, rebuilt, faults

The ``record`` check now applies and passes in every run (20 of 20 items
for each slice run, 19 of 19 for each top run), so each figure that the second
run recorded came out again within the command's tolerance.

Lines of T22 (the A0 top)::

    slack | setup/func/SS | pass | 0.008337 ns (at least 0), u_agg_bank.g_meter[10].u_meter.hit$_DFF_P_/QN to
        u_agg_bank.pick_rate_q[7]$_DFF_P_/D
    slack | hold/func/FF | pass | 0.004959 ns (at least 0), u_slice_1/rpt_bytes[31] to
        g_report[0].u_hop.g_local[1].u_buffer.skid_q[31]$_DFF_P_/D
    electrical | slew/func/SS | pass | 0 pins over; worst load_slew12389/A 0.131 ns (at most 0.15)
    ir | drop/VDD | pass | 1.423 % (at most 2), 9.96 mV at clkbuf_17_23_0_clk (694.062, 72.63)
    ir | drop/VSS | pass | 1.5531 % (at most 2), 10.9 mV at u_slice_0 (54.23, 102.6)
    rtl | registers | pass | 8662 of 8662 registers' next states proved equal to the RTL
    mutants | all | pass | 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
    mutants | control | pass | 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
    power | total | pass | 623.8 mW on the run test=workload, mode func, corner TT

Lines of T23 (the B0 top)::

    frozen | clock_tree | pass | 0 changes
    frozen | logic | pass | 0 changes
    slack | setup/func/SS | pass | 0.002315 ns (at least 0), u_south_taps.tap_valid[6]$_DFF_P_/QN to
        u_verdict_merge.merge_index[6]$_DFF_P_/D
    slack | hold/func/FF | pass | 0.003794 ns (at least 0), u_south_taps.g_tap[3].nosess_q$_DFF_P_/QN to
        u_south_taps.g_tap[6].index_q[8]$_DFF_P_/SI
    electrical | slew/func/SS | pass | 0 pins over; worst _34469_/B 0.1013 ns (at most 0.11)
    ir | drop/VDD | pass | 1.423 % (at most 2), 9.96 mV at clkbuf_17_23_0_clk (694.062, 72.63)
    ir | drop/VSS | pass | 1.5531 % (at most 2), 10.9 mV at u_slice_0 (54.23, 102.6)
    mutants | all | pass | 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
    mutants | control | pass | 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
    power | total | pass | 623.9 mW on the run test=workload, mode func, corner TT

S20 and S21 repeat S13 and S14 of the first run in setup, hold, slew, IR
drop and power; the slice's scripts did not change between the runs.

Project checks
--------------

From ``make signoff-scripts`` (A0) and ``make signoff-scripts-b0`` (B0), on
the sign-off extractions of T22 and T23::

    measure: top   clk_SS_skew_ps                         22.1 ps   <= 25              pass    (A0)
    measure: top   clk_FF_skew_ps                         21.0 ps   <= 25              pass    (A0)
    measure: top   clk_SS_insertion_mean_ps              636.2 ps   no target          info    (A0)
    measure: top   slice_clock_pin_SS_min_ps             386.7 ps   no target          info    (A0)
    measure: top   slice_clock_pin_SS_max_ps             392.0 ps   no target          info    (A0)
    measure: top   hold_buffer_area_pct                   3.13 %    < 8.0              pass    (A0)
    measure: top   slvt_share_pct                        20.75 %    <= 28.0            pass    (A0)
    measure: top   clk_SS_skew_ps                         19.7 ps   <= 25              pass    (B0)
    measure: top   clk_FF_skew_ps                         20.9 ps   <= 25              pass    (B0)
    measure: top   hold_buffer_area_pct                   3.39 %    < 8.0              pass    (B0)
    measure: top   slvt_share_pct                        20.47 %    <= 28.0            pass    (B0)
    measure: slice clk_SS_skew_ps                         14.0 ps   <= 20              pass    (both)
    measure: slice clk_FF_skew_ps                          9.4 ps   <= 20              pass    (both)

(The revision in brackets is added here; the check prints one block per
revision.) Flat timing passes in both modes at SS and FF on both revisions.
In the functional mode the top's worst setup is +8.3 ps (A0) and +2.1 ps
(B0) at SS and its worst hold +4.7 ps (A0) and +1.4 ps (B0) at FF; the
slice's are +30.4 ps and +4.9 ps (A0) and +30.4 ps and +6.5 ps (B0). The
four-state reset simulation passes on the RTL and on each level's netlists of
both revisions, and the scan shift passes through all 2 chains of the slice
and all 22 chains of the top (48,461 scan flops) on both revisions' netlists.

The B0 top's skew, 28.4 ps at SS and 30.0 ps at FF in the first run, is now
under the flow's 25 ps, from the double spacing on the leaf clock nets in A0
and the locked tree cells in B0's ECO (record *Revision B0 ECO*, section
*Double spacing on the leaf clock nets*).

Clock figures against release 1.0
---------------------------------

The top's clock network on T5 (release 1.0), T12 (the first run of 1.1), T22
and T23, from ``scripts/clock_arrivals.tcl``, ``scripts/clock_groups.py`` and
``scripts/clock_figures.py`` on each run's extraction and per-instance power
(T22's and T23's in the release checkout after the make run). The clock cells
are the tree's buffers, the delay buffers, the clock gates and the slices'
memory feeds. Their power is that of the top's own cells in the workload run
at TT, beside the whole block's.

.. list-table::
   :header-rows: 1

   * - Figure
     - T5
     - T12
     - T22
     - T23 (B0)
   * - Skew SS / FF, sign-off extraction (ps)
     - 79.5 / 61.9
     - 21.2 / 22.7
     - 22.1 / 21.0
     - 19.7 / 20.9
   * - Mean insertion delay SS / FF (ps)
     - 587.2 / 359.7
     - 632.6 / 387.7
     - 636.2 / 390.9
     - 637.3 / 391.7
   * - Leaf means SS (ps)
     - 560.4 to 638.6
     - 621.8 to 641.7
     - 622.4 to 643.9
     - 626.2 to 645.1
   * - Cells from the clock port to a register
     - 20 to 24
     - 21 to 27
     - 21 to 28
     - 21 to 28
   * - Clock cells, their area
     - 1,853, 386.1 um2
     - 3,767, 583.5 um2
     - 4,180, 648.3 um2
     - 4,180, 648.3 um2
   * - Clock cells' power, top cells' power, block power (mW)
     - 4.9, 8.3, 621.8
     - 6.4, 9.8, 623.4
     - 6.9, 10.3, 623.8
     - 6.9, 10.3, 623.9
   * - Setup SS / hold FF, sign-off (ps)
     - +0.9 / +3.2
     - +2.3 / +4.2
     - +8.3 / +5.0
     - +2.3 / +3.8 (10 ps hold uncertainty)

Against T12, the balancing added 413 clock cells (65 um2) and 0.5 mW, and the
insertion delay grew by 3.6 ps at SS: the double spacing on the leaf nets
leaves more leaves a few picoseconds outside the balancing window, so the
closing ECO adds more delay buffers (record *Revision B0 ECO*, section
*Double spacing on the leaf clock nets*, trial C20).

B0's touch-up repeaters
-----------------------

B31's touch-up ended in its ninth round with no net over its 100 ps limit,
and left 393 touch-up repeaters, of which one is driven by another. Read from
B31's database (``build/qer_top_b0/final.odb``):

- ``rebuffer14487`` (BUFx5, at 467.6, 44.8 um) drives ``touchup27224``
  (BUFx12f, at 467.1, 34.0 um), which drives ``touchup27116`` (BUFx6f, at
  487.6, 22.4 um), which drives one AO222 input at 506.3, 22.1 um: a run of
  about 62 um in three segments of 11, 32 and 19 um.

The touch-up's first round put ``touchup27116`` halfway along a 61.4 um span
(220 ps at the load); it was legalized about 11 um below the halfway point,
just above the top edge of meter 12's fence (17.8 um), so 42 um of wire stayed
ahead of it, and a later round put ``touchup27224`` halfway along that
(134.7 ps). The two repeaters stand 32 um apart on the net's route, not in
one place, so this is a chain of two along a long net, unlike the four-repeater
stacks at the fence edges of release 1.0 (trial B13). It is the only one, and
it is listed as a weakness: a halfway repeater that the legalizer moves more
than a few micrometres is not yet placed again in the next round.

The sign-off command's processes
--------------------------------

Each sign-off run's processes, from its report, the memory watch and the
kernel's log:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Run
     - Processes stopped
   * - S20, S21
     - none. The slice's mutant check leaves out the search for differences
       that no output uses (``the design is too large``) and its equivalence
       proof of the survivors finishes.
   * - T22
     - The mutant check's two Yosys proofs of its survivors, the equivalence
       proof and the search for differences that no output uses, both by the
       kernel's out-of-memory killer: the proof at 08:50, at 16.5 GB
       resident, beside the search at 11 GB and the command's own Python
       process at 11 GB, and the search at 08:54, at 26.3 GB. The report
       gives both as ``yosys exited with -9``. Nothing but the sign-off
       command ran from 08:44 to 09:12.
   * - T23
     - The same two processes, by the out-of-memory killer: the proof at
       09:44 (16.1 GB) and the search at 09:47 (23.7 GB), beside the
       command's Python process at 12 to 15 GB. T23 ran from 09:38 to 10:05;
       in its first two minutes the clock-arrival runs of T22's figures (four
       threads, under 2 GB) ran beside it, and ended before its mutant check
       began. Nothing else ran.
   * - S22, S23
     - none
   * - T24
     - The equivalence proof of the survivors was stopped by the command's
       own time-out (``yosys had not finished``), and the search for
       differences that no output uses by the out-of-memory killer at 12:31.
       T24 ran alone, from 12:14 to 12:51.
   * - T25
     - Both processes, by the out-of-memory killer, at 12:58 and 13:02
       (``yosys exited with -9``). T25 ran alone, from 12:52 to 13:17.

The cause of the size, from the check's logs, is given in the first run's
section below: the check reads the top from the RTL with all eight slices
flattened into it and the memories' behavioural models mapped to flip-flops,
and each slice's idle table becomes one memory with about a thousand ports.
A stopped process leaves the survivors unproved and can never catch a
mutant; both mutant bars were reached without those proofs.

Release bars
------------

After the make run, ``signoff run --release`` ran in the release checkout and
build, one at a time, each with its own output folder, on all four
configurations, since nothing is open at any of them::

    SIGNOFF PASS qer_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS qer_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS qer_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS qer_top_b0: 31 passed; not applicable: antenna, rebuilt, faults

They ran from 11:51 to 13:17 (S22, S23, T24, T25). The B0 clock figures,
``make handoff`` and ``make gds-picture`` ran beside S22 only.

Hand-off
--------

``make handoff`` then ran in the release checkout and gathered both
revisions' views from this run, 48 files (2.0 GB) in 12 s, with no stage
rebuilt::

    handoff: a0 qer_slice in build/handoff/a0/qer_slice
    handoff: a0 qer_top in build/handoff/a0/qer_top
    handoff: b0 qer_slice in build/handoff/b0/qer_slice
    handoff: b0 qer_top in build/handoff/b0/qer_top

``make gds-picture`` drew the top's merged GDS of this run as the picture in
``doc/images/qer_top_gds.png`` (1600 x 331 pixels, the 80 memories drawn as
their outlines).

Second run: commit 123c2b9
--------------------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of 123c2b9 ran
from 05:34 to 07:40 on 22 December and exited with status 0, with SIGNOFF
PASS on all four configurations: S17 (``qer_slice``, 28 checks), T20
(``qer_top``, 29), S18 (``qer_slice_b0``, 29) and T21 (``qer_top_b0``, 30),
and with every project check passing on both revisions (the B0 top's skew
19.7 ps at SS and 20.9 ps at FF). Its layouts are R49 and R50 and its ECOs B28
and B29. Every figure of it that was read before its build was lost is equal in the
release run: the sign-off command's verdicts, setup, hold, slew, IR drop and
power; the project's checks (skew, insertion delay, the slices' clock pins,
hold buffers, SLVT share, cell counts and flat timing); and the ECOs' counts
(B28: 5 instances changed by the ECO's own count; B29: 621 added and 404
resized in the second pass by the same count, 393 touch-up repeaters, one driven by another, flow setup +0.3 ps and hold
+5.0 ps). The flow's final figures of R49, R50 and B28 were not read. Its
``--record`` wrote ``runs/signoff.csv`` as commit da2213c holds it; against
the first run, it moved the top's setup, hold, power, cell area and wire
length and the slice B0's last digits, since the layouts changed.

In T20 the out-of-memory killer stopped the mutant check's equivalence proof
at 05:59 (17.4 GB resident); the search for differences that no output uses
was stopped at 06:10 at 28.6 GB. In T21 both proof processes exited with -9.
B27, a trial of B0's ECO, ran beside the first minutes of T20 and was
stopped at 05:52, before T20's mutant check; nothing else ran beside the
top's sign-off runs. ``signoff run --release`` on ``qer_slice``
(S19) ran beside the B0 ECOs and passed (29 checks). The ``--release`` runs of
``qer_slice_b0``, ``qer_top`` and ``qer_top_b0`` and the clock figures that
were started after the make run were cut off when the machine was replaced,
with their outputs and the run's build; their results were never read. The
release run on 9a7e7ab replaces them.

First run: commit 181d2c8
-------------------------

The first run of release 1.1 was on commit 181d2c8. It was cloned into an empty checkout, with
``build/`` a link to an empty folder, and built and judged by one command::

    make signoff SIGNOFF_FLAGS=--record

The command ran from 23:38 on 21 December to 01:38 on 22 December (2 h 0 min,
eight threads a level on cores 7 to 14), with ``scripts/memory_watch.sh``
logging the largest processes every 15 s beside it. Nothing else ran on the
machine while the top's two sign-off runs went. The run rebuilt both levels
from the RTL to GDS, with the top's clock balanced in its closing ECO (record
*Clock trees of the slice and the top*, section *Release 1.1*). It then ran
the sign-off command on ``qer_slice``, ``qer_top``, ``qer_slice_b0`` and
``qer_top_b0``, the project's own checks on both revisions, and B0's ECOs on
the A0 databases and their sign-off parasitics. ``--record`` wrote the
figures of all four runs to ``runs/signoff.csv``, committed as it came.
The B0 top missed the flow's clock-skew target in this run, which the
later commits up to 123c2b9 then met (record *Revision B0 ECO*, section
*Double spacing on the leaf clock nets*).

An earlier run of the same command on a clean checkout of commit 4d545db,
whose flow and checks equal 181d2c8's (the commits between them change only
documents), started at 21:23 on 21 December. It was cut off at about 23:35,
during the sign-off run of ``qer_slice_b0``, when the machine was shut down,
and its build folder was lost with the machine. Its parts that finished are
rows R45, R46, S11, T10, B17 and B18 of the run table; every figure of
those that the run table and this record give is equal in the release run.

.. list-table::
   :header-rows: 1
   :widths: 10 26 20 44

   * - Run
     - What
     - Verdict
     - Main figures
   * - R47, R48
     - slice and top layouts, A0
     - built
     - the top's clock balanced in three rounds, 1,914 delay buffers
   * - S13
     - sign-off of ``qer_slice``
     - SIGNOFF PASS, 28 checks
     - setup +33.9 ps SS, hold +5.0 ps FF, IR 0.56%
   * - T12
     - sign-off of ``qer_top``
     - SIGNOFF PASS, 29 checks
     - setup +2.3 ps SS, hold +4.2 ps FF, IR 1.42% VDD, 1.55% VSS
   * - B19
     - slice B0 ECO on R47 with S13's extraction
     - built
     - 5 instances changed, 0.02%; flow +24.4 ps setup, +7.3 ps hold
   * - B20
     - top B0 ECO on R48 with T12's extraction and B19's views
     - built
     - 1,132 instances changed, 2.28%; 278 touch-up repeaters, none driven by another; flow +6.4 ps setup, +5.0 ps hold
   * - S14
     - sign-off of ``qer_slice_b0``
     - SIGNOFF PASS, 29 checks
     - setup +33.9 ps SS, hold +6.5 ps FF, slew 92.9 ps (at most 110)
   * - T13
     - sign-off of ``qer_top_b0``
     - SIGNOFF PASS, 30 checks
     - setup +5.3 ps SS, hold +1.6 ps FF, slew 99.0 ps (at most 110), 623.4 mW
   * - own A0
     - ``make signoff-scripts`` on R47, R48
     - PASS
     - layout and clock targets, flat timing, four-state reset on the RTL
       and the netlists, scan shift
   * - own B0
     - ``make signoff-scripts-b0`` on B19, B20
     - FAIL
     - flat timing, four-state reset on B0's netlists, scan shift: pass; the top's clock skew, 28.4 ps SS and 30.0 ps FF against 25 ps: fails
   * - S15
     - ``--release`` on ``qer_slice``
     - SIGNOFF PASS, 29 checks
     - record: 20 of 20 items passed against S13's figures
   * - S16
     - ``--release`` on ``qer_slice_b0``
     - SIGNOFF PASS, 30 checks
     - record: 20 of 20 items passed against S14's figures
   * - T14
     - ``--release`` on ``qer_top``
     - SIGNOFF PASS, 30 checks
     - record: 19 of 19 items passed against T12's figures; levels read S15's verdict

Sign-off command
~~~~~~~~~~~~~~~~

The verdict lines::

    SIGNOFF PASS qer_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS qer_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS qer_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS qer_top_b0: 30 passed; not applicable: antenna, rebuilt, faults, record

Lines of T12 (the A0 top)::

    slack | setup/func/SS | pass | 0.002255 ns (at least 0), rpt_ready to u_report_out.u_main_gate.u_icg/ENA
    slack | hold/func/FF | pass | 0.004199 ns (at least 0), u_slice_1/rpt_bytes[29] to
        g_report[0].u_hop.g_local[1].u_buffer.skid_q[29]$_DFF_P_/D
    electrical | slew/func/SS | pass | 0 pins over; worst _32422_/B 0.1289 ns (at most 0.15)
    ir | drop/VDD | pass | 1.4226 % (at most 2), 9.96 mV at clkbuf_17_23_0_clk (694.062, 72.63)
    ir | drop/VSS | pass | 1.553 % (at most 2), 10.9 mV at u_slice_0 (54.23, 102.6)
    rtl | registers | pass | 8662 of 8662 registers' next states proved equal to the RTL
    mutants | all | pass | 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
    mutants | control | pass | 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
    power | total | pass | 623.4 mW on the run test=workload, mode func, corner TT
    goals | die_area_um2 | pass | 1.8673e+05 (at most 1.886e+05)

S13 repeats S6 to the last digit, since the slice's scripts did not change.
T12's setup and hold equal those of the timing-only run T9 on the trial C18,
which the release's top repeats.

Lines of T13 (the B0 top)::

    frozen | clock_tree | pass | 0 changes
    frozen | logic | pass | 0 changes
    slack | setup/func/SS | pass | 0.005348 ns (at least 0), rpt_ready to u_report_out.u_main_gate.u_icg/ENA
    slack | hold/func/FF | pass | 0.001569 ns (at least 0), u_agg_bank.g_meter[6].u_meter.rate[4]$_DFF_P_/QN to
        u_south_taps.g_tap[5].index_q[4]$_DFF_P_/SI
    electrical | slew/func/SS | pass | 0 pins over; worst load_slew13535/A 0.09896 ns (at most 0.11)
    ir | drop/VDD | pass | 1.4221 % (at most 2), 9.95 mV at clkbuf_17_23_0_clk (694.062, 72.63)
    ir | drop/VSS | pass | 1.553 % (at most 2), 10.9 mV at u_slice_0 (54.23, 102.6)
    mutants | all | pass | 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
    mutants | control | pass | 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
    power | total | pass | 623.4 mW on the run test=workload, mode func, corner TT

T13 reads the B0 top's power again with the slice's B0 configuration as
corrected after release 1.0: 623.4 mW, against the 647.8 mW that release 1.0
recorded for the B0 top before that correction. ``--record`` wrote it to
``runs/signoff.csv``, so that the record check of a later run compares with
it. S14's power (76.7 mW) and mutant figures equal those of S9 in release 1.0.


Project checks
~~~~~~~~~~~~~~

The top's clock skew, the flow's own target of 25 ps, is met on the sign-off
extraction at both corners in A0, from ``make signoff-scripts``::

    measure: top   clk_SS_insertion_mean_ps              632.6 ps   no target          info
    measure: top   clk_SS_skew_ps                         21.2 ps   <= 25              pass
    measure: top   slice_clock_pin_SS_min_ps             382.8 ps   no target          info
    measure: top   slice_clock_pin_SS_max_ps             387.2 ps   no target          info
    measure: top   clk_FF_insertion_mean_ps              387.7 ps   no target          info
    measure: top   clk_FF_skew_ps                         22.7 ps   <= 25              pass
    measure: top   hold_buffer_area_pct                   3.24 %    < 8.0              pass
    measure: slice clk_SS_skew_ps                         14.0 ps   <= 20              pass
    measure: slice clk_FF_skew_ps                          9.4 ps   <= 20              pass

Flat timing of A0 passes in both modes at SS and FF. In the functional mode
the worst setup is +6.7 ps at SS and the worst hold +4.4 ps at FF, and the
slices' registers arrive at a mean of 611.9 to 617.1 ps at SS against the
top's 632.6 ps. The four-state reset simulation passes on the RTL and on
A0's netlists, and the scan shift passes through every chain of both levels,
now in the simulator (record *Reset and scan checks on the netlists*).

B0's own checks, from ``make signoff-scripts-b0``, pass but for the top's
clock skew: 28.4 ps at SS and 30.0 ps at FF against 25 ps, on A0's frozen
tree, so the make run ended with an error (``make: *** [Makefile:503:
signoff] Error 1``). Flat timing of B0 passes in both modes (functional:
setup +13.0 ps at SS and hold +1.6 ps at FF at the top), and the four-state
reset simulation and the scan shift pass on B0's netlists of both levels.
The record *Revision B0 ECO*, section *The top's clock skew in B0: B21 to
B23*, gives the cause and the trials; the item stands in ``signoff/pending``.

Clock figures against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's clock network on T5 (release 1.0), T12 and T13, from
``scripts/clock_arrivals.tcl``, ``scripts/clock_groups.py`` and
``scripts/clock_figures.py`` on each run's extraction and per-instance power.
The clock cells are the tree's buffers, the delay buffers, the clock gates
and the slices' memory feeds. Their power is that of the top's own cells in
the workload run at TT, beside the whole block's.

.. list-table::
   :header-rows: 1

   * - Figure
     - T5
     - T12
     - T13 (B0)
   * - Skew SS / FF, sign-off extraction (ps)
     - 79.5 / 61.9
     - 21.2 / 22.7
     - 28.4 / 30.0
   * - Mean insertion delay SS / FF (ps)
     - 587.2 / 359.7
     - 632.6 / 387.7
     - 635.7 / 390.1
   * - Leaf means SS (ps)
     - 560.4 to 638.6
     - 621.8 to 641.7
     - 624.3 to 650.1
   * - Cells from the clock port to a register
     - 20 to 24
     - 21 to 27
     - 21 to 27
   * - Clock cells, their area
     - 1,853, 386.1 um2
     - 3,767, 583.5 um2
     - 3,767, 583.5 um2
   * - Clock cells' power, top cells' power, block power (mW)
     - 4.9, 8.3, 621.8
     - 6.4, 9.8, 623.4
     - 6.4, 9.9, 623.4
   * - Setup SS / hold FF, sign-off (ps)
     - +0.9 / +3.2
     - +2.3 / +4.2
     - +5.3 / +1.6 (10 ps hold uncertainty)

The sign-off command's processes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each run's processes, from its report and the memory watch; the kernel's log
was read for out-of-memory kills after every run:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Run
     - Processes stopped
   * - S13
     - none. In every slice run the check leaves out the search for
       differences that no output uses (``the design is too large``) and
       its equivalence proof of the survivors finishes.
   * - T12
     - Two Yosys processes of the mutant check, started side by side at
       23:53: the equivalence proof of the survivors and the search for
       differences that no output uses. The kernel's out-of-memory killer
       stopped the proof at 23:57, at 17.4 GB resident, beside the other at
       16.3 GB and the sign-off command's own Python process at 7.6 GB. The
       search then grew to 28.3 GB and was stopped by the command's own
       time-out after 15 minutes, at 00:08 (``yosys had not finished after 15
       minutes``). The check reported ``26 of 30 caught`` and ``18 of 20
       caught``, as in T5 and T10.
   * - S14, S15, S16
     - none
   * - T13
     - The same two processes, started at 00:51. From 00:55 to 01:18 the
       machine had no memory left, with both at 15.9 GB beside the command's
       Python process at 11.4 GB, and the watch could log only every few
       minutes. The kernel's out-of-memory killer stopped the search for
       differences that no output uses between 01:09 and 01:16, and the
       proof had gone by 01:18. The report gives both as stopped by the
       command's 15-minute time-out. The check reported ``26 of 30 caught``
       and ``18 of 20 caught``.
   * - T14
     - The same two processes, started at 02:21 and 02:22. The kernel's
       out-of-memory killer stopped the proof at about 02:26, at 17.1 GB
       resident; the search grew to 28.6 GB beside the command's Python
       process at up to 13.2 GB and was stopped by the command's 15-minute
       time-out at about 02:37. The check reported ``26 of 30 caught`` and
       ``18 of 20 caught``.
   * - T10 (first run of 4d545db)
     - Both processes, by the kernel's out-of-memory killer, at 22:00
       (17.5 GB resident) and at 22:07 (28.5 GB, beside the command's Python
       process at 13.1 GB). The check reported ``26 of 30 caught`` and
       ``18 of 20 caught``.

The two processes are the check's proofs of its survivors, started side by
side. The check's logs show what makes each so large. It reads the top from
the RTL, as the design's file list gives it, so all eight slices are
flattened into it, and it reads the memories through their behavioural
models, since the configuration names a model for each macro. Yosys then
maps every memory to flip-flops and multiplexers. The largest part is each
slice's idle table, 512 words of two bits, written and read word by word in
generate blocks. Yosys gathers it into one memory with about 1,025 read
ports and 1,024 write ports, and maps each port to a full 512-word decoder.
On T5's proof copy that came to 89% of the 9.4 million multiplexer bits of
the whole top. The RTL is frozen, and the configuration gives no job count
for this check, so the processes were left as they are. A stopped process
can only leave a survivor unproved, never catch a mutant, and both checks
reached their bars without those proofs.

Release bars
~~~~~~~~~~~~

After the make run, ``signoff run --release`` ran in the same checkout and
build, each with its own output folder, on every configuration with nothing
open: S15 on ``qer_slice``, S16 on ``qer_slice_b0`` and T14 on ``qer_top``.
It counts only each design's main bench, compares every figure with
``runs/signoff.csv`` as the make run wrote it, and leaves nothing open::

    SIGNOFF PASS qer_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS qer_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS qer_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

T14 ran alone, from 02:18 to 02:52; its ``levels`` check read S15's verdict
of the slice. T14's setup (+2.3 ps) and hold (+4.2 ps) equal T12's.

Hand-off
~~~~~~~~

``make handoff`` then ran in the same checkout and gathered both revisions'
views from this run, 48 files (2.0 GB) in 7 s, with no stage rebuilt, since
the content stamps of every stage held::

    handoff: a0 qer_slice in build/handoff/a0/qer_slice
    handoff: a0 qer_top in build/handoff/a0/qer_top
    handoff: b0 qer_slice in build/handoff/b0/qer_slice
    handoff: b0 qer_top in build/handoff/b0/qer_top

``make gds-picture`` drew the top's merged GDS of this run byte for byte as
the picture in ``doc/images/qer_top_gds.png``, which came from the first run
of 4d545db.

Continuous integration (first run)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``.ci/run`` ran on a clean clone of commit eab0f7f, with an empty ``HOME``
(it installs its packages and runs ``make ci``), and passed. Against the
release commit, eab0f7f changes only documents, run records, the recorded
figures in ``runs/signoff.csv``, two trial patches in ``runs/`` and
``signoff/pending``::

    ci: ci-sources-top passed in 1006 s
    ci: 1006 s in all
    6 passed, 0 failed

Not run
~~~~~~~

- ``signoff run --release`` on ``qer_top_b0``, whose top misses the flow's
  own clock-skew target in B0 (``signoff/pending``).
- The top's mutant proofs, stopped in every top run as the table above
  gives; the checks passed without them.
- Continuous integration on the release commit itself.

Not run in the release run
--------------------------

- Continuous integration (``.ci/run``) on the release commit 9a7e7ab
  itself. It passed on eab0f7f before the release (above, for the first run)
  and on a1f309a after it (section *After the release: commit a1f309a*);
  neither differs from 9a7e7ab in the flow, the constraints, the RTL or the
  checks.
- The top's mutant proofs, stopped in every top run as the tables give; the
  checks passed without them.

After the release: commit a1f309a
---------------------------------

Commit a1f309a follows the release commit with documents and run records
only: the GDS picture, the integration notes, the B0 ECO record, this record
and the README. Both runs below were made on it after the machine had been
replaced, each in an empty clone with ``build/`` a link to an empty folder,
one after the other with nothing else running.

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

``.ci/run`` with an empty ``HOME`` (it installs its packages and runs ``make
ci``) passed, 17 min 55 s in all::

    ci: ci-slice-place passed in 12 s
    ci: ci-early passed in 132 s
    ci: ci-sources-slice passed in 302 s
    ci: ci-sources-top passed in 1071 s
    ci: 1071 s in all
    6 passed, 0 failed

Its top mutant check passed with the survivors unproved, as in every top run
of release 1.1: the equivalence proof had not ended after 15 minutes, and the
kernel's out-of-memory killer stopped the search for differences that no
output uses at 22.8 GB (resident size from the kernel's log, in GiB as the
memory watch gives it).

``make signoff`` again: runs R53 to T27
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same command as the release run, without ``--record``, ran from 15:19 to
17:05 on 22 December (1 h 46 min, eight threads a level on cores 7 to 14),
with ``scripts/memory_watch.sh`` beside it, and exited with status 0. Its
parts are R53 and R54 (the A0 layouts), S24 and T26 (their sign-off), B32 and
B33 (B0's ECOs) and S25 and T27 (their sign-off)::

    SIGNOFF PASS qer_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS qer_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS qer_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS qer_top_b0: 31 passed; not applicable: antenna, rebuilt, faults

Every ``record`` check passed (20, 19, 20 and 19 of their items), and each
figure that ``runs/signoff.csv`` holds came out as recorded, to its rounding.
The layouts are the release run's: the flow's final figures of R53, R54, B32
and B33 equal those of R51, R52, B30 and B31 (top setup +1.0 ps and hold
+7.2 ps; B0 +0.3 and +5.0 ps), the B0 ECO counts are again 6 and 1,445
changed instances (0.02% and 2.89%) with the same single chain of two
touch-up repeaters, and the project's checks read the same figures (top skew
22.1 and 21.0 ps in A0, 19.7 and 20.9 ps in B0; hold buffers 3.13% and
3.39%; flat timing on both revisions passes). The slice's routed DEF from this
run and from the continuous-integration run above have the same SHA-256
(``4346ef4d…``), as do their fast timing views. ``make handoff`` then
gathered both revisions from this run, 48 files and 2.0 GB, as from the
release run.

The kernel's out-of-memory killer stopped the same four processes of the
sign-off command's top mutant checks as in the release run: at 17.2 and
27.9 GB in ``qer_top`` (T26) and at 14.9 and 25.8 GB in
``qer_top_b0`` (T27). No other process was stopped.

Timing views, one corner a session
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With several corners loaded in one session, a block's fast timing view can
take the slow corner's clock-to-output and so hide hold misses at its
parent. The flow writes each corner's views in a session of its own
(``flow/slice/abstract.tcl``, ``flow/top/abstract.tcl``). The views of this
run were read for one output arc at each corner, the first entry of its
``cell_rise`` table (smallest slew and load):

.. list-table::
   :header-rows: 1

   * - View
     - Arc
     - slow (ps)
     - typical (ps)
     - fast (ps)
   * - ``qer_slice`` (A0 and B0)
     - ``clk`` to ``res_valid``
     - 418.9
     - 300.0
     - 232.1
   * - ``qer_top``
     - ``clk`` to ``vrd_valid``
     - 739.7
     - 548.9
     - 440.6
   * - ``qer_top_b0``
     - ``clk`` to ``vrd_valid``
     - 743.9
     - 552.0
     - 443.3

Each fast view holds the fast corner's delays. The top's own hold against
the slice is also judged in flat timing on both netlists, which does not read
the slice's views.
