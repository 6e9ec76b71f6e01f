Release 1.0: one make signoff on a clean checkout
=================================================

Release 1.0 is commit dbf64e5. It was cloned into an empty checkout, with
``build/`` a link to an empty folder, and built and judged by one command::

    make signoff SIGNOFF_FLAGS=--record

The command ran from 11:43 to 14:50 on 21 December (``real 186m37s``, eight
threads a level on cores 7 to 14). It rebuilt both levels from the RTL to
GDS, ran the sign-off command on ``qer_slice``, ``qer_top``, ``qer_slice_b0``
and ``qer_top_b0``, the project's own checks on both revisions, and B0's
ECOs on the A0 databases and their sign-off parasitics. ``--record`` wrote
the figures of all four runs to ``runs/signoff.csv``, committed as it came.
The run names below are those of the run table.

.. list-table::
   :header-rows: 1
   :widths: 10 26 20 44

   * - Run
     - What
     - Verdict
     - Main figures
   * - R43, R44
     - slice and top layouts, A0
     - built
     - GDS at 11:44:55 (slice) and 11:55:50 (top, after its closing ECO)
   * - S6
     - sign-off of ``qer_slice``
     - SIGNOFF PASS, 28 checks
     - setup +33.9 ps SS, hold +5.0 ps FF, IR 0.56%
   * - T5
     - sign-off of ``qer_top``
     - SIGNOFF PASS, 29 checks
     - setup +0.9 ps SS, hold +3.2 ps FF, IR 1.42% VDD, 1.55% VSS
   * - B11
     - slice B0 ECO on R43 with S6's extraction
     - built
     - 5 of 27,277 instances changed (0.02%)
   * - B12
     - top B0 ECO on R44 with T5's extraction and B11's views
     - built
     - 900 of 47,631 instances changed (1.89%)
   * - S7
     - sign-off of ``qer_slice_b0``
     - SIGNOFF PASS, 29 checks
     - setup +33.9 ps, hold +6.5 ps (10 ps uncertainty), worst slew 92.9 ps
   * - T6
     - sign-off of ``qer_top_b0``
     - SIGNOFF PASS, 30 checks
     - setup +8.6 ps, hold +2.5 ps (10 ps uncertainty), worst slew 106.2 ps
   * - own A0
     - ``make signoff-scripts`` on R43, R44
     - FAIL on the top's clock skew only
     - flat timing, four-state reset and scan shift pass
   * - own B0
     - ``make signoff-scripts-b0`` on B11, B12
     - FAIL on the top's clock skew only
     - flat timing passes in both modes at SS and FF

