Richmond-RZE interface
======================

The engine has two pixel streams to the stream switch, a byte-wide register
ring for configuration and status, two clocks with their resets, and the test
ports. Every signal pin is on the south edge. The function behind the ports is
specified in the design plan (doc/plan.rst).

Ports
-----

=====================  =====  =====  ========================================================
port                   dir    width  meaning
=====================  =====  =====  ========================================================
``clk_core``           in     1      core clock, 941 ps (833 ps in the 1.2 GHz grade)
``rst_core_n``         in     1      core reset, active low, asynchronous at the pin
``clk_ring``           in     1      ring clock, 10 ns, asynchronous to ``clk_core``
``rst_ring_n``         in     1      ring reset, active low, asynchronous at the pin
``in_valid``           in     1      input beat valid
``in_ready``           out    1      input beat taken when both are high
``in_data``            in     28     two pixels, pixel 0 in bits 13:0, left of pixel 1
``in_eol``             in     1      last beat of an input line
``in_eos``             in     1      last beat of an input stripe
``in_eof``             in     1      last beat of a frame
``out_valid``          out    1      output beat valid
``out_ready``          in     1      output beat taken when both are high
``out_data``           out    28     two pixels, pixel 0 in bits 13:0, left of pixel 1
``out_eol``            out    1      last beat of an output line
``out_eos``            out    1      last beat of an output stripe
``out_eof``            out    1      last beat of a frame
``ring_in_data``       in     8      ring byte from the previous node
``ring_in_valid``      in     1      ring byte valid
``ring_in_sop``        in     1      first byte of a packet
``ring_out_data``      out    8      ring byte to the next node
``ring_out_valid``     out    1      ring byte valid
``ring_out_sop``       out    1      first byte of a packet
``test_mode``          in     1      0 in function and MBIST, 1 for scan
``scan_en``            in     1      scan shift enable
``scan_in``            in     16     scan chain inputs
``scan_out``           out    16     scan chain outputs
=====================  =====  =====  ========================================================

The stream and ring ports are sampled and driven on the rising edge of their
clock. Every stream output comes from a register next to its pin.

Streams
-------

A beat is taken on a rising edge of ``clk_core`` at which both valid and
ready are high. An offered output beat holds its data and markers until it is
taken. The last beat of a frame carries ``eol``, ``eos`` and ``eof``
together.

Input
~~~~~

An input line of IN_WIDTH pixels is IN_WIDTH/2 beats, and a stripe is
IN_HEIGHT lines. The engine takes input only for a configuration that has
been committed and not yet used, and it takes its copy of that configuration
at the first beat of the stripe. Beat ``k`` of a line holds pixels ``2k``
and ``2k+1``.

``in_eof`` must come with ``in_eos`` on the last stripe of a frame, which
FLAGS.LAST marks, and on no other beat. A mismatch sets
CORE_ERRORS.FRAME_MARKER and changes nothing else.

Output
~~~~~~

Each output line is OUT_WIDTH/2 beats and each output stripe OUT_HEIGHT
lines, whatever the input did. ``out_eol`` marks the last beat of every
line, ``out_eos`` the last beat of the stripe, and ``out_eof`` comes with
``out_eos`` when the stripe's FLAGS.LAST is set. Pixel 0 of a beat is the even
output column.

Malformed input
~~~~~~~~~~~~~~~

The writer follows the markers and never lets a malformed stripe misframe a
later one:

* A line ends at ``in_eol`` or ``in_eos``. Beats after the first IN_WIDTH/2
  of a line are dropped (LONG_LINE). A line that ends early is completed with
  zero pixels (SHORT_LINE), during which ``in_ready`` is low.
* A stripe ends at ``in_eos``, whatever the count. Lines after the first
  IN_HEIGHT are dropped (LONG_STRIPE). A stripe that ends early (SHORT_STRIPE)
  is read through the row map of the plan, which repeats the last two stored
  rows with their colour phase.
* ``in_eos`` without ``in_eol`` ends the line as well.
* The line flags are set by dropped lines too.

