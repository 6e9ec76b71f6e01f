Velveteen-QER integration notes
===============================

Velveteen-QER is the per-session rate and quota enforcer of the user-plane
DPU, one instance per direction. It is a hard block, a strip of
949.97 × 196.56 um between the packet parser on its north side and the traffic
manager on its south side, with its control connections at the east end. The
interface specification defines its behaviour at the ports and registers.
These notes cover what you must provide around it.

The block comes in two revisions. A0 is built to the specification's
targets. B0 adds the aging guard band by a timing ECO on A0's routed
databases. Its hold uncertainty is 10 ps instead of 5 ps and its maximum data
transition 110 ps instead of 150 ps, and every other target is unchanged. B0
keeps A0's memories, clock tree and RTL, and with them the outline, the pins,
the supply grid and the behaviour at the ports. What follows holds for both
revisions unless it names one.


Outline and pins
----------------

Place the block with its long side east to west, the packet parser along its
north edge and the traffic manager along its south edge. The top level
``qer_top`` holds a south band, a north band and an east end, and the eight
session slices stand in one row between the bands, slice 0 at the west end.

.. list-table::
   :header-rows: 1
   :widths: 24 28 48

   * - Region
     - Size (um)
     - Lower-left corner (um)
   * - die
     - 949.97 × 196.56
     - 0, 0
   * - core
     - 949.10 × 195.48
     - 0.432, 0.54
   * - south band
     - 924.91 × 22.68
     - 0.432, 0.54
   * - slice row
     - 924.91 × 158.76
     - 0.432, 23.22
   * - north band
     - 924.91 × 14.04
     - 0.432, 181.98
   * - east end
     - 24.19 × 195.48
     - 925.344, 0.54

Each group of pins faces its neighbour. Pins are at least two tracks apart,
and the block's LEF view gives each pin's exact position.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 50

   * - Edge
     - Layer
     - Pins
     - Ports
   * - north, the 120 um around the middle (x = 474.98 um)
     - M5
     - 67
     - ``clk`` at the middle, ``desc_valid``, ``desc_ready``, ``desc_data``
   * - south, the 120 um around the middle
     - M5
     - 34
     - ``vrd_valid``, ``vrd_data``, ``rst_n``
   * - east, the whole edge
     - M4
     - 196
     - ``rpt_*``, ``cfg_*``, ``clk_cfg``, ``rst_cfg_n``, ``scan_*``

The block routes its signals on M7 and below and uses M8 and M9 for its
supply mesh only. Its LEF view blocks every layer from M1 to M9 over the
whole outline, so route no chip signal across the block.


Session slices
--------------

The slice ``qer_slice`` is hardened once and placed eight times as
``u_slice_0`` to ``u_slice_7``, all at orientation R0, with their lower edges
on the south band at y = 23.22 um. Channels of 8.208 um separate the slices,
except the middle channel between slices 3 and 4, which is 11.664 um wide.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Instance
     - Lower-left x (um)
     - Instance
     - Lower-left x (um)
   * - ``u_slice_0``
     - 0.432
     - ``u_slice_4``
     - 468.720
   * - ``u_slice_1``
     - 116.640
     - ``u_slice_5``
     - 584.928
   * - ``u_slice_2``
     - 232.848
     - ``u_slice_6``
     - 701.136
   * - ``u_slice_3``
     - 349.056
     - ``u_slice_7``
     - 817.344

A slice is 108.00 × 158.76 um and routes its signals on M6 and below. Its
pins are on M5. The north edge holds ``clk`` at its middle and, between the
two key and policy memories, the stage-3 word, the control spine,
``rst_n``, ``scan_en``, ``scan_in`` and ``clear_done`` (128 pins). The south
edge holds the verdict and command result over the south-west logic and the
reports and ``scan_out`` over the south-east logic (140 pins). Each slice
port leaves 40% of the core period outside the slice, counted from the mean
clock arrival, for the tap registers in the bands above and below it.

