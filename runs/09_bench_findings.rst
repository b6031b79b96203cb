Run 9: bench findings
=====================

The output FIFO's two credit checks are immediate assertions under
``!rst``. We started the bench with every flop at one, as the sign-off
command does for its netlist runs, and it stopped at time 0::

    [0] %Error: rze_out_fifo.sv:219: Assertion failed in rze_tb.dut.u_out_fifo: 'assert' failed.

The new ``cold_start`` run, in two states from random seed 31, failed at the
first edge (0.47 ns) on lines 218 and 219. The reset synchronizer's own flops
start deasserted there, so ``rst`` is low before any reset has acted and the
checks judge random state. They now arm in the first cycle of ``rst``
through a flag that synthesis does not read (commit 2cf22d0). The netlist
synthesized in our own folder has the same md5 as before,
``13b25a08a32c85f48d66d7000a46694b``. The sweep below started the design in
two states on ``test=none``, which does nothing else, and lists the checks
that fired:

=====================  ==================  ====================  ======================
start                  before              FIFO armed (2cf22d0)  window armed (aedea38)
=====================  ==================  ====================  ======================
all ones               FIFO 219, window    window 790            none
                       790
seeds 1 to 80          FIFO in 5, window   window in 8           none
                       in 8
seed 31                FIFO 218 and 219    none                  none
seed 60                FIFO 219            none                  none
=====================  ==================  ====================  ======================

The window's checks had the same qualification and failed from all ones and
from seeds 9, 18, 34, 48, 59, 69, 71 and 78. They were armed the same way in
a second change (commit aedea38), after which seeds 9 and 18 pass, and the
synthesized netlist kept the same md5. ``make bench4`` runs ``cold_start``
from seeds 9 and 18, which violated the window's checks, and 31 and 60,
which violated the FIFO's. The run holds both resets for 8 ring cycles,
reads every register, runs the ``small`` stripe and a memory test.
``make bench4-fault`` arms the FIFO's checks from the start again and must
see seed 31 fail.

Mutant 27 (the buffers' low-water row) survived because the interface gave
no time by which a freed buffer lets the writer go on. The interface now
states it, and the bench judges every row that waits for a buffer in each
``run_case`` stripe and in the new ``release`` case of ``test=backtoback``.
With the mutant applied by hand, that run failed::

    ERROR at 94603.905 ns: in_ready rose 1030 edges after the last beat of line 7 of stripe 17,
      which frees a buffer for row 3 of stripe 18

Mutants 95 and 100 got the cases that the review asked for (the ``handover``
case in ``test=core_reset``, and status reads after resets, in mid-test and
after an aborted test in ``test=mbist``). Both still survive, and the design
review (rows S9 and S10) gives why no port can show them.

Sign-off's mutants check, default seed, ``--only lock,design,bench,coverage,mutants``:

=========  =======  ==========  ========  ============  ================  ==========
run        commit   all         control   survivors     lines, branches   bench time
=========  =======  ==========  ========  ============  ================  ==========
before     111584f  29 of 30    18 of 20  27, 95, 100   99.77%, 99.60%    3.0 s
after      f1bea90  30 of 30    18 of 20  95, 100       99.77%, 99.61%    4.7 s
=========  =======  ==========  ========  ============  ================  ==========

Mutant 27 is now caught by ``test=backtoback``. The runs that grew are
``backtoback`` (90 to 99 us simulated), ``core_reset`` (41 to 60 us) and
``mbist`` (103 to 116 us). The two ``cold_start`` runs in ``make bench4``
take 0.5 s each.

Not checked: the netlist runs of the sign-off command, since netlists carry
no assertions and the netlist did not change. The release bound is judged
only in ``run_case`` stripes and the ``release`` case, not in the reset,
memory test and malformed runs.
