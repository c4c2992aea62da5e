Integration notes
=================

Malayaite-ME is one flat hard block, ``motion_estimator``, placed six times
on the encoder die, once per cube face.
This note gives what chip integration needs beyond the interface document
(Malayaite-ME interface).

Outline and pins
----------------

The outline is a rectangle of about 1.5:1, wide side east-west, sized from
a 47% starting utilization (the flow prints the figures, and the run table
records them).
Pins sit on the edges that face their partners.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Partner
   * - ``axi_*``
     - west
     - NoC router, next to the block
   * - ``cur_*``
     - west
     - current-block source, across the die
   * - ``res_*``
     - east
     - mode decision, next door
   * - ``apb_*``, ``scan_*``
     - south, near the southwest corner
     - APB fabric and test controller
   * - ``clk``, ``rst_n``, ``pclk``, ``presetn``
     - southwest corner
     - encoder clock spine and reset controller

Port budgets count from the mean clock arrival at the block's registers.
The chip must give each interface at least the block's share of the period:
400 ps in and out on ``axi_``, 550 ps on ``cur_``, 450 ps on ``res_``,
and 5 ns on ``apb_``.
Inputs are timed with a ``BUFx4_ASAP7_75t_R`` driver and outputs with a
4 fF load.

Clocks and resets
-----------------

``clk`` enters at the southwest corner from the encoder's clock spine.
The block's own insertion delay is at most 350 ps, so that the six engines
balance, and its skew at most 80 ps.
``pclk`` is asynchronous to ``clk``.
Both resets are asynchronous active-low inputs with their own
synchronizers inside the block.
Each must stay low for at least 1 ns.
``rst_n`` is shared with the engine's NoC port, so the interconnect drops
the block's outstanding reads when it asserts.

The tree figures below are what the sibling engines must be balanced
against.
They come from ``scripts/clock_report.tcl`` on the extracted wires of
revision A's final database of release 1.2 in run B23, which its closing run B24
rebuilt byte for byte (``make
own-checks``), counted from
the clock port to each register's clock pin and each macro's clock pin.
Revision B has the same tree, since its respin adds no cell and moves none.

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Registers
     - Insertion min / mean / max (ps)
     - Macros (ps)
     - Skew (ps)
   * - ``clk``, SS
     - 17,061 and 11 macros
     - 286.6 / 315.6 / 341.3
     - 286.6 to 339.9
     - 54.7
   * - ``clk``, FF
     - 17,061 and 11 macros
     - 202.0 / 221.2 / 252.3
     - 205.9 to 246.8
     - 50.3
   * - ``pclk``, SS
     - 516
     - 101.5 / 104.5 / 108.6
     - none
     - 7.2
   * - ``pclk``, FF
     - 516
     - 64.0 / 67.1 / 70.8
     - none
     - 6.8

The port budgets count from the mean, and every register behind a port lies
within 17 ps of it at both corners (327 port registers on ``clk``, worst
16.9 ps at SS; 451 on ``pclk``, worst 3.2 ps at SS).
Release 1.0 (run B11) had 313.0 ps mean and 51.5 ps of skew on ``clk`` at SS.

Scan
----

``scan_en`` must be held at 0 in functional mode.
Shift mode runs both clocks at 10 ns with ``scan_en`` at 1.
Each chain starts at its ``scan_in`` bit and ends at the same bit of
``scan_out``.
ASAP7's scan flop has only an inverted output, so every flop inverts the
shifted data, and a chain of odd length returns it inverted.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
   * - 0, 1, 2, 4, 5, 6
     - ``clk``
     - 2,131
   * - 3, 7
     - ``clk``
     - 2,130
   * - 8
     - ``pclk``
     - 510

