Velveteen-QER interface specification
======================================

Velveteen-QER polices one direction of user-plane traffic for the 4,096
sessions of an edge site. You send it one packet descriptor per cycle. It finds
the packet's session, applies the session's gate and two-rate three-colour
meter, charges an aggregate meter that many sessions share, counts the
session's bytes and packets, and returns a verdict a fixed number of cycles
later. When a session's byte count reaches its volume threshold, the block
sends a usage report. You install and remove sessions, and set the aggregate
meters, through a register port on its own clock.

Clocks, units and the time base
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Definition
   * - ``clk``
     - Core clock, 943 ps. Every port except the register port is timed by it.
   * - ``clk_cfg``
     - Register-port clock, 5 ns, asynchronous to ``clk``.
   * - Time base
     - A 32-bit counter ``time`` in core cycles, incremented every cycle
       once the table clear after a core reset has finished.
   * - Tick
     - ``time[31:14]``, 18 bits. One tick is 16,384 core cycles (15.45 us).
   * - Half
     - ``time[31]``, the top bit of the tick.
   * - Stamp
     - The tick value in the cycle after the edge that accepts a descriptor
       (its stage-1 cycle). A command slot gets its stamp the same way.
   * - Tick pulse
     - Raised in the cycle in which ``time[13:0]`` rolls over from 0x3FFF to 0
       by counting.
   * - Half boundary
     - Raised in the cycle in which ``half`` changes, by counting or by a
       write to the TIME register.

The tick pulse and the half boundary travel with the stage-1 word of their
cycle, whether or not that cycle holds a descriptor, so they take effect in
pipeline order. The slot stamped in that cycle is the first to see them.

After a core reset the time base holds 0 and starts counting in the first
cycle in which ``desc_ready`` is high, so a
descriptor accepted at the end of that cycle has ``time`` equal to 1 in its
stage-1 cycle.


Ports
-----

Module ``qer_top`` has the parameter ``NUM_AGG`` (24 by default, 24 to 36
accepted), the number of aggregate meters.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 12 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``clk_cfg``
     - in
     - 1
     -
     - register-port clock
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - register-port reset, active low
   * - ``desc_valid``
     - in
     - 1
     - clk
     - descriptor valid
   * - ``desc_ready``
     - out
     - 1
     - clk
     - descriptor ready, from a register
   * - ``desc_data``
     - in
     - 64
     - clk
     - descriptor (see below)
   * - ``vrd_valid``
     - out
     - 1
     - clk
     - verdict strobe, no backpressure
   * - ``vrd_data``
     - out
     - 32
     - clk
     - verdict (see below)
   * - ``rpt_valid``
     - out
     - 1
     - clk
     - usage report valid
   * - ``rpt_ready``
     - in
     - 1
     - clk
     - usage report ready
   * - ``rpt_data``
     - out
     - 64
     - clk
     - usage report (see below)
   * - ``cfg_req``
     - in
     - 1
     - clk_cfg
     - four-phase request
   * - ``cfg_ack``
     - out
     - 1
     - clk_cfg
     - four-phase acknowledge
   * - ``cfg_we``
     - in
     - 1
     - clk_cfg
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 16
     - clk_cfg
     - byte address, bits [1:0] ignored
   * - ``cfg_wdata``
     - in
     - 32
     - clk_cfg
     - write data
   * - ``cfg_rdata``
     - out
     - 32
     - clk_cfg
     - read data, 0 after a write
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_in``
     - in
     - 22
     -
     - chain inputs, bits [2i+1:2i] for slice i, [20:16] the top's ``clk``
       chains, [21] the top's ``clk_cfg`` chain
   * - ``scan_out``
     - out
     - 22
     -
     - chain outputs, in the same order, low while ``scan_en`` is low

A transfer on a valid/ready pair takes place at a rising ``clk`` edge at which
both are high. Data inputs are ignored, and data outputs carry no meaning,
while their valid is low. Unlike ``rpt_valid``, ``desc_valid`` may fall
without a transfer.


Descriptors and verdicts
------------------------

.. list-table:: Descriptor, ``desc_data``
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Unit
   * - [63:32]
     - session key
     -
   * - [31:16]
     - length L
     - bytes
   * - [15:0]
     - tag
     - returned unchanged

