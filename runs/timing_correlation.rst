Flow timing against sign-off on the release 1.0 top
===================================================

Runs T5 and T6 timed the release 1.0 tops. On the same layouts, the flow's
final report read setup at SS lower than sign-off did, and hold at FF higher::

    flow, A0 top (final.summary)     setup wns -2.3 ps    hold wns 5.3 ps
    sign-off T5                      setup +0.911 ps SS   hold +3.176 ps FF
    flow, B0 top (final.summary)     setup wns 3.4 ps     hold wns 5.0 ps
    sign-off T6                      setup +8.598 ps SS   hold +2.497 ps FF

The hold repair of the ECO stages aims at a margin on the flow's figure, so the
difference must be known. Runs K1 to K8 loaded each top's final database in a
scratch timing session that reads it as ``flow/top/final.tcl`` does. They then
swapped in sign-off's ingredients one at a time, as its own timing and
extraction scripts in the sign-off run folder show them. After each swap the
runs report the worst setup at SS, the worst hold at FF, and the slack of every
endpoint near either limit. These slacks were compared endpoint by endpoint
with the sign-off run's ``timing/func/CORNER/sta.tsv``.

Cause
-----

The parasitics are the cause. The flow extracts with the router's own
extractor, and sign-off extracts with OpenROAD's. Both read the platform's
``rcx_patterns.rules``. On the A0 top the router's SPEF holds 7.8% more wire
capacitance, with far more of it to ground and less as coupling. Resistance is
within 1.5%. Once sign-off's SPEF is read into the flow's session (K3), the
worst setup and hold and every named endpoint come to within 0.3 ps of
sign-off's. This holds on the B0 top too. The router's extraction gave the same
capacitance within 0.3% after every change tried: sign-off's via resistances set on
the cut layers, no leave for connection faults, a coupling reach of 10 tracks
with a context of 5 layers, sign-off's 50 ohm merge limit and 0.1 fF coupling
threshold, and the router's older extraction versions. No setting of the
flow's extraction closes the gap.

.. list-table:: Wire parasitics of the A0 top, 49,631 nets in both files
   :header-rows: 1

   * - Sum over all nets
     - Flow (``final.spef``)
     - Sign-off (``parasitics/SS.spef``)
   * - total capacitance (pF)
     - 133.41
     - 123.72
   * - grounded capacitance (pF)
     - 78.73
     - 50.47
   * - coupling capacitance (pF)
     - 54.68
     - 73.25
   * - resistance (Mohm)
     - 23.99
     - 24.34

The extra load slows long nets most. Paths that cross the strip lose up to
54 ps of setup slack, and hold slack at FF reads up to 5.7 ps higher. On the
B0 top the flow reads transitions 3% higher on the
median net and 8 to 16% higher on the worst nets. Three nets read over B0's
110 ps limit (117.9, 115.6 and 110.4 ps), where sign-off's extraction gives
102.0, 106.4 and 98.9 ps.

A second, smaller cause concerns the port budgets. The constraints count them
from the registers' mean clock arrival, which is fixed when the SDC is read.
``final.tcl`` reads the SDC before ``read_spef``, so at that moment the session
still times on estimated wires. Reading the SDC again after the SPEF (K1b)
moved only endpoints behind a port. Of the setup endpoints that were tracked,
two moved, each by 16.2 ps. The worst was
``u_report_out.u_skid_gate.u_icg/ENA`` from ``rpt_ready``, which went from
47.8 to 64.0 ps. Seven hold endpoints moved by -5.9 to +4.7 ps. The worst
figures did not change.

Nothing else moved the figures. The checks were these:

* Reading the SPEF once or once for each corner (K2) gave identical slacks.
* One corner for each session (K5, K6) and two corners together gave the same
  slacks, except that port endpoints differed by 1.7 ps.
* Sign-off's constraint mode gave the same slacks (K4). It holds ``scan_en`` by
  case analysis.
* Sign-off's copies of the sequential libraries differ only in the clock arcs
  of the clock gates, where they drop the ``when`` condition. They gave slacks
  identical to the kit's libraries (K5).
* Both sides read the same slice views, memory views and threshold flavours.
  The slice views have equal checksums. The kit's libraries were read in
  another order.
