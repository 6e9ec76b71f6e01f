Design review
=============

The plan was reviewed before design work by working concrete cases through it
against the requirements: pipeline hazards, resets and crossings, area and
timing budgets. A second review did the same for the table commands and the
reports once the interface specification had fixed them. Faults in the
architecture that later flow runs showed were reviewed in the same way and
are listed last. Each row below gives a failing case, how severe it was, what
the design now does about it, and the run that shows it. The runs are those
of the top-level testbench unless they name a flow step, run record or
script.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Packets A1, B1, A2 of sessions A and B on consecutive cycles. A2 chose
       its forwarding source at stage 7, before A1's result existed, so it
       saw A1's tokens unspent and A1's count was overwritten.
     - high
     - Stage 6 records the distance of the youngest older packet of the same
       session. Stages 10 and 11 take tokens and counts from a six-entry
       history at the write registers, refilled by one tick if the tick
       changed, and use macro data only when nothing matches.
     - one-session forwarding at spacing 1 to 8
   * - F2
     - One session in every sixth slot. The older packet's macro write and
       the younger packet's read fell on the same edge, outside a window of
       five, so half the debits and counts were lost.
     - high
     - The window covers the six older slots in stages 7 to 12, including the
       macro write cycle, and the macro read is suppressed on a match. The
       1R1W wrapper asserts that no row is read while it is written.
     - one-session forwarding at spacing 1 to 8
   * - F3
     - With ``rpt_ready`` held low, a slice with more crossings than queue
       entries dropped the rest, and a crossing is seen only once.
     - high
     - A per-session owed flag is set when the queue is full and refills the
       queue later as a deferred report, so a report can wait but is never
       lost.
     - report backpressure
   * - F4
     - A 16-bit time field gave a full refill after half a wrap (31.6 ms), so
       a 1 Mbit/s session with 16 kB bursts got about 2.5 Mbit/s. A packet
       stamped before a flag shift and written after it set the wrong half.
     - high
     - The stamp is 18 bits of 16,384-cycle ticks, install refuses a burst
       that fills slower than half the wrap, and the flag a write-back sets
       follows the slot's own stamp.
     - long idle with time preset
   * - F5
     - Changing a rate or threshold under traffic re-initialized the session,
       which lost the usage since the last read and gave a free full burst.
       A repeated install zeroed the counts again.
     - high
     - An install of a key that is already valid updates the policy in
       place, keeps counters and flags, and caps the tokens at the new
       bursts.
     - table commands under traffic
   * - F6
     - The register port crossed into ``clk`` straight from the pins. With
       ``rst_cfg_n`` low the core still ran requests, a reset pulse could be
       taken as a request with cleared fields, and a 0.943 ns crossing bound
       from pins with a 2.5 ns input delay could never be met.
     - high
     - The handshake ends in ``clk_cfg`` registers at the east end. A request
       flop crosses through a synchronizer, the captured fields stay stable
       until the core's acknowledge falls, and the crossing bound applies
       between registers.
     - register-port reset alone, sign-off clock-domain crossing check
   * - F7
     - ``desc_ready`` stayed high for a cycle or two after ``rst_n`` fell and
       took descriptors that were then lost. Clock-gated aggregate meters
       missed the synchronous reset and kept unknown tokens.
     - medium
     - ``desc_ready``, ``vrd_valid`` and ``rpt_valid`` each have a reset
       synchronizer of their own beside the pin, which forces them low on
       assertion, and the synchronous reset is part of every clock-gate
       enable.
     - core reset alone, four-state simulation after reset
   * - F8
     - In B0, a write register beside a macro pin has about 45 ps of
       clock-to-output at FF against 50 ps of macro hold and 10 ps of
       uncertainty. About 900 to 1,400 macro inputs per slice would need ECO
       buffers, against 3% of about 20,000 instances.
     - high
     - Macro clock pins are clocked early by at least 25 ps at FF, sized in
       A0 for the B0 uncertainty because the tree is frozen in B0. On the
       routed slice they are at least 42 ps early at SS and 30 ps at FF
       (estimates on the typical-only macro views). A script counts the nets
       and endpoints that B0 would fail, and A0's repair targets are
       tightened while that count exceeds 2% of a level.
     - memory clock offsets on the routed slice, ``scripts/b0_precount.py``
       on each A0 layout, fast-corner hold at sign-off
   * - F9
     - The south spine's last hop of 212 um ran into the aggregate loop,
       about 1,000 ps at SS against 943 ps.
     - medium
     - A merge register beside the meters ends the long hop, and each meter
       decodes its own select and computes its own charge.
     - placed slow-corner timing of the aggregate loop (run record
       *Aggregate bank and south band height*), one aggregate
   * - F10
     - A move under traffic read one row and wrote another while forwarding
       matched one index, so older packets wrote the old row after the copy
       and younger ones read the new row before it.
     - medium
     - A move slot carries both rows. It matches older packets on the old row
       and takes their final state, and younger packets match it on the new
       row.
     - table commands under traffic
   * - F11
     - With two candidate rows of one entry, arbitrary keys fill only about
       half the table, so 4,096 sessions could not all be installed.
     - medium
     - The control plane allocates keys whose candidate rows are free, as it
       does tunnel endpoint identifiers, and install answers FULL when both
       rows are taken.
     - workload (every session installed), table commands under traffic


