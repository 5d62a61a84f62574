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

Revision A as routed in run 15: the four site-bank macros in rows along the
north and south edges with their pins facing the middle band, the tile buffer
at the north-east corner and the two FFT banks at the east end of the south
row. Each unit's registers are coloured, the other cells are grey. The routed
layouts of both levels are runs/carina_lrt_final.png and
runs/carina_lrt_revb_final.png.

## Status

Both revisions are signed off. Run 15 rebuilt both levels to GDS and their
hand-off views from a fresh clone of commit b296f93 with an empty build
folder, and `make signoff` at commit e4b2559 (the same stage inputs, with the
rebuilt views committed) judged them. runs/r15_clean_signoff.rst gives the
stage times, and runs/signoff.csv comes from that run.

- Revision A: SIGNOFF PASS, setup +0.131 ns (slow), hold +0.036 ns (fast).
- Revision B: SIGNOFF PASS, setup +0.105 ns (slow), hold +0.045 ns (fast).
- Every check of the project's own passed in the same `make signoff`:
  check-final on both levels, scan shift through all nine chains of both
  final netlists, the four-state reset simulation, the reset-domain check,
  the fit time, check-liberty on both levels at three corners, the mutant
  proof, and their self-tests.
- signoff/pending is empty.

Release 1.0 is commit 74ac324. `signoff run --release` on run 15's databases
gave SIGNOFF PASS on both levels (31 checks passed on revision A, 32 on
revision B), with nothing open. Later commits change only documents and run
records.

`make ci` now runs the sources' sign-off and the placement side by side on
seven threads each. A local `.ci/run` on a fresh clone of 43a09c3 with an
empty HOME passed in 1,022 s on an otherwise idle machine (1,254 s on 74ac324
while both release runs shared it). The last landing's CI, with the two steps
one after the other, took 1,398 s.
Placement (about 550 s) and the sources' sign-off (about 330 s, mutants the
longest part) are the longest steps, now overlapped, and neither can go
without losing a check.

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

Figures come from run 15 and its sign-off (build of commit b296f93, `make signoff`
at e4b2559), unless a row names another source.

| target | specification | revision A | revision B | source |
|---|---|---|---|---|
| core clock | 120 MHz at slow, 1.08 V, 125 C, 5% OCV, 250 ps setup uncertainty | +0.131 ns | +0.105 ns | sign-off slack |
| hold | slow and fast, 50 ps uncertainty | +0.036 ns (fast) | +0.045 ns (fast) | sign-off slack |
| fabric clock and scan shift | 50 MHz, asynchronous; shift at 25 MHz | met | met | sign-off slack, both modes |
| port budgets | pixel in 3.3 ns, tag out 3.3 ns, AHB 10 ns | met | met | sign-off sdc and slack |
| modes | functional and scan shift, full scan, clock gating | 9 chains, every flop scanned | same chains | `make scan-sim-final scan-sim-final-revb` |
| pixel to tag latency | fixed, at most 5 core cycles | 5 | 5 | bench, every run |
| tagged pixels per cycle | 4 | 4.0 | 4.0 | bench, workload run |
| fit time, SCAN_LANES = 1 | about 1,400 cycles, at most 1,340 in the plan | 1,283 cycles | same netlist | `make fit-time` |
| FFT time per tile | about 11,000 cycles | 10,797 | same netlist | bench |
| size | about 31,000 cells (62,000 locked) | 73,874 logic cells, 148,049 with buffers and ties | same netlist | sign-off size |
| outline | about 2:1, 46% utilization; die 4.10 to 4.26 mm2 | 2,878.08 x 1,451.52 um, 4.178 mm2 | 2,878.08 x 1,307.88 um, 3.764 mm2 (3.66 to 3.85) | sign-off goals |
| utilization (standard cells in the free core) | 46% (A), about 55% (B) | 46.1% | 53.5% | `make check-final check-final-revb` |
| pins | west and east in the northern four fifths, AHB and irq north, scan south; B keeps A's positions | in their windows | north, west and east pins at A's distances, south pins on the new edge | `make check-final-revb`, pin tables in views/ |
| layers | signals Metal1 to Metal5; grid on Metal5 and TopMetal1; TopMetal2 free | signals Metal2 to Metal5; grid Metal1, Metal4, Metal5, TopMetal1 | same | sign-off routing, check-final (Metal4 straps are a departure, see Open) |
| static IR drop | 3% per rail | 0.120% (VSS), 0.072% (VDD) | 0.074% (VSS), 0.069% (VDD) | sign-off ir |
| power on the workload | reported | 70.29 mW at typical | 70.29 mW at typical | sign-off power |
| electrical | Liberty's slew, capacitance and fanout | met | met | sign-off electrical |
| DRC and LVS | kit's deck, no waiver | clean | clean | sign-off drc, lvs (extra rules not run) |
| line and branch coverage | 90% | 99.5%, 99.1% | same bench | sign-off coverage |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | same | sign-off mutants; 105 proved |

