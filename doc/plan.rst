Velveteen-QER design plan
=========================

Velveteen-QER is built in ASAP7 as a strip of eight hardened session slices
under one top level, clocked at 1.06 GHz. The top level ``qer_top`` holds a
north band, a south band and an east end. The slice ``qer_slice`` is hardened
once and placed eight times as ``u_slice_0`` to ``u_slice_7``, in one row
between the bands.


Block diagram
-------------

Descriptors enter at the middle of the north band. There the input register
feeds the hash, which picks the slice and the two candidate rows, and the
time base stamps each descriptor. The command engine at the east end can put
a command slot into the stream at the same place, in a cycle in which
``desc_ready`` is low. The north band carries the stream west and east to a
tap register above each slice, and carries command data from the east end to
the slices on a separate control spine.

Each slice looks up the key in both ways, meters and counts the packet, and
writes the results back. It passes its verdict, any usage report and any
command result out of its south edge.

The south band collects one verdict per cycle from the taps below the slices
into a merge register at the middle. Beside it sit the aggregate meters, the
delay line that holds each descriptor's tag and length (brought down through
the channel at the middle of the strip), and the verdict output register.
Reports from the eight slice queues are merged towards the east end, where
they leave on ``rpt_data``. The east end also holds the register port on
``clk_cfg``, the crossings into ``clk``, and the command engine.


Pipeline
--------

A descriptor accepted at edge 0 passes one stage per cycle. Each stage's
register loads at the edge of the same number, and ``vrd_valid`` is sampled
at edge 17, one cycle inside the latency limit of 18.

.. list-table::
   :header-rows: 1
   :widths: 8 24 68

   * - Stage
     - Place
     - Work, ending at the edge of the same number
   * - 0
     - north band, middle
     - input register at the pins, ``desc_ready`` from a register
   * - 1
     - north band, middle
     - hash, stamp, tick and half-boundary flags, command slot merge
   * - 2
     - north band, each quarter point
     - spine register
   * - 3
     - north band, above each slice
     - tap register with the per-slice valid
   * - 4
     - slice
     - input register, and the key and policy macros of both ways sample
       their rows, or a command slot writes them
   * - 5
     - slice
     - key compare, way select, policy register
   * - 6
     - slice
     - match against the six older slots in stages 6 to 11, and the bucket
       and counter macros sample the read address unless a match exists
   * - 7
     - slice
     - macro data, idle flags, elapsed ticks, distance of the youngest match
   * - 8, 9
     - slice
     - refill products for both rates, capped at the bursts
   * - 10
     - slice
     - colour and token update, a one-cycle loop
   * - 11
     - slice
     - write registers beside the 1R1W write pins, counter update (a
       one-cycle loop), threshold check. The macros write at edge 12.
   * - 12
     - slice
     - verdict, report and command result registers at the south edge
   * - 13
     - south band, below each slice
     - tap register
   * - 14
     - south band, middle
     - merge register, holding at most one valid verdict
   * - 15
     - south band, middle
     - aggregate meter update, a one-cycle loop, with the refusal registered
       in each meter
   * - 16
     - south band, middle
     - OR of the refusals into the verdict output register at the pins, and
       the aggregate pick register

The aggregate bank goes on for two edges after the verdict has left. The
meter of the stage-15 word is picked into a register of its own at edge 16,
its dropped counters are added into a sum register at edge 17, and the meter
takes the sum at edge 18. An AGG_READ or AGG_WRITE result reaches the command
engine at edge 17, which the engine waits for, so none of this is visible at
the ports.


Hazards
-------

**Back-to-back packets of one session.** The read address is registered at
edge 6 and the macro write happens at edge 12, so up to six older slots of
the same session can still be unwritten when a packet reads. Stage 6 compares
the packet's index with those six and records the distance of the youngest
match, and the macro read is suppressed when one exists. The slice keeps a
history of the last six results (index, tokens, stamp, counts) at the write
registers. Stage 10 takes its token base and stage 11 its count base from the
matching entry, refilled for the ticks between the two stamps, and macro data
is used only when nothing matches. The packet one cycle ahead feeds its token
result straight into the next packet's stage 10, so one session can take
every cycle. Because the window reaches the macro write cycle, no row is ever
read at the edge at which it is written, and the 1R1W wrapper asserts this.

**One-cycle loops.** Three loops update state from its own previous value in
one cycle: the token update at stage 10, the counter update at stage 11, and
the aggregate meter at stage 15. Each aggregate meter decodes the select
broadcast from the merge register and computes its own charge, so the loop
holds only the local decode, the tick refill, the compare and the subtract.
Each meter registers its own refusal, and the OR over the meters falls in the
next cycle, ahead of the verdict output register.

**Dropped counters of one aggregate.** A meter's dropped counters are picked
and added in the two cycles after its decision, so a drop on the same meter in
either of the next two cycles would start from a stale count. The match with
those two words is decided beside the pick and registered, and the add takes
the younger sum instead of the pick, so a meter that drops on consecutive
cycles counts every drop.

