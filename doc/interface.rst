Malayaite-ME interface
======================

Malayaite-ME estimates motion for one cube face of a 360-degree encoder.
Current blocks of 16x16 luma samples come in on a stream, the reference
face and its four neighbours are read over AXI4, and one result per block
goes out on a second stream.
This document gives everything that is visible at the ports and registers,
and the exact arithmetic of the results, so that a testbench and a
reference model can be written from it alone.

Ports
-----

Every port is registered next to its pins.
Both resets are active low and asynchronous at the port.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     -
     - core reset
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     -
     - APB reset
   * - ``axi_araddr``
     - out
     - 32
     - ``clk``
     - read address, 8-byte aligned
   * - ``axi_arlen``
     - out
     - 8
     - ``clk``
     - beats minus one (0 to 7)
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1, 1
     - ``clk``
     - read address handshake
   * - ``axi_rdata``
     - in
     - 64
     - ``clk``
     - read data, byte lane i holds the sample at address + i
   * - ``axi_rresp``
     - in
     - 2
     - ``clk``
     - read response, 0 is OKAY
   * - ``axi_rlast``
     - in
     - 1
     - ``clk``
     - last beat of a burst
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - 1, 1
     - ``clk``
     - read data handshake
   * - ``cur_valid``, ``cur_ready``
     - in, out
     - 1, 1
     - ``clk``
     - current-block beat handshake
   * - ``cur_data``
     - in
     - 128
     - ``clk``
     - one row of 16 samples, sample j in bits 8j+7 to 8j
   * - ``cur_last``
     - in
     - 1
     - ``clk``
     - marks the sixteenth beat of a block
   * - ``cur_first``
     - in
     - 1
     - ``clk``
     - marks the first beat of the first block of a face
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1, 1
     - ``clk``
     - result handshake
   * - ``res_data``
     - out
     - 64
     - ``clk``
     - one result, see `Results`_
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB4 control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address, bits 1 to 0 ignored
   * - ``apb_pwdata``, ``apb_pstrb``
     - in
     - 32, 4
     - ``pclk``
     - write data and byte strobes
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - ``pclk``
     - transfer done, error
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9, 9
     -
     - scan chains 0 to 7 on ``clk``, chain 8 on ``pclk``

All handshakes follow the AXI rule: a transfer happens on a rising edge
where valid and ready are both high, valid never waits for ready, and a
source that has raised valid holds it and its data until the transfer.
Burst type and size are fixed at INCR and 8 bytes and are not ports.

Picture format
--------------

A face is 1,920 by 1,920 luma samples of 8 bits, so it holds 120 by 120
blocks.
Sample (x, y) of a face with base address B lies at byte address
B + y * STRIDE + x, where STRIDE is common to all faces.
Block (bx, by) covers x from 16 bx to 16 bx + 15 and y from 16 by to
16 by + 15.

The engine works on a slice: the rectangle of blocks from column
``COL_FIRST`` to ``COL_LAST`` and from row ``ROW_FIRST`` to ``ROW_LAST``,
taken in raster order.
A whole face is the slice 0 to 119 in both directions.
The word face below means one slice run, started by ``cur_first``.

Current-block stream
--------------------

Each block is 16 beats, one row each, top row first.
``cur_last`` is high on the sixteenth beat and only there.
``cur_first`` is high on the first beat of the first block of a face and
only there.
The source delivers the blocks of the slice in raster order, exactly
(ROW_LAST - ROW_FIRST + 1) * (COL_LAST - COL_FIRST + 1) of them.

The intake is either between faces or inside a face.

* Between faces, a beat without ``cur_first`` is accepted and dropped.
  Each dropped beat with ``cur_last`` adds one to ``DROPPED``.
* Between faces, a beat with ``cur_first`` is held (``cur_ready`` low)
  until the core holds a committed configuration that no face has used yet
  and the search of the previous face has finished.
  It is then accepted, the configuration becomes the face's own for all of
  its fetches, and the face counter advances.
* Inside a face, beats are accepted while the current-block buffer has
  room (eight blocks) and go to the face.
  ``cur_first`` is not looked at inside a face.
  After the last block of the slice has been accepted the intake is
  between faces again.

