B9: revision A from an empty build folder, with the repair route in checked rounds
==================================================================================

Run B9 built revision A from an empty ``build/`` (a link to a folder under
/var/cache, on a freshly set-up machine) in a clean clone of commit e19185d,
with ``make build/backend/8_final.gds``; every stage ran on 8 threads.
It carries three changes made from B8's sign-off findings: the router's
checker after the repair route, with the repair route in rounds
(``flow/route_check.py``, ``flow/route_rounds.sh``), registers moved off the
tree's upper nets (``flow/clock_move.py``, new stage ``7_clock.odb``), and a
20 ps hold margin on the inputs in the repair stage.
Timing and power that involve the fakeram macros rest on their typical-only
views, so those figures are estimates.

Result: the repair route did not converge, so B9 has no final database and
was not judged by ``signoff``. Its figures up to the repair route are below,
with the cause of the non-convergence and the next attempt.

What B8 left, and the changes
-----------------------------

B8's sign-off left four classes open (``runs/b6-b7-closure.rst``).

Routing and drc: 27 router rule markers and 7 deck markers beside nets that
the repair stage had routed again.
The scratch route (``flow/route_held.py``) holds every other net's wire as
special wiring, and its router reported no marker there.
``flow/route_check.py`` runs the router's own checker (``drt::check_drc``)
on the whole database once the new wires are spliced in, every wire a normal
one, in boxes over each routed net's wires; a marker between two objects is
checked again in a 6 um box of its own.
On B8's final database, a database known to hold the 27 markers, it found
exactly the 27 pairs of sign-off's routing check on the same 44 nets, plus
22 pairs that their own small box did not show again (at the work-cell
edges of the large boxes) and 224 markers with one source (wire ends cut at
box edges), and printed ``ROUTE CHECK FAIL`` (1,809 s, 9.9 GB, with the
pairs rechecked one after another; they are now rechecked in the five
sessions).
``flow/route_rounds.sh`` makes the repair route a sequence of rounds: route
the listed nets with every other wire held, splice, check; the nets in a
pair marker, held neighbours too, lose their wires and make the next round,
at most four. The stage writes its database only when a round checks clean.

Scan input hold: sign-off launches an input at the clock arrival of a
register it picks (204.1 ps at FF for ``scan_in[0]``), the flow's SDC at the
mean arrival (220.0 ps), so the repair saw that path 16 ps better.
``flow/eco_timing.tcl`` now launches the ``clk`` inputs (208 bits) and the
``pclk`` inputs (52 bits) 20 ps early for hold repair only.

Clock slew: three registers hung straight on nets of the tree's upper
levels, one of them over the 60 ps clock slew limit at TT in B8.

Stages
------

Times from the databases' dates against the start of the chain; memory is
the machine's used memory, sampled every 10 s, or the session's peak where
named.

.. list-table::
   :header-rows: 1

   * - Stage (8 threads)
     - Time
     - Result
   * - synthesis, floorplan and grid
     - 10 min
     - as B6
   * - global and detailed placement, spares, scan
     - 30 min
     - 92 spare clusters, 2,116 cells, 2.05% of 102,971 instances at placement, farthest row site 17.5 um
   * - clock tree and its repair
     - 17 min
     - setup +1.1 ps at SS, hold +3.6 ps at FF (placement estimates), as B6
   * - global route and its repair
     - 22 min
     - setup +17.1 ps at SS, hold +5.0 ps at FF, as B6
   * - detailed route
     - 105 min, machine peak 41.0 GB
     - markers 25,716, 3,094, 1,941, 41, 1, 1, 0, as B6; 1,084,486 vias
   * - clock move and its rounds
     - 13 min
     - 3 registers moved, 6 nets; round 0: 364 s route, 1 pair (M5 corner spacing), round 1: 2 nets clean
   * - extraction and repair on extracted wires
     - 8 min
     - before: setup +13.5 ps at SS, hold +11.2 ps at SS and -2.5 ps at FF; 7 slew nets buffered, 1 resize, 169 hold buffers (177 cells)
   * - repair route, rounds
     - see below
     - did not converge

The flow from the empty folder repeats B6 exactly up to the detailed route
(same slack, same marker counts in every pass), as a fixed thread count
should.