**Table commands as slots.** The command engine stages a command and its
128-bit word in the target slice over the control spine, then takes one
descriptor position for each slot. A slot writes key and policy at edge 4, in
place of the read, and bucket, counters and flags at stage 11, through the
same forwarding as a packet, so every ordering rule of the interface
specification follows from the slot's position. A lookup slot returns both
candidate rows' valid, key match, named flag (see below) and threshold to the
engine, which decides before it sends the write slot. A move slot matches
older slots on its source row and writes its destination row, so packets
ahead of it are carried along and packets behind it find the new row.

**Command duration.** A MOVE into slice 0 or 1 is the longest register
access, and the interface specification's bound of 140 core cycles plus 5
``clk_cfg`` cycles follows from it at the rated clocks:

* The ``clk_cfg`` side registers the request at the first edge at which
  ``cfg_req`` is high and the previous acknowledge has been seen to fall.
  That takes at most 2 ``clk_cfg`` cycles, the second when the request comes
  just after ``cfg_ack`` has fallen.
* The request reaches the first synchronizer flop within 2 core cycles, one
  for the crossing and one for a first sample lost to metastability.
* The engine then takes 137 core cycles: one for the second flop, three to
  capture, decode and start, 33 for each of the four slots, and one to raise
  its acknowledge. A slot takes 5 staging beats, 4 cycles to settle, the slot
  message, 21 cycles until its result reaches the engine (two hub hops, two
  in the ingress, stages 0 to 12 and four result hops, one fewer for each
  pair of slices further east) and 2 cycles to register and decide.
* The acknowledge crosses within one core cycle, is sampled at the next
  ``clk_cfg`` edge, and raises ``cfg_ack`` 2 edges later.

In all this is 2 + 137 + 1 = 140 core cycles plus 2 + 1 + 2 = 5 ``clk_cfg``
cycles, or 157 ns, against 129 ns for the engine's own part. The second
``clk_cfg`` cycle of the first step assumes that the core's falling
acknowledge reaches the ``clk_cfg`` side within one ``clk_cfg`` cycle of the
request falling, and it takes at most 5 core cycles (4.7 ns).

**Reports.** Each slice has a queue of four reports and an owed flag per
session in flip-flops. A crossing that finds the queue full sets the flag,
and the queue refills from the flags, lowest index first, in a cycle in which
it has room, no crossing is entering, no MOVE slot is written back and no flag
has been cleared or moved in the two cycles before, since the search for the
lowest flag takes two register stages; owed reports thus enter at most one
every three cycles. Backpressure on ``rpt_ready`` therefore delays a report
but never loses it, and it never reaches the verdict path.
Beside its queue, each slice keeps a record of the reports it has sent that
have not yet been transferred on ``rpt_data``, up to 8
(``REPORT_SENT_DEPTH``). It offers its queue head only while the record has
room, so once raised its ``rpt_valid`` stays high until taken. A record
entry is taken for 8 cycles by a report of slice 0 or 1 that meets no wait
(5 to reach ``rpt_data`` and 3 for its notice, below), and for fewer by the
other slices' reports, so any one slice alone can send a report every cycle.
A row is named while its owed flag is set, a queued report names it, or the
record does. A lookup slot returns this as bits 2 and 5 of its result, and
the command engine gives no named row to a new session.

**Report merge.** The top merges the slices' reports towards the east end in
four hops, one below each pair of slices, into the output register that
drives ``rpt_data``. A report taken from a slice at a ``clk`` edge reaches
that register 4 edges later from slices 0 and 1 and one edge later from
slices 6 and 7. Each transfer there (``rpt_valid`` and ``rpt_ready`` high at
a ``clk`` edge) is registered at the east end as a notice of the sending
slice's number, which goes to all four hops in the next cycle, a wire of up
to about 800 um. The hop of that slice's pair registers it and hands it to
the slice as a one-cycle pulse on ``rpt_done``, which retires the slice's
oldest record entry at the next edge, because the reports of one slice
leave in the order sent. The row is thus free again from the second edge
after the transfer, for every slice. A command's lookup reads the named flags at
least 30 core cycles after its ``cfg_req`` rises, so a report that the host
has seen transferred before it starts a command no longer blocks that
command.


Memories
--------

Each slice holds ten macros, so the block has 80.

.. list-table::
   :header-rows: 1
   :widths: 22 22 10 46

   * - Content
     - Macro and wrapper
     - Count
     - Placement in the slice
   * - key and policy, one per way
     - ``fakeram_256x128`` behind ``qer_sram_sp_256x128``
     - 2
     - north half, at the west and east edges, pin edges facing inwards
   * - bucket words
     - ``fakeregfile_128x64`` behind ``qer_sram_1r1w_128x64``
     - 4
     - two stacked at the west edge, two as the west column of the middle
       pair, all facing the bucket logic in the south-west
   * - counter words
     - ``fakeregfile_128x64`` behind ``qer_sram_1r1w_128x64``
     - 4
     - two as the east column of the middle pair, two stacked at the east
       edge, all facing the counter logic in the south-east

