Revision B0 ECO
===============

The first part of this record covers runs B1 and B2 on the S4 slice and the
R32 top, the second runs B3 and B4 on the A0 databases that sign-off runs S5
and T4 judged. In B1 and B2 the B0 ECO stages (``flow/slice/eco_b0.tcl``,
``flow/top/eco_b0.tcl``, commit bf95249) ran on copies of A0's routed
databases, not on a new flow run:

- run B1, the slice: the layout that sign-off run S4 passed (the R20 layout,
  ``final.odb`` and ``final.def`` of 20 December 19:21), with S4's sign-off
  extraction;
- run B2, the top: the R32 layout (``final.odb`` and ``final.def`` of
  21 December 00:46), with the sign-off extraction of run T2, and the slice's
  B0 views from B1.

A second build from the same inputs wrote the same DEFs, byte for byte, on two
threads. Newer A0 databases will replace both. Each stage takes its start and its
parasitics from make variables (``SLICE_B0_START``, ``SLICE_B0_SPEF_SLOW`` and
the like in ``flow/b0.mk``), so B1 and B2 can be rerun on them unchanged.

Each level runs two passes. The first repairs transitions (15% slew margin,
buffers of four drives and more), then hold where setup has room, then the
remaining hold ends on segments that no setup-critical path shares, and
restores setup only where the fixes took it below zero or below A0's own
figure. The second pass does the same on the flow's extraction of the first
pass's routes, with no slew margin. Clock nets and the cells that drive them
are dont_touch, and registers, clock gates, memories and slices take no other
master.

Slice, run B1
-------------

Before is a run of the sign-off command's slack, electrical and sdc checks on
the S4 slice with a draft of the B0 configuration, which failed hold at one
end::

    fail hold/func/FF: -0.000357 ns (at least 0), scan_in[1] to u_idle.idle[107][0]$_SDFF_PP0_/SI;
    1 of 10894 endpoints miss, by 0.000357 ns in all

After is the sign-off command on the B1 slice (``--only slack,electrical,frozen``)::

    PASS  frozen       6 of 6 items passed, 186 s
    FAIL  electrical   11 of 13 items passed, 503 s
            fail slew/func/SS: 8 pins over; worst memory_clock_buffer_3/Y 0.1156 ns (at most 0.11), ...
    PASS  slack        36 of 36 items passed, 504 s
    figures: period_ns=0.943 setup_slack_ns=0.035841 hold_slack_ns=0.006008

.. list-table::
   :header-rows: 1

   * - Slice figure
     - A0 (S4 layout)
     - B0 (B1)
   * - hold WNS at FF, 10 ps uncertainty (ps)
     - -0.4
     - +6.0
   * - hold TNS at FF (ps)
     - -0.4
     - 0.0
   * - failing hold endpoints at FF
     - 1
     - 0
   * - data pins over 110 ps
     - 0
     - 0
   * - clock pins over 110 ps at SS
     - 8
     - 8
   * - setup WNS at SS (ps)
     - +35.9
     - +35.8
   * - setup TNS at SS (ps)
     - 0.0
     - 0.0
   * - instances added, resized, moved, removed
     - \-
     - 32, 1, 0, 0 (0.12% of 27,320)

The one hold miss was ``scan_in[1]`` to ``u_idle.idle[107][0]$_SDFF_PP0_/SI``
(-0.34 ps), which the repair mended by resizing the port buffer ``input4043``
in place.
The ECO then brought the 28 ends under its 6 ps hold margin to it with one
buffer each, and the second pass added one more. No end under the margin had a
setup slack under 20 ps, so no hold fix met a setup-critical end. The count
script and the sign-off command's frozen figures agree (32 added, 1 resized).
With placement added to the slice's frozen table, the frozen check passed
again, 7 of 7 items: no start cell of the slice moved.

The electrical check fails on the outputs of the eight memory clock buffers,
113.1 to 115.6 ps at SS (77 ps at TT). These are clock nets, which B0 keeps as
A0 built them, and the sign-off command holds every pin to the 110 ps limit.
They can only be met in A0, with a stronger memory clock buffer or a shorter
feed.

Top, run B2
-----------

