Carina-LRT integration notes
============================

Carina-LRT is delivered as a hardened block on IHP SG13G2 in two revisions that share one synthesized netlist. Revision A uses the full outline. Revision B is revision A with a strip cut from the south edge, which the chip gives to the frame-buffer controller. Both revisions have the same ports, registers and behaviour, which are given in the Carina-LRT interface reference. The function and the floorplan are given in the Carina-LRT specification.

The figures on this page come from the sign-off databases of run 16, the clean rebuild of both revisions with spare cells (release 1.1), and each table names the command or record that gives it.

Outline
-------

The origin is the south-west corner of the die. The core is inset by about 10 um on every side, and the memories' halos reach into that margin.

.. list-table::
   :header-rows: 1

   * - revision
     - die (um)
     - core (um)
     - core origin (um)
   * - A
     - 2,878.08 x 1,451.52
     - 2,857.92 x 1,428.84
     - 10.08, 11.34
   * - B
     - 2,878.08 x 1,307.88
     - 2,857.92 x 1,285.20
     - 10.08, 11.34

The die sizes are the SIZE of each LEF abstract and the outline row of each pin table.

Pins
----

Every signal pin is a single rectangle on the die edge. North and south pins are 0.20 x 0.72 um on Metal2, and west and east pins are 0.72 x 0.20 um on Metal3. Pins are at least 2.4 um apart on Metal2 and 2.1 um apart on Metal3. The windows are those of the specification (Floorplan, Pins), and the occupied spans are measured between pin centres in the pin tables.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - count
     - window
     - occupied
   * - north
     - hclk, hresetn, ahb_*, irq
     - 89
     - 0 to 535.20 um east of the north-west corner
     - 312.48 to 523.68 um
   * - west
     - core_clk, core_rst_n, pix_*
     - 70
     - 271 to 830 um below the north-west corner
     - 273.00 to 705.60 um
   * - east
     - tag_*
     - 112
     - 243 to 830 um below the north-east corner
     - 275.10 to 753.90 um
   * - south
     - scan_en, test_mode, scan_in, scan_out
     - 20
     - 0 to 535.20 um east of the south-west corner
     - 12.48 to 523.68 um

The spans are the same in both revisions, because the north, west and east pins keep their distance from the north corners and the south pins keep their x. In revision B every north, west and east pin therefore lies 143.64 um lower in die coordinates than in revision A, and the south pins lie on revision B's south edge.

.. list-table::
   :header-rows: 1

   * - group
     - direction
     - edge
     - count
     - span from the corner (um)
   * - ahb_addr, ahb_trans, ahb_size, ahb_sel, ahb_write, ahb_ready, ahb_wdata
     - in
     - north
     - 52
     - 312.48 to 523.68
   * - ahb_rdata, ahb_readyout, ahb_resp, irq
     - out
     - north
     - 35
     - 317.28 to 497.28
   * - hclk, hresetn
     - in
     - north
     - 2
     - 406.08, 382.08
   * - pix_data, pix_valid, pix_frame_start, pix_line_start, pix_frame_end
     - in
     - west
     - 68
     - 273.00 to 705.60
   * - core_clk, core_rst_n
     - in
     - west
     - 2
     - 281.40, 443.10
   * - tag_data
     - out
     - east
     - 64
     - 275.10 to 409.50
   * - tag_site, tag_window, tag_valid, tag_frame_start, tag_line_start, tag_frame_end
     - out
     - east
     - 48
     - 499.80 to 753.90
   * - scan_in, scan_en, test_mode
     - in
     - south
     - 11
     - 12.48 to 492.48
   * - scan_out
     - out
     - south
     - 9
     - 26.88 to 523.68

The full tables are views/carina_lrt/carina_lrt_pins.txt and views/carina_lrt_revb/carina_lrt_pins.txt. After the comment lines, each holds an outline row (x and y of the south-west and north-east die corners) and one row for each signal pin with name, direction, layer, edge, centre x and y, width and height, all in um. North and south rows are sorted west to east, and west and east rows north to south.

``make check-final-revb`` holds revision B's routed database to revision A's committed table, and ``make check-pins-revb`` does the same at placement.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - edge
     - functional mode
     - scan shift
   * - core_clk
     - west
     - 120 MHz (8.333 ns)
     - 25 MHz (40 ns)
   * - hclk
     - north
     - 50 MHz (20 ns), asynchronous to core_clk
     - 25 MHz (40 ns)

Both clocks are taken straight from the pins, and no divided or generated clock leaves the block. The two domains meet only in the block's own synchronizers, so the chip needs no phase relation between them.