The slices come inside the top's GDS, so you do not place or route them. You
need the slice's own views only to read the top's netlist with its hierarchy
or to time the block flat.


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Signal
     - Pin
     - What to provide
   * - ``clk``
     - north edge, middle
     - the core clock at 1.06 GHz, from the same tree as the packet parser's
       and the traffic manager's interface registers
   * - ``clk_cfg``
     - east edge
     - the register-port clock at 200 MHz, with no phase relation to ``clk``
   * - ``rst_n``
     - south edge, middle
     - core reset, active low, any timing on assertion, held low with ``clk``
       running for the time that the interface specification gives under
       Resets
   * - ``rst_cfg_n``
     - east edge
     - register-port reset, active low, likewise with ``clk_cfg`` running

The block is timed with these clocks, setup at SS (0.63 V, 100 C) and hold
at FF, with 5% on-chip variation. Only the hold uncertainty differs between
the revisions.

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 16 16 16

   * - Clock
     - Mode
     - Period
     - Setup uncertainty
     - Hold uncertainty, A0
     - Hold uncertainty, B0
   * - ``clk``
     - functional
     - 943 ps
     - 28 ps
     - 5 ps
     - 10 ps
   * - ``clk_cfg``
     - functional
     - 5 ns
     - 28 ps
     - 5 ps
     - 10 ps
   * - both
     - scan shift
     - 10 ns
     - 28 ps
     - 5 ps
     - 10 ps

Assert both resets at power-up. Each reset can also be asserted alone, and the
block keeps every port idle while the logic behind it is in reset. After
``rst_n``, the block is ready for descriptors and register requests once its
table clear has finished, which ``desc_ready`` shows. Register requests wait
for the clear by themselves, so software needs no delay after a reset.

Each reset enters through two-flop synchronizers, which assert at once and
release on their own clock, and the logic behind them is reset
synchronously. Because the synchronizers retime the release, a reset pin has
no removal check against its clock. The constraints bound each reset pin to
one core period (943 ps) up to its synchronizers. For ``rst_n`` the bound
goes on through the clear arcs of the three port synchronizers to
``desc_ready``, ``vrd_valid`` and ``rpt_valid``, and since each port keeps its
output budget, assertion must reach them within 563, 563 and 473 ps of the
pin. Sign-off run T30 read 483.6, 460.2 and 387.7 ps. ``cfg_ack`` keeps a
2.5 ns output budget, longer than the period, so no layout can meet that
bound there. For it the check bounds ``rst_cfg_n`` to its synchronizer alone.
In the router's timer on T30's extraction, ``rst_cfg_n`` reached the
synchronizer 233 ps after the pin, and ``cfg_ack`` fell, through one clear
arc and one gate, 826 ps after the pin.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Synchronizer
     - Reset
     - What it resets
   * - ``u_desc_reset``
     - ``rst_n``
     - north band and, through the tap registers, the slices
   * - ``u_vrd_reset``
     - ``rst_n``
     - south band
   * - ``u_east_reset``
     - ``rst_n``
     - command engine, control spine and report merge
   * - ``u_ready_reset``
     - ``rst_n``
     - gates ``desc_ready``, beside its pin
   * - ``u_verdict_reset``
     - ``rst_n``
     - gates ``vrd_valid``, beside its pin
   * - ``u_report_reset``
     - ``rst_n``
     - gates ``rpt_valid``, beside its pin
   * - ``u_cfg_reset``
     - ``rst_cfg_n``
     - the register port on ``clk_cfg``, and gates ``cfg_ack``

The three port synchronizers drive nothing else, so ``desc_ready``,
``vrd_valid`` and ``rpt_valid`` fall as soon as ``rst_n`` is asserted,
without a clock edge, and ``cfg_ack`` falls with ``rst_cfg_n``. Drive the reset
pins from a register or a reset tree of the chip, not from logic that can
glitch. The register port and the core exchange their handshake through
two-flop synchronizers, so you need no relation between the two clocks.


Port timing
-----------

Each budget below is the part of the period used outside the block, counted
from the mean clock arrival at the block's port registers. Your clock tree
must therefore balance the block's insertion delay, which its timing views
give, against the registers of the neighbour on the other side. Every
functional budget holds in both modes and both revisions.

