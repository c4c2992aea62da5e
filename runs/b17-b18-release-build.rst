B17 and B18: release 1.1's revision A built from a clean clone, and its views
=============================================================================

Both runs were made in one clean clone on one machine, with ``build/`` a link
to an empty folder under /var/cache, the locked limits beside the clone, and
every flow stage on 8 threads. Timing and power that involve the fakeram
macros rest on their typical-only views and the configured macro power, so
those figures are estimates. Machine memory is the used memory, sampled
every 30 s; stage times come from the databases' dates and the stage logs.

Run B17: commit c106019
-----------------------

``make signoff JOBS=12`` in a clean clone of commit c106019 (release 1.1's
flow of run B16), stopped by hand after the repair stage's decision.

.. list-table::
   :header-rows: 1

   * - Stage (8 threads)
     - Time
     - Result
   * - synthesis, floorplan, grid
     - 6 min
     -
   * - placement, spares, scan
     - 20 min
     - placed database byte for byte B15's and B16's (SHA-256 ``352b2e84...``)
   * - clock tree, clock move, scan order, hold repair
     - 11 min
     - 3 registers moved, 17,547 shift hops, 913 across leaves; 919 hold buffers.
       A second run of this stage alone on the same placement gave the same
       database byte for byte (SHA-256 ``150f8972...``), so the tree stage now
       repeats.
   * - global route and repair
     - 15 min
     - 523 endpoints, 513 hold buffers; setup +13.0 ps at SS, hold +9.0 ps at
       FF (inputs 20 ps early); no overflow
   * - detailed route
     - 69 min (router 62 min 34 s), machine peak 41.3 GB
     - markers 25,370, 3,060, 1,831, 57, 0
   * - clock move after the route
     - under 1 min
     - 0 registers to move
   * - extraction, the repair stage's decision
     - 4 min
     - setup +33.1 ps at SS, hold +0.2 ps at FF, -1.1 ps with the inputs 20 ps
       early: ``ECO DECISION: repair``

