Spare cells, clean rebuild and release 1.1
==========================================

Run 16 adds 48 groups of spare cells to both revisions (the specification,
Floorplan, Spare cells) and rebuilds both levels from a fresh clone with an empty
build folder. The placement step inserts them after global placement and before
the chains are stitched, 1,136 cells with their tie cells and 14,167 um2 on each
revision.

Placement trials
----------------

The first placements in the project folder, at 5971541, showed two faults that
the project's own checks caught:

* ``global_connect`` skips dont_touch cells, so the 1,072 spare gates, diodes and
  tie cells had no supply. check_spares reported 2,144 supply pins off VDD and
  VSS. The spares now get their supplies before they are made dont_touch.
* Each tie cell had the name of its net, which a Verilog netlist cannot hold.
  The Verilator build of ``make scan-sim`` stopped on it, and sign-off's
  netlist reader gave the same error. Tie cells are now named
  spare_GROUP_tieloN and spare_GROUP_tiehiN.

On the placed databases of the next clean build, sign-off's structure,
crossings and equiv checks passed with the spares, and the gate-level runs
passed except the two bench runs that fail on the RTL as well.

Global route trials
-------------------

In the clean build at 892ece7, the buffering repair at global route strung 40
buf_1 rebuffer cells in series on revision B's path from u_front.next_xf to
line_u, which passed inside the repair and failed by 0.640 ns once rerouted.
The ECO sizes gates only and cannot undo such a chain. Four ways of removing
chains of four or more single-fanout rebuffer cells were tried on the two
clock-tree databases of that build, in scratch folders, at seven threads.

.. list-table::
   :header-rows: 1

   * - chains removed
     - commit
     - revision A WNS / TNS (ns)
     - revision B WNS / TNS (ns)
   * - none
     - 892ece7
     - -0.186 / -0.425
     - -0.640 / -0.829
   * - all, inside the buffering repair
     - ad1ad7d
     - -1.461 / -3.848 (39 cells)
     - -0.007 / -0.007 (40 cells)
   * - those on a failing path, inside the repair
     - 12067d6
     - -0.186 / -0.403 (none)
     - -0.640 / -0.704 (none)
   * - those on a failing path, after rerouting
     - 04167ec
     - -0.119 / -0.586 (19 cells)
     - -2.920 / -12.390 (40 cells)
   * - revision B only, inside the repair
     - 9f9b3a6
     - -0.186 (unchanged)
     - -0.007, -0.022 after antenna repair

Revision A's 39-cell chain sits on a passing side path, and its first cell keeps
a long load off the solver's result path. Revision B's chain is the only
buffering of a long net, and judged after rerouting its removal left 274 fF on a
nand3_1 (-2.920 ns). Inside the repair the same removal let the following
sizing and route give -0.007 ns. The last row is the flow of run 16. Each change
of grt.tcl restarted the clean build from an empty folder.

Clean build
-----------

The clean build of 9f9b3a6 started from a fresh clone beside the project
folder with build/ linked to an empty folder. ``make -j2 handoff handoff-revb
NUM_CORES=7`` built both levels to GDS and their hand-off views in 5,822 s. The
views and spare tables were copied into views/ and committed (ad7409e, no
stage input changed), and ``make signoff NUM_CORES=7 SIGNOFF_JOBS=10`` at that
commit rebuilt nothing.

