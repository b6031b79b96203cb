Richmond-RZE design plan
========================

Richmond-RZE is the raw-domain zoom engine of the ISP. It takes a Bayer stripe
of up to 2,048 input pixels per line and resamples it by a zoom factor from 1.0
to 2.0 into a new Bayer mosaic, at two output pixels per cycle of a 1.0625 GHz
core clock (941 ps), which is 2.1 Gpixel/s. Three copies sit in the ISP, one
for each camera pipe, and each abuts the stream switch on its south edge.

The block is built flat as one level, ``rze``, on ASAP7 with fourteen
``fakeram_256x64`` macros. At about 48,000 placed cells a partition would add
views, budgets and a second sign-off without any capacity need, so there is
none, and flat timing across levels does not apply.

This document is the specification of the function, the structure, the
floorplan and the clocking. What is seen at the ports and registers is given in
the interface specification (doc/interface.rst). The reference model in
model/ is bit exact to the rules below.

Function
--------

The engine reconstructs the missing colours of the input mosaic at the input
sites around each output position and then interpolates each output pixel from
the plane of its own output colour. The reconstruction follows the directional
interpolation of *Development of an 8K UHD TV Demosaicing Processor Using
Adaptive Interpolation Based on Local Edge Magnitude* (Steps 1 to 4) with the
local majority direction choice of *Green Edge Directed Demosaicing Algorithm*
(section V). We keep the structure of both and fix our own integer widths,
supports and quantization so that every support fits into six rows.

Notation
~~~~~~~~

A stripe has ``W`` input columns (IN_WIDTH) and ``H`` input rows (IN_HEIGHT).
``P(q, c)`` is the stored 14-bit pixel of row ``q`` and column ``c``, counted
from zero within the stripe. Every formula reads pixels through the border map
``R(q, c) = P(Mr(q), Mc(c))``:

* ``Mc(c) = -c`` for ``c < 0``, ``2(W-1) - c`` for ``c > W-1``, else ``c``.
* ``Mr(q)`` first takes ``q1 = |q|``. Rows up to the last stored row ``h``
  are read as they are. For a complete stripe (``h = H-1``) a row beyond it
  reads ``2(H-1) - q1``. For a stripe that ended early (``h < H-1``, see
  malformed input) a row beyond ``h`` reads ``h - ((q1 - h) mod 2)``, which
  keeps the colour phase, and row 0 when ``h = 0``.

Mirroring about the edge pixel without repeating it keeps the colour phase.
Where a stripe edge is not an edge of the crop, the switch sends overlap
columns and the commit refuses a geometry whose supports would need a column
outside the stripe, so the map never acts there.

The input colour of position ``(q, c)`` follows IN_CFA = ``{cy, cx}``: with
``py = (q + cy) mod 2`` and ``px = (c + cx) mod 2`` the site is red for
``py = px = 0``, blue for ``py = px = 1``, and green otherwise. The colour is
that of the position asked for, before the border map. The output colour of
output pixel ``i`` on output line ``j`` follows OUT_CFA in the same way.

``>>`` is an arithmetic shift (rounding towards minus infinity), and
``clamp14`` limits a value to 0 to 16,383.

Geometry
~~~~~~~~

Output pixel ``i`` of output line ``j`` lies at ``x_i = X_START + i * STEP``
and ``y_j = Y_START + j * STEP``, in unsigned fixed point with 16 fraction
bits. STEP is ``1/zoom`` from 0x08000 to 0x10000. The phases ``fx`` and
``fy`` are fraction bits 15 to 10 of ``x`` and ``y``.

Outputs are issued in pairs ``(2p, 2p+1)``. For a pair, ``b = floor(x_2p)``,
``k1 = floor(x_2p+1) - b`` (0 or 1), and for its line ``r0 = floor(y_j)``.
The six sites of the pair are rows ``r0`` and ``r0+1`` by columns ``b`` to
``b+2``. They are exactly the bilinear neighbours of both outputs, since the
output pitch is at most one input pixel.

Filters
~~~~~~~

For any position ``(r, c)``:

===========  ===================================================
name         value
===========  ===================================================
``Hl``       ``R(r,c-1) + R(r,c+1)``
``Vl``       ``R(r-1,c) + R(r+1,c)``
``Hh``       ``2R(r,c) - R(r,c-2) - R(r,c+2)``
``Vh``       ``2R(r,c) - R(r-2,c) - R(r+2,c)``
===========  ===================================================

Direction estimates
~~~~~~~~~~~~~~~~~~~

Direction is estimated on the 4 x 5 grid of rows ``r0-1`` to ``r0+2`` and
columns ``b-1`` to ``b+3``. The first scale spans three pixels and the second
four, as the anisotropy features of the 8K paper (Step 1):

* ``gh1 = |R(r,c-1) - R(r,c+1)| + |R(r+1,c-1) - R(r+1,c+1)|``
* ``gv1 = |R(r-1,c) - R(r+1,c)| + |R(r-1,c+1) - R(r+1,c+1)|``
* ``gh2 = |R(r,c-2) + R(r,c-1) - R(r,c+1) - R(r,c+2)|`` plus the same on row ``r+1``
* ``gv2 = |R(r-2,c) + R(r-1,c) - R(r+1,c) - R(r+2,c)|`` plus the same on column ``c+1``

On the inner rows ``r0`` and ``r0+1`` the gradients are ``DH = 2 gh1 + gh2``
and ``DV = 2 gv1 + gv2``. On the vote's outer rows ``r0-1`` and ``r0+2`` the
second scale would need a seventh row, so they use the first scale alone,
``DH = 4 gh1`` and ``DV = 4 gv1``. Both are at most 131,064 (17 bits).

Each estimate gets a class: horizontal (H) if ``3 DH < DV``, vertical (V) if
``3 DV < DH``, and none otherwise.

Green
~~~~~

At each of the six sites:

* The balance is quantized to a weight in eighths,
  ``w0 = #{k in 1..8 : (2k-1)(DH + DV + 2) < 16 (DV + 1)}``. It is 4 for a
  flat area, 8 where the image changes only from row to row (an edge along
  the rows) and 0 where it changes only along the rows.
* The 3 x 3 vote counts the classes ``nH`` and ``nV`` of the estimates at rows
  ``r-1`` to ``r+1`` and columns ``c-1`` to ``c+1``. The weight is ``w = 8``
  if ``nH >= 5``, ``w = 0`` if ``nV >= 5``, and ``w0`` otherwise.
* The high-frequency weight, in quarters, is ``q = min(4, max(DH, DV) >> 12)``.
  As in Step 2 of the 8K paper, flat areas get little of the high-pass term
  and strong edges all of it.
* A green site keeps its sample, ``G = R(r,c)``. Elsewhere
  ``G = clamp14((8 (w Hl + (8-w) Vl) + q (w Hh + (8-w) Vh) + 64) >> 7)``.

Colour differences
~~~~~~~~~~~~~~~~~~

An output line carries green and one other colour ``T`` (red on lines with
OUT_CFA row phase 0, blue otherwise), so only the difference ``D = T - G`` is
formed. Around each site it uses a low-pass green without the high-pass term
at the neighbouring ``T`` sites, which all lie on the 4 x 5 grid:

* ``GL(n) = (Hl(n) + Vl(n) + 2) >> 2`` and ``DL(n) = R(n) - GL(n)``.
* A ``T`` site: ``D = R(s) - G(s)``, with the reconstructed green there.
* A green site on a row that holds ``T``: ``D = (DL(r,c-1) + DL(r,c+1) + 1) >> 1``.
* A green site on the other row: ``D = (DL(r-1,c) + DL(r+1,c) + 1) >> 1``.
* A site of the third colour: the four diagonal ``DL`` summed, plus 2, ``>> 2``.

This is Step 4 of the 8K paper with the green sites taken from their two
``T`` neighbours directly, which keeps every support inside the window.

Output
~~~~~~

The plane value of a site is ``G`` for a green output and
``clamp14(G + D)`` for a ``T`` output. Output ``k`` of the pair (``k = 0`` for
``2p``, ``k = 1`` for ``2p+1``) uses columns ``b + ik`` and ``b + ik + 1``,
with ``i0 = 0`` and ``i1 = k1``:

* ``top = V(r0, b+ik) (64 - fx) + V(r0, b+ik+1) fx``, and ``bot`` likewise on row ``r0+1``
* ``out = clamp14((top (64 - fy) + bot fy + 2048) >> 12)``

The value of every output pixel depends only on its position, so a frame cut
into stripes with overlap gives the same pixels as the whole frame.

Supports
~~~~~~~~

Every formula reads rows ``r0-2`` to ``r0+3`` and columns ``b-3`` to ``b+5``,
which is the register window. The second scale of the vertical gradient and
the vertical high-pass filter set the row span, and the second scale of the
horizontal gradient sets the column span.

Sites per cycle
~~~~~~~~~~~~~~~

The RTL and the model share one parameter, ``SITES``, with the legal values 6
and 4. Six sites always serve a pair. With four sites (columns ``b`` and
``b+1``), a pair is issued only when every neighbour with a non-zero weight
lies in those two columns. Otherwise the pair is issued as two single
outputs. The output values are the same, but the output rate drops. At zoom 1.0 with an integer start every pair fits, and at
most other zooms most pairs do not. The RTL is built with six, and the model
counts the issues for both.

Structure
---------

Data flow
~~~~~~~~~

The stripe writer packs two input beats into a word of four pixels and writes
it into one of seven line buffers. Each line buffer is a pair of macros,
``lo`` for words 0 to 255 and ``hi`` for words 256 to 511. The window
reads the six rows ``r0-2`` to ``r0+3`` in lockstep and shifts them into a
register window of nine columns, which is the snapshot for one issue. The
direction estimator, the reconstructor and the two phase interpolators
compute a pair of output pixels from each snapshot, which enters the output
FIFO.

