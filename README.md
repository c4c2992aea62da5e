# Malayaite-ME

Malayaite-ME is the motion estimator for one cube face of a 360-degree
video encoder. For every 16x16 block it searches a 32 by 32 integer range,
then eight half-sample and eight quarter-sample positions around the best.
Where the search runs off the face, the reference is rebuilt by projecting
the neighbouring face into a padded band. The block is one flat level,
`motion_estimator`, in SystemVerilog with 11 SRAM macros, implemented in
ASAP7 at 1.0 GHz with OpenROAD-flow-scripts synthesis and our own OpenROAD
stages.

<img src="runs/layout.png" alt="Final layout of release 1.2, runs B23 and B24, by unit" width="480">

The window macros stand in four facing pairs along the north edge, the
staging and current-block macros along the west edge, and the eight
candidate column stripes below the macro row. The picture colours the cells
of each unit, draws the clock trunk and the tree's roots, and marks the pin
groups on the edges.

Release 1.2 is **signed off** for both revisions in run B24, one `make
signoff JOBS=12` from a fresh clone of commit dc6cc97 (the release commit
a1fb286 and its records, with no input of the flow, the respin or sign-off
changed): `SIGNOFF PASS motion_estimator: 29 passed`, `OWN CHECKS PASS`,
`SIGNOFF PASS motion_estimator_revb: 29 passed`, `REVB OWN CHECKS PASS` and
`MAKE SIGNOFF PASS` in 4 h 05 min, with the views of both equal to the
committed ones (`rebuilt`). In that run the lock check did not apply (`N/A
lock`), since the locked limits were not put beside the clone; on a second
clone of the same commit with them beside it, the lock check passed for
both revisions (open items). Release 1.2 mends three faults of the register
file and the core crossing in both revisions (the RTL freeze table below),
and its shift SDC holds the scan flops' SE pins at 1 in place of `scan_en`,
so that the clock gates pass their edge in shift mode. Revision A's
databases in B24 are byte for byte those of run B23, which laid out a clone
of f57f7d1 and ran the parts of `make signoff` by hand. Against release
1.1, revision A has 1,510 hold repair cells in place of 1,652, 105,534
placed standard cells in place of 106,105, 1.159 mW of standard-cell
leakage at SS and 115.0 mW in place of 115.2; the hold margin at FF is
thinner, +0.6 ps against +7.5 (records
[runs/b24-closing-run.rst](runs/b24-closing-run.rst) and
[runs/b23-closing-run.rst](runs/b23-closing-run.rst), which holds the stage
figures of these databases; sign-off excerpts
[runs/b24-signoff.log](runs/b24-signoff.log) and
[runs/b24-signoff-revb.log](runs/b24-signoff-revb.log)).

Release 1.2 is commit a1fb286. Its layout inputs are those of f57f7d1; the
commits from there to a1fb286 add the views that B23 wrote, the bench case
and unit tests that came during that run, and the respin's pin fix and
revision B's `frozen.except` list that B's layout needed. To rebuild it:
clone the release commit, make `build/` an empty folder (or a link to one),
put the locked limits beside the clone, and run `make signoff JOBS=12`; it
needs about 4 to 5 hours and 42 GB.

Release 1.1 (commit 4fdd7e6) was signed off for both revisions in run B21
(`make signoff JOBS=12` from a fresh clone: `MAKE SIGNOFF PASS` in 4 h 59
min, [runs/b21-closing-run.rst](runs/b21-closing-run.rst)), and release
1.0 (commit 8b6768b) in runs B11 to B14
([runs/b11-clean-checkout.rst](runs/b11-clean-checkout.rst),
[runs/b12-revb-release.rst](runs/b12-revb-release.rst)). Both carry the
register-file faults that release 1.2 mends. To rebuild either: `git
checkout` its commit, an empty `build/`, and `make signoff JOBS=12`.

