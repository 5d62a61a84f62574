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

Revision A after routing (run 10): the four site-bank macros in rows along the
north and south edges with their pins facing the middle band, the tile buffer
at the north-east corner and the two FFT banks side by side at the east end of
the south row, facing north.

## Status

Revision A is signed off. Run 10's layout (commit 3650acd for the ECO, RTL of
e4ad2f8) gives SIGNOFF PASS in `signoff run signoff/carina_lrt.toml`, in func
and shift at the slow, typical and fast corners, with setup +0.058 ns and hold
+0.004 ns. Its figures are in runs/signoff.csv.

Revision B (run 11, commit 4492939, global route onwards rebuilt with setup
buffering) is not signed off. Its whole sign-off run meets setup and hold in
both modes at every corner (setup +0.072 ns), passes frozen logic and ports
against revision A, DRC, LVS, IR drop and every other check, and fails only
electrical: five output pins over 300 fF and two pins over the 2.507 ns slew
limit at the slow corner. Those two items are in signoff/pending. The run's
verdict was SIGNOFF FAIL, because three pending rows (setup in func and shift,
frozen logic) no longer had anything failing under them; they are removed.

The kit's extra DRC rules are not run (decks.extra_rules = false in both
configurations, as the release does above 10,000 cells). On run 9's GDS one
of them ran single-threaded for over two hours without ending. `make signoff`
has not yet been run end to end from a clean checkout; each level was built
stage by stage in the project folder from committed files, and a rerun of
revision A's global route after a change of grt.tcl gave a byte-identical
database, so its later stages were not rebuilt.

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

Figures come from run 10 (revision A) and run 11 (revision B), their sign-off
runs, and the project's own checks on those layouts, as named in each row.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 120 MHz at slow, 5% OCV, 250 ps uncertainty | A: +0.058 ns; B: +0.072 ns | sign-off, runs 10 and 11 |
| hclk and shift mode | 50 MHz; 25 MHz in shift | met on both levels | sign-off, runs 10 and 11 |
| hold at slow and fast | no violation | met on both levels (A: +0.004 ns at fast) | sign-off, runs 10 and 11 |
| tagged pixels per input cycle | at least 4.0 | 4.0 | bench, workload run |
| pixel to tag latency | at most 5 cycles, fixed | 5 in every run | bench |
| fit time, SCAN_LANES = 1 | at most 1,340 cycles (plan) | 1,283 cycles | bench, `make fit-time` |
| FFT time per tile | about 11,000 cycles | 10,797 cycles | bench |
| size | about 31,000 cells (statement of work), 62,000 (locked) | 73,874 logic cells and 148,049 with buffers in synthesis; passes the size check | sign-off size check, run 10 |
| outline A | about 2:1, 46% utilization | die 2,878.08 x 1,451.52 um (1.98), 46.5% routed | `make check-final`, run 10 |
| outline B | a tenth of A's height removed from the south, about 55% | die 2,878.08 x 1,307.88 um (strip of 38 rows, 143.64 um), 53.5% routed | `make check-final-revb`, run 11 |
| pins | west and east in the northern window, AHB and irq north, scan south; B keeps A's positions | all ports in their windows on both levels; B's north, west and east pins at A's distances from the north edge, south pins on B's south edge | `make check-final check-final-revb` |
| scan | nine chains, eight on core_clk and one on hclk, balanced | 8 chains of 1,258 or 1,259 and 1 of 101 on each level, in the same order on both, each shifted through in simulation of the finished netlist | `make scan-sim-final scan-sim-final-revb` |
| reset | no control output unknown after reset | met in the four-state simulation | `make reset-sim` |
| reset domains | each asynchronous reset from its own domain | 274 registers checked, none reset from the other domain | `make reset-domains` |
| layers | signals Metal2 to Metal5, grid on Metal5 and TopMetal1 | signals Metal2 to Metal5; grid on Metal1, TopMetal1 and Metal5 over the macros only | sign-off routing check |
| static IR drop | 3% per rail | A: 0.057% (VSS), 0.047% (VDD); within limit on B | sign-off ir |
| power on the workload | reported | A: 71.96 mW at typical | sign-off power, run 10 |
| line and branch coverage | 90% | 99.5% and 99.1% | sign-off coverage, run 10 |
| mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 18 of 20 | sign-off mutants, run 10 |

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
- RTL frozen at 2d2e58d, with the solver change listed under RTL freeze.
- Revision A signed off (run 10).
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
- Revision B's electrical check: at the slow corner u_cdc.h_rdata[8] drives
  337.9 fF and u_merge.m1_pixel[48] 326.6 fF against 300 fF (five pins in
  all), and g_lane[1].u_lane.dq_u[4]/D sees 2.615 ns of slew against
  2.507 ns. The routed ECO sizes for setup only and repairs no slew or
  capacitance. An electrical repair in the ECO, with revision A's ECO and
  sign-off rerun, is the next step.
- `make signoff` from a clean checkout has not run end to end.
- The kit's extra DRC rules are not run on either level (see Status).
- Revision B's own checks were run on the run 11 layout (utilization 53.5%,
  pins against revision A, scan shift through all nine chains); its layout
  picture is in runs/.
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