The block's clock latency from ``clk`` is given below, from the release 1.1
top (run T22's extraction, without the on-chip variation derate, as the
project's layout-target and flat-timing checks read it in the release run of
commit 9a7e7ab). Revision B0 keeps A0's clock tree, and its routes move the
arrivals by about a picosecond: on run T23's extraction the top's registers
arrive at a mean of 637.3 ps at SS (625.7 to 645.5 ps) and 391.7 ps at FF
(384.1 to 405.0 ps), the slices' clock pins at 386.6 to 392.0 ps and 237.0
to 242.9 ps, and the slices' registers as in A0 within 0.4 ps. The slices'
own registers are clocked through the slices' clock pins and sit a little
before the top's.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Clock arrival from ``clk``
     - SS
     - FF
   * - Top registers, mean
     - 636.2 ps
     - 390.9 ps
   * - Top registers, earliest to latest
     - 621.9 to 644.0 ps
     - 383.8 to 404.8 ps
   * - Slices' clock pins
     - 386.7 to 392.0 ps
     - 237.2 to 242.9 ps
   * - Slices' registers
     - 610.2 to 629.7 ps
     - 376.4 to 391.6 ps
   * - ``clk_cfg`` registers, mean
     - 220.6 ps
     - 132.6 ps

.. list-table::
   :header-rows: 1
   :widths: 32 14 18 36

   * - Ports
     - Clock
     - Outside budget
     - Neighbour
   * - ``desc_valid``, ``desc_data``, ``desc_ready``
     - ``clk``
     - 380 ps
     - packet parser, north
   * - ``vrd_valid``, ``vrd_data``
     - ``clk``
     - 380 ps
     - traffic manager, south
   * - ``rpt_valid``, ``rpt_data``, ``rpt_ready``
     - ``clk``
     - 470 ps
     - report DMA, east
   * - ``cfg_*``
     - ``clk_cfg``
     - 2.5 ns
     - control processor, east
   * - ``scan_*``
     - the chain's clock
     - 40% of the period
     - test controller, east

The block was timed with every input driven by ``BUFx2_ASAP7_75t_L`` and every
output loaded with 8 fF. Drive each input at least as strongly, keep each
output's load within 8 fF, and keep the transition at each pin within the
revision's limit, 150 ps in A0 and 110 ps in B0.

The verdict port has no ready. The traffic manager must take a verdict in
every cycle in which ``vrd_valid`` is high. The report DMA can hold
``rpt_ready`` low for as long as it needs, because reports wait inside the
block and never slow the verdicts.


Power
-----

Supply pins and bumps
~~~~~~~~~~~~~~~~~~~~~

The block has one supply, ``VDD`` and ``VSS``. Its supply pins are the M9
straps of its mesh. Each rail has a 1.8 um strap on M9, running north to
south, and one on M8, running east to west, every 10 um, with the two rails
5 um apart, and vias join the straps of a rail where they cross. The chip's
flip-chip bumps feed the M9 straps, VDD and VSS each on a 50 um grid, with the
rails staggered by 25 um and each bump on a 16 um pad. The bump pitch is
five mesh pitches and the stagger two and a half, so a strap of its own rail
runs under the centre of every pad.

.. list-table::
   :header-rows: 1
   :widths: 12 58 15 15

   * - Rail
     - Pad centres (um)
     - Columns
     - Rows
   * - VDD
     - x = 12.932 + 50i, y = 13.04 + 50j
     - 19
     - 4
   * - VSS
     - x = 37.932 + 50i, y = 38.04 + 50j
     - 19
     - 4

Place the block so that the chip's bump grid falls on these centres, and keep
the pattern over the whole block, the bands and the east end included. The
sign-off IR check feeds the mesh at these pads, at five points 4 um apart
along the strap under each pad: 380 points on VDD and 361 on VSS, because the
north row of VSS pads reaches past the end of its straps. The points stand
under ``[power]`` in the top's sign-off configurations, written by
``scripts/power_sources.py`` from the top's DEF.

Below the mesh, M7 straps run north to south every 10.8 um over the bands,
the channels and the east end, and M6 and M5 straps beneath them reach the
M1 and M2 rails of the top's own cells.

Slice supply
~~~~~~~~~~~~

