B15 and B16: release 1.0 rebuilt as the base, and a trial of release 1.1's flow
===============================================================================

Both runs were made on one new machine with every flow stage on 8 threads.
Timing and power that involve the fakeram macros rest on their typical-only
views and the configured macro power, so those figures are estimates.

Run B14 is release 1.0 itself, ``make signoff JOBS=12`` from a fresh clone
of commit 8b6768b with an empty build folder and the locked limits beside
the clone, on an idle machine: ``MAKE SIGNOFF PASS`` in 4 h 02 min
(revision A's GDS after 2 h 12 min, its sign-off verdict after 2 h 39 min,
revision B's after 3 h 41 min), 43.2 GB peak in one process;
``SIGNOFF PASS motion_estimator: 29 passed`` with the lock check applied,
``OWN CHECKS PASS``, ``SIGNOFF PASS motion_estimator_revb: 29 passed``,
``REVB OWN CHECKS PASS`` and the views of both. Every recorded figure equals
B11's, A's final database has B11's SHA-256 (``8ffdd917...``) and the layout
picture is byte for byte the committed one. Its logs are not kept here.

Run B15: release 1.0's revision A, rebuilt
------------------------------------------

``make build/backend/8_final.gds`` in a clean clone of commit 8b6768b, to
measure the base that release 1.1 is judged against. The make was stopped
once at the start of the detailed route, and the second route was paused for
34 minutes, while run B16's stages ran, since only one whole-design route fits
the machine's 47 GB. Both restarts went on from the stage databases. Every
stage repeated B11: 2,383 hold buffers at the tree, 5,534 endpoints and
112,182 cells after the global route's repair, markers 25,980 and then 0 in
the first route, 3 registers moved by the clock move, and the repair
stage's decision ``setup 16.6 ps, hold -5.2 ps (inputs 20 ps early)``, 134
hold buffers for 137 endpoints, 144 cells, then the route of the whole design
again.

Hold repair cells by stage, counted from the stage databases
(``scripts/hold_cells.py``, names ``hold<N>``, all of them ``HB4xp67``):

.. list-table::
   :header-rows: 1

   * - Stage
     - B15 (release 1.0)
     - B16 (trial)
   * - clock tree's repair (placement estimate, 5 ps margin)
     - 2,383
     - 919
   * - global route's repair
     - 5,455 (15 ps margin; the log's RSZ-0032 line says 4,940)
     - 513 (10, 18 and 25 ps by class)
   * - repair on extracted wires
     - 134
     - 0 (no repair)
   * - all stages
     - 7,972
     - 1,432
   * - standard cells in the final database
     - 112,325
     - 105,885

An earlier estimate put B11's hold cells at about 5,360; its databases hold 7,972.

Run B16: the trial of release 1.1's flow
----------------------------------------

B16's scripts are those of commit 30c2915, with the stage wiring of
``flow/backend.mk`` and the route rounds' empty-list fix that the next
commit carries. B16 started from B15's placed database, which a placement with this
working tree's scan scripts rebuilds byte for byte (SHA-256 ``352b2e84...``,
checked twice). From the clock tree on, the stages are release 1.1's:

- Registers that the tree builder leaves on upper tree nets move onto the
  nearest leaf buffer right after the tree (3, the same three that B11's
  clock move moved after routing: ``u_window/g_align[1].u_align/aligned[104]``,
  ``spare_40_flop_3`` and ``spare_32_flop_0``).
- The scan chains are stitched again in the order of the tree's leaves
  (``flow/scan_order.tcl``): 9 chains of 2,131 or 2,130 flops and 510 on
  ``pclk``, 17,547 shift hops of which 913 cross leaves, 26 scan buffers
  left without a load removed. One scan-out hop then missed setup by 291.9 ps
  on the placement estimate, mended by the tree stage's setup repair.
- Hold at global route is repaired with margins by class
  (``flow/hold_classes.tcl``): 10 ps for data paths and shift hops within a
  leaf, 18 ps across leaves and 25 ps from a ``scan_in`` port; setup keeps
  10 ps.
- SLVT cells take their LVT flavour after the slew stage
  (``flow/eco_leakage.tcl``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - clock tree, scan order and repair
     - 9 min
     - 919 hold buffers for 979 endpoints, 12 setup buffers
   * - global route and its repair
     - 11 min
     - before: setup -27.1 ps at SS, hold -1.7 ps at FF; 245 slew buffers, 2 setup buffers, 513 hold buffers for 523 endpoints; after: setup +13.0 ps at SS, hold +35.1 ps at SS and +9.0 ps at FF (inputs 20 ps early); no overflow
   * - detailed route
     - 57 min (3,398 s), 41.3 GB peak
     - markers 25,523, 3,345, 1,951, 49, 3, 0
   * - clock move and its rounds
     - under 1 min
     - 0 registers moved, no net to route
   * - extraction and the repair stage's decision
     - 4 min
     - setup +17.8 ps at SS, hold +30.2 ps at SS and +0.9 ps at FF (inputs 20 ps early); 0 pins over 320 ps after a trial swap of 3 drivers; ``ECO DECISION: no repair``
   * - slew stage
     - 3 min
     - 8 pins over 300 ps, 3 drivers to SLVT, then none over 300 ps
   * - SLVT to LVT
     - 15 min
     - 18,676 candidates with 10 ps or more, 18,594 swapped and 82 undone on the margin; no path under the margins on recomputed delays; 2 cells back for slew; 18,592 cells to LVT; setup +10.6 ps at SS, hold +0.9 ps at FF, no pin over 320 ps
   * - fill, final database
     - 3 min
     - setup +10.6 ps at SS, hold +30.2 ps at SS and +0.9 ps at FF; 105,885 standard cells, SLVT 1,357 (1.3%), area 30,225 um2

The extracted wires left nothing to repair, so the whole design was routed
once. The worst hold endpoint at FF is ``ce_in`` of window macro
``u_window/g_bank[2].g_parity[1].u_sram`` (17.1 ps at global route, 0.9 ps
extracted).

The first attempt of the SLVT stage read a setup slack of -1343.3 ps at SS
after 18,626 swaps on a trial database, where a fresh session with the same
swaps read -18.5 ps: the timer's incremental update after thousands of
master swaps did not hold. The stage now recomputes every delay before its
checks, and gives back swapped cells on paths under its margins. That trial
also showed hold at FF growing worse with the swap (a slower edge at the
flop needs more hold time), so hold at FF is checked as well. A first run of
the stage on B16 stopped with a Tcl error after its swaps, since the script
was edited while it ran; the stage was run again.

The clock move's stage first failed on B16 with ``ROUTE FAIL: no nets
listed``: with no register to move, the list of nets to route holds one
empty line, and ``flow/route_rounds.sh`` tested only that the file was not
empty. It now looks for a net name in it.

Power
-----

``scripts/power_report.tcl`` at SS on each final database, its SPEF and the
activity that ``signoff run --only power`` wrote for it from the workload
(excerpts ``b15-power.rpt`` and ``b16-power.rpt``; mW):

.. list-table::
   :header-rows: 1

   * - Group
     - B15 leakage
     - B16 leakage
     - B15 total
     - B16 total
   * - clock network
     - 0.380
     - 0.380
     - 10.213
     - 10.194
   * - registers
     - 0.436
     - 0.436
     - 14.679
     - 14.683
   * - combinational
     - 1.286
     - 0.334
     - 10.744
     - 8.651
   * - spares
     - 0.010
     - 0.010
     - 0.370
     - 0.371
   * - standard cells
     - 2.112
     - 1.160
     - 36.006
     - 33.900

Standard-cell leakage at SS fell by 45.1%, nearly all of it in the
combinational group that the SLVT swap reached. Sign-off's power check,
run alone on each database, read 117.3 mW for B15 (B11's figure) and
115.19 mW for B16; the report's own total with the configured macro power is
117.02 and 114.91 mW. B15's final database has B11's SHA-256
(``8ffdd917...``). On B16 the spare distance check passed (2.00% of 105,896
instances, farthest site 17.5 um) and so did the SLVT share check.

Hold slack by class
-------------------

``scripts/hold_class_table.py`` on the endpoints' hold slack at FF (inputs
20 ps early) at global route and on the extracted wires of the first route,
for endpoints under 40 ps at either stage.
B16's figures come from the global route stage itself and the repair stage's
session; B15's global-route side comes from a new global route of B15's
database in a session of its own (``scripts/hold_classes.tcl``), which read
hold at FF 9.1 ps where the stage had read 12.7 ps.

.. list-table::
   :header-rows: 1

   * - Class
     - Run
     - Endpoints
     - Worst at global route (ps)
     - Worst extracted (ps)
     - Mean loss (ps)
     - Worst loss (ps)
     - Under 0 extracted
   * - scan-in hop
     - B15
     - 9
     - 16.1
     - -5.2
     - 4.7
     - 25.0
     - 1
   * - scan-in hop
     - B16
     - 5
     - 38.9
     - 8.6
     - 25.7
     - 44.5
     - 0
   * - within a leaf
     - B15
     - 4,111
     - 14.3
     - 12.4
     - 0.8
     - 16.7
     - 0
   * - within a leaf
     - B16
     - 16,224
     - 10.7
     - 10.1
     - 0.7
     - 14.2
     - 0
   * - across leaves
     - B15
     - 7,289
     - 9.1
     - -3.1
     - 1.0
     - 35.6
     - 4
   * - across leaves
     - B16
     - 467
     - 18.0
     - 12.4
     - 2.1
     - 22.6
     - 0
   * - data path
     - B15
     - 4,263
     - 13.5
     - 6.7
     - 3.9
     - 29.0
     - 0
   * - data path
     - B16
     - 4,185
     - 9.0
     - 0.9
     - 3.1
     - 26.8
     - 0

The largest losses fall on endpoints with large slack at global route. For
the endpoints that were within 10 ps of their class's margin at global
route in B16 (those the repair set), the worst losses were 5.1 ps within a
leaf (9,002 endpoints), 9.7 ps across leaves (276) and 16.2 ps on data paths
(300); no scan-in hop came that near. The B16 class of each endpoint was
written by an earlier ``write_hold_classes`` that missed SI pins whose names
carry brackets; the table was rebuilt from the class list of B16's database,
and the script now strips the escapes.

What was not run
----------------

``signoff`` was not run on B16, nor were the own checks or revision B's
respin on it: its database comes from stages run by hand around B15's route,
and B16's tree stage is not repeatable byte for byte (a list of nets was
sorted by their memory addresses; a second run of the same stage gave the
same log but another database). That sort is by name now. The spare ties
check, the scan flush and the clock report were not run on B16.