After ``rst_n`` the intake is between faces with no configuration, so
``cur_ready`` stays low until a configuration has been delivered (see
`Resets`_), and no AXI read is issued before that.

Result stream
-------------

One result leaves per block, in raster order, as one beat.
Results wait in a two-entry queue, and the search stops before writing a
third, so backpressure on ``res_ready`` only slows the engine.

Results
-------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 15:0
     - ``sad``
     - sum of absolute differences at the chosen vector
   * - 23:16
     - ``mv_x``
     - horizontal vector in quarter samples, two's complement
   * - 31:24
     - ``mv_y``
     - vertical vector in quarter samples, two's complement
   * - 38:32
     - ``bx``
     - block column
   * - 39
     -
     - 0
   * - 46:40
     - ``by``
     - block row
   * - 47
     -
     - 0
   * - 55:48
     - ``face``
     - face number, 0 for the first face after ``rst_n``, modulo 256
   * - 63:56
     -
     - 0

Reference samples
~~~~~~~~~~~~~~~~~

The search reads a reference R(x, y).
The window holds it for x from -32 to 1951 and y from -24 to 1943, which
is more than the search reaches (x and y from -17 to 1935).
Inside the face (0 to 1919 in both) R is the reference face's sample.
Outside it R is a band sample, rebuilt from a neighbouring face as in
`Band samples`_.

Integer search
~~~~~~~~~~~~~~

For block (bx, by) with current samples C(i, j) (row i, column j) and
x0 = 16 bx, y0 = 16 by::

    SAD(dx, dy) = sum over i, j in 0..15 of |C(i, j) - R(x0 + j + dx, y0 + i + dy)|

Candidates have dx and dy from -16 to +15 and are visited in this order::

    for g in 0..3
      for dy in -16..15
        for k in 0..7
          dx = -16 + 8 g + k

The integer winner is the first candidate visited with the smallest SAD.

Subpel refinement
~~~~~~~~~~~~~~~~~

Vectors are then counted in quarter samples.
An interpolated reference at quarter-sample position (X, Y), with
ix = floor(X / 4), fx = X mod 4, iy = floor(Y / 4) and fy = Y mod 4, is::

    P(X, Y) = ( (4-fx)(4-fy) R(ix, iy)   + fx (4-fy) R(ix+1, iy)
              + (4-fx) fy   R(ix, iy+1) + fx fy     R(ix+1, iy+1) + 8 ) >> 4

A vector (mx, my) in quarter samples has::

    SADq(mx, my) = sum over i, j of |C(i, j) - P(4 (x0 + j) + mx, 4 (y0 + i) + my)|

so an integer vector gives the same SAD as before.
The best starts at (4 dx, 4 dy) of the integer winner with its SAD.
The half stage visits the offsets (ox, oy), added to the integer winner,
in this order::

    (-2,-2) (0,-2) (2,-2) (-2,0) (2,0) (-2,2) (0,2) (2,2)

and the quarter stage visits the same pattern with steps of 1, added to
the best after the half stage::

    (-1,-1) (0,-1) (1,-1) (-1,0) (1,0) (-1,1) (0,1) (1,1)

A position replaces the best only with a strictly smaller SAD.
The result carries the final best vector and its SAD.
Every position lies within 3/4 sample of the integer range, so R is only
read inside its defined range.

Band samples
~~~~~~~~~~~~

A band sample at (x, y) outside the face is taken from one neighbouring
face through the cube's centre.
The source edge is chosen as follows, with H the horizontal band
(x < 0 or x > 1919) and V the vertical band (y < 0 or y > 1919)::

    use vertical = V and not H
    left   if not use vertical and x < 0
    right  if not use vertical and x > 1919
    top    if use vertical and y < 0
    bottom if use vertical and y > 1919

So a corner sample, in both bands, comes from the horizontal neighbour.
Revision B changes only this rule, to use vertical = V, so that its corner
samples come from the vertical neighbour.
The band distance k (1 to 32) and the along-edge coordinate t are::

    left:   k = -x,        t = y
    right:  k = x - 1919,  t = y
    top:    k = -y,        t = x
    bottom: k = y - 1919,  t = x