The insertion delays below were measured by ``make clock-report`` on the final databases of run 16 (build/carina_lrt/final.odb and build/carina_lrt_revb/final.odb). Latency is counted from an ideal edge at the clock pin to the rising edge at each sink, without the 5% derates, as the Liberty models count it. Registers are the flip-flops' clock pins, and memories are the clock pins of the seven SRAM macros. Skew is the spread between the earliest and the latest sink of a row, and the register row gives the skew of the clock. The memories are clocked ahead of the flip-flops on purpose, to give their read paths time. The eight forward-select registers of the site banks are also clocked about 0.5 ns ahead of their neighbours on purpose, and they are among the earliest registers of each core_clk row.

.. list-table::
   :header-rows: 1

   * - revision
     - corner
     - clock
     - sinks
     - count
     - min (ns)
     - mean (ns)
     - max (ns)
     - skew (ns)
   * - A
     - slow
     - core_clk
     - registers
     - 10,127
     - 1.628
     - 2.252
     - 2.420
     - 0.792
   * - A
     - slow
     - core_clk
     - memories
     - 11
     - 1.770
     - 1.801
     - 1.851
     - 0.082
   * - A
     - slow
     - hclk
     - registers
     - 105
     - 0.704
     - 0.721
     - 0.749
     - 0.045
   * - A
     - fast
     - core_clk
     - registers
     - 10,127
     - 0.758
     - 1.037
     - 1.129
     - 0.371
   * - A
     - fast
     - core_clk
     - memories
     - 11
     - 0.823
     - 0.837
     - 0.856
     - 0.033
   * - A
     - fast
     - hclk
     - registers
     - 105
     - 0.334
     - 0.346
     - 0.357
     - 0.023
   * - B
     - slow
     - core_clk
     - registers
     - 10,127
     - 1.705
     - 2.295
     - 2.460
     - 0.755
   * - B
     - slow
     - core_clk
     - memories
     - 11
     - 1.806
     - 1.882
     - 1.929
     - 0.123
   * - B
     - slow
     - hclk
     - registers
     - 105
     - 0.702
     - 0.731
     - 0.846
     - 0.143
   * - B
     - fast
     - core_clk
     - registers
     - 10,127
     - 0.800
     - 1.068
     - 1.147
     - 0.347
   * - B
     - fast
     - core_clk
     - memories
     - 11
     - 0.856
     - 0.883
     - 0.896
     - 0.040
   * - B
     - fast
     - hclk
     - registers
     - 105
     - 0.336
     - 0.354
     - 0.429
     - 0.093

The SDC drives each clock pin from an sg13g2_buf_4. Sign-off counts that driver's delay, while these figures and the Liberty models leave it out, so that the chip's own clock driver takes its place.

Port budgets
------------

The block's constraints are flow/constraints/carina_lrt.sdc, read in the mode that SIGNOFF_MODE names (func or shift). Every input, the clock pins included, is assumed driven by an sg13g2_buf_4, and every output is loaded with 20 fF. Setup uncertainty is 250 ps, hold uncertainty 50 ps, and cells and nets are derated by 5% early and late.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - functional mode, max / min (ns)
     - scan shift, max / min (ns)
   * - pix_* inputs
     - core_clk
     - 3.3 / 0
     - 10 / 0
   * - tag_* outputs
     - core_clk
     - 3.3 / 0
     - 10 / 0
   * - ahb_sel, ahb_addr, ahb_trans, ahb_write, ahb_size, ahb_wdata, ahb_ready
     - hclk
     - 10 / 0
     - 10 / 0
   * - ahb_rdata, ahb_readyout, ahb_resp, irq
     - hclk
     - 10 / 0
     - 10 / 0
   * - hresetn
     - hclk
     - 10 / 0
     - held at 1
   * - core_rst_n
     - core_clk
     - 0 / 0, and at most 8.333 without clock latency
     - held at 1
   * - scan_en, test_mode
     - core_clk, and hclk for scan_en
     - held at 0
     - held at 1
   * - scan_in[7:0], scan_out[7:0]
     - core_clk
     - 2.083 / 0
     - 10 / 0
   * - scan_in[8], scan_out[8]
     - hclk
     - 5 / 0
     - 10 / 0

Each budget is an external delay counted from the clock's mean arrival at the block's registers rather than from the clock pin. The SDC takes that arrival from the register nearest the mean, whose late arrival sets the max delays and whose early arrival sets the min delays. An input with a 3.3 ns budget may therefore arrive up to 3.3 ns after that register's clock edge, and the block drives an output at least 3.3 ns before the next one. A chip that balances its own registers to the block's mean insertion delay gets the budgets as written.

