Runs B12 and B13: revision B signed off, both revisions in one make signoff
============================================================================

Both runs were made in the clone of run B11 (a clean clone of commit 4027318
with its own empty build folder under /var/cache), advanced by fast-forward to
the commit named, with ``make signoff JOBS=12``. Revision A's stages were not
run again: between 4027318 and those commits no input of A's flow changed
(``git diff --stat 4027318`` lists only ``flow/respin_pins.py``, which only
the respin reads, the Makefile's verdict lines, ``scripts/hold_paths.tcl``,
revision B's sign-off configuration, ``signoff/pending``, the documents and
``runs/``), and ``make`` found A's final database up to date. Its SHA-256 is
the one that B11 built, ``8ffdd917...``, and the layout picture that B12 drew
from it is byte for byte B11's. A make signoff from a fresh clone of the
release commit, which rebuilds A's flow too (3 h 39 min in B11), has not been
run.

Cause of B11's markers on revision B
------------------------------------

Every one of the 61 Min Area markers on M2 and of the 16 V1.M2.EN.2 markers of
B11's sign-off of revision B lay on the centre of a VIA12 whose stand-in pin
(``flow/respin_pins.py``) was the via's own M2 alone, 28 by 18 nm: 57 of them
VIA12s kept from A, 4 new. That piece has 504 nm2 against M2's minimum area of
666 nm2 (37 nm at 18 nm wide), and it encloses the cut by exactly 5 nm at
each end, which the deck's V1.M2.EN.2 takes as too little (it keeps only M2
that reaches more than 5 nm past the cut). Where the router reached such a pin
with a VIA23 straight over the cut, no wire added M2 there. 267 of B11's 391
stand-ins had that size; 61 of them were reached that way. The router's
checker in the rounds passed, since it takes a pin's shape as given.

The fix (commits 3a59b9b and 28ec8c6): every stand-in pin is 40 nm long at
least (14 nm on one side of the cut and 26 on the other where an M3 track
crosses the via, longer towards the nearest track otherwise), which the final
stage draws in full on M2. Where no such span is clear of other M2, a span
runs on to a stand-in of the same net on the same track, so that the two pins
become one piece; the pins stage prints how many stay short. A span keeps
40 nm end to end from other M2 on its track: the first respin of B12 (commit
3a59b9b, 32 nm kept) stopped in round 0 with 2 Lef58EolKeepOut markers between
a 40 nm pin of ``u_registers/status_read_select`` and the VIA23 of
``u_registers/_1275_`` 32 nm away, which the router could not clear. A trial
of the pins stage on B11's last round left 0 of 391 short.

Revision B's frozen check
-------------------------

``signoff`` 1.6d, run again with ``--only frozen`` on B11's revision B,
failed again on item layer/M1 with the 11 new VIA12 cuts. Its configuration
takes ``frozen.except`` with a reason, so ``signoff/motion_estimator_revb.toml``
now names the 11 nets that gain a VIA12 on an output pin that had none in A;
the XOR of every GDS layer through M1 (``make respin-check``) stands behind
them and passes. A change of M1 on any other net still fails the check; one
on those 11 nets would not, and the XOR is what covers them. The check's item
``listed`` counts names of the list that match no change (0 in B12).

Run B12, commit 07fdb2b
-----------------------

``make respin`` (commit 28ec8c6, 4 threads, 27 minutes): round 0 routed the
23 touched nets (141 s) and the route check found 14 markers between two
objects; round 1 routed 37 nets with 14 of A again (285 s), 1 marker; round 2
routed 38 nets with 15 of A again (271 s, peak 4.9 GB) and checked clean.
The pins stage reported 0 stand-ins under 40 nm in every round (394 VIA12s
in round 2: 383 of A kept, 11 new).

A trial ``signoff run signoff/motion_estimator_revb.toml --only
frozen,routing,drc`` on it passed all three (frozen 10 of 10 items with the
11 changes excepted, the deck and the routing check clean) and failed only
because the rows of ``signoff/pending`` for them found nothing to hold; the
rows were removed (commit 07fdb2b).