Two tables, for k from 1 to 32, with D = 1919 + 2k and integer division
rounding down::

    RECIP[k] = (2 * 65536 * 1920 + D) / (2 D)                 (the scale 960 / (959.5 + k), 16 fraction bits)
    DEPTH[k] = (30720 (2k - 1) - 15 D) / (2 D)                (depth into the neighbour, 4 fraction bits)

For example RECIP[1] = 65502, RECIP[32] = 63454, DEPTH[1] = 0,
DEPTH[2] = 16 and DEPTH[32] = 480.
The along position, with 4 fraction bits and an arithmetic shift, is::

    v    = 2 t - 1919
    A    = ((v * RECIP[k] + 4096) >>> 13) + 15352
    A    = min(max(A, 0), 30704)

The taps are a0 = A >> 4, fa = A mod 16, a1 = min(a0 + 1, 1919), and
q0 = DEPTH[k] >> 4, fq = DEPTH[k] mod 16, q1 = q0 + 1.
The sample is::

    S = ( (16-fa)(16-fq) N(a0, q0) + fa (16-fq) N(a1, q0)
        + (16-fa) fq     N(a0, q1) + fa fq      N(a1, q1) + 128 ) >> 8

N(a, q) is the neighbour's sample at depth q from the shared edge and
position a along it.
The edge's ``NBR_MODE`` register says which edge of the neighbour is shared
(``edge``) and whether the along direction runs backwards (``flip``).
With a' = 1919 - a when flip is set and a' = a otherwise, the neighbour's
sample (nx, ny) is::

    edge 0 (its left):    nx = q,         ny = a'
    edge 1 (its right):   nx = 1919 - q,  ny = a'
    edge 2 (its top):     nx = a',        ny = q
    edge 3 (its bottom):  nx = a',        ny = 1919 - q

and its address is NBR_BASE + ny * STRIDE + nx.
Note that the clamp of A keeps every tap inside the neighbour, so a corner
sample whose projection falls outside the neighbour repeats its edge row.
The engine never reads outside the five faces that the configuration names,
and every address it issues lies in one of them.

AXI4 reads
----------

The engine issues INCR bursts of 1 to 8 beats of 8 bytes on one ID, and
keeps at most 16 bursts outstanding.
No burst crosses a 64-byte boundary, so none crosses 4 KB.
Responses are taken in order, with ``axi_rready`` low only while the
window write buffer is full.
A beat with ``axi_rresp`` other than OKAY is used as if its data were zero
and sets the sticky ``AXI_ERROR`` status bit.
Every read lies within one of the faces of the active configuration,
whose bases and stride must be multiples of 64.
The order of requests is free.

Registers
---------

APB4 transfers complete without wait states once the register file is out
of reset.
A transfer started before then completes on the fourth rising edge of
``pclk`` after ``presetn`` is released.
``apb_pslverr`` is high for an address not in the table, and such a write
changes nothing.
Write strobes select the bytes that a write updates, so a ``COMMIT`` needs
byte 0 strobed and a write of 1 to ``STATUS`` bits 8 to 10 needs byte 1.
Writes to read-only fields are ignored.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4D450001
     - identification
   * - 0x004
     - ``CONTROL``
     - WO
     - 0
     - bit 0 ``COMMIT``: write 1 to commit the shadow configuration; reads 0
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - 0
     - see below
   * - 0x00C
     - ``DROPPED``
     - RO
     - 0
     - bits 15:0, blocks dropped between faces, saturating
   * - 0x010
     - ``FACES``
     - RO
     - 0
     - bits 7:0, faces started since ``rst_n`` (the next face number)
   * - 0x020
     - ``REF_BASE``
     - RW
     - 0
     - bits 31:6, reference face base; bits 5:0 read 0
   * - 0x024
     - ``STRIDE``
     - RW
     - 0x780
     - bits 15:6, row stride in bytes (at least 1,920); other bits read 0
   * - 0x028
     - ``ROWS``
     - RW
     - 0x00770000
     - bits 6:0 ``ROW_FIRST``, bits 22:16 ``ROW_LAST``
   * - 0x02C
     - ``COLS``
     - RW
     - 0x00770000
     - bits 6:0 ``COL_FIRST``, bits 22:16 ``COL_LAST``
   * - 0x030 to 0x03C
     - ``NBR_BASE`` left, right, top, bottom
     - RW
     - 0
     - bits 31:6, neighbour face base
   * - 0x040 to 0x04C
     - ``NBR_MODE`` left, right, top, bottom
     - RW
     - 0
     - bits 1:0 ``edge``, bit 2 ``flip``

