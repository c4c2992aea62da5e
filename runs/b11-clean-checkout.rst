B11: make signoff from a clean checkout
=======================================

Run B11 is ``make signoff JOBS=12`` in a clean clone of commit 4027318 on
a new machine, with ``build/`` a link to an empty folder under /var/cache:
revision A's flow from synthesis to GDS, the whole ``signoff`` run of A with
``--record``, A's own checks, then revision B's synthesis and respin.
Every flow stage ran on 8 threads, as ``flow/backend.mk`` pins them.
Timing and power that involve the fakeram macros rest on their typical-only
views, so those figures are estimates.

The change it tried
-------------------

Runs B9 and B10 routed the whole design twice: once so that the repair
stage could read extracted wires, which left only a 2.5 ps hold miss at FF
and 7 slew nets, and once after that repair. Commit 4027318 repairs hold at
global route with 15 ps of margin, where it had 5 (B9 lost 7.5 ps of hold at
FF from global to detailed route), with the inputs launched 20 ps early as
the repair stage launches them (``flow/hold_inputs.tcl``), and the repair
stage on extracted wires now repairs, and so routes the whole design again,
only when the extracted wires leave a setup or hold miss, or a pin over
320 ps that the SLVT swap of the slew stage would not bring under it
(``flow/eco_timing.tcl``, its decision; ``flow/slew_swap.tcl``).

Stages
------

Times from the databases' dates and the stage logs; memory is the machine's
used memory, sampled every 30 s.

.. list-table::
   :header-rows: 1

   * - Stage (8 threads)
     - Time
     - Result
   * - synthesis, floorplan and grid
     - 5 min
     - 27,989 um2 of cells at the floorplan (48%)
   * - global and detailed placement, spares, scan
     - 16 min
     - 29,733 um2, 50%
   * - clock tree and its repair
     - 8 min
     - 30,287 um2, 51%
   * - global route and its repair
     - 53 min (hold repair 40 min)
     - before repair: setup -22.4 ps at SS, hold -11.6 ps at FF; 121 slew buffers, 2 setup buffers, 4,940 hold buffers for 5,534 endpoints under 15 ps (inputs 20 ps early), area +1.8%; after: setup +17.1 ps at SS, hold +25.0 ps at SS and +12.7 ps at FF; no overflow (M2 38.4%, M3 39.0%)
   * - detailed route
     - 58 min (3,502 s), machine peak 41.3 GB
     - markers 25,980, 3,213, 1,829, 41, 4, 3, 3, 0
   * - clock move and its rounds
     - 7 min
     - 3 registers moved (one of them logic: ``u_window/g_align[1].u_align/aligned[104]``), 6 nets; round 0 checked clean
   * - extraction and the repair stage's decision
     - 4 min
     - setup +16.6 ps at SS, hold +14.7 ps at SS and -3.1 ps at FF (-5.2 ps with the inputs 20 ps early); 11 drivers over 300 ps, none over 320 ps after the trial swap; decision: repair (hold)
   * - repair on extracted wires
     - (in the above)
     - 9 slew buffers, 1 resize, 134 hold buffers for 137 endpoints under 10 ps at FF (144 cells, 289 nets without wires)
   * - route of the whole design (``flow/eco_reroute.tcl``)
     - 59 min (global route 5 min, detailed route 3,516 s), peak 44.1 GB (``/usr/bin/time``)
     - 111,836 wires destroyed, 289 nets that the repair changed; markers 26,214, 3,247, 1,914, 38, 1, 1, 0
   * - slew stage
     - 3 min
     - setup +17.0 ps at SS, hold +21.7 ps at SS and +2.1 ps at FF; 2 pins over the slew limit and 34 over 300 ps at SS; 7 drivers to SLVT; then 5 pins over 300 ps, none over 320 ps
   * - fill, final database, GDS
     - 3 min
     - setup +17.0 ps at SS, hold +21.7 ps at SS and +2.1 ps at FF (flow extraction); 890,881 fill cells; area 30,882 um2, 52%

What the single route gave
--------------------------