Before is R32 with the B0 constraints on T2's extraction, timed in the ECO's
own session; T2's own figures for setup were -60.1 ps and -12,350 ps. After is the sign-off command on the B2 top with the B1 slice's
views (``--only slack,electrical,frozen``)::

    PASS  frozen       6 of 6 items passed, 359 s
    PASS  electrical   13 of 13 items passed, 940 s
    FAIL  slack        41 of 42 items passed, 941 s
            fail setup/func/SS: -0.060045 ns (at least 0), u_agg_bank.g_meter[10].u_meter.burst[13]$_DFF_P_/QN
            to u_agg_bank.g_meter[10].u_meter.tokens[23]$_DFF_P_/D; 518 of 18431 endpoints miss, by 12.27 ns in all
    figures: period_ns=0.943 setup_slack_ns=-0.060045 hold_slack_ns=0.002327

The top still misses setup in the aggregate meters' one-cycle loops, as A0
does (T2: -60.1 ps on 514 endpoints, 12.35 ns), and A0 has to close that. B2
is judged on hold, transitions and the count, which all pass.

.. list-table::
   :header-rows: 1

   * - Top figure
     - A0 (R32)
     - B0 (B2)
   * - hold WNS at FF, 10 ps uncertainty (ps)
     - -3.4
     - +2.3
   * - hold TNS at FF (ps)
     - -6.2
     - 0.0
   * - failing hold endpoints at FF
     - 2
     - 0
   * - data pins over 110 ps at SS
     - 7
     - 0 (worst 102.1 ps)
   * - setup WNS at SS (ps)
     - -60.7
     - -60.0
   * - setup TNS at SS (ps)
     - -13,131.7
     - -12,270
   * - instances added, resized, moved, removed
     - \-
     - 34, 38, 0, 0 (0.16% of 43,782)

The two hold misses were scan inputs, ``u_verdict_merge.merge_len[15]`` (-3.4 ps)
and ``u_agg_bank.g_meter[1].u_meter.tokens[13]`` (-2.8 ps). The worst
transitions were clock-gate enables, 133.0 ps at
``g_report[2].u_hop.g_upstream.u_buffer.u_main_gate.u_icg/ENA``. One hold fix
met a setup-critical end, listed by the stage in ``eco_b0_1.setup_hold.tsv``::

    eco: tight end u_agg_bank.g_meter[11].u_meter.tokens[13]$_DFF_P_/D: hold 0.1 to 13.1 ps,
    setup -17.0 to -17.0 ps: buffer hold19489 on a segment with over 50 ps of setup slack

Its buffer went on a branch of the hold path that the failing setup paths do
not share, and the end's setup slack did not move. The sign-off command's
frozen figures give 4 moved cells beside the 38 resized: they are resized
cells that the legalizer also shifted, which the count script counts once, as
resized.

A first version repaired transitions with two-drive buffers and in one pass.
On the flow's extraction of its routes 9 data pins were over 110 ps, worst
135.9 ps at ``_47601_/A``, and the sign-off extraction read the same pins
(138.8 ps): a new BUFx2 drove a net that the router made 14 fF long. Barring
buffers under four drives and a second pass on the routed wires left none.

Slice and top on the signed A0 databases, runs B3 and B4
--------------------------------------------------------

B3 is ``make slice-b0`` on the S5 slice with S5's sign-off extraction. B4 is
``make top-b0`` on the R42 top with B3's views, started from the flow's own
extraction of R42 (``TOP_SPEF_SS`` and ``TOP_SPEF_FF`` set to
``build/qer_top/final.spef``) because sign-off run T4 had not finished; both
extractions use the same rules and cut resistances. Each was judged by the
sign-off command's slack, electrical and frozen checks (and sdc on B3).

The R42 top brought new faults into the top's stage. Its changed nets left
1,300 to 2,150 router violations at the top of the south band after three
calls, so the stage now routes every signal net again where that happens,
with the clock nets' wires kept, which closed with none. Slew margins of 15%
and 10% with a 7 ps hold margin changed 3.1% of the instances, over the limit,
so both passes keep 5% on slew and 5 ps on hold. A first B4 left four pins at
112 to 125 ps in sign-off, so the second pass now extracts its routes and
upsizes, in place, the drivers of nets over 100 ps (84 on R42) and reroutes
only their nets. The slice's frozen table dropped placement, because a
resized hold buffer (hold6403) shifted by 0.108 um; the change count holds
moves to 3% as well.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice A0 (S5)
     - Slice B0 (B3)
     - Top A0 (R42, T4)
     - Top B0 (B4)
   * - hold WNS at FF, 10 ps uncertainty (ps)
     - -0.7 (flow)
     - +6.5
     - +0.3 (flow)
     - +1.2
   * - data pins over 110 ps at SS
     - 0
     - 0
     - 154 (flow)
     - 3 over, worst 124.8 ps (sign-off)
   * - setup WNS at SS (ps)
     - +33.9
     - +33.9
     - +0.9
     - +3.6
   * - instances added, resized, moved, removed
     - \-
     - 3, 2, 0, 0 (0.02%)
     - \-
     - 533, 400, 0, 0 (1.96%)

