Malayaite-ME specification
==========================

Malayaite-ME is the motion estimator for one cube face of the 360-degree
encoder, and six copies run side by side, one per face.
For every 16x16 block it searches a 32 by 32 integer range of the reference
face, then eight half-sample and eight quarter-sample positions around the
best.
Where the search range runs off the face, the missing reference is rebuilt
by projecting the neighbouring face through the cube's centre into a padded
band, so edge blocks search the same range as inner ones.
The block is one flat level, ``motion_estimator``, closed in ASAP7 at
1.0 GHz.
What is seen at the ports and registers, and the exact arithmetic, are in
the interface document (Malayaite-ME interface).
This document says how the block is built.

Throughput
----------

A face of 1,920 by 1,920 samples holds 14,400 blocks.
At 30 frames per second and 1.0 GHz one engine has
10^9 / (30 x 14,400) = 2,314 cycles per block.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles per block (N = 8)
   * - integer search: 4 groups of 8 dx values, 32 dy values, 8 slices each
     - 1,024
   * - subpel: 16 positions, 10 reads with a vertical fraction, 8 without
     - about 152
   * - window write slots: one 16-sample column of 64 rows per block
     - 64
   * - pipeline drain, tracker and result
     - about 30

This gives about 1,270 cycles, so the engine keeps up with 45% margin,
which covers the band waits at the top and bottom block rows.

Two bench runs measure the block time with 500 cycles of read latency.
The figures are those of sign-off's bench check on each revision's
configuration (``signoff/motion_estimator.toml`` and
``signoff/motion_estimator_revb.toml``), as in run B12.

.. list-table::
   :header-rows: 1

   * - Bench run
     - Blocks
     - Counted from
     - Cycles per block, revision A
     - Cycles per block, revision B
     - Sign-off figure
   * - ``test=workload``
     - 132, in slices of block rows 0, 2, 60, 117 and 119, each starting at a face edge or corner
     - the first face start to the last result
     - 2,128
     - 2,139
     - ``bench_cycles_per_block``
   * - ``test=interior``
     - 40, block row 60 from column 40 to 79
     - the first result to the last
     - 1,278
     - 1,278
     - ``bench_cycles_per_block_interior``

The goal of at most 2,314 cycles per block is held against the workload
figure, which includes each slice's wait for its first window and the band
waits of the edge rows.
The interior figure is the block time once the window is filled.
A block there takes 1,289 cycles while the fill writes a column between its
reads, and the last 14 blocks of the row take about 1,215 because the window
already holds the rest of the row.
The third block still waits about 650 cycles for its columns, and that wait
is counted too.

Revision B's 11 extra cycles come from the bench's random read latency, not
from the corner rule.
The rule changes only the staging reads of the eight corner pieces of block
rows 0 and 119 (from 64 fewer to 48 more a piece), and with a fixed latency
(``+jitter=0`` and no beat gaps) both revisions take 1,983 cycles per block,
revision B 37 cycles fewer in all.
In the sign-off run the first corner pieces finish up to 65 cycles sooner,
so at cycle 8,693 a strip burst goes out ahead of a refill burst and every
later burst draws another latency.
Rows 0 and 119, whose blocks wait on strip reads, then take 329 and 1,008
cycles longer (the other rows change by 19 cycles at most), and the last
block (119, 119) alone waits 1,867 cycles longer for its band.
Over seeds 1 to 40 revision B takes 0.8 cycles per block fewer on average
(standard deviation 3.7), and seed 1, which sign-off runs, gives the largest
difference of the 40.
These figures come from ``tests/cases/workload_spread.sh`` on the sources of
release 1.0.

N = 8 columns is the only count from 6 to 8 that divides the 32 dx values,
so it is the only one that gives exactly 8,192 / N integer cycles with fixed
column wiring.
The RTL keeps N as a parameter (ceil(32 / N) groups, columns beyond
dx = +15 masked).

Window
------

The search window holds 64 rows by 512 samples of the reference in eight
``fakeram_256x128`` macros of 16 samples a word.
It is banked by row and by alternating word, after "A Power-Efficient SRAM
Core Architecture with Segmentation-Free and Rectangular Accessibility for
Super-Parallel Video Processing", section 5, so a 4-row by 32-sample
rectangle at any row reads in one cycle.

The window is a ring of 32 word columns (slots).
For block row by it holds rows 16 by - 24 to 16 by + 39, and the columns
that a slice needs are numbered in fill order across the whole slice::

    W = COL_LAST - COL_FIRST + 5                  columns per slice row
    G = (by - ROW_FIRST) W + (c - COL_FIRST + 2)  for c from COL_FIRST - 2 to COL_LAST + 2
    slot = G mod 32

