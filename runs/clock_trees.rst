Clock trees of the slice and the top
====================================

The flow's own targets for the core clock are a skew of 20 ps in the slice and
25 ps at the top, as ``scripts/measure_targets.tcl`` measures it: the spread
of the late clock arrival over every flip-flop of the level, without the
on-chip variation derate, at SS and at FF. Run R32 and sign-off run S4 left
both over it, with the slice at 22.0 ps and the top at 30.8 ps at SS, and the
top at 27.0 ps at FF. The runs below are named C1 to C8. C1 is the slice made
from its R32 placement with the committed scripts. C2 to C8 are the top's
clock-tree stage and the rest of its flow, through the closing ECO and the
final stage, on a copy of the R32 placement with the R32 slice views. Every
run used three threads. Figures are from the flow's own extraction of each
run unless a row names the sign-off extraction, which read R32 1.6 ps lower
at the top and 0.3 ps lower in the slice.

Slice
-----

The tree builder balanced the slice's tree on wires priced on M2 to M6, the
layers that the clock-tree script gave the clock, while global routing keeps
the clock on M4 to M6. Compared leaf by leaf, the routed R32 slice clocked its
registers 10 to 22 ps earlier than the tree's estimate. Almost all of it came
from the nets above the leaf buffers, whose error ranged from -10.6 to
-19.5 ps from branch to branch, while the leaf nets agreed within -4.1 to
+1.6 ps::

    R32 slice, routed minus estimate, per register (ps)
    all stages  min -21.9  median -15.9  max -10.2
    above leaf  min -19.5  median -15.8  max -10.6
    leaf stage  min  -4.1  median   0.0  max  +1.6

The clock-tree script now prices the clock on the routing layers
(``clock_min_routing_layer`` to ``max_routing_layer``). The tree builder then
reached 8.2 ps by its own estimate, and the routed slice 13.5 ps at SS, with
the error above the leaves down to -6.2 to -13.8 ps.

The balanced tree cost hold on one path. The old tree clocked the idle flags
among the earliest registers, and the new one clocks them at the mean, so the
scan input path ``scan_in[1]`` to ``u_idle.idle[107][0]/SI``, which was the
worst hold path of S4 (+4.6 ps), fell from +6.4 ps to +3.1 ps at the flow's
final stage. That path reads about 10 ps worse routed than at the tree. A
hold margin of 14 ps at the tree left it at +3.1 ps, and 16 ps (and 20 ps)
brought it to +7.4 ps (+7.0 ps), so the tree stage repairs hold with
``clock_tree_hold_allowance`` (4 ps) over the flow's margin.

.. list-table::
   :header-rows: 1

   * - Slice, flow's extraction
     - R32
     - C1
   * - skew SS / FF (ps)
     - 22.3 / 12.2
     - 13.5 / 8.9
   * - skew at the tree's estimate, SS (ps)
     - 18.4
     - 8.8
   * - insertion mean SS / FF (ps)
     - 246.7 / 152.0
     - 236.3 / 147.3
   * - slice view's clock tree latency SS / FF (ps)
     - 246.1 / 151.6
     - 232.8 / 145.0
   * - setup / hold at the final stage (ps)
     - +28.8 / +6.4
     - +39.6 / +7.4
   * - hold buffers, share of cell area
     - 486, 0.91%
     - 637, 1.23%
   * - memories clocked early, FF / SS (ps)
     - 27.9 / 38.8
     - 29.9 / 39.5
   * - utilization, SLVT share
     - 53.27%, 4.10%
     - 53.22%, 5.09%

C1 is commit f2198b8, made with ``make`` from the R32 placement through the
views (the GDS was not made). Other tries on the slice, judged routed: a
``-max_skew`` of 5 ps built the same tree as 20 ps; ``-apply_ndr none`` gave
13.8 ps; building the tree without timing left no net early enough for the
memories' feeds and the stage stopped.

Top
---