## What is closed and what is open

Closed:
- Specification (doc/plan.rst, doc/interface.rst, doc/integration.rst) and the
  design review table (doc/design_review.rst), now with rows V2 to V7.
- Reference model, case generator and the self-checking testbench with twelve
  runs, all passing on the RTL.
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
- Margins at sign-off: setup +0.131 ns (A) and +0.105 ns (B), hold +0.036 ns
  and +0.045 ns. The ECO repairs hold to 0.05 ns on sign-off's parasitics
  (9 hold buffers on each level) and setup to 0.1 ns by sizing (3 gates on A,
  25 on B). Global route buffers for setup (147 buffers on A, 119 on B).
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
  within 1 ps on run 15. It now reads each clock-to-output table at the
  external load plus the output pin's own capacitance, as a timer reading the
  model does; read at the external load alone, revision B's ahb_readyout had
  been 6.4 ps under the timer in run 13.
- doc/integration.rst gives run 15's clock insertion delays (`make
  clock-report`), port offsets, chain lengths, power and IR drop.

Open:
- The grid departs from the specification's layers (Metal5 and TopMetal1).
  The core grid reaches its Metal5 straps through Metal4 straps under the
  TopMetal1 straps, because Metal1 and Metal5 both run horizontally and pdngen
  builds no stack through a grid layer. check-final and check-floorplan
  expect Metal1, Metal4, Metal5 and TopMetal1, and pass on run 15.
- The kit's extra DRC rules are not run (decks.extra_rules = false, as the
  release does above 10,000 cells). On run 9 one ran over two hours.
- The locked cells limit (62,000) is twice the statement of work's "about
  31,000 cells". The design fits the locked figure; the two documents disagree.
- The sign-off's rtl check rests on random cycles for 10 of 33,615 compare
  points (the peak search's widest magnitude sums).
- Weaknesses left: no committed case samples a frame start at exactly
  FIT_CYCLES + 1 or + 2 cycles of blanking; the short core reset is
  described from a scratch simulation only; the model's solver-end estimate
  (1,400 cycles) is above the 1,340 budget, so cases stay clear of it by margin.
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
| `make handoff handoff-revb` | the hand-off views of each level in build/, and `make views` copies LEF, Liberty and pin table into views/ |
| `make signoff` | both levels to GDS and their views, `signoff run --record` on each, the testbench run and every check of the project's own; run 15 took 6,010 s to build both levels and their views from an empty build folder on 15 cores, and 2,034 s for the sign-off runs and checks |
| `make check-final check-final-revb` | utilization, outline, macros, keep-outs and pin windows of the finished layouts, and revision B's pins against revision A's |
| `make scan-sim-final scan-sim-final-revb` | scan shift through every chain of each finished netlist |
| `make reset-sim reset-domains fit-time` | the four-state reset simulation, the reset-domain check of the RTL and the fit time against the plan (each with a `-selftest` target that must fail on a bad input) |
| `make check-liberty check-liberty-revb` | each corner's Liberty model against the timer on the routed database |
| `make mutant-proofs` | the proof that control mutant 105 changes no output of peak_search |
| `make clock-report` | clock insertion delay and skew of core_clk and hclk at slow and fast on both levels |
| `make image image-final` | the layout and floorplan pictures in runs/ |

Each flow stage keeps a hash of its inputs and reruns only when their content
changes. Runs are recorded in runs/runs.rst.