A row's bucket and counter words sit in macro {way, row[7]} at row row[6:0].
The idle and owed flags, 1,536 per slice, are flip-flops. Both macros have
every pin on their west edge, so the macros on the west side of each logic
region are mirrored (MY).

The shipped model of the 1R1W macro does not match its Liberty pins, so the
project has its own model with the Liberty file's pins. The macros have
typical-only timing views, so every figure below that rests on macro timing
or macro power is an estimate and carries a 10% derate.


Clocks, resets and crossings
----------------------------

``clk`` clocks everything except the register port's handshake logic, which
runs on ``clk_cfg`` at the east end. Scan shift (mode ``shift``) runs every
clock at 10 ns.

The handshake ends on ``clk_cfg``. The request's write enable, address and
data are captured in ``clk_cfg`` registers together with a request flop. The
core synchronizes the request flop in ``qer_sync`` and reads the captured
fields as held data, which stay stable until the core's acknowledge has
fallen. The core's acknowledge and read data cross back the same way, and
``cfg_ack`` and ``cfg_rdata`` come from ``clk_cfg`` registers. Every crossing
therefore runs between registers and is bounded by one core period with
``set_max_delay -ignore_clock_latency``. The core reads held fields no sooner
than two core cycles after the request flop is set, so this bound leaves them
settled with a cycle to spare.

After ``rst_cfg_n``, the register port waits until a synchronized core-busy
level has read idle for 4 ``clk_cfg`` cycles. An old request flop cleared by
the reset is seen by the core within 3 core cycles and shows as busy one
cycle later, and that busy level reaches the ``clk_cfg`` side within 3
``clk_cfg`` cycles, 18.8 ns in all. The release synchronizer (10 ns) and the
4-cycle wait (20 ns) take at least 30 ns, so an old request is always seen
before a new one is accepted. The captured fields have no reset, so a reset
never changes a request that the core is still reading.

Each reset enters through ``qer_reset_sync`` (asynchronous assertion,
synchronous release, two flops) beside the logic of each port that uses it,
and is then distributed as a synchronous reset through pipeline registers,
because the ASAP7 scan flops have no asynchronous reset. Each handshake output
(``desc_ready``, ``vrd_valid`` and ``rpt_valid``) is its register ANDed with a
reset synchronizer of its own, which drives nothing else and is placed beside
the pin, so the output falls at once when ``rst_n`` is asserted. The wide
distribution comes from other synchronizers in the bands and the east end.
With one synchronizer for both, its buffer tree made ``rpt_valid`` miss its
output budget at placement. ``cfg_ack`` is gated by the register port's own
synchronizer in the same way. ``rst_n`` enters at the middle of the south
edge, between the three synchronizers that gate ports, because its assertion
must reach each of those ports within one core period less the port's output
budget (563 ps to ``desc_ready`` and ``vrd_valid``, 473 ps to ``rpt_valid``).
From the east edge the path to ``vrd_valid`` took 593 ps to its
synchronizer alone. The synchronous reset is part of every
clock-gate enable, so a gated register still sees it. Clock gates
(``qer_clock_gate``) use the ASAP7 integrated clock-gate cell with its test
enable on ``scan_en``. Slice stages are gated by the slot valid, and each
aggregate meter by its charge, tick, write or reset.

After ``rst_n`` the slices clear their key and policy macros, one row of each
way per cycle, while ``desc_ready`` stays low. Bucket and counter macros are
not cleared, because an install writes them before they are read.


Partitions and floorplan
------------------------

Slice outline
~~~~~~~~~~~~~

The slice outline follows from the synthesized netlist, 22,127 cells against
the trial estimate of 20,000 (see `Sizing`_).

* Standard cells take 3,104 um², as the floorplan script measures the netlist.
  Scan flops, repair, the clock tree and hold buffers are added to them before
  routing, where utilization is judged. With an allowance of 15% for this
  growth the placed slice already reached 55.1%, so the allowance is 30%,
  which gives 4,035 um².
* Macros take 2 × 16.72 × 84.0 um² = 2,809 um² for the key and policy macros
  and 8 × 8.36 × 33.6 um² = 2,247 um² for the 1R1W macros, 5,056 um² in all.
* At 54% utilization (standard cells and macros over the slice core) the core
  needs (4,035 + 5,056) / 0.54 = 16,835 um².
* The height must hold a key and policy macro over two stacked 1R1W macros,
  84.0 + 2 × 33.6 = 151.2 um, plus the gap between them. It is set to
  157.68 um, which is 584 standard-cell rows.
