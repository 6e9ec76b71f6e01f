Slice views, repair at global route and the south band
======================================================

Flat timing on the R23 top, with the sign-off extraction of both levels, missed
setup by 40.0 ps at SS across the slice boundary, where the top's own sign-off
timing against the slice's views had passed by 6.4 ps (run T1)::

    u_slice_3/res_valid -> u_result_chain.g_hop[1].data_q[27]
    slack -40.0 ps (func, SS, flat); 50 endpoints fail across the boundary

The slice's views were at fault. The abstract stage extracted the slice in its
own session and wrote the views at once, but the timer never took those
parasitics up (it warned that the placed design had none), so every arc was
timed on pin loads alone. At SS the view put ``res_valid`` at 325 to 350 ps
after the clock pin, where the slice's own SPEF gives 512 ps, and the view's
clock latency was 204 ps against 258 ps. The top was therefore balanced and
repaired against a slice that answered 150 ps too early. The views now read
the final stage's SPEF (commit 1fa3a46).

.. list-table::
   :header-rows: 1

   * - Slice timing at SS
     - Old view
     - Final stage's SPEF
     - Sign-off SPEF
   * - latency to the last register (ps)
     - 203.9
     - 258.4
     - 257.9
   * - clock pin to ``res_valid``, 11.5 fF (ps)
     - 364.7
     - 517.2
     - 512.3

Runs R24 to R28 rebuilt the top against the true views and found three more
faults of the top's flow.

R24 added slew repair after the last timing repair at the tree and at global
route, to clear the four pins over 150 ps that T1 found. Its margin was given
as 30, which the repair reads as percent of the limit, so it aimed at 105 ps:
it buffered 3,350 nets after global routing, and legalization spread the
buffers so far that the aggregate bank's pick paths carried 959 ps of
buffers over 781 um of wire for 144 um of distance (WNS -554.3 ps at global
route). R25 kept only the global-route repair, at 10%, and still buffered
3,989 nets, because the repair treats every net over a hardened block as
needing a sharper edge on global-route estimates (3,944 such nets). Slew
repair now runs only in the closing ECO on extracted wires, where the same
rule picks 145 nets.

R26 left that out and showed the second fault. The global routes' estimate
of the clock nets in the south band bears no relation to the tree's own
estimate or to the extracted layout:

.. list-table::
   :header-rows: 1

   * - Clock arrival at SS (ps)
     - Tree's estimate
     - Global-route estimate
   * - ``u_verdict_merge.merge_tick``
     - 602
     - 723
   * - ``g_meter[1].tokens[0]``
     - 608
     - 679
   * - ``g_meter[9].tokens[0]``
     - 603
     - 624
   * - ``g_tap[7].nosess_q``
     - 611
     - 740
   * - ``u_slice_0/clk``
     - 343
     - 366

On that estimate the clock skew read 270 ps, and the repair at global route
added 6,362 hold buffers and sized the aggregate loops for a capture clock
113 to 175 ps early (WNS -97.5 ps after repair). The extracted R23 top had
its registers within 37 ps of one another (571 to 609 ps, flat at SS), as
the tree's estimate says. Repair at global route is therefore left out, and
the closing ECO (``flow/top/eco.tcl``) repairs slew, setup and hold on the
routed and extracted top, then routes the changed nets again. On the R23
database it took setup from -53.4 ps to +4.8 ps by its own estimate with
322 added and 230 resized cells (0.9% of the instances), and its detailed
route left 5 shorts after one call, so the stage calls the router again
while violations are left.

R27, without the repair, went into detailed routing with 674 tracks of
global overflow across the middle of the south band (x 376 to 602 um, all
horizontal), where R23 had 99, and its detailed route stopped with 23,303
violations. The repair at global route had hidden this: its incremental
reroute had taken the overflow down. The south band carries every horizontal
wire between the slices and the middle of the strip on M2, M4 and M6, and
R27's netlist, timed against the true views, holds 3,500 more cells after
placement than R23's. The south band grows from 72 rows (19.44 um) to 84
(22.68 um), which moves the strip to 946.51 x 196.56 um.

