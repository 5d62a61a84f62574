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

Revision A as routed in run 19 (release 1.3): the four site-bank macros in rows along the
north and south edges with their pins facing the middle band, the tile buffer
at the north-east corner and the two FFT banks at the east end of the south
row. Each unit's registers are coloured, the other cells are grey, and the
black marks are the 48 spare-cell groups. The routed layouts of both levels
are runs/carina_lrt_final.png and runs/carina_lrt_revb_final.png.

## Status

Release 1.3, the all-layer stepping, is signed off on both levels from run 19
(runs/r19_release13.rst): SIGNOFF PASS on carina_lrt (30 checks) and
carina_lrt_revb (31 checks), and `signoff run --release` gave SIGNOFF PASS on
carina_lrt at fa2c569 (31 checks) and on carina_lrt_revb at e156098 (32
checks). These commits have the same stage inputs as the build. Release 1.3
is given at fa2c569 and replaces release 1.2.

- Sources: release 1.2's fixes (c82c252) and seven further RTL fixes
  (2160e28 to 3628dcf, review rows V10 to V16). A MEMTEST write now stops a
  running fit scan or clearing pass, the solver and a tile capture at once. A
  frame start right after a tile's last pixel no longer restarts a complete
  capture. FIT_CYCLES is counted for each solver run from its own frame end,
  SAT_COUNT reads 0 after a clearing pass, and GAIN and OCC_THRESHOLD are
  copied when the solver run or the scan starts. Each fix has a bench case
  that failed before it. `signoff run --only lock,design,bench,coverage,mutants`
  at 4a6cac5 passed: 16 of 16 bench items, 99.58% of lines and 99.23% of
  branches, mutants 30 of 30 and 18 of 20 in control, the two survivors
  proved equal by `make mutant-proofs` (review rows V7 and V17).
- Flow: global route repairs memory clock taps by distance as well as by slew,
  measures between pins, repeats until nothing is left and aims at 120 ps;
  buf_1 and buf_2 stay out of its buffering repair, which left no rebuffer
  chain on either revision. The ECO stage sizes by drive-strength name (the
  old call crashed OpenROAD on revision B), buffers weak drivers on failing
  paths, and repairs hold to 0.1 ns without delay cells (runs/r19_release13.rst).
- Run 19 (runs/r19_release13.rst): a clean build of both levels from an empty
  build folder in a fresh clone (stages up to route extraction at 4a6cac5, the
  ECO and later at c51f6b9, with the same inputs as 9e04f05). The views and
  base records were committed from it (9e04f05), and `make signoff` there
  rebuilt nothing. Revision B's recorded sign-off gave SIGNOFF PASS (31
  checks): setup +0.059 ns, hold +0.060 ns, clock slew 97.9 ps. Revision A's
  recorded run inside that make was stopped by the kernel for lack of memory
  while two release runs ran beside it, so make exited 2 with every own check
  passing; run again alone, it gave SIGNOFF PASS (30 checks): setup +0.089 ns, hold +0.049 ns, clock slew 99.3 ps.
- signoff/pending is empty.

Release 1.2 is a metal-only change of release 1.1's layouts on the levels
carina_lrt_eco and carina_lrt_revb_eco, given at commit 81b2b82
(runs/r17_metal_eco.rst). Its levels, patches, edits and base records are not
on main after 1e2ce6b. It is rebuilt by `make signoff` at 81b2b82 in a fresh
clone with an empty build folder: that make ran on 24 December 2026 (21:34 to
00:36), matched both bases with their records, gave SIGNOFF PASS on both ECO
levels (31 checks each) with every own check passing, and exited 0 (run 17,
Rebuild at 81b2b82). The targets below give its figures in parentheses.

Release 1.1 (run 16, spares) was not given. Release 1.0 is commit 74ac324,
signed off on both levels from run 15 (runs/r15_clean_signoff.rst): a clean
build of b296f93, `make signoff` at e4b2559 and `signoff run --release` at
74ac324, three commits with the same stage inputs. `make signoff` at 74ac324
rebuilds it; it has not been run at that commit itself. It has no spare cells.