The stand-alone SDCs of the hand-off (carina_lrt_func_slow.sdc and so on) carry these offsets as numbers, one file for each mode and corner, because the arrivals differ by corner. They source no file. In them the input delays are the budget plus the offset, and the output delays the budget less the offset. At the slow corner in functional mode, run 10's revision A gave the same port slacks with its stand-alone SDC as with the sign-off SDC, within 0.1 ps (not repeated on runs 15 and 16). The offsets below are read from run 16's files, as the delays of pix_data[0] and ahb_addr[0] less their budgets.

.. list-table::
   :header-rows: 1

   * - revision
     - corner
     - core_clk late / early (ns)
     - hclk late / early (ns)
   * - A
     - slow
     - 2.635 / 2.384
     - 1.078 / 0.975
   * - A
     - typical
     - 1.694 / 1.533
     - 0.672 / 0.608
   * - A
     - fast
     - 1.164 / 1.053
     - 0.450 / 0.407
   * - B
     - slow
     - 2.684 / 2.429
     - 1.098 / 0.993
   * - B
     - typical
     - 1.731 / 1.566
     - 0.687 / 0.622
   * - B
     - fast
     - 1.195 / 1.081
     - 0.461 / 0.417

Liberty models
--------------

A Liberty model is written for each revision at the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C) corners, each in an OpenROAD session of its own, from the routed database and its extracted parasitics scaled as sign-off scales them (1.12 at slow, 0.88 at fast). Each model holds setup and hold arcs for the inputs, clock-to-output arcs over loads of 1 fF to 1.2 pF for the outputs, and the minimum and maximum clock tree delay of each clock pin. It carries no derate, no clock uncertainty and no port budget, which the chip applies with its own constraints. VDD and VSS appear as input pins with no arcs and can be left unconnected in a netlist. The capacitance given on each output pin is the block's own wire from the output buffer to the pin (up to a few fF), which a timer adds to the chip's load when it reads the clock-to-output tables. The clock-to-output arcs include the block's own clock insertion delay, which the model also gives as its clock tree paths, so the chip must time the block with propagated clocks. With an ideal clock OpenSTA takes that insertion delay off again (revision B's ahb_readyout at slow read 1.206 ns with an ideal hclk against 2.024 ns propagated, in a stand-alone run on the run 15 model).

``make check-liberty`` and ``make check-liberty-revb`` compare three arcs of each model (the setup of pix_data[0], the clock-to-output of tag_valid and that of ahb_readyout at 20 fF) with the timer on the routed database at the same corner, within 5 ps. On run 16 every arc agreed within 1 ps on both revisions at all three corners. ``make check-liberty-selftest`` shows that an altered arc, a missing arc, an unreadable line and a missing file each fail the check.

Resets
------

core_rst_n resets the core domain and hresetn the AHB side. Both are active low, may be asserted at any time without a clock, and must stay low for at least the minimum length given in the specification (Resets). hresetn must be released on an hclk edge, as AMBA requires, because the AHB slave takes it without a synchronizer. Both clocks must run when a reset is released, because the core and bridge resets are released through two-stage synchronizers.

No order is required between the two resets. At power-up, both are held low until both clocks run and are then released in either order. A reset of either domain alone is allowed at any time. The core domain comes up with a clearing pass of the site banks and tags nothing until the first frame start after it. AHB transfers that reach the block before the core domain is up are answered with ERROR. From the fourth hclk edge after the later of the two releases, transfers are served. A reset of hresetn alone leaves tagging and tracking running.

Scan
----

In functional mode scan_en and test_mode must be held at 0. For scan shift the chip's scan controller holds scan_en and test_mode at 1 and both resets high, and runs both clocks at 40 ns. test_mode passes both reset pins straight to the flip-flops and bypasses the reset synchronizers. The chains are stitched by the flow in the same order in both revisions.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flip-flops each
   * - scan_in[0] to scan_out[0], up to scan_in[7] to scan_out[7]
     - core_clk
     - 1,265 or 1,266
   * - scan_in[8] to scan_out[8]
     - hclk
     - 105

The chain lengths are those of run 16's placement (build/carina_lrt/reports/5_place_scan_chains.rpt), with the 60 spare flops on core_clk and the 4 on hclk, which ``make scan-sim-final`` and ``make scan-sim-final-revb`` shift through on the final netlists.

Power
-----

