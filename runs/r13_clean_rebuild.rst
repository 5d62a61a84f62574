Clean rebuild and release 1.0
=============================

Run 13 rebuilt both levels from a fresh clone of commit 585f41f, with build/
linked to an empty folder, by ``make -j2 gds gds-revb NUM_CORES=7``. The clone
sat beside the project folder, so that sign-off's lock check was judged. The
ECO script was changed while the routes ran (commit 47c3bd2 buffers memory
outputs near their capacitance limit), so the clone was brought to that
commit before the ECO stage, and make reran only the ECOs, whose inputs had
changed. ``make -j3 gds gds-revb handoff handoff-revb`` then wrote GDS and the
hand-off views, ``make views`` copied them into views/ (commit 37e39a7), and
``make signoff`` at commit 52c9bd2 rebuilt nothing and ran both recorded
sign-off runs. runs/signoff.csv is that run's.

Stage times
-----------

Wall times from each stage's log, seven threads a stage, the two levels side
by side from revision B's scan onwards.

.. list-table::
   :header-rows: 1

   * - stage
     - revision A (s)
     - revision B (s)
   * - synthesis
     - 66
     - (A's netlist)
   * - scan, floorplan, grid
     - 11
     - 12
   * - placement
     - 500
     - 722
   * - clock tree
     - 194
     - 350
   * - global route
     - 365
     - 636
   * - detailed route
     - 1,922
     - 2,312
   * - extraction after route
     - 94
     - 109
   * - ECO
     - 928
     - 701
   * - extraction after the ECO, GDS
     - 110
     - 106

The build to routed databases took 4,603 s (make's own time), the ECOs,
extractions, GDS and hand-off views another 1,101 s, and the two recorded
sign-off runs about 65 minutes one after the other (13:25 to 17:00 in all,
with a pause between the steps).

Timing through the flow
-----------------------

Setup and hold WNS in ns, read by the flow with sign-off's corner factors.

.. list-table::
   :header-rows: 1

   * - stage
     - revision A
     - revision B
   * - placement, setup
     - -0.012
     - -0.362
   * - clock tree, setup / hold
     - -0.108 / +0.018
     - -0.618 / +0.017
   * - global route after repair, setup / TNS
     - -0.192 / -0.38
     - -0.187 / -0.46
   * - routed and extracted, setup / hold
     - +0.083 / -0.028
     - -0.491 / +0.004
   * - after the ECO, setup / hold
     - +0.125 / +0.027
     - -0.161 / +0.031
   * - sign-off, setup / hold
     - +0.125 / +0.027
     - -0.161 / +0.031

The ECO sized up 20 of revision B's drivers within 10% of a slew or
capacitance limit, buffered one memory output on each level, and added 9 hold
buffers on revision A and 2 on revision B. Global route buffered for setup on
both levels (123 buffers on revision A). Both levels routed with no router
violation and no overflow.

Sign-off
--------

::

    SIGNOFF PASS carina_lrt: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF OPEN carina_lrt_revb (not signed off): 30 passed; open: slack; not applicable: levels, faults, record
        fail setup/func/slow_1p08V_125C: -0.16128 ns (at least 0), u_bank0.sel_wdata$_DFF_PN0_/Q to u_bank0.fwd1_data[19]$_DFF_P_/D; 6 of 20679 endpoints miss, by 0.4917 ns in all

Revision B's miss is in the forwarding adder of each site bank. The launch
clock arrives at 3.207 ns (late, derated 1.05) and the capture clock at
2.856 ns (early, derated 0.95). Their nominal difference is 0.048 ns, the
derates add 0.303 ns, and pessimism removal returns 0.167 ns for the common
part of the tree, so the divergent part costs 0.136 ns. On revision A's worst
path (u_solver.op_index to mul_b) the same sum is 0.289 ns of derate and
0.189 ns returned. The tree has about 20 levels of buf_16 and 2.9 to 3.2 ns of
insertion at slow.

The project's own checks ran inside ``make signoff`` after the sign-off runs.
The first of them, check-final, failed on the grid layers (Metal4 straps,
listed in signoff/pending). The checks' make inherited DONT_USE_CELLS from
the outer make, and the platform appends to it, so every stage's input hash
changed and the checks rebuilt revision A and began to rebuild revision B.
They were stopped. The rebuilt revision A gave Liberty models, LEF and pin
table byte-identical to those of the signed-off database, so the rebuild
repeated the run. The Makefile now starts the checks' make without
DONT_USE_CELLS. The remaining checks were then run on the same databases with
make told not to remake them (``-o``), and their results are in the README.

Release
-------

``signoff run --release`` ran on both levels from commit ea9163a, on run 13's
databases. Revision B's release printed::

    SIGNOFF FAIL carina_lrt_revb (not signed off): 30 passed; failed: slack, record; not applicable: levels, faults

because a release allows nothing open. Revision A's release ran while the
checks above were rewriting revision A's files, so its result does not count
as a release of the signed-off database and is given in the README only as
what it printed.