A slice's supply pins are its M6 straps, a VDD and VSS pair every 4.32 um,
each running across the slice's whole width. Over each slice the top lays M7 straps of its own,
eleven pairs 10.672 um apart, the first flush with the slice's west edge, the
last flush with its east edge and the sixth across its centre line. Vias join
them to every M6 pin below and to the M8 mesh above. They stand at the pins'
ends and middle because the sign-off IR check draws each slice's current at
those three points of every M6 pin.

IR drop
~~~~~~~

The specification allows a static drop of 3% per rail from the bumps to the
cells. The drops of the two levels add, so the 3% is shared. The drop in the
package and the bumps is the chip's own.

.. list-table::
   :header-rows: 1
   :widths: 10 10 36 44

   * - Level
     - Share
     - Measured from
     - Figure on record
   * - slice
     - 1%
     - its M6 pins to its cells and memories
     - A0: 0.56% on VDD, 0.55% on VSS (run S20); B0: the same (S21)
   * - top
     - 2%
     - the bump pads to its own cells and to the slices' M6 pins, each slice
       drawing its own run's current
     - A0: 1.42% on VDD, 1.55% on VSS (T22); B0: the same (T23)

These are the sign-off command's static figures from the release run of
commit 9a7e7ab (record *Release 1.1*), on the 10 um M8 and M9 mesh with M7
straps over each slice (record *Top static IR drop and its power grid*). B0
leaves the grid as A0 has it, and its figures equal A0's to the digits shown.

The 80 memories draw 144 mW at their specified power, 3.0 mW for each
256x128 macro and 1.5 mW for each 128x64 macro. The block drew 623.8 mW at TT
on the testbench's workload in run T22 and 623.9 mW in B0 (T23,
``runs/signoff.csv``), an estimate because its memories count at that
specified power. Both count each slice at the power of the same shared phase
of its own run (76.7 mW, S20 and S21). Release 1.0's 647.8 mW for B0 counted
each slice over its whole workload run, before the slice's B0 power window
was corrected, and is not comparable.


Hand-off views
--------------