``STATUS`` fields:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Description
   * - 0
     - ``BUSY``
     - the search of a face is in progress; it falls when the search of the face's last block has ended, while its last results can still wait in the result queue
   * - 1
     - ``PENDING``
     - a committed configuration has not yet been taken by a face
   * - 2
     - ``COMMIT_BUSY``
     - a commit is on its way to the core
   * - 8
     - ``AXI_ERROR``
     - sticky, a read response was not OKAY; write 1 to clear
   * - 9
     - ``PAD_WAIT``
     - reads 0 in revision A; in revision B sticky, set while the search waits on a band; write 1 to clear (see `PAD_WAIT in revision B`_)
   * - 10
     - ``COMMIT_LOST``
     - sticky, a commit was written while ``COMMIT_BUSY`` or ``PENDING``; write 1 to clear

Constraints on values: ROW_FIRST <= ROW_LAST <= 119, COL_FIRST <= COL_LAST
<= 119, bases and stride multiples of 64, and a face's NBR_MODE values
those of the cube's real layout.
Other values give undefined results.

Configuration
~~~~~~~~~~~~~

Software writes the shadow registers (0x020 to 0x04C) and then writes
``COMMIT``.
The commit copies the shadow set into a committed copy in the APB domain
and sends it to the core, which holds it as its pending configuration.
The next face started by ``cur_first`` takes the pending configuration and
keeps it for all of its fetches, however the registers change later.
Shadow registers can be rewritten at any time, since the committed copy
is what crosses.
A ``COMMIT`` written while ``COMMIT_BUSY`` or ``PENDING`` is 1 is ignored
and sets ``COMMIT_LOST``.
``PENDING`` here is the register file's bit, the one that ``STATUS`` reads,
so after a face has taken the pending configuration a ``COMMIT`` is still
lost until a snapshot taken after the face start has arrived.

Status
~~~~~~

``DROPPED``, ``FACES`` and the ``STATUS`` fields ``BUSY``, ``AXI_ERROR`` and
``PAD_WAIT`` read a snapshot that the core sends about every 16 ``pclk``
periods, so a read can lag the core by up to about 0.4 us.
``COMMIT_BUSY`` and ``COMMIT_LOST`` belong to the register file and read
live.
``PENDING`` reads the snapshot's bit, and also 1 from the core's
acknowledgement of a commit until a snapshot requested after it has arrived.
A write of 1 to ``AXI_ERROR`` or ``PAD_WAIT`` clears it in the core, and a
write of 1 to ``COMMIT_LOST`` clears it in the register file.
When the core sets a sticky bit in the same cycle that the clear arrives,
the set wins and the bit stays 1.
After a clear, the bit reads 1 until a snapshot taken after the clear has
arrived.

PAD_WAIT in revision B
~~~~~~~~~~~~~~~~~~~~~~

Revision A reads 0 at bit 9 of ``STATUS``, and a write to it changes
nothing that a read shows.
Revision B differs from revision A only in this bit and in the corner rule
of `Band samples`_.

In revision B, ``PAD_WAIT`` is set in every ``clk`` cycle in which the
search of a block is held for its window and the first window column not
yet complete still lacks band words from the padding unit.
A wait on refill data alone does not set it, so a slice whose window
touches no face edge never sets it.
It stays set until a write of 1 to bit 9 of ``STATUS``.
Reads, idle cycles at the ``STATUS`` address and writes with bit 9 at 0
leave it set, and so do the clears of ``AXI_ERROR`` and ``COMMIT_LOST``.

A wait and a clear can meet in one cycle, and then the set wins, because
the bit must not miss a wait.
Software that clears the bit and reads it after the next snapshot learns
whether the search waited on a band in any cycle from the one in which the
clear reached the core.
A clear written while a band wait is going on therefore leaves the bit at 1.