* The width is then 16,835 / 157.68 = 106.8 um, or 107.14 um on the 0.432 um
  placement grid. A margin of 0.432 um at each side and 0.54 um at the top
  and bottom makes the slice 108.00 × 158.76 um.

The placed slice has 52.3% utilization, which leaves the clock tree and hold
repair their room below 54% (run record *Slice outline and growth allowance*).
Across the south half the macros take 4 × 8.36 = 33.4 um of the 107.14 um,
which leaves two logic regions of about 37 um each, one for the buckets and
one for the counters. Cells stay 2 um clear of every macro, and placement
density is held to 55% in a 6 um band along each macro pin edge, where repair
and hold buffers will go.

Strip
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Region
     - Size (um)
     - Contents
   * - strip
     - 949.97 × 196.56
     - everything below
   * - slice
     - 108.00 × 158.76
     - see above, eight in one row at orientation R0
   * - channel
     - 8.208 × 158.76
     - six, between slices 0 to 3 and 4 to 7
   * - middle channel
     - 11.664 × 158.76
     - between slices 3 and 4, the tag and length delay line
   * - north band
     - 924.91 × 14.04
     - stages 0 to 3, time base, control spine, clock trunk
   * - south band
     - 924.91 × 22.68
     - stages 13 to 16, aggregate meters, tag and length delay line, report
       merge, command result chain
   * - east end
     - 24.19 × 195.48
     - register port, crossings, command engine, report output

The slice row is 8 × 108.00 + 6 × 8.208 + 11.664 = 924.91 um, and with the
east end and a 0.432 um margin at each end the strip is 949.97 um long. The height is
22.68 + 158.76 + 14.04 = 195.48 um, plus 0.54 um at the top and bottom,
196.56 um in all. The strip is 4.8 times as long as it is tall.

The band heights are set by the top's horizontal wiring, which runs only in
the bands because the slices block M1 to M6 and M7 runs vertically. The north
band carries about 130 spine signals, against 509 tracks on M4 and M6 alone
across 14 um, which leaves room for the clock trunk, repeaters and B0 hold
buffers. The south band carries the aggregate meters and three merges
(verdicts, reports and command results). With the top at about 29,000 cells
instead of the planned 17,000, a 14.04 um south band overflowed global routing
by 7,151 tracks around the meters, and at 19.44 um (72 rows) the same netlist
routed globally with no overflow (run record *Aggregate bank and south band
height*). Once the top was timed against the slice's true views, its netlist
held 3,500 more cells after placement and overflowed the 19.44 um band by 674
tracks across its middle, and detailed routing did not close. At 22.68 um (84
rows) the overflow fell to 38 tracks (run record *Slice views, repair at
global route and the south band*). Those tracks and the router's last
violations all sat at the foot of the middle channel, where the delay line
comes down into the band. At 11.664 um, within the 12 um limit, the middle
channel took the overflow to one track, and detailed routing closed with no
violation. Placement blockages over the channels were tried first and rejected,
because the logic that they kept out of the channels went into the bands and
overflow rose (run record *Top congestion in the channels between slices*).

Each aggregate meter's token loop is placed in a fence of its own in the
lower 64 rows of the south band, twelve fences to the west of the middle
channel's foot and twelve to the east, 10.8 um wide with 1.296 um between
them and 8.64 um left open beside the channel for the merge register and the
pick. A fence holds the meter's tokens, burst and rate registers, their clock
gates and the gates of their fan-in cones that no other meter shares. Placed
freely, the bank was spread bit by bit along the broadcast and pick wires, so
one meter spanned up to 380 um and reached 110 um up the channels, and its
token loop missed setup by 60 ps with 200 ps of repeaters. The dropped
counters stay outside the fences, because fences that held whole meters
packed the cells to 54% and overflowed global routing by 940 tracks inside
them (run record *Aggregate meter fences*). The merge register holds two
copies of the tick, one for the twelve west fences and one for the twelve
east ones, because the broadcast of a single copy to all 24 token loops took
307 ps through nine buffer stages and left the east meters 8 ps short of
setup (run record *Row reuse and reset timing*).

Pins and layers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Edge
     - Pins
     - Ports
   * - top, north middle
     - 67
     - ``clk``, ``desc_valid``, ``desc_ready``, ``desc_data``
   * - top, south middle
     - 34
     - ``vrd_valid``, ``vrd_data``, ``rst_n``
   * - top, east
     - 196
     - ``rpt_*``, ``cfg_*``, ``clk_cfg``, ``rst_cfg_n``, ``scan_*``
   * - slice, north
     - 128
     - ``clk`` at the middle, stage-3 word, control spine, reset, scan in,
       ``clear_done``
   * - slice, south
     - 140
     - verdict and command result towards the south-west, reports towards the
       south-east, scan out

The 197 east pins get about 1 um each on M4. Slice pins are on M5, and the
north pins lie between the two key and policy macros. Slices route on M1 to M6
and the top on M1 to M7. M8 and M9 carry power only.


