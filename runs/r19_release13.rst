Release 1.3 with the memory-test and capture fixes
==================================================

Run 19 builds release 1.3 again, on every layer, after seven RTL faults found at the ports were
mended (review rows V10 to V16), and with the flow's mends of run 18's misses: clock slew at
revision A's far memory tap, revision B's rebuffer chain at global route, and the segmentation
fault in revision B's ECO stage. Both levels, carina_lrt and carina_lrt_revb, are built from one
clean build folder.

Sources
-------

Each fault got a bench case, written from the specification and the interface reference, and each
case failed on the RTL before its fix (short excerpts, one scan lane):

.. list-table::
   :header-rows: 1

   * - review row
     - bench case (run)
     - failure before the fix
     - fix
   * - V10
     - memory test in a clearing pass and in a fit scan (registers)
     - ``macro 0 word 500 (0b8) expected abcd1234 got 00000000``
     - 2160e28
   * - V11
     - memory test in the solver (reset_scan)
     - ``STATUS 00000008 with MEMTEST set, ARMED to FFT_BUSY must read 0``
     - 2160e28
   * - V12
     - memory test in a tile capture (fft_origins)
     - ``STATUS 00000010 with MEMTEST set``
     - 2160e28
   * - V13
     - close_frames (peaks)
     - ``irq never goes to 1 (tile ending two cycles before a frame start)``
     - 68a8887
   * - V14
     - late frame ending in the solver (late_commit)
     - ``FIT_CYCLES of F (088) expected 00000503 got 00000087``
     - 71f7110
   * - V15
     - SAT_COUNT after a clearing pass (saturate)
     - ``expected 00000000 got 00000001``
     - dedf9f5
   * - V16
     - GAIN written in the solver (host_commit), OCC_THRESHOLD at the scan start (drift)
     - ``active word 0 (040) expected 0002023e got 0002000a``; ``STATUS 00000101, the scan took the
       new threshold``
     - 2e53689, 3628dcf

The memory-test case of the solver first compared STATUS bits 5 to 9 with their value before the
frame, whose start consumes the pending commit; it failed on the mended RTL for that reason and was
corrected (4a6cac5). ``signoff run --only lock,design,bench,coverage,mutants`` at 4a6cac5, in a
scratch folder, passed: 16 of 16 bench items, 99.58% of lines and 99.23% of branches, mutants 30 of
30 and 18 of 20 in control. The two control survivors are proved equal at their module's ports by
``make mutant-proofs``: 109, the peak-search proof that was numbered 105 before these changes, and
104, new, the solver's accumulator valid bit kept for one cycle after an abort (review row V17).
The bench builds only SCAN_LANES = 1; the fixes were also run with two lanes in scratch simulations
of the report's inputs, which are not part of the bench.

Flow changes
------------

The changed stages ran first in a trial build folder of /work/main, on the sources of c444523, each
stage started by hand once its inputs were ready:

.. list-table::
   :header-rows: 1

   * - stage
     - finding
     - change (commit)
   * - global route
     - run 18's clean build: bank 1's lower memory, 673 um from its tap, read below 135 ps here and
       151.4 ps once extracted; the repeater beside a memory was placed at the memory's origin,
       hundreds of microns from its clock pins
     - memories and early registers more than 500 um from their tap get one repeater beside the
       pin; distances between pins; repeated rounds; target 120 ps (bcd4827). Trial: 4 repeaters
       on each revision in the first round, none in the second, 111.9 ps (A) and 118.9 ps (B)
   * - global route, revision B
     - run 18: -1.283 ns through a 45-cell buf_1 rebuffer chain
     - buf_1 and buf_2 kept out of the buffering repair, back for hold repair (bcd4827). Trial: no
       chain of four or more on either revision; -0.398 ns (A) and -0.250 ns (B) at the end of
       the stage
   * - ECO, revision B
     - OpenROAD stopped with signal 11 in the electrical repair, as in run 18; the same stack came
       from ``sta::find_equiv_cells`` in a bare session
     - the next drive strength is found by the cell's name (d2e2030); the trial ECO then ran through
   * - ECO, revision A
     - a dlygate4sd3_1 from the hold repair on an early forward-select branch drove 66 fF over
       330 um and took 1.015 ns at slow: -0.002 ns on bank 1's forwarding path once extracted
     - delay cells kept out of the ECO's hold repair, which also keeps the 0.1 ns setup margin
       (d2e2030)
   * - ECO, revision B
     - on the clean build, sizing stopped at -0.240 ns (59 endpoints) on the solver's operand
       path, through an a221oi_1 on 53 fF (0.98 ns) and a nand4_1 on 78 fF (1.24 ns), neither of
       which has a larger drive strength
     - a gate at its largest strength driving 30 fF or more on a path below the margin gets a
       buf_8 beside it (cca4aaa)

