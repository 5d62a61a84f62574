Design review
=============

Rows R1 to R5, L1 to L5 and B1 to B4 came from concrete cases worked step by step through the statement of work and the plan before design work, with the plan's budgets recomputed. Each was shown with its failing case, and the plan was fixed before the specification was written. Rows N1 to N8 were found in the same way while the specification was written, by working its cycle-level rules and figures through concrete cases. Rows V1 to V8 were found later, by the testbench, its mutants and a blanking sweep of the model and the RTL. Row V9 is the case that release 1.2 left open, tested first from the interface reference in release 1.3. Rows V10 to V16 were shown at the ports of release 1.3's first RTL, and each was written into the testbench and seen failing there before the RTL was changed. Rows N9 to N13 came from further cases worked through the plan, and each was run as a directed test or check on the design before it was changed. Rows S1 to S5 were found by working the spare-cell plan of release 1.1 through the flow scripts and the sign-off tool's documentation before the spares were built. Rows E1 to E5 were found by working the request for release 1.2's metal-only change through the statement of work, the sign-off tool's documentation and the flow before the ECO stages were written. Rows E6 and E7 came from the ECO runs themselves. Rows F1 to F5 were found by working the request for release 1.3's all-layer stepping through the statement of work, the sign-off tool's documentation and the project at dae08e0 before it was built.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 32 16

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The register file's clock gate opened only on host writes. With no AHB traffic during a frame, the solver status, FIT_DONE, the counters, the peak results and the staged transform were never stored.
     - high
     - Registers that hardware updates are on the free clock or behind a gate that also opens on every update.
     - ``+test=idle_irq``
   * - R2
     - With 600 cycles of blanking and two scan lanes, the next frame starts after the scan (about 520 cycles) but before the solver ends (about 800). The step lands one frame late and was composed onto the transform active then, so a constant 0.2-site offset gave 0.2, 0.2, 0, -0.2 and never settled.
     - high
     - The step is composed onto the transform active during the fitted frame. The minimum blanking covers scan and solver, and a late fit is counted.
     - ``+test=drift``
   * - R3
     - A single-port FFT bank cannot be written in the cycle after its read (about 6.4 ns read at slow), so strict read and write alternation cost three cycles a butterfly, about 15,900 cycles a tile.
     - high
     - The butterfly's read-to-write latency is odd (five cycles, so that the write data comes from a register), so each write falls between two reads and a butterfly takes two cycles.
     - ``+test=fft_origins`` (FFT_CYCLES 10,797)
   * - R4
     - A group-aligned tile row brings 16 words in 8 cycles into a buffer drained one word a cycle. Occupancy peaks at 9, so an 8-word staging buffer lost the last word of each row.
     - medium
     - The staging buffer holds at least 9 words.
     - ``+test=fft_origins``
   * - R5
     - At pitch 8 and -10 degrees the strongest bin (4, -1) lies outside the kept half plane and is reported as (-4, 1), 8.1 bins from its prediction, so every tile flagged a slip while the loop was locked.
     - high
     - Peaks are paired with the rows of M by distance up to sign. The second peak excludes the 3x3 neighbourhoods of the first and of its mirror.
     - ``+test=peaks``
   * - L1
     - A core reset during the fit scan left about 42% of the sites with the old frame's sums, and power-up or a march test left arbitrary data, so the next fit mixed frames. Tags after a reset in mid-frame named wrong rows.
     - high
     - A clearing pass runs after the core reset and after memory test access. Nothing is tagged or accumulated until it ends and a frame start arrives.
     - ``+test=reset_scan``
   * - L2
     - The late-fit case of R2 seen as a loop: ``a(n+2) = a(n+1) - g*a(n)`` has its poles on the unit circle at gain 1.
     - high
     - As R2.
     - ``+test=drift``
   * - L3
     - Six host writes of the transform crossed the bridge around a solver result, so the next frame ran with the solver's M and the host's t.
     - high
     - Host writes go to a shadow set that a commit applies whole at the next frame start. A pending commit wins over the solver result, which is discarded and counted.
     - ``+test=host_commit``
   * - L4
     - As R5, and at 7.2 degrees a peak split over two bins could fill both kept peaks.
     - medium
     - As R5.
     - ``+test=peaks``
   * - L5
     - A 9x9 window at 10,000 counts with a one-pixel offset clipped Mx alone and reported 0.65 pixel, and the brightest sites weighed most.
     - medium
     - Saturation freezes and marks the whole site, and the scan skips and counts marked sites.
     - ``+test=saturate``
   * - B1
     - The outline was sized on synthesized area. Scan, clock tree and repair add about 30% on IHP, so revision B came out at 70 to 74% and near 95% local density, and it cannot be resynthesized.
     - high
     - The outline is sized on placed area with 40 um halos on pin faces and is fixed at RTL freeze from the first placed run (1,590,000 um2 with clock tree and repair, core 2,933 x 1,467 um).
     - placed area (runs/), ``flow/check_floorplan.tcl``
   * - B2
     - The units add up to about 35,000 cells before fanout trees and tie cells, so one scan lane is nearer 31,000, and changing SCAN_LANES late would change the specification and the testbench.
     - medium
     - The specification, model and testbench cover both values from the start. First synthesis gave 73,932 cells with one lane and 91,388 with two, so SCAN_LANES is 1 and the planned size is corrected to about 74,000 synthesized cells.
     - first synthesis cell count (runs/)
   * - B3
     - The four-fifths pin rule was checked on revision A's edges only, and the tile buffer at the north-east corner closed the top of the east edge.
     - medium
     - Pin windows are given in um from the north corners for both revisions. The FFT banks first faced each other across an 80 um channel, which overflowed in global routing (run 5), and now sit side by side in the south row.
     - ``flow/check_floorplan.tcl``
   * - B4
     - As R4.
     - medium
     - As R4.
     - ``+test=fft_origins``
   * - N1
     - The frame start cleared COMMIT_PENDING and STAGED one cycle after the load. A COMMIT, or a solver result staged, at the loading edge itself was neither loaded nor counted, and the host saw COMMIT_PENDING = 0 with the old transform active.
     - high
     - A frame start consumes only what was pending before its loading edge. Anything later waits for the next frame start.
     - ``+test=host_commit`` (COMMIT at every cycle offset around a frame start), and ``+test=registers`` (fit_edges, frame starts at exactly FIT_CYCLES, FIT_CYCLES + 1 and FIT_CYCLES + 2 cycles of blanking, row V8)
   * - N2
     - With 600 cycles of blanking and a commit applied at frame k+1, the solver of frame k ends during frame k+1. Its result was staged and loaded at frame k+2, replacing the host's transform with one built on the old transform, and nothing was counted.
     - medium
     - A commit discards all solver results of earlier frames, staged or still running, and DISCARD_COUNT counts each.
     - ``+test=host_commit``
   * - N3
     - Two late fits in a row with a 100-cycle frame (four lines of 25 groups) after 600 cycles of blanking. That frame ends while the previous frame's solver runs, and a base transform latched into the solver at frame end replaces the running fit's base, the composition fault of R2.
     - low
     - The register file keeps the frame-end copy and loads it into the solver only when the solver starts.
     - ``+test=drift``
   * - N4
     - No minimum line length was given. A 32-pixel frame with back-to-back lines brings 16 tile words every 8 cycles, and the staging buffer overflows in the second tile row, corrupting the tile.
     - medium
     - Line-start groups must be at least 16 cycles apart, which keeps the staging buffer at 9 words.
     - ``+test=fft_origins`` (64-pixel lines)
   * - N5
     - Taking a tenth of the height from a core at 46% gives 845,000 / (2,320 x 1,044 - 841,760) = 53.5% in revision B, not 55%, because the macro area does not shrink.
     - low
     - None to the design. The derived figure is stated. From the first placed run it is 52.5%.
     - placed area (runs/), ``flow/check_floorplan.tcl``
   * - N6
     - With 40 um on the tile buffer's pin face, which is south, the east window in revision B runs from 251 to 571 um below the north edge, 320 um and not 370, and it must hold 112 pins, not 111.
     - low
     - Windows restated from the first placed run (243 to 830 um from the north-east corner), 5.2 um between pins.
     - ``flow/check_floorplan.tcl``
   * - N7
     - A frame start during the clearing pass counted as an overrun, so each core reset with the camera running raised OVERRUN although the front end was not enabled.
     - low
     - Only frame starts that arm the front end count.
     - ``+test=reset_scan``
   * - N8
     - FFT_ARM written during the FFT with 100 x 100 frames (about 3,400 cycles each): the next capture ends while the 10,797-cycle FFT still runs, and its start meets a busy FFT.
     - low
     - A write of 1 to FFT_ARM is ignored while FFT_BUSY is 1.
     - ``+test=registers``
   * - N9
     - A fully occupied, unrotated lattice of pitch 9 with 2x2-pixel spots has its fundamental at 3.56 bins, between two bins, and its second harmonic at 7.11, close to bin 7. The DFT magnitudes are 38.6 at (4, 0) and 48.3 at (7, 0) and (0, 7), so the search returned the harmonic and acquisition found a pitch of 4.57 pixels. With the right M the peaks lay 3.5 bins from their predictions and a slip was flagged. Pitch 8 hides this because its fundamental falls on bin 4.
     - high
     - PEAK_RADIUS limits both peaks to ``ku*ku + kv*kv <= R*R``, with R set between the fundamental and the second harmonic. R = 5 returns (4, 0) and (0, 4) without a slip. The reset value 0 keeps the whole half plane.
     - ``+test=peaks`` (pitch 9 with R = 0 and R = 5)
   * - N10
     - The host wrote the six SHADOW words and COMMIT, and began the next set while the commit waited for its frame start, which can be a frame away. With three words of the new set written when the frame start came, the frame was tagged and accumulated with a mix of two sets that the host never committed.
     - high
     - While COMMIT_PENDING is 1, a SHADOW write is answered with ERROR and leaves the word unchanged. The host waits for COMMIT_PENDING = 0 before it writes the next set.
     - ``+test=host_commit`` (refused writes, and one write at each of 48 core cycle offsets around a frame start)
   * - N11
     - Two scan lanes and 600 cycles of blanking. The host committed H during frame 1, frame 2 started with H while the solver of frame 1 still ran, and nothing was staged to discard. The solver then staged frame 1's transform plus its step, and the frame start of frame 3 replaced H with it. The discard of N2 covered only a result already staged.
     - medium
     - A committed frame start marks a fit still in its scan or solver, and a result that ends in the frame start's own cycle or was staged at its loading edge, as belonging to an earlier frame. Such a result is never staged and is counted in DISCARD_COUNT.
     - ``+test=late_commit`` (SCAN_LANES 2 and 1)
   * - N12
     - hresetn fell just before a core_clk edge while the bridge's core half presented a host write. Both halves were cleared through reset synchronizers that assert asynchronously, so the strobe, address and data reached the running register file at different times around that edge. The register file could store a mixed word or write another register, and the strobe could cut a runt pulse from the write clock gate. core_rst_n did the same to the running AHB slave through core-ready and the read data. Zero-delay simulation and setup and hold checks do not show it.
     - high
     - Each bridge half is cleared asynchronously only by its own domain's reset. core_rst_n reaches hclk through a two-stage synchronizer as core-ready, which ends a transfer with ERROR and drops the request on hclk edges. The holding registers have no reset, and after a core reset the core half serves no request until it has seen the request line low. The minimum reset length stays 60 ns.
     - ``make reset-domains`` (flow/reset_domains.py), ``+test=reset_crossing``
   * - N13
     - Two scan lanes and a frame that starts one cycle after the end of an accumulated frame. The sequencer left IDLE only after the merge's frame-end pulse, so a frame that started up to five cycles after the frame end was accumulated. Its updates took port A from the scan's reads, lane 0 finished two cycles before lane 1, and the AND of the done pulses never came. The sequencer stayed in SCAN, no fit ran again and every later frame counted as an overrun. With one lane the same collisions corrupted the fit. A frame that started in the scan and was not accumulated also replaced the solver's base copy at its end, so the step of a late fit was composed onto the result of the fit before it.
     - high
     - The sequencer enters WAIT_DRAIN at the edge after the frame-end group of an accumulated frame, and a frame that starts from then until the scan ends is tagged, not accumulated and counted as an overrun, however short the blanking. Only an accumulated frame copies the base transform. A lane that finishes first is held until the last one is done.
     - ``+test=registers`` (1 to 9 cycles of blanking after an accumulated frame, each followed by the minimum, and 3 cycles after a late frame, SCAN_LANES 2 and 1)
   * - V1
     - hresetn was released through a reset synchronizer. AMBA releases HRESETn on an HCLK edge, so a read in the first hclk cycle after hresetn rose returned OKAY with 0, and a write was lost.
     - high
     - The AHB slave takes hresetn directly. core_rst_n and the bridge resets keep their synchronizers, and while the core or the bridge is in reset the slave answers with ERROR.
     - ``+test=resets``
   * - V2
     - The bench's probe frame expected the last frame's own fit. A sequence ending in a frame that starts during the scan loads the fit of the frame before it, so the bench expected the wrong transform.
     - medium
     - Each case header holds the transform that the model loads after the sequence, and the probe frame checks against it.
     - ``+test=registers`` (overrun)
   * - V3
     - MEMTEST set on the edge where the FFT ends abandons the tile after the FFT's internal cycle count has been updated. A done flag held high (control mutant 108) then copies that count into FFT_CYCLES during the next FFT.
     - low
     - None to the design. The interface reference states that FFT_CYCLES keeps its value and no peak search starts.
     - ``+test=fft_origins`` (MEMTEST at the end of the FFT)
   * - V4
     - In the short-blanking late-fit case, the frame after the late one ended only 17 cycles before the late frame's solver took its base copy, so a small timing change could move the case to another outcome.
     - medium
     - Frames of 20 lines give 209 cycles (721 with one scan lane), and the case generator asserts at least 64.
     - ``+test=registers`` (short_blank_late)
   * - V5
     - The interface reference called blanking a source limit, while the plan said that shorter blanking is handled.
     - low
     - The specification states once that blanking is not a limit on the source and gives the edges of overrun and late fit.
     - ``+test=registers`` (short_blank, short_blank_late, single_group)
   * - V6
     - A core reset shorter than 60 ns can leave the bridge's core half without seeing a request drop, and an AHB transfer in progress then waits for ever.
     - low
     - Release 1.2 corrects the description, not the RTL. The core half serves a request only after it has seen the request line low. A read whose request was up before the core half saw the line low is never answered, and a reset of the minimum length ends it with ERROR. A read that directly follows a write raises its request only once the write's acknowledge has fallen, which can be after the pulse, and the core half then serves it as a new request from the register file as the reset left it (OKAY and GAIN's reset value). That is safe for the host: every access reaches the register file whole and at most once, never during the reset, and it sees the same values as after a reset of the minimum length. The interface reference (Resets at the ports) now gives both outcomes. In release 1.1 the test failed as a listed miss.
     - ``+test=resets`` (short_core_reset) in the patched testbench, which asserts both outcomes and fails if no read is served after the pulse
   * - V7
     - Control mutant 109 (peak_search's candidate reset constant) survives every bench run.
     - low
     - None needed. The mutated module gives the same outputs as the original under the harness's input assumptions.
     - ``make mutant-proofs`` (k-induction, with a self-test on an observable mutant)
   * - V17
     - Control mutant 104 (the solver's accumulator valid bit kept for one cycle after an abort) survives every bench run.
     - low
     - None needed. The late write-back lands in a working register that every later run writes before it reads, or in the result, which is staged only after the run's compose steps have rewritten it. A miter of the original and the mutated solver proves every output equal, and the result equal whenever it is staged, with the multipliers cut as equal functions of equal operands.
     - ``make mutant-proofs`` (k-induction, with a self-test on an observable mutant)
   * - V8
     - With one scan lane and FIT_CYCLES of 1,282, a frame that starts 1,283 cycles after the frame-end group of an accumulated frame is tagged with the old transform, LATE_COUNT does not count it and STATUS.STAGED stays set, so the step applies one frame later than the plan gives. At 1,282 and 1,284 cycles the block follows the plan.
     - medium
     - Fixed in release 1.2 (eco/rtl.patch, register file), where both halves of the fault lay. The late decision sampled solver_active, which is low in the solver's done cycle, so a frame start sampled on the edge that ends that cycle was not counted late, although the front end loads its transform at that edge, before the result is staged. It now also counts the done cycle. FIT_CYCLES took the count in the done cycle, one edge before the edge that ends it, so the fit counter now starts at 2. With one lane FIT_CYCLES reads 1,284, a frame start at FIT_CYCLES cycles of blanking is counted late and one at FIT_CYCLES + 1 takes the step. In release 1.1 the test failed as a listed miss (signoff/pending).
     - ``+test=registers`` (fit_edges and blanking_sweep) on the RTL from release 1.3 (on the patched RTL, its synthesis and both ECO netlists in release 1.2)
   * - V9
     - A frame start sampled on the edge that ends a clearing pass arms the front end, which reads the enable in its own cycle, but its accumulate permission comes from the edge before, when the pass still ran. With TRACK on, that frame is therefore tagged but not accumulated, and no count shows it. The specification left the case open, and release 1.2 listed it.
     - low
     - Release 1.3 gives arming and accumulation one rule: a frame start arms the front end only if the front end was enabled at the edge before it as well, the edge at which the accumulate permission and the next transform are sampled. The frame start on the edge that ends the pass is then treated as one during the pass (not armed, not tagged, not counted), and the next one arms and, with TRACK on, is accumulated. This rule was chosen over accumulating the edge frame because it keeps every frame-start decision on one registered state, as the staging of the next transform already does, and needs no new path from the sequencer to the front end. The clearing train with TRACK on, written from the interface reference first, failed on release 1.2's RTL (OVERRUN_COUNT 0x6e against 0x6f: the first tagged frame was not accumulated), which is the reason for the RTL change (pixel_frontend).
     - ``+test=registers`` (clearing_train with TRACK off, and with TRACK on at the end of blanking_sweep) on the RTL; on its synthesis and the final netlists by sign-off's gatesim once release 1.3 is signed off
   * - V10
     - CTRL.MEMTEST written during a clearing pass or a fit scan stopped neither. The scan unit ran every scan to its end and the sequencer waited for it, so the running pass displaced the host's memory-test accesses: written words read back 0, reads loaded 0, and a power-up self-test during the clearing pass after reset would report false march failures.
     - high
     - A MEMTEST write aborts the fit scan at the edge that sets it, which clears its issue, clear and pipeline valid bits, so the site banks serve memory-test accesses at once. The sequencer starts the next clearing pass without waiting for the old scan (fit_scan, register_file).
     - ``+test=registers`` (memory test 20 to 80 cycles into a clearing pass, and after the frame end of an accumulated frame, with march words in macros 0 and 3)
   * - V11
     - CTRL.MEMTEST written while the solver ran left STATUS.SOLVING at 1 until the run would have ended. The register file only dropped the result.
     - medium
     - The solver takes the same abort, returns to idle without a done pulse and clears its pipeline valid bits (fit_solver).
     - ``+test=reset_scan`` (memory test in the solver)
   * - V12
     - CTRL.MEMTEST written while a tile capture was armed or running left FFT_ARM and FFT_BUSY at 1, and the capture took the next frame after the memory test and ran an FFT that nobody had asked for. Only a memory-test access to the tile buffer dropped it.
     - medium
     - The capture takes the abort as well, and it clears the arm, the capture, the staging buffer and the buffer write (tile_capture).
     - ``+test=fft_origins`` (memory test during a capture)
   * - V13
     - A frame start within about 20 cycles of the tile's last pixel, while the tile drained through the staging buffer, restarted the capture, so the next frame's tile replaced a complete one. With such frames back to back, FFT_DONE never came while the stream went on.
     - high
     - A frame start restarts a running capture only while its tile still lacks pixels. The capture marks the take of the tile's last word pair, and later groups of the frame are not taken (tile_capture).
     - ``+test=peaks`` (close_frames: 64 x 40 frames with one idle cycle, the tile ending with the frame)
   * - V14
     - A frame that was accumulated late, and ended while the solver ran for the frame before it, restarted the one fit counter, so the earlier run reported a count from the later frame's end and the later run left FIT_CYCLES unchanged.
     - low
     - The scan keeps its own count, and each solver run takes over the count of its own scan when it starts (register_file).
     - ``+test=late_commit`` (a 2 x 3 frame ending in the solver, both runs measured alone first)
   * - V15
     - SAT_COUNT kept the count of the last fit scan after a clearing pass, against the rule that a clearing pass leaves it at 0.
     - low
     - The end of a clearing pass clears SAT_COUNT (register_file).
     - ``+test=saturate`` (SAT_COUNT after memory test and its clearing pass)
   * - V16
     - The solver read GAIN at its compose steps, about 210 cycles after it started, so a GAIN write during a run applied to that run, or mixed both gains in one result. OCC_THRESHOLD was taken when the scan started, seven edges after SCANNING rose, so a write in that window applied to the running scan.
     - low
     - The solver copies GAIN when a run starts, and the sequencer copies OCC_THRESHOLD when it leaves idle, at the edge where SCANNING rises (fit_solver, register_file).
     - ``+test=host_commit`` (GAIN written in the solver), ``+test=drift`` (OCC_THRESHOLD written one and two cycles after the frame end)
   * - S1
     - A spare flop made dont_touch with its inputs tied fails either way. With a tied clock the chain stitch stops, because the flop has no clock. Added after stitching, it is a scan flop on no chain, and a plain flop breaks full scan. A tied D also makes a flop look like a synchronizer's first stage, which must not end a chain.
     - high
     - Spare flops are scan flops on the local clock, inserted before stitching and clocked and stitched like the others, with D and RESET_B tied. The stitch moves spares off the end of a chain and stops if a chain still ends on a first stage.
     - ``make check-final``, ``make check-final-revb`` (flow/check_spares.tcl) and ``make scan-sim-final``, ``make scan-sim-final-revb`` (shift through every chain)
   * - S2
     - Revision B runs its own scan and placement from revision A's synthesized netlist, and its frozen start is revision A's placed database. Spares added after placement, or a count that depends on the floorplan, would fail the frozen logic check and revision B's stitch in revision A's chain order.
     - high
     - The placement step creates the same list of groups, names, cells and clocks on both revisions, and only the positions follow each floorplan.
     - sign-off frozen on revision B
   * - S3
     - A metal-only change keeps the base layers, so it can add no hold buffer and resize no gate. Release 1.0's ECO added 9 hold buffers on each revision, and on revision B it sized 25 gates for setup and 11 drivers for slew and capacitance.
     - medium
     - Each group holds buffers of two strengths and a delay cell, and the plan says how an antenna on a rerouted net is mended and which frozen keys the change keeps.
     - the specification (Floorplan, Spare cells); not exercised until a metal-only change is made
   * - S4
     - A spare table with exact positions, committed from one build, fails its rebuilt comparison in a clean clone whose build places the spares elsewhere.
     - medium
     - Views and spare tables are committed from the clean build of the same stage inputs, and sign-off and the release runs run at that commit on that build.
     - release runs
   * - S5
     - The spares change the placement and the clock tree, and so the chain lengths, the insertion delays and the Liberty models. A note that they change no timing would be false.
     - low
     - The integration notes give release 1.1's chain lengths, insertion delays and models.
     - doc/integration.rst, figures named by run
   * - E1
     - The flow's synthesis reads every RTL file and its stage hash covers them, so a fix made in place reruns synthesis and every later stage of both revisions. The base would then be a full-layer build of the new RTL, and the frozen check would still pass, since its start is that same rebuild.
     - high
     - rtl/, tb/, tests/ and the base scripts stay as they were at 9f9b3a6. make applies the patches in eco/ to a copy under build/eco and resynthesizes the copy with the base's settings into build/carina_lrt_eco, and each revision has an ECO level and configuration that include its locked limits.
     - ``make eco-synth``; the clean ``make signoff`` of run 17 reran no base stage after the patches, and ``make base-check base-check-revb`` matched the records
   * - E2
     - Nothing showed that a rebuilt base is run 16's. The frozen check compares the ECO with whatever the clean build placed, and the views (LEF, Liberty, pin and spare tables) leave out most cells and the fill.
     - high
     - eco/base/ holds a digest of every instance's name, master, place, orientation and status, fill included, for each revision (flow/base_record.tcl). make compares the rebuilt base with it before the ECO and stops on any difference. Release 1.1's views stay as files in views/.
     - ``make base-check base-check-revb``, and ``make base-check-selftest``, which fails on a spare moved by one site
   * - E3
     - A rule that every frame start is applied or counted late at every blanking length contradicts the specification: a frame start before the scan ends is an overrun, one during a clearing pass is not counted, and a commit discards a solver result.
     - medium
     - The blanking sweep follows the specification's blanking table at each boundary (1 cycle, the scan end and the fit time, each with its neighbours), with and without a commit, and checks LATE_COUNT, OVERRUN_COUNT, STATUS and the transform in force. A train of frame starts through a clearing pass checks that they are neither tagged nor counted.
     - ``+test=registers`` (blanking_sweep, clearing_train) in the patched testbench
   * - E4
     - The ECO's detailed route also moves neighbouring nets and clock trunks, and FIXED and dont_touch do not stop it. The base keeps only +0.098 ns of setup and +0.050 ns of hold, and sizing is not allowed, so a moved neighbour could fail with no fix left. Moving the 93 pins back to release 1.0's places would reroute a reordered north edge.
     - high
     - Every untouched net is held as special wiring in a scratch session read from the DEF, and only touched nets, and held nets that a pass's violations name or pass within 1 um of, are routed and copied back. The ECO stage times every mode at every corner, clock slew at typical included. Pins stay as run 16 placed them.
     - sign-off frozen (nets_rerouted against eco_routed_nets.txt) and the ECO stage's timing reports (runs/r17_metal_eco.rst)
   * - E5
     - The full-layer fallback named only two items of the base respin list, so spare flops would stay free to lose FIRM again, and revision B's frozen table, pointed at its own build, would no longer hold it to revision A's netlist and chain order.
     - medium
     - The fallback takes every item of the respin list in the plan (Levels of a metal-only change) and brings back revision B's logic check against revision A's placement (row S2).
     - not exercised: the metal-only change closed, so the fallback was not built
   * - E6
     - The first ECO connected the solver's done flag (a single-strength flop) and the fit request (a nand2_1) straight to spares up to 500 um away. On revision B the added wire slowed the solver clock gate's enable to -0.367 ns at slow and left the discard counter's path at +0.025 ns.
     - high
     - Each of the two signals reaches the register file through a spare buf_2 in the spare group nearest its driver, so the critical nets carry only one more buffer input.
     - ECO stage timing of run 17 (func, slow)
   * - E7
     - Revision A's ECO route kept one Metal2 spacing violation after two passes, though the held net that the report named had been freed: the held wire beside it was not named.
     - medium
     - The route also frees held nets with a shape within 1 um of any violation (ECO_FREE_MARGIN_UM).
     - ECO route summary of run 17 (reports/eco_route_summary.txt)
   * - F1
     - signoff/pending held 14 rows of carina_lrt and carina_lrt_revb (the registers and resets runs, coverage, mutants, gatesim, revision B's clock slew) and check-final-revb. With release 1.2's fixes in rtl/ and tb/ nothing fails under them, and sign-off fails a level on a pending row that matches no failure, so removing them only after the clean run would make both required runs fail.
     - high
     - The rows were removed in the commit that takes the fixes into the sources (c82c252), before the clean run. A row comes back only for a miss that a run shows, with its figure and cause.
     - the clean `make signoff` and `signoff run --release` on both levels; run 18's clean make stopped before sign-off (runs/r18_all_layer.rst), so no run has judged it yet
   * - F2
     - A base record written from the clean build and compared with the same build passes by construction, and it lists instances only, with no wiring or pins, so it cannot show that a layout is rebuilt exactly.
     - medium
     - Release 1.3 commits its records (flow/base/) from its clean build, for the next metal-only change, and claims nothing from them; they are not yet written, because that build has not finished. The plan (Levels of a metal-only change) says what a record covers and what it does not.
     - the next metal-only change's base compare
   * - F3
     - With the ECO levels gone, no check holds release 1.2's pins: [[rebuilt]] accepts a recommitted table, the floorplan check tests only sides and windows, and revision B's pin check reads the same committed table, so a moved pin would pass. Release 1.2's tables also differ from the base tables in their header line.
     - high
     - The pin inputs (flow/pins/) are copies of the data lines of release 1.2's tables, written by make pin-input from 81b2b82. Revision A's floorplan places its pins from its input. make signoff compares the data lines of each level's built table with its input (flow/check_pin_table.py) and fails on any difference; the recommit rule never applies to the inputs. The check failed on a copy with one pin moved by one track (its self-test) and on release 1.0's table (93 lines).
     - ``make check-pin-input``, ``check-pin-input-revb`` and ``check-pin-input-selftest`` in make signoff; the self-test also runs in make ci. The built-table checks have not run yet, because run 18's clean make stopped before the hand-off views
   * - F4
     - The RTL-freeze rows for release 1.2's RTL fix were to keep V8 and V6 as reasons, but V6 changed only the testbench and the interface reference, so one RTL change would be given a false reason.
     - low
     - Both rows cite V8 alone. V6 stays outside the freeze table.
     - README, RTL freeze
   * - F5
     - The README would name `make signoff` at 81b2b82 as the way to rebuild release 1.2, but no make had run at that commit: run 17's ran at 409d5e1, on bases built at 3884f2e, and exited 2.
     - medium
     - A `make signoff` at 81b2b82 in a fresh clone with an empty build folder runs first, and must exit 0 with both bases matching their records and SIGNOFF PASS on both ECO levels. The README cites that run.
     - runs/r17_metal_eco.rst, section Rebuild at 81b2b82
