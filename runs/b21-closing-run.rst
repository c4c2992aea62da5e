B21: the closing run of release 1.1
===================================

``make signoff JOBS=12`` in a fresh clone of commit 4fdd7e6, with ``build/``
a link to an empty folder under /var/cache and the locked limits beside the
clone, on a machine (15 cores, 47 GB) where nothing else ran but the short
report scripts named below (hold cells, power by group), started at 18:09
UTC.
Release 1.1 is that commit. Every flow stage runs on 8 threads, a respin
stage on 4 and each ``signoff`` run with ``-j 12``. Timing and power that
involve the fakeram macros rest on their typical-only views and the
configured macro power, so those figures are estimates. Machine memory is
the used memory, sampled every 30 s; stage times come from the dates of the
stage outputs (each stage starts when the one before it ends).

Result: ``MAKE SIGNOFF PASS`` in 4 h 59 min (wall clock of ``make``, from
``/usr/bin/time -v``), with ``SIGNOFF PASS motion_estimator: 30 passed``,
``OWN CHECKS PASS``, ``SIGNOFF PASS motion_estimator_revb: 30 passed``,
``REVB OWN CHECKS PASS`` and the views of both revisions. The largest
process held 41.3 GB (maximum resident set, the detailed route); the
machine's used memory peaked at 41.1 GB in the sample at 19:46.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, grid
     - 7 min
     -
   * - placement, spares, scan
     - 21 min
     - placed database byte for byte B15's and B18's (SHA-256 ``352b2e84...``)
   * - clock tree, clock move, scan order, hold repair
     - 11 min
     - 919 hold buffers; database byte for byte B18's (``150f8972...``)
   * - global route and repair
     - 17 min
     - 559 hold buffers in the RSZ-0032 line (733 hold cells in the
       database); database byte for byte B18's (``988c41f6...``)
   * - detailed route
     - 61 min (router 54 min 27 s), machine peak 41.1 GB
     - markers 25,406, 3,154, 1,667, 43, 1, 1, 0
   * - clock move after the route, extraction, the repair stage's decision
     - 5 min (from 20:07 to 20:12)
     - ``ECO DECISION: no repair``; the whole design was routed once
   * - slew stage
     - 4 min
     - 4 drivers to SLVT
   * - SLVT to LVT (``make leakage``)
     - 18 min (1,027 s)
     - 19,950 SLVT cells, 1,270 on the clock network and 4 slew drivers
       kept; 18,585 swapped, 91 undone on the margin, 2 given back for slew;
       1,367 SLVT cells left; setup +10.2 ps at SS, hold +7.5 ps at FF
       (inputs 20 ps early)
   * - fill, final database, DEF, SPEF, GDS
     - 3 min (A's GDS at 20:36, 2 h 28 min after the start)
     - final database byte for byte B18's (``c84bc7a6...``)
   * - A's views (``make views VIEW_REVISIONS=reva``)
     - 3 min
     - equal to the committed ``views/reva``, byte for byte
   * - A's sign-off run (``--record -j 12``)
     - 47 min
     - ``SIGNOFF PASS motion_estimator: 30 passed`` at 21:28, 3 h 19 min after the start
   * - A's own checks
     - 12 min
     - ``OWN CHECKS PASS``
   * - revision B's synthesis and respin
     - 25 min
     - ``RESPIN ROUNDS PASS: round 1 checked clean``
   * - B's views (``make views VIEW_REVISIONS=revb``)
     - 5 min
     - equal to the committed ``views/revb``, byte for byte
   * - B's sign-off run (``--record -j 12``)
     - 46 min
     - ``SIGNOFF PASS motion_estimator_revb: 30 passed`` at 22:55, 4 h 47 min after the start
   * - B's own checks, layout and density pictures
     - 12 min
     - ``REVB OWN CHECKS PASS``; ``MAKE SIGNOFF PASS`` at 23:08

Every database of revision A's chain (placed, tree, global route, route,
clock move, decision, slew, SLVT swap and final) has the SHA-256 of run
B18's, which was built from commit 6fa2f00 with the same flow inputs, so
the views that B18 wrote and that are committed under ``views/reva`` are
those of this run's database (``rebuilt`` below).

