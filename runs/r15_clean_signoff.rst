Clean rebuild and sign-off of both levels
=========================================

Run 15 rebuilt both levels from a fresh clone of commit b296f93 (the early
forward selects and the 200 um tree of run 14), beside the project folder,
with build/ linked to an empty folder. ``make -j2 handoff handoff-revb
NUM_CORES=7`` built both levels to GDS and their hand-off views in 6,010 s.
The Liberty models had changed with the tree, so they were copied into
views/ and committed (e4b2559, LEF and pin tables unchanged), and the clone
was brought to that commit. ``make signoff NUM_CORES=7 SIGNOFF_JOBS=10`` then
rebuilt nothing, because no stage input had changed, and ran both recorded
sign-off runs, the testbench run and every check of the project's own in
2,034 s. Both levels gave SIGNOFF PASS, and every own check passed.
runs/signoff.csv is that run's.

::

    SIGNOFF PASS carina_lrt: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS carina_lrt_revb: 31 passed; not applicable: levels, faults, record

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
     - 68
     - (A's netlist)
   * - scan, floorplan, grid
     - 12
     - 12
   * - placement
     - 546
     - 792
   * - clock tree
     - 224
     - 234
   * - global route
     - 423
     - 372
   * - detailed route
     - 2,416
     - 2,549
   * - extraction after route
     - 79
     - 85
   * - ECO
     - 545
     - 1,077
   * - extraction after the ECO, GDS
     - 100
     - 88

Revision A reached its routed database 61 minutes after the start and
revision B 76 minutes after it. The hand-off views of revision B were done at
100 minutes.

Timing through the flow
-----------------------

Setup and hold WNS in ns, read by the flow with sign-off's corner factors and
derates.

.. list-table::
   :header-rows: 1

   * - stage
     - revision A
     - revision B
   * - placement, setup
     - -0.012
     - -0.362
   * - clock tree, setup / hold
     - -0.034 / +0.013
     - -0.489 / +0.005
   * - global route after repair, setup / TNS
     - -0.200 / -0.84
     - -0.209 / -0.59
   * - routed and extracted, setup / hold
     - -0.099 / +0.024
     - -0.613 / +0.019
   * - after the ECO, setup / hold
     - not read
     - +0.105 / +0.045
   * - sign-off, setup / hold
     - +0.131 / +0.036
     - +0.105 / +0.045

Revision B's routed worst path had moved from the site banks to the
solver's operand select (``u_solver.op_index[0]`` to ``mul_b[15]``, -0.613 ns),
where routing left a nor2_1 on 93 fF at 1.19 ns slew and an a22oi_1 on 78 fF.
The ECO sized up 25 gates for setup and 11 drivers near a slew or
capacitance limit, added 9 hold buffers and rerouted 217 nets. On revision A
it sized 3 gates for setup and 4 for electrical margin, buffered one memory
output and added 9 hold buffers (326 nets rerouted). Both levels routed with no
router violation and no overflow.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - setup, slow, functional
     - +0.131 ns (u_solver.op_index[0] to mul_b[13])
     - +0.105 ns (u_solver.state[0] to mul_a[3])
   * - hold, fast, functional
     - +0.036 ns
     - +0.045 ns
   * - static IR drop, VSS / VDD
     - 0.120% / 0.072%
     - 0.074% / 0.069%
   * - power on the workload, typical
     - 70.29 mW
     - 70.29 mW
   * - standard-cell area
     - 1,493,170 um2
     - 1,513,900 um2
   * - utilization (check-final)
     - 46.1%
     - 53.5%

A shallower tree took revision A's power from 71.85 mW (run 13) to 70.29 mW.
Revision A's VSS drop rose from 0.070% to 0.120%, with its worst point at a
clock buffer.

Release
-------

``signoff run --release`` ran on both levels from commit 74ac324 (the views,
an empty signoff/pending and this run's runs/signoff.csv) on this run's
databases, the two levels side by side at seven jobs each::

    SIGNOFF PASS carina_lrt: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS carina_lrt_revb: 32 passed; not applicable: levels, faults

This is release 1.0.
