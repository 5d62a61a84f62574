Metal-only change and release 1.2
=================================

Run 17 makes release 1.2 as a change in the metal and via layers of run 16's
layouts (release 1.1), on the levels carina_lrt_eco and carina_lrt_revb_eco. It
takes the fit-edge fix of the register file (review row V8) into both
revisions, and on revision B it repairs the clock slew of seven hclk sinks
(signoff/pending of run 16). The plan (Levels of a metal-only change) gives the
method, and the design review rows E1 to E7 its findings.

Base
----

The base of each revision is run 16's final database, rebuilt by make from the
unchanged RTL, testbench and flow of 9f9b3a6. eco/base/ holds a digest of every
instance of run 16's databases (534,249 on revision A and 419,079 on revision B,
fill included), written by flow/base_record.tcl. The build folder of this run
was started empty in a fresh clone of 3884f2e, which built both bases in
5,640 s (``make -j2`` of both final databases, seven threads a stage), and
``make base-check base-check-revb`` matched both records exactly.
``make base-check-selftest`` fails on a copy with one spare moved by one site.
The clone was then brought to each later commit, and no base stage ran again,
because no base stage's input changed.

Logic difference
----------------

eco/rtl.patch changes two statements of rtl/register_file.sv (review row V8):

* ``late_cond_q <= acc_allow & (solver_active | solver_done)``, so that a frame
  start sampled on the edge that ends the solver's done cycle is counted late;
* ``fit_count <= 16'd2`` on a fit request, so that FIT_CYCLES counts to the
  edge that ends the done cycle.

No register is added or removed. The D inputs of three registers change:
u_regs.late_cond_q, u_regs.fit_count[0] and u_regs.fit_count[1]. The patched
RTL, synthesized with the base's settings (``make eco-synth``), has 148,063
cells and 10,170 flip-flops against the base's 148,049 and 10,168. The two
extra flip-flops (g_scan[0].u_scan.p2_s_ic[32] and p3_s_ic[32]) and one
flip-flop mapped without its synchronous reset are in fit_scan, which the
patch does not touch: synthesis merged them with equal registers in the base
and not in the patched copy. Sign-off's equiv, which takes merged registers,
proves each ECO netlist equal to this synthesis.

The edits (eco/logic.tcl, the same on both revisions) build the new terms from
spares. Each takes the nearest free spare of the cell that it needs:

.. list-table::
   :header-rows: 1

   * - role
     - function
     - revision A
     - revision B
   * - done_repeat
     - buf_2 beside u_solver.done, drives the new branch of solver_done
     - spare_grid19_12, 145 um
     - spare_grid11_12, 129 um
   * - fit_request_repeat
     - buf_2 beside _177806_ (the nand of frame_end_evt and frame_is_acc, fit_request inverted)
     - spare_regs2_13, 51 um
     - spare_grid14_12, 201 um
   * - late_done_term
     - a21oi_1: not (acc_allow and solver_done, or the old D)
     - spare_regs1_9, 26 um
     - spare_regs1_19, 87 um
   * - late_done_invert
     - inv_1, the new D of late_cond_q
     - spare_regs1_8, 29 um
     - spare_regs1_8, 125 um
   * - count0_clear
     - nand2_1 of the old D and fit_request inverted
     - spare_regs1_4, 105 um
     - spare_regs1_4, 141 um
   * - count0_invert
     - inv_1, the new D of fit_count[0] (old D and not fit_request)
     - spare_regs1_7, 99 um
     - spare_regs1_7, 135 um
   * - count1_invert
     - inv_1 of the old D of fit_count[1]
     - spare_grid20_7, 217 um
     - spare_grid12_7, 202 um
   * - count1_set
     - nand2_1, the new D of fit_count[1] (old D or fit_request)
     - spare_regs1_3, 119 um
     - spare_regs1_3, 148 um
   * - hclk_repeater
     - buf_8 halfway between the leaf buffer clkbuf_4_14__f_hclk and its far sinks
     - (none)
     - spare_grid26_13, 152 um from the midpoint
   * - hclk_leaf
     - buf_8 beside the seven sinks, which it now drives
     - (none)
     - spare_ahb1_14, 33 um from their centre

Distances are from the spare to the cell or point that the edit names. The two
buffers came in after the first combined run on revision B, where the spares
hung straight on solver_done (a single-strength flop) and on _177806_ (a
nand2_1): the added wire took the solver clock gate's enable to -0.367 ns at
slow and left the discard counter's path at +0.025 ns (review row E6). Every
spare was set FIRM again before the edits, which restored spare_regs2_1 on
revision B. No spare flop is used, so the scan chains keep their lengths.

Route
-----

