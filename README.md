# Malayaite-ME

Malayaite-ME is the motion estimator for one cube face of a 360-degree
video encoder. For every 16x16 block it searches a 32 by 32 integer range,
then eight half-sample and eight quarter-sample positions around the best.
Where the search runs off the face, the reference is rebuilt by projecting
the neighbouring face into a padded band. The block is one flat level,
`motion_estimator`, in SystemVerilog with 11 SRAM macros, implemented in
ASAP7 at 1.0 GHz with OpenROAD-flow-scripts synthesis and our own OpenROAD
stages.

<img src="runs/layout.png" alt="Final layout of release 1.1, run B21, by unit" width="480">

The window macros stand in four facing pairs along the north edge, the
staging and current-block macros along the west edge, and the eight
candidate column stripes below the macro row. The picture colours the cells
of each unit, draws the clock trunk and the tree's roots, and marks the pin
groups on the edges.

Release 1.1 (commit 4fdd7e6) is **signed off** for both revisions. Run B21
ran `make signoff JOBS=12` from a fresh clone of that commit, with an empty
`build/` link and the locked limits beside the clone, on a machine where
only short report scripts ran beside it: `MAKE SIGNOFF PASS` in 4 h 59 min
(revision A's GDS after 2 h 28 min, its verdict after 3 h 19 min, revision
B's after 4 h 47 min), 41.3 GB peak in one process (41.1 GB used on the
machine at most); `SIGNOFF PASS motion_estimator: 30 passed` with the lock
check applied, `OWN CHECKS PASS`, `SIGNOFF PASS motion_estimator_revb: 30
passed`, `REVB OWN CHECKS PASS`, and the views of both equal to the
committed ones (`rebuilt`); every database of A's chain has run B18's
SHA-256 (final database `c84bc7a6...`). Release 1.1 keeps release 1.0's
RTL, testbench, outline and targets, and recovers power and area of
revision A: registers and scan chains are put on the clock tree's leaves
before any hold repair, hold margins at global route are set by class of
path, the whole design is routed once, and SLVT cells off the clock network
take their LVT flavour where setup at SS allows. Against release 1.0,
revision A has 1,652 hold repair cells in place of 7,972, 106,105 placed
standard cells in place of 112,325, 1.161 mW of standard-cell leakage at SS
(45.0% lower) and 115.2 mW in place of 117.3 (record
[runs/b21-closing-run.rst](runs/b21-closing-run.rst), sign-off excerpts
[runs/b21-signoff.log](runs/b21-signoff.log) and
[runs/b21-signoff-revb.log](runs/b21-signoff-revb.log)).

To rebuild release 1.1: clone commit 4fdd7e6 (or a later one; the
commits after it add records only), make `build/` an empty folder (or a
link to one), put the locked limits beside the clone, and run `make
signoff JOBS=12`; it needs about 5 hours and 44 GB, and ends in
`MAKE SIGNOFF PASS` with the figures in the tables below.

Release 1.0 (commit 8b6768b) is signed off for both revisions too. Run
B14 ran `make signoff JOBS=12` from a fresh clone of that commit in the
same way: `MAKE SIGNOFF PASS` in 4 h 02 min, 43.2 GB peak in one process,
`SIGNOFF PASS` for both revisions with 29 checks passed each, both own
checks and the views; every recorded figure equalled run B11's, and A's
final database had B11's SHA-256 (`8ffdd917...`). Runs B12 and B13 had
judged the same databases in B11's clone
([runs/b12-revb-release.rst](runs/b12-revb-release.rst),
[runs/b12-signoff.log](runs/b12-signoff.log),
[runs/b12-signoff-revb.log](runs/b12-signoff-revb.log),
[runs/b11-clean-checkout.rst](runs/b11-clean-checkout.rst)). To rebuild
it: `git checkout 8b6768b`, an empty `build/`, and `make signoff
JOBS=12` (about 4 hours and 44 GB).

