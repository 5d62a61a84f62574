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

The clean runs started at 39be7e8, 0a02810 and 7e8dbe5 were stopped in placement or at global route
when the trial build showed these findings; none of them is a result of this record.
