Run 33: the derivative's mutant draws 11 and 23 from a clean clone
==================================================================

Run 32 left the draws with seeds 11 and 23 to a working build. Here the
derivative's bench sources were built in a clean clone of commit 23ed85d
(``make GRADE=wide wide-tb-src``), and each draw ran by ``signoff run
signoff/rze_wide.toml -j 4 --only lock,design,bench,coverage,mutants --seed N``
with its own output folder. The RTL and bench copies equal those of the
working build, and the draws repeat its survivors.

Draws
-----

=====  ==========  ========  ==============  ===============  =======
draw   all         control   survivors       lines, branches  wall
=====  ==========  ========  ==============  ===============  =======
11     28 of 30    18 of 20  17, 26, 90, 99  100%, 99.81%     250 s
23     29 of 30    20 of 20  16              100%, 99.81%     222 s
=====  ==========  ========  ==============  ===============  =======

Both draws pass their bars (85% of all mutants, 70% of control). Every bench
run passed, with 2,113.8 Mpixel/s and 5,208 MBIST cycles. The two new
survivors, as the sign-off names them::

    note: survivor 90 (control): wide/rtl/rze_stripe_writer.sv:318: 'word_emit && !word_index_q[0]' stuck at 1 as the condition of 'low_q <= word_q;', in the logic of u_writer.low_q
    note: survivor 16 (all): u_window.line_mask[0] stuck at 1 (Yosys's $or, pin Y, bit 0 of 7)

Survivors
---------

17, 26 and 99 are release 1.4's 17, 27 and 98 on unchanged lines (review rows
S17, S16 and S20). 90 and 16 change no port (rows W5 and W6). No survivor
could be caught at the ports, so no case was added and the draws were not
run again.

To back the arguments, copies of the writer, the stripe controller and the
line buffer, kept outside the repository, computed each mutant's logic
beside the real logic through the twelve bench runs. Each shadow had a
control, a wrong shadow that had to differ, and did:

==========================================  ===========  ==================
shadow                                      differences  control
==========================================  ===========  ==================
90, ``low_q`` at 47,139 odd-word writes     0            46,849 (odd words)
17, buffer release with the stuck head      0            11 runs (head
                                                         read inverted)
99, release with the registered end         0            4 runs (end
                                                         replaced by 1)
==========================================  ===========  ==================

No odd word waited for its write. Mutant 16 added 24,668 reads of buffer 0,
1,992 of them in a cycle that writes it, and every run passed with it. The
sign-off tried to set mutant 16 aside by its own equivalence rule, and that
analysis ran out of time, so it stands as a survivor.

Not run
-------

* Random stripe sequences for the shadows (run 12 had them for release 1.0).
  The shadows cover only the twelve bench runs, and the arguments in the
  review rows, not a formal proof, carry the claim.
* The draws on the gate-level netlist.
