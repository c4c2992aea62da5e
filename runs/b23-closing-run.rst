B23: the closing run of release 1.2
===================================

Release 1.2 mends three faults of the register file and the core crossing in
both revisions (a ``COMMIT`` in the cycle of the acknowledgement was taken
without ``COMMIT_LOST``, a link reset that leaves the two flops of a
handshake one ``clk`` edge apart could make a used set pending again after
``presetn`` alone, and ``CONTROL`` and ``STATUS`` writes ignored
``apb_pstrb``) and holds the scan flops' SE pins at 1 in the shift SDC in
place of ``scan_en``, whose constant had stopped the rising edge at every
clock gate. B23 lays the new RTL out from scratch and signs both revisions
off.

The run is a fresh clone of commit f57f7d1, with ``build/`` a link to an
empty folder under /var/cache and the locked limits beside the clone, on a
machine with 15 cores and 47 GB, started at 08:57 UTC. Revision A's flow ran
as ``make build/backend/8_final.gds`` (8 threads a stage) while CI ran on a
clean clone of the same commit beside it until 09:28. Then the parts of
``make signoff`` ran by hand so that they could overlap: A's views, A's
``signoff`` run (``-j 8``) beside A's own checks and B's synthesis and
respin, then B's views and B's ``signoff`` run (``-j 8``), B's own checks
and the pictures. The committed views of each revision were replaced by the
ones this run wrote before that revision's ``signoff`` run (commits f552229
and d60d3c8), and the clone's copies were updated to match; the clone also
took the respin's pin fix and B's ``frozen.except`` list as committed
(1d56b7b, a1fb286), and nothing else changed in it. Machine memory
is the used memory, sampled every 30 s; stage times come from the dates of
the stage outputs. Timing and power that involve the fakeram macros rest on
their typical-only views and the configured macro power, so those figures
are estimates.

