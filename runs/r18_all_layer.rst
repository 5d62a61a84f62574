All-layer stepping and release 1.3
==================================

Run 18 builds release 1.3 on every layer: release 1.2's fixes are in rtl/ and tb/, the front end
arms by the same sampled state as its accumulate decision (review row V9), and the flow mends the
three causes of release 1.1's misses (the plan, Levels of a metal-only change): pins from a
committed table, the clock tree held to sign-off's clock slew limit at typical, and the spares kept
FIRM through every repair step. Both levels, carina_lrt and carina_lrt_revb, are signed off from one
clean ``make signoff``.

Sources
-------

eco/rtl.patch and eco/tb.patch were applied in place (c82c252). The clearing train of the registers
run now also runs with TRACK on, at the end of the blanking sweep, and expects the first tagged frame
start after a clearing pass to be accumulated, so that every later one in the train meets its fit
scan and is counted as an overrun. Written first, from the interface reference (Collisions and
ordering), it failed on release 1.2's RTL::

    registers mismatch: clearing train with TRACK: OVERRUN_COUNT (074) expected 0000006f got 0000006e

The frame start on the edge that ends the pass armed the front end, which reads the enable in its
own cycle, while its accumulate permission came from the edge before. The front end now arms only
if it was also enabled at that edge (rtl/pixel_frontend.sv). With that change the whole bench passes
on the RTL (``signoff run --only lock,design,bench,coverage,mutants`` at c82c252, in a scratch
folder): 16 of 16 items, lines 99.47%, branches 99.09%, mutants 30 of 30 and 19 of 20 in control.

Trial build
-----------

Before the clean run, the changed stages ran in a scratch build folder of /work/main's working
tree, at four threads, each stage by hand once its inputs were ready. Each finding changed the flow
before the clean run started again from an empty folder:

.. list-table::
   :header-rows: 1

   * - stage
     - finding
     - change (commit)
   * - placement, revision B
     - check_placement stopped: repair had resized the FIRM spare flop spare_grid05_0 to
       sdfrbpq_2, over the spare mux beside it
     - spares checked after every repair step; a resized spare gets its recorded cell back at once
       (139aa2c, then 39be7e8: marking the spare flops dont_touch stopped repair with RSZ-3006,
       since no buffer can go in front of a dont_touch chain input)
   * - global route, revision A
     - the tree stage read at most 109 ps of clock slew, global route 227 ps at an hclk register:
       three hclk leaves lay 700 to 750 um from their registers
     - the tree's repair also takes registers more than 500 um from their driver (39be7e8)
   * - global route, revision A
     - 163 ps at FFT bank 1's clock pin, 600 um from the root buffer of the FFT's gated clock
     - global route repairs clock pins above 135 ps on its own parasitics before any timing repair
       (0a02810)
   * - global route, revision A
     - -1.066 ns once rerouted, on the solver's result path through a 28-cell buf_1 rebuffer chain
       (3.9 ns of the path; -0.048 ns inside the repair)
     - revision A removes the chains on a failing path inside the repair (7e8dbe5): -0.419 ns
   * - clock tree, revision B
     - -1.429 ns on bank 1's forwarding path: the tree's repair had put three repeaters between
       bank 1's lower memory and its tap, 666 um away
     - the tree stage leaves the memories and early registers to global route (b8a0bd4)
   * - global route, revision B
     - stopped on 192.4 ps at macro_antenna_342/A, an antenna diode beside a memory's clock pin
     - the slew check reads no cell without an output (f0fa299)
   * - global route, revision B
     - -2.761 ns with all five rebuffer chains removed; antenna repair left four spare flops PLACED
       at their places
     - both revisions remove only failing chains; the spare check sets such a spare FIRM again
       and lists it (8ebb941)

The five clean runs started at 39be7e8, 0a02810, 7e8dbe5, b8a0bd4 and f0fa299 were stopped in placement or at global route when the trial build showed these
findings; none of them is a result of this record.

Rebuffer chains
---------------

The buffering repair at global route strings single-fanout rebuffer cells (mostly buf_1) along long
wires; inside the repair they pass, and once the design is rerouted their paths fail. On this
netlist the repair left six chains on revision A (28, 39, 12, 4, 10 and 17 cells) and five on
revision B (44, 40, 46, 12 and 21). Each rule was run on the same clock-tree databases of the trial
build, at four threads; the figures are the worst setup slack at slow on global-route parasitics,
after the buffered design is rerouted and after hold repair.

