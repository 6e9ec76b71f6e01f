Row reuse and reset timing
==========================

Two changes called for both levels to be laid out again. The slices now keep
a record of the usage reports that they have sent until the top signals
their transfer on ``rpt_data``, so that a lookup can mark a row as named
while any report names it (interface specification, *Usage reports*). And
the constraints now time the assertion of ``rst_n`` through the
synchronizers' clear arcs to ``desc_ready``, ``vrd_valid`` and ``rpt_valid``,
which no check had timed: the timer leaves clear arcs out by default, so
every path from a reset pin ended at a synchronizer's clear pin.

All runs below are on eight threads on cores 7 to 14 unless the table says
otherwise. Their figures are the flow's own, on its extraction, except the
sign-off rows.

The slice
---------

R55 stopped in the clock tree stage. The report record adds 168 flops to the
slice, and the tree built over the new placement left the bucket-counter
memory of macro 2 late on every early tree net: from the root net through one
buffer it came 38.0 ps early at SS and 14.4 ps at FF, against targets of 38
and 24 ps. The memory feed now tries the clock port's own net, ahead of the
root buffer, once every tree net has failed (commit be2063f). On R56 that
net fed the memory 66.0 ps early at SS and 32.7 ps at FF, and the slice closed
at +32.6 ps setup and +7.1 ps hold in the flow. The sign-off command's layout
and timing groups passed on it (S26: setup +43.1 ps, hold +5.8 ps).

The slice outline
~~~~~~~~~~~~~~~~~

R56's slice was 109.30 um wide, because the floorplan sizes the core from the
synthesized cell area with a 30% growth allowance, and its outline of
17,489 um2 missed the locked goal of 17,230 um2; with it the top's outline
came to 190,120 um2 against 188,600. The goal allows a core 107.568 um wide,
and the slice's 54% utilization then allows 4,103 um2 of placed cells beside
the memories. The record held 16 reports. With 8 (R72 to R74) and the
allowance set to the 28% that R56 grew by, the core came out 107.568 um wide,
but the memory clock feed swung between the root net and the port's net for
three passes and then for six (R72, R73): each move shifted the root's load
and with it every other memory. A memory that leaves its window now first
keeps its net with a chain of another length, and R74 settled, at 4,107.6 um2
of cells, 54.03%. A record of 4 (R75) reached 53.6%, but the slice
testbench's reset run then failed: its reference expects crossings after the
reset to enter the queue, and with 4 entries the record filled first. R76
keeps 8 entries and clocks each entry's index through a clock gate of its
own instead of an enable on every bit, which took 72 AO32 gates out: 4,051.5
um2, 53.7%, +32.7 ps setup, and -3.3 ps hold at FF on one scan input
(``u_idle.idle[139][1]``/SI) in the flow's own timing.

Reset assertion to the ports
----------------------------

With clear arcs enabled in a session of the timer on R57, the top laid out
with the old constraints, the paths from the pins read::

    rst_n     -> u_ready_reset clear -> desc_ready   880.6 ps pin to pin
    rst_n     -> u_verdict_reset     -> vrd_valid   1062.1 ps
    rst_n     -> u_report_reset      -> rpt_valid    504.5 ps
    rst_cfg_n -> u_cfg_reset         -> cfg_ack      735.4 ps