Result: ``SIGNOFF PASS motion_estimator: 30 passed``, ``OWN CHECKS PASS``,
``SIGNOFF PASS motion_estimator_revb: 30 passed`` and ``REVB OWN CHECKS
PASS``, with the views of both revisions equal to the committed ones
(``rebuilt`` 5 of 5 each), 4 h 04 min after the start. The machine's
used memory peaked at 41.0 GB in the sample at 10:28, during the detailed
route (router peak 40.7 GB).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, grid
     - 5 min
     - 47.1% starting utilization (floorplan log)
   * - placement, spares, scan
     - 16 min
     - 102,559 standard cells placed
   * - clock tree, clock move, scan order, hold repair
     - 8 min
     - 781 hold buffers
   * - global route and repair
     - 17 min (global route 994 s)
     - 729 hold cells (681 in the RSZ-0032 line); no overflow; setup
       -12.3 ps at SS on the estimate, at ``u_current/taken`` from
       ``cur_valid`` through a hold buffer of the port class, hold +10.0 ps
       at FF
   * - detailed route
     - 62 min (router 55 min 27 s), machine peak 41.0 GB
     - markers 25,740, 2,913, 1,607, 38, 5, 5, 0
   * - clock move after the route, extraction, the repair stage's decision
     - 4 min
     - setup +8.6 ps at SS, hold +0.6 ps at FF (inputs 20 ps early), no pin
       over 320 ps: ``ECO DECISION: no repair``; the whole design was routed
       once
   * - slew stage
     - 3 min
     - 5 drivers to SLVT
   * - SLVT to LVT (``make leakage``)
     - 16 min (895 s)
     - 19,431 SLVT cells, 1,261 on the clock network and 5 slew drivers
       kept; 17,916 swapped, 247 undone on the margin, none given back;
       1,515 SLVT cells left; setup +10.0 ps at SS, hold +0.6 ps at FF
   * - fill, final database, DEF, SPEF, GDS
     - 4 min (A's GDS at 11:12, 2 h 15 min after the start)
     - final database SHA-256 ``c4e966c5...``
   * - A's views (``make views VIEW_REVISIONS=reva``)
     - 4 min
     - committed as ``views/reva`` (commit f552229)
   * - A's sign-off run (``--record -j 8``)
     - 52 min, beside A's own checks and B's respin
     - ``SIGNOFF PASS motion_estimator: 30 passed`` at 12:13
   * - A's own checks
     - 14 min
     - ``OWN CHECKS PASS``
   * - revision B's synthesis and first respin
     - 4 min and 18 min
     - ``RESPIN ROUNDS FAIL: no new keep-out`` (below)
   * - B's second respin, after the fix of commit 1d56b7b
     - 24 min
     - ``RESPIN ROUNDS PASS: round 2 checked clean``
   * - B's views (``make views VIEW_REVISIONS=revb``)
     - 4 min
     - committed as ``views/revb`` (commit d60d3c8)
   * - B's first sign-off run (``--record -j 8``)
     - 7 min, stopped
     - ``FAIL frozen 9 of 10``: two more nets with a new VIA12 than
       ``frozen.except`` listed (below)
   * - B's sign-off run (``--record -j 12``)
     - 37 min
     - ``SIGNOFF PASS motion_estimator_revb: 30 passed`` at 13:01, 4 h 04
       min after the start
   * - B's own checks
     - 18 min, beside B's sign-off run
     - ``REVB OWN CHECKS PASS``
   * - layout and density pictures
     - 1 min
     - ``runs/layout.png``, ``runs/b23-density.png``

Sign-off of revision A
----------------------

``signoff run signoff/motion_estimator.toml --record -j 8`` on the final
database (52 min; excerpt ``b23-signoff.log``): ``SIGNOFF PASS
motion_estimator: 30 passed; not applicable: frozen, antenna, levels,
record``. The lock check applied and passed, and ``rebuilt`` passed 5 of 5.
Figures from its report: setup +10.0 ps at SS, +142.1 at TT, +210.5 at FF;
hold +0.6 ps at FF (``u_fill/win_wr_data[5]`` to the window's write-data
register ``u_window/macro_write_data[5]``), +18.8 at TT, +35.6 at SS; shift mode setup +582.7
ps at SS; slew at most 308.1 ps at FF and 297.5 ps at SS (limit 320); clock
slew 39.9 ps at TT (limit 60); port registers within 16.9 ps of the mean at
SS (limit 50); IR drop 1.50% on VDD (9.4 mV) and 1.77% on VSS (11.1 mV);
115.0 mW, 81.2 mW of it the macros' configured power; cell area 15,782 um2,
51.2% of the core; 785,264 um of wire and 1,075,181 vias, 0 open of 105,434
signal nets, no router marker; 100,896 cells synthesized (95,530 without
buffers and ties); 2,128 cycles per block on the workload and 1,278 on an
interior row; 11 bench runs and 22 gate-level items; lines 99.9%, branches
99.7%; mutants 29 of 30 and 18 of 20; 72,874 timed endpoints. The rtl
check rests 1 of 53,252 compare points (``u_padding.line_sum[10]``) on
20,000 random cycles. The deck ran on 126 of the die's 630 windows, as
sign-off draws them, with no marker in a judged rule (54,645 markers lie in
the 15 rules that stock blocks break too, which the check does not judge).

The new survivor is mutant 13, ``write_access`` inverted in
``status_write``: after a ``STATUS`` write that strobes byte 1, the clear
would be repeated on every idle cycle until the next transfer, and no run
left the bus idle after a clear while a sticky bit was set again. Commit
4d2685c, after this run, adds that case to the ``apb_clear`` run; on a copy
of the RTL with the mutation the run fails (``STATUS after error responses
with the bus idle since the clear reads 0x00000000, expected 0x00000100``),
and all 11 runs pass on A's RTL and all 12 on B's. The sign-off runs of this
record ran the bench as it was at f57f7d1.

A's own checks (``make own-checks``, 14 min beside the sign-off run): X
check; padding bench (first sample 10 to 13 cycles after the request, whole
word 27 to 46); scan flush (8 chains of 2,130 or 2,131 flops on ``clk`` and
510 on ``pclk``, 17,552 of 17,552 scan flops, 625 s); clock report (``clk``
at SS 286.6 / 315.6 / 341.3 ps min / mean / max, skew 54.7 ps, 327 port
registers within 16.9 ps of the mean; at FF 202.0 / 221.2 / 252.3, skew
50.3; ``pclk`` at SS 101.5 / 104.5 / 108.6, skew 7.2; at FF 64.0 / 67.1 /
70.8, skew 6.8); spare distance (91 clusters, 2,093 cells, 1.98% of 105,545
instances, limit 20 um); spare ties (4,004 of 4,004 tied inputs through M2
or above); SLVT share (1,515 of 105,534, 1.4%); feed points: ``OWN CHECKS
PASS``.

Hold repair cells by stage (``scripts/hold_cells.py`` on the stage
databases of this run)::

  database                                 hold cells   added removed standard cells
  build/flow/4_place.odb                            0       0       0         102559
  build/backend/5_cts.odb                         781     781       0         104578
  build/backend/6_grt.odb                        1510     729       0         105534
  build/backend/7_eco.odb                        1510       0       0         105534
  build/backend/7_slew.odb                       1510       0       0         105534
  build/backend/7_vt.odb                         1510       0       0         105534
  build/backend/8_final.odb                      1510       0       0         105534
  HOLD CELLS: 1510 added over the chain, 1510 in the last database

Hold slack at FF by class, global route against extracted wires, endpoints
under 40 ps at either (``scripts/hold_class_table.py`` on this run's
``6_grt_hold_classes.txt`` and ``7_eco_hold_classes.txt``)::

  class    endpoints worst before worst after mean drop 99% drop worst drop under 0 after
  scan_in          5         41.6        11.5      35.4     50.5       50.5             0
  within       16256         11.7        11.7       0.8      3.9       19.4             0
  across         502         18.0        14.2       2.2     15.4       22.3             0
  port           142         23.7        11.5       8.0     20.2       20.8             0
  macro          337         25.1         7.8      13.9     26.3       33.8             0
  data          3710         10.0         0.6       3.2     23.4       33.1             0

The data class carries the worst endpoint, the window's write-data register
at 0.6 ps, which is also sign-off's worst hold at FF. It had 25.0 ps at
global route, well above the class's 10 ps margin, and lost 24.3 ps to the
extracted wires, more than the class's 99% drop of 23.4 ps (worst 33.1), so
it met by a thin amount that no margin planned.

Power at SS by group (``scripts/power_report.tcl``, the command of ``make
power-report``, on the final database, its SPEF and the activity of A's
sign-off run; excerpt ``b23-power.rpt``), in mW::

  group              cells   internal  switching    leakage      total
  clock network       1261      5.862      3.851      0.378     10.091
  registers          17202     12.711      1.488      0.435     14.635
  combinational      84978      3.466      4.802      0.336      8.604
  spares              2093      0.357      0.000      0.010      0.367
  macros                11     29.596      0.000      1.418     31.014
  standard cells    105534     22.396     10.142      1.159     33.697

Standard-cell leakage 1.159 mW, 45.1% under release 1.0's 2.112 mW.

Revision B
----------

``make revb-synth respin`` synthesized B's patched RTL (4 min) and respun
A's final database. Round 0 rewired the 11 spares on 23 nets (282 VIA12 of
A kept, 13 new, 0 stand-ins under 40 nm) and its route check found 10
markers between two objects. Round 1 routed with those 10 as keep-outs and
left one, a Corner Spacing on M2 between the new pin of
``u_registers/apb_prdata_9_next`` (a new VIA12 on ``spare_2_or2_1/Y``) and
the VIA12 of ``u_registers/_1586_``, at the same box as in round 0, so the
rounds stopped (``RESPIN ROUNDS FAIL: no new keep-out``). A keep-out is a
routing obstruction and does not move a pin, and the pin script's model of
the neighbour's via had placed its M2 9 nm further away than the marker
shows. Commit 1d56b7b makes each M2 marker of an earlier round an M2 shape
that new vias and pin spans keep clear of; the new via then moves one track
up, to 12.033 um.