Clock move
----------

``flow/clock_move.py`` moved ``u_window/g_align[1].u_align/aligned[104]``
(B8's flop over the slew limit) onto ``clknet_leaf_46_clk_north_0_registers_net``
(29.1 um to its buffer), and two spare flops onto leaf nets of
``clk_east`` (18.2 and 16.8 um).
Round 0 routed the 6 nets in 364 s (one window of 18,585 um2, 9.2 GB); the
check (237 s) found one pair, M5 corner spacing between the column clock
``clknet_1_0_0_g_column[1]...column_clk`` and a ``clk_east`` leaf net; round 1
routed those 2 nets again (71 s) and checked clean (61 s).

Repair route in rounds
----------------------

.. list-table::
   :header-rows: 1

   * - Round
     - Nets routed
     - Route
     - Check
     - Pairs (nets in them)
     - Not acted on: artefacts, single-source
   * - 0
     - 355
     - 1,042 s, 18.3 GB
     - 958 s, 43 boxes, 16,088 um2
     - 34 (57): corner spacing 30, end of line 4; M2 12, M3 17, M4 5
     - 29, 333
   * - 1
     - 57
     - 923 s, 13.5 GB
     - 754 s, 35 boxes, 8,184 um2
     - 26 (35): corner spacing 26; M2 7, M3 18, M4 1
     - 15, 196
   * - 2
     - 35
     - 698 s, 10.0 GB
     - 498 s, 24 boxes, 5,712 um2
     - 33 (43): corner spacing 29, end of line 4; M2 7, M3 22, M4 4
     - 13, 111
   * - 3
     - 43
     - stopped by hand in its route
     -
     - not reached
     -

Every pair of rounds 0, 1 and 2 joins one net that the round routed and one
held net: none is between two routed nets, and none between two held
nets (counted from each round's net list and its marker report).
So the markers come from the scratch session alone, and the cause is the
one seen in B8: the held wires are special wiring, which the router takes as
fixed, and it does not keep corner spacing (20 nm corner to corner on M2 and
M3) between a fixed shape's corner and a new wire.
A round clears the pairs it sees, but the nets that it routes again meet
other held wires, so the count went from 34 to 26 and back to 33 instead of
going to zero; the fourth round was stopped as not converging, and large repeater nets of the slew repair
(``u_current/net7260``, ``u_tracker/u_subpel_lane/net10509``, ``net5093``,
``net6095``) carry most of the pairs of round 1.

Larger held shapes were not tried, by the rule's geometry: on an adjacent
track the normal spacing is legal along a parallel run, so a held wire end
lengthened by the corner spacing only moves the corner, and a held wire
widened by it closes the next track.

Trial: neighbours held as routed wires
--------------------------------------

A trial copy of ``flow/route_held.py`` (not committed) kept every net whose
cells all lie inside the windows and whose wire lies inside them as a normal
routed net (103,488 nets), and held only the others as special wiring, on
round 0's inputs (355 nets).
Round 0's window covers 55,078 of the die's 59,999 um2, so this is nearly a
whole-design route: 57 min to its stop at a peak of 40.7 GB on 8 threads
(alone on the machine).
The router's first passes left 809 and then 217 markers, and its third pass
stopped with DRT-1231 (``u_fill/markers[1][14]$_DFFE_PP_/D`` has no access
point), a pin of a net that the round did not route.
So the trial gave no database to check, and at this window size it costs
about as much memory as the main route.

Next attempt
------------

Hold the neighbours as normal routed wires, which the router checks by
every rule, but only near the routed nets: windows of a few um around each
routed net's guide instead of one window over most of the die, so that the
session stays small, and the nets of pins without access points (DRT-1231)
lose their wires and join the routed list, as the trial's stop suggests.
The other option is the router's incremental mode over the whole routed
database, run alone; run B4's repair route of that kind reached 46.7 GB at 8
threads before it was stopped, against the machine's 47 GB, so it needs
fewer threads.

Not done in B9
--------------

No final database, GDS, sign-off run, own checks on a final database,
respin of revision B or hand-off views: each needs revision A's final
database. The sign-off figures of revision A remain those of run B8
(``runs/b6-b7-closure.rst``), and the README's targets table stays B8's.
