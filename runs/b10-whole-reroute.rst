B10: the repair followed by a route of the whole design
=======================================================

Run B10 continued run B9's build folder (a link to a folder under
/var/cache) in the same clean clone, moved to commit a765840 and then
ea8f44c; the stamps of ``flow/flow.mk`` and ``flow/backend.mk`` kept every
stage up to the clock move (``7_clock.odb``) as B9 built it from an empty
folder, since their inputs' content did not change.
Every stage ran on 8 threads.
Timing and power that involve the fakeram macros rest on their typical-only
views, so those figures are estimates.

What B9 left, and the change
----------------------------

B9's repair route in checked rounds did not converge: each round left 26 to
34 corner and end-of-line pairs between a net that the round routed and a
wire that the scratch session held as special wiring, on which the router
keeps no corner spacing (``runs/b9-checked-rounds.rst``).
A trial that held the neighbours as normal routed wires in one window over
most of the die cost as much as a whole route (40.7 GB) and stopped on a pin
without access point.

This is the third way: the repair stage (``flow/eco_timing.tcl``, unchanged
but for its hold margin) changes cells and leaves the nets whose pins changed
without wires, and ``flow/eco_reroute.tcl`` destroys every other signal and
clock wire too, builds the global route again for the repaired netlist and
routes the whole design with the detailed router's settings of the first
route. The router then checks every wire against every rule, as in the first
route, which ended with no marker in B6 and B9.
The cost is a second whole route, run alone on the machine.

Since sign-off extracts the new wires, not those the repair read, the hold
repair's margin went from 5 to 10 ps.

Stages
------

Times from the stage logs and the databases' dates; memory is the session's
peak (``/usr/bin/time``) where named, else the machine's used memory sampled
every 10 s.

.. list-table::
   :header-rows: 1

   * - Stage (8 threads)
     - Time
     - Result
   * - synthesis to detailed route, clock move
     - as B9 (not run again)
     - setup +17.1 ps at SS and hold +5.0 ps at FF at global route; detailed route 0 markers; 3 registers moved off the tree's upper nets
   * - extraction and repair on extracted wires
     - 8 min
     - before: setup +13.5 ps at SS, hold +11.2 ps at SS and -2.5 ps at FF (as B9); 7 slew nets buffered, 1 resize, 1,274 hold buffers at 10 ps of margin (1,282 cells, 2,560 nets without wires); area +0.4%
   * - route of the whole design (``flow/eco_reroute.tcl``)
     - 104 min (pin access 17 min, global route 40 s, detailed route 76 min), peak 43.1 GB (machine 42.8 GB)
     - 105,531 wires destroyed; global route without overflow (M2 38.1%, M3 38.3%); markers 25,547, 2,994, 1,858, 35, 0 in 5 passes; 789,564 um of wire, 1,090,470 vias
   * - fill, final database, GDS (first)
     - 6 min
     - setup +21.2 ps at SS, hold +23.3 ps at SS and +6.0 ps at FF (flow extraction); 108,291 standard cells, 18.4% SLVT; area 30,470 um2, 52%
   * - slew stage (after the first sign-off, below): extraction, swap
     - 2 min, 4 min
     - 10 drivers to SLVT; no pin over 300 ps at SS; setup and hold as before
   * - fill, final database, GDS (second)
     - 8 min
     - setup +21.2 ps at SS, hold +6.0 ps at FF (flow extraction); 19,956 SLVT cells (18.4%)

The hold repair at 10 ps of margin found 1,285 endpoints under it at FF
(169 at 5 ps in B9) and left its worst at +5.9 ps on wire-load estimates for
the new nets (RSZ-0064); the route of the whole design then gave +6.0 ps at
FF on extracted wires.
Setup came out 7.7 ps better than before the repair.

Placement density of the first final database (``make layout-picture``);
the layout by unit is ``runs/layout.png``:

.. image:: b10-density.png
   :width: 480

First sign-off: one class open
------------------------------

``signoff run signoff/motion_estimator.toml --record -j 8`` on that final
database (in the clone at commit f665c0e, 5,020 s) passed 27 checks, among
them every class that run B8 had left open: routing (0 violations on
108,165 signal nets), drc (the deck's judged rules clean on its 126
windows), slack (setup +21.2 ps at SS, hold +6.0 ps at FF, both modes) and
clocks (clock slew 47.1 ps at TT against 60, port registers within 15.7 ps
of the mean).
It failed one: electrical, 8 pins over the 320 ps slew limit at SS in both
modes, worst ``u_current/current_slice[246]$_DFF_P_/D`` at 327.1 ps, then
``u_current/_5217_/Y`` at 324.5 ps, ``offer_data[73]``,
``current_slice[236]``, ``input7625/Y``, two loads of one subpel-lane net
and ``u_current/_5293_/Y`` at 320.1 ps.
The repair stage had repaired slew on the first route's wires with a margin
of 5%; the second route's wires on the current-slice broadcast came out a
little longer.
The flow's own timer on the final database found the same 8 pins.

The slew stage
--------------

A repair that adds or resizes cells would need another route.
``flow/eco_slew.tcl`` (new stage ``7_slew.odb`` between the repair route
and the final database) instead gives the driver of every pin over 300 ps
at SS, on the extracted wires, the SLVT flavour of its cell: the flavours of
a cell share its outline and pins, so no wire or placement changes and the
route stays as it is.
On B10's database it found 39 pins over 300 ps behind 10 drivers (4
``AO21x1`` of the current-slice registers, 2 ``BUFx5``, 3 subpel-lane scan
flops, the input buffer ``input7625``), swapped all 10, and left no pin over
300 ps, with setup +21.2 ps at SS and hold +6.0 ps at FF unchanged (flow
extraction).