flow/scripts/metal_route.py routes in a scratch session read from the edited
DEF, with every other net held as special wiring with its patches, at four
threads and 20 router iterations a pass. A net that a pass routes cleanly
keeps that wiring and is held in later passes. The nets that the violations
name are routed again, and the held nets that they name or that have a shape on
the violation's layer within 0.5 um are freed.

.. list-table::
   :header-rows: 1

   * - pass
     - revision A
     - revision B
   * - 1
     - 20 touched nets; 3 violations; eco_fit_count0_n and spare_regs1_lo0 again, net34641 and u_regs.discard_count[3] freed
     - 25 touched nets; 6 violations; eco_fit_count0, eco_fit_count0_n, eco_solver_done and spare_regs1_lo1 again, _133439_, _135920_, clknet_leaf_309_solver_clk and spare_regs1_lo2 freed
   * - 2
     - 4 nets; 0 violations
     - 8 nets; 1 violation; spare_regs1_lo2 again, _135650_ freed
   * - 3
     -
     - 2 nets; 0 violations
   * - nets routed, listed in eco_routed_nets.txt
     - 22
     - 30
   * - antenna violations, unrouted nets, copies that differ
     - 0, 0, 0
     - 0, 0, 0

The earlier versions of the route failed. Routing all freed nets again in each
pass, with the freed nets still carrying their base wiring, left revision A
with one Metal2 spacing violation on net34641 alone after two passes, and
freeing every held net within 1 um on any layer grew the count from 3 to 72
(revision A) and from 6 to 21 (revision B) in the second pass (review row E7).

Sign-off's frozen check, against each base's final database, passed every kept
item with no change (base_layers, ports, pins, pin_order, outline, and
clock_tree on revision A), and the goals held cells_added, cells_removed,
cells_resized and cells_moved at 0. nets_rerouted was 22 on revision A and 30
on revision B, which equals each ECO's eco_routed_nets.txt (its 20 or 25
touched nets and the 2 or 5 nets freed by the route).

Timing before and after
-----------------------

Sign-off's figures of run 16 (the base, before) and of run 17 (after). Setup
is the worst at slow, hold the worst at any corner (fast), and clock slew the
worst register clock pin at typical.

.. list-table::
   :header-rows: 1

   * - figure
     - A before
     - A after
     - B before
     - B after
   * - setup WNS (ns)
     - +0.099
     - +0.099
     - +0.098
     - +0.107
   * - hold WNS (ns)
     - +0.053
     - +0.051
     - +0.050
     - +0.050
   * - clock slew at typical (ps, limit 150)
     - 85.8
     - 85.8
     - 249.1 (7 pins over)
     - 131.7
   * - hclk port registers' spread from the mean at slow (ns, limit 0.6)
     - 0.028
     - 0.028
     - 0.115
     - 0.325
   * - slew, capacitance and fanout violations
     - 0
     - 0
     - 0
     - 0
   * - router violations; DRC in the kit's main deck
     - 0; 0
     - 0; 0
     - 0; 0
     - 0; 0
   * - wire length (um); vias
     - 4,974,062; 630,172
     - 4,976,092; 630,257
     - 5,782,257; 673,388
     - 5,784,812; 673,533
   * - power on the workload, typical (mW)
     - 70.111
     - 70.114
     - 71.320
     - 71.326

