Core Metal5 straps
==================

The core grid had Metal1 followpins and TopMetal1 straps only, joined by
via stacks at every crossing, and Metal5 straps stood over the memories
alone. Adding core-wide horizontal Metal5 straps to the core grid stopped
pdngen with::

    [WARNING PDN-0178] Remaining channel (10.0800, 234.1400) - (2868.0000, 1217.3800) on Metal1 for nets: VSS, VDD
    [ERROR PDN-0179] Unable to repair all channels.

Each attempt was run on revision A's floorplan database of run 10 in a
scratch folder, and judged by the Metal5 straps that pdngen left in the
middle band between the macro rows.

.. list-table::
   :header-rows: 1

   * - attempt
     - grid
     - result
   * - 1
     - Metal5 straps (2.0 um, pitch 37.8 um) in the core grid, followpins
       joined to Metal5
     - PDN-0179, 76 channels covering every standard-cell region. Metal1
       and Metal5 both run horizontally, so no followpin crosses a strap.
   * - 2
     - as 1, followpins joined to TopMetal1 and Metal5 to TopMetal1
     - PDN-0179, 101 channels, one between each pair of Metal5 straps.
       pdngen builds no Metal1 to TopMetal1 stack through a layer that the
       same grid uses, so every followpin was left without a connection.
   * - 3
     - the grid of run 10 first, then a second pass with
       ``define_pdn_grid -existing`` and a grid of Metal5 straps joined to
       TopMetal1, strap centres on a followpin and between two
     - no error, but no Metal5 strap in the middle band. The existing
       stacks' Metal5 pads under each TopMetal1 strap cut every strap into
       71 um pieces with no via, and trimming removed them.
   * - 4 (kept)
     - Metal4 straps of 4.0 um under each TopMetal1 strap, followpins to
       Metal4, Metal4 to Metal5, Metal5 to TopMetal1
     - no error, 38 Metal4 and 64 Metal5 straps for each net outside the
       memories

The Metal4 straps take the place of the stacks' Metal4 pads, which already
blocked those tracks at every followpin, so the cause of PDN-0179 (two
horizontal layers with no vertical layer between them in the grid) is
removed at a small cost in Metal4. The memories keep their own Metal5 grid
at 37.8 um.

Grid
----

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - offset (um)
   * - Metal1 followpins
     - horizontal
     - 0.44
     - 3.78 (rows)
     -
   * - Metal4, core
     - vertical
     - 4.0
     - 75.6
     - 13.6 (under TopMetal1)
   * - Metal5, core
     - horizontal
     - 2.0
     - 75.6
     - 8.45
   * - Metal5, memories
     - horizontal
     - 2.0
     - 37.8
     - 10.0 from each macro
   * - TopMetal1 (pins)
     - vertical
     - 4.0
     - 75.6
     - 13.6

Routing cost at global route
----------------------------

Revision A, from run 10's floorplan, with the rest of the flow unchanged
(scratch folder, seven threads), against run 10's global route.

.. list-table::
   :header-rows: 1

   * - figure
     - run 10
     - Metal5 straps
   * - Metal5 resource (global-route tracks)
     - 894,636
     - 865,925 (-3.2%)
   * - Metal5 usage
     - 15.26%
     - 16.09%
   * - Metal4 resource
     - 679,533
     - 674,775 (-0.7%)
   * - overflow
     - 0
     - 0
   * - setup WNS / TNS before repair (ns)
     - -0.896 / -238.2
     - -0.834 / -239.8
   * - setup WNS / TNS after sizing (ns)
     - -0.679 / -18.6
     - -0.731 / -25.0

The worst path after sizing is the same in both (u_solver.acc[21] to
result_xf[95], the ripple of the 32-bit subtraction). Because revision A
now starts detailed routing 0.05 ns further behind, the global-route stage
buffers for setup on both levels (GRT_SETUP_BUFFERING), as revision B
already did.

IR drop
-------

Sign-off's static drop, fed from the TopMetal1 pins, on the workload at
typical. Run 10 had no core Metal5 straps, run 13 has the grid above. The
followpins now reach TopMetal1 through a Metal4 strap and the Metal5 crossings
instead of a stack at every TopMetal1 crossing, so the drop rose, far below
the 3% limit.

.. list-table::
   :header-rows: 1

   * - level and run
     - VDD
     - VSS
   * - revision A, run 10
     - 0.047%
     - 0.057%
   * - revision A, run 13
     - 0.074% (0.88 mV)
     - 0.070% (0.84 mV)
   * - revision B, run 13
     - 0.073% (0.87 mV)
     - 0.075% (0.90 mV)

The project's check-final held the grid to Metal1, Metal5 and TopMetal1 and
failed on the Metal4 straps in both levels of run 13, as did check-floorplan
on the placed database in CI. Both now expect Metal1, Metal4, Metal5 and
TopMetal1, and the README lists the Metal4 straps as a departure from the
specification's grid layers.