Clean build
-----------

A fresh clone of 4a6cac5 ran ``make -j2 gds gds-revb handoff handoff-revb NUM_CORES=7`` from
10:28 on 25 December 2026, with an empty build folder (a link to a new folder under /var/cache), an
empty HOME and TMPDIR=/tmp. Its placement, clock-tree, global-route, routing and route-extraction
stages are the build's. The ECO stage changed three times while they ran, each time because the
trial or a scratch ECO on this build's routed databases showed a fault (the last three rows above):

- d2e2030 was pulled into the clone at 11:55. The running make still held the old settings, so
  its ECO stage of revision A stopped at once on the new setting. Each revision's chain was started
  again by make at d2e2030, which reused every earlier stage because its inputs were unchanged.
- cca4aaa was pulled at 12:41 and make started again. Its ECO stages were stopped by hand at 12:47,
  when the scratch ECO of revision B at cca4aaa read -0.001 ns of hold once extracted.
- c51f6b9 was pulled at 12:47. make ran both ECO stages, the final extraction, the GDS and the
  hand-off views, and exited 0 at 13:20.

``make views`` and ``make base-record base-record-revb`` then ran in the same folder, and their
files were committed at 9e04f05 (the LEF and pin tables came out unchanged). ``make signoff`` at
9e04f05 rebuilt nothing, so every stage input at 9e04f05 equals what the build used. Stage wall
times from the logs (both revisions side by side, seven threads each):

.. list-table::
   :header-rows: 1

   * - stage
     - revision A (s)
     - revision B (s)
   * - synthesis and scan
     - 107 and 10
     - (A's netlist) 9
   * - placement
     - 867
     - 620
   * - clock tree
     - 704
     - 926
   * - global route
     - 787
     - 1,159
   * - detailed route
     - 2,479
     - 2,524
   * - route extraction
     - 158
     - 146
   * - ECO (c51f6b9)
     - 1,422
     - 1,434
   * - final extraction and GDS
     - 146 and 14
     - 132 and 14

Each stage's own checks, from its log and reports (setup at slow, hold at fast, clock slew at
typical, on the stage's own parasitics):

.. list-table::
   :header-rows: 1

   * - stage
     - revision A
     - revision B
   * - clock tree
     - 16 repeaters; 116.6 ps; setup -0.107 ns, hold +0.007 ns
     - 18 repeaters; 101.7 ps; setup -0.269 ns, hold -0.012 ns
   * - global route
     - 4 repeaters in the first round (memories 449 to 738 um from their taps and FFT bank
       clocks), none in the second; 106.8 ps; no rebuffer chain; overflow 0; setup -0.376 ns,
       hold +0.026 ns
     - 3 repeaters, none in the second round; 96.1 ps; no rebuffer chain; overflow 0; setup
       -0.599 ns, hold +0.032 ns
   * - detailed route and extraction
     - 0 router violations; 99.3 ps; setup -0.325 ns, hold +0.002 ns
     - 0 router violations; 97.8 ps; setup -0.375 ns (TNS -9.4 ns), hold -0.034 ns
   * - ECO
     - sizing to +0.116 ns (6 cells); no weak driver; hold repair of 426 endpoints below 0.1 ns,
       to +0.056 ns by its estimate; 864 cells added, resized or moved, 1,483 nets rerouted,
       0 router violations
     - sizing to -0.240 ns (30 cells); 15 weak drivers buffered, after which sizing read no
       violation; 52 hold buffers to +0.100 ns; 625 cells, 1,202 nets, 0 router violations
   * - final extraction
     - 99.3 ps; setup +0.089 ns, hold +0.049 ns
     - 97.9 ps; setup +0.059 ns, hold +0.060 ns

Every spare stayed at its place with its cell after every step on both revisions. Revision B's
antenna repair at global route left spare_grid23_0 and spare_tile0_0 PLACED at their places, and
the check set them FIRM again and listed them.

Sign-off
--------

``make signoff NUM_CORES=7 SIGNOFF_JOBS=7`` ran at 9e04f05 from 13:23, with two ``signoff run
--release`` runs started beside it. The kernel stopped revision A's recorded run after 651 s and
revision A's release run, for lack of memory (out-of-memory kills of the two sign-off processes,
about 8 GB each). Revision B's recorded run finished with SIGNOFF PASS (31 checks), and every own
check passed (build/signoff/own_checks.log holds no ``OWN CHECK FAILED`` line); make exited 2
because of revision A's stopped run. Revision A's recorded run was then started again alone, with
the same command, at 14:05; the clone moved from 9e04f05 to e156098 while it ran, a commit that
changes only runs/signoff.csv and the pictures.