``make scan-flush`` traces the chains of a database and shifts a random
pattern through all nine in a gate-level simulation.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with its pins on M7
straps that run north-south every 10.8 um a net.
The chip's M8 straps run east-west across the block every 30 um a net, VDD
from 7.5 um and VSS from 22.5 um above the die's south edge, and must land on
every M7 pin they cross.
The block's own static drop analysis feeds the grid at exactly those
crossings, 196 for VDD and 168 for VSS, listed with their coordinates in the
generated power file of the sign-off configuration
(``scripts/power_sources.tcl`` writes it from the power grid; ``make
power-sources`` fails when the committed list differs from the grid).
The chip's share of the 3% budget therefore starts at the M8 straps: a strap
that misses a crossing, or lands fewer points, leaves the block's figure
below optimistic.
The block's own drop at those points is given in the README's targets table
with the run that made it.
Signal routing stays on M2 to M7, and M8 and above are free over the block
apart from those straps.

The block draws 115.0 mW at SS on the workload (release 1.2, closing run B24, the
signoff command's power check; release 1.1: 115.2 mW; release 1.0: 117.3 mW), 81.2 mW of it in the macros as sign-off counts their
configured power (5 mW per window macro, 3 mW per staging macro and 4 mW for
the current-block macro in the limits); that share is an estimate.
The drop at the feed points above was 1.50% of VDD and 1.77% of VSS in the
same run.
Estimates
---------

The fakeram macros have a typical Liberty view only, with no layout, and
their power is configured rather than characterized.
The following figures rest on those views and are estimates:

- every setup and hold figure of a path that starts or ends at a macro pin,
  at SS and FF alike (the macro arcs are the typical ones with twice the
  derate of the logic, 10% early and late);
- the macros' clock pins in the insertion and skew tables above (their pin
  capacitance is the typical view's);
- the macro share of the power figure and the macro currents in the drop
  analysis;
- the macro arcs in the Liberty timing models of ``make views``.

Figures of paths between registers, of the ports' budgets and of the clock
tree at the registers rest on the kit's SS and FF cell views and the
extracted wires alone.

Hand-off views
--------------

``make views`` writes, for each revision, into ``build/views/reva`` and
``build/views/revb``: the GDS, an abstract LEF, the Liberty timing model at
SS and at FF (each corner in an OpenROAD session of its own, so that the fast
model carries only fast delays), the netlist, the SPEF of the final database,
and the SDC of mode ``func`` and mode ``shift``.
The Liberty models are written without the SDC's driving cell on the inputs,
so that the chip's own driver is not counted twice into every arc.
The abstract LEF, the two Liberty models and the two SDC files of each
revision are also kept in the repository under ``views/reva`` and
``views/revb``, each marked on its first line as written by ``make views``.
``make signoff`` writes each revision's views before that revision's
``signoff`` run, whose ``rebuilt`` check compares them with the kept copies,
so a kept view that no longer matches its database fails sign-off.
GDS, netlist and SPEF stay build products.
Run B23 wrote both kept sets (``make views``
for each revision), and the closing run B24 wrote them again equal
(sign-off's ``rebuilt`` check); the fast model's clock-to-output of ``res_valid`` is
432 to 532 ps over the loads of the table's first row, against 699 to 877
ps in the slow model (revision A; B's differ by under 0.2 ps; release 1.1:
436 to 525 and 710 to 888 ps).

Revision B
----------

Revision B is a metal-only respin of revision A.
It keeps every instance and every layer through M1, so the chip's base
layers are shared between the two, and it differs only in wires and vias
above M1.
Its ports, outline and pins are unchanged.

Two behaviours change, both given in the interface document (Malayaite-ME
interface, the corner rule and PAD_WAIT in revision B).
A corner sample of the padded band comes from the vertically adjacent face
instead of the horizontal one, and ``STATUS.PAD_WAIT`` (bit 9) becomes a
sticky bit that is set while the search waits on a band and cleared by
writing 1.
Clock insertion, port budgets and scan chains are those of revision A, since
the respin adds no cell and moves none.
