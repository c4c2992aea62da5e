Run B5: closure changes on a fresh synthesis, and the repair route
===================================================================

Run B5 took a fresh synthesis of the RTL at its freeze (056d736, 100,673
cells) through placement, tree and global route with the changes below.
Its detailed route was stopped by the machine's memory limit after 50
minutes, in the second pass with 3,522 markers left, when a second routing
job started beside it; it was not run again, because run B6 carries the
same layout changes on the netlist that sign-off judges.

Why B4's layout was replaced
----------------------------

B4's netlist turned out to be older than the frozen RTL.
The synthesis stamp in the working folder had been set back, so the
flow kept a netlist from before 056d736 (the result queue as a tail register
and an output register), and every later stage was built on it.
The rtl check then found 54 outputs and 3,192 register next states that it
could not prove.
B5 and later runs start from a synthesis made in the run itself.

Changes and their effect
------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Cause
     - Effect in B5
   * - outline fixed at 5,506 sites by 734 rows
     - the locked limits hold the outline since the RTL freeze
     - floorplan check passes, starting utilization 47.03%
   * - a second spare cluster in the 11 densest grid squares
     - 1.73% spares in B4
     - 91 clusters, 2,093 cells, 2.06% of placed instances
   * - 20% slew and capacitance margin in the repair before routing
     - 462 pins over the slew limit on extracted wires in B4
     - 377 buffers in 198 nets at placement, against 99 in 55 nets without margin in the last P run
   * - trunk rule at three times the minimum width, M6 and M7 only
     - 14 markers of M6.W.3 at trunk jogs in B4
     - not routed in B5, see B6
   * - window and padding macros fed one level higher when more than 10 ps late
     - latest macro 360 ps against 350 on extracted wires in B4
     - 6 of 11 macros raised, 386 to 434 ps estimated came to 340 to 354 ps

The placement itself came out at -59.0 ps (TNS -1.11 ns), against +4.4 ps
for the same RTL in the CI run of P4.
The worst path ran from ``u_padding/stage5_address[13]`` through a select
net with 75 loads, which the repair with slew margin had buffered in a chain
of four (place4464, place4463, wire7660, place4458: 287 ps).
The tree's repair recovered it (+0.4 ps after the tree, -3.9 ps after
global route, one endpoint).

The endpoint left at global route showed a placement cause:

::

    Startpoint: u_window/g_align[2].u_align/odd_first$_DFF_P_
    Endpoint: u_window/g_align[2].u_align/aligned[101]$_DFF_P_
     385.6  385.6   clock network delay (propagated)
     278.4 1278.4   clock network delay (propagated)
      -3.9   slack (VIOLATED)

The align stage's registers lay from the pair mouth down to the column
stripes (y from 17 to 140 um for ``g_align[2]``), so they fell into the
north group and the east group, whose leaves were 107 ps apart.
Run B6 puts every register of the window unit in the north group.

Tree
----

.. list-table::
   :header-rows: 1

   * - Tree (placement estimate, SS)
     - B5
     - B6 trial on B5's placement
   * - north group roots' input
     - 219, 225 ps (own tap buffer)
     - 179, 190 ps (trunk's end)
   * - latest group before balancing
     - 367 ps
     - 360 ps
   * - registers' mean after balancing
     - 365 ps
     - 355 ps
   * - latest macro
     - 380 ps
     - 370 ps
   * - setup / hold FF after the tree's repair
     - +0.4 / +4.4 ps
     - +7.4 / +4.6 ps

Repair route
------------

The repair stage on extracted wires (``flow/eco_timing.tcl``) changes a few
hundred nets.
Their route was tried three ways on B4's repaired database, with nothing
else routing.

.. list-table::
   :header-rows: 1

   * - Route of the repaired nets
     - Nets routed
     - Memory
     - Result
   * - ``detailed_route`` in a new session, all guides kept (B4)
     - every net: 1.19 million markers at 30% of the first pass
     - 46.7 GB at 80% of the first pass (8 threads)
     - stopped
   * - guides kept only for the nets without wires
     - 358 (track assignment 5,400 wires instead of 816,000)
     - 20.2 GB at 10% of the first pass (4 threads), and the same with ``MALLOC_ARENA_MAX=2``
     - stopped: memory follows the router's sweep of the die, not the nets
   * - scratch session from the DEF, every other wire held as special wiring (``flow/route_held.py``), then spliced (``flow/splice_routes.py``)
     - 283
     - 20.0 GB peak, 16 min 17 s (4 threads)
     - 0 markers; all 283 nets write back out identical to the router's DEF

The third is the repair route of the flow from run B6 on.
The router checks the new wires against the held ones, and no held wire can
move, so the other nets keep their wiring exactly.