`make ci` runs the sources' sign-off and the placement side by side on seven
threads each, then the placed-design checks and the early sign-off of both
levels. A local `.ci/run` on a fresh clone of d2e2030 with an empty HOME passed
in 1,461 s (12:14 to 12:39 on 25 December 2026), at a lower priority beside
the clean build's ECO stages; later commits change only the ECO stage, views,
records and documents, which CI does not run. On an idle machine it took 988 s
at 955c5fd.

## RTL freeze

The RTL was frozen at commit 2d2e58d, and both levels of run 9 were built
from it. Later RTL changes need a reason from a report, a review or a failing
test, and are listed here with it.

| commit | change | reason |
|---|---|---|
| e4b060c, e4ad2f8 | the solver's accumulator magnitude is the accumulator XOR a six-level prefix OR of the bits below, with the levels kept as wires; the function is unchanged (yosys sat proves it equal to the old `-acc` form) | run 9's sign-off of revision B: setup -0.595 ns on u_solver.acc to numerator_magnitude, a 45-gate ripple for the negation |
| c82c252 (release 1.3; release 1.2 carried it as eco/rtl.patch, applied to a copy) | register file: late_cond_q also counts the solver's done cycle (`acc_allow & (solver_active \| solver_done)`) | the bench's registers run (fit_edges): a frame start at FIT_CYCLES + 1 cycles of blanking kept the old transform and was not counted late (review row V8) |
| c82c252 (release 1.3; release 1.2 as eco/rtl.patch) | register file: the fit counter starts at 2 on a fit request, so that FIT_CYCLES counts to the edge that ends the done cycle | the same run: FIT_CYCLES read 1,282 against a staging edge at 1,283 (review row V8) |
| c82c252 (release 1.3) | pixel front end: a frame start arms the front end only if the front end was also enabled at the edge before, where the accumulate permission is sampled | the bench's registers run, clearing train with TRACK on, written first from the interface reference (Collisions and ordering): on release 1.2's RTL the first tagged frame start after a clearing pass was not accumulated (OVERRUN_COUNT 0x6e, expected 0x6f) (review row V9) |
| 2160e28 (release 1.3) | fit scan, solver and tile capture take the engine abort of a MEMTEST write; the sequencer no longer waits for an old scan | the bench's memory-test cases, written from the interface reference (Memory test access): march words written during a clearing pass read back 0, and SOLVING, FFT_ARM and FFT_BUSY stayed 1 (review rows V10 to V12) |
| 68a8887 (release 1.3) | tile capture: a frame start restarts a running capture only while the tile lacks pixels | the bench's close_frames case: a frame start one idle cycle after the tile's last pixel replaced the complete tile, and back-to-back frames held off FFT_DONE (review row V13) |
| 71f7110 (release 1.3) | register file: the scan keeps its own fit count, which the solver run takes over when it starts | the bench's late-frame case: FIT_CYCLES of the earlier run read 0x087 against 0x503 (review row V14) |
| dedf9f5 (release 1.3) | register file: the end of a clearing pass clears SAT_COUNT | the bench's saturate case: SAT_COUNT read 1 after a clearing pass (review row V15) |
| 2e53689, 3628dcf (release 1.3) | solver: GAIN is copied when a run starts; register file: OCC_THRESHOLD is copied when the sequencer leaves idle | the bench's cases for writes during a run: a GAIN write 100 cycles into the solver changed its result, and OCC_THRESHOLD written one cycle after the frame end made the fit singular (review row V16) |

Synthesis also keeps each site bank's own write-request registers
(flow/scripts/synth_keep.tcl), which flat synthesis had merged into bank 1's,
so that bank 0's SRAM data came from the far bank (run 9, revision B, -0.56 ns).
That is a synthesis setting, not an RTL change.

## Targets