.. list-table:: Verdict, ``vrd_data``
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Values
   * - [31:30]
     - code
     - 0 pass, 1 mark, 2 drop
   * - [29]
     - no-session
     - 1 when the key matches no installed session
   * - [28]
     - aggregate drop
     - 1 when the aggregate meter turned a pass or mark into a drop
   * - [27:16]
     - session index
     - 0 when no-session is set
   * - [15:0]
     - tag
     - the descriptor's tag

For a descriptor accepted at edge k, ``vrd_valid`` is high in the cycle ending
at edge k+17 and carries its verdict. The latency is exactly 17 cycles for
every descriptor, whatever the traffic. Every accepted descriptor gets exactly
one verdict, verdicts leave in acceptance order, and nothing else raises
``vrd_valid``. The block accepts one descriptor per cycle.

``desc_ready`` is low only in these cases:

* while ``rst_n`` is low, from the moment it falls,
* after a core reset, until the table clear has finished,
* for exactly one cycle per command slot (see `Register port`_).

A command slot takes the place of the descriptor that would have been accepted
at the edge ending that cycle, so no verdict appears for that position.


Sessions
--------

Hash and session index
~~~~~~~~~~~~~~~~~~~~~~

The key k (32 bits) selects a slice and one candidate row in each of two ways::

    rotl(k, n) = ((k << n) | (k >> (32 - n))) & 0xFFFFFFFF
    h1 = k ^ rotl(k, 7) ^ rotl(k, 19)
    h2 = k ^ rotl(k, 3) ^ rotl(k, 13) ^ rotl(k, 24)
    slice = h1[2:0]  ^ h1[31:29]
    row0  = h1[10:3] ^ h1[28:21]
    row1  = h2[7:0]  ^ h2[23:16]

A session sits in row0 of way 0 or in row1 of way 1 of its slice. Its 12-bit
session index is {slice[2:0], way, row[7:0]}, and each slice holds 512
sessions.

Table words
~~~~~~~~~~~

Every row holds a key and policy word, a bucket word and a counter word, and
three flags in flip-flops.

.. list-table:: Key and policy word (128 bits)
   :header-rows: 1
   :widths: 15 35 50

   * - Bits
     - Field
     - Unit
   * - [127]
     - valid
     -
   * - [126:95]
     - key
     -
   * - [94]
     - gate, 1 open
     -
   * - [93:88]
     - aggregate select A
     - meter number, values of ``NUM_AGG`` or more mean none (63 is usual)
   * - [87:66]
     - CIR, committed rate
     - 1/16 byte per tick
   * - [65:44]
     - PIR, peak rate
     - 1/16 byte per tick
   * - [43:31]
     - CBS, committed burst
     - 64 bytes
   * - [30:18]
     - PBS, peak burst
     - 64 bytes
   * - [17:0]
     - volume threshold TH
     - 65,536 bytes, 0 for none

.. list-table:: Bucket word (64 bits)
   :header-rows: 1
   :widths: 15 35 50

   * - Bits
     - Field
     - Unit
   * - [63:41]
     - committed tokens Tc
     - 1/16 byte
   * - [40:18]
     - peak tokens Tp
     - 1/16 byte
   * - [17:0]
     - stamp of the last update
     - ticks

.. list-table:: Counter word (64 bits)
   :header-rows: 1
   :widths: 15 35 50

   * - Bits
     - Field
     - Unit
   * - [63:24]
     - byte count, wraps
     - bytes
   * - [23:0]
     - packet count, wraps
     - packets

The flags are ``idle[0]`` and ``idle[1]``, one for each half, and ``owed``,
which marks a usage report that is still to be sent.

A full committed bucket holds CBS×1024 tokens and a full peak bucket PBS×1024
tokens, because one unit of 64 bytes is 1,024 tokens.

Ranges
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Range
   * - Rate resolution
     - 4,045 B/s (32.4 kbit/s)
   * - Largest rate
     - (2^22 − 1)/16 bytes per tick, 135.7 Gbit/s
   * - Largest burst
     - 524,224 bytes
   * - Largest threshold
     - (2^18 − 1) × 65,536 bytes, about 17.2 GB
   * - Half wrap of the stamp
     - 2^17 ticks, 2.025 s
   * - Full wrap of the stamp
     - 2^18 ticks, 4.05 s

