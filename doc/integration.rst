Velveteen-QER integration notes
===============================

Velveteen-QER is the per-session rate and quota enforcer of the user-plane
DPU, one instance per direction. It is a hard block, a strip of
949.97 × 196.56 um between the packet parser on its north side and the traffic
manager on its south side, with its control connections at the east end. The
interface specification defines its behaviour at the ports and registers.
These notes cover what you must provide around it.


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
     - east edge
     - core reset, active low, any timing on assertion, held low with ``clk``
       running for the time that the interface specification gives under
       Resets
   * - ``rst_cfg_n``
     - east edge
     - register-port reset, active low, likewise with ``clk_cfg`` running

Assert both resets at power-up. Each reset can also be asserted alone, and the
block keeps every port idle while the logic behind it is in reset. After
``rst_n``, the block is ready for descriptors and register requests once its
table clear has finished, which ``desc_ready`` shows. Register requests wait
for the clear by themselves, so software needs no delay after a reset.

The block synchronizes both resets itself, and the constraints bound each
reset pin to one core period up to its synchronizers. ``desc_ready``,
``vrd_valid`` and ``rpt_valid`` are each gated by a reset synchronizer of
their own beside the pin, and ``cfg_ack`` by the register port's, so each of
them falls as soon as its reset is asserted, without a clock edge. Drive the
reset pins from a register or a reset tree of the chip, not from logic that
can glitch.


Port timing
-----------

Each budget below is the part of the period used outside the block, counted
from the mean clock arrival at the block's port registers. Your clock tree
must therefore balance the block's insertion delay, which its timing views
give, against the registers of the neighbour on the other side. Every input
is assumed to be driven by ``BUFx2_ASAP7_75t_L`` and every output to carry
8 fF.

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

The verdict port has no ready. The traffic manager must take a verdict in
every cycle in which ``vrd_valid`` is high. The report DMA can hold
``rpt_ready`` low for as long as it needs, because reports wait inside the
block and never slow the verdicts.


Placement and pins
------------------

Place the block with its long side east to west, the packet parser along its
north edge and the traffic manager along its south edge. The descriptor pins
and ``clk`` sit at the middle of the north edge and the verdict pins at the
middle of the south edge. The register port, the report port, ``clk_cfg``,
both resets and the scan pins are on the east edge. The block's LEF view gives
each pin's exact position and layer.

The block routes signals on M1 to M7 and uses M8 and M9 for its power mesh,
so route no chip signal across it.


Power
-----

The block's mesh on M8 and M9 connects to the chip's flip-chip bumps, VDD and
VSS each on a 50 um grid and staggered by 25 um, each bump landing on the M9
strap under its 16 um pad. Keep this bump pattern over the whole block,
including the bands and the east end. The block's budget for static IR drop
is 3% per rail from the bump to the cells, split between its top level and
its slices, so the drop in the package and the bumps is the chip's own. The
80 SRAM macros draw 144 mW of the block's power (an estimate from their
specified power).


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
* **Wait for owed reports before reusing a row.** After REMOVE, the row stays
  blocked until its owed report has been sent, and INSTALL or MOVE into it
  answers BUSY. Retry after the report has arrived.
* **Recover from a reset.** After ``rst_cfg_n`` alone you cannot tell whether
  the last command ran, so read the state or repeat the command, which is
  safe for every command. After ``rst_n`` the tables and meters are empty, so
  install every session and set every aggregate meter again.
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
not on any chain.