.. list-table::
   :header-rows: 1

   * - unit
     - job
     - planned cells
   * - ``rze_stripe_writer``
     - input beats to words, line and stripe markers, error flags
     - 1,200
   * - ``rze_stripe_ctrl``
     - command receiver, stripe queue, line sequencing, row map, buffer bookkeeping, write bus
     - 800
   * - ``rze_linebuf``
     - seven buffer pairs, BIST multiplexer, pair input registers, read data registers
     - 3,500
   * - ``rze_mbist``
     - March C- controller and fourteen comparators
     - 1,800
   * - ``rze_window``
     - read scheduling, staging, border map, phase loop, credits, snapshot registers
     - 5,000
   * - ``rze_direction``
     - gradients, classes, vote, weights ``w`` and ``q``
     - 12,000
   * - ``rze_recon``
     - ``SITES`` lanes of green and colour difference
     - 12,000
   * - ``rze_phase_interp`` (two)
     - plane values and bilinear interpolation
     - 4,000
   * - ``rze_out_fifo``
     - 16-entry output FIFO and markers
     - 1,500
   * - ``rze_ring_node``
     - ring protocol, registers, geometry check, handshakes
     - 1,500
   * - wrappers
     - ``rze_sram``, ``rze_icg``, ``rze_sync``, ``rze_reset_sync``, ``rze_clock_mux``
     - 

The sum is near 43,000 before the clock tree, scan, hold and repair buffers.
Cells are counted at the first synthesis and the first placement, and
``SITES`` takes the legal value nearest 48,000 placed cells.

Pipeline
~~~~~~~~

Cycle 0 is the pair input register beside the macros, which holds the read
address. The depth from there to the ``out_data`` register, counted without
stalls, must be at most 15 cycles, because the ISP's metadata path is matched
to it. We use 14.

=======  ==============================================================
cycle    stage
=======  ==============================================================
0        pair input register (address, enables, write data)
1        the macro samples the address (218 ps access)
2        read data register beside each macro
3        window: pair select, row map and shift, snapshot registers
4        absolute differences, low-pass and high-pass sums, neighbour differences
5        gradients DH and DV, classes, weight ``q``, T-plane values at green sites
6        3 x 3 vote, balance quantization, weight ``w``, blend products
7        green, clamp
8        plane values at the four neighbours of each output
9        horizontal interpolation, difference
10       horizontal interpolation, product
11       vertical interpolation, difference
12       vertical interpolation, product
13       round
14       output FIFO entry, which is the ``out_data`` register when the FIFO is empty
=======  ==============================================================

The datapath from cycle 4 to the FIFO never stalls. The window issues a
snapshot only when the FIFO has a free entry for every snapshot in flight,
so ``out_ready`` reaches only the FIFO's read side.

The phase loop
~~~~~~~~~~~~~~

Each issue adds ``2 STEP`` to ``x``, and the window shifts by
``a = floor(x + 2 STEP) - floor(x)``, which is 1 or 2. The issue decision and
``a`` for the next cycle are computed from registered state (accumulator,
staging fill, credit count), registered, and fanned out from six replicated
copies, one for each window row, so that no adder or port lies in front of the
window registers. The loop stays one cycle. Vertically, ``y`` advances by
``STEP`` for each output line, and ``r0`` by 0 or 1.

At zoom 1.0 the throughput goal of 2,100 Mpixel/s leaves at most 12 cycles
between the last issue of a 2,048-pixel output line and the first issue of
the next, so the next line's first words are read while the current line
ends. At a stripe boundary the last lines of a stripe still hold four or
more buffers by mirroring, so the writer can store only two or three rows of
the next stripe before its first line starts, and the boundary costs the
time to write the rest of the rows that the first line needs. That is about
one line for a Y_START below 1 and about four lines for Y_START 2.0 (4,110
idle cycles at zoom 1.0 in a unit run), or 0.3% of a 1,536-line stripe.

Line buffers
~~~~~~~~~~~~

Each buffer holds one input row of up to 2,048 pixels as 512 words of four
pixels in bits 55:0, pixel 0 in bits 13:0. Bits 63:56 are written as zero and
exercised by the BIST. Row ``q`` of a stripe is held in buffer
``(base + q) mod 7``, where ``base`` follows the last row that the previous
stripe stored. The writer fills a buffer only when no present or later line
of the stripe being read needs the row that it holds, so the writer and the
window never address the same macro, and at most seven macros are enabled in
a cycle (six reads and one write). A row that the window reads twice through
the border map costs one read.

The write bus (from the stripe controller) and the read bus (from the window)
are merged with the BIST bus in the pair input registers. The long wires from
the controllers are thus a whole cycle, and the macro pins see only a short
local path. Chip enables are held off while ``scan_en`` is high.

Memory BIST
~~~~~~~~~~~

``rze_mbist`` runs March C- with ten operations per address,
``up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)``, once with
a solid background (0 is all zeros) and once with a checkerboard (0 is
``0x5555_5555_5555_5555`` on even addresses and its inverse on odd ones), on
all fourteen macros at once. That is 2 x 10 x 256 = 5,120 cycles plus the
pipeline fill, against the limit of 12,000. Each macro has a comparator and a
sticky fail flag. Done, pass and the fail flags are read on the ring, with
macro ``m`` at bit ``m`` of BIST_FAIL, ``m = 2 x pair + 1`` for a ``hi``
macro and ``2 x pair`` for a ``lo`` one.

The BIST select is a named flop (``u_mbist.bist_sel_q``). The ``mbist``
constraints hold it at 1 by case analysis, so only the BIST drives the macros
there. The ``func`` constraints leave it free, so its own switching and every
path through the multiplexer are timed at the core clock.

Clocks, resets and test
-----------------------

* ``clk_core`` drives everything but the ring node. ``clk_ring`` drives the
  ring node and the pending configuration registers.
* ``test_mode`` switches the ring node's clock to ``clk_core`` through
  ``rze_clock_mux``, so that in ``shift`` one clock shifts every flop and
  chains need no lockup latch.
* Each reset pin is synchronized in its own domain by ``rze_reset_sync``
  and used synchronously, because ASAP7 scan flops have no asynchronous
  reset. A second synchronizer brings ``rst_ring_n`` into the core domain, and
  the flops that must survive a core reset alone are cleared only when both
  resets are asserted.
* Clock gates (``rze_icg``): the BIST engine outside a test, the datapath
  when no snapshot is in flight, and the writer when neither a beat nor a
  packed word or marker is pending. Every functional gate is open while its
  domain is in reset, so that synchronous resets act at power-up. Their test
  enable is ``scan_en``.
* Configuration crosses into the core by a four-phase request and
  acknowledge handshake, and status crosses back the same way. Both are
  described in the interface specification. From release 1.7 the core side
  of the status handshake is reset by the ring reset in the core domain, not
  by the core reset, and its word has no reset and loads as the
  acknowledge rises, so a core reset alone never changes the word while the
  ring node copies it.
* Sixteen scan chains are stitched by location after the first global
  placement, the longest within 10% of the shortest, and no chain ends on a
  synchronizer's first stage. Scan ports stand in the RTL, with ``scan_out``
  tied low until stitching.

Unit interfaces
---------------

The units meet at registered boundaries. These are the internal signals that
the units' owners agree on. ``cfg_t`` is the packed configuration of
``rze_pkg``.

Stripe controller and writer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================  =====  ===========================================================
signal                            dir    meaning
================================  =====  ===========================================================
``wr_cfg``, ``wr_cfg_valid``      ctrl   the queue entry that the writer takes next
``wr_cfg_take``                   wr     the writer takes its copy at its stripe start
``wr_row_req``                    wr     the writer wants to start a new row
``wr_row_grant``                  ctrl   a free buffer is assigned to the writer's new row
``wr_word_valid``, ``wr_word``,   wr     one word of the current row (56 bits, word index 0 to 511)
``wr_word_data``
``wr_row_done``                   wr     the current row is complete, padding included
``wr_stripe_end``                 wr     the writer has ended the stripe (after its last row_done)
``bist_hold``                     ctrl   the writer accepts no beat (BIST pending or running)
``writer_idle``                   wr     no stripe is partly received
================================  =====  ===========================================================

Stripe controller and window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``line_valid`` and ``line_ready`` hand the window one output line at a
time, with ``line_buf[6]`` (buffer of each window row ``r0-2`` to ``r0+3``),
``line_fy``, ``line_row_phase`` (input row phase of ``r0``), ``line_t_blue``,
``line_out0_t`` (output 0 has colour ``T``), ``line_last`` (last line of the
stripe) and ``line_frame_end``. The stripe's geometry (``cfg_t``) stays
stable while its lines run. ``line_done`` from the window reports that every
issue of the line has left.

Window, datapath and FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~