B4's sign-off lines::

    PASS  frozen       6 of 6 items passed
    FAIL  electrical   9 of 13 items passed
            fail slew/func/SS: 3 pins over; worst rebuffer16749/A 0.1248 ns (at most 0.11),
            rebuffer16744/A 0.1191 ns (at most 0.11)
    PASS  slack        42 of 42 items passed
    figures: period_ns=0.943 setup_slack_ns=0.00356 hold_slack_ns=0.001154

The three pins are loads of nets whose drivers the touch-up had upsized by
one step at about 104 ps (``rebuffer11131`` from BUFx5 to BUFx6f), and whose
new routes came out longer (134 ps on the flow's extraction). The touch-up
rounds of runs B5 to B10 below replace that single step.

No hold fix met an endpoint under 20 ps of setup slack at either level
(``eco: 0 hold endpoints had a setup margin under 20 ps`` in both passes), so
no setup fix beside a hold fix was needed.

Top touch-up rounds, runs B5 to B10
-----------------------------------

B5 to B10 ran ``make top-b0`` on the R42 top with T4's sign-off extraction
(B4 had the flow's own), each changing only the touch-up at the end of the
second pass (``flow/top/eco_b0.tcl``), and were judged on the flow's final
extraction and timing, which read B4's three pins 7 to 11% slower than the
sign-off command did. None of them had a sign-off run.

The first pass left 77 data pins over 110 ps and setup at -14.2 ps on the
estimates of its changed nets; the second repaired them (setup +0.5 ps, hold
+5.0 ps, no pin over on its estimates), but routing only its 414 changed
nets left 434 violations after three calls, so it routed every signal net
again, after which 292 nets had a pin over 100 ps on the extraction. Each
touch-up round now extracts the routed top, treats every net with a pin over
100 ps, mends the hold ends under 5 ps as the passes do, and routes the
changed nets again, five rounds at most:

.. list-table::
   :header-rows: 1
   :widths: 8 50 10 10 22

   * - Run
     - Touch-up
     - Setup (ps)
     - Hold (ps)
     - Pins over 110 ps (flow)
   * - B5
     - repeater halfway where a load lies over 40 um away, else one size up
     - \-
     - \-
     - stopped: RSZ-3006, a clock gate's enable under dont_touch took no buffer
   * - B6
     - as B5, such nets upsized instead
     - \-
     - \-
     - 42, worst 229 ps: the slices' pins were placed at the slices' origins
   * - B7
     - distances and aims from pin positions; three rounds
     - +9.0
     - +0.4
     - 1, 126 ps
   * - B8
     - hold ends under 5 ps mended in each round; five rounds
     - +4.9
     - +5.0
     - 1, 132 ps: each repeater took all six loads of one spread net
   * - B9
     - the repeater takes only the loads beyond half the span
     - +2.2
     - +5.0
     - 3, 110 to 125 ps
   * - B10
     - aims inside a meter fence moved to the rows above it (commit 123ab71)
     - +3.4
     - +5.0
     - 3, 110.4, 115.6 and 117.9 ps

In B9 the repeaters of three nets, aimed halfway into the meters' fences,
were legalized beside the previous round's repeater, so each round added
one more cell at the far end of the same 52 to 69 um wire. B10 moves such
aims above the fences, but the rows there are full, and the same three nets
(``net13404``, ``net3997``, ``net4001``, drivers BUFx3 to BUFx5) kept their
repeaters at the far end. B10 changes 1.89% of A0's instances
(``scripts/eco_count.py``: 900 changed). The second pass alone changed
1.23% of the cells it started from: it added 414 (306 of them touch-up
repeaters) and resized 173. The flow's 110 to 118 ps would be about 100 to 110 ps in sign-off if
B4's ratio holds; B10 is the B0 top that ``make signoff`` builds, and its
sign-off run judges it.

Report lines of B10's last rounds::

    eco: net3997, BUFx3_ASAP7_75t_R at 119.9 ps with a load 52.3 um away, repeater touchup27052 at 0.5 of the way
    eco: net13404, BUFx5_ASAP7_75t_R at 118.4 ps with a load 68.7 um away, repeater touchup27056 at 0.5 of the way
    eco: touch-up round 6, 4 nets with a pin over 100 ps, 0 endpoints under 5 ps of hold slack
    eco: touch-up left after 5 rounds
    eco: eco_b0_2_after: setup wns 3.4 ps, tns 0.0 ps, 0 failing endpoints (slow)
    eco: eco_b0_2_after: hold wns 5.0 ps, tns 0.0 ps, 0 failing endpoints (fast)
    eco: eco_b0_2_after: transitions over the limit on 3 data pins and 0 clock pins

Release run: B11, B12 and trial B13
-----------------------------------

The release run (record *Release 1.0*, commit dbf64e5) built both B0 levels
from its own A0 layouts and the sign-off extractions of S6 and T5, and the
sign-off command then judged them whole: S7 on the slice and T6 on the top.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice A0 (S6)
     - Slice B0 (B11, S7)
     - Top A0 (T5)
     - Top B0 (B12, T6)
   * - hold WNS at FF, 10 ps uncertainty (ps)
     - -0.7 (flow, 1 end)
     - +6.5
     - -1.9 (flow, 13 ends)
     - +2.5
   * - hold TNS at FF (ps)
     - -0.7 (flow)
     - 0.0
     - -9.7 (flow)
     - 0.0
   * - data pins over 110 ps at SS
     - 0
     - 0 (worst 92.9 ps)
     - 34 (flow)
     - 0 (worst 106.2 ps)
   * - setup WNS at SS (ps)
     - +33.9
     - +33.9
     - +0.9
     - +8.6
   * - setup TNS at SS (ps)
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - instances added, resized, moved, removed
     - \-
     - 3, 2, 0, 0 (0.02% of 27,277)
     - \-
     - 635, 264, 1, 0 (1.89% of 47,631)

The A0 columns give the sign-off command's figures with A0's own constraints,
and the flow's start figures of each ECO with B0's (the first pass's
``eco_b0_1_before`` lines of B11 and B12). The B0 columns are the sign-off command's, from S7 and T6;
the counts are ``scripts/eco_count.py``'s.

T6's lines::

    slack | setup/func/SS | pass | 0.008598 ns (at least 0), u_agg_bank.sum_valid_q$_DFF_P_/QN to
        u_agg_bank.g_meter[3].u_meter.u_counters_gate.u_icg/ENA
    slack | hold/func/FF | pass | 0.002497 ns (at least 0), u_agg_bank.pick_packets_q[21]$_DFF_P_/QN to
        u_agg_bank.g_meter[23].u_meter.packets[22]$_DFF_P_/SI
    electrical | slew/func/SS | pass | 0 pins over; worst touchup27052/A 0.1062 ns (at most 0.11)
    SIGNOFF PASS qer_top_b0: 30 passed; not applicable: antenna, rebuilt, faults, record

The sign-off command read the worst of B10's three pins (117.9 ps on the
flow's extraction) at 106.2 ps, 10% less, as B4's ratio had suggested.

No hold fix of B11 or B12 met an endpoint under 20 ps of setup slack
(``eco: 0 hold endpoints had a setup margin under 20 ps`` in each pass), so
no setup fix beside a hold fix was needed.

Trial B13, after the release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The three pins of B10 and B12 sit at the far end of chains of touch-up
repeaters: ``net3997`` (driver ``rebuffer3997``, BUFx3 at x = 499 um) runs
51 um to ``touchup27052`` at x = 549.94 um, which drives ``touchup27047``,
``touchup27037`` and ``touchup27013`` in the next three rows at the same x.
A query of B12's database showed why: ``insert_buffer`` made each repeater
a member of its loads' fence group (33 touch-up repeaters were in a meter's
group), and the legalizer then kept it inside that fence, at the fence's
edge nearest its aim (x = 549.936 um is the west edge of ``meter_18``), so
each round put one more repeater at the far end of the same wire. The rows
above the fences had room: 279 gaps of a BUFx6f's width or more between
x = 499 and 550 um in the rows from 17.82 to 23 um.

Trial B13 took each new touch-up repeater out of its group (the patch
``runs/b13_touchup_group.patch`` to ``flow/top/eco_b0.tcl``, applied with
``patch -p1``) and ran the second pass
again on B12's first-pass database and extraction (``build/qer_top_b0/
eco_b0_1.odb`` and ``.spef`` of the release run), at eight threads:

.. list-table::
   :header-rows: 1

   * - Second pass
     - B12 (release)
     - B13 (trial)
   * - nets over 100 ps at the touch-up rounds
     - 292, 35, 12, 5, 5, then 4 left
     - 292, 30, 6, 2, then 0
   * - cells the legalizer moved over 12 rows, worst
     - 41 (32.1 um), then 8, 5, 5, 5 (34.6 um)
     - 29 (15.6 um), then 2 (9.5 um)
   * - data pins over 110 ps (flow)
     - 3, worst 117.9 ps
     - 0
   * - setup WNS at SS, hold WNS at FF (flow, ps)
     - +3.4, +5.0
     - +4.8, +5.0
   * - cells added, resized by the second pass
     - 414, 173 (1.23%)
     - 391, 174 (1.18%)

B13 had no sign-off run, no GDS and no change count against A0, and its
first pass is B12's. Release 1.0 keeps B12, which passed sign-off in T6, and
the flow does not carry the patch, so that ``make signoff`` still builds the
B12 that T6 judged. Adopting it needs a new release run. Until
then the B0 top carries chains of four touch-up repeaters in adjacent rows
at a fence's edge on each of five nets (``net3997``, ``net4001``,
``net12890``, ``net13211``, ``net13404``), 20 cells where five would serve,
and its worst transition, 106.2 ps, has 3.8 ps to the limit.