The output of such a stripe has its configured size and defined contents,
and the next stripe is bit exact.

Input flow control
~~~~~~~~~~~~~~~~~~

Seven buffers hold input rows. A row keeps its buffer until no later output
line of its stripe reads it through the row map of the plan, and every buffer
of a stripe is free after its last output line. After output line ``j`` a
stripe thus holds its stored rows from the lowest row that line ``j+1`` reads.
Buffers are freed in the order in which rows took them, so rows that no
output line reads keep their buffers until the stripe before has been output.
While a stripe is output, the writer fills the freed buffers with the rows of
the next stripe, so row ``n`` of that stripe (from 0) has a buffer once the
stripe before holds at most ``6 - n`` rows. Later rows take the buffers that
their own stripe's lines free. The writer takes the first beat of a stripe
only once the output side has started the stripe before it.

The writer asks for a buffer with the first beat of a stripe and with the
last beat of every row that another row of the stripe follows. It takes the
first two beats of a row before the buffer is granted, and ``in_ready`` is
low after them until it is. ``in_ready`` is high again by the second rising
edge of ``clk_core`` after the later of these beats is taken:

* the second beat of the row,
* the last beat of the output line that frees a buffer for the row.

Apart from these waits and a missing configuration, ``in_ready`` can be low
for up to two cycles after an ``in_eos`` before the next stripe's first beat.

Register ring
-------------

The ring carries packets of three bytes, each byte on a ``clk_ring`` edge at
which ``ring_in_valid`` is high. Cycles without valid may fall between bytes.

======  ====================  =============================================
byte    request               response
======  ====================  =============================================
0       ``{op, hop}``         ``{op, 0}``
1       register address      register address
2       write data, or any    status (write) or register value (read)
======  ====================  =============================================

``op`` (bits 7:6) is 0 for a write request, 1 for a read request, 2 for a
write response and 3 for a read response. ``hop`` (bits 5:0) counts the nodes
still to pass.

The node passes the ring through a pipeline of one ``clk_ring`` cycle, so
``ring_out_*`` is ``ring_in_*`` one cycle later, with these changes:

* A request whose ``hop`` is not zero leaves with ``hop`` one less.
* A request whose ``hop`` is zero is executed here. It leaves as the
  response, with byte 2 replaced by the status of the write or the value read.
* Responses and bytes after byte 2 pass unchanged.

A packet is executed only when its byte 2 arrives. A ``ring_in_sop`` starts a
new packet at once, so a packet cut short executes nothing. Bytes already
forwarded keep their changes, so a request for this node that is cut short
after byte 0 leaves as the start of a response, and one for a later node with
its hop count lowered. Bytes before the first ``ring_in_sop`` after a reset
pass unchanged.

Write status: 0x00 done, 0x01 refused because a command is open, 0x02
refused because the address is read-only or unused (also while a command is
open), 0x03 refused because the COMMAND value is not exactly one known bit.
RING_ERRORS can be written while a command is open.

Registers
~~~~~~~~~

The configuration registers are pending registers on ``clk_ring``. A commit
copies them into the core, and the core uses its copy for one stripe. Reads
of unused addresses return zero.

=======  ==============  ====  =========================================================
addr     register        bits  meaning
=======  ==============  ====  =========================================================
0x00     IN_WIDTH        7:0   input pixels per line, even, 16 to 2,048 (0x01 holds 11:8)
0x02     IN_HEIGHT       7:0   input lines per stripe, 8 to 16,383 (0x03 holds 13:8)
0x04     OUT_WIDTH       7:0   output pixels per line, even, 2 to 4,096 (0x05 holds 12:8)
0x06     OUT_HEIGHT      7:0   output lines per stripe, 1 to 32,767 (0x07 holds 14:8)
0x08     STEP            7:0   input pixels per output pixel, 1.16 (0x09 15:8, 0x0A 16)
0x0B     X_START         7:0   first output column, 12.16 (0x0C to 0x0E up to bit 27)
0x0F     Y_START         7:0   first output line, 14.16 (0x10 to 0x12 up to bit 29)
0x13     FLAGS           6:0   0 LEFT, 1 RIGHT, 3:2 IN_CFA, 5:4 OUT_CFA, 6 LAST
0x16     WHITE_LEVEL     7:0   clip level of every output pixel, 0 for no clip (0x17
                               holds 13:8); added in release 1.2