Sign-off of revision A
----------------------

``signoff run signoff/motion_estimator.toml --record -j 12`` on the final
database (47 min; excerpt ``b21-signoff.log``): ``SIGNOFF PASS
motion_estimator: 30 passed; not applicable: frozen, antenna, levels,
record``. The lock check applied and passed, and ``rebuilt`` passed 5 of 5
(the LEF, both Liberty models and both SDC files that ``make views`` wrote
in this run equal the committed ones). Recorded figures: setup +10.2 ps at
SS, +162.7 at TT, +225.0 at FF; hold +7.5 ps at FF, +19.0 at TT, +32.9 at
SS; shift mode setup +730.4 ps at SS; slew at most 293.9 ps (limit 320);
clock slew 53.0 ps at TT (limit 60); port registers within 17.5 ps of the
mean; IR drop 1.63% on VDD and 2.04% on VSS; 115.2 mW; cell area 15,854
um2, 51.3% of the core; 791,195 um of wire and 1,081,638 vias; 101,245
cells synthesized (95,796 without buffers and ties); 2,128 cycles per block
on the workload and 1,278 on an interior row; lines 99.9%, branches 99.7%,
mutants 30 of 30 and 18 of 20; 72,872 timed endpoints. The rtl check
proves every compare point but one (``u_padding.line_sum[10]``, 20,000
random cycles). The deck ran on 126 of the die's 630 windows, as sign-off
draws them, with no marker in a judged rule (54,436 markers lie in the 16
rules that stock blocks break too, which the check does not judge). Every
figure equals run B18's.

A's own checks (``make own-checks``, 12 min): X check; padding bench
(first sample 10 to 13 cycles after the request, whole word 27 to 46);
scan flush (9 chains of 2,131, 2,131, 2,131, 2,130, 2,131, 2,131, 2,131,
2,130 flops on ``clk`` and 510 on ``pclk``, 17,556 of 17,556 scan flops,
430 s); clock report (``clk`` at SS 292.1 / 310.2 / 335.3 ps min / mean /
max, macros 306.1 to 333.8, skew 43.1 ps, 329 port registers within 17.5
ps of the mean; at FF 202.8 / 216.9 / 243.3, skew 40.5; ``pclk`` at SS
103.6 / 106.8 / 112.1, skew 8.5; at FF 65.3 / 68.4 / 73.4, skew 8.1); spare
distance (92 clusters, 2,116 cells, 1.99% of 106,116 instances, farthest
row site 17.5 um, limit 20); spare ties (4,048 of 4,048 tied inputs through
M2 or above); SLVT share (1,367 of 106,105, 1.3%); feed points:
``OWN CHECKS PASS``.

Hold repair cells by stage (``scripts/hold_cells.py`` on the stage
databases of this run)::

  database                                 hold cells   added removed standard cells
  build/flow/4_place.odb                            0       0       0         102960
  build/backend/5_cts.odb                         919     919       0         105125
  build/backend/6_grt.odb                        1652     733       0         106105
  build/backend/7_eco.odb                        1652       0       0         106105
  build/backend/7_slew.odb                       1652       0       0         106105
  build/backend/7_vt.odb                         1652       0       0         106105
  build/backend/8_final.odb                      1652       0       0         106105
  HOLD CELLS: 1652 added over the chain, 1652 in the last database

The tree stage added 919, the global route's repair 733 (its RSZ-0032 line
says 559 buffers; the rest are the resizer's other hold cells), and the
extracted wires none, since the repair stage decided on no repair: 1,652
in all, against 7,972 in release 1.0 (run B11, recounted the same way).

