# Malayaite-ME

Malayaite-ME is the motion estimator for one cube face of a 360-degree
video encoder. For every 16x16 block it searches a 32 by 32 integer range,
then eight half-sample and eight quarter-sample positions around the best.
Where the search runs off the face, the reference is rebuilt by projecting
the neighbouring face into a padded band. The block is one flat level,
`motion_estimator`, in SystemVerilog with 11 SRAM macros, implemented in
ASAP7 at 1.0 GHz with OpenROAD-flow-scripts synthesis and our own OpenROAD
stages.

<img src="runs/layout.png" alt="Final layout of run B8 by unit" width="480">

The window macros stand in four facing pairs along the north edge, the
staging and current-block macros along the west edge, and the eight
candidate column stripes below the macro row. The picture colours the cells
of each unit, draws the clock trunk and the tree's roots, and marks the pin
groups on the edges.

The design is **not signed off**. Revision A is laid out, routed, streamed
and judged by run B8 (commit 8c23a1d): its whole `signoff` run ended in
`SIGNOFF FAIL` with 25 checks passed (rtl, equiv, lvs, electrical, ir and
power among them) and four open: spacing markers beside nets that the repair
stage routed again (routing, drc), 2.6 ps of hold at one scan input (slack)
and one flop's clock slew at TT (clocks). Each stands in `signoff/pending`
with its figure and cause; the run itself read an empty list, so it reported
them as failed. Every own check passes. Revision B, the metal-only respin, has its patched RTL, bench
and respin stage, and has not been judged by `signoff` yet.

Run B9 (commit e19185d, from an empty `build/`) carries the fixes of those
four: registers moved off the tree's upper nets, a 20 ps hold margin on the
inputs in the repair stage, and the repair route in rounds, each checked by
the router's own checker. It repeated B6 exactly up to the detailed route,
but its repair route did not converge (34, then 26 and more spacing markers,
each between a net that the round routed and a wire that it held), so B9
has no final database and was not judged by `signoff`
([runs/b9-checked-rounds.rst](runs/b9-checked-rounds.rst)). The figures
below stay B8's, the last judged database. `make signoff` from a clean
checkout has not yet run to its end.

## Targets and results

Revision A, run B8: the chain of run B6 from an empty `build/` (placement,
tree and detailed route), then the repair stage, fill and GDS again, and the
whole `signoff` run and `make own-checks` on its final database.

| Target | Requirement | Result | Run |
|---|---|---|---|
| Clock | 1.0 GHz at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | setup +13.7 ps at SS; hold -2.6 ps at FF on one of 36,276 endpoints (`scan_in[0]` to the first flop of chain 0), missed; slew passes everywhere; clock slew 82.4 ps at TT on one flop against 60, missed | B8, signoff |
| Throughput | at most 2,314 cycles per block | 2,128 on the workload (500-cycle AXI latency); 1,278 on an interior block row | B8, signoff bench |
| Padding latency | at most 14 cycles | 10 to 13 cycles, whole word about 45; a copy slowed by 3 cycles fails | B8, padding unit testbench, signoff faults |
| Size | planned 100,000 cells (the first estimate of 50,000 was low) | 101,245 cells synthesized, 107,106 standard cells placed and routed (cell area 15,957 um2) | B8, signoff |
| Outline | about 1.5:1, 47% starting utilization, die at most 60,000 um2 | die 299.5 x 200.3 um (59,999 um2), core 297.3 x 198.2 um, 47.2% at the start, 52% routed | B8 |
| Signal layers | M2 to M7 | M2 to M7, 788,200 um of wire, no marker from the flow's router; the routing check finds 27 corner and end spacing markers and the deck 7, mostly beside nets that the repair stage routed again, missed | B8, signoff |
| SLVT share | at most 32% of cells | 18.6% of 107,106 standard cells | B8, scripts/slvt_share.py |
| Insertion delay | at most 350 ps | 313.9 ps mean, 335.3 ps at the latest macro at SS; 220.0 and 246.2 ps at FF; extracted wires | B8, scripts/clock_report.tcl |
| Skew | at most 80 ps | 60.6 ps at SS, 47.3 ps at FF | B8, scripts/clock_report.tcl |
| Static IR drop | within 3% per rail | 1.64% on VDD (10.4 mV), 2.05% on VSS (12.9 mV), fed at the 196 VDD and 168 VSS M8 landing points | B8, signoff |
| Spares | about 2% of instances, 20 um from every site | 1.98% (92 clusters, 2,116 cells of 107,117 instances); farthest row site 17.5 um; all 4,048 tied inputs on routed nets on M2 or above | B8, scripts/spare_distance.py, scripts/spare_ties.py |
| Function | bench, coverage, mutants | 11 bench runs pass on the RTL and both netlists; lines 99.9%, branches 99.7%; mutants 30 of 30 and 18 of 20 | B8, signoff |