Power
-----

The chip's flip-chip bumps feed the top's mesh, VDD and VSS each on a 50 um
grid and staggered by 25 um, each bump through the M9 strap under its 16 um
pad. The strip's 183,000 um² therefore has 76 bumps of each net, in 19 columns
and four rows, and at least six of each over every slice. M8 runs horizontally
and M9 vertically, each with a 1.8 um strap of each net every 10 um, so every
bump has a strap of its own net under its centre on both layers. M7 straps
reach the slices' M6 straps, which are the slices' supply pins. Over each
slice they stand in eleven pairs, the first flush with the slice's west edge,
the last with its east edge and one across its centre line, because the drop
analysis draws a slice's current at the middle and both ends of each M6 pin.
Inside the slice, M6 and M5 straps feed the M1 and M2 rails. With straps only
under the bumps, every 50 um, the top dropped 4.3%, mostly along M8 and M7
between bumps (record *Top static IR drop and its power grid*).

The static drop of 3% per rail is split into 2% for the top's mesh and 1%
inside a slice, because the two drops add. Each 256x128 macro draws 3.0 mW
and each 128x64 macro 1.5 mW, so a slice's macros draw 18 mW and the block's
80 macros 144 mW (estimates from the specified macro power).


Clock plan
----------

``clk`` enters at the middle of the north edge. The tree builder builds the
top's tree from the placement, with each slice's clock pin a sink that the
slice's timing views give an insertion delay, and the trees behind the clock
gates. On the routed top that tree spreads the registers over about 80 ps,
between leaf nets, because the routed wires move the far leaves unevenly and
the dropped counters' gates drive deep subtrees up the middle channel. The
closing ECO therefore balances the tree on the extracted wires. It puts delay
buffers ahead of each early leaf driver, and ahead of each slice's clock pin
timed with the slice's latest internal latency, until every leaf lies within
18 ps below the latest at SS and at FF. The window cannot be much narrower,
because the late leaves are late by their wires, which are as slow at FF as
at SS, while a buffer's delay at FF is about 0.55 of its delay at SS.
The tree builder routes most levels above the registers with double
spacing, and the flow gives every other net of the tree built then, the
register leaf nets among them, the same spacing. Revision B0 keeps
the tree, but its routes put new wires wherever there is room, and a leaf
net without the rule took 7 to 11% more capacitance from its new neighbours,
which moved the latest leaves by up to 9 ps. ``clk_cfg`` has a small tree of
its own at the east end.

The macros' clock pins are clocked early instead of being balanced with the
flops. The write register beside a macro pin has about 45 ps of
clock-to-output at FF, against a 50 ps macro hold plus the 10 ps hold
uncertainty of B0. Clocking the macro 25 ps early leaves 45 − (50 + 10 − 25) =
10 ps of hold margin in B0 and 15 ps in A0, with no hold buffer on the
macro inputs. The offset must be at least 25 ps at FF (about 45 ps at SS), and
it is sized for B0 now because the tree is frozen then. The macro inputs have
setup slack to spare, and the read side gains the same amount.

Each macro has a clock buffer of its own beside its clock pins, fed through a
short buffer chain from an early net of the ungated tree. The flow picks the
net and the chain length for each macro by the arrival that it measures at
every corner against the registers' mean, with an upper bound that limits
what the macro's input paths lose. On the routed slice the macros are clocked
at least 42 ps early at SS and 30 ps at FF. On the slice's first tree, with
the macros on ordinary tree nets, hold repair inserted 2,000 buffers, and
with the early feeds it inserted 571. These figures rest on the typical-only
macro views and are estimates.


Budgets
-------

Setup uncertainty takes 28 ps of every period. Port budgets are counted from
the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Path
     - Budget
     - Derivation
   * - descriptor inputs
     - 380 ps outside
     - 943 − 380 − 28 = 535 ps from pin to the stage 0 register at the pins
   * - verdict outputs
     - 380 ps outside
     - 535 ps from the stage 16 register at the pins
   * - report outputs and ready
     - 470 ps outside
     - 943 − 470 − 28 = 445 ps, registered at the east edge
   * - register port
     - 2.5 ns outside
     - 5,000 − 2,500 − 28 = 2,472 ps on ``clk_cfg``
   * - slice ports
     - 40% of the period outside
     - the top's 377 ps cover one register and a band-to-pin route, and the
       slice keeps 538 ps after uncertainty
   * - north spine hop
     - about 230 um
     - the middle to a quarter point is 230 um (a quarter of the 921 um slice
       row), and a quarter point to the farthest slice centre is 176 um
   * - south hop
     - up to about 450 um
     - slice 0's centre lies 419 um from the middle, plus the spread of its
       south pins, and the hop from stage 13 to 14 has no logic
   * - aggregate loop
     - one cycle, 915 ps
     - merge register, select broadcast across the meter bank, local decode,
       tick refill, 24-bit compare and subtract, write-back and the meter's
       refusal register
   * - aggregate pick and refusal OR
     - one cycle each
     - the AND-OR over every meter ends in the pick register, and the OR of
       the registered refusals in the verdict output register, so neither
       shares a cycle with the loop or the dropped-counter add
   * - macro read
     - 240 ps clock to output
     - 218 ps typical plus the 10% derate (estimate), which leaves
       943 − 28 − 240 = 675 ps for one compare or mux level and the elapsed
       subtract before a register
   * - macro write
     - registered beside the pins
     - hold buffers there never touch setup-critical logic
   * - crossings
     - at most 0.943 ns
     - between registers only, see above