Hold slack at FF by class, global route against extracted wires, endpoints
under 40 ps at either (``scripts/hold_class_table.py`` on this run's
``6_grt_hold_classes.txt`` and ``7_eco_hold_classes.txt``, which are byte
for byte B18's)::

  class    endpoints worst before worst after mean drop 99% drop worst drop under 0 after
  scan_in          5         38.9         9.3      24.6     43.9       43.9             0
  within       16221         10.7        10.1       0.7      3.8       14.3             0
  across         468         18.0        12.0       2.2     14.6       21.9             0
  port           109         22.9        13.6       6.1     15.7       18.1             0
  macro          367         25.0         7.5       8.7     20.0       22.2             0
  data          3447         10.1         7.7       2.2     19.8       24.8             0

Power at SS by group (``scripts/power_report.tcl``, the command of ``make
power-report``, on the final database, its SPEF and the activity of A's
sign-off run in this clone; excerpt ``b21-power.rpt``), in mW::

  group              cells   internal  switching    leakage      total
  clock network       1270      5.934      3.879      0.380     10.193
  registers          17202     12.714      1.533      0.436     14.683
  combinational      85517      3.514      4.812      0.335      8.660
  spares              2116      0.361      0.000      0.010      0.371
  macros                11     29.596      0.000      1.418     31.014
  standard cells    106105     22.523     10.224      1.161     33.908

Standard-cell leakage 1.161 mW, 45.0% under release 1.0's 2.112 mW (run
B15, on the final database of B11); sign-off's power check 115.2 mW
(release 1.0: 117.3), which counts the macros' configured power.

Revision B
----------

``make revb-synth respin`` (25 min, synthesis of the patched RTL included;
4 threads a respin stage, at most 4.5 GB in one of them): round 0 rewired
the 11 spares on 23 nets (268 VIA12 of A kept, 11 new, 0 stand-ins under
40 nm) and its route check found 8 markers between two objects; round 1,
with those 8 as keep-outs, routed in 224 s and checked clean: ``RESPIN
ROUNDS PASS: round 1 checked clean``. The DEF, netlist and both SDC files
of revision B are byte for byte those of run B19's second respin, and its
SPEF differs only in its date line; the database file itself differs
(SHA-256 ``93171832...`` against ``c6d037a6...``). ``make views
VIEW_REVISIONS=revb`` wrote B's views (5 min; LEF, both Liberty models and both SDC files byte for byte the committed ``views/revb``).

``signoff run signoff/motion_estimator_revb.toml --record -j 12`` (46 min;
excerpt ``b21-signoff-revb.log``): ``SIGNOFF PASS motion_estimator_revb: 30
passed; not applicable: antenna, levels, faults, record``, the lock check
applied and passed, ``rebuilt`` 5 of 5, ``frozen`` 10 of 10 (its M1 layer
with the 11 listed exceptions). Recorded figures: setup +10.2 ps at SS,
+162.7 at TT, +224.9 at FF; hold +7.5 ps at FF, +19.0 at TT, +32.9 at SS;
shift mode setup +730.1 ps at SS; slew at most 293.9 ps; clock slew 53.0
ps; port registers within 17.5 ps of the mean; IR drop 1.62% on VDD and
2.04% on VSS; 115.1 mW; 791,470 um of wire and 1,081,956 vias on 105,988
signal nets, no marker in a judged rule (126 of 630 windows); 101,316 cells
synthesized from the patched RTL; 2,139 cycles per block on the workload,
1,278 on an interior row; 12 bench runs and 24 gate-level items; lines
99.9%, branches 99.7%, mutants 30 of 30 and 18 of 20; 72,876 timed
endpoints. The rtl check rests 2 of 53,257 compare points
(``u_padding.line_sum[10]``, column 5's ``u_slice_sad.slice_sum[12]``) on
20,000 random cycles. Every figure equals run B19's.

B's own checks (``make revb-own-checks``, 12 min): the new paths timed alone
(worst setup 78.5 ps and hold 46.0 ps at SS in func, 494.3 and 18.9 ps at FF
in func, 796.4 and 46.0 ps at SS in shift, 895.5 and 18.9 ps at FF in
shift); the XOR of the GDS layers through M1 against A (21 layers
identical); 11 spares rewired (at most 30); 24 touched nets changed, every
other net and section identical; the route check (no marker between two
objects in 9 boxes); the XOR on a copy with one cell moved failed (13 of 21
layers differ) and the count on 31 rewired spares failed, as they must; each
revision's bench on the other's RTL failed at the corner test, as it must:
``REVB OWN CHECKS PASS``.

Pictures
--------

``make layout-picture`` on A's final database: ``layout.png`` (the
README's picture) and ``b21-density.png`` (1,876 tiles of 5 um, mean
34.5%, max 79.8%, none above 80%). Both are byte for byte run B18's
pictures.