The block has one supply, VDD at 1.2 V, and its ground VSS. Both are brought out as vertical TopMetal1 straps, 4 um wide, over the full height of the core (from about y = 11.1 um to 1,440.4 um in revision A and to 1,296.8 um in revision B). Each revision has 38 straps of each net at a 75.6 um pitch, VSS from x = 21.68 um and VDD from x = 59.48 um, so the two nets alternate every 37.8 um. These straps are the block's power pins in the LEF abstract.

Sign-off measured these figures on the typical workload of the testbench. They are estimates, because power is computed at the typical corner only and takes the memories' power from their Liberty tables, and the IR drop analysis sees the memories only through their LEF abstracts.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
     - source
   * - power on the workload
     - 70.11 mW
     - 71.32 mW
     - runs/signoff.csv (power_mw)
   * - average current per rail
     - 58 mA
     - 59 mA
     - power over 1.2 V
   * - static IR drop, VSS
     - 0.070% (0.84 mV)
     - 0.081% (0.97 mV)
     - sign-off ir, run 16
   * - static IR drop, VDD
     - 0.067% (0.80 mV)
     - 0.076% (0.91 mV)
     - sign-off ir, run 16

The IR drop is measured from the TopMetal1 pins with every pin shape held at the supply, and the limit is 3% (36 mV) per rail. Revision A's worst rail (VSS) therefore leaves 2.93% (35.2 mV) of its budget for the chip's grid down to the block's pins, and revision B's leaves 2.92% (35.0 mV).

Routing over the block
----------------------

The LEF abstract obstructs the whole outline on Metal1 to TopMetal1, so the chip places no cell and routes no wire on those layers inside the outline. Signal pins are reached from outside the die edge. TopMetal2 is left free over the whole block for the chip's grid and routing, and the chip connects to the VDD and VSS straps by vias from TopMetal2 down to TopMetal1. Inside the block, flow/scripts/pdn.tcl builds Metal1 rails along the rows, Metal4 straps under the TopMetal1 straps, Metal5 straps across the core and over the memories, and the TopMetal1 straps.

Revision B
----------

Revision B is built from revision A's synthesized netlist without resynthesis, and its scan chains are stitched in revision A's order, so its logic, ports, register map and chains are those of revision A. Only placement, buffering, the clock tree and fill differ between the routed netlists, and each revision has its own views.

The strip that revision B leaves along the south edge is 143.64 um high (38 rows) over the full width of 2,878.08 um, about 413,000 um2, and the chip places the frame-buffer controller there. When revision B is placed with its north edge where revision A's was, the chip's routes to the north, west and east pins do not change. The south pins move north with the edge and face the strip. The macros of the south half move north with the edge and keep their core coordinates.

Spare cells
-----------

Both revisions carry 48 groups of spare cells for a later metal-only change (the floorplan section of the specification gives the mix and spread). The spares add no port and lie inside the outline, and their inputs are tied inside the block and their outputs are open, so they add no pin and no timing arc. The spare flops join the scan chains and the clock trees, which is why the chain lengths and insertion delays on this page differ from release 1.0's.

The pins themselves moved in release 1.1. The flow places them after global placement, next to the logic that they reach, so the new placement reordered 93 of the 291 signal pins along their edges: 80 north pins by up to 187 um, 12 east pins by up to 10.5 um and one south pin by 2.4 um. Every pin keeps its edge, layer and window, and the west pins did not move. A chip floorplanned on release 1.0's pin table must take release 1.1's (views/carina_lrt/carina_lrt_pins.txt). views/carina_lrt/carina_lrt_spares.txt and views/carina_lrt_revb/carina_lrt_spares.txt give each spare's name, cell, group and lower-left position in um, from the final database.

Release 1.2
-----------

Release 1.2 is a change in the metal and via layers of release 1.1's layout (run 16), at commit 81b2b82. Every cell, its place and the fill are those of release 1.1 on both revisions, and eco/base/ at that commit holds the record that the rebuilt base is compared with. The change uses spare cells and new wiring only. Its views are in views/carina_lrt_eco and views/carina_lrt_revb_eco at 81b2b82, where `make signoff` rebuilds them; release 1.1's stay in views/carina_lrt and views/carina_lrt_revb.

What changed for the chip since release 1.0:

* Pins. 93 of the 291 signal pins moved along their edges between releases 1.0 and 1.1 (see Spare cells above). Release 1.2 keeps release 1.1's pins exactly, which sign-off's frozen check holds, and later releases keep them too. A chip floorplanned on release 1.0's pin table must take release 1.1's, which release 1.2's pin tables repeat.
* Function. FIT_CYCLES reads two more than in release 1.0 and 1.1 (1,284 cycles with one lane on the testbench's fit_edges frame, against 1,282), and a frame start at FIT_CYCLES cycles of blanking is now counted late, so the step of a fit goes to the next frame exactly when the blanking exceeds FIT_CYCLES (review row V8). No register, port or other behaviour changed. The interface reference (Resets at the ports) now also says how a transfer that directly follows another is served after a core reset shorter than the minimum (review row V6), which the design did in release 1.0 as well.
* Models. The Liberty models are written again from the changed layouts (views/carina_lrt_eco and views/carina_lrt_revb_eco). Compared table by table with release 1.1's, revision A's values moved by at most 2.6 ps (core_clk's maximum clock tree path at typical). On revision B hclk's maximum clock tree path grew by 0.235 ns at slow, 0.125 ns at typical and 0.064 ns at fast, and the setup and hold constraints of the AHB inputs that reach the seven repaired registers moved with their clock, by up to 0.19 ns at slow (ahb_wdata[29] hold, rise). The chip must time the AHB inputs with release 1.2's models. The comparison was made with a short script that is not part of the repository, on the committed views of run 17.
* Revision B's hclk. The seven registers of revision B's far hclk leaf (the AHB and bridge flops near x = 450 to 500 um, y = 1,217 to 1,266 um in revision B's die coordinates) are now driven through two spare buf_8 repeaters, which takes their clock slew at the typical corner from 249 ps to 33 ps. Their insertion delay rose from 1.219 to 1.462 ns at slow, 0.783 to 0.909 ns at typical and 0.540 to 0.602 ns at fast (the ECO stage's timing reports, with sign-off's corner factors and without derates). Sign-off's spread of hclk's port registers around their mean at slow went from 0.115 ns to 0.325 ns, within its 0.6 ns. The insertion delays of the other registers are release 1.1's, apart from the small changes of the few clock nets that the ECO's route freed and rerouted (run 17's record lists them).
* Scan. No spare flop is used, so the chains and their lengths are release 1.1's (see Scan above).

Release 1.3
-----------

Release 1.3 is the next stepping on every layer, built in run 19 (runs/r19_release13.rst). What it
changes for the chip:

* Pins. None move. Revision A's pins are placed in the floorplan stage from a copy of release 1.2's
  pin table (flow/pins/), and make signoff fails if a built pin table differs from it. The LEF
  views came out unchanged.
* Function. A frame start on the edge that ends a clearing pass, after reset or memory test, is no
  longer tagged: it is treated as one during the pass, and the next frame start arms the front end
  and, with TRACK on, is accumulated (review row V9). A MEMTEST write stops a running fit scan or
  clearing pass, the solver and a tile capture at once, as the interface reference (Memory test
  access) gives, so a power-up memory test may start during the clearing pass after reset. A
  frame start right after a tile's last pixel no longer replaces a complete tile. FIT_CYCLES,
  SAT_COUNT, GAIN and OCC_THRESHOLD behave as the interface reference gives (review rows V10 to
  V16). Every other register, port and behaviour is release 1.2's.
* Models, insertion delays, chain lengths and power come from the new layout and must be taken from
  release 1.3's views in views/. The clock trees gain repeaters where a leaf or a memory lies far
  from its driver, so insertion delays differ from release 1.2's. The insertion delays, port
  offsets and chain lengths given in the sections below are still run 16's; `make clock-report`
  has not been run on run 19's layouts.

Hand-off views
--------------

``make handoff`` and ``make handoff-revb`` write each revision's views from its final database into build/carina_lrt/handoff and build/carina_lrt_revb/handoff, and rebuild them whenever the database, the scripts or the library settings change. ``make views`` then copies the LEF, the Liberty models, the pin table and the spare table of each revision into views/carina_lrt and views/carina_lrt_revb, where they are committed. Each committed file names the target that generated it in its first line.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - carina_lrt.gds
     - the signed-off layout, with fill
   * - carina_lrt.v
     - the routed gate netlist, with fill and antenna cells
   * - carina_lrt_slow.spef, _typ.spef, _fast.spef
     - parasitics of the block's nets at each sign-off corner
   * - carina_lrt.lef
     - abstract with outline, signal pins, the TopMetal1 supply pins and obstructions on Metal1 to TopMetal1
   * - carina_lrt_slow.lib, _typ.lib, _fast.lib
     - timing models at the three corners
   * - carina_lrt_pins.txt
     - pin placement table
   * - carina_lrt_spares.txt
     - spare cells: name, cell, group and lower-left position
   * - carina_lrt_func_slow.sdc to carina_lrt_shift_fast.sdc
     - stand-alone constraints for each mode and corner
   * - carina_lrt.sha256
     - sums of the files above
