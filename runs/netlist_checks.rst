Reset and scan checks on the netlists
=====================================

Revision B0's hold ECO put buffers on scan paths, but until now the four-state
reset simulation had read only the RTL and the scan shift only A0's netlists.
Both checks now run on the netlists of both revisions. ``make signoff-scripts``
runs the reset simulation on the RTL and then on A0's netlists
(``make four-state-netlist``), and ``make signoff-scripts-b0`` runs it and the
scan shift on B0's (``make four-state-b0`` and ``make scan-shift-b0``).

The netlist run uses the RTL run's bench with ``NETLIST`` defined. The top is
then instantiated without its parameter, and the aggregate meters are not
probed, because the flat netlist keeps no meter hierarchy. The criterion is
the same as on the RTL: no control output is unknown from the second clock
edge in reset to the end of the run. The slice's netlist is read with the
top's, which instantiates it eight times, so the eight slices are simulated
inside the top and no separate slice run was added. The cells are the kit's
models at zero delay with their timing checks off. The platform models only
the RVT cells, so each model file is copied into the check's output folder
under the LVT and SLVT names. The simulator ran every netlist without a fault,
so no other simulator was needed.

Runs
----

Every run read the release 1.0 databases without changing them, with the
outputs in a separate build folder, on four cores (``THREADS=4 CPUS=0-3``)
and from commits cf2a6e3 and 7dfaa2f. Each level's netlist was taken twice:
the sign-off netlist (``signoff/LEVEL/layout/final.v``, the one that the
checks pick when it is newer than the layout) and the flow's own
(``LEVEL/final.v``, the same cells with the fill and tap cells).

.. list-table::
   :header-rows: 1

   * - Check
     - Netlists
     - A0
     - B0
   * - four-state reset, RTL
     - none
     - PASS, 1 s
     - (same RTL)
   * - four-state reset
     - sign-off, slice and top
     - PASS, 3 s
     - PASS, 3 s
   * - four-state reset
     - flow, slice and top
     - PASS, 6 s
     - PASS, 6 s
   * - scan shift, slice
     - sign-off
     - PASS, 111 s
     - PASS, 127 s
   * - scan shift, top
     - sign-off, slice and top
     - PASS, 747 s
     - PASS, 725 s

Each four-state run on a netlist ended as the RTL run does, with the same
table-clear cycle and register value::

    four_state: resets released at cycle 17
    four_state: table clear done at cycle 281
    four_state: 16 descriptors sent, 16 verdicts
    four_state: ID register read as 51450118
    four_state: PASS, every control output known from reset to cycle 374

The B0 scan shift traced the same chains as A0's, the slice's two of 2,489
and 2,488 flops and the top's 22 chains, and shifted a random pattern through
all of them::

    scan: 4977 scan flops in qer_slice, 4977 on the traced chains
    scan: PASS every chain of qer_slice
    scan: 48461 scan flops in qer_top, 48461 on the traced chains
    scan: built in 711 s
    scan: PASS every chain of qer_top

Nearly all of the scan shift's time goes into building the simulation. Each
revision's pair of runs took 14 minutes and at most 3.2 GB. The A0 runs were
repeated on the same four cores for comparison.

Failing inputs
--------------

Each new run was also seen to fail. In a copy of the A0 top's sign-off netlist,
and again of B0's, the D pin of the verdict-valid flop
(``u_agg_bank.vrd_valid_q``) was tied to its own output, which cuts its reset
and leaves it unknown. Both runs failed in 3 s::

    ERROR: tests/four_state_tb.sv:87: four_state: cycle 2: vrd_valid is unknown
    four_state: 16 descriptors sent, 0 verdicts
    four_state: FAIL, 356 errors

``tests/test_four_state.py`` holds the same fault in a small top netlist of its
own (``tests/cases/four_state_netlist_bad``) and checks that only
``vrd_valid`` is reported. It also checks that a missing netlist and a netlist
line that the simulator cannot read both fail the run. ``make
test-signoff-scripts`` passed with these tests (12 passed in 27 s).

What was not run
----------------

- The layout targets and flat timing parts of ``signoff-scripts`` and
  ``signoff-scripts-b0``, which did not change, so neither target ran whole.
- The scan shift on the flow's netlists with fill cells. It ran on the
  sign-off netlists, which hold the same logic cells.
- A reset run of the slice alone. The slice's netlist is covered only as the
  top's eight instances.
- The aggregate meters' own state on the netlists, which is checked on the
  RTL only.

Scan shift in the simulator
---------------------------

The scan shift used to model the cells from their Liberty functions, with a
latch model of its own for the clock gates, and to compile the bench with an
open simulator. It now keeps its chain tracing and checking but hands the bench
to the simulator through the Makefile (``SIM_NETLIST_RUN``, as the netlist
reset run does), with the platform's cell models at zero delay and the same LVT
and SLVT copies. The scan flops, clock gates and latches are then the kit's own
models. The platform's models cover every cell type of the four sign-off
netlists, so no model was written. The netlists hold no lockup latches. The
simulator runs in four states, so a bit that is still unknown after a chain's
length now fails the chain. Before, every flop started at a random value.

The same release 1.0 sign-off netlists were run on four cores, through ``make
scan-shift`` and ``make scan-shift-b0`` with the outputs in a separate folder.
Every chain traced as before and every one passed::

    scan: 4977 scan flops in qer_slice, 4977 on the traced chains
    scan: PASS every chain of qer_slice
    scan: 48461 scan flops in qer_top, 48461 on the traced chains
    scan: simulated in 4 s
    scan: PASS every chain of qer_top

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - A0 slice
     - PASS, 111 s
     - PASS, 4 s
   * - A0 top
     - PASS, 747 s
     - PASS, 12 s
   * - B0 slice
     - PASS, 127 s
     - PASS, 4 s
   * - B0 top
     - PASS, 725 s
     - PASS, 11 s
   * - peak memory, top
     - 3.2 GB
     - 0.6 GB

Two copies of the A0 top's netlist were seen to fail. In one, the scan enable
of a report buffer flop (``main_q[0]``) was tied low, and in the other that of
its clock gate (``u_main_gate.u_icg``). Both chains still trace, and both
runs failed in 13 s on the simulation alone::

    scan: FAIL chain 16: 978 of 978 bits differ from the pattern after 1712 edges; the pattern never comes out

``tests/test_scan_shift.py`` gained the clock gate's case in a small netlist
(``tests/cases/scan_bad/chain_clock_gate.v``), and a netlist with a cell that
has no model, which fails before the simulation. ``make
test-signoff-scripts`` passed (14 passed in 6 s).

Not run: the flow's netlists with fill and tap cells, which are not in the
release folder, and ``make signoff-scripts`` as a whole. The old path was not
run again, so its times are those of the runs above.
