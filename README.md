# Malayaite-ME

Malayaite-ME is the motion estimator for one cube face of a 360-degree
video encoder. For every 16x16 block it searches a 32 by 32 integer range,
then eight half-sample and eight quarter-sample positions around the best.
Where the search runs off the face, the reference is rebuilt by projecting
the neighbouring face into a padded band. The block is one flat level,
`motion_estimator`, in SystemVerilog with 11 SRAM macros, implemented in
ASAP7 at 1.0 GHz with OpenROAD-flow-scripts synthesis and our own OpenROAD
stages.

<img src="runs/layout.png" alt="Final layout of run B11 by unit" width="480">

The window macros stand in four facing pairs along the north edge, the
staging and current-block macros along the west edge, and the eight
candidate column stripes below the macro row. The picture colours the cells
of each unit, draws the clock trunk and the tree's roots, and marks the pin
groups on the edges.

Release 1.0 (commit 8b6768b) is **signed off** for both revisions. Run
B14 ran `make signoff JOBS=12` from a fresh clone of that commit, with an
empty `build/` link and the locked limits beside the clone, on an idle
machine: `MAKE SIGNOFF PASS` in 4 h 02 min (revision A's GDS after 2 h 12
min, its verdict after 2 h 39 min, revision B's after 3 h 41 min), 43.2 GB
peak in one process; `SIGNOFF PASS motion_estimator: 29 passed` with the
lock check applied, `OWN CHECKS PASS`, `SIGNOFF PASS motion_estimator_revb:
29 passed`, `REVB OWN CHECKS PASS` and the views of both. Every recorded
figure equals run B11's, A's final database has B11's SHA-256
(`8ffdd917...`), and the layout picture is byte for byte the one above.
Runs B12 and B13 had judged the same databases in B11's clone
([runs/b12-revb-release.rst](runs/b12-revb-release.rst),
[runs/b12-signoff.log](runs/b12-signoff.log),
[runs/b12-signoff-revb.log](runs/b12-signoff-revb.log),
[runs/b11-clean-checkout.rst](runs/b11-clean-checkout.rst)).

To rebuild release 1.0: `git checkout 8b6768b`, make `build/` an empty
folder (or a link to one), and run `make signoff JOBS=12`; it needs about 4
hours and 44 GB, and ends in `MAKE SIGNOFF PASS` with the figures in the
table below.

Revision B is the metal-only respin of A's final database: 11 spare cells
and 23 nets rewired, every instance and every layer through M1 as in A (the
XOR of the GDS layers through M1 is empty), routed in three checked rounds.
Its frozen check lists the 11 nets that gain a new VIA12 on an output pin
under `frozen.except`, with the XOR standing behind them.

**Release 1.1 is not signed off yet.** It recovers power and area of
revision A at the same outline, RTL, testbench and targets: registers and
scan chains are put on the clock tree's leaves before any hold repair, hold
margins at global route are set by class of path, the whole design is
routed once, and SLVT cells off the clock network take their LVT flavour
where setup at SS allows. Its trial run B16, from release 1.0's placement,
needed no repair after routing
([runs/b15-b16-recovery-trial.rst](runs/b15-b16-recovery-trial.rst)). Run
B18 built revision A of commit 6fa2f00 from a clean clone with one route,
and `signoff` passed 29 checks on it with only `rebuilt` open (its views
are now committed, and `rebuilt` passes with them). Run B19 respun
revision B on B18's revision A with the respin of commit 79c53df, and
`signoff` passed it: `SIGNOFF PASS motion_estimator_revb: 30 passed`
([runs/b19-respin-keepouts.rst](runs/b19-respin-keepouts.rst)). The
closing run, both revisions from one `make signoff` in a fresh clone, has
not been made yet (second table, open items).

## Targets and results

Release 1.0, revision A, run B11: `make signoff` from a clean checkout (commit 4027318),
revision A's flow to GDS on 8 threads, the whole `signoff` run with
`--record` and `make own-checks` on its final database. Run B12's sign-off of
the same database gave the same figures.

| Target | Requirement | Result | Run |
|---|---|---|---|
| Clock | 1.0 GHz at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | setup +17.0 ps at SS, +154.7 at TT, +218.2 at FF; hold +2.1 ps at FF, +15.9 at TT, +21.7 at SS, in both modes; slew at most 301.4 ps against 320; clock slew 46.5 ps at TT (limit 60) | B11, signoff |
| Throughput | at most 2,314 cycles per block | 2,128 on the workload (500-cycle AXI latency); 1,278 on an interior block row | B11, signoff bench |
| Padding latency | at most 14 cycles | 10 to 13 cycles, whole word 27 to 46; a copy slowed by 3 cycles fails | B11, padding unit testbench, signoff faults |
| Size | planned 100,000 cells (the first estimate of 50,000 was low) | 101,245 cells synthesized (95,796 without buffers and ties), 112,325 cells placed and routed (cell area 16,489 um2) | B11, signoff |
| Outline | about 1.5:1, 47% starting utilization, die at most 60,000 um2 | die 299.5 x 200.3 um (59,999 um2), core 297.3 x 198.2 um, 47.2% at the start, 52.4% routed | B11, signoff |
| Signal layers | M2 to M7 | M2 to M7, 798,551 um of wire and 1,111,285 vias; no router marker; routing check (0 violations, opens or shorts on 112,199 nets) and deck clean | B11, signoff |
| SLVT share | at most 32% of cells | 17.8% (19,953 of 112,325 standard cells) | B11, scripts/slvt_share.py |
| Insertion delay | at most 350 ps | 313.0 ps mean, 335.3 ps at the latest pin (a macro) at SS; 219.1 ps mean and 243.0 ps latest at FF; extracted wires; signoff's mean clock arrival 313.0 ps at SS, 219.1 ps at FF | B11, scripts/clock_report.tcl, signoff |
| Skew | at most 80 ps | 51.5 ps at SS, 40.4 ps at FF (clk; pclk 8.0 and 6.4 ps); port registers within 15.9 ps of the mean (signoff) | B11, scripts/clock_report.tcl, signoff |
| Static IR drop | within 3% per rail | 1.65% on VDD (10.4 mV), 2.06% on VSS (13.0 mV), fed at the 196 VDD and 168 VSS M8 landing points | B11, signoff |
| Power | estimate | 117.3 mW at SS on the workload, 81.2 mW of it the macros' configured power | B11, signoff |
| Spares | about 2% of instances, 20 um from every site | 1.88% (92 clusters, 2,116 cells of 112,336 instances; the 4,940 hold buffers of the global route's repair took it from 1.95%); farthest row site 17.5 um; all 4,048 tied inputs on routed nets on M2 or above | B11, scripts/spare_distance.py, scripts/spare_ties.py |
| Function | bench, coverage, mutants | 11 bench runs pass on the RTL and on both netlists (22 gate-level items); lines 99.9%, branches 99.7%; mutants 30 of 30 and 18 of 20 | B11, signoff |

Revision B, run B12 (commit 07fdb2b), against the same targets: setup +17.0
ps at SS, +154.2 at TT, +216.9 at FF; hold +21.7, +15.9 and +2.1 ps; slew at
most 301.4 ps; clock slew 46.5 ps; port registers within 15.9 ps of the mean;
IR drop 1.64% on VDD and 2.06% on VSS; 117.2 mW; 2,139 cycles per block on
the workload (A: 2,128; the cause of the 11 cycles was not traced), 1,278
interior; 101,316 cells synthesized from the patched RTL;
798,834 um of wire on 112,208 signal nets; no router marker, routing check
and deck clean; cells added, removed, resized and moved 0, 11 spares
rewired. The new paths, timed alone by `make respin-timing`: worst setup
113.6 ps and hold 42.9 ps at SS in func, 510.2 and 16.7 ps at FF in func,
797.0 and 42.9 ps at SS in shift, 895.7 and 16.7 ps at FF in shift.

Release 1.1 of revision A: trial run B16 (from release 1.0's placement) and
run B18 (commit 6fa2f00 in a clean clone, with the stages before global
route from run B17 at c106019, whose inputs are the same; record
[runs/b17-b18-release-build.rst](runs/b17-b18-release-build.rst)). B18 is
not the release's closing run: revision B's respin failed on it, and its
sign-off run of A was OPEN only on `rebuilt`, for want of committed views.

| Figure | Release 1.0 (B11, B15) | Release 1.1 target | Trial B16 | B18 |
|---|---|---|---|---|
| Hold repair cells, all stages | 7,972 (tree 2,383, global route 5,455, extracted wires 134) | at most 2,500 | 1,432 (919, 513, 0) | 1,652 (919, 733, 0) |
| Placed standard cells | 112,325 | at most 110,000 | 105,885 | 106,105 |
| Whole-design detailed routes | 2 | 1 | 1 (the extracted wires left no miss) | 1 (decision: no repair) |
| Spares | 1.88% (2,116 of 112,336 instances) | 2.0% give or take 0.2 | 2.00% (2,116 of 105,896), farthest site 17.5 um; ties not checked on B16 | 1.99% (2,116 of 106,116), farthest site 17.5 um, 4,048 of 4,048 ties on M2 or above |
| Standard-cell leakage at SS (scripts/power_report.tcl) | 2.112 mW (B15's final database, the same as B11's) | at least 25% lower | 1.160 mW, 45.1% lower | 1.161 mW, 45.0% lower |
| SLVT share | 17.8% | at most 32% | 1.3% (1,357 of 105,885) | 1.3% (1,367 of 106,105) |
| Setup at SS, hold at FF | +17.0 ps, +2.1 ps (sign-off) | met | +10.6 ps, +0.9 ps (flow, inputs launched 20 ps early) | +10.2 ps, +7.5 ps (sign-off) |
| Total power at SS (sign-off) | 117.3 mW | at most 117.3 mW | 115.19 mW (`signoff run --only power`) | 115.2 mW |
| Insertion delay, skew at SS (scripts/clock_report.tcl) | 335.3 ps latest, 51.5 ps | at most 350, 80 | not run | 335.3 ps latest, 43.1 ps; port registers within 17.5 ps |
| Revision B | signed off (B12) | signed off | not run | B18's respin failed (markers 8, 4, 5, 5 after rounds 0 to 3); B19 on B18's A at 79c53df: respin clear in round 1, 24 nets changed, SIGNOFF PASS (30 passed) |

The runs are listed in [runs/index.rst](runs/index.rst), and the figures
that run B12's two sign-off runs recorded are in [runs/signoff.csv](runs/signoff.csv).
Timing and power that involve the fakeram macros rest on their typical-only
views and the configured macro power, so they are estimates.

## Open items

- Release 1.1 has no closing run yet: `make signoff` from a fresh clone of
  the release commit. Run B18 built revision A of commit 6fa2f00, and its
  sign-off run of A passed 29 checks with `rebuilt` open (no views were
  committed then); the views that B18 wrote are now under `views/reva`, and
  `signoff run --only rebuilt` passed 5 of 5 with them. The closing run
  must rebuild A's databases byte for byte for that check to pass again
  (placement and tree stage were each seen to repeat; B15 repeated B11's
  whole chain; run B20, a fresh clone of 15830ea, rebuilt the tree and
  global-route databases byte for byte as B18's and was stopped during
  the detailed route). Revision B is signed off on B18's A (run B19), not
  yet in a closing run.
- Revision B's respin on release 1.1's revision A failed in run B18: 8,
  4, 5 and 5 markers between two objects after rounds 0 to 3, every marker
  of round 0 a Corner Spacing pair on M3 or M4 between a rewired net and a
  held neighbour of A. The cause: the scratch route's router applies no
  corner spacing between a new wire and a held one, and each round routed
  the marked nets of A again from A's database, so every round made new
  wires beside further held neighbours and the count did not fall. Each
  marker now becomes a keep-out for the new wires in the next round
  (grown by the layer's corner spacing), and A's nets keep their wires:
  on B18's revision A, round 0 gave the same 8 markers and round 1 none,
  and 24 touched nets changed (run B19).
- B18's worst hold endpoint at FF after the route is a macro pin at 7.5 ps
  (inputs 20 ps early), and its worst setup at global route was an input
  port's path at +6.7 ps, through the hold buffers that the port class's
  margin added; the final setup is +10.2 ps, which the SLVT to LVT swap
  keeps at 10 ps on every path it touches.
- Revision B's frozen check excepts the 11 nets that gain a new VIA12
  (`frozen.except` in `signoff/motion_estimator_revb.toml`), since the check
  counts a VIA12's cut as a change of M1. A change of M1 on those 11 nets
  would pass that check; the XOR of every GDS layer through M1
  (`scripts/xor_base_layers.py`, in `make respin-check`) covers them and
  passes in B12.
- The respin's stand-in pins are sized by the project's own reading of the
  M2 rules (40 nm at least, 40 nm end to end, 20 nm at corners); the
  router's checker in the rounds does not judge the pins' own shapes, so a
  miss there shows first in sign-off's routing and drc checks (as in B11,
  and in run B19's first respin: one Min Area on M2 at a 28 nm stand-in of
  `net6964`, whose corner test had counted the corners of a neighbour's
  via shapes that its M2 wire joins; the test now counts only corners of
  the merged M2).
- Two module mutants survive. Mutant 101 (`u_padding.advance` stuck at 1 in
  the logic of `stage4_flip`) is equivalent, and the bench says why beside
  the cube run. Mutant 103 (`u_apb_reset_return.first_stage` never reset)
  only delays the register file's return from an APB reset by one `pclk`
  cycle, which the interface allows, so the bench cannot tell it apart.
- The rtl check proves every compare point but two sums of the padding unit
  (`line_sum[10]` and `line_sum[22]`), which rest on 20,000 random cycles
  (run B12, revision A; on revision B only `line_sum[10]` of 53,428 points).
- The bench's workload figure moves by about 11 cycles per block with the
  random read latency (seeds 1 to 40: 2,128 to 2,139 on revision A), so it
  cannot tell the two revisions apart (specification, Throughput).
- CI takes 27 to 55 minutes against an aim of 20 (1,646 s for `.ci/run`
  on a clean clone of commit 28ec8c6 with an empty HOME, beside run B12's
  respin; 1,596 s on commit cf167dc beside run B11's synthesis and placement; 3,295 s on commit
  e351d37 on an earlier machine), most of it the timing-driven global
  placement of 101,000 cells. No check was dropped to shorten it.
- Weaknesses of the route rounds (the clock move's and the respin's): the
  route check does not act on markers with one source (wire ends cut at its
  box edges), so a real one-source marker there would pass; the clock
  move's rounds route held neighbours again, so they can move wires that
  were clean; and the respin's keep-outs can close a track that a new wire
  needs, which would end in a route failure rather than a marker.
- The hold margins by class act through extra hold uncertainty on a scan
  flop's clock pin, which also captures its D, so the D paths of flops
  across leaves or behind a port get the larger margin too.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only its `SIGNOFF PASS` is signed off. It also uses OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog and KLayout, all as installed.

## Use

| Command | What it does |
|---|---|
| `make test` | what CI runs: function sign-off group, padding unit test, four-state reset check, flow through placement with its checks, early sign-off, spare distance check |
| `make bench` | lock, design, bench, mutants and coverage through `signoff` |
| `make padding-test` | padding unit latency testbench |
| `make place` | synthesis, floorplan, power grid and placement into `build/flow` |
| `make cts`, `make grt`, `make route` | clock tree, global and detailed routing into `build/backend` |
| `make eco` | on extracted wires, a decision and, only where setup, hold or slew (after a trial SLVT swap) misses, slew, setup and hold repair, then a new global route and detailed route of the whole design (`flow/eco_reroute.tcl`); otherwise the routed database goes on unchanged |
| `make slew` | on the routed database, the drivers of pins over 300 ps of slew at SS take their cell's SLVT flavour (same outline and pins, no wire changed) |
| `make leakage` | on the routed database after the slew stage, SLVT cells off the clock network take their LVT flavour where the worst path through them keeps 10 ps of setup at SS; paths under that, hold under 2 ps at FF and pins over 300 ps of slew give their cells back |
| `make power-activity`, `make power-report` | the workload's activity on the final netlist (through `signoff run --only power`), then leakage, internal and switching power at SS by group (clock network, registers, combinational, spares, macros) on the extracted wires; `make power-report-bad` must fail without the SPEF, without the activity and on the ports' activity alone |
| `scripts/hold_classes.tcl`, `scripts/hold_class_table.py` | hold slack at FF by class (scan-in hops, shift hops within and across leaves, data paths) on a database, on the global route's estimate or a SPEF, and the table of the change between two stages |
| `scripts/hold_cells.py` | hold repair cells added by each stage, from the stage databases in chain order |
| `make final`, `make gds` | fill, final database, DEF and SPEF, then the GDS through KLayout with the platform's layer table |
| `make layout-picture` | the final database by unit, and its placement density, as PNG |
| `scripts/hold_paths.tcl` | worst hold paths at FF on a routed database with its SPEF, and the endpoints under 10 ps by unit and kind (scan, data, input); `HOLD_EARLY` launches the inputs early as the repair stages do |
| `make signoff` | everything from a clean checkout for both revisions: A's flow to GDS, the whole `signoff` run of A (recorded in `runs/signoff.csv`) and its own checks, B's synthesis and respin, the whole `signoff` run of B and its own checks, the layout picture and the hand-off views; ends in `MAKE SIGNOFF PASS` only when both runs end in `SIGNOFF PASS` and every own check passes; hours, outside CI |
| `make own-checks` | the own checks on the final database: four-state reset, padding latency, scan flush, clock insertion and skew at SS and FF, spare distance, spare ties, SLVT share, feed points |
| `make views` | abstract LEF, Liberty models at SS and FF (one corner a session), netlist, SPEF and SDC in `build/views`; the LEF, Liberty and SDC files are also kept under `views/`, and sign-off's `rebuilt` check compares the two |
| `make x-check` | four-state reset check in Icarus |
| `make scan-flush` | structural trace and shift simulation of all nine scan chains of the placed netlist |
| `make slvt-check`, `make spare-check`, `make spare-ties`, `make clock-report` | single own checks; each has a `-bad` or `-test` twin that must fail |
| `make route-check-bad` | the router's checker around one repaired net of the final database (must pass) and around the same net with an M3 segment laid over its neighbour (must fail) |
| `make revb-sources`, `make revb-bench`, `make revb-cross` | revision B's patched copy of the sources, its bench, and each revision's bench on the other's RTL |
| `make revb-synth` | synthesis of revision B's patched RTL, the reference for its rtl and equiv checks |
| `make respin` | revision B from revision A's final database: spares rewired by query, the touched nets routed with every other wire held, in rounds checked by the router's checker (each marker between two objects beside a new wire becomes a keep-out for the new wires in the next round; A's nets keep their wires), database, DEF, netlist, SPEF, GDS and the SDC of each mode in `build/revb` |
| `make respin-timing`, `make respin-check` | revision B's timing at SS and FF in both modes; the XOR of every layer through M1 against A, the count of rewired spares (at most 30) and the untouched wiring |
| `make respin-xor-bad`, `make respin-count-bad` | the XOR on a copy with one cell moved and the count on 31 rewired spares, which must fail |
| `make revb-own-checks` | revision B's own checks: timing of the new paths, the XOR, spare count, wiring and route checks, both bad inputs, and each revision's bench on the other's RTL |
| `make power-sources` | regenerates the drop analysis's feed points and fails if the committed file differs |
| `make model-check` | the reference model against an independent reading of its arithmetic |

`build/` is a plain folder in a fresh clone; every result is rebuilt from the
committed files. Revision A: `make gds` builds its final database and GDS in
`build/backend` (about 3 h 40 min on 8 threads), and `signoff run
signoff/motion_estimator.toml` judges it. Revision B: `make revb-sources
revb-synth respin` patches the sources under `build/revb/src`, synthesizes
them and respins A's final database into `build/revb` (about 30 minutes;
it needs A's database and never starts A's flow), and `signoff run
signoff/motion_estimator_revb.toml` judges it. `make signoff` does all of
it, with every own check and the views.

## RTL freeze

The RTL was frozen at commit 056d736, the netlist of run P4. A later change to
`rtl/` needs a reason from a report, a review or a failing test, named in its
commit. Changes since the freeze:

| Change | Reason |
|---|---|
| A sticky clear written while the register file's link is still leaving an APB reset waits and is sent once the link is up (`me_registers`, two flops) | bench run `apb_clear` failed: the first `AXI_ERROR` clear after `presetn` alone was lost |

Run B4 was laid out from a netlist older than the freeze (the synthesis stamp
had been set back, so the flow kept a stale netlist); run B5 starts from
a fresh synthesis of 056d736.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers, resets and the exact arithmetic
- [doc/integration.rst](doc/integration.rst): what chip integration needs
- [doc/design_review.rst](doc/design_review.rst): review cases and what covers them
