FFT banks in the south row, and the first route to GDS
=======================================================

Run 5 had overflowed 1,989 times in global routing, all over the two FFT banks
and at the west mouth of the butterfly channel between them. Stacked across
that 80 um channel, the banks faced each other and their pins could be reached
only from the west. Commit fcb7974 places both banks side by side at the east
end of the south row, facing north like the site banks, and drops the channel's
blockage. The tree got a buffer list (it had used buf_16 everywhere) and a
0.15 ns setup margin, and global route now repairs electrically and by sizing
before the antenna rounds.

The run went from placement to GDS on seven threads, with the new route, ECO
and GDS stages. Its netlist was synthesized from the working tree at the time,
which held part of the RTL changes of commit 6daecf2, so its figures judge the
floorplan and the flow, not the frozen RTL.

.. list-table::
   :header-rows: 1

   * - stage
     - run 5 (stacked banks)
     - run 8 (side by side)
   * - global route overflow
     - 1,989
     - 0
   * - setup WNS at global route, before repair (ns)
     - -1.166
     - -0.885
   * - setup WNS / TNS after global-route repair (ns)
     - -0.787 / -220.0
     - -0.392 / -9.7
   * - routed, extracted: setup WNS / hold WNS (ns)
     - not run
     - +0.174 / +0.005
   * - router violations after detailed route
     - not run
     - 0
   * - antenna violations after detailed route
     - not run
     - 0

The worst paths at global route were the solver's wide adders
(u_solver.acc to numerator_magnitude, -0.31 ns) and the frame-start fan-out in
the front end (-0.39 ns). Once extracted they had +0.17 ns, so the global-route
estimate is pessimistic by about 0.55 ns here, as on other IHP runs.

Detailed routing took 1,713 s with its antenna check, and reached 0 violations
in its fourth pass. The ECO stage read the routed parasitics for each corner,
found setup and hold met, and changed 48 cells while repairing hold to the
0.03 ns margin. The rerouted nets left 6 antenna violations, so the ECO now
repairs antennas in the same rounds as the route stage (commit 2d2e58d).

Three faults of the new stages were found and fixed on the way:

* ``[ERROR EST-0104] inconsistent parasitics state`` at the first repair after
  global routing. The stage had estimated placement parasitics before
  inserting the memory-pin diodes. Without that estimate the repair runs.
* ``[ERROR DRT-0509] -bottom_routing_layer is deprecated``. The layers are now
  set with set_routing_layers.
* Timing read straight after extraction gave +0.974 ns setup and -0.201 ns
  hold. With the written SPEF read for each corner it gave +0.174 and +0.005,
  so the extraction stage now reads the file back per corner.

The GDS stream first stopped because the KLayout technology lacked the kit's
layer map. With it the stream took 12 s.