Before and after
----------------

Release 1.0's revision A is run B11 (commit 4027318; run B14 rebuilt it byte
for byte from a fresh clone of release 1.0's commit 8b6768b), its hold cells
recounted and its leakage measured in run B15 on the same final database;
release 1.0's revision B is run B12. Release 1.1 is this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1 target
     - Release 1.1 (B21)
   * - hold repair cells, all stages
     - 7,972 (tree 2,383, global route 5,455, extracted wires 134)
     - at most 2,500
     - 1,652 (919, 733, 0)
   * - placed standard cells
     - 112,325
     - at most 110,000
     - 106,105
   * - whole-design detailed routes in the chain
     - 2
     - 1
     - 1 (``ECO DECISION: no repair``)
   * - spares
     - 1.88% (2,116 of 112,336 instances)
     - 2.0% give or take 0.2, 20 um rule, ties on M2 or above
     - 1.99% (2,116 of 106,116); farthest site 17.5 um; 4,048 of 4,048 ties on M2 or above
   * - standard-cell leakage at SS (own report)
     - 2.112 mW
     - at least 25% lower
     - 1.161 mW, 45.0% lower
   * - total power at SS (sign-off)
     - 117.3 mW (B: 117.2)
     - at most 117.3 mW
     - 115.2 mW (B: 115.1 mW)
   * - clock: setup at SS, hold at FF (sign-off)
     - +17.0 ps, +2.1 ps (B: the same)
     - met (at least 0)
     - +10.2 ps, +7.5 ps (B: +10.2 ps, +7.5 ps)
   * - slew, clock slew at TT (sign-off)
     - 301.4 ps, 46.5 ps
     - at most 320, 60
     - 293.9 ps, 53.0 ps (B: the same)
   * - throughput, cycles per block on the workload
     - 2,128 (B: 2,139)
     - at most 2,314
     - 2,128 (B: 2,139)
   * - padding latency, first sample
     - 10 to 13 cycles
     - at most 14
     - 10 to 13 cycles
   * - cells synthesized
     - 101,245 (B: 101,316)
     - planned 100,000
     - 101,245 (B: 101,316)
   * - die, routed utilization
     - 59,999 um2, 52.4%
     - at most 60,000 um2, 47% at the start
     - 59,999 um2, 51.3%
   * - signal layers, wire
     - M2 to M7, 798,551 um
     - M2 to M7
     - M2 to M7, 791,195 um (B: 791,470 um)
   * - SLVT share
     - 17.8%
     - at most 32%
     - 1.3% (1,367 cells)
   * - insertion delay (latest pin), skew at SS (own report)
     - 335.3 ps, 51.5 ps
     - at most 350, 80
     - 335.3 ps, 43.1 ps
   * - static IR drop, VDD and VSS
     - 1.65%, 2.06%
     - within 3%
     - 1.63%, 2.04% (B: 1.62%, 2.04%)
   * - function: bench, coverage, mutants (sign-off)
     - pass; 99.9% lines, 99.7% branches; 30 of 30, 18 of 20
     - pass; at least 90%, 90%; 85%, 70%
     - the same figures (B: 12 bench runs; the same coverage and mutant figures)
   * - revision B
     - signed off (B12)
     - signed off
     - signed off in this run (30 passed)