Project checks on B0
--------------------

In the release run ``make signoff-scripts-b0`` ran the layout targets and
flat timing on B11 and B12 with S7's and T6's extractions. Flat timing passes
in both modes at SS and FF, for the slice alone and for the top with its
eight B11 slices::

    flat: qer_top func SS setup WNS 8.4 ps TNS 0.0 ps (0 endpoints), hold WNS 25.0 ps TNS 0.0 ps (0 endpoints) (11 s)
    flat: qer_top func FF setup WNS 234.1 ps TNS 0.0 ps (0 endpoints), hold WNS 2.4 ps TNS 0.0 ps (0 endpoints) (12 s)
    flat: qer_slice func FF setup WNS 280.4 ps TNS 0.0 ps (0 endpoints), hold WNS 6.5 ps TNS 0.0 ps (0 endpoints) (2 s)

The layout targets pass (SLVT 4.00% and 16.84%, hold buffers 1.26% and
3.61% of cell area, slice utilization 53.30%, channels 11.664 um at most,
slice clock skew 14.0 ps at SS and 9.4 ps at FF) but for the top's clock
skew, 84.6 ps at SS and 63.0 ps at FF against 25 ps (A0: 79.5 and 61.9 ps).
The ECO leaves the tree as A0 has it (T6's frozen check); the figures moved
with the new extraction of the clock wires' neighbours.

The earlier runs B1 and B2 ran the same checks with the sign-off extraction
of both; their figures stand in the run table.

Release 1.1: B19 and B20
------------------------

Release 1.1 (record *Release 1.1*, commit 181d2c8) made B0 again from its
own A0 layouts, whose top clock is now balanced in the closing ECO, and the
sign-off extractions of S13 and T12. Two changes of ``flow/top/eco_b0.tcl``
came with it. The touch-up's repeaters leave their loads' fence groups, as in
trial B13, and the stage counts the touch-up repeaters that another drives.
Each touch-up round of the second pass also repairs setup, by resizing and
buffering, while the worst end is under the margin: on the trial B15 the
final routes had taken it from +1.8 ps to -13.2 ps. In B20 the second pass
ran six touch-up rounds, the last with no pin over 100 ps, no end under 5 ps
of hold slack and setup at +6.4 ps::

    eco: touch-up round 6, 0 nets with a pin over 100 ps, 0 endpoints under 5 ps of hold slack, setup 6.4 ps
    eco: 278 touch-up repeaters, 0 of them driven by another

No net carries stacked touch-up repeaters. No hold fix of B19 or B20 met an
endpoint under 20 ps of setup slack.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice B0 (B19, S14)
     - Top B0 (B20, T13)
   * - hold WNS at FF, 10 ps uncertainty (ps)
     - +6.5
     - +1.6
   * - worst data transition at SS (ps, at most 110)
     - 92.9
     - 99.0
   * - setup WNS at SS (ps)
     - +33.9
     - +5.3
   * - instances changed against A0
     - 5, 0.02% of 27,277
     - 1,132, 2.28% of 49,551
   * - flow's final figures, setup / hold (ps)
     - +24.4 / +7.3
     - +6.4 / +5.0

The flow's figures are the second passes' final reports on their own
extraction; the others are the sign-off command's and ``scripts/eco_count.py``'s.

B0's own checks (``make signoff-scripts-b0`` in the release run, on the
sign-off extractions of S14 and T13) pass but for the top's clock skew.
Flat timing passes in both modes: the functional mode's worst setup is
+13.0 ps at SS and its worst hold +1.6 ps at FF at the top, and +30.4 ps and
+6.5 ps in the slice. The four-state reset simulation passes on B0's
netlists of both levels (every control output known from reset to cycle
374), and the scan shift passes through every chain of both levels' B0
netlists, 2 in the slice and 22 in the top. SLVT is 4.00% and 19.49% of the
cells, and hold buffers 1.26% and 3.61% of cell area. The slice's clock skew
is 14.0 ps at SS and 9.4 ps at FF, as in A0. The top's is not met::

    measure: top   clk_SS_insertion_mean_ps              635.7 ps   no target          info
    measure: top   clk_SS_skew_ps                         28.4 ps   <= 25              FAIL
    measure: top   clk_FF_insertion_mean_ps              390.1 ps   no target          info
    measure: top   clk_FF_skew_ps                         30.0 ps   <= 25              FAIL