``make signoff JOBS=12`` (1 h 35 min, 19.7 GB peak of one process):

- ``signoff run signoff/motion_estimator.toml --record -j 12``: ``SIGNOFF
  PASS motion_estimator: 28 passed; not applicable: lock, frozen, antenna,
  rebuilt, levels, record`` (``runs/b12-signoff.log``), with B11's figures.
- ``make own-checks``: ``OWN CHECKS PASS``.
- ``make revb-synth respin``: both up to date.
- ``signoff run signoff/motion_estimator_revb.toml --record -j 12``:
  ``SIGNOFF PASS motion_estimator_revb: 28 passed; not applicable: lock,
  antenna, rebuilt, levels, faults, record`` (``runs/b12-signoff-revb.log``).
- ``make revb-own-checks``: ``REVB OWN CHECKS PASS``. Timing of the new paths:
  worst setup 113.6 ps and hold 42.9 ps at SS in func, 510.2 / 16.7 ps at FF
  in func, 797.0 / 42.9 ps at SS in shift, 895.7 / 16.7 ps at FF in shift;
  ``BASE LAYERS PASS: 21 layers identical``; ``SPARE REWIRE PASS: 11 spares
  rewired, at most 30``; ``WIRING PASS: 39 touched nets changed, every other
  net and section identical``; route check clean; the XOR fails on the copy
  with one moved cell (13 of 21 layers differ) and the count on 31 spares;
  each revision's bench fails on the other's RTL at the corner test
  (``CROSS PASS``).
- ``make layout-picture views``: the picture and density of A's final
  database, and the views of both revisions in ``build/views/reva`` and
  ``build/views/revb``.

The target's last line was ``MAKE SIGNOFF FAIL``, although every part above
passed: the Makefile read each signoff run's last line with an exact-line
match for ``SIGNOFF PASS``, and the command's verdict line goes on with the
design's name and the counts. Commit 8b6768b matches the line's start
(``^SIGNOFF PASS``); on sample lines it passes the PASS line and fails the
OPEN, FAIL and PARTIAL ones.

Revision B's figures (B12's sign-off)
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - setup slack, func SS / TT / FF (ps)
     - +17.0 / +154.7 / +218.2
     - +17.0 / +154.2 / +216.9
   * - hold slack, func SS / TT / FF (ps)
     - +21.7 / +15.9 / +2.1
     - +21.7 / +15.9 / +2.1
   * - worst slew, every mode and corner (ps)
     - 301.4
     - 301.4
   * - clock slew at TT; port registers from the mean at SS / FF (ps)
     - 46.5; 15.6 / 15.9
     - 46.5; 15.6 / 15.9
   * - IR drop VDD / VSS
     - 1.65% / 2.06%
     - 1.64% / 2.06%
   * - power at SS on the workload (mW)
     - 117.3
     - 117.2
   * - cycles per block, workload / interior
     - 2,128 / 1,278
     - 2,139 / 1,278
   * - synthesized cells
     - 101,245
     - 101,316 (the patched RTL)
   * - wire (um); signal nets
     - 798,551; 112,199
     - 798,834; 112,208
   * - cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0
   * - rtl check: compare points on random cycles
     - 2 of 53,423
     - 1 of 53,428

Run B13, commit 8b6768b
-----------------------

The same target again at the commit with the corrected verdict lines, in the
same clone, so that one run of ``make signoff`` ends in its own verdict
(1 h 48 min, 20.2 GB peak of one process). A's final database and B's
respin were up to date and were not built again. ``SIGNOFF PASS
motion_estimator: 28 passed``, ``OWN CHECKS PASS``, ``SIGNOFF PASS
motion_estimator_revb: 28 passed``, ``REVB OWN CHECKS PASS`` (the same timing
of the new paths, XOR, spare count, wiring, route check, both bad inputs and
the cross benches as in B12), the layout picture and the views of both, and
the last line ``MAKE SIGNOFF PASS``. The figures that both sign-off runs
recorded are the same as B12's, value for value (``runs/signoff.csv``).

Commit 8b6768b is release 1.0.
