Runs
====

Every run that decided something, newest last.
Timing is setup at the slow corner (SS, 0.63 V, 100 C) with 5% derates and
30 ps uncertainty, ideal clocks before the tree.
Area is the standard-cell and macro area from the placer.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - P1
     - 6d90b2d
     - detailed placement
     - -133.8
     - -24.56
     - not timed
     - none
     - not routed
     - 28,110
     - `p1-trial-placement.rst`
   * - F1
     - 97a8deb
     - mutant check
     -
     -
     -
     -
     -
     -
     - `f1-yosys-part-select.rst`
   * - P2
     - b0ecd3b
     - detailed placement
     - -57.4
     - -0.20
     - not timed
     - none
     - not routed
     - 29,494
     - `p2-placement.rst`
   * - P3
     - 5948362
     - detailed placement
     - -67.9
     - -0.60
     - not timed
     - none
     - not routed
     - 29,596
     - `p3-placement.rst`
   * - B1
     - b0ecd3b
     - global route; detailed route stopped
     - -1.7
     - -0.003
     - +4.8
     - none
     - 29,258 after the first pass
     - 28,465
     - `b1-clock-tree-and-global-route.rst`
   * - P4
     - 056d736
     - detailed placement (CI, clean clone)
     - +4.4
     - 0.0
     - not timed
     - none
     - not routed
     - 29,614
     - `p4-placement.rst`
   * - B2
     - 3848f3c
     - global route
     - +0.5
     - 0.0
     - +5.0
     - none
     - not routed
     - 30,171
     - `b2-b4-clock-tree.rst`
   * - B4
     - 835b183
     - global route; detailed route stopped after 10 passes at 93 markers
     - +1.4
     - 0.0
     - +5.0
     - none
     - 93 (Rect Only, trunk nets)
     - 30,167
     - `b2-b4-clock-tree.rst`
   * - B4
     - 8353029
     - detailed route, GDS, whole sign-off run (SIGNOFF FAIL)
     - -13.6
     - -0.041
     - -3.0 (FF)
     - none
     - 0 router markers; 14 deck markers (M6.W.3)
     - 30,167
     - `b4-route-and-signoff.rst`
   * - B5
     - 5013d57
     - global route; detailed route stopped by the memory limit in its second pass (3,522 markers)
     - -3.9
     - -0.004
     - +3.1 (FF)
     - none
     - not finished
     - 30,268
     - `b5-tree-and-repair-route.rst`
   * - B6
     - 19bc113
     - GDS from an empty build folder; sign-off found the repair route faulty (122 shorts)
     - +13.9
     - 0.0
     - +5.0 (FF)
     - none
     - 0 router markers; lvs and deck fail at the repaired nets
     - 30,349
     - `b6-b7-closure.rst`
   * - B7
     - 7a469f8
     - repair stage, its route, GDS; lvs passes
     - -51.5
     - -0.052
     - +5.0 (FF)
     - none
     - 0 router markers
     - 30,349
     - `b6-b7-closure.rst`
   * - B8
     - 8c23a1d
     - repair stage, its route, GDS, whole sign-off run and own checks
     - +13.7
     - 0.0
     - +5.0 (FF)
     - none
     - 0 router markers; 7 deck markers at repaired nets
     - 30,350
     - `b6-b7-closure.rst`
   * - B9
     - e19185d
     - from an empty build folder; clock move; repair on extracted wires; repair route in checked rounds, not converged (pairs 34, 26, 33), no final database
     - +13.5
     - 0.0
     - -2.5 (FF, before repair)
     - none
     - 0 router markers in the main route; route check pairs after each repair round
     - 30,340
     - `b9-checked-rounds.rst`
   * - B10
     - a765840, 7201a6b
     - B9's build to the clock move; repair at 10 ps hold margin; route of the whole design again; GDS; whole sign-off run (electrical failed); slew stage (10 drivers to SLVT); second sign-off cut off by a machine shutdown; own checks
     - +21.2
     - 0.0
     - +6.0 (FF)
     - none
     - 0 router markers; routing check and deck clean
     - 30,470
     - `b10-whole-reroute.rst`
   * - B11
     - 4027318
     - ``make signoff`` in a clean clone on a new machine: hold repaired at global route (15 ps), repair on extracted wires (144 cells), route of the whole design again, slew stage, GDS; SIGNOFF PASS for revision A; own checks; revision B's respin
     - +17.0
     - 0.0
     - +2.1 (FF)
     - none
     - 0 router markers; routing check and deck clean
     - 30,882
     - `b11-clean-checkout.rst`
   * - B12
     - 07fdb2b
     - ``make signoff`` in B11's clone (A's database up to date, not rebuilt): revision B respun with 40 nm stand-in pins (rounds 14, 1, 0 markers); SIGNOFF PASS for both revisions, both sets of own checks pass, views of both; the target's last line read FAIL (exact-line match of the verdict, fixed in 8b6768b)
     - +17.0
     - 0.0
     - +2.1 (FF)
     - none
     - 0 router markers; routing check and deck clean on both revisions
     - 30,882
     - `b12-revb-release.rst`
   * - B13
     - 8b6768b
     - ``make signoff`` in the same clone (A's database and B's respin up to date): SIGNOFF PASS for both revisions, both sets of own checks pass, views of both, ``MAKE SIGNOFF PASS``; release 1.0
     - +17.0
     - 0.0
     - +2.1 (FF)
     - none
     - 0 router markers; routing check and deck clean on both revisions
     - 30,882
     - `b12-revb-release.rst`
   * - B14
     - 8b6768b
     - ``make signoff JOBS=12`` from a fresh clone with an empty build folder and the locked limits beside it: SIGNOFF PASS for both revisions (29 checks each), both sets of own checks pass, views of both, ``MAKE SIGNOFF PASS`` in 4 h 02 min, figures and A's database as B11's; release 1.0 checked
     - +17.0
     - 0.0
     - +2.1 (FF)
     - none
     - 0 router markers; routing check and deck clean on both revisions
     - 30,882
     - `b15-b16-recovery-trial.rst`
   * - B15
     - 8b6768b
     - release 1.0's revision A rebuilt to its final database as the base of release 1.1 (stages as B11's): hold cells recounted by stage (7,972), hold slack by class, power by group
     - +17.0
     - 0.0
     - +2.1 (FF)
     - none
     - 0 router markers
     - 30,882
     - `b15-b16-recovery-trial.rst`
   * - B16
     - 30c2915
     - trial of release 1.1's flow from B15's placement: registers and scan chains on the tree's leaves before hold repair, hold margins by class, one whole-design route (no repair on extracted wires), SLVT to LVT; final database, not signed off
     - +10.6
     - 0.0
     - +0.9 (FF, inputs 20 ps early)
     - none
     - 0 router markers
     - 30,225
     - `b15-b16-recovery-trial.rst`
   * - B17
     - c106019
     - make signoff from a clean clone, stopped after the repair stage's decision: two input-port paths at -1.1 and -0.6 ps at FF (inputs 20 ps early) would have taken the repair and a second route
     - +33.1 (extracted)
     - 0.0
     - -1.1 (FF, inputs 20 ps early)
     - none
     - 0 router markers
     - not finished
     - `b17-b18-release-build.rst`
   * - B18
     - 6fa2f00
     - B17's clone from its tree database with margins of 25 ps for port and macro paths: one route, A signed off except the open rebuilt check (29 passed), A's views committed; revision B's respin failed (markers after round 3)
     - +10.2
     - 0.0
     - +7.5 (FF)
     - none
     - 0 router markers; A's routing check and deck clean
     - 30,247
     - `b17-b18-release-build.rst`
   * - B19
     - 15830ea, 79c53df
     - revision B respun on B18's revision A, each marker a keep-out for the next round: clear in round 1 (8 then 0 markers), 24 nets changed; the first respin's sign-off failed routing on one Min Area at a 28 nm stand-in, the second (corner test on merged M2) passed: SIGNOFF PASS motion_estimator_revb, 30 passed; B's views committed
     - +10.2
     - 0.0
     - +7.5 (FF)
     - none
     - 0 router markers; B's routing check and deck clean
     - 30,247
     - `b19-respin-keepouts.rst`
   * - B20
     - 15830ea
     - fresh clone, make signoff JOBS=12 after a make of the global-route database: tree and global-route databases byte for byte B18's; stopped by hand during the detailed route
     - not timed
     - not timed
     - not timed
     - none
     - not routed
     - 30,247
     - `b19-respin-keepouts.rst`
   * - B21
     - 4fdd7e6
     - closing run of release 1.1: make signoff JOBS=12 from a fresh clone with an empty build/ link, 4 h 59 min: MAKE SIGNOFF PASS; SIGNOFF PASS motion_estimator (30 passed) and motion_estimator_revb (30 passed), OWN CHECKS PASS, REVB OWN CHECKS PASS; A's databases byte for byte B18's, one whole-design route, 1,652 hold cells, 106,105 cells, leakage 1.161 mW
     - +10.2
     - 0.0
     - +7.5 (FF)
     - none
     - 0 router markers; routing check and deck clean for both revisions
     - 30,247
     - `b21-closing-run.rst`
   * - B22
     - 869d192
     - fresh clone, make of A's GDS: synthesis, floorplan (47.1% at the start), placement, tree and global route done; lost with the machine during the detailed route, so no figure of it was kept
     - not kept
     - not kept
     - not kept
     - not kept
     - not routed
     - not kept
     - none
   * - B23
     - f57f7d1
     - layout of release 1.2: A's flow to GDS from a fresh clone (2 h 15 min, one whole-design route, 1,510 hold cells, 105,534 cells, leakage 1.159 mW), then the parts of make signoff by hand: SIGNOFF PASS motion_estimator (30 passed), OWN CHECKS PASS; B's respin clean in round 2 after the pin fix of 1d56b7b, SIGNOFF PASS motion_estimator_revb (30 passed) once frozen.except named the 13 nets with a new VIA12 (a1fb286), REVB OWN CHECKS PASS; views of both committed
     - +10.0
     - 0.0
     - +0.6 (FF)
     - none
     - 0 router markers; routing check and deck clean for both revisions
     - 30,175
     - `b23-closing-run.rst`
   * - B24
     - dc6cc97
     - closing run of release 1.2: make signoff JOBS=12 as one target from a fresh clone with an empty build/ link, 4 h 05 min: MAKE SIGNOFF PASS; SIGNOFF PASS motion_estimator (29 passed) and motion_estimator_revb (29 passed), the lock check not applied (no locked limits beside the clone; passed in runs of its own on a second clone), OWN CHECKS PASS, REVB OWN CHECKS PASS; A's databases byte for byte B23's, mutants 30 of 30; B clean in round 2
     - +10.0
     - 0.0
     - +0.6 (FF)
     - none
     - 0 router markers; routing check and deck clean for both revisions
     - 30,175
     - `b24-closing-run.rst`