0x20     COMMAND         2:0   0 COMMIT, 1 BIST_START, 2 CLEAR; reads zero
0x21     STATUS          7:0   read only: 0 OPEN, 1 BIST_BUSY, 2 BIST_DONE, 3 BIST_PASS,
                               5:4 QUEUED, 6 ACTIVE, 7 CLIPPED (release 1.4)
0x22     RING_ERRORS     3:0   0 WRITE_REFUSED, 1 GEOMETRY, 2 BAD_COMMAND, 3 BAD_ADDRESS;
                               writing clears the bits written as 1
0x23     CORE_ERRORS     6:0   read only: 0 SHORT_LINE, 1 LONG_LINE, 2 SHORT_STRIPE,
                               3 LONG_STRIPE, 4 FRAME_MARKER, 5 RESYNC, 6 ABORTED
0x24     BIST_FAIL       7:0   read only: fail flag of macros 7 to 0 (0x25 macros 13 to 8)
=======  ==============  ====  =========================================================

Unused bits of a register read as zero and are ignored on write. Every
register resets to zero.

* LEFT and RIGHT state that the stripe's left or right edge is an edge of the
  crop, where the border map mirrors. IN_CFA and OUT_CFA are ``{cy, cx}``, the
  phases of the input and output mosaics at the stripe's first pixel, with 0
  for RGGB. LAST marks the last stripe of a frame.
* STATUS.OPEN is high from a COMMAND write until its handshake has closed,
  and after a ring reset until the core's acknowledge is seen low. QUEUED
  counts the configurations committed and not yet started by the output side
  (0 to 2). The output side starts a stripe only after the writer has taken
  it. ACTIVE is high while a stripe is open at the writer, a received stripe
  waits for or is in the output side, the window holds a line, or the FIFO
  holds a beat. BIST_BUSY is high while the test waits and while it runs.
* WHITE_LEVEL was added in release 1.2, as an ECO of the 1.0625 GHz grade. It
  is a configuration register like IN_WIDTH to FLAGS: it is refused while a
  command is open, copied by COMMIT with the rest and used for one stripe.
  Every output pixel of the stripe greater than WHITE_LEVEL (compared
  unsigned) leaves as WHITE_LEVEL, and the markers, beat counts and flow
  control are unchanged. While it is zero the output is release 1.0's. The
  1.2 GHz grade has no WHITE_LEVEL, and there 0x16 and 0x17 are unused like
  0x14 and 0x15.
* STATUS.CLIPPED was added in release 1.4, as a metal-only fix of release
  1.3. It is set when a beat enters the output FIFO with a pixel that the
  white-level clip changed, which is a pixel whose rounded value was greater
  than its stripe's WHITE_LEVEL. A pixel equal to the level after rounding
  does not set it, and a stripe at WHITE_LEVEL zero never does. The FIFO
  holds 16 beats, so the flag can rise while up to 15 earlier beats wait to
  be taken. CLIPPED holds until a CLEAR or a core reset. A ring reset does
  not clear it, although its copy reads zero until the first refresh like the
  rest of STATUS. It reads zero in releases 1.0 to 1.3 and in the 1.2 GHz
  grade.
* WRITE_REFUSED is set by every write refused with status 0x01. COMMAND
  must be exactly 0x01, 0x02 or 0x04, and an open command is checked first.
  BAD_ADDRESS and BAD_COMMAND are set by every write refused with 0x02 and
  0x03. A read sets no error bit.
* The beats dropped after a core reset set RESYNC alone. LONG_STRIPE is set
  when a line after the first IN_HEIGHT ends.