Project scripts measure what the sign-off command does not: slice utilization
(54%), channel width (12 um or less), SLVT share (28% of cells or less),
hold-buffer area (under 8% of cell area at each level), clock skew and
insertion delay, and flat timing across the hierarchy.


Scan
----

There are 22 chains, each with its own ``scan_in`` and ``scan_out`` bit at the
east end. Each slice has two chains, the top's ``clk`` flops form five chains
of similar length, and the top's ``clk_cfg`` flops form one, so every chain
stays in one clock domain. Synchronizer first stages and reset synchronizers
stay off the chains. The flow swaps flops for scan flops after the floorplan
and stitches the chains by location after a first global placement.


Sizing
------

The number of aggregate meters, ``NUM_AGG``, is the sizing parameter. The
specification accepts 24 to 36, the plan assumed 32, and it is set to 24. At
32 meters the top synthesized to 34,488 cells and at 24 to 29,237, about 656
cells a meter, against the planned 17,000 and a ceiling of 34,000 in the top's
limits. Half of the top is flip-flops and their output inverters, because the
ASAP7 flip-flops have only an inverted output, and the meters hold the largest
share of those flip-flops. The smallest accepted count therefore brings the
top nearest its plan, and the top stays about 1.7 times its planned size. The
flow's own synthesis at 24 meters gives 28,459 cells (run record *First
synthesis of both levels*). Throughput and latency hold at any value, because
each meter updates locally from the same broadcast, and only the broadcast's
fanout grows.

The slice synthesized to 22,127 cells against 20,000. The idle flags with their
reset take about 6,000 cells, and the owed flags with the report queue and its
refill about 4,800. Its function was not cut, and the outline is sized from
this netlist (see `Slice outline`_).


Revision B0
-----------

A0 is signed off at the specification's limits. B0 adds the aging guard band,
a hold uncertainty of 10 ps and a maximum data transition of 110 ps, by a
timing ECO on each routed A0 database. Macros, clock tree and RTL stay frozen,
at most 3% of each level's instances may be resized, added or moved (about 800
in a slice and 1,200 at the top, at their placed sizes), and setup WNS must
stay at zero or better.

A0 therefore keeps room for B0. The early macro clock covers the macro inputs,
and density stays moderate beside macro pin edges and in the bands, where
repeaters and hold buffers will go. The B0 pre-count script
(``scripts/b0_precount.py``) counts, on each A0 layout, the nets with
transitions between 110 and 150 ps and the endpoints with hold slack under
5 ps at FF. While that count exceeds 2% of a level's instances, A0's repair
targets are tightened, and A0's sign-off limits stay as they are.


Verification plan
-----------------

The interface specification and the Python reference model come first. The
self-checking top-level testbench is written from the specification, not
from the RTL, and checks every verdict, report and command result against
the model, with the slices where they stand in the top.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - What it covers
   * - workload
     - sustained random traffic on installed sessions, one descriptor offered
       every cycle. It prints ``FIGURE accepted_per_cycle`` and
       ``FIGURE latency_cycles`` and gives the activity for power analysis.
   * - one-session forwarding at spacing 1 to 8
     - one session at every spacing, with other sessions between, so every
       distance in the forwarding window and just outside it is hit
   * - one aggregate
     - every packet on one aggregate meter, across ticks, with meter writes
       and reads between
   * - table commands under traffic
     - every command and status code, with packets on the same sessions
       before, between and after the slots, repeated installs and moves,
       and thresholds lowered below the count
   * - report backpressure
     - ``rpt_ready`` held low until queues fill and owed flags build up, with
       removes and moves of sessions that owe reports
   * - row reuse
     - INSTALL and MOVE into a row that a report still names, for a removed
       row with a queued report, an owed report taken by the queue, and the
       row that a MOVE has left, each answered BUSY until the last report
       naming the row has been transferred
   * - report rate
     - ``rpt_ready`` held high while one session of slice 0, and then of
       slice 7, crosses its threshold in every cycle for 40 cycles: the 40
       reports leave in 40 consecutive cycles, each with reason 1 and its
       byte count
   * - long idle with time preset
     - idle flags across the half and full wrap, reached by writing TIME
   * - core reset alone
     - ``rst_n`` in mid-traffic and mid-command, and a descriptor and a
       register request in the first cycle after release
   * - register-port reset alone
     - ``rst_cfg_n`` during a command, a request in the first cycle after
       release, and a repeated move

