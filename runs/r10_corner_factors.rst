Corner factors, solver magnitude and bank registers
===================================================

Run 9 missed setup at sign-off on both levels. Three causes were found in
its reports, and run 10 was built with all three fixes.

- The flow estimated and extracted nominal parasitics, while sign-off scales
  the extracted capacitance by 1.12 at slow and 0.88 at fast. Revision A read
  +0.189 ns in the flow and -0.086 ns at sign-off. The flow now sets the
  platform's layer and wire values per corner with the factor, and reads a
  copy of each extracted SPEF per corner with the factor in its C_UNIT
  (RC_CAP_SCALE, commit e1f0fd7). On run 9's tree database the worst setup
  slack reads -0.109 ns with the factors against +0.170 ns without.
- The solver's ``-acc`` for the numerator magnitude was mapped to a 45-gate
  ripple (revision B -0.595 ns). It is now a six-level prefix OR with the
  levels kept as wires, because area mapping folded the first version back
  into the ripple (commits e4b060c and e4ad2f8). The synthesized path now
  arrives at 3.1 ns at slow with ideal clocks, against about 8 ns.
- Flat synthesis had merged bank 0's calc_wdata, req_wdata and req_mt_hi
  into bank 1's, so one bank's SRAM data came from the far side of the die
  (revision B -0.56 ns). A synthesis hook keeps each bank's registers.

Revision B now stitches its scan chains in revision A's order, and its
[frozen] table starts from revision A's placed database.

Both levels were built in /work/main with ``make gds`` and ``make gds-revb``
side by side, seven threads each. The ECO of commit 3650acd (sizing without
pin swaps) was then rerun on both routed databases. All slacks below are read
with the corner factors.

.. list-table::
   :header-rows: 1

   * - stage
     - revision A
     - revision B
   * - placement, setup WNS (ns)
     - -0.078
     - -0.014
   * - clock tree, setup / hold WNS (ns)
     - -0.071 / +0.007
     - -0.039 / +0.015
   * - global route after repair, setup WNS / TNS (ns)
     - -0.679 / -18.6
     - -0.756 / -45.0
   * - routed and extracted, setup / hold WNS (ns)
     - +0.040 / +0.022
     - -0.272 / +0.015
   * - after the ECO, setup WNS / TNS (ns)
     - +0.058 / 0
     - -0.143 / -0.720
   * - router violations, overflow
     - 0, 0
     - 0, 0
   * - detailed route, ECO (s)
     - 2,427, 439
     - 2,462, 466

Revision A's ``signoff run signoff/carina_lrt.toml -j 7 --record`` gave::

   PASS  slack        36 of 36 items passed, 249 s
   PASS  drc          3 of 3 items passed, 872 s
   SIGNOFF PASS carina_lrt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup is +0.058 ns (u_solver.acc[20] to result_xf[95], a 32-bit
subtraction), hold +0.004 ns at the fast corner, IR drop 0.057%, power
71.96 mW on the workload, 1,506,997 um2 of standard cells. The kit's extra
DRC rules were not run (decks.extra_rules = false, as at a release). The
first sign-off of the same layout, before the ECO without pin swaps, also
passed, with setup +0.041 ns.

Revision B's remaining misses after the ECO are two ripple carries that
sizing cannot speed up: u_bank0.sel_wdata to fwd1_data (-0.143 ns) and
u_solver.acc to result_xf (-0.109 ns). The first two stages of the bank path
drive 0.082 and 0.132 pF, which only buffering would cure. In an ECO try with
pin swaps, the swaps read -0.020 ns before rerouting and -0.275 ns after it,
so the ECO no longer swaps pins. Revision B's next pass (run 11) adds setup
repair with buffers at global route.

Run 11: revision B with buffering at global route
-------------------------------------------------

Revision B was rebuilt from global route with a second setup repair that may
buffer, inside an incremental route (commit 4492939). Revision A keeps sizing
only; its global route was rerun and the database came out byte-identical, so
its later stages were not rebuilt.

.. list-table::
   :header-rows: 1

   * - stage, revision B
     - run 10
     - run 11
   * - global route after repair, setup WNS / TNS (ns)
     - -0.756 / -45.0
     - -0.182 / -0.585
   * - routed and extracted, setup WNS / TNS (ns)
     - -0.272 / -1.48
     - -0.249 / -0.741
   * - after the ECO, setup / hold WNS (ns)
     - -0.143 / +0.015
     - +0.072 / +0.014

The routed misses of run 11 (u_solver.op_index to mul_b, u_cdc.c_addr to
h_rdata) were cured by the ECO's sizing. Sign-off of revision B
(``signoff run signoff/carina_lrt_revb.toml -j 14 --record``) passed slack in
both modes, frozen logic and ports, drc, lvs, ir, gatesim, crossings and the
rest, and failed electrical::

   fail capacitance/func/slow_1p08V_125C: 5 pins over; worst u_cdc.h_rdata[8]$_SDFFCE_PN0P_/Q 337.9 fF (at most 300)
   fail slew/func/slow_1p08V_125C: 2 pins over; worst g_lane[1].u_lane.dq_u[4]$_DFF_P_/D 2.615 ns (at most 2.507)

Its verdict was SIGNOFF FAIL, also because three pending rows had nothing
left under them. Those rows were removed and the two electrical items are
pending. The ECO does no electrical repair, which is the next change.
``make check-final-revb`` (53.5%, pins at revision A's positions) and
``make scan-sim-final-revb`` (nine chains) passed.