The specification's limit for a reset is a maximum delay of one core period
(943 ps), and the timer takes each port's output budget off a maximum delay
to a port, so the ports must be reached in 563 ps (``desc_ready``,
``vrd_valid``) and 473 ps (``rpt_valid``). ``cfg_ack`` carries a 2.5 ns output
budget on ``clk_cfg``, more than the period itself, so no layout can meet one
period there. The constraints therefore enable clear arcs, keep the one-period
bound from both pins, and disable the clear arcs of every synchronizer that
gates no core port (the first stages, the band and east-end synchronizers and
the register port's). Behind those, assertion reaches only synchronous resets,
which take it at any edge while the reset is held.

R58 tried a pin-to-pin bound instead (one period plus each output budget) and
16 core periods to the registers behind the synchronizers. The sign-off
command's ``sdc`` check failed it (T28)::

    fail limits/func: set_max_delay: 15.088 (at most 0.943)

R60 had the arcs and the one-period bound from synthesis on. Global routing
overflowed by 134 tracks in the south band at x = 300 to 500 um, the closing
ECO's touch-up routes left 1,061 violations there, and the final database
held 1,049 router violations and 24 wiring faults, at -15.5 ps setup. Two
runs to global routing on four threads found the cause in the constraints,
not in the RTL: the release's RTL with the new constraints overflowed by 531
tracks (R64), the new RTL with the release's constraints by 7 (R63), and the
release itself by 2 (R62). R65 enabled the arcs only once the clock tree is
built. Its routing overflowed by 2 tracks, but the path from ``rst_n`` on the
east edge ran 593 ps to the verdict port's synchronizer through 26 repeaters,
and ``vrd_valid`` missed by 150.8 ps at global routing. ``rst_n`` now enters
at the middle of the south edge, between the three synchronizers that gate
ports (R66).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - Reset to desc_ready / vrd_valid / rpt_valid (ps)
     - Final setup / hold (ps)
     - Router violations
   * - R57
     - new RTL, old constraints
     - -
     - 880.6 / 1062.1 / 504.5 (not bounded)
     - +5.7 / +7.4
     - -
   * - R58
     - pin-to-pin bounds, 16 periods to registers
     - -
     - 593.5 / 735.5 / 525.2 pin to pin
     - +1.2 / +7.6
     - 0
   * - R60
     - one period, arcs from synthesis on
     - 134
     - 470.9 / 465.7 / 340.6
     - -15.5 / +6.6
     - 1,049
   * - R65
     - arcs once the tree is built
     - 2
     - - / -150.8 slack at global routing / -
     - (stopped)
     - -
   * - R66
     - ``rst_n`` at the south edge's middle
     - 3
     - 409.7 / 484.0 / 344.1
     - -7.5 / +7.3
     - 0

The closing ECO
---------------

Three faults of ``flow/top/eco.tcl`` showed on these runs and were mended:

- The touch-up rounds made one routing call each and went on regardless.
  On R60 the first round left 2,186 violations, later rounds timed a layout
  full of shorts, and 1,049 violations stayed. Each round now routes again
  while violations are left, up to three calls, and then routes every signal
  net again as B0's ECO does. On R61 (R60's route with this) the final layout
  was clean, but the full route in the second round took setup to -80.6 ps.
- Setup was repaired only in the first round, and the rounds stopped as soon
  as no net was slow, so R66 ended at -7.5 ps. Later rounds now repair setup
  too and go on while setup misses are left.
- The first round's clock-skew lending stopped on an output port among the
  setup misses (R65, ``invalid command name "NULL"``). Port ends are now
  passed over.

On R67 the second round's setup repair was taken back by the repair itself,
which still removed the wires of the 1,244 nets that it had tried, and the
final layout had 1,244 wiring faults. A round that changes no cell now routes
any signal net left without wires. R68 ended clean at -5.7 ps setup and
+7.2 ps hold in the flow.

The tick broadcast
------------------

The sign-off command's timing groups on R68 (T29) failed setup::

    fail setup/func/SS: -0.008135 ns (at least 0),
      u_verdict_merge.merge_tick$_DFF_P_/QN to
      u_agg_bank.g_meter[21].u_meter.tokens[2]$_DFF_P_/D;
      11 of 18487 endpoints miss, by 0.02609 ns in all

The path spent 307 ps in nine buffer stages carrying the tick from its one
merge register to the token loops of all 24 meters, and 449 ps in meter 21's
loop, whose cells are already the fastest flavour. The launch clock arrived
83 ps after the capture clock at SS, most of it the 5% derate on two branches
that part at the root. Lending skew could not help: a delay buffer ahead of
the meter's token clock gate took it 2.5 to 5 ps past the latest leaf, out of
the balancing window (R69, and R70 with the lending's pre-check dropped and
the scan inputs padded instead of refused). The merge register now holds two
copies of the tick, one for the twelve west fences and one for the twelve
east ones (commit 1e9fdfa). On R71 the closing ECO found 3 slow nets and a
3.6 ps miss, mended them in one round, and ended at +3.0 ps setup and +8.0 ps
hold, with 45,984 cells where R68 had 50,752.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - Reset to desc_ready / vrd_valid / rpt_valid (ps)
     - Final setup / hold (ps)
     - Cells
   * - R68
     - ECO fixes, one tick register
     - 3
     - 409.7 / 484.0 / 344.1
     - -5.7 / +7.2
     - 50,752
   * - R71
     - two tick registers
     - 1
     - 393.0 / 370.4 / 307.4
     - +3.0 / +8.0
     - 45,984