The bucket refill is exact only while an empty bucket fills within half the
wrap, because the idle flags (see `Idle handling`_) can only tell that a
session has been idle for more than half the wrap. An empty committed bucket
fills in CBS×1024/CIR ticks, and this must not exceed 2^17, which gives
CBS ≤ 128×CIR. The same holds for PBS and PIR. An install is therefore
refused when CBS > 128×CIR, when PBS > 128×PIR, or when CIR > PIR. At the
lowest rate of one unit, for example, the largest burst is 8,192 bytes.


Per-packet processing
---------------------

Each descriptor (key K, length L, stamp S) is processed as if descriptors and
command slots were handled one at a time in acceptance order. The pipeline
forwards results between packets of one session at any spacing, so two
packets of one session in consecutive cycles behave exactly as two packets far
apart.

1. **Lookup.** The session is the way whose word is valid and holds key K. If
   both ways match, way 0 is taken. If none matches, the verdict is a drop
   with no-session set and index 0, and nothing else changes.
2. **Refill.** The base is the bucket word, counter word and flags left by the
   previous slot that wrote this session. If both idle flags are clear, both
   buckets are full before the refill. Otherwise the elapsed time is
   e = (S − stamp) mod 2^18, and the buckets become
   Tc = min(Tc + CIR×e, CBS×1024) and Tp = min(Tp + PIR×e, PBS×1024).
   The arithmetic is exact, with no rounding.
3. **Colour.** With B = 16×L, the meter is colour-blind as in RFC 2698,
   A Two Rate Three Color Marker, section 3:

   .. list-table::
      :header-rows: 1
      :widths: 35 25 40

      * - Condition, in order
        - Code
        - Debit
      * - gate closed
        - drop
        - none
      * - Tp < B
        - drop (red)
        - none
      * - Tc < B
        - mark (yellow)
        - Tp −= B
      * - otherwise
        - pass (green)
        - Tp −= B and Tc −= B

4. **Write-back.** The bucket word becomes {Tc, Tp, S} and ``idle[S[17]]`` is
   set. This happens for every descriptor that finds its session, whatever its
   code.
5. **Counting.** A pass or mark adds L to the byte count and 1 to the packet
   count. A drop at this step counts nothing. A descriptor of length 0 is metered and
   counted like any other.
6. **Threshold.** When TH is not 0 and a packet takes ``bytes[39:16]`` from
   below TH to TH or above, a usage report with reason 1 is raised, carrying
   the byte count after the packet. After the byte count wraps, the
   threshold can be crossed again.
7. **Aggregate.** If the code is pass or mark and A < ``NUM_AGG``, meter A is
   charged. If its tokens are at least L, they drop by L and the code stands.
   Otherwise the code becomes drop, the aggregate-drop flag is set, and the
   meter adds 1 to its dropped packets and L to its dropped bytes. The session
   keeps its debit and counts in that case, so a packet that the aggregate
   drops is still counted by its session and can still raise a report.

Aggregate meters
~~~~~~~~~~~~~~~~

Each aggregate meter is a single-rate bucket held in flip-flops.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Field
     - Bits
     - Unit
   * - rate
     - 20
     - bytes per tick
   * - burst
     - 24
     - bytes
   * - tokens
     - 24
     - bytes
   * - dropped packets
     - 32
     - packets, wraps
   * - dropped bytes
     - 40
     - bytes, wraps

Every meter is refilled once per tick to min(tokens + rate, burst). The refill
takes place in pipeline order, just before the charge of the descriptor whose
stage-1 cycle carried the tick pulse. A new burst therefore caps the tokens at
the next tick, and not at the write. Meters are charged in acceptance order,
one descriptor per cycle, so one meter can take every cycle.


Idle handling
-------------

The idle flags let a session that has not been seen for a long time start
with full buckets, even after the stamp has wrapped.

* Every write-back of a slot stamped S sets ``idle[S[17]]`` of its session.
  The flag follows the slot's own stamp, not the cycle of the write.
* A half boundary for half h clears ``idle[h]`` of every session of every
  slice. It applies to the slot stamped in that cycle and to every later
  slot. When that same slot writes back, its own flag is set again.
