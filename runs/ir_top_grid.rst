Top static IR drop and its power grid
=====================================

Run T2, the whole sign-off run on the routed top R32, failed the IR check on
both rails against the top's 2% share of the specification's 3%::

    fail drop/VDD: 4.074 % (at most 2), 28.5 mV at u_slice_2 (286.706, 102.864)
    fail drop/VSS: 4.3013 % (at most 2), 30.1 mV at u_slice_0 (54.23, 102.6)

The slice alone drops 0.49% (S4), so the fault lay in the top's grid above
M6. Runs I1 and I2 below are the sign-off command's IR check alone
(``--only ir``) on copies of the R32 database whose supply wires were removed
and built again by the committed ``flow/top/power.tcl``, with T2's bump feed
points and power. Signal routing, placement and the slices are R32's.
``scripts/ir_map.py`` draws the maps in ``doc/images`` from a run's ir folder:
``ir_top_t2.png`` before and ``ir_top_i2.png`` after.

Cause
-----

Each slice draws 75.87 mW, 108 mA per rail on 108 x 158.76 um (4.4 W/mm2).
Sign-off gives M7, M8 and M9 0.401 ohm a square, M6 0.38, and each V6 and V7
cut 8.2 ohm and each V8 cut 6.3 ohm. In R32 each rail had one 1.6 um M9 strap
under each column of bumps and one 1.6 um M8 strap along each row, both every
50 um, and 0.544 um M7 straps every 10.8 um. The current files of T2 give:

- Each of the 76 bumps of a rail carried 11.5 mA on average and up to 16.6 mA
  (VDD) and 20.6 mA (VSS). All of it entered at the one V8 array (196 cuts)
  where the bump's M9 and M8 straps cross. The M9 strap reached no other M8
  strap of its rail, so the pad's other four feed points carried almost
  nothing (52 mA summed over all M9 segments of VDD, against 877 mA through
  the V8 arrays).
- Current then ran up to 25 um along the M8 strap (0.251 ohm/um), 8 to 12 mV
  from a bump to the midpoint, and up to 25 um along the M7 straps (0.737
  ohm/um) between M8 straps of their rail, 7 to 17 mV. These two made up
  most of the 28.5 and 30.1 mV.
- Over slice 2 each rail had 6 V8 arrays of 196 cuts, 30 V7 arrays of 147
  cuts and 370 V6 arrays of 28 cuts onto the slice's 37 M6 pins. The busiest
  arrays drop 0.7 mV (V8, 20.6 mA), 0.2 mV (V7, 3.9 mA) and 1.6 mV (V6, 5.6
  mA), so the cuts were not the cause.

Attempt 1: a dense M8 and M9 mesh (run I1)
------------------------------------------

Each rail got a 1.8 um strap every 10 um on M8 and on M9 (commit d80c09f),
the rails alternating every 5 um. Ten is the 50 um bump pitch over an odd
number, so every bump keeps a strap of its own rail under its centre, and
``scripts/power_sources.py`` writes the same 380 and 361 feed points from the
new DEF. The mesh stops half a pitch inside the core, because an M8 strap in
the north band's last 5 um made pdngen lengthen 88 VDD M7 straps by 2.1 um
into the band. Each rail's mesh went from 12.5 to 2.23 ohm a square, and M7
now runs at most 5 um to an M8 strap of its rail. Over slice 2 each rail has
165 to 176 V8 arrays of 256 cuts and 150 to 160 V7 arrays of 161 cuts. Run I1
gave::

    pass drop/VDD: 1.7564 % (at most 2), 12.3 mV at u_slice_2 (286.706, 102.864)
    pass drop/VSS: 1.9794 % (at most 2), 13.9 mV at u_slice_0 (54.23, 102.6)

The slices' figures spread from 1.10% to 1.98% with the position of the M7
straps over them. The solver that the check runs models a slice as one node,
tied through 1 mohm to the middle of every pin shape. A slice's M6 pin is
three shapes, the full strap and a 32 nm piece at each end, so the slice's
current leaves the grid at the middle and both ends of each M6 pin, and the M6
between there and the nearest M7 strap counts at 1.32 ohm/um. In I1 the middle
of slice 2's VDD pin at y = 102.98 um took 0.93 mA over 3.5 um and 0.51 mA
over 7.3 um, 4 to 5 mV.
Slice 3, whose centre line had straps of both rails within 0.8 um, dropped
1.10% on VSS against 1.98% on slice 0.

Attempt 2: M7 straps aligned with each slice (run I2)
-----------------------------------------------------