R78 mended the slice's hold at that scan input: global routing's stage now
pads every scan input under the hold margin with one buffer (seven on R78),
and the flow's hold went to +7.0 ps at 53.7% utilization.

The run of commit 3fabb38
-------------------------

One ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
3fabb38, with an empty build folder, ran from 06:50 to 08:00 on 23 December,
eight threads a level on cores 7 to 14, with ``scripts/memory_watch.sh``
beside it. It rebuilt both levels (R79 the slice, R80 the top), ran the
sign-off command on both, the project's checks on A0, B0's ECOs (B36, B37),
the sign-off command on B0 and the project's checks on B0, and wrote
``runs/signoff.csv``. It exited with status 2, because the project's checks
missed three targets. The kernel's out-of-memory killer stopped four of the
sign-off command's mutant-proof processes in the top's two runs (15 to 26
GB), as in every top run of release 1.1; the mutant check passed without
them.

.. list-table::
   :header-rows: 1
   :widths: 10 26 20 44

   * - Run
     - What
     - Verdict
     - Main figures
   * - R79, R80
     - slice and top layouts, A0
     - built
     - slice +32.5 / +7.0 ps, 53.7%; top +9.2 / +7.0 ps, overflow 1 track,
       no router violation
   * - S28
     - sign-off of ``qer_slice``
     - SIGNOFF PASS, 28 checks
     - setup +39.8 ps SS, hold +10.5 ps FF, outline 17,215 um2, IR 0.67%
   * - T30
     - sign-off of ``qer_top``
     - SIGNOFF PASS, 29 checks
     - setup +12.2 ps SS, hold +4.3 ps FF, outline 187,405 um2, slew
       129.6 ps, IR 1.28% VDD, 1.55% VSS, 621.7 mW
   * - B36, B37
     - B0 ECOs on R79 and R80 with S28's and T30's extraction
     - built
     - slice 14 instances changed (0.05%), top 891 (1.84%)
   * - S29
     - sign-off of ``qer_slice_b0``
     - SIGNOFF PASS, 29 checks
     - setup +39.7 ps, hold +7.0 ps
   * - T31
     - sign-off of ``qer_top_b0``
     - SIGNOFF PASS, 30 checks
     - setup +16.8 ps, hold +2.8 ps, slew 101.1 ps

The reset paths in T30's setup report::

    rst_n -> u_ready_reset clear -> desc_ready   483.6 ps, slack +79.4 ps
    rst_n -> u_report_reset      -> rpt_valid    387.7 ps, slack +85.3 ps
    rst_n -> u_verdict_reset     -> vrd_valid    460.2 ps, slack +102.8 ps

The project's checks missed these targets, which ``signoff/pending`` lists::

    measure: slice memory_clock_offset_FF_min_ps  23.0 ps  >= 25.0  FAIL
    measure: top   clk_FF_skew_ps                 29.9 ps  <= 25    FAIL  (A0)
    measure: top   clk_SS_skew_ps                 28.4 ps  <= 25    FAIL  (B0)
    measure: top   clk_FF_skew_ps                 31.0 ps  <= 25    FAIL  (B0)
    flat: qer_top func FF ... hold WNS -3.3 ps TNS -19.3 ps (11 endpoints)  (A0)
    flat: qer_top func FF ... hold WNS -4.4 ps TNS -67.2 ps (34 endpoints)  (B0)

The flat hold misses are on ``desc_data`` into the ingress's first
registers, which the top's own sign-off reads at +4.3 ps (A0) and +2.8 ps
(B0) with the slices as views; the difference was not traced. Every other
project check passed: four-state reset simulation and scan shift through
every chain on both revisions' netlists, utilization 53.71%, SLVT shares
3.80% and 17.41%, hold buffers 1.34% and 2.93% (3.28% in B0), channels
11.664 um, the slice's clock skew 17.7 ps at SS and 16.0 ps at FF.

The picture ``doc/images/qer_top.png`` is the routed top of this run
(``build/qer_top/final.png``), and ``doc/images/qer_top_gds.png`` its merged
GDS. No further layout ran after this run, so the three misses have had no
attempt of their own, and ``signoff run --release`` was not run.
Continuous integration (``.ci/run``) ran afterwards on commit 956dc49, which
adds only run records and documents, in an empty clone with an empty
``HOME``, from 08:13 to 08:30: 6 passed, 0 failed, 1,031 s, with
``ci-sources-slice`` (coverage 3 of 3, mutants 2 of 2) in 288 s and
``ci-sources-top`` in 1,028 s.
