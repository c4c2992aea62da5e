B24: the closing run of release 1.2
===================================

``make signoff JOBS=12`` as one target in a fresh clone of commit dc6cc97,
with ``build/`` a link to an empty folder under /var/cache, on a machine
with 15 cores and 47 GB, started at 14:31 UTC. Commit dc6cc97 follows the
release commit a1fb286 with records only: ``git diff --stat a1fb286
dc6cc97`` touches ``README.md``, ``doc/`` and ``runs/`` and nothing under
``rtl/``, ``tb/``, ``constraints/``, ``flow/``, ``eco/``, ``scripts/``,
``signoff/``, ``views/``, ``tests/`` or the ``Makefile``. Nothing in the
clone or its build folder was changed while the target ran. CI (``.ci/run``
with an empty HOME on a clean clone of commit dbafe36) ran beside it from
16:23 to 16:55. Machine memory is the used memory, sampled every 30 s;
stage times come from the dates of the stage outputs and logs. Timing and
power that involve the fakeram macros rest on their typical-only views and
the configured macro power, so those figures are estimates.

Result, the target's own lines::

  SIGNOFF PASS motion_estimator: 29 passed; not applicable: lock, frozen, antenna, levels, record
  OWN CHECKS PASS
  RESPIN ROUNDS PASS: round 2 checked clean
  SIGNOFF PASS motion_estimator_revb: 29 passed; not applicable: lock, antenna, levels, faults, record
  REVB OWN CHECKS PASS
  MAKE SIGNOFF PASS

in 4 h 05 min (wall clock of ``make``, from ``/usr/bin/time -v``; exit
status 0), ending at 18:36. The largest process held 41.6 GB (maximum
resident set, the detailed route); the machine's used memory peaked at
40.9 GB in the sample at 15:53.

The lock check did not apply in either ``signoff`` run (``N/A lock``,
nothing compared): the locked limits were not put beside the clone, as the
README's rebuild steps ask, so these two runs count 29 passed checks where
B21 and B23 counted 30. In the excerpts the folder that the tool's lock
line names is replaced by ``[lock folder beside the clone]``; every other
line is as the tool wrote it. While the target ran, on a second clone of
dc6cc97 with the locked limits beside it, ``signoff lock`` gave ``LOCK
PASS`` (0 of 7 locked files missing or changed, 0 pending rows off the
locked list), and ``signoff run ... --only lock`` passed 3 of 3 items for A
and 2 of 2 for B (each ``SIGNOFF PARTIAL``, as a run of one check is).
Those are separate runs, not part of this one.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - synthesis, floorplan, grid
     - 14:35
     - databases byte for byte B23's
   * - placement, spares, scan
     - 14:52
     - byte for byte B23's
   * - clock tree, global route and repair
     - 15:00, 15:13
     - byte for byte B23's
   * - detailed route
     - 16:05 (51 min), machine peak 40.9 GB
     - as in B23
   * - extraction and the repair stage's decision, slew stage, SLVT to
       LVT, final database
     - 16:08, 16:10, 16:24, 16:25
     - ``ECO DECISION: no repair``; one whole-design route; every database
       byte for byte B23's, the final one SHA-256 ``c4e966c5...``
   * - GDS
     - 16:27 (1 h 56 min after the start)
     - the same layout; the GDS and SPEF differ from B23's in their header
       dates (the SPEF in that line alone)
   * - A's views
     - 16:30
     - equal to ``views/reva`` (``rebuilt`` 5 of 5)
   * - A's ``signoff`` run (``--record -j 12``)
     - 17:09 (39 min)
     - ``SIGNOFF PASS motion_estimator: 29 passed``
   * - A's own checks
     - 17:19 (10 min)
     - ``OWN CHECKS PASS``
   * - B's synthesis and respin (4 threads a respin stage)
     - 17:41 (22 min)
     - ``RESPIN ROUNDS PASS: round 2 checked clean``
   * - B's views
     - 17:45
     - equal to ``views/revb`` (``rebuilt`` 5 of 5)
   * - B's ``signoff`` run (``--record -j 12``)
     - 18:20 (35 min)
     - ``SIGNOFF PASS motion_estimator_revb: 29 passed``
   * - B's own checks, then the layout and density pictures
     - 18:36 (16 min)
     - ``REVB OWN CHECKS PASS``; both pictures byte for byte B23's, so
       ``runs/layout.png`` and ``runs/b23-density.png`` stand for this run
       too (1,876 tiles of 5 um, mean 34.3%, max 79.2%, none above 80%)