The margin at global route did not hold: hold at FF fell from +12.7 ps on
the global route's estimate to -3.1 ps on the extracted wires, 15.8 ps,
where B9 lost 7.5 ps from +5.0 ps.
``scripts/hold_paths.tcl`` on the clock move's database with the repair
stage's SPEF found 135 endpoints under 10 ps at FF (137 with the inputs
20 ps early): 116 end at a scan flop's SI, 106 of those in the column
stripes (42 in column 3, 28 in column 0), and 19 at data pins. Shift paths
carry little data delay beyond their hold buffers, so their hold follows
the skew between two leaf clock pins, and the extracted leaf wires at FF
give a different skew from the global route's estimate of the same wires. The
worst endpoint, -3.1 ps, is the SI of ``spare_40_flop_3``, one of the three
flops that the clock move put onto a leaf net after the global route's
repair (39 ps later clock than its launching flop); with the inputs 20 ps
early the worst is ``scan_in[1]`` to column 6's ``row_sum[6]`` SI at
-5.2 ps. A larger margin at global route buys hold buffers on every short
path for the few whose skew changes, and cannot see the clock move at all.

So the repair stage repaired, and the whole design was routed again as in
B10; the chain costs the same two routes, plus 4,940 hold buffers placed
at global route where 5 ps of margin needed far fewer.

The flow's own timer after the second route read setup +17.0 ps at SS and
hold +2.1 ps at FF; the repair's 10 ps of hold margin on wire-load
estimates for the new nets came out as 2.1 ps on the new route's wires.

Layout and placement density of the final database (``make
layout-picture``); the layout by unit is ``runs/layout.png``:

.. image:: b11-density.png
   :width: 480

1,876 tiles of 5 um, mean 35.8%, highest 81.4%, 5 tiles above 80%.

Sign-off of revision A
----------------------

``signoff run signoff/motion_estimator.toml --record -j 12`` (inside
``make signoff``, about 36 min from the GDS to its verdict) ended in ``SIGNOFF PASS
motion_estimator: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
levels, record`` (``runs/b11-signoff.log``; the figures it recorded are in
``runs/signoff.csv``). The clone held no copy of the locked limits beside
it, so the lock check there had nothing to compare; in the project's own
checkout ``signoff run signoff/motion_estimator.toml --only lock`` passes,
and the locked files are unchanged.