so ``make signoff`` ends with an error, and the item stands in
``signoff/pending``.

The top's clock skew in B0: B21 to B23
--------------------------------------

B0 keeps A0's tree: its cells, places and sinks are frozen, and the ECO marks
the clock nets dont_touch. On A0 (T12) the skew is 21.2 ps at SS and 22.7 ps
at FF; on B20 (T13) it is 28.4 and 30.0 ps. The arrivals of every top
register, from ``scripts/clock_arrivals.tcl`` on each run's sign-off
extraction without the on-chip variation derate, show where it moved. The
latest registers are the meter counters behind the counters gates of meters
12 to 23, up the middle channel: meter 20's arrive at 651.1 ps against
642.4 ps in A0, while the third north-spine tap's registers arrive up to
2.6 ps earlier than in A0. Along one of meter 20's paths most stages are up
to 1.3 ps slower. The
sign-off extraction puts 4.5% more capacitance on the clock nets in B0
(6,373 against 6,100 fF): 10.8% more on the gated subtrees' leaf nets, 6.6%
on the main tree's leaf nets and 0.3 to 0.5% on the trunks, while the signal
nets carry 3% less.

Two causes add up. The second pass's changed nets left 1,932 to 1,023
violations after three router calls, so every signal net was routed again,
with new neighbours along every clock wire. And dont_touch keeps a net's
cells but not its wires: already in the first pass, whose routes closed in
one call, the router redrew clock wires next to the changed nets (meter 20's
counters trunk net ``clknet_2_1_0__09935_`` went from 4.9 to 6.4 fF on the
flow's extraction), and the flow's extraction read 26.2 ps of skew after the
first pass as after the second, against A0's 21.6 ps.

Three trials ran the second pass again (the first too for B23) from the
release's databases, and were judged on the flow's extraction with
``scripts/clock_arrivals.tcl``:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change in ``flow/top/eco_b0.tcl``
     - Skew at SS
     - ECO's own figures
   * - B21
     - route again only the signal nets that the router's violations name,
       up to three rounds after each routing, before any reroute of every
       net (``runs/b21_named_reroute.patch``)
     - 64.1 ps on the flow's extraction, 59.4 ps on sign-off's
     - touch-up left after five rounds: 3.23% of the instances changed,
       setup -1.3 ps, hold +1.4 ps, 21 data pins over the transition
       limit. A first version, with the rounds only before the touch-up,
       left 1,549 violations after it
   * - B22
     - B21's patch with no such rounds: only the reroute of every signal net
       takes A0's global-route layer adjustments
     - 26.2 ps, as B20
     - equal to B20
   * - B23
     - the clock nets' wires marked fixed while the ECO routes, and their
       lengths compared after it (``runs/b23_fixed_clock_wires.patch``)
     - 41.2 ps after the first pass, 73.1 ps after the second, on the
       flow's extraction
     - 0 of 3,769 clock wires changed; 2.43% of the instances changed,
       setup +0.8 ps, hold +5.0 ps

Rerouting a few hundred nets at a time around A0's wires gave detours along
the clock wires, and fixed clock wires kept their shapes but gained far more
capacitance from the signals routed beside them (meter 20's counters net
``clknet_5_2__f__09935_`` 7 fF more after the first pass); why the router
packs signals that closely against fixed wires was not traced. None was
adopted, and B20 stays the release's B0 top. What limits the figure is that
B0 may not touch the tree, so the skew of B0 is A0's plus what the ECO's
routes add: the 3.8 ps that A0 leaves below 25 ps at SS were not enough. A
tighter balancing window in A0's closing ECO, or an ECO route that keeps
signal wires a track away from the clock's leaf nets, were the next
attempts. After the release run the first was tried as C19, and the second
as a spacing rule on the leaf nets in A0 (C20), in the next section.

Double spacing on the leaf clock nets: C19 to C23 and B24 to B27
----------------------------------------------------------------

The trunks of the top's tree carry the tree builder's double-spacing rule,
and B20 added only 0.3 to 0.5% to their capacitance. The leaf nets carry no
rule (828 of 971 leaf nets, 15.9 mm of wire in T12's layout), and they took
7 to 11%. The fix is therefore in A0. ``flow/top/cts.tcl`` gives every clock
net that the tree builder left without a rule a rule of its own with double
spacing (902 nets), so that no later route can lie next to a leaf wire.

The trials ran the top's flow from the release's scripts on eight threads,
each change on top of the one before, and B0's ECO on the result with A0's
sign-off extraction. Skew is from ``scripts/clock_arrivals.tcl``, on the
sign-off command's extraction where the row says so and on the flow's
otherwise. T15 to T19 are the sign-off command's timing and electrical groups
(and frozen, on B0) on the trial layouts.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Skew SS / FF (ps)
     - Sign-off groups
   * - C19
     - A0, balancing window 12 ps in place of 18
     - 24.4 / 28.0 (flow)
     - not run
   * - C20
     - A0, leaf nets ruled
     - 22.6 / 20.4 (sign-off)
     - T15: setup +1.0 ps, hold +4.8 ps, three pins over 150 ps
   * - B24
     - B0 on C20
     - 20.0 / 22.2 (sign-off)
     - T16: setup +0.4 ps, hold +3.3 ps, transitions and frozen pass
   * - C21
     - C20, closing touch-up in rounds, with repeaters
     - 21.8 / 21.4 (sign-off)
     - T17: setup -1.2 ps, hold +5.0 ps, transitions pass
   * - B25
     - B0 on C21
     - 35.6 / 25.6 (flow)
     - not run
   * - C23
     - C21, hold buffers off setup-critical segments
     - 22.1 / 21.0 (sign-off)
     - T18: setup +8.3 ps, hold +5.0 ps, transitions pass
   * - B26
     - B0 on C23, tree cells locked
     - 20.7 / 23.2 (sign-off)
     - T19: setup +9.1 ps, hold +4.1 ps, frozen pass, three pins over 110 ps

C19 shows why the window stays at 18 ps. With 12 ps, 96 to 209 leaves stayed
outside the window after every round, the latest leaf drifted from 618.7 to
637.0 ps at SS as chains were added, and the delay buffers grew from 1,914 to
2,925. With the rule on the leaf nets (C20), global routing overflowed by 2
tracks (R47: 3) with 1.7% more wire, and the balancing left 163 to 205 leaves
up to a few ps outside the window where R47 left 8 to 11, with 2,327 delay
buffers against 1,914. The skew on the routed top stays as in R47. In B24 the
flow's extraction reads 21.2 and 21.6 ps after B0's first pass, where B20
read 26.2 ps, and the final routes closed with no violation in every router
call, so no signal net was routed again as a whole.

C20 left two repair nets routed round the meter fences at the foot of the
middle channel: 60 um of wire for 25 um behind an OAI21x1 and 105 um for
61 um behind a BUFx4f, which have no larger size in the touch-up's list.
Sign-off read 174 and 171 ps on them (T15). The closing touch-up now runs in
rounds, each on a new extraction, and a slow net takes a repeater halfway to
its farther loads where a load lies over 40 um away, a larger driver where
its family has one, and a repeater a fifth of the way otherwise. In C21 the
first round treated 29 nets and the second found none.

T17 then missed setup by 1.2 ps from ``rpt_ready`` to the enable of the
report port's clock gate, where the flow read +4.8 ps. Two things met there.
The tree stage's hold repair had put a 42 ps hold buffer on the segment that
this path shares with three hold-critical ends. And the flow, with both
corners loaded, counts the port budgets from the register nearest the mean at
both corners, which arrives 10 ps before the one that sign-off takes at SS
alone (``u_agg_bank.result_data[57]`` at 662.6 ps against
``u_agg_bank.packets_sum_q[17]`` at 672.6 ps), so its input arrives 10 ps
earlier in the flow. The closing ECO now takes every hold buffer off the worst
path of an end within 15 ps of setup, and mends the hold ends that then miss
its margin on segments with setup room. C22 used the setup margin of 5 ps for
this, found no such end before the final route and was stopped. C23, with
15 ps, took one buffer off and put one in on an unshared segment, and T18
passed with setup +8.3 ps.

B25 read 35.6 ps at SS on the flow's extraction. All of south tap 5's gated
registers arrived 25 ps later than in A0, because a clock buffer of that
gate's subtree (``clkbuf_1_0_0__09785_``) had moved one row in B0's second
pass, and its two nets were routed again 60% and 48% longer. Thirty-four
cells kept their masters but moved in that pass, a register among them:
dont_touch keeps a cell's master, not its place, and the repair's cell moves
and the inserted buffers shift neighbours that are not yet locked. B0's ECO
now locks every cell on a clock net in place when it freezes the tree
(12,842 cells on C23), and its hold repair runs without cell moves. B26
moved no tree cell, and its shift against A0 is at most 6.1 ps at SS and
4.0 ps at FF on the flow's extraction.

B24 left one touch-up repeater driven by another, a repeater halfway on a
net that an earlier round's repeater drove 43 um away. B26 changed 2.07% of
the instances and left no touch-up repeater driven by another. Its touch-up stopped after five rounds with 13 nets over its 100 ps
limit, new routes of the fifth round's changes, and T19 failed three pins at
up to 134 ps against B0's 110 ps. The touch-up now has up to eight rounds. B27, B26 again with eight rounds on
seven threads, repeated B26's first three rounds to the count and was stopped
in its third round, so that nothing ran beside the release run's sign-off of
the top. The release run's B0 top is the first layout with eight rounds.

The release's B0: B28 to B31
----------------------------

B28 and B29 (the second release 1.1 run, commit 123c2b9) and B30 and B31 (the
release run, commit 9a7e7ab) ran the committed ECO stages on the make run's
A0 databases and their sign-off extractions, and came out with the same counts
and figures, since the two commits share their scripts:

- slice (B28, B30): 3 instances added and 2 resized in the first pass and
  none in the second; against A0, ``scripts/eco_count.py`` counts 6 changed
  (3 added, 2 resized, 1 moved), 0.02% of 27,277; flow setup +24.4 ps, hold
  +7.3 ps.
- top (B29, B31): the first pass added 312 and resized 89 (0.80% by the
  ECO's own count); the second pass's touch-up ended in round 9 with no net
  over 100 ps, and that pass added 621 and resized 404 (2.04% of 50,269 by
  the same count). Against A0, ``scripts/eco_count.py`` counts 1,445 changed
  (933 added, 484 resized, 28 moved, 144 of the resized also moved), 2.89%
  of 49,957, against 3%; 12,842 cells on clock nets locked in place; flow
  setup +0.3 ps and hold +5.0 ps with 10 ps uncertainty, no transition over
  the limit. The margin to the 3% is 55 instances, the narrowest of any
  B0 so far (B20: 2.28%), since the touch-up's eight rounds add repeaters;
  it is listed as a weakness.

The sign-off runs on them (S18 and T21, S21 and T23) pass, with frozen
``clock_tree`` and ``logic`` at 0 changes and the top's skew at 19.7 ps (SS)
and 20.9 ps (FF) on T23's extraction (record *Release 1.1*).

B31 left 393 touch-up repeaters, one of them driven by another::

    eco: 393 touch-up repeaters, 1 of them driven by another

It is ``touchup27224`` (BUFx12f) ahead of ``touchup27116`` (BUFx6f) on one
62 um net from ``rebuffer14487`` to an AO222 input, the two 32 um apart. The
first was put halfway along the net in the first touch-up round and legalized
about 11 um off that point, next to the top edge of meter 12's fence, which
left 42 um of wire ahead of it at 134.7 ps; a later round put the second
halfway along that. No other net has two touch-up repeaters, and none carries
repeaters at one spot as in B13; the release record lists this chain as a
weakness (section *B0's touch-up repeaters*).

What was not run
----------------

- In release 1.0, the four-state reset run and the scan flush on B0's
  netlists. From release 1.1 on, both run on B0's netlists in
  ``make signoff-scripts-b0``.
- A sign-off run of trial B13; its change is part of B20.
- B3 and B4, and B5 to B10, had no whole sign-off run; B11 and B12, and then
  B19 and B20, are their successors on the releases' layouts.
- Sign-off runs of the trials B21 to B23. B21's sign-off extraction was
  made (``signoff run --only parasitics``) and the run stopped after it.