* Both sides read the same SDC, so the derates (5% on cells and nets, clock
  cells included), the uncertainties, the driving cell and the port loads are
  the same. Common-path pessimism removal is on in both timers, and neither
  changes its mode.

OpenROAD's own timer, run on sign-off's database with the same script (K7,
K8), gives sign-off's slack within 0.005 ps on each of 301 setup endpoints. On
the same SPEF and libraries, the router's timer is 0.3 ps away at the worst
endpoint and up to 9.9 ps away elsewhere (see below).

Runs
----

.. list-table:: A0 top, slack in ps
   :header-rows: 1

   * - Run
     - Session
     - Setup SS
     - ``index_q[1]`` setup
     - ``data_q[32]`` setup
     - Hold FF
     - ``skid_q[5]`` hold
     - ``index_q[7]/SI`` hold
   * - K1
     - as ``final.tcl``: both corners, flow SPEF read once, SDC read before it
     - -2.3
     - -2.3
     - -0.7
     - 5.3
     - 5.3
     - 7.5
   * - K1b
     - K1, SDC read again after the SPEF
     - -2.3
     - -2.3
     - -0.7
     - 5.3
     - 5.3
     - 7.5
   * - K2
     - K1, flow SPEF read for each corner
     - -2.3
     - -2.3
     - -0.7
     - 5.3
     - 5.3
     - 7.5
   * - K3
     - K2, sign-off SPEF for each corner
     - 0.6
     - 51.3
     - 37.5
     - 3.1
     - 4.3
     - 3.1
   * - K3b
     - K3, SDC read again between two SPEF reads
     - 0.6
     - 51.3
     - 37.5
     - 3.1
     - 4.3
     - 3.1
   * - K4
     - K3b, sign-off mode
     - 0.6
     - 51.3
     - 37.5
     - 3.1
     - 4.3
     - 3.1
   * - K5, K6
     - one corner per session, sign-off libraries, mode and SPEF
     - 0.6
     - 51.3
     - 37.5
     - 3.1
     - 4.3
     - 3.1
   * - K7, K8
     - K5 and K6 in OpenROAD on sign-off's database
     - 0.9
     - 51.4
     - 37.8
     - 3.2
     - 4.3
     - 3.2
   * - T5
     - sign-off
     - 0.9
     - 51.4
     - 37.8
     - 3.2
     - 4.3
     - 3.2

