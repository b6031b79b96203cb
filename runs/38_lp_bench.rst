Run 38: the level's gate checks, planted gates and mutants
==========================================================

The level has 33 clock gates of its own (``rze_icg``) and 45 that synthesis
infers on enable registers. A gate that opens too often changes nothing at
the ports, so its mutant would survive. Each group of the level's own gates
is therefore held by a check in the level's bench patch (``lp/tb.patch``),
and each check is seen to fail on a planted gate in a scratch copy of the
RTL (``make GRADE=lp lp-gate-faults``). This run adds the stripe queue's
check and faults, decides how the inferred gates are held, and reads the
mutant draw. It was run on commit c571725's tree with commits 5c83ece (the
queue check) and f09184b (its faults), against the level's build folder
with the queue gate: synthesized netlist ``bfaa513f...`` and final netlist
``2bc372bc...`` (md5). The commands::

    make GRADE=lp bench
    make GRADE=lp bench4 lp-gate-faults
    signoff run signoff/rze_lp.toml -D lp_build=build/lp -j 4 --only gatesim --out build/lp-bench/signoff-gatesim

==============================  =====  ===============================  ==============================
group                           gates  check                            planted faults
==============================  =====  ===============================  ==============================
pair address and write enable   7      at the macro pins: changes only  open at each pair, shut at
                                       into a cycle with a chip enable  pair 2
                                       of the pair, BIST aside
pair write data                 7      at the macro pins: changes only  open at each pair, shut at
                                       into a write of the pair         pair 4
window staging slots            18     output checks                    open at each slot, shut at
                                                                        row 1 slot 1
stripe queue                    1      the zooms run's queue step       load on every clock, load on
                                                                        every open command, shut
inferred on enable registers    45     equivalence with the RTL         none
==============================  =====  ===============================  ==============================

Stripe queue
------------

The queue's gate (``u_stripe_ctrl.u_queue_gate``) opens while a command is
open, and ``queue_q`` still loads only on a commit under it. The gate held
open alone therefore changes no state. No bench can see it, and sign-off's
mutant check would prove such a mutant equivalent. The hazard is the load
condition. We planted three faults in a scratch copy of the stripe
controller: the queue loading on every clock (gate and load held open), on
every clock that the gate passes (every cycle of an open command), and
never (gate shut). The load on every open command passed all 12 runs of
commit 8f9f1d6's bench. Its queue tests fill the queue with stripes of two
configurations in turn, so a commit that waits holds in the pending
registers the same configuration as the entry that it overwrites.