.. list-table::
   :header-rows: 1

   * - stage
     - revision A (s)
     - revision B (s)
   * - synthesis
     - 82
     - (A's netlist)
   * - scan, floorplan, grid
     - 14
     - 12
   * - placement
     - 854
     - 633
   * - clock tree
     - 248
     - 243
   * - global route
     - 429
     - 457
   * - detailed route
     - 2,494
     - 1,969
   * - extraction after route
     - 86
     - 87
   * - ECO
     - 577
     - 1,220
   * - extraction after the ECO, GDS
     - 105
     - 118

Placement took 854 s on revision A against 546 s in run 15. The spares add
only 1,136 fixed cells, and the step ran beside revision B's stages and scratch
global-route trials for part of the time, so the cause was not isolated.

Timing through the flow
-----------------------

Setup and hold WNS in ns, read by the flow with sign-off's corner factors and
derates, with run 15's figures for comparison.

.. list-table::
   :header-rows: 1

   * - stage
     - revision A, run 16
     - revision A, run 15
     - revision B, run 16
     - revision B, run 15
   * - placement, setup
     - -0.172
     - -0.012
     - -0.091
     - -0.362
   * - clock tree, setup / hold
     - -0.197 / +0.013
     - -0.034 / +0.013
     - +0.050 / +0.017
     - -0.489 / +0.005
   * - global route after repair, setup / TNS
     - -0.186 / -0.43
     - -0.200 / -0.84
     - -0.022 / -0.04
     - -0.209 / -0.59
   * - routed and extracted, setup / hold
     - -0.170 / +0.010
     - -0.099 / +0.024
     - -0.482 / +0.009
     - -0.613 / +0.019
   * - after the ECO, setup / hold
     - +0.099 / +0.053
     - not read
     - +0.098 / +0.050
     - +0.105 / +0.045

Revision A's clock-tree worst path runs from u_bank1.sel_wdata, one of the
early select registers, through a 0.70 ns dlygate4sd3_1 that hold repair put
at its output ahead of the fan-out, to fwd1_data. Global route left it behind.
Revision B's routed worst path was u_cdc.u_req_sync.q, the synchronized bridge
request, to the register file's tile_x and tile_y (-0.482 ns, TNS -20.2 ns).
The ECO sized 23 gates for setup and 15 drivers for slew and capacitance,
buffered two memory outputs and added 12 hold buffers on revision B. On
revision A it sized 3 gates for setup and one driver for slew, buffered two
memory outputs, sized 2 gates behind them and added 10 hold buffers. Both levels routed with no router violation.

Sign-off
--------

``make signoff`` at ad7409e took 2,036 s. runs/signoff.csv is that run's.

::

    SIGNOFF OPEN carina_lrt (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, levels, faults, record
    SIGNOFF FAIL carina_lrt_revb (not signed off): 26 passed; failed: clocks; open: bench, coverage, mutants, gatesim; not applicable: levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - revision A, run 16
     - revision A, run 15
     - revision B, run 16
     - revision B, run 15
   * - setup, slow, functional (ns)
     - +0.099
     - +0.131
     - +0.098
     - +0.105
   * - hold, fast, functional (ns)
     - +0.053
     - +0.036
     - +0.050
     - +0.045
   * - static IR drop, VSS / VDD
     - 0.070% / 0.067%
     - 0.120% / 0.072%
     - 0.081% / 0.076%
     - 0.074% / 0.069%
   * - power on the workload, typical (mW)
     - 70.11
     - 70.29
     - 71.32
     - 70.29
   * - standard-cell area (um2)
     - 1,513,030
     - 1,493,170
     - 1,517,110
     - 1,513,900
   * - utilization (check-final)
     - 46.7%
     - 46.1%
     - 53.6%
     - 53.5%

The spares themselves are 14,167 um2 on each revision. Revision A's cell area
rose by 19,860 um2, the spares and 5,690 um2 of other repair, and revision B's
by 3,210 um2, because its new tree and repair took less than run 15's. The
spares draw leakage only, and power moved by -0.18 mW on revision A and
+1.03 mW on revision B, which follows the new trees rather than the spares.

Three checks fail or stay open on this run:

* The bench's registers and resets runs fail on the RTL, with the new fit-edge
  and short-reset tests (README, Open), and coverage, mutants and gatesim are
  judged only when every run passes. signoff/pending lists them.
* Revision B's clock check: seven hclk sinks at 249 ps of slew at the typical
  corner (limit 150 ps), all on clkbuf_4_14__f_hclk, a buf_16 that the tree
  builder placed about 800 um from them. The flow's own repairs use Liberty's
  slew limits and did not see it.
* check-final-revb: spare_regs2_1, a spare flop, is PLACED instead of FIRM from
  global route on, with its cell, position and nets unchanged. The other
  1,135 spares of revision B and all of revision A pass. Spare flops are not
  dont_touch, so that the tree builder takes them, and a repair step at global
  route reset the status.

Every other own check passed: scan shift through the nine chains of both final
netlists (1,266 or 1,265 flops on core_clk, 105 on hclk), check-final and
check-spares on revision A (the worst row point 272 um from a spare of some
kind, 260 um on revision B, against 300 um), the four-state reset simulation,
the reset-domain check, the fit time, check-liberty on both levels at three
corners (within 0.8 ps), the mutant proof and every self-test.

Release
-------

``signoff run --release`` ran on both levels at d531469 (runs/signoff.csv and
the pending list of this run) on this run's databases, side by side at seven
jobs each.

::

    SIGNOFF FAIL carina_lrt (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, levels, faults
    SIGNOFF FAIL carina_lrt_revb (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim, clocks; not applicable: levels, faults

A release counts the pending rows as failures, so release 1.1 is not given.
The record check passed on both levels against runs/signoff.csv.