* A session with both flags clear has not been written for at least half the
  wrap, and its buckets are full. While either flag is set, the last write
  was less than a full wrap ago and e is exact.
* An install into a new row, and a move to a new row, set ``idle[S[17]]`` and
  clear the other flag.

A write to TIME loads all 32 bits in one core cycle and raises no tick pulse,
even when it replaces a rollover. If the write changes ``half``, a half
boundary for the new half is raised as for a natural crossing. The refill
rules above still hold, so a write that moves the time backwards, or forwards
within a half, gives the refill of the modular difference. The TIME register
is meant for tests that must reach the wrap.


Usage reports
-------------

.. list-table:: Report, ``rpt_data``
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - [63:62]
     - reason
     - see below
   * - [61:60]
     - 0
     -
   * - [59:48]
     - session index
     -
   * - [47:40]
     - 0
     -
   * - [39:0]
     - byte count
     - bytes

.. list-table:: Reasons
   :header-rows: 1
   :widths: 10 35 55

   * - Reason
     - Cause
     - Byte count field
   * - 1
     - a packet crossed the threshold
     - the count after the packet
   * - 2
     - deferred report of a crossing or of reason 3
     - 0, so you read the counters with READ
   * - 3
     - an install changed TH to a value at or below the count
     - the count at the install

``rpt_valid`` and ``rpt_data`` follow the usual valid/ready rules. Once raised,
``rpt_valid`` stays high and ``rpt_data`` stays stable until the transfer.
Reports never delay verdicts.

Each slice has a report queue of four entries. A crossing enters the queue if
it has room. Otherwise the session's ``owed`` flag is set. In a cycle in which
the queue has room, no crossing is entering it, no MOVE slot is written back
and no owed flag has been cleared or moved in the two cycles before, the owed
flag with the lowest local index {way, row} is cleared and a reason-2 report
for that session enters the queue, so owed reports enter at most one every
three cycles. A crossing that finds the queue full while its session's flag
is already set is merged into the owed report. The report merge in the top
sends reports from the queues to ``rpt_data`` at one per cycle.

A row is named while its owed flag is set or a report that names it has not
yet been transferred on ``rpt_data``, whether that report waits in a queue or
in the merge. INSTALL and MOVE never give a named row to another session (see
`Commands`_), so a report never names a row that another session has taken
since.

Every crossing therefore produces exactly one report, whatever ``rpt_ready``
does, unless it is merged with an owed report of the same session. Reports of
one slice leave in the order in which they entered its queue. The order
across slices is free, and so is the delay from a crossing to its report.
Whether a crossing is sent with reason 1 or, after a wait, with reason 2
depends on the queue state, and a testbench should accept either while
reports are waiting.


Register port
-------------

Handshake
~~~~~~~~~

The register port uses a four-phase handshake on ``clk_cfg``.

1. You set ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and raise ``cfg_req``.
   They must stay stable while ``cfg_req`` is high.
2. The block raises ``cfg_ack`` when the access has completed. For a read,
   ``cfg_rdata`` is valid and stable while ``cfg_ack`` is high.
3. You drop ``cfg_req``, and the block then drops ``cfg_ack``.

You must keep ``cfg_req`` high until ``cfg_ack`` rises, and raise the next
request only after ``cfg_ack`` has fallen. The port holds one request at a
time. A write to CMD is acknowledged only when the command has completed, so
a later read of CMD_STATUS or RESULT sees its outcome, and no register write
can meet a running command. From ``cfg_req`` rising to ``cfg_ack`` rising,
any access takes at most 140 core cycles plus 5 ``clk_cfg`` cycles, unless a
reset comes during the access or the block is still waiting after one (see
`Resets`_).