``make signoff`` therefore ended with an error: the project's own clock-skew
target of the top (25 ps, the flow's) fails in both revisions, as it did on
R42. Every check of the sign-off command passed on all four configurations.

Sign-off command
----------------

The verdict lines::

    SIGNOFF PASS qer_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS qer_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS qer_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS qer_top_b0: 30 passed; not applicable: antenna, rebuilt, faults, record

Lines of T5 (the A0 top)::

    slack | setup/func/SS | pass | 0.000911 ns (at least 0), u_agg_bank.sum_valid_q$_DFF_P_/QN to
        u_agg_bank.g_meter[3].u_meter.u_counters_gate.u_icg/ENA
    slack | hold/func/FF | pass | 0.003176 ns (at least 0), u_agg_bank.g_meter[6].u_meter.burst[3]$_DFF_P_/QN to
        u_south_taps.g_tap[7].index_q[7]$_DFF_P_/SI
    electrical | slew/func/SS | pass | 0 pins over; worst _32422_/B 0.133 ns (at most 0.15)
    ir | drop/VDD | pass | 1.4214 % (at most 2), 9.95 mV at clkbuf_17_23_0_clk (694.062, 72.63)
    ir | drop/VSS | pass | 1.5527 % (at most 2), 10.9 mV at u_slice_0 (54.23, 102.6)
    rtl | registers | pass | 8662 of 8662 registers' next states proved equal to the RTL
    mutants | all | pass | 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
    mutants | control | pass | 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
    power | total | pass | 621.8 mW on the run test=workload, mode func, corner TT
    goals | die_area_um2 | pass | 1.8673e+05 (at most 1.886e+05)

Lines of S6 (the A0 slice)::

    slack | setup/func/SS | pass | 0.033896 ns (at least 0), g_word[11].read_index[7]$_DFF_P_/QN to
        u_report.owed[143]$_SDFFE_PP0P_/D
    slack | hold/func/FF | pass | 0.005038 ns (at least 0), scan_in[1] to u_idle.idle[107][0]$_SDFF_PP0_/SI
    electrical | slew/func/SS | pass | 0 pins over; worst _28326_/B3 0.1027 ns (at most 0.15)
    ir | drop/VDD | pass | 0.55886 % (at most 1), 3.91 mV at memory_clock_buffer_4 (12.204, 68.31)
    coverage | lines | pass | 99.582 % (at least 90), 476 of 478 covered
    mutants | all | pass | 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
    mutants | control | pass | 70 % (at least 70), 14 of 20 caught (0 others proved equivalent)
    goals | die_area_um2 | pass | 17146 (at most 17230)

Lines of T6 (the B0 top)::

    slack | setup/func/SS | pass | 0.008598 ns (at least 0), u_agg_bank.sum_valid_q$_DFF_P_/QN to
        u_agg_bank.g_meter[3].u_meter.u_counters_gate.u_icg/ENA
    slack | hold/func/FF | pass | 0.002497 ns (at least 0), u_agg_bank.pick_packets_q[21]$_DFF_P_/QN to
        u_agg_bank.g_meter[23].u_meter.packets[22]$_DFF_P_/SI
    electrical | slew/func/SS | pass | 0 pins over; worst touchup27052/A 0.1062 ns (at most 0.11)
    frozen | clock_tree | pass | 0 changes
    frozen | logic | pass | 0 changes
    ir | drop/VDD | pass | 1.4636 % (at most 2), 10.2 mV at clkbuf_17_23_0_clk (694.062, 72.63)
    ir | drop/VSS | pass | 1.6183 % (at most 2), 11.3 mV at u_slice_0 (54.23, 102.6)
    power | total | pass | 647.8 mW on the run test=workload, mode func, corner TT

Lines of S7 (the B0 slice)::

    slack | hold/func/FF | pass | 0.00649 ns (at least 0), g_word[6].read_index[5]$_DFF_P_/QN to
        u_counter.s11_counts[54]$_DFF_P_/SI
    electrical | slew/func/SS | pass | 0 pins over; worst g_word[11].aux[48]$_DFF_P_/SI 0.09288 ns (at most 0.11)
    ir | drop/VDD | pass | 0.57757 % (at most 1), 4.04 mV at memory_clock_buffer_4 (12.204, 68.31)
    frozen | clock_tree | pass | 0 changes

T5's slack figures equal those of run T4 on the R42 layout to the last digit
(setup 0.000911 ns, hold 0.003176 ns), and B12's final flow figures equal
B10's (setup +3.4 ps, hold +5.0 ps, three pins at 110.4, 115.6 and 117.9 ps
on the flow's extraction, 900 instances changed). The DEFs of R42 and B10
were not kept, so the layouts were not compared file by file.

The machine's out-of-memory killer stopped three of the sign-off command's
Yosys processes in the top's mutant checks, as the kernel log read later
shows: one in T5 at 12:19 (18.6 GB resident, beside a second Yosys process of
17.8 GB) and two in T6, at 14:00 (15.3 GB, beside one of 14.7 GB) and at
14:09 (29.2 GB). No other run of the project was going at those moments.
Both checks still reported ``26 of 30 caught (0 others proved equivalent)``.
A lost process of that kind can only leave a survivor unproved, not catch a
mutant, but neither run was repeated, so this reading was not confirmed. An
earlier version of this record named only the kill at 14:09. The cause is
described in record *Release 1.1*.

Project checks
--------------

From ``build/signoff/logs/checks_a0.log`` and the B0 part of the make log::

    measure: top   clk_SS_skew_ps                         79.5 ps   <= 25              FAIL
    measure: top   clk_FF_skew_ps                         61.9 ps   <= 25              FAIL
    flat: qer_top func SS setup WNS 0.6 ps TNS 0.0 ps (0 endpoints), hold WNS 26.3 ps TNS 0.0 ps (0 endpoints) (19 s)
    flat: qer_top func FF setup WNS 233.5 ps TNS 0.0 ps (0 endpoints), hold WNS 3.1 ps TNS 0.0 ps (0 endpoints) (15 s)
    four_state: PASS, every control output known from reset to cycle 374
    scan: PASS every chain of qer_top
    (B0)
    measure: top   clk_SS_skew_ps                         84.6 ps   <= 25              FAIL
    measure: top   clk_FF_skew_ps                         63.0 ps   <= 25              FAIL
    flat: qer_top func SS setup WNS 8.4 ps TNS 0.0 ps (0 endpoints), hold WNS 25.0 ps TNS 0.0 ps (0 endpoints) (11 s)
    flat: qer_top func FF setup WNS 234.1 ps TNS 0.0 ps (0 endpoints), hold WNS 2.4 ps TNS 0.0 ps (0 endpoints) (12 s)

Every other layout target passes in both revisions: SLVT share 4.00% (slice)
and 16.97% / 16.84% (top A0 / B0), hold buffers 1.25% / 1.26% and 3.39% /
3.61% of cell area, slice utilization 53.30%, channels 11.664 um at most,
slice clock skew 14.0 ps at SS and 9.4 ps at FF, and the memories' clock
33.3 ps early at FF. The B0 checks ran the layout targets and flat timing;
the four-state reset run and the scan flush ran on A0 only, since B0 keeps
A0's logic, chains and clock tree (the frozen check of T6 and S7).

Change count
------------

``make b0-counts`` (``scripts/eco_count.py`` against each level's A0 DEF)::

    eco count qer_slice_b0: 27277 instances in the start, fillers and taps aside
    eco count qer_slice_b0: changed       5, 0.02% against at most 3%
    eco count qer_slice_b0: PASS
    eco count qer_top_b0: 47631 instances in the start, fillers and taps aside
    eco count qer_top_b0: added       635
    eco count qer_top_b0: resized     264
    eco count qer_top_b0: moved         1
    eco count qer_top_b0: removed       0
    eco count qer_top_b0: changed     900, 1.89% against at most 3%
    eco count qer_top_b0: PASS

The slice's five are 3 added and 2 resized cells.

Release bars
------------

The sign-off command's ``--release`` run counts only the main bench,
compares every figure with ``runs/signoff.csv`` and leaves nothing open. The
top's clock-skew target, a project target that the sign-off command does not
judge, stays open in ``signoff/pending``, so ``--release`` ran on the slice
alone, after the make run, in the same checkout and build:

- S8, ``signoff run signoff/qer_slice.toml --release`` at commit dbf64e5::

      PASS  record       20 of 20 items passed, 0 s
      SIGNOFF PASS qer_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

- S9 and S10 on the slice's B0 configuration at commit ef46cb5, which gives
  it A0's power window and drops an extra bench that repeated the main
  bench's runs (S7 had read the power of the whole workload run, 79.9 mW
  against A0's 76.7 mW). S9 is a whole run with ``--record``, which the
  sign-off command does not combine with ``--release``, and S10 the
  ``--release`` run that compares with S9's figures. Their results are in
  the section *Slice B0 with A0's power window* below.

Hand-off
--------

``make handoff`` then gathered both revisions' views in ``build/handoff``.
In the release commit, ``b0-views`` read its list of the top's B0 views
before ``flow/b0.mk`` defined it, so the make run built no B0 LEF or Liberty
of the top and ``make handoff`` failed on those four files, and the hand-off
held no routed database. Commit 782daa7 defines the list first, and commit
d89652d copies each level's ``final.odb``; ``make handoff`` in the same
checkout at d89652d then built the top's three B0 timing views and LEF (one
corner a session) and gathered 48 files (1.9 GB) with nothing else rebuilt,
since the content stamps of every other stage held::

    handoff: a0 qer_slice in build/handoff/a0/qer_slice
    handoff: a0 qer_top in build/handoff/a0/qer_top
    handoff: b0 qer_slice in build/handoff/b0/qer_slice
    handoff: b0 qer_top in build/handoff/b0/qer_top

Slice B0 with A0's power window
-------------------------------

S9, ``signoff run signoff/qer_slice_b0.toml --record`` at commit ef46cb5 on
the release build, after the make run::

    power | total | pass | 76.7 mW on the run test=workload, mode func, corner TT
    mutants | all | pass | 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
    coverage | lines | pass | 99.582 % (at least 90), 476 of 478 covered
    SIGNOFF PASS qer_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Of the 18 figures it wrote over S7's rows in ``runs/signoff.csv``, only the
power changed (79.9359 to 76.6964 mW); the mutants and coverage equal S7's
without the extra bench. T6's power of the B0 top still counts S7's figure
for each slice; the top was not run again.

S10, ``signoff run signoff/qer_slice_b0.toml --release`` at the same commit::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS qer_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit 3d775a5 with an empty ``HOME`` (it
installs its packages and runs ``make ci``)::

    ci: ci-sources-top passed in 1069 s
    ci: 1069 s in all
    6 passed, 0 failed

What this run did not do
------------------------

- It did not meet the top's clock-skew target (record *Clock trees of the
  slice and the top*; ``signoff/pending``).
- ``--release`` on the top, which the open clock-skew item rules out.
- The four-state reset run and scan flush on B0's netlists.
- A run of the change that trial B13 proposes for the B0 top's touch-up
  (record *Revision B0 ECO*), which came after the release.
