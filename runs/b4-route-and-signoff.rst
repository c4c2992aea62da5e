B4: detailed route, GDS and the first whole sign-off run
=========================================================

Run B4 took the tree and global route of ``b2-b4-clock-tree.rst`` (commit
835b183) through detailed routing (commit 8353029), fill, extraction and the
GDS, and then through the whole ``signoff run`` with ``--record`` (about 67
minutes, 4 jobs).
Everything ran on 8 threads.
Timing of the fakeram macros rests on their typical-only views, and their
power on the configured estimates, so those figures are estimates.

Detailed route
--------------

The first attempt went from 26,402 markers after the first pass to 3,370,
2,089, 230 and 93 after the 8th, and then stuck.
All 93 were Rect Only on M2, M4 and M5 at the via stacks of the five trunk
nets, whose rule doubled the width on every layer, and the 11th pass took
ten times as long as the 10th, so the run was stopped.
``flow/route.tcl`` now limits the trunk rule to M6 and M7, where the trunk
runs, and stops the router after 16 passes at most.

.. code-block:: text

   pass           0        1      2      3    4    5    6
   markers   26,221    3,157  1,869     53    7    7    0

The second attempt ended clean after 6 passes in 3,463 s, at a peak of
40 GB.
Wire length is 787,600 um (M2 154,800, M3 274,100, M4 188,000, M5 87,200,
M6 78,200, M7 5,300) with 1,076,124 vias.
The M2 and M3 reservations of the global route (0.5 and 0.4) are what
changed against run B1, whose first pass left 29,258 markers that were still
21,000 half way through the second.

Sign-off
--------

``SIGNOFF FAIL``: 8 checks passed, 5 are open with real misses, and 18 failed
only because their rows in ``signoff/pending`` still described the unrouted
design (``nothing fails under the pending row``).
Those rows are gone now.
The run's summary is in ``b4-signoff.log`` and its figures in
``signoff.csv``.

.. code-block:: text

   class        check        result
   timing       slack        setup -13.6 ps at SS (5 endpoints); hold -3.0 ps at FF (4 endpoints), both modes
   electrical   electrical   462 pins over 320 ps of slew at SS, 286 at TT, 336 at FF
   layout       drc          14 markers of M6.W.3 in 126 of 630 windows; 54,111 stock markers not judged
   logic        rtl          54 outputs and 3,192 register next states not shown equal to the RTL
   logic        structure    18 constant outputs and 2 unread inputs not listed (now listed, see below)
   passed       gatesim, equiv, crossings, placement, macros, grid, routing (0 markers), power,
                ir, lvs, corners, parasitics, clocks, sdc, constrained, exceptions, bench,
                coverage, mutants, faults, goals, size, design, lock

Slack by mode and corner, in ps:

.. code-block:: text

   mode   corner   setup    hold
   func   SS       -13.6    +16.9
   func   TT      +162.9     +7.0
   func   FF      +227.0     -3.0
   shift  SS      +781.3    +16.9
   shift  TT      +851.7     +7.0
   shift  FF      +881.9     -3.0

The worst setup paths run from ``u_window/g_align[2].u_align/shift`` to
``aligned`` (-13.6 ps) and in ``u_tracker/u_subpel_lane`` from
``input_weight_three`` to ``vertical`` (-9.2 ps); the worst hold paths from
``u_fill/win_wr_data`` to ``u_window/macro_write_data`` (-3.0 ps).
Our own extraction in ``flow/finish.tcl`` gave the same slacks to 0.1 ps.

Slew misses sit on a few nets with many loads (worst 411 ps at
``u_current/current_slice[237]``): ``repair_design`` after global route worked
on estimated wires, and the extracted ones are slower.
The 18 constant outputs are fixed by the interface (8-byte aligned read
addresses, bursts of at most 8 beats, reserved result bits) and the unread
inputs are the APB address's byte bits.
They are now listed under ``[[allow]]``, and ``--only structure`` passes.

The M6.W.3 markers lie at jogs of the trunk, whose M6 wires are twice the
minimum width, an even multiple that the deck forbids for vertical M6.
The rtl check matched 212 RTL registers to nothing in the final netlist,
among them ``u_axi_reader.route_read`` and ``beat_count``, which synthesis
renamed or merged; the outputs behind them were then compared over random
cycles and differed.
The cause is not known yet; the final netlist equals the synthesized one and
the bench passes on both from random starts.

Other figures
-------------

.. code-block:: text

   die 299.5 x 200.3 um, core 297.3 x 198.2 um, utilization 51.2%
   standard cells 106,044 (16,981 SLVT, 16.0%), cell area 15,774 um2
   power 115.9 mW at SS on the workload (macros 81.2 mW by the estimates, clock 9.8 mW)
   IR drop 12.1 mV, 1.92% of 0.63 V, fed at the 196 VDD and 168 VSS M8 landing points
   clk at SS: insertion 298.9 / 321.3 / 359.7 ps min / mean / max, skew 60.8 ps
   clk at FF: insertion 206.0 / 225.9 / 265.7 ps, skew 59.7 ps
   port registers within 16.2 ps (SS) and 19.2 ps (FF) of the mean; clock slew 38 ps
   spares 80 clusters, 1,840 cells, 1.73% of 106,055 instances, farthest site 17.5 um

The clock figures are from ``scripts/clock_report.tcl`` on the extracted
SPEF; only the latest window macro's pin misses 350 ps, by 9.7 ps.

Repair on extracted wires
-------------------------

``flow/eco_timing.tcl`` reads the routed database, extracts it, and repairs
slew, setup and hold with cells that already exist held in place.
On B4 it found 38 nets over the slew limit (44 buffers, 10 resizes), then
2 setup endpoints (one resize, one clone; +8.2 ps) and 91 hold endpoints
(88 buffers; +5.0 ps), 144 cells in 201 s, and routed the 149 changed nets
globally.
Its timing after repair rests on wire-load estimates for the changed nets
(EST-0027), so it is no result yet.
The detailed route of those nets (``flow/eco_route.tcl``) ran the router over
the whole design and was killed at 38.6 GB by the kernel while the sign-off
run was still using memory, and was stopped again at 46.7 GB in its
first pass.
The repair stages are therefore not yet in the chain to the final database.

Hand-off views
--------------

``make views`` wrote the abstract LEF, Liberty timing models at SS and FF
(one session a corner, 419 pins each), the netlist, the SPEF and the SDC of
B4's final database into ``build/views``.
No check reads them yet.