Word column c covers samples 16 c to 16 c + 15, so c = -2, -1, 120 and 121
are side-band columns.
Row Y of slot s is held in row bank b = Y mod 4, in the macro of parity
p = s mod 2, at address {(Y / 4) mod 16, s / 2}.
Block (bx, by) reads columns bx - 2 to bx + 2, which covers x0 - 17 to
x0 + 32 with the subpel margin, and rows 16 by - 17 to 16 by + 32.

A slot is written only when no block still to be searched reads it.
With the search at block (bx, by) the fill may write column G while
G < Gb + 32, where Gb is the first column of that block.
The search of a block starts only once all five of its columns are
complete, so a read never meets a write on one word.
Because the ring continues across slice rows, the next row's first columns
and its left band are built while the current row ends.

Fill
----

The fill walks the columns in order G = 0, 1, 2 and so on.
Every column gets 64 words, one per window row, from two sources.

* Refill: face rows of face columns come from the reference face in
  64-sample pieces, one burst per row for the face columns of an aligned
  group c = 4m to 4m + 3 inside the slice's column range, 2 beats per word.
  With 16 bursts outstanding this sustains the block rate up to about
  1,000 cycles of read latency.
* Band: the rest is built by the padding unit, in pieces.
  A side-band column is built in four pieces of 16 rows.
  The band rows of a face column (top or bottom) form one piece of up to
  24 rows.
  A side-band piece with rows above or below the face is a corner piece.

Each piece first loads the strip of neighbour samples that its taps need
into one of two ``fakeram_256x64`` staging buffers (8 samples a word).
Pieces alternate between the buffers, so the next strip loads while the
current piece is built.
A corner piece loads both: the horizontal neighbour's strip in one buffer
and the vertical neighbour's in the other, and the source-face select
picks the buffer for each sample.
Revision A reads only the horizontal strip there.
Revision B reads the vertical strip for the samples above or below the
face and the horizontal strip for the rest.

The strip of edge e lies along the neighbour's shared edge.
Its along range is the smallest one that covers the taps a0 and a1 of all
samples of the piece, found from the piece's two end rows (or end
columns) at k = 1 and at the largest k of the piece, because A is
monotonic in t and in k.
It is clamped to 0 to 1919, so no fetch leaves the neighbour.
For 16 window rows the range is at most 48 samples, since the scale changes
by 3.2% over the band and ``|t - 959.5|`` is at most 984.
Its layout depends on how the neighbour is stored (``NBR_MODE`` edge):