Revision B is the metal-only respin of A's final database: 11 spare cells
rewired, every instance and every layer through M1 as in A (the XOR of the
GDS layers through M1 is empty). In release 1.1 its touched nets are routed
with every other wire held, in rounds checked by the router's checker, and
each marker between two objects becomes a keep-out for the new wires in the
next round (run B21: 8 markers after round 0, none after round 1). Its
frozen check lists the 11 nets that gain a new VIA12 on an output pin under
`frozen.except`, with the XOR standing behind them.

## Targets and results

Release 1.1, run B21: `make signoff JOBS=12` from a fresh clone of commit
4fdd7e6 (release 1.1). Each revision's figures come from its own `signoff`
run with `--record` (recorded in [runs/signoff.csv](runs/signoff.csv)) and
its own checks, in that run. Release 1.0's figures are revision A's of run
B11 (commit 4027318), which run B14 repeated from a fresh clone of 8b6768b;
revision B's of release 1.0 follow the table.

| Target | Requirement | Release 1.1, A (B21) | Release 1.1, B (B21) | Release 1.0, A (B11) |
|---|---|---|---|---|
| Clock | 1.0 GHz at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | setup +10.2 ps at SS, +162.7 at TT, +225.0 at FF; hold +7.5 ps at FF, +19.0 at TT, +32.9 at SS; shift mode setup +730.4 ps at SS; slew at most 293.9 ps against 320; clock slew 53.0 ps at TT (limit 60) | setup +10.2 ps at SS, +162.7 at TT, +224.9 at FF; hold +7.5 ps at FF, +19.0 at TT, +32.9 at SS; shift mode setup +730.1 ps at SS; slew at most 293.9 ps; clock slew 53.0 ps at TT | setup +17.0 ps at SS, +154.7 at TT, +218.2 at FF; hold +2.1 ps at FF, +15.9 at TT, +21.7 at SS; slew at most 301.4 ps against 320; clock slew 46.5 ps at TT (limit 60) |
| Throughput | at most 2,314 cycles per block | 2,128 on the workload (500-cycle AXI latency); 1,278 on an interior block row | 2,139 on the workload (the specification's throughput section traces the 11 cycles to the random read latency); 1,278 interior | 2,128 on the workload (500-cycle AXI latency); 1,278 on an interior block row |
| Padding latency | at most 14 cycles | 10 to 13 cycles, whole word 27 to 46 (padding unit testbench in the own checks); a copy slowed by 3 cycles fails (sign-off's faults check) | not run on B in B21; B's patches leave the padding unit as in A | 10 to 13 cycles, whole word 27 to 46; a copy slowed by 3 cycles fails |
| Size | planned 100,000 cells (the first estimate of 50,000 was low) | 101,245 cells synthesized (95,796 without buffers and ties), 106,105 placed and routed (cell area 15,854 um2) | 101,316 cells synthesized from the patched RTL (95,866 without buffers and ties), the same 106,105 placed cells as A | 101,245 cells synthesized (95,796 without buffers and ties), 112,325 placed and routed (cell area 16,489 um2) |
| Outline | about 1.5:1, 47% starting utilization, die at most 60,000 um2 | die 299.5 x 200.3 um (59,999 um2), core 297.3 x 198.2 um, 47.2% at the start (floorplan log), 51.3% routed | the same outline | die 299.5 x 200.3 um (59,999 um2), core 297.3 x 198.2 um, 47.2% at the start, 52.4% routed |
| Signal layers | M2 to M7 | M2 to M7, 791,195 um of wire and 1,081,638 vias; no router marker; routing check (0 violations, opens or shorts on 105,979 nets) and the deck clean (on the 126 of 630 windows that sign-off's deck draws) | M2 to M7, 791,470 um of wire and 1,081,956 vias; no router marker; routing check (0 violations, opens or shorts on 105,988 nets) and the deck clean (126 of 630 windows); frozen check 10 of 10 | M2 to M7, 798,551 um of wire and 1,111,285 vias; no router marker; routing check and deck clean |
| SLVT share | at most 32% of cells | 1.3% (1,367 of 106,105 standard cells) | the same cells | 17.8% (19,953 of 112,325 standard cells) |
| Insertion delay | at most 350 ps | 310.2 ps mean, 335.3 ps at the latest pin at SS; 216.9 ps mean, 243.3 ps latest at FF; sign-off's mean clock arrival 310.2 ps at SS, 216.9 ps at FF | the same tree | 313.0 ps mean, 335.3 ps at the latest pin (a macro) at SS; 219.1 ps mean and 243.0 ps latest at FF |
| Skew | at most 80 ps | 43.1 ps at SS, 40.5 ps at FF (clk; pclk 8.5 and 8.1 ps); port registers within 17.5 ps of the mean (sign-off's port skew 17.5 ps at SS, limit 50) | the same tree; port registers within 17.5 ps of the mean (sign-off) | 51.5 ps at SS, 40.4 ps at FF (clk; pclk 8.0 and 6.4 ps); port registers within 15.9 ps of the mean |
| Static IR drop | within 3% per rail | 1.63% on VDD (10.2 mV), 2.04% on VSS (12.9 mV), fed at the 196 VDD and 168 VSS M8 landing points | 1.62% on VDD (10.2 mV), 2.04% on VSS (12.9 mV) | 1.65% on VDD (10.4 mV), 2.06% on VSS (13.0 mV) |
| Power | estimate | 115.2 mW at SS on the workload, 81.2 mW of it the macros' configured power; standard-cell leakage 1.161 mW (scripts/power_report.tcl) | 115.1 mW at SS on the workload, 81.2 mW of it the macros' configured power | 117.3 mW at SS on the workload, 81.2 mW of it the macros' configured power |
| Spares | about 2% of instances, 20 um from every site | 1.99% (92 clusters, 2,116 cells of 106,116 instances); farthest row site 17.5 um; all 4,048 tied inputs on routed nets on M2 or above | 11 of A's spares rewired (at most 30), on the same 2,116 spare cells | 1.88% (2,116 cells of 112,336 instances); farthest row site 17.5 um; all 4,048 tied inputs on M2 or above |
| Function | bench, coverage, mutants | 11 bench runs pass on the RTL and on both netlists (22 gate-level items); lines 99.9%, branches 99.7%; mutants 30 of 30 and 18 of 20 | 12 bench runs (A's 11 and pad_wait) pass on the RTL and both netlists (24 gate-level items); lines 99.9%, branches 99.7%; mutants 30 of 30 and 18 of 20 | 11 bench runs pass on the RTL and both netlists; lines 99.9%, branches 99.7%; mutants 30 of 30 and 18 of 20 |

Revision B of release 1.0, run B12 (commit 07fdb2b), against the same
targets: setup +17.0 ps at SS, +154.2 at TT, +216.9 at FF; hold +21.7, +15.9
and +2.1 ps; slew at most 301.4 ps; clock slew 46.5 ps; port registers
within 15.9 ps of the mean; IR drop 1.64% on VDD and 2.06% on VSS; 117.2 mW;
2,139 cycles per block on the workload (A: 2,128; the specification's
throughput section traces the 11 cycles to the random read latency), 1,278
interior; 101,316 cells synthesized from the patched RTL; 798,834 um of wire
on 112,208 signal nets; no router marker, routing check and deck clean;
cells added, removed, resized and moved 0, 11 spares rewired.

Revision B's new paths in run B21, timed alone by `make respin-timing`:
worst setup 78.5 ps and hold 46.0 ps at SS in func, 494.3 and 18.9 ps at FF in func, 796.4 and 46.0 ps at SS in shift, 895.5 and 18.9 ps at FF in shift (release 1.0, run B12: 113.6 and 42.9 ps at SS in func, 510.2
and 16.7 ps at FF in func, 797.0 and 42.9 ps at SS in shift, 895.7 and 16.7
ps at FF in shift).

Release 1.1's own targets, on revision A's final database of run B21,
against release 1.0's revision A (runs B11 and B15, whose final databases
are the same):

| Figure | Release 1.0 (B11, B15) | Release 1.1 target | Release 1.1 (B21) |
|---|---|---|---|
| Hold repair cells, all stages | 7,972 (tree 2,383, global route 5,455, extracted wires 134) | at most 2,500 | 1,652 (tree 919, global route 733, extracted wires 0) |
| Placed standard cells | 112,325 | at most 110,000 | 106,105 |
| Whole-design detailed routes | 2 | 1 | 1 (`ECO DECISION: no repair`) |
| Spares | 1.88% (2,116 of 112,336 instances) | 2.0% give or take 0.2, 20 um rule, ties on M2 or above | 1.99% (2,116 of 106,116 instances), farthest row site 17.5 um, 4,048 of 4,048 tied inputs on M2 or above |
| Standard-cell leakage at SS (scripts/power_report.tcl) | 2.112 mW (B15) | at least 25% lower | 1.161 mW, 45.0% lower |
| Total power at SS (sign-off) | 117.3 mW | at most 117.3 mW | 115.2 mW (revision B: 115.1 mW) |
| Every target of the specification | met | met | met for both revisions (table above) |

The runs are listed in [runs/index.rst](runs/index.rst). Run B16 (the trial
from release 1.0's placement), B18 (revision A of commit 6fa2f00) and B19
(revision B on B18's A) led to the release; their records are in `runs/`.
Timing and power that involve the fakeram macros rest on their typical-only
views and the configured macro power, so they are estimates.

## Open items

- Release 1.1's setup margin at SS is +10.2 ps against release 1.0's
  17.0: the SLVT to LVT swap spends setup slack down to its 10 ps margin on
  every path it touches, and the worst hold endpoint at FF is a macro pin
  at 7.5 ps (inputs 20 ps early). The macro arcs are typical-only
  views (estimates), so the margin at a macro pin rests on them.
- Revision B's frozen check excepts the 11 nets that gain a new VIA12
  (`frozen.except` in `signoff/motion_estimator_revb.toml`), since the check
  counts a VIA12's cut as a change of M1. A change of M1 on those 11 nets
  would pass that check; the XOR of every GDS layer through M1
  (`scripts/xor_base_layers.py`, in `make respin-check`) covers them and
  passes in run B21.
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
- The rtl check does not prove every compare point: in run B21, 1 of
  53,252 on revision A (`u_padding.line_sum[10]`) and 2 of 53,257 on
  revision B (`u_padding.line_sum[10]` and column 5's
  `u_slice_sad.slice_sum[12]`) rest on 20,000 random cycles, with no
  difference in 64 runs (release 1.0, run B12: `line_sum[10]` and
  `line_sum[22]` on A, `line_sum[10]` on B).
- The bench's workload figure moves by about 11 cycles per block with the
  random read latency (seeds 1 to 40: 2,128 to 2,139 on revision A), so it
  cannot tell the two revisions apart (specification, Throughput).
- CI takes 27 to 55 minutes against an aim of 20 (1,826 s for `.ci/run`
  on a clean clone of commit 6c90b14, the record of run B21, with an empty
  HOME, alone on the machine; 2,362 s on commit 4fdd7e6, release 1.1; 1,646 s on commit 28ec8c6 beside run B12's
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
`build/backend` (2 h 28 min on 8 threads in run B21), and `signoff run
signoff/motion_estimator.toml` judges it. Revision B: `make revb-sources
revb-synth respin` patches the sources under `build/revb/src`, synthesizes
them and respins A's final database into `build/revb` (25 minutes in run B21;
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
