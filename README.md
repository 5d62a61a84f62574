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

![Revision A, routed](runs/carina_lrt_final.png)

Revision A after routing (run 9): the four site-bank macros in rows along the
north and south edges with their pins facing the middle band, the tile buffer
at the north-east corner and the two FFT banks side by side at the east end of
the south row, facing north.

## Status

The design is not signed off. Both levels went from the frozen RTL to GDS in
run 9, and `signoff run` was made on each in both modes (func and shift) at
the slow, typical and fast corners. Neither run gives SIGNOFF PASS. Every miss
stands in signoff/pending with its figure, and the layouts, their GDS and the
hand-off views are the best ones made so far.

Revision A misses setup at the slow corner by 0.086 ns on two endpoints (the
front end's frame-start fan-out), because sign-off scales the extracted
capacitance by 1.12 for that corner and the flow repairs on nominal parasitics.
Its other timing, electrical, placement, routing, antenna, grid, macro, power,
IR-drop, LVS, equivalence, RTL, gate-level and crossing checks pass.
The kit's main DRC rules (front end, back end and wells) left no marker in its GDS. The extra rules were still running when this landed, so drc has no verdict yet. Revision B misses setup by 0.595 ns on 128 endpoints, a memory data
input's slew by 2%, and the frozen-logic comparison, because its scan chains
are stitched again by its own placement. Its DRC had not finished either, and its other checks pass as far as they ran (design, size, structure, placement, antenna, crossings, grid, coverage, parasitics, corners, power, sdc and exceptions).

The sign-off runs were made from a worktree outside the project folder, so
their lock check had nothing to compare and printed N/A. `make test` from the
project folder runs the lock check and passes it.

## RTL freeze

The RTL is frozen at commit 2d2e58d. Both levels of run 9 were built from it.
Later RTL changes need a reason from a report, a review or a failing test, and
are listed here with it. There are none yet.

## Targets

Figures come from run 9 (commit 0e15701 for the layouts, 2d2e58d for the
RTL), its sign-off runs and `make test` at commit 0004008 (testbench
figures, coverage and mutants), as named in each row.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 120 MHz at slow, 5% OCV, 250 ps uncertainty | A: -0.086 ns on 2 endpoints; B: -0.595 ns on 128 | sign-off, run 9 |
| hclk and shift mode | 50 MHz; 25 MHz in shift | A met; B -0.055 ns in shift on a crossing bound, changed in the SDC since | sign-off, run 9 |
| hold at slow and fast | no violation | met on both levels | sign-off, run 9 |
| tagged pixels per input cycle | at least 4.0 | 4.0 | bench, workload run |
| pixel to tag latency | at most 5 cycles, fixed | 5 in every run | bench |
| fit time, SCAN_LANES = 1 | at most 1,340 cycles (plan) | 1,283 cycles | bench, `make fit-time` |
| FFT time per tile | about 11,000 cycles | 10,797 cycles | bench |
| size | about 31,000 cells (statement of work), 62,000 (locked) | within 1.5 times the locked figure | sign-off size check, run 9 |
| outline A | about 2:1, 46% utilization | die 2,878.08 x 1,451.52 um (1.98), 45.9% routed | `make check-final`, run 9 |
| outline B | a tenth of A's height removed from the south, about 55% | die 2,878.08 x 1,307.88 um (strip of 38 rows, 143.64 um), 52.6% routed | `make check-final-revb`, run 9 |
| pins | west and east in the northern window, AHB and irq north, scan south; B keeps A's positions | all 291 ports in their windows on both levels; B's north, west and east pins at A's distances from the north edge, south pins on B's south edge | `make check-final check-final-revb`, run 9 |
| scan | nine chains, eight on core_clk and one on hclk, balanced | 8 chains of 1,250 or 1,251 and 1 of 101 on each level, each shifted through in simulation of the finished netlist | `make scan-sim-final scan-sim-final-revb`, run 9 |
| reset | no control output unknown after reset | met in the four-state simulation | `make reset-sim` |
| reset domains | each asynchronous reset from its own domain | 273 registers checked, none reset from the other domain | `make reset-domains` |
| layers | signals Metal2 to Metal5, grid on Metal5 and TopMetal1 | signals Metal2 to Metal5; grid on Metal1, TopMetal1 and Metal5 over the macros only | run 9, sign-off routing check |
| static IR drop | 3% per rail | within limit on both rails (revision A) | sign-off ir, run 9 |
| line and branch coverage | 90% | 99.5% and 99.1% | `make test` at 0004008 |
| mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 18 of 20 | `make test` at 0004008 |

## What is closed and what is open

Closed:
- Specification (doc/plan.rst, doc/interface.rst, doc/integration.rst) and the
  design review table (doc/design_review.rst), now with rows N9 to N13, each
  first shown by a directed test or check on the design as it stood: the
  peak search's second harmonic (PEAK_RADIUS), torn shadow writes during a
  pending commit (ERROR), a late fit replacing a committed transform, bridge
  halves cleared from the other domain's reset, and accumulation in a
  blanking shorter than the scan needs.
- Reference model, case generator and the self-checking testbench with twelve
  runs, all passing on the RTL for SCAN_LANES 1 and 2.
- RTL frozen at 2d2e58d.
- Flow from synthesis to GDS for both levels: scan, floorplan (FFT banks side
  by side in the south row since run 8), power grid, placement with port
  buffers, clock tree, global route with repair, detailed route with fill and
  antenna rounds, an ECO stage on the routed database, GDS, and hand-off views
  (LEF, Liberty for slow and fast written one corner a session, netlist, SPEF,
  SDC). `make signoff` builds both levels and runs every check.
- The project's own checks, each seen to fail on a bad input through its
  self-test: floorplan and pin windows of the placed and finished layouts,
  revision B's pins against revision A's, scan shift through every chain of
  each finished netlist, the four-state reset simulation, the reset-domain
  check of the RTL and the fit time.

Open:
- Revision A misses setup by 0.086 ns (2 endpoints) at sign-off's slow corner,
  whose extracted capacitance is 1.12 times the flow's. The ECO was tried
  with a 0.3 ns margin by sizing alone on a copy of the routed database: it
  reached -0.073 ns on 7 endpoints (TNS -0.295 ns against -0.139), so the
  signed layout keeps the ECO that changed nothing. The path needs buffering of
  u_front.s1_frame_start's fan-out before routing, or repair on parasitics
  scaled as sign-off scales them.
- Revision B misses setup by 0.595 ns on 128 endpoints (the solver's wide
  adders), 0.220 ns already on nominal parasitics. At 52.6% it has 6.7 points
  more utilization than A over the same logic, and its tree stage already
  missed by 0.084 ns. Its flow needs the same margin work as A's and more.
- Revision B's frozen-logic comparison with revision A's synthesized netlist
  finds 10,085 changes, because every flop became a scan flop and B's chains
  are stitched by its own placement. Stitching B in revision A's chain order
  would leave only the scan flops' swap. Equivalence with the synthesized
  netlist in functional mode passes.
- Revision B's memory data input u_bank0.u_ram_hi B_DIN[22] has 0.608 ns of
  slew against 0.595 ns at the slow corner.
- The crossings check of revision A's whole run failed because the qualified
  entries named the bridge's registers by their RTL names. With the netlist's
  names (commit 3d24186) `signoff run --only crossings` passes on the same
  layout. The whole run was not repeated.
- The crossing bound in shift mode was 8.333 ns, and revision B missed it by
  0.055 ns. It is one core period of the mode since commit 9574d0c, which was
  not rerun.
- Four control mutants survived the mutants check of run 9. Two (a constant in
  peak_search's candidate reset and tile_fft's done flag held high) were
  worked through before and have no port-visible effect within the
  specification. The other two (APPLY in the discard of a stale result, and
  the start condition of the radius latch) now have directed steps in the
  late_commit and peaks runs, each seen to fail on a copy of the RTL with that
  mutation for SCAN_LANES 1 and 2, and `make test` at commit 0004008 no
  longer lists them as survivors.
- Core-wide Metal5 straps are left out of the power grid because of PDN-0179
  beside the macro rows. Only the macro grids use Metal5.
- The locked cells limit (62,000) is twice the statement of work's "about
  31,000 cells". The design fits the locked figure. No pending row was added,
  because the limit is not missed, but the two documents disagree.
- The sign-off's rtl check rests on random cycles for 10 of 33,570 compare
  points (the peak search's widest magnitude sums).
- Weaknesses found while testing and not yet covered: the testbench's probe
  frame assumes the last frame was fitted; the late-fit case of the short
  blanking test has about 17 cycles of margin before the solver starts; a
  frame of a single group is not tested; interface.rst says the source must
  keep the blanking limits while the plan says shorter blanking is handled;
  after a core reset shorter than the 60 ns minimum, an AHB transfer can wait
  for ever, because the bridge's core half then never sees the request drop.
- The hand-off views are written but not compared with anything ([[rebuilt]]
  lists none).
- Both whole sign-off runs were started with `--record`, and both were still
  in the kit's extra DRC rules when this landed, so runs/signoff.csv is not
  written yet and `make signoff` has not run end to end from a clean checkout.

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
| `make cts grt route final gds handoff` | clock tree, global route, detailed route with fill and antenna repair, ECO, GDS and the hand-off views (LEF, Liberty for slow and fast, netlist, SPEF, SDC) of revision A |
| `make gds-revb handoff-revb` | the same for revision B, from revision A's netlist and pin positions |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, and every check of the project's own |
| `make check-final check-final-revb` | utilization, outline, macros, keep-outs and pin windows of the finished layouts, and revision B's pins against revision A's |
| `make scan-sim-final scan-sim-final-revb` | scan shift through every chain of each finished netlist |
| `make reset-sim reset-domains fit-time` | the four-state reset simulation, the reset-domain check of the RTL and the fit time against the plan (each with a `-selftest` target that must fail on a bad input) |
| `make image image-final` | the layout pictures in runs/ |

Each flow stage keeps a hash of its inputs and reruns only when their content
changes. Runs are recorded in runs/runs.rst.
