B19: revision B respun on release 1.1's revision A
==================================================

Run B19 respun revision B on the revision A that run B18 built (commit
6fa2f00, final database of B18, not rebuilt), in a work copy of the
repository with its own ``build/`` folder, A's backend folder linked to
B18's, and the locked limits beside it. Every respin stage ran on 4
threads, as ``eco/respin.mk`` sets. Timing and power that involve the
fakeram macros rest on their typical-only views and the configured macro
power, so those figures are estimates.

Cause of B18's failed respin
----------------------------

The scratch route (``flow/route_held.py``) holds every wire of A as special
wiring, and its router applies neither corner spacing nor end-of-line rules
between a new wire and a held one. Round 0 on B18 left 8 Corner Spacing
pairs on M3 and M4, each between a touched net and a held net of A. The
rounds then routed those nets of A again, from A's database, together with
the touched nets; each round's new wires of A met further held neighbours
that the router again did not judge, so the count did not fall (8, 4, 5, 5
after rounds 0 to 3, with 0, 8, 12 and 17 nets of A routed again).

The change (commit 15830ea): the marker box of each pair becomes a routing
obstruction on its layer for the next round, grown by the layer's corner
spacing (20 nm on M2 and M3, 40 nm from M4 up), written into the scratch
DEF by ``flow/respin_pins.py``. The touched nets are routed again from A's
database with the obstructions, and A's nets keep their wires. The list of
A's nets routed again stays empty.

First respin (commit 15830ea)
-----------------------------

.. list-table::
   :header-rows: 1

   * - Round
     - Keep-outs
     - Route of the 23 touched nets
     - Route check
   * - 0
     - 0
     - 148 s
     - 8 markers between two objects (the same 8 as B18's round 0)
   * - 1
     - 8
     - 162 s
     - no marker between two objects in 9 boxes; 2 pairs that their own
       small box did not show, both between nets of A in ``u_fill/u_refill``
       (as in every round of B18); 21 markers with one source

Respin 13 min 26 s from the pin query to the GDS; machine peak of one stage
4.4 GB (the route check). Revision B's own checks (``make revb-own-checks``):
``REVB OWN CHECKS PASS``; new paths SS func setup 78.5 ps, hold 46.0 ps;
FF func 494.3 and 18.9 ps; SS shift 796.4 and 46.0 ps; FF shift 895.5 and
18.9 ps; ``BASE LAYERS PASS: 21 layers identical``; 11 spares rewired (at
most 30); ``WIRING PASS: 24 touched nets changed, every other net and
section identical`` (release 1.0's respin changed 39); the route check of
the whole of B passed; the XOR failed on the moved cell and the count on 31
spares, as they must.

``signoff run signoff/motion_estimator_revb.toml --record -j 8`` on it:
``SIGNOFF FAIL motion_estimator_revb (not signed off): 29 passed; failed:
routing``, with one marker, ``Min Area`` on M2 of ``net6964`` at (83.601,
27.621) um. That pin (``u_sequencer/_2407_/B``) keeps A's VIA12, and its
stand-in was the 28 nm enclosure alone, since ``flow/respin_pins.py`` found
no clear span for it; the router reached it by a VIA23 straight over the
cut and added no M2, where A's router had drawn a 23 nm patch. Every span
failed the corner test of ``flow/respin_access.py``, which took the corners
of a neighbour's VIA12 and VIA23 on the next track as corners, though the
neighbour's M2 wire joins them into one piece of metal that runs past the
stand-in side by side. The route check of the rounds had listed that marker
with one source in every round of B18 and B19, and such markers are not
acted on (README, open items).

Second respin (commit 79c53df)
------------------------------

The corner test counts only corners of the merged M2: a rectangle's facing
corner is skipped where another M2 shape goes on past it toward the
candidate span, and that shape is judged by its own corners. The pin stage
then found a clear span for every pin (0 stand-ins under 40 nm).

.. list-table::
   :header-rows: 1

   * - Round
     - Keep-outs
     - Route of the 23 touched nets
     - Route check
   * - 0
     - 0
     - 184 s
     - 8 markers between two objects, at the same boxes as before
   * - 1
     - 8
     - 206 s
     - no marker between two objects in 9 boxes; the same 2 pairs of A
       that their own small box did not show; 20 markers with one source,
       none of them Min Area

Respin 17 min 44 s with both modes' SDC; machine peak of one stage 4.4 GB.
Revision B's views (``make views VIEW_REVISIONS=revb``): the abstract LEF
and both modes' SDC are byte for byte those of the first respin, and the two
Liberty models differ by under 0.0001 ps in 55 values; they are committed
in 79c53df, and ``signoff run --only rebuilt`` passed 5 of 5 with them.

Sign-off of revision B
----------------------

``signoff run signoff/motion_estimator_revb.toml --record -j 12`` on the
second respin, 33 min alone on the machine (log ``b19-signoff-revb.log``):
``SIGNOFF PASS motion_estimator_revb: 30 passed; not applicable: antenna,
levels, faults, record``. The lock check applied (the locked limits lay
beside the work copy) and passed; ``rebuilt`` passed 5 of 5 against the
views then committed, and again against those of 79c53df. Recorded figures:
setup +10.2 ps, hold +7.5 ps (those of A's paths; the respin's new paths
are in its own checks), 115.12 mW, cell area 15,854 um2, 7.9147e5 um of
wire, 1.0132e5 cells synthesized from the patched RTL, 2,139 cycles per block
on the workload and 1,278 on an interior row, 72,876 timed endpoints.
The record check is not applicable: it wrote its 15 figures to the work
copy's ``runs/signoff.csv`` and compared none.

Revision B's own checks on the second respin (``make revb-own-checks``,
15 min): ``REVB OWN CHECKS PASS``; new paths as in the first respin (SS
func setup 78.5 ps, hold 46.0 ps; FF func 494.3 and 18.9 ps; SS shift
796.4 and 46.0 ps; FF shift 895.5 and 18.9 ps); ``BASE LAYERS PASS: 21
layers identical``; 11 spares rewired; ``WIRING PASS: 24 touched nets
changed, every other net and section identical``; the route check of the
whole of B passed; the XOR failed on the moved cell (13 of 21 layers) and
the count on 31 spares, as they must; each revision's bench failed on the
other's RTL at the corner test.

Not run here
------------

This is not the closing run of release 1.1: revision A was B18's database,
not rebuilt in this work copy, and the two revisions were not built and
signed off by one ``make signoff`` from a fresh clone. A fresh clone of
15830ea (run B20, ``make build/backend/6_grt.odb``, 8 threads a stage,
empty ``build/`` link) rebuilt the tree database and the global-route
database byte for byte as B17's and B18's (SHA-256 ``150f8972...`` and
``988c41f6...``) in 42 min; its ``make signoff JOBS=12`` was stopped during
the detailed route to free the memory for the second respin.