.. list-table::
   :header-rows: 1

   * - Check
     - Figures (from the run's report)
   * - slack
     - setup +17.0 ps at SS (``u_tracker/u_subpel_lane/vertical_fraction_x[0]`` to ``predicted[167]``), +154.7 ps at TT, +218.2 ps at FF; hold +21.7 ps at SS, +15.9 ps at TT, +2.1 ps at FF (``u_tracker/u_subpel_lane/input_samples[144]`` QN to ``u_window/macro_address[24]`` SI, a scan shift path); the same in mode shift for hold; 72,872 timed endpoints
   * - electrical
     - no pin over 320 ps in any mode or corner; worst ``u_window/g_align[3].u_align/_3529_/A`` 301.4 ps at FF, 301.3 ps at SS; capacitance at most 16.7 fF against 23.04
   * - clocks
     - clock slew 46.5 ps at TT against 60; port registers within 15.6 ps (SS), 14.2 ps (TT), 15.9 ps (FF) of the mean arrival against 50; mean arrival of clk 313.0 ps at SS, 251.3 ps at TT, 219.1 ps at FF
   * - routing, drc
     - 0 violations, opens or shorts on 112,199 signal nets; 798,551 um of wire, 1,111,285 vias; the deck's judged rules clean on its 126 windows (54,382 markers in 16 rules that stock blocks break too, not judged)
   * - ir, power
     - 1.65% (10.4 mV) on VDD, 2.06% (13.0 mV) on VSS; 117.3 mW at SS on the workload, 81.2 mW of it the macros' configured power
   * - placement, size
     - die 299.5 x 200.3 um (59,999 um2), 112,325 cells placed, 52.4% utilization; 101,245 cells synthesized
   * - function
     - bench, gatesim (22 items), coverage (lines 99.9%, branches 99.7%), mutants (30 of 30, controls 18 of 20; survivors 101 and 103 as listed in the README), rtl (2 of 53,423 compare points on 20,000 random cycles), equiv, lvs, faults (3 of 3)

Own checks of revision A
------------------------

``make own-checks`` (inside ``make signoff``) passed (``OWN CHECKS PASS``):
four-state reset check; padding unit latency (first sample 10 to 13 cycles,
whole word 27 to 46); scan flush of all 9 chains, 17,556 scan flops (299 s);
clock report at SS (clk: insertion 283.8 to 335.3 ps, mean 313.0, macros
283.8 to 335.3, skew 51.5 ps, port registers within 15.6 ps of the mean;
pclk: mean 106.4 ps, skew 8.0 ps) and at FF (clk: mean 219.1 ps, latest
243.0 ps, skew 40.4 ps, port registers within 15.9 ps; pclk: skew 6.4 ps);
spare distance (92 clusters, 2,116 cells, 1.88% of 112,336 instances,
farthest of 2,890,708 row sites 17.5 um); spare ties (4,048 of 4,048 tied
inputs through M2 or above); SLVT share (19,953 of 112,325 standard cells,
17.8%); the feed points (196 VDD and 168 VSS sources on 28 M7 straps each).

Revision B on B11's final database
----------------------------------

``make revb-synth`` ran beside A's flow; ``make respin`` (4 threads) on
A's final database rewired 11 spare cells and 23 nets, and its route in
rounds converged for the first time: round 0 routed the 23 nets (149 s) and
the route check found 13 markers between two objects; round 1 routed them
with 13 nets of A again (36 nets, 155 s), 1 marker; round 2 (37 nets with
14 of A, 158 s) checked clean (``RESPIN ROUNDS PASS: round 2 checked
clean``), in about 24 minutes. ``make respin-check``: the XOR of every GDS
layer through M1 and the macro placements passed (``BASE LAYERS PASS: 21
layers identical``), 11 spares rewired (at most 30), 38 touched nets
changed and every other net and section identical, route check clean.

``signoff run signoff/motion_estimator_revb.toml --record -j 12`` on B's
database ended in ``SIGNOFF FAIL motion_estimator_revb: 25 passed; failed:
frozen, routing, drc``:

- frozen, item layer/M1: 11 changes, each a new VIA12 on a rewired spare
  pin, for example ``u_core_crossing.pad_wait`` at (94.149, 36.333) um. A
  VIA12's bottom enclosure is on M1, so the check counts the new cut as a
  change of M1, although the merged M1 shapes are the same (the XOR above)
  and V1 is a layer that a metal-only revision changes. The check cannot
  express that, so the item stands in ``signoff/pending`` with a reason
  that starts with ``tool:``, and the XOR stands in for it. The other 8
  items pass.
- drc: 16 markers of V1.M2.EN.2 (enclosure of V1 by M2 on one side, 5 nm),
  each one 18 nm V1 cut, all in the area of the rewired spares and nets. The
  respin's stand-in pins are 18 nm tall M2 around the cut, and the router's
  checker in the rounds read those, not the M2 that the final stage draws;
  the cut-by-cut cause is not yet traced. This is a real miss of B's layout
  and stands in ``signoff/pending`` with its figure.
- routing, item rules: 61 markers of Min Area on M2 on 25 nets, 24 of them
  among the 37 nets that the respin's last round routed (the first at the
  place of a V1.M2.EN.2 marker); small M2 pieces at the respin's VIA12
  spots are the likely cause, not yet traced, and stand in
  ``signoff/pending``. Opens, shorts, the die edge and the top layer pass.

Every other check of B that applied passed, among them rtl and equiv against the patched
RTL, bench (16 of 16; 2,139 cycles per block on the workload), gatesim (24
items), slack (setup +17.0 ps at SS, hold +2.1 ps at FF, as A), electrical,
clocks, ir, power, lvs and the goals (``runs/b11-signoff-revb.log``).
Revision B is not signed off.

Not done in B11
---------------

- ``make signoff`` did not reach its last line: after B's sign-off it runs
  B's own checks, the layout picture and the views, and it was stopped by
  hand during B's own checks to land this record. By then
  ``make respin-timing`` had passed at SS in func (worst setup 113.6 ps,
  hold 42.8 ps on the new paths), at FF in func (510.2 ps, 16.6 ps) and at
  SS in shift (797.1 ps, 42.8 ps); FF in shift was cut off by the stop (its
  log has no verdict), and the rest of B's own checks did not run. The layout picture was
  made separately with ``make layout-picture`` from A's final database.
- The hand-off views of this revision A were not written.
- B's 16 V1.M2.EN.2 and 61 Min Area markers were not traced or fixed, and
  B's sign-off was not run again with the pending rows.