R32's top tree is the tree builder's: 18 to 21 buffer levels from the clock
port to every register, about 540 ps at SS, with the slices' clock pins at
290 to 300 ps. Its estimate at the tree stage gave 24.2 ps, and the routed top
32.4 ps (30.8 ps in sign-off). The routed top clocked its registers 9 to 30 ps
earlier than the estimate, by more at the two ends of the strip (-42 to
-50 ps at x under 100 um and over 800 um) than in the middle (-26 ps), and
stages with wires over 80 um carried most of it (-2.4 ps a stage against
-0.5 ps for short ones, in C2). Where the tree wandered through the middle of
the south band, the routed stages were slower than estimated instead. The
error follows the tree's shape, not its depth alone, so a shallower tree of
the tree builder's does not help.

The planned structure was then built in ``flow/top/cts.tcl`` on a branch of
the flow that was not kept (see the end of this record). The tree
builder first makes the trees behind the clock gates. A trunk of BUFx16f
buffers runs along the middle of the north band from the middle of the row of
slices, split in halves down to one tap above each slice's clock pin, with a
buffer at most 120 um from the last, so that mirrored branches carry equal
wire and equal cells. Each tap drives a north tap, which takes the slice's
clock pin and the registers and gates above the middle height of the slices,
and a BUFx24 drop, one straight wire over the slice on M7 to a south tap in
the south band, which takes those below. The tree builder then builds a tree
below each tap and the register port's clock tree in one call. Each north
tap's tree delays its registers to the slice's latency from its view. Taps
whose registers come out early get buffers ahead of the tap buffer, and each
leaf net's driver is sized, or gets one buffer ahead of it, to bring its
registers to the same target (two passes). Every object is found by query:
the slices by their block masters on the clock port's net, the bands by the
slices' edges and the core, the gates by their cells.

On the trunk the routed arrival was 30 to 38 ps earlier than the estimate at
the taps, and the drop's 177 um wire 9 to 11 ps faster than its estimate at
both corners, so the south taps came out early by about 12 ps at SS (C4). The
stage therefore aims the south taps ``clock_drop_allowance`` later than the
north ones. Because that delay is made of cells, it shrinks at FF while the
wire's error does not, and the south taps then come out late at FF.

.. list-table::
   :header-rows: 1

   * - Top run
     - Tree
     - Estimate SS (ps)
     - Routed SS (ps)
     - Routed FF (ps)
     - Insertion SS (ps)
     - Setup / hold, final (ps)
   * - R32
     - tree builder, 60 um between buffers
     - 24.2
     - 32.4 (sign-off 30.8)
     - 27.0
     - 530
     - -56.8 / +3.2
   * - C2
     - tree builder, 200 um, BUFx8 to BUFx24
     - 20.2
     - 37.6
     - 33.6
     - 516
     - -59.4 / +0.9
   * - C3
     - tree builder, no non-default rule
     - 24.2
     - 43.6
     - 27.1
     - 540
     - -43.6 / +1.8
   * - C4
     - trunk, north and south taps, no allowance
     - 13.3
     - 37.6
     - 28.1
     - 557
     - -31.1 / +6.1
   * - C5
     - trunk, allowance 12 ps
     - 20.5
     - 24.2
     - 38.6
     - 563
     - -50.2 / +0.8
   * - C6
     - trunk, allowance 6 ps (committed)
     - 15.1
     - 27.4
     - 31.2
     - 559
     - -46.3 / +1.4
   * - C7
     - trunk, allowance 9 ps
     - 19.4
     - 26.1
     - 32.8
     - 561
     - -46.5 / +2.1
   * - C8
     - trunk, drops down the channels, buffers every 60 um, no allowance
     - 13.8
     - 31.6
     - 34.2
     - 565
     - -45.8 / +5.5

The top therefore still misses its target. With the committed allowance of
6 ps (C6) the routed skew is 27.4 ps at SS and 31.2 ps at FF, against R32's
32.4 ps and 27.0 ps. The extremes are a few small groups of registers, and
the middle 99% of the registers spread over 21.4 ps at SS and 22.3 ps at FF::

    C6, routed, SS  spread 27.4 ps, 0.5% to 99.5% 21.4 ps
        earliest u_result_chain.hop_valid[3]   545.4 ps (south tap 6)
        latest   u_cmd_engine.hub_payload[*]   572.8 ps (north tap 5, hub gate)
    C6, routed, FF  spread 31.2 ps, 0.5% to 99.5% 22.3 ps
        earliest g_meter[15].tokens[*]         336.3 ps (north tap 2, token gate)
        latest   u_verdict_merge.merge_*       367.5 ps (south tap 4)

