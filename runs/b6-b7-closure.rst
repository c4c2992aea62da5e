B6 and B7: revision A from an empty build folder to sign-off
============================================================

Run B6 built revision A from an empty ``build/`` (a link to a folder under
/var/cache) at commit 19bc113, whose flow files are those of a454b98, with
``NUM_CORES=8 make gds``.
It carries every closure change of B5 and, from the frozen RTL, the
sticky-clear fix and the synthesis that keeps register names.
Its sign-off run found the repair stage's route faulty, so run B7 took B6's
routed database through a corrected repair stage, fill and GDS again.
Timing and power that involve the fakeram macros rest on their typical-only
views and the configured macro power, so those figures are estimates.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage (8 threads)
     - Time
     - Result
   * - synthesis
     - 6 min
     - logic 13,596 um2 with the macros' 14,196 um2
   * - floorplan and grid
     - 3 min
     - core 297.3 x 198.2 um, starting utilization 47.2%, check passes
   * - global and detailed placement, spares, scan
     - 30 min
     - WNS +11.4 ps at SS with ideal clocks; 92 spare clusters, 2,116 cells
   * - clock tree and its repair
     - 16 min
     - setup +1.1 ps, hold +3.6 ps at FF (placement estimates)
   * - global route and its repair
     - 17 min
     - no overflow, setup +17.1 ps, hold +5.0 ps at FF
   * - detailed route
     - 88 min, peak 40.7 GB
     - 7 passes, markers 25,716, 3,094, 1,941, 41, 1, 1, 0
   * - repair on extracted wires
     - 5 min
     - before: setup +13.5 ps, hold +0.1 ps at FF; 7 slew nets buffered, 1 resize, 89 hold buffers
   * - route of the repaired nets
     - 12 min, peak 15.5 GB
     - 195 nets, 0 router markers
   * - fill, final database, GDS
     - 6 min
     - setup +13.9 ps, hold +5.0 ps at FF (flow extraction)

Wire length is 788,078 um (M2 153,493, M3 275,588, M4 192,605, M5 84,686,
M6 76,142, M7 5,564) with 1,084,486 vias, before the repair.

What B6's sign-off found
------------------------

The sign-off run of B6 (``signoff run ... --record -j 6``) passed the rtl
check for the first time (7 of 7 items, two sums of the padding unit rest on
20,000 random cycles), and equiv, crossings, gatesim, mutants and placement.
The lvs check failed:

::

   fail gds/wires: 18 wires, vias or pins of the database are missing from the GDS:
        on M2 at 122.556 13.455 um, on M2 at 214.314 13.923 um, ...
   fail shorts: 122 shorts: ..., u_axi_reader/_1840_ to u_axi_reader/net10945
        to u_padding/_03645_ to u_padding/_03668_, ...

Both came from the repair stage, which B4 had not run.