The second respin: round 0 as before (10 markers); round 1 with 10
keep-outs left one new marker, a Corner Spacing on M3 between the new wire
of ``spare_2_low`` and ``u_registers/_1610_``; round 2 with 11 keep-outs
checked clean: ``RESPIN ROUNDS PASS: round 2 checked clean`` (24 min, 4
threads a respin stage). ``make views VIEW_REVISIONS=revb`` wrote B's views
(4 min).

The first ``signoff run signoff/motion_estimator_revb.toml --record -j 8``
failed its frozen check: ``fail layer/M1: 2 changes:
u_registers.snapshot_capture (VIA12 new at 68.715 11.187),
u_registers.status_read_select (VIA12 new at 63.585 11.997)``. The check
counts a new VIA12 on a rewired output pin as a change of M1, and
``frozen.except`` names each net that gains one; on this layout the respin
gives 13 nets a new VIA12 where release 1.1's gave 11, the list in
``respin_vias.txt``. The run was stopped, the two nets were added to the
list (the XOR of every layer through M1 stands behind all 13), and the run
started again.

``signoff run signoff/motion_estimator_revb.toml --record -j 12`` (37 min;
excerpt ``b23-signoff-revb.log``): ``SIGNOFF PASS motion_estimator_revb: 30
passed; not applicable: antenna, levels, faults, record``, the lock check
applied and passed, ``rebuilt`` 5 of 5, ``frozen`` 10 of 10 (its M1 layer
with the 13 listed exceptions, 0 listed names that match no change).
Figures from its report: setup +10.0 ps at SS, +142.1 at TT, +210.5 at FF;
hold +0.6 ps at FF, +18.8 at TT, +35.6 at SS; shift mode setup +582.7 ps at
SS; slew at most 308.1 ps; clock slew 39.9 ps; port registers within 16.9
ps of the mean; IR drop 1.50% on VDD and 1.77% on VSS; 114.9 mW; 785,474 um
of wire and 1,075,477 vias, 0 open of 105,443 signal nets, no marker in a
judged rule (126 of 630 windows); 100,988 cells synthesized from the
patched RTL (95,634 without buffers and ties); 2,139 cycles per block on
the workload, 1,278 on an interior row; 12 bench runs and 24 gate-level
items; lines 99.9%, branches 99.7%, mutants 29 of 30 (the same survivor 13)
and 18 of 20; 72,878 timed endpoints. The rtl check rests 1 of 53,257
compare points (``u_padding.line_sum[10]``) on 20,000 random cycles.