C8 tried to keep the south taps' path made of cells, as the north taps' is,
by running each drop down the channel beside its slice with a buffer every
60 um instead of one wire over the slice. It read worse at both corners, so
the committed script keeps the drops over the slices.

The remaining error lies between the tree's estimate and the extracted
wires, and differs by corner: the south taps need about 10 ps more at both
corners, and a delay made of cells gives 6 ps at FF for every 10 ps at SS.
Balancing the taps on the routed and extracted top, in the closing ECO,
would measure what the clock-tree stage can only estimate; that stage is not
part of this change. The trunk also raised the insertion delay at the tree's
estimate from 559 to 608 ps at SS, because the taps are balanced to the
latest one, and the routed mean from 530 to 559 ps. The slices' clock pins
arrive at 288 to 305 ps (R32 287 to 292 ps), and setup at the final stage
improved from -56.8 to -46.3 ps while hold fell from +3.2 to +1.4 ps. The
final top holds 45,823 cells against 43,774 (cell area 6,994 against
6,670 um2, SLVT 8.6% against 6.4%), and the clock-tree stage takes about
five minutes on three threads, most of it in the leaf trim.

Report lines from the clock-tree stage of C6::

    clock tree: trunk of 39 buffers to 15 taps, 717 sinks moved to the taps
    clock tree: pass 2 over 727 leaves, 147 drivers sized, 0 buffers put ahead, leaves -6.4 to 4.5 ps from their aim
    measure: top   clk_SS_skew_ps     15.1 ps   <= 25   pass   (tree's estimate)
    measure: top   clk_SS_skew_ps     27.4 ps   <= 25   FAIL   (routed)
    measure: top   clk_FF_skew_ps     31.2 ps   <= 25   FAIL   (routed)

Top with the fenced meters
--------------------------

The slice of C1 was adopted (commit 4b6d984) and signed off in run S5. The
top's trunk was not. Once the aggregate meters' token loops were fenced
(record *Aggregate meter fences*), the tree builder's tree on the fenced
top R39 measured 80.3 ps at SS on the flow's extraction, and C6's trunk
script on the same placement (run R38, three threads) 69.8 ps, with setup at
the final stage at -39.9 ps against R39's -1.1 ps::

    R39, tree builder   clk_SS_insertion_mean_ps 580.7   clk_SS_skew_ps 80.3  FAIL
    R38, trunk          clk_SS_insertion_mean_ps 616.5   clk_SS_skew_ps 69.8  FAIL

On R39 the registers spread over 50 ps (560 to 610 ps) before the tails.
The latest are the meters' dropped counters, which sit outside the fences and
went up the middle channel as far as the north band, so each counter clock
gate drives a subtree of up to four levels. Fencing the counters as well, in
the band's top 20 rows above each loop fence (run R37), overflowed global
routing by 5,029 tracks, and was dropped. The top keeps the tree builder's
tree, and its skew target stays open with these figures in the open items.

Not checked
-----------

No sign-off run was made on C1 or on any top run of this record, and no flat
timing, so their setup and hold figures are the flow's own. The slice of C1
with its memories clocked from BUFx12f was signed off as S5. The top runs used the R32
placement and the R32 slice views. The top has not been run on the new
placement with the aggregate meters' fences, nor against C1's views, whose
clock latency is 13 ps shorter at SS. Runs at another thread count need not
repeat these figures. The committed top script was run again through its
clock-tree stage and repeated C6's report lines, but not routed again. The
slice's GDS was not made. All memory timing rests on the typical-only memory
views, so the memory offsets and the memory paths are estimates.

Release 1.0
-----------

The release run (record *Release 1.0*, commit dbf64e5) measured the same
trees on its own layouts with ``make signoff-scripts`` and
``make signoff-scripts-b0``, on the sign-off extractions: the slice 14.0 ps
at SS and 9.4 ps at FF in both revisions, the top 79.5 ps at SS and 61.9 ps
at FF in A0 and 84.6 ps and 63.0 ps in B0, whose tree is A0's (T6's frozen
check) with new neighbours along its wires. No further attempt at the top's
tree was made in that session, so the item stays open.