B17 was stopped at the start of the route of the whole design that the
repair takes. The two endpoints under 0 ps were input-port paths,
``u_current/offer_data[94]`` from ``cur_data[94]`` (12.4 ps at global
route, -1.1 ps extracted) and ``offer_data[1]`` (12.7, -0.6). Split by
their ends, the endpoints within 10 ps of their margin at global route lost
up to 9.9 ps between registers, 15.4 ps from input ports and 16.9 ps into
macro pins (the specification's hold margins table; B17's global-route class
file was overwritten by B18's stage in the same folder, its extracted one
is kept with the run's logs outside the repository). Commit 6fa2f00 gives
paths from ports and into macros a margin of 25 ps at global route.

Run B18: commit 6fa2f00
-----------------------

The same clone pulled to commit 6fa2f00; the stages whose inputs' content
changed ran again from B17's tree database (``make gds``), then A's views,
A's sign-off run with ``--record -j 8`` and A's own checks, beside revision
B's synthesis and respin (``make revb-synth respin``).

.. list-table::
   :header-rows: 1

   * - Stage (8 threads)
     - Time
     - Result
   * - global route and repair
     - 15 min (917 s)
     - 816 endpoints under their margins, 559 hold buffers in the RSZ-0032
       line; setup +6.7 ps at SS (``cur_valid`` to ``u_current/taken``, an
       input port's path through the new hold buffers), hold +10.1 ps at FF;
       no overflow
   * - detailed route
     - 58 min (router 51 min 58 s), machine peak 40.9 GB
     - markers 25,406, 3,154, 1,667, 43, 1, 1, 0
   * - clock move after the route
     - under 1 min
     - 0 registers to move; round 0 checked clean
   * - extraction, the repair stage's decision
     - 3 min
     - setup +25.4 ps at SS, hold +32.9 ps at SS and +7.5 ps at FF (inputs
       20 ps early), no pin over 320 ps after a trial swap of 4 drivers:
       ``ECO DECISION: no repair``; the whole design was routed once
   * - slew stage
     - 4 min
     - 4 drivers to SLVT
   * - SLVT to LVT (``make leakage``)
     - 17 min (995 s)
     - 19,950 SLVT cells, 1,270 on the clock network and 4 slew drivers kept;
       18,585 swapped, 91 undone on the margin, 2 given back for slew; 1,367
       SLVT cells left; setup +10.2 ps at SS, hold +7.5 ps at FF, no pin over
       320 ps
   * - fill, final database, GDS
     - 4 min
     - setup +10.2 ps at SS, hold +7.5 ps at FF; area 30,247 um2, 51%

Hold repair cells by stage (``scripts/hold_cells.py`` on the stage
databases): tree 919, global route 733 (the log's RSZ-0032 line says 559),
extracted wires 0; 1,652 in all, in 106,105 standard cells.

Hold slack at FF by class, global route against extracted wires, endpoints
under 40 ps at either (``scripts/hold_class_table.py`` on B18's
``6_grt_hold_classes.txt`` and ``7_eco_hold_classes.txt``)::

  class    endpoints worst before worst after mean drop 99% drop worst drop under 0 after
  scan_in          5         38.9         9.3      24.6     43.9       43.9             0
  within       16221         10.7        10.1       0.7      3.8       14.3             0
  across         468         18.0        12.0       2.2     14.6       21.9             0
  port           109         22.9        13.6       6.1     15.7       18.1             0
  macro          367         25.0         7.5       8.7     20.0       22.2             0
  data          3447         10.1         7.7       2.2     19.8       24.8             0

The worst endpoint after the route is now a macro pin (7.5 ps).

Sign-off of revision A
----------------------

``signoff run signoff/motion_estimator.toml --record -j 8`` on B18's final
database, 45 min beside the respin (excerpt ``b18-signoff.log``):
``SIGNOFF OPEN motion_estimator (not signed off): 29 passed; open: rebuilt;
not applicable: frozen, antenna, levels, record``. The one open check was
``rebuilt``, listed in ``signoff/pending`` since no views were committed.
Recorded figures: setup +10.2 ps, hold +7.5 ps, 115.2 mW, cell area
15,854 um2, 791,195 um of wire, 101,240 cells synthesized, 2,128 cycles per
block on the workload and 1,278 on an interior row, 72,872 timed endpoints.

The views that ``make views VIEW_REVISIONS=reva`` wrote from B18's final
database are committed under ``views/reva``. With them in the clone and the
pending row taken out there, ``signoff run --only rebuilt`` passed 5 of 5.

A's own checks (``make own-checks``): X check, padding bench, scan flush
(9 chains, 369 s) and the clock report passed; at SS, clk's insertion delay
292.1 to 335.3 ps (mean 310.2), skew 43.1 ps, 329 port registers within
17.5 ps of the mean; pclk 103.6 to 112.1 ps, skew 8.5 ps.
Then the spare distance (farthest row site 17.5 um from a cluster, limit
20), the spare ties (4,048 of 4,048 tied inputs through M2 or above), the
SLVT share and the power sources passed: ``OWN CHECKS PASS``.
Layout and density pictures of B18's final database: ``b18-layout.png``,
``b18-density.png`` (1,876 tiles of 5 um, mean 34.5%, max 79.8%).

Power at SS by group (``scripts/power_report.tcl`` on B18's final
database, its SPEF and the activity of A's sign-off run; excerpt
``b18-power.rpt``): standard-cell leakage 1.161 mW, 45.0% under release
1.0's 2.112 mW (run B15); standard cells 33.908 mW; sign-off's power check
115.2 mW (release 1.0: 117.3).

Revision B's respin on B18
--------------------------

``make revb-synth respin`` failed: ``RESPIN ROUNDS FAIL: markers left after
the last round``, with 8, 4, 5 and 5 markers between two objects after
rounds 0 to 3 (0, 8, 12 and 17 nets of A routed again), 38 min. Every
marker of round 0 is a Corner Spacing pair on M3 or M4 between a rewired
net and a neighbour (among them ``net6964``, the B input of
``spare_4_and2_0``, in three). Release 1.0's respin converged in three
rounds (14, 1, 0). Revision B's views, sign-off run and own checks were not
run on B18, and the cause is not traced yet. A second run of the respin
on the same database gave the same markers in rounds 0 to 2 (8, 4, 5).
The markers move from round to round: each round routes again the nets of
A in the last round's markers, and the next round's markers lie between
those nets and further neighbours of A. Around (89 to 91, 44 to 45) um,
where ``net6964`` runs past ``u_fill``, round 0 marked ``net6964`` against
``u_fill/_1317_``, round 1 ``_1317_`` against ``_1525_``, and round 2
``_1525_`` against ``_1545_``, ``_1537_`` and ``_0006_``; every box is a
Corner Spacing of 3 to 18 nm on M2 to M4.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (B11, B15)
     - Release 1.1 target
     - B18
   * - hold repair cells, all stages
     - 7,972 (2,383, 5,455, 134)
     - at most 2,500
     - 1,652 (919, 733, 0)
   * - placed standard cells
     - 112,325
     - at most 110,000
     - 106,105
   * - whole-design detailed routes
     - 2
     - 1
     - 1
   * - spares
     - 1.88%
     - 2.0% give or take 0.2
     - 2,116 of 106,116 instances, 1.99%; farthest site 17.5 um; 4,048 of 4,048 ties on M2 or above
   * - standard-cell leakage at SS (own report)
     - 2.112 mW
     - at least 25% lower
     - 1.161 mW, 45.0% lower
   * - total power at SS (sign-off)
     - 117.3 mW
     - at most 117.3 mW
     - 115.2 mW
   * - setup at SS, hold at FF (sign-off)
     - +17.0 ps, +2.1 ps
     - met
     - +10.2 ps, +7.5 ps
   * - SLVT share
     - 17.8%
     - at most 32%
     - 1.3% (1,367 cells)
   * - insertion delay, skew at SS (own report)
     - 335.3 ps latest, 51.5 ps
     - at most 350, 80
     - 335.3 ps latest, 43.1 ps
   * - revision B
     - signed off (B12)
     - signed off
     - respin failed; not signed off

CI: ``.ci/run`` on a clean clone of commit 6fa2f00 with an empty HOME passed
in 1,962 s, beside B18's stages and A's sign-off run.