* STATUS, CORE_ERRORS and BIST_FAIL are copies of core state that the status
  handshake refreshes. At the rated clocks it copies every 6 ``clk_ring``
  cycles, so a copy is at most 9 ``clk_ring`` cycles older than the core's
  state. They read zero after a ring reset until the first refresh.
* Macro ``m`` of BIST_FAIL is the ``lo`` macro of buffer pair ``m/2`` for even
  ``m`` and the ``hi`` macro for odd ``m``. The instance names are
  ``u_linebuf.g_pair[P].u_lo.u_macro`` and ``u_linebuf.g_pair[P].u_hi.u_macro``.

Commands
~~~~~~~~

A write to COMMAND opens a command, and its write status is 0x00 once the
value is one known bit. COMMIT first checks the geometry, which takes up to
50 ``clk_ring`` cycles with STATUS.OPEN high. The configuration is refused
unless every rule holds. A refused commit sets RING_ERRORS.GEOMETRY when
STATUS.OPEN falls and opens no handshake. The rules:

* IN_WIDTH, IN_HEIGHT, OUT_WIDTH, OUT_HEIGHT and STEP lie in their ranges.
* ``floor(X_START + (OUT_WIDTH-1) STEP) <= IN_WIDTH - 1`` and
  ``floor(Y_START + (OUT_HEIGHT-1) STEP) <= IN_HEIGHT - 1``.
* Without LEFT, ``floor(X_START) >= 3``.
* Without RIGHT, ``floor(X_START + (OUT_WIDTH-2) STEP) + 5 <= IN_WIDTH - 1``.

The last two rules keep every support inside a stripe edge that is not a crop
edge, so neighbouring stripes join without a seam.

A command then crosses into the core by a four-phase handshake. The node
raises a request and holds the command and the pending registers still. The
core synchronizes the request, acts, and raises its acknowledge. The node
drops the request when it sees the acknowledge, and the command closes when
the node sees the acknowledge low again. The core acts as follows:

* COMMIT copies the pending registers into the two-entry stripe queue, once
  an entry is free.
* BIST_START requests the memory test. A request while the test waits or
  runs is ignored.
* CLEAR clears CORE_ERRORS and STATUS.CLIPPED.

Status crosses back by a second four-phase handshake that the node repeats
without pause. The core holds its status word still while its acknowledge is
high. From release 1.7 the handshake is reset with the ring alone, so a core
reset leaves it running and a copy is always a whole status word.

Memory test
~~~~~~~~~~~

A BIST_START with no stripe partly received stops the input at once. One
that arrives in the middle of a stripe lets that stripe be received through
its ``in_eos`` and then stops the input. A stripe that the writer drops after
a core reset counts as partly received. The test starts once every received
stripe has been output and its last beat taken, which is when the writer
is idle, no taken stripe waits for the output side, the window is idle and
the FIFO is empty. While it waits and runs,
``in_ready`` is low, and ``out_valid`` is low while it runs. Then
BIST_DONE rises, BIST_PASS tells whether every macro passed, and BIST_FAIL
names the failing ones. These hold until the next test or core reset.
Configurations in the queue wait and are used after the test.

The results clear when a test starts. While it runs, BIST_DONE and BIST_PASS
read zero and BIST_FAIL names the macros found failing so far. A core reset
ends a running test and clears its results, and a ring reset leaves it
running.

Clocks and resets
-----------------

Each reset pin must be held low for at least 8 cycles of its clock, with the
clock running. Each pin passes a two-flop synchronizer, so the reset acts on
the logic from the third rising edge of its clock after the pin falls, and
its last action is at the second rising edge after the pin rises. The ring
node takes a byte presented for the third edge after the pin rises. On the
streams the handshake rules, and ``in_ready`` can rise from that edge on. At
power-up both resets must be low together for at least 8 ``clk_ring``
cycles.

Core reset alone
~~~~~~~~~~~~~~~~