Figures
-------

Revision A's stage databases from synthesis to the final one are byte for
byte those of run B23, so every layout, timing and power figure of A is
B23's (``b23-closing-run.rst``), A's own checks gave B23's figures (clock
``clk`` at SS 286.6 / 315.6 / 341.3 ps, skew 54.7 ps, port registers within
16.9 ps; 9 scan chains flushed; spares 17.5 um and 4,004 of 4,004 ties;
SLVT 1.4%), and ``runs/signoff.csv``, written
again by both ``--record`` runs, came out unchanged: setup +10.0 ps at SS,
hold +0.6 ps at FF (``u_fill/win_wr_data[5]`` to
``u_window/macro_write_data[5]``), 115.0 mW for A and 114.9 mW for B, IR
drop 1.50% on VDD and 1.77% on VSS, 785,264 um of wire for A and 785,474 um
for B, 0 open of 105,434 (A) and 105,443 (B) signal nets, 2,128 and 2,139
cycles per block on the workload, 1,278 on an interior row.

What moved against B23:

- Mutants: 30 of 30 and 18 of 20 for both revisions, where B23 had 29 of
  30. The bench of this commit holds the ``apb_clear`` case of commit
  4d2685c, and sign-off now catches mutant 13 (``write_access`` inverted in
  ``status_write``). The survivors are the two control mutants 101 and 103,
  as before.
- Bench: A 15 of 15 items (11 runs), B 16 of 16 (12 runs); gate-level
  simulation 22 of 22 and 24 of 24, now on the bench with the longer
  ``apb_clear`` run.
- Revision B's respin: round 0 left 10 markers between two objects, round 1
  one, round 2 none, with no stop between, so the pin fix and B's
  ``frozen.except`` (13 nets) were in the tree from the start. ``frozen``
  passed 10 of 10 (``layer/M1: frozen.except allows 13 changes``). B's
  database is not byte for byte B23's: two touched nets,
  ``u_core_crossing/pad_wait_set`` and
  ``u_registers/snapshot_pad_wait_select``, take slightly different M2 and
  M3 segments (27 lines of the DEF differ), and the new-via list holds the
  same 295 lines in another order. B's views equal the committed ones, its
  wire length (785,474 um), timing and the deck's 54,648 markers outside the
  judged rules are B23's.
- B's own checks gave B23's figures: the new paths timed alone (worst
  setup 24.1 ps and hold 41.2 ps at SS in func, 463.5 and 15.5 ps at FF in
  func, 802.0 and 41.2 ps at SS in shift, 899.0 and 15.5 ps at FF in
  shift), ``BASE LAYERS PASS: 21 layers identical``, ``SPARE REWIRE PASS:
  11 spares rewired, at most 30``, ``WIRING PASS: 24 touched nets changed,
  every other net and section identical``, the route check clean in 4
  boxes; on their bad inputs the XOR failed (13 of 21 layers differ) and
  the count failed (31 spares), and each revision's bench failed on the
  other's RTL (``CROSS PASS: both benches fail at the corner test``).
- Run time: A's GDS after 1 h 56 min (B23: 2 h 15 min with CI beside the
  placement), A's ``signoff`` run 39 min at ``-j 12`` (B23: 52 min at ``-j
  8``).

Excerpts: ``b24-signoff.log`` and ``b24-signoff-revb.log`` (each ``signoff``
run's check lines). Not run in this run: the lock check (above). Not
traced: why B's respin wired two nets differently from B23's.
