Runs
====

Each run that decided something has a record beside this table. Figures are at
the slow corner (1.08 V, 125 C) for setup and the fast corner (1.32 V, -40 C) for
hold, with ideal clocks before the clock tree, 5% derates and 250 ps of setup
uncertainty. Area is placed standard-cell area without the macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC count
     - area (um2)
   * - :doc:`r01_first_synthesis`
     - 0167b1d
     - synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 1,068,116 (synthesized)
   * - :doc:`r02_first_placement`
     - 0167b1d
     - placement
     - -1.578
     - -5.567
     - -0.194
     - not run
     - not run
     - 1,347,000
   * - :doc:`r03_placement_checks`
     - 33fe060 and working tree
     - placement
     - -2.524
     - -5.049
     - -0.528
     - not run
     - not run
     - about 1,350,000
   * - :doc:`r04_trial_placement`
     - d10199f
     - placement
     - +0.030
     - 0.000
     - -0.507
     - not run
     - not run
     - 1,358,635

   * - :doc:`r05_clock_tree_global_route`
     - 17eb985 on run 4
     - global route
     - -0.787
     - -220.0
     - -0.059
     - 1,989
     - not run
     - 1,478,800 (with tree and repair)
   * - :doc:`r06_revision_b_placement`
     - 17eb985
     - placement (revision B)
     - +0.013
     - 0
     - -0.456
     - not run
     - not run
     - 1,352,838
   * - :doc:`r07_rebuffer_chains`
     - 8a353d6 and the following commit
     - clock tree
     - -0.013
     - -0.020
     - +0.002
     - not run
     - not run
     - 1,478,700 (with tree and repair)
   * - :doc:`r08_fft_banks_first_route`
     - fcb7974 to 2d2e58d, working-tree netlist
     - GDS
     - +0.174 (extracted)
     - 0.000
     - +0.005 (extracted)
     - 0
     - 0 (router)
     - 1,482,100 (routed, with tree, repair and diodes)
   * - :doc:`r09_first_full_pass`, revision A
     - 0e15701 (RTL 2d2e58d)
     - GDS, sign-off
     - -0.086 (sign-off)
     - -0.139
     - met
     - 0
     - 0 (router), 0 in the kit's main deck
     - 1,489,045 (45.9%)
   * - :doc:`r09_first_full_pass`, revision B
     - 0e15701 and 117f9a2 (RTL 2d2e58d)
     - GDS, sign-off
     - -0.595 (sign-off)
     - -27.3
     - met
     - 0
     - 0 (router), deck not finished
     - 1,489,902 (52.6%)
   * - :doc:`r10_corner_factors`, revision A
     - 3650acd (RTL e4ad2f8)
     - GDS, sign-off
     - +0.058 (sign-off)
     - 0
     - met
     - 0
     - 0 (router), 0 in the kit's main deck
     - 1,506,997 (46.5%)
   * - :doc:`r10_corner_factors`, revision B, run 11
     - 4492939 (RTL e4ad2f8)
     - GDS, sign-off
     - +0.072 (sign-off)
     - 0
     - met
     - 0
     - 0 (router), 0 in the kit's main deck
     - 1,513,700 (53.5%)
   * - :doc:`r12_core_metal5_grid`, revision A, run 12
     - 585f41f (scratch folder, grid of the commit, sizing only at global route)
     - global route
     - -0.731
     - -25.0
     - +0.028 (flow)
     - 0
     - not run
     - not read
   * - :doc:`r13_clean_rebuild`, revision A
     - 585f41f, ECO of 47c3bd2, sign-off at 52c9bd2
     - GDS, sign-off, release
     - +0.125 (sign-off)
     - 0
     - +0.027
     - 0
     - 0 (router), 0 in the kit's main deck
     - 1,504,125
   * - :doc:`r13_clean_rebuild`, revision B
     - 585f41f, ECO of 47c3bd2, sign-off at 52c9bd2
     - GDS, sign-off (open)
     - -0.161 (sign-off)
     - -0.492
     - +0.031
     - 0
     - 0 (router), 0 in the kit's main deck
     - 1,523,568
   * - :doc:`r14_shallow_tree`, revision A
     - settings of b296f93 on a placement of 44cca95 (scratch folder)
     - global route
     - -0.138
     - -0.636
     - +0.031 (flow)
     - 0
     - not run
     - not read
   * - :doc:`r14_shallow_tree`, revision B
     - settings of b296f93 on a placement of 44cca95 (scratch folder)
     - global route
     - -0.082
     - -0.216
     - +0.039 (flow)
     - 0
     - not run
     - not read
   * - :doc:`r15_clean_signoff`, revision A
     - b296f93, sign-off at e4b2559
     - GDS, sign-off, release
     - +0.131 (sign-off)
     - 0
     - +0.036
     - 0
     - 0 (router), 0 in the kit's main deck
     - 1,493,170
   * - :doc:`r15_clean_signoff`, revision B
     - b296f93, sign-off at e4b2559
     - GDS, sign-off, release
     - +0.105 (sign-off)
     - 0
     - +0.045
     - 0
     - 0 (router), 0 in the kit's main deck
     - 1,513,900
   * - :doc:`r16_spares`, global-route trials
     - 892ece7 to 9f9b3a6, clock-tree databases of 892ece7 (scratch folders)
     - global route
     - A -1.461 to -0.119, B -2.920 to -0.007
     - see the record
     - not read
     - 0
     - not run
     - not read
   * - :doc:`r16_spares`, revision A
     - 9f9b3a6, sign-off at ad7409e
     - GDS, sign-off, release
     - +0.099 (sign-off)
     - 0
     - +0.053
     - 0
     - 0 (router), 0 in the kit's main deck
     - 1,513,000
   * - :doc:`r16_spares`, revision B
     - 9f9b3a6, sign-off at ad7409e
     - GDS, sign-off, release
     - +0.098 (sign-off)
     - 0
     - +0.050
     - 0
     - 0 (router), 0 in the kit's main deck
     - 1,517,100
   * - :doc:`r17_metal_eco`, carina_lrt_eco
     - bases of 3884f2e, sign-off at 409d5e1, release at 81b2b82
     - metal-only ECO, sign-off, release
     - +0.099 (sign-off)
     - 0
     - +0.051
     - 0
     - 0 (router), 0 in the kit's main deck
     - 1,513,030
   * - :doc:`r17_metal_eco`, carina_lrt_revb_eco
     - bases of 3884f2e, sign-off at 409d5e1, release at 81b2b82
     - metal-only ECO, sign-off, release
     - +0.107 (sign-off)
     - 0
     - +0.050
     - 0
     - 0 (router), 0 in the kit's main deck
     - 1,517,110
   * - :doc:`r18_all_layer`, carina_lrt
     - clean make at 8ebb941; ECO and final by hand
     - route extraction (clock slew check stopped the make); final in the diagnostic run
     - -0.203 routed, +0.034 final (flow)
     - -0.203 routed, 0 final
     - +0.046 (flow, final)
     - 0
     - 0 (router)
     - 1,507,814 (final, design area less macros)
   * - :doc:`r18_all_layer`, carina_lrt_revb
     - clean make at 8ebb941; route extraction and ECO by hand
     - detailed route; the ECO stopped with a segmentation fault
     - -1.283 (global route), -0.856 routed
     - -43.557 routed
     - +0.010 (routed)
     - 0
     - 0 (router)
     - 1,514,574 (routed, design area less macros)
   * - :doc:`r19_release13`, carina_lrt
     - clean build, stages to route extraction at 4a6cac5 and ECO on at c51f6b9; sign-off at 9e04f05, moved to e156098 during the run, a commit of figures and pictures only; release at fa2c569
     - GDS, sign-off, release
     - +0.089 (sign-off)
     - 0
     - +0.049
     - 0
     - 0 (router), 0 in the kit's main deck
     - 1,531,976
   * - :doc:`r19_release13`, carina_lrt_revb
     - the same build; sign-off at 9e04f05, release at e156098
     - GDS, sign-off, release
     - +0.059 (sign-off)
     - 0
     - +0.060
     - 0
     - 0 (router), 0 in the kit's main deck
     - 1,525,787

Hold in runs 2, 3, 4 and 6 is reported before the clock tree and before any
hold repair, so its negative figures are expected at that stage. The DRC count is the
detailed router's own, and the kit's deck is run by the sign-off.