Revision B's first release run, at 9e04f05, passed every check but the record, whose wire length
(5.911e6 um) lay outside the tolerance of release 1.2's recorded figure; the release reads
runs/signoff.csv, so the release runs follow the commit of the recorded figures.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - revision A, release 1.2
     - revision A, run 19
     - revision B, release 1.2
     - revision B, run 19
   * - verdict
     - SIGNOFF PASS (ECO level)
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS (ECO level)
     - SIGNOFF PASS, 31 checks
   * - setup at slow (ns)
     - +0.099
     - +0.089
     - +0.107
     - +0.059
   * - hold at fast (ns)
     - +0.051
     - +0.049
     - +0.050
     - +0.060
   * - clock slew at typical (ps)
     - 85.8
     - 99.3
     - 131.7
     - 97.9
   * - static IR drop (%)
     - 0.070
     - 0.064
     - 0.081
     - 0.087
   * - power at typical (mW)
     - 70.11
     - 70.22
     - 71.33
     - 71.61
   * - standard-cell area (um2)
     - 1,513,030
     - 1,531,976
     - 1,517,110
     - 1,525,787
   * - synthesized cells
     - 148,063
     - 149,139
     - 148,063
     - 149,139
   * - wire length (um)
     - 4,976,090
     - 5,098,948
     - 5,784,810
     - 5,911,123

Release 1.2's figures are those of run 17. Sign-off's clock slew is the worst clock pin at typical;
both levels stay well inside 150 ps, against 131.7 ps on revision B in release 1.2.

Release
-------

``signoff run --release`` gave SIGNOFF PASS on carina_lrt_revb at e156098 (32 checks) and on
carina_lrt at fa2c569 (31 checks). Release 1.3 is given at fa2c569.

What failed or went unchecked
-----------------------------

- No single make built the whole of run 19 at one commit. The stages up to route extraction ran at
  4a6cac5 and the ECO and later stages at c51f6b9; ``make signoff`` at 9e04f05 rebuilt nothing,
  which shows that the stage inputs are equal, but the build is not one uninterrupted make.
- ``make signoff`` exited 2, because the kernel stopped revision A's recorded run for lack of
  memory while two release runs ran beside it. The run was repeated alone (above), and the own
  checks of that make all passed.
- The bench builds only SCAN_LANES = 1. The seven RTL fixes were run with two lanes only in scratch
  simulations of the failing inputs.
- Revision A's ECO hold repair ended at +0.056 ns by its own estimate (RSZ-0064, 426 endpoints
  below 0.1 ns at its start), and the final hold is +0.049 ns at sign-off. Rerouting the nets that hold
  buffers touch costs up to about 50 ps, which the 0.1 ns margin covers only where the repair reaches
  it.
- Revision B meets setup only through the ECO's 15 weak-driver buffers on the solver's operand
  path. Global route's repair leaves that path at -0.599 ns, because gates at their largest drive
  strength on long wires are not buffered before the ECO, and global route's hold repair still puts
  delay cells on early forward-select branches (revision A: -0.250 ns before it, -0.376 ns after).
- The scratch ECOs that showed the last three faults ran on copies of the clean build's routed
  databases, not in the build folder; the trial build's own ECOs with the mended stage were stopped
  before their final extraction once the clean build had taken over.
- ``make clock-report`` was not run on run 19's layouts, so the integration notes' insertion delays
  and port offsets are still run 16's.
- The release runs ran at two commits, each after the commit of its level's recorded figures.