B's own checks (``make revb-own-checks``, 18 min): the new paths timed alone
(worst setup 24.1 ps and hold 41.2 ps at SS in func, 463.5 and 15.5 ps at FF
in func, 802.0 and 41.2 ps at SS in shift, 899.0 and 15.5 ps at FF in
shift); the XOR of the GDS layers through M1 against A (21 layers
identical); 11 spares rewired (at most 30); 24 touched nets changed, every
other net and section identical; the route check (no marker between two
objects in 4 boxes); the XOR on a copy with one cell moved failed (13 of 21
layers differ) and the count on 31 rewired spares failed, as they must; each
revision's bench on the other's RTL failed at the corner test, as it must:
``REVB OWN CHECKS PASS``.

Pictures
--------

``make layout-picture`` on A's final database: ``layout.png`` (the
README's picture) and ``b23-density.png`` (1,876 tiles of 5 um, mean
34.3%, max 79.2%, none above 80%).

Before and after
----------------

Release 1.1 is run B21 (commit 4fdd7e6); release 1.0 is run B11, with its
leakage measured in run B15 on the same final database. Release 1.2 is this
run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (B11)
     - Release 1.1 (B21)
     - Release 1.2 (B23)
   * - hold repair cells, all stages
     - 7,972
     - 1,652 (919, 733, 0)
     - 1,510 (781, 729, 0)
   * - placed standard cells
     - 112,325
     - 106,105
     - 105,534
   * - whole-design detailed routes in the chain
     - 2
     - 1
     - 1 (``ECO DECISION: no repair``)
   * - spares
     - 1.88% (2,116 of 112,336 instances)
     - 1.99% (2,116 of 106,116)
     - 1.98% (2,093 of 105,545); 4,004 of 4,004 ties on M2 or above
   * - standard-cell leakage at SS (own report)
     - 2.112 mW
     - 1.161 mW
     - 1.159 mW
   * - total power at SS (sign-off)
     - 117.3 mW
     - 115.2 mW (B: 115.1)
     - 115.0 mW (B: 114.9)
   * - setup at SS, hold at FF (sign-off)
     - +17.0 ps, +2.1 ps
     - +10.2 ps, +7.5 ps
     - +10.0 ps, +0.6 ps (B: the same)
   * - shift mode setup at SS (sign-off)
     - not given
     - +730.4 ps
     - +582.7 ps (the clock gates now pass their edge in shift mode)
   * - slew, clock slew at TT (sign-off)
     - 301.4 ps, 46.5 ps
     - 293.9 ps, 53.0 ps
     - 308.1 ps, 39.9 ps
   * - insertion delay (latest pin), skew at SS (own report)
     - 335.3 ps, 51.5 ps
     - 335.3 ps, 43.1 ps
     - 341.3 ps, 54.7 ps
   * - static IR drop, VDD and VSS
     - 1.65%, 2.06%
     - 1.63%, 2.04%
     - 1.50%, 1.77%
   * - cells synthesized
     - 101,245
     - 101,245
     - 100,896
   * - routed utilization, wire
     - 52.4%, 798,551 um
     - 51.3%, 791,195 um
     - 51.2%, 785,264 um
   * - SLVT share
     - 17.8%
     - 1.3%
     - 1.4% (1,515 cells)
   * - mutants (sign-off)
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
     - 29 of 30, 18 of 20 (the new survivor is caught by the bench of commit 4d2685c)
   * - revision B's respin
     - rounds not used
     - clean in round 1
     - clean in round 2, after the pin fix

The sign-off mutant check on the bench of commit 4d2685c ran in CI's
function group (``.ci/run`` on a clean clone of 4d2685c with an empty HOME,
2,493 s beside B's sign-off run, exit 0): survivors 101 and 103 only, so
mutant 13 is caught.

Not run or not checked in this run: ``make signoff`` as one target from a
fresh clone of the release's commit (its parts ran by hand from a clone of
f57f7d1; the views, the bench case, the pin fix and B's ``frozen.except``
came during or after it); B's sign-off and own checks on the bench of
4d2685c; a second build to show that the databases repeat.