The slice grid got its own M7 straps (commit 27faa81), eleven pairs per slice
at 10.67 um: the first VDD strap flush with the slice's west edge, the last
VSS strap flush with its east edge and the sixth pair across the centre line,
joined to the M8 mesh. The bands and channels keep the top grid's 10.8 um
straps. Run I2 gave::

    pass drop/VDD: 1.3961 % (at most 2), 9.77 mV at clkbuf_leaf_51_clk (694.062, 68.31)
    pass drop/VSS: 1.5357 % (at most 2), 10.8 mV at u_slice_0 (54.23, 102.6)

The slices now drop 0.89% to 1.27% on VDD and 0.74% to 1.54% on VSS. The
worst VDD pin is a clock buffer in the channel between slices 5 and 6, whose
VDD M7 strap at x = 693.79 um gave way to the slice grid's halo, so pdngen's
channel strap at 697.36 um feeds it. The worst VSS figure is slice 0 at the
west end, where the first column of VSS bumps stands at x = 37.9 um. What
remains is mostly the spread from each bump through the mesh.

.. list-table::
   :header-rows: 1

   * - Run
     - Grid above M6
     - VDD
     - VSS
     - Worst slice, VDD / VSS
     - Best slice, VDD / VSS
   * - T2
     - M8, M9 1.6 um every 50 um; M7 every 10.8 um
     - 4.07%
     - 4.30%
     - 4.07% / 4.30%
     - 3.04% / 2.44%
   * - I1
     - M8, M9 1.8 um every 10 um; M7 as T2
     - 1.76%
     - 1.98%
     - 1.76% / 1.98%
     - 1.21% / 1.10%
   * - I2
     - as I1; M7 over each slice aligned with its pins
     - 1.40%
     - 1.54%
     - 1.27% / 1.54%
     - 0.89% / 0.74%

A third attempt would have widened the mesh. The router's pdngen dropped a
second set of M8 or M9 straps whenever straps over 1 um wide stood less than
1.5 um apart (0.98 um straps at 0.69 um were dropped too), so a rail keeps
about 2 um of metal in every 10 um. The 2 um maximum width would gain about
10% of the mesh's share, so it was not run.

Routing tracks
--------------

M8 and M9 carry no signal. In I1, M1 to M7 are as in R32 but for the two
channel straps in the middle channel (x = 580.43 and 581.20 um), which grow by
0.38 um at one end. No signal wire of R32 lies within spacing of any supply
strap (0 of 5,862 M7 segments). In I2, each slice has eleven M7 pairs instead
of ten, which block about 250 of its 1,687 M7 tracks instead of 228. Each
channel still has an M7 strap of each rail, and pdngen's channel straps with
their M5 and M6 pieces moved in two channels (after slices 2 and 5). 140
signal segments of R32 on M5 to M7, on 99 nets, lie within spacing of the new
straps, so the top must be placed and routed again from its floorplan. The top
has 21.7 mm of M7 wire, 3% of its wiring (T2).

Checks and what was not checked
-------------------------------

The floorplan stage, run from R32's synthesized netlist with these scripts,
builds the same supply wires as the I2 copy, layer by layer, and
``power_sources.py`` writes the committed feed points from its DEF. The vias
follow the settings' cut pitches (0.078 um for V6 and V7, 0.114 um for V8).
The I2 grid passes the sign-off grid check (run G2, 7 of 7 items): every
supply pin is on its net, and each net is in one piece and fed. The router's
rule check (``drt::check_drc`` with fixed pairs, the whole die) found
no violation on R32, none on the I1 grid, and none on the I2 grid once the 99
nets that meet its new straps were unrouted. On the I2 grid with R32's wiring
left in place it found 141, all between those nets and the new M6 and M7
straps and their V6 cuts (96 shorts, 32 metal spacing, 7 cut spacing, 3 cut
shorts, 3 others).

The sign-off DRC check (run D2) ran on a GDS of the I2 grid with those 99
nets unrouted and was stopped unfinished, after 115 of its 380 windows, for
lack of time. In those windows the deck marked nothing on V6 to V9 or M7 to M9
but the via enclosure rules V6.M7.AUX.2 and V7.M8.AUX.2, which the check
counts as stock.

Not checked: the whole DRC, routing, antenna and LVS checks on a routed top
with the new grid, and timing after the top is routed again. Current density
is not judged (the kit gives no limit). The drop figures rest on the
workload's power, 614.1 mW in T2, I1 and I2 alike (606.9 mW of it the slices'
own runs), and on the slice's abstract, as the check models them.