No register has a read side effect, so you can repeat any read. The registers
of the map live in the core domain and are reset by ``rst_n`` only, except
CMD_DATA0 to CMD_DATA3, which no reset changes (they are unknown after
power-up until written). After ``rst_n``, CMD_STATUS, RESULT_LO and RESULT_HI
read 0.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 18 10 54

   * - Address
     - Name
     - Access
     - Content
   * - 0x0000
     - ID
     - RO
     - 0x5145_0100 + ``NUM_AGG``
   * - 0x0004
     - STATUS
     - RO
     - [0] table clear done
   * - 0x0008
     - TIME
     - RW
     - the time base
   * - 0x0010 to 0x001C
     - CMD_DATA0 to CMD_DATA3
     - RW
     - 128-bit command word, CMD_DATA0 holds bits [31:0]
   * - 0x0020
     - CMD
     - WO, reads 0
     - a write starts a command
   * - 0x0024
     - CMD_STATUS
     - RO
     - outcome of the last command
   * - 0x0028
     - RESULT_LO
     - RO
     - bits [31:0] of the last READ or AGG_READ result
   * - 0x002C
     - RESULT_HI
     - RO
     - bits [63:32] of that result

Writes to other addresses and to read-only registers are ignored, and reads of
other addresses return 0. A read of TIME returns the time base of a core
cycle that begins after ``cfg_req`` rises and ends before ``cfg_ack`` rises,
and a write of TIME takes effect in such a cycle.

Commands
~~~~~~~~

.. list-table:: CMD fields
   :header-rows: 1
   :widths: 15 30 55

   * - Bits
     - Field
     - Used by
   * - [2:0]
     - opcode
     - every command
   * - [3]
     - destination way W
     - MOVE
   * - [15:4]
     - session index
     - READ
   * - [17:16]
     - word select
     - READ
   * - [23:18]
     - aggregate number
     - AGG_WRITE, AGG_READ
   * - [25:24]
     - field
     - AGG_WRITE, AGG_READ

Other bits of CMD are ignored. INSTALL, REMOVE and MOVE take the key from bits
[126:95] of the command word (CMD_DATA3[30:0] and CMD_DATA2[31]). INSTALL also
takes the policy from it, and ignores bit 127.

A command runs as one or more slots in the descriptor pipeline. Each slot
takes the place of one descriptor, and the slots of one command are sent in
the order listed. A command changes a session at its last slot, so
descriptors accepted before that slot see the old state and those accepted
after it see the new state. The slots before the last change nothing that you
can observe, and a command that is refused after its lookup slot sends no
further slot.

.. list-table::
   :header-rows: 1
   :widths: 6 13 17 64

   * - Op
     - Name
     - Slots
     - Outcome
   * - 1
     - INSTALL
     - lookup, write
     - The policy is checked first, and a refused policy gives POLICY with no
       slot. If the key is valid in way w, the session is updated in place.
       The policy is replaced, the buckets are refilled as in `Command slots
       as zero-length packets`_ with the new rates and capped at the new
       bursts, and the counters and flags are kept. With both idle flags
       clear, both buckets are full at the new bursts. If TH changed, is not
       0, and ``bytes[39:16]`` ≥ TH, one reason-3 report is raised. Status OK
       with the updated bit set. Otherwise the first way, way 0 first, whose
       candidate row is free (neither valid nor named) receives the session
       with full buckets, the slot's stamp, counters at 0 and new-row idle
       flags. Status OK. If no row is free and one of them is invalid but
       named, BUSY. Otherwise FULL.
   * - 2
     - REMOVE
     - lookup, remove
     - If the key is valid in way w, the row's key and policy word becomes
       all zeros and its buckets become 0. Its counters and owed flag are
       kept, and no other session can take the row while it is named. Status
       OK. Otherwise ABSENT, and nothing changes.
   * - 3
     - READ
     - 1
     - Reads the session at CMD[15:4]. Word select 0 gives policy [63:0], 1
       gives policy [127:64], 2 the bucket word and 3 the counter word. The
       bucket word is refilled to the slot's stamp with the row's own policy
       and written back. Status OK.
   * - 4
     - MOVE
     - lookup, read, read, move
     - If the key is already valid in way W, the lookup slot alone is sent,
       status OK and nothing changes. If it is valid in the other way and its
       candidate row in way W is free, the session moves there. The policy is
       written to the new row, the old row's word becomes all zeros, buckets
       and counters follow with every earlier update included, the owed flag
       moves, and the new row gets new-row idle flags. Reports raised before
       the move still name the old row, which stays named until they have
       been transferred. Status OK. If the row in way W is valid, TAKEN. If
       it is invalid but named, BUSY. If the key is absent, ABSENT.
   * - 5
     - AGG_WRITE
     - 1
     - Field 0 sets the rate from CMD_DATA0[19:0], 1 the burst from
       CMD_DATA0[23:0], 2 the tokens from CMD_DATA0[23:0], and 3 clears both
       dropped counters. Status OK.
   * - 6
     - AGG_READ
     - 1
     - Field 0 returns the burst in RESULT_HI and the rate in RESULT_LO, 1 the
       tokens in RESULT_LO, 2 the dropped packets in RESULT_LO, and 3 the
       dropped bytes, [39:32] in RESULT_HI and [31:0] in RESULT_LO. Unused
       bits read 0. Status OK.

