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

Both revisions are **signed off**. Run B12 ran `make signoff JOBS=12` at
commit 07fdb2b in the clone of run B11, in which revision A had been built
from a clean checkout of commit 4027318; no input of A's flow changed between
those commits, so A's final database was B11's and was not built again. In
that one run the whole `signoff` run of revision A ended in `SIGNOFF PASS`
(28 checks passed; not applicable: lock, frozen, antenna, rebuilt, levels,
record), `make own-checks` in `OWN CHECKS PASS`, the whole `signoff` run of
revision B in `SIGNOFF PASS` (28 checks passed; not applicable: lock,
antenna, rebuilt, levels, faults, record), and `make revb-own-checks` in
`REVB OWN CHECKS PASS`; the views of both revisions were written
([runs/b12-revb-release.rst](runs/b12-revb-release.rst),
[runs/b12-signoff.log](runs/b12-signoff.log),
[runs/b12-signoff-revb.log](runs/b12-signoff-revb.log)). The run of B11 is
recorded in [runs/b11-clean-checkout.rst](runs/b11-clean-checkout.rst). The
clones held no copy of the locked limits beside them, so the lock check had
nothing to compare there; `signoff run signoff/motion_estimator.toml --only
lock` in this checkout passes (the locked files are unchanged).

Revision B is the metal-only respin of A's final database: 11 spare cells
and 23 nets rewired, every instance and every layer through M1 as in A (the
XOR of the GDS layers through M1 is empty), routed in three checked rounds.
Its frozen check lists the 11 nets that gain a new VIA12 on an output pin
under `frozen.except`, with the XOR standing behind them.

**Release 1.0 is commit 8b6768b.** Run B13 ran `make signoff JOBS=12` at
that commit in the same clone (A's database and B's respin up to date):
`SIGNOFF PASS` for `motion_estimator` and for `motion_estimator_revb` (28
checks each), `OWN CHECKS PASS`, `REVB OWN CHECKS PASS`, the views of both
revisions, and the target's last line `MAKE SIGNOFF PASS`, in 1 h 48 min,
with the same recorded figures as B12. In run B12 every part had passed too,
but the target's own last line read `MAKE SIGNOFF FAIL`, since it matched
the verdict line exactly; 8b6768b matches the line's start. No run has built
revision A again from a fresh clone of 8b6768b (see the open items).

## Targets and results

Revision A, run B11: `make signoff` from a clean checkout (commit 4027318),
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

The runs are listed in [runs/index.rst](runs/index.rst), and the figures
that run B12's two sign-off runs recorded are in [runs/signoff.csv](runs/signoff.csv).
Timing and power that involve the fakeram macros rest on their typical-only
views and the configured macro power, so they are estimates.

## Open items

- No `make signoff` has been run from a fresh clone of the release commit.
  Runs B12 and B13 ran it in the clone of run B11, whose revision A was
  built from a clean checkout of commit 4027318; A's flow inputs did not
  change since, so `make` reused that database (3 h 39 min to rebuild on
  the machine of B11).
- Revision B's frozen check excepts the 11 nets that gain a new VIA12
  (`frozen.except` in `signoff/motion_estimator_revb.toml`), since the check
  counts a VIA12's cut as a change of M1. A change of M1 on those 11 nets
  would pass that check; the XOR of every GDS layer through M1
  (`scripts/xor_base_layers.py`, in `make respin-check`) covers them and
  passes in B12.
- The respin's stand-in pins are sized by the project's own reading of the
  M2 rules (40 nm at least, 40 nm end to end, 20 nm at corners); the
  router's checker in the rounds does not judge the pins' own shapes, so a
  miss there shows first in sign-off's routing and drc checks (as in B11).
- Two module mutants survive. Mutant 101 (`u_padding.advance` stuck at 1 in
  the logic of `stage4_flip`) is equivalent, and the bench says why beside
  the cube run. Mutant 103 (`u_apb_reset_return.first_stage` never reset)
  only delays the register file's return from an APB reset by one `pclk`
  cycle, which the interface allows, so the bench cannot tell it apart.