While the core is in reset, ``in_ready`` and ``out_valid`` are low. The
reset clears the stripe queue, the line buffer bookkeeping, the datapath, the
FIFO, CORE_ERRORS, STATUS.CLIPPED and the memory test results. The ring node
and its pending registers are not affected. Because the switch is not reset
with the core, three flags survive a core reset alone and are cleared only
when both resets are asserted together:

* Input stripe open, set by any beat taken without ``in_eos``. If it is set
  when the reset ends, the writer takes beats and drops them through the next
  ``in_eos`` (CORE_ERRORS.RESYNC), without needing a configuration. The next
  beat starts a stripe.
* Output stripe open and its LAST flag, set by any output beat taken without
  ``out_eos``. If it is set when the reset ends, the first output beat is a
  closing beat with zero data, ``out_eol`` and ``out_eos``, and ``out_eof``
  if the open stripe was the last of a frame (CORE_ERRORS.ABORTED). The
  switch must treat that stripe as aborted.

After the reset, input is taken only once a configuration has been committed.
A commit whose handshake was open during the reset is executed once after it
if the node still holds its request, and is lost otherwise. Software reads
STATUS.QUEUED after a core reset and commits again what is missing.

Ring reset alone
~~~~~~~~~~~~~~~~

While the ring node is in reset, ``ring_out_valid`` is low and bytes are
neither forwarded nor executed. The request of an open command falls in the
first cycle of the reset, and the pending registers take their defaults two
cycles later, even if the reset is shorter. The core therefore copies either
the complete configuration or none. After the reset the node opens no command
until it sees the core's acknowledge low. The core goes on with its queue
and active configuration.

Order of meeting requests
~~~~~~~~~~~~~~~~~~~~~~~~~

=============================================  ================================================
case                                           outcome
=============================================  ================================================
ring write to a pending register while a       refused with status 0x01, WRITE_REFUSED set,
command is open                                registers unchanged
COMMAND write while a command is open          refused with status 0x01
commit while the stripe queue is full          the handshake stays open until an entry frees
BIST_START with no stripe partly received      input stops at once, the test starts when the
                                               received stripes are out
BIST_START in the middle of a stripe           the stripe is received and output bit exact
                                               first
commit while the test waits or runs            queued as usual
core reset in the middle of a handshake        see core reset alone
ring reset in the middle of a handshake        the core copies all or nothing
status read while the copy refreshes           the old or the new value (order free)
a freed queue entry and a commit in one cycle  order free, the commit is queued
CLEAR and a clipped beat entering the FIFO in  the CLEAR wins, CLIPPED ends cleared
one cycle
=============================================  ================================================

Derivative with 256x128 line buffers, release 1.5
-------------------------------------------------

Release 1.5 holds each of the seven line buffers in one ``fakeram_256x128``
instead of a pair of ``fakeram_256x64``. Its ports, pins, clocks, resets,
streams, ring protocol, commands and registers are release 1.4's, with
WHITE_LEVEL and STATUS.CLIPPED, except for BIST_FAIL below. That includes the
input flow control. The writer takes the first two beats of a row before the
row's buffer is granted and holds ``in_ready`` low after them until it is, as
in release 1.4.

=======  ==============  ====  =========================================================
addr     register        bits  meaning
=======  ==============  ====  =========================================================
0x24     BIST_FAIL       6:0   read only: fail flag of the macro of buffer 6 to 0; bit 7
                               reads zero
0x25     BIST_FAIL       7:0   reads zero
=======  ==============  ====  =========================================================

Buffer ``b`` (0 to 6) is held in ``u_linebuf.g_buffer[b].u_sram.u_macro``,
and its fail flag is bit ``b`` of 0x24. BIST_PASS is high when none of the
seven flags is set.

The memory test is release 1.4's March C- on all seven macros at once, with
both backgrounds 128 bits wide, so it also tests bits 127:112, which the
writer holds at zero. It takes 2 x 10 x 256 = 5,120 core cycles plus the
pipeline fill, as in release 1.4. In the bench it must end within 12,000
core cycles, counted as for release 1.4 from the COMMAND write to the STATUS
read that shows the test done. Its start, waiting rules and results are release 1.4's.