The bench may not reach inside the design (sign-off's rule for benches),
and a queue entry shows only when a stripe takes it. We therefore added a
step to the zooms run instead of a monitor. The switch case (12 stripes,
each with another STEP and X_START than its neighbours) is committed with
the input held until a commit stays open. That happens at its third stripe
with STATUS 21 (two queued). The commit waits for 300 ring cycles, the input
is then released, and the step's first error adds the queue's line:

.. code-block:: text

   58248.700 ns: commit of switch stripe 2 waits with STATUS 21
   ERROR at 58370.700 ns: output switch stripe 9 line 0 beat 0: expected 047fc607, seen 04eb8a99
   ERROR at 58371.171 ns: u_stripe_ctrl.u_queue_gate group (queue_q) changed without a commit: switch stripes 0 and 1 waited in the queue beside the held commit of stripe 2 and left with errors

=========================  ==============================  ==============================
fault                      bench of 8f9f1d6                with the queue step
=========================  ==============================  ==============================
loads on every clock       fails zooms, output checks      fails zooms, output checks
loads on every open        passes all 12 runs              fails zooms with the queue's
command                                                    line, from X and from a
                                                           two-state random start
gate shut                  fails zooms, in_ready unknown   fails zooms, in_ready unknown
                           after reset                     after reset
=========================  ==============================  ==============================

The step passes on the level's RTL in sign-off's bench (12 of 12 runs), in
the four-state runs (``make GRADE=lp bench4``, 10 of 10), and in sign-off's
gate-level runs on both netlists (24 of 24, each run from three random
starts and from all ones), where the held commit waits as in RTL. The pair
checks, which read the macro models' pins, ran in the same gate-level runs,
and no run reported a macro model without pins.

Planted gates
-------------

``make GRADE=lp lp-gate-faults`` ran zooms 39 times: the level's own RTL, 32
open gates and 2 open queue loads, 4 shut gates and the released macro
model. Every fault failed with its line and the own RTL passed. Some of its
lines:

.. code-block:: text

   gate faults: own RTL passes zooms
   gate faults: open_addr_gate=0     caught: ERROR at 1586.055 ns: u_linebuf.g_pair[0].u_addr_gate group (we_q, addr_q) changed from 100 to xx ...
   gate faults: open_wdata_gate=3    caught: ERROR at 1585.114 ns: u_linebuf.g_pair[3].u_wdata_gate group (wdata_q) changed from xxxxxxxxxxxxxx ...
   gate faults: open_slot_gate=42    caught: ERROR at 2317.212 ns: output zooms stripe 0 line 0 beat 9: expected 01530c70, seen 01544c70
   gate faults: open_queue_gate      caught: ERROR at 11244.479 ns: output zooms stripe 1 line 0 beat 0: expected 09b52390, seen 05f7a793
   gate faults: open_queue_load      caught: ERROR at 58371.171 ns: u_stripe_ctrl.u_queue_gate group (queue_q) changed without a commit ...
   gate faults: shut_queue_gate      caught: ERROR at 5712.340 ns: unknown stream control after reset: in_ready x ...
   gate faults: released_model       caught: ERROR at 73688.700 ns: the macro models left no pins for the checks of the gated pair registers
   gate faults: 39 caught, 0 missed

Inferred gates
--------------

Synthesis puts 45 gates on 1,538 flops of enable registers, at least 8 and
at most 64 flops a gate: 21 gates on 979 flops in the window (12 of them on
the six rows' 700 window flops), 14 on 342 in the stripe controller, 6 on
138 in the writer, 2 on 43 in the output FIFO, and one each in the ring
node (28) and the memory test (8). Each gate is opened by its registers'
RTL enable, which then no longer needs a hold multiplexer in front of them.
We hold these gates by equivalence and add no assertions:

- The equivalence check proves the placed netlist equal to the level's RTL
  at every output, with the registers left unpaired, so a gate is judged by
  what reaches the outputs. The level's last ``make GRADE=lp eq`` passed on placed
  netlist ``582f6844...`` (md5) and the RTL with the queue gate, and
  sign-off proves the final netlist the same way (run 39). A gate that
  opens too often or too rarely changes its registers' state, so it fails
  the proof wherever that state reaches an output.
- A gate whose extra loads reach no output passes the proof. It costs
  power, which the register-activity breakdown measures, and it changes no
  function. Sign-off's mutant check counts such an enable in the RTL as
  equivalent on the same ground.
- The proof holds scan_en at 0, which leaves shift out. The layout's scan
  stage ties every inferred gate's test enable to scan_en, and the scan
  shift check clocks every chain through them.
- The proof does not look for glitches on clocks. The gates are the kit's
  latch-based ICG cell, the same as ``rze_icg``, so their outputs cannot
  glitch on an enable that settles within the cycle, and their enable paths
  are timed (``make GRADE=lp gate-slack``).

The RTL enables themselves are ordinary control logic and join the mutant
draw like any other. Mutants 95, 99 and 110 below sit on such enables.

Mutants
-------

``make GRADE=lp bench`` passed with the queue step. The draw is the same as
with 8f9f1d6's bench, because it depends only on the RTL's text:

- all: 29 of 30 caught (96.7%, at least 85%), 1 set aside, 10 redrawn
  after being set aside by rule
- control: 18 of 20 caught (90%, at least 70%), 1 more proved equivalent
- coverage: lines 100% (1,328 of 1,328), branches 99.8% (530 of 531, not
  ``rze_stripe_ctrl.sv:361``)

The new gates' mutants in the draw:

======  ======================================================  ============================
number  change                                                  verdict
======  ======================================================  ============================
0       pair 2's address load stuck on by ``wr_en[2]``          caught by the pair check's
                                                                line (test_mode)
10      a slot gate's test enable stuck at 0                    set aside (scan mode)
15      pair 6's write data bit 61 stuck at 0 at ``wd_in``      caught (mbist)
95      ``accept`` stuck at 1 for ``u_window.next_step_q``      survived
        (inferred gate)
99      ``shift_one_q`` stuck at 0 for row 5's window           proved equivalent
        (inferred gates)
110     ``accept`` stuck at 1 for ``u_window.next_fy_q``        caught (test_mode)
        (inferred gate)
======  ======================================================  ============================

The queue gate's enable and load are not in this draw.

Survivor 95 is equivalent, and no test can catch it. ``next_step_q`` then
follows ``rd_cfg.step`` every cycle instead of on each line's accept. The
reader holds ``rd_cfg_q`` from a stripe's start until every line of the
stripe has left the window (it waits in R_END for ``lines_out_q`` to reach
zero), so the value at each reload equals the one taken at accept. Mutant
110 on the same enable is caught, because ``line_fy`` changes with each line
that the reader offers. The other two survivors are not on the new gates:
19 inverts a reset bit of ``u_recon.stripe_q``, whose stages are read only
with their valid bits, which the reset clears, and 100 inverts a reset bit
of ``u_mbist.element_q``, which the start of a memory test sets to 0 before
it is used. The sign-off proof left the three undecided within its minute.

To see more of the gates' mutants we ran two more draws, each with
``--only mutants --seed N`` and an output folder of its own. They are not
CI's draw:

========  ==============  ==============  ==========================================
seed      all             control         new gates' mutants
========  ==============  ==============  ==========================================
2         29 of 30        20 of 20        a slot gate's clock stuck at 1: caught
3         28 of 30        15 of 20        pair 0's address load, pair 1's write data
                                          load, the queue's ``cmd_open`` and commit
                                          condition, ``rd_cfg_q``'s load from the
                                          queue: all caught. ``reload`` inverted
                                          for ``u_window.cx_q`` (inferred gate):
                                          survived
========  ==============  ==============  ==========================================

The survivor on ``cx_q`` is equivalent for the reason given for 95. The
stripe's CFA phase is the same in the next-line entry and in the active
line, because the next stripe's first line is accepted only after the last
line of the one before has left. Seed 3's other survivors are outside the
level's new gates: the ring node's step accumulator (6), the output FIFO's
entry gate 11 (9), the reader's base (90), the read end flag's reset (97),
pair 1's read data gate (102), the writer's pad index (103) and, at seed 2,
the reset of the output FIFO's ``out_eof_q`` (22). Pair 1's read data gate
loads the macro's output, which holds its value between reads, so the
extra loads change nothing. We did not study the others.

Times
-----

===================================  ===================  =================================
target                               threads              wall clock
===================================  ===================  =================================
``make GRADE=lp bench``              sign-off ``-j 4``    236 s with 8f9f1d6's bench, 255 s
                                                          with the queue step
``make GRADE=lp lp-gate-faults``     2 a run, in turn     13.0 s, 12.2 s with the
                                                          simulator's cache emptied
``make GRADE=lp bench4``             2 a run, in turn     5.7 s
sign-off gate-level runs             ``-j 4``             352 s
===================================  ===================  =================================

The bench target spent 19 s on the design check, 58 s and then 78 s on the
bench, 58 s and then 79 s on coverage and 232 s and then 251 s on mutants,
the checks partly side by side. Its runs simulate 5.6 s in all, well within
the 40 s that sign-off allows. The first bench run shared the machine with
two other sign-off runs and the second with the gate-level runs, so the
difference between them is the load's and not the queue step's. The gate
faults are short enough for CI as they stand, so they have no subset. The
gate-level runs belong to the whole sign-off, not to CI.

Not covered
-----------

- The queue gate held open alone changes no state, so nothing checks it. The
  register-activity breakdown would show it as power.
- The queue loading on every clock is caught by zooms' output checks before
  the queue step. The queue's line then stays unprinted, because the bench
  prints only its first 40 errors.
- The window slots have no check of their own. The output checks are their
  witness, and every planted slot gate fails them.
- Every planted fault is in RTL. The gate-level runs carry the checks but
  were not run on a planted netlist.
- The inferred gates rest on equivalence for their function and on the power
  breakdown for their saving. No bench check holds them.
- Seed 3's draw scores 75% in control logic against a bar of 70%, with five
  survivors, and seed 2's leaves the reset of ``out_eof_q`` unseen by the
  two-state bench. Neither draw is CI's, and their survivors outside the new
  gates were not answered with tests.