The snapshot is ``snap_pix[6][9]`` (rows ``r0-2`` to ``r0+3``, columns
``b-3`` to ``b+5``) with ``snap_valid``, ``snap_k1``, ``snap_fx0``,
``snap_fx1``, ``snap_fy``, ``snap_row_phase``, ``snap_col_phase``,
``snap_t_blue``, ``snap_out0_t``, ``snap_eol``, ``snap_eos`` and
``snap_eof``, and ``snap_last`` (FLAGS.LAST of the snapshot's stripe). The
datapath returns ``pair_valid``, ``pair_pix0``, ``pair_pix1``, the three
markers and ``pair_last`` from registers of cycle 13, ten stages later. The
FIFO reports its registered free count, ``fifo_free``.

Floorplan
---------

The outline is fixed at RTL freeze from 52% utilization, counting standard
cells and macros over the core, at about 2.5:1 with the long edge south. The
plan's estimate of 7,200 um2 of cells and 9,830 um2 of macros gave a core near
33,000 um2, about 286 um by 114 um.

Outline
~~~~~~~

The trial outline follows from the first synthesis (flow/outline.py writes
flow/outline.tcl). A synthesis of the complete RTL shortly before the last
unit edits (run 1) held 41,136 standard cells of 6,144 um2, and
the fourteen macros take 9,831 um2, so 52% utilization asks for a core of
30,722 um2. At 2.5:1 that core would be 277 um wide, which leaves 6.1 um for
each of the seven channels. We keep the 7 um channel and let the core grow
wider and lower instead: 402 rows (108.54 um) give a width of 283.122 um, a
channel of 7.006 um and an aspect of 2.61. The script stops at 2.65, beyond
which the end pairs would move below the macro row.

The core is a whole number of 0.054 um sites, and the macro row fills it
exactly. The core top lies on the M4 track grid, so that the macros flush
with it have their pins on track, which puts the south margin at 1.62 um. The
die is 285.336 um by 111.24 um. The outline is derived again at RTL freeze.

Frozen outline
~~~~~~~~~~~~~~

The RTL is frozen at commit 083d12c. Its synthesis (run 1) holds 41,189
standard cells of 6,139.30 um2, and the macros take 9,831.36 um2 by their
LEF, so 52% utilization asks for a core of 30,712.8 um2. At 2.5:1 that would be 277.1 um
by 110.8 um, with channels of 6.1 um. Keeping the 7 um channels gives the
same outline as the trial:

=============  =============  ===========  ===========
outline        width (um)     height (um)  area (um2)
=============  =============  ===========  ===========
core           283.122        108.540      30,730.06
die            285.336        111.240      31,740.78
=============  =============  ===========  ===========

The core holds the frozen design at 52.0% (2.61:1, long edge south), and
flow/check_floorplan.py holds every layout to it. The fix of the buffer
release after freeze (design review S20) left 41,152 cells of 6,147.7 um2,
which the same outline holds at 52.0% (run 13).

Placement
~~~~~~~~~

* The macros (16.72 um by 42 um) sit along the north edge as seven facing
  pairs in buffer order from west to east. The ``lo`` macro is mirrored
  (pins east) and the ``hi`` macro is not (pins west), and the channel
  between them, at least 7 um wide, holds the pair's input registers, read
  data registers, comparators and hold cells. Seven pairs of 2 x 16.72 um
  with 7 um channels take 283 um. Adjacent pairs sit back to back.
* Below the macro row, from north to south, lie the window (centred), the
  direction estimator and reconstructor lanes, and the phase interpolators
  with the output FIFO beside the ``out_*`` pins. The writer sits by the
  ``in_*`` pins, the ring node by the ring pins, and the BIST controller under
  the centre of the macro row.
* Every signal pin is on the south edge, on vertical layers, in the stream
  switch's port order from west to east: ring group with ``clk_ring`` and
  ``rst_ring_n``, input stream, ``clk_core`` and ``rst_core_n``, output
  stream, test group. The pin plan (flow/pin_plan.csv) is a hand-off file.
* Power: M1 rails, M5 and M6 straps over the logic and a macro grid over each
  macro's M4 pins, M7 straps spaced to leave signal tracks, and M8 and M9
  straps for power alone, with the supply pins on M9. Signals route on M1 to
  M7.
* ``clk_core`` enters at the south centre and is built as one tree. The
  macros' clock pins hang on the register tree at a planned offset ahead of
  their pair registers, so that the read path and the input hold are both
  designed.

Macro clock taps
~~~~~~~~~~~~~~~~

A macro's address, write data and enables need 50 ps of hold at every
corner, while its read path keeps over 400 ps of setup slack at SS
(``make check-macro-slack``). The macro clock is therefore planned 40 ps
ahead of the pair's input registers at FF. The macros' clock pins are taken off the net
before the tree is built. Afterwards a row of BUFx16f, one every 50 um, runs
into each channel from the trunk net whose arrival lies closest above that
offset, and the pair's two macros hang on it (runs/05_clock_tree_taps.rst).
Hold repair pads what the taps leave.

The offsets below were measured after the tree (the 7_cts stage of run 13).
The end pairs stay short of 40 ps, because the tree reaches the corners of
the core nearly as fast as a buffered wire does, and 75 of the tree stage's
843 hold cells sit at macro inputs.

====  ==================  ==================
pair  offset at FF (ps)   offset at SS (ps)
====  ==================  ==================
0     14.7                31.0
1     32.6                78.0
2     46.5                85.0
3     61.3                100.9
4     40.0                70.7
5     29.6                78.8
6     21.2                50.0
====  ==================  ==================

Power
-----

Sign-off takes power from the workload run (``test=workload``, a 2,048-wide
stripe at zoom 1.0 at full rate) on the final netlist with extracted
parasitics, at TT, and judges the static drop at that power, with every macro
counted at 2.0 mW on top of its Liberty power. A second run of the same
check on the memory test (``test=mbist``, with ``-D power_run=test=mbist``)
gives the mbist figure. Both are estimates, because the macro's power rests
on its typical view and the locked 2.0 mW.

The figures below are from run 13 (runs/13_clean_signoff.rst) and its
memory test power run, on the final layout.

=====================  ===========  ============  ==========  ==========
run                    total (mW)   macros (mW)   drop VDD    drop VSS
=====================  ===========  ============  ==========  ==========
``test=workload``      92.3         69.9          0.56%       0.39%
``test=mbist``         83.1         70.0          0.74%       0.46%
=====================  ===========  ============  ==========  ==========

The workload bounds the total power of both modes. In mbist the datapath's
clock is gated off, which saves more than the seven extra macro accesses
cost. It does not bound the local drop, though: the memory test draws its
current under the macro row, and its worst drop (at a macro clock buffer by
pair 0) is higher than the workload's. Both lie under a quarter of the 3%
limit, so the workload run stands for sign-off, and the mbist run is repeated
with it at every layout change.

Budgets
-------

* Macro read: 218 ps access, plus 10% derate for the typical-only view, a few
  microns to the read data register, setup and 30 ps uncertainty, about 330 ps
  of 941. Every path into and out of a macro keeps 40 ps of setup slack at SS
  in ``func`` and ``mbist``.
* Ports: inputs from the switch 375 ps, outputs into the switch 420 ps, ring
  and scan 4.5 ns, against the mean clock arrival. The switch registers every
  input behind its crossbar and drives every output from a register, so
  ``in_ready`` takes the 420 ps output budget and ``out_ready`` the 375 ps
  input budget. Every stream port is registered next to its pin.
* Macro input hold: 50 ps at every corner against pair registers a few
  microns away. The macro clock pins are tapped ahead of the pair registers'
  clock, and delay cells cover what remains at the fast corner.
* Cells: 48,000 placed, tracked by our own count. SLVT at most 25% of cells.
* IR drop: 3% per rail, with every macro counted at 2.0 mW, fed from the M9
  pins.

Speed grade 1.2 GHz
-------------------

A second grade of the block runs ``clk_core`` at 833 ps (1.2 GHz) at SS,
0.63 V and 100 C, with the same function, ports, memories, modes, outline,
pin plan and macro row. The 1.0625 GHz grade stays as released and is built
from the same sources. ``make GRADE=fast`` selects the grade's design
description (design_fast.json), constraints (constraints_fast/), sign-off
configuration (signoff/rze_fast.toml) and layout settings
(flow/grade_fast.tcl), and builds into build/fast.

Budgets
~~~~~~~

================================  ==============  ==============
item                              941 ps grade    833 ps grade
================================  ==============  ==============
``clk_core``, func and mbist      941 ps          833 ps
``clk_ring``, scan shift          10 ns           10 ns
one-period bounds                 941 ps          833 ps
uncertainty setup/hold, OCV       30/10 ps, 5%    30/10 ps, 5%
input budget, block's share       375, 566 ps     375, 458 ps
output budget, block's share      420, 521 ps     420, 413 ps
macro read, expected slack        about 496 ps    about 388 ps
throughput bar                    2,100 Mpixel/s  2,372 Mpixel/s
macro power, each                 2.0 mW          2.3 mW
================================  ==============  ==============

The one-period bounds are the reset pins and both crossing directions. The
stream budgets are the switch's crossbar and register delays, which do not
follow our clock, so they stay in picoseconds and the block's share of each
port path shrinks by the 108 ps. The macro power and the throughput bar
scale with the clock (2.0 mW x 1.2 / 1.0625 is 2.26 mW). The bench's
output rate is a fixed number of pixels per core cycle, so its 2,113.8
Mpixel/s at 941 ps becomes about 2,388 Mpixel/s at 833 ps. Depth (at most 15 cycles), the memory test (at
most 12,000 cycles), scan, the SLVT share (at most 25%), the macro slack (at
least 40 ps) and IR drop (3% per rail) keep their released bars, since they
count cycles or shares.

Where the time comes from
~~~~~~~~~~~~~~~~~~~~~~~~~

Every slack moves by exactly 108 ps, so each path under +108 ps at 941 ps
fails at 833 ps. The released placement has 519 such ends, three quarters of
them in the direction estimator (balance weight and class compare), with the
rest in the reconstructor, the phase interpolators and the window (run 15).
Release 1.0's final layout would end near -70 ps.

The grade synthesizes for its own period, which builds the estimator's
multiply, compare and count for 833 ps, and its placement repairs to that
period. That closed the grade with the released RTL and flow. Two layout
changes followed from its paths and its congestion (run 16):

* Each scan chain starts on a core flop. Outside shift the scan inputs take
  the stream budget on ``clk_core``, and a chain that starts in the ring node
  turns its input into a crossing whose launch counts the tree's latency at
  the reference register.
* Global placement is routability driven, because the denser placement at
  833 ps left 0.1% of the die above the router's capacity in the
  reconstructor and the window.

The levers held back were SLVT cells in repair (the flow's repair keeps to
LVT), useful skew, and RTL changes to the estimator. Useful skew at the
estimator's and window's capture registers would cost hold on the scan links
into them, whose worst ends lie about 9 ps above zero at FF, so skew beyond
that needs hold cells, and it cannot help the phase loop's register, which
feeds itself. An RTL change (a thermometer weight or a second estimator
stage) would have to leave the released netlist as it is, as a parameter or
a patch on a copy for the fast build, and a new stage would be reviewed
first and take the depth to 15 of 15.

The ring edge at 10 ns is 12.005 core periods, so in the bench it drifts
about 4 ps a ring cycle against the core, and the crossing and reset runs
see few relative phases. The crossings are the released ones, and their
phase coverage comes from the 941 ps runs.

White-level clip, release 1.2
-----------------------------

Next to a saturated highlight the reconstructor's high-pass term can lift an
output pixel above the sensor's saturation level, while the ISP's highlight
handling after the engine assumes that no pixel exceeds it. Release 1.2 adds
WHITE_LEVEL (0x16 and 0x17, doc/interface.rst) to the stripe configuration.
Every output pixel greater than the stripe's WHITE_LEVEL leaves the engine as
WHITE_LEVEL, and zero turns the clip off, so that the output is release 1.0's
while it is zero. The change is an ECO of the 1.0625 GHz grade on release
1.0's routed database. The 1.2 GHz grade keeps release 1.1's function.

Function
~~~~~~~~

WHITE_LEVEL is the first declared member of ``cfg_t``, so every released bit
of the type keeps its index and name. It is a pending register of the ring
node, reset with the other pending registers, and travels with the rest of
the configuration through the command crossing and the two-entry queue.

The level that clips a pixel is that of the pixel's own stripe. The output
side starts the next stripe once every line of the one before has been
issued by the window, while that stripe's last pairs are still in the
datapath. The stripe controller therefore holds two levels on the ungated
core clock, one for each parity of the stripe count. At a stripe start the
new stripe's level goes into the entry of its parity, which is the low bit of
the reader pointer. That bit is registered with each line beside its
frame-end marker and travels with the line through the window (4 flops) and
the reconstructor (9 flops) to cycle 12, where it selects the level for both
interpolators. Two entries suffice because a pair reaches the round register
12 cycles after it is issued, and the reader needs more than that to run a
stripe of one line and start the next. The bench drives the shortest stripes
that the geometry check allows between longer ones (in the run
``test=frameend,white_level``), and no two stripes' lines came closer than
about 14 cycles there.

Cost and timing
~~~~~~~~~~~~~~~

================================  ===========  =================
item                              plan         release 1.2
================================  ===========  =================
new flops                         85           84
cells added to the layout         about 250    652
cells removed                     none         58
released cells moved or resized   none         none
utilization                       +0.2 points  57.7% to 58.0%
depth, pair address to out_data   14           14
================================  ===========  =================

The 84 flops are 14 pending bits, 28 in the queue, 28 held levels, one line
bit in the stripe controller, 4 in the window and 9 in the reconstructor. The
parity needs no flop of its own. Each enabled flop comes with a select, and
the copied cones repeat some released enable logic, so 593 cells come from
the patched synthesis. The other 59 are 36 buffers on the long scan links
into the new flops and 23 hold buffers. The 58 removed cells drove only the
released round logic of the two ``pix`` registers.

The clip sits in the round stage (cycle 13), so the depth stays 14 of 15. Its
compare takes the value before rounding and lets the rounding bit decide a
tie, which keeps the 14-bit compare off the rounding carry. The pix
registers' worst setup slack is about 100 ps at SS after the ECO, and the
released worst path (+37.7 ps in the direction estimator) is not touched.

Method
~~~~~~

The frozen design's RTL, bench, constraints, layout scripts and synthesis
script stay as released, and ``make`` still rebuilds release 1.0's routed
database. eco/ holds a patch of the RTL and one of the bench, which make
applies to copies in build/eco/src, and the ECO's own scripts.

#. The patched RTL is synthesized with the frozen script.
#. The fan-in cones of the new registers and of the two ``pix`` registers are
   copied from that netlist into the routed database, with each leaf on the
   released net of its register. The ring response is patched at the end of
   its released cone: where the node executes a request at 0x16 or 0x17, a
   select takes the patched byte, write status and error bits, and the 25-way
   read select stays. Cells that drive nothing afterwards are removed.
#. Each new flop takes the clock net of a released register of its own unit
   and enable: the pending level that of ``u_ring.cfg_q``, the queue and held
   levels the ungated core clock of the queue and read-side configuration, and
   each stripe bit that of the marker flop beside it.
#. The fill is removed, every released cell is locked, and the new cells are
   placed in free sites beside their fan-in and fan-out.
#. The new flops become scan flops, 5 or 6 to a chain (chains of 529), each
   spliced after a nearby flop of its chain, and the ECO writes its own chain
   file.
#. The changed nets are routed incrementally, setup and hold are mended on
   the new paths with released cells untouched, and the layout is refilled.

The sign-off configuration ``rze_eco`` compares the final layout with release
1.0's final DEF and names each removed cell and each added flop.

Spare cells, release 1.3
------------------------

Release 1.2's layout has no spare cells, so any fix after it needs new base
layers. Release 1.3 is release 1.2 with spare gates, ties and spare scan
flops placed, tied, clocked and stitched in its base layers, so that a later
fix can be made in metal and vias alone. Function, pins, outline, macro row,
placement and clock tree of release 1.2 stay as they are. With no spare
connected the block behaves as release 1.2 bit for bit in func and mbist. In
shift every chain is four stages longer. The 1.2 GHz grade has no spares.

Mix
~~~

A cluster holds the cells of a typical late fix: a decode term, a select, an
inversion, a compare bit and a hold delay. A metal-only fix cannot resize or
swap a spare, because base layers keep the same cells in the same places, so
every gate is of x1 drive or more (review finding P2). The mix is the one
planned, unchanged:

=========  ===========  ==========================================
cell       per cluster  use
=========  ===========  ==========================================
INVx3      2            polarity, buffering a moved load
BUFx4      1            splitting a load
HB1xp67    1            hold delay on a new path (P8)
NAND2x1    2            decode terms
NOR2x1     2            decode terms
AOI22x1    1            two-way select with its inversion
OAI22x1    1            the same in the other polarity
XOR2x1     1            compare or parity bit
TIELOx1    2            ties of the cluster's inputs (P3)
=========  ===========  ==========================================

All are LVT. A cluster's 22 gate inputs and the data pins of its spare flops
(none, two or four) go to its two ties, half each, so no tie takes more than
13 pins (limit 16). Gate outputs are left open. Gates are named
``spare_c<nn>_<cell><k>`` with ``cell`` one of inv, buf, hb, nand, nor, aoi,
oai, xor and tie, and flops ``spare_f<nn>``. Clusters and flops are counted
by their first cell from west to east, then south to north. The first cell
of a cluster, ``spare_c<nn>_inv0``, is its anchor, from which reach is
measured.

Placement
~~~~~~~~~

The clusters go into free sites of release 1.2's placement, and no released
cell moves. spare/plan.py plans the points and searches the free sites. Its
inputs are the rows and placed cells of the database, with fill removed and
the macros' halos blocked:

#. A grid of 10 columns by 3 rows covers the logic below the macro row, each
   point at the centre of its part of the region (x 1.08 to 284.20 um,
   y 1.62 to 68.04 um). Alone, it would reach every cell below the row within
   25.2 um.
#. The grid point nearest each of three units moves to the unit's median
   cell: the ring node (62.4, 32.5), the stripe controller (68.4, 39.3) and
   the interpolators with the output FIFO (103.5, 13.4). These are where
   configuration, control and output fixes are likeliest.
#. Each chain's spare flops must sit in its strip (finding P5). A strip spans
   the chain's release 1.0 flops from west to east, 8.6 to 47.5 um wide and
   overlapping where later steps moved flops. Six strips held no grid point
   2 um or more inside them. The ring node's move served strip 1, and for
   strips 3, 6, 8, 11 and 14 the nearest grid point that no unit holds and
   no other strip needs moves to the strip's median flop.
#. Where these moves leave a cell more than 27 um from every anchor, a
   cluster of gates alone goes to that cell. Three were needed.
#. Every channel has free sites of its own, 334 to 572 um of free row length
   each, so each channel's cluster stands among its cells, at their median,
   instead of at its foot below the row (finding P1).
#. Each cluster takes the nearest spot to its point, within 20 um, that holds
   all its cells in a 12 um window of one row or two adjacent rows, with each
   flop inside its chain's strip. Clusters with flops are placed first.

That gives 40 clusters: 30 from the grid, 3 for reach and 7 in the channels.
The reach check on the final layout reads 26.8 um below the row (limit 30)
and 33.8 um in the channels (limit 50).

Clocks
~~~~~~

There are 64 spare flops (SDFHx1), four for each chain, in the clusters of
that chain's strip, two or four in a cluster. The ring node's cluster holds
two on the ring clock after the test clock mux, so they are in the ring
domain in func and mbist and shift with ``clk_core`` in shift.

Each spare flop takes the clock net of the nearest released register of its
domain, on a leaf whose root is ``clk_core`` itself, the datapath gate or the
writer gate, never the BIST engine's gate or a line buffer's or FIFO entry's
data gate. A leaf takes at most two spares. Counted with release 1.2's added
flops, a leaf takes at most four added flops in all. If fewer than sixteen
had come out on ungated core leaves, the flops that lose least by it would
move to their nearest ungated leaf. The nearest choice already gave 31. The
64 flops are on 37 leaves: 31 ungated core, 30 datapath, 1 writer and 2 ring.
The farthest reference register is 27.5 um away, in the west where registers
are few. The released tree's buffers are unchanged. The leaves' slew and skew
before and after are in run 24.

Scan
~~~~

Each spare is spliced after the nearest flop of its chain and clock domain
that is not the chain's last and not a synchronizer's first stage, and no
flop takes two spares. The spare takes the scan net that reached its
successor, with any hold cells of that link, and the successor takes the
spare's output. The spare's scan enable is its predecessor's branch. Chains
go from 529 to 533 stages. Four is even, so every chain keeps its odd length
and inverts from ``scan_in`` to ``scan_out`` as in release 1.2 (finding P4).
The farthest spare stands 19.7 um from its predecessor, so no link needed a
buffer. Hold on the new links is mended with every released cell and every
other net left as it is, by hold cells named ``link_hold_*``. The margin is
7 ps at FF in the stage's own timing, because sign-off read the links about
1 ps lower in the first build (run 24), and 7 ps keeps them above release
1.2's worst hold of +4.8 ps.

Spare delays
~~~~~~~~~~~~

A metal-only fix that takes a spare connects it with a wire out to the point
of the fix and back, up to 60 um of M2 to M4 at full reach. The layout sources
the platform's correlated RC values for these layers unchanged, which give
0.1845 fF/um and 46.2 ohm/um on M2, 0.1540 fF/um and 36.3 ohm/um on M3, and
0.1894 fF/um and 20.3 ohm/um on M4. At their average of 0.176 fF/um and
34.3 ohm/um, 60 um of wire is 10.56 fF and 2.06 kohm, and the six cuts from V1
to V3, up from the spare and down to the receiver, add 103 ohm. The receiving
pin is taken as a typical x1 input, the larger pin of NOR2x1 (0.99 fF), so the
spare drives 11.54 fF, in line with the planned 11 fF. Nothing is added for
the spare's output pin, because output pins carry no capacitance in the
Liberty files and the tables already hold the cell's own output load.

The wire's Elmore delay from the spare to the receiving pin is R (C/2 + Cpin)
for the line plus the cut resistance times the whole load, 14.1 ps, of which
0.5 RC of the bare wire is 10.9 ps. The whole 60 um is counted as one line
behind the spare. That bounds any split into a leg in and a leg out, because
the wire's own delay grows with the square of its length, and where the net's
driver takes the leg in, its extra load costs no more than the spare saves as
long as it drives at least as strongly as the spare.

The delays come from the SS LVT Liberty files (0.63 V, 100 C), whose units are
ps and fF, with delay taken at 50% and slew from 10% to 90%. Every timing arc
from each judged pin to the output, conditional arcs included, is looked up
for rise and fall by bilinear interpolation in input slew and load, as the
timer does, and the worst arc is given with its own output slew. An x1 gate
that drives a short net (1.44 fF) gives 24 to 28 ps of slew at SS, and one
that drives 4 fF gives 51 to 65 ps, so 20 ps stands for a typical driven slew
and 60 ps for a slow one. For SDFHx1 the judged pin is the clock and the delay
is clock to QN. Both slews lie inside the slew index of 5 to 320 ps, and
11.54 fF lies inside every load index, which starts between 0.36 and 2.88 fF
and ends at 23 fF or more, so no figure is extrapolated.

The slack that a path needs to take a spare is the sum of three terms at SS,
rounded up to 5 ps: the spare's worst delay at 60 ps input slew and full
reach, the wire's 14.1 ps, and the loss at the receiver. The receiver, a
NOR2x1 that drives 2.88 fF, sees the spare's slew after the wire instead of
the 20 ps it saw before. That slew is taken as the root sum of squares of the
spare's output slew and ln 9 times the wire delay. The sum is pessimistic,
because it lumps the whole wire at the spare's output, where the timer uses a
smaller effective capacitance, and it takes no credit for the connection that
the fix removes. All figures in the table are in ps at 11.54 fF, and the arcs
column counts each conditional arc and edge once.

.. Generated by scripts/spare_delays.py from asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz, asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz, asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz, asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz, asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib. Change the script, not this table.

=======  ==============  ====  ===========  ==========  ===========  ==========  ========  ============
cell     pins            arcs  delay at 20  slew at 20  delay at 60  slew at 60  receiver  needed slack
=======  ==============  ====  ===========  ==========  ===========  ==========  ========  ============
INVx3    A               2     28.3         48.2        40.0         58.0        9.6       65
BUFx4    A               2     46.0         34.1        57.6         35.5        5.6       80
HB1xp67  A               2     107.5        203.0       114.3        203.2       29.1      160
NAND2x1  A, B            4     72.0         142.8       84.9         146.8       23.0      125
NOR2x1   A, B            4     67.0         134.1       77.1         138.9       21.8      115
AOI22x1  A1, A2, B1, B2  32    70.0         141.5       81.1         145.9       22.8      120
OAI22x1  A1, A2, B1, B2  32    70.4         142.1       81.4         146.3       22.9      120
XOR2x1   A, B            8     76.8         135.9       82.6         136.0       21.4      120
SDFHx1   CLK             2     120.1        142.9       127.7        142.9       22.4      165
=======  ==============  ====  ===========  ==========  ===========  ==========  ========  ============

TIELOx1 has no timing arc and serves only as a tie, so it has no row.

The x1 drives were chosen because the xp cells slow down far faster with load.
From 0.72 to 5.76 fF at 20 ps input slew, NOR2xp33 gains 73.2 ps and
NAND2xp5, AOI22xp5 and XOR2xp5 gain 38.3 to 49.7 ps, while NOR2x1, NAND2x1,
AOI22x1 and XOR2x1 gain 20.1 to 25.9 ps (``--show narrow`` of the same script).

HB1xp67 is the cluster's hold delay, since the macro inputs need 50 ps of hold
and a metal-only fix cannot add a cell. Hold is judged at FF (0.77 V, 0 C) on
the best arc, and the FF LVT Liberty gives the following figures in ps.

.. Generated by scripts/spare_delays.py from asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz. Change the script, not this table.

===================  =========  ===========  ===========
spare                load (fF)  delay at 10  delay at 20
===================  =========  ===========  ===========
beside the receiver  0.99       13.5         15.0
full reach           11.54      46.5         48.8
===================  =========  ===========  ===========

Beside its receiver, one HB1xp67 adds only 13.5 ps at FF and 10 ps input
slew. At full reach it adds 46.5 ps, and the wire adds its own 14.1 ps because
the layout uses the same RC values at both corners, so one HB1xp67 at full
reach gives about 60 ps, more than the 50 ps. Its setup cost at SS is 160 ps,
which the macro channels can pay, since every path there keeps over 400 ps of
setup slack.

A metal-only fix may take a spare only on a path whose setup slack at SS
before the fix is at least that spare's needed slack, and a path with less
cannot be fixed in metal alone. Two spares in series need the sum of their
figures and must be timed, because the second one sees about 140 ps of slew,
well above the 60 ps column. The worst released path (+37.7 ps at SS, clock
941 ps) is below every figure in the table, including INVx3's 65 ps, so it
cannot take any of the spare gates or a spare flop. That holds for few
paths, not for the design: on release 1.3's database the timer finds, of
18,110 setup endpoints at SS in func (the same in mbist), 175 below 65 ps
and 1,530 below 165 ps, all in ``clk_core`` and most in the direction
estimator (122 and 882) and the reconstruction (36 and 268)
(``make GRADE=metal endpoints``, run 27). Every other endpoint can take at
least an INVx3, and the 16,580 above 165 ps can take a spare flop. After a
fix, the timer's figures on the extracted layout decide.

Cost
~~~~

========================================  ==============  =================
item                                      plan            release 1.3
========================================  ==============  =================
clusters                                  about 37        40
spare gates and ties                      about 480       520
spare flops                               64              64
hold cells on the new scan links          none planned    24
released cells moved, resized, removed    none            none
spare area                                about 68 um2    71.7 um2
utilization                               +0.2 points     58.0% to 58.2%
========================================  ==============  =================

The three clusters for reach are the cost of moving grid points into the
narrow strips. The grid alone reaches every cell (25.2 um), but then six
strips hold no cluster for their chain's flops.

Method
~~~~~~

The frozen design's sources and release 1.2's patches and scripts stay as
they are, and ``make GRADE=eco`` still rebuilds release 1.2's final database.
``make GRADE=spare`` builds it and adds the spare stage in build/spare, from
the scripts in spare/. Each step saves its database:

#. ``1_clusters``: fill out, the planner's points and sites, the spares
   placed and locked, ties connected, spare gates set don't touch.
#. ``2_clocks``: each spare flop's leaf.
#. ``3_scan``: the splice, checked by tracing every chain back from
   ``scan_out``, and the new chain file.
#. ``4_route``: the changed nets routed again incrementally: ties, touched
   leaves, scan links and scan enable branches.
#. ``5_timing``: hold on the new scan links, mode by mode, until a round
   adds nothing. Repair may buffer only those nets, and every cell is left
   as it is.
#. ``9_spare``: fill back in, and every released cell compared with release
   1.2's place and master.

spare/map.tcl writes the spare map from the final database: every spare's
master, cluster, place and, for a flop, its leaf, the leaf's gate and its
chain. The committed copy is spare/spare_map.csv. The sign-off configuration
``rze_spare`` compares the final layout with release 1.2's final DEF.

Metal-only fix, release 1.4
---------------------------

Release 1.4 adds STATUS.CLIPPED (bit 7 of 0x21) to release 1.3 and makes it
in metal and vias alone, from release 1.3's spares. Base layers, fill, pins,
outline, clock tree and every wire that the fix does not need stay as
release 1.3 built them. The 1.2 GHz grade is not changed.

Function
~~~~~~~~

CLIPPED is set by a pair written to the output FIFO in which the white-level
clip changed a pixel, which is exactly release 1.2's ``over`` of either
interpolator. A pixel equal to the level after rounding does not set it, and
with WHITE_LEVEL at zero it is never set. CLEAR clears it with CORE_ERRORS,
and a CLEAR wins over a clipped pair in the same cycle. A core reset clears
it and a ring reset does not, but the ring node's copy reads zero after a
ring reset until the first status refresh. Releases 1.0 to 1.3 and the 1.2
GHz grade read the bit as zero.

Registers
~~~~~~~~~

The flag follows the error path, one register a stage. The two ``over`` nets
leave their AND2x2 gates about 5 um from cluster c15, which holds the only
datapath spare flops near the interpolators (f20 to f23), so one register of
``over0 | over1`` serves both lanes and the RTL names that one register.

===================================  ==============  ===============  =====================================
register (RTL)                       clock           spare            next state
===================================  ==============  ===============  =====================================
``clip_q``                           datapath        ``spare_f23``    ``over0 | over1``
``u_out_fifo.clipped_q``             core, ungated   ``spare_f11``    0 on ``rst | err_clear``, else set by
                                                                      ``pair_valid & clip_q``
``u_stripe_ctrl.stat_word_q[27]``    core, ungated   ``spare_f15``    loaded and reset with the status word
``u_ring.stat_copy_q[27]``           ring            ``spare_f04``    loaded with the copy, ring reset
===================================  ==============  ===============  =====================================

``clip_q`` has no reset, since the FIFO reads it only with ``pair_valid``,
which the reset clears. ``clipped_q`` stands on ``clknet_leaf_40_clk_core``,
an ungated leaf about 15 um from the FIFO's output register (finding M3), so a
CLEAR or reset while the datapath clock is off still reaches it. The status
word's new bit 27 is its top bit, so the other bits and their registers keep
their names. The RTL change is metal/rtl.patch, applied after release 1.2's
patches.

Tapped nets
~~~~~~~~~~~

Every released net that the fix taps was first proved equal, or
complementary, to its RTL signal on release 1.3's netlist, with the
equivalence checker on probe ports (``make GRADE=metal taps``, metal/taps.csv,
28 nets, EQUIVALENT). ``over`` exists in both lanes, so the fix can be made
in metal. Four terms have no net: ``rst | err_clear``, the status word's
enable without the reset, the copy's enable without the ring reset, and
``exec_read`` with the 0x21 decode. The status word's and the copy's enables
exist with their resets folded in, which is what their registers' muxes
need, and the 0x21 decode exists inverted (``_37949_``), so the read term
takes 4 gates instead of the 13 of a decode from the address (finding M4).

Change list
~~~~~~~~~~~

metal/changes.txt names each spare pin and the net it joins, the released
net that is cut, and the branch pins that are avoided. The clusters hold
TIELO only, so an input that must follow another is tied to the gate's
other live input, and a NAND2 with both inputs on one net serves as an
inverter (finding M5). Spare flops have QN only, so every register keeps its
value in true form at D and its QN gives the complement to the next stage.

=======  =====  =============================================================
cluster  stage  spares
=======  =====  =============================================================
c15      1      NOR2 and INV of the two ``over`` nets, flop f23
c11      2      OAI22 (hold term), INV, NOR2 (clear), flop f11
c12      2, 3   NAND2 (``rst | err_clear``, beside err_clear's loads); INV,
                NAND2, INV and AOI22 (status word mux), flop f15
c07      4      NOR2, INV, NAND2 and AOI22 (copy mux), flop f04; NOR2,
                NAND2, INV and OAI22 (read term ORed into ``out_data_q[7]``)
=======  =====  =============================================================

22 spares are used: 18 gates (2 AOI22, 6 INV, 4 NAND2, 4 NOR2, 2 OAI22) and
4 flops. 40 nets change: 18 new, 14 tapped, one cut (``eco_net_595``,
release 1.2's ``out_byte[7]``, which now feeds the OR instead of
``out_data_q[7]``) and 7 tie nets. The used flops keep their scan links and
scan enable branches, so the chains keep 533 stages and their inversion.
``make GRADE=metal spare-map`` writes metal/spare_map.csv, release 1.3's map
with each spare's net and use.

Routing method
~~~~~~~~~~~~~~

The stage works on release 1.3's final DEF in sessions of its own, from the
scripts in metal/:

#. ``1_patch``: the change list applied. New and cut nets lose their wiring.
   A tie net within M1 to M5 is routed again in full, and one with wiring
   above M5 (c15's ``tie0``) keeps it.
#. ``2_trim``: that tie net trimmed back to the pins it keeps. Only shapes
   next to what has gone may go, and only while the kept pins' wiring stays
   in one piece. A trim that would remove a shape on M6 or above stops.
#. ``3_route``: a scratch layout in which every other net becomes a special
   net with its shapes as special wiring, so the router cannot move it. A
   tapped net keeps its wiring and gets a branch net of its new pins and its
   nearest released pin (finding M2). The router works on M2 to M5 only. A
   branch pin whose only access is taken is replaced by the next nearest.
#. ``4_splice``: the routed nets' wiring spliced into the patched DEF. A
   branch's wiring is added to its tapped net's released wiring, so no
   released shape of a tapped net changes.
#. ``9_metal``: the spliced DEF read back, the design rules checked over
   every changed net's box with 2 um around it, and the database saved.

At five released pins a branch met the released wiring in an end-of-line
spacing fault that the scratch layout could not see, because there the
released wiring belongs to another net. The change list avoids those pins or
names the driver instead.

Masks
~~~~~

The fix changes M1 to M5 and V1 to V4 (M1 only in the pads of V1 vias). V5
to V9, M6 to M9 and Pad are held, and the sign-off configuration lists them
as held layers. Base layers do not change: no cell is added, removed, moved,
resized or swapped.

Timing
~~~~~~

The new paths meet setup at SS with 153.3 ps and hold at FF with 25.8 ps
(the timer, run 27), so no hold cell is needed. The tap table
(``make GRADE=metal tap-timing-after``) gives the worst setup slack at SS
through every released sink of a tapped net, before and after, and
metal/tap_table.csv holds it for func and mbist (``make GRADE=metal
tap-table``). By net:

===================  ========  ====================  ===================
tapped net           sinks     worst change (ps)     least slack after
===================  ========  ====================  ===================
``eco_net_420``      14        -8.7                  101.3
``eco_net_494``      14        -8.8                  94.0
``net1866``          46        -4.6                  419.6
``_08036_``          4         -16.4                 410.0
``net1046``          28        -17.4                 271.3
``_08299_``          9         -28.8                 499.0
ring node's nets     6 to 29   -32.2 to -74.5        4,881.6
spare flops' QN      1 each    -27.2 to -73.2        680.2
===================  ========  ====================  ===================

The clip paths, the only tapped paths with less than 165 ps, lose 8.7 and
8.8 ps. Every other tapped sink keeps at least 271 ps. The loss comes from
the branch wire and pin on drivers that were sized for their released loads,
and the plan's aim of a few picoseconds is met only on ``net1866``.
Sign-off's setup and hold are those of release 1.3 in every mode, since no
tapped path is among the worst.

Derivative with 256x128 line buffers, release 1.5
-------------------------------------------------

Release 1.5 is a second product derived from release 1.4. Each of the seven
line buffers is one ``fakeram_256x128`` (16.72 um by 84 um) instead of a pair
of ``fakeram_256x64`` (16.72 um by 42 um each). The macro area stays
9,831.36 um2, and the macro count falls from fourteen to seven, so the
macros' address and write data connections, the BIST comparators, the macro
clock taps and the fail bits halve in number. Function, ports, clocks, modes
and every target are release 1.4's unless this section says otherwise. The
white level and STATUS.CLIPPED are synthesized from RTL here, not added by
ECO and metal fix.

The level is ``rze_wide``. ``make GRADE=wide`` builds it into build/wide with
its own sign-off configuration, and every released build keeps building with
its digests. The change is confined to the memory side: the package
constants, the macro wrapper, the line buffer, the writer's word assembly,
the stripe controller's write bus and fail register, and the BIST. The
window, estimator, reconstructor, interpolators and FIFO are release 1.4's,
and the window still reads a 56-bit word.

Row format
~~~~~~~~~~

A row of up to 2,048 pixels is held as 256 macro words of eight pixels in
bits 111:0, with pixel 0 in bits 13:0. Bits 127:112 are written as zero and
exercised by the BIST. The window still addresses a row as 512 read words of
four pixels. Read word ``2k`` is bits 55:0 of macro word ``k`` and read word
``2k+1`` is bits 111:56.

Writes
~~~~~~

The writer assembles four beats (eight pixels) into a 112-bit word, and the
stripe controller writes it with one access. The macro has no write mask, so
every write is a whole word. The writer keeps release 1.4's two-beat word
register and adds a 56-bit register that holds each even word of a row. The
macro word is written when the odd word follows, as the pair of both, or when
the row's last word is even, with zeros above it. The writer thus holds 140
bits of row state instead of the 196 that a four-beat register would take.

* A line whose IN_WIDTH is 2, 4 or 6 mod 8 ends in a partial word. The last
  word is written with the pixels that the line has and zeros above them.
* A short line is completed with zero pixels as released (SHORT_LINE), so its
  last stored word is completed with zeros and any words after it up to
  IN_WIDTH are written as zeros.
* A long line's dropped beats write nothing. The row's last word is the one
  that holds pixel IN_WIDTH - 1.
* A core reset while a word is partly assembled discards that word, and no
  write follows. After a core reset alone the writer drops beats through
  ``in_eos`` as released.

A 2,048-pixel row takes 256 writes, half of release 1.4's 512.

Reads
~~~~~

The macro is addressed by bits 8:1 of the window's 9-bit word address.
Bit 0 is registered with the address in the macro's input registers. The
read data register keeps all 128 bits and is clocked as released, only in the
cycle after its macro was read. A registered copy of bit 0 is loaded with it
and selects the half after the register, in the channel beside it, so 56 bits
a buffer leave the channel. The macro's read path is release 1.4's, and the
pipeline table above holds unchanged, with a depth of 14 of 15 cycles.

Words ``2k`` and ``2k+1`` are read as two accesses of one macro word, as the
window schedules them in release 1.4. We keep that, so the read count equals
release 1.4's and the write count halves. At most seven macros are enabled
in a cycle (six reads and one write), each 128 bits wide.

Port behaviour
~~~~~~~~~~~~~~

What is seen at the ports is release 1.4's. The released writer takes the
first two beats of a row before the row's buffer is granted, because its
two-beat word register is still free, and then holds ``in_ready`` low (the
interface specification, section Input flow control). With four beats a word
the register would stay free until the fourth beat. The derivative's writer
therefore holds ``in_ready`` low after the second beat of a row until the
grant, as released (design review W1).

Hazards
~~~~~~~

* The writer fills a buffer only when no present or later line of the stripe
  being read needs it, as released, so a write and a read never meet on one
  macro.
* The window never reads a word that the writer has not completed. A line is
  handed to the window only once its rows are stored or the stripe has ended,
  so a partial last word is read only after it is written.
* The two reads of one macro word are separate accesses, and no write to that
  buffer can fall between them, because its row is still needed.

Memory BIST
~~~~~~~~~~~

``rze_mbist`` runs release 1.4's March C- (ten operations per address, a
solid and a checkerboard background) on all seven macros at once, with the
backgrounds widened to 128 bits. The checkerboard writes 0x5555 in every
16-bit group on even addresses and its inverse on odd ones. That is
2 x 10 x 256 = 5,120 cycles plus the pipeline fill, against the limit of
12,000, which is release 1.4's count because the macros have the same depth.

Each macro has a 128-bit comparator and a sticky fail flag. Bit ``b`` of
BIST_FAIL (0x24) is buffer ``b``'s macro. Bit 7 of 0x24 and all of 0x25 read
zero. The BIST select stays a named flop (``u_mbist.bist_sel_q``), held at 1
by case analysis in ``mbist`` and left free in ``func``. The map of macros to
fail bits is handed off as released.

Floorplan
~~~~~~~~~

The outline follows the released method. The core holds the synthesized
standard cells and the macros at 52% utilization, at about 2.5:1 with the
long edge south. It is a whole number of sites and rows, and its top lies on
the M4 track grid, so that macros flush with it have their pins on track. The
outline is derived from the first synthesis and again at RTL freeze, when the
die goal joins the limits.

The plan's first cut counts about 6,400 um2 of standard cells (release 1.0's
6,148 um2, plus about 440 wider input register bits and 110 assembly bits in
the writer and controller, plus the white level and the status bit) and
9,831 um2 of macros. 52% then asks for a core near 31,200 um2, about 279 um by
112 um at 2.5:1. The macros take 84 um of that height, which leaves a strip of
about 28 um below the macro block and a region of about 120 um to 130 um by
84 um east of it. The table gives the plan's estimates. The layout figures
replace them at RTL freeze.

=====================================  ==========================================  ==============================================
item                                   plan's estimate                             at RTL freeze
=====================================  ==========================================  ==============================================
standard cells                         about 6,400 um2                             6,454.0 um2, 43,590 cells (synthesis)
macros                                 9,831 um2 (seven of 16.72 x 84 um)          9,831.4 um2
core area                              about 31,200 um2                            31,318.4 um2
core                                   about 279 x 112 um                          279.504 x 112.050 um (5,176 sites, 415 rows)
die (release 1.0's margins)            about 281 x 115 um                          281.664 x 115.560 um, 32,549 um2
utilization, aspect                    52%, about 2.5:1                            52.0%, 2.49:1
arrangement                            three facing pairs and a single macro       three facing pairs and a single macro
facing-pair channel                    7 um first cut, 10.5 um by the track count  9.882 um
macro block, facing pairs              about 145 um at 7 um, 157 um by the count   156.57 um, x 1.1 to 157.6 um
macro block, one channel per macro     about 166 um at 7 um, 173 um at 8 um        166.18 um at 7.020 um (trial)
global-route overflow, channel mouths  none planned                                none, busiest mouth at 27% of its tracks
block place                            west part of the north edge                 west part of the north edge
=====================================  ==========================================  ==============================================

Macro channels
~~~~~~~~~~~~~~

A channel holds its macros' input registers, read data registers, half
selects, comparators and hold cells. A release 1.0 channel served one buffer
pair, about 140 signals at its south end (one 56-bit read word, the 56-bit
write bus, two addresses and the enables). A facing-pair channel here serves
two buffers, with two 56-bit read words, the 112-bit write bus, the addresses
and the enables, about 250 signals. A channel for a single macro serves one
buffer, with one read word and the whole write bus, about 190 signals.

M1 to M4 are blocked over the macros, and M4 and M6 run horizontally, so the
channel's length is carried by M5 and M7. We count only their vertical tracks
within the channel's width. M2 and M3 in the channel serve the pin access and
local wiring of its densely placed cells, and M5 to M7 over the macros are
left as a reserve, so the count is conservative. The track pitch is 0.048 um
on M5 and 0.064 um on M7 (the ASAP7 technology LEF and track definitions).
The released grid puts a VDD and VSS pair of 0.12 um M5 straps, 0.072 um
apart, every 2.7 um, kept 0.54 um clear of each macro, and a pair of 0.544 um
M7 straps, 0.224 um apart, every 10.8 um. A wire next to a strap must keep the
wide-metal spacing of 0.072 um on both layers. A 0.12 um strap thus removes
a band of 0.288 um, and the M5 pair removes 0.48 um, 10 tracks with none
between its straps. The M7 pair removes 1.488 um, 23 or 24 tracks.

=============================  ==========  ==========
per micron of channel width    M5          M7
=============================  ==========  ==========
tracks                         20.8        15.6
lost to straps                 3.7         2.2
free                           17.1        13.4
=============================  ==========  ==========

That is about 30.5 free vertical tracks a micron. Counted over whole straps
at their worst alignment to the tracks, a channel holds:

==========  ===========  ================  ======================================
width (um)  free tracks  with 20% reserve  holds with the reserve
==========  ===========  ================  ======================================
7.0         202          162               release 1.0's 140 signals
8.0         238          190               one buffer's 190
8.5         256          205               a facing pair's 250 only without it
10.5        319          255               a facing pair's 250
==========  ===========  ================  ======================================

The routing stage's global router keeps 20% of every signal layer in reserve,
so a channel is free of overflow only when its signals fit in 80% of its free
tracks. Release 1.0's 7 um channel meets that with about 140 signals. A
facing-pair channel needs 250 free tracks at least, which is 8.5 um, and
10.5 um with the reserve. A 7 um facing-pair channel has 202 and cannot hold
its 250 signals (design review W2). A channel of one buffer needs 8 um with
the reserve.

Both arrangements thus need wider channels than 7 um, and the count does not
favour one channel per macro. Three facing pairs at 10.5 um and the single
macro's channel at 8 um give a block of 7 x 16.72 + 3 x 10.5 + 8 = 156.5 um,
while seven channels of 8 um give 173 um. The first placement compares the
two by global-route overflow at the channel mouths and fixes the width.

The outline script sizes the channel from the strap loss averaged over the
strap pitch (2.96 M5 and 1.85 M7 tracks a micron) rather than at the worst
alignment, which gives 25.3 usable tracks a micron with the reserve and
9.882 um, a whole number of sites, for a facing pair. Four placements of the
frozen netlist at 941 ps compared the arrangements, each with a trial global
route at the routing stage's layer adjustment (run 30):

=============  =============  ==============  =========  ========================  =============  ===========
trial          channels       block           WNS at SS  overflow, die and mouths  busiest mouth  macro buses
=============  =============  ==============  =========  ========================  =============  ===========
facing pairs   4 of 9.882 um  west, 156.6 um  +52.2 ps   0 and 0                   27%            60.9 mm
facing pairs   4 of 7.020 um  west, 145.1 um  +57.7 ps   3 and 1                   35%            77.2 mm
one per macro  7 of 7.020 um  west, 166.2 um  +65.5 ps   0 and 0                   35%            64.5 mm
facing pairs   4 of 9.882 um  centred         +38.8 ps   0 and 0                   37%            64.7 mm
=============  =============  ==============  =========  ========================  =============  ===========

The mouth's use counts the nets whose route guides cross the macro row's
south edge inside the channel against the M3, M5 and M7 tracks there. The
mouths carried 95 to 233 nets, fewer than the 250 counted above, because M5
to M7 over the macros take part of the traffic out sideways. We keep facing
pairs at 9.882 um. The 7 um pairs overflowed at the mouth of the channel of
buffers 4 and 5, and one channel per macro gave longer buses in a block
9.6 um wider. The centred block wrapped the datapath round the macros (the
reconstruction unit spread from x 66 to 266 um, and the output FIFO moved to
x 56 um, away from the ``out_*`` pins), for 3.7% more wire and the worst
slack, so the block stays in the west.

Macro block
~~~~~~~~~~~

* The macros stand upright along the north edge in buffer order from west to
  east, as three facing pairs and one single macro. A macro placed R0 has its
  pins on its west edge (M4) and one placed MY has them east, so each pair
  faces its channel. Neither is mirrored in y, so every macro has its read
  data pins 0 to 37 um above its south edge, its write data 39 to 76 um, its
  address 78 to 80 um and its clock, chip enable and write enable at 83 to
  84 um.
* Read data thus leaves each channel at its south end toward the window. The
  input registers stand at the height of their pins, and the controllers feed
  them a whole cycle ahead, as released, so the climb of up to 80 um is a
  register-to-register path of its own.
* The block lies in the west part of the north edge, above the ``in_*`` pins.
  The window sits below the block's south-east corner, and the estimator,
  reconstructor and interpolators run east in the region beside the block and
  in the strip below it, toward the output FIFO by the ``out_*`` pins. The
  writer sits by the ``in_*`` pins and the ring node by the ring pins.
* The placement run decides between this and a block centred on the north
  edge by the read and write bus lengths and the spread of the datapath.

Pins
~~~~

Every signal pin is on the south edge, with release 1.0's names and order.
The released rule places them on the new width: M5 pins at the die edge on
the M5 track grid, 32 tracks between neighbours, 128 tracks between groups,
and ``clk_core`` at the centre of the edge. The 124 pins span about 207 um,
which the narrower die holds.

Power
~~~~~

The grid is the released structure: M1 rails, M5 and M6 straps over the
logic, a macro grid over each macro's M4 supply pins, M7 straps spaced for
signal tracks, and M8 and M9 for power alone with the supply pins on M9.

Sign-off adds 7.0 mW to each ``fakeram_256x128``'s Liberty power (about
2.99 mW at 941 ps, which is the same for both macros in the kit), so each
macro counts as the two ``fakeram_256x64`` that it replaces. The macros count
7 x (2.99 + 7.0) = 69.9 mW, as release 1.0's 14 x (2.99 + 2.0) = 69.9 mW
(run 13), drawn by half as many macros. Each macro thus counts about 10 mW
along its 84 um, the same power per area of macro as before. The mbist power
run loads the macros hardest and is repeated with the workload run at every
layout change. The figures of both runs are estimates, because the macro
power rests on the typical-only view and the locked 7.0 mW.

Clock taps
~~~~~~~~~~

The macro clock pins lie at the north end of each channel, 83 to 84 um above
the block's south edge. The macro taps therefore run up the channels, one
buffer every 50 um as released, and are planned 40 ps ahead of the input
registers at FF, so that the read path and the input hold are both designed.
The read data registers at the south end hang on the register tree. The tap
offsets are measured after the tree.

RTL freeze
~~~~~~~~~~

The derivative's RTL froze with the placement of run 30: at 941 ps, with scan
flops, clock gates, 5% OCV and 30 ps uncertainty, the placed design has
+33.5 ps of setup slack at SS in ``func`` and ``mbist`` and no negative
slack, and its worst paths lie in release 1.4's direction estimator and
window, not in the changed units. The changed modules in wide/rtl joined the
frozen-source digest then. The frozen outline is the table's last column:
core 279.504 x 112.050 um, die 281.664 x 115.560 um (32,549 um2), 52.0% and
2.49:1. The die goal joins the limits from it. Until then the derivative's
floorplan check holds the outline.

Budgets
~~~~~~~

* Macro read: 218 ps access, plus 10% derate for the typical-only view, the
  short path to the read data register beside the pins, setup and 30 ps
  uncertainty, about 330 ps of 941, as released. Every path into and out of a
  macro keeps 40 ps of setup slack at SS in ``func`` and ``mbist``.
* Macro input hold: 50 ps at every corner, met by the taps and delay cells at
  the fast corner.
* Ports, cells, SLVT share, scan and depth: release 1.4's budgets.
* IR drop: 3% per rail in ``func`` and ``mbist``, with every macro counted at
  7.0 mW on top of its Liberty power.

Scan chains
~~~~~~~~~~~

The sixteen scan pins stand together at x 206.9 to 254.5 um, east of the
middle of the south edge, and the chains are cut as release 1.0's are, in
vertical strips of equal flop count over the whole width. A strip's own ends
would then meet pins up to 200 um away inside the 375 ps port budget.
wide/scan_chains.py therefore takes for each chain a core flop next to its
``scan_in`` and one next to its ``scan_out`` as its first and last stages,
and runs the strip between them, so the long wire is a link between two
flops, timed against the whole period. The ends lie within 15.2 um of their
pins (run 34).

Spare cells
~~~~~~~~~~~

The derivative carries release 1.3's spares: 40 clusters of the 13-cell mix
and 64 spare scan flops (SDFHx1), tied low, clocked and stitched, so that a
later fix can be made in metal alone. The derivative is not yet released, so
the spares go into its own stages instead of onto a routed database.
wide/spares.tcl places them after global placement and before the chains are
cut. The legalizer then moves the design's cells around them, the chain cut
takes the spare flops, and the tree, repair and routing stages treat them
like any other cells. The spares are locked on their sites, and the spare
gates and ties are set don't touch. The spare flops are not, because the
tree builder stops at a sink that is don't touch.

wide/spare_plan.py plans the points on the placed design. It cuts the
strips with the chain script's own rule and gives each of the 16 strips two
clusters of two flops on its centre line, at the quarter points of the logic
that the strip crosses. The ring node's strip moves one of them beside the
ring node, where it takes the two ring flops. The stripe controller and the
output units get a cluster of gates each, every channel gets one half way up
its cells, and the last two go to the cells farthest from any cluster. The
points that may move are then walked in steps of 8 um down to 1 um towards
the lowest worst reach, never into a channel, a macro or its halo, and with
each cluster's flops kept inside their strip. The logic below the macro
block and the region east of it are judged alike, with the 30 um reach, and
the cells of the four channels with 50 um, as in release 1.3.

The spare trial on commit 2fbf55c (run 34) placed the clusters as follows. Its reach
is measured on the final DEF by ``make GRADE=wide check-spares``, from each
cell's origin to the nearest cluster's first cell:

=========================  ========  ===========  ===========  =====
region                     clusters  flop pairs   worst reach  limit
=========================  ========  ===========  ===========  =====
logic below the block      17        16           22.2 um      30 um
logic east of the block    19        16           22.2 um      30 um
channels                   4         none         36.1 um      50 um
=========================  ========  ===========  ===========  =====

The worst logic cell is at (48.7, 29.2) just below the block, 22.2 um from
c04. The worst channel cell is ``u_linebuf.g_buffer[0].data_q[93]`` at
(18.6, 50.2), 36.1 um from its channel's cluster.

Each spare flop takes the pre-tree clock net of the nearest register of its
own domain, never the BIST engine's gate or a data gate, which gave 38 flops
on the ungated core clock, 24 on the datapath gate and 2 on the ring clock
after the test clock mux. The farthest reference register is 39.9 um from its
spare, below the west of the block, where registers are few. The tree builder
clusters sinks by place and put the flops of two neighbouring clusters on one
leaf three times, so wide/cts.tcl passes any spare flop beyond two on a leaf
to the nearest leaf of the same root before the clocks are timed. In the
trial five flops moved, each to within 2.2 um of a pin of its new leaf, and
the 64 flops are on 37 leaves, at most two on one.

The chain script takes the four spare flops of each strip into that strip's
chain, between the two end flops beside the scan pins, so no spare begins or
ends a chain. The chains have 567 or 568 stages (563 or 564 without spares),
within 10% of each other, and four is even, so each chain keeps the polarity
that its length without spares gives it. Hold on the spares' scan
links is mended by the tree and routing stages' own repair. The spare delay
table above holds for the derivative, whose cells, corners, wire values and
reach limits are release 1.3's.

The layout tools' timing after the ECO stage, for the spare trial on commit
2fbf55c and for the same stages without spares on commit a8be950 (slacks in
ps, macro paths resting on the typical-only view, so estimates):

================================  ==============  ===========
figure                            without spares  with spares
================================  ==============  ===========
setup WNS func and mbist, SS      +44.3           +39.3
hold WNS func and mbist, FF       +9.0            +8.8
hold WNS func and mbist, SS       +30.2           +30.6
setup WNS shift, SS               +4,658.1        +4,609.2
hold WNS shift, FF                +9.0            +6.4
hold WNS shift, SS                +30.2           +24.6
slew, capacitance, fanout misses  0               0
placed cells                      54,670          54,494
utilization                       58.2%           58.1%
================================  ==============  ===========

The worst setup path stays in the direction estimator (from
``u_direction.av_q[2][4][1]`` to ``u_direction.class_v_q[2][3]``), where
clusters stand among its cells. The worst hold in shift is a design link,
from ``u_ring.out_data_q[5]`` into ``u_linebuf.g_buffer[6].data_q[94]``, and
stays above the 5 ps that the ECO stage repairs to. The spares take
71.7 um2, the same as in release 1.3, and the repair stages placed fewer
cells of their own than without spares. The macro slack check reads
534.0 ps in both modes (an estimate).

The spare map, wide/spare_map.csv, is written from the final database by
wide/spare_map.tcl (``make GRADE=wide spare-map``) with release 1.3's columns.
The spare checks passed on the trial's final DEF, and equivalence of its final
netlist with the derivative's RTL holds. The recorded sign-off of run 35 has
the same final DEF as the trial, with every spare check passing and setup
+47.3 ps and hold +7.3 ps at sign-off.

Power recovery, release 1.6
---------------------------

Release 1.6 rebuilds release 1.4's function from RTL as the level
``rze_lp`` (``make GRADE=lp``, build/lp), in release 1.0's outline, pins,
floorplan, grid and macro taps, with the power of its logic cut. Release 1.4
drew 92.6 mW on the workload at TT, of which 69.9 mW were the fourteen
macros' Liberty power and the 2.0 mW that sign-off adds to each. Those are
fixed by the view and the estimate, so the goal is on the rest, sign-off's
``power_mw`` less its ``macro_power_mw``: at most 20.4 mW, 10% below
release 1.4's 22.685 mW (run 37). Every power figure here is an estimate,
because the macros' power rests on their typical-only view. A figure covers
the workload run from 0 to 23,048.7 ns (24,494 core cycles at 941 ps), with
the configuration, the fill and one 2,048-pixel stripe at zoom 1.0.

Gates
~~~~~

=====================================  =====  =====  ===================================
group                                  gates  flops  opened by
=====================================  =====  =====  ===================================
pair address and write enable          7      63     a request of the pair, BIST select
pair write data                        7      448    a write of the pair, BIST select
window staging slots                   18     1,008  the slot's load
stripe queue                           1      292    an open command
enable registers of 8 to 64 bits       45     1,538  the register's enable (synthesis)
=====================================  =====  =====  ===================================

The gates are ``rze_icg`` instances of the kit's ICGx1, named after their
group with ``_gate``, and synthesis infers the others with a minimum group of
8 bits and at most 64 bits a gate. Every test enable is ``scan_en``, so shift
clocks every flop. The chip enable flops stay on the ungated clock, so a
macro sees ``ce_in`` only in the cycle after its request, as released, and an
idle macro never samples a gated register.

The macro clocks stay ungated. The kit's Liberty charges 2.69 pJ on every
macro clock cycle whatever ``ce_in`` is, so a gate there would cut sign-off's
macro figure by about 30 mW, but a compiled memory spends little on an idle
cycle and the locked 2.0 mW does not change, so the block would save about
0.14 mW in silicon. A kit gate would also delay each macro clock by 25 to
70 ps at FF, while the released taps of pairs 0, 1, 5 and 6 lead their pair
registers by only 14.7 to 32.6 ps.

Each gated group is held in the bench (lp/tb.patch): a pair's address and
write enable change at the macro pins only into a cycle with a chip enable
of the pair, its write data only into a write, BIST aside, and every queued
stripe leaves with its own configuration. The window slots are held by the
output checks and the inferred gates by equivalence with the RTL. Each
check fails on a gate held open or shut in a scratch copy of the RTL
(``make GRADE=lp lp-gate-faults``, run 38).

Breakdown
~~~~~~~~~

Release 1.4 (run 37) and the level's final layout (run 42), by class:

================  ===============  ===============
class             release 1.4      release 1.6
================  ===============  ===============
clock tree        263, 4.086 mW    385, 3.453 mW
clock gates       32, 0.027 mW     110, 0.120 mW
flops             10.591 mW        7.098 mW
hold and delay    2,565, 0.155 mW  1,187, 0.062 mW
repair buffers    3,262, 1.402 mW  2,886, 1.034 mW
logic             6.354 mW         5.637 mW
spares            0.071 mW         0.066 mW
outside macros    22.685 mW        17.469 mW
``power_mw``      92.612 mW        87.373 mW
================  ===============  ===============

Flops by unit:

=============  ===========  ===========
unit           release 1.4  release 1.6
=============  ===========  ===========
window         3.656 mW     1.812 mW
direction      2.087 mW     1.954 mW
recon          1.682 mW     1.690 mW
linebuf        1.101 mW     0.446 mW
stripe_ctrl    1.058 mW     0.287 mW
phase_interp   0.555 mW     0.553 mW
writer         0.210 mW     0.131 mW
out_fifo       0.200 mW     0.185 mW
=============  ===========  ===========

The gates took most of the saving. The window's staging slots changed in
33.6% of the workload's cycles and its control registers rarely, the pairs'
write data copies followed every written word, and the stripe queue never
changed. The window rows, the estimator's and the reconstructor's registers
change in about 67% of the run's cycles and nearly every cycle of the
stripe, so they stay ungated. Two small groups still clock while they rarely
change, ``u_window.meta_q`` (0.146 mW, 0.6% of cycles) and
``u_recon.layout_q`` (0.123 mW, 0.3%), because synthesis found no enable in
them. They were left, since the RTL was frozen after placement.

Steps
~~~~~

Each step was built in a folder of its own at the level's 8 threads and
judged by sign-off's power and timing groups against the build before it
(runs 39 to 42):

================================  ===========  ===========  ==========  ========
build                             outside      setup at SS  hold at FF  hold
                                  macros                                cells
================================  ===========  ===========  ==========  ========
first pass                        18.853 mW    +42.7 ps     +8.0 ps     4,476
with the stripe queue gate        17.897 mW    +34.6 ps     +8.1 ps     4,172
chains ordered by clock           17.703 mW    +28.5 ps     +8.6 ps     1,042
and repair's power recovery       17.469 mW    +8.7 ps      +9.1 ps     1,175
================================  ===========  ===========  ==========  ========

* Scan links: the chains were cut by place alone, so 3,037 of 8,516 scan
  links joined flops of two clock roots and needed hold cells for the skew
  between gates. Grouping each chain's flops by clock net leaves 347.
* Power recovery: the ECO's first round sizes cells down on paths with
  slack to a 5 ps setup margin, mostly scan flops that repair had sized to
  x4.
* Tree: the released tree arguments already gave the fewest buffers, and
  every other buffer list and clustering cost clock power. BUFx6f macro
  taps saved 0.049 mW alone but undid the recovery's saving together with
  it (17.584 mW), so they are off.

The layout differs from run to run of nearly the same netlist by a few
tenths of a milliwatt in logic and repair, as two builds of the first pass
showed, so a step's saving under about 0.2 mW rests on one pair of builds.
