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

Release 1.1: balancing on the routed top
----------------------------------------

The cause was measured on release 1.0's top (R44) with T5's sign-off
extraction, by ``scripts/clock_arrivals.tcl`` and ``scripts/clock_groups.py``
without the on-chip variation derate. Every one of the 894 leaf nets clocks
its registers within 4.6 ps of each other, so the whole 79.5 ps lies between
leaves. The tree is 20 to 24 cells deep. Two things set it. First, the bands
sit apart: the north band's registers arrive at a median of 573 to 578 ps at
SS and the aggregate meters in the south band at 595 to 608 ps, about 20 ps
later. The tree builder's own estimate put both near 589 ps, and the routed
wires move the far leaves by 10 to 30 ps unevenly along the strip. Second,
the tails are gated subtrees. Each counters gate of meters 12 to 23 drives
72 registers up the middle channel through a subtree of its own, six cells
deep from a BUFx16f behind an ICGx3, and its leaves reach 637 to 639 ps. The
main gate of report hop 2 and the gates of south taps 5 to 7 give the other
tails (628 to 632 ps)::

    T5, SS, ps                 pins    min  median    max
    slice clock pins              8  328.3   336.7  344.6
    u_north_spine               884  561.1   573.3  582.7
    u_control_spine             620  559.8   575.4  582.9
    u_cmd_engine                593  568.0   576.1  585.6
    g_report                   1233  568.8   580.7  632.0
    u_agg_bank                  480  584.8   593.5  617.7
    meter tokens                576  575.0   595.8  606.9
    meter bytes                 960  575.4   595.8  637.0
    meter packets               768  575.5   599.2  639.3
    894 leaves, means 560.4 to 638.6 ps, largest spread inside a leaf 4.6 ps

The same table at FF spans 339.6 to 401.2 ps. The early leaves lie near the
root and the late ones at the ends of long wires, and a wire is nearly as slow
at FF as at SS. Between the earliest and the latest leaf, the difference at FF
is 0.85 times that at SS, while a buffer's delay at FF is 0.50 to 0.64 of its
delay at SS.

The closing ECO now balances the tree where the tree builder cannot see it,
on the routed and extracted top (``flow/top/clock_balance.tcl``, called from
``flow/top/eco.tcl``). Each round reads a new extraction. In it, every early
leaf gets a chain of delay buffers ahead of its driver's clock input, so that
the leaf's own routed net keeps its wires and parasitics. The chain is chosen
from six buffers whose delays ahead of a leaf driver were read at both
corners on T5's extraction, and is chosen again from what it really gained.
The aim is a window of 18 ps below the latest leaf at SS and at FF. Each
slice's clock pin is a leaf too, timed with the latest internal latency from
the slice's view (239.7 ps at SS and 149.7 ps at FF), so that the slices'
registers move with the top's. Three rounds are run. After the final routing,
setup and hold are repaired again on the extraction. A leaf that captures a
setup miss may then take one buffer more where the window and its registers'
hold allow.

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Skew SS / FF (ps)
     - Insertion SS (ps)
     - Setup / hold, final (ps)
     - Delay buffers
   * - T5
     - release 1.0 (sign-off extraction)
     - 79.5 / 61.9
     - 587.2
     - +0.9 / +3.2 (sign-off)
     - 0
   * - C9
     - leaves only, slices left as they were
     - 28.5 / 30.1
     - 645.0
     - -8.4 / +3.8
     - 2,290
   * - C10
     - slices as leaves, a first pass at the tree's estimate
     - 27.8 / 23.9
     - 646.0
     - -26.6 / +6.1
     - 2,131
   * - C11
     - delay shared ahead of tree cells first, then leaves
     - 32.0 / 31.5
     - 625.6
     - -12.2 / +7.4
     - 978
   * - C14
     - three leaf rounds on the routed top only
     - 20.2 / 21.8
     - 626.7
     - -17.2 / +6.3
     - 1,914
   * - C17
     - C14, with repair again after the final routing
     - 21.6 / 22.1
     - 626.6
     - -2.4 / +6.3
     - 1,914

Figures are the flow's own extraction unless a row says otherwise. C9 to C11
ran the tree and the rest of the flow from R44's placement, and C14 and C17
the closing ECO and the final stage from R44's routed database, all on eight
threads. In C9 the slices stayed where the tree builder had put them. Their
registers then arrived about 80 ps before the top's, and the ECO added 1,115
hold buffers for it. C10 timed the slices with their views and added 174. The
tree's estimate showed no spread worth a chain, so the first pass in C10 did
little. Sharing delay ahead of tree cells (C11, C12) kept more setup margin,
but the chains that the later rounds chose below it did not settle. C12 ended
at 34.2 and 33.3 ps, and C13, with a 16 ps window, had 500 leaves left outside
it in every round and was stopped. In C14 the rounds settled, with 8 to 11
leaves left up to 3 ps outside the window. Its one setup miss, a 370 um hop of
the result chain, came from routing after the repair, so C17 repairs again on
the routed extraction.

The sign-off command's timing group ran on C10 and C11 as T7 and T8. Setup
read -21.5 ps and -8.9 ps, which is 5.1 ps and 3.3 ps better than the flow's
figures, and hold passed. Both runs also failed on the delay buffers' output
nets, which read with no or partial parasitics (2,015 nets and 889 nets).
Each such net carried the name of its buffer, and a Verilog module keeps nets
and instances in one scope. The nets now take their own names (``_net``
after the buffer's name).

C18 is C17 with the nets named apart. The sign-off command's timing group
passed on it as T9 (42 of 42 slack items, setup +2.3 ps at SS, hold +4.2 ps
at FF, and every net with its parasitics). On T9's extraction the project's
measurement reads a skew of 21.2 ps at SS and 22.7 ps at FF, with a mean
insertion delay of 632.6 ps at SS and 387.7 ps at FF, and the slices' clock
pins at 382.8 to 387.2 ps at SS::

    C18 on T9's extraction
    measure: top   clk_SS_insertion_mean_ps              632.6 ps   no target          info
    measure: top   clk_SS_skew_ps                         21.2 ps   <= 25              pass
    measure: top   clk_FF_insertion_mean_ps              387.7 ps   no target          info
    measure: top   clk_FF_skew_ps                         22.7 ps   <= 25              pass

Revision B0's ECO ran on C14 and C18 with the flow's extraction (B14, B15).
It changed 2.14% and 2.21% of the top's instances, left no touch-up repeater
driven by another (0 of 108 and 0 of 156), and left hold at +5.0 ps with B0's
10 ps uncertainty. On B15 the final routes took setup from +1.8 ps after the
repair to -13.2 ps, so the touch-up rounds of B0's second pass now repair
setup as well.
The skew of B0 was not measured on these trials. In the release run, B0's
top (B20, T13's extraction) reads 28.4 ps at SS and 30.0 ps at FF on A0's
frozen tree, since the ECO's routes add capacitance to the leaf nets; that
item is open (record *Revision B0 ECO*, section *The top's clock skew in
B0*).

The balance has costs. The mean insertion delay rises from 587 to about
627 ps at SS, and the added delay sits in the uncommon part of every path
between leaves. The on-chip variation derate therefore takes more from such paths,
by an estimate of 5% of about 40 ps on each side, and the repair after
routing wins that back. C17 adds 1,914 delay buffers of BUFx2 to BUFx6f with
197 um2 of area, 2.8% of the top's cell area. The window
cannot be much narrower than 18 ps while the late leaves are late by their
wires. The tree builder's tree itself, its depth and its gated subtrees are
unchanged. The trunk of the plan was not tried again on the fenced top.