.. list-table::
   :header-rows: 1

   * - Event
     - Bit in the core
     - Bit as read
   * - a band wait
     - set
     - 1 once a snapshot taken after it has arrived
   * - write of 1 to bit 9, with no band wait when the clear reaches the core
     - cleared
     - 0 once a snapshot taken after the clear has arrived
   * - write of 1 to bit 9 while the search waits on a band
     - stays set
     - 1
   * - ``rst_n`` alone
     - cleared
     - 0 during the reset, and 0 after it until the next band wait
   * - ``presetn`` alone
     - kept
     - 0 from the reset until the first snapshot after it, then the core's value

Resets
------

``rst_n`` resets the core, ``presetn`` the register file.
Each is released through a two-stage synchronizer in its own clock domain,
so its logic leaves reset on the second rising edge after release.
While either reset is asserted, or its synchronized version is still low,
every valid and ready output of that domain is low without waiting for a
clock edge: ``axi_arvalid``, ``axi_rready``, ``cur_ready`` and
``res_valid`` for the core, ``apb_pready`` for the register file.
No port therefore accepts a transfer while the logic behind it is in reset.

A reset of one domain alone leaves the other running.

* After ``rst_n`` alone the core is idle with no configuration, its sticky
  bits clear and ``DROPPED`` and ``FACES`` zero.
  The results and AXI reads outstanding at the reset are discarded (the
  interconnect shares the reset).
  As soon as the core is out of reset the register file sends the last
  committed configuration again, if there was one.
  The core then drops beats until one with ``cur_first``.
* After ``presetn`` alone the registers return to their reset values and
  there is no committed copy, but the core keeps its pending and active
  configurations and its face in progress, and its sticky bits
  (``AXI_ERROR``, and ``PAD_WAIT`` in revision B).
  ``COMMIT_LOST`` is kept in the register file, so it is cleared.
  Until the first snapshot after the reset has arrived (about 0.2 us),
  ``PENDING`` reads 0, so a ``COMMIT`` written then is taken and replaces a
  configuration that the core kept as pending.
* Each domain's synchronized reset is passed, asserted at once and released
  through a synchronizer, into the other domain, where it clears that side of
  every handshake.
  A reset pulse of at least 1 ns, with or without the other clock running,
  is therefore seen on both sides.
  Shorter pulses are not allowed.

While the core is in reset, APB accesses complete normally.
``STATUS``, ``DROPPED`` and ``FACES`` then read 0, and a ``COMMIT`` is
recorded and delivered once the core leaves reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - search read and a refill or band write on one window word
     - cannot happen: the search waits until every word it touches is written, and a column is not refilled while a candidate can still touch it
   * - refill and band words waiting for the same write slot
     - one word per slot, the refill word first; the words are different, so the order is free as seen from the ports
   * - sticky set and clear-on-write in one cycle
     - the set wins
   * - APB access while the core is in reset
     - completes; status reads 0; a commit is delivered after the reset
   * - write of 1 to ``AXI_ERROR`` or ``PAD_WAIT`` in the first ``pclk`` cycles after ``presetn`` alone, before the end of that reset has passed through the core and back
     - completes and is held in the register file, which sends the clear to the core a few ``pclk`` cycles later, so the first snapshot after the reset already shows it
   * - write of 1 to ``AXI_ERROR`` or ``PAD_WAIT`` while the core is in reset
     - completes and is dropped, because the core's reset has already cleared both bits
   * - ``cur_first`` in the first cycle after ``rst_n`` ends
     - not accepted until the configuration has arrived again
   * - ``cur_first`` inside a face
     - treated as an ordinary beat
   * - commit while one is busy or pending
     - ignored, ``COMMIT_LOST`` set
   * - commit while a face takes the pending configuration
     - ignored and ``COMMIT_LOST`` set, unless a snapshot taken after the face start has already arrived
   * - result queue full
     - the search holds before writing the result; nothing is lost

Performance
-----------

With the planned eight candidate columns the integer search of one block
takes 1,024 cycles, the subpel stages about 152 and the window writes 64,
so a block takes about 1,270 cycles once the window is filled.
A face needs 2,314 cycles per block or fewer to keep up with 8K at 30
frames per second.
The first block of a face and of a slice row waits for its window, and the
bands of block rows 0 and 119 add time for each column.