Revision B is not judged by `signoff` yet. `make respin` on run B8's final
database rewired 11 spare cells (the limit is 30) and 24 nets, left the XOR of
every layer through M1 against A empty, and met setup and hold of the new
paths at SS and FF in both modes (worst hold +18.2 ps at FF), by its own
checks (`make respin-timing respin-check`).

The runs are listed in [runs/index.rst](runs/index.rst), and the sign-off
figures of run B8 are in [runs/signoff.csv](runs/signoff.csv), its summary in
[runs/b8-signoff.log](runs/b8-signoff.log). Timing and
power that involve the fakeram macros rest on their typical-only views and
the configured macro power, so they are estimates.

## Open items

- Revision A is not signed off: the four classes above stay open in
  `signoff/pending`, and the repair route in checked rounds does not yet
  converge (run B9). The next attempt holds the neighbours as normal routed
  wires in small windows around the routed nets (a trial in one large window stopped on a pin without access point, run B9).
- Revision B is not signed off. Its patched RTL and bench pass (the
  function group of its sign-off configuration passes: bench 16 of 16,
  coverage, mutants, run B9), each revision's bench fails on the other's
  RTL at the corner test, and the respin stage (`make respin`) ran on run
  B8's final database, but the whole `signoff/motion_estimator_revb.toml`
  has not been run, since it needs revision A's final database.
- No release 1.0: it needs one `make signoff` run with `SIGNOFF PASS` for
  both revisions.
- Two module mutants survive. Mutant 101 (`u_padding.advance` stuck at 1 in
  the logic of `stage4_flip`) is equivalent, and the bench says why beside
  the cube run. Mutant 103 (`u_apb_reset_return.first_stage` never reset)
  only delays the register file's return from an APB reset by one `pclk`
  cycle, which the interface allows, so the bench cannot tell it apart.
- The rtl check proves every compare point but two sums of the padding unit
  (`line_sum[10]` and `line_sum[22]`), which rest on 20,000 random cycles.
- CI takes 35 to 55 minutes against an aim of 20 (3,295 s for `.ci/run`
  on a clean clone of commit e351d37 with an empty HOME), most of it the
  timing-driven global placement of 101,000 cells. No check was dropped to
  shorten it.
- Weaknesses of the route rounds: the code that walks a net's wire shapes
  is repeated in `flow/route_held.py`, `flow/route_check.py`,
  `flow/respin_access.py` and `tests/cases/route_check_short.py`; the route
  check does not act on markers with one source (wire ends cut at its box
  edges), so a real one-source marker there would pass; and a round routes
  held neighbours again, so it can move wires that were clean.
- `make route-check-bad` (the route check on a copy with a short) has not
  run yet: it needs a final database.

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
| `make eco` | slew, setup and hold repair on extracted wires, then a new global route and detailed route of the whole design (`flow/eco_reroute.tcl`) |
| `make final`, `make gds` | fill, final database, DEF and SPEF, then the GDS through KLayout with the platform's layer table |
| `make layout-picture` | the final database by unit, and its placement density, as PNG |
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
committed files.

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
