Design review
=============

The plan was reviewed before design work, from the requirements and the
plan alone, by readers who worked concrete cases through it.
A second reading of the specification added cases C1 to C4.
The plan for release 1.1 (power and area recovery at the same outline) was
read the same way, which added cases S1 to S5.
Each row gives the failing case, its severity, the fix and what covers it.
Bench runs are named by their plusargs (``test=workload`` and so on).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A side band of 64 rows needs up to 93 neighbour rows, and one staging macro holds 64 rows of 32 samples.
     - high
     - Side bands are built in pieces of 16 window rows (48 neighbour rows at most), each with its own strip, alternating between the two staging buffers.
     - ``test=workload`` (block rows 0, 2, 60, 117, 119 against the model)
   * - R2
     - A side-band word far from the middle rows spans 17 neighbour rows, so it cannot complete within 14 cycles from a single-port staging macro.
     - high
     - The 14 cycles run from the accepted band request to the first sample in the band word register, with the strip loaded. Bands are built ahead of the search.
     - padding unit testbench (latency and whole-word time)
   * - R3
     - A core reset in mid-block restarts the raster at block (0, 0) and pairs later results with the wrong blocks.
     - high
     - ``cur_first`` marks a face start, beats are dropped until it, dropped blocks are counted, and each result carries its block index.
     - ``test=core_reset``
   * - R4
     - At 300 cycles of read latency, two-beat bursts with 8 outstanding take 2,416 cycles a block, and the search could read a stale refill word.
     - medium
     - 64-sample refill pieces in 8-beat bursts, 16 outstanding, and the search waits for every column of its block to be complete.
     - ``test=workload`` at 500 cycles of latency with jitter, ``test=axi_stall``
   * - R5
     - The trunk from the southwest corner to the far sinks gives 320 to 445 ps of insertion, or 36 to 40% SLVT if flops become SLVT.
     - medium
     - Flops in LVT, clock buffers swapped to SLVT after the tree, a trunk to the sink centroid with a west branch, a budget per segment.
     - scripts/clock_report.tcl on the extracted wires of run B11's final database: insertion 313.0 ps mean and 335.3 ps at the latest pin (a macro) at SS, skew 51.5 ps at SS and 40.4 ps at FF, SLVT 17.8% (B1: 437 ps, B4: 360 ps at the latest macro, B10: 336.3 ps); the sign-off run of B11 passes its clocks check (clock slew 46.5 ps at TT, port registers within 15.9 ps of the mean)
   * - R6
     - Difference, 8-operand reduction and add in one cycle need about 1.1 ns at the slow corner.
     - medium
     - The absolute differences and the reduction are registered.
     - runs P1 to P4: the row-sum group missed by 89 ps at P1 and met once split (P2); at the sign-off of run B11 (SIGNOFF PASS) every path meets setup at SS with at least 17.0 ps (the worst in the subpel lane, not in a column)
   * - R7
     - A ``presetn`` pulse between two ``pclk`` edges lets the core take the register file's reset values.
     - medium
     - Each side of every handshake is cleared by the other domain's synchronized reset, which asserts at once.
     - ``test=apb_reset`` (pulse shorter than one ``pclk`` period)
   * - R8
     - A site 42 um up a window pair channel is 42 um from any cluster of a regular 28 um grid, and 47 clusters of 11 cells give only 1% spares.
     - medium
     - Clusters of about 22 cells, a column of clusters up each channel, the grid snapped to macro edges, and a check at every row site.
     - scripts/spare_distance.py: 92 clusters, 2,116 cells, 1.88% of 112,336 instances, 17.5 um at the farthest of 2.9 million row sites (run B11's final database; 1.95% in B10, before the global route's 4,940 hold buffers); fails with one cluster removed. scripts/spare_ties.py: all 4,048 tied spare inputs on routed nets on M2 or above (run B11)
   * - R9
     - With N = 6 the 32 dx values take 6 passes, 1,536 cycles against 8,192 / 6 = 1,365.
     - medium
     - N = 8, the only accepted count that divides 32, unless the trial synthesis forces a change.
     - cell count at the trial synthesis, ``FIGURE cycles_per_block``
   * - R10
     - A position with a vertical half or quarter offset needs 5 rows, and rows y and y + 4 share a row bank.
     - low
     - The subpel lane holds the last row of each read, 10 reads a position.
     - ``test=subpel``
   * - C1
     - For the top face the side neighbours are turned a quarter, so the band runs along the neighbour's rows, and a 32-row piece of such a strip needs 279 words of a 256-word macro.
     - high
     - ``NBR_MODE`` gives each edge the neighbour's shared edge and direction, applied in the strip fetch and the staging address. Pieces of 16 rows need 7 words by 32 lines at most.
     - ``test=cube`` (top face, turned neighbours, corner blocks)
   * - C2
     - Configuration written while the stream runs is taken at once, so the last refills of one face use the next face's addresses.
     - high
     - Shadow registers with a commit. Each face takes one committed set at ``cur_first`` and keeps it.
     - ``test=workload`` (a new set for every face)
   * - C3
     - A corner sample 24 rows above the face projects 23 rows outside the horizontal neighbour, and no rule covered it.
     - medium
     - The along position is clamped to the neighbour, so both taps stay inside it, and strip fetches never leave it. The same holds for revision B.
     - ``test=workload`` corner blocks, address check in the bench
   * - C4
     - A ``rst_n`` pulse of 4 ns can fall between two ``pclk`` edges, so the register file never resends the configuration.
     - medium
     - The crossed reset asserts at once in the other domain, and ``cur_ready`` stays low until the configuration has arrived again.
     - ``test=core_reset``
   * - S1
     - The repair after detailed routing was planned as a route of the changed nets only. Run B9's rounds on 355 such nets left 34, 26 and 33 marker pairs, and the router's incremental mode over the whole database reached 46.7 GB in B4, so there would be no final database.
     - high
     - The aim is that the extracted wires leave nothing to repair. The route of the whole design after a repair (``flow/eco_reroute.tcl``) stays in the chain as the fallback, and a run that takes it misses the one-route target.
     - the repair stage's decision line and the route count in each run record: in the closing runs of releases 1.1 and 1.2, ``ECO DECISION: no repair`` and one whole-design route (``runs/b21-closing-run.rst``; for release 1.2 ``runs/b23-closing-run.rst`` and the closing run ``runs/b24-closing-run.rst``, whose databases of revision A are byte for byte B23's; trial ``runs/b15-b16-recovery-trial.rst``)
   * - S2
     - An SLVT to LVT swap judged by setup slack alone takes the clock tree's SLVT buffers, inverters and gates, which lie on no data path, and would move the latest clock pin (335.3 ps in B11) past 350 ps; the slew stage's drivers would go back over 320 ps.
     - high
     - The swap (``flow/eco_leakage.tcl``) leaves out every cell reached from either clock port through buffers, inverters and gates, and the slew stage's drivers, goes one cell at a time with the timer updated after each, and gives back the cells on any path left under its margin or any pin over 300 ps. Setup at SS, hold at both corners and slew are reported again after it.
     - the stage's own report, the clock report and sign-off's electrical and clocks checks on the final database; in the closing run 1,270 clock-network cells and 4 slew drivers kept, latest clock pin 335.3 ps at SS, no pin over 320 ps (``runs/b21-closing-run.rst``)
   * - S3
     - The planned hold margins compared a worst slack with the inputs launched early against one without. At the same launch, B11's hop from ``scan_in[1]`` to column 6's ``row_sum[6]`` lost about 18 ps, and a hop from a port has no leaf to share, so both planned margins left it negative.
     - medium
     - Hold margins by class of path (scan-in hops, shift hops within one leaf, shift hops across leaves, data paths), from the same endpoints' slack at global route and on the extracted wires with the inputs 20 ps early (``flow/hold_classes.tcl``, ``scripts/hold_class_table.py``).
     - the class table in the run record, and hold at FF on the extracted wires before any repair after routing: in the closing run no class under 0 ps, worst 7.5 ps at a macro pin (``runs/b21-closing-run.rst``)
   * - S4
     - No run reported leakage on its own, and sign-off records only total power, so a leakage target had no base.
     - medium
     - ``scripts/power_report.tcl`` reports leakage, internal and switching power by group at SS on the workload's activity and the extracted wires, and fails without its SPEF or activity. It ran on release 1.0's final database first, as the base.
     - ``make power-report`` on release 1.0's final database (``runs/b15-power.rpt``) and on release 1.1's and 1.2's (``runs/b21-power.rpt``; ``runs/b23-power.rpt`` on B23's final database, which the closing run B24 rebuilt byte for byte), ``make power-report-bad``
   * - S5
     - A cell target of 108,500 did not fit 2,500 hold cells on B11's other cells, and B11's hold cells include the tree stage's own repair.
     - medium
     - B11's hold cells are recounted stage by stage from its databases (``scripts/hold_cells.py``), and the cell target is 110,000.
     - the hold cells by stage in the run record: 7,972 in release 1.0 (B11, recounted), 1,652 in the closing run of release 1.1 (``runs/b21-closing-run.rst``), 1,510 in release 1.2 (``runs/b23-closing-run.rst``, the same databases as its closing run B24)
