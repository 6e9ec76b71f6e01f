Aggregate meter fences
======================

Sign-off run T2 on the R32 top missed setup at SS by 60.1 ps on 514 endpoints,
every one in an aggregate meter's one-cycle token loop::

    u_agg_bank.g_meter[10].u_meter.burst[13] -> g_meter[10].u_meter.tokens[23]
    clock to the burst gate 561 ps, QN 97 ps, logic 582 ps in 20 gates,
    repeaters 200 ps in 7 BUFx12f, slack -60.1 ps (func, SS)

The loop's logic (a carry-save level, a 24-bit carry chain, the sign and the
select) took about 580 ps, which fits the 915 ps cycle with room. The
repeaters did not: the path ran from (466, 113) down to (347, 21) and back,
because meter 10's cells stood from x = 458 to 622 um and up to y = 115 um in
the middle channel. Every meter was spread so, 190 to 380 um along the band
and up to 110 um into the channels. The placer had grouped the bank by bit
(bit k of every meter beside the pick's OR for bit k and the broadcast), not
by meter. The launch and capture clocks of the loop agree within 10 ps, so
the clock tree was not the cause.

The fix places each meter's token loop in a fence of its own
(``flow/top/place.tcl``, settings in ``flow/top/settings.tcl``). A fence
holds the tokens, burst and rate registers, their clock gates and every gate
of their fan-in cones that no other meter's cone reaches. Twelve fences stand
to the west of the middle channel's foot and twelve to the east, each 10.8 um
wide and 64 rows (17.28 um) tall, 1.296 um apart. The band's top 20 rows stay
open for the slices' taps.

Runs R33a to R33d were judged at global routing, R33d, R34 and R35 also in
the sign-off command's timing and electrical groups (``--only
slack,electrical``). All used the slice S4 and commit 935fd39's RTL, whose
delay line differs from R32's only in register names.

.. list-table::
   :header-rows: 1

   * - Run
     - Fences
     - Global overflow
     - Setup after the tree (ps)
     - Result
   * - R32
     - none
     - 1
     - −113.0
     - sign-off setup −60.1 ps
   * - R33a
     - whole meters, 10.8 × 17.28 um (54% full)
     - 940, inside the fences
     - +27.4
     - detailed routing at 14,780 violations after 5 passes, stopped
   * - R33b
     - whole meters, 14.04 × 17.28 um
     - 5,042, in the channels beside the bank
     - +3.6
     - stopped at global routing
   * - R33b'
     - whole meters, 12.96 × 20.52 um
     - 11,870, in the channels
     - +12.7
     - stopped at global routing
   * - R33c
     - loops only, 10.8 × 17.28 um, 1.296 um open at the channel
     - 1
     - +1.6
     - stopped at global routing
   * - R33d
     - loops only, 8.64 um open at the channel
     - 1
     - +43.0
     - routed with no violation, ECO 1.07%, flow +4.8 ps; sign-off setup
       +21.2 ps, hold −1.6 ps on 5 scan inputs, 3 pins at 151 ps
   * - R34
     - as R33d, ECO margins of 5% on slew and 4 ps on hold
     - 1
     - +43.0
     - ECO 1.09%, sign-off setup +22.6 ps, slew passes, hold −2.3 ps on 4
       scan inputs
   * - R35
     - as R34, scan inputs padded to 8 ps
     - 1
     - +43.0
     - ECO 1.37%, sign-off setup +22.6 ps, hold −0.2 ps on one slice
       output into a south tap
   * - R36
     - as R35, ECO hold margin 7 ps
     - 1
     - +43.0
     - ECO 1.38%, flow setup −1.4 ps, sign-off setup +15.4 ps, hold
       +3.3 ps, slew and load pass

Whole-meter fences packed the dropped counters in too. At 54% they
overflowed inside the fences, and larger fences took the band's middle from
the merge, the pick and the taps, which then went up the channels. The loops
alone fill a fence to about 40%.

With the loops fenced, the worst setup paths are the broadcast from the merge
register to the farthest meters (``merge_agg[1]`` to meter 23), and hold is
the limit. The dropped counters, now outside the fences, went up the middle
channel to the north band (meter 14's from y = 9 to 195 um), so each
meter's counter clock gate drives a subtree of up to four levels, and the
scan hops between two meters' counters meet hold narrowly. The sign-off
command read up to 6 ps less hold on those hops than the flow's own timing at
FF. The closing ECO now repairs hold only at ends that miss its margin (``-hold_missed_only``;
with the default padding a 4 ps margin added 3,831 buffers for 164 ends in
R34's first try), keeps a 5% slew margin, and gives every scan input under
8 ps of hold one delay cell (162 in R35). Scan inputs carry only shift paths,
which have the whole shift period of setup slack. R35 still missed by 0.2 ps
on a slice output into a south tap, which the flow read at +6.1 ps, so the
hold margin is 7 ps. In R36 it added 304 hold buffers for 298 ends, and
sign-off passed timing and the electrical checks::

    PASS  electrical   13 of 13 items passed
    figures: period_ns=0.943 setup_slack_ns=0.015431 hold_slack_ns=0.003265

The flow's final timing read R36's setup at −1.4 ps against the sign-off
command's +15.4 ps. The flow's own extraction and timing of the top stay 14 to
18 ps pessimistic on setup and 4 to 6 ps optimistic on hold at FF in these
runs; the cause was not found.

Runs R39 to R41 rebuilt the top with the slice of S5 and the supply mesh of
record *Top static IR drop and its power grid*. R39 is the flow at the
committed settings (eight threads): global overflow 3 tracks, routing and the
ECO with no violation, ECO 1.49%, flow setup -1.1 ps and hold +5.9 ps. It is
the layout of sign-off run T3. R40 and R41 tried the ECO with slew margins of
30% and 20% (105 and 120 ps), so that revision B0's 110 ps limit would leave
its ECO less to do. Both lost setup on the band's long hops (flow -17.1 ps,
the result chain and the south taps, behind chains of small buffers), and
R40's sign-off timing missed by 2.6 ps with one pin at 151.4 ps, so the
margin stays at 5%.

.. list-table::
   :header-rows: 1

   * - Run
     - ECO slew margin
     - ECO changes
     - Flow setup / hold (ps)
     - Sign-off (``--only slack,electrical``)
   * - R39
     - 5%
     - 1.49%
     - −1.1 / +5.9
     - whole run T3
   * - R40
     - 30%
     - 2.96%
     - −17.1 / +6.0
     - setup −2.6 ps, one pin at 151.4 ps
   * - R41 (three threads)
     - 20%
     - 1.85%
     - −17.1 / +6.6
     - not run

Not checked in these runs: the sign-off command's other groups, flat timing,
and the clock skew and layout targets. The counters' spread up the middle
channel is left as it is; it costs the scan hops their hold margin and the
counter gates their subtrees, and is a candidate for a fence of its own.