The shorts all touch a net of the repair (``net10945`` is a new hold
buffer's output).
The scratch routing session had held every other net as the last shape of its
wire, repeated once per shape, because ``dbWirePathItr`` refills one shape
object at every step and the script kept references to it.
The router therefore saw almost no obstacles, routed the repaired nets with no
marker, and ran ``net10945`` along M2 through the via stacks of ``_1840_``
and ``_03645_``.
``flow/route_held.py`` now copies each shape's layer, via and coordinates.

The missing pieces are the last 6 nm of M2 segments.
The router writes short end pieces as segments of their own, for example
``M2 ( 122550 13455 ) ( 122553 * 0 )`` after ``M2 ( 122409 13455 ) ( 122550 * )``.
The repair session saved its database after extraction, and extraction
reorders each wire into paths, which joined the piece to the segment before
it.
The GDS writer then draws the joined path with the piece's zero end
extension, so the earlier segment loses its own 9 nm extension past x = 122550.
Extraction now runs in a session of its own (``flow/eco_extract.tcl``), and
the repair session reads its SPEF, so no saved database has been extracted.
``flow/finish.tcl`` already wrote its database before extracting.

B7: the repair stage again
--------------------------

B7 (commit 7a469f8) reran the chain from B6's routed database.
The repair made the same changes (97 cells, 99 nets' wires destroyed) and the
scratch session now held 1,799,186 shapes.
The router found 278 markers in its first pass against the held wires and
none after its fourth, in 1,065 s at a peak of about 14 GB, and the lvs check
passed on B7's GDS (``--only lvs``, 7 of 7 items).
But setup at SS fell to -51.5 ps on one endpoint:

::

   u_tracker/u_subpel_lane/input_samples[280]$_DFF_P_/QN     126.2   468.7
   u_tracker/u_subpel_lane/wire10898/Y (HB1xp67_ASAP7_75t_R)  243.6   712.3   slew 462.0, load 19.9 fF
   ...
   u_tracker/u_subpel_lane/vertical[88]$_DFF_P_/D                    1330.9   slack -51.5

The slew repair had taken the hold cell ``HB1xp67`` as its repeater on all
seven nets, because the repair session freed the hold cells before any repair.
On B6's faulty route the net was short, and routed around the held wires it
carries 20 fF.
The hold cells are now freed only for the hold repair.

B8: the chain to the final database
-----------------------------------

B8 (commit 8c23a1d) reran the repair stage, its route, fill and the GDS from
B6's routed database.

.. list-table::
   :header-rows: 1

   * - Run
     - Repair
     - Route of the repair
     - Setup SS (ps)
     - Hold FF (ps)
     - lvs
   * - B6
     - 7 HB1xp67 repeaters, 1 resize, 89 hold buffers
     - 195 nets, 723 s, 15.5 GB, held wires lost
     - +13.9
     - +5.0
     - 122 shorts, 18 pieces missing
   * - B7
     - the same
     - 195 nets, 1,065 s, about 14 GB
     - -51.5
     - +5.0
     - passes
   * - B8
     - 7 BUFx2 repeaters, 1 resize, 89 HB4xp67 hold buffers
     - 195 nets, 1,053 s, 14.9 GB
     - +13.7
     - +5.0
     - see below

Slack is the flow's own extraction in ``flow/finish.tcl``.

Sign-off of B8
--------------

``signoff run signoff/motion_estimator.toml --record -j 12`` on B8's final
database, with nothing else routing.
Every check of the function group passed (bench 15 of 15 items, coverage,
mutants with survivors 101 and 103), and so did equiv, rtl (7 of 7, two sums
of the padding unit on 20,000 random cycles), crossings, gatesim, lvs (7 of
7), placement, grid and power.
The M6.W.3 markers of B4 are gone with the trunk rule at three times the
minimum width.
The drc check still finds 7 markers in its 126 windows:

::

   fail rule/M2.S.6: 3 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (59.71, 107.79), (55.75, 106.21), (75.81, 49.00)
   fail rule/M3.S.6: 2 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (140.39, 104.86), (218.47, 21.93)
   fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (115.52, 110.56), (115.55, 110.56)

Each lies within 0.4 um of a wire that the repair route laid
(``u_current/net6945`` twice, ``u_current/net10885``,
``u_tracker/u_subpel_lane/net10890``, and nets of the subpel lane's and
column 6's sum units), and B4, whose route was not repaired, had none of these
rules.
The scratch session's router reported no marker, so it does not judge corner
and end spacing between its new wires and the held special wiring.
This stays open in ``signoff/pending``.

The run took 6,006 s at 12 jobs and ended in ``SIGNOFF FAIL``: 25 checks
passed and four failed.
It read an empty pending list, so the four are failed rather than open; each
now has its row.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - slack
     - setup +13.7 ps at SS; hold -2.6 ps at FF on one of 36,276 endpoints, ``scan_in[0]`` to ``u_core_crossing/cfg_pending[40]`` SI
     - sign-off launches this input at 204.1 ps (the FF arrival of a column 6 register), the flow's SDC at the mean arrival of 220.0 ps
   * - clocks
     - slew 82.4 ps at TT against 60 at ``u_window/g_align[1].u_align/aligned[104]``, 1 of 17,570 clock pins
     - the flop hangs straight on the upper tree net ``clknet_2_0_0_clk_north_0_registers_net``
   * - routing
     - 27 rule markers (corner spacing 11 on M2, 11 on M3, 1 on M4; end of line 4 on M4)
     - mostly beside the repaired nets, as in the drc row
   * - drc
     - 7 markers
     - as above

Electrical passes on every corner and mode, so the slew margin of the
repairs before routing and the repair on extracted wires closed the 462 pins
of B4.
The drop analysis reads 1.64% on VDD (10.4 mV) and 2.05% on VSS (12.9 mV),
and power is 117.0 mW on the workload.
The figures are in ``runs/signoff.csv`` and the summary in
``runs/b8-signoff.log``.

The own checks (``make own-checks``, 1,393 s beside the sign-off run) all
passed on B8: four-state reset, padding latency, scan flush of all nine
chains (865 s), clock insertion and skew at SS and FF, spare distance, spare
ties (4,048 of 4,048 tied inputs on routed nets on M2 or above), SLVT share
(18.6%) and the feed points.

Pictures
--------

``runs/layout.png`` is B8's final database by unit (``make layout-picture``),
and ``runs/b8-density.png`` its placement density in 5 um tiles (mean 35%,
highest 80%, densest beside the current-block macro and in a band across the column
stripes).
