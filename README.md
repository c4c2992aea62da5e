# Malayaite-ME

Malayaite-ME is the motion estimator for one cube face of a 360-degree
video encoder. For every 16x16 block it searches a 32 by 32 integer range,
then eight half-sample and eight quarter-sample positions around the best.
Where the search runs off the face, the reference is rebuilt by projecting
the neighbouring face into a padded band. The block is one flat level,
`motion_estimator`, in SystemVerilog with 11 SRAM macros, implemented in
ASAP7 at 1.0 GHz with OpenROAD-flow-scripts synthesis and our own OpenROAD
stages.

![Final layout of run B4, M4 to M7](runs/layout.png)

The window macros stand in four facing pairs along the north edge, the
staging and current-block macros along the west edge, and the eight
candidate column stripes below the macro row. The vertical lines are the M7
supply straps, 10.8 um apart.

The design is **not signed off**. Run B4 is routed without router markers
and streamed to GDS, and its whole `signoff` run ended in `SIGNOFF FAIL`
with 13 ps of setup and 3 ps of hold missed, slew over the limit on a few
nets, 14 deck markers at the clock trunk's jogs and the RTL check open.
Every open item stands in `signoff/pending` with its figure and cause.

## Targets and results

| Target | Requirement | Result | Run |
|---|---|---|---|
| Clock | 1.0 GHz at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | setup -13.6 ps at SS (5 endpoints), hold -3.0 ps at FF (4 endpoints), extracted; missed | B4, signoff |
| Throughput | at most 2,314 cycles per block | 2,128 (bench workload, 500-cycle AXI latency) | B4, signoff |
| Padding latency | at most 14 cycles | 10 to 13 cycles, whole word about 45; a copy slowed by 3 cycles fails | padding unit testbench, signoff faults |
| Size | about 50,000 cells estimated (ceiling 100,000) | 100,424 synthesized, 106,044 placed and routed, over the estimate | B4, signoff |
| Outline | about 1.5:1, 47% starting utilization | core 297.3 x 198.2 um (1.500), 47.0% at the start, 51.2% routed | P4, B4 |
| Signal layers | M2 to M7 | M2 to M7, 787,600 um of wire, no router marker | B4, signoff |
| SLVT share | at most 32% of cells | 16.0% | B4, scripts/slvt_share.py |
| Insertion delay | at most 350 ps | 321 ps mean, 360 ps at the latest macro, at SS on extracted wires (missed by 10 ps) | B4, scripts/clock_report.tcl |
| Skew | at most 80 ps | 61 ps at SS, 60 ps at FF | B4, scripts/clock_report.tcl |
| Static IR drop | within 3% per rail | 1.92% (12.1 mV) from the M8 landing points | B4, signoff |
| Spares | about 2% of instances, 20 um from every site | 1.73% (80 clusters of 23); farthest row site 17.5 um | B4, scripts/spare_distance.py |
| Function | bench, coverage, mutants | 9 runs pass on RTL and both netlists; lines 99.9%, branches 99.7%; mutants 30/30 and 17/20 | B4, signoff |

The runs are listed in [runs/index.rst](runs/index.rst), and the sign-off
figures of run B4 are in [runs/signoff.csv](runs/signoff.csv). Timing and
power that involve the fakeram macros rest on their typical-only views and
the configured macro power, so they are estimates.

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
| `make eco` | slew, setup and hold repair on extracted wires, then the route of the changed nets alone, with every other wire held |
| `make final`, `make gds` | fill, final database, DEF and SPEF, then the GDS through KLayout with the platform's layer table |
| `make layout-picture` | the final database by unit, and its placement density, as PNG |
| `make signoff` | everything from a clean checkout to GDS, the layout picture, the hand-off views, the whole `signoff` run (recorded in `runs/signoff.csv`) and the own checks; hours, outside CI |
| `make own-checks` | the own checks on the final database: four-state reset, padding latency, scan flush, clock insertion and skew at SS and FF, spare distance, spare ties, SLVT share, feed points |
| `make views` | abstract LEF, Liberty models at SS and FF (one corner a session), netlist, SPEF and SDC in `build/views` |
| `make x-check` | four-state reset check in Icarus |
| `make scan-flush` | structural trace and shift simulation of all nine scan chains of the placed netlist |
| `make slvt-check`, `make spare-check`, `make spare-ties`, `make clock-report` | single own checks; each has a `-bad` or `-test` twin that must fail |
| `make revb-sources`, `make revb-bench`, `make revb-cross` | revision B's patched copy of the sources, its bench, and each revision's bench on the other's RTL |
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
had been reset by hand, so the flow kept a stale netlist); run B5 starts from
a fresh synthesis of 056d736.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers, resets and the exact arithmetic
- [doc/integration.rst](doc/integration.rst): what chip integration needs
- [doc/design_review.rst](doc/design_review.rst): review cases and what covers them