- The rtl check proves every compare point but two sums of the padding unit
  (`line_sum[10]` and `line_sum[22]`), which rest on 20,000 random cycles
  (run B12, revision A; on revision B only `line_sum[10]` of 53,428 points).
- CI takes 27 to 55 minutes against an aim of 20 (1,646 s for `.ci/run`
  on a clean clone of commit 28ec8c6 with an empty HOME, beside run B12's
  respin; 1,596 s on commit cf167dc beside run B11's synthesis and placement; 3,295 s on commit
  e351d37 on an earlier machine), most of it the timing-driven global
  placement of 101,000 cells. No check was dropped to shorten it.
- Weaknesses of the route rounds (the clock move's and the respin's): the
  code that walks a net's wire shapes is repeated in `flow/route_held.py`,
  `flow/route_check.py`, `flow/respin_access.py` and
  `tests/cases/route_check_short.py`; the route check does not act on
  markers with one source (wire ends cut at its box edges), so a real
  one-source marker there would pass; and a round routes held neighbours
  again, so it can move wires that were clean.
- The chain routes the whole design twice. Hold repaired at global route
  with 15 ps of margin (commit 4027318) did not spare the second route in
  run B11: on the extracted wires 135 endpoints at FF fell under 10 ps, most
  of them scan shift paths in the column stripes whose leaf clock skew the
  global route's estimate misjudged, and 3 spare flops that the clock move
  puts onto leaf nets after that repair (worst -3.1 ps), so the repair stage
  repaired and the whole design was routed again (59 min, 44.1 GB peak on 8
  threads). Nothing else large can run beside that route on this machine's
  47 GB. The 15 ps margin cost 4,940 hold buffers, which took the spares
  from 1.95% to 1.88% of instances; neither the margin nor the clock move's
  place in the chain has been changed back or tried otherwise since.
- `flow/route_check.py` exits 0 after printing `ROUTE CHECK FAIL`; every
  caller reads its verdict line instead. Its exit status stays as it is
  until the route stages are rebuilt, since the script is an input of the
  clock move's stage.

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
| `make final`, `make gds` | fill, final database, DEF and SPEF, then the GDS through KLayout with the platform's layer table |
| `make layout-picture` | the final database by unit, and its placement density, as PNG |
| `scripts/hold_paths.tcl` | worst hold paths at FF on a routed database with its SPEF, and the endpoints under 10 ps by unit and kind (scan, data, input); `HOLD_EARLY` launches the inputs early as the repair stages do |
| `make signoff` | everything from a clean checkout for both revisions: A's flow to GDS, the whole `signoff` run of A (recorded in `runs/signoff.csv`) and its own checks, B's synthesis and respin, the whole `signoff` run of B and its own checks, the layout picture and the hand-off views; ends in `MAKE SIGNOFF PASS` only when both runs end in `SIGNOFF PASS` and every own check passes; hours, outside CI |
| `make own-checks` | the own checks on the final database: four-state reset, padding latency, scan flush, clock insertion and skew at SS and FF, spare distance, spare ties, SLVT share, feed points |
| `make views` | abstract LEF, Liberty models at SS and FF (one corner a session), netlist, SPEF and SDC in `build/views` |
| `make x-check` | four-state reset check in Icarus |
| `make scan-flush` | structural trace and shift simulation of all nine scan chains of the placed netlist |
| `make slvt-check`, `make spare-check`, `make spare-ties`, `make clock-report` | single own checks; each has a `-bad` or `-test` twin that must fail |
| `make route-check-bad` | the router's checker around one repaired net of the final database (must pass) and around the same net with an M3 segment laid over its neighbour (must fail) |
| `make revb-sources`, `make revb-bench`, `make revb-cross` | revision B's patched copy of the sources, its bench, and each revision's bench on the other's RTL |
| `make revb-synth` | synthesis of revision B's patched RTL, the reference for its rtl and equiv checks |
| `make respin` | revision B from revision A's final database: spares rewired by query, the touched nets routed with every other wire held, in rounds checked by the router's checker (A's nets in a marker beside a new wire are routed again in the next round), database, DEF, netlist, SPEF, GDS and the SDC of each mode in `build/revb` |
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