Opcodes 0 and 7, and AGG_WRITE or AGG_READ with an aggregate number of
``NUM_AGG`` or more, give status ILLEGAL and send no slot. A READ of an
invalid row returns its key and policy word and its counter word as they
stand, and its bucket word as {0, 0, S} with the slot's stamp S.

.. list-table:: CMD_STATUS
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Content
   * - [3:0]
     - status code
   * - [4]
     - updated, set when an INSTALL changed an existing session
   * - [27:16]
     - session index, which is the session concerned for OK from INSTALL,
       REMOVE and READ, for OK from MOVE the row that holds the session
       afterwards, the refusing row for BUSY (the way-0 row when both rows
       refuse) and TAKEN, and 0 otherwise
   * - other
     - 0

.. list-table:: Status codes
   :header-rows: 1
   :widths: 10 15 75

   * - Code
     - Name
     - Meaning
   * - 0
     - OK
     - the command was carried out
   * - 1
     - FULL
     - both candidate rows hold other sessions
   * - 2
     - ABSENT
     - the key is not installed
   * - 3
     - BUSY
     - the row needed is named by a usage report that has not yet been
       transferred, so try again once the report has arrived
   * - 4
     - POLICY
     - a burst is too long for its rate, or CIR > PIR
   * - 5
     - TAKEN
     - the destination row of a MOVE holds another session
   * - 6
     - ILLEGAL
     - unknown opcode or aggregate number

RESULT_LO and RESULT_HI change only with READ and AGG_READ.

Command slots as zero-length packets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every slot that names a row, except a lookup, passes through the same refill
and write-back as a packet of length 0. It refills the buckets from the
elapsed time and the idle flags, caps them at the bursts in force after the
slot, writes back its own stamp and sets its idle flag. A slot never colours,
debits or counts. An update in place refills with the new rates. A REMOVE
uses rates and bursts of 0, so the removed row's buckets become 0. A MOVE
refills from the old row, including every packet still in flight to it, and
writes the new row. Because the refill is exact, a READ or an update leaves
the later verdicts of the session as they would have been without it.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests on one resource
     - Outcome
   * - Two descriptors of one session, at any spacing
     - The later one sees the tokens, stamp, flags and counts that the earlier
       one left.
   * - Descriptors of several sessions on one aggregate meter
     - Charged in acceptance order, one per cycle.
   * - A descriptor and a command on one session
     - Acceptance order around the command's last slot. Descriptors between
       the slots of one command see the old state.
   * - An aggregate write or read and a charge
     - They never share a cycle, because the command's slot takes a
       descriptor's place. The write or read comes after every descriptor
       accepted before its slot and before every one accepted after it.
   * - A tick refill and a charge, aggregate write or aggregate read in the
       same cycle
     - The refill comes first. A write replaces the refilled value of its
       field, and a read returns the refilled tokens.
   * - A half boundary for half h and the slot stamped in that cycle
     - The slot sees ``idle[h]`` already cleared, and its write-back sets
       ``idle[h]`` again.
   * - A TIME write and descriptors
     - Descriptors accepted before ``cfg_req`` rises see the old time, those
       accepted after ``cfg_ack`` rises see the new time counted on, and the
       order is free in between.
   * - A crossing and a deferred report in one slice and one cycle
     - The crossing enters the queue, and the deferred report waits.
   * - A crossing of a session whose report is owed
     - Queued as its own report if the queue has room, otherwise merged into
       the owed report.
   * - A REMOVE of a session whose report is owed or not yet transferred
     - The report is still sent with the row's index, and READ of that index
       returns the kept counters. INSTALL of another key into that row, or
       a MOVE into it, answers BUSY until the report has been transferred.
   * - A transfer on ``rpt_data`` and an INSTALL or MOVE into the row that
       the report names
     - A report transferred before ``cfg_req`` rises no longer blocks the row
       for that command. One transferred while the command runs may block it
       or not.
   * - An INSTALL that lowers TH to or below the byte count
     - One reason-3 report at once, and no reason-1 report for that threshold.
   * - A MOVE and the queue taking the session's owed flag
     - Exactly one reason-2 report. It names the old index if the flag was
       taken before the move slot and the new index otherwise, and which of
       the two is free.
   * - The same INSTALL repeated
     - An update in place. Counters and flags are kept, and no report is
       raised unless TH changed.
   * - The same MOVE repeated
     - Status OK and nothing changes, because the key already sits in way W.
   * - INSTALL of a key whose two candidate rows hold live sessions
     - FULL after the lookup slot, and neither session is touched.
   * - A report held by ``rpt_ready`` low, and descriptors
     - Independent. Verdicts keep their latency, and reports wait in the
       queues and the owed flags.
   * - Two register requests
     - One at a time, by the handshake.
   * - A reset and a request
     - See `Resets`_.