The endpoints are ``u_south_taps.g_tap[5].index_q[1]$_DFF_P_/D`` (from
``u_slice_5/out_index[1]``), ``u_result_chain.g_hop[2].data_q[32]$_DFF_P_/D``,
``g_report[2].u_hop.g_local[1].u_buffer.skid_q[5]$_DFF_P_/D`` and
``u_south_taps.g_tap[7].index_q[7]$_DFF_P_/SI`` (sign-off's worst hold). The
worst setup endpoint of K3 to T5 is
``u_agg_bank.g_meter[3].u_meter.u_counters_gate.u_icg/ENA``, which reads -2.1 ps
in K1.

.. list-table:: Endpoints near the limits, flow minus sign-off, in ps
   :header-rows: 1

   * - Top, side
     - Endpoints
     - K1 mean
     - K1 range
     - K3 mean
     - K3 range
   * - A0 setup SS, sign-off slack under 40 ps
     - 62
     - -10.0
     - -38.5 to -0.3
     - -0.5
     - -6.0 to +0.2
   * - A0 setup SS, under 60 ps
     - 301
     - -12.5
     - -53.7 to -0.3
     - -0.5
     - -15.4 to +0.2
   * - A0 hold FF, under 20 ps
     - 2,304
     - +0.8
     - -3.6 to +4.7
     - 0.0
     - -1.3 to +0.1
   * - B0 setup SS, under 40 ps
     - 62
     - -7.8
     - -28.7 to +2.6
     - -0.6
     - -5.7 to +0.2
   * - B0 hold FF, under 20 ps
     - 5,023
     - +0.7
     - -6.7 to +5.7
     - 0.0
     - -6.5 to +0.1

Two kinds of K3 difference remain. The first is in the port endpoints, whose
budgets were still counted on the flow's extraction.
``u_report_out.u_skid_gate.u_icg/ENA`` reads 42.9 ps in K3, 57.3 ps in K3b
and 58.2 ps in T5. The second is a group of meter 12's token registers
launched from ``u_agg_bank.g_meter[12].u_meter.burst[2]``. These read 9.9 ps
less setup in the router's timer than in OpenROAD's on the same SPEF and
libraries: 41.3 ps in K5 against 51.1 ps in K7 and T5 for ``tokens[17]``.
This was not traced.

.. list-table:: B0 top
   :header-rows: 1

   * - Run
     - Setup SS (ps)
     - Hold FF (ps)
     - Nets over 110 ps
     - Worst transition (ps)
   * - K1
     - 3.4
     - 5.0
     - 3
     - 117.9
   * - K3
     - 8.4
     - 2.4
     - 0
     - 106.4
   * - T6
     - 8.6
     - 2.5
     - 0
     - 106.2

Not checked
-----------

Only the functional mode was timed, and only at SS and FF, on the two tops.
The slice, the shift mode and TT were not compared. Endpoints were compared
only near the limits (setup under 80 ps and hold under 40 ps in the dumps). The
extractor's per-layer capacitance was not broken down, so the cause inside the
router's extractor is not known. The change below was not run through a flow
build. Its figures are those of K1b and K3, not of a rebuilt database. The 9.9 ps
difference between the two timers on meter 12's token registers was not
traced. It was also not tested whether the output loads are timed wrongly in
``flow/top/eco_b0.tcl``, which reads the SDC after the SPEF and does not read
the SPEF again.

Change for the flow
-------------------

The changes below were proposed with this record. Item 2 was applied to the
top's scripts (commit d8742e3) and is part of release 1.1. Item 1 was not:
the router's extractor was not seen to fail, only to read about 8% more
capacitance than the open extractor that the sign-off command runs, which
leaves the flow's figures on the safe side for setup and transitions. The
remaining offset is therefore kept. The flow reads hold up to 4.7 ps higher
than sign-off, so the hold margins of item 3 stay as they are.

1. Take the final and ECO parasitics from OpenROAD's extractor, as sign-off
   does. Add ``flow/common/extract.tcl``, run by
   ``$(PIN) openroad -threads 1 -no_splash -exit flow/common/extract.tcl`` with
   ``DEF`` and ``SPEF`` set::

       foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
           read_lef $lef
       }
       read_def $::env(DEF)
       foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
           [[ord::get_db_tech] findLayer $layer] setResistance $ohms
       }
       define_process_corner -ext_model_index 0 X
       extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
       write_spef $::env(SPEF)

   In ``flow/top/final.tcl``, stop after ``write_verilog``. In the Makefile,
   after the ``$(TOP)/final.odb`` rule, run that script on ``$(TOP)/final.def``
   to write ``$(TOP)/final.spef``. Then run a short report session in the
   router, which reads ``final.odb`` and ``final.spef`` as in item 2 and calls
   ``report_stage final``. The ECO in ``flow/top/eco.tcl`` times and repairs on
   ``eco_before.spef``. Give that the same script's extraction of the routed
   DEF, in place of its first ``extract_parasitics``. The later extractions of
   the ECO stages need the same DEF round trip. The B0 ECO's first pass already
   reads sign-off's SPEF.

2. Read the SDC between two SPEF reads, so that the port budgets count from the
   clock arrival on extracted wires. In ``flow/top/final.tcl``, replace the
   last ``read_sdc``/``read_spef`` pair with::

       read_spef $::env(OUT)/final.spef
       read_sdc $::env(SDC)
       read_spef $::env(OUT)/final.spef

   In ``flow/top/eco.tcl`` and ``flow/top/eco_b0.tcl``, every ``read_sdc``
   that comes before ``eco_read_spef`` after an extraction should have
   ``eco_read_spef`` on both sides of it. In ``flow/top/eco_b0.tcl``, add
   ``eco_read_corner_spefs`` again after the ``read_sdc`` that follows the
   first one.

3. Once item 1 is in, review the hold margins of ``flow/top/eco.tcl`` (7 ps and
   8 ps on scan inputs) and ``flow/top/eco_b0.tcl`` (5 ps). Their comments cite
   up to 6 ps less hold at sign-off than in the flow, and that gap closes to
   0.1 ps in K3.