.. list-table::
   :header-rows: 1

   * - Neighbour edge
     - Line
     - Word address of tap (a, q)
     - Fetch
   * - 0 (left) or 1 (right)
     - one neighbour row, 32 samples of depth
     - (a' - org) x 4 + (o >> 3), byte o mod 8, o = q or 31 - q
     - 4 beats a line, at most 64 lines
   * - 2 (top) or 3 (bottom)
     - one neighbour row at depth q, 64 samples along
     - l x 8 + ((a' - org) >> 3), byte (a' - org) mod 8, l = q or 31 - q
     - 32 lines, org a multiple of 8, split at 64-byte boundaries

Here a' is the along index after ``flip`` and org is the strip's first a'.
A top or bottom strip of 48 samples at any start fits in 7 words a line,
so 32 lines take 224 of the 256 words, and a left or right strip of 48
lines takes 192.

Padding unit
~~~~~~~~~~~~

``me_padding`` builds one band word at a time from the staging buffers.
For each of its 16 samples it looks up RECIP[k] and DEPTH[k], multiplies
for the along position, reads each staging word that holds one of the four
taps once (two reads for most samples, up to four) and interpolates.
Samples go one by one into the band word register, and the word is handed
to the fill when all 16 are in.
The source-face select (use vertical = V and not H) is one gate in
``me_select_gate``, so that revision B can rewire it.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, synchronized core reset (synchronous use)
   * - ``scan_en``
     - in
     - 1
     - test enable of the unit's clock gate
   * - ``nbr_mode``
     - in
     - 4 x 3
     - ``NBR_MODE`` of left, right, top, bottom, index 0 to 3
   * - ``stg_wr_en``, ``stg_wr_buffer``, ``stg_wr_addr``, ``stg_wr_data``
     - in
     - 1, 1, 8, 64
     - staging write from the AXI reader
   * - ``band_valid``, ``band_ready``
     - in, out
     - 1, 1
     - band word request handshake
   * - ``band_x``, ``band_y``
     - in
     - 12, 12
     - face x of the word's first sample (a multiple of 16) and face row, signed
   * - ``band_hbuffer``
     - in
     - 1
     - buffer that holds the horizontal neighbour's strip; the vertical one is in the other
   * - ``band_origin0``, ``band_origin1``
     - in
     - 11, 11
     - org of the strips in buffers 0 and 1
   * - ``sample_valid``, ``sample_index``, ``sample_data``
     - out
     - 1, 4, 8
     - a sample written into the band word register
   * - ``word_valid``, ``word_ready``
     - out, in
     - 1, 1
     - completed band word handshake
   * - ``word_x``, ``word_y``, ``word_data``
     - out
     - 12, 12, 128
     - the word's position and its 16 samples
   * - ``busy``
     - out
     - 1
     - a request is being built

The padding latency is counted from the cycle a band request is accepted to
the cycle ``sample_valid`` is first high for it, with the strip loaded and
nothing ahead of it, and must be at most 14 cycles.
A whole word takes about 10 cycles plus one per read, typically 45 and at
most 74.
Note that the latency bound is on the first sample, not the word, because a
side-band word far from the face's middle rows spans up to 17 neighbour
rows.

Search pipeline
---------------

Every pipeline carries a valid bit.
No stage is stalled by a global enable, because an enable fanned out to
thousands of flops would not close at 1 ns, so the sequencer inserts
bubbles and the accumulators advance only on valid slices.

For integer group g, vertical offset dy and slice (r, h) the sequencer
reads window rows Y = 16 by + dy + 4 r to Y + 3 at
X = 16 bx - 16 + 8 g + 8 h.
Each row bank returns the two words of its row that hold X to X + 31, and
its funnel shifter keeps the 16 samples from X.
Column k takes samples k to k + 7 of each row by fixed wiring, so the
alignment network has no per-column multiplexers.
Rows come out in bank order, not slice order, so the current-block slice
(256 bits) is rotated by Y mod 4 rows before its broadcast instead.
The SAD does not depend on row order as long as both operands agree.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 0
     - address to the window and current-block macros
   * - 1
     - macro access (about 240 ps with derate)
   * - 2
     - macro output registers
   * - 3
     - funnel shift, and current-block row rotation
   * - 4
     - distribution registers in each column stripe
   * - 5
     - 32 absolute differences, registered
   * - 6
     - reduction of 32 differences to a sum, registered
   * - 7
     - accumulate over 8 slices

A subtract, an 8-operand reduction and a carry-propagate add in one cycle
need about 1.1 ns at the slow corner in LVT, so the differences are
registered (about 2,050 flops for N = 8).
The tracker compares the eight column sums once every 8 cycles in search
order.

The subpel lane works on one position at a time from window reads around
the integer winner.
It interpolates one 4-row by 8-sample slice a cycle and sums it on one
32-sample SAD lane.
A position with a vertical fraction needs 5 rows for a 4-row slice, so the
lane holds the last row of each read and walks each half of the block top
to bottom, 10 reads a position.

Current-block buffer
--------------------

``me_current`` takes 16 beats a block, assembles each 4-row by 8-sample
slice and writes it into the ``fakeram7_64x256`` (8 blocks of 8 slices).
Writes use the sequencer's write slots, as the window writes do.
It reads one slice a cycle, rotates its rows for the row banks and
broadcasts it.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - sequencer
     - ``me_sequencer``
     - holds the active configuration, walks the blocks, issues window and current reads, gives write slots, waits while a block's columns are incomplete
   * - fill
     - ``me_fill``
     - walks the columns, issues refill and strip reads, hands band pieces to the padding unit, counts words per column
   * - AXI4 read manager
     - ``me_axi_reader``
     - one ID, in order, 16 bursts outstanding, routes beats to the window or a staging buffer
   * - padding unit
     - ``me_padding``
     - builds band words from the staging buffers
   * - window store
     - ``me_window``
     - eight window macros, write port, read address generation
   * - alignment network
     - ``me_align``
     - funnel shifter of one row bank
   * - candidate column
     - ``me_column``
     - 32 absolute differences a cycle, reduction, SAD accumulator
   * - current-block buffer
     - ``me_current``
     - stream intake, face start, slice store and rotation
   * - tracker
     - ``me_tracker``
     - best SAD, subpel lane, result queue
   * - register file
     - ``me_registers``
     - APB4 target, shadow and committed configuration, status snapshot
   * - core crossing
     - ``me_core_crossing``
     - core side of the configuration, status and clear handshakes, sticky bits

Wrappers: ``me_sram_256x128``, ``me_sram_256x64``, ``me_sram_64x256``
around the macros, ``me_clock_gate`` around ``ICGx1_ASAP7_75t_R``,
``me_sync_bit`` (two-flop synchronizer), ``me_sync_reset`` (reset
synchronizer, asserted at once) and ``me_select_gate``.

Unit boundaries
~~~~~~~~~~~~~~~

Common types are in ``me_pkg``: ``me_config_t`` holds the register fields
(``ref_base`` bits 31:6, ``stride`` bits 15:6, ``row_first``,
``row_last``, ``col_first``, ``col_last``, ``nbr_base[4]`` bits 31:6,
``nbr_mode[4]``), index 0 to 3 for left, right, top, bottom.
Inside the core, ``rst_n`` is the synchronized reset and every flop but the
synchronizers' resets synchronously on it.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Meaning
   * - ``cfg_pending_valid``, ``cfg_pending``
     - core crossing
     - current, sequencer
     - a committed configuration no face has taken
   * - ``face_start``
     - current
     - sequencer, core crossing
     - pulse: a ``cur_first`` beat was accepted; the sequencer copies ``cfg_pending`` to ``cfg``, the crossing clears pending
   * - ``face_idle``
     - sequencer
     - current
     - the previous face's search has finished
   * - ``cfg``
     - sequencer
     - fill, AXI reader, padding
     - the active face's configuration
   * - ``fill_start``
     - sequencer
     - fill
     - pulse, one cycle after ``face_start``, when ``cfg`` is valid
   * - ``block_ready``, ``block_release``
     - current, sequencer
     - sequencer, current
     - a whole block is buffered; the sequencer is done with the oldest
   * - ``search_column``
     - sequencer
     - fill
     - Gb, 16 bits, of the block being searched or next to search
   * - ``fill_column``
     - fill
     - sequencer
     - 16 bits, every column below it is complete
   * - ``fill_band``
     - fill
     - sequencer
     - the first incomplete column still waits on band words
   * - ``search_wait``
     - sequencer
     - top
     - the search is held because a column of its block is incomplete
   * - ``win_wr_valid``, ``win_wr_slot``, ``win_wr_row``, ``win_wr_data``
     - fill
     - window
     - a word to write: slot, Y mod 64, 16 samples
   * - ``write_slot``
     - sequencer
     - window, current, fill
     - this cycle reads no macro; a waiting window word and a current slice may be written
   * - ``dropped``, ``face_count``, ``busy``
     - current, sequencer
     - core crossing
     - status fields
   * - ``axi_error``
     - AXI reader
     - core crossing
     - pulse, a response was not OKAY
   * - ``pad_wait_sticky``
     - core crossing
     - register file
     - revision B only: the sticky ``PAD_WAIT`` bit, sampled at the snapshot capture

The sequencer gives a write slot at least once every 16 cycles while
``win_wr_valid`` is high, and in every cycle it has no read to issue.
A window word is written in a cycle where ``win_wr_valid`` and
``write_slot`` are both high.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - core clock
     - ``clk``
     - 1.0 ns
     - everything except the register file, enters at the southwest corner
   * - APB clock
     - ``pclk``
     - 10 ns
     - register file, asynchronous to ``clk``

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``pclk``
     - Held by case analysis
   * - ``func``
     - 1.0 ns
     - 10 ns
     - ``scan_en`` = 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - every scan flop's ``SE`` = 1

In shift mode the constant is put on the flops' ``SE`` pins rather than on
``scan_en``, because a constant 1 at a clock gate's ``SE`` disables the
library's rising ``CLK`` to ``GCLK`` arc and would leave the gated flops
untimed. The clock gates see ``scan_en`` with the scan ports' budget of
half a period.

Setup uncertainty is 30 ps and hold uncertainty 8 ps in both modes, with
5% derates, at the slow corner (SS, 0.63 V, 100 C) for setup and at SS and
FF for hold.

Each reset is released through ``me_sync_reset`` in its own domain, and
every other flop has a synchronous reset, because ASAP7 scan flops have
none.
Each domain's synchronized reset also drives a ``me_sync_reset`` in the
other domain, which asserts at once and releases on that domain's clock,
so a short pulse cannot fall between the other clock's edges.
That crossed reset clears the receiving side of every handshake.

Configuration crosses from ``pclk`` to ``clk`` as held data (the committed
copy) qualified by a toggle through ``me_sync_bit``, and is acknowledged by
a toggle back.
The committed copy changes only at a commit, after the acknowledgement, so
it is stable while the core samples it.
The status snapshot crosses the other way in the same form, and a sticky
clear is held data (a mask) with its own toggle.
After an APB reset alone the register file takes writes a few ``pclk``
cycles before its side of the handshakes leaves the returned reset, so a
clear written then waits in the register file and is sent once that side
is out of reset.
A clear written during a core reset is dropped, because the core's reset
has already cleared the sticky bits.
Every crossing is bounded to 1 ns (one ``clk`` period in functional mode)
in both directions, set by ``set_max_delay -ignore_clock_latency`` and
checked in both modes.

In revision B the ``PAD_WAIT`` sample is the one crossing without a
synchronizer, because the snapshot flop loads the core's sticky flop
directly (section Sticky PAD_WAIT).
A capture edge that meets a change of the sticky bit can leave the snapshot
flop metastable.
Nothing reads the snapshot flop before the next ``pclk`` edge, so it acts as
the first stage of a two-flop synchronizer whose second stage is the
``apb_prdata[9]`` flop, and both values it can settle to are correct.
The handshake fixes the capture edge, counted from a request sent at
``pclk`` edge P0:

.. list-table::
   :header-rows: 1

   * - Step
     - Edge
     - Time after the request
   * - request toggle
     - ``pclk`` P0
     - 0
   * - ``u_snapshot_sync`` first stage, then its output
     - first and second ``clk`` edge after the toggle arrives
     - 0 to 3 ns
   * - response toggle, status hold registers loaded
     - third ``clk`` edge
     - 2 to 4 ns
   * - ``u_response_sync`` first stage
     - ``pclk`` P1
     - 10 ns
   * - ``u_response_sync`` output, ``snapshot_capture`` high
     - ``pclk`` P2
     - 20 ns
   * - snapshot flops loaded, ``PAD_WAIT`` sampled
     - ``pclk`` P3
     - 30 ns
   * - earliest STATUS read loads ``apb_prdata``
     - ``pclk`` P4
     - 40 ns

The response always reaches the first stage at P1, so the capture is
exactly 3 ``pclk`` cycles after the request.
From the capture to the first read that uses it is one ``pclk`` cycle
(10 ``clk`` cycles), and the next capture follows 16 ``pclk`` cycles later.
The time left for the snapshot flop to settle is that cycle less the read
path, at SS (0.63 V, 100 C) with 5 fF on each net in place of the routed
wires:

.. list-table::
   :header-rows: 1

   * - Part of the 10 ns ``pclk`` cycle
     - SS
   * - snapshot flop (``SDFHx1_ASAP7_75t_L``), ``CLK`` to ``QN``
     - 104 ps
   * - NOR2 and OR2 to the ``D`` pin of ``apb_prdata[9]``
     - 134 ps
   * - setup of ``apb_prdata[9]`` (``SDFHx1_ASAP7_75t_L``)
     - 25 ps
   * - setup uncertainty
     - 30 ps
   * - left to settle
     - 9,707 ps

The path from the snapshot flop back to its own ``D`` pin (AOI22 and AND2)
leaves the same 9,707 ps, and 20 fF on every net still leaves 9,413 ps.
A ``me_sync_bit`` in ``pclk`` leaves 9,886 ps by the same count, so the
sample gets 98% of the settling time of every other synchronizer there.
The Liberty gives no metastability data, so we take a settling time
constant of 100 ps, about the flop's own clock-to-output, and keep 100 ps
of the cycle for skew between the two ``pclk`` leaves.
With a capture window of about 40 ps (setup 25 ps, hold 14 ps), one capture
every 16 ``pclk`` cycles (6.25 MHz) and at most two changes of the sticky
bit per APB write (10^8 a second), at most 25 captures a second meet a
change, and one in e^96 (about 5 x 10^41) of them is still unsettled at the
read.
The sample would fail more than once in 30 years only if the time constant
were over 400 ps.
The times and the SS figures come from ``tests/cases/pad_wait_settling.sh``
on the sources of release 1.0, which runs revision B's testbench (its
``test=apb_clear`` loads a STATUS read 10 ns after a capture) and OpenSTA on
the read path as the respin wires it.

Floorplan
---------

The data flow runs west to east.
Macros take 14,196 um2 (8 x 16.72 x 84, 2 x 16.72 x 42, 1 x 33.25 x 46.8).
With the synthesized logic area L, a starting utilization of 47% gives a
core of (14,196 + L) / 0.47, drawn at about 1.5:1, wide side east-west.
The RTL at its freeze synthesized to L = 13,506 um2, which gave a core of 5,506
sites by 734 rows (297.324 x 198.18 um) and a die of 299.484 x 200.34 um.
Since the RTL freeze this outline is fixed in the flow settings, and the
floorplan check reports the starting utilization that each synthesis gives
within it.

The planned size is 100,000 cells, the ceiling of the sign-off limits.
The first estimate of 50,000 cells was low.
Trial synthesis at N = 8 counted 88,024 cells in the first placement trial
and 100,673 for the frozen RTL, about 4,100 of them in each candidate column.
Fewer columns do not buy the size back.
N = 6 would save two columns, about 8,000 cells, for about 92,000 in all,
but it takes six groups of six dx values, 6 x 32 x 8 = 1,536 integer cycles
per block, against the 8,192 / N = 1,365 that the integer search is allowed.
So N stays 8, and the design stands at the planned size.

The window macros stand in a row along the north edge in four facing pairs,
one pair per row bank.
In each pair the even and odd parity macros are mirrored so that their pins
face a shared channel of 12 to 16 um, and both are flipped north-south so
that the clock pin sits at the south end.
The funnel shifter of each row bank sits at the mouth of its channel.
The candidate columns lie below the macro row as eight horizontal stripes,
kept together by region guides.
In each stripe the part under pair b computes the differences of row b, so
each bank's aligned bus drops straight down through the stripes.
The tracker and subpel lane sit at the east end next to the ``res_`` pins.

The west strip holds the two staging macros and the current-block macro
along the west edge, pins facing east, with the AXI reader, the padding
unit and the current-block path beside them.
The register file sits in the southwest corner by the ``apb_`` pins and the
clock entry.
Channels at the pair mouths get soft blockages so that logic does not crowd
the pin escapes.

Clock tree
----------

The clock enters at the southwest corner.
The tree is a trunk on M6 and M7 with non-default width and spacing from
the corner to the centroid of all ``clk`` sinks, a separate branch for the
west strip, then a balanced tree across the stripes.
Clock buffers and inverters are swapped to SLVT after the tree is built,
while flops stay LVT, so that SLVT stays under 32% of cells.
The budget is about 150 ps for the root and trunk, 80 ps for the branch and
100 ps for the last levels and the clock gate, against 350 ps.
The macros' clock pins are hung on the register tree after it is built.
Clock gates sit at a branch level in place of a buffer, and gated branches
are balanced against free ones after the tree.
The tree builder leaves a few registers on nets of its upper levels, beside
the next level's buffers.
Each is moved onto the nearest leaf buffer of the same net right after the
tree is built, so that the scan order and every hold repair see it where it
stays.

Hold repair and one route
-------------------------

Hold is repaired after the tree on the placement's estimate and again at
global route, so that the wires of the one detailed route leave nothing to
repair.
A repair after detailed routing adds cells whose nets need wires, and the
only way that has routed them clean here is a second route of the whole
design (an hour and 44 GB on 8 threads), so the repair stage on extracted
wires repairs only when those wires leave a setup, hold or slew miss.
Hold is judged with the inputs launched 20 ps early, as sign-off may launch
them from another reference register.

The global route's estimate and the extracted wires disagree by a different
amount for each kind of path, so the margin at global route is set by
class.
A scan flop is classed by what drives its SI: a ``scan_in`` port, a flop on
the same leaf net, or a flop on another leaf.
Every other endpoint is a data path, classed by its ends: into a macro's
input pin (macro), from an input port (port), or between registers (data).
The table gives, for the endpoints that were within 10 ps of their margin at
global route in run B17, how much hold slack at FF they lost on the
extracted wires (inputs 20 ps early).
B17 ran with margins of 25, 10, 18 and 10 ps for the scan-in, within,
across and data classes, the last also for paths from ports and into
macros; its extracted wires left two port paths under 0 ps
(``u_current/offer_data[94]``, -1.1 ps, from ``cur_data[94]``, 12.4 ps at
global route), so the port and macro classes have a margin of their own
since then.

.. list-table::
   :header-rows: 1

   * - Class
     - Margin (ps)
     - Endpoints
     - Mean loss (ps)
     - Worst loss (ps)
     - Worst slack after (ps)
   * - scan-in hop
     - 25
     - 0 (all 9 above 35 ps)
     -
     -
     -
   * - shift hop within a leaf
     - 10
     - 9,002
     - 0.6
     - 5.9
     - 10.1
   * - shift hop across leaves
     - 18
     - 276
     - 0.8
     - 9.2
     - 12.4
   * - data between registers
     - 10
     - 150
     - 0.1
     - 9.9
     - 7.8
   * - data from an input port
     - 25 (10 in B17)
     - 78
     - 4.0
     - 15.4
     - -1.1
   * - data into a macro pin
     - 25 (10 in B17)
     - 72
     - 1.9
     - 16.9
     - 0.2

The repair runs with the data margin.
The inputs, which launch 20 ps early for hold, launch 15 ps earlier during
the repair, which gives every path from a port the port margin, scan-in
hops included.
A scan flop of another class gets the rest of its class's extra margin as
hold uncertainty on its clock pin, and each macro's clock pin gets the
macro class's.
A flop's clock pin also captures its D, so a flop within a leaf keeps the
data margin, and a flop across leaves or behind a port gives its D paths the
larger margin too.
A port path and a macro pin's wire are long and run across the die, where
the global route's estimate of the wire is least like the route; their
worst losses (15.4 and 16.9 ps) are about 1.7 times those between
registers.
Over all endpoints under 40 ps the scan-in hops lost up to 45.0 ps (from
53.1 ps at global route, run B17), because the first flop of a chain can lie
far from its port, so that class keeps a margin above the others even though
none of its hops came near it.

Threshold voltages
------------------

Synthesis and repair use LVT, RVT and SLVT, and the clock tree's cells are
SLVT.
An SLVT cell leaks about 6.4 times what its LVT flavour does at SS (304.6
against 47.4 nW for ``BUFx10`` with its input high), so after routing every SLVT cell that is not
on the clock network and not one of the slew stage's drivers takes its LVT
flavour where the worst path through it keeps 10 ps of setup slack at SS.
Cells go one at a time, most slack first, with the timer updated after each,
so that cells on one path do not spend the same slack twice.
The swap is then checked on fully recomputed delays: any path left under
10 ps of setup at SS, or under 2 ps of hold at FF (a slower driver gives a
slower edge, and the flop's hold time grows with it), gives back its
swapped cells, and so does a driver of a pin over 300 ps of slew.
The flavours of a cell share outline and pins, so no wire changes.

Power grid
----------

The grid has M1 and M2 rails, M5 and M6 straps, and M7 straps that are the
block's supply pins, so signal routing stays on M2 to M7.
M5 straps cross every macro to reach its M4 supply pins.
Static drop must stay within 3% per rail at the slow corner, with 5 mW per
``fakeram_256x128``, 3 mW per ``fakeram_256x64`` and 4 mW per
``fakeram7_64x256``, 50 mW in all.

Scan and spares
---------------

Scan uses 8 chains on ``clk`` and 1 on ``pclk``, balanced by length.
Flops are swapped for ``SDFH`` scan flops by script, since the stock scan
replacement fails on ASAP7.
The chains are first stitched by placement, and then stitched again once
the clock tree is built, in the order of a walk of each tree: the flops of
one leaf follow each other, and the leaves of one parent follow each other.
A shift hop carries little more than a clock-to-output delay, so its hold
is set by the skew between its two clock pins, and within one leaf that
skew is a few ps.
A synchronizer's stages stay together in shift order, so no chain ends on
a first stage and a first stage feeds nothing but its second.

Spare cells are about 2% of the instances, in clusters of about 22 cells:
two each of inverters, buffers, NAND2, NOR2, AND2, OR2, XOR2, AOI22 and
OAI22 with tied inputs, and four scan flops on an existing ``clk`` leaf and
on a chain.
Clusters near the register file hold ``pclk`` flops instead.
The clusters form a grid of at most 28 um pitch snapped to the macro edges,
with a column of clusters up each window pair's channel, so that no row
site is more than 20 um from a cluster.

Revision B
----------

Revision B keeps every instance of revision A in place and changes only
wires and vias above M1.
Its RTL, reference model and testbench are revision A's with the patches in
``eco/``, which ``make revb-sources`` applies to a copy, so revision A's
sources and database stay as they are.

1. At a cube corner the samples come from the vertical neighbour. The
   source-face select in ``me_select_gate`` is rewired from "V and not H"
   to V alone.
2. ``STATUS.PAD_WAIT`` becomes a sticky bit, set while the sequencer waits
   on a band (``search_wait`` and ``fill_band``) and cleared on write. It
   takes one core spare flop for the sticky state, one ``pclk`` spare flop
   in the status snapshot, and a few spare gates, joined to the existing
   clear pulse, snapshot capture and status read select, which the
   revision A netlist keeps by name.

What the ports show of both changes is in the interface document
(Malayaite-ME interface, sections Band samples and Status).

Corner select
~~~~~~~~~~~~~

The select is the NOR2 ``u_padding/u_select_gate/u_select``, with A on
``inside_rows`` and B on ``horizontal_band``.
Its pin B moves to the tie-low net of the nearest spare cluster, so
``use_vertical`` becomes "not inside rows", which is V for every band sample.
No spare gate is used.
The gate that drives ``horizontal_band`` keeps its place and is left
without a load.
The patched RTL ties the same pin to 0 in ``me_select_gate``.

Sticky PAD_WAIT
~~~~~~~~~~~~~~~

The two flops compute::

    sticky   <= core_rst_n & (pad_wait | (sticky & ~clear_pad_wait))
    snapshot <= apb_link_rst_n & (snapshot_capture ? sticky : snapshot)

and bit 9 of ``apb_prdata`` takes ``status_read_select & snapshot`` on top
of its revision A value, while ``apb_rst_n`` is high.
A set in the cycle of a clear pulse therefore wins, as for ``AXI_ERROR``.
A core reset clears the sticky flop, and the crossed reset clears the
snapshot, so an APB reset alone leaves the sticky flop as it is.
The spare flops are ``SDFH`` scan flops, whose only output is QN, so each
holds its bit and gives it inverted.
Each gate is the nearest free spare of its kind, and the flops keep their
clock, scan enable and scan input.

.. list-table::
   :header-rows: 1

   * - Spare
     - Pins and nets
   * - NOR2, near the sticky flop
     - A on the sticky flop's QN, B on ``u_core_crossing/clear_pad_wait``, Y gives ``sticky & ~clear_pad_wait``
   * - OR2, near the sticky flop
     - A on ``u_core_crossing/pad_wait``, B on the NOR2's Y
   * - AND2, near the sticky flop
     - A on the OR2's Y, B on the nearest copy of ``core_rst_n``, Y on the sticky flop's D
   * - scan flop on a ``clk`` leaf, between the two kept nets
     - the sticky flop
   * - INV, near the snapshot flop
     - A on ``u_registers/snapshot_capture``
   * - AOI22, near the snapshot flop
     - A1 on ``snapshot_capture``, A2 on the sticky flop's QN, B1 on the INV's Y, B2 on the snapshot flop's QN
   * - AND2, near the snapshot flop
     - A on the AOI22's Y, B on the nearest copy of ``apb_link_rst_n``, Y on the snapshot flop's D
   * - scan flop on a ``pclk`` leaf, near the register file
     - the snapshot flop
   * - NAND2, near ``apb_prdata[9]``
     - A on ``u_registers/status_read_select``, B on the nearest copy of ``apb_rst_n``
   * - NOR2, near ``apb_prdata[9]``
     - A on the snapshot flop's QN, B on the NAND2's Y
   * - OR2, near ``apb_prdata[9]``
     - A on the net that drives the D pin of the ``apb_prdata[9]`` flop in revision A, B on the NOR2's Y, Y on that D pin

That is 9 spare gates and 2 spare flops against the limit of 30 rewired
spare gates.
The AOI22 takes both QN outputs, so its output is the selected bit itself.

The register file samples the sticky flop directly, because the plan gives
``PAD_WAIT`` no status hold register in the core.
Unlike the other status fields it is not held while the snapshot is taken.
It changes at most once per set or clear, a sample caught on a change
settles to the old or the new value, and both are correct, and the
snapshot flop has a whole ``pclk`` period before a read uses it.
Revision B's sign-off configuration lists this crossing as qualified by the
snapshot response.

Verification of revision B
~~~~~~~~~~~~~~~~~~~~~~~~~~

The patched testbench adds the run ``test=pad_wait`` and extends
``test=cube`` with eight one-block faces at corners of the front, right,
left and back faces, two of each corner kind.
Their vertical neighbours are straight, turned a quarter and flipped, and
the bench checks that each of these blocks gives a different result under
revision A's rule, so the run tells the two rules apart.
``test=pad_wait`` checks that a wait on refill alone leaves the bit clear,
that a band wait sets it, that reads, idle cycles and other writes keep it,
that a write of 1 clears it, that a clear during a band wait leaves it set,
and a reset of each domain alone, with a read in the first ``pclk`` cycle
after each reset.

``make revb-bench`` runs every run of the patched testbench on the patched
RTL, and the padding unit's own testbench with the patched model.
``make revb-cross`` runs each revision's testbench on the other's RTL, and
passes only when ``test=cube`` fails with a wrong result in both.
A port-level testbench cannot place a clear on the exact last cycle of a
wait, so the order of set and clear in one cycle is not observable in a
run.
It rests on the patched RTL, and on the equivalence check of the respun
netlist against it.