Command and report review
-------------------------

Each of these cases is covered by a rule of the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - How the design covers it
     - Covered by
   * - R1
     - Key C's two candidate rows hold live sessions A and B. A single
       install slot can only write, so it would overwrite one of them.
     - high
     - INSTALL sends a lookup slot first, decides from both rows, and only
       then sends the write slot. Here it answers FULL and writes nothing.
     - table commands under traffic
   * - R2
     - A threshold installed at or below the current byte count never gives
       a report, because no later packet crosses it.
     - medium
     - An install that changes the threshold compares the count with it and
       raises one reason-3 report at once.
     - table commands under traffic
   * - R3
     - A row is given to a new session while a report that names it is owed,
       queued in its slice, in the report merge or in the output register.
       The report is then lost or names the new session.
     - high
     - A row is free only while it is invalid and no report inside the block
       names it. Each slice keeps a record of its reports until their
       transfer on ``rpt_data`` is signalled back to it, and its lookup marks
       a row named by the owed flag, the queue or the record. INSTALL or MOVE
       into a named row answers BUSY, which covers a removed row and the row
       that a move has left, and a move takes the owed flag along.
     - row reuse (a removed row with a queued report, an owed report taken
       by the queue, the row that a move has left), report backpressure
   * - R4
     - After ``rst_cfg_n`` alone, a new request can take the acknowledge of
       the old request and never run.
     - high
     - After ``rst_cfg_n`` the port accepts a request only once a
       synchronized core-busy level has read idle for a full crossing round
       trip of 4 ``clk_cfg`` cycles.
     - register-port reset alone
   * - R5
     - A move repeated after a reset, because its acknowledge was lost,
       overwrites the session's newer counters and tokens.
     - high
     - MOVE names its destination way and does nothing when the key already
       sits there.
     - register-port reset alone, table commands under traffic
   * - R6
     - A packet just behind a re-install or a move loses the refill that its
       session had earned.
     - medium
     - Install and move are processed as zero-length packets. They refill
       from the elapsed time and the idle flags, cap at the new bursts and
       write the slot's stamp.
     - one-session forwarding at spacing 1 to 8, table commands under
       traffic


Changes found by runs
---------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - With a 14.04 um south band, global routing of the placed 24-meter top
       overflowed by 7,151 tracks around the meters, because the top's
       horizontal wiring can run only in the bands. Blockages over the
       channels pushed band logic into the bands and raised overflow to
       72,124 tracks.
     - high
     - The south band is 19.44 um, and the north band stays 14.04 um and the
       channels 8.208 um. The strip is 946.51 × 193.32 um, 4.9 times as long
       as tall.
     - global routing of the placed top (run records *Aggregate bank and
       south band height* and *Top congestion in the channels between
       slices*)
   * - A2
     - In the 32-meter top the meters filled about 400 um of the south band,
       and the pick of one meter (for AGG_READ and the dropped counters)
       gathered every meter in one cycle. Placed at SS, the read-out missed
       by 227.6 ps, with 622 ps of its path in 18 buffers.
     - high
     - The pick has a register stage of its own, and the dropped-counter add
       follows in the next cycle with the two words ahead forwarded. Each
       meter registers its own refusal before the OR over the meters. An
       AGG_READ result arrives a cycle later inside, which the ports do not
       show.
     - placed slow-corner timing of the top, one aggregate, workload
   * - A3
     - At 32 meters the top synthesized to 35,233 cells at first and 34,488
       after three RTL changes, over the 34,000-cell ceiling of its limits
       and twice the planned 17,000. The meters held 4,665 of its 9,385
       registers.
     - high
     - ``NUM_AGG`` is 24, the smallest accepted count, at about 656 cells a
       meter. The top stays about 1.7 times its planned size, and throughput
       and latency do not change.
     - run record *First synthesis of both levels*, cell ceiling at
       sign-off
   * - A4
     - Timed against the slice's corrected views, the placed top held 3,500
       more cells than before, and global routing overflowed the 19.44 um
       south band by 674 tracks across its middle. Detailed routing stopped
       with 23,303 violations.
     - high
     - The south band is 22.68 um (84 rows). Global overflow fell to 38
       tracks.
     - run record *Slice views, repair at global route and the south band*
   * - A5
     - With the taller band, the last 38 tracks of overflow and every
       violation that detailed routing and the closing ECO left sat at the
       foot of the channel between slices 3 and 4, where the delay line comes
       down into the south band. The ECO's route did not close there.
     - high
     - The middle channel is 11.664 um, within the 12 um limit, and the strip
       is 949.97 × 196.56 um, 4.8 times as long as tall. Overflow fell to one
       track, and routing and the ECO closed with no violation.
     - run record *Slice views, repair at global route and the south band*
   * - A6
     - Placed freely, each aggregate meter spread along the south band with
       the broadcast and pick wires, up to 380 um, and into the channels
       between slices. The one-cycle token loop then carried 200 ps of
       repeaters, and sign-off setup at SS missed by 60.1 ps on 514
       endpoints, all in the loops.
     - high
     - Each meter's loop registers and their fan-in cones are fenced in
       10.8 × 17.28 um beside the foot of the middle channel. The dropped
       counters stay free, so global routing keeps its single track of
       overflow.
     - run record *Aggregate meter fences*, sign-off setup at SS
