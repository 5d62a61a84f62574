First full pass of both levels
==============================

Both levels were built from a clean worktree of commit 0e15701 (RTL of
2d2e58d) with ``make -k -j2 gds gds-revb handoff handoff-revb``, seven threads
a level, and signed off with ``signoff run`` in folders of their own. The
outline was re-sized on run 8's routed area (1,490,000 um2 at 46%), and every
port now has a buffer.

.. list-table::
   :header-rows: 1

   * - stage
     - revision A
     - revision B
   * - die (um)
     - 2,878.08 x 1,451.52
     - 2,878.08 x 1,307.88
   * - placement, setup WNS (ns)
     - +0.011
     - +0.018
   * - clock tree, setup / hold WNS (ns)
     - +0.097 / +0.012
     - -0.084 / +0.017
   * - global route, overflow
     - 0
     - 0
   * - global route after repair, setup WNS / TNS (ns)
     - -0.477 / -16.6
     - -0.660 / -20.8
   * - routed and extracted, nominal RC, setup / hold WNS (ns)
     - +0.189 / +0.021
     - -0.220 / +0.024
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
   * - standard-cell area, routed (um2)
     - 1,489,045 (45.9%)
     - 1,489,902 (52.6%)
   * - detailed route, ECO (s)
     - 1,719, 391
     - 1,758, 658

Sign-off reads the slow corner with the extracted capacitance scaled by 1.12,
which the flow's nominal extraction does not. On revision A that took the
front end's frame-start fan-out (u_front.s1_frame_start to u_front.group_v)
from +0.189 ns to -0.086 ns::

   fail setup/func/slow_1p08V_125C: -0.085528 ns (at least 0),
   u_front.s1_frame_start$_DFF_PN0_/Q to u_front.group_v[30]$_DFFE_PN0P_/D;
   2 of 20553 endpoints miss, by 0.1386 ns in all

Revision B's first ECO, whose setup repair could buffer, stopped with
``[ERROR RSZ-0074] Failed to build tree from global routes``. The ECO now
repairs setup to a 0.3 ns margin by sizing alone (commit 117f9a2). Revision B
was finished with it, and the same ECO was run on a copy of revision A's
routed database.

Sign-off of revision A (``signoff run signoff/carina_lrt.toml -j 6 --record``)
passed design, size, structure, bench, placement, equiv, coverage, grid,
antenna, parasitics, electrical, corners, macros, power, exceptions,
constrained, clocks, sdc, routing, gatesim, ir, lvs, rtl and mutants. It
failed slack as above, and crossings because the qualified entries named the
bridge's registers by their RTL names; with the netlist's names,
``signoff run --only crossings`` passed on the same layout. The kit's main DRC
rules (front end, back end, wells) left no marker, and the extra rules had not
finished when these records were written. Lock printed N/A, because the run
was made from a worktree outside the project folder.

Sign-off of revision B passed design, size, structure, placement, antenna,
crossings, grid, coverage, parasitics, corners, power, exceptions and sdc as
far as it had run. It failed slack (-0.595 ns on 128 endpoints in func,
-0.055 ns on one crossing bound in shift), electrical (B_DIN[22] of
u_bank0.u_ram_hi at 0.608 ns against 0.595 ns) and frozen logic (10,085
changes, from scan chains stitched by revision B's own placement).

The project's checks on the finished layouts passed: ``make check-final
check-final-revb`` (45.9% and 52.6%, every pin in its window, revision B's
pins at revision A's positions), ``make scan-sim-final scan-sim-final-revb``
(all nine chains of each netlist), ``make reset-sim reset-domains`` and their
self-tests.