The slice has a self-checking testbench of its own, which drives one slice's
ports as the top does (see `Slice ports`_) and checks every verdict, slot
result and report against a reference of one slice written from this
specification. It is the bench of the slice's sign-off configuration, so the
slice's coverage, mutant and gate-level figures come from its runs alone. The
top-level testbench tests the slices where they stand in the top's sign-off.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Slice run
     - What it covers
   * - workload
     - 32 sessions in both ways and every state macro, with policies that
       pass, mark, drop and report, and four unknown keys. A descriptor word
       goes in every cycle for 3,900 cycles, and the last 3,500 give
       ``FIGURE accepted_per_cycle`` (verdicts per cycle). Commands and a
       half boundary follow under full traffic, then 6,000 cycles at one
       word in eight on average, one slice's share of the top's stream,
       which is the window for power analysis.
   * - idle
     - every row of both ways installed, buckets emptied and refilled across
       both half boundaries, and traffic straight through boundaries
   * - reports
     - every session crosses with ``rpt_ready`` low, four reports queued and
       the rest owed, reason-3 reports, removes and moves of owing sessions,
       and the owed flags drained in index order
   * - commands
     - every row installed and read back, and updates, removes, moves and
       every status code under traffic
   * - reset
     - core reset with owed flags set, the queue full and a slot in flight,
       a word in the first cycle after the table clear, and a short reset
   * - random
     - random traffic on sessions that share rows, with commands and half
       boundaries between