.. list-table::
   :header-rows: 1

   * - chains removed inside the repair
     - revision A (ns)
     - revision B (ns)
   * - none (release 1.1's rule for A)
     - -1.066, -1.066: the 28-cell chain on the solver's result path takes 3.9 ns of it
     - not rerouted; -0.186 inside the repair
   * - all (release 1.1's rule for B)
     - not run alone
     - -2.783, -2.783 (-2.761 inside the repair)
   * - those whose last cell has negative slack (the clean run's rule)
     - -0.419, -0.419 (the 28-cell chain)
     - -1.283, -1.283 (the 40-cell chain); the 45-cell chain, +0.072 ns inside the repair, carries
       the worst path once rerouted
   * - all, then electrical repair before the sizing
     - -1.292, -1.292
     - -2.783, -2.783
   * - none, with buf_1 and buf_2 kept out of the buffering repair
     - -0.407, -0.415 (no chain is formed)
     - -0.296, -1.102: hold repair puts a dlygate4sd3_1 on an early forward-select register's net
       with eight loads (0.98 ns), on bank 1's forwarding path

Revision B's own setting, removing every chain, is no longer right: on this netlist one of its chains
is the only buffering of a long net, as the rule that removed chains after rerouting showed in
run 16. Revision A now needs a removal too, of its failing 28-cell chain. Both revisions therefore
take one rule in the clean run, and the per-revision setting is gone. No rule tried leaves either
revision clean at global route; the last row, which keeps weak buffers out of the buffering repair
instead of removing what it built, is the best start found for revision B, and its hold repair
is the next cause to mend.

Clean run
---------

``make -j2 signoff NUM_CORES=7 SIGNOFF_JOBS=7`` ran in a fresh clone of 8ebb941 with an empty build
folder (a link to a new folder under /var/cache), an empty HOME and TMPDIR=/tmp, from 00:21 to 02:01
on 25 December 2026. It stopped at revision A's route extraction, on that stage's own clock slew
check, and exited 2; neither level reached sign-off, and no view, pin table or base record was
written. Stage wall times from the logs (the two revisions side by side from placement on):

.. list-table::
   :header-rows: 1

   * - stage
     - revision A (s)
     - revision B (s)
   * - synthesis and scan
     - 85 and 8
     - (A's netlist)
   * - placement
     - 573
     - 608
   * - clock tree
     - 676
     - 657
   * - global route
     - 714
     - 961
   * - detailed route
     - 2,095
     - 2,854
   * - route extraction
     - 120, stopped by the check
     - not started

Each stage's own checks, from its log and reports (reports/*_clock_slew.rpt and
reports/*_spare_status.rpt):

.. list-table::
   :header-rows: 1

   * - stage
     - revision A
     - revision B
   * - floorplan
     - 291 pins placed from flow/pins/carina_lrt_pins.txt; the die equals the table's outline
     - pins from revision A's placed database, as before
   * - placement
     - every spare FIRM at its place after each step, none resized
     - every spare FIRM at its place; repair resized spare_grid05_0 to sdfrbpq_2 once, and the check
       gave it its cell back before legalization
   * - clock tree
     - 12 repeaters on 6 nets (three hclk leaves 700 to 750 um from their registers, and three
       single-register nets 529 to 593 um from their driver); at most 109.1 ps at typical on the
       Metal4 estimate after every step
     - 18 repeaters on 9 nets (four hclk leaves 805 to 892 um from theirs); at most 109.1 ps
   * - global route
     - 1 repeater (FFT bank 1's clock pin); at most 141.4 ps after every step; rebuffer rule
       removed the 28-cell chain; setup -0.419 ns, hold +0.025 ns at the end of the stage
     - 1 repeater (bank 1's lower memory); at most 126.6 ps; rule removed the 40-cell chain;
       setup -1.283 ns, hold -0.022 ns; antenna repair left four spare flops PLACED at their places,
       and the check set them FIRM again
   * - detailed route
     - 0 router violations; every spare FIRM at its place
     - 0 router violations; every spare FIRM at its place
   * - route extraction
     - 151.4 ps at typical at the A_CLK and B_CLK pins of u_bank1.u_ram_lo.u_macro, against
       150 ps: the stage stopped; setup -0.203 ns, hold -0.002 ns
     - not run

The miss on revision A lies at its cause: the memory's clock comes from the tap that the tree stage
chose for its lead (clkbuf_4_0_0_core_clk_regs, 673 um away), and global route, which repairs such
pins, read it below its target of 135 ps; its estimate of that wire was low by at least 16 ps. The
next attempt is to repair the memories' taps at global route by distance as well as by slew, or to
choose a nearer tap in the tree stage, and to repeat global route's repair until no pin is above its
target (the FFT bank 0 pin rose to 141.4 ps after the single round that repaired bank 1's).

Diagnostic continuation
-----------------------

To learn what the clean run would have met after the stopped check, the route extraction, the ECO
stage and the final extraction of both revisions were run by hand on the clean run's build folder,
at seven threads, with CLOCK_SLEW_LIMIT_NS raised to 0.2 ns on the command line. This is not a
sign-off and not a make; its figures are the flow's own, with sign-off's corner factors.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - routed, before the ECO: setup / hold (ns)
     - -0.203 / -0.002 (one endpoint)
     - -0.856 / +0.010 (107 endpoints, TNS -43.6 ns)
   * - clock slew at typical, routed
     - 151.4 ps, u_bank1.u_ram_lo.u_macro/A_CLK
     - 125.4 ps, u_bank1.u_ram_hi.u_macro/B_CLK
   * - ECO setup sizing
     - +0.042 ns (14 cells resized), short of the 0.1 ns margin
     - -0.276 ns, one endpoint (u_front.line_v[7], the 45-cell chain)
   * - ECO
     - 201 cells added, resized or moved, 318 nets rerouted, 0 router violations, every spare FIRM
     - OpenROAD stopped with a segmentation fault after the setup sizing, in the electrical repair
   * - final, extracted: setup / hold (ns)
     - +0.034 / +0.046
     - not reached
   * - clock slew at typical, final
     - 151.4 ps (the same pins)
     - not reached

Revision A would thus miss sign-off's clock slew by 1.4 ps and keep less setup margin than the
ECO's 0.1 ns; revision B's forwarding and front-end paths need the global-route cause mended first.

CI
--

A local ``.ci/run`` on a fresh clone of 955c5fd with an empty HOME passed in 988 s (02:08 to 02:25),
without the ECO bench, while the diagnostic ECO stage of revision A ran beside it at seven threads.

Outcome
-------

Release 1.3 is not given, and release 1.2 stays the signed-off release. The sources, the pin input
and its check, the clock slew and spare checks and the rebuffer-chain rule are in place; the clean
build failed the route stage's clock slew check on revision A, and revision B's global route and ECO
leave setup misses. The next attempts named above (memory taps repaired by distance at global route,
repeated rounds of that repair, and weak buffers kept out of the buffering repair with its hold
repair mended) have not been run to the end.