Revision B's setup rose because the seven repaired registers are now clocked
0.24 ns later at slow, and the worst path before the change ended at one of
them. The ECO stage (flow/scripts/metal_timing.tcl) timed both modes at the
three corners before sign-off and gave the same setup and hold figures, with
no slew or capacitance violator, and at typical a worst clock slew of 138 ps on
revision A and 132 ps on revision B (it counts the macros' clock pins as well).

The seven repaired hclk registers of revision B, from metal_timing.tcl on run
16's final database (before) and on run 17's (after), with sign-off's corner
factors and no derate:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion delay before (ns)
     - after (ns)
     - clock slew before (ps)
     - after (ps)
   * - slow
     - 1.218 to 1.220
     - 1.462 to 1.464
     - 305 to 308
     - 51
   * - typical
     - 0.782 to 0.784
     - 0.909 to 0.910
     - 246 to 249
     - 33
   * - fast
     - 0.539 to 0.540
     - 0.602 to 0.604
     - 204 to 207
     - 22

Run time
--------

Wall times of the clean run's ECO stages, from their logs, the two revisions
side by side, at four threads for the route and seven for the rest.

.. list-table::
   :header-rows: 1

   * - stage
     - revision A (s)
     - revision B (s)
   * - synthesis of the patched copy (shared)
     - 104
     -
   * - edits
     - 10
     - 6
   * - route (pin access of every instance is about 6 minutes of each pass)
     - 1,302 (2 passes)
     - 1,646 (3 passes)
   * - final database, extraction, GDS
     - 137
     - 131
   * - timing of two modes at three corners
     - 245
     - 110
   * - hand-off views
     - 193
     - about 300

The ECO of revision B, from the start of make to its timing reports, took
35 minutes, and revision A's 28 minutes.

Sign-off
--------

The first ``make -j2 signoff NUM_CORES=7 SIGNOFF_JOBS=8`` ran in the clean
clone at 50cc280 (the ECO scripts and the committed views of this release). It
synthesized the patched copy, ran both ECOs, their timing and views, rebuilt
no base stage, and gave ``SIGNOFF PASS carina_lrt_eco: 31 passed``. Its own
checks then found check-final-eco and check-final-eco-revb failing: check_spares
read the ECO record as Tcl lists, which dropped the backslashes of the escaped
bus names, so it did not find fit_count[0], fit_count[1] and revision B's hclk
registers. The run was stopped during revision B's sign-off, the check was
fixed at 409d5e1 (it now splits each line at white space), and
``make -j2 signoff`` ran again at that commit on the same build, which rebuilt
nothing, because no stage input had changed.

::

    SIGNOFF PASS carina_lrt_eco: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS carina_lrt_revb_eco: 31 passed; not applicable: levels, faults, record

The figures of both recorded runs equal those of the runs made on the project
folder's own ECO databases before the clean run, figure by figure.
runs/signoff.csv holds them (81b2b82). Among them: equiv proved each ECO
netlist equal to the patched synthesis, rtl 10,638 of 10,648 registers' next
states equal to the patched RTL (10 of 33,615 compare points of the peak search
rest on random cycles, as in release 1.0), the bench passed 16 of 16 runs and
gatesim 24 of 24 (both netlists of each level), coverage 99.47% of lines and
99.09% of branches, mutants 30 of 30 and 19 of 20 in control (105 survives,
and ``make mutant-proofs`` proves it changes no output), DRC and LVS clean.

The make itself exited 2, because its summary took the MISS lines that the
self-tests print for their planted faults for misses of the own checks. No own
check failed, and a failed one is now marked with a line of its own (81b2b82).
Every own check passed:

* base-check and base-check-revb (exact match), and base-check-selftest;
* check-final-eco and check-final-eco-revb: utilization 46.7% and 53.6%,
  outline, macros, pin windows, revision B's pins against revision A's, and
  every spare against its insertion record and the ECO record (8 and 10 used;
  the worst row point 273 um and 275 um from an unused spare of some kind,
  limit 300 um); the spare self-tests catch their three and four faults;
* scan shift through all nine chains of both final netlists (1,266 or 1,265
  flops on core_clk, 105 on hclk, as in release 1.1);
* the four-state reset simulation of the patched synthesis, the reset-domain
  check of the patched RTL, the fit time (1,284 cycles, at most 1,340), each
  with its self-test;
* check-liberty-eco and check-liberty-eco-revb at three corners, every arc
  within 0.8 ps of the timer;
* the mutant proof and its self-test.

Release
-------

``signoff run --release`` ran on both ECO levels in the clean build at 81b2b82,
side by side at seven jobs each.

::

    SIGNOFF PASS carina_lrt_eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS carina_lrt_revb_eco: 32 passed; not applicable: levels, faults

The record check passed on both levels against runs/signoff.csv. Release 1.2
is given at 81b2b82 on carina_lrt_eco and carina_lrt_revb_eco.

Rebuild at 81b2b82
------------------

Release 1.2 is rebuilt by ``make signoff`` at its own commit. That make had not run at 81b2b82
before, so it ran on 24 December 2026 in a fresh clone of 81b2b82 with an empty build folder
(a link to a new folder under /var/cache), an empty HOME and TMPDIR=/tmp::

    make -j2 signoff NUM_CORES=7 SIGNOFF_JOBS=7

It started at 21:34 and ended at 00:36 the next day, 3 hours 1 minute, while other builds of
release 1.3 ran on the same machine. It built both bases from the RTL of 9f9b3a6, which make's base
compare found equal to eco/base/ on both revisions, ran both ECOs, wrote the ECO levels' views and
signed them off::

    base check PASS: build/carina_lrt/final.odb matches eco/base/carina_lrt_final.txt
    base check PASS: build/carina_lrt_revb/final.odb matches eco/base/carina_lrt_revb_final.txt
    SIGNOFF PASS carina_lrt_eco: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS carina_lrt_revb_eco: 31 passed; not applicable: levels, faults, record
    exit 0

No line of its own-check log reads ``OWN CHECK FAILED``: the base compares and their self-test, the
spare checks, scan shift through the nine chains of both ECO netlists, the reset simulation and
reset-domain check, the fit time, check-liberty at three corners and the mutant proof passed, and
each self-test caught its planted fault. The ECO level's testbench run (lock, design, bench,
coverage, mutants) passed its five checks. ``--record`` wrote runs/signoff.csv again, and the file
was unchanged: every recorded figure equals run 17's.