Figures come from run 19 (runs/r19_release13.rst), the clean build of release
1.3: `signoff run --record` on carina_lrt_revb inside `make signoff` at
9e04f05, and on carina_lrt run again alone at the same stage inputs after the
first run was stopped by the kernel for lack of memory (9e04f05, moved to e156098 during the run, a commit of figures and pictures only), unless a
row names another source. Release 1.2's figures (run 17, the ECO levels at
81b2b82) are given in parentheses.

| target | specification | revision A | revision B | source |
|---|---|---|---|---|
| core clock | 120 MHz at slow, 1.08 V, 125 C, 5% OCV, 250 ps setup uncertainty | +0.089 ns (+0.099) | +0.059 ns (+0.107) | sign-off slack |
| hold | slow and fast, 50 ps uncertainty | +0.049 ns at fast (+0.051) | +0.060 ns at fast (+0.050) | sign-off slack |
| clock slew | 150 ps at typical | 99.3 ps (85.8) | 97.9 ps (131.7) | sign-off clocks |
| fabric clock and scan shift | 50 MHz, asynchronous; shift at 25 MHz | met | met | sign-off slack, both modes |
| port budgets | pixel in 3.3 ns, tag out 3.3 ns, AHB 10 ns | met; hclk port registers within 0.262 ns of their mean at slow (limit 0.6) | met; within 0.332 ns | sign-off sdc, slack and clocks |
| modes | functional and scan shift, full scan, clock gating | 9 chains, every flop scanned | same chains | `make scan-sim-final scan-sim-final-revb` |
| pixel to tag latency | fixed, at most 5 core cycles | 5 | 5 | bench |
| tagged pixels per cycle | 4 | 4.0 | 4.0 | bench, workload run |
| fit time, SCAN_LANES = 1 | about 1,400 cycles, at most 1,340 in the plan | 1,284 cycles | same netlist | `make fit-time` |
| FFT time per tile | about 11,000 cycles | 10,797 | same netlist | bench |
| size | about 31,000 cells in the statement of work; the specification's planned size is 73,932 cells with one scan lane (the plan, Units), 62,000 locked | 74,657 logic cells, 149,139 with buffers and ties | same netlist | sign-off size |
| spare cells | about 1% of the logic cells, spread over the control logic | 48 groups, 784 logic cells, none used | same list | views/*/carina_lrt_spares.txt, `make check-final check-final-revb` |
| outline | about 2:1, 46% utilization; die 4.10 to 4.26 mm2 | 2,878.08 x 1,451.52 um, 4.178 mm2 | 2,878.08 x 1,307.88 um, 3.764 mm2 (3.66 to 3.85) | sign-off figures |
| utilization (standard cells in the free core) | 46% (A), about 55% (B) | 47.3% (46.7%) | 53.9% (53.6%) | `make check-final check-final-revb` |
| pins | west and east in the northern four fifths, AHB and irq north, scan south; B keeps A's positions | release 1.2's positions in all 291 pins | north, west and east pins at A's distances, south pins on the new edge | `make check-pin-input check-pin-input-revb check-final-revb`, pin tables in views/ |
| layers | signals Metal1 to Metal5; grid on Metal5 and TopMetal1; TopMetal2 free | signals Metal2 to Metal5; grid Metal1, Metal4, Metal5, TopMetal1 | same | sign-off routing, check-final (Metal4 straps are a departure, see Open) |
| static IR drop | 3% per rail | 0.064% (0.070%) | 0.087% (0.081%) | sign-off ir |
| power on the workload | reported | 70.22 mW at typical (70.11) | 71.61 mW at typical (71.33) | sign-off power |
| standard-cell area | reported | 1,531,976 um2 (1,513,030) | 1,525,787 um2 (1,517,110) | sign-off figures |
| electrical | Liberty's slew, capacitance and fanout | met | met | sign-off electrical |
| DRC and LVS | kit's deck, no waiver | clean | clean | sign-off drc, lvs (extra rules not run) |
| bench | every run passes | 16 of 16 runs, on the RTL, its synthesis and both final netlists | same bench | sign-off bench and gatesim |
| line and branch coverage | 90% | 99.58% and 99.23% (99.47% and 99.09%) | same bench | sign-off coverage |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30 and 18 of 20 (30 and 19); survivors 104 and 109 proved | same | sign-off mutants, `make mutant-proofs` |

## What is closed and what is open

Closed:
- Seven RTL faults found at the ports (review rows V10 to V16): MEMTEST now
  stops a fit scan or clearing pass, the solver and a tile capture at once; a
  frame start after a tile's last pixel no longer restarts a complete capture;
  FIT_CYCLES, SAT_COUNT, GAIN and OCC_THRESHOLD follow the interface
  reference. Each has a bench case that failed before its fix, and the
  RTL-freeze table lists each change with its reason. register_file.sv no
  longer says that a scan abandoned by memory test runs to its end.
- Control mutants 109 and 104 are proved equal at their modules' ports
  (`make mutant-proofs`, review rows V7 and V17).
- The interface reference and the specification now give a third outcome of
  a short core reset, the north and south pin window from the macro table
  (0 to 535.20 um), the core half's release one core_clk period after the
  reset rises, ARMED between frames, slower clocks and the reset minimum,
  replaced staged results, TRACK 0 counts, FFT_ARM near a frame start, line
  spacing across frames and frame order (8d6c817).
- Run 18's misses are mended at their causes (runs/r19_release13.rst): global
  route repairs memory clock taps by distance between pins and repeats its
  clock repair; its buffering repair runs without buf_1 and buf_2, which left
  no rebuffer chain; the ECO stage no longer calls sta::find_equiv_cells,
  which crashed OpenROAD on revision B, buffers weak drivers on failing
  paths, and repairs hold to 0.1 ns without delay cells.
- Release 1.3's views and base records (flow/base/) are committed from its
  clean build (9e04f05).
- Release 1.2 is rebuilt by `make signoff` at 81b2b82 from an empty build
  folder, which exited 0 (review row F5, run 17's section Rebuild at 81b2b82).
- Release 1.2's fixes are in rtl/ and tb/ (c82c252), with the RTL-freeze rows
  citing review row V8 alone (row F4). The clearing-pass rule (review row V9):
  a frame start on the edge that ends a clearing pass is treated as one during
  the pass, with TRACK on or off; the interface reference gives the case, the
  clearing train asserts it with TRACK off and, inside the blanking sweep, with
  TRACK on, and the bench, coverage and mutants pass on the RTL.
- The release 1.2 ECO levels, eco/, their views and make rules are off main;
  their make rules are kept in flow/metal_eco.mk, not included, with the
  metal-only scripts, and the plan (Levels of a metal-only change) says how a
  change is set up on a released base and what a base record covers (row F2).
  They are outside the build and CI, and they run at 81b2b82, where
  `make signoff` rebuilds release 1.2 with them.
- The base respin in the flow (review rows F1 to F3): the pin input and its
  check with a self-test (`make check-pin-input check-pin-input-revb
  check-pin-input-selftest`, seen failing on a pin moved by one track and on
  release 1.0's table); clock slew at typical checked after every repair step
  of the clock-tree, global-route, ECO and extraction stages, with repeaters
  from the tree stage and global route; the spare check after every repair
  step from placement on; one rebuffer-chain rule for both revisions, from
  this netlist's paths (runs/r18_all_layer.rst, Rebuffer chains).
- signoff/pending is empty (row F1).
- Release 1.2's metal-only change, at 81b2b82 (runs/r17_metal_eco.rst, review
  rows E1 to E7): the patches applied to a copy, the edits from the nearest
  free spares, the held-net route, per-corner timing with clock slew at
  typical, and the base compare with its self-test. It fixed the fit edge
  (review row V8) with spares and revision B's hclk slew (131.7 ps at typical,
  from 249.1 ps) with two spare buf_8, described the short core reset (row V6)
  and restored the FIRM status of revision B's spare flop spare_regs2_1. Its
  RTL and test changes are now in rtl/ and tb/.
- Pins are held from release 1.1 on: by sign-off's frozen check in release
  1.2, and from release 1.3 by the pin input and its check. doc/integration.rst
  gives the move from 1.0 to 1.1 and what release 1.2 changes for the chip.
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
  their nets), and one miss on run 16, which release 1.2 mended.
- Sign-off's equiv, rtl, structure, crossings, frozen (revision B) and the
  scan shift through all nine chains pass with the spare flops in the chains.
- Specification (doc/plan.rst, doc/interface.rst, doc/integration.rst) and the
  design review table (doc/design_review.rst), now with rows V2 to V9, S1 to
  S5, E1 to E7 and F1 to F5.
- Reference model, case generator and the self-checking testbench with twelve
  runs. The registers run now ends with frame starts at exactly FIT_CYCLES,
  FIT_CYCLES + 1 and FIT_CYCLES + 2 cycles of blanking (tests/cases/fit_edges.hex),
  and the resets run with 10 ns core resets during AHB reads. Both found misses
  on release 1.1's RTL, which release 1.2 fixed (fit edge) and described
  (short reset).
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
- The control mutant of the FFT's memory-test abort is caught by the
  fft_origins run, which ends with a memory test on the last edge of an FFT.
  Control mutants 109 (peak_search) and 104 (fit_solver, release 1.3's
  solver abort) are proved to change no output under their harnesses'
  assumptions (`make mutant-proofs`, with a self-test on an observable mutant
  of each module). Sign-off still lists them as survivors, because sign-off
  reads no project proof (review rows V7 and V17).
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
- The two release runs ran at two commits, e156098 (revision B) and fa2c569
  (revision A), because each followed the commit of its level's recorded
  figures; the commits differ only in runs/signoff.csv and documents.
  Revision B's first release run, at 9e04f05, failed only its record check,
  because runs/signoff.csv still held release 1.2's figures (wire length
  5.911e6 um against 5.782e6).
- The clean build's stages up to route extraction ran at 4a6cac5 and its ECO
  stage and later at c51f6b9, because the ECO was mended three times while
  the routes ran (runs/r19_release13.rst). `make signoff` at 9e04f05 rebuilt
  nothing, so the stage inputs are the same at every one of these commits,
  but no single make ran the whole build at one commit.
- The bench builds only SCAN_LANES = 1. The seven RTL fixes were run with two
  scan lanes only in scratch simulations of the failing inputs, which are not
  part of the bench.
- Hold margins are thin at sign-off: revision A's ECO hold repair stopped at
  +0.056 ns by its own estimate (RSZ-0064) against its 0.1 ns target, and
  the rerouting of nets that its hold buffers touch costs up to about 50 ps.
- Revision B's setup relies on the ECO's weak-driver buffers on the solver's
  operand path (15 buf_8); global route's repair leaves that path at
  -0.599 ns, and gates at their largest drive strength on long wires are
  not repaired before the ECO.
- Global route's hold repair still costs setup on the early forward-select
  paths (revision A: -0.250 ns before it, -0.376 ns after, through a
  dlygate4sd3_1 on bank 0's select branch); routing and the ECO recover it.
- At the tree stage the clock slew repair estimates wires at Metal4's values,
  which underrated the far hclk leaves and memory taps, and it repairs any
  register more than 500 um from its driver, which also delays three to five
  single-register nets and one clock gate's branch by two repeaters each.
- The clock slew checks read only the clock pins of registers, clock gates and
  memories; the inputs of tree buffers are not checked, as sign-off does not
  check them.
- The patched RTL's synthesis kept two fit_scan flip-flops that the base's
  synthesis merged in release 1.2 (148,063 cells against 148,049); release 1.3
  synthesizes 73,742 cells without ABC's buffers and 10,171 flops.
- The grid departs from the specification's layers (Metal5 and TopMetal1).
  The core grid reaches its Metal5 straps through Metal4 straps under the
  TopMetal1 straps, because Metal1 and Metal5 both run horizontally and pdngen
  builds no stack through a grid layer. check-final and check-floorplan
  expect Metal1, Metal4, Metal5 and TopMetal1.
- The kit's extra DRC rules are not run (decks.extra_rules = false, as the
  release does above 10,000 cells). On run 9 one ran over two hours.
- The sign-off's rtl check rests on random cycles for 10 of 33,615 compare
  points (the peak search's widest magnitude sums).
- The model's solver-end estimate (1,400 cycles) is above the 1,340 budget, so
  cases stay clear of it by margin or give their blanking from the measured
  FIT_CYCLES. The fit-edge case runs with one scan lane only, because the bench
  cannot set SCAN_LANES; its file holds the model's expectations for both.
- The Liberty models carry no derates or uncertainty, and check-liberty covers
  three arcs per corner (no hold or clock-tree arcs).
- The ECO route's pin access covers every instance in each pass (about six
  minutes), so a metal-only pass takes 7 to 12 minutes however few nets it
  routes.

## Building and testing

The project needs the installed `signoff` command (the sign-off of this
project), OpenROAD with OpenROAD-flow-scripts in $FLOW_HOME, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout with its Python module in
$PYTHON_EXE, and the IHP SG13G2 PDK in $PDK_ROOT.

| command | what it does |
|---|---|
| `make test` | sign-off checks of the sources: lock, design, bench, coverage and mutants |
| `make ci` | `make test`, placement, the placed-design checks, the simulations, the reset-domain, fit-time and pin-input checks with their self-tests, and `signoff run --early` on both levels; continuous integration runs this |
| `make placed` | synthesis, scan, floorplan (revision A's pins from flow/pins/carina_lrt_pins.txt), power grid and placement into build/carina_lrt |
| `make cts grt route final gds` | clock tree, global route, detailed route with fill and antenna repair, ECO and GDS of revision A; every stage from the tree on checks clock slew at typical and the spares after each repair step |
| `make gds-revb` | the same for revision B, from revision A's netlist and pin positions |
| `make handoff handoff-revb` | the hand-off views of each level in build/, and `make views` copies LEF, Liberty, pin table and spare table into views/ |
| `make signoff` | both levels to GDS and their views (each stage rebuilt only where its inputs changed), `signoff run --record` on carina_lrt and carina_lrt_revb, the testbench run and every check of the project's own; a failed own check prints a line `OWN CHECK FAILED: name` |
| `make pin-input` | writes flow/pins/ from release 1.2's pin tables at 81b2b82 (needs the repository's history); never run from a build |
| `make check-pin-input check-pin-input-revb check-pin-input-selftest` | each level's built pin table against its pin input, and the self-test on a pin moved by one track |
| `make check-final check-final-revb` | utilization, outline, macros, keep-outs and pin windows of the finished layouts, revision B's pins against revision A's, and every spare cell against its insertion record (flow/check_spares.tcl) |
| `make check-spares check-spares-selftest` | the spare-cell check on the placed database, and its self-test on a copy with a moved, an untied and a missing spare |
| `make scan-sim-final scan-sim-final-revb` | scan shift through every chain of each finished netlist |
| `make reset-sim reset-domains fit-time` | the four-state reset simulation, the reset-domain check of the RTL and the fit time against the plan (each with a `-selftest` target that must fail on a bad input) |
| `make check-liberty check-liberty-revb` | each corner's Liberty model against the timer on the routed database |
| `make mutant-proofs` | the proofs that control mutants 109 and 104 change no output of peak_search and fit_solver |
| `make clock-report` | clock insertion delay and skew of core_clk and hclk at slow and fast on both levels |
| `make base-record base-record-revb` | each level's instance record (flow/base/), for a later metal-only change; `make base-check base-check-revb base-check-selftest` compare a rebuilt base with it (the plan, Levels of a metal-only change) |
| `make image image-final` | the layout and floorplan pictures in runs/ |

Each flow stage keeps a hash of its inputs and reruns only when their content
changes. Runs are recorded in runs/runs.rst.