Resets
------

Each reset is asserted asynchronously and released in step with its own
clock by a synchronizer at every port that uses it. No port accepts a transfer
while the logic behind it is in reset. Hold ``rst_n`` low for at least 16
``clk`` cycles and ``rst_cfg_n`` for at least 4 ``clk_cfg`` cycles, with the
clocks running. At power-up you assert both.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - ``desc_ready``, ``vrd_valid`` and ``rpt_valid`` fall at once. The
       pipeline, flags, report queues, aggregate meters (all fields 0), time
       base, command engine and registers other than the command words are
       reset. Descriptors in flight get no verdict, and waiting reports are
       lost. After release, every key and policy row is cleared, and
       ``desc_ready`` is high for the first time at the 265th rising ``clk``
       edge after the release, the first edge that can accept a descriptor.
       Bucket and counter words are not cleared, because an install
       initializes them. A register request waits unacknowledged until the
       clear has finished and then runs. A request that was running when the
       reset came is either acknowledged before it or runs again after the
       clear, with the same command words, so what remains is at most the
       effect of one run on the cleared tables. A request whose ``cfg_ack``
       has risen does not run again, even while you still hold ``cfg_req``
       high. You must then install every session and set every aggregate
       meter again.
   * - ``rst_cfg_n`` alone
     - ``cfg_ack`` falls at once and the register-port handshake returns to
       idle. Tables, meters, time base, registers and traffic carry on. A
       request that the core had already seen runs to completion without an
       acknowledge, and one it had not seen never starts. The fields of such
       a request are not reset, so the core never runs it with changed
       fields. After release, the port accepts a new request only when the
       synchronized core-busy level has read idle for 4 consecutive
       ``clk_cfg`` cycles, so a new request can never take the acknowledge of
       an old one. Because you cannot tell whether the old command ran, you
       read the state or repeat the command. Every command allows a repeat
       except an AGG_WRITE of the tokens or of the clear, which acts again.
   * - both
     - As ``rst_n``, and the handshake starts from idle.

An access in the first cycle after a reset is released behaves as follows.

* After ``rst_n``, a descriptor offered at once waits, because ``desc_ready``
  stays low until the table clear has finished. It is accepted at the first
  edge with ``desc_ready`` high and finds no session. ``rpt_ready`` has no
  effect until a report exists. A register request raised at once is held
  and acknowledged after the clear, and a read of STATUS then returns 1.
* After ``rst_cfg_n``, a request raised at once is held until the core-busy
  rule above has been met and then completes normally. The descriptor,
  verdict and report ports are not affected.


Left to the implementation
--------------------------

Only these are free, each within the bounds stated above:

* the order of reports across slices, their delay, and whether a crossing
  under load is sent with reason 1 or reason 2,
* which index a reason-2 report names when a MOVE meets the queue taking the
  owed flag,
* whether a report transferred while an INSTALL or MOVE runs still blocks
  its row for that command,
* the core cycle within its request in which a TIME read samples or a TIME
  write loads, the gap between the slots of one command, and the duration of
  a command within the bound given above,
* the content of ``vrd_data`` and ``rpt_data`` while their valid is low.
