# Carina-LRT

Carina-LRT is the lattice registration and drift tracker of a neutral-atom camera
front end. It tags every pixel of the camera stream (four 16-bit pixels a cycle
at 120 MHz) with the trap site of a 32x32 grid that it belongs to and a window
flag, accumulates each site's photon sum and first moments in two banks of
two-port SRAM, fits a six-parameter affine correction at frame end and applies
it at the next frame start. A 32x32 tile FFT finds the lattice vectors at
acquisition and flags a slip. The host reaches it over AHB-Lite on an
asynchronous 50 MHz fabric clock. The block is implemented flat on IHP SG13G2
with seven SRAM macros, from SystemVerilog through ORFS synthesis and the
project's own OpenROAD stages to GDS, in two revisions from one netlist.

![Revision A floorplan](runs/carina_lrt_floorplan.png)

Revision A as routed in run 16: the four site-bank macros in rows along the
north and south edges with their pins facing the middle band, the tile buffer
at the north-east corner and the two FFT banks at the east end of the south
row. Each unit's registers are coloured, the other cells are grey, and the
black marks are the 48 spare-cell groups. The routed layouts of both levels
are runs/carina_lrt_final.png and runs/carina_lrt_revb_final.png.

## Status

Release 1.2 (a metal-only change on run 16's base layers) is in progress and
not given. The ECO stages exist (Makefile, flow/scripts/metal_*.tcl and
metal_route.py, eco/), and eco/base/ holds run 16's instance records, which a
clean rebuild of both bases from a fresh clone of 3884f2e matched exactly.
Open: the RTL and testbench patches (eco/*.patch) are not written yet, so the
ECO levels' bench fails and `make test` does not yet run it; revision A's ECO
route ends with one router violation after two passes (revision B's routes
clean, and its hclk repeaters take the seven far sinks from 249 to 33 ps of
slew at typical); neither ECO level has been signed off.

Release 1.1 adds spare cells to both revisions for a later metal-only change
(the specification, Floorplan, Spare cells). It is not signed off: the spares
are in place and checked, but two new bench tests fail on the frozen RTL and
revision B misses the clock slew limit at seven sinks (Open). Run 16 rebuilt both levels from a
fresh clone of commit 9f9b3a6 with an empty build folder, and `make signoff`
at commit ad7409e (the same stage inputs, with the rebuilt views and spare
tables committed) judged them. runs/r16_spares.rst gives the trials, stage
times and figures, and runs/signoff.csv comes from that run.

- Revision A: SIGNOFF OPEN (26 checks passed), setup +0.099 ns (slow), hold
  +0.053 ns (fast). Every layout, timing, power, DRC and LVS check passes. The
  open checks are bench, coverage, mutants and gatesim, from the two bench runs
  that fail on the RTL (Open).
- Revision B: SIGNOFF FAIL (26 checks passed), setup +0.098 ns, hold
  +0.050 ns. The clock check fails on seven hclk sinks at 249 ps of slew at the
  typical corner (limit 150 ps), and the same four checks are open as on
  revision A. The frozen check against revision A's placed database passes
  with the spares.
- The project's own checks in the same `make signoff` pass except
  check-final-revb, where one spare flop lost its FIRM status (Open): scan
  shift through all nine chains of both final netlists, check-final and the
  spare check on revision A, the four-state reset simulation, the reset-domain
  check, the fit time, check-liberty on both levels at three corners (within
  0.8 ps), the mutant proof, and every self-test.
- `signoff run --release` at d531469 (this run's runs/signoff.csv and the
  pending list): SIGNOFF FAIL on both levels, because a release counts the
  open rows as failures. Revision A: 27 passed, failed bench, coverage, mutants and gatesim. Revision
  B: 27 passed, failed the same four and clocks. Release 1.1 is therefore not
  given.

Release 1.0 is commit 74ac324, signed off on both levels from run 15
(runs/r15_clean_signoff.rst). It has no spare cells.

`make ci` runs the sources' sign-off and the placement side by side on seven
threads each, then the placed-design checks (now with check-spares and its
self-test) and the early sign-off of both levels. A local `.ci/run` on a fresh
clone of 7370a21 with an empty HOME passed in 1,279 s on an otherwise idle
machine (1,022 s before the spares, on 43a09c3). Placement is the longest step.

## RTL freeze

The RTL was frozen at commit 2d2e58d, and both levels of run 9 were built
from it. Later RTL changes need a reason from a report, a review or a failing
test, and are listed here with it.

| commit | change | reason |
|---|---|---|
| e4b060c, e4ad2f8 | the solver's accumulator magnitude is the accumulator XOR a six-level prefix OR of the bits below, with the levels kept as wires; the function is unchanged (yosys sat proves it equal to the old `-acc` form) | run 9's sign-off of revision B: setup -0.595 ns on u_solver.acc to numerator_magnitude, a 45-gate ripple for the negation |

Synthesis also keeps each site bank's own write-request registers
(flow/scripts/synth_keep.tcl), which flat synthesis had merged into bank 1's,
so that bank 0's SRAM data came from the far bank (run 9, revision B, -0.56 ns).
That is a synthesis setting, not an RTL change.

## Targets

Figures come from run 16 and its sign-off (build of commit 9f9b3a6, `make signoff`
at ad7409e), unless a row names another source. Release 1.0's figures (run 15)
are in runs/r15_clean_signoff.rst.

| target | specification | revision A | revision B | source |
|---|---|---|---|---|
| core clock | 120 MHz at slow, 1.08 V, 125 C, 5% OCV, 250 ps setup uncertainty | +0.099 ns (+0.131 in 1.0) | +0.098 ns (+0.105 in 1.0) | sign-off slack |
| hold | slow and fast, 50 ps uncertainty | +0.053 ns (fast) | +0.050 ns (fast) | sign-off slack |
| fabric clock and scan shift | 50 MHz, asynchronous; shift at 25 MHz | met | met | sign-off slack, both modes |
| port budgets | pixel in 3.3 ns, tag out 3.3 ns, AHB 10 ns | met | met | sign-off sdc and slack |
| modes | functional and scan shift, full scan, clock gating | 9 chains, every flop scanned, spare flops included | same chains | `make scan-sim-final scan-sim-final-revb` |
| pixel to tag latency | fixed, at most 5 core cycles | 5 | 5 | bench |
| tagged pixels per cycle | 4 | 4.0 | 4.0 | bench, workload run |
| fit time, SCAN_LANES = 1 | about 1,400 cycles, at most 1,340 in the plan | 1,283 cycles | same netlist | `make fit-time` |
| FFT time per tile | about 11,000 cycles | 10,797 | same netlist | bench |
| size | about 31,000 cells (62,000 locked) | 73,874 logic cells, 148,049 with buffers and ties (synthesized) | same netlist | sign-off size |
| spare cells | about 1% of the logic cells, spread over the control logic | 48 groups, 784 logic cells (1.1%), 96 diodes, 256 ties, 14,167 um2; within 272 um of every row point | same list, within 260 um | `make check-final check-final-revb`, views/*/carina_lrt_spares.txt |
| outline | about 2:1, 46% utilization; die 4.10 to 4.26 mm2 | 2,878.08 x 1,451.52 um, 4.178 mm2 | 2,878.08 x 1,307.88 um, 3.764 mm2 (3.66 to 3.85) | sign-off goals |
| utilization (standard cells in the free core) | 46% (A), about 55% (B) | 46.7% (46.1% in 1.0) | 53.6% (53.5% in 1.0) | `make check-final check-final-revb` |
| pins | west and east in the northern four fifths, AHB and irq north, scan south; B keeps A's positions | in their windows; 93 pins moved along their edges since 1.0 | north, west and east pins at A's distances, south pins on the new edge | `make check-final-revb`, pin tables in views/ |
| layers | signals Metal1 to Metal5; grid on Metal5 and TopMetal1; TopMetal2 free | signals Metal2 to Metal5; grid Metal1, Metal4, Metal5, TopMetal1 | same | sign-off routing, check-final (Metal4 straps are a departure, see Open) |
| static IR drop | 3% per rail | 0.070% (VSS), 0.067% (VDD) | 0.081% (VSS), 0.076% (VDD) | sign-off ir |
| power on the workload | reported | 70.11 mW at typical (70.29 in 1.0) | 71.32 mW at typical | sign-off power |
| standard-cell area | reported | 1,513,000 um2 (1,493,170 in 1.0) | 1,517,100 um2 (1,513,900 in 1.0) | sign-off figures |
| electrical | Liberty's slew, capacitance and fanout | met | met | sign-off electrical |
| DRC and LVS | kit's deck, no waiver | clean | clean | sign-off drc, lvs (extra rules not run) |
| bench | every run passes | 10 of 12 runs pass; registers and resets fail (Open) | same bench | sign-off bench |
| line and branch coverage | 90% | not judged, since two runs fail (99.5% and 99.1% in 1.0) | same bench | sign-off coverage |
| mutants | 85% of 30, 70% of 20 in control | not drawn, since two runs fail (30 of 30 and 19 of 20 in 1.0) | same | sign-off mutants; 105 proved |

## What is closed and what is open

Closed:
- Spare cells on both revisions (release 1.1). The placement step inserts 48
  groups after global placement and before stitching, from one list of names,
  cells and clocks for both revisions (flow/scripts/spares.tcl). The plan is in
  the specification (Floorplan, Spare cells), review rows S1 to S5 cover it, and
  each revision's spare table is committed in views/ and held to the built one
  by sign-off ([[rebuilt]]). flow/check_spares.tcl checks every spare on the
  final databases (cell, position, FIRM status, ties, open outputs, flop clocks,
  supplies, and a 300 um reach for every kind), and its self-test fails on a
  moved, an untied and a missing spare. It caught two faults of the first
  placements (no supplies on the dont_touch spares, and tie cells named like
  their nets), and one miss on run 16 (Open).
- Sign-off's equiv, rtl, structure, crossings, frozen (revision B) and the
  scan shift through all nine chains pass with the spare flops in the chains.
- Specification (doc/plan.rst, doc/interface.rst, doc/integration.rst) and the
  design review table (doc/design_review.rst), now with rows V2 to V8 and S1
  to S5.
- Reference model, case generator and the self-checking testbench with twelve
  runs. The registers run now ends with frame starts at exactly FIT_CYCLES,
  FIT_CYCLES + 1 and FIT_CYCLES + 2 cycles of blanking (tests/cases/fit_edges.hex),
  and the resets run with 10 ns core resets during AHB reads. Both find misses
  on the RTL (Open).
- The power grid now has core-wide Metal5 straps (runs/r12_core_metal5_grid.rst).
  At global route they cost 3.2% of Metal5's resource with no overflow. IR drop
  rose from 0.057% (run 10) to 0.074% on revision A.
- Revision B's electrical check: the ECO sizes up drivers within 10% of a slew
  or capacitance limit on the extracted parasitics and buffers memory outputs
  near their limit. Run 15 passes electrical on both levels.
- Revision B's setup (-0.161 ns in run 13). Each site bank's four forward-select
  registers drive all 64 bits of its forward mux, so their own fan-out tree
  took 0.57 ns of the worst path. The tree stage now clocks them 0.45 to
  0.70 ns ahead of their leaves (useful skew, with several nanoseconds to spare
  on their inputs), and the tree buffers every 200 um instead of 100 um, which
  took the mean flop latency at slow from 3.4 to 2.9 ns and with it the derate
  on the divergent part (runs/r14_shallow_tree.rst). The banks then left the
  worst paths. In run 15 revision B's worst path was the solver's at global
  route (-0.209 ns, against -0.187 ns on the banks in run 13) and once routed
  (-0.613 ns, a nor2_1 and an a22oi_1 on long nets), and the ECO's sizing took
  it to +0.105 ns, which sign-off repeats. On the final database the flow reads
  the banks' forwarding paths at +0.114 ns (bank 0) and +0.183 ns (bank 1).
- Margins at sign-off in run 16: setup +0.099 ns (A) and +0.098 ns (B), hold
  +0.053 ns and +0.050 ns. The ECO repairs hold to 0.05 ns on sign-off's
  parasitics (10 hold buffers on A, 12 on B) and setup to 0.1 ns by sizing
  (3 gates on A, 23 on B). At global route the buffering repair strung 40
  buf_1 cells in series on revision B's line_u path, which failed by 0.640 ns
  once rerouted. Revision B now removes such chains inside the repair, which
  took it to -0.007 ns at global route, while revision A keeps its one chain,
  whose removal cost it 1.3 ns (runs/r16_spares.rst).
- Control mutant 108 is caught by the fft_origins run, which ends with a
  memory test on the last edge of an FFT. Mutant 105 is proved to change no
  output of peak_search under its harness's input assumptions
  (`make mutant-proofs`, with a self-test on an observable mutant). Sign-off
  still lists it as a survivor, because sign-off reads no project proof.
- The blanking rule is settled once in the plan (blanking is not a source
  limit), the probe frame no longer assumes the last frame was fitted, a frame
  of a single group is tested, the short-blanking late-fit case keeps at least
  64 cycles of margin, and a core reset shorter than 60 ns is stated as outside
  the specification with what the ports then show.
- Hand-off views of both levels (`make handoff handoff-revb`): GDS, netlist, SPEF
  per corner, LEF with the TopMetal1 supply pins, Liberty at slow, typical and
  fast, stand-alone SDC per mode and corner and a pin table. LEF, Liberty and
  pin tables are committed in views/ and held equal to the built ones by
  sign-off ([[rebuilt]]). `make check-liberty check-liberty-revb` compares each
  model with the timer on the routed database within 5 ps, and every arc agrees
  within 1 ps on run 16. It now reads each clock-to-output table at the
  external load plus the output pin's own capacitance, as a timer reading the
  model does; read at the external load alone, revision B's ahb_readyout had
  been 6.4 ps under the timer in run 13.
- doc/integration.rst gives run 16's clock insertion delays (`make
  clock-report`), port offsets, chain lengths, Liberty check, power and IR
  drop, and says that the spares add no port and that 93 pins moved along
  their edges.
- .gitignore covers build/, as a link or a folder.

Open:
- Release 1.1 is not signed off. Revision A gives SIGNOFF OPEN and revision B
  SIGNOFF FAIL. On both, the bench's registers and resets runs fail on the
  frozen RTL, and coverage, mutants and the gate-level runs are judged only
  when every run passes (signoff/pending). `signoff run --release` therefore
  fails on both levels.
- Revision B's hclk tree: seven sinks (AHB and bridge flops near x = 450 to
  500 um, y = 1,217 to 1,266 um) hang on a leaf buf_16 that the tree builder
  placed about 800 um away, at (1,267, 1,028) um, so their clock slew is 249 ps
  at the typical corner against sign-off's 150 ps. Revision A's tree has no
  such leaf. No flow step checks clock slew against 150 ps, and the fix (a
  clock slew limit for the tree's repair, or an ECO buffer beside those sinks)
  was not run.
- Frame start at exactly FIT_CYCLES + 1 cycles of blanking (1,283 cycles with
  one scan lane, FIT_CYCLES 1,282): the frame keeps the old transform, LATE_COUNT
  does not count it and STATUS.STAGED stays set, so the step applies one frame
  later than the plan gives. At FIT_CYCLES and FIT_CYCLES + 2 the block follows
  the plan. The testbench measures 1,283 cycles from the frame-end edge to the
  staging edge, one more than the register, so the counter or the staging edge
  is off by one cycle against the plan. The RTL is frozen for this release, and
  the test stays in as a listed miss (review row V8).
- A 10 ns core reset 3 ns into the data phase of a read that directly follows a
  write ends the read on hclk edge 5 with OKAY and GAIN's reset value, where the
  interface reference says that ahb_readyout stays low until a reset of the
  minimum length ends it with ERROR. The write's acknowledge was still
  crossing, so the read's request rose after the pulse. Reads on an idle bus
  are held and ended with ERROR as stated. Such a reset is below the
  specification's minimum (review row V6).
- Spare flop spare_regs2_1 on revision B lost its FIRM status at global route,
  with its cell, position and connections unchanged, so check-final-revb fails
  (signoff/pending). Spare flops are left free of dont_touch for the tree
  builder, and a repair step reset the status. Making them dont_touch once the
  tree is built, or restoring FIRM after each repair, is not yet done.
- 93 of 291 pins moved along their edges from release 1.0 (80 north by up to
  187 um), because the flow places pins after global placement. Holding them
  to a committed pin table is not yet done.
- The grid departs from the specification's layers (Metal5 and TopMetal1).
  The core grid reaches its Metal5 straps through Metal4 straps under the
  TopMetal1 straps, because Metal1 and Metal5 both run horizontally and pdngen
  builds no stack through a grid layer. check-final and check-floorplan
  expect Metal1, Metal4, Metal5 and TopMetal1, and pass on run 16.
- The kit's extra DRC rules are not run (decks.extra_rules = false, as the
  release does above 10,000 cells). On run 9 one ran over two hours.
- The locked cells limit (62,000) is twice the statement of work's "about
  31,000 cells". The design fits the locked figure; the two documents disagree.
- The sign-off's rtl check rests on random cycles for 10 of 33,615 compare
  points (the peak search's widest magnitude sums).
- The model's solver-end estimate (1,400 cycles) is above the 1,340 budget, so
  cases stay clear of it by margin or give their blanking from the measured
  FIT_CYCLES. The fit-edge case runs with one scan lane only, because the bench
  cannot set SCAN_LANES; its file holds the model's expectations for both.
- The Liberty models carry no derates or uncertainty, and check-liberty covers
  three arcs per corner (no hold or clock-tree arcs).

## Building and testing

The project needs the installed `signoff` command (the sign-off of this
project), OpenROAD with OpenROAD-flow-scripts in $FLOW_HOME, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout with its Python module in
$PYTHON_EXE, and the IHP SG13G2 PDK in $PDK_ROOT.

| command | what it does |
|---|---|
| `make test` | sign-off checks of the sources: lock, design, bench, coverage and mutants |
| `make ci` | `make test`, placement, the placed-design checks, the simulations, the reset-domain and fit-time checks with their self-tests, and `signoff run --early` on both levels; continuous integration runs this |
| `make placed` | synthesis, scan, floorplan, power grid and placement into build/carina_lrt |
| `make cts grt route final gds` | clock tree, global route, detailed route with fill and antenna repair, ECO and GDS of revision A |
| `make gds-revb` | the same for revision B, from revision A's netlist and pin positions |
| `make handoff handoff-revb` | the hand-off views of each level in build/, and `make views` copies LEF, Liberty, pin table and spare table into views/ |
| `make signoff` | both levels to GDS and their views, `signoff run --record` on each, the testbench run and every check of the project's own; run 16 took 5,822 s to build both levels and their views from an empty build folder on 15 cores, and 2,036 s for the sign-off runs and checks |
| `make check-final check-final-revb` | utilization, outline, macros, keep-outs and pin windows of the finished layouts, revision B's pins against revision A's, and every spare cell against its insertion record (flow/check_spares.tcl) |
| `make check-spares check-spares-selftest` | the spare-cell check on the placed database, and its self-test on a copy with a moved, an untied and a missing spare |
| `make scan-sim-final scan-sim-final-revb` | scan shift through every chain of each finished netlist |
| `make reset-sim reset-domains fit-time` | the four-state reset simulation, the reset-domain check of the RTL and the fit time against the plan (each with a `-selftest` target that must fail on a bad input) |
| `make check-liberty check-liberty-revb` | each corner's Liberty model against the timer on the routed database |
| `make mutant-proofs` | the proof that control mutant 105 changes no output of peak_search |
| `make clock-report` | clock insertion delay and skew of core_clk and hclk at slow and fast on both levels |
| `make image image-final` | the layout and floorplan pictures in runs/ |

Each flow stage keeps a hash of its inputs and reruns only when their content
changes. Runs are recorded in runs/runs.rst.