Revision B is the metal-only respin of A's final database: 11 spare cells
rewired, every instance and every layer through M1 as in A (the XOR of the
GDS layers through M1 is empty). Its touched nets are routed with every
other wire held, in rounds checked by the router's checker, and each marker
between two objects becomes a keep-out for the new wires, and on M2 for the
new pins, in the next round (runs B23 and B24: 10 markers after round 0, 1 after
round 1, none after round 2). Its frozen check lists the 13 nets that gain
a new VIA12 on an output pin under `frozen.except`, with the XOR standing
behind them.

## Targets and results

Release 1.2, run B24 (commit dc6cc97; revision A's databases byte for byte
those of run B23). Each revision's figures
come from its own `signoff` run with `--record` (recorded in
[runs/signoff.csv](runs/signoff.csv)) and its own checks, in that run.
Release 1.1's figures are revision A's of run B21 (commit 4fdd7e6).

| Target | Requirement | Release 1.2, A (B24) | Release 1.2, B (B24) | Release 1.1, A (B21) |
|---|---|---|---|---|
| Clock | 1.0 GHz at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | setup +10.0 ps at SS, +142.1 at TT, +210.5 at FF; hold +0.6 ps at FF, +18.8 at TT, +35.6 at SS; shift mode setup +582.7 ps at SS; slew at most 308.1 ps against 320; clock slew 39.9 ps at TT (limit 60) | setup +10.0 ps at SS, +142.1 at TT, +210.5 at FF; hold +0.6 ps at FF, +18.8 at TT, +35.6 at SS; shift mode setup +582.7 ps at SS; slew at most 308.1 ps; clock slew 39.9 ps at TT | setup +10.2 ps at SS, +162.7 at TT, +225.0 at FF; hold +7.5 ps at FF, +19.0 at TT, +32.9 at SS; shift mode setup +730.4 ps at SS; slew at most 293.9 ps; clock slew 53.0 ps at TT |
| Throughput | at most 2,314 cycles per block | 2,128 on the workload (500-cycle AXI latency); 1,278 on an interior block row | 2,139 on the workload (the specification's throughput section traces the 11 cycles to the random read latency); 1,278 interior | 2,128 on the workload; 1,278 on an interior block row |
| Padding latency | at most 14 cycles | 10 to 13 cycles, whole word 27 to 46 (padding unit testbench in the own checks); a copy slowed by 3 cycles fails (sign-off's faults check) | not run on B; B's patches leave the padding unit as in A | 10 to 13 cycles, whole word 27 to 46 |
| Size | planned 100,000 cells (the first estimate of 50,000 was low) | 100,896 cells synthesized (95,530 without buffers and ties), 105,534 placed and routed (cell area 15,782 um2) | 100,988 cells synthesized from the patched RTL (95,634 without buffers and ties), the same 105,534 placed cells as A | 101,245 cells synthesized (95,796 without buffers and ties), 106,105 placed and routed (cell area 15,854 um2) |
| Outline | about 1.5:1, 47% starting utilization, die at most 60,000 um2 | die 299.5 x 200.3 um (59,999 um2), core 297.3 x 198.2 um, 47.1% at the start (floorplan log), 51.2% routed | the same outline | the same die and core, 47.2% at the start, 51.3% routed |
| Signal layers | M2 to M7 | M2 to M7, 785,264 um of wire and 1,075,181 vias; no router marker; routing check (0 violations, opens or shorts on 105,434 nets) and the deck clean (on the 126 of 630 windows that sign-off's deck draws) | M2 to M7, 785,474 um of wire and 1,075,477 vias; no router marker; routing check (0 violations, opens or shorts on 105,443 nets) and the deck clean (126 of 630 windows); frozen check 10 of 10 | M2 to M7, 791,195 um of wire; no router marker; routing check and deck clean |
| SLVT share | at most 32% of cells | 1.4% (1,515 of 105,534 standard cells) | the same cells | 1.3% (1,367 of 106,105) |
| Insertion delay | at most 350 ps | 315.6 ps mean, 341.3 ps at the latest pin at SS; 221.2 ps mean, 252.3 ps latest at FF; sign-off's mean clock arrival 315.6 ps at SS, 221.2 ps at FF | the same tree | 310.2 ps mean, 335.3 ps at the latest pin at SS |
| Skew | at most 80 ps | 54.7 ps at SS, 50.3 ps at FF (clk; pclk 7.2 and 6.8 ps); port registers within 16.9 ps of the mean (sign-off's port skew 16.9 ps at SS, limit 50) | the same tree; port registers within 16.9 ps of the mean (sign-off) | 43.1 ps at SS, 40.5 ps at FF; port registers within 17.5 ps of the mean |
| Static IR drop | within 3% per rail | 1.50% on VDD (9.4 mV), 1.77% on VSS (11.1 mV), fed at the 196 VDD and 168 VSS M8 landing points | 1.50% on VDD (9.4 mV), 1.77% on VSS (11.1 mV) | 1.63% on VDD, 2.04% on VSS |
| Power | estimate | 115.0 mW at SS on the workload, 81.2 mW of it the macros' configured power; standard-cell leakage 1.159 mW (scripts/power_report.tcl) | 114.9 mW at SS on the workload, 81.2 mW of it the macros' configured power | 115.2 mW at SS; standard-cell leakage 1.161 mW |
| Spares | about 2% of instances, 20 um from every site | 1.98% (91 clusters, 2,093 cells of 105,545 instances); farthest row site 17.5 um; all 4,004 tied inputs on routed nets on M2 or above | 11 of A's spares rewired (at most 30), on the same 2,093 spare cells | 1.99% (2,116 cells of 106,116 instances); farthest row site 17.5 um |
| Function | bench, coverage, mutants | 11 bench runs pass on the RTL and on both netlists (22 gate-level items); lines 99.9%, branches 99.7%; mutants 30 of 30 and 18 of 20 | 12 bench runs (A's 11 and pad_wait) pass on the RTL and both netlists (24 gate-level items); lines 99.9%, branches 99.7%; mutants 30 of 30 and 18 of 20 | 11 bench runs pass on the RTL and both netlists; lines 99.9%, branches 99.7%; mutants 30 of 30 and 18 of 20 |

Revision B's new paths in run B24, timed alone by `make respin-timing`:
worst setup 24.1 ps and hold 41.2 ps at SS in func, 463.5 and 15.5 ps at FF in func, 802.0 and 41.2 ps at SS in shift, 899.0 and 15.5 ps at FF in shift (release 1.1, run B21: 78.5 and 46.0, 494.3 and 18.9, 796.4 and 46.0, 895.5 and 18.9 ps).

Release 1.1's own targets (power and area recovery at the same outline),
on revision A's final database, against release 1.0's revision A (runs B11
and B15, whose final databases are the same):

| Figure | Release 1.0 (B11, B15) | Target | Release 1.1 (B21) | Release 1.2 (B24, databases of B23) |
|---|---|---|---|---|
| Hold repair cells, all stages | 7,972 (tree 2,383, global route 5,455, extracted wires 134) | at most 2,500 | 1,652 (tree 919, global route 733, extracted wires 0) | 1,510 (tree 781, global route 729, extracted wires 0) |
| Placed standard cells | 112,325 | at most 110,000 | 106,105 | 105,534 |
| Whole-design detailed routes | 2 | 1 | 1 (`ECO DECISION: no repair`) | 1 (`ECO DECISION: no repair`) |
| Spares | 1.88% (2,116 of 112,336 instances) | 2.0% give or take 0.2, 20 um rule, ties on M2 or above | 1.99% (2,116 of 106,116), 17.5 um, 4,048 of 4,048 ties | 1.98% (2,093 of 105,545), 17.5 um, 4,004 of 4,004 ties |
| Standard-cell leakage at SS (scripts/power_report.tcl) | 2.112 mW (B15) | at least 25% lower | 1.161 mW, 45.0% lower | 1.159 mW, 45.1% lower |
| Total power at SS (sign-off) | 117.3 mW | at most 117.3 mW | 115.2 mW (B: 115.1 mW) | 115.0 mW (B: 114.9 mW) |
| Every target of the specification | met | met | met for both revisions | met for both revisions (table above) |

The runs are listed in [runs/index.rst](runs/index.rst). Timing and power
that involve the fakeram macros rest on their typical-only views and the
configured macro power, so they are estimates.

## Open items

- Release 1.2's hold margin at FF is +0.6 ps (sign-off, run B24), on a
  data path between two flops (`u_fill/win_wr_data[5]` to the window's
  write-data register `u_window/macro_write_data[5]`). It had 25.0 ps on the global
  route's estimate, above the data class's 10 ps margin, and lost 24.3 ps
  to the extracted wires, more than 99% of the class's endpoints lose
  (23.4 ps; worst 33.1), so it met by a thin amount that no margin planned.
  Setup at SS is +10.0 ps, where the SLVT to LVT swap stops by design. The
  macro arcs are typical-only views (estimates).
- The lock check did not apply in run B24's two `signoff` runs (`N/A
  lock`, 29 checks passed where B21 and B23 passed 30): the locked limits
  were not beside the clone. It ran and passed on a second clone of the same
  commit with them beside it (`signoff lock`: `LOCK PASS`; `signoff run
  --only lock`: 3 of 3 items for A, 2 of 2 for B), as runs of their own,
  not as part of the closing run.
- The sign-off mutant check of run B24 catches 30 of 30 mutants of the
  whole design (mutant 13, `write_access` inverted in `status_write`, which
  survived in B23, fails the `apb_clear` run). Two module mutants survive as
  before. Mutant 101 (`u_padding.advance` stuck at 1 in the logic of
  `stage4_flip`) is equivalent, and the bench says why beside the cube run.
  Mutant 103 (`u_apb_reset_return.first_stage` never reset) only delays the
  register file's return from an APB reset by one `pclk` cycle, which the
  interface allows, so the bench cannot tell it apart.
- Revision B's frozen check excepts the 13 nets that gain a new VIA12
  (`frozen.except` in `signoff/motion_estimator_revb.toml`), since the check
  counts a VIA12's cut as a change of M1. The list follows the respin of the
  layout (11 nets on release 1.1's layout, 13 on this one), so a new layout
  needs it rewritten from `respin_vias.txt`. A change of M1 on those nets
  would pass that check; the XOR of every GDS layer through M1
  (`scripts/xor_base_layers.py`, in `make respin-check`) covers them and
  passes in run B24.
- The respin's stand-in pins are sized by the project's own reading of the
  M2 rules (40 nm at least, 40 nm end to end, 20 nm at corners) and its own
  model of the neighbouring vias' M2. In run B23 that model drew a
  neighbour's VIA12 9 nm short of the router's shape, and the Corner Spacing
  it missed came back in the next round until the round's markers were
  made M2 shapes for the pins too. The model itself is unchanged, so such a
  miss costs a round, and a miss on a layer the pins do not use would show
  first in sign-off's routing and drc checks.
- Revision B's respin does not repeat byte for byte: from the same final
  database of A and the same keep-outs, run B24's respin routed two touched
  nets (`u_core_crossing/pad_wait_set`, `u_registers/snapshot_pad_wait_select`)
  on slightly different M2 and M3 segments than run B23's (27 lines of the
  DEF), and wrote the same 295 new-via lines in another order. Both layouts
  pass B's sign-off and own checks and give the same views; the cause was
  not traced.
- The rtl check does not prove every compare point: in run B24, 1 of
  53,252 on revision A (`u_padding.line_sum[10]`) and 1 of 53,257 on revision B (the same point) rest on 20,000
  random cycles.
- The bench's workload figure moves by about 11 cycles per block with the
  random read latency (seeds 1 to 40: 2,128 to 2,139 on revision A), so it
  cannot tell the two revisions apart (specification, Throughput).
- CI takes 27 to 55 minutes against an aim of 20 (1,863 s for `.ci/run` with an empty HOME on a clean clone of commit 0efccc9, run B24's record, alone on the machine; 1,923 s on commit dbafe36 beside run B24's final stages; 1,947 s for `.ci/run` with an empty HOME on a clean clone of commit 6c696a1, run B23's record, alone on the machine; 2,493 s on commit 4d2685c beside B23's sign-off of revision B; 1,828 s on
  commit f57f7d1 beside run B23's synthesis and placement; 1,826 s on commit
  6c90b14 alone on the machine; 3,295 s on commit e351d37 on an earlier
  machine), most of it the timing-driven global placement of 101,000 cells.
  No check was dropped to shorten it.
- The crossing unit benches skew the link reset across each handshake's two
  flops in the RTL only. The register file bench lets the link reset fall
  with `core_rst_n`, not with `rst_n` after `presetn` alone, and neither
  bench runs on a netlist. On the register file side the qualification by
  the link reset changes nothing that the bench can see, since that reset
  clears everything the two events load; its bad copies therefore also move
  that state under `presetn`.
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
| `make test` | what CI runs: function sign-off group, padding unit test, four-state reset check, core crossing and register file crossing unit tests and their bad inputs, flow through placement with its checks (and the gate's bad SDC), early sign-off, spare distance check |
| `make core-crossing-test`, `make core-crossing-test-bad` | the core crossing with the link reset reaching the commit or the snapshot handshake's two flops on either side of a `clk` edge; the same bench on a copy with the unqualified commit event, and on one with the unqualified snapshot event, must fail |
| `make registers-crossing-test`, `make registers-crossing-test-bad` | the register file with the link reset, falling with `core_rst_n`, reaching the acknowledge or the response handshake's two flops on either side of a `pclk` edge; the same bench must fail on a copy whose acknowledge event, or whose response event, ignores the link reset and loads state that only `presetn` clears (with the qualification dropped alone it passes, since the link reset clears all that the two events load) |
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
`build/backend` (1 h 56 min on 8 threads in run B24), and `signoff run
signoff/motion_estimator.toml` judges it. Revision B: `make revb-sources
revb-synth respin` patches the sources under `build/revb/src`, synthesizes
them and respins A's final database into `build/revb` (22 minutes in run B24;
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
| `PENDING` also holds in the cycle of the commit acknowledgement, before the local bit is set (`me_registers`) | bench run `registers` failed: a second `COMMIT` whose access phase ended 40 ns after the first was taken without `COMMIT_LOST`, and the next face took its set in place of the first |
| Handshake events that load state outside the link reset are qualified by it: commit and snapshot in `me_core_crossing`, acknowledgement and snapshot response in `me_registers` | `make core-crossing-test` failed: a link reset reaching the commit handshake's two flops on either side of a `clk` edge set `PENDING` with an already used set after `presetn` alone |
| A `COMMIT` needs byte 0 strobed and a `STATUS` clear byte 1 (`me_registers`) | bench run `registers` failed: a `CONTROL` write with byte 0 unstrobed committed, and a `STATUS` write with byte 1 unstrobed cleared `AXI_ERROR` (APB4 `PSTRB`) |

Run B4 was laid out from a netlist older than the freeze (the synthesis stamp
had been set back, so the flow kept a stale netlist); run B5 starts from
a fresh synthesis of 056d736.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers, resets and the exact arithmetic
- [doc/integration.rst](doc/integration.rst): what chip integration needs
- [doc/design_review.rst](doc/design_review.rst): review cases and what covers them