Second sign-off: no verdict
---------------------------

``signoff run signoff/motion_estimator.toml --record -j 8`` on the slew
stage's final database (commit 7201a6b) was cut off about 80 minutes in by
a shutdown of the machine, before its verdict.
Its log, read while it ran, showed these checks passed by then: electrical,
slack, drc, clocks, sdc, constrained, macros, power, mutants, lvs, rtl and
gatesim; ir, routing, faults and the record had not finished.
This is not a sign-off: the run has no last line, and its log, its build
folder and the run's own record of its figures were lost with the machine
(they were under /var/cache and not yet copied into the project).
The same holds for the first sign-off's log and record: its figures above
are quoted from the log as it was read after the run.

Revision B: the respin's route in rounds
----------------------------------------

``make respin`` on this revision A (run beside the sign-off runs, 4 threads)
rewires 11 spare cells and 23 nets, as on B8. Its route check
(``flow/route_check.py``, now inside the respin stage) failed on every
attempt, and each failure named a cause that the next commit addressed:

.. list-table::
   :header-rows: 1

   * - Attempt (commit)
     - Result
     - Cause found
   * - 1 (ea8f44c): rounds, A's nets in a pair routed again
     - round 0: 20 pairs (M2 11, M3 9); round 1 (16 nets of A again): 17; stopped by hand
     - 6 pairs stood at the same place in both rounds, each between two VIA12 pads that the stand-in pins (``flow/respin_pins.py``) had widened toward an M3 track to 13 nm from a diagonal neighbour; the router checks no rule between two fixed shapes, and the pin-access check kept end and side spacing but not M2's 20 nm corner spacing
   * - 2 (a854406): corner spacing in the pin-access check
     - route failed: 2 stand-in pins without access point (DRT-0073)
     - no widening cleared the corner rule for those two pins
   * - 3 (362fa6c): a pin may run up to 36 nm past its track, and the final stage draws the whole pin
     - route failed: 4 router markers (M2 end-of-line keep-out)
     - a widened pin ended exactly 31 nm from a VIA23 on its track, and the keep-out counts a shape on its edge
   * - 4 (a91221d): more than 31 nm end to end
     - round 0: 12 pairs, none between two pads; round 1 (11 nets of A): 7; round 2 (18 nets of A) routed clean, then the final stage stopped on a net name with escaped brackets
     - ``flow/respin_final.tcl`` read the list as a Tcl list and lost the backslashes
   * - 5 (after the fix of the names), on the final database of the slew stage
     - round 0: 12 pairs, round 1: 7 (as attempt 4); round 2 was routing when the machine shut down, so no result
     - not known

The pairs of attempt 4 and later are all between a net that the round
routed and a held neighbour, the kind that B9's repair rounds met: the
scratch session's held special wiring gets no corner spacing from the
router. They fell from 12 to 7 over two rounds here, where B9's 355 nets
went from 34 to 26 to 33.

Own checks
----------

``make own-checks`` on the second final database passed (OWN CHECKS PASS):
four-state reset check, padding unit latency (first sample 10 to 13 cycles,
whole word 27 to 46), scan flush of all 9 chains (537 s), clock report at
SS (insertion 282.9 to 336.3 ps, mean 312.1, macros 282.9 to 333.3, skew
53.4 ps, port registers within 15.1 ps of the mean, clock slew at the sinks
51.1 ps) and at FF (mean 218.3 ps, skew 39.8 ps, port registers within
15.7 ps), spare distance (92 clusters, 2,116 cells, 1.95% of 108,302
instances, farthest row site 17.5 um), spare ties (4,048 of 4,048 inputs
tied through M2 or above), SLVT share (18.4%) and the feed points.
The same checks on the first final database gave the same figures.

``make route-check-bad`` ran for the first time: the router's checker around
``apb_paddr[2]`` (the first net that the repair changed) on the final
database passed (``ROUTE CHECK PASS``), and on a copy with an M3 segment of
that net laid over ``u_registers/net1016`` it found 7 markers between the
two nets (a short and end-of-line keep-outs) and printed ``ROUTE CHECK
FAIL``. The target first failed although the check had failed as it must:
``flow/route_check.py`` exits 0 after printing its FAIL line, and the
target read the exit status. Every caller now reads the verdict line, as
the route rounds always did; the check's exit status stays as it is until
the route stages are rebuilt, since it is an input of the clock move's
stage.

The hand-off views of revision A (``scripts/write_views.tcl``, one corner a
session: abstract LEF, Liberty at SS and FF, netlist, SPEF, SDC of each
mode, GDS) were written from the second final database into
``build/views/reva``, and were lost with the machine.

What B10 leaves
---------------

The chain routes the whole design twice: once for the repair to read
extracted wires, which in B9 and B10 left only a 2.5 ps hold miss at FF and
7 slew nets, and once after the repair. From an empty ``build/`` that is
about 5.4 h before sign-off (B9's stage times plus B10's), and the whole
``make signoff`` with both revisions does not fit a working day of the
machine. Commit 4027318 therefore repairs hold at global route with 15 ps of
margin (B9 lost 7.5 ps of hold from global to detailed route) and with the
inputs launched 20 ps early, as the repair stage did, and the repair stage
now repairs, and so routes the whole design again, only when the extracted
wires leave a setup or hold miss or a pin over 320 ps that the SLVT swap
would not bring under it.