``make handoff`` builds both revisions of both levels and gathers their views
in ``build/handoff/a0`` and ``build/handoff/b0``, a folder for each level.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Contents
   * - ``LEVEL.odb``
     - the routed database of the router (OpenROAD's format), with the
       fillers and the supply grid. The top's names the slice as a macro.
   * - ``LEVEL.gds``
     - the layout. The top's holds the slices' layout of the same revision.
   * - ``LEVEL.lef``
     - outline, pins and obstructions
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing views at SS, TT and FF, each written on its own corner
   * - ``LEVEL.v``
     - the routed netlist, with scan chains, clock tree and repair buffers
   * - ``LEVEL.spef``
     - parasitics of the routed layout, one extraction for every corner
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_common.sdc``
     - A0's constraints by mode, which both read the common file
   * - ``b0/LEVEL_b0_func.sdc``, ``b0/LEVEL_b0_shift.sdc``
     - in ``build/handoff/b0`` only, B0's constraints, which read A0's from
       the folder above and add the guard band

The constraints read ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, which
counts each port delay from the mean clock arrival at the block's registers.
Outside that installation you need a procedure that does the same. Read the
functional constraints with ``SIGNOFF_MODE`` set in the environment to time
them as sign-off does, with ``scan_en`` held low. Without it, ``scan_en`` is
left free for the flow, and the top's constraints give the flow's multicycle
paths through the scan ports.

The memories have no layout in this kit. Their cells, ``fakeram_256x128`` and
``fakeregfile_128x64``, stay empty in every GDS file and were judged by their
LEF views, so your GDS merge must supply them.

A0 and B0
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - View
     - B0 against A0
   * - LEF, outline, pins, supply grid
     - the same. B0's sign-off holds its ports, pins, pin order, outline,
       logic and clock tree to A0's layout.
   * - GDS, netlist, SPEF
     - the B0 ECO adds hold and transition repair buffers and resizes cells,
       at most 3% of each level's instances. The slice's other cells keep
       their places, and at the top a resized cell can shift to fit.
   * - Liberty
     - written from the B0 database with the B0 constraints, so its arcs
       include the repair on port paths
   * - SDC
     - A0's, with hold uncertainty 10 ps and maximum transition 110 ps

In release 1.0 the ECO changed 5 of the slice's 27,277 instances (0.02%) and
900 of the top's 47,631 (1.89%): runs B11 and B12 of the record *Revision B0
ECO*.

Estimates
~~~~~~~~~

The memories have a typical timing view only. Every corner uses it, derated
by 10% where other cells take the 5% on-chip variation, so these figures are
estimates in both revisions:

* setup slack at SS and hold slack at FF on every path that starts or ends
  at a memory, and so the slack figures of the slice and of the top
* the arcs of the slice's timing views from ``in_row0`` and ``in_row1``,
  which reach the key and policy memories' address pins directly
* the early memory clock (at least 25 ps early at FF), which covers the
  memories' hold need, and B0's hold repair beside the memories
* power and IR drop, which take the memories' specified power

Every port of the top starts or ends at a register in a band or the east end,
so the arcs of the top's timing views do not pass through a memory.

The timing, transition and IR figures of each revision come from its whole
sign-off run, on ``signoff/qer_slice.toml`` and ``signoff/qer_top.toml`` for
A0 and ``signoff/qer_slice_b0.toml`` and ``signoff/qer_top_b0.toml`` for B0.
A recorded run writes its figures to ``runs/signoff.csv``, the README's table
gives the latest of each, and ``signoff/pending`` lists what is still open.


Control plane
-------------

The enforcer does only what the control plane sets up. Your software must do
the following.

* **Allocate keys.** The hash in the interface specification maps every key
  to two candidate rows, and random keys fill only about half of them. Pick
  each session's key (as you would pick a tunnel endpoint identifier) so that
  one of its two candidate rows is free. INSTALL answers FULL when both are
  taken, and MOVE can free a row by moving a session to its other candidate
  row.
* **Respect the burst-to-rate limit.** Each burst must fill at its rate within
  half the wrap of the time stamp, so CBS ≤ 128×CIR and PBS ≤ 128×PIR, and CIR
  must not exceed PIR. INSTALL answers POLICY otherwise.
* **Read counters after a deferred report.** A reason-2 report carries no
  byte count, so read the session's counter word with READ. Read every
  session's counters often enough that the 24-bit packet count cannot wrap
  between reads at the session's peak rate and smallest packet.
* **Wait for reports before reusing a row.** After REMOVE, the row stays
  blocked until every report that names it has been transferred on
  ``rpt_data``, and INSTALL or MOVE into it answers BUSY until then. The same
  holds for the row that a MOVE has left. Retry after the last such report
  has arrived.
* **Recover from a reset.** After ``rst_cfg_n`` alone you cannot tell whether
  the last command ran, so read the state or repeat the command, which is
  safe for every command except an AGG_WRITE of the tokens (field 2) or of
  the clear (field 3), because that acts again at the repeat and overwrites
  the charges or the drops counted since the first run. After ``rst_n`` the
  tables and meters are empty, so install every session and set every
  aggregate meter again.
* **Preset the time only in test.** Writing TIME lets a test reach the wrap
  of the time stamp quickly. In service it would change the refill of every
  session, so never write it there.

The ID register reads 0x5145_0100 plus the number of aggregate meters built
into the block, so software can find that number at start-up. This block is
built with 24 meters, so it reads 0x5145_0118.


Scan
----

The block has 22 scan chains, each with its own ``scan_in`` and ``scan_out``
bit on the east edge, and one ``scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Bits
     - Clock
     - Flops
   * - [15:0]
     - ``clk``
     - two chains per slice, bits [2i+1:2i] for slice i
   * - [20:16]
     - ``clk``
     - the top level's core flops
   * - [21]
     - ``clk_cfg``
     - the register port's flops

Each chain stays in one clock domain, so no chain needs a lock-up latch
between domains. In shift mode both clocks run at 100 MHz and ``scan_en`` is
held high, which also opens every clock gate. Hold ``scan_en`` low in
functional operation. Each ``scan_in`` and ``scan_out`` bit passes an AND gate
with ``scan_en`` at the east edge, so ``scan_out`` stays low and ``scan_in`` is
ignored while ``scan_en`` is low, and the functional mode has no timing path
through a scan port. Synchronizer first stages and reset synchronizers are
not on any chain. B0 leaves the chains as A0 has them.
