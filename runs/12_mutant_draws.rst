Run 12: mutant draws 11 and 23
==============================

Sign-off's mutants check draws 30 mutants over all modules and 20 more in the
control logic from one seed. We ran it with seeds 11 and 23 as well as the
default, each with ``--only lock,design,bench,coverage,mutants``, on the RTL
and bench of commit aedea38. Both new draws passed their bars of 85% and 70%,
and left six survivors between them::

    note: survivor 17 (all): rtl/rze_stripe_ctrl.sv:471: '~low_head_q' stuck at 1, in the logic of u_stripe_ctrl.low_head_q
    note: survivor 20 (all): rtl/rze_direction.sv:39: bit 0 of '{1'b0, a} - {1'b0, b}' inverted in 'diff[13:0] ^ {14{diff[14]}}', in the logic of u_direction.av_q
    note: survivor 27 (all): rtl/rze_direction.sv:193: bit 2 of '23'(2 * k - 9) * sum' stuck at 0 in '23'(2 * k - 9) * sum < balance', in the logic of u_direction.balance_weight
    note: survivor 30 (all): rtl/rze_stripe_ctrl.sv:201: bit 6 of the value after 'if (wr_cfg_take) begin' stuck at 0 in 'if (wr_row_done) begin', in the logic of u_stripe_ctrl.wr_rows_d
    note: survivor 16 (all): u_window.line_mask[0] stuck at 1 (Yosys's $or, pin Y, bit 0 of 7)
    note: survivor 21 (all): rtl/rze_window.sv:530: u_window.meta_q[70] inverted in 'meta_valid_q[2] ? meta_q[2].count : 3'd0', in the logic of u_window.push_soon

The first four are from draw 11 and the last two from draw 23. We applied
each by hand to a copy of the RTL and built it without the window's and the
FIFO's assertions, as the mutants check simulates it. Four got a case written
from the specification and checked bit exact against the model, and two
change no port.

Cause and fix
-------------

* 30: the writer's row count loses bit 6 between rows, so the reader's count
  wraps at 64 and the window waits for rows that are stored. The tallest
  stripe had 40 rows. The ``tall`` case gains a stripe of 16 x 136 at zoom
  1.0, and with the mutant ``test=backtoback`` stops at its watchdog.
* 20: bit 0 of the vertical difference R(r0-2, b-1) against R(r0, b-1) moves
  DV of the estimate at (r0-1, b-1) by 4. That matters only when the estimate
  sits exactly at a class threshold and decides the vote, which images with
  sensor noise almost never do. The new ``thresholds`` case has flat and
  banded blocks at multiples of 512 with no noise, at zoom 1.1 and every CFA
  phase. Its generator checks with the model that each of the 20 estimates,
  for DH and for DV, decides some output when its sum moves by one step (67
  of the 80 estimates, gradients and directions do). With the mutant 5 pairs
  of ``test=outer`` differ.
* 16: a stripe over 1,024 pixels wide keeps words 256 and up in the ``hi``
  macro of its buffer. A read enable that reaches buffer 0 on every read
  writes the other macro of that buffer whenever the writer writes there in
  the same cycle. The new ``wide`` case (1,088 x 14 at zoom 1.5) has the
  writer filling a row faster than the window reads a line, so it writes the
  upper half of a row while the window reads the lower half of others. With
  the mutant 312 beats of ``test=frame`` differ.
* 21: the count of pixels landing next is read 2 too high for a read of one
  pixel, so the first flush of a line shifts before its second pixel lands.
  Lines had started only at columns 0, 3 and 4, whose first reads take 3, 4
  and 3 pixels. The new ``starts`` case starts six stripes at columns 1, 2, 4, 5, 6
  and 7, so the first reads take 1 to 4 pixels. With the mutant the first
  line of the stripe that starts at 6.625 is wrong from its first beat, and
  ``test=zooms`` stops at its watchdog.

Two stay listed (review rows S16 and S17):

* 27: the balance compare's other side is 8 (DV - DH), a multiple of 8.
  Clearing bit 2 lowers the product by 4 only where it lies 4 to 7 above a
  multiple of 8, so no multiple of 8 lies between the old and new product and
  the compare gives the same result. The ``thresholds`` case still puts site
  estimates at a balance threshold in 21 pairs, where one step of DH or DV
  changes the output.
* 17: with the head of the list of handed lines stuck at 1, every read finds
  the right line or an earlier line of the same stripe, so a row can only be
  freed later, never earlier. At a STEP of at most 1.0 the lowest row rises
  by at most one a line and is freed in the cycle of that line's end, where
  the stuck head reads the right entry. We added to a copy of the RTL the
  release that the stuck head would give, beside the real one, and counted
  the cycles where they differ. There were none in the twelve runs, the new
  cases, and 12 sequences of 8 random stripes (16 to 128 wide, 8 to 47 rows,
  zoom 1.0 to 2.0, some ended early) with input and output stalls. The same
  copy with a wrong read index differed in both runs that we tried.

Results
-------

=======  ======  =======  ==========  ========  ============  ===============
draw     run     commit   all         control   survivors     lines, branches
=======  ======  =======  ==========  ========  ============  ===============
11       before  aedea38  26 of 30    20 of 20  17, 20, 27,   99.77%, 99.61%
                                                30
11       after   dfd9b02  28 of 30    20 of 20  17, 27        100%, 99.80%
23       before  aedea38  28 of 30    20 of 20  16, 21        99.77%, 99.61%
23       after   dfd9b02  30 of 30    20 of 20  none          100%, 99.80%
default  before  f1bea90  30 of 30    18 of 20  95, 100       99.77%, 99.61%
default  after   dfd9b02  30 of 30    18 of 20  95, 100       100%, 99.80%
=======  ======  =======  ==========  ========  ============  ===============

The new stimulus runs inside existing runs: ``starts`` after ``zooms``,
``thresholds`` after ``outer`` and ``wide`` after ``frame``, with the
136-row stripe in ``tall``. Simulated time grew from 484 to 520 us over the
twelve runs (``zooms`` 36 to 46, ``frame`` 17 to 33, ``outer`` 5 to 13,
``backtoback`` 99 to 101). The twelve runs took 3.8 and 3.9 s of wall time
in the checks of draws 11 and 23, against 4.7 and 6.4 s before on a machine
under other load.

A fault in the RTL
------------------

The random sequences for mutant 17 also found a fault of the RTL itself. A
stripe of 16 x 18 at zoom 1.99 with Y_START 9.59, ended by ``in_eos`` after 4
rows, follows a 96-wide stripe and precedes another, with 20% input and 60%
output stalls. Lines 9 to 11 of the short stripe come out wrong. The
controller's trace shows the cause. Its first line waits at r0 = 9 while rows
arrive, and ``map_low_q`` holds r0 - 2 = 7. In the cycle that the stripe
ends, the release sees the new ``rd_final`` with that stale lowest row and
frees row 2, one of the two stored rows that the row map repeats. The next
stripe's row 5 is written into that buffer while lines 9 to 11 read it. The ``shortend`` case in ``test=malformed`` now holds this
sequence (commit 09c166a). It failed with 120 output errors on lines 9 to 11
of the short stripe, and passes since the release judges a waiting line's
lowest row with the stripe end registered beside it (commit 0f26bb2, design
review S20).

After the change
----------------

The three draws were run again on the RTL and bench of commit 0f26bb2:

=======  ==========  ========  ============  ===============
draw     all         control   survivors     lines, branches
=======  ==========  ========  ============  ===============
default  30 of 30    18 of 20  95, 100       100%, 99.80%
11       28 of 30    19 of 20  17, 27, 98    100%, 99.80%
23       30 of 30    20 of 20  none          100%, 99.80%
=======  ==========  ========  ============  ===============

Draw 11 now takes a control mutant from the new line, survivor 98::

    note: survivor 98 (control): rtl/rze_stripe_ctrl.sv:461: 'lines_left != 2'd0' stuck at 0, in the logic of u_stripe_ctrl.low_final

It judges a handed line's lowest row with the registered stripe end, one
cycle late, instead of the live one. The two differ only in the cycle the
stripe ends, and a handed line never needs the guard on the last two rows
there: it was handed with its row r0 + 3 stored, so the rows that the guard
keeps lie above its lowest row. We added to a copy of the RTL the release
that the mutant would give, beside the real one. No cycle differed in the
twelve runs, and the same copy with the registered end replaced by 1
differed in 477 cycles of ``test=malformed``. Mutant 98 changes no port and
stays listed (review row S20).

Not checked: the netlist runs of the sign-off command with the new cases
until run 13.