Every slice run measures the latency from each word to its answer and prints
``FIGURE latency_cycles`` (nine cycles at the slice's ports). A run fails on
any latency that differs from the others.

The sign-off command runs the testbench on RTL and netlists with coverage and
mutants, and checks equivalence, clock-domain crossings, timing in every mode
at the slow and fast corners, electrical rules, layout, the power grid, IR
drop, DRC and LVS. Project scripts add a scan shift simulation through every
chain, a four-state simulation in which no control output is unknown after
reset, flat timing across the hierarchy, the targets listed under
`Budgets`_, and the B0 pre-count. Measured results are kept in the README and
the run records, not here.


Slice ports
-----------

Each slice takes the descriptor stream as stage-3 words from its tap register
in the north band and the command engine's staging words from the control
spine. It answers every word nine cycles later from its stage-12 registers,
with a verdict for a descriptor and a result for a command slot, and it
offers usage reports on a valid/ready pair of its own. The top drives these
ports as described below, and a testbench that drives the slice alone must
keep the same rules.

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 68

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, sampled by ``clk``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - chain ends, stitched by the flow
   * - ``in_valid``
     - in
     - 1
     - the cycle holds a word
   * - ``in_cmd``
     - in
     - 1
     - the word is a command slot
   * - ``in_key``
     - in
     - 32
     - session key of a descriptor, not used by a slot
   * - ``in_row0``, ``in_row1``
     - in
     - 8 each
     - candidate rows of way 0 and way 1
   * - ``in_len``
     - in
     - 16
     - descriptor length in bytes, 0 for a slot
   * - ``in_stamp``
     - in
     - 18
     - stamp of the word
   * - ``in_half``
     - in
     - 1
     - half of the time base in this cycle
   * - ``in_half_clear``
     - in
     - 1
     - half boundary, carried in every cycle whether or not it holds a word
   * - ``ctl_valid``
     - in
     - 1
     - the cycle holds a staging word
   * - ``ctl_kind``
     - in
     - 3
     - 0 to 3 for bits [32k+31:32k] of the command word, 4 for the control
       word
   * - ``ctl_data``
     - in
     - 32
     - staging data
   * - ``out_valid``
     - out
     - 1
     - verdict of a descriptor word
   * - ``out_code``
     - out
     - 2
     - 0 pass, 1 mark, 2 drop, before the aggregate meter
   * - ``out_nosess``
     - out
     - 1
     - no way holds the key
   * - ``out_index``
     - out
     - 9
     - local index {way, row}, without meaning when ``out_nosess`` is set
   * - ``out_agg``
     - out
     - 6
     - aggregate select A for a pass or mark, 63 for a drop
   * - ``rpt_valid``, ``rpt_ready``
     - out, in
     - 1 each
     - report handshake
   * - ``rpt_done``
     - in
     - 1
     - a report of this slice has been transferred on ``rpt_data``, one
       pulse for each report in the order sent
   * - ``rpt_reason``
     - out
     - 2
     - report reason 1, 2 or 3
   * - ``rpt_index``
     - out
     - 9
     - local index of the session
   * - ``rpt_bytes``
     - out
     - 40
     - byte count, 0 for reason 2
   * - ``res_valid``
     - out
     - 1
     - result of a slot word
   * - ``res_data``
     - out
     - 64
     - slot result
   * - ``clear_done``
     - out
     - 1
     - the key and policy tables have been cleared since the last reset

Reset and table clear
~~~~~~~~~~~~~~~~~~~~~

Hold ``rst_n`` low for at least 16 cycles, with ``in_valid``,
``in_half_clear`` and ``ctl_valid`` low. From the second cycle of the reset
``out_valid``, ``res_valid`` and ``rpt_valid`` are low, and ``clear_done`` is
low by its end. Words in flight get no answer, and queued reports, owed
flags and the record of sent reports are lost. After the release the slice
clears one row of each key and policy macro per cycle and raises
``clear_done`` 256 cycles later, where it stays until the next reset. You must present no word and no staging word
before ``clear_done`` is high. Bucket and counter words are not cleared.

Words and time
~~~~~~~~~~~~~~

You may present a word in every cycle. A descriptor word has ``in_cmd`` low
and carries the key, the two rows from the hash and the length. The stamp is
the tick of the word's stage-1 cycle, and ``in_half`` is bit 17 of it. When
the half changes, by counting or by a TIME write, ``in_half_clear`` is high
for that one cycle and ``in_half`` gives the new half. The stamp may jump as
a TIME write makes it, as long as every change of half comes with its
boundary.

Command slots
~~~~~~~~~~~~~

A slot is staged before it is sent. You send five staging words on the
control spine, kinds 0 to 3 with the 128-bit command word and kind 4 with
the control word below, and then the slot word with ``in_cmd`` high, at the
earliest in the cycle after kind 4. The staged words must stay unchanged
until the slot's result has left on ``res_valid``, so one slot is in flight
at a time. Descriptor words may fill every other cycle, also while staging
words are sent. The top sends a slot's own rows in ``in_row0`` and
``in_row1`` and {13'b0, slice, row1, row0} in ``in_key``.

.. list-table:: Control word, ``ctl_data`` of kind 4
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Use
   * - [2:0]
     - operation
     - see the next table
   * - [3]
     - way
     - the row's way, or the destination way of a move
   * - [11:4]
     - row A
     - the row, the way-0 row of a lookup, or the source row of a move
   * - [19:12]
     - row B
     - the way-1 row of a lookup, or the destination row of a move
   * - [21:20]
     - word select
     - READ
   * - [22]
     - threshold changed
     - UPDATE, set when the new TH differs from the row's

.. list-table:: Slot operations
   :header-rows: 1
   :widths: 6 12 32 50

   * - Op
     - Name
     - Command word
     - Result on ``res_data``
   * - 1
     - LOOKUP
     - key in bits [126:95]
     - [0] valid, [1] key match and [2] named of the way-0 row, [5:3] the
       same for the way-1 row, [23:6] TH of the way-0 row, [41:24] TH of
       the way-1 row, other bits without meaning
   * - 2
     - INIT
     - new policy, bit 127 ignored
     - without meaning
   * - 3
     - UPDATE
     - new policy, bit 127 ignored
     - without meaning
   * - 4
     - REMOVE
     - key in bits [126:95]
     - without meaning
   * - 5
     - READ
     - not used
     - word select 0 gives policy [63:0], 1 policy [127:64], 2 the bucket
       word refilled to the slot's stamp, 3 the counter word
   * - 6
     - MOVE
     - the session's policy, as two READ slots of its source row returned it
     - without meaning

Each slot changes the row as the last slot of its command does in the
interface specification (*Commands* and *Command slots as zero-length
packets*). The slice refuses nothing, so the driver decides from the LOOKUP
result, as the command engine does. INIT is sent only into a free row
(neither valid nor named), MOVE only when its destination row is free, and
UPDATE and REMOVE only to the way whose key matched.

Outputs
~~~~~~~

A word presented in cycle n is answered in cycle n+9, with ``out_valid``
for a descriptor word and ``res_valid`` for a slot. A cycle without a word
is answered by neither. The verdict is that of steps 1 to 6 of the
interface specification's *Per-packet processing*, without the aggregate
meter. The top charges meter ``out_agg`` for every descriptor, so a drop
carries 63, which selects no meter.

The report outputs follow the valid/ready rules of the interface
specification. Each crossing enters the slice's queue of four or sets its
session's owed flag, and the queue refills from the owed flags, lowest local
index first, as *Usage reports* describes. When ``rpt_ready`` stays low
through a burst of crossings, the first four are queued in crossing order
and every later one sets an owed flag. Once ``rpt_ready`` rises, the four
leave in that order and the owed sessions follow in increasing local index.
The top adds the slice number to the index.

You must pulse ``rpt_done`` for one cycle for each report after its
transfer, and never more often than reports have been transferred. The top
pulses it once the report has left on ``rpt_data``. Each pulse retires the
oldest report on record and frees its row, and while the record is full the
slice offers no report.