R29, with the taller band, reached global routing with 38 tracks of overflow,
and its detailed route came down to 6 to 14 violations in 20 minutes. It was
stopped there by mistake, so R31 repeats it from placement; the two agree
exactly up to global routing (setup +29.0 ps after placement and +12.9 ps
after the tree, on the tree's estimate).

R30 tried a fence for the aggregate bank and the verdict merge, x 380 to
560 um across the south band, to shorten the pick paths and the merge's
broadcast. It made placement worse, not better: setup fell from +29.0 to
-174.5 ps and the cell count rose from 42,140 to 49,134. Inside the fence
the meters' cells were mixed together, so paths between registers 10 to
40 um apart ran 140 to 680 um of wire (detours of 4 to 69 times). The fence
was dropped, and run R31 went on without it.

R31 reached the closing ECO with its detailed route at 3 violations after
the half-hour limit. On the extracted top, setup missed by 30.8 ps and hold
passed by 4.9 ps. The ECO added 460 buffers for slew and, at a hold margin
of zero, 982 hold buffers on ends that already met hold, and its route did
not close: 1,128 violations after the first call and 600 to 1,400 in the
second, every one of them at x 450 to 475 um, y 10 to 40 um, the foot of
the channel between slices 3 and 4, where the tag and length delay line
comes down into the south band. It was stopped.

R32 widened that channel from 8.208 to 11.664 um (the limit is 12 um) and
set the ECO's hold margin just under zero, which stops the padding of ends
that meet hold. Global overflow fell to one track and detailed routing
closed with no violation in about two minutes. Timing after placement came
out worse than in R31 (-98.4 ps against +29.0 ps, on meter 10's token loop),
a swing of the placer's result rather than of the channel. The ECO then
changed 0.72% of the instances (100 buffers for slew, 312 cells resized, no
hold buffer) and its route closed at once::

    eco: detailed route call 1 left 0 violations
    eco: 100 instances added, 312 resized, 0 removed, 0.72% of 56910

.. list-table::
   :header-rows: 1

   * - Run
     - South band (um)
     - Middle channel (um)
     - Overflow (tracks)
     - Router violations
     - Setup, ECO's start (ps)
     - Setup, final (ps)
     - Hold, final (ps)
   * - R23
     - 19.44
     - 8.208
     - 99
     - 0
     - -53.4 (true views)
     - -3.2 (old views)
     - +11.8
   * - R27
     - 19.44
     - 8.208
     - 674
     - 23,303
     - -
     - -
     - -
   * - R31
     - 22.68
     - 8.208
     - 38
     - 3, ECO did not close
     - -30.8
     - -
     - -
   * - R32
     - 22.68
     - 11.664
     - 1
     - 0
     - -109.2
     - -56.8
     - +3.2

Setup is the flow's own extraction at SS. R32's remaining misses are all
in the aggregate meters' one-cycle loops: the token update from the burst
and rate registers (meter 10, -56.8 ps, 538 ps of logic) and from the merge
register's tick and length (meters 12 to 21, -43 to -47 ps, with the merge
register clocked 80 ps after the meters). Its slews are within the limit and
it has no router violation.

Sign-off runs S4 and T2
-----------------------

The slice's first whole run after the slice-level bench was added (commit
3cc6024) failed only on its stale record row and wrote its figures to
``runs/signoff.csv``; the second, S4, at commit 168a7c4, passed::

    PASS  mutants      2 of 2 items passed, 1962 s
    SIGNOFF PASS qer_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

T2 is a whole run on the R32 top, at commit f7b51c1 with its figures
recorded. The levels check took S4 as the slice's run::

    FAIL  equiv        fail macros: 16 of 1024 macro inputs differ from the synthesised netlist:
                       u_slice_7/scan_in[0], u_slice_7/scan_in[1], ...
    FAIL  rtl          fail registers: 485 of 8717 registers' next states differ from the RTL:
                       u_delay_line.agg_read[10], ...
    FAIL  ir           fail drop/VDD: 4.074 % (at most 2), 28.5 mV at u_slice_2 (286.706, 102.864)
                       fail drop/VSS: 4.3013 % (at most 2), 30.1 mV at u_slice_0 (54.23, 102.6)
    FAIL  slack        fail setup/func/SS: -0.060082 ns (at least 0), u_agg_bank.g_meter[10].u_meter.burst[13]
                       to u_agg_bank.g_meter[10].u_meter.tokens[23]; 514 of 18431 endpoints miss, by 12.35 ns in all
    PASS  mutants, drc, lvs, routing, levels and 19 more
    SIGNOFF FAIL qer_top (not signed off): 24 passed; failed: equiv, rtl, ir, slack, electrical

The electrical check failed only on the stale row of T1's slew pins: R32 has
no pin over the limit. The equivalence and RTL checks compare the slices'
scan_in pins, which the RTL leaves unread and the east-edge gates now feed;
the configuration holds scan_in low beside scan_en from commit b694b21. Run
E1, the equivalence check alone on the same layout at commit 2f72eb5, then
passed on them and failed only on the stale row::

    FAIL  equiv        6 of 7 items passed, 106 s
            fail pending/*: nothing fails under the pending row qer_top:equiv: remove the row
            note: compared only with scan_en = 0, scan_in = 0

Run E2, the RTL check alone, passed on those pins too (5 of 6 items) and left
only the register comparison open under its row. The RTL check pairs the
delay line's stage registers one index
apart from synthesis (``agg_read[2]`` to ``[12]`` in its reading of the RTL,
``[3]`` to ``[13]`` in the netlist, of an array declared ``[2:13]`` whose
element 2 is a wire), and the verdict merge inherits the difference.

The project's own checks on the same layouts, with the sign-off extraction of
both levels (``make flat-timing measure-targets four-state scan-shift``):

.. list-table::
   :header-rows: 1

   * - Check
     - Slice
     - Top
   * - flat timing, func SS
     - +35.6 ps
     - -60.7 ps (boundary +59.3 ps)
   * - flat timing, func FF hold
     - +3.6 ps
     - +1.6 ps (boundary +21.2 ps)
   * - clock skew at SS
     - 22.0 ps (target 20)
     - 30.8 ps (target 25)
   * - clock arrival at SS, registers
     - 236 to 258 ps
     - top 524 to 555 ps, slices 519 to 548 ps
   * - hold buffers, share of cell area
     - 0.91%
     - 1.85% (1,551 buffers)
   * - four-state reset simulation
     - PASS (RTL, both levels)
     -
   * - scan shift
     - PASS, both chains
     - PASS, all 22 chains through the east-edge gates

The slices' registers now sit on the top's clock within 20 ps of the top's
own (R22: 30 to 47 ps after), and the boundary paths pass flat, where R23
missed by 40.0 ps.
